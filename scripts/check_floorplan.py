#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Floorplan, scan and clock trunk targets
# =============================================================================
"""Hold a level's placed database and flow settings to the floorplan and scan targets, and the
routed top's clock trunk to M6 and M7.

    openroad -python -exit scripts/check_floorplan.py --level fst_tile \\
        --floorplan build/flow/fst_tile/2_floorplan.odb --placed build/flow/fst_tile/4_place.odb
    openroad -python -exit scripts/check_floorplan.py --level monal_fst --routed build/flow/monal_fst/7_eco.odb
    python3 scripts/check_floorplan.py --selftest
    python3 scripts/check_floorplan.py --selftest --level monal_fst
    python3 scripts/check_floorplan.py --selftest --level monal_fst --routed build/flow/monal_fst/7_eco.odb

Exit status 1 on any miss, 2 when the check cannot run.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
TARGETS = {
    "fst_tile": {
        "aspect": 2.0,
        "aspect_tolerance": 0.01,
        "utilization": 0.60,
        "utilization_tolerance": 0.02,
        "max_routing_layer": "M5",
        "supply_pin_layer": "M5",
        "chain_pin_layer": "M4",
        "scan_chains": 4,
    },
    "monal_fst": {
        "max_routing_layer": "M7",
        "supply_pin_layer": "M7",
        "pin_layers": {"M4", "M6"},
        "max_channel": 12.0,
        "scan_chains": 10,
        "top_chains": (8, 9),
    },
}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ASYNC_PORTS = {"core_rst_n", "cfg_rst_n"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
TILE_MASTER = "fst_tile"
TOLERANCE = 0.002


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


# -----------------------------------------------------------------------------
# Database helpers
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, path):
        import odb
        self.odb = odb
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDefUnits()
        die = self.block.getDieArea()
        self.die = tuple(self.um(v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def area(self, master):
        return self.um(master.getWidth()) * self.um(master.getHeight())

    def port_pins(self, bterm):
        pins = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append((shape.getTechLayer().getName(), self.box(shape)))
        return pins

    def cells(self):
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith("TAPCELL"):
                continue
            yield inst

    def core_rows_area(self):
        total = 0.0
        for row in self.block.getRows():
            x0, y0, x1, y1 = self.box(row.getBBox())
            total += (x1 - x0) * (y1 - y0)
        return total


def edge_of(die, box):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0 - die[0]) < TOLERANCE:
        sides.append("west")
    if abs(x1 - die[2]) < TOLERANCE:
        sides.append("east")
    if abs(y0 - die[1]) < TOLERANCE:
        sides.append("south")
    if abs(y1 - die[3]) < TOLERANCE:
        sides.append("north")
    return sides


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def is_flop(master_name):
    return master_name.startswith(("SDF", "DFF", "DHL", "DLL"))


def is_buffer(master_name):
    return master_name.startswith(("BUF", "INV", "HB"))


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0
        self.strays = []

    def expect(self, condition, name, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(f"{name}: {message}")
        return condition


# -----------------------------------------------------------------------------
# Common checks
# -----------------------------------------------------------------------------
def check_settings(report, level, settings):
    target = TARGETS[level]
    for key in ("max_routing_layer", "min_routing_layer", "supply_pin_layer", "utilization"):
        if not report.expect(key in settings, "settings", f"{key} is not set"):
            return
    report.expect(settings["max_routing_layer"] == target["max_routing_layer"], "settings",
                  f"max_routing_layer {settings['max_routing_layer']}, expected {target['max_routing_layer']}")
    report.expect(settings["min_routing_layer"] in ROUTING_LAYERS
                  and ROUTING_LAYERS.index(settings["min_routing_layer"])
                  < ROUTING_LAYERS.index(target["max_routing_layer"]),
                  "settings", f"min_routing_layer {settings['min_routing_layer']} is not below the top layer")
    report.expect(settings["supply_pin_layer"] == target["supply_pin_layer"], "settings",
                  f"supply_pin_layer {settings['supply_pin_layer']}, expected {target['supply_pin_layer']}")
    if "utilization" in target:
        report.expect(abs(float(settings["utilization"]) - target["utilization"]) < 1e-9, "settings",
                      f"utilization {settings['utilization']}, expected {target['utilization']}")


def check_utilization(report, level, floorplan):
    target = TARGETS[level]
    area = sum(floorplan.area(inst.getMaster()) for inst in floorplan.cells())
    rows = floorplan.core_rows_area()
    utilization = area / rows if rows else 0.0
    # The requirements fix the tile's starting utilization only. The top's
    # strip is sized for routing and timing, so its figure is reported.
    if "utilization" in target:
        report.expect(abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
                      "utilization", f"starting utilization {utilization:.3f}, target "
                      f"{target['utilization']:.2f} +- {target['utilization_tolerance']:.2f}")
    return utilization


def check_supply_pins(report, level, placed):
    layer = TARGETS[level]["supply_pin_layer"]
    for net_name in ("VDD", "VSS"):
        net = placed.block.findNet(net_name)
        if not report.expect(net is not None, "supply", f"no {net_name} net"):
            continue
        pins = [pin for bterm in net.getBTerms() for pin in placed.port_pins(bterm)]
        report.expect(len(pins) > 0, "supply", f"{net_name} has no pins")
        wrong = sorted({name for name, _ in pins if name != layer})
        report.expect(not wrong, "supply", f"{net_name} pins on {wrong}, expected {layer} only")


def check_keepouts(report, placed, keepouts):
    """Every standard cell on a row, none over a keep-out box."""
    rows = [placed.box(row.getBBox()) for row in placed.block.getRows()]
    stray = []
    covered = []
    for inst in placed.cells():
        if inst.getPlacementStatus() == "NONE":
            stray.append(inst.getName())
            continue
        box = placed.box(inst.getBBox())
        x, y = centre(box)
        if not any(r[0] - TOLERANCE <= x <= r[2] + TOLERANCE and r[1] - TOLERANCE <= y <= r[3] + TOLERANCE
                   for r in rows):
            stray.append(inst.getName())
        for keepout in keepouts:
            if box[0] < keepout[2] - TOLERANCE and box[2] > keepout[0] + TOLERANCE \
                    and box[1] < keepout[3] - TOLERANCE and box[3] > keepout[1] + TOLERANCE:
                covered.append(inst.getName())
    report.expect(not stray, "keep-out", f"{len(stray)} cells off the rows, e.g. {stray[:3]}")
    report.expect(not covered, "keep-out", f"{len(covered)} cells over a tile or channel, e.g. {covered[:3]}")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def net_loads(net):
    """Input pins and output ports reached from a net through buffers and inverters."""
    pins, ports, seen, stack = [], [], set(), [net]
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        stack.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def net_source(net):
    """('port', name), ('inst', inst) or (None, None), through buffers, inverters and clock gates."""
    for _ in range(1000):
        if net is None:
            return None, None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port", bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None, None
        name = driver.getMaster().getName()
        if is_buffer(name):
            net = driver.findITerm("A").getNet()
        elif name.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        else:
            return "inst", driver
    return None, None


def clock_root(inst):
    kind, source = net_source(inst.findITerm("CLK").getNet())
    return source if kind == "port" else (source.getName() if source else None)


def first_stage(inst):
    kind, source = net_source(inst.findITerm("D").getNet())
    if kind == "port":
        return source in ASYNC_PORTS
    if kind == "inst" and source.getMaster().getName() == SCAN_FLOP:
        return clock_root(source) != clock_root(inst)
    return False


def trace_chain(design, start_port, end_port, through_tiles):
    """Follow one chain from its scan_in port; returns (flops, tiles, message)."""
    bterm = design.block.findBTerm(start_port)
    if bterm is None or bterm.getNet() is None:
        return [], [], f"{start_port} is missing"
    net = bterm.getNet()
    flops, tiles = [], []
    seen = set()
    for _ in range(1_000_000):
        pins, ports = net_loads(net)
        scan_pins = [pin for pin in pins
                     if (pin.getMTerm().getName() == "SI" and pin.getInst().getMaster().getName() == SCAN_FLOP)
                     or (through_tiles and pin.getInst().getMaster().getName() == TILE_MASTER
                         and pin.getMTerm().getName().startswith("scan_in"))]
        if end_port in ports and not scan_pins:
            return flops, tiles, None
        if len(scan_pins) != 1:
            ends = [f"{p.getInst().getName()}/{p.getMTerm().getName()}" for p in scan_pins] + ports
            return flops, tiles, f"{start_port} forks or stops after {len(flops)} flops at {ends[:4]}"
        pin = scan_pins[0]
        inst = pin.getInst()
        if inst.getName() in seen:
            return flops, tiles, f"{start_port} loops at {inst.getName()}"
        seen.add(inst.getName())
        if inst.getMaster().getName() == TILE_MASTER:
            bit = pin.getMTerm().getName()[len("scan_in"):]
            tiles.append((inst, bit))
            net = inst.findITerm("scan_out" + bit).getNet()
        else:
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
    return flops, tiles, f"{start_port} does not end"


def check_chains(report, level, placed, chain_numbers, through_tiles):
    all_flops = {}
    for inst in placed.block.getInsts():
        name = inst.getMaster().getName()
        if is_flop(name):
            all_flops[inst.getName()] = name
    plain = sorted(n for n, m in all_flops.items() if m != SCAN_FLOP)
    report.expect(not plain, "scan", f"{len(plain)} storage cells are not {SCAN_FLOP}, e.g. {plain[:3]}")

    chained = {}
    lengths = {}
    tile_chains = {}
    for chain in chain_numbers:
        flops, tiles, message = trace_chain(placed, f"scan_in[{chain}]", f"scan_out[{chain}]", through_tiles)
        if not report.expect(message is None, "scan", message or ""):
            continue
        lengths[chain] = len(flops)
        tile_chains[chain] = tiles
        for flop in flops:
            report.expect(flop.getName() not in chained, "scan",
                          f"{flop.getName()} is on chains {chained.get(flop.getName())} and {chain}")
            chained[flop.getName()] = chain
        if flops:
            report.expect(not first_stage(flops[-1]), "scan",
                          f"chain {chain} ends on the synchronizer first stage {flops[-1].getName()}")
    missing = sorted(set(all_flops) - set(chained))
    report.expect(not missing, "scan", f"{len(missing)} flops on no chain, e.g. {missing[:3]}")
    return lengths, tile_chains


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
def check_tile(report, settings, floorplan, placed):
    target = TARGETS["fst_tile"]
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.expect(abs(height / width - target["aspect"]) <= target["aspect"] * target["aspect_tolerance"],
                  "aspect", f"die {width:.3f} x {height:.3f} um, height over width {height / width:.4f}, "
                  f"target {target['aspect']} within {100 * target['aspect_tolerance']:.0f}%")
    report.expect(settings.get("chain_pin_layer") == target["chain_pin_layer"], "settings",
                  f"chain_pin_layer {settings.get('chain_pin_layer')}, expected {target['chain_pin_layer']}")

    south = {"core_clk", "core_rst_n", "scan_en", "test_mode"}
    chain_in, chain_out = {}, {}
    for bterm in placed.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = placed.port_pins(bterm)
        if not report.expect(len(pins) == 1, "pins", f"{name} has {len(pins)} pin shapes"):
            continue
        layer, box = pins[0]
        sides = edge_of(die, box)
        if name.startswith("chain_in_"):
            report.expect(sides == ["west"], "pins", f"{name} on {sides}, expected west")
            chain_in[name[len("chain_in_"):]] = (layer, centre(box)[1])
        elif name.startswith("chain_out_"):
            report.expect(sides == ["east"], "pins", f"{name} on {sides}, expected east")
            chain_out[name[len("chain_out_"):]] = (layer, centre(box)[1])
        elif name in south or name.startswith(("scan_in", "scan_out")):
            report.expect(sides == ["south"], "pins", f"{name} on {sides}, expected south")
        else:
            report.expect(False, "pins", f"{name} is not a port of the tile plan")

    report.expect(len(chain_in) > 0 and set(chain_in) == set(chain_out), "pins",
                  f"chain_in and chain_out fields differ: {sorted(set(chain_in) ^ set(chain_out))[:4]}")
    third = die[1] + height / 3
    for field, (layer, y) in sorted(chain_in.items()):
        report.expect(layer == target["chain_pin_layer"], "pins",
                      f"chain_in_{field} on {layer}, expected {target['chain_pin_layer']}")
        report.expect(y <= third, "pins", f"chain_in_{field} at y {y:.3f} um, above the lower third {third:.3f}")
        if field in chain_out:
            out_layer, out_y = chain_out[field]
            report.expect(out_layer == layer and abs(out_y - y) < TOLERANCE, "pins",
                          f"chain_out_{field} at {out_layer} y {out_y:.3f}, chain_in_{field} at {layer} y {y:.3f}")
    order_in = [f for f, _ in sorted(chain_in.items(), key=lambda item: item[1][1])]
    order_out = [f for f, _ in sorted(chain_out.items(), key=lambda item: item[1][1])]
    report.expect(order_in == order_out, "pins", "chain pins differ in order between west and east")

    check_keepouts(report, placed, [])
    lengths, _ = check_chains(report, "fst_tile", placed, range(target["scan_chains"]), False)
    return lengths


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def tile_index(name):
    match = re.match(r"^gen_tile\\?\[(\d+)\\?\]\.u_tile$", name)
    return int(match.group(1)) if match else None


def check_top(report, settings, floorplan, placed):
    target = TARGETS["monal_fst"]
    die = placed.die
    tiles = {}
    for inst in placed.block.getInsts():
        if inst.getMaster().getName() == TILE_MASTER:
            index = tile_index(inst.getName())
            report.expect(index is not None, "tiles", f"tile {inst.getName()} is not named gen_tile[i].u_tile")
            if index is not None:
                tiles[index] = inst
    count = len(tiles)
    if not report.expect(count >= 2 and count % 2 == 0 and sorted(tiles) == list(range(count)),
                         "tiles", f"tile indices {sorted(tiles)}"):
        return {}
    row_length = count // 2
    rows = {"A": [tiles[i] for i in range(row_length)], "B": [tiles[i] for i in range(row_length, count)]}
    boxes = {}
    for row, members in rows.items():
        orient = "R0" if row == "A" else "MX"
        for inst in members:
            report.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "tiles",
                          f"{inst.getName()} is {inst.getPlacementStatus()}")
            report.expect(inst.getOrient() == orient, "tiles",
                          f"{inst.getName()} in {inst.getOrient()}, row {row} expects {orient}")
            boxes[inst.getName()] = placed.box(inst.getBBox())
        ys = {round(boxes[i.getName()][1], 3) for i in members}
        report.expect(len(ys) == 1, "tiles", f"row {row} tiles at several heights {sorted(ys)}")

    row_a = [boxes[i.getName()] for i in rows["A"]]
    row_b = [boxes[i.getName()] for i in rows["B"]]
    report.expect(min(b[1] for b in row_a) >= max(b[3] for b in row_b), "tiles", "row A is not north of row B")

    # Channels
    channels = []
    for row, members in (("A", row_a), ("B", row_b)):
        for left, right in zip(members, members[1:]):
            gap = right[0] - left[2]
            report.expect(0 < gap <= target["max_channel"], "channels",
                          f"row {row} channel {gap:.3f} um between tiles")
            channels.append(gap)
        west_gap, east_gap = members[0][0] - die[0], die[2] - members[-1][2]
        report.expect(0 <= west_gap <= target["max_channel"], "channels", f"row {row} west end {west_gap:.3f} um")
        report.expect(0 <= east_gap <= target["max_channel"], "channels", f"row {row} east end {east_gap:.3f} um")
    report.expect(die[3] - max(b[3] for b in row_a) <= target["max_channel"], "channels", "north edge channel")
    report.expect(min(b[1] for b in row_b) - die[1] <= target["max_channel"], "channels", "south edge channel")

    # Chain wires straight across the channels
    for members in (rows["A"], rows["B"]):
        for left, right in zip(members, members[1:]):
            for iterm in left.getITerms():
                name = iterm.getMTerm().getName()
                if not name.startswith("chain_out_"):
                    continue
                twin = right.findITerm("chain_in_" + name[len("chain_out_"):])
                out_y = centre(placed.box(iterm.getBBox()))[1]
                in_y = centre(placed.box(twin.getBBox()))[1]
                report.expect(abs(out_y - in_y) < TOLERANCE, "chain wires",
                              f"{left.getName()}/{name} at y {out_y:.3f}, {right.getName()} at {in_y:.3f}")

    # Strip and keep-outs
    strip_y0, strip_y1 = max(b[3] for b in row_b), min(b[1] for b in row_a)
    for row in placed.block.getRows():
        box = placed.box(row.getBBox())
        report.expect(box[1] >= strip_y0 - TOLERANCE and box[3] <= strip_y1 + TOLERANCE, "keep-out",
                      f"row {row.getName()} lies outside the strip")
    check_keepouts(report, placed, list(boxes.values()))

    # Root clock gates beside the tiles' clock pins
    for index, inst in tiles.items():
        clock = inst.findITerm("core_clk")
        drivers = [i.getInst() for i in clock.getNet().getITerms() if i.isOutputSignal()]
        gate = drivers[0] if drivers else None
        if not report.expect(gate is not None and gate.getMaster().getName().startswith("ICG"), "clock gates",
                             f"{inst.getName()} clock comes from no clock gate"):
            continue
        pin_x = centre(placed.box(clock.getBBox()))[0]
        gate_box = placed.box(gate.getBBox())
        report.expect(abs(centre(gate_box)[0] - pin_x) <= 2.0, "clock gates",
                      f"{gate.getName()} lies {abs(centre(gate_box)[0] - pin_x):.2f} um from its tile's clock pin")

    # Pins
    strip_middle = (strip_y0 + strip_y1) / 2
    span = float(settings.get("pin_span", 60.0))
    for bterm in placed.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = placed.port_pins(bterm)
        if not report.expect(len(pins) == 1, "pins", f"{name} has {len(pins)} pin shapes"):
            continue
        layer, box = pins[0]
        east = name.startswith(("chl_", "qry_", "scan_out"))
        side = "east" if east else "west"
        report.expect(edge_of(die, box) == [side], "pins", f"{name} on {edge_of(die, box)}, expected {side}")
        report.expect(layer in target["pin_layers"], "pins", f"{name} on {layer}")
        report.expect(abs(centre(box)[1] - strip_middle) <= span / 2 + 1.0, "pins",
                      f"{name} at y {centre(box)[1]:.2f} um, beyond {span / 2:.0f} um from the strip middle")

    # Scan: tile chains through the rows, the top's own flops on 8 and 9
    lengths, tile_chains = check_chains(report, "monal_fst", placed, range(target["scan_chains"]), True)
    for chain, members in tile_chains.items():
        expected = rows["A"] if chain < 4 else rows["B"] if chain < 8 else []
        bit = f"[{chain % 4}]"
        got = [(inst.getName(), b) for inst, b in members]
        want = [(inst.getName(), bit) for inst in expected]
        report.expect(got == want, "scan", f"chain {chain} passes tiles {got[:3]}..., expected row order")
    return lengths


# -----------------------------------------------------------------------------
# Routed trunk
# -----------------------------------------------------------------------------
TRUNK_PREFIX = "clock_trunk"
TRUNK_LAYERS = ("M6", "M7")
# The pieces below M6 that join one another form groups. A group is a pin's
# via stack when it touches one of the net's pins (within PIN_TOUCH) and
# stays within PIN_ACCESS of it. Every other group is a stray piece of the
# trunk: a group between two M6 or M7 wires, whatever its length, or one
# that runs away from its pin. A via stack may step aside on M3 to M5 where
# a pair of M6 power stripes lies over the pin: the pair is 0.67 um high,
# and the trunk's rule doubles the spacing to it, which put the landing
# 1.05 um from the pin of gen_tile[15]'s root gate (run top-13).
PIN_TOUCH = 0.2
PIN_ACCESS = 1.5


def below_trunk(layer):
    return layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) < ROUTING_LAYERS.index(TRUNK_LAYERS[0])


def wire_shapes(design, net):
    """(layer, box in um) of every wire segment and patch in a net's detailed route."""
    odb = design.odb
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes, points = [], {}
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            raw = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = (raw[0], raw[1])
            if last is not None and point != last:
                shapes.append((layer.getName(), (min(last[0], point[0]), min(last[1], point[1]),
                                                 max(last[0], point[0]), max(last[1], point[1]))))
            last = point
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.RECT and last is not None:
            # The binding cannot return a patch's offsets, so a patch counts at its anchor point.
            shapes.append((layer.getName(), (last[0], last[1], last[0], last[1])))
    return [(name, tuple(design.um(v) for v in box)) for name, box in shapes]


