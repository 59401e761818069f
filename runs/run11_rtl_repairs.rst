Run 11: the repaired RTL through placement, the clock tree and the route
==========================================================================

Run 11 is three starts of ``make -k -j3 signoff SIGNOFF_ARGS=--record`` in fresh
clones with empty build folders, after the RTL repairs of the row width, the
late ``fetch_last`` and the 8-lane pacing. None was let run to sign-off. Each
stopped on a finding that the next commit fixed, and run 12
(``runs/run12_clean.rst``) is the whole run at the commit that followed.

Die over the outline (``4481c83``)
----------------------------------

The first repaired netlist had 46,508 cells (6,257.3 um2 with scan flops,
against 6,211.1 in run 10). At 53% starting utilization the die rounded up to
407 rows::

  die: 164.835 x 109.890 um = 18113.7 um2, aspect 1.5000

which is over the 18,100 um2 outline. The make was stopped during the clock
tree. The target went to 53.5% (``7ca8541``) and later to 53.2% (``5b4394d``),
which both give run 10's 406 rows for their netlists.

Placement 555 ps worse than run 10 (``7ca8541``)
-------------------------------------------------

The same RTL at 53.5% placed at -857.3 ps with ideal clocks, and the clock tree
stage ended at -256.6 ps at SS after its repair gave up (587 endpoints, worst
``u_window.old_valid_q[1]_reg/D``). A placement of run 10's RTL
(``d661e57``) in a separate build folder read -302.0 ps, as in runs 8 to 10. The
make was stopped at the global route. Two causes were read from the paths and
the placement:

* Stragglers. 331 cells lay more than 40 um from the mean of the cells on their
  nets, with window and descriptor flops at the east and south edges::

    154.5 u_window.fill_seq_q_reg        at 154.5, 3.1  mean  11.5, 61.8
    138.5 u_window.old_valid_q[1]_reg    at 160.2, 21.7 mean  21.9, 29.4

  ``old_valid_q[1]`` was driven across the die through a 28 fF wire (154 ps
  into its D pin). The flow now moves every cell that lies more than 30 um from
  its nets' mean to that mean after global placement (``5b4394d``). On the same
  netlist that alone took the placed WNS from -557.5 ps to -368.8 ps.
* The row width's multiplexer. The placed worst path ran from
  ``u_desc.read_pointer_q[1]`` through the head multiplexer, the plane's width
  and the new admission multiplexer into ``u_mc.g_set[0].read_q[14]`` (-814.2
  ps, 23 cells). The width is now registered in the admission cycle
  (``a9a7ec6``), which also shrank the netlist to 46,222 cells.

Port skew after the route (``5b4394d``)
---------------------------------------

With both changes the placement read -38.1 ps with ideal clocks, the clock
tree -0.3 ps at SS (hold +9.9 ps at FF), and the global route -1.7 ps with no
overflow. The detailed route, now at 14 threads, took 38 minutes, with these
violation counts per iteration: 13,059, 1,383, 769, 17, 2, 2, 0. The routed
ECO then read::

  ECO: port skew 47.3 ps (u_window.g_skid[0].skid_q[131]_reg), trim above 38.0 ps

The fetch skid entry ``g_skid[0]`` arrived early as a whole branch, and the
trim found no leaf of its clock gate within 40 um that arrived within 25 ps of
the mean, so 47.3 ps stayed against the 47.05 ps limit. The make was stopped
during the ECO route. Early registers with no later leaf near now move behind a
copy of their leaf's own buffer (``b789781``); on this database that made 15
copies, and the trim read 39.8 ps before the route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, SS setup unless said
     - run 10
     - ``7ca8541``
     - ``5b4394d``
   * - Cells at synthesis
     - 46,175
     - 46,508
     - 46,222
   * - Placement, ideal clocks
     - -302.0 ps
     - -857.3 ps
     - -38.1 ps
   * - Clock tree
     - +0.6 ps (run 8)
     - -256.6 ps
     - -0.3 ps
   * - Global route
     - -1.0 ps (run 8)
     - not reached
     - -1.7 ps, no overflow
   * - Detailed route
     - 96.7 min, 0 violations
     - not reached
     - 38 min, 0 violations
