Ivanhoe-MCTF integration notes
==============================

``mctf`` is a flat hard macro. ``make views`` writes its hand-off set into
``build/views`` from the final database, and this page gives the top level what
it needs to place, power, clock and time it. Figures are from run 9, the whole
``make signoff`` from an empty build folder at commit ``26f1c17``
(``runs/run9_clean.rst``), which is not signed off: one endpoint misses setup
at SS by 0.133 ps.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Contents
   * - ``mctf.gds``
     - Layout, with the SRAM macros as empty cells of the kit's fakes
   * - ``mctf.lef``
     - Abstract with the reserved M7 tracks open
   * - ``mctf.v``
     - Routed netlist
   * - ``mctf_slow.lib``, ``mctf_typical.lib``, ``mctf_fast.lib``
     - Timing models at SS, TT and FF, each from a session of its own
   * - ``mctf_slow.spef`` and the other two corners
     - Parasitics of the routed block
   * - ``mctf_func_CORNER.sdc``, ``mctf_shift_CORNER.sdc``
     - Plain SDC of each mode at each corner, with the port budgets as numbers
   * - ``power/``
     - Power at TT of the idle, one-in-eight and workload runs, and the SAIF
       activity files that they used

Outline and pins
----------------

The die is 164.430 x 109.620 um (18,024.8 um2), 1.5 times as wide as it is
tall. The core sits 2.176 um from the left edge and 2.16 um from
the bottom and top. Pins sit on the edges that face their neighbours:

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 10 35

   * - Ports
     - Pins
     - Edge
     - Layer
     - Order
   * - ``fetch_*``
     - 259
     - north
     - M5
     - above the window SRAMs, in bit order
   * - ``cur_*``, ``desc_*``
     - 196
     - west
     - M4
     - middle of the edge, in bit order
   * - ``filt_*``, ``stat_*``
     - 164
     - east
     - M4
     - in bit order
   * - ``reg_*``, clocks, resets, scan
     - 97
     - south
     - M5
     - middle of the edge

Routing and the reserved M7 tracks
----------------------------------

The block routes signals on M2 to M7. The top keeps every third M7 track,
counted from the die's left edge on the M7 grid (pitch 0.064 um, so reserved
tracks lie 0.192 um apart), for video-fabric buses that cross the block. The
block places no wire, strap, pin or obstruction on those tracks, and the LEF
leaves them open. M8 and M9 belong to the top.

Power
-----

The supply pins are the block's M7 straps, single 0.032 um tracks on free M7
tracks, VDD and VSS alternating. The top connects them from its M8 straps with
vias at every crossing. The block's static IR drop is computed with the supply
fed only at those crossings, for horizontal M8 straps with a VDD and VSS pair
every 10.8 um, VDD at 2.7 + 10.8k um and VSS at 8.1 + 10.8k um from the die's
lower edge, so the top must provide that pitch or a finer one. In run 9 the drop
is 2.18% (15.3 mV) on the worse rail, against the block's share of 3% per rail.
Any drop in the top's own grid comes on top of it.

