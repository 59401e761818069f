"""Scan flop swap of mctf, run by openroad -python."""

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/2_floorplan.odb")
block = design.getBlock()
database = design.getDb()


def plain_name(name):
    return name.replace("\\", "")


with open(f"{out_dir}/1_synth.plain_flops") as handle:
    plain = {line.strip() for line in handle if line.strip()}

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan_swap: port scan_en has no net")

# DFFHQNxN becomes SDFHxN. SI takes the D net until the chains are stitched, so the function is unchanged.
swapped = 0
kept = []
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_L", master)
    if not match:
        continue
    name = inst.getName()
    if plain_name(name) in plain:
        kept.append(plain_name(name))
        continue
    twin = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_L")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    if nets["D"] is not None:
        scan_flop.findITerm("SI").connect(nets["D"])
    swapped += 1

missing = plain - set(kept)
if missing:
    sys.exit(f"scan_swap: synchronizer flops not in the database: {' '.join(sorted(missing))}")

# Every other sequential cell must already be a scan flop, a clock gate or a synchronizer flop
others = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if design.isSequential(master) and not re.match(r"(SDFH|ICG)", master.getName()) \
            and plain_name(inst.getName()) not in plain:
        others[master.getName()] = others.get(master.getName(), 0) + 1
if others:
    sys.exit(f"scan_swap: sequential cells without a scan twin: {others}")

print(f"Scan swap: {swapped} flops to SDFH, {len(kept)} synchronizer flops kept plain")
for name in sorted(kept):
    print(f"  plain {name}")
design.writeDb(f"{out_dir}/2_scan.odb")
