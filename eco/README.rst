Functional ECOs
===============

The patches and trials here apply to release 1.4's sources, and their rules
(``eco/release15.mk``, with ``tools/eco.mk`` and the ``flow/eco_*`` scripts)
run at commit 5d3ad4a (tag ``v1.5``), whose Makefile includes them.
Release 1.6 carries the lost-lock fix in ``rtl/`` and lays both levels out
again, so its build and CI use none of them.

From release 1.4 both levels carry spare cells in their base layers, so a
late functional fix can be made in the metal and via masks alone. The lane
has 36 islands on a 6 x 6 grid and the hub 12, in two columns at a quarter
and three quarters of its strip. Every island holds the same cells, placed
and fixed before global placement:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs
   * - nand
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - ``spareNN_lo``
   * - nor
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``spareNN_lo``
   * - aoi
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - ``spareNN_lo``
   * - oai
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - ``spareNN_lo``
   * - xor
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - ``spareNN_lo``
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 2
     - ``spareNN_hi``
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - ``spareNN_hi``
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - D on ``spareNN_lo``, clock, scan enable and scan chain as any flop
   * - tiehi, tielo
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - drive ``spareNN_hi`` and ``spareNN_lo``

Instances are named ``spareNN_KINDk`` (``spare07_nand1``). Logic outputs
are open. A spare counts as free while its inputs sit on its own island's
tie nets and, for a gate, its output drives nothing.

Taking a fix through the stage
------------------------------

A fix is written as a patch on ``rtl/`` and a patch on ``tb/`` that makes
the bench expect the new behaviour, both for ``patch -p1`` from the
repository's root. Neither file in ``rtl/`` or ``tb/`` is edited: the stage
applies both patches to copies under ``build/eco/NAME/src``, where NAME is
the patch's folder. Keep the two patches in a folder of their own under
``eco/`` and run::

   make eco-metal LEVEL=lane ECO_RTL_PATCH=eco/NAME/rtl.patch ECO_BENCH_PATCH=eco/NAME/bench.patch
   make eco-metal-signoff LEVEL=lane ECO_RTL_PATCH=eco/NAME/rtl.patch SIGNOFF_FLAGS=--record

``ECO_BENCH_PATCH`` defaults to ``bench.patch`` beside the RTL patch.

A fix that changes what the slice delivers also needs a patch on
``model/`` (``ECO_MODEL_PATCH``, by default ``model.patch`` beside the RTL
patch). The stage then copies ``model/``, ``tests/cases`` and
``tests/extra`` as well, applies the model patch and runs both case
generators in the copy, so the bench data come from the patched model. The
generated design file points the bench data and the model at the copy and
gives every bench run ``+cases=`` with the copy's case folder, from which
the patched bench must read its cases. ``make eco-test-model`` runs the
model tests in the copy, and ``make eco-patch-check`` shows that every patch
under ``eco/`` applies without fuzz to release 1.4's files and that the
cases come out the same from a second run of the generators.

