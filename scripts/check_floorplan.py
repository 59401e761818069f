"""Holds a placed mctf database and the flow's settings to the floorplan and scan targets.

Run from the project's root: openroad -python -exit scripts/check_floorplan.py DATABASE [NETLIST]
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

# Starting utilization is computed from the synthesized netlist with every flop at its scan twin's area. The die
# is rounded down to whole rows (0.27 um) at its aspect and the core to whole sites, so utilization starts at the
# target or up to 0.3 points above it: one row is 0.25% of the height and, at a fixed aspect, of the width too.
UTILIZATION_BAND = (0.0, 0.3)
# The die's width is its height times the aspect, rounded to 1 nm.
ASPECT_TOLERANCE = 1e-4

database_path = sys.argv[1]
out_dir = os.environ.get("FLOW_OUT", "build/flow")
netlist_path = sys.argv[2] if len(sys.argv) > 2 else f"{out_dir}/1_synth.v"

tech = Tech()
design = Design(tech)
design.readDb(database_path)
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
database = design.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
results = []


def setting(name):
    return design.evalTclString(f"set {name}")


def report(name, problems, detail=""):
    results.append((name, problems, detail))


def microns(value):
    return value / dbu


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


# Starting utilization
problems = []
detail = ""
try:
    with open(netlist_path) as handle:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", handle.read(), re.MULTILINE)
    total = 0.0
    for name in masters:
        master = database.findMaster(re.sub(r"^DFFHQN", "SDFH", name))
        if master is None:
            problems.append(f"no view of {name}")
            continue
        total += area(master)
    if not masters:
        problems.append(f"no cells read from {netlist_path}")
    utilization = 100.0 * total / (microns(core.dx()) * microns(core.dy()))
    target = 100.0 * float(setting("core_utilization"))
    detail = f"{utilization:.2f}% for {len(masters)} cells and macros (target {target:.1f}%)"
    if not UTILIZATION_BAND[0] <= utilization - target <= UTILIZATION_BAND[1]:
        problems.append(f"starting utilization {utilization:.2f}%, target {target:.2f} + {UTILIZATION_BAND[0]} "
                        f"to {UTILIZATION_BAND[1]}")
    width, height = microns(die.dx()), microns(die.dy())
    aspect = float(setting("die_aspect"))
    detail += f", die {width:.3f} x {height:.3f} um ({width / height:.4f}:1)"
    if abs(width / height - aspect) > ASPECT_TOLERANCE:
        problems.append(f"die {width:.3f} x {height:.3f} um is not {aspect}:1")
except OSError as error:
    problems.append(str(error))
report("utilization", problems, detail)

# Macros: facing pairs against their edges
groups = {"window": ("fakeregfile_128x64", "north"), "blend_buffer": ("fakeregfile_64x64", "north"),
          "stats": ("fakeram7_256x32", "south")}
problems = []
all_macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
channel = round(float(setting("pin_channel_um")) * dbu)
flush = round(0.048 * dbu)
for scope, (master, edge) in groups.items():
    macros = sorted((inst for inst in all_macros if inst.getMaster().getName() == master and scope in inst.getName()),
                    key=lambda inst: inst.getBBox().xMin())
    if len(macros) not in (2, 4):
        problems.append(f"{len(macros)} {master} under {scope}")
        continue
    for first, second in zip(macros[0::2], macros[1::2]):
        if first.getOrient() != "MY" or second.getOrient() != "R0":
            problems.append(f"{first.getName()} {first.getOrient()} and {second.getName()} {second.getOrient()} "
                            "do not face each other (MY, R0)")
        gap = second.getBBox().xMin() - first.getBBox().xMax()
        if gap < channel:
            problems.append(f"channel of {microns(gap):.2f} um between {first.getName()} and {second.getName()}")
    for inst in macros:
        box = inst.getBBox()
        distance = core.yMax() - box.yMax() if edge == "north" else box.yMin() - core.yMin()
        if not 0 <= distance < flush:
            problems.append(f"{inst.getName()} is {microns(distance):.3f} um from the {edge} edge")
report("macro orientation", problems, f"{len(all_macros)} macros")

# Keep-outs: a hard halo round each macro, a soft blockage over each pin channel, and no cell inside either
problems = []
halo = round(float(setting("macro_halo_um")) * dbu)
blockages = list(block.getBlockages())
hard = [blockage.getBBox() for blockage in blockages if not blockage.isSoft()]
soft = [blockage.getBBox() for blockage in blockages if blockage.isSoft()]
for inst in all_macros:
    box = inst.getBBox()
    if not any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo and b.xMax() >= box.xMax() + halo
               and b.yMax() >= box.yMax() + halo for b in hard):
        problems.append(f"{inst.getName()} has no halo of {microns(halo)} um")
pairs = 0
for scope, (master, edge) in groups.items():
    macros = sorted((inst for inst in all_macros if inst.getMaster().getName() == master and scope in inst.getName()),
                    key=lambda inst: inst.getBBox().xMin())
    for first, second in zip(macros[0::2], macros[1::2]):
        pairs += 1
        left, right = first.getBBox().xMax(), second.getBBox().xMin()
        if not any(b.xMin() <= left + halo and b.xMax() >= right - halo for b in soft):
            problems.append(f"no soft blockage between {first.getName()} and {second.getName()}")
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getType() != "CORE":
        continue
    box = inst.getBBox()
    for other in all_macros:
        keepout = other.getBBox()
        if box.xMin() < keepout.xMax() + halo and box.xMax() > keepout.xMin() - halo \
                and box.yMin() < keepout.yMax() + halo and box.yMax() > keepout.yMin() - halo:
            problems.append(f"{inst.getName()} lies in the halo of {other.getName()}")
            break
    if len(problems) > 20:
        break
report("keep-outs", problems, f"{len(all_macros)} halos, {pairs} pin channels")

# Pins: side, layer and bit order of each group
sides = [("fetch_", "north", "M5"), ("cur_", "west", "M4"), ("desc_", "west", "M4"), ("filt_", "east", "M4"),
         ("stat_", "east", "M4")]
problems = []
positions = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side, layer = next(((side, layer) for prefix, side, layer in sides if name.startswith(prefix)), ("south", "M5"))
    pins = list(bterm.getBPins())
    if not pins:
        problems.append(f"{name} has no pin")
        continue
    box = pins[0].getBBox()
    boxes = list(pins[0].getBoxes())
    found = {
        "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
        "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
    }
    if not found[side]:
        problems.append(f"{name} is not on the {side} edge")
    if not boxes or boxes[0].getTechLayer().getName() != layer:
        problems.append(f"{name} is not on {layer}")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        along = box.xMin() if side in ("north", "south") else box.yMin()
        positions.setdefault(match.group(1), []).append((int(match.group(2)), along))
for bus, bits in positions.items():
    places = [along for bit, along in sorted(bits)]
    if places != sorted(places) or len(set(places)) != len(places):
        problems.append(f"{bus} is not in bit order")
report("pin sides", problems, f"{len(list(block.getBTerms()))} pins, {len(positions)} buses")

# Routing layers: M7 at most, nothing of ours on M8 and M9
problems = []
if setting("max_routing_layer") != "M7":
    problems.append(f"max_routing_layer is {setting('max_routing_layer')}")
top_layers = {"M8", "M9", "V7", "V8", "Pad"}
m7_shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [box.getTechLayer()]
            for layer in layers:
                if layer.getName() in top_layers:
                    problems.append(f"{net.getName()} has a supply shape on {layer.getName()}")
                if layer.getName() == "M7":
                    m7_shapes.append((f"{net.getName()} strap", box.xMin(), box.xMax()))
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in top_layers:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and layer is not None \
                    and layer.getName() == "M7":
                x = decoder.getPoint()[0]
                m7_shapes.append((f"{net.getName()} wire", x - 16, x + 16))
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() in top_layers:
                problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
            if box.getTechLayer().getName() == "M7" and bterm.getSigType() not in ("POWER", "GROUND"):
                m7_shapes.append((f"pin {bterm.getName()}", box.xMin(), box.xMax()))
obstructions = list(block.getObstructions())
for obstruction in obstructions:
    box = obstruction.getBBox()
    if box.getTechLayer().getName() in top_layers:
        problems.append(f"obstruction on {box.getTechLayer().getName()}")
report("routing layers", problems[:20], f"{len(m7_shapes)} M7 shapes of ours")

# Reserved M7 tracks: blocked by an obstruction of exactly one track, and free of everything else
problems = []
pitch = round(float(setting("m7_pitch_um")) * dbu)
offset = round(float(setting("m7_offset_um")) * dbu)
every = int(setting("reserved_m7_every"))
half = database.getTech().findLayer("M7").getWidth() // 2
reserved = list(range(die.xMin() + offset, die.xMax(), every * pitch))
blocked = set()
for obstruction in obstructions:
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != "M7":
        continue
    center = (box.xMin() + box.xMax()) // 2
    exact = box.xMax() - box.xMin() == 2 * half and (center - die.xMin() - offset) % (every * pitch) == 0 \
        and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()
    if exact:
        blocked.add(center)
    else:
        m7_shapes.append(("obstruction", box.xMin(), box.xMax()))
missing = [track for track in reserved if track not in blocked]
if missing:
    problems.append(f"{len(missing)} reserved tracks without their blockage, first at x {microns(missing[0]):.3f}")
for label, left, right in m7_shapes:
    first = (left - half - die.xMin() - offset) // (every * pitch)
    for index in (first, first + 1):
        track = die.xMin() + offset + index * every * pitch
        if left < track + half and right > track - half:
            problems.append(f"{label} at x {microns(left):.3f} um lies on the reserved track at {microns(track):.3f}")
            break
    if len(problems) > 20:
        break
report("reserved M7 tracks", problems, f"{len(reserved)} tracks, {microns(every * pitch):.3f} um apart")

# Scan chains: traced from scan_in to scan_out through SI and QN
problems = []
chain_count = int(setting("scan_chains"))
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
lengths = []
seen = set()


def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


# The next scan pin (SI or a lockup latch) or the scan_out port behind a net, through port and repair buffers
def next_stage(net, port, depth=0):
    if net is None or depth > 8:
        return None
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return "scan_out"
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    for iterm in loads:
        if iterm.getMTerm().getName() == "SI" or iterm.getInst().getMaster().getName().startswith("DLL"):
            return iterm
    for iterm in loads:
        if re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
            output = next(term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal())
            found = next_stage(output, port, depth + 1)
            if found is not None:
                return found
    return None


for index in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        problems.append(f"chain {index} has no ports")
        continue
    net = scan_in.getNet()
    length = 0
    domains = []
    crossings_through_latch = 0
    reached = False
    for _ in range(len(scan_flops) + 16):
        found = next_stage(net, scan_out.getName())
        if found == "scan_out":
            reached = True
            break
        if found is None:
            break
        inst = found.getInst()
        if inst.getMaster().getName().startswith("DLL"):
            crossings_through_latch += 1
            net = inst.findITerm("Q").getNet()
            continue
        if inst.getName() in seen:
            problems.append(f"{inst.getName()} is in two chains")
            break
        seen.add(inst.getName())
        domain = clock_port(inst.findITerm("CLK").getNet())
        if not domains or domains[-1] != domain:
            domains.append(domain)
        length += 1
        net = inst.findITerm("QN").getNet()
    if not reached:
        problems.append(f"chain {index} does not reach scan_out[{index}] (stopped after {length} flops)")
    if len(domains) > 2 or (len(domains) == 2 and crossings_through_latch != 1):
        problems.append(f"chain {index} changes clock {len(domains) - 1} times through "
                        f"{crossings_through_latch} lockup latches")
    lengths.append(length)
unchained = scan_flops - seen
if unchained:
    problems.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
if lengths and max(lengths) - min(lengths) > 1:
    problems.append(f"chains unbalanced: {lengths}")
report("scan chains", problems, f"{chain_count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

# A net named after a port but not on it: a written netlist would join the two
problems = []
ports = {bterm.getName() for bterm in block.getBTerms()}
for net in block.getNets():
    name = net.getName()
    if name in ports and not any(bterm.getName() == name for bterm in net.getBTerms()):
        problems.append(f"net {name} is not on the port of that name ({len(net.getITerms())} pins)")
report("port names", problems, f"no net takes the name of one of the {len(ports)} ports without being on it")

lines = []
for name, problems, detail in results:
    lines.append(f"{'PASS' if not problems else 'FAIL'} {name}: {detail}")
    lines.extend(f"    {problem}" for problem in problems[:20])
text = "\n".join(lines)
print(text)
os.makedirs(f"{out_dir}/reports", exist_ok=True)
with open(f"{out_dir}/reports/check_floorplan.txt", "w") as handle:
    handle.write(text + "\n")
sys.exit(1 if any(problems for _, problems, _ in results) else 0)
