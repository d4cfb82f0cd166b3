#!/usr/bin/env python3
import collections
import json
import os
import re
import statistics
import sys

# flop kind by bank (the register name less its synthesis suffix and bit indices). the first
# rule that matches wins, so narrow patterns must stay ahead of broad ones.
RULES = [
    # lane
    ("per-channel", r"u_front_end\.(epoch|count|centre_next|step_head|step_tail|step_count)"),
    ("per-channel", r"u_front_end\.u_agc\.(gain|gain_before|power)"),
    ("per-channel", r"u_front_end\.u_interpolator\.(history|mid)"),
    ("per-channel", r"u_front_end\.u_timing_loop\.(previous|freq)"),
    ("per-channel", r"u_front_end\.u_matched_filter\.(next_slot|slot_valid)"),
    ("per-channel", r"u_back_end\.(channel_epochs|pointer)"),
    ("per-channel", r"u_back_end\.u_decision\.(theta|frequency|mode|count|average|newest|record_a"
                    r"|record_b|symbols|corner_last|corner_gap)"),
    ("per-channel", r"u_back_end\.u_feedforward\.left"),
    ("fifo", r"u_lane_input\.u_fifo\.store|u_front_end\.u_symbol_queue\.store"),
    ("fifo", r"u_front_end\.u_matched_filter\.(pairs|token_(chans|epochs|rolloffs|kps|kis))"),
    ("config", r"(fe|be)_cfg_data|cfg_(fe|be)_chan|sts_(data|chan_q|field_q)"),
    ("config", r"u_back_end\.u_decision\.(constellation|car_kp|car_ki|cma_r2|corner_thr|cma_len"
               r"|acq_min|lock_thr)"),
    ("bist", r"u_mbist\..*|bist_(busy|done|fail|start_q)|u_lane_control\.(in_bist|bist_go)"),
    ("control", r"u_lane_control\..*|lane_(rst_n|run|init)|sts_req_q|cfg_(fe|be)_req|sym_valid"),
    ("control", r"u_lane_input\.(count|ready_history|smp_ready|beat_valid)"),
    ("control", r".*\.u_(fifo|symbol_queue|buffer)\.(count|empty|full|read_index|write_index)"),
    ("control", r"u_front_end\.(waiting|wait_cycles|reserved)"),
    ("control", r"u_front_end\.u_matched_filter\.(token_(write|read|count)|pair_(write|ready)|busy"
                r"|step)"),
    ("control", r"u_back_end\.(slot_cycle|phase)"),
    ("control", r".*\.(valid_\d|out_valid|in_3|emit_\d|data_valid|tap_valid|product_valid"
                r"|group_valid|alive|retiring)"),
    ("pipeline", r"u_lane_input\.beat_(data|chan)|sym_(data|chan)"),
    ("pipeline", r"u_front_end\.(sample|chan)"),
    ("pipeline", r"u_front_end\.u_(agc|interpolator|timing_loop|matched_filter)\..*"),
    ("pipeline", r"u_back_end\.(entry_|slot_).*"),
    ("pipeline", r"u_back_end\.u_(decision|feedback|feedforward)\..*"),
    # hub
    ("passthru", r"u_adc_(east|west)\.out_(data|valid)"),
    ("fifo", r"u_input_hub\.g_lane\[\]\.u_buffer\.store|u_output_merge\.u_buffer\.store"),
    ("bist", r"u_tap\..*|u_regs\.bist_in"),
    ("config", r"u_regs\.(acq_min|agc_shift|agc_target|car_ki|car_kp|cma_len|cma_r2|constellation"
               r"|corner_thr|enable|epoch|lock_thr|mu_dfe|mu_ffe|rolloff|tim_ki|tim_kp)"),
    ("config", r"u_regs\.(cfg_fe_data|cfg_be_data|bad_count|drop0_count|drop1_count|overflow_count"
               r"|read_channel|read_global|read_offset|read_known)"),
    ("config", r"u_status\.(answer|answer_lane|held_address|held_code|held_second|held_value"
               r"|read_address_q|sts_chan|sts_field)"),
    ("control", r"u_regs\..*|u_status\..*|u_packet_decoder\..*|u_sync_\w+\.(meta|q)"),
    ("control", r"u_output_merge\.(clock_on_delay|hold_valid|in_valid|out_valid|spare_valid)"),
    ("control", r"u_input_hub\.(head_valid|spare_valid|smp_valid|lane_ready|ready)"),
    ("pipeline", r"u_input_hub\.(head|spare)_(data|id|last|user)|u_input_hub\.smp_(data|chan)"),
    ("pipeline", r"u_output_merge\.(hold|in)_(chan|data)|u_output_merge\.(out|spare)_beat"),
]
KINDS = ["per-channel", "fifo", "pipeline", "config", "control", "bist", "passthru"]
RULES = [(kind, re.compile(pattern + r"$")) for kind, pattern in RULES]

