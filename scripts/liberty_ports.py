"""Worst port timing of mctf's Liberty models, by port group, for the integration notes.

    liberty_ports.py build/views [--load 5]

Reads mctf_CORNER.lib and mctf_CORNER_min.lib of the slow, typical and fast corners as make views writes them.
For each group of ports (the name up to its first '_', with reg_* against cfg_clk) it prints the largest setup
and hold constraint of the inputs, the largest clock-to-output delay of the outputs from the late model and the
smallest from the early (_min) model, at the given load in fF, interpolated linearly in the model's load table,
all from the clock pin of the macro. It fails on a file that is missing, a timing group that
it can't read, or a group of ports with nothing to report.
"""

import argparse
import os
import re
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
GROUPS = ("cur", "desc", "fetch", "filt", "stat", "reg")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(index, values, load):
    if len(index) != len(values) or not index:
        raise ValueError("a load table whose index and values differ in length")
    if load <= index[0]:
        low, high = 0, 1
    elif load >= index[-1]:
        low, high = len(index) - 2, len(index) - 1
    else:
        high = next(i for i, value in enumerate(index) if value >= load)
        low = high - 1
    span = index[high] - index[low]
    return values[low] + (values[high] - values[low]) * (load - index[low]) / span


def read(path, load):
    """Per pin: lists of setup, hold and clock-to-output figures in ps."""
    with open(path) as stream:
        text = stream.read()
    figures = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin, body = match.group(1), match.group(2)
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                raise ValueError(f"{path}: a timing group of {pin} without a timing_type")
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = []
                for table in re.finditer(r"(rise|fall)_constraint\([^)]*\)\s*\{(.*?)\}", group, re.S):
                    found = re.search(r'values\("([^"]+)"\)', table.group(2))
                    if not found:
                        raise ValueError(f"{path}: a constraint of {pin} without values")
                    values.extend(numbers(found.group(1)))
                if not values:
                    raise ValueError(f"{path}: a {kind} group of {pin} without constraints")
                figures.setdefault(pin, {}).setdefault(kind.split("_")[0], []).extend(values)
            elif kind == "rising_edge":
                for table in re.finditer(r"cell_(rise|fall)\([^)]*\)\s*\{(.*?)\}", group, re.S):
                    index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                    found = re.search(r'values\("([^"]+)"\)', table.group(2))
                    if not index or not found:
                        raise ValueError(f"{path}: a delay table of {pin} without index or values")
                    delay = interpolate(numbers(index.group(1)), numbers(found.group(1)), load)
                    figures.setdefault(pin, {}).setdefault("output", []).append(delay)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views")
    parser.add_argument("--load", type=float, default=5.0)
    args = parser.parse_args()

    table = {}
    for corner, code in CORNERS:
        for suffix in ("", "_min"):
            path = os.path.join(args.views, f"mctf_{corner}{suffix}.lib")
            if not os.path.exists(path):
                sys.exit(f"liberty_ports: no {path}")
            for pin, kinds in read(path, args.load).items():
                group = pin.split("_")[0]
                if group not in GROUPS:
                    continue
                for kind, values in kinds.items():
                    if suffix:
                        if kind != "output":
                            continue
                        entry = table.setdefault(group, {}).setdefault("earliest", {})
                        entry[code] = min(entry.get(code, 1e9), min(values))
                    else:
                        entry = table.setdefault(group, {}).setdefault(kind, {})
                        entry[code] = max(entry.get(code, -1e9), max(values))

    print(f"worst figure of each port group from the clock pin, ps (outputs at {args.load:g} fF)")
    print(f"{'ports':8} {'setup SS/TT/FF':24} {'hold SS/TT/FF':24} {'clock to output SS/TT/FF':26} "
          f"{'earliest SS/TT/FF':24}")
    failed = False
    for group in GROUPS:
        kinds = table.get(group, {})
        if not kinds:
            print(f"{group}_*: nothing in the models")
            failed = True
            continue
        cells = []
        for kind in ("setup", "hold", "output", "earliest"):
            if kind in kinds and all(code in kinds[kind] for _, code in CORNERS):
                cells.append(" / ".join(f"{kinds[kind][code]:.1f}" for _, code in CORNERS))
            else:
                cells.append("-")
        print(f"{group + '_*':8} {cells[0]:24} {cells[1]:24} {cells[2]:26} {cells[3]:24}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
