"""Scan shift simulation of the stitched netlist: a pseudo-random stream through each of the eight chains."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
import simtools  # noqa: E402
from simtools import CheckError  # noqa: E402

CHAINS = 8
RUNS = [("in_phase", 0.0), ("cfg_clk_2ns_late", 2.0)]
# Bits compared on each chain after it has filled
COMPARED_BITS = 1024


def stitched_lengths(path):
    """Flop count of each chain as the flow recorded it, checked against the flops it lists."""
    simtools.require(path)
    lengths = {}
    listed = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+): (\d+) flops", line)
            if header:
                chain = int(header.group(1))
                lengths[chain] = int(header.group(2))
                listed[chain] = 0
            elif re.match(r"^\s+flop \S+", line) and chain is not None:
                listed[chain] += 1
            elif line.strip() and not re.match(r"^\s+latch \S+", line):
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    for chain, length in lengths.items():
        if listed[chain] != length:
            raise CheckError(f"chain {chain} is given {length} flops but lists {listed[chain]}")
    return [lengths[chain] for chain in range(CHAINS)]


def measured_delay(sent, seen):
    """The one shift delay and polarity under which every filled output bit equals the input."""
    found = []
    for delay in range(1, len(sent) - COMPARED_BITS + 1):
        for inversion in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ inversion for cycle in range(delay, len(sent))):
                found.append((delay, inversion))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--out", default=f"{simtools.OWN}/scan")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = arguments.out
    os.makedirs(out, exist_ok=True)

    lengths = stitched_lengths(arguments.chains)
    netlist = arguments.netlist or simtools.write_netlist(arguments.odb, f"{out}/netlist.v",
                                                          f"{out}/write_netlist.log")
    binary = simtools.verilator_build(
        "scan_shift_tb",
        [os.path.join(simtools.SIM_DIR, "scan_shift_tb.sv"), simtools.cell_models(), *simtools.macro_models(),
         netlist],
        f"{out}/obj", f"{out}/build.log", ["--no-assert", "--x-initial", "unique"])

    cycles = max(lengths) + COMPARED_BITS
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(f"{out}/pattern.hex", "w") as handle:
        handle.write("\n".join(f"{value:02x}" for value in pattern) + "\n")

    # The flops start from random values, so nothing is known until a chain has filled. The second
    # run delays cfg_clk, so a chain that crossed into it without a working lockup latch would lose a bit.
    report = [f"{'run':<16} {'chain':>5} {'stitched':>9} {'measured':>9} {'inverting':>10}  result"]
    measured = {}
    passed = True
    jobs = []
    for name, lag in RUNS:
        jobs.append(([binary, f"+pattern={out}/pattern.hex", f"+cycles={cycles}", f"+cfg_lag_ns={lag}",
                      "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"], f"{out}/{name}.log", 600))
    for (name, _), log, (_, path, _) in zip(RUNS, simtools.run_parallel(jobs), jobs):
        samples = {}
        for line in log.splitlines():
            match = re.match(r"^SCAN (\d+) ([01]{8})$", line)
            if match:
                samples[int(match.group(1))] = int(match.group(2), 2)
            elif line.startswith("SCAN") and line != "SCAN DONE":
                raise CheckError(f"unparsed line in {path}: {line}")
        if sorted(samples) != list(range(cycles)) or "SCAN DONE" not in log:
            raise CheckError(f"the shift ran {len(samples)} of {cycles} cycles (see {path})")

        measured[name] = []
        for chain in range(CHAINS):
            sent = [(pattern[cycle] >> chain) & 1 for cycle in range(cycles)]
            seen = [(samples[cycle] >> chain) & 1 for cycle in range(cycles)]
            found = measured_delay(sent, seen)
            good = found == [(lengths[chain], lengths[chain] % 2)]
            passed &= good
            if len(found) == 1:
                delay, inversion = found[0]
                measured[name].append(str(delay))
                inverting = "yes" if inversion else "no"
            else:
                measured[name].append("none" if not found else "several")
                inverting = ""
            report.append(f"{name:<16} {chain:>5} {lengths[chain]:>9} {measured[name][-1]:>9} {inverting:>10}  "
                          f"{'pass' if good else 'FAIL'}")
    with open(f"{out}/report.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")

    runs = "; ".join(f"{name} {' '.join(values)}" for name, values in measured.items())
    text = (f"{CHAINS} chains shifted {cycles} cycles at 100 MHz, stitched lengths "
            f"{' '.join(str(length) for length in lengths)}, measured {runs}")
    return passed, text


if __name__ == "__main__":
    simtools.check_main("check-scan", main)
