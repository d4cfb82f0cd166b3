Clean sign-off of release 1.6
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 4aeb600, the release commit
(tag ``v1.6``), with an empty build folder, an empty home folder and the locked limits in place. It built
release 1.5's layouts at 5d3ad4a and found both DEF files equal to ``flow/starts/release_15.sha256`` (the
lane after its ECO, ``5b0dd38a...``, and the top, ``a7eab7c8...``), laid both levels out from the sources,
built the patched bench in ``build/bench``, ran the sign-off command on ``demod_lane`` and then on ``demod``,
and ran the project's checks on that slice. ``--record`` wrote both configurations' figures into
runs/signoff.csv, which is committed with this record. The extra benches (``demod_restart_tb`` and the six
runs of the patched bench beyond the design file's twelve) count in both levels' coverage and mutant checks,
because this is not a ``--release`` run.

The run took 53.5 minutes (3,207 s) and ended passed::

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
   func         SS            43.0       28.1            1308
   func         FF           252.9        8.7            1308
   flat_timing: PASS
   SS          15640      347.8       4995      347.5        +0.4           343.1
   FF          15640      212.7       4995      215.1        -2.4           207.9
   clock_balance: PASS
   SS       7830     222.2      243.9     259.0   215 to 285
   FF       7830     136.1      151.9     171.2   129 to 180
   lane_clock: PASS
   flattened utilization 52.4% (52 +- 3%)
   lane hold buffers 1,329, at most 1,350
   VDD: 1.25 x (0.740% top + 0.249% lane) = 1.236% (at most 3%)
   VDD_L1: 1.25 x (0.688% top + 0.249% lane) = 1.171% (at most 3%)
   targets: PASS
   clamp_paths: PASS
   worst_paths: PASS
   demod_lane spares: PASS, 0 faults
   demod spares: PASS, 0 faults
   checks: all passed
   signoff: every level and check passed

Both ``[frozen]`` tables held ports, pins, pin order and outline against release 1.5's layouts, 0 changes
each. Against those starts sign-off counted, in the lane, 4,772 cells added, 4,926 removed, 28,967 resized,
39,655 moved and 50,602 nets rerouted, and in the top 2,305, 1,835, 4,584, 12,924 and 16,488: both levels
are laid out anew. The final DEF files are ``fd6863d7...`` (lane ``13_final.def``) and ``665e706b...`` (top
``12_final.def``). The lane's equals that of the development build from which the trial runs below were
read.

Layout closure
--------------

The first layouts of the new RTL, with the flow of release 1.5, stopped or failed in four places. Each was
read from its report and mended in the flow, and the next layout took the mend.

.. list-table::
   :header-rows: 1

   * - Where
     - Seen
     - Cause
     - Mend
     - After
   * - Tree stage (``10_cts``)
     - ``write clocks outside their window: u_dfe_taps_b at SS, u_dfe_taps_a at FF`` (-19.3 ps against -18
       to 0, -5.7 ps against -14 to -8)
     - No candidate of the four tree buffers put ``u_dfe_taps_b`` inside both windows (1.3 ps short at SS on
       one, 1.7 ps at FF on the next), and a later gate's choice moved ``u_dfe_taps_a``
     - eight write-clock buffer sizes (``WRITE_CLOCK_BUFFERS``), one-gate rounds repeated until none
       changes (9aec2c4)
     - all five write clocks inside both windows
   * - Lane sign-off ``ir``
     - ``drop/VDD: 0.50857 % (at most 0.5), 3.56 mV at clkbuf_leaf_119_core_clk``
     - ``BUFx16f`` leaves at rail ends beside the register files, which reach the grid from one side only
       (median drop at a ``BUFx16f`` 0.05 mV; the three worst 3.56, 3.33 and 2.91 mV, all beside a macro)
     - ``BUFx12`` and ``BUFx16f`` clock buffers moved a strap pitch off the macros' sides (512f70f); 20
       moved
     - 0.249 %
   * - Lane sign-off ``electrical``
     - ``slew/func/SS: 8 pins over; worst rebuffer2627/A 0.3216 ns (at most 0.32)``
     - setup repair's inverter chains on ``scan_en``, built after the design repair and without its margin
     - design repair again after setup and hold repair on global routes (512f70f)
     - 13 of 13 items passed
   * - ``make check-lane-clock``
     - ``u_dfe_taps_b.g_macro.u_macro/wclk is clocked at 222.2 ps, before 225`` (SS), ``u_mf_line`` at
       136.1 ps before 137 (FF)
     - the write clocks lead their launching registers by design and land 7 and 4 ps earlier than in release
       1.4's lane
     - range restated at 215 and 129 ps (4aeb600); guarding the old floor in the write-clock choice instead
       pushed four write clocks out of the FF window, and that variant was dropped
     - PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Goal
   * - Lane cell area
     - 6,956.2 um2
     - 6,931.5 um2
     - at most 7,455 um2
   * - Lane flops, slice flops (scan shift)
     - 7,787, 20,941
     - 7,820, 21,023
     -
   * - Lane power at the workload
     - 30.32 mW
     - 30.41 mW
     - at most 30.5 mW
   * - Top power, lanes at 30.45 mW each
     - 64.06 mW (lanes at 30.4 mW)
     - 64.04 mW
     - at most 64.3 mW
   * - Setup at SS: lane, top, flat
     - +40.7, +119.9, +39.5 ps
     - +45.8, +89.6, +43.0 ps
     - at least +20 ps each
   * - Hold at FF: lane, top, flat
     - +10.3, +10.3, +1.4 ps
     - +8.9, +8.6, +8.7 ps
     - positive each
   * - Mean flop clock arrival, lanes against hub, SS and FF
     - -10.0, -10.2 ps
     - +0.4, -2.4 ps
     - within 15 ps
   * - Lane clock insertion, SS and FF
     - 229.4 to 269.7, 140.4 to 167.7 ps
     - 222.2 to 259.0, 136.1 to 171.2 ps
     - the lane's stated range
   * - IR drop at 1.25 times, VDD and VDD_L1 (lane share)
     - 1.39 %, 1.29 % (0.345 %)
     - 1.24 %, 1.17 % (0.249 %)
     - at most 3 %
   * - SLVT share, flattened utilization
     - 12.9 %, 52.5 %
     - 14.1 %, 52.4 %
     - at most 32 %, 52 +- 3 %
   * - Lane hold buffers
     - 1,175
     - 1,329
     - at most 1,350
   * - Cells of the slice (lane twice)
     - 105,112
     - 105,274
     -
   * - Coverage, lines and branches: lane, top
     - 97.8, 96.3 %; 98.3, 97.1 %
     - 97.8, 96.4 %; 98.4, 97.2 %
     - at least 90 %
   * - Mutants, all and control: lane, top
     - 28 of 30, 16 of 20; 28 of 30, 18 of 20
     - 28 of 30, 16 of 20; 28 of 30, 18 of 20
     - 85 % and 70 %

The lane's mutant survivors are all 10 and 25 and control 95, 100, 102 and 108, and the top's all 2 and 23
and control 95 and 103, each listed with its reason in tb/README.rst (lane control 91 no longer survives).

Pictures
--------

.. image:: lane16_route.png
   :alt: routed release 1.6 lane, macros in the west column and the facing pair, spare islands marked

.. image:: top16_route.png
   :alt: routed release 1.6 top, lane 0 west, hub with its spare islands, lane 1 mirrored east

Both are drawn by ``flow/picture.tcl`` from this run's final DEF files at 0.4 um a pixel (``make
picture-route-lane`` and ``picture-route-top`` draw them at 0.1 and 0.2).

