"""Holds the block's LEF abstract to the reserved M7 tracks and the M7 supply pins: python3 flow/check_abstract.py LEF"""

import os
import re
import sys


def fail(message):
    print(f"check_abstract: FAIL {message}")
    sys.exit(1)


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        fail(f"flow/settings.tcl sets no {name}")
    return float(match.group(1))


if len(sys.argv) != 2:
    fail("usage: check_abstract.py LEF")
lef_path = sys.argv[1]
settings = open(os.path.join(os.path.dirname(__file__), "settings.tcl")).read()
pitch = setting(settings, "m7_pitch_um")
offset = setting(settings, "m7_offset_um")
every = int(setting(settings, "reserved_m7_every"))
tech_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
layer = re.search(r"^LAYER M7\s*$(.*?)^END M7", open(tech_lef).read(), re.M | re.S)
if not layer:
    fail(f"no M7 in {tech_lef}")
half_width = float(re.search(r"^\s*WIDTH ([\d.]+)", layer.group(1), re.M).group(1)) / 2

# M7 shapes by section: each pin and the obstructions
shapes = {}
width = None
section = None
current_layer = None
for number, line in enumerate(open(lef_path), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        width = float(words[1])
    elif words[0] == "PIN":
        section = f"pin {words[1]}"
    elif words[0] == "OBS":
        section = "obstruction"
    elif words[0] == "LAYER":
        current_layer = words[1]
    elif words[0] == "RECT" and current_layer == "M7":
        try:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
        except ValueError:
            fail(f"{lef_path}:{number}: unreadable RECT")
        shapes.setdefault(section, []).append((min(x1, x2), max(x1, x2), number))
    elif words[0] == "END" and len(words) > 1 and section and words[1] == section.split()[-1]:
        section = None

if width is None:
    fail(f"{lef_path} has no SIZE")
for pin in ("VDD", "VSS"):
    if not shapes.get(f"pin {pin}"):
        fail(f"{pin} has no M7 pin shape")

tracks = 0
covered = []
x = offset
while x < width:
    tracks += 1
    for section, rects in shapes.items():
        for x1, x2, number in rects:
            if x1 < x + half_width and x2 > x - half_width:
                covered.append(f"track at x {x:.3f} um under {section}, line {number}")
    x += every * pitch

if covered:
    fail(f"{len(covered)} shapes over reserved M7 tracks:\n  " + "\n  ".join(covered[:10]))
print(f"check_abstract: PASS {tracks} reserved M7 tracks open, VDD and VSS on M7 "
      f"({len(shapes['pin VDD'])} and {len(shapes['pin VSS'])} shapes)")
