#!/usr/bin/env python3
# ============================================================================
# handoff_readme.py: checks the hand-off views and writes their README
# ============================================================================

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

SLICE_LIB_NOTE = "banks typical only"
TOP_LIB_NOTE = "slice abstract, typical-only banks and lanes"
RX_NOTE = "from the requirements"

# File, content, estimate (empty when the view is as built)
FILES = [
    ("rsm_top/rsm_top.gds", "Top layout with the four slices' layouts merged", ""),
    ("rsm_top/rsm_top.v", "Top netlist, slices as instances of ``rsm_slice``", ""),
    ("rsm_top/rsm_top_flat.v", "Top netlist with the slices' cells, named ``u_sliceK/NAME``", ""),
    ("rsm_top/rsm_top.lef", "Top abstract: pins, obstructions, supply pins", ""),
    ("rsm_top/rsm_top_ss.lib", "Top timing view, SS", TOP_LIB_NOTE),
    ("rsm_top/rsm_top_tt.lib", "Top timing view, TT", TOP_LIB_NOTE),
    ("rsm_top/rsm_top_ff.lib", "Top timing view, FF", TOP_LIB_NOTE),
    ("rsm_top/rsm_top.spef", "Top parasitics, every corner", ""),
    ("rsm_top/rsm_top_func.sdc", "Top constraints, mode func, resolved", ""),
    ("rsm_top/rsm_top_shift.sdc", "Top constraints, mode shift, resolved", ""),
    ("rsm_top/rsm_top.sdc", "Top constraints as committed, both modes", ""),
    ("rsm_slice/rsm_slice.gds", "Slice layout", ""),
    ("rsm_slice/rsm_slice.v", "Slice netlist", ""),
    ("rsm_slice/rsm_slice.lef", "Slice abstract: pins, obstructions, supply pins", ""),
    ("rsm_slice/rsm_slice_ss.lib", "Slice timing view, SS", SLICE_LIB_NOTE),
    ("rsm_slice/rsm_slice_tt.lib", "Slice timing view, TT", SLICE_LIB_NOTE),
    ("rsm_slice/rsm_slice_ff.lib", "Slice timing view, FF", SLICE_LIB_NOTE),
    ("rsm_slice/rsm_slice.spef", "Slice parasitics, every corner", ""),
    ("rsm_slice/rsm_slice_func.sdc", "Slice constraints, mode func, resolved", ""),
    ("rsm_slice/rsm_slice_shift.sdc", "Slice constraints, mode shift, resolved", ""),
    ("rsm_slice/rsm_slice.sdc", "Slice constraints as committed, both modes", ""),
    ("rsm_slice/rsm_slice_budgets.csv", "Slice port budgets beside the flat slack", "flat run on typical-only banks and lanes"),
    ("serdes_rx/serdes_rx.lef", "Receive macro abstract", RX_NOTE),
    ("serdes_rx/serdes_rx_ss.lib", "Receive macro timing view, SS", RX_NOTE),
    ("serdes_rx/serdes_rx_tt.lib", "Receive macro timing view, TT", RX_NOTE),
    ("serdes_rx/serdes_rx_ff.lib", "Receive macro timing view, FF", RX_NOTE),
    ("serdes_rx/serdes_rx.sv", "Receive macro behavioural model", RX_NOTE),
    ("serdes_rx/rsm_tb_pkg.sv", "Testbench package that feeds the model", ""),
]

BUDGET_COLUMNS = ["slice", "port", "direction", "budget_func_ps", "budget_shift_ps", "budget_min_ps",
                  "top_register", "setup_slow_ps", "hold_slow_ps", "setup_fast_ps", "hold_fast_ps"]


# ============================================================================
# View checks
# ============================================================================

def check_lef(path):
    text = path.read_text(errors="replace")
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    problems = []
    if not [name for name, body in pins if not re.search(r"\bUSE\s+(POWER|GROUND)\b", body)]:
        problems.append("no signal pin")
    for use in ("POWER", "GROUND"):
        if not [name for name, body in pins if re.search(rf"\bUSE\s+{use}\b", body) and "PORT" in body]:
            problems.append(f"no {use.lower()} pin with a shape")
    if not re.search(r"^\s*OBS\b", text, re.M):
        problems.append("no obstructions")
    return problems


