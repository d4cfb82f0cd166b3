#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
SETUP_COUNT = 10
OTHER_COUNT = 3
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
TOLERANCE_PS = 1.0
# The kit holds a second SIMPLE_RVT_FF library of another date; this set is the platform's own.
KIT_LIBRARIES = ("AO_{vt}VT_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
                 "OA_{vt}VT_{corner}_nldm_211120.lib.gz", "SEQ_{vt}VT_{corner}_nldm_220123.lib",
                 "SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^(\S+) \((.+)\)$")
TEXT_ROWS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
    "clock gating setup time", "clock gating hold time", "max_delay", "min_delay",
}
CAPTURE_ADJUSTMENTS = TEXT_ROWS - {"clock source latency", "clock network delay (propagated)",
                                   "clock network delay (ideal)", "input external delay", "data arrival time"}


class ReportError(Exception):
    pass


def modes_of(config):
    with open(config, "rb") as stream:
        modes = [mode["name"] for mode in tomllib.load(stream).get("mode", [])]
    if not modes:
        raise ReportError(f"{config} names no mode")
    return modes


def libraries(level_dir, corner, nldm, macros, lane_views):
    """Standard cells and macros of the corner, with the sign-off's own copy where it patched one."""
    found = [Path(nldm) / f"asap7sc7p5t_{name.format(vt=vt, corner=corner)}"
             for vt in ("R", "L", "SL") for name in KIT_LIBRARIES]
    found += [Path(nldm) / f"{macro}.lib" for macro in macros]
    if lane_views:
        found.append(Path(lane_views) / f"demod_lane_{corner.lower()}.lib")
    chosen = []
    for library in found:
        patched = level_dir / "liberty" / os.path.abspath(library).lstrip("/")
        chosen.append(patched if patched.exists() else library)
    missing = [str(library) for library in chosen if not library.exists()]
    if missing:
        raise ReportError(f"no library {' '.join(missing)}")
    return chosen


def lefs(nldm, macros, lane_views):
    """Technology, cell and macro abstracts, which the sign-off's timer needs to link."""
    lef_dir = Path(nldm).parents[1] / "lef"
    found = [lef_dir / "asap7_tech_1x_201209.lef"]
    found += [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    found += [lef_dir / f"{macro}.lef" for macro in macros]
    if lane_views:
        found.append(Path(lane_views) / "demod_lane.lef")
    missing = [str(lef) for lef in found if not lef.exists()]
    if missing:
        raise ReportError(f"no abstract {' '.join(missing)}")
    return found


def signoff_worst(report):
    """Worst slack of a sign-off report in ps, the least of the first slacks of its path groups."""
    if not report.exists():
        raise ReportError(f"no sign-off report {report}")
    firsts = {}
    for block in split_paths(report.read_text()):
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            raise ReportError(f"a path without group or slack in {report}")
        firsts.setdefault(group[1], float(slack[1]) * 1000)
    if not firsts:
        raise ReportError(f"no path in {report}")
    return min(firsts.values())


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def rows_of(block):
    lines = block.splitlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("Fanout")), None)
    if header is None:
        raise ReportError("path without a column header")
    ends = [match.end() for match in re.finditer(r"\S+", lines[header])][:5]
    starts = [0] + ends[:4]
    rows = []
    for line in lines[header + 1:]:
        if not line.strip() or line.startswith("---"):
            continue
        fields = [line[start:end].strip() for start, end in zip(starts, ends)]
        description = line[ends[4]:].strip()
        try:
            fanout, cap, slew, delay, time = (float(field) if field else None for field in fields)
        except ValueError:
            raise ReportError(f"unparsed line: {line}")
        edge = None
        if description[:2] in ("^ ", "v "):
            edge, description = description[0], description[2:]
        row = {"fanout": fanout, "delay": delay or 0.0, "time": time, "text": description,
               "pin": None, "cell": None}
        if description in TEXT_ROWS or CLOCK_EDGE.match(description):
            pass
        elif description.startswith("slack ("):
            row["text"] = "slack"
        elif (match := PIN.match(description)) and edge:
            row["pin"], row["cell"] = match[1], match[2]
            row["text"] = None
        else:
            raise ReportError(f"unparsed line: {line}")
        rows.append(row)
    return rows


