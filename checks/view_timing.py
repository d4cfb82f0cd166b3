#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).parent / "view_timing.tcl"

# A model may read up to 10 ps more slack than the flat run, which the 10 ps hold uncertainty still
# covers, and up to 10 ps less, so that the SoC loses no more than that to the view.
OPTIMISTIC_PS = 10.0
PESSIMISTIC_PS = 10.0

PORT = re.compile(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)
ABSOLUTE = re.compile(r"(^|[\s\"{\[])/(var|work|opt|tmp|home|root|usr)/")


def wrapper(netlist, top, out):
    """A top that instantiates the block with every port straight through."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = []
    for direction, width, names in PORT.findall(body):
        for name in names.split(","):
            declarations.append((direction, (width or "").strip(), name.strip()))
    if not declarations:
        raise ValueError(f"no ports in {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_soc ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    return f"{top}_soc"


def standalone(sdc):
    """Faults of a constraint file that should stand alone."""
    faults = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line):
            faults.append(f"{sdc}:{number} sources a file")
        if ABSOLUTE.search(line):
            faults.append(f"{sdc}:{number} names a path of this machine")
        if "get_pins" in line or "$" in line.split("#")[0]:
            faults.append(f"{sdc}:{number} names an inner pin or a variable")
    return faults


def run(timer, environment, log):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(shlex.split(timer) + [str(SCRIPT)], stdout=stream, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}, timeout=3600)
            return result.returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def load(table):
    figures = {}
    for line in Path(table).read_text().splitlines():
        name, direction, check, slack = line.split("\t")
        figures[(name, check)] = (direction, None if slack == "-" else float(slack))
    return figures


def compare(flat, model):
    rows = []
    faults = []
    for key in sorted(set(flat) | set(model)):
        direction, reference = flat.get(key, (model.get(key, ("?", None))[0], None))
        figure = model.get(key, (direction, None))[1]
        if key not in model or key not in flat:
            faults.append(f"{key[0]} {key[1]}: missing from the {'model' if key not in model else 'flat'} run")
            continue
        if reference is None and figure is None:
            continue
        if reference is None or figure is None:
            faults.append(f"{key[0]} {key[1]}: timed only in the {'flat' if figure is None else 'model'} run")
            continue
        difference = figure - reference
        rows.append((key[0], direction, key[1], reference, figure, difference))
        if difference > OPTIMISTIC_PS or difference < -PESSIMISTIC_PS:
            faults.append(f"{key[0]} {key[1]}: model {figure:.1f} ps against flat {reference:.1f} ps")
    return rows, faults


def time_corner(args, work, handoff, netlist, soc, mode, corner):
    suffix = corner.lower()
    stem = "demod" if mode == "func" else f"demod_{mode}"
    model = Path(args.model) if args.model else handoff / f"{stem}_{suffix}.lib"
    sdc = handoff / f"demod_{mode}_{suffix}.sdc"
    faults = standalone(sdc)
    common = {"VIEW_CORNER": corner, "VIEW_MODE": mode, "VIEW_WORK": str(work)}
    runs = {
        "flat": {"VIEW_ROLE": "flat", "VIEW_BLOCK_LEF": f"{args.lane_views}/demod_lane.lef",
                 "VIEW_BLOCK_LIB": f"{args.lane_views}/demod_lane_{suffix}.lib", "VIEW_NETLIST": str(netlist),
                 "VIEW_TOP": "demod", "VIEW_SPEF": f"{args.top}/parasitics/{corner}.spef", "VIEW_SDC": args.sdc},
        "model": {"VIEW_ROLE": "model", "VIEW_BLOCK_LEF": str(handoff / "demod.lef"), "VIEW_BLOCK_LIB": str(model),
                  "VIEW_NETLIST": str(work / "wrapper.v"), "VIEW_TOP": soc, "VIEW_SDC": str(sdc)},
    }
    tables = {}
    for role, environment in runs.items():
        table = work / f"{mode}_{suffix}_{role}.tsv"
        table.unlink(missing_ok=True)
        log = work / f"{mode}_{suffix}_{role}.log"
        code = run(args.timer, {**common, **environment, "VIEW_TABLE": str(table)}, log)
        if code != 0 or not table.exists():
            raise RuntimeError(f"the {role} run of {mode} at {corner} ended with {code}; see {work}")
        tables[role] = load(table)
    rows, missing = compare(tables["flat"], tables["model"])
    with open(work / f"{mode}_{suffix}.tsv", "w") as stream:
        stream.write("port\tdirection\tcheck\tflat_ps\tmodel_ps\tdifference_ps\n")
        for row in rows:
            stream.write("{}\t{}\t{}\t{:.2f}\t{:.2f}\t{:.2f}\n".format(*row))
    return rows, faults + [f"{mode} {corner} {fault}" for fault in missing]


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off's Liberty models in a wrapper with their "
                                     "standalone constraints and compares each port with the top's own timing.")
    parser.add_argument("--handoff", required=True, help="hand-off folder (demod.lef, models, constraints)")
    parser.add_argument("--top", required=True, help="sign-off folder of demod (layout/final.v, parasitics/)")
    parser.add_argument("--lane-views", required=True, help="folder of the lane's LEF and Liberty")
    parser.add_argument("--sdc", default="constraints/demod.sdc")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--model", help="Liberty model to use in place of the hand-off's, with one mode and corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    handoff = Path(args.handoff)
    faults = []
    summary = []
    try:
        if args.model and len(args.modes) * len(args.corners) != 1:
            raise ValueError("--model stands for one mode at one corner")
        netlist = Path(args.top) / "layout" / "final.v"
        soc = wrapper(netlist, "demod", work / "wrapper.v")
        for mode in args.modes:
            for corner in args.corners:
                rows, found = time_corner(args, work, handoff, netlist, soc, mode, corner)
                faults += found
                summary.append((mode, corner, rows))
    except (OSError, ValueError, RuntimeError) as error:
        faults.append(f"cannot run: {error}")

    print(f"model minus flat slack by port, in ps (limits +{OPTIMISTIC_PS:.0f} and -{PESSIMISTIC_PS:.0f})")
    print(f"{'mode':10s} {'corner':6s} {'check':6s} {'direction':9s} {'ports':>6s} {'least':>8s} {'most':>8s}  largest")
    for mode, corner, rows in summary:
        for check in ("setup", "hold"):
            for direction in ("input", "output"):
                group = [row for row in rows if row[2] == check and row[1] == direction]
                if not group:
                    continue
                least = min(group, key=lambda row: row[5])
                most = max(group, key=lambda row: row[5])
                largest = max(group, key=lambda row: abs(row[5]))
                print(f"{mode:10s} {corner:6s} {check:6s} {direction:9s} {len(group):6d} {least[5]:8.1f} "
                      f"{most[5]:8.1f}  {largest[0]} ({largest[3]:.1f} flat, {largest[4]:.1f} model)")
    everything = [(mode, corner, row) for mode, corner, rows in summary for row in rows]
    if everything:
        mode, corner, row = max(everything, key=lambda item: abs(item[2][5]))
        print(f"largest difference: {row[5]:+.1f} ps, {row[0]} {row[2]} in {mode} at {corner}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("view_timing:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
