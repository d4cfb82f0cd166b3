#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0
HUB_SPARE_PS = 408.0
IR_LIMIT_PCT = 3.0
IR_SCALE = 1.25
IR_NETS = {"VDD": "VDD", "VDD_L1": "VDD"}
HOLD_BUFFER_GOAL = 1350
HOLD_BUFFER = re.compile(r"^hold\d+$")
MACRO_FLOOR_MW = {"fakeregfile_128x64": 4.0, "fakeregfile_64x64": 2.0}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
LEF_FILES = ["platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
             "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "platforms/asap7/lef/fakeregfile_128x64.lef",
             "platforms/asap7/lef/fakeregfile_64x64.lef"]


class Faults(list):
    def check(self, holds, text):
        print(("     " if holds else "FAIL ") + text)
        if not holds:
            self.append(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match[1]] = float(match[2]) * float(match[3])
    return sizes


def read_def(path):
    """Components (name, master, place), rows and die box from a DEF, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        components.append((match[1].replace("\\", ""), match[2],
                           place and (int(place[1]) / units, int(place[2]) / units)))
    rows = [(int(x) / units, int(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    return components, rows, die


def slvt_and_utilization(lane_def, top_def, sizes, faults):
    lane_cells, _, lane_die = read_def(lane_def)
    top_cells, top_rows, _ = read_def(top_def)
    blocks = [place for _, master, place in top_cells if master == "demod_lane"]
    faults.check(len(blocks) == 2, f"lane copies in the top: {len(blocks)}")

    counts = {}
    for level, cells in (("demod_lane", lane_cells), ("demod", top_cells)):
        flavours = defaultdict(int)
        area = 0.0
        for name, master, _ in cells:
            if master == "demod_lane":
                continue
            if master not in sizes:
                raise ValueError(f"no LEF gives the size of {master} ({name})")
            if not FILL.match(master):
                area += sizes[master]
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if match and not PHYSICAL.match(master):
                flavours[match[1]] += 1
        counts[level] = (flavours, area)

    lane_flavours, lane_area = counts["demod_lane"]
    top_flavours, top_area = counts["demod"]
    total = {flavour: 2 * lane_flavours[flavour] + top_flavours[flavour] for flavour in ("R", "L", "SL")}
    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells if cells else float("nan")
    print(f"     cells of the slice, lane counted twice: {cells} (RVT {total['R']}, LVT {total['L']}, SLVT {total['SL']})")
    faults.check(cells > 0 and share <= SLVT_LIMIT_PCT, f"SLVT share {share:.1f}% (at most {SLVT_LIMIT_PCT:g}%)")

    # the core is the box of the rows and the lanes, since rows are cut around the lanes
    ys = sorted({y for _, y, _, _ in top_rows})
    row_height = min((high - low for low, high in zip(ys, ys[1:]) if high > low), default=0.0)
    boxes = [(x, y, x + count * step, y + row_height) for x, y, count, step in top_rows]
    boxes += [(x, y, x + lane_die[2] - lane_die[0], y + lane_die[3] - lane_die[1]) for x, y in blocks]
    low_x = min(box[0] for box in boxes)
    low_y = min(box[1] for box in boxes)
    high_x = max(box[2] for box in boxes)
    high_y = max(box[3] for box in boxes)
    core = (high_x - low_x) * (high_y - low_y)
    flat_area = 2 * lane_area + top_area
    utilization = 100.0 * flat_area / core
    print(f"     flattened cell and macro area {flat_area:.0f} um2 over a core of {core:.0f} um2")
    faults.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"flattened utilization {utilization:.1f}% ({UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}%)")


def periods(limits):
    """{(mode, clock): period in ps} from the limits file."""
    with open(limits, "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    found = {}
    for clock in clocks:
        for mode in clock.get("modes", []):
            found[(mode, clock["name"])] = 1000.0 * clock["period_ns"]
    return found


def clocks_at_ports(arrivals, limits, faults):
    table = defaultdict(list)
    with open(arrivals) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            table[(row["mode"], row["corner"], row["group"], row["clock"])].append(
                (row["register"], float(row["arrival_ps"])))
    if not table:
        raise ValueError(f"{arrivals} holds no register")
    period_of = periods(limits)

    print(f"     {'mode':11s} {'corner':6s} {'clock':9s} {'registers':>9s} {'insertion (ps)':>15s} {'skew (ps)':>10s}")
    for (mode, corner, group, clock), registers in sorted(table.items()):
        if group != "top":
            continue
        if (mode, clock) not in period_of:
            raise ValueError(f"no period for {clock} in mode {mode}")
        mean = sum(time for _, time in registers) / len(registers)
        worst_name, worst = max(registers, key=lambda item: abs(item[1] - mean))
        bound = max(SKEW_FLOOR_PS, SKEW_SHARE * period_of[(mode, clock)])
        print(f"     {mode:11s} {corner:6s} {clock:9s} {len(registers):9d} {mean:15.1f} {abs(worst - mean):10.1f}")
        faults.check(abs(worst - mean) <= bound, f"{mode} {corner} {clock}: {worst_name} is {worst - mean:+.1f} ps "
                     f"from the mean of the port registers (at most {bound:.0f})")

    for (mode, corner, group, clock), registers in sorted(table.items()):
        if group == "top" or group.endswith(".hub"):
            continue
        hub = table.get((mode, corner, f"{group}.hub", clock))
        if not hub:
            faults.check(False, f"{mode} {corner}: no hub register meets {group}")
            continue
        lane_mean = sum(time for _, time in registers) / len(registers)
        hub_mean = sum(time for _, time in hub) / len(hub)
        faults.check(abs(lane_mean - hub_mean) <= HUB_SPARE_PS,
                     f"{mode} {corner}: {group}'s port registers are clocked {lane_mean - hub_mean:+.1f} ps "
                     f"from the hub's that meet them (at most {HUB_SPARE_PS:g})")


def drops(report):
    with open(report) as stream:
        data = json.load(stream)
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        if item.get("name", "").startswith("drop/"):
            match = re.match(r"(-?[\d.eE+-]+) %", item.get("text", ""))
            if not match:
                raise ValueError(f"{report}: {item['name']} not read: {item.get('text')!r}")
            found[item["name"][5:]] = float(match[1])
    return found


def macro_power(folder, config, faults):
    with open(config, "rb") as stream:
        added = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    table = Path(folder) / "power" / "instances.tsv"
    with open(table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    macros = [row for row in rows if row["cell"] in MACRO_FLOOR_MW]
    faults.check(len(macros) == 5, f"macros in {table}: {len(macros)} (5)")
    for row in sorted(macros, key=lambda row: row["instance"]):
        used = 1e3 * float(row["total_w"]) + float(added.get(row["cell"], 0.0))
        floor = MACRO_FLOOR_MW[row["cell"]]
        faults.check(used >= floor, f"{row['instance']} ({row['cell']}) analysed at {used:.2f} mW (at least {floor:g})")


def ir_drop(lane, top, lane_config, faults):
    lane_drops = drops(Path(lane) / "report.json")
    top_drops = drops(Path(top) / "report.json")
    for net, lane_net in IR_NETS.items():
        if net not in top_drops or lane_net not in lane_drops:
            faults.check(False, f"no drop for {net} in the top's report or for {lane_net} in the lane's")
            continue
        combined = IR_SCALE * (top_drops[net] + lane_drops[lane_net])
        faults.check(combined <= IR_LIMIT_PCT, f"{net}: {IR_SCALE:g} x ({top_drops[net]:.3f}% top + "
                     f"{lane_drops[lane_net]:.3f}% lane) = {combined:.3f}% (at most {IR_LIMIT_PCT:g}%)")
    macro_power(lane, lane_config, faults)


def hold_buffers(lane_def, faults):
    components, _, _ = read_def(lane_def)
    count = sum(1 for name, master, _ in components if HOLD_BUFFER.match(name))
    faults.check(count <= HOLD_BUFFER_GOAL, f"lane hold buffers {count:,}, at most {HOLD_BUFFER_GOAL:,}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off folder of demod_lane")
    parser.add_argument("--top", required=True, help="sign-off folder of demod")
    parser.add_argument("--arrivals", required=True, help="register arrivals written by the flat timing check")
    parser.add_argument("--lane-config", default="signoff/demod_lane.toml")
    parser.add_argument("--limits", default="signoff/demod.limits.toml")
    args = parser.parse_args()

    faults = Faults()
    parts = [
        ("Vt mix and utilization", lambda: slvt_and_utilization(
            Path(args.lane) / "layout" / "final.def", Path(args.top) / "layout" / "final.def",
            lef_sizes([Path(os.environ["FLOW_HOME"]) / path for path in LEF_FILES]), faults)),
        ("hold buffers", lambda: hold_buffers(Path(args.lane) / "layout" / "final.def", faults)),
        ("clocks at the port registers", lambda: clocks_at_ports(args.arrivals, args.limits, faults)),
        ("IR drop at 1.25 times the workload's power", lambda: ir_drop(args.lane, args.top, args.lane_config, faults)),
    ]
    for title, part in parts:
        print(title)
        try:
            part()
        except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            faults.check(False, f"cannot judge: {error}")
    print("targets:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
