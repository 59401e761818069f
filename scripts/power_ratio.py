"""Standard-cell power of the idle and one_in_eight runs against the workload, at TT with the layout's parasitics."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
import simtools  # noqa: E402
from simtools import CheckError  # noqa: E402

# The specification's limits, as fractions of the workload's standard-cell power
LIMITS = {"idle": 0.15, "one_in_eight": 0.30}
RUNS = ["workload", "one_in_eight", "idle"]
COVERAGE_LIMIT = 0.95
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_power(path, name):
    simtools.require(path)
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             line)
            if match:
                try:
                    groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
                except ValueError:
                    raise CheckError(f"unreadable line in {path}: {line.strip()}")
    missing = [group for group in (*CELL_GROUPS, "Macro", "Pad", "Total") if group not in groups]
    if missing:
        raise CheckError(f"no {', '.join(missing)} in the {name} power report {path}")
    cells = sum(groups[group][3] for group in CELL_GROUPS)
    total = groups["Total"][3]
    if abs(cells + groups["Macro"][3] + groups["Pad"][3] - total) > 1e-3 * total:
        raise CheckError(f"the groups of {path} do not add up to its total")
    return cells * 1000.0, groups["Macro"][3] * 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--activity", default=f"{simtools.OWN}/activity",
                        help="folder with the idle, one_in_eight and workload SAIF files")
    parser.add_argument("--parasitics", default="extract",
                        help="extract (from the routed database), placement (an estimate, before routing) or a SPEF")
    parser.add_argument("--out", default=f"{simtools.OWN}/power")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for run in RUNS:
        simtools.require(f"{arguments.activity}/{run}.saif")
    simtools.require(arguments.odb)
    script = os.path.join(simtools.SIM_DIR, "power.tcl")
    parasitics = arguments.parasitics
    if parasitics == "extract":
        parasitics = f"{arguments.out}/mctf.spef"
        simtools.run(["openroad", "-exit", "-no_init", "-threads", str(simtools.THREADS), script],
                     f"{arguments.out}/extract.log", 1200,
                     env={"POWER_ODB": arguments.odb, "POWER_PARASITICS": "extract", "POWER_SPEF": parasitics})
    if parasitics != "placement":
        simtools.require(parasitics)

    # One session for each run, so no activity is left over from another file
    jobs = []
    for run in RUNS:
        environment = {"POWER_ODB": arguments.odb, "POWER_PARASITICS": parasitics,
                       "POWER_SAIF": f"{arguments.activity}/{run}.saif",
                       "POWER_REPORT": f"{arguments.out}/{run}.power.txt"}
        jobs.append((["openroad", "-exit", "-no_init", "-threads", "1", script], f"{arguments.out}/{run}.log", 1200,
                     environment))
    logs = simtools.run_parallel(jobs)

    # Every run must annotate the same pins, nearly all of them, so none belongs to another netlist
    annotated = {}
    for run, log in zip(RUNS, logs):
        if re.search(r"^\[?ERROR", log, re.M):
            raise CheckError(f"openroad reported an error (see {arguments.out}/{run}.log)")
        counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)$", log, re.M))
        if set(counts) != {"saif", "unannotated"}:
            raise CheckError(f"no annotation counts in {arguments.out}/{run}.log")
        annotated[run] = (int(counts["saif"]), int(counts["saif"]) + int(counts["unannotated"]))
    if len(set(annotated.values())) != 1:
        raise CheckError(f"the activity files annotate different pins: {annotated}")
    pins, all_pins = annotated["workload"]
    if pins < COVERAGE_LIMIT * all_pins:
        raise CheckError(f"activity for only {pins} of {all_pins} pins")

    power = {}
    macros = {}
    for run in RUNS:
        power[run], macros[run] = read_power(f"{arguments.out}/{run}.power.txt", run)
    if power["workload"] <= 0:
        raise CheckError("the workload's standard-cell power is zero")
    ratios = {run: power[run] / power["workload"] for run in RUNS}

    rows = [f"Standard-cell power at TT, {arguments.parasitics} parasitics, activity on {pins} of {all_pins} pins",
            f"{'run':<14} {'cells mW':>10} {'of workload':>12} {'limit':>7} {'macros mW':>10}"]
    for run in RUNS:
        limit = f"{100 * LIMITS[run]:.0f}%" if run in LIMITS else ""
        rows.append(f"{run:<14} {power[run]:>10.4f} {100 * ratios[run]:>11.1f}% {limit:>7} {macros[run]:>10.4f}")
    with open(f"{arguments.out}/summary.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")

    passed = all(ratios[run] <= LIMITS[run] for run in LIMITS)
    parasitics = "placement estimate" if arguments.parasitics == "placement" else "routed"
    shares = ", ".join(f"{run} {power[run]:.3f} mW ({100 * ratios[run]:.1f}%, limit {100 * LIMITS[run]:.0f}%)"
                       for run in LIMITS)
    text = f"standard-cell power at TT ({parasitics} parasitics): workload {power['workload']:.3f} mW, {shares}"
    return passed, text


if __name__ == "__main__":
    simtools.check_main("check-power", main)
