"""Floorplan of mctf with the cells coloured by unit, run by openroad -python -exit flow/unit_image.py ODB PNG."""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np
from openroad import Design, Tech

# Units in the order the data passes them, then the register port
FLOW_ORDER = ("u_desc", "u_window", "u_mc", "u_energy", "u_strength", "u_blend_buffer", "u_blend", "u_stats",
              "u_regs")
UNIT_COLOURS = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
                (227, 119, 194), (23, 190, 207), (57, 59, 121), (188, 189, 34), (132, 60, 57)]
TOP_LEVEL = "top level"
OTHER = "other"
BUFFERS = "inserted buffers"
CLOCK_TREE = "clock tree"
CLASS_COLOURS = {TOP_LEVEL: (90, 90, 90), OTHER: (20, 20, 20), BUFFERS: (200, 200, 200), CLOCK_TREE: (250, 220, 0)}
POOLED_PORTS = ("clk", "cfg", "rst", "scan", "test")
POOLED_NAME = "clocks, resets, scan"
PORT_COLOURS = [(0, 90, 160), (0, 140, 120), (200, 70, 0), (160, 0, 90), (110, 60, 170), (90, 90, 20),
                (60, 60, 60)]

parser = argparse.ArgumentParser(prog="unit_image.py")
parser.add_argument("database", help="placed or final database (.odb)")
parser.add_argument("image", help="picture (.png)")
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
parser.add_argument("--small-share", type=float, default=0.2,
                    help="units with a smaller share of the cells, in percent, are drawn as 'other'")
parser.add_argument("--wide-net", type=int, default=32,
                    help="nets with more loads are not followed when unnamed gates are given a unit")
args = parser.parse_args()


def fail(message):
    sys.exit(f"unit_image: {message}")


if not os.path.isfile(args.database):
    fail(f"no such database: {args.database}")

tech = Tech()
design = Design(tech)
try:
    design.readDb(args.database)
except RuntimeError as error:
    fail(f"{args.database}: {error}")
block = design.getBlock()
if block is None:
    fail(f"{args.database} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
if die.dx() <= 0 or die.dy() <= 0:
    fail(f"{args.database} has no die area")

# Placed cells and macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") and inst.isPlaced()]
if not macros:
    fail(f"{args.database} has no macros")
unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} macros are not placed, first {unplaced[0]}")
if not cells:
    fail(f"{args.database} has no placed standard cells")
index = {inst.getName(): k for k, inst in enumerate(cells)}

# Units from the flattened names (u_mc.align_beat_q_reg)
units = sorted({inst.getName().split(".")[0] for inst in block.getInsts()
                if "." in inst.getName() and inst.getName().startswith("u_")}, key=len, reverse=True)
if not units:
    fail(f"no instance name in {args.database} carries a unit (u_*.)")
unit_token = {unit: re.compile(rf"(^|[._]){re.escape(unit)}([._]|$)") for unit in units}


def unit_in(name):
    top = name.split(".")[0]
    if top in unit_token:
        return top
    # Clock buffers carry the name of the net they drive (clkbuf_4_3__f_u_energy.magnitude_clk); the longest
    # unit is tried first, so u_blend_buffer is not taken for u_blend
    for unit in units:
        if unit_token[unit].search(name):
            return unit
    return None


def net_types(inst):
    return {term.getNet().getSigType() for term in inst.getITerms()
            if term.getNet() is not None and (term.isInputSignal() or term.isOutputSignal())}


# Cells by name and clock nets
label = [None] * len(cells)
shown = [None] * len(cells)
anonymous = re.compile(r"_\d+_$")
for k, inst in enumerate(cells):
    name = inst.getName()
    unit = unit_in(name)
    if unit is not None:
        label[k] = shown[k] = unit
    elif anonymous.match(name):
        outputs = [term.getNet().getName() for term in inst.getITerms()
                   if term.isOutputSignal() and term.getNet() is not None]
        named = [unit for unit in map(unit_in, outputs) if unit is not None]
        if named:
            label[k] = shown[k] = named[0]
    elif name.endswith("_reg"):
        label[k] = shown[k] = TOP_LEVEL
    elif net_types(inst) == {"CLOCK"}:
        shown[k] = CLOCK_TREE
    else:
        shown[k] = BUFFERS

