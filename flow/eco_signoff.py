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
    parser.add_argument("--runs", help="JSON file of the change's own bench runs: {\"plusargs\": [...]}")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--layers", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--unchanged", action="store_true",
                        help="the level's own layout is the base's, held to its hash, and only the blocks in it are patched")
    parser.add_argument("--all-layers", action="store_true",
                        help="the change adds and moves cells, so the base layers are not held, only the abstract")
    parser.add_argument("--vars", nargs="*", default=[], help="name=value entries of [vars]")
    parser.add_argument("--patched-model", action="store_true",
                        help="the source also holds a patched model/ and the tests/cases generated from it")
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

    # The bench runs from the project's root, so it is told where the regenerated cases lie.
    if args.patched_model:
        design["model"] = f"{source}/{design['model']}"
        design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]
        cases = next((path for path in design["bench"]["data"] if path.endswith("tests/cases")), None)
        for path in [design["model"]] + design["bench"]["data"]:
            if not Path(path).exists():
                sys.exit(f"eco_signoff: the patched sources lack {path}")
        if cases is None:
            sys.exit("eco_signoff: the design's bench data holds no tests/cases")
        design["bench"]["plusargs"] = [f"{entry} +cases={cases}" for entry in design["bench"]["plusargs"]]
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

    # The bench's design file already holds the twelve runs that sign-off allows, so the change's own runs go to a
    # second instance of the same bench, which counts for coverage and mutants. They read the same cases as the
    # bench's runs.
    if args.runs:
        runs = json.loads(Path(args.runs).read_text())["plusargs"]
        if not runs or not all(isinstance(line, str) and line.startswith("+") for line in runs):
            sys.exit(f"eco_signoff: {args.runs} lists no plusargs")
        cases = "".join(f" +cases={path}" for path in design["bench"]["data"]
                        if path.endswith("tests/cases") and path != "tests/cases")
        files = ", ".join(f'"{path}"' for path in design["bench"]["files"])
        lines = ", ".join(f'"{line}{cases}"' for line in runs)
        rest.append(f"# the change's own runs of the bench, from {args.runs}\n"
                    f'[[extra_bench]]\ntop = "{design["bench"]["top"]}"\nfiles = [{files}]\nplusargs = [{lines}]')
    if args.all_layers:
        frozen = ("\n\n# The change adds cells among the base layout's and routes on every signal layer, so only what the\n"
                  "# level shows its parent stays as the base layout left it.\n"
                  f'[frozen]\nstart = "{args.start}"\nkeep = ["ports", "pins", "pin_order", "outline"]\n'
                  'reason = "ECO on every layer of the base layout, with its abstract unchanged"\n')
    elif args.unchanged:
        frozen = ("\n\n# The level's own layout is the base's, byte for byte, which make holds to the base's hash before\n"
                  "# this file is written. Sign-off refuses a [frozen] start that equals the final layout, so the level\n"
                  "# has no [frozen] table; only the blocks in it take the patched views and GDS.\n")
    elif args.layers:
        frozen = ("\n\n# The base layers stay as the spared layout left them, and the patch is wired on the level's own\n"
                  "# signal layers alone.\n"
                  f'[frozen]\nstart = "{args.start}"\nkeep = ["base_layers", "ports", "pins", "pin_order", "outline"]\n'
                  f"layers = [{layers}]\n"
                  'reason = "metal-only ECO on the spare cells of the base layout"\n')
    else:
        sys.exit("eco_signoff: give the frozen layers of a metal-only change, or --all-layers")
    text = (f'{head}\nname = "{args.name}"\ndesign = "{design_path}"\n\n'
            + (f"[vars]\n{entries}\n" if entries else "")
            + f'[files]\nsynth = "{args.synth}"\ndef = "{args.def_file}"\ngds = "{args.gds}"\n\n'
            + "\n\n".join(rest)
            + frozen)
    tomllib.loads(text)
    (out / f"{args.name}.toml").write_text(text)
    print(f"eco_signoff: {out / (args.name + '.toml')} with {design_path}")


if __name__ == "__main__":
    main()
