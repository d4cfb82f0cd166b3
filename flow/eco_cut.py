#!/usr/bin/env python3
"""Netlists for a register-by-register comparison of a layout's netlist with a new one."""

import argparse
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_table(path):
    """instance -> name in the RTL, from the synthesis record"""
    table = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance = line.split("\t")[:3]
        if instance and instance != "-":
            table[instance] = source
    return table


INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+)\s*\(\n((?:    .*\n)*?)  \);\n", re.M)


def split_point(point):
    """(register or box, pin), or ("port", name) for an output"""
    if ":" in point:
        owner, _, pin = point.rpartition(":")
        return owner, {"data": "D", "input": "ENA"}.get(pin, pin)
    if "." in point.split("[")[0]:
        owner, _, pin = point.rpartition(".")
        return owner, pin
    return "port", point


def cut_point(text, point, port):
    """the netlist with the point driven by the input port"""
    owner, pin = split_point(point)
    if owner == "port":
        # output: renamed inside, driven from the port
        inner = f"eco_drop_{port}"
        name = re.escape(point)
        text, count = re.subn(r"\((\s*)" + name + r"(\s*)\)", f"({inner})", text)
        if not count:
            raise SystemExit(f"eco_cut: no output {point} to cut")
        declarations = text.index(";", text.index(");", text.index("module "))) + 1
        text = text[:declarations] + f"\n  wire {inner};" + text[declarations:]
        end = text.rindex("endmodule")
        return text[:end] + f"  assign {point} = {port};\n" + text[end:]
    for match in INSTANCE.finditer(text):
        if unescape(match.group(2)) != owner:
            continue
        body = match.group(3)
        bit = re.match(r"(\w+)\[(\d+)\]$", pin)
        if re.search(r"\." + re.escape(pin) + r"\(", body):
            body = re.sub(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*?)\s*\)", f".{pin}({port})", body)
        elif bit and re.search(r"\." + bit.group(1) + r"\(\{", body):
            found = re.search(r"\." + bit.group(1) + r"\(\{([^}]*)\}\)", body)
            parts = found.group(1).split(",")
            parts[len(parts) - 1 - int(bit.group(2))] = f" {port} "
            body = body[:found.start(1)] + ",".join(parts) + body[found.end(1):]
        else:
            raise SystemExit(f"eco_cut: {owner} has no pin {pin} to cut")
        return text.replace(match.group(0), match.group(0).replace(match.group(3), body))
    raise SystemExit(f"eco_cut: no instance {owner} to cut")


def add_points(args):
    """exit 3 if the comparison found no new point"""
    report = json.loads(Path(args.report).read_text())
    if "comparison" not in report:
        raise SystemExit(f"eco_cut: no comparison in {args.report}")
    found = {item["golden"] for item in report["comparison"].get("differences", [])}
    found |= {item["golden"] for item in (report.get("diagnosis") or {}).get("failing", [])}
    path = Path(args.points)
    known = path.read_text().split() if path.exists() else []
    fresh = sorted(found - set(known))
    path.write_text("".join(f"{point}\n" for point in known + fresh))
    print(f"eco_cut: {len(fresh)} more points differ, {len(known) + len(fresh)} in all")
    if not fresh:
        sys.exit(3)


def cut(args):
    """both netlists with the same registers: one side's own registers and known points become inputs"""
    texts = {side: Path(path).read_text() for side, path in (("old", args.old), ("new", args.new))}
    tables = {"old": register_table(args.old_registers), "new": register_table(args.new_registers)}
    registers = {}
    for side, text in texts.items():
        registers[side] = {}
        for match in INSTANCE.finditer(text):
            if match.group(1).startswith(SEQUENTIAL):
                name = unescape(match.group(2))
                registers[side][tables[side].get(name, name)] = match
    # registers keep their old instance names
    renamed = 0
    for source, match in registers["new"].items():
        old_match = registers["old"].get(source)
        if old_match and unescape(old_match.group(2)) != unescape(match.group(2)):
            texts["new"] = texts["new"].replace(match.group(0), match.group(0).replace(match.group(2), old_match.group(2), 1))
            renamed += 1
    ports = []
    for side, other in (("new", "old"), ("old", "new")):
        for source in sorted(set(registers[side]) - set(registers[other])):
            match = registers[side][source]
            output = re.search(r"\.QN?\((\\\S+ |[^()\s]+)\s*\)", match.group(3))
            texts[side] = texts[side].replace(match.group(0), "")
            if output:
                ports.append((side, f"eco_cut_{len(ports)}", output.group(1)))
    # known points: one shared input
    points = Path(args.points).read_text().split() if args.points else []
    for point in points:
        port = f"eco_cut_{len(ports)}"
        for side in texts:
            texts[side] = cut_point(texts[side], point, port)
        ports.append((None, port, None))
    for side, text in texts.items():
        header = text.index(");", text.index("module "))
        text = text[:header] + "".join(f", {port}" for _, port, _ in ports) + text[header:]
        declarations = text.index(";", header) + 1
        text = text[:declarations] + "".join(f"\n  input {port};" for _, port, _ in ports) + text[declarations:]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(f"  assign {net} = {port};\n" for owner, port, net in ports if owner == side) \
            + text[end:]
        Path(args.out, f"{side}.v").write_text(text)
    print(f"eco_cut: {renamed} registers renamed, {len(ports)} cut to inputs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut", help="both netlists with the same registers and compare points")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--old-registers", required=True)
    command.add_argument("--new-registers", required=True)
    command.add_argument("--points", help="points already found different")
    command.add_argument("--out", required=True)
    command = commands.add_parser("points", help="adds a comparison's differing points to a list")
    command.add_argument("--report", required=True)
    command.add_argument("--points", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        cut(args)
    else:
        add_points(args)


if __name__ == "__main__":
    main()