def summarise(block):
    """One table row of a full_clock_expanded path, figures in ps."""
    start = re.search(r"^Startpoint: (\S+)", block, re.M)[1]
    end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    rows = rows_of(block)
    arrival_at = next(index for index, row in enumerate(rows) if row["text"] == "data arrival time")
    required_at = next(index for index, row in enumerate(rows) if row["text"] == "data required time")
    slack = next(row["time"] for row in rows if row["text"] == "slack")
    launch, capture = rows[:arrival_at + 1], rows[arrival_at + 1:required_at + 1]
    # a hardened block's header names the instance alone, and its paths end on different pins
    last = rows[arrival_at - 1]["pin"] if arrival_at else None
    if last and last.startswith(end + "/"):
        end = last

    def owned(row):
        return row["pin"] is not None and (row["pin"].startswith(start + "/") or row["pin"] == start)

    data_at = next((index for index, row in enumerate(launch)
                    if row["text"] == "input external delay" or (owned(row) and row["fanout"] is not None)), None)
    if data_at is None:
        raise ReportError(f"no data path from {start}")
    launch_edge = next((row["time"] for row in launch if row["text"] and CLOCK_EDGE.match(row["text"])), None)
    launch_latency = None if launch_edge is None or data_at == 0 else launch[data_at - 1]["time"] - launch_edge

    capture_edge_at = next((index for index, row in enumerate(capture)
                            if row["text"] and CLOCK_EDGE.match(row["text"])), None)
    capture_latency = None
    if capture_edge_at is not None:
        adjusted_at = next(index for index, row in enumerate(capture) if row["text"] in CAPTURE_ADJUSTMENTS)
        capture_latency = capture[adjusted_at - 1]["time"] - capture[capture_edge_at]["time"]

    data = launch[data_at:arrival_at]
    external = sum(row["delay"] for row in data if row["text"] == "input external delay")
    cells = [row for row in data if row["pin"] and row["fanout"] is not None]
    wires = [row for row in data if row["pin"] and row["fanout"] is None]
    launch_cells = [row for row in cells if row["pin"].startswith(start + "/")]
    stages = [row for row in cells if not owned(row) and row["cell"] != "in"]

    types = defaultdict(lambda: [0, 0.0])
    for row in stages:
        match = CELL.match(row["cell"])
        kind = types[match[1] if match else row["cell"]]
        kind[0] += 1
        kind[1] += row["delay"]
    dominant = sorted(types.items(), key=lambda item: -item[1][1])[:3]
    thresholds = defaultdict(int)
    for row in cells:
        if match := CELL.match(row["cell"]):
            thresholds[THRESHOLDS[match[2]]] += 1

    def ps(value):
        return None if value is None else value * 1000

    skew = None if launch_latency is None or capture_latency is None else capture_latency - launch_latency
    crpr = sum(row["delay"] for row in capture if row["text"] == "clock reconvergence pessimism")
    return {
        "slack": ps(slack), "startpoint": start, "endpoint": end, "group": group[1] if group else "-",
        "launch": ps(launch_latency), "capture": ps(capture_latency), "skew": ps(skew), "crpr": ps(crpr),
        "input": ps(external), "clock_to_q": ps(sum(row["delay"] for row in launch_cells)) if launch_cells else None,
        "cell": ps(sum(row["delay"] for row in cells)), "wire": ps(sum(row["delay"] for row in wires)),
        "stages": len(stages),
        "types": ", ".join(f"{name} x{count} {delay * 1000:.0f}" for name, (count, delay) in dominant) or "-",
        "thresholds": " ".join(f"{name} {count}" for name, count in sorted(thresholds.items())) or "-",
    }


def run_timer(timer, environment, log):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(shlex.split(timer) + [str(SCRIPT)], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=3600, env={**os.environ, **environment})
        except subprocess.TimeoutExpired:
            return "timeout"
    return result.returncode


COLUMNS = [("check", "{}"), ("mode", "{}"), ("corner", "{}"), ("rank", "{}"), ("slack", "{:.1f}"),
           ("launch", "{:.1f}"), ("capture", "{:.1f}"), ("skew", "{:.1f}"), ("crpr", "{:.1f}"),
           ("input", "{:.1f}"), ("clock_to_q", "{:.1f}"), ("cell", "{:.1f}"), ("wire", "{:.1f}"),
           ("stages", "{}"), ("thresholds", "{}"), ("types", "{}"), ("startpoint", "{}"), ("endpoint", "{}"),
           ("group", "{}"), ("report", "{}")]


def cell_text(row, key, form):
    return "-" if row.get(key) is None else form.format(row[key])