# a pin or port whose high fraction counts the writes of a bank, and the entries that share them.
# cfg_fe_req is high for one cycle per sample taken, cfg_be_req per symbol slot started and
# sym_valid per symbol committed, and the channels are spread over 8 entries.
PROXIES = [
    (r"u_front_end\.(epoch|count|centre_next)|u_front_end\.u_agc\.(gain|gain_before|power)"
     r"|u_front_end\.u_interpolator\.history", "cfg_fe_req", 8),
    (r"u_back_end\.(channel_epochs|pointer)|u_back_end\.u_feedforward\.left", "cfg_be_req", 8),
    (r"u_back_end\.u_decision\.(theta|frequency|mode|count|average|newest|record_a|record_b"
     r"|symbols|corner_last|corner_gap)", "sym_valid", 8),
    (r"u_back_end\.u_decision\.(constellation|car_kp|car_ki|cma_r2|corner_thr|cma_len|acq_min"
     r"|lock_thr|chan|epoch|position)", "cfg_be_req", 1),
    (r"u_lane_input\.u_fifo\.store", "smp_valid", 8),
]
PROXIES = [(re.compile(pattern + r"$"), name, entries) for pattern, name, entries in PROXIES]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
HOLD = re.compile(r"hold\d+$")


class Bad(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Bad(f"missing or empty input: {path}")
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Bad(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Bad(f"{path}:{number}: unparsed line {line.rstrip()!r}") from None
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-15) + 1e-18:
                raise Bad(f"{path}:{number}: internal+switching+leakage != total")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Bad(f"{path}: no instance rows")
    return rows


def read_netlist(path):
    """{instance: (cell, {pin: [nets]})}, {port: direction}, {assigned net: source net}"""
    text = open(need(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances, ports, alias = {}, {}, {}
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith(("wire ", "module ")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            found = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(" + identifier + r")", statement)
            if not found:
                raise Bad(f"{path}: unparsed port declaration {statement[:80]!r}")
            name = found[5].lstrip("\\")
            if found[2]:
                high, low = int(found[3]), int(found[4])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = found[1]
            else:
                ports[name] = found[1]
            continue
        if head == "assign":
            found = re.fullmatch(r"assign\s+(" + identifier + r"(?:\[\d+\])?)\s*=\s*(" + identifier + r"(?:\[\d+\])?)", statement)
            if not found:
                raise Bad(f"{path}: unparsed assign {statement[:80]!r}")
            alias[found[1].replace("\\", "").strip()] = found[2].replace("\\", "").strip()
            continue
        found = re.fullmatch(r"(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)", statement, re.S)
        if not found:
            raise Bad(f"{path}: unparsed statement {statement[:80]!r}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^()\s]*)\s*\)", found[3]):
            net = net.strip()
            if net.startswith("{"):
                nets = [one.strip().lstrip("\\").strip() for one in net[1:-1].split(",")]
            else:
                nets = [net.lstrip("\\").strip()] if net else []
            pins[pin] = nets
        if found[3].count(".") and not pins:
            raise Bad(f"{path}: unparsed pins of {found[2]}")
        instances[found[2].lstrip("\\")] = (found[1], pins)
    if not instances:
        raise Bad(f"{path}: no instances")
    return instances, ports, alias


def read_activity(path):
    """{instance.pin or port: (toggles per second, high fraction)}"""
    found = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                if line.startswith(("foreach", "    ", "}")):
                    continue
                raise Bad(f"{path}:{number}: unparsed line {line[:80]!r}")
            match = pattern.match(line)
            if not match:
                raise Bad(f"{path}:{number}: unparsed line {line[:80]!r}")
            try:
                found[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Bad(f"{path}:{number}: unparsed numbers {line[:80]!r}") from None
    if not found:
        raise Bad(f"{path}: no activity")
    return found


def bank_of(name):
    name = re.sub(r"\$_\w+_$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def kind_of(bank):
    for kind, pattern in RULES:
        if pattern.match(bank):
            return kind
    return None


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if "." in name and first.startswith(("u_", "g_")) else None


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def main(argv):
    args = [arg for arg in argv if not arg.startswith("--")]
    if len(args) != 1:
        raise Bad("usage: power_breakdown.py SIGNOFF_FOLDER [--banks] [--icg-uw=UW]")
    folder = args[0].rstrip("/")
    show_banks = "--banks" in argv
    unknown = [arg for arg in argv if arg.startswith("--") and arg != "--banks" and not arg.startswith("--icg-uw=")]
    if unknown:
        raise Bad(f"unknown option {unknown[0]}")
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    instances, ports, alias = read_netlist(os.path.join(folder, "layout", "final.v"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report["figures"]
    level = report.get("top", os.path.basename(folder))

    placed = {name for name, row in rows.items() if not row[0].startswith(("FILLER", "TAP", "DECAP"))}
    missing = {name for name in instances if name not in rows}
    if missing:
        raise Bad(f"{len(missing)} netlist instances have no power row, e.g. {sorted(missing)[:3]}")

    # connectivity
    def net_of(net):
        seen = 0
        while net in alias and seen < 10:
            net, seen = alias[net], seen + 1
        return net

    loads, drivers = collections.defaultdict(list), collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in OUTPUT_PINS else loads)[net_of(net)].append((name, pin))
    # a macro pin is an output where nothing else drives its net
    for net in list(loads):
        if net not in drivers and ports.get(net) != "input":
            macro = [(name, pin) for name, pin in loads[net] if rows[name][0].startswith(("fakeregfile", "demod_lane"))]
            if macro:
                drivers[net] = macro
                loads[net] = [one for one in loads[net] if one not in macro]
    outputs = {net_of(net) for net, way in ports.items() if way == "output"} | {net for net, way in ports.items() if way == "output"}

    def cell_of(name):
        return rows[name][0]

    def is_flop(name):
        pins = instances[name][1]
        return "CLK" in pins and "QN" in pins

    def is_macro(name):
        return cell_of(name).startswith(("fakeregfile", "demod_lane"))

    # clock tree from each clock port through buffers, inverters and ICGs
    clock_ports = [port for port in ports if ports[port] == "input" and re.fullmatch(r"\w*clk", port)
                   and activity.get(port, (0, 0))[0] > 1e8]
    tree, sinks_of, gates = {}, collections.defaultdict(list), []
    frontier = [net_of(port) for port in clock_ports]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell = cell_of(name)
            if is_flop(name) and pin == "CLK" or is_macro(name):
                sinks_of[net].append(name)
                continue
            if re.match(r"(BUF|INV|CKINV|HB)", cell) or cell.startswith("ICG") and pin == "CLK":
                if name not in tree:
                    tree[name] = net
                    for out in ("Y", "GCLK"):
                        for next_net in instances[name][1].get(out, []):
                            if net_of(next_net) not in seen:
                                seen.add(net_of(next_net))
                                frontier.append(net_of(next_net))
    for name in tree:
        if cell_of(name).startswith("ICG"):
            gates.append(name)
    out_net = {name: net_of(next(iter(instances[name][1].get("Y") or instances[name][1].get("GCLK"))))
               for name in tree}
    flops = [name for name in instances if is_flop(name)]
    clocked = {name for net in sinks_of.values() for name in net}
    if not flops or any(name not in clocked for name in flops):
        lost = [name for name in flops if name not in clocked]
        raise Bad(f"{len(lost)} flops are not reached from the clock ports {clock_ports}, e.g. {lost[:3]}")
    subtree = {}
    for name in tree:
        driven = sinks_of.get(out_net[name], [])
        if cell_of(name).startswith("ICG"):
            subtree[name] = "clock gates (ICG)"
        elif any(is_flop(one) for one in driven):
            subtree[name] = "leaf"
        elif driven:
            subtree[name] = "macro clock buffers"
        else:
            subtree[name] = "root/trunk buffers"

    holds = [name for name in instances if HOLD.match(name)]
    macros = [name for name in instances if is_macro(name)]

    # groups
    def total(names, column=4):
        return sum(rows[name][column] for name in names)

    # the sign-off adds the power that its configuration gives each macro (power.macro_mw), which
    # instances.tsv lacks, so the macros are taken from macro_power_mw in report.json
    macro_extra = figures["macro_power_mw"] / 1e3 - total(macros)
    if macro_extra < -1e-6:
        raise Bad(f"macro rows ({total(macros) * 1e3:.3f} mW) exceed report.json macro_power_mw")
    flop_set, tree_set, hold_set, macro_set = set(flops), set(tree), set(holds), set(macros)
    combinational = [name for name in placed if name not in flop_set | tree_set | hold_set | macro_set]
    grand = total(placed) + macro_extra
    print(f"== {level}: {folder}")
    print(f"   workload {figures.get('workload_ns')} ns; clock ports {', '.join(clock_ports)}; "
          f"{len(placed)} placed instances with power rows, {len(flops)} flops")
    print("\n-- power by group (mW)                         count     total  internal switching leakage")
    groups = [("macros", macros), ("sequential (flops)", flops), ("clock network", list(tree)),
              ("combinational (less hold buffers)", combinational), ("hold buffers", holds)]
    for label, names in groups:
        extra = macro_extra if label == "macros" else 0.0
        print(f"   {label:40s} {len(names):7d}  {mw(total(names) + extra)}  {mw(total(names, 1))} "
              f"{mw(total(names, 2))} {mw(total(names, 3))}")
    print(f"   {'total':40s} {len(placed):7d}  {mw(grand)}  {mw(total(placed, 1))} {mw(total(placed, 2))} "
          f"{mw(total(placed, 3))}")
    if macro_extra:
        print(f"   (macros: {len(macros)} macros count with report.json macro_power_mw "
              f"{figures['macro_power_mw']:.3f} mW; their own rows in instances.tsv are {total(macros) * 1e3:.3f} mW, "
              f"the rest is the configuration's power.macro_mw)")
        print(f"   level less macros: {(grand - total(macros) - macro_extra) * 1e3:.3f} mW")
    print(f"   leakage total {total(placed, 3) * 1e3:.3f} mW = {100 * total(placed, 3) / grand:.2f} % of the level")
    checks = [("power_mw", grand), ("clock_power_mw", total(tree)), ("sequential_power_mw", total(flops)),
              ("macro_power_mw", total(macros) + macro_extra),
              ("combinational_power_mw", total(combinational) + total(holds))]
    for key, watts in checks:
        stated = figures.get(key)
        if stated is None or abs(stated - watts * 1e3) > 0.002 * max(stated, 0.1):
            raise Bad(f"{key}: report.json states {stated}, the rows sum to {watts * 1e3:.4f} mW")
    print("   cross-check with report.json: power, clock, sequential, macro, combinational agree within 0.2 %")

    # power by unit
    print("\n-- power by unit (mW; top-level cells split by role)   cells    total   flops  flop mW")
    units = collections.defaultdict(list)
    for name in placed:
        unit = unit_of(name)
        if unit is None:
            unit = ("(top) clock tree" if name in tree_set else "(top) hold buffers" if name in hold_set
                    else "(top) port buffers" if re.match(r"(input|output)\d+$", name)
                    else "(top) flops" if name in flop_set else "(top) macros" if name in macro_set
                    else "(top) other cells")
        units[unit].append(name)
    for unit, names in sorted(units.items(), key=lambda item: -total(item[1])):
        extra = macro_extra if unit == "(top) macros" else 0.0
        flop_names = [name for name in names if name in flop_set]
        print(f"   {unit:45s} {len(names):7d} {mw(total(names) + extra)} {len(flop_names):6d} {mw(total(flop_names))}")

    # flops by clock-pin power, bank and kind
    clock_rate = max(activity[port][0] for port in clock_ports if port == "core_clk" or len(clock_ports) == 1) / 2
    quiet = collections.defaultdict(list)
    toggles = {}
    for name in flops:
        rate = activity.get(f"{name}.QN")
        if rate is None:
            raise Bad(f"no activity for {name}.QN")
        toggles[name] = rate[0]
        if rate[0] == 0:
            quiet[cell_of(name)].append(rows[name][1])
    pin_power = {}
    for cell in {cell_of(name) for name in flops}:
        samples = quiet.get(cell) or []
        if len(samples) < 3:
            samples = sorted(rows[name][1] for name in flops if cell_of(name) == cell)[:3]
        pin_power[cell] = statistics.median(samples)
    print("\n-- clock-pin power per flop cell (median internal power of flops whose QN never toggles)")
    for cell in sorted(pin_power):
        print(f"   {cell:24s} {len([n for n in flops if cell_of(n) == cell]):6d} flops, "
              f"{len(quiet.get(cell, [])):5d} quiet, {pin_power[cell] * 1e6:6.3f} uW")

    leaf_share = {}
    for name in tree:
        driven = sinks_of.get(out_net[name], [])
        if subtree[name] == "leaf" and driven:
            for one in driven:
                leaf_share[one] = rows[name][4] / len(driven)

    banks = collections.defaultdict(list)
    for name in flops:
        banks[bank_of(name)].append(name)
    unclassified = []
    by_kind = collections.defaultdict(collections.Counter)
    bank_rows = []
    icg_watts = [rows[name][4] for name in gates if re.search(r"u_(read|write)_gate", name)]
    for bank, names in sorted(banks.items()):
        kind = kind_of(bank)
        if kind is None:
            unclassified += names
            kind = "unclassified"
        # toggles per cycle of the flop's own clock (the ADC flops run on adc_clk)
        rates = [toggles[name] / max(activity.get(name + ".CLK", (2 * clock_rate, 0))[0] / 2, 1.0) for name in names]
        enabled = sum(1 for name in names if re.search(r"\$_S?DFFC?E_", name))
        proxy = None
        for pattern, port, entries in PROXIES:
            if pattern.match(bank):
                if port not in activity:
                    raise Bad(f"proxy {port} has no activity")
                proxy = (port, activity[port][1] / entries)
        bound, random_rate = max(rates), min(1.0, 2 * statistics.mean(rates))
        # entries (one ICG each): the words of a 2-D array, the 8 channels of a flattened lane array
        words = set()
        for name in names:
            plain = re.sub(r"\$_\w+_$", "", name)
            tail = re.search(r"((?:\[\d+\])+)$", plain)
            indices = re.findall(r"\d+", tail[1]) if tail else []
            if len(indices) >= 2:
                words.add((plain[:tail.start()], indices[0]))
        entries = len(words) if words and kind in ("per-channel", "fifo", "config") else 1
        if kind == "per-channel" and not words:
            entries = 8
        used = min(1.0, max(bound, random_rate, proxy[1] if proxy else 0.0))
        clock_pin = sum(min(pin_power[cell_of(name)], rows[name][1]) for name in names)
        leaf = sum(leaf_share.get(name, 0.0) for name in names)
        power = total(names)
        row = dict(bank=bank, kind=kind, count=len(names), enabled=enabled, power=power, clock_pin=clock_pin,
                   leaf=leaf, bound=bound, random=random_rate, proxy=proxy, used=used, entries=entries)
        bank_rows.append(row)
        counter = by_kind[kind]
        counter["count"] += len(names)
        counter["power"] += power
        counter["clock_pin"] += clock_pin
        counter["leaf"] += leaf
        counter["enabled"] += enabled
        counter["writes"] += used * len(names)
        counter["banks"] += 1
    print("\n-- flops by kind                count  enabled    mW  clock-pin mW  leaf-buf mW  duty(flop-weighted)")
    for kind in KINDS + ["unclassified"]:
        counter = by_kind.get(kind)
        if not counter:
            continue
        print(f"   {kind:24s} {counter['count']:7d} {counter['enabled']:7d} {mw(counter['power'])} "
              f"{mw(counter['clock_pin'])}     {mw(counter['leaf'])}     {counter['writes'] / counter['count']:.4f}")
    print(f"   unclassified flops: {len(unclassified)}" + (f" e.g. {sorted(set(map(bank_of, unclassified)))[:8]}" if unclassified else ""))
    if len(unclassified) > 0.02 * len(flops):
        raise Bad(f"{len(unclassified)} flops unclassified; refine RULES")

    # clock network by subtree
    print("\n-- clock network by subtree                    count       mW   sinks")
    for label in ("root/trunk buffers", "leaf", "macro clock buffers", "clock gates (ICG)"):
        names = [name for name in tree if subtree[name] == label]
        if label == "leaf":
            by_unit = collections.defaultdict(list)
            for name in names:
                driven = [unit_of(one) or "(top)" for one in sinks_of[out_net[name]] if is_flop(one)]
                by_unit[collections.Counter(driven).most_common(1)[0][0]].append(name)
            print(f"   {'leaf buffers (all)':42s} {len(names):6d} {mw(total(names))} "
                  f"{sum(len(sinks_of[out_net[n]]) for n in names):7d}")
            for unit, group in sorted(by_unit.items(), key=lambda item: -total(item[1])):
                print(f"     leaf buffers of {unit:25s} {len(group):6d} {mw(total(group))} "
                      f"{sum(len(sinks_of[out_net[n]]) for n in group):7d}")
        else:
            print(f"   {label:42s} {len(names):6d} {mw(total(names))} "
                  f"{sum(len(sinks_of.get(out_net[n], [])) for n in names):7d}")
            if label == "clock gates (ICG)":
                for name in sorted(names):
                    print(f"     {name:40s} {rows[name][4] * 1e6:8.2f} uW  ENA high "
                          f"{activity.get(name + '.ENA', (0, float('nan')))[1]:.4f}")
    print(f"   {'total':42s} {len(tree):6d} {mw(total(tree))}")

    # hold buffers by end point
    def out_net_hold(name):
        return net_of(instances[name][1]["Y"][0])

    def hold_class(name):
        """the start, back through hold and port buffers to an input port or a macro output, and the
        ends, forward through logic to output ports, macro pins and flop pins"""
        net, start = net_of(instances[name][1]["A"][0]), None
        for _ in range(100):
            if ports.get(net) == "input":
                start = "input port"
                break
            driver = drivers.get(net, [])
            if not driver:
                break
            one = driver[0][0]
            if is_macro(one):
                start = "macro output"
                break
            if one in hold_set or re.match(r"(input|output)\d+$", one):
                net = net_of(instances[one][1]["A"][0])
            else:
                break
        frontier, seen_nets, ends = [out_net_hold(name)], set(), set()
        while frontier and len(seen_nets) < 20000:
            net = frontier.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            if net in outputs:
                ends.add("output port")
            for one, pin in loads[net]:
                if is_macro(one):
                    ends.add("macro input")
                elif is_flop(one):
                    ends.add("SI" if pin == "SI" else "SE" if pin == "SE" else "D")
                else:
                    frontier.extend(net_of(n) for p, nets in instances[one][1].items() if p in OUTPUT_PINS for n in nets)
        if "output port" in ends:
            return "output port"
        if start == "input port":
            return "input port"
        if "macro input" in ends:
            return "macro input"
        if start == "macro output":
            return "from macro output to registers"
        if ends == {"SI"}:
            return "between registers, scan path (SI)"
        if ends & {"D", "SE"}:
            return "between registers, functional (D)"
        return "no end point found"

    classes = collections.defaultdict(list)
    for name in holds:
        classes[hold_class(name)].append(name)
    print("\n-- hold buffers by end point                   count       mW")
    for label, names in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"   {label:42s} {len(names):6d} {mw(total(names))}")
    print(f"   {'total':42s} {len(holds):6d} {mw(total(holds))}")

    # gating estimate
    if icg_watts:
        icg = statistics.mean(icg_watts)
        print(f"\n-- ICG power: ICGx1 of the SRAM wrapper gates, {len(icg_watts)} instances, mean {icg * 1e6:.2f} uW "
              f"(min {min(icg_watts) * 1e6:.2f}, max {max(icg_watts) * 1e6:.2f})")
    else:
        icg = None
    given = [arg.split("=", 1)[1] for arg in argv if arg.startswith("--icg-uw=")]
    if given:
        try:
            icg = float(given[0]) / 1e6
        except ValueError:
            raise Bad(f"--icg-uw: not a number: {given[0]}") from None
        print(f"\n-- ICG power: {icg * 1e6:.2f} uW, given by --icg-uw (the lane's SRAM wrapper gates)")
    if icg is None:
        raise Bad("this level has no SRAM wrapper gate (u_read_gate/u_write_gate); pass --icg-uw=UW from the lane's run")
    print("\n-- saving of gating the enabled banks of each kind with duty < 0.5 (duty used = max of the bounds;"
          "\n   one ICG per entry: a word of a FIFO or 2-D array, a channel of a per-channel array)")
    print("   saving = sum over banks of (clock-pin + leaf-buffer share) x (1 - duty) - ICGs x ICG power")
    print(f"   {'kind':14s} banks  flops  clock-pin mW  leaf mW   ICGs  saving mW")
    saving_total = 0.0
    for kind in KINDS:
        chosen = [row for row in bank_rows if row["kind"] == kind and row["enabled"] == row["count"] and row["used"] < 0.5]
        if not chosen:
            continue
        gross = sum((row["clock_pin"] + row["leaf"]) * (1 - row["used"]) for row in chosen)
        icgs = sum(row["entries"] for row in chosen)
        saving = gross - icgs * icg
        saving_total += saving
        print(f"   {kind:14s} {len(chosen):5d} {sum(r['count'] for r in chosen):6d} "
              f"{mw(sum(r['clock_pin'] for r in chosen))}   {mw(sum(r['leaf'] for r in chosen))} "
              f"{icgs:6d} {mw(saving)}")
    print(f"   {'total':14s} {'':28s} {'':21s} {mw(saving_total)}  -> level {mw(grand - saving_total)} mW")
    print("   not counted above: banks that load every cycle (no enable in the netlist) although their data")
    print("   rarely changes (measured duty < 0.05); gating them needs a new RTL enable:")
    for kind in KINDS:
        chosen = [row for row in bank_rows if row["kind"] == kind and row["enabled"] == 0 and row["used"] < 0.05]
        if chosen:
            print(f"   {kind:14s} {len(chosen):5d} {sum(r['count'] for r in chosen):6d} "
                  f"{mw(sum(r['clock_pin'] for r in chosen))}   {mw(sum(r['leaf'] for r in chosen))}")

    if show_banks:
        print("\n-- banks: kind, flops, with netlist enable, mW, clock-pin mW, Q-toggle bound, 2x mean, proxy, duty used, entries")
        for row in sorted(bank_rows, key=lambda r: (r["kind"], r["bank"])):
            proxy = f"{row['proxy'][0]}/{row['proxy'][1]:.4f}" if row["proxy"] else "-"
            print(f"   {row['kind']:12s} {row['bank']:50s} {row['count']:5d} {row['enabled']:5d} {mw(row['power'])} "
                  f"{mw(row['clock_pin'])} {row['bound']:.4f} {row['random']:.4f} {proxy:22s} {row['used']:.4f} {row['entries']:3d}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Bad as error:
        print(f"power_breakdown: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except (KeyError, IndexError, StopIteration) as error:
        print(f"power_breakdown: ERROR: unexpected input ({type(error).__name__}: {error})", file=sys.stderr)
        sys.exit(2)
