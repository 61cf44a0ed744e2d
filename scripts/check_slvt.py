#!/usr/bin/env python3
# =============================================================================
# check_slvt.py  SLVT share of a level's standard cells
# =============================================================================
"""Count a level's standard cells by threshold flavour and hold the SLVT share to its cap.

    python3 scripts/check_slvt.py build/flow/fst_tile/7_eco.odb
    python3 scripts/check_slvt.py build/flow/monal_fst/7_eco.odb --tile build/flow/fst_tile/7_eco.odb
    python3 scripts/check_slvt.py --selftest

Exit status 1 above the cap, 2 when the check cannot run.
"""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.abspath(__file__)
LIMIT_PERCENT = 32.0
FLAVOURS = ("LVT", "RVT", "SLVT")
SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Fill, decap and well taps have no signal pin and no threshold choice, so
# they stay out of the count. Tie cells drive logic and are counted.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}


class CheckError(Exception):
    pass


def openroad_command(arguments):
    return ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", SCRIPT] + arguments


# -----------------------------------------------------------------------------
# Counting
# -----------------------------------------------------------------------------
def is_physical_only(master):
    if master.getType() in PHYSICAL_TYPES:
        return True
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def read_block(path):
    import odb
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return db, chip.getBlock()


def count_block(block):
    """Cells by flavour, physical-only cells by master and macros by master."""
    cells = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros[name] += 1
        elif is_physical_only(master):
            physical[name] += 1
        else:
            match = FLAVOUR_PATTERN.search(name)
            if match:
                cells[SUFFIXES[match.group(1)]] += 1
            else:
                unknown[name] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:5])
        raise CheckError(f"{block.getName()}: cells of no known threshold flavour: {listed}")
    return {"cells": cells, "physical": physical, "macros": macros}


def share(cells):
    total = sum(cells[flavour] for flavour in FLAVOURS)
    return total, (100.0 * cells["SLVT"] / total if total else 0.0)


def measure(path, tile_path=None):
    """Rows of (part, cells by flavour) and the physical-only counts of each database."""
    _, block = read_block(path)
    level = count_block(block)
    rows = [(block.getName(), level["cells"])]
    physical = [(block.getName(), level["physical"])]
    macros = level["macros"]
    if tile_path is None:
        if macros:
            raise CheckError(f"{block.getName()} holds macros {sorted(macros)}: give the tile database with --tile")
        return rows, physical

    _, tile_block = read_block(tile_path)
    tile = count_block(tile_block)
    if tile["macros"]:
        raise CheckError(f"{tile_block.getName()} holds macros {sorted(tile['macros'])} itself")
    copies = macros.get(tile_block.getName(), 0)
    if copies == 0:
        raise CheckError(f"{block.getName()} holds no instance of {tile_block.getName()}")
    others = sorted(set(macros) - {tile_block.getName()})
    if others:
        raise CheckError(f"{block.getName()} holds macros with no database: {others}")
    flat = collections.Counter(level["cells"])
    for flavour, count in tile["cells"].items():
        flat[flavour] += copies * count
    rows = [(f"{tile_block.getName()} (each)", tile["cells"]),
            (f"{block.getName()} own", level["cells"]),
            (f"{block.getName()} flat ({copies} x {tile_block.getName()})", flat)]
    physical.append((tile_block.getName(), tile["physical"]))
    return rows, physical


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def run_check(path, tile_path, limit):
    rows, physical = measure(path, tile_path)
    print(f"SLVT share of the logic standard cells, cap {limit:.1f}%")
    print(f"  {'Part':<36} {'LVT':>9} {'RVT':>9} {'SLVT':>9} {'Cells':>9} {'SLVT %':>8}")
    misses = []
    for part, cells in rows:
        total, percent = share(cells)
        print(f"  {part:<36} {cells['LVT']:>9} {cells['RVT']:>9} {cells['SLVT']:>9} {total:>9} {percent:>8.2f}")
        if total == 0:
            misses.append(f"{part} has no logic standard cell")
        elif cells["SLVT"] * 100.0 > limit * total:
            misses.append(f"{part} SLVT share {percent:.2f}% is above {limit:.1f}%")
    for name, counts in physical:
        listed = ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"
        print(f"  Physical-only cells of {name}, not counted: {listed}")
    for miss in misses:
        print(f"MISS {miss}")
    level = rows[-1][0].split()[0]
    print(f"SLVT CHECK {'FAIL' if misses else 'PASS'} {level}")
    return 1 if misses else 0


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def newest(level):
    for stage in ("7_eco", "6_route", "5_cts", "4_place"):
        path = os.path.join(ROOT, "build", "flow", level, f"{stage}.odb")
        if os.path.isfile(path):
            return path
    raise CheckError(f"no database of {level} to test on")


def swap_to_slvt(source, target, count):
    """Copy a database with up to count RVT or LVT cells moved to their SLVT twin; return the number moved."""
    import odb
    db, block = read_block(source)
    moved = 0
    for inst in block.getInsts():
        if moved >= count:
            break
        master = inst.getMaster()
        match = FLAVOUR_PATTERN.search(master.getName())
        if master.isBlock() or is_physical_only(master) or not match or match.group(1) == "SL":
            continue
        twin = db.findMaster(master.getName()[:match.start()] + "_ASAP7_75t_SL")
        if twin is not None and inst.swapMaster(twin):
            moved += 1
    odb.write_db(db, target)
    return moved


