#!/usr/bin/env python3
# =============================================================================
# area_breakdown.py  Tile cell area by unit and by kind
# =============================================================================
import argparse
import collections
import glob
import gzip
import os
import re
import sys

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
ARITHMETIC = ("XOR2", "XNOR2", "MAJ", "FA", "HA", "AO21", "AND2")
BUFFERS = ("BUF", "INV", "CKINV", "HB")
TIES = ("TIEHI", "TIELO")
CONSTANT_REGISTERS = ("round_constant", "issue_constant_q")


class BreakdownError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.outputs = set()
        self.kind = "logic"


def read_liberty(directory):
    paths = []
    for group in LIBERTY_GROUPS:
        for vt in ("LVT", "RVT", "SLVT"):
            paths += glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_SS_*.lib*"))
    if not paths:
        raise BreakdownError(f"no SS Liberty files in {directory}")
    cells = {}
    for path in sorted(paths):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = Cell(text[6:text.index(")")].strip('" '))
                    cells.setdefault(cell.name, cell)
                    cell = cells[cell.name]
                elif cell is None:
                    continue
                elif text.startswith("area ") and cell.area is None:
                    cell.area = float(text.split(":")[1].strip(" ;"))
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip('" ')
                elif text.startswith("direction ") and "output" in text:
                    cell.outputs.add(pin)
                elif text.startswith(("ff (", "latch (")):
                    cell.kind = "register"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(rf"^([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|\d+'[bhd][0-9a-fA-FxXzZ]+)?\s*\)")
