#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
COMPLEX = re.compile(r'^\s*(index_\d)\s*\(\s*"([^"]*)"\s*\)\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
CHECKS = {"setup_rising": ("setup", 1), "setup_falling": ("setup", 1),
          "hold_rising": ("hold", -1), "hold_falling": ("hold", -1)}


def read_paths(path):
    """Delay from the port's external delay to each path's first cell by (port, clock port, check, edge): from an
    ideal step at the pin, and behind the constraints' driver on the routed net. Then the slack that the path
    loses when the outputs carry the model's largest loads in place of the constraints' own."""
    paths = {}
    lines = Path(path).read_text().splitlines()
    header = ["port", "clock", "check", "reference", "step_rise", "step_fall", "routed_rise", "routed_fall",
              "loaded_rise", "loaded_fall"]
    if not lines or lines[0].split("\t") != header:
        raise ValueError(f"{path} is no table of input paths")
    for line in lines[1:]:
        port, clock, check, _, step_rise, step_fall, routed_rise, routed_fall, loaded_rise, loaded_fall = \
            line.split("\t")
        if check not in ("setup", "hold"):
            raise ValueError(f"{path}: unknown check {check}")
        paths[(port, clock, check, "rise")] = (float(step_rise), float(routed_rise), float(loaded_rise))
        paths[(port, clock, check, "fall")] = (float(step_fall), float(routed_fall), float(loaded_fall))
    return paths


def read_drivers(path):
    """Delay and slew of the driver on the lumped pin capacitance by (port, side, edge)."""
    drivers = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "side", "rise", "fall", "rise_slew", "fall_slew"]:
        raise ValueError(f"{path} is no table of lumped drivers")
    for line in lines[1:]:
        port, side, rise, fall, rise_slew, fall_slew = line.split("\t")
        drivers[(port, side, "rise")] = (float(rise), float(rise_slew))
        drivers[(port, side, "fall")] = (float(fall), float(fall_slew))
    return drivers


def terms(paths, drivers):
    """Driver delay and slew on the lump, step and routed delay and the loss at the model's loads, by (port,
    clock port, check, edge)."""
    found = {}
    for key, (step, routed, loaded) in paths.items():
        port, _, check, edge = key
        side = "max" if check == "setup" else "min"
        if (port, side, edge) not in drivers:
            raise ValueError(f"no lumped driver for {port}")
        found[key] = drivers[(port, side, edge)] + (step, routed, loaded)
    return found


def interpolate(points, slew):
    slews = [point[0] for point in points]
    if slew < slews[0] or slew > slews[-1]:
        raise ValueError(f"data transition {slew} ps lies outside the table's {slews[0]} to {slews[-1]} ps")
    index = bisect.bisect_left(slews, slew)
    if slews[index] == slew:
        return points[index][1]
    (low, below), (high, above) = points[index - 1], points[index]
    return below + (above - below) * (slew - low) / (high - low)


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def adjust(lines, arcs):
    templates = {}
    stack = []
    output = []
    changed = 0
    used = set()
    table = None
    for line in lines:
        if table is not None:
            table["text"].append(line)
            if ");" in line:
                output.extend(shift_table(table, templates, arcs, used))
                changed += 1
                table = None
            continue

        group = GROUP.match(line)
        if group:
            stack.append({"group": group.group(1), "name": group.group(2), "attributes": {}})
            if group.group(1) == "lu_table_template":
                templates[group.group(2)] = stack[-1]["attributes"]
            output.append(line)
            continue
        if line.strip() == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            stack.pop()
            output.append(line)
            continue

        attribute = SIMPLE.match(line) or COMPLEX.match(line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)

        if line.lstrip().startswith("values(") and len(stack) > 1 and stack[-2]["group"] == "timing" \
                and stack[-2]["attributes"].get("timing_type") in CHECKS:
            if stack[-1]["group"] not in ("rise_constraint", "fall_constraint"):
                raise ValueError(f"{stack[-2]['attributes']['timing_type']} arc with a {stack[-1]['group']} table")
            pins = [frame for frame in stack if frame["group"] == "pin"]
            table = {"text": [line], "pin": pins[-1]["name"], "frame": stack[-1], "arc": stack[-2]}
            if ");" in line:
                output.extend(shift_table(table, templates, arcs, used))
                changed += 1
                table = None
            continue
        output.append(line)
    if stack or table is not None:
        raise ValueError("the model ends inside a group")
    unused = sorted(set(key[:3] for key in arcs) - used)
    return output, changed, unused