def add_unknown_cell(source, target):
    """Copy a database with one cell whose master carries no flavour suffix."""
    import odb
    db, block = read_block(source)
    template = next(inst.getMaster() for inst in block.getInsts()
                    if FLAVOUR_PATTERN.search(inst.getMaster().getName()) and not is_physical_only(inst.getMaster()))
    library = odb.dbLib.create(db, "planted", db.getTech())
    master = odb.dbMaster.create(library, "PLANTED_INV")
    master.setType("CORE")
    master.setWidth(template.getWidth())
    master.setHeight(template.getHeight())
    odb.dbMTerm.create(master, "A", "INPUT", "SIGNAL")
    odb.dbMTerm.create(master, "Y", "OUTPUT", "SIGNAL")
    master.setFrozen()
    odb.dbInst.create(block, master, "planted_inverter")
    odb.write_db(db, target)


def run(arguments):
    result = subprocess.run(openroad_command(arguments), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def figures(output, part):
    for line in output.splitlines():
        if line.strip().startswith(part):
            fields = line.split()
            return [int(value) for value in fields[-5:-1]]
    return None


def selftest():
    work = os.path.join(ROOT, "build", "treecheck", "slvt_selftest")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    tile = newest("fst_tile")
    top = newest("monal_fst")
    failures = []

    def expect(name, arguments, status, pattern):
        got, output = run(arguments)
        with open(os.path.join(work, f"{name}.log"), "w") as log:
            log.write(output)
        ok = got == status and re.search(pattern, output) is not None
        print(f"selftest {name}: exit {got}{' as expected' if ok else f', expected {status} with {pattern!r}'}")
        if not ok:
            failures.append(name)
        return output

    # Real figures, and a cap below them
    _, base = run([tile])
    with open(os.path.join(work, "tile.log"), "w") as log:
        log.write(base)
    counts = figures(base, "fst_tile")
    if counts is None:
        raise CheckError("the tile check printed no figures:\n" + base)
    lvt, rvt, slvt, total = counts
    print(f"selftest tile figures: LVT {lvt}, RVT {rvt}, SLVT {slvt}, cells {total}")
    low_cap = max(0.0, 100.0 * slvt / total - 1.0)
    expect("cap_below_share", [tile, "--limit", f"{low_cap:.2f}"], 1, r"MISS fst_tile SLVT share")

    # Exact accounting of a few swapped cells
    few = os.path.join(work, "tile_few_slvt.odb")
    moved = swap_to_slvt(tile, few, 100)
    output = expect("few_swapped", [few, "--limit", "100"], 0, r"SLVT CHECK PASS")
    swapped = figures(output, "fst_tile")
    if swapped is None or swapped[2:] != [slvt + moved, total]:
        failures.append("few_swapped_count")
        print(f"selftest few_swapped_count: expected SLVT {slvt + moved} of {total}, got {swapped}")

    # A tile pushed 2% over the cap, alone and inside the top
    over = os.path.join(work, "tile_over_cap.odb")
    needed = int(total * (LIMIT_PERCENT + 2.0) / 100.0) - slvt
    swap_to_slvt(tile, over, max(needed, 100))
    expect("tile_over_cap", [over], 1, r"MISS fst_tile SLVT share")
    output = expect("top_over_cap", [top, "--tile", over], 1, r"MISS monal_fst flat")
    flat = figures(output, "monal_fst flat")
    own = figures(output, "monal_fst own")
    each = figures(output, "fst_tile (each)")
    tiles = int(re.search(r"flat \((\d+) x", output).group(1)) if flat else 0
    if not (flat and own and each and tiles and all(flat[i] == own[i] + tiles * each[i] for i in range(4))):
        failures.append("flat_sum")
        print(f"selftest flat_sum: flat {flat} is not own {own} + {tiles} x {each}")

    # Databases the check cannot read or classify
    expect("top_without_tile", [top], 2, r"SLVT CHECK ERROR.*--tile")
    expect("missing_database", [os.path.join(work, "missing.odb")], 2, r"SLVT CHECK ERROR")
    unknown = os.path.join(work, "tile_unknown_cell.odb")
    add_unknown_cell(tile, unknown)
    expect("unknown_flavour", [unknown], 2, r"no known threshold flavour: PLANTED_INV")

    print(f"SLVT SELFTEST {'FAIL: ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's standard cells")
    parser.add_argument("database", nargs="?", help="the level's final database")
    parser.add_argument("--tile", help="the tile's database, for a top that holds tiles")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="SLVT cap in percent of the cells")
    parser.add_argument("--selftest", action="store_true", help="plant faults in copies and expect each miss")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", openroad_command(sys.argv[1:]))

    try:
        if args.selftest:
            return selftest()
        if not args.database:
            parser.error("give a database or --selftest")
        return run_check(args.database, args.tile, args.limit)
    except CheckError as error:
        print(f"SLVT CHECK ERROR: {error}")
        return 2
    except Exception as error:  # a check that cannot run fails
        print(f"SLVT CHECK ERROR: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
