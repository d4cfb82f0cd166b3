#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402
from simulation import MACRO_MODELS, simulate  # noqa: E402

PASSING = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}
CLOCKS = ("core_clk", "adc_clk")
TEST_ON = ("scan_en", "test_mode")
SPARE_CYCLES = 64
PERIOD_NS = 10


class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = []
        self.inversions = 0
        self.scan_in = None


def trace_chains(module, outputs, blocks):
    """Walk back from every scan_out bit to a scan_in bit through flops, buffers, clamps and blocks."""
    drivers = netlist.Drivers(module, outputs)
    chains = {}
    for bit in module.bits("scan_out"):
        port = int(re.search(r"\[(\d+)\]$", bit)[1]) if "[" in bit else 0
        chain = Chain(port)
        net = bit
        for _ in range(200000):
            driver = drivers.of(net)
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if not match:
                    raise netlist.NetlistError(f"scan_out[{port}] of {module.name} is driven from the port {driver[1]}")
                chain.scan_in = int(match[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise netlist.NetlistError(f"scan_out[{port}] of {module.name} is tied to {net}")
                continue
            name, pin, index = driver
            cell, pins = module.instances[name]
            if cell in blocks:
                block, inner = blocks[cell]
                if pin != "scan_out":
                    raise netlist.NetlistError(f"scan_out[{port}] of {module.name} comes from {name}/{pin}")
                inner_chain = inner[int(re.search(r"\[(\d+)\]$", block.bits(pin)[index])[1])]
                chain.flops += [f"{name}/{flop}" for flop in reversed(inner_chain.flops)]
                chain.inversions += inner_chain.inversions
                net = pins["scan_in"][block.bits("scan_in").index(f"scan_in[{inner_chain.scan_in}]")]
            elif cell.startswith("SDFH") and pin == "QN":
                chain.flops.append(name)
                chain.inversions += 1
                net = pins["SI"][0]
            elif cell.startswith("AND2") and pin == "Y":
                net = pins["A"][0]
            elif (kind := next((prefix for prefix in PASSING if cell.startswith(prefix)), None)) is not None:
                chain.inversions += PASSING[kind]
                net = pins["A"][0]
            else:
                raise netlist.NetlistError(f"scan_out[{port}] of {module.name} passes {cell} {name}/{pin}")
        else:
            raise netlist.NetlistError(f"scan_out[{port}] of {module.name} never reaches a scan input")
        chain.flops.reverse()
        chains[port] = chain
    return chains


def compare_report(chains, report, level):
    """The flow's report, where there is one, must name the same chains."""
    faults = []
    text = Path(report).read_text().splitlines()
    if not text or not text[0].startswith("chain"):
        raise netlist.NetlistError(f"{report} is no scan chain report")
    for line in text[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            raise netlist.NetlistError(f"{report}: line not read: {line!r}")
        port, length, first, last = int(fields[0]), int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", "")
        chain = chains.get(port)
        if chain is None:
            faults.append(f"{level}: chain {port} of the report has no scan_out port")
        elif (len(chain.flops), chain.flops[0], chain.flops[-1]) != (length, first, last):
            faults.append(f"{level}: chain {port} is {len(chain.flops)} flops from {chain.flops[0]} to "
                          f"{chain.flops[-1]}, the report says {length} from {first} to {last}")
    return faults


def write_bench(path, module, chains, seed):
    width = max(chains) + 1
    longest = max(len(chain.flops) for chain in chains.values())
    cycles = longest + SPARE_CYCLES
    generator = random.Random(seed)
    lines = ["module scan_tb;", "  logic clock = 0;", f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire [{width - 1}:0] scan_out;", f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
             "  int errors = 0;", ""]
    connections = []
    for port in module.ports:
        if port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif port in TEST_ON:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.direction[port] == "input":
            width_of = len(module.bits(port))
            value = "'1" if port.endswith("rst_n") else "'0"
            connections.append(f".{port}({width_of}'({value}))")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += ["", f"  always #{PERIOD_NS // 2} clock = ~clock;", "", "  initial begin"]
    for cycle in range(cycles):
        value = "".join(generator.choice("01") for _ in range(width))
        lines.append(f"    pattern[{cycle}] = {width}'b{value};")
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin", "      @(negedge clock);"]
    for port, chain in sorted(chains.items()):
        length = len(chain.flops)
        invert = chain.inversions % 2
        lines += [f"      if (cycle >= {length} && scan_out[{port}] !== (pattern[cycle - {length}][{chain.scan_in}] ^ 1'b{invert})) begin",
                  f"        if (errors < 40) $display(\"MISMATCH chain {port} cycle %0d got %b\", cycle, scan_out[{port}]);",
                  "        errors++;", "      end"]
    lines += ["      scan_in = pattern[cycle];", "    end"]
    for port, chain in sorted(chains.items()):
        lines.append(f"    $display(\"CHAIN {port} {len(chain.flops)} flops {chain.inversions} inversions\");")
    lines += ["    if (errors != 0) $error(\"SCAN FAIL %0d mismatches\", errors);",
              "    else $display(\"SCAN PASS\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="final netlist of demod_lane")
    parser.add_argument("--top", help="final netlist of demod")
    parser.add_argument("--lane-report")
    parser.add_argument("--top-report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = netlist.flavour_models(os.environ["FLOW_HOME"], work / "cells")
    outputs = netlist.cell_outputs(cells + MACRO_MODELS)

    lane = netlist.read(args.lane)["demod_lane"]
    outputs["demod_lane"] = {port for port in lane.ports if lane.direction[port] == "output"}
    levels = [("demod_lane", lane, {}, args.lane_report, [args.lane])]
    faults = []
    lane_chains = trace_chains(lane, outputs, {})
    if args.top:
        top = netlist.read(args.top)["demod"]
        levels.append(("demod", top, {"demod_lane": (lane, lane_chains)}, args.top_report, [args.lane, args.top]))

    for name, module, blocks, report, files in levels:
        chains = lane_chains if name == "demod_lane" else trace_chains(module, outputs, blocks)
        if report:
            faults += compare_report(chains, report, name)
        for port, chain in sorted(chains.items()):
            print(f"{name} chain {port:2d}: {len(chain.flops):4d} flops, {chain.inversions} inversions, "
                  f"from scan_in[{chain.scan_in}]")
            if chain.scan_in != port:
                faults.append(f"{name}: scan_out[{port}] starts at scan_in[{chain.scan_in}]")
            if not chain.flops:
                faults.append(f"{name}: scan_out[{port}] passes no flop")
        bench = work / f"{name}_scan_tb.sv"
        write_bench(bench, module, chains, args.seed)
        code, log = simulate(args.simulator, cells + MACRO_MODELS + files + [bench], "scan_tb", work, f"{name}.log", args.seed)
        mismatches = re.findall(r"^MISMATCH.*$", log, re.M)
        seen = set(re.findall(r"^CHAIN (\d+) ", log, re.M))
        for line in mismatches[:10]:
            faults.append(f"{name}: {line}")
        if code != 0 or "SCAN PASS" not in log or len(seen) != len(chains):
            faults.append(f"{name}: simulation ended with code {code}, {len(seen)} of {len(chains)} chains reported; "
                          f"see {work / (name + '.log')}")
        else:
            print(f"{name}: {len(chains)} chains shifted through, {sum(len(c.flops) for c in chains.values())} flops")

    for fault in faults:
        print(f"FAIL {fault}")
    print("scan_shift:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        print("scan_shift: FAIL")
        sys.exit(1)