def guide_shapes(design, net):
    """(layer, box in um) of a net's global-route guides."""
    return [(guide.getLayer().getName(), design.box(guide.getBox())) for guide in net.getGuides()]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def lower_groups(shapes):
    """The shapes below M6, in groups of shapes that join one another: a
    segment's end or a via's landing on another's end. Guides, which are
    boxes, join where they overlap."""
    lower = [(layer, box) for layer, box in shapes if below_trunk(layer)]
    parent = list(range(len(lower)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def touch(a, b):
        return a[0] <= b[2] + TOLERANCE and b[0] <= a[2] + TOLERANCE \
            and a[1] <= b[3] + TOLERANCE and b[1] <= a[3] + TOLERANCE

    for i in range(len(lower)):
        for j in range(i + 1, len(lower)):
            if touch(lower[i][1], lower[j][1]):
                parent[root(i)] = root(j)
    groups = {}
    for index, shape in enumerate(lower):
        groups.setdefault(root(index), []).append(shape)
    return list(groups.values())


def via_stack(group, pin):
    """A group of lower shapes that touches the pin and stays near it."""
    near = grow(pin, PIN_TOUCH)
    reach = grow(pin, PIN_ACCESS)
    touches = any(box[0] <= near[2] and near[0] <= box[2] and box[1] <= near[3] and near[1] <= box[3]
                  for _, box in group)
    return touches and all(inside(box, reach) for _, box in group)


def inside(box, outer):
    return box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE \
        and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE


def check_trunk(report, routed):
    """Every trunk net routed on M6 and M7, lower layers only at its pins."""
    nets = sorted((net for net in routed.block.getNets() if net.getName().startswith(TRUNK_PREFIX)),
                  key=lambda net: net.getName())
    lengths, sources = {}, {"wires": 0, "guides": 0}
    if not report.expect(nets, "trunk", f"no net named {TRUNK_PREFIX}*"):
        return nets, lengths, sources
    for net in nets:
        name = net.getName()
        pins = [routed.box(iterm.getBBox()) for iterm in net.getITerms()]
        shapes, source = wire_shapes(routed, net), "wires"
        if not shapes:
            shapes, source = guide_shapes(routed, net), "guides"
        if not report.expect(shapes, "trunk", f"{name} has neither wires nor guides"):
            continue
        sources[source] += 1
        for layer, box in shapes:
            lengths[layer] = lengths.get(layer, 0.0) + max(box[2] - box[0], box[3] - box[1])
        stray = {}
        for group in lower_groups(shapes):
            if not any(via_stack(group, pin) for pin in pins):
                for layer, box in group:
                    stray.setdefault(layer, []).append((max(box[2] - box[0], box[3] - box[1]), box))
        for layer, pieces in stray.items():
            report.strays.extend((name, layer, box) for _, box in pieces)
        report.expect(not stray, "trunk", f"{name} leaves M6 and M7 away from its pins: " + ", ".join(
            f"{layer} {sum(e for e, _ in pieces):.2f} um in {len(pieces)} {source[:-1]} pieces from "
            f"({pieces[0][1][0]:.2f}, {pieces[0][1][1]:.2f})" for layer, pieces in sorted(stray.items())))
    return nets, lengths, sources


def run_routed_check(level, routed_path):
    report = Report()
    routed = Design(routed_path)
    nets, lengths, sources = check_trunk(report, routed)
    summary = f"{level} trunk: {len(nets)} nets, {sources['wires']} by wires, {sources['guides']} by guides; " + \
        ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lengths.items()))
    return report, summary


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def run_check(level, floorplan_path, placed_path, settings_path):
    report = Report()
    settings = read_settings(settings_path)
    floorplan = Design(floorplan_path)
    placed = Design(placed_path)
    check_settings(report, level, settings)
    utilization = check_utilization(report, level, floorplan)
    check_supply_pins(report, level, placed)
    if level == "fst_tile":
        lengths = check_tile(report, settings, floorplan, placed)
    else:
        lengths = check_top(report, settings, floorplan, placed)
    summary = f"{level}: starting utilization {utilization:.3f}, chains " + \
        ", ".join(f"{k}:{v}" for k, v in sorted(lengths.items()))
    return report, summary