def write_tables(folder, rows):
    with open(folder / "summary.tsv", "w") as stream:
        stream.write("\t".join(key for key, _ in COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(cell_text(row, key, form) for key, form in COLUMNS) + "\n")
    texts = [[key for key, _ in COLUMNS]] + [[cell_text(row, key, form) for key, form in COLUMNS] for row in rows]
    widths = [max(len(line[column]) for line in texts) for column in range(len(COLUMNS))]
    with open(folder / "summary.txt", "w") as stream:
        stream.write("Times are in ps. Skew is the capture less the launch clock latency, before the reconvergence\n"
                     "credit (crpr). Cell delay includes clock to Q or the port's driver. Types are the three\n"
                     "slowest cell types of the logic stages, with count and ps, and thresholds count the data\n"
                     "path's cells, launch register included.\n\n")
        for line in texts:
            stream.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")


def level_paths(level, args, faults):
    level_dir = Path(args.signoff) / level
    folder = Path(args.out) / level
    (folder / "paths").mkdir(parents=True, exist_ok=True)
    modes = modes_of(Path(args.config_dir) / f"{level}.toml")
    if "func" not in modes:
        raise ReportError(f"{level} has no func mode")
    jobs = [("setup", "max", mode, SETUP_CORNER, SETUP_COUNT if mode == "func" else OTHER_COUNT) for mode in modes]
    jobs += [("hold", "min", mode, HOLD_CORNER, OTHER_COUNT) for mode in modes]

    rows = []
    for check, side, mode, corner, count in jobs:
        name = f"{check}_{mode}_{corner}"
        report = folder / f"{name}.rpt"
        report.unlink(missing_ok=True)
        for stale in (folder / "paths").glob(f"{name}_*.rpt"):
            stale.unlink()
        try:
            reference = signoff_worst(level_dir / "timing" / mode / corner / f"{check}.rpt")
            environment = {
                "PATHS_LEFS": " ".join(str(lef) for lef in lefs(args.nldm, args.macros.split(),
                                                                   args.lane_views if level == "demod" else None)),
                "PATHS_LIBS": " ".join(str(library) for library in libraries(
                    level_dir, corner, args.nldm, args.macros.split(),
                    args.lane_views if level == "demod" else None)),
                "PATHS_NETLIST": str(level_dir / "layout" / "final.v"),
                "PATHS_DESIGN": level,
                "PATHS_SDC": str(level_dir / "timing" / mode / corner / "effective.sdc"),
                "PATHS_SPEF": str(level_dir / "parasitics" / f"{corner}.spef"),
                "PATHS_SIDE": side,
                "PATHS_COUNT": str(count),
                "PATHS_REPORT": str(report),
            }
            for key in ("PATHS_NETLIST", "PATHS_SDC", "PATHS_SPEF"):
                if not Path(environment[key]).exists():
                    raise ReportError(f"no {environment[key]}")
            code = run_timer(args.timer, environment, folder / f"{name}.log")
            if code != 0 or not report.exists():
                raise ReportError(f"the timer ended with code {code}; see {folder / f'{name}.log'}")
            blocks = split_paths(report.read_text())[:count]
            if len(blocks) < count:
                raise ReportError(f"{len(blocks)} paths in {report}, {count} wanted")
            summaries = [summarise(block) for block in blocks]
        except (OSError, ReportError, StopIteration, TypeError) as error:
            faults.append(f"{level} {name}: {str(error) or type(error).__name__}")
            continue

        endpoints = [summary["endpoint"] for summary in summaries]
        if len(set(endpoints)) != len(endpoints):
            faults.append(f"{level} {name}: an endpoint is listed twice")
        worst = min(summary["slack"] for summary in summaries)
        if abs(worst - reference) > TOLERANCE_PS:
            faults.append(f"{level} {name}: worst slack {worst:.1f} ps here, {reference:.1f} ps in sign-off")
        print(f"{level:10s} {check:5s} {mode:10s} {corner}  worst {worst:7.1f} ps  sign-off {reference:7.1f} ps")

        for rank, (summary, block) in enumerate(zip(summaries, blocks), 1):
            path_file = folder / "paths" / f"{name}_{rank:02d}.rpt"
            path_file.write_text(block)
            rows.append({**summary, "check": check, "mode": mode, "corner": corner, "rank": rank,
                         "report": str(path_file.relative_to(folder))})
    write_tables(folder, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder with the sign-off output of each level")
    parser.add_argument("--levels", default="demod_lane demod")
    parser.add_argument("--config-dir", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--nldm", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--macros", required=True, help="macro names, one Liberty file each in --nldm")
    parser.add_argument("--lane-views", required=True, help="folder of the lane's timing views for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    args = parser.parse_args()

    faults = []
    for level in args.levels.split():
        try:
            level_paths(level, args, faults)
        except (OSError, ReportError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{level}: {error}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("worst_paths:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
