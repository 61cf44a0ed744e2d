# =============================================================================
# check_die_area.py  Die area of a placed or routed level
# =============================================================================
#
# Run as: openroad -python -exit scripts/check_die_area.py --max UM2 DATABASE

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Die area of a placed or routed database.")
    parser.add_argument("--max", type=float, required=True, help="largest die area, um2")
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL: {args.database} does not exist")
        return 1

    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        print(f"FAIL: cannot read {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    if width <= 0 or height <= 0:
        print(f"FAIL: {args.database} has no die area")
        return 1

    area = width * height
    verdict = "PASS" if area <= args.max else "FAIL"
    print(f"{block.getName()}: die {width:.3f} x {height:.3f} um, {area:,.0f} um2, limit {args.max:,.0f} um2")
    print(f"{verdict}: die area {area:,.0f} um2 {'within' if verdict == 'PASS' else 'over'} {args.max:,.0f} um2")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