def main_check(args):
    settings = args.settings or os.path.join(ROOT, "flow", args.level, "settings.tcl")
    try:
        report, summary = run_check(args.level, args.floorplan, args.placed, settings)
    except Exception as error:  # a check that cannot run fails
        print(f"CHECK ERROR {args.level}: {error}")
        return 2
    print(summary)
    for failure in report.failures:
        print(f"MISS {failure}")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"FLOORPLAN CHECK {verdict} {args.level}: {report.passes} passed, {len(report.failures)} missed")
    return 1 if report.failures else 0


def main_routed(args):
    try:
        report, summary = run_routed_check(args.level, args.routed)
    except Exception as error:  # a check that cannot run fails
        print(f"CHECK ERROR {args.level} trunk: {error}")
        return 2
    print(summary)
    if args.strays:
        with open(args.strays, "w") as handle:
            for net, layer, box in report.strays:
                handle.write(f"{net} {layer} " + " ".join(f"{value:.3f}" for value in box) + "\n")
    for failure in report.failures:
        print(f"MISS {failure}")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"TRUNK CHECK {verdict} {args.level}: {report.passes} passed, {len(report.failures)} missed")
    return 1 if report.failures else 0


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def mutate(level, name, design, settings_path, workdir):
    """Apply one deliberate fault to a copy; return the paths to check."""
    import odb
    block = design.block
    settings_copy = os.path.join(workdir, f"{name}.settings.tcl")
    shutil.copy(settings_path, settings_copy)
    if name == "routing_layer":
        text = open(settings_copy).read()
        text = re.sub(r"(set\s+max_routing_layer\s+)\S+", r"\1M9", text)
        open(settings_copy, "w").write(text)
    elif name == "chain_pin_offset":
        bterm = next(b for b in block.getBTerms() if b.getName().startswith("chain_out_"))
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                odb.dbBox_destroy(shape)
                odb.dbBox_create(bpin, layer, x0, y0 + 48, x1, y1 + 48)
    elif name == "die_aspect":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + 3000))
    elif name == "broken_chain":
        flop = next(i for i in block.getInsts() if i.getMaster().getName() == SCAN_FLOP)
        flop.findITerm("SI").disconnect()
    elif name == "tile_orientation":
        tile = next(i for i in block.getInsts() if tile_index(i.getName()) == 0)
        status = tile.getPlacementStatus()
        tile.setPlacementStatus("PLACED")
        tile.setOrient("MX")
        tile.setPlacementStatus(status)
    placed_copy = os.path.join(workdir, f"{name}.odb")
    odb.write_db(design.db, placed_copy)
    return placed_copy, settings_copy


