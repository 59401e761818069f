Run 3: delay cells for hold, shift-mode hold, routing adjustments
=================================================================

Run 2 ended with a detailed route that did not converge and a shift mode that
missed hold. Run 3 rebuilt the design from synthesis with the fixes below,
each found on run 2's databases before the rebuild.

Why so many hold buffers
------------------------

Run 2's tree repair inserted 6,604 hold buffers (BUFx2) for 4,476 endpoints, a
tenth of the cells, packed among the flops. A timing session on run 2's tree
database before repair (``4_1_tree.odb``, fast corner, scan enable free, as
the repair sees it) counted the endpoints under the 10 ps hold margin::

  hold endpoints under 10 ps: 2165
    1263 SDFHx1/SI
     717 SDFHx1/D
     185 SRAM inputs (wdata_in, waddr_in, raddr_in)

Most are scan paths from one flop's QN to its neighbour's SI across the clock
gates' branches (58 ps of spread at SS). The platform bars every ``*xp*`` cell,
and with it the HB delay cells. The same repair with HB1xp67 to HB4xp67 freed
took 4,002 HB4xp67 cells for +4.3% area, against 6,604 BUFx2 cells for +5.1%.
``repair_hold`` in ``flow/backend_load.tcl`` now frees the delay cells for hold
repair alone.

Routing adjustments
-------------------

Run 2's first detailed-route iteration ended with 15,758 violations, 5,211 of
them M2 end-of-line keep-out. With the global-route adjustments raised from
0.35 and 0.30 to 0.60 and 0.50 on M2 and M3 (0.30 on M4), the same placement
routed globally with no overflow (usage 24.45%, 369,647 um) and the first
detailed-route iteration ended with 12,814 violations, 3,957 on M2 end-of-line
keep-out, in 24 minutes on 10 threads::

  [INFO DRT-0199]   Number of violations = 12814.
  Viol/Layer     M2     M3     M4
  eolKeepOut   3957    159    282
  Recheck      3200   1938    409
  Short         585    144    141

Its second iteration ran at about 10% per 5 minutes again and was stopped.
The adjustments went into ``flow/global_route.tcl``.

Other changes
-------------

- The scan enable (6,112 pins) is freed before ``repair_design`` at placement
  and gets 96 buffers there, before the clock tree.
- ``flow/scan_stitch.py`` renames the constant net that synthesis named
  ``scan_out[0]``; the floorplan check fails on any net that takes a port's
  name without being on it, and fails run 2's placed database so.
- A new stage, ``flow/shift_hold.tcl``, repairs hold in the shift mode after
  the tree. Before it, shift hold was -180.1 ps at SS and -115.5 ps at FF
  (``u_regs.request_q_reg`` into the core's request synchronizer, and
  ``cfg_rst_n`` into its synchronizer); after it +28.1 ps at SS and +10.2 ps at
  FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
     - Utilization
   * - placed (ideal clocks)
     - -15.3
     - -41.6
     - not timed
     -
     -
   * - clock tree, before repair
     - -111.3
     - -4,869.4
     - -56.0
     -
     -
   * - clock tree, repaired
     - -27.9
     - -143.9
     - +4.4
     - 7,174.4
     - 58.8%
   * - global route, repaired
     - -42.0
     - -925.5
     - +7.2
     - 7,235.7
     - 59.2%

Global route after repair::

  M2 51.40%  M3 41.71%  M4 32.14%  M5 13.30%  M6 15.39%  M7 0.29%
  Total 24.18%, overflow 0, 364,131 um

The global-route database holds 54,432 cells: 4,252 HB4xp67, 5,973 scan flops,
138 clock gates and 3,101 taps. The clock latency at SS is 346.4 ps on average
for ``clk`` (spread 64.2 ps) and 147.2 ps for ``cfg_clk``.

Detailed route
--------------

``flow/detail_route.tcl`` on 12 threads converged to no violation in 67.7
minutes (peak 19.7 GB)::

  iteration 0   12,801 violations   19.7 min
  iteration 1    1,369
  iteration 2      800
  ...                17
  last               0

Routed ECO, stopped
-------------------

The functional ECO stage (``flow/eco.tcl``) first stopped in setup repair on
``RSZ-0074`` (a tree built from global routes that reached 1 of 4 pins); setup
repair there is now by sizing alone. With extracted parasitics it found setup
WNS -14.6 ps (TNS -58.6 ps) and fast hold +1.7 ps, could not improve the setup
by sizing, added hold buffers at 65 endpoints and marked 501 nets for routing.
Its ``detailed_route`` then routed every net again over the existing wires,
with 751,895 violations at 60% of its first iteration, and was stopped. The
cause is not found. The final stage takes the detailed route directly
(``FINAL_INPUT = 5_route`` in ``flow/backend.mk``), so the ECO changes are not
in the final database.

Final database and sign-off
---------------------------

Stage reports with extracted parasitics (``make flow-reports``)::

  6_final, mode func
  slow  setup WNS    -14.6 ps  TNS      -58.6 ps
  slow  hold  WNS      8.8 ps  TNS        0.0 ps
  fast  setup WNS    217.4 ps  TNS        0.0 ps
  fast  hold  WNS      1.7 ps  TNS        0.0 ps
  6_final, mode shift
  slow  hold  WNS      2.4 ps
  fast  hold  WNS     10.2 ps

The flow's shift report holds ``scan_en`` at 1 by case analysis, which turns
off the D-pin hold checks of the scan flops. ``signoff`` times them (the same
paths capture in a scan capture cycle) and finds what the flow did not::

  OPEN  slack        29 of 36 items passed
    fail setup/func/SS: -0.014574 ns, u_energy.square_q[0][64]_reg/QN to
         u_energy.group_sum_q[1][16]_reg/D; 11 of 12794 endpoints miss
    fail hold/shift/SS: -0.14073 ns, u_regs.capture_data_q[6]_reg/QN to
         u_strength.g_entry[6].weight_q[6]_reg/D; 661 of 12791 endpoints miss
    fail output_hold/shift/SS: -0.078203 ns, reg_rdata[26]_reg/QN to scan_out[7]

The shift misses come from the clock trees: the launching ``cfg_clk`` flop is
clocked at 130 ps and the capturing ``clk`` flop at 350 ps at SS. The whole
``signoff`` run (``make signoff``, recorded in ``runs/signoff.csv``) failed
only on rows of the earlier runs left in the pending list; run again with the
pending list of run 3 it ended ``SIGNOFF OPEN mctf (not signed off): 28 passed;
open: slack; not applicable: frozen, antenna, rebuilt, levels, faults``: DRC 0 (13,214 markers in rules that stock blocks break too, not
judged), LVS by connectivity (the kit has no LVS deck), no antenna rule in the
kit, static IR drop 2.31% (16.2 mV) at the 590 feed points a rail, the largest
clock slew 38.2 ps, clock skew 62.9 ps, port skew 35.6 ps. Die 163.544 x
110.430 um (18,060 um2), core 16,886 um2, 51,321 placed cells, 7,145.3 um2 of
cells, 277,083 um of wire.

Own checks on the final database (``make own-checks``): SLVT 0 of 51,321
cells; 5,648 of 5,983 flops behind clock gates (94.40%); all eight chains shift
at their stitched lengths (747 x 5, 746 x 3); the four-state reset check
passes on the RTL and the synthesized netlist; standard-cell power at TT with
routed parasitics: workload 20.460 mW, idle 2.702 mW (13.2%), one block in
eight 5.072 mW (24.8%); no toggle on the multiplier and squarer operands in
the idle run.

.. image:: final_run3.png
   :width: 100%
