Run 13: the slew stage on run 12's build folder
===============================================

Run 13 is one ``make -k -j3 signoff SIGNOFF_ARGS=--record`` at commit
``4dd8045`` in run 12's clone and build folder, from 06:09 to 07:20 UTC (1 h 11
min). That commit adds the slew and capacitance stage after the routed ECO
(``flow/eco_slew.tcl``, ``59d299b``) and empties ``signoff/pending``. Every
stage up to the ECO route kept its stamp, so make reused run 12's databases
and started at the new stage. Run 14 is the same commit from an empty build
folder.

Its ``signoff`` run ended ``SIGNOFF PASS mctf: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. Every own check
passed, and ``make own-check-faults`` caught 15 of 15 planted faults.

The slew stage
--------------

On ``5_eco.odb`` with its own extracted parasitics the stage read the same 22
pins as run 12's sign-off, worst 327.38 ps at ``_82181_/A1`` against 320 ps at
the fast corner. ``repair_design`` put one BUFx24 (``wire12858``, at 12.96,
40.77 um) between ``place5736`` and 75 of its loads, leaving 25 on
``net5736``. Legalization moved no other cell, and two nets lost their wires.
The router kept every other net's wires; its markers by iteration were 980,
974, 974, 15, 2, 2 and 0, in 35 minutes at 14 threads. Its start found the 980
markers although only two nets were open, so this route took about as long as
the whole-block ECO route. The extracted result had no slew or capacitance
violation. The flow's setup at SS went from +11.5 to +6.0 ps, above the Vt
ECO's 5 ps margin, so that stage swapped nothing.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Minutes
     - Result
   * - Synthesis to the ECO route
     - 0
     - run 12's, stamps unchanged
   * - Slew stage, with its route
     - 40
     - one BUFx24, 2 nets routed, 0 markers, no violation after extraction
   * - Extraction and Vt ECO
     - 2
     - no swap: setup +6.0 ps at SS
   * - Fill, GDS, views, reports
     - 14
     -
   * - ``signoff`` run, own checks beside it
     - 15
     - ``SIGNOFF PASS``

Run 14's synthesis, placement, clock tree and global route ran beside this
run from 06:10 to 06:56, so the slew stage's time is longer than it would be
alone.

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
     - +6.0
     - 0
     - +20.6
     - 0
   * - func TT
     - +155.3
     - 0
     - +13.5
     - 0
   * - func FF
     - +213.8
     - 0
     - +9.0
     - 0
   * - shift SS
     - +4,744.4
     - 0
     - +15.4
     - 0
   * - shift TT
     - +4,806.2
     - 0
     - +12.0
     - 0
   * - shift FF
     - +4,843.0
     - 0
     - +9.0
     - 0

The worst setup path at SS runs from ``u_mc.word_set_q_reg`` to
``u_mc.align_samples_q[50]_reg/D``. Output ports: setup +106.2 ps and hold
+83.7 ps at SS, hold +38.7 ps at FF.

Other figures:

* Electrical: no pin over a limit. Worst slew 296.3, 300.4 and 317.3 ps at SS,
  TT and FF, at ``u_energy.magnitude_q[1][4]_reg/SE`` (the scan enable), against
  320 ps. Worst load 15.68 fF against 23.04 fF.
* Clocks: port skew of ``clk`` 38.2 ps at SS (``u_window.g_skid[0].skid_q[176]``,
  early) against 47.05 ps. Register clock pins 34.2 ps at TT against 60 ps.
* DRC: 0 violations. 13,049 markers lie in rules that stock blocks break too.
* LVS by connectivity: passed.
* Static IR drop: VDD 2.17% (15.2 mV), VSS 1.19% (8.4 mV), against 3%.
* Die: 164.430 x 109.620 um (18,024.8 um2).
* Cells: 51,282 placed, with a cell area of 7,172.3 um2.
* Wire length: 278,147 um.
* Power: 87.79 mW at the sign-off workload at TT.
* Mutants 96.7% (95.0% in control), the same two survivors; coverage 99.3% of
  lines and 98.4% of branches.

Own checks
----------

All passed, with run 12's figures except these: SLVT 433 of 51,282 cells
(0.84%); power at TT with routed parasitics, idle 14.6% and one-in-eight 26.0%
of 21.70 mW; clock-tree slew worst 84.1 ps at ``clkcopy_21/A`` (func SS).

Not run
-------

* No release run and no ``make check-view-models`` on this build: both are run
  on run 14's build, from an empty folder.