def selftest_inner(args):
    level = args.level
    if args.routed:
        return selftest_routed_only(level, args.routed)
    build = os.path.join(ROOT, "build", "flow", level)
    floorplan_path = args.floorplan or os.path.join(build, "2_floorplan.odb")
    placed_path = args.placed or os.path.join(build, "4_place.odb")
    settings_path = args.settings or os.path.join(ROOT, "flow", level, "settings.tcl")
    faults = {
        "fst_tile": ["routing_layer", "chain_pin_offset", "die_aspect", "broken_chain"],
        "monal_fst": ["routing_layer", "tile_orientation", "broken_chain"],
    }[level]
    expected = {"routing_layer": "settings", "chain_pin_offset": "pins", "die_aspect": "aspect",
                "broken_chain": "scan", "tile_orientation": "tiles"}
    failed = 0
    try:
        report, summary = run_check(level, floorplan_path, placed_path, settings_path)
    except Exception as error:
        print(f"SELFTEST ERROR {level}: the clean database cannot be checked: {error}")
        return 2
    if report.failures:
        print(f"SELFTEST FAIL {level}: the clean database misses {len(report.failures)} targets,"
              f" so the faults prove nothing: {report.failures[:2]}")
        return 1
    print(f"clean {level}: {report.passes} passed")
    with tempfile.TemporaryDirectory() as workdir:
        for fault in faults:
            design = Design(placed_path)
            placed_copy, settings_copy = mutate(level, fault, design, settings_path, workdir)
            report, _ = run_check(level, floorplan_path, placed_copy, settings_copy)
            caught = [f for f in report.failures if f.startswith(expected[fault] + ":")]
            status = "caught" if caught else "MISSED"
            failed += 0 if caught else 1
            print(f"fault {fault:18s} {status}: {caught[0] if caught else report.failures[:1]}")
    count = len(faults)
    if level == "monal_fst":
        routed_path = args.routed or os.path.join(build, "7_eco.odb")
        try:
            routed_count, routed_failed = selftest_routed(level, routed_path)
        except Exception as error:
            print(f"SELFTEST ERROR {level}: the routed trunk cannot be checked: {error}")
            return 2
        if routed_count is None:
            return 1
        count += routed_count
        failed += routed_failed
    verdict = "FAIL" if failed else "PASS"
    print(f"SELFTEST {verdict} {level}: {count - failed} of {count} faults caught")
    return 1 if failed else 0


