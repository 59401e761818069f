# Ivanhoe-MCTF

Ivanhoe-MCTF is the in-loop motion-compensated temporal filter of a set-top
transcoding chip. It filters each 16 x 16 block of 8-bit samples against a
bilinear quarter-sample prediction from the previous filtered picture, with a
blend weight chosen from the block's energy and quantizer, and its output is
bit-exact with the reference model in `model/`. It is hardened as one flat
ASAP7 macro, `mctf`, at 1.0625 GHz with ten SRAM macros and 50,944 placed
standard cells (46,175 at synthesis) at 16 lanes.

![mctf floorplan of run 10, placed cells by unit](runs/floorplan_units_run10.png)

Current rows and descriptors enter on the west edge. The window SRAMs in the
north-west hold the reference picture, with the fetch port above them. Motion
compensation (`u_mc`) and the energy unit fill the middle, the blend lanes run
to the east edge, where filtered rows and records leave, and the register
port, clocks, resets and scan pins sit on the south edge.

The RTL is frozen: a change to `rtl/` now needs a reason from a report, a
review or a failing test. The specification is in `doc/` (`specification.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`, `verification.rst`),
the run records in `runs/`.

## Status

Release 1.0 is not released yet. Run 10's build is signed off, but the issue's
one `make signoff` from an empty build folder at the release commit has not
been run. Run 10 (`runs/run10_clean.rst`) is two makes:

* One `make -k -j3 signoff` from an empty build folder at commit `d7976be`
  (4 h 16 min). Its routed ECO left -17.6 ps setup at SS, so it was stopped
  during its `signoff` run.
* One `make -k -j3 signoff` at `8dd753c` in the same build folder (32 min). It
  kept every stage up to the ECO route, whose inputs had not changed. It ran
  the new Vt ECO (`flow/eco_vt.tcl`: five cells swapped to SLVT, no wire
  changed), fill, views, `signoff` and the own checks.

Results on that build:

