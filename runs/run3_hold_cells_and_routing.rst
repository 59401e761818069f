Run 3: delay cells for hold, shift-mode hold, routing adjustments
=================================================================

Run 2 ended with a detailed route that did not converge and a shift mode that
missed hold. Run 3 rebuilt the design from synthesis with the fixes below,
each found on run 2's databases before the rebuild.

Why so many hold buffers
------------------------

Run 2's tree repair inserted 6,604 hold buffers (BUFx2) for 4,476 endpoints, a
tenth of the cells, packed among the flops. A timing session on run 2's tree
database before repair (``4_1_tree.odb``, fast corner, scan enable free, as
the repair sees it) counted the endpoints under the 10 ps hold margin::

  hold endpoints under 10 ps: 2165
    1263 SDFHx1/SI
     717 SDFHx1/D
     185 SRAM inputs (wdata_in, waddr_in, raddr_in)

Most are scan paths from one flop's QN to its neighbour's SI across the clock
gates' branches (58 ps of spread at SS). The platform bars every ``*xp*`` cell,
and with it the HB delay cells. The same repair with HB1xp67 to HB4xp67 freed
took 4,002 HB4xp67 cells for +4.3% area, against 6,604 BUFx2 cells for +5.1%.
``repair_hold`` in ``flow/backend_load.tcl`` now frees the delay cells for hold
repair alone.

Routing adjustments
-------------------

Run 2's first detailed-route iteration ended with 15,758 violations, 5,211 of
them M2 end-of-line keep-out. With the global-route adjustments raised from
0.35 and 0.30 to 0.60 and 0.50 on M2 and M3 (0.30 on M4), the same placement
routed globally with no overflow (usage 24.45%, 369,647 um) and the first
detailed-route iteration ended with 12,814 violations, 3,957 on M2 end-of-line
keep-out, in 24 minutes on 10 threads::

  [INFO DRT-0199]   Number of violations = 12814.
  Viol/Layer     M2     M3     M4
  eolKeepOut   3957    159    282
  Recheck      3200   1938    409
  Short         585    144    141

Its second iteration ran at about 10% per 5 minutes again and was stopped.
The adjustments went into ``flow/global_route.tcl``.

Other changes
-------------

- The scan enable (6,112 pins) is freed before ``repair_design`` at placement
  and gets 96 buffers there, before the clock tree.
- ``flow/scan_stitch.py`` renames the constant net that synthesis named
  ``scan_out[0]``; the floorplan check fails on any net that takes a port's
  name without being on it, and fails run 2's placed database so.
- A new stage, ``flow/shift_hold.tcl``, repairs hold in the shift mode after
  the tree. Before it, shift hold was -180.1 ps at SS and -115.5 ps at FF
  (``u_regs.request_q_reg`` into the core's request synchronizer, and
  ``cfg_rst_n`` into its synchronizer); after it +28.1 ps at SS and +10.2 ps at
  FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
     - Utilization
   * - placed (ideal clocks)
     - -15.3
     - -41.6
     - not timed
     -
     -
   * - clock tree, before repair
     - -111.3
     - -4,869.4
     - -56.0
     -
     -
   * - clock tree, repaired
     - -27.9
     - -143.9
     - +4.4
     - 7,174.4
     - 58.8%
   * - global route, repaired
     - -42.0
     - -925.5
     - +7.2
     - 7,235.7
     - 59.2%

Global route after repair::

  M2 51.40%  M3 41.71%  M4 32.14%  M5 13.30%  M6 15.39%  M7 0.29%
  Total 24.18%, overflow 0, 364,131 um

The global-route database holds 54,432 cells: 4,252 HB4xp67, 5,973 scan flops,
138 clock gates and 3,101 taps. The clock latency at SS is 346.4 ps on average
for ``clk`` (spread 64.2 ps) and 147.2 ps for ``cfg_clk``.
