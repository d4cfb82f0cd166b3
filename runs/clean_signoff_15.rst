Clean sign-off of release 1.5
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 5d3ad4a, the release commit
(tag ``v1.5``), with an empty build folder, an empty home folder and the locked limits in place. It built both levels of release 1.4 to GDS from the unchanged sources and
found both DEF files equal to ``flow/starts/release_14.sha256``, took the lost-lock fix (``eco/lost_lock``)
through the ECO stage on the lane, ran the sign-off command on the patched lane
(``demod_lane_eco_lost_lock``) and then on the top with both patched lanes (``demod_eco_lost_lock``), and
ran the project's checks on that slice. ``--record`` wrote the figures of both new configurations into
runs/signoff.csv, and the clone's copy was unchanged after the run: they equal the rows committed before
it. The extra benches (``demod_restart_tb`` and the four lost-lock runs) count in both
levels' coverage and mutant checks, because this is not a ``--release`` run.

The run took 41.9 minutes and ended passed::

   cd build && sha256sum --check .../flow/starts/release_14.sha256
   pnr/demod_lane/13_final.def: OK
   pnr/demod/12_final.def: OK
   SIGNOFF PASS demod_lane_eco_lost_lock: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demod_eco_lost_lock: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   demod: 43 chains shifted through, 20941 flops
   four_state: PASS
   lane1_unknown: PASS
   upf: PASS
   flat_timing: PASS
   SS          15574      358.0       4979      368.1       -10.0           353.2
   FF          15574      218.2       4979      228.4       -10.2           212.7
   clock_balance: PASS
   lane_clock: PASS
   flattened utilization 52.5% (52 +- 3%)
   lane hold buffers 1,175, at most 1,350
   VDD: 1.25 x (0.765% top + 0.345% lane) = 1.387% (at most 3%)
   VDD_L1: 1.25 x (0.687% top + 0.345% lane) = 1.289% (at most 3%)
   targets: PASS
   demod_lane spares: PASS, 0 faults
   demod spares: PASS, 0 faults
   demod_lane spares: PASS, 0 faults    (the released lane's 14_eco.def)
   checks: all passed
   signoff: every level and check passed

Two clean runs of the same sources came before it, on commits that the repository's history does not
hold (development states of release 1.5, squashed into the commits up to 5d3ad4a). The later one took 75.4
minutes beside other work and gave the same verdicts, the same final DEF files and every figure below. The
earlier one gave the same lane verdict and figures and passed every project check, but the top's ``frozen``
check stopped with ``frozen.start is the final layout itself``: its configuration held the top against
release 1.4's top DEF, which the top's layout equals byte for byte. The release configuration of the top
has no ``[frozen]`` table, and the run holds the top's DEF to release 1.4's hash instead.

The patched lane's ``[frozen]`` table held ports, pins, pin order and outline against release 1.4's lane
(0 changes each); sign-off counted 304 cells added, 16 removed, 0 resized, 0 moved and 647 nets rerouted.
Its final DEF is ``5b0dd38a...``, the same as that of the build from which runs/eco_lost_lock.rst was
read. The top's DEF is release 1.4's (``a7eab7c8...``), and its GDS holds the patched lane in both
instances.

``make handoff check-views`` followed on the same outputs in 10.2 minutes. The manifest, pin, GDS and
timing checks passed at SS, TT and FF in every mode, with the bound 10 ps either side::

   func       SS     setup  input        274     -2.6      6.1  rst_n (934.9 flat, 941.0 model)
   func       FF     hold   input        268     -3.2     -1.9  scan_in[32] (10.3 flat, 7.2 model)
   largest difference: +6.1 ps, tck setup in shift at FF
   view_timing: PASS
   check-views: all passed

Every model reads between 3.3 ps less and 6.1 ps more slack than flat timing at every port, mode and corner
(release 1.4: -21.7 to +2.2 ps), as on the outputs of both earlier runs.

Picture
-------

.. image:: lane15_eco.png
   :alt: the patched lane, with the fix's new cells boxed and only the rerouted nets' wires drawn

The patched lane's final DEF from this run, drawn by ``flow/picture.tcl`` with ``PICTURE_PATCH`` and
``PICTURE_RESOLUTION=0.3`` (0.3 um a pixel; ``make picture-release-lane`` draws it at 0.1): the fix's new
cells are boxed, and only the nets of the patch keep their wires. The picture session reports ``picture: 270
used spares or new cells (13 of them no longer in the layout), 76 rerouted nets``; it draws the patch's
own nets, not the 647 that sign-off counts as rerouted. The file equals byte for byte the picture drawn
from the earlier runs' layout. The new cells
lie in the middle of the lane, between the decision stage and the status logic, and the spare islands
(dark boxes on the 6 x 6 grid) are untouched.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Goal
   * - Die, top core, lane core
     - 39,424 um2, 37,623 um2, 15,447 um2
     - the same
     - as release 1.4
   * - Lane cell area
     - 6,924.3 um2
     - 6,956.2 um2
     - at most 7,455 um2
   * - Lane flops, slice flops (scan shift)
     - 7,778, 20,923
     - 7,787, 20,941
     -
   * - Lane power at the workload
     - 30.29 mW
     - 30.32 mW
     - at most 30.5 mW
   * - Top power, lanes at their own figure
     - 64.06 mW
     - 64.06 mW
     - at most 64.3 mW
   * - Setup at SS: lane, top, flat
     - +45.1, +119.7, +39.4 ps
     - +40.7, +119.9, +39.5 ps
     - at least +20 ps each
   * - Hold at FF: lane, top, flat
     - +10.3, +10.3, +1.9 ps
     - +10.3, +10.3, +1.4 ps
     - positive each
   * - Mean flop clock arrival, lanes against hub, SS and FF
     - -10.5, -10.5 ps
     - -10.0, -10.2 ps
     - within 15 ps
   * - Lane clock insertion at SS, FF
     - 228.9 to 269.6 ps, 140.3 to 167.7 ps
     - 229.4 to 269.7 ps, 140.4 to 167.7 ps
     - 225 to 285 ps, 137 to 180 ps
   * - IR drop at 1.25 times, VDD and VDD_L1 (lane share)
     - 1.39 %, 1.29 % (0.34 %)
     - 1.39 %, 1.29 % (0.34 %)
     - at most 3 %
   * - SLVT share, flattened utilization
     - 12.8 %, 52.4 %
     - 12.9 %, 52.5 %
     - at most 32 %, 52 +- 3 %
   * - Lane hold buffers
     - 1,175
     - 1,175
     - at most 1,350
   * - Coverage, lane and top (lines, branches)
     - 97.8 %, 96.3 %; 98.3 %, 97.1 %
     - the same
     - 90 %
   * - Mutants, lane and top (all, control)
     - 28 of 30, 15 of 20; 28 of 30, 18 of 20
     - 28 of 30, 16 of 20; 28 of 30, 18 of 20
     - 85 %, 70 %

Flat hold at FF fell from +1.9 to +1.4 ps at the port registers where hub and lanes meet. The trees are
release 1.4's, so the hub is still clocked about 10 ps after the lanes at FF; it stays positive in every
mode and corner. The lane's worst setup path now runs from ``u_decision.chan[2]`` to
``u_decision.first_i[10]``, the register that the fix takes in cycle 19 (+40.7 ps).

Not run
-------

No ``--release`` run was made, so the release bars (the locked bench alone for coverage and mutants) were
not applied to release 1.5's configurations. Sign-off's design rule check reads sampled windows of each
level.