def check_lib(path, cell):
    text = path.read_text(errors="replace")
    expected = path.stem
    problems = []
    if not re.search(rf"^\s*library\s*\(\s*\"?{expected}\"?\s*\)", text, re.M | re.I):
        problems.append(f"library is not named {expected}")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)", text, re.M):
        problems.append(f"no cell {cell}")
    return problems


def check_file(handoff, name):
    path = handoff / name
    if not path.is_file() or path.stat().st_size == 0:
        return ["missing or empty"]
    suffix = path.suffix
    level = name.split("/")[0]
    if suffix == ".lef":
        return check_lef(path)
    if suffix == ".lib":
        return check_lib(path, level)
    if suffix == ".gds":
        return [] if path.read_bytes()[:4] == b"\x00\x06\x00\x02" else ["no GDSII header record"]
    if suffix == ".spef":
        head = path.read_text(errors="replace")[:2000]
        return [] if head.startswith("*SPEF") and f'*DESIGN "{level}"' in head else [f"no SPEF header of {level}"]
    if name.endswith("_flat.v"):
        text = path.read_text(errors="replace")
        problems = [] if len(re.findall(r"^module\s", text, re.M)) == 1 else ["more than one module"]
        return problems + (["an rsm_slice instance is left"] if re.search(r"^\s*rsm_slice\s", text, re.M) else [])
    if suffix in (".v", ".sv"):
        module = path.stem
        return [] if re.search(rf"^\s*(module|package)\s+{module}\b", path.read_text(errors="replace"), re.M) \
            else [f"no module {module}"]
    if name.endswith(("_func.sdc", "_shift.sdc")):
        text = path.read_text(errors="replace")
        period = "889.000" if name.endswith("_func.sdc") else "10000.000"
        problems = [] if f"create_clock -name core_clk -period {period}" in text else [f"no core_clk of {period} ps"]
        return problems + ([] if "set_input_delay" in text and "set_output_delay" in text else ["no port delays"])
    if suffix == ".csv":
        with path.open() as table:
            reader = csv.reader(table)
            header = next(reader, [])
            rows = sum(1 for _ in reader)
        return ([] if header == BUDGET_COLUMNS else ["unexpected columns"]) + ([] if rows else ["no rows"])
    return []


# ============================================================================
# README
# ============================================================================

def table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def verdicts(build):
    found = []
    for level in ("rsm_slice", "rsm_top"):
        report = build / "signoff" / level / "report.json"
        try:
            verdict = json.loads(report.read_text())["verdict"]
        except (OSError, ValueError, KeyError):
            verdict = "no report"
        found.append(f"{level} {verdict}")
    return ", ".join(found)


def budget_lines(path):
    with path.open() as table_file:
        rows = list(csv.DictReader(table_file))
    timed = [row for row in rows if row["setup_slow_ps"] != "no path"]
    worst = min(timed, key=lambda row: float(row["setup_slow_ps"]))
    negative = sum(1 for row in timed if float(row["setup_slow_ps"]) < 0)
    return (f"The table has {len(rows)} rows, {len(rows) // 4} ports of each of the four slices, and "
            f"{len(rows) - len(timed)} rows have no timed path in mode func. The worst setup slack at SS is "
            f"{float(worst['setup_slow_ps']):.1f} ps at ``{worst['slice']}/{worst['port']}`` "
            f"(``{worst['top_register']}``), and {negative} ports are below 0.")


def section(title, level="="):
    return [title, level * len(title), ""]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 78) + [""]


