#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import klayout.db as db

SUPPLIES = {"VDD", "VDD_L1", "VSS"}
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]


def read_lef(path, macro):
    """Size, pins (name to use and ports of (layer, rect)) and obstruction layers of one macro."""
    size = None
    pins = {}
    obstructions = set()
    inside = False
    pin = None
    port = None
    layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "ports": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "PORT":
            port = []
            pin["ports"].append(port)
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "RECT":
            if len(words) < 6:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            rect = tuple(float(value) for value in words[1:5])
            if port is not None and not in_obs:
                port.append((layer, rect))
        elif words[0] == "END":
            if len(words) == 1 or words[1] == ";":
                if port is not None:
                    port = None
                elif in_obs:
                    in_obs = False
            elif pin is not None and words[1] in pins:
                pin = None
            elif words[1] == macro:
                inside = False
    if size is None:
        raise ValueError(f"{path} has no macro {macro}")
    return size, pins, obstructions


def layer_map(tech):
    """Layer name to GDS (layer, datatype), from the KLayout technology's map."""
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", Path(tech).read_text()):
        found[name] = (int(layer), int(datatype))
    if not found:
        raise ValueError(f"{tech} has no layer map")
    return found


def read_gds(path, names, layers):
    """Pin boxes and labels of the top cell, by metal layer, in GDS units."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = defaultdict(set)
    labels = defaultdict(list)
    for metal in layers:
        for suffix, store in ((".PIN", boxes), (".LABEL", labels)):
            key = names.get(metal + suffix)
            if key is None:
                continue
            index = layout.find_layer(*key)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if suffix == ".PIN" and (shape.is_box() or shape.is_polygon()):
                    polygon = shape.polygon
                    if not polygon.is_box():
                        raise ValueError(f"{path}: a {metal} pin shape is no rectangle")
                    box = polygon.bbox()
                    store[metal].add((box.left, box.bottom, box.right, box.top))
                elif suffix == ".LABEL" and shape.is_text():
                    store[metal].append((shape.text.string, shape.text.x, shape.text.y))
    return layout.dbu, top.bbox(), boxes, labels


def to_units(rect, dbu):
    return tuple(round(value / dbu) for value in rect)


def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def check(args):
    faults = []
    size, pins, obstructions = read_lef(args.lef, args.macro)
    names = layer_map(args.tech)
    metals = sorted({layer for pin in pins.values() for port in pin["ports"] for layer, _ in port})
    dbu, outline, boxes, labels = read_gds(args.gds, names, metals)

    # outline and the abstract's own rules
    if to_units((0, 0) + size, dbu) != (outline.left, outline.bottom, outline.right, outline.top):
        faults.append(f"LEF size {size} against GDS outline {outline}")
    for layer in BLOCKED_LAYERS:
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}")
    for supply in sorted(SUPPLIES):
        pin = pins.get(supply)
        if pin is None or not pin["ports"]:
            faults.append(f"no {supply} pin")
        elif {layer for port in pin["ports"] for layer, _ in port} != {"M9"}:
            faults.append(f"{supply} has pins off M9")
    for name, pin in pins.items():
        if name not in SUPPLIES and any(layer in ("M8", "M9") for port in pin["ports"] for layer, _ in port):
            faults.append(f"signal pin {name} on M8 or M9")

    # every LEF shape is a GDS pin shape, and every port carries its name
    claimed = defaultdict(set)
    for name, pin in sorted(pins.items()):
        if not pin["ports"]:
            faults.append(f"{name}: no port")
        for port in pin["ports"]:
            labelled = False
            for layer, rect in port:
                box = to_units(rect, dbu)
                claimed[layer].add(box)
                if box not in boxes[layer]:
                    faults.append(f"{name}: {layer} {rect} has no pin shape in the GDS")
                if any(text == name and inside((x, y), box) for text, x, y in labels[layer]):
                    labelled = True
            if port and not labelled:
                faults.append(f"{name}: no label '{name}' on its port at {port[0][1]}")

    # every GDS pin shape and label belongs to a LEF pin of that name
    for layer in metals:
        for box in sorted(boxes[layer] - claimed[layer]):
            faults.append(f"GDS {layer} pin shape {tuple(v * dbu for v in box)} is in no LEF pin")
        for text, x, y in labels[layer]:
            pin = pins.get(text)
            if pin is None or not any(lef_layer == layer and inside((x, y), to_units(rect, dbu))
                                      for port in pin["ports"] for lef_layer, rect in port):
                faults.append(f"GDS label {text} on {layer} at ({x * dbu:.3f}, {y * dbu:.3f}) "
                              f"lies on no LEF pin {text}")

    # supply pins where the grid stage put the bumps' feed points
    if args.sources:
        with open(args.sources, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
        for supply in sorted(SUPPLIES):
            rects = [rect for port in pins.get(supply, {"ports": []})["ports"] for _, rect in port]
            points = [(x, y) for layer, x, y in sources.get(supply, []) if layer == "M9"]
            if not points:
                faults.append(f"{args.sources} has no {supply} feed point")
            for point in points:
                if not any(inside(point, rect) for rect in rects):
                    faults.append(f"{supply}: feed point {point} lies on no {supply} pin")
            for rect in rects:
                if not any(inside(point, rect) for point in points):
                    faults.append(f"{supply}: pin {rect} has no feed point")

    # the pin order that the pin stage read
    edges = defaultdict(list)
    listed = set()
    if args.pins:
        with open(args.pins, newline="") as stream:
            rows = list(csv.DictReader(stream))
        if not rows or set(rows[0]) != {"name", "edge", "layer", "order", "x", "y"}:
            faults.append(f"{args.pins} has no rows or other columns")
            rows = []
        for row in rows:
            name = row["name"]
            listed.add(name)
            point = (float(row["x"]), float(row["y"]))
            pin = pins.get(name)
            rects = [] if pin is None else [rect for port in pin["ports"]
                                            for layer, rect in port if layer == row["layer"]]
            if not any(inside(point, rect) for rect in rects):
                faults.append(f"{name}: pins.csv puts it on {row['layer']} at {point}, the LEF does not")
                continue
            bound = {"north": lambda r: r[3] == size[1], "south": lambda r: r[1] == 0,
                     "west": lambda r: r[0] == 0, "east": lambda r: r[2] == size[0]}.get(row["edge"])
            if bound is None or not any(bound(rect) for rect in rects):
                faults.append(f"{name}: not on the {row['edge']} edge")
            along = point[0] if row["edge"] in ("north", "south") else point[1]
            edges[row["edge"]].append((int(row["order"]), along, name))
        for edge, entries in edges.items():
            entries.sort()
            for (_, before, first), (_, after, second) in zip(entries, entries[1:]):
                if after <= before:
                    faults.append(f"{edge}: {second} follows {first} in the order but not along the edge")
        signals = {name for name in pins if name not in SUPPLIES}
        for name in sorted(signals - listed):
            faults.append(f"{name}: in the LEF but not in pins.csv")
        for name in sorted(listed - signals):
            faults.append(f"{name}: in pins.csv but not in the LEF")

    shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    labelled = sum(len(entries) for entries in labels.values())
    print(f"{'pins':>8s} {'shapes':>7s} {'GDS pin shapes':>15s} {'GDS labels':>11s} {'pins.csv rows':>14s}")
    print(f"{len(pins):8d} {shapes:7d} {sum(len(v) for v in boxes.values()):15d} {labelled:11d} {len(listed):14d}")
    for edge in sorted(edges):
        print(f"  {edge}: {len(edges[edge])} pins in order")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of a LEF abstract with the pin shapes and "
                                     "labels of its GDS, and with the pin order file.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--macro", default="demod")
    parser.add_argument("--pins", help="pin order file (pins.csv)")
    parser.add_argument("--sources", help="feed points of the supply bumps (power_sources.toml)")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (OSError, ValueError, KeyError, RuntimeError, tomllib.TOMLDecodeError) as error:
        faults = [f"cannot run: {error}"]
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("pin_check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
