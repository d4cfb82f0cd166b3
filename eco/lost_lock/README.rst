Lost-lock fix
=============

Commits named here that the repository's history does not hold (49b6cda, 9978e61, eb55ed2, ebbac12) were
development states of the release 1.5 work. They were squashed into the
commits that add this file, so a run named after one of them cannot be
rebuilt from that commit; the text says what each run held.

These patches apply to release 1.4's sources and run at commit 5d3ad4a
(``v1.5``). From release 1.6 the fix is part of ``rtl/``, ``model/`` and the
bench patch ``tests/bench.patch``.

Release 1.5 is release 1.4 with the lost-lock fix made as an ECO on the
routed lane. The fix did not fit the spare cells, so it goes through the ECO
stage on every layer with the lane's abstract unchanged
(``runs/eco_lost_lock.rst``). The interface chapter states the new
behaviour beside release 1.4's (loss of lock, ``CH_STATE``, ``CH_SYMBOLS``,
the lost-lock flag and the rows of "Where requests meet").

With release 1.4 a channel that loses lock at symbol ``n`` delivers nothing
for symbol ``n + 1``. From release 1.5 it delivers ``n + 1`` as the slicer
input computed from the state that ``n`` left, writes no back-end state for
it, so ``CH_SYMBOLS`` does not count it. Symbol ``n + 2`` starts the channel as
before. Each channel also holds a sticky lost-lock flag in bit 16 of
``CH_STATE``, which a read returning it as 1, a new epoch and a lane reset
clear.

Patches
-------

The fix touches none of ``rtl/``, ``tb/``, ``tests/`` and ``model/``, which
stay as in release 1.4. Each patch applies with ``patch -p1`` from the
repository's root to release 1.4's files.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``rtl.patch``
     - The lane's RTL.
   * - ``bench.patch``
     - ``tb/`` and the extra benches in ``tests/``.
   * - ``model.patch``
     - The reference model, its tests and the case generators in ``model/``.

Taking the fix through
----------------------

``make eco-sources ECO_RTL_PATCH=eco/lost_lock/rtl.patch`` copies the
sources, the model and the cases to ``build/eco/lost_lock/src``, applies the
three patches and generates every case again from the patched model, in
the copy. The generator logs go to ``build/eco/lost_lock/gen_cases.log``
and ``gen_restart_all.log``, and each ends with the line ``cases with a
lost lock:``. Then:

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-test-model``
     - The model tests on the patched model, in the copy.
   * - ``eco-patch-check``
     - Every patch under ``eco/`` applies without fuzz to release 1.4's
       files, and ``rtl/``, ``tb/``, ``tests/`` and ``model/`` are still
       release 1.4's. The cases generated a second time from the patched
       model equal the copy's, and the cases that differ from the release's
       are exactly those whose model trace holds a lost lock.
   * - ``eco-metal``, ``eco-metal-signoff``
     - The metal-only stage of ``eco/README.rst``. The generated design
       file points the bench data and the model at the copy, and every bench
       run gets ``+cases=build/eco/lost_lock/src/tests/cases``, the folder
       from which the patched bench reads its cases. The fix does not close
       there (runs/eco_lost_lock.rst).
   * - ``eco-lane-config ECO_ENDS=signatures``
     - The ECO stage on every layer and its sign-off configuration, which
       release 1.5 signs off; ``make release-lane`` runs it with these
       settings inside ``make signoff``.

All targets take ``ECO_RTL_PATCH=eco/lost_lock/rtl.patch``, and the bench
and model patches default to the files beside it.

``eco-patch-check`` was seen to fail on three bad model patches: one with a
context line changed (the hunk fails on release 1.4's file), one whose
generator seeds the noise from the system's entropy (``lost_lock`` differs
between the two runs) and one that adds 1 to ``CH_ERROR`` (every case but
``acquire256`` and ``lost_lock`` changes without a lost lock).

Cases
-----

Generated again from the patched model with the same stimulus, every case
of release 1.4 but ``acquire256`` stays the same, and so do the vectors of
``tests/extra``. ``acquire256`` holds 17 lost locks, 9 on channel 4 and 8
on channel 12, and gains one symbol at each. The new case ``lost_lock``
holds the lost locks of the new bench runs. With the patched bench, the runs
that read these two cases must therefore fail on release 1.4's RTL, and the
runs that read only the others must pass.

