Restarts across a lane 1 clamp
==============================

Release 1.6 advanced a channel's epoch with a restart request only while
the lane held the current epoch, which the hub learns from the front end's
configuration requests. Lane 1's requests pass its clamps, so the hub saw
none while ``l1_iso`` was set. A clamped lane 1 whose clock ran and whose
reset was clear still took the samples in its own eight-entry input
buffer, asked for their words and took a new epoch unseen. The next
restart request then joined a restart that the lane had already taken,
and the channel went on from the state that the clamped samples left. The
clamped channel select also answered every lane 1 channel with channel 8's
word, so another channel could take channel 8's epoch in the same way.

The RTL of 49b21d4 ANDs each lane's configuration word with the request
that the hub sees. A clamped request gets a zero word, whose clear
``enable`` makes the lane discard the sample, so the lane takes no epoch
while it is clamped and the restart waits for the channel's first sample
after the clamps open.

Runs
----

``demod_clamp_tb`` (tests/clamp_restart_tb.sv, d6d6ef8) has three runs,
described in tb/README.rst. The project's check ``make extra-bench``
(checks/extra_bench.py) ran all ten runs of the extra benches in the
simulator on two trees: one clone of 1098fdd with ``rtl/`` taken from
release 1.6 (7aa3d2f), and 1098fdd itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.6 RTL (7aa3d2f)
     - Current RTL (49b21d4)
   * - clamp_after
     - FAIL, 10 errors
     - PASS
   * - clamp_before
     - FAIL, 21 errors (one trial of nine loses the restart)
     - PASS
   * - clamp_other
     - FAIL, 11 errors
     - PASS
   * - restart_all, the four lost-lock runs, status_order, restart_repeat
     - PASS
     - PASS

On release 1.6, ``clamp_after`` reads the lane holding epoch 2 after the
clamp, the restart leaves the epoch at 2, and the symbols that follow come
from the old state::

   ERROR 2221: CH_EPOCH of channel 8 reads 0000a after the clamp, 00005 before it
   ERROR 2230: restart of channel 8 left epoch 2 as it was, while CH_EPOCH 0000a shows the lane holding it
   ERROR 3464: channel 8 fresh symbol 5: (1, 11), fresh start (0, 0)
   ERROR 3464: channel 8: 25 fresh symbols differ from a fresh start

``clamp_other`` shows channel 9 taking channel 8's epoch while clamped::

   ERROR 2678: CH_EPOCH of channel 9 reads 0000a after the clamp, 00005 before it
   ERROR 2687: restart of channel 9 advanced epoch 1 to 2, while CH_EPOCH 0000a shows the lane holding epoch 2
   ERROR 3944: channel 9: 25 fresh symbols differ from a fresh start

``clamp_before`` writes the restart just ahead of the clamp. With a block
of 64 samples the lane reads one in the three cycles between the two
writes, so the restart is taken before the clamp closes and is kept. Only
the 57-sample trial leaves it unread, and there release 1.6 loses it::

   ERROR 26433: block of 57 beats: CH_EPOCH of channel 8 reads 0000a after the clamp, 00005 before it, CH_CTRL epoch 2
   ERROR 26442: block of 57 beats: restart of channel 8 left epoch 2 as it was, while CH_EPOCH 0000a shows the lane holding it
   ERROR 27684: block of 57 beats: channel 8: 31 symbols after the restart, 30 from a fresh start

On the current RTL the check printed::

   extra_bench: 10 of 10 runs passed
   extra_bench: PASS

Not checked
-----------

The run ``clamp_before`` needs one trial in which the restart is still
unread when the clamp closes, and that depends on the present timing of the
hub's and the lane's input buffers. A change of those buffers can move it
to another block length, and the run then fails on its own coverage check
rather than passing silently. No run clamps lane 1 during a lane BIST.