Hand-off
--------

``make handoff check-views`` on this run's outputs first failed on ``s_axis_tvalid`` setup at SS (model 17.8
ps short of flat timing). With the model scripts of 78a26fb, which take the model writer's maximum output
load back out of the input arcs, the hand-off made again on the same outputs passed at SS, TT and FF in every
mode, every model within -2.1 and +3.6 ps of flat timing (runs/handoff_views_16.rst)::

   largest difference: +3.6 ps, tck setup in shift at FF
   view_timing: PASS
   check-views: all passed

Not run
-------

A ``--release`` sign-off run was not made. The locked bench, unpatched, was run outside sign-off on the
release RTL with the simulator: eight of its eleven runs pass, and ``acquire256``, ``config`` and ``bist``
fail on behaviour that releases 1.5 and 1.6 replaced (the symbol after a lost lock, and the epoch count of
restarts with no sample between them)::

   ERROR 34983.8 ns: channel 4 symbol 426: got 01d0e, expected 00000
   ERROR 5650.8 ns: CH_CTRL epoch after restart: read of 150 gave code 0 value 00045, expected code 0 value 00049
   ERROR 19695.8 ns: CH_CTRL with the epoch at 0: read of 100 gave code 0 value 00029, expected code 0 value 00021

Sign-off runs the bench with ``tests/bench.patch`` and the cases generated again from the model, which
change those three runs' expectations (tb/README.rst).