In ``lost_lock`` each of channels 0, 7, 8 and 15 locks, loses lock in a
stretch of noise, starts again and does so four times. The lost locks fall
in four places against the channel's bursts:

.. list-table::
   :header-rows: 1

   * - Place
     - Symbols ``n``, ``n + 1`` and ``n + 2``
   * - read point
     - ``n + 1`` ends the channel's last burst before a read point, so the
       reads see the state between ``n + 1`` and ``n + 2``.
   * - mid-burst
     - All three in one burst, in consecutive slots of the back end when the
       burst is sent at full rate.
   * - burst end
     - ``n + 1`` ends a burst, and bursts of other channels follow.
   * - split
     - ``n`` ends a burst, and ``n + 1`` and ``n + 2`` open the channel's
       next one.

Symbols count from 0 in the channel's own stream in ``out.hex``:

.. list-table::
   :header-rows: 1

   * - Channel
     - Constellation
     - Symbols
     - Read point
     - Mid-burst
     - Burst end
     - Split
   * - 0
     - 16-QAM
     - 1,312
     - 456
     - 694
     - 940
     - 1,191
   * - 7
     - 64-QAM
     - 1,114
     - 278
     - 512
     - 757
     - 993
   * - 8
     - 32-QAM
     - 1,157
     - 256
     - 540
     - 764
     - 1,036
   * - 15
     - 128-QAM
     - 1,421
     - 484
     - 784
     - 1,067
     - 1,300

The case has 20,254 input beats and 5,340 output beats. Its four read
points lie between sample beats, and each reads offsets 8 to 15 of the four
channels. The second read point, between ``n + 1`` and ``n + 2`` of every
channel's first lost lock, reads ``CH_STATE`` of each channel once more. The
case ends with the usual status reads. Bit 16 of ``CH_STATE`` reads 0 before
the first lost lock, 1 and 0 at the second read point, 1 at the third and
the fourth, and 0 at the end. At the second read point ``CH_STATE`` reads
0x10102 and then 0x00102 (decision-directed, count 64), and ``CH_SYMBOLS``
reads ``n + 1`` (symbols 0 to ``n``), which leaves out the delivered ``n + 1``.

A read between sample beats expects the slice idle, as the reads at the end
of a case do: every symbol of the beats before it delivered, and 100 cycles
more. The case folder holds ``pauses.hex`` for this, in the format of the
other files: the number of read points, then for each read point the index
of its first beat in ``in.hex`` followed by the number of symbols of each
channel (16 words) delivered before it. Only cases with reads between
sample beats have this file.

The figures above are from ``gen_cases.log`` of ``make eco-sources`` with
the model patch of commit 49b6cda.

Model tests
-----------

Eight tests in the patched ``model/test_model.py`` cover the fix: the value
of ``n + 1`` against the state that ``n`` left, against a start from the
start values, the flag reads 0, 1, 0, 1, ``CH_SYMBOLS`` between ``n + 1``
and ``n + 2``, the flag across the start after a lost lock, a restart, a
read answered with code 1 and a lane reset, and the places and reads of the
``lost_lock`` case. They replace release 1.4's test of the dropped symbol.
In the copy, ``make eco-test-model`` passes all 40 tests. With release
1.4's ``demod_model.py`` in place of the patched one, the eight fail and
the other tests pass.

RTL change
----------

``rtl.patch`` changes the lane's decision stage, its back end and its status
multiplexer (``demod_decision_stage.sv``, ``demod_back_end.sv`` and
``demod_lane.sv``). It adds nine plain flops on ``core_clk``, the eight
lost-lock flags and ``lost_pending``, and changes the function of four existing inputs: the D inputs of
``sym_valid``, ``u_decision.alive`` and ``sts_data[16]`` and the enable of
``u_decision.u_lookup_gate``. No operator, clock, clock gate or register-file
input changes.

Symbol after a lost lock
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 already finds symbol ``n + 1`` in cycle 19 (``retiring``) and
lets it write no channel state, no decision and no error record in cycle 27
but a cleared record that passes the marked one on. The patch keeps all of
that and raises ``sym_valid`` for it as well (``commit || retire``).

