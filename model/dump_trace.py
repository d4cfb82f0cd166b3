"""Writes unit-level traces of one case for comparison with the RTL.

Each file holds one channel's events in processing order, one event a line:
UNIT ch=C n=N FIELD=VALUE ... with complex values written as I,Q.

front_chCC.txt, per input sample and per output of the front end:
  sample  n = sample index   x (input), a (AGC output), g (gain after
                             this sample), p (power average)
  interp  n = T/2 output j   ph (interpolator phase), z (output)
  queue   n = symbol k       mid, cen (matched-filter outputs entering
                             the symbol queue)
  timing  n = symbol k       e (Gardner error), f (frequency term),
                             step (NCO step of symbol k + 2)

back_chCC.txt, per symbol taken by the back end:
  take    n = symbol count   k (front-end symbol index), mid, cen
  eq      n = symbol count   y (feedforward output), fbp (feedback
                             partial sum, exact), b1 (first feedback tap)
  dec     n = symbol count   z (soft symbol), d (decision indices),
                             rec (directed, s.i, s.q, s.ri, s.rq),
                             theta, fc, state, count, avg (after this symbol)
  lost    n = symbol count   limit (the count that reached the limit),
                             after the dec line of the symbol that loses lock
  hold    n = symbol count   z, d of the symbol after a lost lock, which
                             follows its take and eq lines and writes no state

A channel restarted by a new epoch starts its indices from 0 again.
"""

import argparse
import pathlib
import sys
from collections import defaultdict

import demod_model as model
import gen_cases

FRONT_UNITS = ("sample", "interp", "queue", "timing")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=sorted(gen_cases.CASE_BUILDERS))
    parser.add_argument("--out", required=True, type=pathlib.Path, help="output directory")
    parser.add_argument("--channels", type=int, nargs="*", help="channels to write (default: all used)")
    arguments = parser.parse_args()

    trace = model.Trace()
    gen_cases.run_case(gen_cases.CASE_BUILDERS[arguments.case](), trace)

    files = defaultdict(list)
    for line in trace.lines:
        unit, channel_field = line.split(" ", 2)[:2]
        channel_index = int(channel_field[3:])
        side = "front" if unit in FRONT_UNITS else "back"
        files[(side, channel_index)].append(line)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for (side, channel_index), lines in sorted(files.items()):
        if arguments.channels and channel_index not in arguments.channels:
            continue
        path = arguments.out / f"{side}_ch{channel_index:02d}.txt"
        path.write_text("\n".join(lines) + "\n")
        print(f"{path}: {len(lines)} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())
