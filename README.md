# Ivanhoe-MCTF

Ivanhoe-MCTF is the in-loop motion-compensated temporal filter of a set-top
transcoding chip. It filters each 16 x 16 block of 8-bit samples against a
bilinear quarter-sample prediction from the previous filtered picture, with a
blend weight chosen from the block's energy and quantizer, and its output is
bit-exact with the reference model in `model/`. It is hardened as one flat
ASAP7 macro, `mctf`, at 1.0625 GHz with ten SRAM macros and about 46,000
standard cells at 16 lanes.

![placed mctf](runs/place_run1.png)

The RTL is frozen: a change to `rtl/` now needs a reason from a report, a
review or a failing test. The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), the run records in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block time at 16 lanes (`bench_block_cycles`) | at most 17 cycles | 17.00 | testbench `workload` |
| Latency, last current row to first filtered row | at most 15 cycles | 13 | testbench `workload` |
| Lanes | 8 to 16 | 16 | `mctf_pkg` |
| Cells | about 52,000 (limit 1.5 x 104,000) | 46,185 at synthesis | run 1 |
| Starting utilization | 53% | 53.14% | run 1, floorplan check |
| Outline | 1.5:1, wider than tall | core 159.192 x 106.110 um, die 163.544 x 110.430 um | run 1 |
| Setup at SS, functional, placed | within 5% of 941 ps | WNS -16.0 ps, TNS -42.2 ps (ideal clocks) | run 1 |
| Setup and hold after the clock tree, functional | no violation | setup WNS -27.9 ps, hold WNS +9.8 ps at FF | run 2 |
| Setup and hold after global route, functional | no violation | setup WNS -44.5 ps (TNS -984.9 ps), hold +9.7 ps at FF, overflow 0 | run 2 |
| Hold in shift mode | no violation | -113.2 ps at FF after global route | run 2 |
| Clock-pin slew | at most 60 ps at TT | 57.2 ps at SS after global route | run 2 |
| Detailed route, DRC, LVS, sign-off in both modes | clean | detailed route stopped with 15,758 violations; no GDS yet | run 2 |
| Static IR drop | 3% per rail | not yet measured | |
| SLVT share | at most 32% of cells | 0% at placement (LVT only) | run 1 |
| Flops behind clock gates | at least 90% | 94.4% at synthesis | synthesized netlist |
| Idle and one-in-eight standard-cell power | at most 15% and 30% of full load | not yet measured | |
| Mutants | 26 of 30, 14 of 20 in control | passed (survivors listed in `doc/verification.rst`) | `make function` |
| Coverage | 90% of lines and branches | passed | `make function` |

The block is **not signed off**. Detailed routing has not converged yet, so
there is no routed database, GDS or whole `signoff` run; each open item is
listed with its figure in `signoff/pending`.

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
| `make signoff` | Everything to GDS and the hand-off views, the whole `signoff` run, and the project's own checks (`make own-checks`) |

`build/` may be a link to a folder outside the checkout.
