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
HOLD = {"hold_rising", "hold_falling"}


def read_wires(path):
    """Wire delay by (port, clock port, edge) as points of (slew, delay)."""
    wires = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "load", "slew", "rise", "fall"]:
        raise ValueError(f"{path} is no table of input wire delays")
    for line in lines[1:]:
        port, clock, _, slew, rise, fall = line.split("\t")
        for edge, delay in (("rise", rise), ("fall", fall)):
            wires.setdefault((port, clock, edge), []).append((float(slew), float(delay)))
    for points in wires.values():
        points.sort()
    return wires


def interpolate(points, slew):
    slews = [point[0] for point in points]
    if slew < slews[0] or slew > slews[-1]:
        raise ValueError(f"data transition {slew} ps lies outside the timed ramps {slews[0]} to {slews[-1]} ps")
    index = bisect.bisect_left(slews, slew)
    if slews[index] == slew:
        return points[index][1]
    (low, below), (high, above) = points[index - 1], points[index]
    return below + (above - below) * (slew - low) / (high - low)


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def adjust(lines, wires):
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
                output.extend(shift_table(table, templates, wires, used))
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
                and stack[-2]["attributes"].get("timing_type") in HOLD:
            if stack[-1]["group"] not in ("rise_constraint", "fall_constraint"):
                raise ValueError(f"hold arc with a {stack[-1]['group']} table")
            pins = [frame for frame in stack if frame["group"] == "pin"]
            table = {"text": [line], "pin": pins[-1]["name"], "frame": stack[-1], "arc": stack[-2]}
            if ");" in line:
                output.extend(shift_table(table, templates, wires, used))
                changed += 1
                table = None
            continue
        output.append(line)
    if stack or table is not None:
        raise ValueError("the model ends inside a group")
    unused = sorted(set(key[:2] for key in wires) - used)
    return output, changed, unused


def shift_table(table, templates, wires, used):
    frame, arc = table["frame"], table["arc"]
    clock = arc["attributes"].get("related_pin")
    edge = "rise" if frame["group"] == "rise_constraint" else "fall"
    key = (table["pin"], clock, edge)
    if key not in wires:
        raise ValueError(f"no wire delay for the hold arc of {table['pin']} to {clock}")
    used.add(key[:2])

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
    rows = re.findall(r'"([^"]*)"', text)
    shifted = []
    if len(rows) != (len(slews) if axis == 1 else len(template.get("index_1", "0").split(","))):
        raise ValueError(f"hold table of {table['pin']} does not fit template {frame['name']}")
    for row_number, row in enumerate(rows):
        values = [float(value) for value in NUMBER.findall(row)]
        if axis == 2 and len(values) != len(slews):
            raise ValueError(f"hold table of {table['pin']} does not fit template {frame['name']}")
        delays = [interpolate(wires[key], slews[row_number if axis == 1 else column])
                  for column in range(len(values))]
        shifted.append(",".join(number(value + delay) for value, delay in zip(values, delays)))
    prefix = text[:text.index('"')]
    suffix = text[text.rindex('"') + 1:]
    body = '",\\\n "'.join(shifted)
    return (prefix + '"' + body + '"' + suffix).split("\n")


def main():
    parser = argparse.ArgumentParser(description="Adds each input's wire delay to the hold arcs of a timing model.")
    parser.add_argument("--model", required=True, help="model as the timer wrote it")
    parser.add_argument("--wires", required=True, help="port, clock, load, slew, rise and fall wire delay in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        wires = read_wires(args.wires)
        lines = Path(args.model).read_text().split("\n")
        output, changed, unused = adjust(lines, wires)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"hold_arcs: {args.model}: {error}")
    if unused:
        names = ", ".join(f"{port} to {clock}" for port, clock in unused[:5])
        sys.exit(f"hold_arcs: {len(unused)} hold paths have no hold arc in {args.model}: {names}")
    if not changed:
        sys.exit(f"hold_arcs: no hold arc in {args.model}")
    Path(args.out).write_text("\n".join(output))
    print(f"hold_arcs: {changed} hold tables of {len(set(key[:2] for key in wires))} input arcs in {args.out}")


if __name__ == "__main__":
    main()
