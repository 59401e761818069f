# Ivanhoe-MCTF

Ivanhoe-MCTF is the in-loop motion-compensated temporal filter of a set-top
transcoding chip. It filters each 16 x 16 block of 8-bit samples against a
bilinear quarter-sample prediction from the previous filtered picture, with a
blend weight chosen from the block's energy and quantizer, and its output is
bit-exact with the reference model in `model/`. It is hardened as one flat
ASAP7 macro, `mctf`, at 1.0625 GHz with ten SRAM macros and 51,282 placed
standard cells (46,212 at synthesis) at 16 lanes.

![mctf floorplan of run 14, placed cells by unit](runs/floorplan_units_run14.png)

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

The block is signed off at commit `4dd8045` by run 14 (`runs/run14_clean.rst`):
`make -k -j3 flow-global-route` and then `make -k -j3 signoff
SIGNOFF_ARGS=--record` in a fresh clone of that commit with an empty build
folder (3 h 17 min, a 13-minute pause between the two included). Its
`signoff` run ended `SIGNOFF PASS mctf: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`. Every own check passed, and
`make own-check-faults` caught 15 of 15 planted faults. `signoff run
signoff/mctf.toml --release` on that build, from a checkout at `6a4e6bd`
(this run's `runs/signoff.csv`, the same file as run 13's) beside the lock
folder, ended `SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, with `lock` (2 of 2) and `record` (21 of 21)
passing.
`signoff/pending` is empty.

That commit holds the RTL repairs of the row width, the late `fetch_last` and
the 8-lane pacing with their tests, and the slew stage after the routed ECO
(`flow/eco_slew.tcl`). Run 12 at the RTL repairs alone had missed the slew
limit at FF on 22 loads of one net (327.4 ps against 320 ps) after the routed
ECO's whole-block route; the stage put one BUFx24 in front of 75 of them, and
the worst slew is now 317.3 ps at FF. Run 13 is the same commit on run 12's
build folder, from the new stage on, with the same result.

Open:

* The Liberty models rest on `write_timing_model`'s nominal tables, moved to
  the block's derated figures at the SDC's 5 fF load. Their clock
  insertion-delay arcs stay nominal. `make check-view-models` passed on run
  14's views (largest difference 4.2 ps over 192 figures).
* Figures through the SRAMs rest on their typical-only models (integration
  notes, Estimates).

Runs 6 to 14 are in `runs/`. Run 10's build at the RTL before the repairs was
signed off (`SIGNOFF PASS`, and `--release` PASS at `2249f56`). Run 11 is the
starts that found the die over the outline, the stragglers of global placement
and the early port registers after the route.

## Targets and results

Figures of run 14 (`runs/run14_clean.rst`), from its `signoff` run at commit
`4dd8045` and its own checks, unless another run is named.

| Target | Limit | Run 14 | Check |
|---|---|---|---|
| Block time at 16 lanes (`bench_block_cycles`) | at most 17 cycles | 17.00 | testbench `workload` |
| Latency, last current row to first filtered row | at most 15 cycles | 13 at 16 lanes; at most 14 at 8 lanes | testbench `workload`; `pacing` in `make bench-lanes8` |
| Lanes | 8 to 16 | 16 | `mctf_pkg` |
| Cells | about 52,000 (limit 1.5 x 104,000) | 46,212 at synthesis, 51,282 placed (taps and fill aside) | signoff |
| Starting utilization | 53.2% (53% would put the die over the outline) | 53.35% | floorplan check |
| Outline | 1.5:1, wider than tall; die at most 18,100 um2 | die 164.430 x 109.620 um (1.5000:1, 18,024.8 um2), core 160.056 x 105.300 um (floorplan report) | signoff `goals` |
| Setup at SS, functional | no violation | met: +6.0 ps at SS, +155.3 ps at TT, +213.8 ps at FF | signoff `slack` |
| Hold, functional | no violation | met: +9.0 ps at FF, +20.6 ps at SS | signoff `slack` |
| Hold in shift mode | no violation | met: +9.0 ps at FF | signoff `slack` |
| Detailed route | no violation | 0 (ECO route of the whole block, 38 min on 14 threads; the slew stage's route of two nets, 0) | flow |
| DRC, LVS, antennas | clean | DRC 0 (13,049 markers in rules that stock blocks break too), LVS by connectivity passes, no antenna rule in the kit | signoff |
| Slew, capacitance | Liberty limits | met: slew 317.3 ps at FF, 296.3 ps at SS (a scan-enable pin); load 15.68 fF against 23.04 fF | signoff `electrical` |
| Clock slew at clock pins | at most 60 ps at TT | 34.2 ps | signoff `clocks` |
| Clock-tree slew, every pin | at most 90 ps, every corner | 84.1 ps at worst (func SS) | `make check-clock-slew` |
| Port skew, clk | at most 47.05 ps | 38.2 ps at SS | signoff `clocks` |
| Static IR drop | 3% | 2.17% (15.2 mV) on VDD, 1.19% on VSS, at the top's M8 crossings | signoff `ir` |
| SLVT share | at most 32% of cells | 433 of 51,282 (0.84%) | `make check-vt` |
| Flops behind clock gates | at least 90% | 93.93% (5,648 of 6,013) | `make check-gating` |
| Idle and one-in-eight standard-cell power | at most 15% and 30% of full load | 14.6% and 26.0% of 21.70 mW (TT, routed parasitics) | `make check-power` |
| Multiplier and squarer operand toggles, idle | none | 0 | `make check-idle-toggles` |
| Scan shift | all eight chains | 751 x 3 and 750 x 5 flops shift through | `make check-scan` |
| Mutants | 26 of 30, 14 of 20 in control | 96.7%, 95.0% in control (survivors in `doc/verification.rst`) | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | signoff `coverage` |

Setup repair may use SLVT cells (`repair_setup` in `flow/backend_load.tcl`);
every other step is barred from them. The routed ECO (`make flow-eco`) repairs
the functional mode (port-skew trim, slew and capacitance against the Liberty limits, setup, then hold; the trim moves a port register that arrives too far from the mean to a leaf net of its branch nearer the mean, or puts an early one behind a copy of its leaf buffer) and then the shift mode (hold) on the routed database, each with
parasitics from a separate extraction session, then routes the whole block again
from the guides, since the router's keep-the-wires ECO mode stopped on DRT-1231
at pins of untouched nets (run 5 and run 6 records). When both repair sessions
change nothing, the routed database passes on unchanged. That route can leave
a net's wires longer than the ones that the ECO judged, so the next stage
(`flow/eco_slew.tcl`) reads slew and capacitance at both corners with the
routed result's own extracted parasitics; a net over a Liberty limit gets
buffers, and only the nets of new and resized cells are routed again, the
router keeping every other wire. Setup repair in the routed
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
| `make check` | The test command: model unit tests, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its checks, `signoff run --early` on the placed database, and the bench's `pacing` and `workload` runs on an 8-lane build (`make bench-lanes8`) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make flow-place` | Synthesis, floorplan, scan swap and placement into `build/flow` |
| `make flow-global-route` | The clock tree and global route after placement |
| `make flow-route` | Detailed route (pinned at 14 threads) |
| `make flow-eco` | The routed ECO: parasitics extracted from the routed database, slew and capacitance repair against the Liberty limits, setup and hold repair in the functional mode, hold repair in the shift mode, and a detailed route of the whole block from the guides (38 minutes in run 14) unless neither session changed a net; then slew and capacitance at both corners with the routed result's extracted parasitics, with buffers and a route of only the changed nets where a net is over a limit (29 minutes in run 14); then setup by Vt swaps alone with the routed ECO's extracted parasitics, with no wire change |
| `make flow-reports` | Timing reports of the final database in both modes with extracted parasitics, and the congestion map of the global route, in `build/flow/reports` |
| `make views` | Hand-off views in `build/views`: GDS, LEF abstract with the reserved M7 tracks open, netlist, SPEF and two Liberty models for each corner (`mctf_CORNER.lib` with the latest clock-to-output paths, `mctf_CORNER_min.lib` with the earliest, both with the block's OCV derates: `flow/model_ports.tcl` and `flow/timing_model.py` move `write_timing_model`'s nominal figures to the block's), each corner in a session of its own, and stand-alone SDCs `mctf_MODE_CORNER.sdc` of both modes at each corner (`flow/view_sdc.tcl`: plain SDC, port budgets as numbers with the block's clock latency at that corner), each passing `make check-view-sdc`; `make -j8 views` runs the sessions side by side |
| `make check-view-sdc` | Each view SDC is plain SDC, reads without a message in a fresh `sta` session with the views alone, and constrains every port as the project's SDC does at sign-off, down to each port's slack with the corner's SPEF (`flow/check_view_sdc.py`); `make check-view-sdc-faults` requires it to fail on the cases in `tests/cases/views` |
| `make check-view-models` | The Liberty models against the block's own timing at each corner, with the view SDC (no driving cell on the clock ports, `flow/model_sdc.tcl`), at the ports with the least setup and hold slack; table in `build/flow/reports/view_models.txt`, fails beyond `MODEL_TOLERANCE_PS` (10 ps) |
| `make own-checks` | The project's own checks on the final database: scan shift, four-state reset, power ratios, idle operand toggles, SLVT share, clock gating, clock-tree slew at each mode and corner, IR source points, the two arithmetic proofs and the reset synchronizer proof |
| `make own-check-faults` | Plants a fault for each own check in a copy of its input and requires the check to fail |
| `make signoff` | Everything to GDS and the hand-off views, the whole `signoff` run, and the project's own checks; 3 h 04 min from an empty build folder in run 14, its first hour beside another run, as two make commands with a pause (`make -k -j3 flow-global-route`, then `make -k -j3 signoff`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder outside the checkout.
