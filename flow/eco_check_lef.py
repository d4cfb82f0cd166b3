#!/usr/bin/env python3
"""A partition's new LEF abstract against the old: same outline, pins and pin shapes."""

import argparse
import re
import sys
from pathlib import Path


def outline_and_pins(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        sys.exit(f"eco_check_lef: no MACRO in {path}")
    body = macro.group(2)
    header = {}
    for key in ("CLASS", "FOREIGN", "SIZE"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        if not found:
            sys.exit(f"eco_check_lef: no {key} in {path}")
        header[key] = found.group(1)
    pins = {name: re.sub(r"\s+", " ", block).strip()
            for name, block in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S)}
    if not pins:
        sys.exit(f"eco_check_lef: no pins in {path}")
    return macro.group(1), header, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old_name, old_header, old_pins = outline_and_pins(args.old)
    new_name, new_header, new_pins = outline_and_pins(args.new)
    faults = []
    if old_name != new_name:
        faults.append(f"macro {new_name} for {old_name}")
    faults += [f"{key} {new_header[key]} for {old_header[key]}" for key in old_header if old_header[key] != new_header[key]]
    faults += [f"pin {name} gone" for name in sorted(set(old_pins) - set(new_pins))]
    faults += [f"pin {name} added" for name in sorted(set(new_pins) - set(old_pins))]
    faults += [f"pin {name} changed" for name in sorted(set(old_pins) & set(new_pins)) if old_pins[name] != new_pins[name]]
    if faults:
        sys.exit("eco_check_lef: " + "; ".join(faults[:20]))
    same = Path(args.old).read_bytes() == Path(args.new).read_bytes()
    print(f"eco_check_lef: {len(new_pins)} pins, outline {new_header['SIZE']}, as before"
          + ("; the files are equal" if same else "; obstructions differ"))


if __name__ == "__main__":
    main()
