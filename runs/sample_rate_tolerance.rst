Sample-rate tolerance
=====================

No document gave a tolerance of the sample rate against four samples per
symbol, although the ``acquire`` case runs its channels at -20, 0 and +20
ppm. This record measures it with the bit-accurate model and the register
table's settings of doc/interface.rst, and checks that the timing loop's
frequency term ``f`` stays 0 with ``tim_ki`` 4 and 6.

The run
-------

``model/rate_sweep.py`` on commit 9aec2c4, from a clean export of that
commit's ``model/``, took 3 min 39 s on 4 cores:

::

   cd model && python3 rate_sweep.py --jobs 4

It forces one rate offset onto every start. A positive offset puts the
symbol rate above a quarter of the sample rate. The starts are fixed by
the seeds of ``model/gen_cases.py``:

- 256-QAM: the 36 starts of the acquisition sweep (``acquire256_link``, 36
  dB, the three echo pairs, carrier phases 0 to 350 degrees) with no
  carrier offset, 25,000 symbols each, at -50, -20, +20 and +50 ppm. At
  -100 and +100 ppm only the first 12 starts (four of each echo pair) run.
- 16- to 128-QAM: the seven channels of the ``acquire`` case with these
  constellations, their echoes and levels, 12,000 symbols each, at all six
  offsets.

A start locks as in the acquisition sweep: decision-directed at the end,
last entry by symbol 24,000, at most 5 errors in the last 500 symbols and a
mean rotation within 1.0 degree, modulo 90 degrees.

From its output:

::

   SUMMARY code 4   -50 ppm: 28 of 36 lock, 36 reach decision-directed, lost locks up to 6, largest |e| 277933, largest |f| 0
   SUMMARY code 4   -20 ppm: 36 of 36 lock, 36 reach decision-directed, lost locks up to 3, largest |e| 277422, largest |f| 0
   SUMMARY code 4   +20 ppm: 36 of 36 lock, 36 reach decision-directed, lost locks up to 4, largest |e| 277623, largest |f| 0
   SUMMARY code 4   +50 ppm: 22 of 36 lock, 36 reach decision-directed, lost locks up to 8, largest |e| 276911, largest |f| 0
   SUMMARY code 3  -100 ppm: 2 of 2 lock, 2 reach decision-directed, lost locks up to 0, largest |e| 304535, largest |f| 0
      start7 4   +50 MISS   2644  7      -  450  -9.98  158215   0
     start12 4   +50 MISS   1639  8      -  477  -8.36  223632   0

Results
-------

256-QAM, times in symbols:

.. list-table::
   :header-rows: 1

   * - Rate offset
     - Locked
     - Reached decision-directed
     - Most lost locks in a start
     - Median, longest acquisition
   * - -100 ppm
     - 2 of 12
     - 12 of 12
     - 5
     - 1,580 and 11,942 (two locks)
   * - -50 ppm
     - 28 of 36
     - 36 of 36
     - 6
     - 4,030, 18,612
   * - -20 ppm
     - 36 of 36
     - 36 of 36
     - 3
     - 2,085, 14,230
   * - +20 ppm
     - 36 of 36
     - 36 of 36
     - 4
     - 2,921, 18,119
   * - +50 ppm
     - 22 of 36
     - 36 of 36
     - 8
     - 3,027, 22,435
   * - +100 ppm
     - 0 of 12
     - 12 of 12
     - 5
     - none

Every start of every constellation reached the decision-directed state,
but reaching it is not a lock. At 50 ppm 256-QAM loses lock and starts
again up to eight times in a start. Of the 22 misses at -50 and +50 ppm, 14
were out of the decision-directed state at symbol 25,000 and 8 had entered
it for the last time after symbol 24,000, and all but one had 105 to 477
of the last 500 decisions wrong. At 100 ppm 22 of the 24 starts miss. At
20 ppm every start locks, some after up to four false locks, as in the
acquisition sweep. All seven 16- to 128-QAM channels locked at every
offset up to 100 ppm either way, the latest at symbol 5,659 (128-QAM,
channel 6, -100 ppm).

The table's settings therefore hold 20 ppm either way, which
doc/interface.rst (Lock and acquisition time) now states. 256-QAM sets the
limit.

The timing loop's frequency term never left 0 in any run. The largest
Gardner error was 304,535 (128-QAM, -100 ppm) and 277,933 for 256-QAM,
while ``rnd(e, 16 + tim_ki)`` needs 524,288 to leave 0 with ``tim_ki`` 4
and 2,097,152 with 6. ``f`` and ``CH_TIMING_FREQ`` stay 0, and the loop
follows a rate offset through its proportional term alone, whose steady
timing error grows with the offset.

Not checked
-----------

Only the model ran. Neither the RTL nor a netlist was simulated at any
rate offset beyond the ``acquire`` case's 20 ppm. Offsets between 20 and
50 ppm, carrier offsets together with a rate offset, and other signal
levels and noise were not swept. The 16- to 128-QAM figures rest on seven
channels and 12,000 symbols each, against 36 starts of 25,000 for 256-QAM.