def selftest_routed_only(level, routed_path):
    try:
        count, failed = selftest_routed(level, routed_path)
    except Exception as error:
        print(f"SELFTEST ERROR {level}: the routed trunk cannot be checked: {error}")
        return 2
    if count is None:
        return 1
    verdict = "FAIL" if failed else "PASS"
    print(f"SELFTEST {verdict} {level} trunk: {count - failed} of {count} faults caught")
    return 1 if failed else 0


def encode_route(design, net, stray_layer=None, stray_kind="piece"):
    """Give a net a clean route in place of its own: a via stack at every pin, M7 to the first
    pin's row and M6 along it. With a stray layer, add on it a 20 um piece beside the M6 run
    (piece), a 0.3 um jog in the middle of the run (jog), or a 5 um run from the first pin's
    via stack (pin_run)."""
    odb = design.odb
    tech = design.db.getTech()
    layers = {name: tech.findLayer(name) for name in ROUTING_LAYERS}
    vias = {}
    for via in tech.getVias():
        bottom, top = via.getBottomLayer(), via.getTopLayer()
        if bottom is None or top is None or bottom.getName() not in ROUTING_LAYERS[:-1]:
            continue
        if ROUTING_LAYERS[ROUTING_LAYERS.index(bottom.getName()) + 1] == top.getName():
            if bottom.getName() not in vias or via.isDefault():
                vias[bottom.getName()] = via
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    row = pins[0][1]
    xs = [x for x, _ in pins]
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    if max(xs) > min(xs):
        encoder.newPath(layers["M6"], "ROUTED")
        encoder.addPoint(min(xs), row)
        encoder.addPoint(max(xs), row)
    for x, y in pins:
        encoder.newPath(layers["M1"], "ROUTED")
        encoder.addPoint(x, y)
        for name in ROUTING_LAYERS[:ROUTING_LAYERS.index("M7")]:
            encoder.addTechVia(vias[name])
        if y != row:
            encoder.addPoint(x, row)
        encoder.addTechVia(vias["M6"])
    if stray_layer:
        start, length = (min(xs) + max(xs)) // 2, 20 * design.dbu
        if stray_kind == "jog":
            length = int(0.3 * design.dbu)
        elif stray_kind == "pin_run":
            start, row, length = pins[0][0], pins[0][1], 5 * design.dbu
        encoder.newPath(layers[stray_layer], "ROUTED")
        encoder.addPoint(start, row)
        encoder.addPoint(start + length, row)
    encoder.end()


