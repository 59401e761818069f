"""Opens the reserved M7 tracks in the block's LEF abstract: python3 flow/open_tracks.py LEF

write_abstract_lef merges our M7 wires and straps on the tracks either side of a reserved track into one
obstruction across it. The router kept every wire a spacing away from the reserved tracks' obstructions, so no
metal of ours lies within a pitch less half a width of a reserved track's centre; that window is cut out of each
M7 obstruction rectangle, which leaves the top's wire on the track a legal spacing from the obstruction.
"""

import os
import re
import sys


def fail(message):
    print(f"open_tracks: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: open_tracks.py LEF")
lef_path = sys.argv[1]
settings = open(os.path.join(os.path.dirname(__file__), "settings.tcl")).read()


def setting(name):
    match = re.search(rf"^set {name} (\S+)", settings, re.M)
    if not match:
        fail(f"flow/settings.tcl sets no {name}")
    return float(match.group(1))


pitch = setting("m7_pitch_um")
offset = setting("m7_offset_um")
every = int(setting("reserved_m7_every"))
half_width = pitch / 4  # M7 width 0.032 on a 0.064 pitch
window = pitch - half_width

lines = open(lef_path).read().split("\n")
out = []
in_obs = False
layer = None
cut = 0
split = 0
size = None
for line in lines:
    words = line.split()
    if words[:1] == ["SIZE"]:
        size = float(words[1])
    if words[:1] == ["OBS"]:
        in_obs = True
    elif words[:1] == ["END"] and in_obs and len(words) == 1:
        in_obs = False
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    if in_obs and layer == "M7" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        x1, x2 = min(x1, x2), max(x1, x2)
        pieces = [(x1, x2)]
        k = max(0, int((x1 - offset) // (every * pitch)))
        while True:
            centre = offset + k * every * pitch
            if centre - window >= x2:
                break
            next_pieces = []
            for a, b in pieces:
                if a < centre + window and b > centre - window:
                    if a < centre - window:
                        next_pieces.append((a, centre - window))
                    if b > centre + window:
                        next_pieces.append((centre + window, b))
                else:
                    next_pieces.append((a, b))
            pieces = next_pieces
            k += 1
        if pieces != [(x1, x2)]:
            cut += 1
            split += len(pieces)
        indent = line[:len(line) - len(line.lstrip())]
        for a, b in pieces:
            if b - a > 1e-6:
                out.append(f"{indent}RECT  {a:.3f} {y1} {b:.3f} {y2} ;")
        continue
    out.append(line)
if size is None:
    fail(f"{lef_path} has no SIZE")
open(lef_path, "w").write("\n".join(out))
print(f"open_tracks: {cut} M7 obstruction rectangles cut at reserved tracks into {split} pieces")
