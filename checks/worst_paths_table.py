#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

LEVELS = (("demod_lane", "Lane"), ("demod", "Top"))
CHECKS = (("setup", "setup at SS"), ("hold", "hold at FF"))


def short(point):
    """Register or port name of a path end, without the hierarchy, the pin and the synthesis suffix."""
    name = point.replace("\\", "")
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[-2:]) if len(parts) > 1 else name


def rows_of(summary):
    with open(summary, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise SystemExit(f"worst paths table: {summary} holds no path")
    return rows


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Slack", "     - Start, end", "     - Stages", "     - Cell, wire", "     - Skew, CRPR",
             "     - Slowest cells"]
    for row in rows:
        lines += [f"   * - {row['slack']}",
                  f"     - ``{short(row['startpoint'])}`` to ``{short(row['endpoint'])}``",
                  f"     - {row['stages']}",
                  f"     - {row['cell']}, {row['wire']}",
                  f"     - {row['skew']}, {row['crpr']}",
                  f"     - {row['types']}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the worst paths of both levels as a run record table.")
    parser.add_argument("--paths", required=True, help="output folder of report-worst-paths")
    parser.add_argument("--run", required=True, help="the run that the paths come from, as the record names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    title = "Worst paths of the release sign-off"
    lines = [title, "=" * len(title), "",
             f"Written by checks/worst_paths_table.py from ``make report-worst-paths`` on {args.run}, which",
             "times each level's sign-off netlist and parasitics with sign-off's own constraints and fails unless",
             "its worst slack in each mode and corner is within 1 ps of sign-off's. Times are in ps. Skew is the",
             "capture clock's latency less the launch clock's, before the reconvergence credit (CRPR). Names are",
             "the last two levels of each register's hierarchy.", ""]
    for level, level_title in LEVELS:
        rows = rows_of(Path(args.paths) / level / "summary.tsv")
        modes = list(dict.fromkeys(row["mode"] for row in rows))
        for check, check_title in CHECKS:
            for mode in modes:
                chosen = [row for row in rows if row["check"] == check and row["mode"] == mode]
                if not chosen:
                    raise SystemExit(f"worst paths table: no {check} path of {level} in {mode}")
                heading = f"{level_title}, {check_title} in {mode}"
                lines += [heading, "-" * len(heading), ""] + table(chosen) + [""]
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