def readme(commit, build, budgets):
    banner = "=" * 75
    title = "Egress Cell Reassembly Engine: Hand-off Views"
    rows = [(f"``{name}``", content, f"yes, {estimate}" if estimate else "no") for name, content, estimate in FILES]
    return "\n".join([
        "..",
        f"   {banner}",
        "   README.rst: hand-off views, generated by scripts/handoff_readme.py",
        f"   {banner}",
        "",
        "=" * len(title), title, "=" * len(title), "",
        *paragraph(f"""This folder holds the views of the reassembly engine for chip integration:
            the top level (``rsm_top``) with its four slices, the slice (``rsm_slice``) on its own,
            and the SerDes receive macro (``serdes_rx``) that the top places. It was generated by
            ``make handoff`` at commit {commit} from the final databases in ``{build}``, the files
            that the sign-off runs and the flat checks read, and each hand-off writes it anew. The
            sign-off reports in that folder gave: {verdicts(build)}."""),
        *section("1. Files"),
        *paragraph("""The files are listed in the table below. A view marked as an estimate rests on
            an abstract, on a memory model with a typical view only, or on the receive macro's
            views, as section 2 explains."""),
        *table(("File", "Content", "Estimate"), rows), "",
        *section("2. Estimates"),
        *paragraph("""The kit's SRAM views (``fakeram_256x128`` for the slice banks,
            ``fakeregfile_64x64`` for the FIFO lanes) have a typical corner only, which the flow
            uses at every corner with a 10% derate. Every Liberty view of the slice and the top,
            and the flat figures of the budget table, time the memories through that view, so
            their SS and FF arcs through a memory are estimates. The top's Liberty views also rest
            on the slice's abstract Liberty, so the paths inside the slices are as that view gives
            them."""),
        *paragraph("""The GDS of both levels holds no layout for the cells that the kit or the project
            ship without one: the banks, the FIFO lanes and the receive macro. Their cells are
            empty, and only their LEF gives their pins and obstructions. The abstract LEF of each
            level is written from its final database, with the pins, obstructions and supply pins
            as built."""),
        *section("3. Parasitics and constraints"),
        *paragraph("""The kit has one set of extraction rules with one corner, so the flow extracts
            each level once with OpenRCX, and the one SPEF of a level serves SS, TT and FF. No
            SPEF of another corner exists. The top's SPEF stops at the slice pins, and the slice's
            SPEF is read for each slice instance under its path."""),
        *paragraph("""The constraints are given for the modes ``func`` (889 ps) and ``shift`` (10 ns).
            Each resolved file was written by OpenSTA from the committed constraints on the
            level's final netlist and SPEF at SS with the clock tree built, so every port delay
            names its reference register and no procedure of the sign-off command is needed to
            read it. Times are in ps and capacitances in fF, as in the kit's libraries. The
            committed files select the mode by ``SIGNOFF_MODE`` and need the sign-off command's
            SDC procedures."""),
        *section("4. Slice budgets"),
        *paragraph("""``rsm_slice_budgets.csv`` gives, for each port of each slice instance, the budget
            from the slice's resolved constraints and what the flat timing of both levels met. Its
            columns are listed in the table below."""),
        *table(("Column", "Content"), [
            ("``budget_func_ps``", "Maximum port delay in mode func, from the mean clock arrival"),
            ("``budget_shift_ps``", "Maximum port delay in mode shift"),
            ("``budget_min_ps``", "Minimum port delay in mode func"),
            ("``top_register``", "Top register of the worst setup path at SS through the port"),
            ("``setup_slow_ps``", "Worst setup slack through the port, flat, SS"),
            ("``hold_slow_ps``", "Worst hold slack through the port, flat, SS"),
            ("``setup_fast_ps``", "Worst setup slack through the port, flat, FF"),
            ("``hold_fast_ps``", "Worst hold slack through the port, flat, FF"),
        ]), "",
        *paragraph("""The flat figures come from ``scripts/flat_ports.tcl``, which sets up the session
            of ``make check-flat-timing`` (mode func, every slice linked to the slice netlist and
            its SPEF) and takes the worst slack at the port's loads beyond the slice edge. For an
            output port the top register is found by following the fanout of worst setup slack to
            its endpoint. """ + budget_lines(budgets)),
        *section("5. Receive macro"),
        *paragraph("""The receive macro's LEF, Liberty and behavioural model are written from the
            requirements of the macro's interface, not from silicon or from a characterised
            layout. The Liberty arcs are the interface budget and are the same at every corner,
            and the model is fed by the testbench package ``rsm_tb_pkg.sv``. Both must be replaced
            by the macro's own views when they exist."""),
    ]).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off views and writes their README")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", required=True, type=Path)
    arguments = parser.parse_args()

    (arguments.handoff / "README.rst").unlink(missing_ok=True)
    problems = []
    for name, _, _ in FILES:
        problems += [f"{name}: {problem}" for problem in check_file(arguments.handoff, name)]
    listed = {name for name, _, _ in FILES}
    for path in sorted(arguments.handoff.rglob("*")):
        name = path.relative_to(arguments.handoff).as_posix()
        if path.is_file() and name not in listed:
            problems.append(f"{name}: not listed in the README")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("handoff_readme: FAIL, no README written")
        return 1

    readme_text = readme(arguments.commit, arguments.build, arguments.handoff / "rsm_slice/rsm_slice_budgets.csv")
    (arguments.handoff / "README.rst").write_text(readme_text)
    print(f"handoff_readme: {len(FILES)} files checked, README.rst written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