* Its `signoff` run ended `SIGNOFF PASS mctf: 27 passed`.
* `signoff run signoff/mctf.toml --release`, from the checkout at `2249f56`
  (`8dd753c` and the run's `runs/signoff.csv`), ended `SIGNOFF PASS mctf: 29
  passed`, `lock` and `record` included.
* Every own check passed, and `make own-check-faults` caught 15 of 15 planted
  faults.
* `make check-view-models` passed: the Liberty models lie within 3.7 ps of
  the block over 192 figures.

`signoff/pending` is empty.

Open:

* The Vt ECO stage has not yet run in a make from an empty build folder. One
  `make signoff` from an empty build folder at the release commit is what
  remains before 1.0.
* The Liberty models rest on `write_timing_model`'s nominal tables, moved to
  the block's derated figures at the SDC's 5 fF load. Their clock
  insertion-delay arcs stay nominal.
* Figures through the SRAMs rest on their typical-only models (integration
  notes, Estimates).

Runs 6 to 9 are in `runs/`. Run 9's sign-off missed setup by 0.133 ps, and its
Liberty models were optimistic by up to 194.2 ps. Run 10's build closes both.

## Targets and results

Figures of run 10 (`runs/run10_clean.rst`), from its `signoff` run at commit
`8dd753c` and its own checks, unless another run is named.

| Target | Limit | Run 10 | Check |
|---|---|---|---|
| Block time at 16 lanes (`bench_block_cycles`) | at most 17 cycles | 17.00 | testbench `workload` |
| Latency, last current row to first filtered row | at most 15 cycles | 13 | testbench `workload` |
| Lanes | 8 to 16 | 16 | `mctf_pkg` |
| Cells | about 52,000 (limit 1.5 x 104,000) | 46,175 at synthesis, 50,944 placed (taps and fill aside) | signoff |
| Starting utilization | 53% | 53.24% | floorplan check |
| Outline | 1.5:1, wider than tall; die at most 18,100 um2 | die 164.430 x 109.620 um (1.5000:1, 18,024.8 um2), core 160.056 x 105.300 um (floorplan report) | signoff `goals` |
| Setup at SS, functional | no violation | met: +8.1 ps at SS, +115.3 ps at TT, +166.7 ps at FF | signoff `slack` |
| Hold, functional | no violation | met: +8.1 ps at FF, +24.8 ps at SS | signoff `slack` |
| Hold in shift mode | no violation | met: +8.1 ps at FF | signoff `slack` |
| Detailed route | no violation | 0 (ECO route of the whole block, 99.6 min on 12 threads) | flow |
| DRC, LVS, antennas | clean | DRC 0 (13,836 markers in rules that stock blocks break too), LVS by connectivity passes, no antenna rule in the kit | signoff |
| Slew, capacitance | Liberty limits | met at every pin, worst 309 ps against 320 ps and 17.8 fF against 23.04 fF | signoff `electrical` |
| Clock slew at clock pins | at most 60 ps at TT | 53.3 ps | signoff `clocks` |
| Clock-tree slew, every pin | at most 90 ps, every corner | 80.0 ps at SS, 77.0 ps at TT, 79.2 ps at FF | `make check-clock-slew` |
| Port skew, clk | at most 47.05 ps | 34.0 ps at SS | signoff `clocks` |
| Static IR drop | 3% | 2.18% (15.3 mV) on VDD, 1.19% on VSS, at the top's M8 crossings | signoff `ir` |
| SLVT share | at most 32% of cells | 817 of 50,944 (1.60%) | `make check-vt` |
| Flops behind clock gates | at least 90% | 94.40% (5,648 of 5,983) | `make check-gating` |
| Idle and one-in-eight standard-cell power | at most 15% and 30% of full load | 13.5% and 25.1% of 21.31 mW (TT, routed parasitics) | `make check-power` |
| Multiplier and squarer operand toggles, idle | none | 0 | `make check-idle-toggles` |
| Scan shift | all eight chains | 747 x 5 and 746 x 3 flops shift through | `make check-scan` |
| Mutants | 26 of 30, 14 of 20 in control | 96.7%, 95.0% in control (survivors in `doc/verification.rst`) | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff `coverage` |

Setup repair may use SLVT cells (`repair_setup` in `flow/backend_load.tcl`);
every other step is barred from them. The routed ECO (`make flow-eco`) repairs
the functional mode (port-skew trim, slew and capacitance against the Liberty limits, setup, then hold) and then the shift mode (hold) on the routed database, each with
parasitics from a separate extraction session, then routes the whole block again
from the guides, since the router's keep-the-wires ECO mode stopped on DRT-1231
at pins of untouched nets (run 5 and run 6 records). When both repair sessions
change nothing, the routed database passes on unchanged. Setup repair in that
ECO times the nets of the buffers that it adds by wire-load model, so a last
stage (`flow/eco_vt.tcl`) mends setup on the routed result with its own
extracted parasitics by Vt swaps alone: an SLVT cell of the kit has its LVT
twin's outline and pins, so no wire changes. The final database is that stage's
output, filled.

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
| `make flow-eco` | The routed ECO: parasitics extracted from the routed database, slew and capacitance repair against the Liberty limits, setup and hold repair in the functional mode, hold repair in the shift mode, and a detailed route of the whole block from the guides (95 minutes in run 10) unless neither session changed a net; then setup by Vt swaps alone with the routed ECO's extracted parasitics, with no wire change |
| `make flow-reports` | Timing reports of the final database in both modes with extracted parasitics, and the congestion map of the global route, in `build/flow/reports` |
| `make views` | Hand-off views in `build/views`: GDS, LEF abstract with the reserved M7 tracks open, netlist, SPEF and two Liberty models for each corner (`mctf_CORNER.lib` with the latest clock-to-output paths, `mctf_CORNER_min.lib` with the earliest, both with the block's OCV derates: `flow/model_ports.tcl` and `flow/timing_model.py` move `write_timing_model`'s nominal figures to the block's), each corner in a session of its own, and stand-alone SDCs `mctf_MODE_CORNER.sdc` of both modes at each corner (`flow/view_sdc.tcl`: plain SDC, port budgets as numbers with the block's clock latency at that corner), each passing `make check-view-sdc`; `make -j8 views` runs the sessions side by side |
| `make check-view-sdc` | Each view SDC is plain SDC, reads without a message in a fresh `sta` session with the views alone, and constrains every port as the project's SDC does at sign-off, down to each port's slack with the corner's SPEF (`flow/check_view_sdc.py`); `make check-view-sdc-faults` requires it to fail on the cases in `tests/cases/views` |
| `make check-view-models` | The Liberty models against the block's own timing at each corner, with the view SDC (no driving cell on the clock ports, `flow/model_sdc.tcl`), at the ports with the least setup and hold slack; table in `build/flow/reports/view_models.txt`, fails beyond `MODEL_TOLERANCE_PS` (10 ps) |
| `make own-checks` | The project's own checks on the final database: scan shift, four-state reset, power ratios, idle operand toggles, SLVT share, clock gating, clock-tree slew at each mode and corner, IR source points, the two arithmetic proofs and the reset synchronizer proof |
| `make own-check-faults` | Plants a fault for each own check in a copy of its input and requires the check to fail |
| `make signoff` | Everything to GDS and the hand-off views, the whole `signoff` run, and the project's own checks; 4 h 33 min from an empty build folder in run 9 (`make -k -j3 signoff`); the Vt ECO stage came after. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder outside the checkout.