def shift_table(table, templates, arcs, used):
    frame, arc = table["frame"], table["arc"]
    clock = arc["attributes"].get("related_pin")
    check, sign = CHECKS[arc["attributes"]["timing_type"]]
    edge = "rise" if frame["group"] == "rise_constraint" else "fall"
    key = (table["pin"], clock, check, edge)
    if key not in arcs:
        raise ValueError(f"no timed path for the {check} arc of {table['pin']} to {clock}")
    used.add(key[:3])
    driver, driver_slew, step, routed, loaded = arcs[key]

    template = templates.get(frame["name"])
    if template is None:
        raise ValueError(f"no template {frame['name']}")
    axes = {template.get(f"variable_{axis}"): axis for axis in (1, 2)}
    if "constrained_pin_transition" not in axes:
        raise ValueError(f"template {frame['name']} has no data transition")
    axis = axes["constrained_pin_transition"]
    index = frame["attributes"].get(f"index_{axis}") or template.get(f"index_{axis}")
    slews = [float(value) for value in index.split(",")]

    text = "\n".join(table["text"])
    rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', text)]
    other = len(template.get(f"index_{3 - axis}", "0").split(",")) if f"variable_{3 - axis}" in template else 1
    if len(rows) != (len(slews) if axis == 1 else other) \
            or any(len(row) != (other if axis == 1 else len(slews)) for row in rows):
        raise ValueError(f"{check} table of {table['pin']} does not fit template {frame['name']}")
    if slews[0] != 0:
        raise ValueError(f"{check} table of {table['pin']} starts at a data transition of {slews[0]} ps")

    # The table's own rise over the data transition stands for the model's path beyond the step. A check
    # reads slack as a constant less the arc, so the slack lost at the model's loads comes off either kind.
    shifted = [list(row) for row in rows]
    for line in range(other):
        if axis == 1:
            values = [rows[position][line] for position in range(len(slews))]
        else:
            values = rows[line]
        growth = sign * (interpolate(list(zip(slews, values)), driver_slew) - values[0])
        excess = driver + step + growth - routed + sign * loaded
        for position in range(len(slews)):
            if axis == 1:
                shifted[position][line] = rows[position][line] - sign * excess
            else:
                shifted[line][position] = rows[line][position] - sign * excess
    shifted = [",".join(number(value) for value in row) for row in shifted]
    prefix = text[:text.index('"')]
    suffix = text[text.rindex('"') + 1:]
    body = '",\\\n "'.join(shifted)
    return (prefix + '"' + body + '"' + suffix).split("\n")


def main():
    parser = argparse.ArgumentParser(description="Takes out of a timing model's input setup and hold arcs the "
                                     "delay that the SoC's lumped driver already counts.")
    parser.add_argument("--model", required=True, help="model as the timer wrote it")
    parser.add_argument("--paths", required=True, help="delays to each input path's first cell, in ps")
    parser.add_argument("--drivers", required=True, help="the constraints' drivers on the lumped pins, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        found = terms(read_paths(args.paths), read_drivers(args.drivers))
        lines = Path(args.model).read_text().split("\n")
        output, changed, unused = adjust(lines, found)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"input_arcs: {args.model}: {error}")
    if unused:
        names = ", ".join(f"{check} of {port} to {clock}" for port, clock, check in unused[:5])
        sys.exit(f"input_arcs: {len(unused)} timed paths have no arc in {args.model}: {names}")
    if not changed:
        sys.exit(f"input_arcs: no setup or hold arc in {args.model}")
    Path(args.out).write_text("\n".join(output))
    arcs = set(key[:3] for key in found)
    counts = {check: sum(1 for key in arcs if key[2] == check) for check in ("setup", "hold")}
    print(f"input_arcs: {changed} tables of {counts['setup']} setup and {counts['hold']} hold arcs in {args.out}")


if __name__ == "__main__":
    main()
