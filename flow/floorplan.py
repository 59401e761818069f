"""Macro and pin placement of mctf, run by openroad -python."""

import os
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/2_1_core.odb")
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return float(design.evalTclString(f"set {name}"))


def microns(value):
    return round(value * dbu)


core = block.getCoreArea()
die = block.getDieArea()
site_width = microns(0.054)
m4_pitch = microns(0.048)
m5_pitch = microns(0.048)
m5_offset = microns(0.012)
m4_offset = microns(0.012)
channel = microns(setting("pin_channel_um"))
halo = microns(setting("macro_halo_um"))
stats_corner = microns(setting("stats_corner_um"))
minimum_gap = microns(14.0)


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# Macros by master and hierarchy
def find_macros(master, scope, count):
    found = sorted(
        (inst for inst in block.getInsts()
         if inst.getMaster().getName() == master and scope in inst.getName()),
        key=lambda inst: inst.getName())
    if len(found) != count:
        fail(f"expected {count} {master} under '{scope}', found {len(found)}")
    return found


window = find_macros("fakeregfile_128x64", "window", 4)
blend = find_macros("fakeregfile_64x64", "blend_buffer", 4)
stats = find_macros("fakeram7_256x32", "stats", 2)
placed_macros = len([inst for inst in block.getInsts() if inst.getMaster().isBlock()])
if placed_macros != 10:
    fail(f"the netlist has {placed_macros} macros, not 10")


def snap_down(value, origin, pitch):
    return origin + (value - origin) // pitch * pitch


def snap_up(value, origin, pitch):
    return origin + -(-(value - origin) // pitch) * pitch


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


# A facing pair is MY on the left and R0 on the right, so both pin edges face the channel between them.
def place_pairs(macros, left, y):
    width = macros[0].getMaster().getWidth()
    x = left
    for first, second in zip(macros[0::2], macros[1::2]):
        place(first, x, y, "MY")
        x = snap_up(x + width + channel, core.xMin(), site_width)
        place(second, x, y, "R0")
        x = snap_up(x + width, core.xMin(), site_width)
    return x


def group_width(macros):
    width = macros[0].getMaster().getWidth()
    return len(macros) * (width + site_width) + len(macros) // 2 * channel


# SRAM pins lie on the M4 track grid, which the macro's own origin keeps when it sits on a multiple of the pitch.
def north_y(macro):
    return snap_down(core.yMax() - macro.getMaster().getHeight(), 0, m4_pitch)


# North row: window SRAMs from the west edge, blend-buffer SRAMs against the east edge
window_right = place_pairs(window, core.xMin(), north_y(window[0]))
blend_left = snap_down(core.xMax() - group_width(blend), core.xMin(), site_width)
blend_right = place_pairs(blend, blend_left, north_y(blend[0]))
if blend_right > core.xMax():
    blend_left -= blend_right - core.xMax()
    blend_left = snap_down(blend_left, core.xMin(), site_width)
    blend_right = place_pairs(blend, blend_left, north_y(blend[0]))
if blend_left - window_right < minimum_gap:
    fail(f"only {(blend_left - window_right) / dbu:.2f} um between the window and blend-buffer SRAMs")

# South row: the stats pair stands clear of the east edge, leaving room for its logic beside the pins
stats_width = group_width(stats)
stats_left = snap_down(core.xMax() - stats_corner - stats_width, core.xMin(), site_width)
stats_right = place_pairs(stats, stats_left, core.yMin())
if core.xMax() - stats_right < minimum_gap:
    fail("the stats SRAMs leave a sliver at the east edge")

for inst in window + blend + stats:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# Halos and channels
# The placer keeps logic out of the pin channels (soft), so that the hold buffers of the SRAM inputs find room there.
for inst in window + blend + stats:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
for macros in (window, blend, stats):
    for first, second in zip(macros[0::2], macros[1::2]):
        left = first.getBBox()
        right = second.getBBox()
        blockage = odb.dbBlockage_create(block, left.xMax() + halo, max(left.yMin(), right.yMin()),
                                         right.xMin() - halo, min(left.yMax(), right.yMax()))
        blockage.setSoft()


# Pins
def place_pins(names, layer, edge, start, pitch):
    for index, name in enumerate(names):
        position = start + index * pitch
        if edge in ("north", "south"):
            y = die.yMax() if edge == "north" else die.yMin()
            location = f"{position / dbu:.3f} {y / dbu:.3f}"
            size = "0.024 0.192"
        else:
            x = die.xMin() if edge == "west" else die.xMax()
            location = f"{x / dbu:.3f} {position / dbu:.3f}"
            size = "0.192 0.024"
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} "
                             f"-pin_size {{{size}}} -force_to_die_boundary")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def centered(count, pitch, middle, origin):
    return snap_down(middle - (count - 1) * pitch // 2, origin, pitch)


pin_pitch = 4 * m4_pitch

fetch = ["fetch_valid", "fetch_ready", "fetch_last"] + bus("fetch_data", 256)
window_middle = (window[0].getBBox().xMin() + window[-1].getBBox().xMax()) // 2
place_pins(fetch, "M5", "north", centered(len(fetch), pin_pitch, window_middle, m5_offset), pin_pitch)

# West and east pins stay below the north SRAMs, near the middle of the edge
west = ["cur_valid", "cur_ready"] + bus("cur_data", 128) + ["desc_valid", "desc_ready"] + bus("desc_data", 64)
east = ["filt_valid", "filt_ready"] + bus("filt_data", 128) + ["stat_valid", "stat_ready"] + bus("stat_data", 32)
for names, edge, macros in ((west, "west", window), (east, "east", blend)):
    ceiling = min(inst.getBBox().yMin() for inst in macros) - halo
    middle = min((core.yMin() + core.yMax()) // 2, ceiling - len(names) * pin_pitch // 2)
    start = centered(len(names), pin_pitch, middle, m4_offset)
    if start < core.yMin():
        fail(f"the {edge} pins do not fit below the SRAMs")
    place_pins(names, "M4", edge, start, pin_pitch)

south = (bus("scan_in", 8) + ["scan_en", "test_mode", "rst_n", "clk", "cfg_clk", "cfg_rst_n", "reg_req", "reg_write"]
         + bus("reg_addr", 8) + bus("reg_wdata", 32) + ["reg_ack"] + bus("reg_rdata", 32) + bus("scan_out", 8))
middle = (core.xMin() + core.xMax()) // 2
place_pins(south, "M5", "south", centered(len(south), pin_pitch, middle, m5_offset), pin_pitch)

placed = {bterm.getName() for bterm in block.getBTerms() if bterm.getFirstPinPlacementStatus() not in ("NONE", "UNPLACED")}
missing = sorted({bterm.getName() for bterm in block.getBTerms()} - placed)
if missing:
    fail(f"pins without a place: {' '.join(missing[:20])}")
unknown = sorted(set(fetch + west + east + south) - {bterm.getName() for bterm in block.getBTerms()})
if unknown:
    fail(f"pins not in the netlist: {' '.join(unknown[:20])}")

design.writeDb(f"{out_dir}/2_2_macros.odb")
