Run 7: the whole flow from an empty build folder
================================================

Run 7 is one ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``dfe6166`` with an empty build folder. It started at 19:47:45 UTC and
ended at 23:34:17, 3 h 47 min. It is the first whole run after the review of run
6 (``doc/design_review.rst``, rows 15 to 19), and it ended ``SIGNOFF FAIL mctf
(not signed off): 24 passed; failed: slack, clocks, electrical``. The failed
items stand in ``signoff/pending``. Its changes against run 6:

* The reset ports keep their 470 ps port budget and are bounded by
  ``set_max_delay 941`` without ``-ignore_clock_latency``, so the latency is
  counted once, and only their hold check is dropped. In shift both pins are
  held high by case analysis, so shift-mode hold repair no longer puts delay
  cells on their wires, and run 6's swap stage is gone.
* The clock tree clusters at most 10 flops within 25 um, and every clock net
  whose load slew is over 78 ps at SS with placement parasitics is repaired
  after the tree. Both SDCs set ``set_max_transition 90 -clock_path``, and
  ``make own-checks`` reads the slew at every pin of the clock tree at each
  corner and mode of the final layout.
* The die is sized at 1.5:1 around the core that 53% utilization needs,
  rounded down to whole rows: 164.430 x 109.620 um (18,024.8 um2).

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
     - 3.5
     - 46,175 cells
   * - Floorplan, power grid, scan swap
     - 0.3
     - die 164.430 x 109.620 um, core 53.24%
   * - Placement
     - 5.3
     - WNS -302.0 ps with ideal clocks (``u_mc.read_set_q`` into the window tags)
   * - Clock tree and repair
     - 12.3
     - setup +0.6 ps, hold +10.0 ps; 3 buffers added and 1 resized by the slew repair
   * - Shift-mode hold repair
     - 1.3
     - 35 hold buffers
   * - Global route and repair
     - 14.2
     - setup +0.1 ps, hold +4.4 ps, no overflow, summed peak 0.88
   * - Detailed route
     - 88.3
     - 0 violations (13,863, 1,504, 961, 20, 6, 6, 0)
   * - Routed ECO, both modes
     - 4.1
     - setup -20.9 ps mended by 38 resized cells (27 to SLVT), 88 and 12 hold
       buffers
   * - ECO route of the whole block
     - 79.9
     - 0 violations (13,860, 1,456, 958, 31, 1, 1, 0)
   * - Fill, GDS, views, reports
     - 4.1
     -
   * - ``signoff`` run, own checks beside it
     - 13.1
     - ``SIGNOFF FAIL``, 24 passed

The flow's own report of the final database with extracted parasitics::

  6_final, mode func
  slow  setup WNS     -5.0 ps  TNS       -9.4 ps
  slow  hold  WNS     19.6 ps  TNS        0.0 ps
  fast  setup WNS    166.9 ps  TNS        0.0 ps
  fast  hold  WNS      7.3 ps  TNS        0.0 ps
  largest slew at a register clock pin 80.7 ps (u_window.g_skid[0].skid_q[63]_reg/CLK),
    in the clock network 100.3 ps (clkbuf_leaf_20_u_window.g_skid[1].skid_clk/A)
  clk     slow latency mean  292.4 ps, min  255.8, max  341.1, spread  85.4 ps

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
     - -6.2 (7 endpoints)
     - -21.6
     - +26.8
     - 0
   * - func TT
     - +117.5
     - 0
     - +15.0
     - 0
   * - func FF
     - +176.4
     - 0
     - +7.3
     - 0
   * - shift SS
     - +4,765.9
     - 0
     - +26.8
     - 0
   * - shift TT
     - +4,816.0
     - 0
     - +15.0
     - 0
   * - shift FF
     - +4,847.5
     - 0
     - +7.3
     - 0

The failed items, as ``signoff`` printed them::

  fail setup/func/SS: -0.00621 ns (at least 0), fetch_data[162] to u_window.g_skid[0].skid_q[162]_reg/D;
    7 of 12794 endpoints miss, by 0.02157 ns in all
  fail port_skew/func/SS/clk: 0.048724 ns (at most 0.04705), u_window.g_skid[1].enable_q_reg/CLK at 0.3411,
    mean 0.2924; 3 of 1035 port registers over
  fail slew/func/TT: 78.155 ps (at most 60), u_window.g_skid[0].skid_q[63]_reg/CLK; 1 of 5984 pins over
  fail slew/func/FF: 7 pins over; worst u_desc.g_entry[0].entry_q[10]_reg/SE 0.3232 ns (at most 0.32)

