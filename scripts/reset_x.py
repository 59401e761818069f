"""Four-state reset of the RTL and a netlist: no control output is unknown after reset, or high before its release."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
import simtools  # noqa: E402
from simtools import CheckError  # noqa: E402

CORE_OUTPUTS = ["cur_ready", "desc_ready", "fetch_ready", "filt_valid", "stat_valid"]
CFG_OUTPUTS = ["reg_ack"]
# A domain is in reset from the third edge after its pin falls to the third after it rises.
RESET_EDGE = 3
RELEASE_EDGES = 3


def judge(samples, outputs, domain):
    """Samples are (edge, pin level seen at that edge, output bits). Returns the release edge and faults."""
    first_high = next((edge for edge, pin, _ in samples if edge >= RESET_EDGE and pin == "1"), None)
    if first_high is None:
        raise CheckError(f"the {domain} reset pin never rose")
    release = first_high + RELEASE_EDGES - 1
    if samples[-1][0] < release + 20:
        raise CheckError(f"the {domain} run ended {samples[-1][0] - release} edges after the release")
    faults = []
    for edge, _, bits in samples:
        if edge < RESET_EDGE:
            continue
        for name, bit in zip(outputs, bits):
            if bit in "xXzZ":
                faults.append(f"{name} is {bit} after {domain} edge {edge}")
            elif edge <= release and bit != "0":
                faults.append(f"{name} is high after {domain} edge {edge}, before the release at edge {release}")
    return release, faults


def simulate(name, sources, out):
    for source in sources:
        simtools.require(source)
    image = f"{out}/{name}.vvp"
    if os.path.exists(image):
        os.remove(image)
    simtools.run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", *sources], f"{out}/{name}.compile.log", 600)
    simtools.require(image)
    log = simtools.run(["vvp", "-n", image], f"{out}/{name}.log", 600)
    if re.search(r"^ERROR:", log, re.M):
        raise CheckError(f"the {name} simulation reports an error (see {out}/{name}.log)")

    core, cfg = [], []
    for line in log.splitlines():
        match = re.match(r"^(CORE|CFG) (\d+) ([01xz]) ([01xz]+)$", line)
        if match:
            kind, edge, pin, bits = match.groups()
            (core if kind == "CORE" else cfg).append((int(edge), pin, bits))
        elif line.startswith(("CORE", "CFG")):
            raise CheckError(f"unparsed line in {out}/{name}.log: {line}")
    if not core or not cfg:
        raise CheckError(f"no samples in {out}/{name}.log")
    if any(len(bits) != len(CORE_OUTPUTS) for _, _, bits in core) or \
            any(len(bits) != len(CFG_OUTPUTS) for _, _, bits in cfg):
        raise CheckError(f"samples of the wrong width in {out}/{name}.log")
    core_release, core_faults = judge(core, CORE_OUTPUTS, "clk")
    cfg_release, cfg_faults = judge(cfg, CFG_OUTPUTS, "cfg_clk")
    return core_release, cfg_release, core_faults + cfg_faults, len(core)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--out", default=f"{simtools.OWN}/reset_x")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open("design.json") as handle:
        rtl = json.load(handle)["files"]
    bench = os.path.join(simtools.SIM_DIR, "reset_x_tb.sv")
    common = [bench, simtools.cell_models(), *simtools.macro_models()]
    results = []
    report = []
    passed = True
    for name, sources in (("rtl", [*common, *rtl]), ("netlist", [*common, arguments.netlist])):
        core_release, cfg_release, faults, cycles = simulate(name, sources, arguments.out)
        passed &= not faults
        report.append(f"{name}: core release at clk edge {core_release}, cfg release at cfg_clk edge "
                      f"{cfg_release}, {cycles} clk cycles, {len(faults)} faults")
        report += [f"  {fault}" for fault in faults]
        results.append(f"{name} {len(faults)} faults" + (f" (first: {faults[0]})" if faults else ""))
    with open(f"{arguments.out}/report.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    return passed, (f"from all-X with rst_n low 8 clk and cfg_rst_n low 4 cfg_clk cycles, control outputs "
                    f"low to the release and known after it: {', '.join(results)}")


if __name__ == "__main__":
    simtools.check_main("check-reset-x", main)
