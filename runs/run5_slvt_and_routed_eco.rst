Run 5: SLVT for setup repair, shift hold at the D pins, routed ECO
==================================================================

Run 4 left three misses at sign-off: setup at SS on the energy tree (-15.4 ps),
one functional hold at FF (-3.0 ps) and shift-mode hold on 34 paths into the
``reg_rdata`` flops (-32.1 ps). Run 5 rebuilt the design from synthesis with
three changes to the flow and no RTL change.

Setup on the energy tree
------------------------

The worst path of run 4 ran from ``u_energy.square_q`` through 18 levels of
adder logic into ``group_sum_q``. Its capture clock arrived 53 ps before its
launch clock, inside the tree's 62 ps spread, and repair at global route
stopped at -42.0 ps with LVT cells alone. The specification allows up to 32%
SLVT cells. The SLVT LEF is now read at the floorplan and the SLVT Liberty at
every back-end stage, but the cells stay barred except inside
``repair_setup`` (``flow/backend_load.tcl``), so sizing and Vt swaps on
failing paths are the only place that they come in::

  4_cts                     run 4: setup WNS -27.9 ps, TNS -146.0 ps
                            run 5: setup WNS -10.1 ps, TNS  -10.1 ps  (172 Vt swaps)
  5_1_global_route          run 4: setup WNS -42.0 ps, TNS -888.4 ps
                            run 5: setup WNS  +2.9 ps, TNS    0.0 ps

Filler placement then stopped on DPL-0050 (no filler for the SLVTN implant),
so the finishing stage adds the SLVT fillers. ``signoff``'s drc check passed on
the mixed rows of the detailed route (3 of 3 items), as did lvs, equiv,
gatesim, structure and crossings.

Shift hold at the scan flops' D pins
------------------------------------

The shift-mode hold stage (``flow/shift_hold.tcl``) now leaves ``scan_en``
free, as the functional repair stages do. The D-pin checks that OpenSTA drops
under ``scan_en = 1`` are then in view::

  4_2_shift_hold before repair, mode shift
  slow  hold  WNS    -30.4 ps  TNS     -560.4 ps
  fast  hold  WNS    -23.8 ps  TNS     -325.9 ps
  43 endpoints, 41 hold buffers

Routed ECO
----------

In run 3 the ECO's detailed route found 751,895 violations and was stopped. A
trial on run 4's routed database showed the cause. The ECO extracted
parasitics in the same session as the router, and extraction drops the
router's patches from the wires in memory. With 45 nets' wires removed and no
extraction, the router's first iteration ended with 1,102 violations. The ECO
now reads a SPEF written in a session of its own (``flow/extract.tcl``). On run 4's
database it then repaired setup and hold and its detailed route went from
2,160 violations after the first iteration to 1,094 after the third, before
the trial was stopped.

Each detailed route of the ECO takes about as long as the first one, because
the router passes over the whole block in every iteration. The functional
session therefore repairs and writes new guides without routing, and the shift
session repairs hold and routes every net left without wires by either.

Detailed route and sign-off
---------------------------

Detailed routing took 87.9 minutes on 12 threads, slowed by the trial above on
the same machine, and ended with 0 violations (13,015 after iteration 0). The
whole ``make signoff`` on the filled detailed route ended
``SIGNOFF FAIL mctf (not signed off): 27 passed; failed: slack``, with the
pending list still at run 4's figures. Its slack items::

  fail setup/func/SS: -0.003761 ns, u_mc.word_set_q_reg/QN to u_mc.align_samples_q[101]_reg/D; 1 of 12794 endpoints miss
  pass hold/func/FF: 0.001888 ns, u_window.g_skid[1].skid_q[106]_reg/QN to u_window.g_sram[1].u_sram.u_macro/wdata_in[42]
  fail hold/shift/SS: -0.009469 ns, rst_n to u_reset_core.meta_q_reg/D; 2 of 12791 endpoints miss
  fail hold/shift/TT: -0.007492 ns, cfg_rst_n to u_reset_cfg.meta_q_reg/D; 2 of 12791 endpoints miss
  fail hold/shift/FF: -0.009623 ns, cfg_rst_n to u_reset_cfg.meta_q_reg/D; 2 of 12791 endpoints miss

