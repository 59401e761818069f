"""Hand-off SDC check: each view SDC stands alone and constrains mctf as the project's SDC does.

    check_view_sdc.py check --mode func --corner slow --view build/views/mctf_func_slow.sdc \
        --reference DIR/source_func_slow --out DIR/view_func_slow
    check_view_sdc.py faults --cases tests/cases/views --reference-dir DIR --out DIR/faults

'check' fails when the view
  - is not plain SDC: a command that is no SDC command, a variable, a query other than get_* and all_*,
    source, proc, control flow or -reference_pin;
  - gives any warning or error in read_sdc, in a fresh sta session with the views alone (mctf.v linked as
    the top with the kit's and the SRAM macros' Liberty of the corner; flow/check_view_sdc.tcl, role view);
  - differs from the project's SDC as sign-off reads it at that corner (the reference, from the same Tcl script
    in role source, run by make): clocks and their periods, an input delay on every input but the clock
    ports and an output delay on every output, for rise and fall and -max and -min, with the values of the
    reference after each -reference_pin is resolved (within 0.002 ps, the view's numbers have three
    decimals), every other constraint that write_sdc writes, and, with the corner's SPEF, every port's setup
    and hold slack (within 0.01 ps).
'faults' runs 'check' on every *.sdc under the cases folder, each a view with planted faults, whose header
names its mode and corner ('# case: mode=func corner=slow') and what the check must report ('# expect: TEXT'),
and fails unless every case fails with every expected text in its report.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_case_analysis",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "current_design", "set_hierarchy_separator", "sdc_version",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
DELAY_TOLERANCE_PS = 0.002
SLACK_TOLERANCE_PS = 0.01
EXAMPLES = 8


def statements(text):
    """Complete statements of a Tcl text, as (first line number, text), comments left out"""
    found = []
    current, first = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not current and re.match(r"^\s*(#.*)?$", line):
            continue
        if not current:
            first = number
        current += line + "\n"
        if current.endswith("\\\n"):
            continue
        if balanced(current):
            found.append((first, current.strip()))
            current = ""
    if current:
        found.append((first, current.strip()))
    return found


def balanced(text):
    depth_brace = depth_bracket = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth_brace += 1
        elif char == "}":
            depth_brace -= 1
        elif char == "[" and depth_brace == 0:
            depth_bracket += 1
        elif char == "]" and depth_brace == 0:
            depth_bracket -= 1
    return depth_brace <= 0 and depth_bracket <= 0


def words(text):
    """Top-level words of one command; brackets and braces kept whole"""
    text = text.replace("\\\n", " ")
    found, current, brace, bracket = [], "", 0, 0
    for char in text:
        if char.isspace() and brace == 0 and bracket == 0:
            if current:
                found.append(current)
                current = ""
            continue
        current += char
        if char == "{":
            brace += 1
        elif char == "}":
            brace -= 1
        elif char == "[" and brace == 0:
            bracket += 1
        elif char == "]" and brace == 0:
            bracket -= 1
    if current:
        found.append(current)
    return found


def commands_in_brackets(text):
    """Names of the commands that brackets outside braces call"""
    names, brace = [], 0
    for index, char in enumerate(text):
        if char == "{":
            brace += 1
        elif char == "}":
            brace -= 1
        elif char == "[" and brace == 0:
            match = re.match(r"\[\s*([^\s\]]+)", text[index:])
            names.append(match.group(1) if match else "")
    return names


def lint(path):
    """Problems that keep a view from standing alone"""
    problems = []
    with open(path) as stream:
        text = stream.read()
    for line, statement in statements(text):
        body = re.sub(r";\s*#.*$", "", statement)
        command = body.split()[0]
        where = f"{os.path.basename(path)}:{line}"
        if command not in SDC_COMMANDS:
            problems.append(f"not plain SDC: {where}: '{command}' is no SDC command")
            continue
        if "$" in body:
            problems.append(f"not plain SDC: {where}: a variable in {command}")
        if re.search(r";", body):
            problems.append(f"not plain SDC: {where}: several commands in one statement")
        if "-reference_pin" in words(body):
            problems.append(f"not plain SDC: {where}: {command} with -reference_pin, a delay that counts from an "
                            "inner pin and not a number")
        for name in commands_in_brackets(body):
            if name not in QUERIES:
                problems.append(f"not plain SDC: {where}: [{name} ...] in {command}")
    return problems


def names_in(word):
    """Object names of a write_sdc query word, e.g. [get_ports {a}] or [list [get_ports {a}] [get_ports {b}]]"""
    return re.findall(r"\{([^{}]*)\}", word)


def read_written(path):
    """What write_sdc wrote: clocks, port delays and the other constraints"""
    with open(path) as stream:
        text = stream.read()
    clocks, delays, others = {}, [], collections.Counter()
    for _, statement in statements(text):
        tokens = words(statement)
        command = tokens[0]
        if command == "create_clock":
            options = dict(zip(tokens[1:], tokens[2:]))
            clocks[options["-name"]] = {
                "period": float(options["-period"]),
                "waveform": [float(value) for value in names_in(options["-waveform"])[0].split()]
                if "-waveform" in options else None,
                "sources": sorted(name for word in tokens if word.startswith("[") for name in names_in(word)),
            }
        elif command in ("set_input_delay", "set_output_delay"):
            delay = {"kind": "input" if command == "set_input_delay" else "output", "flags": set(),
                     "reference": None}
            rest = iter(tokens[1:])
            positional = []
            for token in rest:
                if token == "-clock":
                    delay["clock"] = names_in(next(rest))[0]
                elif token == "-reference_pin":
                    delay["reference"] = names_in(next(rest))[0]
                elif token.startswith("-") and not re.match(r"^-[\d.]", token):
                    delay["flags"].add(token)
                else:
                    positional.append(token)
            delay["value"] = float(positional[0])
            delay["ports"] = names_in(positional[1])
            delays.append(delay)
        elif command not in ("current_design",):
            others[re.sub(r"\s+", " ", " ".join(tokens))] += 1
    return clocks, delays, others


def read_references(path):
    arrivals = {}
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 5:
                    pin, clock, edge, side, time = fields
                    arrivals[(pin, clock, edge, side)] = float(time)
    return arrivals


def read_slacks(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6:
                ports[fields[0]] = {"direction": fields[1], "slacks": fields[2:]}
    return ports


def port_delays(delays, clocks, arrivals):
    """{port: {(kind, clock, clock edge, rise/fall, side): value}}, each reference pin resolved"""
    found = collections.defaultdict(dict)
    for delay in delays:
        flags = delay["flags"]
        edge = "fall" if "-clock_fall" in flags else "rise"
        transitions = [rf for rf in ("rise", "fall") if f"-{rf}" in flags] or ["rise", "fall"]
        sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
        for side in sides:
            value = delay["value"]
            if delay["reference"]:
                clock = clocks[delay["clock"]]
                waveform = clock["waveform"] or [0.0, clock["period"] / 2]
                key = (delay["reference"], delay["clock"], edge, side)
                if key not in arrivals:
                    raise SystemExit(f"check_view_sdc: no arrival of {delay['clock']} at {delay['reference']}")
                latency = arrivals[key] - waveform[0 if edge == "rise" else 1]
                value += latency if delay["kind"] == "input" else -latency
            for port in delay["ports"]:
                for rf in transitions:
                    found[port][(delay["kind"], delay["clock"], edge, rf, side)] = value
    return found


class Report:
    def __init__(self):
        self.groups = collections.OrderedDict()
        self.notes = []

    def add(self, group, item):
        self.groups.setdefault(group, []).append(item)

    def note(self, item):
        self.notes.append(item)

    def lines(self):
        out = []
        for group, items in self.groups.items():
            out.append(f"FAIL {group}: {len(items)}")
            out.extend(f"    {item}" for item in items[:EXAMPLES])
            if len(items) > EXAMPLES:
                out.append(f"    ... and {len(items) - EXAMPLES} more")
        return out


def compare(view_path, view_log, view_dump, reference_dump):
    report = Report()
    for problem in lint(view_path):
        report.add("view is not plain SDC", problem)

    # Messages of read_sdc in the fresh session
    with open(view_log) as stream:
        log = stream.read().splitlines()
    inside, read_done = False, False
    for line in log:
        if line.startswith("@@check_view_sdc read_sdc begin"):
            inside = True
        elif line.startswith("@@check_view_sdc read_sdc end"):
            inside, read_done = False, True
        elif line.startswith("@@check_view_sdc read_sdc error"):
            report.add("read_sdc error in a fresh session with the views", line.split(" ", 3)[3])
        elif inside and re.search(r"\b(Warning|Error|warning|error)\b", line):
            report.add("read_sdc message in a fresh session with the views", line.strip())
    if not read_done or not any(line.startswith("@@check_view_sdc done") for line in log):
        report.add("view session did not finish", view_log)
        return report

    view_clocks, view_delays, view_others = read_written(view_dump + ".sdc")
    source_clocks, source_delays, source_others = read_written(reference_dump + ".sdc")
    source_arrivals = read_references(reference_dump + ".references")
    ports = read_slacks(reference_dump + ".slacks")
    view_ports = read_slacks(view_dump + ".slacks")

    # Clocks
    for name, clock in source_clocks.items():
        if name not in view_clocks:
            report.add("clock missing", f"{name} on {' '.join(clock['sources'])}, period {clock['period']:g}")
            continue
        mine = view_clocks[name]
        if abs(mine["period"] - clock["period"]) > 1e-3 or mine["sources"] != clock["sources"] \
                or (mine["waveform"] or []) != (clock["waveform"] or []):
            report.add("clock differs", f"{name}: view period {mine['period']:g} on {mine['sources']}, "
                       f"source period {clock['period']:g} on {clock['sources']}")
    for name in view_clocks.keys() - source_clocks.keys():
        report.add("clock not in the source", name)
    clock_ports = {port for clock in source_clocks.values() for port in clock["sources"]}

    # Port delays, each port as the source constrains it
    expected = port_delays(source_delays, source_clocks, source_arrivals)
    found = port_delays(view_delays, view_clocks, read_references(view_dump + ".references"))
    full = {(rf, side) for rf in ("rise", "fall") for side in ("max", "min")}
    for port, info in sorted(ports.items()):
        kind = {"input": "input", "output": "output"}.get(info["direction"])
        if kind is None or (kind == "input" and port in clock_ports):
            continue
        for side_name, delays in (("view", found.get(port, {})), ("source", expected.get(port, {}))):
            have = {(key[3], key[4]) for key in delays if key[0] == kind}
            missing = sorted(full - have)
            if missing:
                what = ", ".join(f"-{side} {rf}" for rf, side in missing)
                report.add(f"missing {kind} delay in the {side_name}", f"{port} ({what})")
        mine, theirs = found.get(port, {}), expected.get(port, {})
        for key in sorted(theirs.keys() & mine.keys()):
            if abs(mine[key] - theirs[key]) > DELAY_TOLERANCE_PS:
                report.add(f"{key[0]} delay differs", f"{port} -{key[4]} {key[3]} ({key[1]} {key[2]}): view "
                           f"{mine[key]:.3f}, source {theirs[key]:.3f} ps after resolution")
        for key in sorted(theirs.keys() - mine.keys()):
            if (key[3], key[4]) in {(k[3], k[4]) for k in mine if k[0] == key[0]}:
                report.add(f"{key[0]} delay on another clock", f"{port} -{key[4]} {key[3]}: source counts from "
                           f"{key[1]} {key[2]}, the view does not")
        for key in sorted(mine.keys() - theirs.keys()):
            report.add(f"{key[0]} delay not in the source", f"{port} -{key[4]} {key[3]} ({key[1]} {key[2]})")

    # Everything else that write_sdc writes. The one kind of constraint that a view may add is the writer's
    # stand-in for a path delay with -ignore_clock_latency at output ports whose delay the source counts from a
    # reference pin (see flow/view_sdc.tcl); the slacks below show whether its value is right.
    referenced_outputs = {port for delay in source_delays if delay["kind"] == "output" and delay["reference"]
                          for port in delay["ports"]}
    for line in sorted((source_others - view_others).elements()):
        report.add("constraint missing from the view", line)
    for line in sorted((view_others - source_others).elements()):
        tokens = words(line)
        targets = names_in(tokens[tokens.index("-to") + 1]) if "-to" in tokens[:-1] else []
        if tokens[0] in ("set_max_delay", "set_min_delay") and "-ignore_clock_latency" in tokens and targets \
                and tokens[tokens.index("-to") + 1].startswith("[get_ports") and set(targets) <= referenced_outputs:
            report.note(f"stand-in for -ignore_clock_latency at outputs with a reference pin in the source: {line}")
        else:
            report.add("constraint not in the source", line)

    # Timing through every port with the corner's SPEF
    labels = ("setup rise", "setup fall", "hold rise", "hold fall")
    for port, info in sorted(ports.items()):
        mine = view_ports.get(port)
        if mine is None:
            # The supply ports are in the database and not in the netlist view
            if port in expected or any(slack != "INF" for slack in info["slacks"]):
                report.add("port missing from the netlist view", port)
            continue
        for label, theirs_text, mine_text in zip(labels, info["slacks"], mine["slacks"]):
            if theirs_text == mine_text:
                continue
            try:
                close = abs(float(theirs_text) - float(mine_text)) <= SLACK_TOLERANCE_PS
            except ValueError:
                close = False
            if not close:
                report.add("slack through a port differs", f"{port} {label}: view {mine_text}, source {theirs_text} ps")
    return report


def run_view_session(mode, corner, view, out):
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    sta = shlex.split(os.environ.get("STA", "sta -no_init -exit"))
    env = dict(os.environ, CHECK_ROLE="view", CHECK_CORNER=corner, CHECK_SDC=view, CHECK_OUT=out)
    with open(out + ".log", "w") as log:
        subprocess.run(sta + ["flow/check_view_sdc.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)


def check(mode, corner, view, reference, out):
    for suffix in (".sdc", ".log", ".slacks", ".references"):
        if os.path.exists(out + suffix):
            os.remove(out + suffix)
    run_view_session(mode, corner, view, out)
    report = compare(view, out + ".log", out, reference)
    lines = report.lines()
    verdict = "FAIL" if lines else "PASS"
    text = "\n".join([f"check_view_sdc {verdict}: {view} ({mode} mode, {corner} corner) against {reference}"] + lines
                     + [f"note: {note}" for note in report.notes])
    with open(out + ".txt", "w") as stream:
        stream.write(text + "\n")
    return not lines, text


def faults(cases, reference_dir, out):
    paths = sorted(os.path.join(cases, name) for name in os.listdir(cases) if name.endswith(".sdc"))
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for path in paths:
            with open(path) as stream:
                text = stream.read()
            case = dict(re.findall(r"(\w+)=(\w+)", re.search(r"^# case: (.*)$", text, re.M).group(1)))
            expects = re.findall(r"^# expect: (.*)$", text, re.M)
            name = os.path.splitext(os.path.basename(path))[0]
            reference = os.path.join(reference_dir, f"source_{case['mode']}_{case['corner']}")
            future = pool.submit(check, case["mode"], case["corner"], path, reference, os.path.join(out, name))
            jobs[path] = (future, expects)
    passed = True
    for path, (future, expects) in jobs.items():
        ok, text = future.result()
        missing = [expect for expect in expects if expect not in text]
        caught = not ok and not missing and expects
        passed &= bool(caught)
        print(f"{'caught' if caught else 'MISSED'}: {path}")
        for expect in expects:
            print(f"    {'found' if expect not in missing else 'NOT FOUND'}: {expect}")
        if not caught:
            print(text)
    print(f"check_view_sdc faults: {'PASS' if passed else 'FAIL'}, {len(paths)} cases")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="action", required=True)
    one = sub.add_parser("check")
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True)
    one.add_argument("--view", required=True)
    one.add_argument("--reference", required=True)
    one.add_argument("--out", required=True)
    many = sub.add_parser("faults")
    many.add_argument("--cases", required=True)
    many.add_argument("--reference-dir", required=True)
    many.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.action == "check":
        ok, text = check(args.mode, args.corner, args.view, args.reference, args.out)
        print(text)
        sys.exit(0 if ok else 1)
    sys.exit(0 if faults(args.cases, args.reference_dir, args.out) else 1)


if __name__ == "__main__":
    main()
