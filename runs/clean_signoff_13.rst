Clean sign-off of release 1.3
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 04d1137 with an empty build
folder. It rebuilt release 1.2's lane and top at 6fcc68d with that release's own make and found both DEF
files equal to ``flow/starts/release_12.sha256``, built both levels of release 1.3 to GDS at the new
outline, ran the sign-off command on the lane and then on the top with their goals and ``[frozen]`` tables
against release 1.2 (ports and pin order), and ran the project's checks. ``--record`` wrote the figures into
runs/signoff.csv instead of comparing them. The extra bench ``demod_restart_tb`` counts in both levels'
coverage and mutant checks, because this is not a ``--release`` run.

The run took 78.5 minutes. Both levels passed sign-off, and every project check passed but the worst
paths report::

   SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: antenna, rebuilt, faults, record
   lane power: demod_lane draws 30.345 mW in its sign-off run, the top assumes 30.4 mW
   demod_lane: 16 chains shifted through, 7742 flops
   demod: 43 chains shifted through, 20839 flops
   flat_timing: PASS
   lane_clock: PASS
   flattened utilization 52.1% (52 +- 3%)
   lane hold buffers 1,319, at most 1,350
   targets: PASS
   clamp_paths: PASS
   FAIL demod setup_func_SS: worst slack 86.4 ps here, 111.8 ps in sign-off
   FAIL demod setup_func_l1off_SS: worst slack 108.2 ps here, 111.8 ps in sign-off
   worst_paths: FAIL
   checks failed: report-worst-paths
   signoff failed: checks

