#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402
from simulation import MACRO_MODELS, simulate  # noqa: E402

BENCH = Path(__file__).parent / "four_state_tb.sv"
CLAMPED_CHAINS = range(16, 32)


def lane1_forces(top, lane):
    """A force to X on the top's net behind every output bit of u_lane1."""
    if "u_lane1" not in top.instances:
        raise netlist.NetlistError("the top netlist has no u_lane1")
    cell, pins = top.instances["u_lane1"]
    if cell != lane.name:
        raise netlist.NetlistError(f"u_lane1 is a {cell}, not {lane.name}")
    forces = []
    for port in lane.ports:
        if lane.direction[port] != "output":
            continue
        for net in pins.get(port, []):
            if not net.startswith("1'b"):
                forces.append(f"      force four_state_tb.dut.{top.reference(net)} = 1'bx;")
    if not forces:
        raise netlist.NetlistError("no output of u_lane1 is connected")
    return forces


def write_setup(path, top, lane, lane1_unknown, timeout, single_write=False):
    width = len(top.bits("scan_in"))
    mask = sum(1 << chain for chain in CLAMPED_CHAINS if chain < width) if lane1_unknown else 0
    forces = lane1_forces(top, lane) if lane1_unknown else []
    lines = ["package four_state_setup_pkg;",
             f"  localparam int SCAN_WIDTH = {width};",
             f"  localparam bit LANE1_UNKNOWN = 1'b{int(lane1_unknown)};",
             f"  localparam bit CHECK_ALL_OUTPUTS = 1'b{int(lane1_unknown)};",
             f"  localparam logic [{width - 1}:0] CHECKED_SCAN_OUT = {width}'h{mask:x};",
             f"  localparam longint TIMEOUT_CYCLES = {timeout};",
             f"  localparam bit POWER_UP_IN_STEPS = 1'b{int(not single_write)};",
             "endpackage", "",
             "module four_state_setup;"]
    if forces:
        lines += ["  initial", "    begin"] + forces + ["    end"]
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(forces)


def main(lane1_unknown=False):
    name = "lane1_unknown" if lane1_unknown else "four_state"
    parser = argparse.ArgumentParser(prog=name)
    parser.add_argument("--lane", required=True, help="final netlist of demod_lane")
    parser.add_argument("--top", required=True, help="final netlist of demod")
    parser.add_argument("--case", default="tests/cases/single")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-cycles", type=int, default=40000)
    parser.add_argument("--single-write", action="store_true",
                        help="power lane 1 up by the case's own LANE_CTRL write, without the plan's steps")
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        case = Path(args.case).resolve()
        if not (case / "meta.hex").is_file():
            raise netlist.NetlistError(f"no case in {args.case}")
        lane = netlist.read(args.lane)["demod_lane"]
        top = netlist.read(args.top)["demod"]
        setup = work / "setup.sv"
        forced = write_setup(setup, top, lane, lane1_unknown, args.timeout_cycles, args.single_write)
        if lane1_unknown:
            print(f"{name}: {forced} nets behind u_lane1's outputs held at X")
        cells = netlist.flavour_models(os.environ["FLOW_HOME"], work / "cells")
        files = cells + MACRO_MODELS + [args.lane, args.top, setup, BENCH]
        code, log = simulate(args.simulator, files, "four_state_tb", work, f"{name}.log", args.seed,
                             [f"+case={case}"], timeout=3600)
    except (netlist.NetlistError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        print(f"{name}: FAIL")
        return 1

    for line in re.findall(r"^(?:ERROR|UNKNOWN|RECEIVED|IDCODE|NOTE).*$", log, re.M)[:40]:
        print(line)
    passed = code == 0 and re.search(r"^FOUR STATE PASS$", log, re.M) is not None
    if not passed:
        print(f"FAIL simulation ended with code {code}; see {work / (name + '.log')}")
    print(f"{name}:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
