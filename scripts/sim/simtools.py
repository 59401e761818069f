"""Shared steps of the project's own simulation checks: tool runs, netlists, cell models and SAIF files."""

import concurrent.futures
import glob
import os
import re
import signal
import subprocess
import sys
import time

OWN = "build/own"
THREADS = int(os.environ.get("SIM_THREADS", "4"))
SIM_DIR = os.path.dirname(os.path.abspath(__file__))
CELL_MODELS = f"{OWN}/cells.v"


class CheckError(Exception):
    pass


def check_main(name, body):
    """Runs a check body, which returns (passed, text), and prints its one-line result."""
    start = time.time()
    try:
        passed, text = body()
    except CheckError as error:
        passed, text = False, str(error)
    except Exception as error:
        passed, text = False, f"the check itself crashed: {error!r}"
    verdict = "PASS" if passed else "FAIL"
    print(f"{name}: {verdict} {text} ({time.time() - start:.0f} s)")
    sys.exit(0 if passed else 1)


def require(*paths):
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing input {path}")


def run(command, log, timeout, env=None):
    """Runs a tool with its output in log. A crash, a non-zero exit or a time-out raises CheckError."""
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    full_env = dict(os.environ, TMPDIR="/tmp", **(env or {}))
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=full_env,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The tool runs in its own process group, so its compilers and children go with it.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (see {log})")
    with open(log, errors="replace") as handle:
        output = handle.read()
    if code != 0:
        errors = re.findall(r"^(?:\[?ERROR\b|%Error|error:).*$", output, re.M | re.I)
        detail = f": {errors[0].strip()}" if errors else ""
        raise CheckError(f"{os.path.basename(command[0])} exited with {code}{detail} (see {log})")
    return output


def run_parallel(jobs):
    """Runs (command, log, timeout[, env]) jobs on the check's threads and returns their outputs in order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = [pool.submit(run, *job) for job in jobs]
        return [future.result() for future in futures]


def cell_models():
    """The zero-delay cell models, rewritten when their generator changes."""
    generator = os.path.join(SIM_DIR, "cell_models.py")
    if not os.path.isfile(CELL_MODELS) or os.path.getmtime(CELL_MODELS) < os.path.getmtime(generator):
        run([sys.executable, generator, CELL_MODELS], f"{OWN}/cell_models.log", 300)
    return CELL_MODELS


def write_netlist(odb, netlist, log):
    require(odb)
    run(["openroad", "-exit", "-no_init", os.path.join(SIM_DIR, "write_netlist.tcl")], log, 300,
        env={"NETLIST_ODB": odb, "NETLIST_OUT": netlist})
    require(netlist)
    return netlist


def macro_models():
    models = sorted(glob.glob("macros/*.v"))
    if not models:
        raise CheckError("no macro models in macros/")
    return models


def verilator_build(top, sources, obj_dir, log, flags=()):
    """A --binary --timing build on the check's threads; C++ at -O0, because the runs are short."""
    for source in sources:
        require(source)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-CFLAGS", "-O0", "-Mdir", obj_dir, "-o", "simv", *flags, *sources]
    run(command, log, 1200)
    binary = os.path.join(obj_dir, "simv")
    require(binary)
    return binary


# Flat netlists as written by openroad write_verilog
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                           re.S)


def read_netlist(path):
    """Returns the module's instances as {name: (master, {pin: net})}, its assign pairs and its port bits.

    Escaped names lose their backslash, and a bit of a bus pin or port becomes name[i]."""
    require(path)
    with open(path) as handle:
        tokens = [token for token in NETLIST_TOKEN.findall(handle.read())
                  if not token.startswith("/*") and not token.startswith("//")]
    position = 0
    instances = {}
    assigns = []
    ports = set()

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected {value!r}, found {tokens[position]!r} at token {position}")
        position += 1

    def name_token():
        nonlocal position
        token = tokens[position]
        position += 1
        return token[1:] if token.startswith("\\") else token

    def net_reference():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(net_reference())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if re.match(r"\d+'", tokens[position]):
            position += 1
            return [None]
        name = name_token()
        if tokens[position] == "[":
            position += 1
            index = tokens[position]
            position += 1
            if tokens[position] == ":":
                raise CheckError(f"{path}: part selects are not read ({name})")
            expect("]")
            name = f"{name}[{index}]"
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_token()
                    if width:
                        ports.update(f"{name}[{index}]" for index in range(min(width), max(width) + 1))
                    else:
                        ports.add(name)
                else:
                    position += 1
            position += 1
        elif token in ("module", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            position += 1
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            assigns.append((left[0], right[0]))
        else:
            master = name_token()
            instance = name_token()
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = name_token()
                expect("(")
                bits = [] if tokens[position] == ")" else net_reference()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            instances[instance] = (master, pins)
    return instances, assigns, ports


# SAIF files
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
SAIF_COUNTS = ("T0", "T1", "TX", "TZ", "TC")


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_escape(name):
    return re.sub(r"([\[\]\\()])", r"\\\1", name)


def read_saif(path):
    """Returns (duration, scopes) with scopes as {instance path: {net: {T0, T1, TX, TZ, TC}}}."""
    require(path)
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = SAIF_TOKEN.findall(text)
    duration = None
    scopes = {}
    stack = []
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                keyword = tokens[position + 1]
                if keyword == "INSTANCE":
                    stack.append(saif_unescape(tokens[position + 2]))
                    position += 3
                    continue
                if keyword == "DURATION":
                    duration = int(tokens[position + 2])
                if keyword == "NET":
                    position += 2
                    nets = scopes.setdefault("/".join(stack), {})
                    while tokens[position] == "(":
                        name = saif_unescape(tokens[position + 1])
                        position += 2
                        counts = {}
                        while tokens[position] == "(":
                            counts[tokens[position + 1]] = int(tokens[position + 2])
                            if tokens[position + 3] != ")":
                                raise CheckError(f"{path}: unreadable counts of {name}")
                            position += 4
                        position += 1
                        nets[name] = counts
                    position += 1
                    continue
                if keyword in ("SAIFILE",):
                    position += 2
                    continue
                # Header entries of one value
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
                continue
            if token == ")":
                if stack:
                    stack.pop()
                position += 1
                continue
            raise CheckError(f"{path}: unexpected {token!r}")
    except IndexError:
        raise CheckError(f"{path} ends early")
    if duration is None:
        raise CheckError(f"{path} has no DURATION")
    return duration, scopes


def write_saif(path, first_line, design, duration, ports, pins):
    """A SAIF file of pin activity: ports as {name: counts} and pins as {instance: {pin: counts}}."""

    def entry(name, counts):
        fields = " ".join(f"({key} {counts[key]})" for key in ("T0", "T1", "TX", "TC"))
        return f"   ({saif_escape(name)} {fields})"

    lines = [f"// {first_line}", "(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             f'(DESIGN "{design}")', '(PROGRAM_NAME "scripts/sim/activity.py")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", f" (INSTANCE {design}", "  (NET"]
    lines += [entry(name, counts) for name, counts in sorted(ports.items())]
    lines.append("  )")
    for instance in sorted(pins):
        lines += [f"  (INSTANCE {saif_escape(instance)}", "   (NET"]
        lines += [entry(pin, counts) for pin, counts in sorted(pins[instance].items())]
        lines += ["   )", "  )"]
    lines += [" )", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
