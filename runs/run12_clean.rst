Run 12: the repaired RTL from an empty build folder
=====================================================

Run 12 is one ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``b789781`` with an empty build folder, from 02:32 to 05:02 UTC (2 h 30
min). It laid out the RTL with the three repairs (a block row's width kept
from its first admission, a late ``fetch_last`` flagged, current rows paced at
8 lanes) and the flow changes of run 11 (``runs/run11_rtl_repairs.rst``): the
straggler step after global placement, 53.2% starting utilization, detailed
routes at 14 threads and the early-register leaf copies of the port-skew trim.

Its ``signoff`` run ended ``SIGNOFF FAIL mctf (not signed off): 26 passed;
failed: electrical``. Every other check passed, every own check passed, and
``make own-check-faults`` caught 15 of 15 planted faults. The one miss is on
``signoff/pending``:

* ``electrical``, slew at FF in both modes: 22 pins over the 320 ps limit, worst
  327.4 ps at ``_82181_/A1``. All 22 are loads of ``net5736``, whose driver
  ``place5736`` (BUFx10) has 99 loads. The same pins read 310.4 ps at SS and
  310.8 ps at TT. The routed ECO found no slew or capacitance violation with the
  detailed route's parasitics, and the net's new wires from the ECO's
  whole-block route left it over at FF. A trial on this run's database, with the
  driver swapped to its SLVT twin (no wire change), still left 20 pins over, so
  the net needs a buffer and a route. That was not run.

Stage times
-----------

Times are from the log files' dates. Stages run at 8 threads, the two detailed
routes at 14. From 03:00 to 03:58 a niced continuation of run 11's build ran
its ECO and part of its ECO route beside this run, so the detailed route's time
is longer than it would be alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 2
     - 46,212 cells
   * - Floorplan, power grid, scan swap
     - under 1
     - die 164.430 x 109.620 um, core 53.35%
   * - Placement
     - 5
     - 201, 7 and 3 stragglers moved; WNS -38.1 ps with ideal clocks
   * - Clock tree and repair, shift-mode hold
     - 11
     - setup -0.3 ps, hold +9.9 ps at FF
   * - Global route and repair
     - 9
     - setup -1.7 ps, hold +10.0 ps, no overflow
   * - Detailed route
     - 43
     - 0 violations (13,059, 1,383, 769, 17, 2, 2, 0)
   * - Routed ECO, both modes, with extractions
     - 5
     - func: port skew 47.3 ps; 15 leaf-buffer copies for early
       ``g_skid[0]`` registers and 4 registers moved (39.8 ps before the route);
       no slew or capacitance violation; 2 cells resized; 75 hold buffers;
       shift: 40 nets
   * - ECO route of the whole block
     - 46
     - 0 violations (13,007, 1,289, 858, 39, 2, 2, 0)
   * - Extraction and Vt ECO
     - 1
     - no swap: setup +11.5 ps at SS
   * - Fill, GDS, views, reports
     - 15
     -
   * - ``signoff`` run, own checks beside it
     - 12
     - ``SIGNOFF FAIL`` on ``electrical`` alone

The flow's report of the final database with extracted parasitics::

  6_final, mode func
  slow  setup WNS     11.5 ps  TNS        0.0 ps
  slow  hold  WNS     21.0 ps  TNS        0.0 ps
  fast  setup WNS    208.1 ps  TNS        0.0 ps
  fast  hold  WNS      8.8 ps  TNS        0.0 ps
  clk     slow latency mean  298.9 ps, min  247.9, max  350.4, spread 102.5 ps
  clk     slow 1038 port registers, farthest 38.4 ps from the mean (u_window.g_skid[0].skid_q[176]_reg)
  clk     fast latency mean  183.8 ps, min  153.3, max  225.7, spread  72.5 ps
  cfg_clk slow latency mean  321.5 ps, min  312.5, max  323.9, spread  11.4 ps
  cfg_clk fast latency mean  188.4 ps, min  184.4, max  190.0, spread   5.6 ps

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func SS
     - +11.5
     - 0
     - +21.0
     - 0
   * - func TT
     - +154.8
     - 0
     - +13.6
     - 0
   * - func FF
     - +213.6
     - 0
     - +8.8
     - 0
   * - shift SS
     - +4,744.5
     - 0
     - +16.1
     - 0
   * - shift TT
     - +4,806.2
     - 0
     - +12.1
     - 0
   * - shift FF
     - +4,843.0
     - 0
     - +8.8
     - 0

