# Slew at every pin of the clock tree of mctf against the SDC's clock-path limit, in each mode at each corner
#
# Run from the project's root: openroad -python -exit scripts/clock_slew.py DESIGN FUNC_SDC SHIFT_SDC REPORT [JOBS]
# DESIGN is a routed .odb, REPORT the file that gets the figures. The SPEF, session logs and pin tables go to
# the folder of the same name as REPORT without its suffix.

import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
SESSION_TIMEOUT = 1200
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)")
GATE = re.compile(r"ICG\w*_ASAP7_75t_(L|R|SL)")

# Levels of the tree, by the names that the clock tree stage gives its cells
LEVELS = [
    ("ports", "clock ports"),
    ("roots", "tree roots (clkbuf_regs_*, clkbuf_0_*)"),
    ("branches", "branch buffers (clkbuf_1_* and below)"),
    ("leaves", "leaf buffers (clkbuf_leaf_*)"),
    ("delays", "balancing buffers (delaybuf_*)"),
    ("cfg_delays", "cfg_clk delay cells (cfg_clk_delay_*)"),
    ("sram_buffers", "SRAM clock buffers (clkbuf_sram_*)"),
    ("gates", "clock gates (ICG)"),
    ("loads", "dummy loads (clkload*)"),
    ("registers", "register and latch clock pins"),
    ("srams", "SRAM clock pins"),
    ("other", "other cells"),
]
LEVEL_NAMES = dict(LEVELS)


def level(instance, master, kind):
    if kind == "port":
        return "ports"
    if kind == "macro":
        return "srams"
    if kind == "sink" and REGISTER.fullmatch(master):
        return "registers"
    if GATE.fullmatch(master):
        return "gates"
    for pattern, name in ((r"clkbuf_sram_", "sram_buffers"), (r"cfg_clk_delay_", "cfg_delays"),
                          (r"delaybuf_", "delays"), (r"clkbuf_(regs_\d+|0)_", "roots"),
                          (r"clkbuf_leaf_", "leaves"), (r"clkbuf_\d+_", "branches"), (r"clkload\d", "loads")):
        if re.match(pattern, instance):
            return name
    return "other"


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def run(command, log, environment):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT,
                                    env={**os.environ, **environment})
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_TIMEOUT} s (see {log})"
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.match(r"^\[?ERROR|^Error", line)]
    if result.returncode != 0 or errors:
        return f"exit {result.returncode}: {(errors or ['no error line'])[0]} (see {log})"
    return None


def read_limits(path):
    """Clock-path limits of each clock in the SDC that the session wrote back, in ps."""
    limits = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set_max_transition") or "-clock_path" not in line:
                continue
            match = re.match(r"set_max_transition\s+(?:-\w+\s+)*([\d.]+)\s+(?:-\w+\s+)*\[get_clocks \{?([^\]}]+)\}?\]",
                             line)
            if match is None:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            # A rise or fall limit of its own counts as the clock's limit when it is the lower one
            for clock in match.group(2).split():
                limits[clock] = min(float(match.group(1)), limits.get(clock, float("inf")))
    return limits


def read_table(path):
    pins = []
    network = None
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 10:
                name, _, instance, master, kind, clocks, rise, fall, annotation = fields[1:]
                try:
                    slews = [float(rise), float(fall)]
                except ValueError:
                    slews = None
                pins.append({"name": name, "clocks": clocks.split(","), "slews": slews, "annotation": annotation,
                             "level": level(instance, master, kind)})
            elif fields[0] == "network" and len(fields) == 2:
                network = int(fields[1])
            elif fields == ["done"]:
                done = True
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not done:
        raise ValueError(f"{path} ends early")
    return pins, network


design_path, sdc_paths, report_path = sys.argv[1], {"func": sys.argv[2], "shift": sys.argv[3]}, sys.argv[4]
jobs = int(sys.argv[5]) if len(sys.argv) > 5 else 3
work_dir = os.path.splitext(report_path)[0]
shutil.rmtree(work_dir, ignore_errors=True)
os.makedirs(work_dir)
problems = []
results = {}
spef = os.path.join(work_dir, "mctf.spef")

# Parasitics: one extraction serves every session, as the kit has one RC rule set
for path in (design_path, *sdc_paths.values()):
    if not os.path.isfile(path):
        problems.append(f"no file {path}")
