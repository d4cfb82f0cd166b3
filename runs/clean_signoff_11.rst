Clean sign-off of release 1.1
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
0cb95da, with an empty build folder, rebuilt the 1.0 lane and top from
``rtl/`` and found their final DEF files equal to the recorded hashes,
laid the 1.1 lane out again on the 1.0 floorplan, merged the top with it,
ran the sign-off command on the lane and then on the top, and ran the
project's checks. Sign-off compared the locked limits at both levels, and
both levels passed, frozen tables included. It took 53 minutes (8.0 GB
peak). The record check wrote the figures of the two new configurations
into runs/signoff.csv instead of comparing them.

::

   eco: start build/pnr/demod_lane/13_final.def matches eco/acquire/start.sha256
   eco: top build/pnr/demod/12_final.def matches eco/acquire/top_start.sha256
   SIGNOFF PASS demod_lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks failed: check-scan-shift check-flat-timing
   signoff failed: checks

The run therefore did not end ``signoff: every level and check passed``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - FAIL in the run: the lane's ``scan_out[0]`` is driven through a
       ``CKINVDCx20`` inverter, which the chain walker did not take for an
       inverter. With ``CKINV`` added to its inverters
       (``checks/scan_shift.py``), the same outputs pass: 43 chains shifted
       through, 20,839 flops.
   * - four-state, lane 1 unknown, UPF, targets, clamp paths, worst paths
     - PASS
   * - flat timing
     - FAIL: hold at FF -9.0 ps in ``func`` and ``shift`` and -5.6 ps in
       ``func_l1off``, at the top's ``scan_out[32]``, ``[34]`` and
       ``[36]``; setup +12.3 ps at SS
   * - hand-off, ``check-views``
     - started on the same outputs after the run; not finished when this
       record was written, so not recorded here

The flat hold misses are output ports of the top, launched by the top's
own registers (``u_output_merge.in_data[26]`` to ``scan_out[32]``, 228.2 ps
at FF). Their hold requirement counts from the reference clock arrival of
the port budgets, which in the flat design lies on a lane register-file
clock pin (231.5 ps). The 1.1 lane's tree was built again with the lane, and
its port registers are clocked about 20 ps later than the 1.0 lane's (218.0
against 197.5 ps at FF, mean of the port registers in the flat run), while
the top's tree, frozen, was balanced to the 1.0 lane. The top's own
sign-off, which reads the lane's Liberty views, passes hold at +13.7 ps; the
flat run does not. The fix belongs in the lane: its clock insertion must
match the 1.0 lane's, which the new layout did not hold. It is open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_lane`` 1.0
     - ``demod_lane`` 1.1
     - ``demod`` 1.0
     - ``demod`` 1.1
   * - WNS, setup at SS (ps)
     - +42.6
     - +12.8
     - +61.3
     - +61.3
   * - Hold at FF (ps)
     - +12.8
     - +15.6
     - +13.7
     - +13.7
   * - Flat timing, setup and hold (ps)
     - 
     - 
     - +42.6, +11.6
     - +12.3, -9.0
   * - Cell area (um2)
     - 7,261
     - 7,462
     - 3,657
     - 3,657
   * - Synthesized cells
     - 44,233
     - 45,923
     - 19,441
     - 19,441
   * - Power at the workload (mW)
     - 37.59
     - 37.69
     - 84.67
     - 84.87
   * - IR drop at the workload
     - 0.27 %
     - 0.31 % VDD, 0.24 % VSS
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
   * - SLVT share of the slice
     - 
     - 
     - 13.2 %
     - 11.3 %

The top's figure for each lane's power is 37.7 mW, above the 1.1 lane's
37.69 (``check-lane-power``). The lane's ``[frozen]`` table found no change
of ports, pins, pin order or outline against the 1.0 lane, and the top's no
change of netlist or ports against the 1.0 top.

Function checks
---------------

Both levels ran the bench with ``acquire256``, on RTL and on both
netlists, coverage and mutants. Lane coverage 97.8 % of lines and 96.9 % of
branches; the new lines are covered, and the uncovered ones are saturation
branches that 1.0 left uncovered too. Mutants: lane 29 of 30 (one more
proved equivalent) and 16 of 20 in control logic, top 29 of 30 and 19 of
20. The survivors are those of 1.0 or the same faults at another point
(tb/README.rst).

CI
--

``.ci/run`` on a fresh clone of 0cb95da with an empty home folder passed
(``ci: 12 passed, 0 failed``) in 17 minutes 56 seconds, with this sign-off
running beside it.
