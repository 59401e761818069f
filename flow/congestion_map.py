"""Global-route congestion map of mctf, run by openroad -python -exit flow/congestion_map.py ODB PNG TXT."""

import argparse
import bisect
import math
import os
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np
import odb
from openroad import Design, Tech

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

parser = argparse.ArgumentParser(prog="congestion_map.py")
parser.add_argument("database", help="global-routed database (.odb)")
parser.add_argument("image", help="heat map (.png)")
parser.add_argument("summary", help="text summary")
parser.add_argument("--map", default="sum", choices=("sum", "worst") + LAYERS,
                    help="sum of M2-M7 (default), worst layer per gcell, or one layer")
parser.add_argument("--source", default="auto", choices=("auto", "gcellgrid", "guides"),
                    help="auto takes the dbGCellGrid when the database holds one")
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_map: {message}")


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
layers = [block.getTech().findLayer(name) for name in LAYERS]
horizontal = [layer.getDirection() == "HORIZONTAL" for layer in layers]
layer_index = {name: k for k, name in enumerate(LAYERS)}

nets = [net for net in block.getNets() if len(net.getGuides())]
guide_count = sum(len(net.getGuides()) for net in nets)
if guide_count == 0:
    fail(f"{args.database} has no global route: no net carries route guides")

# Gcell lines
grid = block.getGCellGrid()
stored = grid is not None and len(grid.getGridX()) > 1 and len(grid.getGridY()) > 1
if args.source == "gcellgrid" and not stored:
    fail(f"{args.database} holds no dbGCellGrid")
use_grid = stored and args.source != "guides"
if use_grid:
    x_lines = list(grid.getGridX())
    y_lines = list(grid.getGridY())
else:
    # Guides are whole gcells, and single-gcell guides are the most common, so the commonest short side is the
    # gcell size. The last row and column take the remainder of the die, as in the router.
    sides = [min(guide.getBox().dx(), guide.getBox().dy()) for net in nets for guide in net.getGuides()]
    values, counts = np.unique(sides, return_counts=True)
    gcell = int(values[counts.argmax()])
    x_lines = list(range(die.xMin(), die.xMax() - gcell + 1, gcell))
    y_lines = list(range(die.yMin(), die.yMax() - gcell + 1, gcell))
nx = len(x_lines)
ny = len(y_lines)
x_edges = np.array(x_lines + [die.xMax()])
y_edges = np.array(y_lines + [die.yMax()])


def gcell_of(lines, value):
    return min(max(bisect.bisect_right(lines, value) - 1, 0), len(lines) - 1)


# Track pitch per layer
tracks = []
pitch = []
for layer in layers:
    track_grid = block.findTrackGrid(layer)
    if track_grid is None:
        fail(f"{layer.getName()} has no tracks")
    positions = np.array(sorted(track_grid.getGridY() if layer.getDirection() == "HORIZONTAL"
                                else track_grid.getGridX()))
    tracks.append(positions)
    pitch.append((positions[-1] - positions[0]) / (len(positions) - 1))