At TT with routed parasitics the standard cells draw 21.31 mW in the workload
run, 5.36 mW (25.1%) one block in eight and 2.88 mW (13.5%) idle, and the SRAMs
about 52.8 mW in each (``power/mctf_power.txt`` of run 9's views).

Clocks
------

``clk`` (1.0625 GHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other
and enter on the south edge. Every path between them is bounded by a maximum
delay of one core period and is not timed for hold, because the register port
crosses by a four-phase handshake with held data. The block's own trees give
these insertion delays from the clock pin, over the registers, with routed
parasitics and 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Spread (ps)
   * - ``clk``
     - SS
     - 293.3
     - 259.4 to 333.4
     - 74.0
   * - ``clk``
     - TT
     - 220.6
     -
     -
   * - ``clk``
     - FF
     - 179.4
     - 157.5 to 210.3
     - 52.8
   * - ``cfg_clk``
     - SS
     - 322.3
     - 313.0 to 325.1
     - 12.1
   * - ``cfg_clk``
     - TT
     - 238.1
     -
     -
   * - ``cfg_clk``
     - FF
     - 188.9
     - 185.1 to 190.8
     - 5.7

The top's tree must deliver ``clk`` and ``cfg_clk`` to the macro's pins at the
latency of the neighbouring logic, so that the port budgets below hold. Both
SDCs limit the transition at every pin of the block's trees to 90 ps; in run 9
the worst pin reads 78.1 ps (func SS, ``make check-clock-slew``). The SS and FF
figures above are the flow's report of the final database; TT is the mean that
``signoff`` measured.

Port timing
-----------

The port budgets of the project's SDCs count from the mean clock arrival at the
block's registers: an input may arrive the budget after that arrival, and an
output is valid the budget before the next one. The view SDCs give the same
budgets as numbers from the clock pin, with the latency of their corner, and
read into a plain ``sta`` session with the views alone (``make check-view-sdc``).
The Liberty models of run 9 give these worst figures for each group of ports,
from the clock pin and at a 5 fF load for outputs (``port_timing.txt`` in the
views, written by ``scripts/liberty_ports.py``):

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 24 24

   * - Ports
     - Budget (ps)
     - Setup, SS / TT / FF (ps)
     - Hold, SS / TT / FF (ps)
     - Clock to output, SS / TT / FF (ps)
   * - ``cur_*``
     - 470
     - -8.4 / -27.2 / -36.3
     - 201.3 / 151.9 / 125.5
     - 569.3 / 420.1 / 336.0
   * - ``desc_*``
     - 376
     - 77.3 / 29.2 / 2.1
     - 161.4 / 129.3 / 114.6
     - 681.7 / 499.0 / 401.4
   * - ``fetch_*``
     - 518
     - 45.6 / 30.4 / 22.9
     - 177.2 / 138.7 / 122.6
     - 620.3 / 461.8 / 369.5
   * - ``filt_*``
     - 376
     - 116.8 / 81.9 / 64.9
     - 158.6 / 130.0 / 117.4
     - 601.0 / 448.8 / 362.4
   * - ``stat_*``
     - 423
     - 135.4 / 97.7 / 82.1
     - 141.2 / 114.8 / 103.4
     - 603.3 / 450.4 / 364.0
   * - ``reg_*`` (``cfg_clk``)
     - 2,250
     - -114.7 / -97.3 / -83.8
     - 234.7 / 174.8 / 142.1
     - 481.4 / 349.0 / 272.7

The models are nominal: ``write_timing_model`` leaves out the 5% OCV derates
and writes one table for each arc from the late path, so a model is optimistic
against the block's own timing. ``make check-view-models`` compares the slack
through the ports with the least setup and the least hold slack of each kind
and clock, in OpenSTA sessions of their own for each corner, the block from its
netlist and SPEF and the model in a wrapper, both with the corner's view SDC.
On run 9's views it fails its 10 ps tolerance: every one of the 192 figures
reads larger slack in the model (``build/flow/reports/view_models.txt``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model minus block (ps)
     - SS
     - TT
     - FF
   * - Input to register, setup
     - +12.4 to +27.8
     - +10.6 to +22.4
     - +9.7 to +19.6
   * - Input to register, hold
     - +20.8 to +30.7
     - +14.1 to +20.8
     - +10.4 to +16.0
   * - Register to output, setup
     - +4.3 to +10.7
     - +3.1 to +6.2
     - +2.2 to +3.8
   * - Register to output, hold
     - +10.5 to +194.2 (``desc_ready``)
     - +7.9 to +51.3
     - +5.6 to +36.7

The hold arcs of outputs take the late clock-to-output, which is why output hold
is furthest off. Until the models carry the derates and early arcs, time the
block at the top by its netlist and SPEF with the view SDC; a top that uses the
Liberty models must keep at least these figures of margin at the ports.

Resets
------

The reset pins are asynchronous and enter the block through two-flop
synchronizers. ``rst_n`` must be low for at least 8 ``clk`` cycles, and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with both clocks running. At
power-up ``rst_n`` stays low until ``cfg_rst_n`` has risen. The block's logic is
in reset from the third or fourth edge after a pin falls to the third or fourth
edge after it rises, and ready, valid and acknowledge outputs are low all that
time. Both pins must be high while the scan chains shift.

Registers
---------

Widths and weights for a new transcode may be written only while
``STATUS.busy`` is low, and the next transcode's descriptors follow the writes.
A write while blocks are in flight would reach an unknown number of them.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, on eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, five of 747 flops and three
of 746. SDFHx1 scan flops have only an inverted output, so a chain inverts the data once per flop,
and the flow writes the chains, their lengths and inversion parity into
``build/flow/scan_chains.txt``. Chain 7 passes from ``clk`` flops to ``cfg_clk``
flops once, through a lockup latch. The reset and cross-clock synchronizers are
not on the chains. The tester drives ``clk`` and ``cfg_clk`` in phase, and the
``cfg_clk`` root is delayed after the tree, by seven BUFx4 cells in run 9, to
within 15 ps of the mean latency of ``clk`` at the clock-tree stage, so that
paths between them meet hold. At the final layout the ``cfg_clk`` mean is
322.3 ps against 293.3 ps for ``clk`` at SS, and shift hold is met by 8.6 ps
at FF.

Estimates
---------

The SRAM macros have a typical view only, which every corner reads with 10%
derates instead of 5%. Every figure that passes through an SRAM, the timing of
the window, blend-buffer and statistics SRAMs' pins, the SRAM share of the
power and the IR drop near them, rests on that view and is an estimate.
