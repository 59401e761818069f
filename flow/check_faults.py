"""Plants one fault at a time in copies of the placed databases or settings and expects each landing check to fail.

Run from the project's root with python3 after the flow has placed the design.
"""

import os
import shutil
import subprocess
import sys

out_dir = os.environ.get("FLOW_OUT", "build/flow")
fault_dir = os.path.join(out_dir, "faults")
root = os.getcwd()

# Each database fault is a few odb lines run on a copy: block is the copy's block
DATABASE_FAULTS = {
    "macro_overlap": ("3_place.odb", "check", "overlaps macro", """
macros = sorted((i for i in block.getInsts() if i.getMaster().isBlock() and 'window' in i.getName()),
                key=lambda i: i.getName())
move(macros[1], *macros[0].getLocation())
"""),
    "macro_off_track": ("3_place.odb", "check", "off its track grid", """
inst = next(i for i in block.getInsts() if 'stats' in i.getName() and i.getMaster().isBlock())
x, y = inst.getLocation()
move(inst, x + 10, y + 10)
"""),
    "macro_outside_core": ("3_place.odb", "check", "outside the core", """
inst = next(i for i in block.getInsts() if 'blend_buffer' in i.getName() and i.getMaster().isBlock())
x, y = inst.getLocation()
move(inst, x, y + 1000)
"""),
    "supply_open": ("3_place.odb", "check", "has no supply net", """
inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH'))
inst.findITerm('VDD').disconnect()
"""),
    "keepout_removed": ("3_place.odb", "floorplan", "has no halo", """
blockage = next(b for b in block.getBlockages() if not b.isSoft())
odb.dbBlockage_destroy(blockage)
"""),
    "cell_in_halo": ("3_place.odb", "floorplan", "lies in the halo", """
macro = next(i for i in block.getInsts() if 'window' in i.getName() and i.getMaster().isBlock())
cell = next(i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH'))
box = macro.getBBox()
cell.setLocation(box.xMax() + 100, box.yMin() + 270 * 4)
"""),
    "pin_wrong_edge": ("3_place.odb", "floorplan", "is not on the north edge", """
pin = next(iter(block.findBTerm('fetch_data[5]').getBPins()))
box = pin.getBBox()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(block.findBTerm('fetch_data[5]'))
odb.dbBox_create(pin, block.getDb().getTech().findLayer('M5'), box.xMin(), 0, box.xMax(), box.dy())
pin.setPlacementStatus('FIRM')
"""),
    "pins_out_of_order": ("3_place.odb", "floorplan", "not in bit order", """
first = next(iter(block.findBTerm('cur_data[3]').getBPins()))
second = next(iter(block.findBTerm('cur_data[4]').getBPins()))
a, b = first.getBBox(), second.getBBox()
layer = block.getDb().getTech().findLayer('M4')
for pin, box in ((first, b), (second, a)):
    term = pin.getBTerm()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    pin.setPlacementStatus('FIRM')
"""),
    "macro_not_facing": ("3_place.odb", "floorplan", "do not face each other", """
inst = sorted((i for i in block.getInsts() if 'window' in i.getName() and i.getMaster().isBlock()),
              key=lambda i: i.getBBox().xMin())[0]
x, y = inst.getLocation()
inst.setPlacementStatus('PLACED')
inst.setOrient('R0')
move(inst, x, y)
"""),
    "strap_on_m8": ("3_place.odb", "floorplan", "supply shape on M8", """
net = block.findNet('VDD')
wire = odb.dbSWire_create(net, 'ROUTED')
odb.dbSBox_create(wire, block.getDb().getTech().findLayer('M8'), 10000, 10000, 20000, 10040, 'STRIPE')
"""),
    "reserved_track_used": ("3_place.odb", "floorplan", "lies on the reserved track", """
layer = block.getDb().getTech().findLayer('M7')
odb.dbObstruction_create(block, layer, 20000 + 16 - 32, 10000, 20000 + 16 + 32, 20000)
"""),
    "reserved_track_open": ("3_place.odb", "floorplan", "without their blockage", """
obstruction = next(o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == 'M7')
odb.dbObstruction_destroy(obstruction)
"""),
    "chain_broken": ("3_place.odb", "floorplan", "does not reach scan_out", """
flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH')
            and i.findITerm('SI').getNet() is not None and len(i.findITerm('SI').getNet().getBTerms()) == 0)
data = flop.findITerm('D').getNet()
flop.findITerm('SI').disconnect()
flop.findITerm('SI').connect(data)
"""),
    "port_name_clash": ("3_place.odb", "floorplan", "is not on the port of that name", """
block.findBTerm('scan_out[0]').getNet().rename('scan_out_0_net')
flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH'))
assert flop.findITerm('D').getNet().rename('scan_out[0]')
"""),
}