``LEVEL=top`` takes a change to the hub, with the lanes of ``ECO_LANE_DIR``
as they are. ``ECO_BASE`` names the folder of the base layout (by default
the level's own folder under ``build/pnr``), which must hold the spare
report ``reports/spares.rpt``.

The stage runs these steps, and stops at the first that fails:

#. The patched RTL is synthesized with the level's own script and
   constraints (the top with the lane as a black box) and proved equal to
   the patched RTL.
#. The base and patched netlists are compared register by register, which
   lists the changed ends: register inputs, macro pins and outputs.
#. From each changed end the patched netlist is walked back. A net whose
   signature over 2048 random cycles matches a net of the base layout, or
   its complement, ends the walk once the pair is proved (by evaluation
   over all inputs up to 16 of them, by Z3 beyond). An end is first tried
   as its old net with the minterms that it gains or loses over a few
   registers and ports, and as one gate over two layout nets.
#. What remains between the kept nets and the changed ends is synthesized
   to the island cells for area. Each gate takes the nearest free spare of
   its kind within ``ECO_REACH`` (40 um, Manhattan) of the point that its
   loads and inputs balance. A new register takes the nearest free spare
   flop within ``ECO_FLOP_REACH`` (by default ``ECO_REACH``), of which only
   the D input is rewired, so it stays in its scan chain. The stage prints
   each used flop's distance from its point. An end that equals a kept net
   or a new register's output is wired to it directly, where synthesis
   would give it a buffer of its own.
#. Each end is rewired at the logic side of any buffer chain in front of
   it, so hold buffers stay in the path. Base gates left without loads keep
   their place with their inputs on the nearest island's ``spareNN_lo`` and
   their outputs open. The patched layout is simulated against the patched
   netlist at every end before anything is written.
#. The touched nets lose their wires and are routed again on M2 to M5 in
   the lane and M2 to M7 at the top. Where the router stops on a pin
   without access (DRT-1231), the wires of the signal nets within 3 um of
   the touched pins are taken off as well and routing runs again.
#. The layout is extracted and timed at SS and FF. The stage stops on any
   negative setup slack, and reports setup and hold at the D input and from
   the output of each used spare flop.
#. Where hold misses at SS or FF, each failing pin gets a chain of free
   spare buffers (``BUFx2``) or pairs of spare inverters (``INVx1``), the
   nearest stage first, within ``ECO_HOLD_REACH`` (by default
   ``ECO_REACH``) of the pin. The chain is wired on the failing net in
   front of that pin alone. The touched nets are routed again, and the
   layout is extracted and timed as before. The first round puts one stage
   in front of each pin, and each later round as many as the gain per
   stage of the round before says the remaining miss needs. After
   ``ECO_HOLD_ROUNDS`` rounds (3) with a miss left, the stage stops.
#. For the lane, the SS, TT and FF views are written one corner a session,
   and the abstract is compared with the base lane's. The GDS is merged.
#. The ECO netlist is written to ``build/eco/NAME/netlist/LEVEL``: the base
   netlist, in which each rewired end takes its cone from the patched
   netlist back to registers, ports and macros, and each new register is
   added with its own cone. The equivalence checker proves it equal to the
   patched RTL, with the base run's synthesis stages as hints, and any
   answer but equivalent fails.
#. A sign-off configuration is written to ``build/eco/NAME/signoff``.

Each round of hold repair runs in a layout session of its own, from the
layout that the round before saved. Extraction drops the router's patches
from the database in memory, so a session must not route again after it.

The repair stops, naming the pin and its slack, where a failing path
crosses no net that the change touched, where the pin has less setup slack
at SS than 30 ps for each stage that it needs (a spare buffer and its
detour cost up to about that), where a round gained nothing, or where too
few free buffers and inverter pairs lie within reach. The lengthened paths'
setup and hold at both corners after each round are in
``reports/eco_hold.rpt``, and every spare that the repair took in
``reports/eco_hold_spares.txt``.

``reports/spares_left.rpt`` counts the spares by kind: in the layout, free
before the change, taken by the patch, taken by hold repair and left free.
It takes the island count from the base layout's spare report and fails
where the counts do not add up.

The configuration is the level's own with its locked limits file, on the
patched sources (its own design file), with the ECO netlist as
``files.synth`` and a ``[frozen]`` table against the base layout's DEF:

.. list-table::
   :header-rows: 1

   * - Level
     - keep
     - layers
   * - lane
     - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - V5, M6, V6, M7, V7, M8, V8, M9
   * - top
     - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - V7, M8, V8, M9

A fix whose bench needs runs of its own lists their plusargs in
``bench.json`` beside its patches (``{"plusargs": ["+test=NAME", ...]}``).
The bench's design file already holds the twelve runs that sign-off takes,
so the configuration adds these as an ``[[extra_bench]]`` block of the same
top on the patched bench files. Sign-off's coverage and mutant checks run
them, and every one must pass there with no mutant in, but its ``bench``
check and a ``--release`` run leave them out.

A new configuration has no row in ``runs/signoff.csv``, so its first whole
run takes ``SIGNOFF_FLAGS=--record`` and the file is committed with the
change. For a lane fix, ``make check-flat-timing`` is then run with
``CHECK_LANE`` at the ECO's sign-off folder.

Reach
-----

The lane's islands stand about 19.2 um apart in x and 22.3 um in y, with
one spare flop each. Over the lane's core, 40 um around a point hold six
islands at the median and nine at most, and the eighth-nearest island lies
45 um away at the median, 60 um or less for nine points in ten and 84 um in
a corner. These figures come from the island boxes of release 1.4's
``reports/spares.rpt``, over points 0.5 um apart. A change with eight new
registers near one point therefore takes ``ECO_FLOP_REACH=60``, while its
gates keep the 40 um of ``ECO_REACH`` (``eco/flop_reach``). The longer
wires of the farther flops must then pass the stage's timing at SS and FF.

Sign-off and the spares
-----------------------

The spares need no entry in the configurations. On the spared base lane,
sign-off's ``structure``, ``equiv`` and ``rtl`` checks pass with the spare
cells' tied inputs and open outputs and with the spare flops, whose outputs
reach only scan inputs while ``scan_en`` is held at 0. A used spare flop keeps
its spare name: ``equiv`` pairs it with the new register of the ECO netlist
by its function (``spare16_flop0`` for ``lane_ran``).

Limits
------

The stage cannot take a fix that needs any of these, and the fix then goes
to a new layout of the level:

* more spares of one kind than are free within reach of the gates or new
  registers that need them (the stage names the kind and the count);
* a new register that is not a plain flop on ``core_clk``, such as one
  behind a clock gate or on ``adc_clk``;
* a changed clock, or a new input of a register file;
* a constant where no island's tie net lies near, or anything else that
  needs a new tie cell;
* a cell moved, added, removed or resized, or any other base-layer change;
* a setup miss, or a hold miss that the spare buffers and inverters within
  reach cannot mend in the rounds given.

The ECO netlist
---------------

Sign-off's ``equiv`` check compares the patched layout with ``files.synth``
register by register, and the patched synthesized netlist does not serve
there. Although it is built with the base run's operator choices, synthesis
builds some operators another way as soon as the change reads a signal that
the base did not, with or without a new register. For ``lane_ran`` these
were 10 of the lane's 202 operators, six of them tap products of the
feedback filter. The layout keeps the base's multipliers, and the check left
the 120 product registers behind them undecided.

The ECO netlist holds the base's own cells wherever the change does not
reach, as the layout does, so the check pairs them with the layout's as it
did for the base. Only the cones of the rewired ends and of the new
registers come from the patched netlist. ``make eco-netlist`` writes it
alone, and ``make eco-metal`` writes the configuration only once it is
proved. The figures are in ``runs/eco_metal_trial.rst``.

The proof runs against the patched RTL with the base run's stages, because
the netlist's unchanged logic is the base's. For the lost-lock fix the
proof against the patched synthesized netlist had no answer after 420 s,
and the one against the patched RTL took about two minutes. A copy of that
ECO netlist with ``sts_data[16]`` left on its release 1.4 input fails it,
and so does the base netlist itself: in both the checker finds no relation
between the registers and ends inconclusive (exit 2), which the rule takes
as a failure (runs/eco_lost_lock.rst).

ECO on every layer
------------------

A fix that the spares cannot carry goes through ``make eco-lane-config
LEVEL=lane ECO_RTL_PATCH=...``, the stage that copies the patched netlist's
cones into the routed lane as new cells, places them with the base cells
locked, gives new flops their scan twins in the nearest chains, repairs the
new cells' timing and routes the touched nets on every signal layer. Its
sign-off configuration (``build/eco/NAME/pnr/demod_lane/signoff``) names
the ECO netlist as ``files.synth`` and holds ports, pins, pin order and
outline to the base layout in its ``[frozen]`` table, since the base layers
change. The lane's views must keep the base lane's abstract, so the top
takes the patched lane unchanged. With ``ECO_ENDS=signatures`` the changed
ends come from the first round of the comparison with the base netlist,
where the proof that the rest is equal has no answer; the ECO netlist's
proof and sign-off's ``equiv`` check stand behind them.
