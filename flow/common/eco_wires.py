# =============================================================================
# eco_wires.py  Clock rules' wires after an ECO route with the rules lifted
# =============================================================================
# Usage: openroad -python -exit flow/common/eco_wires.py ECO_DB REFERENCE_DB
#          LIFTED_NETS CHANGED_NETS REPORT
#
# The ECO stage lifts the tree builder's non-default rules for its detailed
# route, and the router then writes every lifted net again without its
# rule, so that each of their segments comes back tapered. This script
# runs on the ECO database as written, in a session of its own:
#   1. For each lifted net (LIFTED_NETS, one name a line) whose wire has
#      the same shapes as in the round's starting database (REFERENCE_DB),
#      the starting database's wire is put back as it was encoded, rules
#      included. A net whose shapes changed keeps the router's wire and is
#      listed.
#   2. Each shape of the nets that the round routed (CHANGED_NETS) is
#      measured against each shape of the lifted nets on the same layer.
#      A gap under the rule's spacing on that layer is listed: the
#      router's check, and so sign-off's routing check, does not judge a
#      rule's spacing to another net.
# ECO_DB is written back with the restored wires. REPORT lists both steps
# and ends with a line 'restored R of L, changed C, gaps G'. The script
# exits 1 when a gap or a changed net is found, 2 when it cannot judge
# (a net or a rule not found), and 0 otherwise.
import sys

import odb


def fail(message):
    print(f"eco_wires: {message}")
    sys.exit(2)


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


def wire_shapes(net):
    """Metal and via shapes of a net's wire as (layer, x0, y0, x1, y1)."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                if via is None:
                    fail(f"a via of {net.getName()} has no definition")
                x, y = shape.shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                layer = shape.layer
                shapes.append((layer.getName(), shape.shape.xMin(), shape.shape.yMin(),
                               shape.shape.xMax(), shape.shape.yMax()))
    return sorted(shapes)


def gap(first, second):
    """Edge-to-edge distance of two rectangles, -1 where they touch or overlap."""
    dx = max(second[1] - first[3], first[1] - second[3])
    dy = max(second[2] - first[4], first[2] - second[4])
    if dx <= 0 and dy <= 0:
        return -1
    if dx <= 0:
        return dy
    if dy <= 0:
        return dx
    return int((dx * dx + dy * dy) ** 0.5)


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_wires.py ECO_DB REFERENCE_DB LIFTED_NETS CHANGED_NETS REPORT")
    eco_path, reference_path, lifted_path, changed_path, report_path = sys.argv[1:]
    eco_db, eco = load(eco_path)
    _, reference = load(reference_path)
    lifted = read_names(lifted_path)
    changed = read_names(changed_path)
    lines = []

    # 1. The starting database's wires of unchanged lifted nets
    restored = 0
    moved = []
    clock_shapes = {}
    for name in lifted:
        net = eco.findNet(name)
        before = reference.findNet(name)
        if net is None or before is None:
            fail(f"lifted net {name} not found")
        rule = net.getNonDefaultRule()
        if rule is None:
            fail(f"lifted net {name} has no rule")
        shapes = wire_shapes(net)
        if before.getWire() is not None and shapes == wire_shapes(before):
            odb.dbWire.destroy(net.getWire())
            wire = odb.dbWire.create(net)
            wire.append(before.getWire())
            if wire_shapes(net) != shapes:
                fail(f"the restored wire of {name} differs from the routed one")
            restored += 1
        else:
            moved.append(name)
            lines.append(f"changed by the route: {name}")
        spacing = {}
        for layer in eco_db.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer.getType() == "ROUTING":
                spacing[layer.getName()] = layer_rule.getSpacing()
        clock_shapes[name] = (shapes, spacing)

    # 2. Gaps from the round's nets to the rules' wires
    gaps = 0
    dbu = eco.getDbUnitsPerMicron()
    for name in changed:
        net = eco.findNet(name)
        if net is None:
            fail(f"changed net {name} not found")
        if name in clock_shapes:
            continue
        for shape in wire_shapes(net):
            for clock, (shapes, spacing) in clock_shapes.items():
                limit = spacing.get(shape[0])
                if limit is None:
                    continue
                for other in shapes:
                    if other[0] != shape[0]:
                        continue
                    distance = gap(shape, other)
                    if distance < limit:
                        gaps += 1
                        lines.append(
                            f"gap {distance / dbu:.3f} um (rule {limit / dbu:.3f}) on {shape[0]}: "
                            f"{name} ({shape[1] / dbu:.3f} {shape[2] / dbu:.3f} {shape[3] / dbu:.3f} "
                            f"{shape[4] / dbu:.3f}) to {clock} ({other[1] / dbu:.3f} {other[2] / dbu:.3f} "
                            f"{other[3] / dbu:.3f} {other[4] / dbu:.3f})")

    odb.write_db(eco_db, eco_path)
    summary = f"restored {restored} of {len(lifted)}, changed {len(moved)}, gaps {gaps}"
    with open(report_path, "w") as handle:
        handle.write("# eco_wires.py: clock rules' wires after the ECO route\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write(summary + "\n")
    print(f"eco_wires: {summary}")
    sys.exit(1 if gaps or moved else 0)


main()
