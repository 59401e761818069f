# Ivanhoe-MCTF

Ivanhoe-MCTF is the in-loop motion-compensated temporal filter of a set-top
transcoding chip. It filters each 16 x 16 block of 8-bit samples against a
bilinear quarter-sample prediction from the previous filtered picture, with a
blend weight chosen from the block's energy and quantizer, and its output is
bit-exact with the reference model in `model/`. It is hardened as one flat
ASAP7 macro, `mctf`, at 1.0625 GHz with ten SRAM macros and about 46,000
standard cells at 16 lanes.

![mctf, final layout of run 5](runs/final_run5.png)

The RTL is frozen: a change to `rtl/` now needs a reason from a report, a
review or a failing test. The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), the run records in `runs/`.

## Targets and results

Figures of run 5 (`runs/run5_slvt_and_routed_eco.rst`), the whole `make signoff` on the routed, filled database,
unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block time at 16 lanes (`bench_block_cycles`) | at most 17 cycles | 17.00 | testbench `workload` |
| Latency, last current row to first filtered row | at most 15 cycles | 13 | testbench `workload` |
| Lanes | 8 to 16 | 16 | `mctf_pkg` |
| Cells | about 52,000 (limit 1.5 x 104,000) | 46,175 at synthesis, 51,041 placed (taps and fill aside) | run 5 |
| Starting utilization | 53% | 53.14% | floorplan check |
| Outline | 1.5:1, wider than tall | die 163.544 x 110.430 um (18,060 um2), core 159.192 x 106.110 um | run 5 |
| Setup at SS, functional | no violation | WNS -3.8 ps, TNS -3.8 ps, 1 endpoint (run 4: -15.4 ps on 8) | run 5, signoff `slack` |
| Hold, functional | no violation | met: +1.9 ps at FF, +10.0 ps at SS | run 5, signoff `slack` |
| Hold in shift mode | no violation | -9.5 ps at SS, -7.5 ps at TT, -9.6 ps at FF on 2 paths from the reset ports into the reset synchronizers (run 4: -32.1 ps on 34) | run 5, signoff `slack` |
| Detailed route | no violation | 0 after 87.9 min on 12 threads | run 5 |
| DRC, LVS, antennas | clean | DRC 0 (13,246 markers in rules that stock blocks break too), LVS by connectivity passes, no antenna rule in the kit | run 5, signoff |
| Clock slew | at most 60 ps at TT | largest 37.7 ps (signoff `clocks`) | run 5 |
| Static IR drop | 3% | 2.31% (16.2 mV) at the top's M8 crossings | run 5, signoff `ir` |
| SLVT share | at most 32% of cells | 405 of 51,041 (0.79%) | `make check-vt`, run 5 |
| Flops behind clock gates | at least 90% | 94.40% (5,648 of 5,983) | `make check-gating` |
| Idle and one-in-eight standard-cell power | at most 15% and 30% of full load | 13.3% and 24.9% of 20.42 mW (TT, routed parasitics) | `make check-power`, run 5 |
| Multiplier and squarer operand toggles, idle | none | 0 | `make check-idle-toggles` |
| Scan shift | all eight chains | 747 x 5 and 746 x 3 flops shift through | `make check-scan` |
| Mutants | 26 of 30, 14 of 20 in control | 96.7%, 95.0% in control (survivors in `doc/verification.rst`) | signoff `mutants`, run 5 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff `coverage`, run 5 |

The block is **not signed off**. The whole `signoff` run of run 5 passed 27 checks and failed only slack, whose
items were still listed with run 4's figures. With the pending list of run 5, `signoff run --only slack` ends
`OPEN`. Two misses are left, each in `signoff/pending` with its figure: setup at SS on one endpoint (-3.8 ps),
and shift-mode hold on the two reset ports into the first stages of their synchronizers (-9.6 ps).

Setup repair may use SLVT cells (`repair_setup` in `flow/backend_load.tcl`); every other step is barred from
them. The routed ECO (`make flow-eco`) repairs both modes on the routed database with parasitics from a separate
extraction session, then routes the changed nets in one detailed route. In all three attempts on run 5 its
detailed route stopped on DRT-1231 at a pin of an untouched net (see the run 5 record), so the final database is
the detailed route, filled, without an ECO.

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
| `make flow-eco` | The routed ECO: parasitics extracted from the routed database, setup and hold repair in the functional mode and hold repair in the shift mode, then one detailed route of the nets that changed |
| `make flow-reports` | Timing reports of the final database in both modes with extracted parasitics, and the congestion map of the global route, in `build/flow/reports` |
| `make views` | Hand-off views in `build/views`: GDS, LEF abstract with the reserved M7 tracks open, netlist, SDC of both modes, Liberty and SPEF for each corner, each corner in a session of its own |
| `make own-checks` | The project's own checks on the final database: scan shift, four-state reset, power ratios, idle operand toggles, SLVT share, clock gating, IR source points and the two arithmetic proofs |
| `make own-check-faults` | Plants a fault for each own check in a copy of its input and requires the check to fail |
| `make signoff` | Everything to GDS and the hand-off views, the whole `signoff` run, and the project's own checks; about two and a half hours from a clean checkout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder outside the checkout.