In mid-burst, ``n + 2`` is taken as fresh in cycle 3 of its slot, which is
cycle 19 of ``n + 1``, and the start values are written at the end of that
cycle. The decision stage took the carrier lookup (cosine and sine of
``theta``) and the first feedback tap (``d(n)`` against ``b[1]``) at the end
of cycle 20, so ``n + 1`` read the start values. The patch takes that
register one cycle earlier, at the end of cycle 19. Its values are used
from cycle 21 on, ``first_tap`` is loaded in cycle 7, and the next slot
takes the register again in cycle 35, so no symbol sees another value than
in release 1.4 apart from ``n + 1`` in mid-burst.

.. list-table::
   :header-rows: 1

   * - Cycle of ``n + 1``
     - Cycle of ``n + 2``
     - Release 1.4
     - Release 1.5
   * - 11
     - 
     - ``n`` commits its marked record
     - the same, and the flag of the channel is set
   * - 19
     - 3
     - ``retiring`` taken, ``n + 2`` fresh, start values written at the end
     - the lookup of ``theta`` and ``d(n)`` is taken as well, before the start
       values are written
   * - 20
     - 4
     - the lookup of the start values
     - 
   * - 27
     - 11
     - no state, cleared record shifted in, no symbol
     - no state, cleared record shifted in, soft symbol delivered

The epoch check ``alive`` sits in the same register. In cycle 20 it saw the
epoch that a fresh start in the following slot took at the end of cycle
19. In cycle 19 it must see that start itself, so it also fails when the
following slot starts the same channel (``pending`` in the back end) for a
new epoch (``restart`` without ``restart_relock``). A symbol of the old epoch
is then discarded as before.

Lost-lock flags
^^^^^^^^^^^^^^^

