"""256-QAM blind start from 36 carrier phases at three carrier offsets; exits 1 on any start that misses lock."""

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import channel
import demod_model as model
import gen_cases

OFFSETS_HZ = (0.0, 50e3, -50e3)
PHASES = 36
SYMBOLS = 25000
ACQUISITION_LIMIT = 24000
WINDOW = 500
ERROR_LIMIT = 5
ROTATION_LIMIT_DEG = 1.0


def run_start(job):
    index, offset = job
    link = gen_cases.acquire256_link(index, offset)
    registers = gen_cases.channel_registers(4, 0)
    front = model.front_word(registers)
    back = model.back_word(registers)
    lane = model.Lane(0)
    soft = []
    decisions = []
    states = []
    for sample in link.transmit(SYMBOLS):
        z = lane.process_sample(0, (int(sample[0]), int(sample[1])), front, back)
        if z is not None:
            state = lane.back[0]
            soft.append(complex(*z))
            decisions.append(state.decisions[0])
            states.append(state.state)
    size, _ = model.constellation(4)
    soft = np.array(soft)
    decided = np.array([complex(2 * d[0] - (size - 1), 2 * d[1] - (size - 1)) for d in decisions])

    # align the output with the transmitted symbols on the last window, by correlation of the soft symbols
    count = len(soft)
    lead = channel.PULSE_SPAN // 2
    best = max(range(40), key=lambda delay: abs(np.vdot(link.symbols[count - WINDOW - delay + lead:
                                                                      count - delay + lead], soft[-WINDOW:])))
    sent = link.symbols[count - WINDOW - best + lead:count - best + lead]
    correlation = np.vdot(sent, soft[-WINDOW:])
    rotation = (math.degrees(math.atan2(correlation.imag, correlation.real)) + 45.0) % 90.0 - 45.0
    errors = min(int(np.sum(np.abs(decided[-WINDOW:] - sent * 1j ** turn) > 0.5)) for turn in range(4))

    entries = sum(1 for before, after in zip(states, states[1:]) if after == model.DIRECTED != before)
    locked_at = None
    if states[-1] == model.DIRECTED:
        locked_at = len(states) - next(i for i, s in enumerate(reversed(states)) if s != model.DIRECTED)
    locked = (locked_at is not None and locked_at <= ACQUISITION_LIMIT and errors <= ERROR_LIMIT
              and abs(rotation) <= ROTATION_LIMIT_DEG)
    return dict(index=index, offset=offset, phase=gen_cases.acquire256_phase(index), locked=locked,
                locked_at=locked_at, entries=entries, errors=errors, rotation=rotation,
                frequency=model.to_signed(lane.back[0].carrier_freq, 16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(index, offset) for offset in OFFSETS_HZ for index in range(PHASES)]
    with Pool(args.jobs) as pool:
        results = pool.map(run_start, jobs)

    print("offset_khz phase_deg outcome acquisition_symbols lock_entries errors rotation_deg fc")
    for result in results:
        print(f"{result['offset'] / 1e3:+6.0f} {result['phase']:4d} {'lock' if result['locked'] else 'MISS'} "
              f"{result['locked_at'] if result['locked_at'] is not None else '-':>6} {result['entries']:3d} "
              f"{result['errors']:4d} {result['rotation']:+6.2f} {result['frequency']:5d}")
    missed = 0
    for offset in OFFSETS_HZ:
        group = [result for result in results if result["offset"] == offset]
        times = sorted(result["locked_at"] for result in group if result["locked"])
        missed += len(group) - len(times)
        summary = f"median {times[len(times) // 2]}, longest {times[-1]}" if times else "none locked"
        print(f"SUMMARY offset {offset / 1e3:+.0f} kHz: {len(times)} of {len(group)} starts lock ({summary})")
    print(f"RESULT {'PASS' if missed == 0 else 'FAIL'}: {missed} of {len(results)} starts miss lock")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
