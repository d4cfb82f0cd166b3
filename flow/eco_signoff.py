#!/usr/bin/env python3
"""Sign-off configuration of a metal-only ECO: the level's own, on the patched sources and the patched layout."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

OWN_TABLES = ("vars", "files", "frozen")


def patched(path, source):
    """a project path of rtl/, tb/ or an extra bench in tests/ as its patched copy"""
    return f"{source}/{path}" if re.match(r"^(rtl|tb)/|^tests/[^/]*\.sv$", path) else path


def tables(text):
    """the configuration's text in blocks, each headed by its table line (the first by none)"""
    blocks, header, lines = [], None, []
    for line in text.splitlines():
        found = re.match(r"^\s*\[\[?([\w.]+)\]\]?\s*$", line)
        if found:
            lead = []
            while lines and (not lines[-1].strip() or lines[-1].lstrip().startswith("#")):
                lead.insert(0, lines.pop())
            blocks.append((header, lines))
            header, lines = found.group(1), lead + [line]
        else:
            lines.append(line)
    blocks.append((header, lines))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--source", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--name", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--vars", nargs="*", default=[], help="name=value entries of [vars]")
    parser.add_argument("--out", required=True, help="folder of the configuration and its design file")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = args.source.rstrip("/")
    for path in (args.synth, args.def_file, args.gds, args.start):
        if not Path(path).is_file():
            sys.exit(f"eco_signoff: no {path}")

    # design file on the patched sources
    design = json.loads(Path(args.design).read_text())
    design["files"] = [patched(path, source) for path in design["files"]]
    design["bench"]["files"] = [patched(path, source) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            sys.exit(f"eco_signoff: the patched sources lack {path}")
    design_path = out / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    # the level's configuration, its own tables replaced
    text = Path(args.config).read_text()
    tomllib.loads(text)
    kept = []
    for header, lines in tables(text):
        if header in OWN_TABLES:
            continue
        if header is None:
            lines = [line for line in lines if not re.match(r"^\s*(design|name)\s*=", line)]
        block = "\n".join(lines)
        block = re.sub(r'"((?:rtl|tb|tests)/[^"]*)"', lambda found: f'"{patched(found.group(1), source)}"', block)
        kept.append(block.strip("\n"))
    head, rest = kept[0], kept[1:]
    layers = ", ".join(f'"{layer}"' for layer in args.layers)
    entries = "".join(f'{name} = "{value}"\n' for name, value in (item.split("=", 1) for item in args.vars))
    text = (f'{head}\nname = "{args.name}"\ndesign = "{design_path}"\n\n'
            + (f"[vars]\n{entries}\n" if entries else "")
            + f'[files]\nsynth = "{args.synth}"\ndef = "{args.def_file}"\ngds = "{args.gds}"\n\n'
            + "\n\n".join(rest)
            + "\n\n# The base layers stay as the spared layout left them, and the patch is wired on the level's own\n"
            + "# signal layers alone.\n"
            + f'[frozen]\nstart = "{args.start}"\nkeep = ["base_layers", "ports", "pins", "outline"]\n'
            + f"layers = [{layers}]\n"
            + 'reason = "metal-only ECO on the spare cells of the base layout"\n')
    tomllib.loads(text)
    (out / f"{args.name}.toml").write_text(text)
    print(f"eco_signoff: {out / (args.name + '.toml')} with {design_path}")


if __name__ == "__main__":
    main()
