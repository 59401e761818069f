"""Toggles of the multiplier and squarer operand registers in the idle run on the netlist, after reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
import simtools  # noqa: E402
from simtools import CheckError  # noqa: E402

# Operand registers by RTL name. Synthesis names a register after one of the ports that it
# feeds, so the blend weight of a lane group appears as u_lane.weight.
GROUPS = [
    ("energy squarer", [
        ("magnitude_q", r"u_energy\.magnitude_q\["),
    ]),
    ("blend product", [
        ("difference_q", r"u_blend\.g_group\[\d+\]\.g_lane\[\d+\]\.u_lane\.difference_q\["),
        ("weight_q", r"u_blend\.g_group\[\d+\]\.(weight_q|g_lane\[\d+\]\.u_lane\.weight)\["),
    ]),
    ("motion-compensation lanes", [
        ("align_samples_q", r"u_mc\.align_samples_q\["),
        ("align_fx_q", r"u_mc\.align_fx_q\["),
        ("h_now_q", r"u_mc\.h_now_q\["),
        ("h_history_q", r"u_mc\.h_history_q\["),
        ("h_fy_q", r"u_mc\.h_fy_q\["),
    ]),
]
OUTPUT_PINS = ("Q", "QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", default=f"{simtools.OWN}/activity/idle_after_reset.saif",
                        help="pin SAIF of the idle run from the core's release to its end")
    parser.add_argument("--out", default=f"{simtools.OWN}/idle_toggles")
    arguments = parser.parse_args()

    _, scopes = simtools.read_saif(arguments.activity)
    flops = {}
    for scope, pins in scopes.items():
        parts = scope.split("/", 1)
        if len(parts) == 2 and parts[1].endswith("_reg"):
            outputs = [pins[pin] for pin in OUTPUT_PINS if pin in pins]
            if outputs:
                flops[parts[1]] = outputs
    if not flops:
        raise CheckError(f"no register outputs in {arguments.activity}")

    results = []
    report = []
    passed = True
    for group, registers in GROUPS:
        bits = 0
        toggles = 0
        for register, pattern in registers:
            matched = [name for name in flops if re.match(pattern, name)]
            if not matched:
                raise CheckError(f"no register {register} of the {group} operands in {arguments.activity}")
            count = sum(counts["TC"] for name in matched for counts in flops[name])
            report.append(f"{group:<28} {register:<16} {len(matched):>5} bits {count:>8} toggles")
            bits += len(matched)
            toggles += count
        passed &= toggles == 0
        results.append(f"{group} {toggles} toggles on {bits} bits")

    os.makedirs(arguments.out, exist_ok=True)
    with open(f"{arguments.out}/report.txt", "w") as handle:
        handle.write(f"Operand toggles in {arguments.activity}\n" + "\n".join(report) + "\n")
    return passed, "operands after reset in the idle run: " + ", ".join(results)


if __name__ == "__main__":
    simtools.check_main("check-idle-toggles", main)
