#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
CORNERS = ("SS", "FF")
SINK = re.compile(r"^sink (\S+) (flop|macro) (\S+) (\S+) (\S+)$")
COUNT = re.compile(r"^flops (\d+)$")


def sinks(log):
    """Clock arrival of each flop and register file pin, midway between early and late, by group."""
    expected = None
    found = {}
    for line in log.splitlines():
        if match := COUNT.match(line):
            expected = int(match[1])
        elif line.startswith("sink "):
            match = SINK.match(line)
            if not match:
                raise ValueError(f"unparsed line: {line}")
            group, kind, _, early, late = match.groups()
            try:
                arrival = (float(early) + float(late)) / 2
            except ValueError:
                raise ValueError(f"no clock arrival at {match[3]}") from None
            found.setdefault((group, kind), []).append(arrival)
    if expected is None:
        raise ValueError("no flop count in the log")
    flops = sum(len(values) for (_, kind), values in found.items() if kind == "flop")
    if flops != expected:
        raise ValueError(f"{expected} flops, {flops} with an arrival")
    return found


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off folder of demod_lane (layout/final.v, parasitics/)")
    parser.add_argument("--top", required=True, help="sign-off folder of demod")
    parser.add_argument("--sdc", default="constraints/demod.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    parser.add_argument("--limit", type=float, default=15.0, help="largest difference of the means in ps")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    rows = []
    for corner in CORNERS:
        log_path = work / f"{corner}.log"
        environment = {"CHECK_CORNER": corner, "CHECK_LANE": args.lane, "CHECK_TOP": args.top, "CHECK_SDC": args.sdc}
        with open(log_path, "w") as stream:
            try:
                code = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=1800, env={**os.environ, **environment}).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        try:
            if code != 0:
                raise ValueError(f"the timer ended with code {code}")
            found = sinks(log_path.read_text(errors="replace"))
        except ValueError as error:
            faults.append(f"{corner}: {error}; see {log_path}")
            continue
        hub = found.get(("hub", "flop"), [])
        lanes = [value for (group, kind), values in found.items() if group != "hub" and kind == "flop" for value in values]
        files = [value for (group, kind), values in found.items() if kind == "macro" for value in values]
        if not hub or not lanes:
            faults.append(f"{corner}: {len(hub)} hub flops and {len(lanes)} lane flops were found")
            continue
        difference = mean(lanes) - mean(hub)
        rows.append((corner, len(lanes), mean(lanes), len(hub), mean(hub), difference, mean(files) if files else None))
        if abs(difference) > args.limit:
            faults.append(f"{corner}: the lanes' flops are clocked {difference:+.1f} ps from the hub's, "
                          f"beyond {args.limit:.0f}")

    print(f"{'corner':6s} {'lane flops':>10s} {'mean (ps)':>10s} {'hub flops':>10s} {'mean (ps)':>10s} "
          f"{'difference':>11s} {'register files':>15s}")
    for corner, lane_count, lane_mean, hub_count, hub_mean, difference, files in rows:
        files_text = "-" if files is None else f"{files:.1f}"
        print(f"{corner:6s} {lane_count:10d} {lane_mean:10.1f} {hub_count:10d} {hub_mean:10.1f} "
              f"{difference:+11.1f} {files_text:>15s}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("clock_balance:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
