Run 8: the whole flow from an empty build folder, after run 7's misses
=====================================================================

Run 8 is one ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``7c82375`` with an empty build folder. It started at 01:55:26 UTC and
ended at 05:55 for the flow and views, 4 h 0 min. Its own ``signoff`` step was killed at
06:08 by the kernel's out-of-memory killer, because two more ``signoff`` runs on
the same build had been started beside it (one with the pending list emptied
at commit ``6257f05``, one with ``--release``); the flow, the views and every
own check had finished. The judgement of run 8's database below is that of the
run with the emptied pending list, as far as it had got when this record was
written.

Its changes against run 7, each from a reading of run 7 (``runs/run7_clean.rst``):

* Clock-net repair after the tree copies a buffer driver that is already at its
  largest size onto its own input net for the far half of the loads, in place
  of a buffer after it. In run 7 the buffer after ``clkbuf_2_1__f_clk_regs``
  (``clkslew_28425``, 41 ps at SS) made the registers behind it the latest of
  the block, among them ``u_window.g_skid[1].enable_q_reg``, the port register
  48.7 ps from the mean. At the global route the repair still buffers after the
  driver (see below).
* Register clock pins are repaired against their own target, 55 ps at SS with
  placement parasitics and 60 ps with the global route's, since sign-off holds
  them to 60 ps at TT and one read 78.2 ps in run 7.
* ``repair_design`` keeps 10% under the Liberty's slew and capacitance limits at
  the tree and the global route: run 7's route left seven scan-enable pins at
  323.2 ps against the fast corner's 320 ps.
* The routed ECO repairs setup to +15 ps rather than +5 ps: in run 7 it mended
  -20.9 ps to +5.0 ps and the whole-block route after it gave -6.2 ps.
* The routed ECO trims port-register skew (``flow/port_skew.tcl``): with
  extracted parasitics, every port register more than 38 ps from the mean clock
  arrival at SS moves its clock pin to a leaf net of its branch within 40 um
  whose registers arrive within 25 ps of the mean, or else to the net into its
  own leaf buffer. On run 7's routed database it moved 18 registers and took the
  estimate from 48.0 to 36.2 ps.

The first start of run 8, at commit ``63d5201``, stopped at the global route:
``repair_design`` ended with ``EST-0104 inconsistent parasitics state`` after
the clock-net repair had copied two drivers by database edits inside the
incremental global route. Commit ``7c82375`` buffers after the driver again at
the global route, and copies only at the clock-tree stage; the same global route
on the first start's clock-tree database then passed.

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
     - 3.3
     - 46,175 cells
   * - Floorplan, power grid, scan swap
     - 0.3
     - die 164.430 x 109.620 um, core 53.24%
   * - Placement
     - 4.3
     - WNS -302.0 ps with ideal clocks, as in run 7
   * - Clock tree and repair
     - 11.2
     - setup +0.6 ps, hold +9.8 ps; slew repair copied 4 drivers after the tree
       and resized 1 after the SRAM feeds; port skew 37.3 ps
   * - Shift-mode hold repair
     - 1.5
     - hold +10.0 ps
   * - Global route and repair
     - 15.8
     - setup -1.0 ps, hold +6.4 ps, no overflow; slew repair buffered 2 nets;
       register clock pins 46.5 ps, port skew 39.8 ps
   * - Detailed route
     - 91.4
     - 0 violations (14,299, 1,339, 963, 38, 5, 4, 4, 0)
   * - Routed ECO, both modes
     - 4.3
     - func: setup -24.9 ps and port skew 41.1 ps with extracted parasitics;
       3 port registers moved (33.7 ps estimated), 192 cells resized to +16.7 ps,
       1 hold buffer; shift: 21 hold buffers
   * - ECO route of the whole block
     - 92.9
     - 0 violations (14,494, 1,512, 922, 16, 1, 1, 0)
   * - Fill, GDS, views, reports
     - 6.6
     -
   * - ``signoff`` run, own checks beside it
     - killed
     - see above

The flow's own report of the final database with extracted parasitics::

  6_final, mode func
  slow  setup WNS     10.6 ps  TNS        0.0 ps
  slow  hold  WNS     16.8 ps  TNS        0.0 ps
  fast  setup WNS    174.5 ps  TNS        0.0 ps
  fast  hold  WNS      7.6 ps  TNS        0.0 ps
  largest slew at a register clock pin 57.8 ps (u_window.g_slot[2].old_tag_q[7]_reg/CLK),
    in the clock network 74.3 ps (clkbuf_leaf_27_u_window.g_skid[0].skid_clk/A)
  clk     slow latency mean  293.2 ps, min  259.6, max  333.7, spread  74.0 ps
  clk     slow 1036 port registers, farthest 33.5 ps from the mean (filt_data[19]_reg)
  clk     fast latency mean  179.4 ps, min  157.6, max  210.8, spread  53.2 ps
  cfg_clk slow latency mean  322.4 ps, min  312.9, max  325.2, spread  12.2 ps

Sign-off of run 8's database
----------------------------

