CI time, release 1.5
====================

Commits named here that the repository's history does not hold (30ddbbe, 5be9032, 5ea045c, 62cd259, 7ea6103, b732d84, d82f879) were
development states of the release 1.5 work. They were squashed into the
commits that add this file, so a run named after one of them cannot be
rebuilt from that commit; the text says what each run held.

``.ci/run`` installs pytest and calls ``make ci THREADS=4``, which runs the
eleven steps of ``CI_STEPS``. Up to commit 450b00c they ran one after
another. They now run side by side (``.ci/steps.py``). A step starts as
soon as the steps that ``CI_NEEDS`` names for it have passed, and it runs
with the thread count that ``CI_THREADS`` gives it. Each step's output is
printed whole when it ends, followed by a table of every step's verdict and
times and the closing line ``ci: N passed, M failed``. A step whose need
failed is skipped and counted as such, and any failed or skipped step fails
CI. No step was dropped, and every step checks what it checked before.

.. list-table::
   :header-rows: 1

   * - Step
     - Needs
     - Threads
   * - ``test-model``, ``cases-current``
     - nothing
     - 1
   * - ``acquire-sweep``
     - nothing
     - 3
   * - ``bench-check``
     - nothing
     - 10
   * - ``synth-lane``, ``synth-top``
     - nothing
     - 8 (``FLOW_THREADS``)
   * - ``early-top``
     - ``synth-top``
     - 3
   * - ``place-lane``
     - ``synth-lane``
     - 8 (``FLOW_THREADS``)
   * - ``equiv-placed-lane``
     - ``place-lane``
     - 2
   * - ``check-floorplan-lane``
     - ``place-lane``
     - 1
   * - ``early-placed-lane``
     - ``place-lane``
     - 3

Cause
-----

