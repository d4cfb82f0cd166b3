Clean sign-off of release 1.2
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 6fcc68d with an empty build
folder. It rebuilt release 1.1's lane and top at bc52714 with that release's own make and found both DEF
files equal to ``flow/starts/release_11.sha256``, built both levels of release 1.2 to GDS, ran the
sign-off command on the lane and then on the top with their goals and ``[frozen]`` tables against release
1.1, and ran the project's checks. ``--record`` wrote the figures into runs/signoff.csv instead of
comparing them.

The run took 55.5 minutes (6.5 GB peak). Both levels passed, and every project check but one::

   SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: antenna, rebuilt, faults, record
   lane power: demod_lane draws 30.190 mW in its sign-off run, the top assumes 30.2 mW
   demod_lane: 16 chains shifted through, 7742 flops
   demod: 43 chains shifted through, 20839 flops
   lane_clock: PASS
   FAIL flattened utilization 48.8% (52 +- 3%)
   checks failed: check-targets
   signoff failed: checks

The one failure is the flattened utilization. The outline is release 1.1's, sized at 52 % starting
utilization at RTL freeze and frozen in this release, and the gated design has 8 % less cell area than
release 1.1 (19,551 um2 of cells and macros over a 40,031 um2 core). Meeting it would need a smaller
outline, which the frozen table forbids, or padding, which the project does not do. It stays open.

The lane's DEF (f40a50ec...) equals the trial layout's (runs/power_12.rst), and the top's is 65ed7242....

``make handoff check-views`` followed on the same outputs in 11.5 minutes and ended ``check-views: all
passed``; the timing models lie within -23.1 ps of flat timing at the ports, the largest at ``tck``
setup in ``func`` at SS (-18.1 ps at ``s_axis_tvalid`` in release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Goal
   * - Lane power at the workload
     - 37.77 mW
     - 30.19 mW
     - at most 33.0 mW
   * - Top power at the workload, lanes at their own figure
     - 85.07 mW
     - 63.62 mW (lanes at 30.2 mW)
     - at most 75.0 mW
   * - Lane hold buffers
     - 2,801
     - 1,226
     - at most 1,350
   * - Lane cell area
     - 7,455 um2
     - 6,868 um2
     - at most 7,455 um2
   * - Setup at SS: lane, top, flat
     - +42.4, +61.3, +41.8 ps
     - +39.5, +94.0, +40.2 ps
     - at least +20 ps
   * - Hold at FF: lane, top, flat
     - +11.9, +13.7, +11.0 ps
     - +10.2, +8.7, +8.7 ps
     - positive
   * - IR drop at 1.25 times, VDD and VDD_L1
     - 1.65 %, 1.41 %
     - 1.38 %, 1.20 %
     - at most 3 %
   * - SLVT share of the slice's cells
     - 13.1 %
     - 14.0 %
     - at most 32 %
   * - Lane clock insertion, SS and FF
     - 218.5 to 235.1 ps, 134.5 to 147.7 ps
     - 228.0 to 262.1 ps, 139.1 to 163.3 ps
     - 220 to 270 ps, 130 to 170 ps
   * - Flattened utilization
     - 53.4 %
     - 48.8 %
     - 52 +- 3 % (missed)

Power by group, at the typical corner with the workload's activity (the hub is the top less two lanes
at 30.2 mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Lane 1.1
     - Lane 1.2
     - Hub 1.1
     - Hub 1.2
   * - Register files
     - 17.66 mW
     - 17.59 mW
     - none
     - none
   * - Flops
     - 10.27 mW
     - 5.00 mW
     - 6.04 mW
     - 1.33 mW
   * - Clock network
     - 4.31 mW
     - 2.40 mW
     - 2.63 mW
     - 1.17 mW
   * - Other logic, hold buffers included
     - 5.52 mW
     - 5.20 mW
     - 0.80 mW
     - 0.72 mW
   * - Leakage, inside the above
     - 0.74 mW
     - 0.72 mW
     - 0.01 mW
     - 0.00 mW
   * - Total
     - 37.77 mW
     - 30.19 mW
     - 9.47 mW
     - 3.22 mW

Cells in sign-off's count of both levels went from 111,090 to 91,580 (lane synthesis 45,923 to 40,326
cells, hub 19,441 to 11,113). Mutants: the lane's draw caught 28 of 30 and 15 of 20 in its control
logic, the top's 27 of 30 and 18 of 20 (tb/README.rst lists the survivors). Line and branch coverage
read 97.8 % and 96.3 % in the lane and 98.3 % and 97.1 % at the top.

Flat timing of the two netlists with their parasitics::

   mode         corner  setup (ps)  hold (ps)  port registers
   func         FF           267.3        8.7            1290
   func         SS            40.2       26.5            1290
   func_l1off   FF           269.3        8.7            1030
   shift        FF          4773.5        8.7            1393

.. image:: lane12_route.png
   :alt: routed release 1.2 lane, register files along the west and north edges
