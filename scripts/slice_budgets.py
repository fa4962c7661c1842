#!/usr/bin/env python3
# ============================================================================
# slice_budgets.py: slice port budgets beside the flat slack
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]\s*$")
FIGURE = re.compile(r"^-?\d+(\.\d+)?$")


class Failure(Exception):
    pass


# ============================================================================
# Budgets
# ============================================================================

def read_budgets(path):
    """{port: (direction, max ps, min ps)} from one resolved SDC"""
    if not path.is_file():
        raise Failure(f"missing SDC {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        direction, value, options, ports = match.groups()
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        for port in ports.split():
            entry = found.setdefault(port, {"direction": direction, "max": None, "min": None})
            if entry["direction"] != direction:
                raise Failure(f"{path}:{number}: {port} has both input and output delays")
            for side in sides:
                old = entry[side]
                entry[side] = float(value) if old is None else (max if side == "max" else min)(old, float(value))
    for port, entry in found.items():
        if entry["max"] is None or entry["min"] is None:
            raise Failure(f"{path}: {port} lacks a {'max' if entry['max'] is None else 'min'} delay")
    if not found:
        raise Failure(f"{path}: no port delays")
    return found


# ============================================================================
# Flat figures
# ============================================================================

def read_flat(path):
    """{(instance, port): (direction, setup, hold, register)} from flat_ports.tcl"""
    if not path.is_file():
        raise Failure(f"missing flat report {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) < 3 or not lines[0].startswith("# flat_ports.tcl") or lines[1].split()[0] != "instance":
        raise Failure(f"{path}: not a flat_ports.tcl report")
    end = re.match(r"^end (\d+) ports", lines[-1])
    if not end:
        raise Failure(f"{path}: no end line, the report is cut short")
    rows = {}
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != 6:
            raise Failure(f"{path}: cannot read '{line}'")
        instance, port, direction, setup, hold, register = fields
        for figure in (setup, hold):
            if figure != "none" and not FIGURE.match(figure):
                raise Failure(f"{path}: figure '{figure}' of {instance}/{port} is not a number")
        rows[(instance, port)] = (direction, setup, hold, register)
    if len(rows) != int(end.group(1)):
        raise Failure(f"{path}: {len(rows)} rows, the end line counts {end.group(1)}")
    return rows


# ============================================================================
# Table
# ============================================================================

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def build(budgets, flats, no_path):
    modes = list(budgets)
    corners = list(flats)
    problems = []

    ports = set(budgets[modes[0]])
    for mode in modes[1:]:
        for port in ports ^ set(budgets[mode]):
            problems.append(f"{port} has a budget in one mode only")

    keys = set(flats[corners[0]])
    for corner in corners[1:]:
        for key in keys ^ set(flats[corner]):
            problems.append(f"{'/'.join(key)} is in one flat report only")
    instances = sorted({instance for instance, _ in keys})

    for instance, port in sorted(keys):
        if port not in ports:
            problems.append(f"{instance}/{port} has no budget in the slice's SDC")
    for name in no_path:
        if name not in ports:
            problems.append(f"{name}, named as having no path, is no budgeted port")

    table = []
    for instance in instances:
        for port in sorted(ports, key=natural):
            row = {"slice": instance, "port": port, "direction": budgets[modes[0]][port]["direction"]}
            for mode in modes:
                row[f"budget_{mode}_ps"] = f"{budgets[mode][port]['max']:.1f}"
            row["budget_min_ps"] = f"{budgets[modes[0]][port]['min']:.1f}"
            row["top_register"] = "-"
            register = None
            for corner in corners:
                flat = flats[corner].get((instance, port))
                if flat is None:
                    problems.append(f"no figure for {instance}/{port} in the {corner} flat report")
                    continue
                direction, setup, hold, found = flat
                if direction != row["direction"]:
                    problems.append(f"{instance}/{port} is an {direction} in the {corner} flat report")
                timed = [figure for figure in (setup, hold) if figure != "none"]
                if port in no_path and timed:
                    problems.append(f"{instance}/{port} is named as having no path, and has a {corner} figure")
                if port not in no_path and len(timed) < 2:
                    problems.append(f"{instance}/{port} has no timed path at the {corner} corner")
                row[f"setup_{corner}_ps"] = setup if setup != "none" else "no path"
                row[f"hold_{corner}_ps"] = hold if hold != "none" else "no path"
                if register is None:
                    register = found
            row["top_register"] = register or "-"
            table.append(row)
    return table, problems


def summary(table, corners):
    groups = {}
    for row in table:
        group = groups.setdefault(re.sub(r"\[\d+\]$", "", row["port"]), [])
        group.append(row)
    print(f"{'port':<14} {'dir':<7} {'budget ps':>10} {'worst setup ps':>15} {'worst hold ps':>14}  worst at")
    for name, rows in sorted(groups.items()):
        setups = [(float(row[f"setup_{corner}_ps"]), row) for row in rows for corner in corners
                  if row[f"setup_{corner}_ps"] != "no path"]
        holds = [float(row[f"hold_{corner}_ps"]) for row in rows for corner in corners
                 if row[f"hold_{corner}_ps"] != "no path"]
        if not setups:
            print(f"{name:<14} {rows[0]['direction']:<7} {rows[0]['budget_func_ps']:>10} {'no path':>15} {'no path':>14}")
            continue
        worst, row = min(setups, key=lambda item: item[0])
        print(f"{name:<14} {rows[0]['direction']:<7} {rows[0]['budget_func_ps']:>10} {worst:>15.1f} "
              f"{min(holds):>14.1f}  {row['slice']}/{row['port']}, {row['top_register']}")


def main():
    parser = argparse.ArgumentParser(description="slice port budgets beside the flat slack")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, resolved slice SDC, func first")
    parser.add_argument("--flat", nargs="+", required=True, help="CORNER=FILE from flat_ports.tcl, slow first")
    parser.add_argument("--no-path", nargs="*", default=[], help="ports with no timed path in the flat run")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.unlink(missing_ok=True)

    try:
        budgets = {}
        for item in arguments.sdc:
            mode, _, name = item.partition("=")
            budgets[mode] = read_budgets(Path(name))
        flats = {}
        for item in arguments.flat:
            corner, _, name = item.partition("=")
            flats[corner] = read_flat(Path(name))
        table, problems = build(budgets, flats, set(arguments.no_path))
    except Failure as failure:
        print(f"slice_budgets: FAIL {failure}")
        return 1
    if problems:
        for problem in problems[:40]:
            print(f"FAIL  {problem}")
        if len(problems) > 40:
            print(f"FAIL  and {len(problems) - 40} more")
        print(f"slice_budgets: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}, no table written")
        return 1

    with arguments.out.open("w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    summary(table, list(flats))
    print(f"slice_budgets: {len(table)} rows in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