The steps ran in sequence although most of them are independent. The bench
check alone (sign-off's lock, design, bench, coverage and mutant checks)
took 12 minutes of the 26, on 4 threads of the 15 cores. Its mutant runs
are what take the time. The longest chain of dependent steps is synthesis
of the lane, placement and early sign-off of the placed lane, 7 to 8
minutes side by side. The bench check and that chain set the time once
the steps overlap, so the bench check takes the largest share of the
cores.

Fix
---

- Side by side. ``place-lane`` now comes before ``equiv-placed-lane``, so
  that the placement stages are built by one make only, and the proof,
  the floorplan check and the early run then read the same placed lane.
- Threads. The bench check takes 10. The early runs take 3, which splits
  their timing sessions (9 on the top, 6 on the lane) into even rounds.
  The sweep takes 3 and the placed proof 2, so the threads add up to
  about 16 while the early runs and the sweep overlap the mutants.
- Stamps. Every make that builds on the lane's netlist hashes the
  synthesis inputs again. The stamp wrote its new hash to one shared
  ``inputs.sha.new`` file, which a second make could remove while the
  first compared or moved it. Each shell now writes its own.
- Cases. ``cases-current`` ran the generators in place, and side by side
  the benches would read ``tests/cases`` while it is rewritten. The generators now write into a
  copy of ``model/`` and ``tests/`` under ``build/cases``. The copy must
  equal the working tree (``diff -r``), and the working tree the committed
  cases (``git diff`` and no untracked file), so the check is the same.

Runs
----

Every run was on a fresh clone with an empty ``HOME`` and ``../shared``
beside it, as ``CI=true bash .ci/run`` (trial B called ``make ci``
itself). Other sessions ran synthesis, equivalence checks, simulations and
partial sign-off runs on the machine during every run but the last, which
had the machine nearly to itself. The last column gives the mean
one-minute load average over the run, which counts the CI's own threads
too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads (bench, sweep, early top, proof, early lane)
     - Wall time
     - Load
   * - before, in sequence
     - 450b00c
     - 4, 4, 4, 4, 4
     - 26 min 20 s
     - 16.9
   * - trial A
     - 7ea6103
     - 8, 4, 4, 4, 6
     - 10 min 55 s
     - 21.4
   * - trial B (``make ci`` with ``CI_THREADS`` given)
     - 7ea6103
     - 8, 3, 2, 2, 3
     - 12 min 20 s
     - 22.3
   * - trial C
     - 30ddbbe
     - 10, 3, 3, 2, 3
     - 9 min 21 s
     - 21.2
   * - after
     - 62cd259
     - 10, 3, 3, 2, 3
     - 9 min 33 s
     - 19.7
   * - after, machine nearly idle otherwise
     - d82f879
     - 10, 3, 3, 2, 3
     - 6 min 57 s
     - 13.4

Running threads were sampled every 15 s in two runs. In trial C the CI's
own processes had 12.3 on average and the other sessions 6.1. In the run
on d82f879 the CI had 11.1 and the other sessions 0.5. The earlier record,
25 min 15 s on a clone of 84bb84c beside a whole sign-off run, had the
same steps in sequence as 450b00c. Between 62cd259 and d82f879 only the
runner's skip lines changed, and the commits after d82f879 change
documents only.

The bench check passed with the same figures in every run, lines at
98.3 %, branches at 97.1 %, 28 of 30 mutants and 18 of 20 in control logic
caught (survivors 2, 23, 95 and 103). The synthesized lane and top and the
placed lane's DEF had the same hashes in the run before, trial C and both
runs after (lane netlist ``b769d9bc...``, top netlist ``eb9eb22d...``,
``9_detail_place.def`` ``c52ef0af...``).

The table gives the time that each step took in the run before, and when
each step started and ended in the two runs after, in seconds from the
start of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, duration
     - After, 62cd259
     - After, d82f879
   * - ``test-model``
     - 14
     - 0 to 14
     - 0 to 14
   * - ``acquire-sweep``
     - 288
     - 0 to 355
     - 0 to 328
   * - ``cases-current``
     - 55
     - 0 to 54
     - 0 to 48
   * - ``bench-check``
     - 729
     - 0 to 570
     - 0 to 414
   * - ``synth-lane``
     - 24
     - 0 to 24
     - 0 to 24
   * - ``synth-top``
     - 13
     - 0 to 10
     - 0 to 11
   * - ``early-top``
     - 131
     - 10 to 208
     - 11 to 197
   * - ``place-lane`` (after: stages 1 to 9)
     - 17
     - 24 to 92
     - 24 to 73
   * - ``equiv-placed-lane`` (before: stages 1 to 8 too)
     - 64
     - 92 to 175
     - 73 to 149
   * - ``check-floorplan-lane``
     - 3
     - 92 to 96
     - 73 to 77
   * - ``early-placed-lane``
     - 238
     - 92 to 484
     - 73 to 405
   * - ``make ci``
     - 1576
     - 570
     - 414

Failure
-------

A scratch clone of 5ea045c had one assertion of
``model/test_model.py`` changed to expect ``(0, 511, 0, 0)``. Its
``.ci/run`` ran every other step to its end and failed with exit status 2::

   == test-model: failed (exit 2), 16 s
   E       assert (0, 512, 0, 0) == (0, 511, 0, 0)
   1 failed, 32 passed in 15.01s
   ...
   test-model               failed        0     16
   ci: 10 passed, 1 failed

In the same clone, with the assertion restored, an open module header was
added to the end of ``rtl/top/demod_tap.sv``, and ``make ci THREADS=4
CI_STEPS="synth-top early-top" CI_NEEDS="early-top:synth-top" CI_THREADS=``
ran the two top steps alone with the runner of b732d84. Synthesis stopped
on the syntax error, the early run was skipped, and make exited with
status 2::

   == synth-top: failed (exit 2), 1 s
   == early-top: skipped, because synth-top did not pass
   ci: 0 passed, 1 failed, 1 skipped

Release commit
--------------

``.ci/run`` ran once more on a fresh clone of 5be9032, the release
branch with every change of release 1.5 merged, with an empty home folder,
while the release sign-off run built its base layouts beside it (load
average 21 at its start, 8 at its end). It took 445 s (7 min 25 s) and
ended ``ci: 11 passed, 0 failed``::

   test-model               passed        0     14
   acquire-sweep            passed        0    302
   cases-current            passed        0     52
   bench-check              passed        0    442
   synth-lane               passed        0     22
   synth-top                passed        0      9
   early-top                passed        9    187
   place-lane               passed       22     73
   equiv-placed-lane        passed       73    140
   check-floorplan-lane     passed       73     76
   early-placed-lane        passed       73    390

Release commit, again, and the ECO patch step
---------------------------------------------

``.ci/run`` ran on a fresh clone of 5d3ad4a, the release commit, with an
empty home folder, while the release sign-off run of that commit signed
off the patched lane beside it (runs/clean_signoff_15.rst). It took 303 s
(5 min 03 s) and ended ``ci: 11 passed, 0 failed``::

   test-model               passed        0      6
   acquire-sweep            passed        0    147
   cases-current            passed        0     21
   bench-check              passed        0    301
   synth-lane               passed        0     10
   synth-top                passed        0      5
   early-top                passed        5     96
   place-lane               passed       10     41
   equiv-placed-lane        passed       41     85
   check-floorplan-lane     passed       41     43
   early-placed-lane        passed       41    233

Commit 32c1830 adds a twelfth step, ``ci-eco-patches``: every committed
ECO patch applies without fuzz to the tree's sources, the lost-lock cases
regenerate from the patched model and change exactly where its trace holds
a lost lock, and the patched model's 40 tests pass. It takes one core for
about 55 s and runs from the start. Before it was added it failed once on
a clone whose ``rtl/lane/demod_back_end.sv`` had one edited line
(``FAIL: rtl, tb, tests, model differ from HEAD``, make exit 2). On a fresh
clone of 32c1830, with the hand-off views of the release run being written
beside it, ``.ci/run`` took 273 s (4 min 33 s) and ended ``ci: 12 passed,
0 failed``::

   test-model               passed        0      6
   acquire-sweep            passed        0    128
   cases-current            passed        0     21
   bench-check              passed        0    271
   synth-lane               passed        0     10
   synth-top                passed        0      5
   early-top                passed        5     84
   place-lane               passed       10     38
   equiv-placed-lane        passed       38     74
   check-floorplan-lane     passed       38     40
   early-placed-lane        passed       38    200
   ci-eco-patches           passed        0     55

The step checks the patches against the tree's own commit, because a clone
need not hold the tag ``v1.4``; ``make eco-patch-check`` with its default
base checks that ``rtl/``, ``tb/``, ``tests/`` and ``model/`` equal release
1.4's, and runs outside CI.

Open
----

Most runs shared the machine with other sessions, so their times depend
on that load. In the run on d82f879, with the machine nearly idle
otherwise, the bench check (414 s) and the early run on the placed lane
(405 s) ended within 9 s of each other, so both chains now set the time.
The thread split was chosen from three trials under load and was not
tuned on an idle machine.