The remaining shift misses are the reset ports into the first stages of the
reset synchronizers, against the register-port tree of each clock. The SLVT
share was 405 of 51,041 cells (0.79%).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 4
     - Run 5
   * - setup, func, SS
     - -15.4 ps, 8 endpoints, TNS -54.9 ps
     - -3.8 ps, 1 endpoint
   * - hold, func, FF
     - -3.0 ps, 1 endpoint
     - +1.9 ps
   * - hold, shift, SS / TT / FF
     - -32.1 / -22.7 / -19.4 ps, 34 to 35 endpoints
     - -9.5 / -7.5 / -9.6 ps, 2 endpoints
   * - SLVT cells
     - 0
     - 405 (0.79%)
   * - cell area (sign-off)
     - 7,138.6 um2
     - 7,111.2 um2
   * - wire length
     - 276,881 um
     - 276,107 um
   * - idle and one-in-eight power
     - 13.2% and 24.8% of 20.457 mW
     - 13.3% and 24.9% of 20.421 mW

The first GDS of run 5 was written with a KLayout technology file left from
run 4, which lacked the SLVT LEF. Its 1,478 SLVT cells, fillers included, were
missing from the layout, and drc and lvs failed on them. The technology file
now depends on ``flow/backend.mk``, and the figures above are from the GDS
written again.

The final database of run 5 is this detailed route, filled, without the ECO;
run 6 carries the ECO.

ECO attempts on run 5
---------------------

Five ECOs ran on run 5's detailed route with the router's ECO mode, which
keeps the wires of the nets that repair did not touch. All five stopped in the
router on DRT-1231, a pin without an access point, on the ``SE`` pin of a scan
flop that repair had not changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Functional session
     - Shift session
     - Detailed route
   * - 1
     - 1 setup endpoint (-3.8 ps): 2 cells resized, 1 of them to SLVT; 55 hold
       buffers for 107 endpoints under the 10 ps margin; every cell free in
       legalization
     - 26 hold buffers (-8.5 ps at SS, -11.4 ps at FF); 874 nets routed
     - stopped on DRT-1231 at 90% of iteration 0 (18.6 minutes):
       ``u_mc.h_now_q[141]_reg/SE`` has no access point
   * - 2
     - as 1, and the nets of 2,903 cells beside the 337 changed ones routed
       again
     - 4,898 nets, clock nets among them, had no parasitics, so the session
       saw hold at -51.2 ps on 757 endpoints and inserted 633 buffers
     - stopped on DRT-1231 at the same pin
   * - 3
     - unchanged cells locked in legalization: 107 cells changed, 217 nets
     - 6 hold buffers, 233 nets routed
     - stopped on DRT-1231 at the same pin
   * - 4 (by hand)
     - attempt 3's output
     - as 3, and the wires of the five nets of ``u_mc.h_now_q[141]_reg``
       (CLK, D, QN, SE, SI) taken off before the route
     - iteration 0 passed with 1,190 violations; the session ended in
       iteration 1, before the route did
   * - 5 (``make flow-eco``)
     - as 3 (the same 107 cells and 217 nets); setup repair reached +14.1 ps
       with estimated wires
     - as 3 (hold -11.4 ps at FF before, +10.0 ps after)
     - a route stage of its own that runs again with the nets of each pin
       that the router names cleared. Its first run stopped on DRT-1231 at
       ``u_mc.h_now_q[141]_reg/SE`` at 90% of iteration 0. Its second run,
       with that flop's nets cleared, passed iterations 0 and 1 (1,190 and
       1,032 violations, 18 to 19 minutes each) and stopped on DRT-1231 in
       iteration 2 at
       ``u_blend.g_group[3].g_lane[13].u_lane.difference_q[4]_reg/SE``, a
       flop in another unit that repair had not changed either

After attempt 5 the ECO route no longer keeps any wires: it takes the wires
off every signal net and routes the whole block again from the global route's
guides, which the repair sessions kept and renewed for the nets that they
changed (``signoff help closing``, ECOs, reports slack within 7 ps of the
routed figures in that case). That costs a full detailed route, as each
iteration of the ECO mode on this block already passed over the whole die. The
run 6 record has the result.

Congestion
----------

``runs/congestion_run5.png`` is the congestion map of run 5's global route
(``flow/congestion_map.py``). It shows wire demand against free tracks for each
0.57 um tile, summed over M2 to M7. No tile overflows on any layer. The
hottest tiles lie in the logic below the window SRAMs, on M2::

  layer     tracks  blocked  capacity    usage     use    >80%    >90%   >100%
  M2        809666   616348    193318    97663   50.5%  33.60%  33.60%   0.00%
  M3        876799   523932    352867   145113   41.1%  13.45%   6.43%   0.00%
  M4        658200   293114    365086   118854   32.6%   6.32%   2.25%   0.00%
  M2-M7    3988681  1981223   2007458   482307   24.0%   0.00%   0.00%   0.00%