def selftest_routed(level, routed_path):
    """Clean routes on the routed database's trunk pass; a piece on M4, a short jog on M5, a run
    on M4 from a pin and an unrouted net fail.
    Returns (faults, missed), or (None, None) when the clean routes miss."""
    design = Design(routed_path)
    nets = [net for net in design.block.getNets() if net.getName().startswith(TRUNK_PREFIX)]
    if not nets:
        raise ValueError(f"{routed_path} has no net named {TRUNK_PREFIX}*")
    for net in nets:
        encode_route(design, net)
    report = Report()
    check_trunk(report, design)
    if report.failures:
        print(f"SELFTEST FAIL {level}: the clean trunk routes miss {len(report.failures)} targets,"
              f" so the faults prove nothing: {report.failures[:2]}")
        return None, None
    print(f"clean {level} trunk: {report.passes} passed on {len(nets)} rerouted nets")
    victim = nets[len(nets) // 2]
    missed = 0
    faults = ("trunk_on_m4", "trunk_jog_m5", "trunk_pin_run_m4", "trunk_unrouted")
    for fault in faults:
        if fault == "trunk_on_m4":
            encode_route(design, victim, "M4")
            pattern = f"trunk: {victim.getName()} leaves M6 and M7 away from its pins: M4 20.00 um"
        elif fault == "trunk_jog_m5":
            encode_route(design, victim, "M5", "jog")
            pattern = f"trunk: {victim.getName()} leaves M6 and M7 away from its pins: M5 0.30 um"
        elif fault == "trunk_pin_run_m4":
            encode_route(design, victim, "M4", "pin_run")
            pattern = f"trunk: {victim.getName()} leaves M6 and M7 away from its pins: M4 5.00 um"
        else:
            design.odb.dbWire_destroy(victim.getWire())
            victim.clearGuides()
            pattern = f"trunk: {victim.getName()} has neither wires nor guides"
        report = Report()
        check_trunk(report, design)
        caught = [failure for failure in report.failures if failure.startswith(pattern)]
        missed += 0 if caught else 1
        print(f"fault {fault:18s} {'caught' if caught else 'MISSED'}: {caught[0] if caught else report.failures[:1]}")
        encode_route(design, victim)
    return len(faults), missed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(TARGETS), default="fst_tile")
    parser.add_argument("--floorplan", help="floorplan database (starting utilization)")
    parser.add_argument("--placed", help="placed database")
    parser.add_argument("--settings", help="flow settings, default flow/LEVEL/settings.tcl")
    parser.add_argument("--routed", help="routed database, whose clock trunk is held to M6 and M7")
    parser.add_argument("--strays", help="with --routed, write each trunk piece below M6 away from a pin"
                        " to this file, one 'net layer x0 y0 x1 y1' in um a line")
    parser.add_argument("--selftest", action="store_true", help="run the check on deliberately broken copies")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        # Plain Python: run again inside OpenROAD, whose interpreter has odb.
        if shutil.which("openroad") is None:
            print("CHECK ERROR: openroad is not on PATH")
            return 2
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command, stdout=sys.stdout, stderr=subprocess.STDOUT)

    if args.selftest:
        return selftest_inner(args)
    if args.routed and not args.floorplan and not args.placed:
        return main_routed(args)
    if not args.floorplan or not args.placed:
        parser.error("--floorplan and --placed are required, or --routed alone")
    status = main_check(args)
    if args.routed:
        status = max(status, main_routed(args))
    return status


if __name__ == "__main__":
    sys.exit(main())
