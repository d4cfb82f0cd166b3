Metal-only ECO trials
=====================

The metal-only ECO stage (``make eco-metal``, ``eco/README.rst``) was run with
three trial changes. Reach was 40 um and routing took the level's own layers
(M2 to M5 in the lane, M2 to M7 at the top). Each trial started from the base
layout, not from another trial.

The status format trial (lane, spare gates) and the LANE_CTRL flag trial
(hub, a spare flop) were taken through whole sign-off runs on the release 1.4
layouts, whose DEF files the build of the merged tree gave byte for byte (lane
``1a6bd449...``, top ``a7eab7c8...``), with ``SIGNOFF_FLAGS=--record``
(section "On the release layouts"). The sections after it record the stage's
development on the first spared lane (before the register files' write clock
window) and top, where the lane run flag trial was left failing.

On the release layouts
----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Spares used
     - Nets rerouted
     - Cells added, removed, resized, moved
     - Setup SS, hold FF (sign-off)
     - Verdict
   * - ``status_format``
     - lane
     - 2 NAND2, 2 NOR2, 1 INV
     - 13
     - 0, 0, 0, 0
     - +45.1, +10.3 ps
     - SIGNOFF PASS
   * - ``ctrl_written``
     - top
     - 4 NAND2, 2 NOR2, 3 INV, 1 flop
     - 28
     - 0, 0, 0, 0
     - +117.5, +10.4 ps
     - SIGNOFF PASS

The status format trial's whole run::

   PASS  frozen       12 of 12 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  bench        15 of 15 items passed, 516 s
   PASS  rtl          7 of 7 items passed, 1273 s
   PASS  mutants      2 of 2 items passed, 1449 s
   SIGNOFF PASS demod_lane_eco_status_format: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``[frozen]`` items base_layers, ports, pins, outline and the layers V5,
M6, V6, M7, V7, M8, V8 and M9 each read 0 changes. The stage's own timing
after extraction was +33.9 ps setup at SS and +10.6 ps hold at FF, the base
layout's, and the abstract it wrote equals the base lane's
(``eco_check_lef: 243 pins, outline 117.504 BY 136.08, as before; the files
are equal``), so the top's routing and design rule checks of the release
hold for the ECO lane unchanged. The top's flat timing check with the ECO
lane's sign-off netlist and parasitics and the release top passed::

   func         SS            39.4       28.1            1290
   func         FF           250.6        1.9            1290
   shift        FF          4789.3        1.9            1398
   flat_timing: PASS

The LANE_CTRL flag trial's whole run, with the release lane's whole run as
the lane level (``levels``)::

   PASS  frozen       8 of 8 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  bench        16 of 16 items passed, 463 s
   PASS  slack        54 of 54 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  mutants      2 of 2 items passed, 1796 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS demod_eco_ctrl_written: 30 passed; not applicable: antenna, rebuilt, faults, record

The new register ``u_regs.ctrl_written`` lies on ``spare04_flop0``, whose D
input alone was rewired, and sign-off's equiv check paired it by function
(5,356 of 5,356 registers' clocks, the hub's 5,355 and the new one). The
stage counted 21 touched nets; sign-off's frozen figures count 28 rerouted
nets, the touched nets and the signal nets near their pins whose wires the
stage took off for pin access. The frozen items base_layers, ports, pins,
outline and the layers V7, M8, V8 and M9 each read 0 changes, and the top
drew 64.06 mW, as the release top.

The stage's stop on spares out of reach was run on the release lane with
the status format trial and a reach of 5 um in place of 40
(``make eco-metal LEVEL=lane ECO_RTL_PATCH=eco/status_format/rtl.patch
ECO=build/eco_reach/status_format ECO_REACH=5``), and ended with exit 2
before any layout change::

   eco_metal: 1 more inv spares are needed within 5 um than are free there
   eco_metal: 2 more nand spares are needed within 5 um than are free there
   eco_metal: 2 more nor spares are needed within 5 um than are free there
   eco_metal: stop: not enough spares within reach