The run at commit ``6257f05`` (pending list empty) had passed ``design``,
``bench``, ``coverage``, ``equiv``, ``structure``, ``crossings``, ``size``,
``placement``, ``grid``, ``parasitics``, ``corners`` and ``slack`` (all 36
slack items, both modes at SS, TT and FF) when this record was written, and
failed ``electrical``::

  fail slew/func/SS: 35 pins over; worst _77462_/A2 0.3404 ns (at most 0.32)
  fail slew/func/FF: 52 pins over; worst _77462_/A2 0.3612 ns (at most 0.32)

The shift items repeat the functional ones. The 20 worst pins are all A2 inputs
at 336 to 340 ps at SS, which reads as one high-fanout net. The cause is not
analysed: run 7
had 7 pins 3 ps over at FF alone, and ``repair_design`` now keeps a 10% margin
at the global route, so the misses come after it (the routed ECO or its route of
the whole block). The row stands in ``signoff/pending``. The other checks
(``clocks``, ``drc``, ``power``, ``ir``, ``mutants``, ``gatesim`` and the
rest) had not reported after 23 minutes, when the session's time ran out and
both runs were stopped; ``lvs`` had passed. The ``--release`` run had reached
the same point.

Own checks, all passed in the run: SLVT 812 of 50,943 cells (1.59%), 94.40% of
flops behind clock gates, all eight chains shift (747 x 5, 746 x 3), four-state
reset, the clock-tree slew at every pin in all six mode and corner sessions
(worst 74.3 ps at ``clkbuf_leaf_27_u_window.g_skid[0].skid_clk/A``, func SS,
against 90 ps; run 7: 100.3 ps), IR source points, the reset-synchronizer and
arithmetic proofs, the six view SDCs against the project's SDCs, and the view
SDC check failed on its three planted cases.

Later reading of run 8's database
---------------------------------

The next session ran ``signoff run signoff/mctf.toml --only clocks,drc,power,
ir,mutants,gatesim,rtl,sdc,constrained,exceptions,routing,macros,goals`` on run
8's build, at commit ``6257f05``, alone on the machine. ``clocks`` (16 items),
``drc`` (3), ``power`` (4), ``ir`` (2), ``mutants`` (96.7% and 95.0% in control,
two survivors, as in run 7), ``gatesim`` (22), ``rtl`` (7), ``sdc`` (23),
``constrained`` (19), ``exceptions`` (3), ``routing`` (6) and ``macros`` (15)
passed. ``goals`` ended in error, since its figures (``bench_block_cycles``,
``die_area_um2`` and the rest) come from checks that ``--only`` left out; it is
no result.

The electrical misses are one net: ``net7478``, driven by ``place7478``
(BUFx10, inserted by ``repair_design`` at placement) at (161, 32) um, with its
106 loads, the A2 pins of AO21x1 cells, between y = 57 and 64 um. The driver's
output slew is 101 ps at SS, and the 25 to 31 um of routed wire to the loads
take the far pins to 340 ps. A larger driver does not help: with the same
extracted parasitics, BUFx16f gives 352.5 ps and BUFx24 349.7 ps at
``_77462_/A2``. ``repair_design`` with the routed parasitics (10% margin) put a
BUFx24 at (158.7, 42.4) um in front of 86 of the loads, and buffered four more
nets of 48 to 76 loads, one of them a branch of the scan-enable tree, which the
repair sessions leave free (5 buffers; the tool counts 7 nets). The routed ECO now does this before its setup repair (commit
``26f1c17``); the route after it was not run on run 8's database.

``make check-view-models`` on run 8's views failed against its 10 ps tolerance
over 192 figures: at the input ports the models read 4 to 31 ps optimistic on
setup and hold at SS (the block's figures carry the 5% OCV derates, which
``write_timing_model`` leaves out), and on output hold up to 195.8 ps
optimistic at SS (``desc_ready``, 189.0 ps in the block, 384.8 ps in the
model), since the model's hold arc of an output takes the late clock-to-output.
The report is ``build/flow/reports/view_models.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow report, extracted parasitics)
     - Run 7
     - Run 8
   * - Setup WNS at SS
     - -5.0 ps (sign-off -6.2 ps)
     - +10.6 ps (sign-off passed)
   * - Hold WNS at FF
     - +7.3 ps
     - +7.6 ps
   * - Largest register clock-pin slew at SS
     - 80.7 ps
     - 57.8 ps
   * - Worst clock-tree slew (own check)
     - 100.3 ps
     - 74.3 ps
   * - Port skew, clk at SS
     - 48.7 ps
     - 33.5 ps
   * - clk latency spread at SS
     - 85.4 ps
     - 74.0 ps
   * - Placed cells
     - 50,920
     - 50,943

Noticed and left alone
----------------------

* The wire length grew by 16% from run 6 to run 7. Placement's legalized HPWL
  was already 15.7% higher (251,891 against 217,783 um), so the growth comes
  from placement, not from routing; its cause was not found.
* ``make own-check-faults`` started after the flow's own checks and caught 11
  planted faults before the session's stop ended it; the last two
  (``clock_buffer_weakened``, ``vss_rail_missing``) were cut off by that stop
  and are not results. ``check-view-models`` ran later (above).

Pictures: ``runs/floorplan_units_run8.png`` (placed cells by unit) and
``runs/congestion_run8.png`` (global route), written by the run's make. The
filled layout picture is made in the sign-off step's part of make, which was
killed, so run 8 has none.
