import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import CELL_MODELS
from simulation import MACRO_MODELS


def runs(config):
    """Every run of the configuration's extra benches, as (top, files, plusargs)."""
    entries = tomllib.loads(Path(config).read_text()).get("extra_bench", [])
    if not entries:
        raise ValueError(f"{config} holds no extra bench")
    found = []
    for entry in entries:
        for plusargs in entry["plusargs"]:
            found.append((entry["top"], entry["files"], shlex.split(plusargs)))
    return found


def verdict(code, log):
    errors = re.findall(r"^.*\bERROR\b.*$", log, re.M)
    passed = code == 0 and not errors and re.search(r"\bBENCH PASS\b", log) is not None
    if re.search(r"\bBENCH FAIL\b", log):
        passed = False
    return passed, errors


def main():
    parser = argparse.ArgumentParser(prog="extra_bench")
    parser.add_argument("--config", required=True, help="sign-off configuration with [[extra_bench]] tables")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path(args.design).read_text())
        cells = sorted((Path(os.environ["FLOW_HOME"]) / CELL_MODELS).glob("asap7sc7p5t_*_RVT_*.v"))
        if not cells:
            raise ValueError("no cell models")
        todo = runs(args.config)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("extra_bench: FAIL")
        return 1

    def run(index, top, files, plusargs):
        name = "_".join([top] + [word.lstrip("+").replace("=", "-").replace("/", "-") for word in plusargs])
        sources = cells + MACRO_MODELS + [Path(item) for item in design["files"]] + [Path(item) for item in files]
        missing = [str(item) for item in sources if not item.is_file()]
        if missing:
            return name, False, [f"missing {item}" for item in missing], None
        folder = work / f"{index:02d}"
        folder.mkdir(exist_ok=True)
        # the benches open their vectors by paths from the project's root
        file_list = folder / f"{name}.f"
        file_list.write_text("\n".join(str(item.resolve()) for item in sources) + "\n")
        words = [word.format(files=file_list, top=top, seed=1) for word in shlex.split(args.simulator)]
        log_path = folder / f"{name}.log"
        with open(log_path, "w") as stream:
            try:
                code = subprocess.run(words + plusargs, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        log = log_path.read_text(errors="replace")
        passed, errors = verdict(code, log)
        return name, passed, errors if errors or passed else [f"ended with code {code} and no BENCH PASS"], folder

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(item[0], *item[1]), enumerate(todo)))

    failed = 0
    for name, passed, errors, folder in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
        for line in errors[:10]:
            print(f"    {line}")
        if not passed:
            failed += 1
            if folder:
                print(f"    log in {folder}")
    print(f"extra_bench: {len(results) - failed} of {len(results)} runs passed")
    print("extra_bench:", "PASS" if failed == 0 else "FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
