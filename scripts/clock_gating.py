# Share of the flip-flops of mctf that are clocked through an integrated clock gate
#
# Run from the project's root: openroad -python -exit scripts/clock_gating.py DESIGN REPORT
# DESIGN is an .odb (placed or final) or a Verilog netlist, REPORT the file that gets the counts.

import collections
import json
import re
import sys

from openroad import Design, Tech

GATED_LIMIT_PERCENT = 90.0
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)")
LATCH = re.compile(r"(DHL|DLL)\w*_ASAP7_75t_(L|R|SL)")
GATE = re.compile(r"ICG\w*_ASAP7_75t_(L|R|SL)")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)")
# A clock path longer than this is taken as a loop
MAX_BUFFERS = 64


def load(path, tech):
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl")
    if path.endswith(".odb"):
        design.readDb(path)
        return design
    # A netlist may use any flavour, so every flavour's cell LEF is read.
    cell_lef = design.evalTclString("set cell_lef")
    lefs = [design.evalTclString("set tech_lef")]
    lefs += [re.sub(r"_L_1x_", f"_{suffix}_1x_", cell_lef) for suffix in ("L", "R", "SL")]
    lefs += design.evalTclString("set macro_lefs").split()
    for lef in lefs:
        tech.readLef(lef)
    design.readVerilog(path)
    with open("design.json") as handle:
        design.link(json.load(handle)["top"])
    return design


def clock_source(iterm):
    """Follows a clock pin back through buffers to what drives it."""
    net = iterm.getNet()
    for _ in range(MAX_BUFFERS):
        if net is None:
            return "unconnected"
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        ports = [term for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
        if len(drivers) + len(ports) != 1:
            return f"net {net.getName()} with {len(drivers) + len(ports)} drivers"
        if ports:
            return f"port {ports[0].getName()}"
        driver = drivers[0]
        master = driver.getInst().getMaster().getName()
        if GATE.fullmatch(master) and driver.getMTerm().getName() == "GCLK":
            return "clock gate"
        if not BUFFER.fullmatch(master):
            return f"{master} pin {driver.getMTerm().getName()}"
        inputs = [term for term in driver.getInst().getITerms() if term.getIoType() == "INPUT"]
        if len(inputs) != 1:
            return f"{master} with {len(inputs)} inputs"
        net = inputs[0].getNet()
    return f"more than {MAX_BUFFERS} buffers"


design_path, report_path = sys.argv[1], sys.argv[2]
problems = []
flop_sources = collections.Counter()
latch_sources = collections.Counter()
ungated = collections.defaultdict(list)
gates = 0
# The Tech object owns the database, so it must outlive the design.
tech = Tech()
try:
    block = load(design_path, tech).getBlock()
    if block is None:
        raise RuntimeError(f"no design in {design_path}")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        clock = inst.findITerm("CLK")
        if GATE.fullmatch(name):
            gates += 1
        elif FLOP.fullmatch(name) or LATCH.fullmatch(name):
            if clock is None:
                problems.append(f"{inst.getName()} ({name}) has no CLK pin")
                continue
            source = clock_source(clock)
            if FLOP.fullmatch(name):
                flop_sources[source] += 1
                if source != "clock gate":
                    ungated[source].append(inst.getName())
            else:
                latch_sources[source] += 1
        elif clock is not None:
            problems.append(f"{inst.getName()} ({name}) has a clock pin but is no known flop, latch or gate")
except Exception as error:
    problems.append(f"{type(error).__name__}: {error}")

# Result
total = sum(flop_sources.values())
gated = flop_sources["clock gate"]
if total == 0 and not problems:
    problems.append(f"no flops in {design_path}")
share = 100.0 * gated / total if total else 0.0
if total and share < GATED_LIMIT_PERCENT:
    problems.append(f"{share:.2f}% of flops behind clock gates, under {GATED_LIMIT_PERCENT:.0f}%")
verdict = "FAIL" if problems else "PASS"
latches = sum(latch_sources.values())
line = (f"check-gating: {verdict} {gated} of {total} flops behind clock gates ({share:.2f}%, limit "
        f"{GATED_LIMIT_PERCENT:.0f}%), {gates} gates; latches counted apart: {latches}, "
        f"{latch_sources['clock gate']} of them gated")

lines = [line, "", f"design: {design_path}", "", "flop clock sources"]
for source, number in flop_sources.most_common():
    lines.append(f"  {number:>6}  {source}")
lines += ["", "latch clock sources"]
for source, number in latch_sources.most_common():
    lines.append(f"  {number:>6}  {source}")
lines += [""] + problems[:50]
if len(problems) > 50:
    lines.append(f"... and {len(problems) - 50} more")
lines += ["", "ungated flops"]
for source, names in sorted(ungated.items()):
    lines += [f"  {source}: {name}" for name in sorted(names)]
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(line)
for problem in problems[:10]:
    print(f"  {problem}")
sys.exit(1 if problems else 0)
