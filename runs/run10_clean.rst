Run 10: the whole flow from an empty build folder, and the Vt ECO that closed it
================================================================================

Run 10 is one ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``d7976be`` with an empty build folder, from 12:22:57 UTC, followed in
the same clone and build folder by ``make -k -j3 signoff
SIGNOFF_ARGS=--record`` at commit ``8dd753c``, which ended at 17:11 with
``SIGNOFF PASS mctf: 27 passed``. Every own check passed, and ``make
own-check-faults`` caught 15 of 15 planted faults. ``signoff run
signoff/mctf.toml --release`` on that build also ended ``SIGNOFF PASS`` (see
`Release`_).

The two parts:

* At ``d7976be`` (4 h 16 min, 12:22:57 to 16:39). Its one change against run 9
  is that the routed ECO's electrical repair keeps no margin (commit
  ``7410cbb``). The flow's report of the final database read -17.6 ps setup at
  SS, so the make was stopped during its ``signoff`` run, which had not
  finished; the own checks that had ended had passed.
* At ``8dd753c`` (32 min, 16:39 to 17:11). Two changes: a last stage on the
  routed ECO's database that swaps cells to SLVT with that database's extracted
  parasitics (``flow/eco_vt.tcl``), and the Liberty models that carry the
  block's derates (``flow/model_ports.tcl``, ``flow/timing_model.py``). The
  stages up to the ECO route have the same inputs at both commits, so make
  kept them, by their inputs' hashes. It ran the extraction of the routed ECO's
  database, the Vt ECO, fill, GDS, the views, the reports, the ``signoff`` run
  and the own checks.

So no single ``make signoff`` from an empty build folder has yet ended
``SIGNOFF PASS``. Every result here comes from committed files. The one stage
that has not run in a make from an empty folder is the Vt ECO.

The stages up to the detailed route gave the same figures as runs 8 and 9, and
the router's violation counts were the same (14,299, 1,339, 963, 38, 5, 4, 4,
0).

Stage times
-----------

Times are from the log files' dates. Stages run at 8 threads, and the two
detailed routes at 12.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 3.5
     - 46,175 cells
   * - Floorplan, power grid, scan swap
     - 0.3
     - die 164.430 x 109.620 um, core 53.24%
   * - Placement
     - 4.5
     - as runs 8 and 9
   * - Clock tree and repair, shift-mode hold
     - 12.7
     - as runs 8 and 9
   * - Global route and repair
     - 15.8
     - as runs 8 and 9
   * - Detailed route
     - 96.7
     - 0 violations
   * - Routed ECO, both modes, with extractions
     - 7.7
     - func: 72 slew violations with extracted parasitics (26 of them on the
       free scan enable); ``repair_design`` against the Liberty limits added 1
       buffer on ``net7478``; 192 cells resized (169 Vt swaps) to +16.7 ps
       estimated; 157 hold buffers; 3 port registers moved; shift: 17 hold
       buffers
   * - ECO route of the whole block
     - 99.6
     - 0 violations (14,079, 1,394, 942, 31, 1, 1, 0); the flow's report:
       setup -17.6 ps at SS
   * - Extraction and Vt ECO (at ``8dd753c``)
     - 2.3
     - 5 cells to SLVT, setup +8.1 ps at SS
   * - Fill, GDS, views, reports
     - 14
     - views with the two Liberty models of each corner
   * - ``signoff`` run
     - 14.0
     - ``SIGNOFF PASS``, with the own checks beside it

The setup miss after the ECO route
----------------------------------

The flow's report of the routed ECO's database, with extracted parasitics::

  567.6 v _47463_/Y ...
  892.8 v place5847/Y (BUFx10)          fanout 112, 88.4 fF
  1064.3 v _80574_/Y (OA211x2)          171.5 ps, with the slow edge at the far end of that net
  1174.4  data arrival at u_mc.align_samples_q[101]_reg/D, required 1156.8: -17.6 ps

