#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# pin shapes and labels, which the hand-off adds for the supply pads
MARKER_DATATYPES = {2, 251}


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def compare_cell(name, first, second, first_layers, second_layers, faults, dbu, skip=()):
    for key in sorted(set(first_layers) | set(second_layers)):
        if key[1] in skip:
            continue
        before = db.Region(first.shapes(first_layers[key])) if key in first_layers else db.Region()
        after = db.Region(second.shapes(second_layers[key])) if key in second_layers else db.Region()
        difference = before ^ after
        if not difference.is_empty():
            faults.append(f"{name}: layer {key[0]}/{key[1]} differs over {difference.area() * dbu * dbu:.4f} um2")
    placed_before = sorted((inst.cell.name, str(inst.trans)) for inst in first.each_inst())
    placed_after = sorted((inst.cell.name, str(inst.trans)) for inst in second.each_inst())
    if placed_before != placed_after:
        faults.append(f"{name}: {len(placed_before)} instances against {len(placed_after)}, or placed apart")


def check(args):
    faults = []
    signed = db.Layout()
    signed.read(args.signed_off)
    handed = db.Layout()
    handed.read(args.gds)
    if abs(signed.dbu - handed.dbu) > 1e-12:
        return [f"database units {signed.dbu} and {handed.dbu}"]
    signed_layers = layers(signed)
    handed_layers = layers(handed)

    # drawn layers of every cell as signed off, and the same placements
    names = {cell.name for cell in signed.each_cell()}
    other = {cell.name for cell in handed.each_cell()}
    for name in sorted(names ^ other):
        faults.append(f"cell {name} is in only one GDS")
    top = handed.top_cell()
    for name in sorted(names & other):
        skip = MARKER_DATATYPES if name == top.name else ()
        compare_cell(name, signed.cell(name), handed.cell(name), signed_layers, handed_layers, faults, handed.dbu,
                     skip)

    # abstract register files, merged lanes
    for cell in handed.each_cell():
        if cell.name.startswith("fakeregfile") and not cell.is_empty():
            faults.append(f"{cell.name} has shapes, but the platform gives it none")
        if cell.name == args.lane and cell.is_empty():
            faults.append(f"{args.lane} is empty, so its GDS was not merged")
    if args.lane not in other:
        faults.append(f"no cell {args.lane}")

    added = {}
    for key, index in handed_layers.items():
        if key[1] in MARKER_DATATYPES:
            before = signed_layers.get(key)
            count = sum(1 for _ in top.shapes(index).each())
            earlier = 0 if before is None else sum(1 for _ in signed.top_cell().shapes(before).each())
            if count != earlier:
                added[key] = count - earlier
    empty = sorted(cell.name for cell in handed.each_cell() if cell.is_empty())
    print(f"top {top.name}, {handed.cells()} cells, empty: {', '.join(empty) or 'none'}")
    for key in sorted(added):
        print(f"  added on {key[0]}/{key[1]}: {added[key]} shapes or labels")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off GDS with the signed-off one: the same drawn "
                                     "layers in every cell, empty register files and the lane merged.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--signed-off", required=True)
    parser.add_argument("--lane", default="demod_lane")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (OSError, RuntimeError) as error:
        faults = [f"cannot run: {error}"]
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    print("view_gds:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
