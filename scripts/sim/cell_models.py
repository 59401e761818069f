"""Zero-delay simulation models of the ASAP7 standard cells, written from the Liberty functions."""

import argparse
import gzip
import os
import re
import sys

LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "SLVT", "RVT"]


def library_paths(threshold):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = []
    for name in LIBRARIES:
        matches = [entry for entry in sorted(os.listdir(lib_dir))
                   if entry.startswith(f"asap7sc7p5t_{name}_{threshold}_TT_nldm_") and ".lib" in entry]
        if len(matches) != 1:
            raise SystemExit(f"cell_models: expected one {name} {threshold} TT library in {lib_dir}, found {matches}")
        paths.append(os.path.join(lib_dir, matches[0]))
    return paths


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


# Cells with their pins, ff, latch and clock-gate attributes
def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            opens = line.count("{")
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                record = None
                if kind == "cell":
                    record = {"name": name, "pins": {}, "ff": None, "latch": None, "attributes": {}}
                    cells[name] = record
                elif stack and stack[-1][1] is not None and "pins" in stack[-1][1]:
                    cell = stack[-1][1]
                    if kind == "pin":
                        record = {"attributes": {}}
                        cell["pins"][name] = record
                    elif kind in ("ff", "latch"):
                        record = {"attributes": {}, "variables": [part.strip() for part in name.split(",")]}
                        cell[kind] = record
                stack.append((kind, record))
                opens -= 1
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and stack[-1][1] is not None:
                    stack[-1][1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
            for _ in range(opens):
                stack.append(("", None))
            for _ in range(line.count("}")):
                if not stack:
                    raise SystemExit(f"cell_models: unbalanced braces in {path}")
                stack.pop()
    if stack:
        raise SystemExit(f"cell_models: {path} ends inside a group")
    return cells


# Liberty boolean expression to Verilog
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def expression(text, names):
    tokens = []
    for word, symbol in TOKEN.findall(text):
        if word:
            tokens.append(word)
        elif symbol.strip():
            tokens.append(symbol)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            value = "~" + parse_unary()
        elif token == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            take()
            value = "1'b" + token
        elif token is not None and token in names:
            value = take()
        else:
            raise ValueError(f"unknown operand {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return result


def edge(text, names):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match or match.group(2) not in names:
        raise ValueError(f"clock {text!r}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin["attributes"].get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin["attributes"].get("direction") == "output")
    ports = [f"input wire {name}" for name in inputs] + [f"output wire {name}" for name in outputs]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    names = set(inputs)
    functions = {name: pins[name]["attributes"].get("function") for name in outputs}

    if cell["attributes"].get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        # The enable latch is open while CLK is low, and the test enable joins ahead of it.
        if set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise ValueError(f"unexpected clock gate pins in {cell['name']}")
        lines += ["  reg IQ;",
                  "  always_latch if (!CLK) IQ <= ENA | SE;",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)

    for kind in ("ff", "latch"):
        storage = cell[kind]
        if storage is None:
            continue
        state, inverse = storage["variables"]
        attributes = storage["attributes"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if kind == "ff":
            next_state = expression(attributes["next_state"], names)
            clock = edge(attributes["clocked_on"], names)
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear or preset:
                if attributes.get("clear_preset_var1") not in (None, "L"):
                    raise ValueError(f"clear and preset together in {cell['name']}")
                sensitivity = [clock]
                body = []
                for signal, text, value in (("clear_active", clear, "1'b0"), ("preset_active", preset, "1'b1")):
                    if text:
                        lines.append(f"  wire {signal} = {expression(text, names)};")
                        sensitivity.append(f"posedge {signal}")
                        body.append(f"if ({signal}) {state} <= {value};")
                body.append(f"{state} <= {next_state};")
                lines.append(f"  always @({' or '.join(sensitivity)}) " + " else ".join(body))
            else:
                lines.append(f"  always @({clock}) {state} <= {next_state};")
        else:
            enable = expression(attributes["enable"], names)
            data = expression(attributes["data_in"], names)
            lines.append(f"  always_latch if ({enable}) {state} <= {data};")
        names |= {state, inverse}

    for name in outputs:
        if functions[name] is None:
            raise ValueError(f"output {name} of {cell['name']} has no function")
        lines.append(f"  assign {name} = {expression(functions[name], names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = ["// Generated by scripts/sim/cell_models.py from the kit's TT Liberty files; do not edit",
            "// verilator lint_off UNUSEDSIGNAL",
            "// verilator tracing_off"]
    count = 0
    for threshold in THRESHOLDS:
        cells = {}
        for path in library_paths(threshold):
            cells.update(read_cells(path))
        if not cells:
            raise SystemExit(f"cell_models: no {threshold} cells read")
        for name in sorted(cells):
            try:
                text.append(model(cells[name]))
            except (KeyError, ValueError) as error:
                raise SystemExit(f"cell_models: cannot model {name}: {error}")
            count += 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"cell_models: {count} models in {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
