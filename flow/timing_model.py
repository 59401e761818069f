"""mctf's Liberty models of one corner with the block's on-chip variation, from write_timing_model's nominal model.

    timing_model.py NOMINAL.lib PORTS SDC OUT.lib OUT_MIN.lib

write_timing_model leaves out the SDC's set_timing_derate and writes one arc for each output, from the latest path,
which a top-level session would also take for hold. flow/model_ports.tcl measures the block at each port with the
corner's view SDC, with the derates and without them (PORTS, tab-separated), and this script writes two models of
the same cell from the nominal one:

  both: each input setup and hold constraint moved by the port's nominal minus derated slack of that check and data
    transition, so that the model's slack is the block's slack with the derates;
  OUT.lib (late): each clock-to-output table moved so that at the SDC's output load it gives the block's derated
    latest arrival of that transition;
  OUT_MIN.lib (early, library name with _min): each clock-to-output table moved so that there it gives the
    block's derated earliest arrival, for the minimum (hold) analysis (OpenSTA: read_liberty -min).

One Liberty timing group can't carry both: OpenSTA read two rising_edge groups between the same pins with the
first group's tables for both. Whole tables move by the difference found at the SDC's output load (set_load ...
[all_outputs] in SDC), so the figures are the block's at that load and differ from it at others by what the nominal
model's slope gives. The clock pins' min_clock_tree_path and max_clock_tree_path arcs (insertion delays) stay
nominal. The arcs hold the block's derates already: a top-level session sets the macro's cell derates to 1.0.

It fails on a port that the model times and PORTS doesn't measure, a figure that can't be read, a nominal latest
arrival more than 5 ps from the nominal model's table at that load (the two would not describe the same path; in
run 9's views they lay within 2.1 ps), or an early figure later than the late one. The moves, and the nominal
arrival minus the table ('agreement'), go to standard output.
"""

import argparse
import re
import sys

AGREEMENT_PS = 5.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("a load table whose index and values differ in length")
    if load <= index[0]:
        low, high = 0, 1
    elif load >= index[-1]:
        low, high = len(index) - 2, len(index) - 1
    else:
        high = next(i for i, value in enumerate(index) if value >= load)
        low = high - 1
    return values[low] + (values[high] - values[low]) * (load - index[low]) / (index[high] - index[low])


def read_ports(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: not a port line: {line.strip()}")
            values = []
            for field in fields[2:]:
                try:
                    value = float(field)
                except ValueError:
                    value = None
                # OpenSTA gives INF for a port with no path
                values.append(value if value is not None and abs(value) < 1e29 else None)
            figures[fields[0]] = (fields[1], values[:4], values[4:])
    if not figures:
        raise ValueError(f"{path}: no port")
    return figures


def read_load(path):
    with open(path) as stream:
        found = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", stream.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: not one set_load on [all_outputs] but {len(found)}")
    return float(found[0])


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first one at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("a group that is never closed")


def format_number(value):
    return f"{value:.5f}"


def move_values(group, table, delta):
    """The group with each number of values() in table(...) { } moved by delta."""
    pattern = re.compile(table + r"\([^)]*\)\s*\{[^{}]*?values\(\"([^\"]+)\"\)", re.S)
    match = pattern.search(group)
    if not match:
        raise ValueError(f"no {table} table")
    moved = ",".join(format_number(value + delta) for value in numbers(match.group(1)))
    return group[:match.start(1)] + moved + group[match.end(1):], match


def table_at(group, table, load):
    match = re.search(table + r"\([^)]*\)\s*\{([^{}]*)\}", group, re.S)
    if not match:
        raise ValueError(f"no {table} table")
    index = re.search(r'index_1\("([^"]+)"\)', match.group(1))
    values = re.search(r'values\("([^"]+)"\)', match.group(1))
    if not index or not values:
        raise ValueError(f"a {table} table without index or values")
    return interpolate(numbers(index.group(1)), numbers(values.group(1)), load)