The flags ``u_decision.lost_lock[7:0]`` are plain flops on ``core_clk``, one
per channel, reset with the back end (the lane's reset and BIST). Bit 16 of
``CH_STATE`` reads the flag of ``sts_chan`` through ``sts_state``.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition in the decision stage
     - Flag
   * - Lost lock
     - ``lost_pending`` (the record's lost-lock mark ``record_new[6]`` of
       the cycle before) with ``chan`` the channel; the status read sees
       it in that cycle already (``lost_visible``)
     - 1
   * - ``CH_STATE`` read
     - ``sts_state_read`` (status request of field 0) with ``sts_chan`` the
       channel
     - 0
   * - Fresh start for a new epoch
     - the state write of the channel with ``restart`` and not
       ``restart_relock``
     - 0

The mark settles late in the commit cycle (about 1,060 ps at SS in the
release lane), too late to reach eight flags on spare cells, so the flag
takes it a cycle later from ``lost_pending``, while ``chan`` still holds the
committed symbol's channel (the context loads again in cycle 34). Bit 16 reads
the flag or the pending mark, so a read sees the lost lock in the cycle after
the count update as before, and a read that returns the pending mark clears
it, because the clear wins over the pending set. A read in the cycle of the
lost lock returns the old flag, and the flag is 1 after it. The start after
a lost lock keeps it, because its epoch is unchanged. ``record_new`` is the
value that every record write of a commit stores, which release 1.4 wrote
inside the record block.

``CH_SYMBOLS``
^^^^^^^^^^^^^^

The interface leaves ``n + 1`` out of ``CH_SYMBOLS``, and so does the
patch. The symbol counters share each channel's state clock gate with
``theta``, ``fc``, the mode, the count, the average, the newest decision and
the corner registers, so a count for ``n + 1`` would open that gate, and
every other field would then load its shared next-state input. Holding them
would take a multiplexer on about 60 shared bits, and correcting the read an
incrementer on the status path (16 exclusive-ORs). Neither fits the spare
cells within reach. The count is only seen by a read while the channel is
idle between ``n + 1`` and ``n + 2``, because in mid-burst the start of
``n + 2`` clears it first.

Cost
^^^^

The figures of the first form of the patch, which set the flags in the
commit cycle, came from ``make eco-synth`` and the residual and map steps of
the metal-only stage on the release lane: 8 new registers, 85 island cells,
and a map that stops at 40 um and fits at 55 um. The same steps on the
patch without the flags (the symbol after a lost lock alone) gave 3 changed
ends, no new register and 12 island cells, which map at 40 um. The flags
therefore take 73 of the 85 cells, and they alone move synthesis's operator
choices (36 of 404 differ from the base run).

The final form adds the pending register: 9 new registers and, in the ECO
on every layer, 270 cells copied from the patched netlist and 34 of repair.
``runs/eco_lost_lock.rst`` gives the spare budget of both forms and the
attempts with spares.

Fault variant
^^^^^^^^^^^^^

``faults/valid_only.patch`` is not part of the fix. It only raises the valid
of ``n + 1`` (review finding DR-25) and leaves the lookup in cycle 20, so in
mid-burst, and where ``n + 1`` and ``n + 2`` open a burst together, ``n + 1``
is delivered with phase 0 and ``d(n)`` at level index 0.

Bench runs
^^^^^^^^^^

The patches were applied by hand to release 1.4's ``rtl/``, ``tb/``,
``tests/`` and ``model/``, the cases were generated again from the patched
model, and the bench was built in Verilator through the simulator. The
results of the final patch with the final bench are in the "Bench" section
below. These runs were made on the first form of the patch, while the
interface still counted ``n + 1`` in ``CH_SYMBOLS``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench and cases
     - Result
   * - ``rtl.patch``, first form
     - release 1.4's
     - ``acquire256`` fails, because it delivers the symbol after each lost
       lock, which the release's cases lack (``channel 4 symbol 426: got
       01d0e, expected 00000``). The other 11 runs pass
   * - ``faults/valid_only.patch``
     - patched
     - all five lost-lock runs fail; ``acquire256`` with 18 errors at the
       symbols ``n + 1`` of the mid-burst and split lost locks, such as
       ``channel 4 symbol 426: got 42848, expected 01d0e``
   * - ``rtl.patch`` with ``alive`` without its new term (check of the runs)
     - patched
     - ``config``, ``bist`` and ``restart_all`` pass, so no run of the
       bench meets a symbol that a new epoch in the following slot discards
   * - ``rtl.patch``, first form
     - the back-end unit bench (``tests/unit/back_end/run.sh``) with the
       patched model, its bench given the ``test_mode`` and
       ``sts_state_read`` signals that it lacks
     - PASS, 1980 symbols, 0 errors; with ``alive`` without its new term
       it fails with 128 errors after delivering the discarded symbol

The final patch passed all 16 runs of the patched bench (the 12 of the
design file and the four lost-lock runs) in the same Verilator build, and
``lost_lock_read`` printed ``reads that met a lost lock in its cycle: 2``.

The unit bench does not build on release 1.4 either, because it lacks
``test_mode``, and no patch of the fix changes ``tests/unit``.

Bench
-----

``bench.patch`` changes ``tb/demod_tb.sv`` and ``tb/README.rst``. The extra
bench ``tests/restart_all_tb.sv`` needs no change, because none of its
channels loses lock and the vectors of ``tests/extra`` that the patched
model writes equal the release's.

The bench already compares every soft symbol and every status packet with
the cases, so with the patched model's cases it expects the symbol after
each lost lock and bit 16 of ``CH_STATE`` without code of its own. The
patch adds three things:

- ``+cases=FOLDER``, the folder from which it reads the cases
  (``tests/cases`` by default). The generated design file gives every run
  the copy's folder.
- The reads that a case lists in ``pauses.hex`` wait until each channel has
  delivered the symbols that the file gives, and 100 cycles more. The run
  fails if a channel has delivered another number.
