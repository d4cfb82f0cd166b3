256-QAM blind start (release 1.1)
=================================

Release 1.0 listed one functional weakness: a 256-QAM channel started blind
reached decision-directed operation in 31 of 36 model starts, and at 50 kHz
in 12 to 20 of 36, most misses locking while still rotated. The RTL had not
changed since 11e605b. This record is the reason for the change of release
1.1 and covers the failing check, the causes, the fix and the runs that
show it.

The check
---------

``make acquire-sweep`` (``model/acquire_sweep.py``, added in e1efc1e) starts
a 256-QAM channel blind from 36 carrier phases, 0 to 350 degrees, at no
offset, +50 kHz and -50 kHz: 108 starts of 25,000 symbols at 36 dB with the
echo pairs of the ``acquire`` case, each with its own data and noise. It
prints each start and fails on any start that does not lock as
doc/interface.rst defines it (decision-directed, mean rotation within 1.0
degree, at most 5 symbol errors in the last 500 symbols, both modulo 90
degrees, last entry to decision-directed by symbol 24,000).

.. list-table::
   :header-rows: 1

   * - Model
     - 0
     - +50 kHz
     - -50 kHz
     - Result
   * - 1.0 (6659ab2)
     - 25 of 36
     - 27 of 36
     - 26 of 36
     - FAIL, 30 of 108 miss
   * - 1.1 (1490cab and later)
     - 36 of 36, median 2,812, longest 17,071
     - 36 of 36, median 3,425, longest 20,952
     - 36 of 36, median 3,834, longest 11,980
     - PASS

Times are in symbols. With 25,000 symbols the 1.0 model locks more starts
than the 4,000-symbol figures of release 1.0, because a few late locks
count. Its misses sit in the decision-directed state with 437 to 496 of the
last 500 decisions wrong, or never leave acquisition at 50 kHz.

Causes
------

The traces below are model runs of single starts (``acquire256_link`` of
``model/gen_cases.py``), printed every 400 or 1,000 symbols with the
rotation and per-rail error measured against the sent symbols. The short
scripts that printed them were not kept.

**Lock on a closed eye.** Start 13 (130 degrees, no offset), 1.0 model:

::

   symbol state   fc  avg count rotation_deg rail_error_lsb symbol_errors
     2000     2    7    7   299    +0.2   12.9  358
     3000     2   17   10  1299    -2.3   19.6  663
     5000     2   -3    9  3299    -2.7   31.6  856
    11000     2    1   12  9299   -13.4   40.5  895

In the acquisition state the feedback taps stay at zero, and the
feedforward filter, adapted by the constant-modulus error, barely moves
(its largest off-centre tap near 1% after 2,000 symbols, where a 0.05 echo
three symbols late needs 5%). The eye is closed by the echoes: 12 to 14
LSB of error a rail against a decision half-width of 16, and 35 to 40% of
decisions wrong. The lock test reads a 16-symbol average, which dips below
``lock_thr`` (5) by chance. At that error rate the decision-directed phase
detector follows the wrong decisions and has no restoring force, so the
phase wanders and the equalizer adapts around the errors. Release 1.0 has
no way back from that state.

**Frequency at 50 kHz.** Start 0 (0 degrees, +50 kHz), 1.0 model:

::

   symbol state   fc  avg count rotation_deg
      400     1   34   13   144   +34.9
     1600     1   52   15  1344   +43.1
     2800     1  183   12  2544   -31.5
     3600     1  309   17  3344   +18.2

The carrier turns 2.6 degrees a symbol. ``corner_thr`` 0x15E0 passes 3 of
the 64 points of a quadrant, one hit in 21 symbols on average, so the phase
moves about 55 degrees between hits, beyond the detector's 45, and the loop
filter integrates an aliased error: ``fc`` drifts instead of pulling to
471. Where ``fc`` does reach 471, the loop follows 2.6 degrees a symbol
(every 1.1 lock at +50 or -50 kHz holds 469 to 474).

**Corner threshold.** Not a cause. With the 1.1 fix in place, 0x12C0 also
locks all 108 starts (medians 3,112, 3,423 and 2,834 symbols), and 0x1900
halves the hits, slows the 50 kHz starts to medians of 9,153 and 8,727
symbols and misses one. The table keeps 0x15E0.

The fix
-------

Both go into the decision stage (doc/plan.rst, Back end):

- A frequency detector on successive corner hits of the acquisition
  state, for the square constellations. When a hit follows the last
  within 8 symbols, the move of its position along the quadrant adds
  ``rnd(move, 4)`` to ``fc``. Start 0 at +50 kHz, 1.1 model:

  ::

     symbol state   fc  avg count rotation_deg
       2000     1  211   13  1744   +33.8
       2800     1  473   13  2544    +6.9
       3200     2  470    4    86    -0.6
       3600     2  469    1     0    +0.0

- A loss-of-lock count in the decision-directed state, which rises with
  each symbol that fails the lock test and falls with each that passes.
  At ``64*(acq_min + 1)`` the next symbol is dropped and the one after it
  starts the channel again, with ``fc`` kept.

Alternatives tried in the model and dropped, because fewer starts locked:
a lock test held for 32 to 128 symbols in a row, adapting the feedback
taps in acquisition, holding the corner detector for the first symbols of
the decision-directed state, and narrower or wider carrier loops in
acquisition.

Bench and RTL
-------------

The RTL change is ``eco/acquire/rtl.patch`` (decision stage and back end),
applied to a copy of ``rtl/``. The bench run ``acquire256``
(``eco/acquire/tb.patch``, case from ``model/gen_cases.py``) starts ten
256-QAM channels, five in each lane: eight at starts that the 1.0 model
leaves unlocked, and on channels 4 and 12 a short acquisition with a loose
lock test, which lose lock and start again eight and nine times in 4,500
symbols. Every soft symbol and the final status are compared with the
model.

On the 1.0 RTL with the same bench (``signoff run --only bench``), it fails
at the first frequency step:

::

   FAIL  bench        0 of 2 items passed, 43 s
   ERROR 22079.8 ns: channel 10 symbol 270: got 1f7a8, expected 1fba9

On the patched RTL, all 16 bench runs and coverage pass (``--only
bench,coverage``, 39 s and 43 s). A first version dropped the wrong symbol
after a lost lock, because the restart two symbols later cleared the
record before the decision stage read it in cycle 20; it now reads it in
cycle 19. A second difference, in the phase of the blind state after a
lost lock, was settled in the model: the oscillator now turns by the kept
``fc`` in every state, which the RTL already did.
