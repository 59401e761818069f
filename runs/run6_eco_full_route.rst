Run 6: routed ECO on run 5, with the whole block routed again
=============================================================

Run 5 ended with two misses at sign-off: setup at SS on one endpoint (-3.8 ps,
``u_mc.word_set_q`` into ``u_mc.align_samples_q[101]``) and shift-mode hold on
the two reset ports into the first stages of their synchronizers (-9.6 ps at
FF). Run 6 is the routed ECO on run 5's detailed route (``make flow-eco``),
with no RTL change and no change to the stages before it. Its five stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it did in run 6
   * - ``5_2_eco_func``
     - ``flow/eco.tcl``
     - functional mode, parasitics extracted from the detailed route: setup
       from -3.8 ps to +14.1 ps (estimated wires) by 2 resized cells, 1 of
       them to SLVT; 55 hold buffers for 107 endpoints under the 10 ps hold
       margin; unchanged cells locked in legalization; 107 cells changed,
       217 nets without wires
   * - ``5_3_eco_shift``
     - ``flow/eco.tcl``
     - shift mode, parasitics of the functional session's output: hold from
       -11.4 ps (FF) to +10.0 ps with 6 hold buffers, two of them HB4xp67 on
       the reset ports; 233 nets without wires in all
   * - ``5_4_eco_route``
     - ``flow/eco_route.tcl``
     - the wires of the other 51,459 signal nets taken off, and the whole
       block routed again from the guides: 0 violations after 68.7 minutes
       on 12 threads (7,364, 1,111, 645 and 5 violations after iterations 0
       to 3); 276,232 um of wire (run 5: 276,106 um)
   * - ``5_5_eco_reset``
     - ``flow/eco_reset.tcl``
     - the two HB4xp67 cells on the reset ports swapped in place for BUFx4 of
       the same size and Vt
   * - ``6_final``
     - ``flow/finish.tcl``
     - fill, final database, DEF and netlist, from ``5_eco_reset``

Why the whole block is routed again
-----------------------------------

The router's ECO mode keeps the wires of the nets that repair did not touch.
On run 5 it stopped each time with DRT-1231 (a pin without an access point) on
the ``SE`` pin of a flop that repair had not changed; the run 5 record lists
the attempts. With the named flop's nets cleared and the route run again, it
passed two iterations (1,190 and 1,032 violations, 18 to 19 minutes each) and
stopped on DRT-1231 in the third at the ``SE`` pin of
``u_blend.g_group[3].g_lane[13].u_lane.difference_q[4]_reg``, in another unit.
Each iteration of the ECO mode already passed over the whole die. So
``flow/eco_route.tcl`` takes the wires off every signal net and routes from the
guides that the repair sessions kept and renewed, as ``signoff help closing``
reports for ECOs. Pin access is computed in full for the whole block either way
(404 unique instance patterns in both the first route and the ECO).

The reset-port bound
--------------------

After the new route, setup at SS read -54.0 ps (TNS -170.8 ps) in the flow, on
five endpoints, all on the reset ports' wires. The functional SDC bounds each
reset port's wire to the first stage of its synchronizer (``set_max_delay 941``
from ``rst_n`` and ``cfg_rst_n``, 103 ps after the port's delay at SS). The
shift session's hold repair does not see that bound and put an HB4xp67 of
81 to 84 ps at SS on each port::

  Startpoint: cfg_rst_n (input port clocked by cfg_clk)
  Endpoint: u_reset_cfg.meta_q_reg (rising edge-triggered flip-flop clocked by cfg_clk)
                        470.0  837.6 v input external delay
       1    2.3   15.8    4.1  841.7 v cfg_rst_n (in)
       1    1.2   34.6   83.7  925.4 v hold13035/Y (HB4xp67_ASAP7_75t_L)
       1    0.8   14.2   31.6  956.9 v hold12563/Y (BUFx4_ASAP7_75t_SL)
       2    2.1   15.5   33.2  990.1 v input7701/Y (BUFx4_ASAP7_75t_L)
                  15.6    0.3  990.5 v u_reset_cfg.meta_q_reg/D (DFFHQNx1_ASAP7_75t_L)
                         941.0  941.0   max_delay
                         -54.0   slack (VIOLATED)

Every other setup endpoint had at least +8.8 ps. The window on ``cfg_rst_n`` is
narrow: the functional bound leaves about 30 ps at SS for a cell there, and
shift hold at FF needs about 11 ps. Same-size swaps, which leave every wire as
routed, were timed in both modes in the flow's sessions before
``flow/eco_reset.tcl`` was written:

.. list-table::
   :header-rows: 1

   * - Cells on ``cfg_rst_n`` / ``rst_n``
     - func setup SS, cfg / core (flow)
     - shift hold FF, cfg / core (flow)
     - sign-off
   * - HB4xp67 LVT / HB4xp67 LVT (as routed)
     - -54.0 / -23.0 ps
     - +28.2 / +57.3 ps
     - not run
   * - BUFx4 LVT / HB4xp67 SLVT, next buffer SLVT
     - +4.1 / +0.2 ps
     - +3.7 / +50.9 ps
     - setup -1.6 ps on ``rst_n``, 3 endpoints
   * - BUFx4 LVT / BUFx4 LVT (taken)
     - +4.1 / +32.0 ps
     - +3.7 / +34.0 ps
     - setup +5.1 ps, hold +5.5 ps (slack, drc and lvs run alone)