First spared layouts
--------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Changed ends
     - Spares used
     - Nets rerouted
     - Slack SS setup / FF hold (ps)
     - Verdict
   * - ``status_format``
     - lane
     - ``sts_data[4]``
     - 2 NAND2, 2 NOR2, 1 INV
     - 13
     - +22.9 / +10.0
     - FAIL on ``electrical`` alone
   * - ``lane_ran``
     - lane
     - ``sts_data[4]``, new register
     - 3 NAND2, 4 NOR2, 3 INV, 1 flop
     - 24
     - +22.9 / +10.0
     - equiv fails (see below)
   * - ``ctrl_written``
     - top
     - ``u_status.held_value[4]``, new register
     - 4 NAND2, 2 NOR2, 3 INV, 1 flop
     - 21
     - +76.7 / +11.2
     - partial checks only

Slacks are the stage's own, after extraction, and equal the base layout's
(lane +22.9 ps setup at SS and +10.0 ps hold at FF), because each change sits
on paths with room. No base gate lost its loads in any trial, so none was
tied off.

Status format number
--------------------

The patched lane netlist differs from the base at one register input, which
the equivalence checker found in two rounds. Synthesis had rebuilt the whole
status multiplexer for that bit, so copying the changed cone would have
needed 14 gates over 48 layout nets. The end was instead rebuilt as its old
net with the minterms that it gains::

   eco_metal: sts_data[4] D gains minterms over 4 inputs and loses some over 0: ['lane_rst_n', 'sts_field_q[0]', 'sts_field_q[1]', 'sts_field_q[2]']
   eco_metal: 0 nets kept from the layout, 1 ends rebuilt over layout nets (1 claims tried, 0 not proved), 0 gates of the new netlist left to map
   eco_metal: the patched layout equals the new netlist at all 8680 ends over 2048 random cycles
   eco_metal: spares used {'inv': 1, 'nor': 2, 'nand': 2}, base gates tied off 0, nets touched 13
   eco: detailed route round 1: 0 violations
   eco_check_lef: 243 pins, outline 117.504 BY 136.08, as before; the files are equal

