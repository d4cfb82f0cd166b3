Status reads in order and repeated restarts
===========================================

Two faults of release 1.5 are fixed in the RTL of 9e93da6. A write of
``LANE_CTRL`` that set ``l1_iso`` on the edge after a read of a lane 1
status register closed the clamp before the hub held the answer, so the
status packet carried code 0 and the value 0. The ``epoch`` field of
``CH_CTRL`` advanced on every restart or enable, modulo 4, so four restarts
between two symbols of a channel brought the epoch back to the one the back
end held, and the back end went on from its old state. The current RTL
holds a write's data beat while a lane status read is in flight, advances
the epoch only once the lane holds the current one, and tells the back end
of every restart that the front end takes.

Two runs of ``demod_tb`` were added for these faults, ``status_order`` and
``restart_repeat`` (tb/README.rst), with the cases ``status_order``,
``restart_repeat``, ``restart_toggle`` and ``restart_stepped`` from
``model/gen_cases.py``. The ``config`` and ``bist`` runs counted the epoch
modulo 4 at every write, and now follow the new rule. They failed on the
current RTL before the change::

   ERROR 5650.8 ns: CH_CTRL epoch after restart: read of 150 gave code 0 value 00045, expected code 0 value 00049
   ERROR 19695.8 ns: CH_CTRL with the epoch at 0: read of 100 gave code 0 value 00029, expected code 0 value 00021

Runs
----

Every run used the simulator with the bench and cases of 47ba2fa. From
7c31c92 the same bench is the locked ``tb/demod_tb.sv`` with
``tests/bench.patch`` applied by ``make bench-sources``, which gives the
file of 47ba2fa byte for byte. The
release 1.5 runs used a worktree of 44b9337 with that commit's ``tb/`` and
``tests/cases/`` copied in, and the current runs used the tree at 47ba2fa,
whose RTL is that of 9e93da6.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 RTL (44b9337)
     - Current RTL (9e93da6)
   * - status_order
     - FAIL, 1 error
     - PASS
   * - restart_repeat
     - FAIL, 40 errors printed (32, 32 and 25 in its three cases)
     - PASS
   * - config
     - FAIL, 8 errors
     - PASS
   * - bist
     - PASS
     - PASS

On release 1.5, ``status_order`` fails in its first trial, ``l1_iso``
written on the edge after the read of 0x199::

   ERROR 4181.8 ns: read of 199: got code 0 value 00000, expected code 0 value 003b2
   l1_iso behind a read of 199 after 0 idle cycles, data beat 1 cycles after the first: 1 errors

Its other 24 trials (``l1_iso`` with 1 to 4 idle cycles, ``l1_rst``,
``l1_clk_en`` cleared, ``l0_rst`` behind a read of channel 2, and a
restart of channel 9 behind its read) pass on release 1.5 as well.

``restart_repeat`` fails in each of its cases on release 1.5. With four
restarts back to back the epoch reads 1 again, and the back end goes on
from symbol 100 where the model starts afresh with (0, 0)::

   ERROR 2584.8 ns: status packet 2 of the case: got 00120 00045, expected 00120 00049
   ERROR 2663.8 ns: channel 2 symbol 100: got 234a1, expected 00000
   ERROR 3537.8 ns: channel 2 status offset 14: code 0 value 00078, expected 00014
   case restart_repeat: 32 errors
   case restart_toggle: 32 errors
   case restart_stepped: 25 errors

In ``restart_stepped`` the front end of release 1.5 takes every restart
and only the back end runs on, so the symbols lie close to the fresh ones.
The bench prints 40 errors at most, and these lines come from a copy of the
bench with the limit raised to 400, which was not kept::

   ERROR 14587.8 ns: channel 2 symbol 346: got 00001, expected 00000
   ERROR 14603.8 ns: channel 2 symbol 347: got 003fc, expected 007fc
   ERROR 15365.8 ns: channel 2 status offset 14: code 0 value 00078, expected 00014

``config`` fails on release 1.5 at the rules it now checks::

   ERROR 5650.8 ns: CH_CTRL restart before a sample: read of 150 gave code 0 value 00049, expected code 0 value 00045
   ERROR 5925.8 ns: CH_CTRL after four epochs: read of 150 gave code 0 value 00048, expected code 0 value 00040

``bist`` now sends one sample after each restart, so both rules give the
same epochs there, and it passes on both RTLs.

Every run of the bench passed on the current RTL: workload, acquire,
acquire256, bursts, saturation, resets, lane1, config, backpressure, bist,
bist with ``+sram_fault=u_lane1.u_dfe_taps_a``, tap, lost_lock,
lost_lock_flag, lost_lock_read, lost_lock_restart, status_order and
restart_repeat, and ``demod_restart_tb`` with ``+test=restart_all``. The
saturation run printed ``FIGURE lane_msymps 62.5`` and the workload run
``FIGURE workload_msymps 55.57``. The same runs of ``demod_tb``, with the
fault run, also passed in a Verilator build (``--binary --timing``) of the
design files, the macro models and the ASAP7 cell models. The model tests
passed (50), and the cases and ``tests/extra`` generated again into a copy
equal the committed ones.

Unchecked
---------

* In every trial of ``status_order`` on the current RTL the data beat of the
  write was taken on the edge after its first beat, so the hold of the data
  beat never showed at the ports. A read with samples of its lane in flight
  and a write behind it was not tried.
* Sign-off itself was not run, so its bench, coverage and mutant checks
  have not seen the two new runs.
* The first form of the new runs kept unpacked arrays of strings in tasks
  that wait. The Verilator build of that form ended at once with
  ``munmap_chunk(): invalid pointer`` in both runs, while the simulator ran
  them. The runs now pass the names as task arguments.