The worst setup path at SS runs from ``u_mc.word_set_q_reg`` to
``u_mc.align_samples_q[50]_reg/D``. Output ports: setup +106.4 ps and hold
+84.6 ps at SS, hold +38.8 ps at FF.

Other figures:

* Electrical: slew at FF over the limit (above); at SS and TT the worst slew is
  310.4 and 310.8 ps at the same pin. The worst load is 15.7 fF against
  23.04 fF.
* Clocks: port skew of ``clk`` 38.4 ps at SS (``u_window.g_skid[0].skid_q[176]``,
  early) against 47.05 ps. Register clock pins 34.2 ps at TT against 60 ps.
* DRC: 0 violations. 13,052 markers lie in rules that stock blocks break too.
* LVS by connectivity: passed.
* Static IR drop: VDD 2.17% (15.2 mV), VSS 1.19% (8.4 mV), against 3%.
* Die: 164.430 x 109.620 um (18,024.8 um2).
* Cells: 51,281 placed, with a cell area of 7,171.9 um2.
* Wire length: 278,111 um.
* Power: 87.79 mW at the sign-off workload at TT.
* Mutants 96.7% (95.0% in control), the same two survivors as before; coverage
  99.3% of lines and 98.4% of branches.

Own checks
----------

All passed:

* SLVT: 433 of 51,281 cells (0.84%).
* Clock gating: 93.93% of flops behind clock gates (5,648 of 6,013).
* Scan: all eight chains shift (751 x 3, 750 x 5), in phase and with
  ``cfg_clk`` 2 ns late.
* Four-state reset, on the RTL and on the netlist.
* Power at TT with routed parasitics: idle 14.6% and one-in-eight 26.0% of
  21.70 mW; no idle operand toggle.
* Clock-tree slew at every pin in all six mode and corner sessions, against
  90 ps: worst 84.1 ps at ``clkcopy_21/A`` (func SS).
* IR source points, the LEF's 857 reserved M7 tracks open, and the three
  proofs.
* The six view SDCs against the project's SDCs, and the three planted view SDC
  faults caught.

Against run 10
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10
     - Run 12
   * - Wall time from an empty folder
     - 4 h 16 min, plus 32 min in a second make
     - 2 h 30 min
   * - Setup at SS
     - +8.1 ps
     - +11.5 ps
   * - Hold at FF
     - +8.1 ps
     - +8.8 ps
   * - Port skew of ``clk`` at SS
     - 34.0 ps
     - 38.4 ps
   * - Worst data slew
     - 309 ps (SS)
     - 327.4 ps (FF), over the limit
   * - Placed cells, SLVT
     - 50,944, 817
     - 51,281, 433
   * - Wire length
     - 319,050 um
     - 278,111 um
   * - Idle and one-in-eight power
     - 13.5% and 25.1%
     - 14.6% and 26.0%

Not run
-------

* No ECO for the slew miss: it needs a buffer on ``net5736`` and a route of the
  block, about 46 minutes for the route alone on this machine.
* Run 11's continuation in its own build folder was stopped during its ECO
  route, and no figure of it is used here.

Pictures and release
--------------------

``runs/floorplan_units_run12.png`` (placed cells by unit) and
``runs/final_run12.png`` (filled layout), from ``make flow-unit-image
flow-image`` on this build after the run. ``signoff run signoff/mctf.toml
--release`` was started on this build from a checkout at ``827aaf1`` (this
run's ``runs/signoff.csv`` and the pending list) beside the lock folder. It
ended ``SIGNOFF FAIL mctf (not signed off): 28 passed; failed: electrical``,
since a release takes no pending row. ``lock`` passed (2 of 2 items) and
``record`` passed (21 of 21 figures within 2% of ``runs/signoff.csv``).

Noticed and left alone
----------------------

* The window's logic now sits in the south-west corner, away from its SRAMs in
  the north-west, where runs 8 to 10 placed it beside them. Timing closes, and
  the fetch skid entries are the early port registers that the trim moved.
* ``ir-sources`` rewrites the first line of ``signoff/mctf_power.toml`` with
  the database's name, as in run 10.