ASSIGN = re.compile(rf"^assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'[bhd][0-9a-fA-F]+)$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


def net_name(text):
    text = re.sub(r"\s+", "", text)
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.outputs = set()
        self.aliases = {}
        with open(path) as stream:
            source = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
        if source.count("module ") != 1 or "endmodule" not in source:
            raise BreakdownError(f"{path}: expected one flat module")
        body = source[source.index("module "):source.rindex("endmodule")]
        for number, statement in enumerate(body.split(";")[1:], 1):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(1) == "output":
                    self.add_outputs(declaration)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise BreakdownError(f"{path}: cannot parse statement {number}: {statement[:80]!r}")
            master, name, body_text = instance.groups()
            connections = CONNECTION.findall(body_text)
            if CONNECTION.sub("", body_text).strip(" \t\n,"):
                raise BreakdownError(f"{path}: cannot parse the connections of {net_name(name)}")
            pins = {pin: net_name(net) for pin, net in connections if net}
            if master not in cells or cells[master].area is None:
                raise BreakdownError(f"{path}: cell {master} ({net_name(name)}) has no Liberty area")
            self.instances[net_name(name)] = (cells[master], pins)
        self.outputs = {self.resolve(net) for net in self.outputs}

    def add_outputs(self, declaration):
        for name in declaration.group(5).split(","):
            name = net_name(name)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.outputs.add(f"{name}[{bit}]")
            else:
                self.outputs.add(name)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def graph(self):
        drivers, loads = {}, collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in cell.outputs:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
        return drivers, loads


def area(netlist):
    return sum(cell.area for cell, _ in netlist.instances.values())


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
def unit_of(name):
    if name.startswith(CONSTANT_REGISTERS):
        return "round constants"
    if not name.startswith("u_") or "." not in name:
        return "tile"
    parts = name.split(".")
    if parts[0] == "u_sbox" and parts[1] in ("u_multiply", "u_square"):
        return f"u_sbox.{parts[1]}"
    return parts[0]


def units(netlist, scan_area):
    drivers, loads = netlist.graph()
    names = []
    index = {}

    def bit(unit):
        if unit not in index:
            index[unit] = 1 << len(names)
            names.append(unit)
        return index[unit]

    # Forward reach of every gate, from the endpoints back
    gates = [name for name, (cell, _) in netlist.instances.items() if cell.kind == "logic"]
    fanout = {}
    for name in gates:
        cell, pins = netlist.instances[name]
        fanout[name] = [netlist.resolve(net) for pin, net in pins.items() if pin in cell.outputs]
    pending = {name: 0 for name in gates}
    for name in gates:
        for net in fanout[name]:
            pending[name] += sum(1 for load, _ in loads[net] if load in pending)
    reach = {}
    ready = [name for name in gates if pending[name] == 0]
    while ready:
        name = ready.pop()
        mask = 0
        for net in fanout[name]:
            if net in netlist.outputs:
                mask |= bit("ports")
            for load, _ in loads[net]:
                if load in reach:
                    mask |= reach[load]
                elif load not in pending:
                    mask |= bit(unit_of(load))
        reach[name] = mask
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            driver = drivers.get(netlist.resolve(net))
            if pin not in cell.outputs and driver in pending:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    if len(reach) != len(gates):
        raise BreakdownError(f"combinational loop through {len(gates) - len(reach)} gates")

    table = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name, (cell, _) in netlist.instances.items():
        if cell.kind != "logic":
            row = table[unit_of(name)]
            row[0] += 1
            row[1] += cell.area
            row[4] += scan_area - cell.area if cell.name.startswith("DFFHQN") else 0.0
            continue
        reached = [unit for unit in names if reach[name] & index[unit]] or ["unloaded"]
        for unit in reached:
            table[unit][2] += 1 / len(reached)
            table[unit][3] += cell.area / len(reached)
    return table, constant_cone(netlist, drivers)


# Gates in the fan-in of the constant registers, up to the first registers
def constant_cone(netlist, drivers):
    seen, sources = set(), set()
    stack = [netlist.resolve(pins["D"]) for name, (cell, pins) in netlist.instances.items()
             if cell.kind == "register" and name.startswith("round_constant")]
    while stack:
        driver = drivers.get(stack.pop())
        if driver is None or driver in seen:
            continue
        cell, pins = netlist.instances[driver]
        if cell.kind != "logic":
            sources.add(re.sub(r"\[\d+\].*", "", driver))
            continue
        seen.add(driver)
        stack += [netlist.resolve(net) for pin, net in pins.items() if pin not in cell.outputs]
    return len(seen), sum(netlist.instances[name][0].area for name in seen), sorted(sources)


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------
def is_gate(netlist, name):
    return netlist.instances[name][0].kind == "logic"


def gate_inputs(netlist, name):
    cell, pins = netlist.instances[name]
    return [netlist.resolve(net) for pin, net in pins.items() if pin not in cell.outputs]


def kinds(netlist, cells):
    drivers, loads = netlist.graph()

    # Enable multiplexers. The flop has only QN, so its own state reaches the
    # gate on D directly or through one gate, the hold term, which is counted
    # with the multiplexer when it loads nothing else.
    muxes = set()
    enabled = 0
    constant = unloaded = 0
    for name, (cell, pins) in netlist.instances.items():
        if cell.kind != "register" or "D" not in pins or "QN" not in pins:
            continue
        state = netlist.resolve(pins["QN"])
        driver = drivers.get(netlist.resolve(pins["D"]))
        if "'" in pins["D"] or driver is not None and netlist.instances[driver][0].name.startswith(TIES):
            constant += 1
        if not loads[state] and state not in netlist.outputs:
            unloaded += 1
        if driver is None or not is_gate(netlist, driver) or netlist.instances[driver][0].name.startswith(BUFFERS):
            continue
        for net in gate_inputs(netlist, driver):
            term = drivers.get(net)
            if net == state:
                muxes.add(driver)
                break
            if term is not None and is_gate(netlist, term) and state in gate_inputs(netlist, term):
                muxes.add(driver)
                if len(loads[net]) == 1:
                    muxes.add(term)
                break
        if driver in muxes:
            enabled += 1

    table = collections.OrderedDict((kind, [0, 0.0]) for kind in (
        "flip-flops", "clock gates (ICG)", "tie cells", "enable multiplexers", "buffers and inverters",
        "arithmetic", "other logic"))
    scan_area = 0.0
    for name, (cell, _) in netlist.instances.items():
        if cell.kind == "register":
            kind = "flip-flops"
            scan_area += cells[SCAN_FLOP].area if cell.name.startswith("DFFHQN") else cell.area
        elif cell.kind == "gate":
            kind = "clock gates (ICG)"
        elif cell.name.startswith(TIES):
            kind = "tie cells"
        elif name in muxes:
            kind = "enable multiplexers"
        elif cell.name.startswith(BUFFERS):
            kind = "buffers and inverters"
        elif re.match(rf"({'|'.join(ARITHMETIC)})x", cell.name):
            kind = "arithmetic"
        else:
            kind = "other logic"
        table[kind][0] += 1
        table[kind][1] += cell.area
    return table, scan_area, enabled, (constant, unloaded)


# -----------------------------------------------------------------------------
# Routed netlist
# -----------------------------------------------------------------------------
def name_pattern(name):
    prefix = re.match(r"[A-Za-z][A-Za-z_]*?(?=_?\d)", name)
    if prefix:
        return prefix.group(0)
    return "synthesized name_N" if re.search(r"_\d+$", name) else name


def routed_changes(synthesized, routed):
    added = collections.defaultdict(lambda: [0, 0.0])
    spares = collections.defaultdict(lambda: [0, 0.0])
    resized = [0, 0.0]
    for name, (cell, _) in routed.instances.items():
        if name.startswith("spare_"):
            row = spares[cell.name]
        elif name not in synthesized.instances:
            row = added[(name_pattern(name), cell.name)]
        else:
            before = synthesized.instances[name][0]
            if before.name != cell.name:
                resized[0] += 1
                resized[1] += cell.area - before.area
            continue
        row[0] += 1
        row[1] += cell.area
    removed = [name for name in synthesized.instances if name not in routed.instances]
    removed_area = sum(synthesized.instances[name][0].area for name in removed)
    return added, spares, resized, (len(removed), removed_area)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def rule(width=82):
    print("-" * width)


def report(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    registers = sum(1 for cell, _ in netlist.instances.values() if cell.kind == "register")
    if registers == 0:
        raise BreakdownError(f"{arguments.netlist}: no registers found")

    by_unit, (cone_gates, cone_area, cone_sources) = units(netlist, cells[SCAN_FLOP].area)
    total = area(netlist)
    print(f"Netlist {arguments.netlist}")
    print(f"Cells {len(netlist.instances)}, area {total:.1f} um2 (SS Liberty areas)")
    print()
    print("By unit. Gates are split equally over the units their forward cone reaches.")
    print(f"The last column counts every DFFHQN as {SCAN_FLOP}.")
    rule()
    print(f"{'unit':<22}{'flops+ICG':>10}{'seq um2':>10}{'gates':>10}{'gate um2':>10}{'um2':>10}{'scan um2':>10}")
    rule()
    for unit in sorted(by_unit, key=lambda unit: -(by_unit[unit][1] + by_unit[unit][3])):
        flops, flop_area, gates, gate_area, swap = by_unit[unit]
        print(f"{unit:<22}{flops:>10}{flop_area:>10.1f}{gates:>10.0f}{gate_area:>10.1f}"
              f"{flop_area + gate_area:>10.1f}{flop_area + gate_area + swap:>10.1f}")
    rule()
    print(f"Round-constant cone: {cone_gates} gates, {cone_area:.1f} um2, from {', '.join(cone_sources)}")
    print()

    by_kind, scan_area, enabled, (constant, unloaded) = kinds(netlist, cells)
    flop_area = by_kind["flip-flops"][1]
    print("By kind. Arithmetic is by cell type: " + ", ".join(ARITHMETIC) + " of every drive and threshold.")
    rule()
    print(f"{'kind':<26}{'cells':>10}{'um2':>10}{'share':>10}")
    rule()
    for kind, (count, kind_area) in by_kind.items():
        print(f"{kind:<26}{count:>10}{kind_area:>10.2f}{100 * kind_area / total:>9.1f}%")
    rule()
    print(f"{'total':<26}{len(netlist.instances):>10}{total:>10.1f}")
    print(f"{'flops as ' + SCAN_FLOP:<26}{registers:>10}{scan_area:>10.1f}")
    print(f"{'total after scan swap':<26}{len(netlist.instances):>10}{total - flop_area + scan_area:>10.1f}")
    print(f"Enable multiplexers serve {enabled} flops. A multiplexer is the gate on D that takes the flop's")
    print("QN directly or through one gate, plus that gate when it drives nothing else.")
    print(f"Flops with a constant D: {constant}. Flops with QN unloaded: {unloaded}.")

    if arguments.routed:
        routed = Netlist(arguments.routed, cells)
        added, spares, resized, removed = routed_changes(netlist, routed)
        print()
        print(f"Routed netlist {arguments.routed}")
        print(f"Cells {len(routed.instances)}, area {area(routed):.1f} um2")
        print("Cells added after synthesis, by name pattern and master")
        rule()
        print(f"{'pattern':<26}{'master':<26}{'cells':>10}{'um2':>10}")
        rule()
        for (pattern, master), (count, added_area) in sorted(added.items(), key=lambda item: -item[1][1]):
            print(f"{pattern:<26}{master:<26}{count:>10}{added_area:>10.1f}")
        rule()
        print(f"{'added':<52}{sum(v[0] for v in added.values()):>10}{sum(v[1] for v in added.values()):>10.1f}")
        print(f"{'spares':<52}{sum(v[0] for v in spares.values()):>10}{sum(v[1] for v in spares.values()):>10.1f}")
        for master, (count, spare_area) in sorted(spares.items()):
            print(f"  {master:<50}{count:>10}{spare_area:>10.1f}")
        print(f"{'same name, other master':<52}{resized[0]:>10}{resized[1]:>10.1f}")
        print(f"{'removed':<52}{removed[0]:>10}{-removed[1]:>10.1f}")


def main():
    parser = argparse.ArgumentParser(description="Cell area of a flat tile netlist by unit and by kind.")
    parser.add_argument("netlist", help="synthesized gate netlist")
    parser.add_argument("--routed", help="routed netlist of the same tile")
    parser.add_argument("--liberty", default=LIBERTY_DIR, help="folder of the SS Liberty files")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
