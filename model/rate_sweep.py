"""Blind starts at fixed sample-rate offsets with the register table's settings; prints one line a start."""

import argparse
import dataclasses
import math
import sys
from multiprocessing import Pool

import numpy as np

import channel
import demod_model as model
import gen_cases
import tables

RATE_OFFSETS_PPM = (-100.0, -50.0, -20.0, 20.0, 50.0, 100.0)
STARTS_256 = 36
STARTS_256_WIDE = 12
SYMBOLS_256 = 25000
SYMBOLS_OTHER = 12000
ACQUISITION_LIMIT = 24000
WINDOW = 500
ERROR_LIMIT = 5
ROTATION_LIMIT_DEG = 1.0


def run_link(link, symbols):
    registers = gen_cases.channel_registers(link.code, tables.ROLLOFFS.index(link.rolloff))
    front = model.front_word(registers)
    back = model.back_word(registers)
    lane = model.Lane(0)
    largest = dict(e=0, f=0)

    def trace(unit, _channel, _index, **fields):
        if unit == "timing":
            largest["e"] = max(largest["e"], abs(fields["e"]))
            largest["f"] = max(largest["f"], abs(fields["f"]))

    soft = []
    decisions = []
    states = []
    for sample in link.transmit(symbols):
        z = lane.process_sample(0, (int(sample[0]), int(sample[1])), front, back, trace)
        if z is not None:
            soft.append(complex(*z))
            decisions.append(lane.back[0].decisions[0])
            states.append(lane.back[0].state)

    # rotation and errors on the last window, aligned by correlation as in the acquisition sweep
    size, _ = model.constellation(link.code)
    soft = np.array(soft)
    decided = np.array([complex(2 * d[0] - (size - 1), 2 * d[1] - (size - 1)) for d in decisions])
    count = len(soft)
    lead = channel.PULSE_SPAN // 2
    delay = max(range(40), key=lambda d: abs(np.vdot(link.symbols[count - WINDOW - d + lead:count - d + lead],
                                                     soft[-WINDOW:])))
    sent = link.symbols[count - WINDOW - delay + lead:count - delay + lead]
    correlation = np.vdot(sent, soft[-WINDOW:])
    rotation = (math.degrees(math.atan2(correlation.imag, correlation.real)) + 45.0) % 90.0 - 45.0
    errors = min(int(np.sum(np.abs(decided[-WINDOW:] - sent * 1j ** turn) > 0.5)) for turn in range(4))

    first = next((i for i, state in enumerate(states) if state == model.DIRECTED), None)
    lost = sum(1 for before, after in zip(states, states[1:]) if before == model.DIRECTED != after)
    locked_at = None
    if states[-1] == model.DIRECTED:
        locked_at = len(states) - next(i for i, s in enumerate(reversed(states)) if s != model.DIRECTED)
    locked = (locked_at is not None and locked_at <= ACQUISITION_LIMIT and errors <= ERROR_LIMIT
              and abs(rotation) <= ROTATION_LIMIT_DEG)
    return dict(first=first, lost=lost, locked=locked, locked_at=locked_at, errors=errors, rotation=rotation,
                e=largest["e"], f=largest["f"])


def run_job(job):
    name, ppm, link, symbols = job
    result = run_link(dataclasses.replace(link, rate_offset_ppm=ppm), symbols)
    return dict(result, name=name, code=link.code, ppm=ppm)


def jobs():
    # 256-QAM: the acquisition sweep's starts at no carrier offset
    # past 50 ppm a third of the starts, four of each echo pair, is enough to show the misses
    for ppm in RATE_OFFSETS_PPM:
        for index in range(STARTS_256 if abs(ppm) <= 50 else STARTS_256_WIDE):
            yield f"start{index}", ppm, gen_cases.acquire256_link(index, 0.0), SYMBOLS_256

    # other constellations: the acquire case's channels
    for channel_index, code, rolloff, phase, paths, seed in gen_cases.ACQUIRE_PLAN:
        if code >= 4:
            continue
        link = channel.Link(code=code, rolloff=rolloff, snr_db=gen_cases.SNR_DB[code], phase_deg=phase,
                            echoes=paths, timing_phase=(seed % 7) * 0.55, level=400.0 + 20 * (seed % 9), seed=seed)
        for ppm in RATE_OFFSETS_PPM:
            yield f"channel{channel_index}", ppm, link, SYMBOLS_OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with Pool(args.jobs) as pool:
        results = pool.map(run_job, list(jobs()))

    print("name code ppm outcome first_directed lost_locks acquisition errors rotation_deg max_e max_f")
    for r in results:
        print(f"{r['name']:>9} {r['code']} {r['ppm']:+5.0f} {'lock' if r['locked'] else 'MISS'} "
              f"{r['first'] if r['first'] is not None else '-':>6} {r['lost']:2d} "
              f"{r['locked_at'] if r['locked_at'] is not None else '-':>6} {r['errors']:4d} "
              f"{r['rotation']:+6.2f} {r['e']:7d} {r['f']:3d}")

    for code in sorted({r["code"] for r in results}):
        for ppm in RATE_OFFSETS_PPM:
            group = [r for r in results if r["code"] == code and r["ppm"] == ppm]
            print(f"SUMMARY code {code} {ppm:+5.0f} ppm: {sum(r['locked'] for r in group)} of {len(group)} lock, "
                  f"{sum(r['first'] is not None for r in group)} reach decision-directed, "
                  f"lost locks up to {max(r['lost'] for r in group)}, "
                  f"largest |e| {max(r['e'] for r in group)}, largest |f| {max(r['f'] for r in group)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
