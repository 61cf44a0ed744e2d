#!/usr/bin/env python3
# =============================================================================
# compare.py  Tile-pin slack correlation and core clock arrival
# =============================================================================
"""Judge the timing sessions of flat_timing.sh.

    compare.py pins --dir DIR --corner ss:setup --corner ff:hold --csv FILE
    compare.py clocks --arrivals DIR/flat_ss.clocks.csv --csv FILE
    compare.py plant --lib IN --out OUT --pin NAME --shift PS

Exit status 1 on a miss, 2 when the inputs cannot be read.
"""

import argparse
import csv
import os
import re
import sys

CHECKS = ("setup", "hold")


class InputError(Exception):
    pass


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            raise InputError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for line, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            raise InputError(f"{path} line {line}: wrong field count")
    return rows


def number(text):
    return float(text) if text != "" else None


# -----------------------------------------------------------------------------
# Tile-pin slack
# -----------------------------------------------------------------------------
PIN_COLUMNS = ["tile", "pin", "direction", "state", "setup_ps", "hold_ps"]


def load_pins(path):
    rows = read_rows(path, PIN_COLUMNS)
    if not rows:
        raise InputError(f"{path} holds no tile pin")
    return {(row["tile"], row["pin"]): row for row in rows}


def compare_corner(reference, model, corner, checks, tolerance):
    results = []
    for key in sorted(set(reference) | set(model)):
        first = reference.get(key)
        second = model.get(key)
        direction = (first or second)["direction"]
        for check in checks:
            column = f"{check}_ps"
            left = number(first[column]) if first else None
            right = number(second[column]) if second else None
            if left is None and right is None:
                status = "untimed"
                difference = None
            elif left is None or right is None:
                status = "fail"
                difference = None
            else:
                difference = right - left
                status = "fail" if abs(difference) > tolerance else "pass"
            results.append({
                "corner": corner,
                "check": check,
                "tile": key[0],
                "pin": key[1],
                "direction": direction,
                "reference_ps": left,
                "model_ps": right,
                "difference_ps": difference,
                "status": status,
            })
    return results


def text(value):
    return "" if value is None else f"{value:.3f}"


def run_pins(arguments):
    results = []
    for spec in arguments.corner:
        corner, _, names = spec.partition(":")
        checks = [name for name in names.split(",") if name]
        if not checks or any(name not in CHECKS for name in checks):
            raise InputError(f"--corner {spec}: give CORNER:setup, CORNER:hold or CORNER:setup,hold")
        reference = load_pins(os.path.join(arguments.dir, f"{arguments.reference}_{corner}.pins.csv"))
        model = load_pins(os.path.join(arguments.dir, f"{arguments.model}_{corner}.pins.csv"))
        results += compare_corner(reference, model, corner, checks, arguments.tolerance)

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["corner", "check", "tile", "pin", "direction",
                         f"{arguments.reference}_ps", f"{arguments.model}_ps", "difference_ps", "status"])
        for row in results:
            writer.writerow([row["corner"], row["check"], row["tile"], row["pin"], row["direction"],
                             text(row["reference_ps"]), text(row["model_ps"]), text(row["difference_ps"]),
                             row["status"]])

    print(f"Tile-pin slack, {arguments.model} against {arguments.reference}, tolerance {arguments.tolerance:g} ps")
    print(f"{'corner':<7} {'check':<6} {'pins':>6} {'untimed':>8} {'failed':>7} {'worst difference':>17}")
    failed = 0
    for spec in arguments.corner:
        corner, _, names = spec.partition(":")
        for check in names.split(","):
            group = [row for row in results if row["corner"] == corner and row["check"] == check]
            timed = [row for row in group if row["difference_ps"] is not None]
            misses = [row for row in group if row["status"] == "fail"]
            untimed = sum(row["status"] == "untimed" for row in group)
            worst = max((abs(row["difference_ps"]) for row in timed), default=0.0)
            print(f"{corner:<7} {check:<6} {len(group):>6} {untimed:>8} {len(misses):>7} {worst:>14.2f} ps")
            failed += len(misses)

    ranked = sorted(results, key=lambda row: (row["difference_ps"] is not None,
                                              -abs(row["difference_ps"] or 0.0)))
    ranked = [row for row in ranked if row["status"] != "untimed"][:arguments.worst]
    print()
    print(f"Worst {len(ranked)} differences ({arguments.model} minus {arguments.reference})")
    print(f"{'corner':<7} {'check':<6} {'pin':<52} {arguments.reference:>10} {arguments.model:>10} {'difference':>11}")
    for row in ranked:
        name = f"{row['tile']}/{row['pin']}"
        difference = "one side" if row["difference_ps"] is None else f"{row['difference_ps']:.2f}"
        print(f"{row['corner']:<7} {row['check']:<6} {name:<52} {text(row['reference_ps']):>10} "
              f"{text(row['model_ps']):>10} {difference:>11}")
    print()
    print(f"TILE PINS {'FAIL' if failed else 'PASS'}: {failed} of {len(results)} pin checks "
          f"differ by more than {arguments.tolerance:g} ps or are timed on one side only")
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# Core clock arrival
# -----------------------------------------------------------------------------
CLOCK_COLUMNS = ["pin", "group", "cell", "edge", "clock", "early_ps", "late_ps"]


