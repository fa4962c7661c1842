#!/usr/bin/env python3
# ============================================================================
# release_summary.py: verdicts and times of a release run
# ============================================================================

import argparse
import json
import re
import sys
import time
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$")
STAGE_TIME = re.compile(r"^elapsed ([\d.]+) s, peak (\d+) KB$")


def clock(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


# ============================================================================
# Steps
# ============================================================================

def read_step(release, name):
    """(exit status, start, end, verdict, passed) of one step; status None if it left no record"""
    status_file = release / f"{name}.status"
    log_file = release / f"{name}.log"
    log = [line.strip() for line in log_file.read_text(errors="replace").splitlines()] if log_file.is_file() else []
    if not status_file.is_file():
        return None, None, None, "no record: the step did not end", False
    fields = status_file.read_text().split()
    if len(fields) != 3 or not all(field.isdigit() for field in fields):
        return None, None, None, f"cannot read {status_file}", False
    status, start, end = (int(field) for field in fields)

    not_run = [line for line in log if line.startswith("not run:")]
    if not_run:
        return status, start, end, not_run[0], False
    if name.endswith("-signoff"):
        verdicts = [line for line in log if VERDICT.match(line)]
        if not verdicts:
            return status, start, end, "no SIGNOFF line in the log", False
        return status, start, end, verdicts[-1], status == 0 and VERDICT.match(verdicts[-1]).group(1) in ("PASS", "OPEN")
    return status, start, end, "PASS" if status == 0 else "FAIL", status == 0


# ============================================================================
# Stage times
# ============================================================================

def read_stages(level, reports, start):
    """Rows of level, stage, wall time, peak memory and note from the .time files"""
    rows = []
    if not reports.is_dir():
        return [(level, "-", "-", "-", f"no reports folder {reports}")]
    for path in sorted(reports.glob("*.time"), key=lambda path: (path.stat().st_mtime, path.name)):
        lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
        match = STAGE_TIME.match(lines[-1]) if lines else None
        note = "earlier run" if path.stat().st_mtime < start else ""
        if any(line.startswith("Command exited with non-zero status") for line in lines):
            note = ", ".join(filter(None, [note, "failed"]))
        if not match:
            rows.append((level, path.stem, "-", "-", ", ".join(filter(None, [note, "no figure: stopped or running"]))))
            continue
        rows.append((level, path.stem, clock(float(match.group(1))), f"{int(match.group(2)) / 1048576:.1f}", note))
    return rows


def read_memory(release):
    """(peak MiB, time) of the machine's memory in use, or None"""
    path = release / "memory.txt"
    if not path.is_file():
        return None
    samples = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and all(field.isdigit() for field in fields):
            samples.append((int(fields[1]), int(fields[0])))
    return max(samples) if samples else None


def read_checks(level, folder):
    """Rows of level, check, wall time and status from a sign-off run's report.json"""
    try:
        checks = json.loads((folder / "report.json").read_text())["checks"]
    except (OSError, ValueError, KeyError):
        return [(level, "-", "-", f"no report.json in {folder}")]
    return [(level, name, clock(check.get("seconds", 0)), check.get("status", "-")) for name, check in checks.items()]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="verdicts and times of a release run")
    parser.add_argument("--release", required=True, type=Path)
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="LEVEL=FOLDER of the .time files")
    parser.add_argument("--signoff", nargs="+", required=True, help="LEVEL=FOLDER of a sign-off run")
    arguments = parser.parse_args()

    start_file = arguments.release / "start"
    if not start_file.is_file():
        print(f"release: FAIL, no {start_file}: make signoff was not started")
        return 1
    start = int(start_file.read_text().split()[0])
    end = int(time.time())

    # Verdicts
    steps = [(name, *read_step(arguments.release, name)) for name in arguments.steps]
    failed = [step[0] for step in steps if not step[5]]
    opened = [step[0] for step in steps if step[5] and step[4].startswith("SIGNOFF OPEN")]
    verdicts = [f"{name:<24} {verdict}" for name, _, _, _, verdict, _ in steps]
    if failed:
        verdicts.append(f"release: FAIL, {', '.join(failed)}")
    elif opened:
        verdicts.append(f"release: OPEN, every step passed and {', '.join(opened)} "
                        f"{'stands' if len(opened) == 1 else 'stand'} open")
    else:
        verdicts.append("release: PASS")

    # Times
    step_rows = [(name, "-" if status is None else status,
                  "-" if began is None else clock(began - start),
                  "-" if began is None else clock(ended - began))
                 for name, status, began, ended, _, _ in steps]
    stage_rows = []
    for item in arguments.reports:
        level, _, folder = item.partition("=")
        stage_rows += read_stages(level, Path(folder), start)

    lines = ["Steps of the release run, with the time from its start and the wall time of each:", ""]
    lines += table(("Step", "Exit", "Started", "Wall"), step_rows)
    lines += ["", "Stages of the flow, from the .time files of each level's reports folder:", ""]
    lines += table(("Level", "Stage", "Wall", "Peak GiB", "Note"), stage_rows)
    check_rows = []
    for item in arguments.signoff:
        level, _, folder = item.partition("=")
        check_rows += read_checks(level, Path(folder))
    lines += ["", "Checks of the sign-off runs, from their report.json:", ""]
    lines += table(("Level", "Check", "Wall", "Status"), check_rows)
    lines += ["", f"Whole run: {clock(end - start)}."]
    memory = read_memory(arguments.release)
    if memory:
        peak, moment = memory
        running = [name for name, _, began, ended, _, _ in steps if began is not None and began <= moment <= ended]
        lines.append(f"Peak memory in use on the machine: {peak / 1024:.1f} GiB at {clock(moment - start)}, "
                     f"with {', '.join(running) or 'no step'} running.")
    else:
        lines.append("Peak memory in use on the machine: not sampled.")

    (arguments.release / "times.txt").write_text("\n".join(lines) + "\n")
    (arguments.release / "verdicts.txt").write_text("\n".join(verdicts) + "\n")
    print("\n".join(lines + [""] + verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
