# =============================================================================
# eco_wires_test.py  The ECO stage's wire restore and gap check on made-up wires
# =============================================================================
# Usage: openroad -python -exit tests/eco/eco_wires_test.py
# Environment: WIRES_DB   a placed database to draw on (the placed tile in CI)
#              WIRES_DIR  folder for the test's databases and reports
#              ECO_WIRES  another copy of flow/common/eco_wires.py, to see
#                         this test fail on a damaged one
#
# On a copy of WIRES_DB, a rule of double spacing is put on one net (the
# clock) with an M4 wire under it, and a second net (the signal) gets an M4
# wire beside it. That database is the round's starting one. Each case
# writes an ECO database from it as the router would leave it, runs the
# script and compares its exit code and summary:
#   restore   the clock's wire written again without the rule (tapered),
#             the signal 0.100 um away: the rule's wire comes back, exit 0
#   gap       as restore, with the signal 0.030 um away, under the rule's
#             0.048 um but over the layer's 0.024 um: exit 1, one gap
#   moved     the clock's wire moved by one track: exit 1, one changed net
#   unknown   a lifted net that is not in the database: exit 2
# Exits 1 unless every case ends as expected.
import os
import shutil
import subprocess
import sys

import odb

SCRIPT = os.environ.get("ECO_WIRES", "flow/common/eco_wires.py")
SOURCE = os.environ["WIRES_DB"]
FOLDER = os.environ["WIRES_DIR"]
os.makedirs(FOLDER, exist_ok=True)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def draw(net, layer, points, rule=None):
    """A single-path wire through points, under a layer rule if given."""
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    if rule is None:
        encoder.newPath(layer, "ROUTED")
    else:
        encoder.newPath(layer, "ROUTED", rule)
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()


def wire_data(net):
    wire = net.getWire()
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.count())]


# The starting database
database, block = load(SOURCE)
tech = database.getTech()
layer = tech.findLayer("M4")
dbu = block.getDbUnitsPerMicron()
nets = [net for net in block.getNets()
        if net.getSigType() not in ("POWER", "GROUND") and len(net.getITerms()) >= 2]
clock, signal = nets[0], nets[1]
rule = odb.dbTechNonDefaultRule.create(block, "test_rule")
layer_rule = odb.dbTechLayerRule.create(rule, layer)
layer_rule.setWidth(layer.getWidth())
layer_rule.setSpacing(2 * layer.getSpacing())
clock.setNonDefaultRule(rule)
core = block.getCoreArea()
x0 = core.xMin() + 10 * dbu
y0 = core.yMin() + 10 * dbu
length = 5 * dbu
width = layer.getWidth()
draw(clock, layer, [(x0, y0), (x0 + length, y0)], layer_rule)


def signal_at(gap_dbu):
    y = y0 + width + gap_dbu
    return [(x0, y), (x0 + length, y)]


draw(signal, layer, signal_at(int(0.100 * dbu)))
reference = os.path.join(FOLDER, "reference.odb")
odb.write_db(database, reference)
rule_data = wire_data(clock)
with open(os.path.join(FOLDER, "lifted.txt"), "w") as handle:
    handle.write(clock.getName() + "\n")
with open(os.path.join(FOLDER, "unknown.txt"), "w") as handle:
    handle.write("no_such_net\n")
with open(os.path.join(FOLDER, "changed.txt"), "w") as handle:
    handle.write(signal.getName() + "\n" + clock.getName() + "\n")

failures = 0


def case(name, clock_points, signal_gap, lifted, expect_code, expect_summary):
    global failures
    eco_database, eco_block = load(reference)
    eco_clock = eco_block.findNet(clock.getName())
    draw(eco_clock, eco_database.getTech().findLayer("M4"), clock_points)
    draw(eco_block.findNet(signal.getName()), eco_database.getTech().findLayer("M4"), signal_at(signal_gap))
    path = os.path.join(FOLDER, f"{name}.odb")
    odb.write_db(eco_database, path)
    report = os.path.join(FOLDER, f"{name}.txt")
    result = subprocess.run(["openroad", "-python", "-exit", SCRIPT, path, reference,
                             os.path.join(FOLDER, lifted), os.path.join(FOLDER, "changed.txt"), report],
                            capture_output=True, text=True)
    summary = ""
    for line in result.stdout.splitlines():
        if line.startswith("eco_wires: "):
            summary = line[len("eco_wires: "):]
    good = result.returncode == expect_code and summary.startswith(expect_summary)
    if good and name == "restore":
        restored_database, restored_block = load(path)
        good = wire_data(restored_block.findNet(clock.getName())) == rule_data
        summary += ", rule wire equal" if good else ", rule wire not equal"
    print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode} (expected {expect_code}), {summary}")
    if not good:
        failures += 1
        print(result.stdout[-2000:])


straight = [(x0, y0), (x0 + length, y0)]
moved = [(x0, y0 + 2 * width), (x0 + length, y0 + 2 * width)]
case("restore", straight, int(0.100 * dbu), "lifted.txt", 0, "restored 1 of 1, changed 0, gaps 0")
case("gap", straight, int(0.030 * dbu), "lifted.txt", 1, "restored 1 of 1, changed 0, gaps ")
case("moved", moved, int(0.100 * dbu), "lifted.txt", 1, "restored 0 of 1, changed 1, gaps 0")
case("unknown", straight, int(0.100 * dbu), "unknown.txt", 2, "lifted net no_such_net not found")
print("eco wires test: " + ("all cases as expected" if failures == 0 else f"{failures} cases failed"))
sys.exit(1 if failures else 0)