The spares came from islands 16, 17 and 23, 8.5 to 14.7 um from the points
that their loads and inputs balance. The whole sign-off run of the generated
configuration ``demod_lane_eco_status_format`` (with ``--record``) ended as
follows:

   PASS  frozen       12 of 12 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 2418 s
   FAIL  electrical   11 of 13 items passed, 455 s
           fail slew/func/SS: 12 pins over; worst rebuffer292/A 0.3698 ns (at most 0.32), rebuffer308/A 0.3697 ns (at most 0.32)
   PASS  rtl          7 of 7 items passed, 1831 s
   PASS  mutants
   SIGNOFF FAIL demod_lane_eco_status_format (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 13
   * - frozen base_layers, ports, pins, outline, V5 to M9
     - 0 changes each
   * - setup slack (SS), hold slack (FF)
     - +31.9 ps, +10.1 ps
   * - power at the workload
     - 30.40 mW (goal at most 30.5)

The slew misses lie on ``net2682``, a buffer tree that the base layout
built and that the patch does not touch (none of the 13 rerouted nets).
The spared base lane fails the same way on its own (``signoff run
signoff/demod_lane.toml --only electrical``: the same 12 pins, worst
0.3698 ns at ``rebuffer292/A``), so the trial inherits the miss, and a
metal-only change cannot resize the tree's buffers. The miss belongs to the
base layout. The figures went into ``runs/signoff.csv`` under the new
configuration's name.

The first bench patch changed only the expected word after a channel
restart. The quick run of the configuration then failed 8 of the 15 bench
runs, because the case files hold every epoch word without the number::

   fail run/test=workload: BENCH FAIL, after: ERROR 47281.8 ns: status packet 7 of the case: got 0010f 00015, expected 0010f 00005

A first whole run failed coverage in the extra restart bench for the same
reason (``status packet 40: code 0 address 10f value 0001a, model ... 0000a``)
and was stopped. The bench patch now sets the number in every expected epoch
word of a running channel, in ``tb/`` and in the extra bench, and the stage
copies ``tests/*.sv`` beside ``rtl/`` and ``tb/``.

The top's flat timing check with the ECO lane (``make check-flat-timing
CHECK_LANE=build/eco_metal/status_format/signoff/run``, with the 1.4 top's
netlist and parasitics from a sign-off run of ``parasitics`` alone) passed:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - 31.3
     - 28.7
   * - func
     - FF
     - 273.2
     - 8.8
   * - shift
     - SS
     - 4627.4
     - 28.7
   * - shift
     - FF
     - 4796.5
     - 8.8

Lane run flag
-------------

``lane_ran`` needs one spare flop. The stage took ``spare16_flop0``, 9.3 um
from its point, rewired its D input only and left it in its scan chain. Its
output joins the rebuilt ``sts_data[4]`` input, and its D input is the set
and reset logic of the flag. The stage, the views and the configuration
were written, and the quick checks passed (``structure``, ``bench`` 15 of 15,
``frozen`` 12 of 12). Sign-off's ``equiv`` check did not::

   ERROR equiv        5 of 6 items passed, 725 s
           error registers: 120 of 7787 registers' next states are undecided: u_back_end.u_feedback.product_i[1][10], ...

The undecided registers lie behind multipliers that the patch does not
touch. A new register moves the synthesis estimate enough that 10 of the
lane's 202 operators are built another way, and sign-off's checker cannot
prove the rebuilt multipliers equal to the base ones in the layout. The
status change adds no register, and its netlist builds all 202 operators as
the base run did. These were tried:

.. list-table::
   :header-rows: 1

   * - Synthesis of the patched lane
     - Operators built as the base
     - Comparison with the base netlist
     - Sign-off ``equiv``
   * - plain, flag set by ``run``
     - (not recorded)
     - no answer in 3600 s (34 points in ``u_decision``)
     - 186 registers undecided (``u_decision.first_i``)
   * - ``-like`` the base run, flag set by ``run``
     - 190 of 202
     - proved in 5 minutes
     - 160 registers undecided (``u_decision.first_i``)
   * - ``-like`` the base run, flag set by ``lane_run``
     - 192 of 202
     - proved in 2 rounds
     - 120 registers undecided (``u_feedback.product_i``)

Four other forms of the flag (set by ``lane_run`` without an enable, by a
status request, a plain copy of ``lane_run``, set by ``lane_init``) built 190
or 192 of the 202 operators as well. The register-by-register comparison
proves the patched netlist equal to the base one at every end but the
changed one, so the fault is one of proof, not of function, but the trial
is not signed off. A fix would give sign-off a netlist whose unchanged logic
is the base's own, such as the base netlist with the same patch, proved equal
to the patched netlist by the equivalence checker.

LANE_CTRL written flag
----------------------

At the top the change reaches ``u_status.held_value[4]``, the register of
the read answer. Random words with even odds hid it, because the read
multiplexer is an AND-OR tree over one-hot selects and almost every random
word sets bit 4 already. With words whose ones are rare or frequent in turn,
the gained minterms showed over three registers
(``u_regs/ctrl_written``, ``u_regs/read_global[1]``,
``u_status/local_pending``), and 160 gates shrank to 9 cells and a spare
flop. The layout was routed clean on M2 to M7 with M8 and M9 untouched.

The top's whole run also needs a whole run of the base lane on its GDS
(``levels``), which was not made, so the top trial was taken through some
checks alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``, ``structure``
     - PASS
   * - ``frozen`` (base_layers, ports, pins, outline, V7 to M9)
     - PASS, 8 of 8
   * - ``equiv``
     - PASS, 6 of 6, the spare flop ``spare04_flop0`` paired with
       ``u_regs.ctrl_written``
   * - ``slack``
     - PASS, 54 of 54
   * - ``bench``
     - PASS, 16 of 16, after the bench patch also covered reads that the
       monitor checks on arrival (the first patch failed ``backpressure``:
       ``read of 001: got code 0 value 00012, expected code 0 value 00002``)

How sign-off treats the spares
------------------------------

``signoff run signoff/demod_lane.toml --only equiv,rtl,structure`` on the
spared base lane, with no configuration entry for the spares:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``structure``
     - PASS, 6 of 6 (no undriven net, unread input or constant output among
       the spares)
   * - ``equiv``
     - PASS, 7787 of 7787 registers' next states proved against the
       synthesized netlist's 7742, with no note on the 36 spare flops, whose
       outputs reach only scan inputs while ``scan_en`` is held at 0
   * - ``rtl``
     - PASS, 6721 of 7790 next states proved and the rest over 64 random
       runs, as for the 1.3 lane

In the status trial's whole run the spares were judged the same way, with
5 of them in use.

Not run
-------

No whole run of the ``lane_ran`` configuration was made after its equiv
check failed, and it stays a failing trial. The flat timing check was run
for the status trial only, the one lane change. Hold repair with spare
buffers is not scripted; no trial needed it.