The shift items of ``clocks`` and ``electrical`` repeat the functional ones.
DRC is clean (0, with 13,865 markers in rules that stock blocks break too), LVS
passes by connectivity, antennas are not applicable in this kit, and the static
IR drop is 2.18% (15.3 mV) at the top's M8 crossings. ``rtl`` passed with the
retimed list of the time, and a later ``signoff run --only rtl`` on this
database with the list cut to the three ``u_energy`` arrays is reported in the
README.

Own checks
----------

Every own check passed except the clock-tree slew: SLVT 607 of 50,920 cells
(1.19%), 94.40% of flops behind gates, all eight chains shift, four-state reset,
idle and one-in-eight power 13.4% and 25.0% of 21.27 mW, no idle operand
toggle, the three proofs and the IR source points. ``make own-check-faults`` did
not start in the run, because make stops a target whose prerequisite failed;
it was run afterwards on the same build (README).

``check-clock-slew`` read 9,362 clock-tree pins in each of the six sessions and
found 52 readings over 90 ps, all on two leaf nets of the window's skid trees:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level, worst slew (ps)
     - Run 6, SS
     - Run 7, SS
     - Run 7, FF
   * - Tree roots
     - 70.1
     - 47.5
     - 25.8
   * - Branch buffers
     - 113.4
     - 41.1
     - 35.0
   * - Leaf buffers
     - 236.9
     - 96.9
     - 100.3
   * - Clock gates
     - 69.8
     - 49.0
     - 35.2
   * - SRAM clock buffers
     - 83.7
     - 75.9
     - 67.9
   * - Register clock pins
     - 44.3
     - 79.1
     - 80.7

Cause of the clock misses
-------------------------

The tree is far better than run 6's at the trunk and the leaf buffers, but two
leaf nets of ``u_window.g_skid[0].skid_clk`` and ``g_skid[1].skid_clk``, which
have 257 and 258 flops each, stayed long. The repair after the tree saw them at
78 ps with placement parasitics, while extraction reads 100 ps, 28% more, so the
repair stopped short. On a wire-bound net the slew hardly changes with corner
(96.9 ps at SS, 100.3 ps at FF). The same nets make the latency spread of
``clk`` 85 ps at SS, which puts ``u_window.g_skid[1].enable_q_reg`` 48.7 ps from
the mean, and they cost the setup miss into ``g_skid[0].skid_q[162]``.

Commit ``17604ef`` repairs the clock nets again at the global route, with its
parasitics, which read 6% above the extracted slew on these nets. On run 7's
database from the shift-hold stage it added two buffers and took the worst
clock-network slew at SS from 106.2 to 82.9 ps and the register clock pins from
90.6 to 58.8 ps, with setup at +1.4 ps and hold at +2.7 ps at the global route.
That fix has not been through a whole run.

The scan-enable pins at FF (323.2 against 320 ps) were not analysed in this
session.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 6
     - Run 7
   * - Build
     - stage by stage over three sessions
     - one ``make signoff``, 3 h 47 min
   * - Verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF FAIL``, 24 passed
   * - Die
     - 163.544 x 110.430 um, 1.481:1, 18,060 um2
     - 164.430 x 109.620 um, 1.500:1, 18,025 um2
   * - Placed cells
     - 51,152
     - 50,920
   * - Setup WNS at SS
     - +5.1 ps
     - -6.2 ps
   * - Hold WNS (worst corner)
     - +5.5 ps (shift FF)
     - +7.3 ps (FF)
   * - Worst clock-tree slew at SS
     - 236.9 ps
     - 96.9 ps
   * - Clock-pin slew at TT
     - 37.5 ps
     - 78.2 ps
   * - Port skew, clk at SS
     - 30.5 ps
     - 48.7 ps
   * - Wire length
     - 276,232 um
     - 320,250 um
   * - IR drop
     - 2.31%
     - 2.18%
   * - Standard-cell power, workload
     - 20.43 mW
     - 21.27 mW

Pictures: ``runs/final_run7.png`` (filled layout),
``runs/floorplan_units_run7.png`` (placed cells by unit) and
``runs/congestion_run7.png`` (global route).

Not checked in this run
-----------------------

* ``signoff run --release`` was not run, since the verdict is FAIL.
* The view SDCs and their check (commit ``7d8ab6a``) are later than this run's
  commit, and ran on its database afterwards (README).
* The wire length grew by 16% against run 6; its cause was not looked into.
