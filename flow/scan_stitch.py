"""Scan chains of mctf, stitched by location after global placement, run by openroad -python."""

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/3_1_place_gp.odb")
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
database = design.getDb()
chain_count = int(design.evalTclString("set scan_chains"))
lockup_master = database.findMaster(design.evalTclString("set lockup_master"))


def fail(message):
    print(f"scan_stitch: {message}", file=sys.stderr)
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# The clock port behind a flop, through buffers, inverters and clock gates
def clock_root(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV)", master):
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        else:
            return None
    return None


domains = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    root = clock_root(inst.findITerm("CLK").getNet())
    if root not in ("clk", "cfg_clk"):
        fail(f"{inst.getName()} is clocked from {root}, not a clock port")
    domains.setdefault(root, []).append(inst)

# Serpentine order over horizontal bands, one band for each half chain
core = block.getCoreArea()
band_height = core.dy() / (2 * chain_count)


def serpentine(flops):
    def key(inst):
        x, y = inst.getLocation()
        band = int((y - core.yMin()) // band_height)
        return band, x if band % 2 == 0 else -x
    return sorted(flops, key=key)


core_flops = serpentine(domains.get("clk", []))
register_flops = serpentine(domains.get("cfg_clk", []))
total = len(core_flops) + len(register_flops)
sizes = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]
if len(register_flops) > sizes[-1]:
    fail(f"{len(register_flops)} cfg_clk flops do not fit in one chain of {sizes[-1]}")

chains = []
start = 0
for index, size in enumerate(sizes):
    if index < chain_count - 1:
        chains.append(core_flops[start:start + size])
        start += size
    else:
        chains.append(core_flops[start:] + register_flops)


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


def link(net, inst, pin):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


lines = []
for index, flops in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"ports scan_in[{index}] and scan_out[{index}] are missing")
    net = scan_in.getNet()
    previous = None
    entries = []
    for inst in flops:
        # One lockup latch, open while the core clock is low, hands the chain from clk to cfg_clk
        if previous is not None and previous in domains["clk"] and inst in domains.get("cfg_clk", []):
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}")
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            latch.findITerm("D").connect(net)
            net = odb.dbNet_create(block, f"scan_lockup_{index}_q")
            latch.findITerm("Q").connect(net)
            x, y = inst.getLocation()
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            entries.append(f"  latch {latch.getName()} cfg_clk")
        link(net, inst, "SI")
        net = output_net(inst, "QN")
        previous = inst
        entries.append(f"  flop {inst.getName()} {'clk' if inst in domains['clk'] else 'cfg_clk'}")

    # scan_out was tied low until now
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None and len(old.getBTerms()) == 0 \
            and not any(iterm.isInputSignal() for iterm in old.getITerms()):
        for iterm in list(old.getITerms()):
            tie = iterm.getInst()
            if tie.getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(tie)
        odb.dbNet_destroy(old)
    elif old is not None and len(old.getBTerms()) == 0:
        # Synthesis named the shared constant net after the port; it still ties other pins and keeps a name
        # of its own, or a written netlist would join it to the port again.
        old.rename(f"scan_tie_{index}")
    scan_out.connect(net)
    inverting = "inverting" if len(flops) % 2 else "non-inverting"
    lines.append(f"chain {index}: {len(flops)} flops, {inverting}, scan_in[{index}] to scan_out[{index}]")
    lines.extend(entries)

lengths = [len(flops) for flops in chains]
if max(lengths) - min(lengths) > 1:
    fail(f"chains unbalanced: {lengths}")
with open(f"{out_dir}/scan_chains.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"Scan chains: {chain_count}, {min(lengths)} to {max(lengths)} flops, "
      f"{len(register_flops)} cfg_clk flops after a lockup latch in chain {chain_count - 1}")
design.evalTclString("global_connect")
design.writeDb(f"{out_dir}/3_place_global.odb")
