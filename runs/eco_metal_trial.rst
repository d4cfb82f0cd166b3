Metal-only ECO trials
=====================

Commits named here that the repository's history does not hold (516f4f6, 8013ab2, a207455, ac9835b, b996cfa, fefb415) were
development states of the release 1.5 work. They were squashed into the
commits that add this file, so a run named after one of them cannot be
rebuilt from that commit; the text says what each run held.

The metal-only ECO stage (``make eco-metal``, ``eco/README.rst``) was run with
five trial changes. Reach was 40 um (60 um for the spare flops of the eight
flag trial) and routing took the level's own layers (M2 to M5 in the lane, M2
to M7 at the top). Each trial started from the base layout, not from another
trial.

The status format trial (lane, spare gates) and the LANE_CTRL flag trial
(hub, a spare flop) were taken through whole sign-off runs on the release 1.4
layouts, whose DEF files the build of the merged tree gave byte for byte (lane
``1a6bd449...``, top ``a7eab7c8...``), with ``SIGNOFF_FLAGS=--record``
(section "On the release layouts"). The lane run flag trial, which adds a
register, was taken through sign-off's logic checks on the release lane once
the configuration named the ECO netlist (section "Lane run flag on the
release lane"). The sections after it record the stage's development on the
first spared lane (before the register files' write clock window) and top.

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

Lane run flag on the release lane
---------------------------------

The trial was run on the release lane, with the release synthesis as the
base netlist (``make eco-metal LEVEL=lane
ECO_RTL_PATCH=eco/lane_ran/rtl.patch``, ``ECO_BASE`` at the release lane's
folder). The stage found one changed end (``sts_data[4]``) beside the new
register, laid both onto 3 NAND2, 4 NOR2, 3 INV and ``spare16_flop0``,
rerouted 24 nets and kept the base layout's slack (+33.9 ps setup at SS, +10.6 ps hold at FF). With the patched
synthesized netlist as ``files.synth``, as the stage then wrote it, the
equiv check failed as on the first spared lane (``signoff run ... --only
equiv``)::

   ERROR equiv        5 of 6 items passed, 723 s
           error registers: 120 of 7787 registers' next states are undecided: u_back_end.u_feedback.product_i[1][10], ...

The 120 registers are the products of taps 1 to 3 in the feedback filter,
60 of ``product_i`` and 60 of ``product_q``.

Cause
~~~~~

The patched synthesis follows the base run's operator choices, but it built
10 of the lane's 202 operators anew: six of the eight tap products of the
feedback filter and four 23-bit operators. Four of the rebuilt products use
AND rows where the base has radix-4 digits, and two keep radix-4 digits
planned for other times. The equivalence checker proves them equal to the
base's, and sign-off's check does not decide them. The first record of the
trial blamed the clock tree of the synthesis estimate, which grows with the
register count. In the trial's synthesis that figure does move the time at
which the tap products are due, by 0.005 ps, but it is not the cause. Probes on copies of ``demod_lane.sv``,
each synthesized with the lane's own script and the base run's choices, gave
these counts (run by hand in a scratch folder, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Change to the lane
     - Registers
     - Operators built as the base
   * - ``lane_ran`` added but not read (synthesis drops it)
     - 7742
     - 202
   * - bit 4 of the epoch word reads ``lane_run``, no new register
     - 7742
     - 190
   * - the same bit reads ``lane_init``
     - 7742
     - 190
   * - the same bit reads ``bist_busy``
     - 7742
     - 190
   * - ``lane_ran``, the trial's patch
     - 7743
     - 192
   * - the trial's patch, clock tree figure held to the base's tree
     - 7743
     - 192
   * - eight flags (below)
     - 7750
     - 186

The same products are rebuilt whenever the status word reads a signal that
it did not read before, with or without a new register, while a constant in
that bit (the status format trial) rebuilds none. The rebuilt products have
the same inputs, outputs and word-level form as in the base run, and
synthesis still takes them as operators that the base run's choices do not
cover. A choices file with the base's lines filed under the new operators'
names was counted as followed for 200 of 202 operators, yet gave the same
netlist as before. No setting of the patched run was found that builds
these operators as the base.

Fix
~~~

Sign-off now gets a netlist whose unchanged logic is the base's own. The
ECO netlist (``flow/eco_netlist.py``, ``make eco-netlist``) is the base
netlist in which every end that the layout rewired takes its cone from the
patched netlist back to registers, ports and macros, and every new register
is added with its cone. It is proved equal to the patched netlist by the
equivalence checker in one register-by-register round, in which any
differing or open point fails, and only then is the configuration written
with it as ``files.synth``. No configuration entry leaves a register out.

.. list-table::
   :header-rows: 1

   * - Run
     - ``files.synth``
     - Registers undecided
     - equiv
   * - before
     - patched synthesized netlist (192 of 202 operators as the base)
     - 120 of 7787
     - ERROR, 5 of 6 items, 723 s
   * - after
     - ECO netlist (the base's cells, 66 cells of the patched netlist in the
       cones of ``sts_data[4]`` and ``lane_ran``)
     - 0 of 7787
     - PASS, 6 of 6 items, 140 s

The ECO netlist's proof against the patched netlist ended equivalent in
31 s, with every register paired (``eco_cut: 0 registers renamed, 0 cut to
inputs``). Written from a residual record without the ``sts_data[4]`` end,
the same proof failed::

   eco_cut: 1 more points differ, 1 in all
   eco_diff: still differing after 1 rounds
   sts_data[4]$_DFF_P_:data

The after run covered four checks (``signoff run
build/eco/lane_ran/signoff/demod_lane_eco_lane_ran.toml --only
equiv,rtl,frozen,structure -j 4``)::

   PASS  structure    6 of 6 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  frozen       12 of 12 items passed, 152 s
   PASS  rtl          7 of 7 items passed, 629 s
   SIGNOFF PARTIAL demod_lane_eco_lane_ran (not signed off): 4 passed; ...

``equiv`` proved 7787 of 7787 registers' next states and 7743 of 7743
clocks and resets against the ECO netlist. ``rtl`` proved 6721 of 7790 next states and
found no difference in 64 random runs, as for the base lane. The frozen
items base_layers, ports, pins, outline and V5 to M9 read 0 changes each.

Eight new registers
~~~~~~~~~~~~~~~~~~~

A throwaway patch, not kept in ``eco/``, added eight flags to the lane, each
set by an existing signal (``be_sym_valid``, ``fe_cfg_req``, ``be_cfg_req``,
``bist_go``, ``init_active``, ``sts_req_q``, ``mbist_done[0]``,
``sample_take``), two of them cleared by ``bist_finish``, and read their
parity as bit 4 of the epoch word. Its synthesis built 186 of the 202
operators as the base. The stage took 8 spare flops, 6 NAND2, 18 NOR2,
4 OAI22, 7 XOR2 and 13 INV, rerouted 104 nets and ended at +19.6 ps setup at
SS and +10.6 ps hold at FF. The ECO netlist took 182 cells from the patched
netlist and was proved equal to it with every register paired.
Its configuration went through the same four checks, and through the equiv
check once more with the patched synthesized netlist as ``files.synth``:

.. list-table::
   :header-rows: 1

   * - ``files.synth``
     - Registers undecided
     - equiv
   * - patched synthesized netlist (186 of 202 operators as the base)
     - 206 of 7787 (the feedback products of taps 1 to 3 and 86 products of
       the feedforward filter)
     - ERROR, 5 of 6 items, 803 s
   * - ECO netlist
     - 0 of 7787
     - PASS, 6 of 6 items, 152 s

::

   PASS  structure    6 of 6 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  frozen       12 of 12 items passed, 164 s
   PASS  rtl          7 of 7 items passed, 611 s

``equiv`` proved 7750 of 7750 registers' clocks and resets, the eight new
ones among them, and ``rtl`` found no difference in 64 random runs.

At the top
~~~~~~~~~~

The LANE_CTRL flag trial was run again on the release top (``make eco-metal
LEVEL=top ECO_RTL_PATCH=eco/ctrl_written/rtl.patch``, ``ECO_BASE`` and
``ECO_LANE_DIR`` at the release folders). Its patched synthesis built all
4 of the hub's operators as the base, and its ECO netlist took 179 cells of
the patched netlist, the cone of ``u_status.held_value[4]`` and the new
register. Sign-off's equiv check alone (``--only equiv``) passed, 6 of 6 in
42 s, with 5368 of 5368 next states proved against the ECO netlist.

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
follows::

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
touch. Synthesis builds 10 of the lane's 202 operators another way (the
cause is in section "Lane run flag on the release lane"), and sign-off's
checker cannot prove the rebuilt multipliers equal to the base ones in the
layout. The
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
was not signed off then. The ECO netlist, whose unchanged logic is the
base's own, has since taken the place of the patched netlist in the
configuration (section "Lane run flag on the release lane").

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

Hold repair with spare buffers
------------------------------

The status request trial (``eco/hold_trial``) adds a register,
``sts_req_seen``, that takes the ``sts_req`` input. These runs were made on
the release 1.4 lane (``ECO_BASE=/var/cache/lymington/build/pnr/demod_lane``)
with the stage of commit 516f4f6 for the repaired layout (fefb415 gave the
same lines) and of ac9835b for the stops. The stage put the register on
``spare17_flop0``, 10.8 um from its point, and wired its D input to the port
net itself. Synthesis had given that end a buffer of its own, which the map
step now takes as a wire. The port's minimum input delay is 0 from the mean
clock arrival, so the path missed hold at both corners. With
``ECO_HOLD_ROUNDS=0`` (``ECO=build/eco_hold0/hold_trial``) the stage stopped
after routing::

   eco: worst slack extracted (corner, max or min, ps): {SS max} 33.9 {SS min} -48.5 {FF max} 174.7 {FF min} -36.5
   eco: spare flop spare17_flop0    D setup SS 219.0, hold FF -36.5; QN setup SS 747.1, hold FF 27.7
   eco: hold misses ({SS min} -48.5 {FF min} -36.5 ps) remain after 0 of at most 0 rounds of repair with spares: stop

With the default of three rounds it mended the miss in two::

   eco: hold round 1: 1 ends to repair with 1 spares (spare17_flop0/D -48.5 ps)
   eco: hold repaired, round 1 spare17_flop0/D  setup SS 193.7, hold FF -24.7, hold SS -23.4
   eco: hold round 2: 1 ends to repair with 2 spares (spare17_flop0/D -24.7 ps)
   eco: hold repaired, round 2 spare17_flop0/D  setup SS 96.2, hold FF 15.7, hold SS 61.8
   eco: no hold miss after round 2

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares added (distance from the pin)
     - Nets rerouted
     - ``spare17_flop0/D`` hold FF, SS (ps)
     - ``spare17_flop0/D`` setup SS (ps)
     - Worst setup SS, hold FF (ps)
   * - patch
     - 2 NAND2, 3 NOR2, 2 INV, 1 flop
     - 19
     - -36.5, -48.5
     - 219.0
     - +33.9, -36.5
   * - round 1
     - ``spare17_buf1`` (0.6 um)
     - 3
     - -24.7, -23.4
     - 193.7
     - +33.9, -24.7
   * - round 2
     - ``spare16_buf1`` (19.8 um), ``spare17_buf0`` (0.9 um)
     - 5
     - +15.7, +61.8
     - 96.2
     - +33.9, +10.6

The first buffer gained 23.8 ps at the worst corner, so the second round put
two stages in the chain. Island 17 had one buffer and one inverter left, so
the second stage came from island 16, whose buffer lay nearer than any pair of
free inverters. The worst slacks after round 2 are the base layout's. The
report of spares (``reports/spares_left.rpt``)::

   spare cells by kind on 36 islands
     kind  layout  free patch  hold  left
     nand      72    72     2     0    70
     nor       72    72     3     0    69
     inv       72    72     2     0    70
     buf       72    72     0     3    69
     flop      36    36     1     0    35

Partial sign-off runs of the generated configuration
``demod_lane_eco_hold_trial`` (``--only frozen,slack,bench``)::

   PASS  frozen       13 of 13 items passed, 196 s
   PASS  bench        15 of 15 items passed, 467 s
   PASS  slack        36 of 36 items passed, 661 s
   figures: ... setup_slack_ns=0.045051 hold_slack_ns=0.010268

The frozen items base_layers, ports, pins, pin_order, outline and the layers
V5 to M9 each read 0 changes, with 0 cells added, removed, resized or moved
and 22 nets rerouted (the 19 of the patch and 3 more that the rounds added).
The bench check was run again after the bench patch's helper was renamed, with
the same result (``PASS bench 15 of 15 items passed, 83 s``). The patched RTL
with the unpatched bench (a copy of the configuration whose design file names
the bench files of ``tb/`` and ``tests/``) failed 8 of the 15 runs::

   fail run/test=workload: BENCH FAIL, after: ERROR 47281.8 ns: status packet 7 of the case: got 0010f 00015, expected 0010f 00005

The stage's other stops were seen on the same trial, each in a folder of
its own. With ``ECO_HOLD_ROUNDS=1`` one round was not enough::

   eco: hold misses ({SS min} -23.4 {FF min} -24.7 ps) remain after 1 of at most 1 rounds of repair with spares: stop

With ``ECO_HOLD_REACH=0.5`` no spare lay near enough::

   eco: too few free spare buffers or inverter pairs within 0.5 um of the ends that miss hold: spare17_flop0/D (-48.5 ps at SS) needs 1, finds 0: stop

Two register-to-register forms of the flag, tried while the step was
written, met hold without repair: a copy of ``lane_run`` (+55.9 ps at FF
through a buffer) and its complement taken from the ``lane_run`` register's
QN (+36.7 ps at FF). In the second, the spare flop's clock shared the tree
with the launching register's down to the leaf buffers (19.7 ps of
reconvergence credit), and the ``SDFHx1``'s clock to QN took 45.5 ps at FF.

Reach of the spare flops
------------------------

With ``ECO_FLOP_REACH=5`` and the gates' 40 um
(``ECO=build/eco_flop5/hold_trial``), the map step stopped before any
layout change::

   eco_metal: 1 more flop spares are needed within 5 um than are free there
   eco_metal: stop: not enough spares within reach

The eight flag trial (``eco/flop_reach``) needs eight spare flops near one
point. At commit a207455 and the default 40 um it stopped one flop short::

   eco_metal: 1 more flop spares are needed within 40 um than are free there
   eco_metal: stop: not enough spares within reach

With ``ECO_FLOP_REACH=60`` the flops lay 16.5 to 40.5 um from their points,
with the gates still within 40 um:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Distance (um)
     - D setup SS, hold FF after repair (ps)
   * - ``sts_req_seen[0]``
     - ``spare22_flop0``
     - 16.5
     - +111.1, +21.8
   * - ``sts_req_seen[1]``
     - ``spare16_flop0``
     - 20.2
     - +101.2, +17.4
   * - ``sts_req_seen[2]``
     - ``spare21_flop0``
     - 21.1
     - +105.7, +21.6
   * - ``sts_req_seen[3]``
     - ``spare15_flop0``
     - 25.0
     - +120.1, +13.1
   * - ``sts_req_seen[4]``
     - ``spare23_flop0``
     - 35.6
     - +107.0, +24.0
   * - ``sts_req_seen[5]``
     - ``spare28_flop0``
     - 38.4
     - +95.5, +28.2
   * - ``sts_req_seen[6]``
     - ``spare17_flop0``
     - 39.3
     - +103.2, +9.0
   * - ``sts_req_seen[7]``
     - ``spare20_flop0``
     - 40.5
     - +106.8, +21.0

The patch took 6 NAND2, 12 NOR2, 4 INV, 1 OAI22 and the 8 flops, tied off
5 base gates and touched 64 nets (59 rerouted). Two flops on the islands
nearest the port missed hold (``spare17_flop0`` -18.1 ps and
``spare16_flop0`` -0.6 ps at FF), and two rounds mended them with
``spare17_buf1``, ``spare16_buf1`` and ``spare17_buf0``. The worst setup
slack at SS fell from the base layout's +33.9 to +23.7 ps, on the path from
``sts_req`` to ``sts_req_q``, because the port now also drives the eight
flops' wires. The worst hold at FF after repair was +9.0 ps, at
``spare17_flop0``. Partial sign-off runs of ``demod_lane_eco_flop_reach``
(``--only frozen,slack,bench``)::

   PASS  frozen       13 of 13 items passed, 132 s
   PASS  bench        15 of 15 items passed, 359 s
   PASS  slack        36 of 36 items passed, 554 s
   figures: ... setup_slack_ns=0.031532 hold_slack_ns=0.007821

Sign-off's worst paths are the stage's: setup at SS +31.5 ps from
``sts_req`` to ``sts_req_q`` (the stage read +23.7) and hold at FF +7.8 ps
from ``sts_req`` to ``spare17_flop0/D`` (the stage read +9.0). The setup
figure keeps 11.5 ps over the configuration's 20 ps goal. The frozen items
each read 0 changes, with 68 nets rerouted and no cell added, removed,
resized or moved.

Pin order in the frozen table
-----------------------------

The status format trial was taken through the stage again at commit 516f4f6
(the same 5 spares, 13 nets and slacks as before), and its configuration
now keeps ``pin_order``. ``signoff validate`` passed, and a partial run
(``--only frozen``) gave::

   PASS  frozen       13 of 13 items passed, 132 s

with pin_order and the other twelve items at 0 changes and 13 nets
rerouted.

The LANE_CTRL flag trial (``LEVEL=top``, with
``ECO_LANE_DIR=/var/cache/lymington/build/pnr/demod_lane``) was taken
through the stage at commit b996cfa as well. It gave the release record's
spares (4 NAND2, 2 NOR2, 3 INV and ``spare04_flop0``, 14.7 um from its
point), 21 touched nets and slacks, and needed no hold repair::

   eco: worst slack extracted (corner, max or min, ps): {SS max} 98.2 {SS min} 43.0 {FF max} 275.2 {FF min} 11.8
   eco: spare flop spare04_flop0    D setup SS 183.7, hold FF 25.8; QN setup SS 550.9, hold FF 39.5
   eco: no hold miss after round 0

Its configuration keeps ``pin_order`` with the layers V7 to M9, and
``--only frozen`` passed 9 of 9 items (86 s), each at 0 changes, with 28
nets rerouted.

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

Lane run flag, whole sign-off
-----------------------------

With the ECO netlist as ``files.synth`` the lane flag trial was taken
through a whole ``make eco-metal-signoff ECO_RTL_PATCH=eco/lane_ran/rtl.patch
SIGNOFF_FLAGS=--record`` on the release 1.4 lane of the working build (the
stage rerun at commit 8013ab2: 1 spare flop, 3 NAND2, 4 NOR2 and 3 INV, 24
nets rerouted, the flop 6.1 um from its point). Every register stays in the
comparison and the configuration has no entry that leaves one out::

   PASS  frozen       13 of 13 items passed, 217 s
   PASS  electrical   13 of 13 items passed, 1017 s
   PASS  slack        36 of 36 items passed, 1023 s
   PASS  equiv        6 of 6 items passed, 1234 s
   PASS  bench        15 of 15 items passed, 1446 s
   PASS  rtl          7 of 7 items passed, 2238 s
   SIGNOFF PASS demod_lane_eco_lane_ran: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures (runs/signoff.csv): 30.29 mW, +45.1 ps setup at SS, +10.3 ps
hold at FF, 6,924.3 um2 of cells. The flat timing check was not run with
this lane, which is a trial and not part of the design.

Not run
-------

The lane flag trial's whole run is above. The
eight-flag patch went through the same four checks alone, and the LANE_CTRL
flag trial through equiv alone. The status format trial was not run again
with the ECO netlist. Outputs of the lane are all registered, so no trial
rewired an output port, and the ECO netlist's path for an output end (a
buffer from the patched cone, the old driver left open) has not run. The
flat timing check was run for the status trial only, the one lane change.
The hold trial and the eight flag trial (``eco/flop_reach``) were taken
through the frozen, bench and slack checks alone, before the ECO netlist
was merged with the hold repair; their equiv and rtl checks, a whole run and
the flat timing check were not made. Hold repair at the top (``LEVEL=top``)
was not exercised, since the top trial met hold.
