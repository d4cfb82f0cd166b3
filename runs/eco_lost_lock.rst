Lost-lock fix on the release 1.4 lane
=====================================

The lost-lock fix (``eco/lost_lock``) was taken through the ECO stages on
the routed lane of release 1.4 (DEF ``1a6bd449...``), built in the working
build of this branch from the unchanged sources. The metal-only stage was
tried first, as the plan asks, and the fix went through the ECO stage on
every layer once the spares had been tried three ways. The figures below are
the stages' own, from extracted parasitics at SS and FF. Sign-off's figures
of the released lane are in runs/clean_signoff_15.rst.

Spare budget
------------

The residual and map steps of the metal-only stage run before any layout
change, so they give the spares that the fix needs by kind before the patch
was final. Two forms of the RTL patch were taken through them:

* the first form sets each channel's flag in the commit cycle from the
  record's lost-lock mark (``state_write && record_new[6]``);
* the final form takes that mark into one register (``lost_pending``) and
  sets the flag of ``chan`` a cycle later, while the status read already
  returns the pending mark.

.. list-table::
   :header-rows: 1

   * - RTL form, reach for gates and flops
     - Residual logic
     - Map step
   * - first, 40 and 40 um
     - 85 island cells, 8 new registers
     - stops: 1 flop, 5 NAND2, 2 OAI22, 1 AOI22 and 1 NOR2 more are
       needed within 40 um than are free there
   * - first, 40 and 60 um
     - the same
     - stops: 5 NAND2, 2 OAI22, 1 AOI22 and 1 NOR2 short
   * - first, 60 and 60 um
     - the same
     - 8 flops, 32 NAND2, 21 NOR2, 11 OAI22, 8 AOI22, 11 INV, 1 XOR2; 172
       nets touched, 3 base gates tied off
   * - final, 40 and 40 um
     - 101 island cells, 9 new registers
     - stops: 1 flop, 2 INV, 9 NAND2 and 11 NOR2 short
   * - final, 40 and 60 um
     - the same
     - stops: 2 INV, 9 NAND2 and 11 NOR2 short
   * - final, 60 and 60 um
     - the same
     - 9 flops, 32 NAND2, 35 NOR2, 8 AOI22, 3 OAI22, 22 INV, 1 XOR2; 189
       nets touched. Flops lie 21 to 47 um from the points that their loads
       and inputs balance

The lane has one spare flop in each island, and the eight flags share
their inputs (the channel decode of the status read, the pending mark,
the restart terms), so they spread over eight or nine islands around the
status logic.

Three attempts with spares
--------------------------

Each attempt that mapped was routed on M2 to M5 and timed after extraction.
The stage stops on any negative setup slack.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst path
   * - 1. first form at 60 um
     - 169
     - -621.1
     - +10.6
     - the lost-lock mark (about 1,060 ps into the cycle at SS) through
       six spare gates to a flag's D input
   * - 2. final form at 60 um
     - 186
     - -443.3
     - +10.6
     - ``lost_pending`` (clock to QN 301 ps on its load) through seven
       spare gates to ``sts_data[16]``; the flags' D inputs -195 to -419
   * - 3. final form at 60 um, residual synthesized against the layout's
       arrival times at SS
     - 179
     - -466.1
     - +10.6
     - the same kind of chain; the flags' D inputs -213 to -466

Attempt 1 showed that the commit cycle's mark cannot reach the flags
through spare cells, which led to the pending register. Attempts 2 and 3
failed on the spare cells themselves: each is an RVT x1 cell that drives
20 to 60 um of wire between islands, at 85 to 300 ps a stage at SS, so a
chain of six or seven stages takes a whole cycle. The stop message of each
was::

   eco: setup does not close with spares and routing alone (SS max -443.3 ps): stop

A reach below 60 um does not map, and one above it only lengthens the
wires, so the fix took the ECO stage on every layer.

ECO on every layer
------------------

``make eco-lane`` copies the patched netlist's cones at the changed ends
into the routed lane as new cells, placed near their loads with the base
cells locked, gives the nine new flops their scan twins and joins them to
the nearest chains on their clock, repairs the new cells' timing and routes
the touched nets::

   eco_patch: 4 changed ends, 9 new and 0 removed registers
   eco_patch: cells added 270, removed 16, of 44807 (0.64%), nets touched 76
   eco: worst slack after global route (corner, max or min, ps): {SS max} -126.6 {SS min} 29.6 {FF max} 167.5 {FF min} 10.7
   eco: worst slack after repair (corner, max or min, ps): {SS max} 2.7 {SS min} 29.6 {FF max} 167.5 {FF min} 10.7
   eco: cells added 304, removed 16, resized 0, nets rerouted 121, route violations 0
   eco: worst slack extracted (corner, max or min, ps): {SS max} 33.6 {SS min} 28.9 {FF max} 174.6 {FF min} 10.6
   eco_check_lef: 243 pins, outline 117.504 BY 136.08, as before; the files are equal