- Four runs of its own, listed in ``bench.json``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``lost_lock``
     - Case ``lost_lock`` with idle input cycles and ``m_axis_tready`` low on
       one cycle in twenty. Every symbol and status packet equals the model:
       the symbol after each of the 16 lost locks on channels 0, 7, 8 and
       15 (read point, mid-burst, burst end and split), and the reads of
       offsets 8 to 15 at the four read points, with the flag and
       ``CH_SYMBOLS`` between ``n + 1`` and ``n + 2``.
   * - ``lost_lock_flag``
     - Channel 7 alone, ``CH_STATE`` read whenever the lane is idle. The
       flag must read 1 exactly in the first read after each lost lock and 0
       in a read right behind it. The reads before, between and after the
       first two lost locks must give 0, 1, 0, 1 (DR-28).
   * - ``lost_lock_read``
     - A ``CH_STATE`` read placed cycle by cycle against the sample that
       completes a lost-lock symbol of channel 7. The count that the read
       returns tells whether it came before or after the lost lock, because
       the lost lock writes the count and sets the flag in the same update.
       A read must meet the first lost lock in its cycle with the flag clear
       and the second with the flag set (the first left unread), and each
       must leave the flag 1. The run prints the reads that met a lost lock
       and fails below two.
   * - ``lost_lock_restart``
     - Channel 7 fed up to the symbol after its first lost lock and left
       idle, so the start waits. That symbol is delivered, is not counted in
       ``CH_SYMBOLS`` and changes neither ``CH_STATE`` nor the carrier
       frequency, and without a restart the start keeps the carrier
       frequency. A restart written while the start waits wins: the fresh
       symbols equal the case's from the first, and after them the channel
       reads blind, its count and ``CH_SYMBOLS`` equal to the fresh symbols,
       carrier frequency and phase 0, the new epoch and the flag clear. A
       read between the restart and the first fresh symbol returns the old
       state with the flag set.

The bench's design file already holds twelve runs, the most that sign-off
takes (``bench/runs: 12 runs (at most 12)``), so ``flow/eco_signoff.py
--runs eco/lost_lock/bench.json`` adds the four runs as an
``[[extra_bench]]`` of ``demod_tb`` on the patched files, with the same
``+cases=``. Sign-off's coverage and mutant checks run them and fail when
one of them fails with no mutant in. Its ``bench`` check and a
``--release`` run leave them out.

Runs
^^^^

The bench was built by hand in Verilator 5.046 with the options of the
release run's bench build (``clean14/build/signoff/demod_lane/bench``), on
release 1.4's RTL or a copy with ``rtl.patch`` of commit 9978e61 or
``faults/valid_only.patch``, and the ``bench.patch`` beside this file. The
patched cases come from ``model/gen_cases.py`` with ``model.patch`` of
commit ebbac12, whose log ends ``cases with a lost lock: acquire256
lost_lock``, and ``gen_restart_all.py`` ends ``cases with a lost lock:
none``. All 16 runs were started from the repository's root, and
``restart_all`` was built and run in the same way.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - RTL
     - Cases
     - Result
   * - release 1.4
     - release 1.4
     - The 12 runs of the design file pass, and ``restart_all`` passes. The
       four lost-lock runs stop on the missing case ``lost_lock``.
   * - release 1.4
     - patched
     - ``acquire256`` (40 errors) and the four lost-lock runs fail, the 11
       other runs pass: exactly the runs that read the two cases with a lost
       lock (DR-29). ``acquire256``: ``channel 4 symbol 426: got 00000,
       expected 01d0e``. ``lost_lock``: ``channel 7: 279 symbols before beat
       6029 of the case, which expects 280``. ``lost_lock_flag``: ``the lost
       flag read before, between and after: 0 0 0 0``.
   * - ``faults/valid_only.patch``
     - patched
     - ``acquire256`` (18 errors) and the four lost-lock runs fail. In
       ``lost_lock`` the symbol ``n + 1`` of every mid-burst lost lock
       differs (channel 7 symbol 513: ``got 16c3f, expected 0cc62``; and
       channels 0, 8 and 15 at symbols 695, 541 and 785), and so does that
       of every split lost lock, where ``n + 1`` and ``n + 2`` open a burst
       together. At the read point and at a burst end ``n + 1`` equals the
       model, because ``n + 2`` comes too late to overwrite the state. This
       is DR-25. ``acquire256``: ``channel 4 symbol 426: got 42848,
       expected 01d0e``.
   * - ``rtl.patch``
     - patched
     - All 16 runs and ``restart_all`` pass.