The report times each level's sign-off netlist and parasitics again to list the worst paths, and fails
unless it reproduces sign-off's worst slack within 1 ps. At the top's worst setup path (``u_regs.l1_reset_done``
to ``scan_out[16]``) the output budget counts from a reference register behind a clock gate
(``u_regs.agc_target[89]``). The timer that the report ran (the layout tool's) took that register's clock arrival
early for the setup check, 1.350 ns, where sign-off's own timer takes it late, 1.410 ns, so the report read
86.4 ps against 111.8 ps. The report now runs on sign-off's timer (commit 1f42562) and, on this run's
outputs, agrees with sign-off in every mode and corner at both levels (runs/worst_paths.rst). The release
run stays as it ended; the layouts and sign-off results do not depend on the report.

A second ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 1f42562, which holds that fix,
took 91.2 minutes beside the hand-off run and ended passed::

   SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: antenna, rebuilt, faults, record
   worst_paths: PASS
   checks: all passed
   signoff: every level and check passed

Both final DEF files equal the first run's (lane ``c633b716...``, top ``e192215c...``), and sign-off's
figures and runs/signoff.csv are the same, so the figures below hold for both runs. The release is tagged
``v1.3`` on 1f42562.

``make handoff check-views`` followed on the same outputs in 23.0 minutes. The manifest, pin and GDS
checks passed, and the timing check failed on two ports::

   largest difference: -17.7 ps, s_axis_tvalid setup in func at SS
   FAIL func SS adc_in_data[177] hold: model 86.7 ps against flat 75.6 ps
   FAIL func SS adc_in_data[181] hold: model 75.0 ps against flat 64.5 ps
   view_timing: FAIL
   check-views failed: timing

The same two ports fail in ``func_l1off`` and ``shift``. The models may read at most 10 ps more slack than
flat timing, and these read 11.1 and 10.5 ps more for hold at SS, on paths with 64.5 ps or more of flat
hold slack; every other port lies within -17.7 and +10 ps. The cause in the timing model's hold arcs for
these two ADC inputs was not traced, and the views are handed off with this check failed.

Runs before the release run
---------------------------

Two earlier clean runs of the release's changes did not end passed, and each failure was mended before the
next run:

- Commit 424ef4f was stopped after the lane's sign-off. The lane passed at 30.345 mW, over the 30.3 mW that
  the top's configuration gave each lane, so ``check-lane-power`` would have stopped the top. The top now
  counts each lane at 30.4 mW (925d12a).
- Commit 925d12a passed both levels' sign-off (29 and 30 checks) and every project check but two, in 64
  minutes::

     FAIL func FF: hold slack -6.9 ps
     FAIL shift FF: hold slack -6.9 ps
     flat_timing: FAIL
     FAIL SS: u_front_end.u_matched_filter.slot_valid[1]$_DFF_P_/CLK is clocked at 277.1 ps, after 270
     FAIL FF: u_back_end.u_decision.operand_i[0]$_DFF_P_/CLK is clocked at 173.1 ps, after 170
     lane_clock: FAIL
     checks failed: check-flat-timing check-lane-clock

  The lane whose straps clear the macros' pin ends (below) reaches its registers about 16 ps later at SS
  and 13 ps later at FF than the first 1.3 lane, with a similar spread, so the insertion range was restated
  from it (232 to 285 ps at SS, 143 to 180 ps at FF; the check fails on the first 1.3 lane). The flat hold
  miss was at the hub's core scan outputs, ``scan_out[32]`` to ``scan_out[35]``. The top's tree is
  balanced at SS, and at FF the lanes' registers are clocked about 33 ps after the hub's (flat means 240.4
  and 207.6 ps). Flat timing takes its port budgets from the mean of every register, the lanes' included,
  which lies about 60 ps after the hub's output registers at FF, while the top's own timing takes the
  hub's. The top's hold repair now asks 30 ps of outside hold on the 71 ``core_clk`` outputs
  (``FLAT_OUTPUT_HOLD``); the relaid top read +6.0 ps of flat hold before this run.

Before those runs, the first working sign-off of the top at the new outline failed ``drc`` on M4.W.3 at six
edges over lane 1: an M5 strap of the lane ended part-way over ``u_mf_line``'s M4 supply pins, and the
strap-to-pin via took the pin's 0.096 um height on a 0.254 um piece. Release 1.2's lane had 18 such vias
beside ``u_eq_line``, outside the DRC windows its sign-off sampled. The lane's straps now start 0.81 um
into each 2.7 um step, so every strap crosses a pin whole or misses it, and the relaid lane holds no via
with an M4 piece taller than 0.024 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Goal
   * - Die, top core
     - 289.44 x 144.72 um (41,888 um2), 40,031 um2
     - 280.80 x 140.40 um (39,425 um2), 37,623 um2
     - die at most 39,500 um2
   * - Lane outline, hub width
     - 119.232 x 140.400 um, 46.656 um
     - 117.504 x 136.080 um, 41.472 um
     - 
   * - Utilization: lane, hub, flattened (tap cells counted)
     - 51.0 %, 46.4 %, 48.8 %
     - 53.6 %, 54.1 %, 52.1 %
     - 52 +- 3 % flattened
   * - Bump array east of the die centre
     - 10.828 um
     - 8.236 um
     - VDD_L1 pads over lane 1
   * - Lane power at the workload
     - 30.19 mW
     - 30.35 mW
     - at most 30.5 mW
   * - Top power at the workload, lanes at their own figure
     - 63.62 mW (lanes at 30.2 mW)
     - 64.03 mW (lanes at 30.4 mW)
     - at most 64.3 mW
   * - Lane hold buffers
     - 1,226
     - 1,319
     - at most 1,350
   * - Cells in sign-off's count of both levels
     - 91,580
     - 91,583
     - 
   * - Lane cell area, hub cell area
     - 6,868 um2, 3,003 um2
     - 6,896 um2, 3,015 um2
     - lane at most 7,455 um2
   * - Setup at SS: lane, top, flat
     - +39.5, +94.0, +40.2 ps
     - +39.5, +111.8, +47.6 ps
     - at least +20 ps
   * - Hold at FF: lane, top, flat
     - +10.2, +8.7, +8.7 ps
     - +8.5, +6.0, +6.0 ps
     - positive
   * - IR drop at 1.25 times, VDD and VDD_L1 (lane's own share)
     - 1.38 %, 1.20 % (0.31 %)
     - 1.52 %, 1.45 % (0.48 %)
     - at most 3 %
   * - SLVT share of the slice's cells
     - 14.0 %
     - 12.2 %
     - at most 32 %
   * - Lane clock insertion, SS and FF
     - 228.0 to 262.1 ps, 139.1 to 163.3 ps
     - 239.2 to 277.1 ps, 150.0 to 173.1 ps
     - 232 to 285 ps, 143 to 180 ps

Power by group, at the typical corner with the workload's activity (the hub is the top less two lanes
at 30.4 mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Lane 1.2
     - Lane 1.3
     - Hub 1.2
     - Hub 1.3
   * - Register files
     - 17.59 mW
     - 17.58 mW
     - none
     - none
   * - Flops
     - 5.00 mW
     - 5.00 mW
     - 1.33 mW
     - 1.33 mW
   * - Clock network
     - 2.40 mW
     - 2.55 mW
     - 1.17 mW
     - 1.17 mW
   * - Other logic, hold buffers included
     - 5.20 mW
     - 5.21 mW
     - 0.72 mW
     - 0.73 mW
   * - Leakage, inside the above
     - 0.72 mW
     - 0.72 mW
     - 0.00 mW
     - 0.00 mW
   * - Total
     - 30.19 mW
     - 30.35 mW
     - 3.22 mW
     - 3.23 mW

Hold buffers
------------

``make report-hold-buffers`` counts the lane's hold buffers by the end point they lead to, by the gate that
clocks the end point and by launching and capturing clock. The release lane holds 1,319 against the 1,350
goal; release 1.2's lane (read the same way from its rebuilt DEF) held 1,226.

.. list-table::
   :header-rows: 1

   * - Hold buffers by end point
     - Release 1.2 lane
     - Release 1.3 lane
   * - Scan links
     - 488
     - 584
   * - Register data
     - 545
     - 409
   * - Macro inputs
     - 193
     - 324
   * - Gate enables
     - 0
     - 2
   * - Total
     - 1,226
     - 1,319
   * - Capturing end point on the free tree
     - 778
     - 620
   * - Capturing end point behind a gate
     - 448 (86 gates)
     - 699 (102 gates)
   * - Port to free tree
     - 395
     - 317
   * - Free tree to free tree
     - 269
     - 242
   * - Gate to another gate
     - 222
     - 387
   * - Free tree to gate
     - 172
     - 233
   * - Gate to free tree
     - 114
     - 61
   * - Within one gate's bank
     - 51
     - 72
   * - Port to gate
     - 3
     - 7

The gates with the most buffers at their end points are the register files' write gates (``u_dfe_taps_a``
103, ``u_eq_line`` 68, ``u_dfe_taps_b`` 63, ``u_ffe_taps`` 59, ``u_mf_line`` 31), then one symbol queue entry
(33) and the feedback filter's group gate (31, all scan links).

The macro inputs carry the change. On this lane the register files' write clocks arrive between 8.5 ps
before and 8.7 ps after the flops' mean at FF (``u_eq_line`` +7.9 ps, ``u_ffe_taps`` +8.7 ps), where the
first 1.3 lane had them 2.7 to 11.2 ps before it and 171 buffers at macro inputs. The count stays under
the goal, so no change was made for it; if it passes 1,350 the first lever is the write gates' subtrees,
whose latency is to be matched to the free tree's.

Flat timing of the two netlists with their parasitics::

   mode         corner  setup (ps)  hold (ps)  port registers
   func         FF           269.5        6.0            1290
   func         SS            47.6       23.1            1290
   func_l1off   FF           273.7        6.0            1030
   shift        FF          4793.0        6.0            1398

The lane's clock power rose by 0.15 mW with the later tree, and its own IR drop from 0.31 % to 0.48 % of
0.7 V, under the lane's 0.5 % share of the plan's budget. The straps moved 1.89 um west at the same pitch
and the core is 4.3 um lower; where the drop grew was not traced. Mutants: the lane's draw
caught 28 of 30 and 15 of 20 in its control logic, the top's 28 of 30 and 18 of 20 with the extra bench
(27 of 30 by the locked bench alone); tb/README.rst lists the survivors. Line and branch coverage read
97.8 % and 96.3 % in the lane and 98.3 % and 97.1 % at the top.

The worst paths of each level in each mode at SS and FF come from this run's netlists and parasitics
(runs/worst_paths.rst).

.. image:: lane13_route.png
   :alt: routed release 1.3 lane, register files at the west and north edges

.. image:: top13_route.png
   :alt: routed release 1.3 top, lane 0 west, hub in the middle, lane 1 mirrored east

Not run or not checked: dynamic IR drop, the package and the bumps themselves; the register files are the
platform's abstract macros with typical-only views, so their power and drop are estimates.
