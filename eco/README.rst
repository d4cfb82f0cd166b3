Functional ECOs
===============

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
   loads and inputs balance. A new register takes a spare flop, of which
   only the D input is rewired, so it stays in its scan chain.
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
   negative slack.
#. For the lane, the SS, TT and FF views are written one corner a session,
   and the abstract is compared with the base lane's. The GDS is merged,
   and a sign-off configuration is written to ``build/eco/NAME/signoff``.

The configuration is the level's own with its locked limits file, on the
patched sources (its own design file), with the patched netlist as
``files.synth`` and a ``[frozen]`` table against the base layout's DEF:

.. list-table::
   :header-rows: 1

   * - Level
     - keep
     - layers
   * - lane
     - ``base_layers``, ``ports``, ``pins``, ``outline``
     - V5, M6, V6, M7, V7, M8, V8, M9
   * - top
     - ``base_layers``, ``ports``, ``pins``, ``outline``
     - V7, M8, V8, M9

A new configuration has no row in ``runs/signoff.csv``, so its first whole
run takes ``SIGNOFF_FLAGS=--record`` and the file is committed with the
change. For a lane fix, ``make check-flat-timing`` is then run with
``CHECK_LANE`` at the ECO's sign-off folder.

Sign-off and the spares
-----------------------

The spares need no entry in the configurations. On the spared base lane,
sign-off's ``structure``, ``equiv`` and ``rtl`` checks pass with the spare
cells' tied inputs and open outputs and with the spare flops, whose outputs
reach only scan inputs while ``scan_en`` is held at 0. A used spare flop keeps
its spare name: ``equiv`` pairs it with the new register of the patched
netlist by its function (``spare16_flop0`` for ``lane_ran``).

Limits
------

The stage cannot take a fix that needs any of these, and the fix then goes
to a new layout of the level:

* more spares of one kind than are free within reach of the gates that
  need them (the stage names the kind and the count);
* a new register that is not a plain flop on ``core_clk``, such as one
  behind a clock gate or on ``adc_clk``;
* a changed clock, or a new input of a register file;
* a constant where no island's tie net lies near, or anything else that
  needs a new tie cell;
* a cell moved, added, removed or resized, or any other base-layer change;
* timing that only new or resized cells can close (hold repair by spare
  buffers is not scripted).

A new register also moves the synthesis estimate, so the patched netlist
builds some of the lane's multipliers another way even with the base run's
choices (``synthesize -like``). The equivalence checker proves them equal to
the base, but sign-off's ``equiv`` check leaves them undecided, so such a
change does not sign off as it stands (``runs/eco_metal_trial.rst``).