MOVE = """
def move(inst, x, y):
    inst.setPlacementStatus('PLACED')
    inst.setLocation(x, y)
    inst.setPlacementStatus('FIRM')
"""

# Each settings or constraints fault is a text edit in a copy of the project's flow files
TEXT_FAULTS = {
    "unmatched_name": ("check", "constraints/mctf_func.sdc", "not found",
                       "port_budget $core_clock 470 cur_*", "port_budget $core_clock 470 {cur_* current_data*}"),
    "unconstrained_endpoint": ("check", "constraints/mctf_func.sdc", "unconstrained endpoints",
                               "port_budget $core_clock 376 filt_*", "port_budget $core_clock 376 filt_ready"),
    "utilization_setting": ("floorplan", "flow/settings.tcl", "starting utilization",
                            "set core_utilization 0.532", "set core_utilization 0.50"),
    "aspect_setting": ("floorplan", "flow/settings.tcl", "is not 1.4:1", "set die_aspect 1.5", "set die_aspect 1.4"),
    "routing_layer_setting": ("floorplan", "flow/settings.tcl", "max_routing_layer is M8",
                              "set max_routing_layer M7", "set max_routing_layer M8"),
}


def check_command(kind, database, work_dir):
    if kind == "check":
        return ["openroad", "-exit", "-no_init", "-threads", "8", "flow/check.tcl"], {"CHECK_MODE": "func",
                                                                                   "CHECK_DB": database}
    netlist = os.path.abspath(os.path.join(out_dir, "1_synth.v"))
    return ["openroad", "-python", "-exit", "scripts/check_floorplan.py", database, netlist], {}


def run(name, kind, database, work_dir, expected):
    command, extra = check_command(kind, database, work_dir)
    environment = dict(os.environ, FLOW_OUT=os.path.abspath(os.path.join(fault_dir, name)), **extra)
    os.makedirs(os.path.join(fault_dir, name, "reports"), exist_ok=True)
    result = subprocess.run(command, cwd=work_dir, env=environment, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    caught = result.returncode != 0 and expected in output
    line = next((line.strip() for line in output.splitlines() if expected in line), "")
    print(f"{'CAUGHT' if caught else 'MISSED'} {name}: exit {result.returncode}, {line[:150]}")
    return caught


# Names on the command line pick some of the faults
chosen = set(sys.argv[1:]) or set(DATABASE_FAULTS) | set(TEXT_FAULTS)
shutil.rmtree(fault_dir, ignore_errors=True)
os.makedirs(fault_dir)
caught = []
for name, (source, kind, expected, edit) in DATABASE_FAULTS.items():
    if name not in chosen:
        continue
    copy = os.path.join(fault_dir, f"{name}.odb")
    plant = (f"import odb\ndatabase = odb.dbDatabase.create()\nodb.read_db(database, {os.path.join(out_dir, source)!r})\n"
             f"block = database.getChip().getBlock()\n{MOVE}{edit}\nodb.write_db(database, {copy!r})\n")
    script = os.path.join(fault_dir, f"{name}.py")
    with open(script, "w") as handle:
        handle.write(plant)
    subprocess.run(["openroad", "-python", "-exit", script], check=True, capture_output=True)
    caught.append(run(name, kind, os.path.abspath(copy), root, expected))

for name, (kind, path, expected, old, new) in TEXT_FAULTS.items():
    if name not in chosen:
        continue
    work_dir = os.path.join(fault_dir, f"{name}.root")
    for folder in ("flow", "constraints", "scripts"):
        shutil.copytree(folder, os.path.join(work_dir, folder))
    with open(os.path.join(work_dir, path)) as handle:
        text = handle.read()
    if old not in text:
        sys.exit(f"check_faults: '{old}' not found in {path}")
    with open(os.path.join(work_dir, path), "w") as handle:
        handle.write(text.replace(old, new))
    caught.append(run(name, kind, os.path.abspath(os.path.join(out_dir, "3_place.odb")), work_dir, expected))

print(f"{sum(caught)} of {len(caught)} planted faults caught")
sys.exit(0 if all(caught) else 1)