# Wire demand from the guides
# A guide of n gcells along its layer's direction crosses n - 1 gcell edges, and the router counts usage per edge;
# single-gcell guides are via landings and use none. Each edge is credited to the gcell on its low side, as the
# router stores it. A non-default rule takes as many tracks as the router gives it.
consumption = {}
keys = []
weights = []
for net in nets:
    rule = net.getNonDefaultRule()
    name = rule.getName() if rule is not None else ""
    if name not in consumption:
        consumption[name] = [1] * len(layers)
        for k, layer in enumerate(layers):
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            if layer_rule is not None:
                rule_pitch = layer_rule.getWidth() / 2 + layer_rule.getSpacing() + layer.getWidth() / 2
                consumption[name][k] = max(1, math.ceil(rule_pitch / pitch[k]))
    edges = set()
    for guide in net.getGuides():
        k = layer_index.get(guide.getLayer().getName())
        if k is None:
            continue
        box = guide.getBox()
        i0, i1 = gcell_of(x_lines, box.xMin()), gcell_of(x_lines, box.xMax() - 1)
        j0, j1 = gcell_of(y_lines, box.yMin()), gcell_of(y_lines, box.yMax() - 1)
        if horizontal[k]:
            edges.update((k * ny + j) * nx + i for j in range(j0, j1 + 1) for i in range(i0, i1))
        else:
            edges.update((k * ny + j) * nx + i for j in range(j0, j1) for i in range(i0, i1 + 1))
    keys.extend(edges)
    weights.extend(consumption[name][key // (nx * ny)] for key in edges)
demand = np.bincount(keys, weights, minlength=len(layers) * ny * nx).reshape(len(layers), ny, nx)
if demand.sum() == 0:
    fail(f"the guides in {args.database} carry no wire on {LAYERS[0]}-{LAYERS[-1]}")

# Capacity and blocked tracks
capacity = np.zeros((len(layers), ny, nx))
blocked = np.zeros((len(layers), ny, nx))
above_stored = 0
if use_grid:
    usage = np.zeros((len(layers), ny, nx))
    for k, layer in enumerate(layers):
        for i in range(nx):
            for j in range(ny):
                capacity[k, j, i] = grid.getCapacity(layer, i, j)
                usage[k, j, i] = grid.getUsage(layer, i, j)
    if capacity.sum() == 0:
        fail(f"the dbGCellGrid of {args.database} has no capacity on {LAYERS[0]}-{LAYERS[-1]}")
    # The router stores blocked tracks and its layer adjustment as usage, so what the guides do not account for
    # is blocked.
    blocked = usage - demand
    above_stored = int((blocked < 0).sum())
    blocked = np.maximum(blocked, 0)
else:
    # Shapes on the routing layers: obstructions, power grid and macro obstructions and pins
    shapes = [[] for _ in layers]
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        k = layer_index.get(box.getTechLayer().getName())
        if k is not None:
            shapes[k].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                k = layer_index.get(wire.getTechLayer().getName()) if not wire.isVia() else None
                if k is not None:
                    shapes[k].append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    master_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_shapes:
            boxes = list(master.getObstructions())
            boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            master_shapes[master.getName()] = [
                (layer_index[box.getTechLayer().getName()], box) for box in boxes
                if box.getTechLayer() is not None and box.getTechLayer().getName() in layer_index]
        transform = inst.getTransform()
        for k, box in master_shapes[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            shapes[k].append((xs[0], ys[0], xs[1], ys[1]))

    # A track is blocked where a wire on it would overlap a shape. Along the track the die is sampled eight times
    # per gcell, and a gcell's capacity is that of the stretch from its centre to the next one's, where the edge
    # that its usage counts lies.
    for k, layer in enumerate(layers):
        along_edges = x_edges if horizontal[k] else y_edges
        step = (along_edges[1] - along_edges[0]) / 8
        samples = np.arange(along_edges[0] + step / 2, along_edges[-1], step)
        clear = np.ones((len(tracks[k]), len(samples)), bool)
        margin = layer.getWidth() / 2
        for x0, y0, x1, y1 in shapes[k]:
            across = (y0, y1) if horizontal[k] else (x0, x1)
            along = (x0, x1) if horizontal[k] else (y0, y1)
            t0 = np.searchsorted(tracks[k], across[0] - margin, "right")
            t1 = np.searchsorted(tracks[k], across[1] + margin, "left")
            s0 = np.searchsorted(samples, along[0], "left")
            s1 = np.searchsorted(samples, along[1], "right")
            clear[t0:t1, s0:s1] = False

        centres = (along_edges[:-1] + along_edges[1:]) / 2
        sample_bounds = np.append(np.searchsorted(samples, centres), len(samples))
        sums = np.concatenate([np.zeros((len(tracks[k]), 1)), np.cumsum(clear, axis=1)], axis=1)
        free_share = np.diff(sums[:, sample_bounds], axis=1) / np.diff(sample_bounds)
        across_edges = y_edges if horizontal[k] else x_edges
        track_bounds = np.searchsorted(tracks[k], across_edges)
        track_bounds[-1] = len(tracks[k])
        track_sums = np.concatenate([np.zeros((1, free_share.shape[1])), np.cumsum(free_share, axis=0)])
        free_tracks = np.diff(track_sums[track_bounds], axis=0)
        track_count = np.diff(track_bounds)[:, None] * np.ones(free_tracks.shape[1])
        capacity[k] = track_count if horizontal[k] else track_count.T
        blocked[k] = (track_count - free_tracks) if horizontal[k] else (track_count - free_tracks).T

# Ratios of demand to free tracks; a gcell without a free track is overflowed where it carries wire, else empty
free = capacity - blocked


def ratio_of(used, room):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(room > 0, used / np.where(room > 0, room, 1), np.where(used > 0, np.inf, np.nan))


ratio = ratio_of(demand, free)
if args.map == "sum":
    shown = ratio_of(demand.sum(0), free.sum(0))
    measure = f"{LAYERS[0]}-{LAYERS[-1]} summed"
elif args.map == "worst":
    shown = np.fmax.reduce(ratio, axis=0)
    measure = "worst layer"
else:
    shown = ratio[layer_index[args.map]]
    measure = args.map
if not (np.nan_to_num(shown, nan=0.0, posinf=1.0) > 0).any():
    fail("the map is empty: no gcell has wire demand")
ranked = np.where(np.isnan(shown), -1, shown)
hottest = [divmod(int(flat), nx) for flat in np.lexsort((-demand.sum(0).ravel(), -ranked.ravel()))[:10]]

# Summary
gcell_um = (x_lines[1] - x_lines[0]) / dbu
if use_grid:
    source = f"dbGCellGrid capacity and usage, with the wire demand from {guide_count} net guides"
    notes = ["The router stores blocked tracks and its layer adjustment as usage:",
             "blocked = stored usage - guide demand, capacity = tracks - blocked.",
             f"Gcell edges with more guide demand than stored usage: {above_stored}"]
else:
    source = f"{guide_count} net guides against each layer's tracks less blockages (no dbGCellGrid used)"
    notes = ["Blocked tracks are those a wire would overlap obstructions, power-grid wires or macro shapes on.",
             "The router's layer adjustments are not stored in the database and are not applied."]
lines = [f"Global-route congestion of {args.database}",
         f"Source: {source}",
         f"Gcells: {nx} x {ny} of {gcell_um:.3f} um; usage and capacity count tracks across gcell edges",
         *notes,
         "",
         f"{'layer':<7}{'tracks':>9}{'blocked':>9}{'capacity':>10}{'usage':>9}{'use':>8}"
         f"{'>80%':>8}{'>90%':>8}{'>100%':>8}{'max':>7}{'no room':>9}"]


def summary_row(name, used, room, total, gone):
    share = ratio_of(used, room)
    counted = share[~np.isnan(share)]
    over = [100 * (counted > limit).sum() / max(len(counted), 1) for limit in (0.8, 0.9, 1.0)]
    peak = counted.max() if len(counted) else 0.0
    return (f"{name:<7}{total.sum():>9.0f}{gone.sum():>9.0f}{room.sum():>10.0f}{used.sum():>9.0f}"
            f"{100 * used.sum() / max(room.sum(), 1):>7.1f}%"
            + "".join(f"{value:>7.2f}%" for value in over)
            + f"{peak:>7.2f}{int((room <= 0).sum()):>9}")


for k, name in enumerate(LAYERS):
    lines.append(summary_row(name, demand[k], free[k], capacity[k], blocked[k]))
lines.append(summary_row(f"{LAYERS[0]}-{LAYERS[-1]}", demand.sum(0), free.sum(0), capacity.sum(0), blocked.sum(0)))
lines += ["Shares are of the gcells with free tracks or wire on the layer; 'no room' counts gcells without one.",
          "",
          f"Hottest gcells, {measure}: usage/capacity summed and on the worst layer"]
for rank, (j, i) in enumerate(hottest, 1):
    worst = int(np.where(np.isnan(ratio[:, j, i]), -1, ratio[:, j, i]).argmax())
    lines.append(f"{rank:>3}  x {x_edges[i] / dbu:7.3f}-{x_edges[i + 1] / dbu:7.3f}  y {y_edges[j] / dbu:7.3f}-"
                 f"{y_edges[j + 1] / dbu:7.3f} um  {shown[j, i]:5.2f}  "
                 f"{demand[:, j, i].sum():3.0f}/{free[:, j, i].sum():<3.0f}  {LAYERS[worst]} "
                 f"{demand[worst, j, i]:.0f}/{free[worst, j, i]:.0f}")
os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
with open(args.summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# Picture
width = 1200
left, right, top, bottom = 70, 170, 90, 60
map_width = width - left - right
scale = map_width / (die.dx() / dbu)
map_height = round(die.dy() / dbu * scale)
height = top + map_height + bottom
image = np.full((height, width, 3), 255, np.uint8)

stops = np.array([[0.0, 20, 20, 90], [0.25, 30, 80, 200], [0.5, 20, 160, 150], [0.7, 150, 200, 40],
                  [0.8, 240, 220, 0], [0.9, 250, 140, 0], [1.0, 210, 20, 20]])
overflow_colour = (255, 0, 255)
empty_colour = (120, 120, 120)


def colours(values):
    clipped = np.clip(np.nan_to_num(values, nan=0.0, posinf=1.0), 0, 1)
    result = np.stack([np.interp(clipped, stops[:, 0], stops[:, c]) for c in (1, 2, 3)], axis=-1).astype(np.uint8)
    result[np.isnan(values)] = empty_colour
    result[values > 1] = overflow_colour
    return result


pixel_x = die.xMin() + (np.arange(map_width) + 0.5) / scale * dbu
pixel_y = die.yMax() - (np.arange(map_height) + 0.5) / scale * dbu
columns = np.clip(np.searchsorted(x_edges, pixel_x, "right") - 1, 0, nx - 1)
rows = np.clip(np.searchsorted(y_edges, pixel_y, "right") - 1, 0, ny - 1)
image[top:top + map_height, left:left + map_width] = colours(shown)[rows[:, None], columns[None, :]]


def to_pixel(x, y):
    return left + round((x - die.xMin()) / dbu * scale), top + round((die.yMax() - y) / dbu * scale)


def frame(x0, y0, x1, y1, colour, thickness):
    image[y0:y0 + thickness, x0:x1 + 1] = colour
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0:x0 + thickness] = colour
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = colour


font = kdb.TextGenerator.default_generator()


# KLayout's built-in font comes as polygons, rasterized here with coverage, so no font file is needed
def text(string, x, y, size, align="left"):
    region = font.text(string, 0.001)
    step = round(font.dheight() * 1000 / size)
    areas = np.array(region.rasterize(kdb.Point(0, -step * 2), kdb.Vector(step, step), kdb.Vector(step, step),
                                      region.bbox().right // step + 2, size + 2), float)
    cover = np.clip(areas / step ** 2, 0, 1)[::-1]
    if align == "right":
        x -= cover.shape[1]
    elif align == "centre":
        x -= cover.shape[1] // 2
    y -= size // 2
    cover = cover[max(-y, 0):height - y, max(-x, 0):width - x, None]
    y, x = max(y, 0), max(x, 0)
    area = image[y:y + cover.shape[0], x:x + cover.shape[1]]
    area[:] = (area * (1 - cover)).astype(np.uint8)


# SRAM outlines and the hottest gcells
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, y1 = to_pixel(box.xMin(), box.yMin())
        x1, y0 = to_pixel(box.xMax(), box.yMax())
        frame(x0, y0, x1, y1, (255, 255, 255), 2)
for j, i in hottest:
    x0, y1 = to_pixel(x_edges[i], y_edges[j])
    x1, y0 = to_pixel(x_edges[i + 1], y_edges[j + 1])
    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
    frame(middle_x - 5, middle_y - 5, middle_x + 5, middle_y + 5, (0, 0, 0), 2)
frame(left - 1, top - 1, left + map_width, top + map_height, (0, 0, 0), 1)

# Axes in um
for position in range(0, int(die.dx() / dbu) + 1, 20):
    x, _ = to_pixel(die.xMin() + position * dbu, 0)
    image[top + map_height:top + map_height + 6, x] = 0
    text(str(position), x, top + map_height + 18, 14, "centre")
for position in range(0, int(die.dy() / dbu) + 1, 20):
    _, y = to_pixel(0, die.yMin() + position * dbu)
    image[y, left - 6:left] = 0
    text(str(position), left - 10, y, 14, "right")
text("x (um)", left + map_width // 2, height - 16, 14, "centre")
text("y (um)", 8, top - 14, 14)

# Legend and colour scale
legend = left + map_width + 24
image[top:top + 20, legend:legend + 24] = overflow_colour
text("> 100%", legend + 34, top + 10, 14)
image[top + 32:top + 52, legend:legend + 24] = empty_colour
text("no room", legend + 34, top + 42, 14)
image[top + 64:top + 84, legend:legend + 24] = 0
frame(legend, top + 64, legend + 23, top + 83, (255, 255, 255), 2)
text("SRAM", legend + 34, top + 74, 14)
frame(legend + 7, top + 101, legend + 17, top + 111, (0, 0, 0), 2)
text("top ten", legend + 34, top + 106, 14)
bar_top = top + 140
bar_height = map_height - 140
image[bar_top:bar_top + bar_height, legend:legend + 24] = colours(np.linspace(1, 0, bar_height))[:, None, :]
for percent in range(0, 101, 20):
    y = bar_top + round((1 - percent / 100) * (bar_height - 1))
    image[y, legend + 24:legend + 30] = 0
    text(f"{percent}%", legend + 34, y, 14)

peak = np.nanmax(shown)
text(f"mctf global route: wire demand / free tracks per gcell, {measure}", left, 22, 20)
text(f"{os.path.basename(args.database)}   {nx} x {ny} gcells of {gcell_um:.2f} um   "
     f"source: {'GCellGrid and guides' if use_grid else 'guides'}   max {peak:.2f}", left, 54, 14)

os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(args.image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"Wrote {args.image} and {args.summary}")
