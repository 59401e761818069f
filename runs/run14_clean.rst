Run 14: commit 4dd8045 from an empty build folder
=================================================

Run 14 is commit ``4dd8045`` (the slew stage after the routed ECO,
``flow/eco_slew.tcl``, and an empty ``signoff/pending``) in a fresh clone with
an empty build folder under ``/var/cache``, built by two make commands in that
one folder: ``make -k -j3 flow-global-route`` from 06:10 to 06:43 UTC, then
``make -k -j3 signoff SIGNOFF_ARGS=--record`` from 06:56 to 09:27. The pause
kept its detailed route from running beside run 13's, since each takes about
21 GB. The whole run took 3 h 17 min, the pause included.

Its ``signoff`` run ended ``SIGNOFF PASS mctf: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. Every own check
passed, and ``make own-check-faults`` caught 15 of 15 planted faults.

Every database up to the routed ECO's (``3_place.odb``, ``5_route.odb``,
``5_2_eco_func.odb``, ``5_3_eco_shift.odb``, ``5_eco.odb``) has the same
SHA-256 as run 12's, and from the slew stage on (``5_eco_slew.odb``,
``5_5_eco_vt.odb``, ``6_final.odb``) the same as run 13's. The global-route
database differs in its bytes, but its log and report are identical to run 12's.
The ``signoff`` figures equal run 13's, the RTL simulation time aside, and
``runs/signoff.csv`` is the same file.

Stage times
-----------

Times are from the log files' dates. Stages run at 8 threads, the detailed
routes at 14. Run 13 ran beside this run until 07:20, during its placement,
clock tree, global route and most of its detailed route.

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
     - 7
     - WNS -38.1 ps with ideal clocks (run 12's)
   * - Clock tree and repair, shift-mode hold
     - 12
     - setup -0.3 ps, hold +9.9 ps at FF
   * - Global route and repair
     - 12
     - setup -1.7 ps, hold +10.0 ps, no overflow
   * - Detailed route
     - 49
     - 0 violations (13,059, 1,383, 769, 17, 2, 2, 0)
   * - Routed ECO, both modes, with extractions
     - 5
     - func: port skew 47.3 to 39.8 ps by the trim, no slew or capacitance
       violation, 92 cells changed; shift: 21 cells, 40 nets
   * - ECO route of the whole block
     - 38
     - 0 violations (13,007, 1,289, 858, 39, 2, 2, 0)
   * - Slew stage, with its route
     - 29
     - 22 pins over at FF, worst 327.4 ps; one BUFx24 in front of 75 of
       ``net5736``'s loads; two nets routed (980, 974, 974, 15, 2, 2, 0
       markers, 26 min); no violation after extraction; setup at SS +11.5 to
       +6.0 ps
   * - Extraction and Vt ECO
     - 1
     - no swap
   * - Fill, GDS, views, reports
     - 11
     -
   * - ``signoff`` run, own checks beside it
     - 18
     - ``SIGNOFF PASS``

The flow's report of the final database with extracted parasitics::

  6_final, mode func
  slow  setup WNS      6.0 ps  TNS        0.0 ps
  slow  hold  WNS     20.6 ps  TNS        0.0 ps
  fast  setup WNS    209.0 ps  TNS        0.0 ps
  fast  hold  WNS      9.0 ps  TNS        0.0 ps
  clk     slow latency mean  299.2 ps, min  248.4, max  350.6, spread 102.2 ps
  clk     slow 1038 port registers, farthest 38.2 ps from the mean (u_window.g_skid[0].skid_q[176]_reg)
  clk     fast latency mean  183.9 ps, min  153.5, max  225.9, spread  72.4 ps
  cfg_clk slow latency mean  322.1 ps, min  313.3, max  324.6, spread  11.3 ps
  cfg_clk fast latency mean  188.8 ps, min  185.0, max  190.4, spread   5.5 ps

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
``u_mc.align_samples_q[50]_reg/D`` (+5.978 ps). Output ports: setup +106.2 ps
and hold +83.7 ps at SS, hold +38.7 ps at FF.

Other figures:

* Electrical: no pin over a limit. Worst slew 296.3, 300.4 and 317.3 ps at SS,
  TT and FF, at ``u_energy.magnitude_q[1][4]_reg/SE`` (the scan enable), against
  320 ps. Worst load 15.68 fF against 23.04 fF.
* Clocks: port skew of ``clk`` 38.2 ps at SS (``u_window.g_skid[0].skid_q[176]``,
  early) against 47.05 ps; ``cfg_clk`` 8.9 ps against 250 ps. Register clock
  pins 34.2 ps at TT against 60 ps.
* DRC: 0 violations. 13,049 markers lie in rules that stock blocks break too.
* LVS by connectivity: passed.
* Static IR drop: VDD 2.17% (15.2 mV), VSS 1.19% (8.4 mV), against 3%.
* Die: 164.430 x 109.620 um (18,024.8 um2).
* Cells: 46,212 at synthesis; 51,282 placed, with a cell area of 7,172.3 um2.
* Wire length: 278,147 um.
* Power: 87.79 mW at the sign-off workload at TT.
* Mutants 96.7% (95.0% in control), the same two survivors; coverage 99.3% of
  lines and 98.4% of branches.

Own checks
----------

All passed:

* SLVT: 433 of 51,282 cells (0.84%).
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

Against run 12
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 14
   * - Setup at SS
     - +11.5 ps
     - +6.0 ps
   * - Hold at FF
     - +8.8 ps
     - +9.0 ps
   * - Worst data slew
     - 327.4 ps (FF), over the limit
     - 317.3 ps (FF)
   * - Port skew of ``clk`` at SS
     - 38.4 ps
     - 38.2 ps
   * - Placed cells, SLVT
     - 51,281, 433
     - 51,282, 433
   * - Wire length
     - 278,111 um
     - 278,147 um

Pictures, views and release
---------------------------

``runs/floorplan_units_run14.png`` (placed cells by unit, from the run's
``flow-unit-image``) and ``runs/final_run14.png`` (filled layout, from ``make
flow-image`` on this build after the run). ``make check-view-models`` on this
build passed, with the largest difference 4.2 ps over 192 figures.

``signoff run signoff/mctf.toml --release`` ran on this build from 09:28 to
09:40, from a checkout at ``6a4e6bd`` (this run's ``runs/signoff.csv``, which
run 13's ``--record`` had written, and an empty pending list) beside the lock
folder. It ended ``SIGNOFF PASS mctf: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. ``lock`` passed (2 of 2 items) and
``record`` passed (21 of 21 figures within 2% of ``runs/signoff.csv``).

Noticed and left alone
----------------------

* The slew stage's route keeps every other net's wires, yet its first
  iteration reported 980 markers with two nets open and took about as long as
  a whole-block route's.
* The worst data slew is 317.3 ps at FF on a scan-enable pin, 2.7 ps under
  the limit.
* Idle power stays at 14.6% against its 15% limit.
* ``ir-sources`` rewrites the first line of ``signoff/mctf_power.toml`` with
  the database's name.
