Run 9: the whole flow from an empty build folder, after run 8's electrical miss
==============================================================================

Run 9 is one ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``26f1c17`` with an empty build folder. It started at 06:57:37 UTC and
ended at 11:30:18, 4 h 33 min, with the ``signoff`` run and every own check. It
ended ``SIGNOFF FAIL mctf (not signed off): 26 passed; failed: slack``: one
endpoint misses setup at SS by 0.133 ps. Every own check passed, and
``make own-check-faults`` caught 15 of 15 planted faults.

Its one change against run 8 is in the routed ECO (``flow/eco.tcl``): with the
extracted parasitics, ``repair_design`` runs before setup repair in the
functional session, and a slew or capacitance violation alone starts the ECO.
Run 8's electrical misses were one net (``runs/run8_clean.rst``, later
reading): ``net7478``, a BUFx10 about 28 um from its 106 loads.

The stages up to the detailed route gave the same figures as run 8, line for
line in ``runs.txt`` (clock tree, shift hold, global route) and in the router's
violation counts (14,299, 1,339, 963, 38, 5, 4, 4, 0): at a fixed thread count
the flow repeats. For the first 40 minutes another session's ECO test and a
``signoff --only`` run on run 8's database shared the machine, which is most of
the 33 minutes over run 8.

Stage times
-----------

Times are from the log files' dates. Stages run at 8 threads and the two
detailed routes at 12.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 4.0
     - 46,175 cells
   * - Floorplan, power grid, scan swap
     - 0.3
     - die 164.430 x 109.620 um, core 53.24%
   * - Placement
     - 5.9
     - as run 8
   * - Clock tree and repair
     - 14.6
     - setup +0.6 ps, hold +9.8 ps, port skew 37.3 ps (as run 8); ``cfg_clk``
       root delayed by 7 BUFx4 cells
   * - Shift-mode hold repair
     - 1.6
     - hold +10.0 ps
   * - Global route and repair
     - 17.9
     - setup -1.0 ps, hold +6.4 ps, no overflow (as run 8)
   * - Detailed route
     - 94.6
     - 0 violations
   * - Routed ECO, both modes, with extractions
     - 5.7
     - func: 72 slew violations with extracted parasitics (26 of them on the
       free scan enable, which both modes hold constant at sign-off);
       ``repair_design`` added 5 buffers on 7 nets; 190 cells resized (167 Vt
       swaps) to +16.7 ps estimated; 157 hold buffers; 3 port registers moved
       (33.7 ps estimated); shift: 16 hold buffers
   * - ECO route of the whole block
     - 95.2
     - 0 violations (14,229, 1,473, 929, 17, 1, 1, 0)
   * - Fill, GDS, views, reports
     - 8.0
     -
   * - ``signoff`` run, with the own checks beside it
     - 24.5
     - ``signoff`` alone 17.7 min

The flow's own report of the final database with extracted parasitics::

  6_final, mode func
  slow  setup WNS     -0.1 ps  TNS       -0.1 ps
  slow  hold  WNS     16.4 ps  TNS        0.0 ps
  fast  setup WNS    174.8 ps  TNS        0.0 ps
  fast  hold  WNS      8.4 ps  TNS        0.0 ps
  largest slew at a register clock pin 56.5 ps (u_window.g_slot[2].old_tag_q[7]_reg/CLK),
    in the clock network 78.1 ps (clkbuf_leaf_27_u_window.g_skid[0].skid_clk/A)
  clk     slow latency mean  293.3 ps, min  259.4, max  333.4, spread  74.0 ps
  clk     slow 1036 port registers, farthest 33.8 ps from the mean (filt_data[19]_reg)
  clk     fast latency mean  179.4 ps, min  157.5, max  210.3, spread  52.8 ps
  cfg_clk slow latency mean  322.3 ps, min  313.0, max  325.1, spread  12.1 ps

Sign-off
--------

``signoff run signoff/mctf.toml --record`` in the make, with an empty pending
list. ``placement``, ``size``, ``structure``, ``grid``, ``design``,
``crossings``, ``bench``, ``coverage``, ``macros``, ``parasitics``, ``equiv``,
``electrical`` (13 of 13), ``corners``, ``lvs``, ``gatesim``, ``power``,
``mutants``, ``drc``, ``routing``, ``clocks`` (16 of 16), ``constrained``,
``exceptions``, ``sdc``, ``ir``, ``rtl`` and ``goals`` passed; ``lock`` was not
applicable in the clone, which has no lock folder beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func SS
     - -0.133 (1 endpoint)
     - -0.133
     - +25.2
     - 0
   * - func TT
     - +113.6
     - 0
     - +15.8
     - 0
   * - func FF
     - +166.9
     - 0
     - +8.6
     - 0
   * - shift SS
     - +4,769.9
     - 0
     - +25.2
     - 0
   * - shift TT
     - +4,818.5
     - 0
     - +15.8
     - 0
   * - shift FF
     - +4,849.3
     - 0
     - +8.6
     - 0

