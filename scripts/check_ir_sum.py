#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py: top and slice static drop added per rail
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS    = ("VDD", "VSS")
GROUNDS  = ("VSS",)
SLICE    = re.compile(r"^u_slice\d+$")
SHARE    = re.compile(r"^(?P<share>[0-9.eE+-]+) % \(at most [0-9.eE+-]+\), (?P<mv>[0-9.eE+-]+) mV at (?P<instance>\S+) \(")


class InputError(Exception):
    pass


# ============================================================================
# Sign-off outputs
# ============================================================================

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: cannot read ({error})")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise InputError(f"{path}: the run has no ir check")
    return report.get("verdict", "unknown"), {item["name"]: item for item in ir.get("items", [])}


# Worst drop of one rail as sign-off judged it: share of the supply in %,
# drop in mV and the instance where it lies
def worst_drop(folder, items, rail):
    item = items.get(f"drop/{rail}")
    if item is None:
        raise InputError(f"{folder}/report.json: no ir item drop/{rail}")
    match = SHARE.match(item.get("text", ""))
    if not match:
        raise InputError(f"{folder}/report.json: cannot read drop/{rail}: '{item.get('text', '')[:80]}'")
    return float(match["share"]), float(match["mv"]), match["instance"]


# Instance voltages of one rail, names without the escapes that OpenROAD writes
def read_voltages(folder, rail):
    path = folder / "ir" / f"{rail}.voltage.csv"
    voltages = {}
    try:
        with open(path, newline="") as stream:
            for line, row in enumerate(csv.DictReader(stream), start=2):
                try:
                    voltages[row["Instance"].replace("\\", "")] = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    raise InputError(f"{path}:{line}: cannot read the instance and voltage")
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error})")
    if not voltages:
        raise InputError(f"{path}: no instance voltages")
    return voltages


# ============================================================================
# Sum per rail and slice
# ============================================================================

def check(top, slice_, supply, limit):
    top_verdict, top_items = read_report(top)
    slice_verdict, slice_items = read_report(slice_)
    print(f"top run    {top}  verdict {top_verdict}")
    print(f"slice run  {slice_}  verdict {slice_verdict}")

    failed = 0
    for rail in RAILS:
        nominal = 0.0 if rail in GROUNDS else supply
        voltages = read_voltages(top, rail)

        # The top's worst row must give the drop that sign-off reported, to
        # 3 digits, or the supply or the voltage file belongs to another run.
        _, reported_mv, where = worst_drop(top, top_items, rail)
        if where not in voltages:
            raise InputError(f"{top}/ir/{rail}.voltage.csv: no row for {where}, the worst point of the report")
        found_mv = 1e3 * abs(voltages[where] - nominal)
        if abs(found_mv - reported_mv) > 0.006 * reported_mv + 0.01:
            raise InputError(f"{rail}: the voltage file gives {found_mv:.3f} mV at {where}, the report "
                             f"{reported_mv:g} mV; supply {supply} V or the folders do not match")

        slices = sorted(name for name in voltages if SLICE.match(name))
        if not slices:
            raise InputError(f"{top}/ir/{rail}.voltage.csv: no slice instance")
        slice_share, _, _ = worst_drop(slice_, slice_items, rail)

        for name in slices:
            top_share = 100.0 * abs(voltages[name] - nominal) / supply
            total = top_share + slice_share
            verdict = "pass" if total <= limit else "FAIL"
            failed += verdict != "pass"
            print(f"{rail:4s} {name:9s} top {top_share:6.3f} %  slice {slice_share:6.3f} %  "
                  f"sum {total:6.3f} %  limit {limit:.1f} %  {verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--slice", type=Path, required=True, help="output folder of the slice's sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="VDD in V at the corner of the ir check")
    parser.add_argument("--limit", type=float, default=2.0, help="sum per rail, in % of the supply")
    arguments = parser.parse_args()

    try:
        failed = check(arguments.top, arguments.slice, arguments.supply, arguments.limit)
    except InputError as error:
        print(f"FAIL  {error}")
        print("check_ir_sum: FAIL")
        return 1
    if failed:
        print(f"check_ir_sum: FAIL ({failed} sums over {arguments.limit:.1f} %)")
        return 1
    print("check_ir_sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
