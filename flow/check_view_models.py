"""The Liberty models of mctf against the block's own timing, in the functional mode.

    check_view_models.py wrapper build/views/mctf.v WRAPPER.v
    check_view_models.py compare --dir DIR --views build/views --tolerance 10 --out REPORT

'wrapper' writes mctf_top, one mctf instance with every port of mctf.v on a top port of the same name, so that
the view SDC applies to the Liberty model as it stands.

'compare' reads, for each corner, what flow/check_view_models.tcl found at the ports that the block session
picked: the block (netlist, kit Liberty and the corner's SPEF) and the model (mctf_CORNER.lib for the maximum
and mctf_CORNER_min.lib for the minimum analysis in the wrapper, with the cell's derates at 1.0), both with the
corner's view SDC mctf_func_CORNER.sdc less the driving cell on the clock ports, each corner in sessions of its
own. It compares the worst
setup and hold slack through each port, rise and fall, writes the table to REPORT and fails when a model
figure is further than the tolerance from the block's. The slack is the figure because both sides share the
SDC: the port's budget and the clock edge at mctf's clock pin are the same, so a difference in slack is a
difference in the model's setup or hold arc (input to register) or clock-to-output arc (register to output).
"""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")


def wrapper(netlist, out):
    with open(netlist) as stream:
        text = stream.read()
    header = re.search(r"^module mctf\s*\((.*?)\);(.*?)^\s*(?:wire|assign|\w+_ASAP7|fake|endmodule)", text, re.S | re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;",
                                              header.group(2), re.M):
        declarations[name] = (direction, width)
    lines = ["// Written by flow/check_view_models.py: mctf as one Liberty cell, every port on a top port of its name",
             f"module mctf_top ({', '.join(names)});"]
    for name in names:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  mctf u_mctf (\n    {connections});", "endmodule", ""]
    with open(out, "w") as stream:
        stream.write("\n".join(lines))


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 9:
                name, kind, clock = fields[:3]
                ports[name] = {"kind": kind, "clock": clock, "slacks": fields[3:7], "ends": fields[7:9]}
    return ports


def number(text):
    return None if text == "INF" else float(text)


def combinational_arcs(library):
    with open(library) as stream:
        return len(re.findall(r"timing_type\s*:\s*combinational", stream.read()))


def compare(folder, views, tolerance, out):
    rows, failures, notes = [], [], []
    for corner in CORNERS:
        block = read_ports(os.path.join(folder, f"models_{corner}_block.ports"))
        model = read_ports(os.path.join(folder, f"models_{corner}_model.ports"))
        for name, mine in block.items():
            theirs = model.get(name)
            if theirs is None:
                failures.append(f"{corner} {name}: not in the model session")
                continue
            kind = "input to register" if mine["kind"] == "input" else "register to output"
            for index, check in enumerate(CHECKS):
                block_slack, model_slack = number(mine["slacks"][index]), number(theirs["slacks"][index])
                if block_slack is None and model_slack is None:
                    continue
                end = mine["ends"][0 if check.startswith("setup") else 1]
                if block_slack is None or model_slack is None:
                    rows.append((corner, kind, name, mine["clock"], check, mine["slacks"][index],
                                 theirs["slacks"][index], "-", end))
                    failures.append(f"{corner} {name} {check}: timed on one side only")
                    continue
                difference = model_slack - block_slack
                rows.append((corner, kind, name, mine["clock"], check, f"{block_slack:.1f}", f"{model_slack:.1f}",
                             f"{difference:+.1f}", end))
                if abs(difference) > tolerance:
                    failures.append(f"{corner} {name} {check}: model {model_slack:.1f} ps, block {block_slack:.1f} ps")
        through = os.path.join(folder, f"models_{corner}_block.through")
        with open(through) as stream:
            paths = [line.split("\t")[:2] for line in stream if line.strip()]
        arcs = combinational_arcs(os.path.join(views, f"mctf_{corner}.lib"))
        if paths or arcs:
            notes.append(f"{corner}: {len(paths)} input-to-output paths in the block "
                         f"({', '.join(' -> '.join(path) for path in paths[:3])}), {arcs} combinational arcs in the model")
            if bool(paths) != bool(arcs):
                failures.append(f"{corner}: input-to-output paths in {'the block' if paths else 'the model'} only")
        else:
            notes.append(f"{corner}: no input-to-output path in the block (with the view SDC, unconstrained ones "
                         "included) and no combinational arc in mctf_{corner}.lib, so none to compare".replace("{corner}", corner))

    widths = [max(len(str(row[i])) for row in rows + [HEADER]) for i in range(len(HEADER))]
    table = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [HEADER] + rows]
    differences = [abs(float(row[7])) for row in rows if row[7] != "-"]
    verdict = "FAIL" if failures else "PASS"
    text = [
        f"check_view_models {verdict}: Liberty models mctf_CORNER.lib against the block's own timing, functional mode",
        "",
        "Each corner in OpenSTA sessions of its own, both sides with the corner's view SDC mctf_func_CORNER.sdc,",
        "with no driving cell on the clock ports (flow/model_sdc.tcl):",
        "  block: mctf.v, the kit's and the SRAM macros' Liberty of the corner, mctf_CORNER.spef;",
        "  model: mctf_CORNER.lib (read -max) and mctf_CORNER_min.lib (read -min) as one instance in a wrapper",
        "  with mctf's port names, with the cell's derates at 1.0, the same kit Liberty.",
        "Ports: per kind and clock, those with the least setup slack and those with the least hold slack in the block.",
        "Figures: worst slack through the port (ps), rise and fall of the data at the port; the far end is the",
        "block path's register (input) or launching register clock pin (output).",
        f"Tolerance: |model - block| <= {tolerance:g} ps. Largest difference: "
        f"{max(differences):.1f} ps over {len(differences)} figures." if differences else "No figures.",
        "",
    ] + table + ["", "Input to output:"] + [f"  {note}" for note in notes]
    if failures:
        text += ["", f"Beyond the tolerance or missing ({len(failures)}):"] + [f"  {failure}" for failure in failures]
    with open(out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    return not failures


HEADER = ("corner", "kind", "port", "clock", "check", "block", "model", "model-block", "far end in the block")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="action", required=True)
    make_wrapper = sub.add_parser("wrapper")
    make_wrapper.add_argument("netlist")
    make_wrapper.add_argument("out")
    run = sub.add_parser("compare")
    run.add_argument("--dir", required=True)
    run.add_argument("--views", required=True)
    run.add_argument("--tolerance", type=float, required=True)
    run.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.action == "wrapper":
        wrapper(args.netlist, args.out)
        return
    sys.exit(0 if compare(args.dir, args.views, args.tolerance, args.out) else 1)


if __name__ == "__main__":
    main()
