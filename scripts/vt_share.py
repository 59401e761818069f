# SLVT share of the standard cells of mctf, from a database or a netlist
#
# Run from the project's root: openroad -python -exit scripts/vt_share.py DESIGN REPORT
# DESIGN is an .odb (placed or final) or a Verilog netlist, REPORT the file that gets the counts.

import collections
import json
import re
import sys

from openroad import Design, Tech

SLVT_LIMIT_PERCENT = 32.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"\w+_ASAP7_75t_(L|R|SL)")


def load(path, tech):
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl")
    if path.endswith(".odb"):
        design.readDb(path)
        return design
    # A netlist may use any flavour, so every flavour's cell LEF is read.
    cell_lef = design.evalTclString("set cell_lef")
    lefs = [design.evalTclString("set tech_lef")]
    lefs += [re.sub(r"_L_1x_", f"_{suffix}_1x_", cell_lef) for suffix in FLAVOURS]
    lefs += design.evalTclString("set macro_lefs").split()
    for lef in lefs:
        tech.readLef(lef)
    design.readVerilog(path)
    with open("design.json") as handle:
        design.link(json.load(handle)["top"])
    return design


design_path, report_path = sys.argv[1], sys.argv[2]
problems = []
counts = collections.Counter()
physical = collections.Counter()
macros = 0
# The Tech object owns the database, so it must outlive the design.
tech = Tech()
try:
    design = load(design_path, tech)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"no design in {design_path}")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += 1
            continue
        match = CELL_NAME.fullmatch(name)
        if match is None:
            problems.append(f"cell {name} ({inst.getName()}) is of no known flavour")
            continue
        flavour = FLAVOURS[match.group(1)]
        # Fill, decap and taps are physical only and stay out of the share.
        if master.getType() == "CORE_WELLTAP":
            physical["tap", flavour] += 1
        elif name.startswith("DECAP"):
            physical["decap", flavour] += 1
        elif master.getType() == "CORE_SPACER":
            physical["fill", flavour] += 1
        else:
            counts[flavour] += 1
except Exception as error:
    problems.append(f"{type(error).__name__}: {error}")

# Result
total = sum(counts.values())
if total == 0 and not problems:
    problems.append(f"no standard cells in {design_path}")
share = 100.0 * counts["SLVT"] / total if total else 0.0
if total and share > SLVT_LIMIT_PERCENT:
    problems.append(f"SLVT share {share:.2f}% is over {SLVT_LIMIT_PERCENT:.0f}%")
verdict = "FAIL" if problems else "PASS"
flavours = ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS.values())
kinds = ", ".join(f"{sum(n for (k, _), n in physical.items() if k == kind)} {kind}" for kind in ("tap", "fill", "decap"))
line = (f"check-vt: {verdict} SLVT {counts['SLVT']} of {total} standard cells ({share:.2f}%, limit "
        f"{SLVT_LIMIT_PERCENT:.0f}%); {flavours}; not counted: {kinds}, {macros} macros")

lines = [line, "", f"design: {design_path}", "", "flavour  cells   share"]
for flavour in FLAVOURS.values():
    lines.append(f"{flavour:<8} {counts[flavour]:>6}  {100.0 * counts[flavour] / total if total else 0.0:5.2f}%")
lines += ["", "not counted (physical only)"]
for (kind, flavour), number in sorted(physical.items()):
    lines.append(f"{kind:<8} {flavour:<5} {number:>6}")
lines += [""] + problems[:50]
if len(problems) > 50:
    lines.append(f"... and {len(problems) - 50} more")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(line)
for problem in problems[:10]:
    print(f"  {problem}")
sys.exit(1 if problems else 0)
