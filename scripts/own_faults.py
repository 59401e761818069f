# Plants one fault at a time in copies of the own checks' inputs and requires each check to fail on it

import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

flow_out = os.path.abspath(os.environ.get("FLOW_OUT", "build/flow"))
own_out = os.path.abspath(os.environ.get("OWN_OUT", "build/own"))
fault_dir = os.path.abspath(os.environ.get("FAULT_OUT", "build/own_faults"))
sources_file = os.environ.get("STATIC_POWER", "signoff/mctf_power.toml")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
root = os.getcwd()
CHECK_TIMEOUT = 900
ACTIVITY_FILES = ["workload.saif", "one_in_eight.saif", "idle.saif", "idle_after_reset.saif"]

# Database edits, run on a copy of the final database: block is the copy's block
DATABASE_EDITS = {
    "slvt_over_limit": """
if database.findMaster('INVx1_ASAP7_75t_SL') is None:
    odb.read_lef(database, FLOW_HOME + '/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef')
counted = [i for i in block.getInsts() if not i.getMaster().isBlock()
           and i.getMaster().getType() not in ('CORE_WELLTAP', 'CORE_SPACER')
           and not i.getMaster().getName().startswith('DECAP')]
lvt = sorted((i for i in counted if i.getMaster().getName().endswith('_ASAP7_75t_L')), key=lambda i: i.getName())
# 34% of the cells, just over the limit
for inst in lvt[:len(counted) * 34 // 100]:
    twin = database.findMaster(inst.getMaster().getName()[:-1] + 'SL')
    assert twin is not None and inst.swapMaster(twin), inst.getName()
""",
    "flops_off_gates": """
def behind_gate(net):
    while net is not None:
        driver = next((t for t in net.getITerms() if t.getIoType() == 'OUTPUT'), None)
        master = driver.getInst().getMaster().getName() if driver else ''
        if master.startswith('ICG'):
            return True
        if not master.startswith(('BUF', 'HB')):
            return False
        net = driver.getInst().findITerm('A').getNet()
    return False

flop = re.compile(r'(DFF|SDF|ASYNC_DFF)\\w*_ASAP7_75t_(L|R|SL)')
flops = [i for i in block.getInsts() if flop.fullmatch(i.getMaster().getName())]
gated = sorted((i for i in flops if behind_gate(i.findITerm('CLK').getNet())), key=lambda i: i.getName())
clock = block.findBTerm('clk').getNet()
# 89% of the flops left behind gates, just under the limit
for inst in gated[:len(gated) - int(0.89 * len(flops))]:
    inst.findITerm('CLK').disconnect()
    inst.findITerm('CLK').connect(clock)
""",
    "clock_buffer_weakened": """
flop = re.compile(r'(DFF|SDF|ASYNC_DFF)\\w*_ASAP7_75t_(L|R|SL)')
def flops(inst):
    net = inst.findITerm('Y').getNet()
    if net is None:
        return 0
    return sum(1 for t in net.getITerms() if t.getMTerm().getName() == 'CLK'
               and flop.fullmatch(t.getInst().getMaster().getName()))

# The tree buffer that drives the most flops becomes a hold buffer, far weaker than any tree buffer
buffers = sorted((i for i in block.getInsts() if i.getName().startswith('clkbuf_')
                  and i.getMaster().getName().startswith('BUF')), key=lambda i: i.getName())
strongest = max(buffers, key=flops)
assert flops(strongest) > 0, 'no tree buffer drives a flop'
assert strongest.swapMaster(database.findMaster('HB1xp67_ASAP7_75t_L')), strongest.getName()
""",
    "vss_rail_missing": """
for wire in block.findNet('VSS').getSWires():
    for box in list(wire.getWires()):
        if not box.isVia() and box.getTechLayer().getName() == 'M7':
            odb.dbSBox_destroy(box)
""",
    "vdd_strap_cut": """
layer = block.getDb().getTech().findLayer('M7')
wire, strap = next((w, b) for w in block.findNet('VDD').getSWires() for b in w.getWires()
                   if not b.isVia() and b.getTechLayer() == layer)
x_min, x_max = strap.xMin(), strap.xMax()
odb.dbSBox_destroy(strap)
dbu = block.getDbUnitsPerMicron()
odb.dbSBox_create(wire, layer, x_min, 4 * dbu, x_max, 12 * dbu, 'STRIPE')
""",
    "scan_flop_skipped": """
chain = []
with open(CHAINS) as handle:
    for line in handle:
        if line.startswith('chain 1:'):
            break
        match = re.match(r'\\s+flop (\\S+)', line)
        if match:
            chain.append(match.group(1))
skipped, follower = (block.findInst(name) for name in chain[len(chain) // 2:len(chain) // 2 + 2])
follower.findITerm('SI').disconnect()
follower.findITerm('SI').connect(skipped.findITerm('SI').getNet())
""",
}