# Synthesis leaves most gates unnamed. Each takes the commonest unit among the cells it drives or is driven by,
# round by round outward from the named ones, and wide nets (resets, enables) are not followed. Buffers pass a
# unit on but keep their own colour.
names = sorted(units) + [TOP_LEVEL]
number = {name: k for k, name in enumerate(names)}
sources = []
targets = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    drivers = [index[term.getInst().getName()] for term in net.getITerms()
               if term.isOutputSignal() and term.getInst().getName() in index]
    loads = [index[term.getInst().getName()] for term in net.getITerms()
             if term.isInputSignal() and term.getInst().getName() in index]
    if len(loads) > args.wide_net:
        continue
    for driver in drivers:
        for load in loads:
            sources += [driver, load]
            targets += [load, driver]
sources = np.array(sources, int)
targets = np.array(targets, int)
state = np.array([number[value] if value is not None else -1 for value in label])
clock = np.array([value == CLOCK_TREE for value in shown])
rounds = 0
while True:
    open_edges = (state[targets] < 0) & (state[sources] >= 0) & ~clock[targets]
    if not open_edges.any():
        break
    votes = np.zeros((len(cells), len(names)))
    np.add.at(votes, (targets[open_edges], state[sources[open_edges]]), 1)
    reached = votes.sum(1) > 0
    state[reached] = votes[reached].argmax(1)
    rounds += 1
propagated = 0
for k in range(len(cells)):
    if shown[k] is None:
        shown[k] = names[state[k]] if state[k] >= 0 else OTHER
        propagated += state[k] >= 0

# Small units are drawn as other
counts = collections.Counter(shown)
small = [unit for unit in units if 0 < counts[unit] < args.small_share / 100 * len(cells)]
for k, value in enumerate(shown):
    if value in small:
        shown[k] = OTHER
counts = collections.Counter(shown)
drawn_units = [unit for unit in FLOW_ORDER if counts[unit]]
drawn_units += sorted(unit for unit in units if counts[unit] and unit not in drawn_units)
classes = drawn_units + [TOP_LEVEL, OTHER, BUFFERS, CLOCK_TREE]
colours = {unit: UNIT_COLOURS[k % len(UNIT_COLOURS)] for k, unit in enumerate(drawn_units)}
colours.update(CLASS_COLOURS)

lines = [f"{args.database}: {len(cells)} placed cells, {len(macros)} macros",
         f"  {propagated} unnamed gates took a unit from their neighbours in {rounds} rounds"]
lines += [f"  {name:<18}{counts[name]:>7}" for name in classes]
if small:
    lines.append(f"  drawn as {OTHER}: {', '.join(small)}")
print("\n".join(lines))

# Pins by port prefix and nearest die edge
groups = collections.defaultdict(lambda: collections.defaultdict(list))
no_shape = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not any(pin.getBoxes() for pin in bterm.getBPins()):
        no_shape.append(bterm.getName())
    prefix = bterm.getName().split("_")[0].split("[")[0]
    group = POOLED_NAME if prefix in POOLED_PORTS else f"{prefix}_*"
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(),
                        "north": die.yMax() - y}
            groups[group][min(distance, key=distance.get)].append((x, y))
if no_shape:
    fail(f"{len(no_shape)} ports of {args.database} have no pin shape, first {no_shape[0]}")
if not groups:
    fail(f"{args.database} has no signal pins")
group_order = sorted(groups, key=lambda group: (group == POOLED_NAME, group))
port_colours = {group: PORT_COLOURS[k % len(PORT_COLOURS)] for k, group in enumerate(group_order)}