The failed item, as ``signoff`` printed it::

  fail setup/func/SS: -0.000133 ns (at least 0), u_desc.info_read_pointer_q[1]_reg/QN to
    u_blend_buffer.g_slot[2].weight_q[4]_reg/D; 1 of 12794 endpoints miss, by 0.000133 ns in all

The path, from the flow's report of the final database::

  330.8 ^ u_desc.info_read_pointer_q[1]_reg/CLK
  482.1 v place7627/Y (BUFx3)           fanout 31
  624.6 v place6247/Y (BUFx10)          fanout 23
  659.6 v load_slew12658/Y (BUFx16f)    fanout 50, added by the routed ECO's repair_design
  829.6 v _71927_/Y (OR3x2, SLVT)
  1139.2  data arrival at u_blend_buffer.g_slot[2].weight_q[4]_reg/D, required 1139.1

``load_slew12658`` sits on ``net6247`` (70 loads), whose slew met the Liberty
limit but not the 10% margin that ``repair_design`` kept in the ECO. Setup
repair after it timed the new net by wire-load model, since new nets carry no
parasitics until the ECO route, and the route left the path 0.1 ps short. The
ECO now repairs against the Liberty limits alone (commit ``7410cbb``): on this
same routed database (identical to run 8's) it then adds one buffer, on
``net7478``, and setup repair ends at +16.7 ps estimated, as in run 8. That
change has not been through a whole run; the row stands in
``signoff/pending``.

Electrical: the BUFx24 that the ECO put in front of 86 of ``net7478``'s loads
took ``_77462_/A2`` from 340 ps (run 8) to 186 ps at SS after the route, and
``electrical`` passed all 13 items. Other figures: DRC 0 violations (13,780
markers in rules that stock blocks break too), LVS by connectivity passed,
static IR drop 2.18% (15.3 mV) at the top's M8 crossings, die 164.430 x
109.620 um (18,024.8 um2), 50,947 placed cells, wire length 319,056 um, power
87.4 mW at the sign-off workload (70.9 mW of it the SRAMs' Liberty figures),
port skew 33.8 ps at SS, latency spread 74.0 ps.

Own checks
----------

All passed: SLVT 810 of 50,947 cells (1.59%), 94.40% of flops behind clock
gates, all eight chains shift (747 x 5, 746 x 3) in phase and with ``cfg_clk``
2 ns late, four-state reset on RTL and netlist, idle and one-in-eight power
13.5% and 25.1% of 21.31 mW, no idle operand toggle, the clock-tree slew at
every pin in all six mode and corner sessions (worst 78.1 ps at
``clkbuf_leaf_27_u_window.g_skid[0].skid_clk/A``, func SS, against 90 ps), IR
source points, the LEF's 857 reserved M7 tracks open, the three proofs, and the
six view SDCs against the project's SDCs. ``make own-check-faults`` caught 15
of 15 planted faults, and the view SDC check failed on its three planted cases.

``signoff run --release`` was not run on this build: with ``slack`` failing it
cannot pass.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless said)
     - Run 8
     - Run 9
   * - Setup WNS at SS
     - passed (flow +10.6 ps)
     - -0.133 ps (flow -0.1 ps)
   * - Hold WNS at FF
     - passed (flow +7.6 ps)
     - +8.6 ps
   * - Worst slew, data pins, SS
     - 340.4 ps (35 pins over 320 ps)
     - under 320 ps at every pin
   * - Worst clock-tree slew (own check)
     - 74.3 ps
     - 78.1 ps
   * - Port skew, clk at SS
     - 33.5 ps (flow)
     - 33.8 ps
   * - Placed cells
     - 50,943
     - 50,947

Pictures: ``runs/floorplan_units_run9.png`` (placed cells by unit) and
``runs/final_run9.png`` (filled layout, ``make flow-image`` on this build after
the run). The global route is run 8's, so its congestion map is
``runs/congestion_run8.png``.

Noticed and left alone
----------------------

* The functional ECO's hold repair inserted 157 hold buffers here against 1 in
  run 8, on the same 154 endpoints under the 10 ps hold margin. The difference
  follows the ``repair_design`` call before it; why it changes hold repair's
  choices was not found. Hold at FF ended +8.6 ps.
* ``make check-view-models`` ran on this build after the run and failed its
  10 ps tolerance: all 192 figures read larger slack in the Liberty models, by
  up to 30.7 ps at the inputs and 194.2 ps on output hold at SS
  (``doc/integration.rst``).