def run_clocks(arguments):
    rows = read_rows(arguments.arrivals, CLOCK_COLUMNS)
    unclocked = [row for row in rows if row["clock"] == ""]
    core = [row for row in rows if row["clock"] == arguments.clock]
    if not core:
        raise InputError(f"{arguments.arrivals}: no register is clocked by {arguments.clock}")

    # Insertion is the register's latency midway between its early and late
    # arrival, which removes the 5% derates of the constraints.
    sinks = []
    for row in core:
        early = number(row["early_ps"])
        late = number(row["late_ps"])
        if early is None or late is None:
            raise InputError(f"{row['pin']}: {arguments.clock} arrival incomplete")
        sinks.append((row["pin"], row["group"], (early + late) / 2, early, late))

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "group", "insertion_ps", "early_ps", "late_ps"])
        for pin, group, insertion, early, late in sinks:
            writer.writerow([pin, group, f"{insertion:.3f}", f"{early:.3f}", f"{late:.3f}"])
        for row in unclocked:
            writer.writerow([row["pin"], row["group"], "", "", ""])

    groups = {}
    for pin, group, insertion, early, late in sinks:
        groups.setdefault(group, []).append(insertion)
    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    skew = latest[2] - earliest[2]

    print(f"Clock arrival of {arguments.clock} at its registers (midway between early and late)")
    print(f"{'group':<24} {'registers':>9} {'min ps':>8} {'max ps':>8} {'spread ps':>10}")
    for name in sorted(groups, key=lambda name: (name != "top", name)):
        values = groups[name]
        print(f"{name:<24} {len(values):>9} {min(values):>8.1f} {max(values):>8.1f} {max(values) - min(values):>10.1f}")
    print()
    print(f"registers         {len(sinks)}")
    print(f"other clocks      {sum(row['clock'] not in ('', arguments.clock) for row in rows)}")
    print(f"without a clock   {len(unclocked)}")
    print(f"latest            {latest[2]:.1f} ps at {latest[0]}")
    print(f"earliest          {earliest[2]:.1f} ps at {earliest[0]}")
    print(f"late arrival max  {max(sink[4] for sink in sinks):.1f} ps")
    print(f"early arrival min {min(sink[3] for sink in sinks):.1f} ps")

    misses = []
    if latest[2] > arguments.max_insertion:
        misses.append(f"insertion {latest[2]:.1f} ps above {arguments.max_insertion:g} ps")
    if skew > arguments.max_skew:
        misses.append(f"skew {skew:.1f} ps above {arguments.max_skew:g} ps")
    if unclocked:
        names = ", ".join(row["pin"] for row in unclocked[:5])
        misses.append(f"{len(unclocked)} registers without a clock edge, first {names}")
    for name in arguments.expect_group:
        if name not in groups:
            misses.append(f"no {arguments.clock} register in {name}")
    print()
    print(f"CLOCK {'FAIL' if misses else 'PASS'}: insertion {latest[2]:.1f} ps (limit {arguments.max_insertion:g}), "
          f"skew {skew:.1f} ps (limit {arguments.max_skew:g})")
    for miss in misses:
        print(f"  {miss}")
    return 1 if misses else 0


# -----------------------------------------------------------------------------
# Planted fault
# -----------------------------------------------------------------------------
# Every value of the setup and clock-to-output tables of the named pins is
# moved by the shift, so the view no longer matches the layout.
SHIFTED_TYPES = {"setup_rising", "setup_falling", "rising_edge", "falling_edge"}
SHIFTED_TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def shift_numbers(text, shift):
    return NUMBER.sub(lambda match: f"{float(match.group()) + shift:.5f}", text)


def run_plant(arguments):
    with open(arguments.lib) as handle:
        lines = handle.read().split("\n")
    targets = set(arguments.pin)
    shifted = {}
    output = []
    depth = 0
    pin_name = pin_depth = table_depth = timing_type = None
    in_values = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if pin_depth is None and match and match.group(1) in targets:
            pin_name = match.group(1)
            pin_depth = depth
        if pin_depth is not None:
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                timing_type = match.group(1)
            match = re.match(r"(\w+)\s*\(", stripped)
            if match and match.group(1) in SHIFTED_TABLES:
                table_depth = depth
            if table_depth is not None and timing_type in SHIFTED_TYPES:
                if stripped.startswith("values"):
                    head, _, tail = line.partition("values")
                    line = head + "values" + shift_numbers(tail, arguments.shift)
                    in_values = not stripped.endswith(");")
                    shifted[pin_name] = shifted.get(pin_name, 0) + 1
                elif in_values:
                    line = shift_numbers(line, arguments.shift)
                    in_values = not stripped.endswith(");")
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_name = pin_depth = timing_type = None
        output.append(line)

    missing = targets - set(shifted)
    if missing:
        raise InputError(f"{arguments.lib}: no setup or clock-to-output table on {', '.join(sorted(missing))}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    for name in sorted(shifted):
        print(f"planted {arguments.shift:+g} ps in {shifted[name]} tables of {name}")
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--dir", required=True)
    pins.add_argument("--corner", action="append", required=True, help="CORNER:setup,hold")
    pins.add_argument("--reference", default="flat")
    pins.add_argument("--model", default="macro")
    pins.add_argument("--tolerance", type=float, default=10.0)
    pins.add_argument("--worst", type=int, default=20)
    pins.add_argument("--csv", required=True)

    clocks = commands.add_parser("clocks")
    clocks.add_argument("--arrivals", required=True)
    clocks.add_argument("--clock", default="core_clk")
    clocks.add_argument("--max-insertion", type=float, default=595.0)
    clocks.add_argument("--max-skew", type=float, default=100.0)
    clocks.add_argument("--expect-group", action="append", default=[])
    clocks.add_argument("--csv", required=True)

    plant = commands.add_parser("plant")
    plant.add_argument("--lib", required=True)
    plant.add_argument("--out", required=True)
    plant.add_argument("--pin", action="append", required=True)
    plant.add_argument("--shift", type=float, default=20.0)

    arguments = parser.parse_args()
    handlers = {"pins": run_pins, "clocks": run_clocks, "plant": run_plant}
    try:
        return handlers[arguments.command](arguments)
    except (InputError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
