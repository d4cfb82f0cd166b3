Clean sign-off of release 1.1
=============================

Release 1.1 took three runs of ``make signoff SIGNOFF_FLAGS=--record``, each
on a fresh clone with an empty build folder. Each rebuilt the 1.0 lane and
top from ``rtl/`` and found their final DEF files equal to the recorded
hashes, laid the 1.1 lane out again on the 1.0 floorplan, merged the top
with it, ran the sign-off command on the lane and then on the top, and ran
the project's checks. Sign-off compared the locked limits at both levels.
``--record`` wrote the figures of the two new configurations into
runs/signoff.csv instead of comparing them.

::

   eco: start build/pnr/demod_lane/13_final.def matches eco/acquire/start.sha256
   eco: top build/pnr/demod/12_final.def matches eco/acquire/top_start.sha256

Release run
-----------

The run of a97a3f1 took 50.4 minutes (6.8 GB peak) and ended ``signoff:
every level and check passed``::

   SIGNOFF PASS demod_lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   lane power: demod_lane draws 37.767 mW in its sign-off run, the top assumes 37.8 mW
   demod: 43 chains shifted through, 20839 flops
   flat_timing: PASS
   checks: all passed
   signoff: every level and check passed

``make handoff check-views`` followed on the same outputs in 16.4 minutes
and ended ``check-views: all passed`` (31 files; pins, GDS and timing
models checked, the models within -18.1 ps of flat timing at the ports, the
largest at ``s_axis_tvalid`` setup, as in 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_lane`` 1.0
     - ``demod_lane`` 1.1
     - ``demod`` 1.0
     - ``demod`` 1.1
   * - WNS, setup at SS (ps)
     - +42.6
     - +42.4
     - +61.3
     - +61.3
   * - Hold at FF (ps)
     - +12.8
     - +11.9
     - +13.7
     - +13.7
   * - Flat timing, setup and hold (ps)
     - 
     - 
     - +42.6, +11.6
     - +41.8, +11.0
   * - Cell area (um2)
     - 7,261
     - 7,455
     - 3,657
     - 3,657
   * - Synthesized cells
     - 44,233
     - 45,923
     - 19,441
     - 19,441
   * - Power at the workload (mW)
     - 37.59
     - 37.77
     - 84.67
     - 85.07
   * - IR drop at the workload
     - 0.27 %
     - 0.31 % VDD, 0.22 % VSS
     - VDD 1.00 %, VDD_L1 0.81 %
     - VDD 1.01 %, VDD_L1 0.81 %, VSS 1.04 %
   * - IR drop at 1.25 times, both levels
     - 
     - 
     - VDD 1.59 %, VDD_L1 1.35 %
     - VDD 1.65 %, VDD_L1 1.41 %
   * - Die area (um2)
     - 16,740
     - 16,740
     - 41,888
     - 41,888
   * - SLVT share, flattened utilization
     - 
     - 
     - 13.2 %, 52.4 %
     - 13.1 %, 53.4 %

The lane's ``[frozen]`` table found no change of ports, pins, pin order or
outline against the 1.0 lane, and the top's no change of netlist or ports
against the 1.0 top's netlist; the top's DEF is a byte copy of the 1.0
top's. Both levels ran the bench with ``acquire256`` on RTL and both
netlists, coverage and mutants. Lane coverage is 97.8 % of lines and 96.9 %
of branches; the new lines are covered, and the uncovered ones are
saturation branches that 1.0 left uncovered too. Mutants: lane 29 of 30
(one more proved equivalent) and 16 of 20 in control logic, top 29 of 30
and 19 of 20; the survivors are those of 1.0 or the same faults at
another point (tb/README.rst). The project's worst-path report read lane
setup +41.8 ps and the top's +61.0 ps, within a ps of sign-off.

``.ci/run`` on a fresh clone of 0cb95da with an empty home folder passed
(``ci: 12 passed, 0 failed``) in 17 minutes 56 seconds, with a whole
sign-off running beside it. The later commits change the lane's clock tree
arguments, the top's lane power and documents, none of which CI runs.

First run, 0cb95da
------------------

Both levels passed the sign-off command, frozen tables included, in 53
minutes, but two project checks failed::

   SIGNOFF PASS demod_lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks failed: check-scan-shift check-flat-timing

The scan shift check failed because the lane's ``scan_out[0]`` is driven
through a ``CKINVDCx20`` inverter, which its chain walker did not take for
an inverter. With ``CKINV`` added to its inverters
(``checks/scan_shift.py``) the same outputs passed: 43 chains shifted
through, 20,839 flops.

Flat timing missed hold at FF by 9.0 ps in ``func`` and ``shift`` and 5.6
ps in ``func_l1off``, at the top's ``scan_out[32]``, ``[34]`` and
``[36]``::

   func         FF           235.7       -9.0            1290
   FAIL func FF: hold slack -9.0 ps

These paths start at the top's own registers (``u_output_merge.in_data[26]``
to ``scan_out[32]``, 228.2 ps at FF). Their hold requirement counts from the
reference clock arrival of the port budgets, which in the flat design lies
on a lane register-file clock pin (231.5 ps). The lane's new clock tree had
an eighth level, and its port registers were clocked about 20 ps later than
the 1.0 lane's (218.0 against 197.5 ps at FF), while the frozen top was
balanced to the 1.0 lane. The top's own sign-off, on the lane's Liberty
views, passed hold at +13.7 ps. The lane's tree was then built with sink
clusters of up to 60 um, which keep seven levels (runs/lane_11.rst); on the
working build the lane's sign-off slack and flat timing then read:

::

   lane  setup +42.4 ps at SS, hold +11.9 ps at FF   (--only parasitics,slack)
   flat  func FF  setup 255.7 ps  hold 11.0 ps;  func SS  setup 41.8 ps  hold 32.8 ps
   flat_timing: PASS

Second run, 628e212
-------------------

The lane passed (``SIGNOFF PASS demod_lane_eco: 28 passed``; setup +42.4
ps, hold +11.9 ps, 37.767 mW). Its new tree draws more power than the first
layout's, and the lane power check stopped the top's sign-off, which counted
37.7 mW a lane::

   lane power: demod_lane draws 37.767 mW in its sign-off run, the top assumes 37.7 mW

The project checks then failed for want of the top's outputs. The top now
counts 37.8 mW a lane (a97a3f1).