if not problems:
    failure = run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/clock_slew.tcl"],
                  os.path.join(work_dir, "extract.log"),
                  {"SLEW_STEP": "extract", "SLEW_ODB": design_path, "SLEW_SPEF": spef})
    if failure or not os.path.isfile(spef):
        problems.append(f"extraction failed: {failure or 'no SPEF written'}")

# Sessions, one for each mode and corner
sessions = [(mode, corner) for mode in sdc_paths for corner in CORNERS]
if not problems:
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        failures = pool.map(lambda session: run(
            ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/clock_slew.tcl"],
            os.path.join(work_dir, f"{session[0]}_{session[1]}.log"),
            {"SLEW_STEP": "measure", "SLEW_ODB": design_path, "SLEW_SPEF": spef, "SLEW_SDC": sdc_paths[session[0]],
             "SLEW_CORNER": session[1], "SLEW_TABLE": os.path.join(work_dir, f"{session[0]}_{session[1]}.tsv")}),
            sessions)
        for (mode, corner), failure in zip(sessions, failures):
            if failure:
                problems.append(f"{mode} {corner} session failed: {failure}")
                continue
            table = os.path.join(work_dir, f"{mode}_{corner}.tsv")
            try:
                pins, network = read_table(table)
                limits = read_limits(table + ".sdc")
            except (OSError, ValueError) as error:
                problems.append(f"{mode} {corner}: {error}")
                continue
            results[mode, corner] = {"pins": pins, "network": network, "limits": limits}

# Each pin against the lowest limit of the clocks that reach it
over = []
for (mode, corner), result in results.items():
    pins, limits = result["pins"], result["limits"]
    where = f"{mode} {corner}"
    if not pins:
        problems.append(f"{where}: no clock-network pins read")
        continue
    if result["network"] != len(pins):
        problems.append(f"{where}: the walk reached {len(pins)} pins, the timer's clock network has {result['network']}")
    clocks = sorted({clock for pin in pins for clock in pin["clocks"]})
    unlimited = [clock for clock in clocks if clock not in limits]
    if unlimited:
        problems.append(f"{where}: {sdc_paths[mode]} sets no clock-path transition limit for {', '.join(unlimited)}")
    if not any(pin["level"] == "registers" for pin in pins):
        problems.append(f"{where}: no register clock pin in the clock network")
    for pin in pins:
        if pin["slews"] is None or min(pin["slews"]) <= 0.0:
            problems.append(f"{where}: no slew at {pin['name']}")
            continue
        if pin["annotation"] == "missing":
            problems.append(f"{where}: no parasitics for the net that {pin['name']} drives")
        pin["slew"] = max(pin["slews"])
        pin_limits = [limits.get(clock) for clock in pin["clocks"]]
        pin["limit"] = None if None in pin_limits else min(pin_limits)
        if pin["limit"] is not None and pin["slew"] > pin["limit"]:
            over.append((mode, corner, pin))
for mode in sdc_paths:
    counts = {corner: len(results[mode, corner]["pins"]) for corner in CORNERS if (mode, corner) in results}
    if len(set(counts.values())) > 1:
        problems.append(f"{mode}: the corners read different numbers of pins ({counts})")

# A line for each session with pins over the limit
summaries = []
for mode, corner in sessions:
    if (mode, corner) not in results:
        continue
    pins = [pin for pin in results[mode, corner]["pins"] if "slew" in pin]
    if not pins:
        continue
    worst = max(pins, key=lambda pin: pin["slew"])
    results[mode, corner]["worst"] = worst
    session_over = [pin for pin_mode, pin_corner, pin in over if (pin_mode, pin_corner) == (mode, corner)]
    if session_over:
        by_level = collections.Counter(pin["level"] for pin in session_over)
        levels = ", ".join(f"{LEVEL_NAMES[name].split(' (')[0]} {by_level[name]}" for name, _ in LEVELS
                           if by_level[name])
        limit = sorted({pin["limit"] for pin in session_over})
        summaries.append(f"{mode} {corner}: {len(session_over)} of {len(pins)} pins over "
                         f"{'/'.join(f'{value:.1f}' for value in limit)} ps ({levels}), worst {worst['slew']:.1f} ps "
                         f"at {worst['name']}")
problems = summaries + problems