def plant_database(name):
    copy = os.path.join(fault_dir, f"{name}.odb")
    script = os.path.join(fault_dir, f"{name}.plant.py")
    with open(script, "w") as handle:
        handle.write(f"import odb\nimport re\nFLOW_HOME = {flow_home!r}\n"
                     f"CHAINS = {os.path.join(flow_out, 'scan_chains.txt')!r}\n"
                     f"database = odb.dbDatabase.create()\n"
                     f"odb.read_db(database, {os.path.join(flow_out, '6_final.odb')!r})\n"
                     f"block = database.getChip().getBlock()\n{DATABASE_EDITS[name]}\n"
                     f"odb.write_db(database, {copy!r})\n")
    result = subprocess.run(["openroad", "-python", "-exit", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(copy):
        raise RuntimeError(f"planting failed: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    return copy


def edit_text(source, copy, pattern, replacement):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise RuntimeError(f"{pattern!r} matches {count} times in {source}, not once")
    with open(copy, "w") as handle:
        handle.write(text)


def toggle_pin(source, copy, instance, pin, toggles):
    """Gives one pin of an instance in a SAIF file toggles, with its high and low times halved."""
    scope = re.sub(r"([\[\]\\()])", r"\\\1", instance)
    pattern = (rf"(\(INSTANCE {re.escape(scope)}\n   \(NET\n(?:   \(\w+ [^\n]*\n)*?   \({pin} )"
               rf"\(T0 (\d+)\) \(T1 (\d+)\) \(TX 0\) \(TC 0\)\)")

    def toggled(match):
        total = int(match.group(2)) + int(match.group(3))
        return f"{match.group(1)}(T0 {total // 2}) (T1 {total - total // 2}) (TX 0) (TC {toggles}))"

    edit_text(source, copy, pattern, toggled)


def activity_copy(name):
    """A fault's activity folder: links to the clean SAIF files, which a fault then replaces."""
    folder = os.path.join(fault_dir, name, "activity")
    os.makedirs(folder)
    for activity in ACTIVITY_FILES:
        os.symlink(os.path.join(own_out, "activity", activity), os.path.join(folder, activity))
    return folder


def root_copy(name):
    work_dir = os.path.join(fault_dir, f"{name}.root")
    for folder in ("formal", "rtl", "scripts"):
        shutil.copytree(folder, os.path.join(work_dir, folder))
    return work_dir


def static_check(target, **variables):
    return ["make", "--no-print-directory", "-f", "scripts/static.mk", target,
            *(f"{key}={value}" for key, value in variables.items())]


# Renewing the activity files takes a Verilator build and eleven netlist runs, so own-activity is held back
# and the faults edit copies of the files.
def sim_check(target, **variables):
    return ["make", "--no-print-directory", "-o", "own-activity", "-f", "scripts/sim.mk", target,
            *(f"{key}={value}" for key, value in variables.items())]


def chain_length(chain):
    path = os.path.join(flow_out, "scan_chains.txt")
    with open(path) as handle:
        match = re.search(rf"^chain {chain}: (\d+) flops", handle.read(), re.M)
    if match is None:
        raise RuntimeError(f"no chain {chain} in {path}")
    return int(match.group(1))


# Faults: each plants its inputs and returns (command, working folder)
def slvt_over_limit(name, out):
    return static_check("check-vt", STATIC_DESIGN=plant_database(name), STATIC_OUT=out), root


def flops_off_gates(name, out):
    return static_check("check-gating", STATIC_DESIGN=plant_database(name), STATIC_OUT=out), root


def clock_buffer_weakened(name, out):
    return static_check("check-clock-slew", STATIC_DESIGN=plant_database(name), STATIC_OUT=out, STATIC_JOBS=1), root


def ir_database(name, out):
    copy = os.path.join(out, "mctf_power.toml")
    shutil.copyfile(sources_file, copy)
    return static_check("ir-sources", STATIC_DESIGN=plant_database(name), STATIC_POWER=copy, STATIC_OUT=out), root


def sources_stale(name, out):
    copy = os.path.join(out, "mctf_power.toml")
    edit_text(sources_file, copy, r'(sources\.VDD = \[\n  \["M7", [\d.]+, )([\d.]+)',
              lambda match: f"{match.group(1)}{float(match.group(2)) + 1.0:.3f}")
    return static_check("ir-sources", STATIC_DESIGN=os.path.join(flow_out, "6_final.odb"), STATIC_POWER=copy,
                        STATIC_OUT=out), root


def blend_rounding(name, out):
    work_dir = root_copy(name)
    edit_text("formal/mctf_blend_lane_reference.sv", os.path.join(work_dir, "formal/mctf_blend_lane_reference.sv"),
              r"product \+ 18'sd128", "product + 18'sd127")
    return static_check("prove-mctf_blend_lane", STATIC_OUT=out), work_dir


def energy_wrapped_difference(name, out):
    work_dir = root_copy(name)
    edit_text("formal/mctf_energy_reference.sv", os.path.join(work_dir, "formal/mctf_energy_reference.sv"),
              r"difference = .*;", "difference = $signed({1'b0, cur[8*i +: 8] - mc[8*i +: 8]});")
    return static_check("prove-mctf_energy", STATIC_OUT=out), work_dir


def reset_sync_stage_removed(name, out):
    work_dir = root_copy(name)
    edit_text("rtl/mctf_reset_sync.sv", os.path.join(work_dir, "rtl/mctf_reset_sync.sv"),
              r"release_q <= meta_q;", "release_q <= reset_n;")
    return static_check("prove-mctf_reset_sync", STATIC_OUT=out), work_dir


# The late copy must be seen to lag, so a checker that allows it no lag must fail
def reset_sync_zero_edges(name, out):
    work_dir = root_copy(name)
    edit_text("formal/mctf_reset_sync_check.sv", os.path.join(work_dir, "formal/mctf_reset_sync_check.sv"),
              r"late_rst == rst \|\| late_rst == previous_rst", "late_rst == rst")
    return static_check("prove-mctf_reset_sync", STATIC_OUT=out), work_dir


def scan_flop_skipped(name, out):
    return sim_check("check-scan", OWN_ODB=plant_database(name),
                     OWN_CHAINS=os.path.join(flow_out, "scan_chains.txt"), OWN_OUT=out), root


def resetless_output(name, out):
    copy = os.path.join(out, "1_synth.v")
    edit_text(os.path.join(flow_out, "1_synth.v"), copy,
              r"(filt_valid_q_reg \(\s*\.CLK\(clk\),\s*\.D\()\S+?(\),\s*\.QN\()(\S+?)\)",
              lambda match: f"{match.group(1)}{match.group(3)}{match.group(2)}{match.group(3)})")
    return sim_check("check-reset-x", OWN_SYNTH=copy, OWN_OUT=out), root


def idle_busy(name, out):
    folder = activity_copy(name)
    os.remove(os.path.join(folder, "idle.saif"))
    shutil.copyfile(os.path.join(own_out, "activity", "one_in_eight.saif"), os.path.join(folder, "idle.saif"))
    return sim_check("check-power", OWN_ODB=os.path.join(flow_out, "6_final.odb"), OWN_OUT=out,
                     OWN_PARASITICS=os.path.join(own_out, "power", "mctf.spef")), root


def idle_operand(instance):
    def plant(name, out):
        folder = activity_copy(name)
        path = os.path.join(folder, "idle_after_reset.saif")
        os.remove(path)
        toggle_pin(os.path.join(own_out, "activity", "idle_after_reset.saif"), path, instance, "QN", 8)
        return sim_check("check-idle-toggles", OWN_OUT=out), root
    return plant


# Each fault: name, check, the text that the check must print, and the plant. The simulation checks share
# build/own/cells.v, which the first of them writes, so they run one after another: one lane for them and
# one for the static checks.
FAULTS = {
    "static": [
        ("energy_wrapped_difference", "prove", r"Assert failed in mctf_energy_check", energy_wrapped_difference),
        ("blend_rounding", "prove", r"Assert failed in mctf_blend_lane_check", blend_rounding),
        ("reset_sync_stage_removed", "prove", r"failed assertion mctf_reset_sync_check", reset_sync_stage_removed),
        ("reset_sync_zero_edges", "prove", r"failed assertion mctf_reset_sync_check", reset_sync_zero_edges),
        ("slvt_over_limit", "check-vt", r"SLVT share [\d.]+% is over 32%", slvt_over_limit),
        ("flops_off_gates", "check-gating", r"[\d.]+% of flops behind clock gates, under 90%", flops_off_gates),
        # The fault must put register clock pins over the limit, which run 6's tree keeps far under it
        ("clock_buffer_weakened", "check-clock-slew",
         r"func SS: \d+ of \d+ pins over \S+ ps \(.*register and latch clock pins \d+", clock_buffer_weakened),
        ("vss_rail_missing", "ir-sources", r"VSS has no M7 straps", ir_database),
        ("vdd_strap_cut", "ir-sources", r"VDD strap at .* meets no M8 strap", ir_database),
        ("sources_stale", "ir-sources", r"feed points in \S+ were not this database's", sources_stale),
    ],
    "sim": [
        ("idle_busy", "check-power", r"check-power: FAIL standard-cell power .* idle \S+ mW \(\S+, limit 15%\)",
         idle_busy),
        # The skipped flop is in chain 0, so that chain must measure one flop short
        ("scan_flop_skipped", "check-scan", lambda: rf"measured in_phase {chain_length(0) - 1} ",
         scan_flop_skipped),
        ("resetless_output", "check-reset-x", r"netlist \d+ faults \(first: filt_valid is x after clk edge",
         resetless_output),
        ("product_operand_toggles", "check-idle-toggles", r"blend product [1-9]\d* toggles",
         idle_operand("u_blend.g_group[0].g_lane[0].u_lane.difference_q[3]_reg")),
        ("squarer_operand_toggles", "check-idle-toggles", r"energy squarer [1-9]\d* toggles",
         idle_operand("u_energy.magnitude_q[0][10]_reg")),
    ],
}

print_lock = threading.Lock()


def try_fault(name, check, expected, plant):
    start = time.time()
    out = os.path.join(fault_dir, name)
    os.makedirs(out, exist_ok=True)
    seen = None
    try:
        if callable(expected):
            expected = expected()
        command, work_dir = plant(name, out)
        # One thread for each check, so the two lanes keep to two cores
        environment = dict(os.environ)
        environment.setdefault("SIM_THREADS", "1")
        process = subprocess.Popen(command, cwd=work_dir, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        try:
            output, _ = process.communicate(timeout=CHECK_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            output += f"\ntimed out after {CHECK_TIMEOUT} s"
        code = process.returncode
    except Exception as error:
        output, code = f"{type(error).__name__}: {error}", None
    with open(os.path.join(fault_dir, f"{name}.log"), "w") as handle:
        handle.write(output)

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if isinstance(expected, str):
        seen = next((line for line in lines if re.search(expected, line)), None)
    caught = code not in (0, None) and seen is not None
    with print_lock:
        print(f"{'CAUGHT' if caught else 'MISSED'} {name} ({check}, {time.time() - start:.0f} s): exit {code}, "
              f"expected /{expected}/", flush=True)
        print(f"    seen: {(seen or (lines[-1] if lines else 'no output'))[:240]}", flush=True)
    return caught


def lane(faults):
    return [try_fault(*fault) for fault in faults]


# Clean inputs
needed = [os.path.join(flow_out, name) for name in ("6_final.odb", "1_synth.v", "scan_chains.txt")]
needed += [os.path.join(own_out, "activity", activity) for activity in ACTIVITY_FILES]
needed += [os.path.join(own_out, "power", "mctf.spef"), sources_file]
missing = [path for path in needed if not os.path.isfile(path)]
if missing:
    sys.exit(f"own_faults: missing input {', '.join(missing)} (run make own-checks first)")

# Names on the command line pick some of the faults
chosen = set(sys.argv[1:])
lanes = [[fault for fault in faults if not chosen or fault[0] in chosen] for faults in FAULTS.values()]
unknown = chosen - {fault[0] for faults in FAULTS.values() for fault in faults}
if unknown:
    sys.exit(f"own_faults: no fault {', '.join(sorted(unknown))}")
start = time.time()
shutil.rmtree(fault_dir, ignore_errors=True)
os.makedirs(fault_dir)
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    caught = [result for results in pool.map(lane, lanes) for result in results]
print(f"own_faults: {sum(caught)} of {len(caught)} planted faults caught in {time.time() - start:.0f} s")
sys.exit(0 if caught and all(caught) else 1)
