# Ivanhoe-MCTF

Ivanhoe-MCTF is the in-loop motion-compensated temporal filter of a set-top
transcoding chip. It filters each 16 x 16 block of 8-bit samples against a
bilinear quarter-sample prediction from the previous filtered picture, with a
blend weight chosen from the block's energy and quantizer, and its output is
bit-exact with the reference model in `model/`. It is hardened as one flat
ASAP7 macro, `mctf`, at 1.0625 GHz with ten SRAM macros and about 51,000
placed standard cells (about 46,000 at synthesis) at 16 lanes.

![mctf, final layout of run 6](runs/final_run6.png)

The RTL is frozen: a change to `rtl/` now needs a reason from a report, a
review or a failing test. The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), the run records in `runs/`.

## Targets and results

Figures of run 6 (`runs/run6_eco_full_route.rst`), the whole `make signoff` on the routed ECO's filled database,
unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block time at 16 lanes (`bench_block_cycles`) | at most 17 cycles | 17.00 | testbench `workload` |
| Latency, last current row to first filtered row | at most 15 cycles | 13 | testbench `workload` |
| Lanes | 8 to 16 | 16 | `mctf_pkg` |
| Cells | about 52,000 (limit 1.5 x 104,000) | 46,175 at synthesis, 51,152 placed (taps and fill aside) | run 6 |
| Starting utilization | 53% | 53.14% | floorplan check |
| Outline | 1.5:1, wider than tall | die 163.544 x 110.430 um (18,060 um2), core 159.192 x 106.110 um | run 6 |
| Setup at SS, functional | no violation | met: +5.1 ps, TNS 0 (run 5: -3.8 ps on 1 endpoint) | run 6, signoff `slack` |
| Hold, functional | no violation | met: +9.2 ps at FF, +12.4 ps at SS | run 6, signoff `slack` |
| Hold in shift mode | no violation | met: +12.4 ps at SS, +11.7 ps at TT, +5.5 ps at FF (run 5: -9.6 ps on the 2 reset-port paths) | run 6, signoff `slack` |
| Detailed route | no violation | 0 after 68.7 min on 12 threads (the ECO's route of the whole block) | run 6 |
| DRC, LVS, antennas | clean | DRC 0 (13,211 markers in rules that stock blocks break too; 41 of 204 windows), LVS by connectivity passes, no antenna rule in the kit | run 6, signoff |
| Clock slew | at most 60 ps at TT | largest 37.5 ps (signoff `clocks`) | run 6 |
| Static IR drop | 3% | 2.31% (16.2 mV) at the top's M8 crossings | run 6, signoff `ir` |
| SLVT share | at most 32% of cells | 406 of 51,152 (0.79%) | `make check-vt`, run 6 |
| Flops behind clock gates | at least 90% | 94.40% (5,648 of 5,983) | `make check-gating` |
| Idle and one-in-eight standard-cell power | at most 15% and 30% of full load | 13.3% and 24.9% of 20.43 mW (TT, routed parasitics) | `make check-power`, run 6 |
| Multiplier and squarer operand toggles, idle | none | 0 | `make check-idle-toggles` |
| Scan shift | all eight chains | 747 x 5 and 746 x 3 flops shift through | `make check-scan` |
| Mutants | 26 of 30, 14 of 20 in control | 96.7%, 95.0% in control (survivors in `doc/verification.rst`) | signoff `mutants`, run 6 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff `coverage`, run 6 |

Run 6's database was built stage by stage over several sessions, and its whole `signoff` run ended
`SIGNOFF PASS`. Since then the reset ports' constraints, the clock tree, the die's outline and synthesis's
register names have changed (see the review of run 6 in `doc/design_review.rst`), and the block is **not signed
off** until one `make signoff` from a clean checkout, run 7, has ended `SIGNOFF PASS`. The figures above are run
6's.

Setup repair may use SLVT cells (`repair_setup` in `flow/backend_load.tcl`); every other step is barred from
them. The routed ECO (`make flow-eco`) repairs the functional and then the shift mode on the routed database,
each with parasitics from a separate extraction session, then routes the whole block again from the guides,
since the router's keep-the-wires ECO mode stopped on DRT-1231 at pins of untouched nets (run 5 and run 6
records). When both repair sessions change nothing, the routed database passes on unchanged. The final database
is that ECO, filled.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3 needs only its standard library.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command: model unit tests, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make flow-place` | Synthesis, floorplan, scan swap and placement into `build/flow` |
| `make flow-global-route` | The clock tree and global route after placement |
| `make flow-route` | Detailed route (pinned at 12 threads; 68 minutes in run 3) |
| `make flow-eco` | The routed ECO: parasitics extracted from the routed database, setup and hold repair in the functional mode and hold repair in the shift mode, and a detailed route of the whole block from the guides (69 minutes in run 6) unless neither session changed a net |
| `make flow-reports` | Timing reports of the final database in both modes with extracted parasitics, and the congestion map of the global route, in `build/flow/reports` |
| `make views` | Hand-off views in `build/views`: GDS, LEF abstract with the reserved M7 tracks open, netlist, Liberty and SPEF for each corner, each corner in a session of its own, and stand-alone SDCs `mctf_MODE_CORNER.sdc` of both modes at each corner (`flow/view_sdc.tcl`: plain SDC, port budgets as numbers with the block's clock latency at that corner), each passing `make check-view-sdc`; `make -j8 views` runs the sessions side by side |
| `make check-view-sdc` | Each view SDC is plain SDC, reads without a message in a fresh `sta` session with the views alone, and constrains every port as the project's SDC does at sign-off, down to each port's slack with the corner's SPEF (`flow/check_view_sdc.py`); `make check-view-sdc-faults` requires it to fail on the cases in `tests/cases/views` |
| `make check-view-models` | The Liberty models against the block's own timing at each corner, with the view SDC, at the ports with the least setup and hold slack; table in `build/flow/reports/view_models.txt`, fails beyond `MODEL_TOLERANCE_PS` (10 ps) |
| `make own-checks` | The project's own checks on the final database: scan shift, four-state reset, power ratios, idle operand toggles, SLVT share, clock gating, clock-tree slew at each mode and corner, IR source points, the two arithmetic proofs and the reset synchronizer proof |
| `make own-check-faults` | Plants a fault for each own check in a copy of its input and requires the check to fail |
| `make signoff` | Everything to GDS and the hand-off views, the whole `signoff` run, and the project's own checks; about four hours from a clean checkout, from the stage times of runs 5 and 6 (not timed as one run). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder outside the checkout.