BUFx4 and HB4xp67 are both 0.378 um wide. On ``hold13038`` the Y via's cut
(x = 342 to 360 nm) sits on HB4xp67's bar (342 to 360 nm), while BUFx4's bar
spans 339 to 357 nm, so the via's own M1 carries the last 3 nm. The flow's
KLayout deck, run on a 4 x 2 um clip around the two cells, gave the same 451
markers (those of the clip's cut edges) with HB4xp67 in LVT or SLVT and with
BUFx4 there. Sign-off's drc runs on 41 of the 204 windows; the whole run's draw
held neither cell. ``signoff run signoff/mctf.toml --only drc --seed N`` with
seeds 2 to 5 on the final GDS passed each time, and the draws of seeds 3, 4 and
5 each held a window with both cells.

Sign-off
--------

The whole ``make signoff`` on the filled ECO database ended
``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with an empty pending list. Its slack items, worst
of each mode and corner::

  setup/func/SS   +5.1 ps   cfg_rst_n to u_reset_cfg.meta_q_reg/D
  setup/func/TT +130.8 ps   cfg_rst_n to u_reset_cfg.meta_q_reg/D
  setup/func/FF +201.2 ps   cfg_rst_n to u_reset_cfg.meta_q_reg/D
  hold/func/SS   +12.4 ps   u_window.pointer_q[2][4]_reg/QN to u_window.g_slot[0].new_tag_q[0]_reg/SI
  hold/func/TT   +12.8 ps   the same path
  hold/func/FF    +9.2 ps   u_desc.g_info[3].info_q[9]_reg/QN to u_mc.h_now_q[12]_reg/SI
  setup/shift/SS/TT/FF  +4,807.7 / +4,849.7 / +4,875.4 ps
  hold/shift/SS  +12.4 ps   u_window.pointer_q[2][4]_reg/QN to u_window.g_slot[0].new_tag_q[0]_reg/SI
  hold/shift/TT  +11.7 ps   rst_n to u_reset_core.meta_q_reg/D
  hold/shift/FF   +5.5 ps   cfg_rst_n to u_reset_cfg.meta_q_reg/D

No setup or hold item has negative slack, so TNS is 0 in every mode and
corner. ``signoff run signoff/mctf.toml --release`` on the same build ended
``SIGNOFF PASS mctf: 29 passed``, with ``record`` comparing the figures against
``runs/signoff.csv``. The other figures of the whole run:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 5
     - Run 6
   * - setup, func, SS
     - -3.8 ps, 1 endpoint
     - +5.1 ps
   * - hold, func, FF
     - +1.9 ps
     - +9.2 ps
   * - hold, shift, SS / TT / FF
     - -9.5 / -7.5 / -9.6 ps, 2 endpoints
     - +12.4 / +11.7 / +5.5 ps
   * - detailed route
     - 0 violations, 87.9 min
     - 0 violations, 68.7 min (ECO route)
   * - DRC
     - 0 (13,246 markers in rules that stock blocks break too)
     - 0 (13,211 such markers); the deck ran on 41 of 204 windows
   * - LVS
     - passes by connectivity
     - passes by connectivity
   * - IR drop, VDD / VSS
     - 2.31% (16.2 mV) / 1.24%
     - 2.31% (16.2 mV) / 1.24% (8.66 mV)
   * - clock slew at TT
     - 37.7 ps
     - 37.5 ps (``scan_lockup_7/CLK``)
   * - port skew, clk, SS / FF
     - 34.9 ps (worst)
     - 30.5 / 36.1 ps (limit 47.1 ps)
   * - cells (flow count, taps and fill aside)
     - 51,041
     - 51,152 (406 SLVT, 0.79%)
   * - cell area (sign-off)
     - 7,111.2 um2
     - 7,122.5 um2
   * - wire length
     - 276,107 um
     - 276,232 um
   * - workload power at TT, idle and one in eight
     - 20.421 mW; 13.3% and 24.9%
     - 20.431 mW; 13.3% and 24.9%
   * - coverage, lines and branches
     - 99.3% and 98.4%
     - 99.3% and 98.4%
   * - mutants, all and control
     - 96.7% and 95.0%
     - 96.7% (29 of 30, 1 proved equivalent) and 95.0% (19 of 20)

The own checks all passed on the same database (``make own-checks``): scan
through all eight chains, four-state reset, power ratios, zero idle operand
toggles, SLVT share, clock gating (94.40%), IR source points and both proofs;
``make own-check-faults`` caught all 12 planted faults.

The layout picture is ``runs/final_run6.png``. The global route is run 5's,
so ``runs/congestion_run5.png`` is still its congestion map.
