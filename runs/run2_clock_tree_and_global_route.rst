Run 2: clock tree and global route
==================================

Run 1's placed database went through the clock tree, post-tree repair and global
route with ``flow/cts.tcl`` and ``flow/global_route.tcl``. It decided how the
SRAM clock pins are clocked and showed that the design routes globally with no
overflow.

The tree builder put the ten SRAM clock pins on their own tree, and hanging them
back on the nearest leaf buffer's net gave a setup WNS of -165.8 ps before
repair and a hold repair that ran out of buffers (RSZ-0060 at 9,937). A
dedicated buffer at each SRAM clock pin, fed from a leaf within 100 um, brought
the SRAM clocks to 273 to 299 ps against a flop mean of 335 ps. After repair::

  4_cts, mode func
  slow  setup WNS    -27.9 ps  TNS     -178.8 ps
  slow  hold  WNS     10.3 ps  TNS        0.0 ps
  fast  hold  WNS      9.8 ps  TNS        0.0 ps
  clk     slow 1039 port registers, farthest 24.4 ps from the mean

Leaving ``test_mode`` free in the repair sessions created false paths from the
reset ports through the synchronizer bypass (``reg_ack`` at -2,266 ps), and
leaving ``scan_en`` free made repair buffer the enable against the functional
budget (-506 ps). Both are held by case analysis in the repair sessions; shift
mode is timed and repaired for hold separately.

Global route::

  M2   42.53%   M3   35.36%   M4   25.23%   M5   7.47%   M6   8.85%   M7   0.12%
  Total 20.87%, overflow 0
  Total wirelength: 364383 um

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
     - Utilization
   * - placed (run 1, ideal clocks)
     - -16.0
     - -42.2
     - not timed
     - 6,172.8
     - 53.4%
   * - clock tree, repaired
     - -27.9
     - -178.8
     - 9.8
     - 7,209.8
     - 59.1%
   * - global route, before repair
     - -54.3
     - -4,953.2
     - -7.2
     -
     -
   * - global route, repaired
     - -44.5
     - -984.9
     - 9.7
     - 7,339.9
     - 59.8%

The clock tree and hold buffers add about 6 points of utilization. Shift mode
after the tree still misses hold by 113 ps at FF on scan paths, to be repaired
in the routed database. The largest clock-pin slew at the slow corner is
57.2 ps after global route.

Detailed route
--------------

The first detailed route of this database was stopped in its second
iteration. The first iteration ended after 31 minutes on 8 threads with 15,758
violations, mostly on M2::

  [INFO DRT-0199]   Number of violations = 15758.
  M2 eolKeepOut 5211, Recheck 3492, Short 1049, EOL 850

and the next iteration ran at about 10% per 5 minutes, so it would not have
converged in the time left. The cause is not diagnosed yet. M2 carries 42.5% of
the global-route demand, the highest of all layers, and the end-of-line
keep-out errors point at M2 pin access in dense rows. No routed database, GDS
or sign-off run exists yet.