The spares stay as the base layout placed them, and all 36 islands remain
free. The 16 removed cells drove only the replaced next-state logic. The
abstract equals release 1.4's, so the top takes the patched lane without a
change.

.. list-table::
   :header-rows: 1

   * - Figure (stage, extracted)
     - Release 1.4 lane
     - Patched lane
   * - Setup at SS, worst
     - +33.9 ps
     - +33.6 ps
   * - Hold at FF, worst
     - +10.6 ps
     - +10.6 ps
   * - Cells added, removed, resized
     -
     - 304 (270 of the patch, 34 of repair), 16, 0
   * - Nets rerouted
     -
     - 121

Changed ends and proofs
-----------------------

The comparison of the patched netlist with the base netlist found the four
changed ends (``sts_data[16]``, ``sym_valid``, ``u_decision.alive`` and the
enable of ``u_decision.u_lookup_gate``) in its first round, but its proof
that everything else is equal had found no answer after 1,980 s of its
3,600 s budget when it was stopped, because synthesis of the patched RTL
built some operators another way. The stage therefore
takes the changed ends from that first round and from the random signatures
(``ECO_ENDS=signatures``). The sign-off netlist is the base netlist with the
patched netlist's cones at those ends and the nine new registers, and the
equivalence checker proves it against the patched RTL, with the base run's
stages as hints, in about two minutes. The same netlist against the patched
synthesized netlist had not been proved after 420 s and was stopped. Sign-off's
``equiv`` compares the layout with that netlist.

The whole comparison was run once more with a wall of 10,800 s
(``make build/eco/lost_lock/diff/demod_lane/points.txt
ECO_RTL_PATCH=eco/lost_lock/rtl.patch LEVEL=lane EQUIV_WALL=10800``) on the
build of the release run of 5d3ad4a (runs/clean_signoff_15.rst). Its first
round found the same four ends; its second round used the whole wall
(10,819 s) and ended without an answer::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 17 compare points are not decided:
   u_back_end.u_decision.first_i[6]$_DFF_P_:data, ... first_i[13]$_DFF_P_:data, ...
   eco_diff: no answer from the equivalence checker (exit 2)

The undecided points are the data inputs of ``u_decision.first_i`` from bit
6 up (cones of 2,474 to 3,416 gates over 84 to 90 inputs and registers),
which synthesis of the patched RTL built another way. The ECO netlist keeps
the base's cones there, and its proof against the patched RTL (above) and
sign-off's ``equiv`` and ``rtl`` checks cover them; the comparison of the two
synthesized netlists stays undecided.

The proof was seen to fail on two bad inputs: the base netlist itself, and a
copy of the ECO netlist whose ``sts_data[16]`` keeps its release 1.4 input
(``_3927_``). In both the checker ended::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

which the rule takes as a failure, as it takes any answer but equivalent.

Sign-off of the patched lane
----------------------------

The release run (runs/clean_signoff_15.rst) signed off the patched lane as
``demod_lane_eco_lost_lock``, with the ECO netlist as ``files.synth``, the
patched sources and cases, the four lost-lock runs as an extra bench, and a
``[frozen]`` table that holds ports, pins, pin order and outline against
release 1.4's lane. Sign-off's ``frozen`` figures: 304 cells added, 16
removed, 0 resized, 0 moved, 647 nets rerouted (it counts every net whose
wires differ, where the stage counts the nets it took up). The figures below
are the two release runs' sign-off slacks in ``func``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.4 lane
     - Patched lane
   * - Setup SS, TT, FF
     - +45.1, +135.5, +176.5
     - +40.7, +134.5, +175.7
   * - Hold SS, TT, FF
     - +28.8, +18.4, +10.3
     - +28.8, +18.4, +10.3

The worst setup path of the patched lane runs from
``u_decision.chan[2]`` to ``u_decision.first_i[10]``, the register that the
fix now takes in cycle 19.

Seen failing
------------

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
     - Verdict
   * - patched bench and cases on release 1.4's RTL
     - the four new runs and ``acquire256`` fail, nothing else (DR-29)
     - as expected (eco/lost_lock/README.rst, Bench)
   * - ``faults/valid_only.patch`` with the patched bench
     - the mid-burst run fails (DR-25)
     - fails at every mid-burst and split lost lock
   * - metal-only stage at 40 um
     - stop naming the spare kinds lacking
     - stops (Spare budget)
   * - metal-only stage at 60 um, three forms
     - stop on negative setup
     - stops at -621.1, -443.3 and -466.1 ps
   * - ECO netlist proof on the base netlist and on a copy with one end
       left as release 1.4's
     - fail
     - inconclusive (exit 2), taken as a failure

Not run
-------

The hold repair with spare buffers did not act, since the fix uses no spare
cell; it was seen at work on the hold trial (runs/eco_metal_trial.rst).
The ECO stage on every layer was not run on the top, whose hub does not
change.
