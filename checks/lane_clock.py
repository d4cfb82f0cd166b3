#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import settings  # noqa: E402

SCRIPT = Path(__file__).with_suffix(".tcl")
SINK = re.compile(r"^sink (\S+) (-?[\d.]+)$")
COUNT = re.compile(r"^sinks (\d+)$")


def arrivals(log):
    expected = None
    found = {}
    for line in log.splitlines():
        if match := COUNT.match(line):
            expected = int(match[1])
        elif line.startswith("sink "):
            match = SINK.match(line)
            if not match:
                raise ValueError(f"unparsed line: {line}")
            found[match[1]] = float(match[2])
    if expected is None:
        raise ValueError("no sink count in the log")
    if len(found) != expected:
        raise ValueError(f"{expected} sinks, {len(found)} with an arrival")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off folder of demod_lane (layout/final.v, parasitics/)")
    parser.add_argument("--settings", default="flow/settings/demod_lane.tcl")
    parser.add_argument("--sdc", default="constraints/demod_lane.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    values = settings.read(args.settings)
    faults = []
    print(f"{'corner':6s} {'sinks':>6s} {'min (ps)':>9s} {'mean (ps)':>10s} {'max (ps)':>9s} {'range (ps)':>12s}")
    for corner in ("SS", "FF"):
        low, high = (float(word) for word in settings.split_words(values[f"CLOCK_INSERTION_{corner}"]))
        log_path = work / f"{corner}.log"
        environment = {"CHECK_CORNER": corner, "CHECK_LANE": str(Path(args.lane).resolve()),
                       "CHECK_SDC": str(Path(args.sdc).resolve()), "CHECK_WORK": str(work)}
        with open(log_path, "w") as stream:
            try:
                code = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=1800, env={**os.environ, **environment}).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        try:
            if code != 0:
                raise ValueError(f"the timer ended with code {code}")
            found = arrivals(log_path.read_text(errors="replace"))
            if not found:
                raise ValueError("no sink")
        except ValueError as error:
            faults.append(f"{corner}: {error}; see {log_path}")
            continue
        early = min(found, key=found.get)
        late = max(found, key=found.get)
        mean = sum(found.values()) / len(found)
        print(f"{corner:6s} {len(found):6d} {found[early]:9.1f} {mean:10.1f} {found[late]:9.1f} {low:5.0f} to {high:3.0f}")
        if found[early] < low:
            faults.append(f"{corner}: {early} is clocked at {found[early]:.1f} ps, before {low:.0f}")
        if found[late] > high:
            faults.append(f"{corner}: {late} is clocked at {found[late]:.1f} ps, after {high:.0f}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("lane_clock:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
