Clean sign-off of release 1.4
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit f52e72a with an empty build
folder and an empty home folder. It rebuilt release 1.3's lane and top at 1f42562 with that release's own
make and found both DEF files equal to ``flow/starts/release_13.sha256``, built both levels of release 1.4
to GDS with their spare islands, ran the sign-off command on the lane and then on the top with their goals
and ``[frozen]`` tables against release 1.3 (ports, pins, pin order, outline), and ran the project's checks.
``--record`` wrote the figures into runs/signoff.csv instead of comparing them. The extra bench
``demod_restart_tb`` counts in both levels' coverage and mutant checks, because this is not a
``--release`` run.

The run took 83.7 minutes and ended passed::

   SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: antenna, rebuilt, faults, record
   demod: 43 chains shifted through, 20923 flops
   four_state: PASS
   lane1_unknown: PASS
   flat_timing: PASS
   SS          15556      357.5       4979      368.1       -10.5           352.9
   FF          15556      217.9       4979      228.4       -10.5           212.5
   clock_balance: PASS
   lane_clock: PASS
   flattened utilization 52.4% (52 +- 3%)
   lane hold buffers 1,175, at most 1,350
   VDD: 1.25 x (0.765% top + 0.345% lane) = 1.387% (at most 3%)
   VDD_L1: 1.25 x (0.687% top + 0.345% lane) = 1.289% (at most 3%)
   targets: PASS
   demod_lane spares: PASS, 0 faults
   demod spares: PASS, 0 faults
   checks: all passed
   signoff: every level and check passed

The final DEF files are lane ``1a6bd449...`` and top ``a7eab7c8...``, the same as the working build's from
which runs/spares_14.rst was read. The release is tagged ``v1.4`` on f52e72a. The metal-only ECO stage and
its trials were merged after it (e4b50f8). The merge changed the synthesis script, which now also writes its
operator choices, and a build of the merged tree gave the same lane netlist and the same DEF files at both
levels.

``make handoff check-views`` followed on the same outputs in 18.9 minutes. The manifest, pin, GDS and timing
checks passed, the timing check now at SS, TT and FF::

   mode       corner check  direction  ports    least     most  largest
   shift      FF     hold   input        268    -15.9     -1.9  adc_in_data[144] (79.0 flat, 63.2 model)
   shift      FF     hold   output       265      1.3      2.2  scan_out[33] (47.8 flat, 50.0 model)
   largest difference: -21.7 ps, tdi setup in func at SS
   view_timing: PASS
   check-views: all passed

Every model reads between 21.7 ps less and 2.2 ps more slack than flat timing at every port, mode and corner,
within the allowance of 30 ps less and 10 ps more. No input's hold arc reads more slack than flat timing
(the input hold rows' largest figure is -1.9 ps), because the arcs leave out the input wire that release
1.3's models counted twice (runs/handoff_views_14.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Goal
   * - Die, top core
     - 280.80 x 140.40 um (39,424 um2), 37,623 um2
     - the same
     - as release 1.3
   * - Placed cells: lane, hub
     - 44,551, 14,390
     - 44,802, 14,932
     - 
   * - Spare cells: lane, hub
     - none
     - 504 (36 islands), 168 (12 islands)
     - about 1 % of each level
   * - Utilization: lane, hub, flattened (tap cells and spares counted)
     - 53.6 %, 54.1 %, 52.1 %
     - 53.8 %, 54.6 %, 52.4 %
     - 52 +- 3 % flattened
   * - Lane power: register files, flops, clock, other logic
     - 30.35 mW: 17.58, 5.00, 2.55, 5.21
     - 30.29 mW: 17.60, 5.04, 2.45, 5.20
     - at most 30.5 mW
   * - Hub power: flops, clock, other logic
     - 3.23 mW: 1.33, 1.17, 0.73
     - 3.26 mW: 1.34, 1.14, 0.77
     - 
   * - Top power, lanes at their own figure
     - 64.03 mW
     - 64.06 mW
     - at most 64.3 mW
   * - Lane hold buffers: scan, register data, register file inputs, gate enables
     - 1,319: 584, 409, 324, 2
     - 1,175: 612, 473, 90, 0
     - at most 1,350
   * - Top hold buffers
     - 595
     - 717
     - 
   * - Setup at SS: lane, top, flat
     - +39.5, +111.8, +47.6 ps
     - +45.1, +119.7, +39.4 ps
     - at least +20 ps each
   * - Hold at FF: lane, top, flat
     - +8.5, +6.0, +6.0 ps
     - +10.3, +10.3, +1.9 ps
     - positive each
   * - Mean flop clock arrival, lanes against hub, SS and FF
     - -3.8, +22.9 ps
     - -10.5, -10.5 ps
     - within 15 ps
   * - IR drop at 1.25 times, VDD and VDD_L1
     - 1.52 %, 1.45 %
     - 1.39 %, 1.29 %
     - at most 3 %
   * - Lane clock insertion at SS, FF
     - 239.2 to 277.1 ps, 150.0 to 173.1 ps
     - 228.9 to 269.6 ps, 140.3 to 167.7 ps
     - 225 to 285 ps, 137 to 180 ps
   * - SLVT share
     - 12.2 %
     - 12.8 %
     - at most 32 %
   * - Coverage, lane and top (lines, branches)
     - 97.8 %, 96.3 %; 98.3 %, 97.1 %
     - the same
     - 90 %
   * - Mutants, lane and top (all, control)
     - 28 of 30, 15 of 20; 28 of 30, 18 of 20
     - the same
     - 85 %, 70 %

Flat hold at FF fell from +6.0 to +1.9 ps. It is taken at the port registers, where the hub's and the
lanes' registers meet, and the new tree clocks the hub 10.5 ps after the lanes at FF (22.9 ps before them
in release 1.3). It stays positive in every mode and corner. The top's hold buffers rose from 595 to 717
with the hub's tree rebuilt from SLVT buffers (runs/top_clock_14.rst), so the clock change freed no hub
area for the spares' allowance; the hub stands at 54.6 % of its strip routed, 0.32 % of it spares.

Not run
-------

A ``--release`` sign-off run was not made. The lane trial with a new register (``eco/lane_ran``) fails
sign-off's equiv check and is listed in runs/eco_metal_trial.rst.

.. image:: lane14_route.png
   :alt: routed release 1.4 lane, the 36 spare islands marked

.. image:: top14_route.png
   :alt: routed release 1.4 top, the hub's 12 spare islands marked
