#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).parent / "flat_timing.tcl"
NEEDED_CORNERS = {"SS", "FF"}
ARRIVAL = re.compile(r"^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)")


def modes_of(config):
    with open(config, "rb") as stream:
        modes = [mode["name"] for mode in tomllib.load(stream).get("mode", [])]
    if not modes:
        raise ValueError(f"{config} names no mode")
    return modes


def corners_of(lane, top):
    corners = {path.stem for path in (Path(top) / "parasitics").glob("*.spef")}
    lane_corners = {path.stem for path in (Path(lane) / "parasitics").glob("*.spef")}
    if not NEEDED_CORNERS <= corners or corners != lane_corners:
        raise ValueError(f"parasitics at {sorted(corners)} for the top and {sorted(lane_corners)} for the lane")
    return sorted(corners)


def parse(log):
    """Worst setup and hold slack, and the rising-edge arrival of each reported register."""
    setup = re.search(r"^worst slack max (-?[\d.]+)", log, re.M)
    hold = re.search(r"^worst slack min (-?[\d.]+)", log, re.M)
    registers = []
    lines = log.splitlines()
    for index, line in enumerate(lines):
        if line.startswith("REGISTER "):
            _, group, name = line.split(" ", 2)
            for following in lines[index + 1:index + 4]:
                if match := ARRIVAL.match(following):
                    registers.append((group, name, match[1], (float(match[2]) + float(match[3])) / 2))
                    break
    return (float(setup[1]) if setup else None), (float(hold[1]) if hold else None), registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off folder of demod_lane (layout/final.v, parasitics/)")
    parser.add_argument("--top", required=True, help="sign-off folder of demod")
    parser.add_argument("--config", default="signoff/demod.toml")
    parser.add_argument("--sdc", default="constraints/demod.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    parser.add_argument("--setup-goal", type=float, default=0.0, help="least setup slack in ps")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        modes = modes_of(args.config)
        corners = corners_of(args.lane, args.top)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("flat_timing: FAIL")
        return 1

    rows = []
    arrivals = open(work / "arrivals.tsv", "w")
    arrivals.write("mode\tcorner\tgroup\tregister\tclock\tarrival_ps\n")
    for mode in modes:
        for corner in corners:
            log_path = work / f"{mode}_{corner}.log"
            environment = {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_LANE": args.lane,
                           "CHECK_TOP": args.top, "CHECK_SDC": args.sdc}
            with open(log_path, "w") as stream:
                try:
                    result = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], stdout=stream,
                                            stderr=subprocess.STDOUT, timeout=3600,
                                            env={**os.environ, **environment})
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
            setup, hold, registers = parse(log_path.read_text(errors="replace"))
            rows.append((mode, corner, setup, hold, len(registers)))
            if code != 0 or setup is None or hold is None:
                faults.append(f"{mode} {corner}: the timer ended with code {code}; see {log_path}")
                continue
            if setup < args.setup_goal:
                faults.append(f"{mode} {corner}: setup slack {setup:.1f} ps, below {args.setup_goal:.0f}")
            if hold < 0:
                faults.append(f"{mode} {corner}: hold slack {hold:.1f} ps")
            if not registers:
                faults.append(f"{mode} {corner}: no port register was reported")
            for group, name, clock, arrival in registers:
                arrivals.write(f"{mode}\t{corner}\t{group}\t{name}\t{clock}\t{arrival:.2f}\n")
    arrivals.close()

    print(f"{'mode':12s} {'corner':6s} {'setup (ps)':>11s} {'hold (ps)':>10s} {'port registers':>15s}")
    for mode, corner, setup, hold, count in rows:
        setup_text = "-" if setup is None else f"{setup:.1f}"
        hold_text = "-" if hold is None else f"{hold:.1f}"
        print(f"{mode:12s} {corner:6s} {setup_text:>11s} {hold_text:>10s} {count:15d}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("flat_timing:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