# Picture geometry
width = args.width
side_margin = 44
top = 100
map_width = width - 2 * side_margin
scale = map_width / (die.dx() / dbu)
map_height = round(die.dy() / dbu * scale)
left = side_margin
legend_top = top + map_height + 46
entry_count = len([name for name in classes if counts[name]]) + 1
legend_rows = -(-entry_count // 3)
height = legend_top + legend_rows * 24 + 34
image = np.full((height, width, 3), 255, np.uint8)


def to_pixel(x, y):
    return left + (x - die.xMin()) / dbu * scale, top + (die.yMax() - y) / dbu * scale


# Cells on a grid four times finer. A pixel takes the mean colour of the samples that hold a cell within one
# pixel of it, so the fill between cells does not wash the units out, and stays white only in wider gaps
# (halos, pin channels).
fine = 4
palette = np.array([(255, 255, 255)] + [colours[name] for name in classes], float)
class_number = {name: k + 1 for k, name in enumerate(classes)}
samples = np.zeros((map_height * fine, map_width * fine), np.uint8)
for inst, value in zip(cells, shown):
    box = inst.getBBox()
    x0, y1 = to_pixel(box.xMin(), box.yMin())
    x1, y0 = to_pixel(box.xMax(), box.yMax())
    column = round((x0 - left) * fine)
    row = round((y0 - top) * fine)
    samples[row:max(round((y1 - top) * fine), row + 1), column:max(round((x1 - left) * fine), column + 1)] = \
        class_number[value]


def box_sum(values, rows, columns):
    padded = np.pad(values, [(rows + 1, rows), (columns + 1, columns)] + [(0, 0)] * (values.ndim - 2))
    total = padded.cumsum(0).cumsum(1)
    height_span = 2 * rows + 1
    width_span = 2 * columns + 1
    return (total[height_span:, width_span:] - total[:-height_span, width_span:] - total[height_span:, :-width_span]
            + total[:-height_span, :-width_span])


blocks = samples.reshape(map_height, fine, map_width, fine)
per_class = np.stack([(blocks == k + 1).sum((1, 3)) for k in range(len(classes))], axis=-1).astype(float)
near = box_sum(per_class, 1, 1)
filled = near.sum(-1)
mean = (near @ palette[1:]) / np.maximum(filled, 1)[..., None]
mean[filled == 0] = 255
image[top:top + map_height, left:left + map_width] = mean.round().astype(np.uint8)

font = kdb.TextGenerator.default_generator()


# KLayout's built-in font comes as polygons, rasterized here with coverage, so no font file is needed
def render(string, size, upright=False):
    region = font.text(string, 0.001)
    step = round(font.dheight() * 1000 / size)
    areas = np.array(region.rasterize(kdb.Point(0, -step * 2), kdb.Vector(step, step), kdb.Vector(step, step),
                                      region.bbox().right // step + 2, size + 2), float)
    cover = np.clip(areas / step ** 2, 0, 1)[::-1]
    return np.rot90(cover) if upright else cover


def paste(cover, x, y, colour=(0, 0, 0)):
    x, y = round(x), round(y)
    cover = cover[max(-y, 0):height - y, max(-x, 0):width - x, None]
    y, x = max(y, 0), max(x, 0)
    area = image[y:y + cover.shape[0], x:x + cover.shape[1]]
    area[:] = (area * (1 - cover) + np.array(colour) * cover).round().astype(np.uint8)


def text(string, x, y, size, colour=(0, 0, 0)):
    paste(render(string, size), x, y - size // 2 - 1, colour)


def frame(x0, y0, x1, y1, colour, thickness=1):
    x0, y0, x1, y1 = round(x0), round(y0), round(x1), round(y1)
    image[y0:y0 + thickness, x0:x1 + 1] = colour
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0:x0 + thickness] = colour
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = colour


def tint(colour, share):
    return tuple(round(255 - (255 - value) * share) for value in colour)


# SRAMs in their unit's colour
macro_boxes = []
for inst in macros:
    box = inst.getBBox()
    x0, y1 = to_pixel(box.xMin(), box.yMin())
    x1, y0 = to_pixel(box.xMax(), box.yMax())
    macro_boxes.append((x0, y0, x1, y1))
    owner = unit_in(inst.getName())
    colour = colours.get(owner, (60, 60, 60))
    image[round(y0):round(y1) + 1, round(x0):round(x1) + 1] = tint(colour, 0.3)
    frame(x0, y0, x1, y1, colour, 2)
    path = inst.getName().replace("\\", "")
    if owner is not None:
        path = path[len(owner) + 1:]
    path = re.sub(r"(\.u_sram)?\.u_macro$", "", path).removeprefix("u_")
    cover = render(path, 13, upright=True)
    paste(cover, (x0 + x1 - cover.shape[1]) / 2, (y0 + y1 - cover.shape[0]) / 2)

frame(left - 1, top - 1, left + map_width, top + map_height, (0, 0, 0))

# Unit names where their cells are densest, clear of the SRAMs and each other
taken = list(macro_boxes)
for k, name in enumerate(classes):
    if name not in drawn_units or counts[name] < 0.01 * len(cells):
        continue
    cover = render(name, 15)
    half_height = cover.shape[0] // 2 + 3
    half_width = cover.shape[1] // 2 + 3
    density = box_sum(per_class[..., k], half_height + 16, half_width + 16)
    for x0, y0, x1, y1 in taken:
        density[max(round(y0 - top) - half_height, 0):max(round(y1 - top) + half_height, 0),
                max(round(x0 - left) - half_width, 0):max(round(x1 - left) + half_width, 0)] = -1
    density[:half_height] = density[-half_height:] = -1
    density[:, :half_width] = density[:, -half_width:] = -1
    row, column = np.unravel_index(density.argmax(), density.shape)
    x = left + column - cover.shape[1] // 2
    y = top + row - cover.shape[0] // 2
    paste((box_sum(cover, 2, 2) > 0).astype(float), x, y, (255, 255, 255))
    paste(cover, x, y)
    taken.append((x, y, x + cover.shape[1], y + cover.shape[0]))

# Pin ticks and captions, one per group and edge
tick = 7
captions = collections.defaultdict(list)
for group in group_order:
    colour = port_colours[group]
    for side, points in groups[group].items():
        for x, y in points:
            px, py = (round(value) for value in to_pixel(x, y))
            if side == "west":
                image[py - 1:py + 1, left - 1 - tick:left - 1] = colour
            elif side == "east":
                image[py - 1:py + 1, left + map_width + 1:left + map_width + 1 + tick] = colour
            elif side == "north":
                image[top - 1 - tick:top - 1, px - 1:px + 1] = colour
            else:
                image[top + map_height + 1:top + map_height + 1 + tick, px - 1:px + 1] = colour
        upright = side in ("west", "east")
        along = [to_pixel(x, y)[1 if upright else 0] for x, y in points]
        cover = render(f"{group} ({len(points)})", 14, upright)
        captions[side].append((sum(along) / len(along), cover, colour))

for side, entries in captions.items():
    upright = side in ("west", "east")
    start, end = (top, top + map_height) if upright else (left, left + map_width)
    position = start
    for centre, cover, colour in sorted(entries, key=lambda entry: entry[0]):
        length = cover.shape[0 if upright else 1]
        position = max(position, min(max(centre - length / 2, start), end - length))
        if side == "west":
            paste(cover, left - tick - 4 - cover.shape[1], position, colour)
        elif side == "east":
            paste(cover, left + map_width + tick + 4, position, colour)
        elif side == "north":
            paste(cover, position, top - tick - 5 - cover.shape[0], colour)
        else:
            paste(cover, position, top + map_height + tick + 5, colour)
        position += length + 16

# Title and legend
text("mctf floorplan, placed cells by unit", left, 18, 20)
text(f"{os.path.basename(args.database)}: die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, {len(cells)} cells, "
     f"{len(macros)} SRAMs", left, 46, 14, (70, 70, 70))
entries = [(colours[name], f"{name} ({counts[name]})", False) for name in classes if counts[name]]
entries.append(((60, 60, 60), "SRAM (unit colour)", True))
column_width = (width - 20) // 3
for k, (colour, caption, macro) in enumerate(entries):
    x = 20 + (k // legend_rows) * column_width
    y = legend_top + (k % legend_rows) * 24
    image[y:y + 15, x:x + 24] = tint(colour, 0.3) if macro else colour
    frame(x, y, x + 23, y + 14, colour if macro else (0, 0, 0), 2 if macro else 1)
    text(caption, x + 30, y + 8, 13)
text("Unnamed gates take the unit of most of the cells they connect to.", 20, height - 16, 13, (70, 70, 70))

os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(args.image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"Wrote {args.image}")
