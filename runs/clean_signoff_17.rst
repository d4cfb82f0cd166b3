Clean sign-off of release 1.7
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 1098fdd, the release build
commit, with an empty build folder, an empty home folder and the locked limits in place. It built release
1.5's layouts at 5d3ad4a and found both DEF files equal to ``flow/starts/release_15.sha256``, laid both
levels out from the sources, ran the sign-off command on ``demod_lane`` and then on ``demod``, and ran the
project's checks on that slice. The bench is the locked ``tb/demod_tb.sv`` with the committed cases, run
as locked. ``--record`` wrote both configurations' figures into runs/signoff.csv, which is committed with
this record. The extra benches (``demod_restart_tb``, ``demod_clamp_tb`` and the six runs of the locked
bench beyond the design file's twelve) count in both levels' coverage and mutant checks, because this is
not a ``--release`` run. ``make handoff check-views`` and ``make extra-bench`` followed on the same clone.

The run took 44 minutes and ended passed::

   cd build/start15/build && sha256sum --check .../flow/starts/release_15.sha256
   eco/lost_lock/pnr/demod_lane/14_eco.def: OK
   pnr/demod/12_final.def: OK
   SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: antenna, rebuilt, faults, record
   demod_lane: 16 chains shifted through, 7820 flops
   demod: 43 chains shifted through, 21023 flops
   four_state: PASS
   lane1_unknown: PASS
   the UPF lists 81 clamps, the netlist has 81; pairs that differ: 0 []
   upf: PASS
   func         SS            42.8       28.1            1308
   func         FF           249.1        8.9            1308
   flat_timing: PASS
   SS          15640      351.0       4995      363.9       -12.9           346.3
   FF          15640      214.0       4995      224.3       -10.3           209.1
   clock_balance: PASS
   SS       7830     222.2      243.9     259.0   215 to 285
   FF       7830     136.1      151.9     171.2   129 to 180
   lane_clock: PASS
   cells of the slice, lane counted twice: 105175 (RVT 67656, LVT 22859, SLVT 14660)
   SLVT share 13.9% (at most 32%)
   flattened utilization 52.4% (52 +- 3%)
   lane hold buffers 1,329, at most 1,350
   VDD: 1.25 x (0.782% top + 0.249% lane) = 1.289% (at most 3%)
   VDD_L1: 1.25 x (0.688% top + 0.249% lane) = 1.171% (at most 3%)
   targets: PASS
   clamp_paths: PASS
   worst_paths: PASS
   demod_lane spares: PASS, 0 faults
   demod spares: PASS, 0 faults
   checks: all passed
   signoff: every level and check passed

The lane's sources did not change from release 1.6, and its final DEF is release 1.6's byte for byte
(``fd6863d7...``), so its figures repeat: 30.41 mW, setup +45.8 ps at SS, hold +8.9 ps at FF, cell area
6,931.5 um2, IR drop 0.249 %. The top was laid out again for the hub's change. Its final DEF is
``ca01accd...`` and equals that of the development build from which the trial sign-off was read. Both
``[frozen]`` tables held ports, pins, pin order and outline against release 1.5's layouts, 0 changes each,
as in release 1.6.

Top against release 1.6
-----------------------

The hub's change ANDs each lane's 29-bit front-end configuration word with the request that the hub sees,
and synthesis gave 11,740 cells against 11,764. The placer and the repair steps took a new course from
there, so every top figure moved by a layout's usual spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (4aeb600)
     - 1.7 (1098fdd)
   * - Top setup at SS, hold at FF
     - +89.6, +8.6 ps
     - +55.9, +10.7 ps
   * - Flat setup at SS, hold at FF
     - +43.0, +8.7 ps
     - +42.8, +8.9 ps
   * - Top power, lanes at 30.45 mW each
     - 64.04 mW
     - 64.17 mW (hub 3.27 mW)
   * - Top cell area, synthesized cells
     - 3,050.2 um2, 11,764
     - 3,045.7 um2, 11,740
   * - Mean flop clock arrival, lanes against hub, SS and FF
     - +0.4, -2.4 ps
     - -12.9, -10.3 ps (at most 15)
   * - Top drop at the workload on VDD, VDD_L1
     - 0.740 %, 0.688 %
     - 0.782 %, 0.688 %
   * - Drop at 1.25 times with the lane's, VDD and VDD_L1
     - 1.236 %, 1.171 %
     - 1.289 %, 1.171 %
   * - Cells of the slice, SLVT share
     - 105,274, 14.1 %
     - 105,175, 13.9 %
   * - Port register spread in ``func``, ``shift``
     - 6.6, 17.7 ps
     - 6.4, 15.5 ps

The top's worst setup path runs from ``m_axis_tready`` to ``u_output_merge.out_beat[9]`` at +55.9 ps in
``func`` and ``func_l1off``, not through the new gates. The clock balance is 12.9 ps at SS against the
limit of 15 ps, closer to it than release 1.6's: the hub's flops sit later on the new tree. No step was
changed to move it.

Mutants and coverage
--------------------

The lane catches 28 of 30 mutants and 16 of 20 in its control logic, the top 28 of 30 and 18 of 20, with
lines and branches at 97.8 % and 96.4 % (lane) and 98.4 % and 97.2 % (top), by the design's own bench.
The top's survivor 23 holds the clamp of lane 1's ``sts_data[17]`` (bit 46) open. It was there in release
1.6 and is listed in tb/README.rst.

Hand-off and extra benches
--------------------------

``make handoff check-views`` on the same clone passed at SS, TT and FF in every mode, each model between
-2.8 ps (``scan_out[17]`` setup in ``func`` at SS) and +5.4 ps (``adc_rst_n`` setup at FF) of flat timing::

   pin_check: PASS
   view_gds: PASS
   largest difference: +5.4 ps, adc_rst_n setup in func at FF
   view_timing: PASS
   check-views: all passed

``make extra-bench`` then ran the ten runs of the extra benches::

   extra_bench: 10 of 10 runs passed
   extra_bench: PASS

The model scripts took the loss at the outputs' max_capacitance back out of one input alone, as in
release 1.6: the setup arcs of ``s_axis_tvalid`` by 21.2 and 20.0 ps at SS, 11.8 and 10.5 ps at TT and
6.7 and 5.1 ps at FF (``paths_func_*.tsv`` of the hand-off work folder), every other input 0.2 ps or less.