# Result
read = ", ".join(f"{mode} {corner} {len(results[mode, corner]['pins'])}" for mode, corner in sessions
                 if (mode, corner) in results)
worsts = [(result["worst"], mode, corner) for (mode, corner), result in results.items() if "worst" in result]
if len(results) < len(sessions) and not problems:
    problems.append(f"only {len(results)} of {len(sessions)} sessions read")
verdict = "FAIL" if problems else "PASS"
if worsts:
    pin, mode, corner = max(worsts, key=lambda entry: entry[0]["slew"])
    worst_text = f"worst {pin['slew']:.1f} ps at {pin['name']} ({mode} {corner}, limit {ps(pin['limit'])} ps)"
else:
    worst_text = "no slew read"
line = (f"check-clock-slew: {verdict} {len(over)} clock-network pin readings over the clock-path limit in "
        f"{len(results)} of {len(sessions)} mode and corner sessions, {worst_text}; pins read: {read or 'none'}")

lines = [line, "", f"design: {design_path}", f"parasitics: {spef}, extracted from the design"]
for mode in sdc_paths:
    limits = next((results[mode, corner]["limits"] for corner in CORNERS if (mode, corner) in results), {})
    text = ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(limits.items())) or "none read"
    lines.append(f"{mode} constraints: {sdc_paths[mode]}, clock-path transition limits {text}")
lines += ["", "Worst slew of each session, ps",
          f"{'mode':<6} {'corner':<7} {'pins':>6} {'worst':>7} {'limit':>6} {'over':>5}  pin"]
for mode, corner in sessions:
    result = results.get((mode, corner))
    if result is None or "worst" not in result:
        lines.append(f"{mode:<6} {corner:<7} not read")
        continue
    worst = result["worst"]
    count = sum(1 for pin_mode, pin_corner, _ in over if (pin_mode, pin_corner) == (mode, corner))
    lines.append(f"{mode:<6} {corner:<7} {len(result['pins']):>6} {worst['slew']:>7.1f} {ps(worst['limit']):>6} "
                 f"{count:>5}  {worst['name']}")

read_sessions = [session for session in sessions if "worst" in results.get(session, {})]
lines += ["", "Worst slew of each level, ps",
          f"{'level':<42} {'pins':>5} " + " ".join(f"{mode + ' ' + corner:>9}" for mode, corner in read_sessions)]
for name, title in LEVELS:
    counts = {len([pin for pin in results[session]["pins"] if pin["level"] == name]) for session in read_sessions}
    cells = []
    for session in read_sessions:
        slews = [pin["slew"] for pin in results[session]["pins"] if pin["level"] == name and "slew" in pin]
        cells.append(f"{max(slews):>9.1f}" if slews else f"{'none':>9}")
    lines.append(f"{title:<42} {'/'.join(str(count) for count in sorted(counts)):>5} " + " ".join(cells))

for mode, corner in read_sessions:
    lines += ["", f"{mode} {corner}: worst pin of each level",
              f"{'level':<42} {'pins':>5} {'worst':>7} {'over':>5}  pin"]
    for name, title in LEVELS:
        level_pins = [pin for pin in results[mode, corner]["pins"] if pin["level"] == name and "slew" in pin]
        if not level_pins:
            continue
        worst = max(level_pins, key=lambda pin: pin["slew"])
        count = sum(1 for pin in level_pins if pin["limit"] is not None and pin["slew"] > pin["limit"])
        lines.append(f"{title:<42} {len(level_pins):>5} {worst['slew']:>7.1f} {count:>5}  {worst['name']}")

lines += ["", "Pins over the limit", f"{'mode':<6} {'corner':<7} {'slew':>7} {'limit':>6}  {'level':<14} pin"]
for mode, corner, pin in sorted(over, key=lambda entry: (entry[0], CORNERS.index(entry[1]),
                                                         -entry[2]["slew"])):
    lines.append(f"{mode:<6} {corner:<7} {pin['slew']:>7.1f} {pin['limit']:>6.1f}  {pin['level']:<14} {pin['name']}")
if not over:
    lines.append("none")
lines += [""] + problems[:50]
if len(problems) > 50:
    lines.append(f"... and {len(problems) - 50} more")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(line)
for problem in problems[:10]:
    print(f"  {problem}")
sys.exit(1 if problems else 0)
