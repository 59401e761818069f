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
| Setup and hold, both modes, SS and FF, routed | no violation | not yet routed | |
| Static IR drop | 3% per rail | not yet measured | |
| SLVT share | at most 32% of cells | 0% at placement (LVT only) | run 1 |
| Flops behind clock gates | at least 90% | 94.4% at synthesis | synthesized netlist |
| Idle and one-in-eight standard-cell power | at most 15% and 30% of full load | not yet measured | |
| Mutants | 26 of 30, 14 of 20 in control | passed (survivors listed in `doc/verification.rst`) | `make function` |
| Coverage | 90% of lines and branches | passed | `make function` |

The block is **not signed off**: the routed database and a whole `signoff`
run are still to come, and each open item is listed in `signoff/pending`.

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

`build/` may be a link to a folder outside the checkout.
