#!/usr/bin/env python3
"""Spare islands of a laid-out level: count, mix, reach over the level's core and share of its area."""

import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402
import settings  # noqa: E402
from check_floorplan import Def  # noqa: E402

SPARE = re.compile(r"^spare(\d+)_([a-z]+?)(\d*)$")
SHARE_PCT = 0.5
GRID_UM = 0.25


def level_area(values, design, floorplan_tcl):
    if values["SPARE_AREA"] == "hub":
        text = Path(floorplan_tcl).read_text()
        return [float(v) for v in re.search(r"set hub_area \{([^}]*)\}", text).group(1).split()]
    margin = float(values["CORE_MARGIN"])
    die = design.die
    return [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]


def planned_mix(values):
    words = settings.split_words(values["SPARE_MIX"])
    mix = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    mix["tiehi"] = (values["SPARE_TIE_HIGH"], 1)
    mix["tielo"] = (values["SPARE_TIE_LOW"], 1)
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", help="the top's floorplan.tcl, for the hub strip")
    args = parser.parse_args()

    values = settings.read(args.settings)
    design = Def(args.def_file)
    sizes = floorplan.read_lef_sizes(floorplan.platform_lefs())
    area = level_area(values, design, args.floorplan)
    reach_limit = float(values["SPARE_REACH"])
    mix = planned_mix(values)
    expected_islands = len(settings.split_words(values["SPARE_COLUMNS"])) * int(values["SPARE_ROWS"])
    faults = []

    # islands from the placed cells
    islands = collections.defaultdict(list)
    standard_cells = 0
    for name, (master, status, x, y, orient) in design.components.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes or "_ASAP7_75t_" not in master:
            continue
        standard_cells += 1
        match = SPARE.match(name)
        if match:
            width, height = sizes[master]
            islands[match.group(1)].append((match.group(2), master, status, x, y, width, height))

    counts = collections.Counter()
    boxes = []
    spare_area = 0.0
    for number, cells in sorted(islands.items()):
        kinds = collections.Counter()
        for kind, master, status, x, y, width, height in cells:
            kinds[kind] += 1
            counts[master] += 1
            spare_area += width * height
            if status != "FIXED":
                faults.append(f"spare{number}_{kind} is {status}, not fixed")
            if kind not in mix or mix[kind][0] != master:
                faults.append(f"spare{number}_{kind} is a {master}, outside the mix")
        for kind, (master, count) in mix.items():
            if kinds[kind] != count:
                faults.append(f"island {number} holds {kinds[kind]} {kind}, the mix has {count}")
        boxes.append((min(c[3] for c in cells), min(c[4] for c in cells),
                      max(c[3] + c[5] for c in cells), max(c[4] + c[6] for c in cells)))
    if len(boxes) != expected_islands:
        faults.append(f"{len(boxes)} islands, the settings place {expected_islands}")

    # islands clear of every region: the lane 1 domain and the hub's fences
    text = Path(args.def_file).read_text()
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    regions = []
    if section:
        for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions.append((name, *(int(v) / design.units for v in (x0, y0, x1, y1))))
    for number, box in zip(sorted(islands), boxes):
        for name, x0, y0, x1, y1 in regions:
            if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]:
                faults.append(f"island {number} lies in the region {name}")

    # reach: distance from every point of the core to the nearest island's outline
    reach = float("inf")
    worst = None
    if boxes:
        xs = numpy.linspace(area[0], area[2], int(round((area[2] - area[0]) / GRID_UM)) + 1)
        ys = numpy.linspace(area[1], area[3], int(round((area[3] - area[1]) / GRID_UM)) + 1)
        px, py = numpy.meshgrid(xs, ys)
        nearest = numpy.full(px.shape, numpy.inf)
        for left, bottom, right, top in boxes:
            dx = numpy.maximum(numpy.maximum(left - px, 0), px - right)
            dy = numpy.maximum(numpy.maximum(bottom - py, 0), py - top)
            nearest = numpy.minimum(nearest, numpy.hypot(dx, dy))
        index = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
        reach = float(nearest[index])
        worst = (float(px[index]), float(py[index]))
    if reach > reach_limit:
        faults.append(f"the point {worst} lies {reach:.1f} um from the nearest island, over {reach_limit} um")

    core_area = (area[2] - area[0]) * (area[3] - area[1])
    share = 100 * spare_area / core_area
    if share > SHARE_PCT:
        faults.append(f"spares take {share:.2f}% of the core, over {SHARE_PCT}%")
    spare_cells = sum(counts.values())

    print(f"islands {len(boxes)}, spare cells {spare_cells} of {standard_cells} standard cells "
          f"({100 * spare_cells / max(standard_cells, 1):.2f}%)")
    print(f"spare area {spare_area:.1f} um2, {share:.2f}% of the {core_area:.0f} um2 core "
          f"({area[0]:.3f} {area[1]:.3f} {area[2]:.3f} {area[3]:.3f})")
    print(f"reach {reach:.1f} um at {worst}, limit {reach_limit} um")
    print(f"regions kept clear: {', '.join(r[0] for r in regions) or 'none in the layout'}")
    print("mix per island: " + ", ".join(f"{kind} {count} {master}" for kind, (master, count) in mix.items()))
    print("spares by master: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    print(f"{values['DESIGN_NAME']} spares: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