def convert(text, ports, load):
    """The late and the early model's text, and the moves by kind."""
    late_out, early_out = [], []
    position = 0
    report = {"setup": [], "hold": [], "late": [], "early": [], "tree": [], "agreement": []}
    timed = set()
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        pin = match.group(2)
        end = block_end(text, match.start())
        body = text[match.start():end]
        groups = list(re.finditer(r'timing\(\)\s*\{', body))
        if not groups:
            continue
        if pin not in ports:
            raise ValueError(f"pin {pin} has timing arcs and no measured figures")
        direction, derated, nominal = ports[pin]
        late_body, early_body = [], []
        cursor = 0
        for group_match in groups:
            group_end = block_end(body, group_match.start())
            group = body[group_match.start():group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                raise ValueError(f"a timing group of {pin} without a timing_type")
            kind = kind.group(1)
            late_body.append(body[cursor:group_match.start()])
            early_body.append(body[cursor:group_match.start()])
            if kind in ("setup_rising", "hold_rising"):
                if direction != "input":
                    raise ValueError(f"{kind} on {pin}, which is measured as an output")
                offset = 0 if kind == "setup_rising" else 2
                for transition, column in (("rise", offset), ("fall", offset + 1)):
                    if derated[column] is None or nominal[column] is None:
                        raise ValueError(f"{pin}: no {kind} {transition} slack, but the model has the arc")
                    delta = nominal[column] - derated[column]
                    group, _ = move_values(group, f"{transition}_constraint", delta)
                    report[kind.split("_")[0]].append((delta, pin, transition))
                late_body.append(group)
                early_body.append(group)
            elif kind == "rising_edge":
                if direction != "output":
                    raise ValueError(f"rising_edge on {pin}, which is measured as an input")
                late, early = group, group
                for transition, column in (("rise", 0), ("fall", 1)):
                    latest, earliest, nominal_latest = derated[column], derated[column + 2], nominal[column]
                    if latest is None or earliest is None or nominal_latest is None:
                        raise ValueError(f"{pin}: no {transition} arrival, but the model has the arc")
                    table = table_at(group, f"cell_{transition}", load)
                    if abs(table - nominal_latest) > AGREEMENT_PS:
                        raise ValueError(f"{pin}: nominal {transition} arrival {nominal_latest:.2f} ps, model "
                                         f"table {table:.2f} ps at {load} fF")
                    if earliest > latest:
                        raise ValueError(f"{pin}: earliest {transition} arrival after the latest")
                    late, _ = move_values(late, f"cell_{transition}", latest - table)
                    early, _ = move_values(early, f"cell_{transition}", earliest - table)
                    report["late"].append((latest - table, pin, transition))
                    report["early"].append((earliest - table, pin, transition))
                    report["agreement"].append((nominal_latest - table, pin, transition))
                late_body.append(late)
                early_body.append(early)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # The clock pins' insertion delays, for the top's clock tree, stay nominal
                late_body.append(group)
                early_body.append(group)
                report["tree"].append((0.0, pin, kind))
            else:
                raise ValueError(f"{pin}: timing_type {kind} is not one this script knows")
            timed.add(pin)
            cursor = group_end
        late_body.append(body[cursor:])
        early_body.append(body[cursor:])
        late_out.extend((text[position:match.start()], "".join(late_body)))
        early_out.extend((text[position:match.start()], "".join(early_body)))
        position = end
    late_out.append(text[position:])
    early_out.append(text[position:])
    missing = [pin for pin, (direction, derated, _) in ports.items()
               if pin not in timed and direction == "output" and any(value is not None for value in derated)]
    if missing:
        raise ValueError(f"outputs with measured paths and no arc in the model: {', '.join(sorted(missing)[:5])}")
    return "".join(late_out), "".join(early_out), report


HEADER = """/* mctf timing model, {what}: write_timing_model's nominal model moved to the block's figures with its
   on-chip variation derates by flow/timing_model.py, written by make views; do not edit.
   {use}
   The arcs hold the block's derates: a top-level session sets this cell's derates to 1.0. */
"""


def with_header(text, library, what, use):
    renamed, count = re.subn(r"^library\s*\(\s*[^)]*\)", f"library ({library})", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no library group in the nominal model")
    return HEADER.format(what=what, use=use) + renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("nominal")
    parser.add_argument("ports")
    parser.add_argument("sdc")
    parser.add_argument("out", help="the late model, mctf_CORNER.lib")
    parser.add_argument("out_min", help="the early model, mctf_CORNER_min.lib")
    args = parser.parse_args()
    try:
        with open(args.nominal) as stream:
            text = stream.read()
        library = re.search(r"^library\s*\(\s*([^)\s]+)\s*\)", text, re.M)
        if not library:
            raise ValueError(f"{args.nominal}: no library group")
        ports = read_ports(args.ports)
        load = read_load(args.sdc)
        late, early, report = convert(text, ports, load)
        late = with_header(late, library.group(1), "late arcs",
                           "Outputs take the latest path: for setup, or alone (hold is then optimistic).")
        early = with_header(early, library.group(1) + "_min", "early arcs",
                            "Outputs take the earliest path: for hold, read as the minimum library of this cell.")
        for path, content in ((args.out, late), (args.out_min, early)):
            with open(path, "w") as stream:
                stream.write(content)
    except (OSError, ValueError) as error:
        print(f"timing_model: {error}", file=sys.stderr)
        return 1
    print(f"clock insertion delays of {len(report['tree'])} clock-tree arcs left as write_timing_model gives them")
    for kind in ("setup", "hold", "late", "early", "agreement"):
        deltas = report[kind]
        if not deltas:
            print(f"{kind}: no arc")
            continue
        low, high = min(deltas), max(deltas)
        what = "nominal arrival minus table" if kind == "agreement" else "tables moved by"
        print(f"{kind}: {len(deltas)} {what} {low[0]:+.1f} ps ({low[1]} {low[2]}) to "
              f"{high[0]:+.1f} ps ({high[1]} {high[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