In run 9, the ECO's 10% margin had put a BUFx24 in front of 86 of
``net7478``'s loads. Without the margin, one buffer went on that net, and
setup repair timed the new net by wire-load model, at +16.7 ps. The route
left -17.6 ps. The Vt ECO then swapped five LVT cells on the path (``_80603_``
AO21x1, ``_80596_`` NAND2x1, ``_80583_`` AO21x1, ``_80577_`` OR3x1,
``_80574_`` OA211x2), each kept only if its output kept the 10 ps hold margin.
The kit's SLVT LEF differs from the LVT one only in the Vt implant layers of
each cell's obstructions, so no wire changed, and the extraction stayed true.

Sign-off
--------

``signoff run signoff/mctf.toml --record`` in the make at ``8dd753c``, with an
empty pending list: ``SIGNOFF PASS mctf: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. ``lock`` does not apply in
the clone, which has no lock folder beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func SS
     - +8.1
     - 0
     - +24.8
     - 0
   * - func TT
     - +115.3
     - 0
     - +15.4
     - 0
   * - func FF
     - +166.7
     - 0
     - +8.1
     - 0
   * - shift SS
     - +4,769.2
     - 0
     - +24.8
     - 0
   * - shift TT
     - +4,817.7
     - 0
     - +15.4
     - 0
   * - shift FF
     - +4,848.4
     - 0
     - +8.1
     - 0

Output ports: setup +23.9 ps and hold +64.6 ps at SS, hold +27.6 ps at FF.

Other figures:

* Electrical: passed, with the worst slew 309 ps against 320 ps at
  ``_71927_/C`` (SS) and the worst load 17.8 fF against 23.04 fF.
* Clocks: port skew of ``clk`` 34.0 ps at SS against 47.05 ps. Register clock
  pins 53.3 ps at TT against 60 ps.
* DRC: 0 violations. 13,836 markers lie in rules that stock blocks break too.
* LVS by connectivity: passed.
* Static IR drop: VDD 2.18% (15.3 mV), VSS 1.19% (8.4 mV), against 3%.
* Die: 164.430 x 109.620 um (18,024.8 um2).
* Cells: 50,944 placed, with a cell area of 7,127.7 um2.
* Wire length: 319,050 um.
* Power: 87.42 mW at the sign-off workload at TT.

Own checks
----------

All passed:

* SLVT: 817 of 50,944 cells (1.60%).
* Clock gating: 94.40% of flops behind clock gates.
* Scan: all eight chains shift (747 x 5, 746 x 3), in phase and with
  ``cfg_clk`` 2 ns late.
* Four-state reset, on the RTL and on the netlist.
* Power: idle 13.5% and one-in-eight 25.1% of 21.31 mW; no idle operand
  toggle.
* Clock-tree slew at every pin in all six mode and corner sessions, against
  90 ps: worst 80.0 ps at SS, 77.0 ps at TT and 79.2 ps at FF, all at
  ``clkbuf_leaf_27_u_window.g_skid[0].skid_clk/A``.
* IR source points, the LEF's 857 reserved M7 tracks open, and the three
  proofs.
* The six view SDCs against the project's SDCs.

``make own-check-faults`` caught 15 of 15 planted faults, and the view SDC
check failed on its three planted cases. ``make check-view-models`` on this
build, after the run, passed: the largest difference between the Liberty
models and the block over 192 figures is 3.7 ps (``doc/integration.rst``); on
run 9's views it had been 194.2 ps.

Release
-------

``signoff run signoff/mctf.toml --release`` with an output folder of its own, from
a checkout at ``2249f56`` (``8dd753c`` and this run's ``runs/signoff.csv``) that
has the lock folder beside it, with ``build/`` linked to this run's build folder. It
ran 17:11 to 17:26 and ended ``SIGNOFF PASS mctf: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. ``lock`` passed there (2 of 2
items), and ``record`` passed (21 of 21 figures within 2% of
``runs/signoff.csv``). The figures are the ones above.

Pictures: ``runs/floorplan_units_run10.png`` (placed cells by unit) and
``runs/final_run10.png`` (filled layout, ``make flow-image`` on this build after
the run).

Noticed and left alone
----------------------

* The own check ``ir-sources`` writes ``signoff/mctf_power.toml`` again with the
  name of the database that it read in its first line. The committed file
  names the floorplan, so a whole run leaves that one line changed in the
  checkout; the feed points are the same.
* The worst data-pin slew, 309 ps at ``_71927_/C`` against 320 ps, is the
  closest electrical figure to its limit.
