Run 1: first placement of the full design
=========================================

The complete RTL (LANES = 16) went through synthesis, floorplan, scan swap,
global placement with chain stitching, repair and detailed placement, with the
``make -f flow/flow.mk flow-place`` rules. It decided the lane count and showed
that placed timing is within the period's 5% before any RTL change.

Synthesis gave 46,185 cells, of which 3,834 are buffers and 2 tie cells, with
5,983 flops, 138 clock gates and 10 macros. The plan's 52,000 cells are closest
at 16 lanes (an 8-lane build removes about 11,000 cells), so LANES stays 16.

The core was sized from the synthesized cells with every flop at its scan
flop's area::

  standard cells with scan flops: 6211.1 um2
  macros in all: 2762.1 um2
  core area needed: (6211.1 + 2762.1) / 0.53 = 16930.7 um2
  core: 159.192 x 106.110 um = 16891.9 um2, utilization 53.12%
  die: 163.544 x 110.430 um with margins of 2.176 um (x) and 2.160 um (y)

Placed timing at SS, functional mode, ideal clocks::

  WNS -16.0 ps
  TNS -42.2 ps
  setup endpoints failing: 4

.. list-table::
   :header-rows: 1

   * - Path
     - Cells
     - Slack (ps)
   * - ``u_regs.blocks_q[0]`` to ``u_regs.blocks_q[31]`` (block counter)
     - 24
     - -16.0
   * - ``u_energy.square_q[0]`` to ``u_energy.group_sum_q[1]``
     - 25
     - -13.1
   * - blend lane difference to product
     - 25
     - -0.1

The global placer ended at an overflow of 0.0996. Eight scan chains of 746 and
747 flops were stitched, with the 57 ``cfg_clk`` flops at the end of chain 7
behind one lockup latch. The floorplan check and the flow's checks passed, and
``signoff run --early`` on the placed database passed lock, taps, sdc,
constrained and exceptions.

Not run here: clock tree, hold at the fast corner, global routing, IR drop.

.. image:: place_run1.png