On ``rtl.patch`` the runs that read the flag print::

   channel 7 lost lock at symbols 278 and 512; the lost flag read before, between and after: 0 1 0 1
   flag clear: the read 60 cycles after the sample meets the lost lock
   flag set: the read 60 cycles after the sample meets the lost lock
   reads that met a lost lock in its cycle: 2
   channel 7 restarted with its start pending after symbol 278 (carrier frequency 33): 15 fresh symbols

On release 1.4's RTL ``lost_lock_read`` found the same offset of 60 cycles
by the count, and failed every trial on the flag. The four runs simulate
186 us together (``lost_lock`` 46, ``lost_lock_flag`` 27, ``lost_lock_read``
87 and ``lost_lock_restart`` 26), against 849 us for the twelve runs of the
design file in the release run.

The new checks were also seen to fail on three changes of ``rtl.patch``'s
flag logic, made for this purpose on copies and not kept. In each, every
other run passes:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Result
   * - The status read leaves out the pending mark (``lost_lock`` in place
       of ``lost_visible`` in ``sts_state``)
     - ``lost_lock_read`` fails at the read one cycle after the lost lock,
       which returns the new count with the flag 0 and clears the pending
       set: ``a read 61 cycles after the sample, after the lost lock,
       returned 00102 and left 00102; the flag must read 1 and then 0``.
   * - A new epoch leaves the flag
     - ``lost_lock_restart``: ``restarted while a start was pending: offset
       8 reads 1003c, expected 0003c``.
   * - A read of any status register of the channel clears the flag
     - ``lost_lock_restart``: ``restarted, before its first fresh symbol:
       offset 8 reads 00102, expected 10102``, the ``CH_CARRIER_FREQ`` read
       before the restart having cleared it.

The case's reads take offset 8 first at every read point, so ``lost_lock``
does not show the last two.

On the ``rtl.patch`` of commit eb55ed2, which set the flag in the cycle of
the lost lock with priority over a clearing read, giving the read the
priority failed ``lost_lock_read`` at both meeting reads and nowhere else
(``a read 60 cycles after the sample, before the lost lock or in its cycle,
returned 000fe and left 00102`` with the flag clear, ``returned 100fe and
left 00102`` with it set).

No run reaches a symbol ``n + 1`` of an old epoch that a new epoch's first
symbol in the following slot discards. The RTL change section shows this
with ``alive`` stripped of its new term, and names the back-end unit bench
that covers the case.

Sign-off
^^^^^^^^

The configuration came from ``flow/eco_signoff.py`` with ``--runs
eco/lost_lock/bench.json`` and ``--patched-model``, on the copy above with
``rtl.patch`` of commit 9978e61. Its ``[files]`` name the release lane's
netlist and layout, which the groups below do not read. ``signoff run
CONFIG --only design,bench,coverage,mutants -j 4`` gave::

   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 819 s
   SIGNOFF PARTIAL demod_lane_eco_lost_lock (not signed off): 4 passed; not run: ...

The design check counts the twelve runs of the design file, and the bench
check ran them in 39.7 s of simulation. Coverage and mutants include the
four lost-lock runs and ``restart_all``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, release run of f52e72a
     - ``rtl.patch``
     - Bar
   * - Lines covered
     - 97.8 %, 1,229 of 1,257
     - 97.8 %, 1,237 of 1,265 (97.8 % by the design's bench alone)
     - 90 %
   * - Branches covered
     - 96.3 %, 415 of 431
     - 96.3 %, 419 of 435 (96.3 % alone)
     - 90 %
   * - Mutants, all logic
     - 28 of 30 (survivors 10, 25)
     - 28 of 30 (survivors 10, 25; 93.3 % alone)
     - 85 %
   * - Mutants, control logic
     - 15 of 20 (survivors 91, 95, 100, 102, 108)
     - 16 of 20 (survivors 95, 100, 102, 108; 80.0 % alone)
     - 70 %

Both stay at their bars. The draw is the release's, mutant for mutant, and
none of its mutants lies in a line that ``rtl.patch`` adds or changes.
Control mutant 91 (``sts_req_q`` stuck at 1) survived release 1.4 and is
now caught by ``acquire256``: a request held high clears the flag that the
case's status reads expect. No mutant was first caught by a lost-lock run.
