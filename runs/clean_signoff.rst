Clean sign-off
==============

One ``make signoff`` on a fresh clone of commit 833afe9, with an empty
build folder, rebuilt both levels from the RTL to GDS, ran the sign-off
command on the lane and then on the top, and ran the project's checks.
Sign-off compared the locked limits at both levels, and its lock check
passed (``0 of 2 locked files are missing or changed``). It ended
``signoff: every level and check passed``. ``make handoff check-views``
followed on the same outputs (doc/integration.rst).

::

   SIGNOFF PASS demod_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Lane synthesis, layout to GDS, views
     - 4.4
   * - Top synthesis and layout to GDS
     - 1.0
   * - Lane sign-off
     - 18.9
   * - Top sign-off, after the lane power check
     - 21.2
   * - Project checks
     - 2.0
   * - ``make signoff`` in all (wall clock, 6.4 GB peak)
     - 47.5
   * - ``make handoff check-views``
     - 13.2

Synthesis, layout and sign-off ran on eight threads. ``.ci/run`` on a fresh
clone with an empty home folder took 13 minutes 9 seconds at d38744e on an
otherwise idle machine (``ci: 10 passed, 0 failed``), and 15 minutes 23
seconds at cea17e9 with a whole sign-off running beside it, against the
specification's aim of 20. The testbench with coverage and mutants takes
about 7 of the 13 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_lane``
     - ``demod``
   * - WNS, setup at SS (ps)
     - +42.6
     - +61.3
   * - TNS (ps)
     - 0
     - 0
   * - Hold at FF (ps)
     - +12.8
     - +13.7
   * - Global route overflow
     - 0
     - 0
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Die area (um2)
     - 16,740
     - 41,888 (goal at most 41,900)
   * - Cell area (um2)
     - 7,261
     - 3,657, lanes aside
   * - Power at the workload (mW)
     - 37.6
     - 84.7
   * - IR drop at the workload
     - VDD 0.27 %, VSS 0.23 %
     - VDD 1.00 %, VDD_L1 0.81 %, VSS 1.04 %

Every figure equals the step-by-step runs of runs/final_signoff.rst and
``runs/signoff.csv`` (sign-off's record check compares within 2 %), and the
final DEF of each level has the same SHA-256 as the earlier clean run of
b11104f: ``dee8544c...`` for the lane and ``8b56c703...`` for the top.

The lane's sign-off power of 37.586 mW is within the 37.6 mW that the top's
IR analysis assumes for each lane (``make check-lane-power``)::

   lane power: demod_lane draws 37.586 mW in its sign-off run, the top assumes 37.6 mW

That check was run once on a copy of the lane's report with the power
raised to 41.2 mW, and failed::

   lane power: raise macro_mw.demod_lane in signoff/demod.toml to at least 41.2 mW and run the top's sign-off again

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - passed: 16 chains and 7,581 flops in the lane, 43 chains and 20,517
       flops at the top
   * - Four-state
     - passed: 1,275 symbols and 136 status beats, no unknown output
   * - Lane 1 unknown
     - passed: runs/acceptance_lane1.rst
   * - UPF against netlist and grid
     - passed: 80 clamps, all enabled by (!l1_iso and reset done) or
       ``test_mode``
   * - Flat timing
     - passed: setup +42.6 ps at SS, hold +11.6 ps at FF
   * - Targets
     - passed: SLVT 13.2 %, flattened utilization 52.4 %, IR drop at 1.25
       times 1.59 % on VDD and 1.35 % on VDD_L1, each macro analysed at 4
       or 2 mW at least (runs/acceptance_ir.rst)
   * - Clamp paths
     - passed, below
   * - Worst paths
     - passed, runs/worst_paths.rst
   * - Four-state, lane 1 powered up by one write
     - passed: 1,275 symbols and 136 status beats, no unknown output;
       ``make check-four-state-single-write``, added at b1aa97f and run on the
       same outputs after the clean run

Paths through the lane 1 clamp enables
--------------------------------------

``make report-clamp-paths`` traced the 80 clamp enables back to
``u_regs.l1_iso_bit`` (the ``l1_iso`` register), ``u_regs.l1_reset_done``
(the lane 1 reset term) and the ``test_mode`` port, and forward to 161
always-on flops and the 16 ``scan_out`` ports of lane 1's chains. Slack in
ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - From ``l1_iso``
     - From the reset term
     - Endpoints timed
   * - func, setup
     - to the enables
     - +121.1
     - +113.8
     - 80 of 80
   * - func, setup
     - on to the flops
     - +185.0
     - +171.7
     - 161 of 161
   * - func, setup
     - on to ``scan_out``
     - +121.1
     - +113.8
     - 16 of 16
   * - func, hold
     - to the enables
     - +69.1
     - +72.0
     - 80 of 80
   * - func, hold
     - on to the flops
     - +69.1
     - +72.0
     - 161 of 161
   * - func, hold
     - on to ``scan_out``
     - +99.3
     - +101.8
     - 16 of 16
   * - func_l1off
     - all
     - untimed
     - untimed
     - 0

In ``func_l1off`` the constraints hold all 80 enables at 0, so the timer
carries the constant through the clamps and times no path through them.
Of the 177 endpoints beyond the clamps, 74 are then constant and 103 are
timed from their other inputs, at worst +645.9 ps setup and +38.6 ps hold.

Testbench after the clean run
-----------------------------

Commit 1e5dd9c added three BIST starts across a stream of sample beats to
the bist run, for a surviving mutant (tb/README.rst, Surviving mutants).
The bench, coverage, gate-level simulation and mutant checks of both levels
were run again with it on the same layouts, with ``--only``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``demod_lane``
     - ``demod``
   * - bench
     - 14 of 14 passed
     - 15 of 15 passed
   * - gatesim
     - 22 of 22 passed
     - 22 of 22 passed
   * - coverage, lines
     - 97.8 %
     - 98.3 %
   * - mutants, all
     - 28 of 30 (one more proved equivalent)
     - 29 of 30
   * - mutants, control
     - 16 of 20, from 15
     - 19 of 20

What was not run
----------------

Sign-off's design rule check ran on 36 of the lane's 180 windows and 87 of
the top's 435 (its own sampling); ASAP7 has no LVS deck, so LVS traced
metal to the cells' pins and extracted no devices. The IR analysis is
static. No scan capture mode is constrained.
