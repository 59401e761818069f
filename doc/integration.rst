Ivanhoe-MCTF integration notes
==============================

``mctf`` is a flat hard macro. ``make views`` writes its hand-off set into
``build/views`` from the final database, and this page gives the top level what
it needs to place, power, clock and time it. Figures are from run 14
(``runs/run14_clean.rst``) at commit ``4dd8045``, whose ``signoff`` run ended
``SIGNOFF PASS``.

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
     - Timing models at SS, TT and FF, each from a session of its own, with the
       latest clock-to-output paths
   * - ``mctf_slow_min.lib`` and the other two corners
     - The same models with the earliest clock-to-output paths, for hold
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
lower edge, so the top must provide that pitch or a finer one. In run 14 the drop
is 2.17% (15.2 mV) on the worse rail (VDD; VSS 1.19%), against the block's share of 3% per rail.
Any drop in the top's own grid comes on top of it.

At TT with routed parasitics the standard cells draw 21.70 mW in the workload
run, 5.64 mW (26.0%) one block in eight and 3.16 mW (14.6%) idle, and the SRAMs
about 52.8 mW in each (``power/mctf_power.txt`` of run 14's views).

Clocks
------

``clk`` (1.0625 GHz) and ``cfg_clk`` (at most 200 MHz) are asynchronous to each other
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
     - 299.2
     - 248.4 to 350.6
     - 102.2
   * - ``clk``
     - TT
     - 225.4
     -
     -
   * - ``clk``
     - FF
     - 183.9
     - 153.5 to 225.9
     - 72.4
   * - ``cfg_clk``
     - SS
     - 322.1
     - 313.3 to 324.6
     - 11.3
   * - ``cfg_clk``
     - TT
     - 238.0
     -
     -
   * - ``cfg_clk``
     - FF
     - 188.8
     - 185.0 to 190.4
     - 5.5

The top's tree must deliver ``clk`` and ``cfg_clk`` to the macro's pins at the
latency of the neighbouring logic, so that the port budgets below hold. Both
SDCs limit the transition at every pin of the block's trees to 90 ps; in run 14
the worst pin reads 84.1 ps (``clkcopy_21/A``, func SS; ``make check-clock-slew``). The SS and FF
figures above are the flow's report of the final database; TT is the mean that
``signoff`` measured.

Port timing
-----------

The port budgets of the project's SDCs count from the mean clock arrival at the
block's registers: an input may arrive the budget after that arrival, and an
output is valid the budget before the next one. The view SDCs give the same
budgets as numbers from the clock pin, with the latency of their corner, and
read into a plain ``sta`` session with the views alone (``make check-view-sdc``).

Each corner has two Liberty models of the one cell ``mctf``:
``mctf_CORNER.lib`` times each output by its latest path and ``mctf_CORNER_min.lib``
by its earliest; their input setup and hold constraints are the same. A top
level reads the first for the maximum analysis and the second for the minimum
one (in OpenSTA, ``read_liberty -max mctf_slow.lib`` and ``read_liberty -min
mctf_slow_min.lib``); with the first alone, hold at the outputs is optimistic, by
up to about 300 ps (``desc_*`` at SS in run 14: latest 723.0 ps, earliest
427.0 ps from the clock pin). The arcs hold the block's 5% OCV derates
already, so the top sets the macro cell's derates to 1.0
(``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0`` on the cell),
and they start from a sharp clock edge at the macro's clock pin.

``write_timing_model`` gives these models' nominal figures: it leaves out
``set_timing_derate`` and writes one arc from the late path for each output.
``flow/model_ports.tcl`` times the block at every port with the view SDC, with
and without the derates, and ``flow/timing_model.py`` moves each constraint and
each clock-to-output table by the difference, which the log
``build/flow/logs/timing_model_CORNER.log`` lists. The tables move as a whole,
so the figures are the block's at the SDC's 5 fF output load and follow the
nominal model's slope at other loads. The clock pins' insertion-delay arcs stay
nominal.

The models give these worst figures for each group of ports, from the clock
pin and at a 5 fF load for outputs (``port_timing.txt`` in the views, written
by ``scripts/liberty_ports.py``), from run 14's views:

.. list-table::
   :header-rows: 1
   :widths: 14 9 19 19 20 19

   * - Ports
     - Budget (ps)
     - Setup, SS / TT / FF (ps)
     - Hold, SS / TT / FF (ps)
     - Clock to output, latest, SS / TT / FF (ps)
     - Clock to output, earliest, SS / TT / FF (ps)
   * - ``cur_*``
     - 470
     - 15.4 / -15.9 / -31.8
     - 186.0 / 147.7 / 133.6
     - 588.7 / 434.8 / 348.3
     - 456.2 / 340.1 / 274.0
   * - ``desc_*``
     - 376
     - 78.4 / 30.0 / 3.7
     - 191.0 / 157.4 / 141.9
     - 723.0 / 541.8 / 442.4
     - 427.0 / 321.3 / 260.6
   * - ``fetch_*``
     - 518
     - 39.4 / 6.4 / -10.4
     - 211.5 / 161.9 / 136.8
     - 566.4 / 420.3 / 338.8
     - 428.2 / 321.2 / 259.0
   * - ``filt_*``
     - 376
     - 108.0 / 57.3 / 35.3
     - 179.5 / 148.5 / 133.4
     - 709.5 / 518.7 / 412.6
     - 349.9 / 259.3 / 207.7
   * - ``stat_*``
     - 423
     - 121.3 / 84.6 / 68.3
     - 172.9 / 140.0 / 125.8
     - 636.9 / 468.7 / 376.0
     - 389.1 / 288.5 / 229.9
   * - ``reg_*`` (``cfg_clk``)
     - 2,250
     - -82.2 / -74.4 / -65.9
     - 252.2 / 187.5 / 152.7
     - 506.1 / 367.0 / 287.2
     - 393.7 / 287.4 / 225.6

``make check-view-models`` compares, at each corner, the slack through the ports
with the least setup and the least hold slack of each kind and clock, in
OpenSTA sessions of their own: the block from its netlist and SPEF, and the two
models in a wrapper, both with the corner's view SDC. Both sides leave the
driving cell off the clock ports, since the models start from a sharp edge; the
block's sign-off drives them through a BUFx4, which makes its clock about
25 ps later at SS (15 ps in the driving cell and a slower edge into the first
buffer, read on run 9's database). ``make check-view-models`` passed on run
14's views, with the largest difference over 192 figures at 4.2 ps
(``build/flow/reports/view_models.txt``), and the ranges below are from that
run. A positive figure means the model reads more slack than the block:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model minus block (ps)
     - SS
     - TT
     - FF
   * - Input to register, setup
     - +2.2 to +4.1
     - +1.5 to +2.6
     - +1.1 to +1.9
   * - Input to register, hold
     - -4.2 to -1.8
     - -2.8 to -1.3
     - -1.9 to -1.0
   * - Register to output, setup
     - -1.5 to -0.4
     - -1.4 to -0.3
     - -1.0 to -0.2
   * - Register to output, hold
     - +0.4 to +1.5
     - +0.3 to +1.4
     - +0.2 to +1.0

The inputs' constraints are scalars, with no input-transition index. So the
BUFx4 driving cell of the SDC on the data inputs slows the block's paths a
little more than the model's. The tables move at 5 fF, and the slope of the
nominal model's load table gives the rest.

On run 9's views, before the models carried the derates and the early arcs,
every figure was optimistic, by up to 30.7 ps at the inputs and 194.2 ps on
output hold at SS, and the check failed its 10 ps tolerance.

Resets
------

The reset pins are asynchronous and enter the block through two-flop
synchronizers. ``rst_n`` must be low for at least 8 ``clk`` cycles, and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with both clocks running.
Whenever both pins are low together, as at power-up, ``rst_n`` stays low for at
least one ``clk`` cycle after ``cfg_rst_n`` has risen. A reset of one pin alone needs no order. The block's
logic is in reset from the third or fourth edge after a pin falls to the third
or fourth edge after it rises, and ready, valid and acknowledge outputs are low
all that time. Both pins must be high while the scan chains shift.

Registers
---------

Widths and weights for a new transcode may be written only while
``STATUS.busy`` is low, and the next transcode's descriptors follow the writes.
A write while blocks are in flight would reach an unknown number of them. A
width write applies from the next block row (Interface, Fetch stream), so a
block row keeps its width even where ``busy`` is low between two of its blocks.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, on eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, five of 747 flops and three
of 746. SDFHx1 scan flops have only an inverted output, so a chain inverts the data once per flop,
and the flow writes the chains, their lengths and inversion parity into
``build/flow/scan_chains.txt``. Chain 7 passes from ``clk`` flops to ``cfg_clk``
flops once, through a lockup latch. The reset and cross-clock synchronizers are
not on the chains. The tester drives ``clk`` and ``cfg_clk`` in phase, and the
``cfg_clk`` root is delayed after the tree, by seven BUFx4 cells in run 14, to
within 15 ps of the mean latency of ``clk`` at the clock-tree stage, so that
paths between them meet hold. At the final layout the ``cfg_clk`` mean is
322.1 ps against 299.2 ps for ``clk`` at SS, and shift hold is met by 9.0 ps
at FF.

Estimates
---------

The SRAM macros have a typical view only, which every corner reads with 10%
derates instead of 5%. Every figure that passes through an SRAM, the timing of
the window, blend-buffer and statistics SRAMs' pins, the SRAM share of the
power and the IR drop near them, rests on that view and is an estimate.
