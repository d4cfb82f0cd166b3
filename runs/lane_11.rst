Lane of release 1.1: ECO attempt and new layout
===============================================

Release 1.1 changes the lane's decision stage and back end
(``eco/acquire/rtl.patch``, runs/acquire_256.rst). The change was first
brought into the signed-off 1.0 lane as a scripted ECO. The patch came to
11.9% of the lane's cells, over the 3% at which a change is laid out again,
so the 1.1 lane is a new layout on the 1.0 lane's floorplan, pins and
outline, with its clock tree held to the 1.0 lane's depth. The top keeps
its 1.0 layout.

Start
-----

``rtl/`` is release 1.0's RTL, so the normal rules rebuild the 1.0 lane and
top, and ``make eco-start`` and ``make eco-top-start`` hold their final DEF
files to ``eco/acquire/start.sha256`` (``dee8544c...``, runs/lane_repeat.rst)
and ``eco/acquire/top_start.sha256`` (``8b56c703...``). Both matched in the
working build. With a record of all zeros the top's check stopped::

   eco: build/pnr/demod/12_final.def (8b56c703...) is not the signed-off 1.0 top recorded in /tmp/bad_top.sha256 (0000...)
   make: *** [Makefile:512: eco-top-start] Error 1

ECO
---

``make eco-lane`` synthesizes the patched RTL with the lane's settings
(45,928 cells and 7,742 registers, against 44,238 and 7,581; equivalent to
the patched RTL), finds the registers whose next state changed by comparing
the 1.0 and 1.1 netlists register by register, and copies their fan-in
cones into the routed 1.0 database. The comparison found 1,120 changed
register inputs and 161 new registers (``reports/patch.rpt``)::

   eco_patch: 1120 changed ends, 161 new and 0 removed registers
   eco_patch: cells added 3439, removed 2477, of 49794 (11.88%), nets touched 6038
   eco_patch: the patch takes 11.88% of the lane's cells, over 3.0%: stop, and lay the lane out again

Most of the patch is not the new function. The dropped symbol after a lost
lock gates the decision stage's commit, and the start after it is taken
from the error record, so the write enable or start of every per-channel
register changes: ``theta``, ``symbols``, ``average``, ``newest``, ``mode``,
``count`` and the records (640 flip-flops), the ring pointers, and the
feedback taps' write ports. Each gets its own copy of a next-state mux. A
patch cut at the enable and start nets would be far smaller, but the
synthesized netlist keeps no names for those nets, so no cut point could be
matched between the two netlists. The new logic itself (corner position,
gap, frequency step and relock bits, 161 flip-flops) is a small part.

The ECO stage was also run to GDS on a smaller trial change that is not part
of any release: 657 cells added and 292 removed before repair, 1,019 and
292 after it (about 2.6%), one detailed route of the touched nets with no
violation, setup +25.1 ps at SS and hold +11.5 ps at FF by the flow's
extraction, a byte-identical LEF abstract, and ``frozen``, ``equiv``,
``placement`` and ``routing`` passing in a partial sign-off.

New layout
----------

``make relayout-lane`` runs the lane's own flow on the patched RTL in
``build/eco/relayout``, with the 1.0 lane's ``floorplan.tcl``,
``floorplan.json`` and ``pins.csv`` in place of a new floorplan
(``LANE_FLOORPLAN_KEEP``). A new floorplan would have grown the outline,
because the floorplan follows the cell area (6,385 against 6,204 um2). The
run takes about five minutes to GDS and views.

The first layout used the 1.0 settings unchanged. Its clock tree took an
eighth level (278 leaf buffers for 7,752 sinks, against 221 for 7,591) and
reached the registers at 270 to 276 ps at SS, against 234 to 244 ps in the
1.0 lane. The top's tree, frozen, is balanced to the 1.0 lane, so flat
timing of the clean run of 0cb95da missed hold at FF by 9.0 ps at three of
the top's scan outputs (runs/clean_signoff_11.rst). Sink clusters of up to
60 um (``-sink_clustering_max_diameter 60``, passed to the lane's tree
stage by ``relayout-lane`` alone, so that the 1.0 lane still rebuilds to its
hash) keep seven levels at 239.6 to 251.2 ps, with the same 37.7 ps slew at
the registers. A wider slew aim of 45 ps gave seven levels too (236.6 to
249.2 ps) but 45.5 ps at the registers, and was not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 lane
     - 1.1, first layout
     - 1.1, sink clusters up to 60 um
   * - Clock tree levels, latency at SS
     - 7, 234 to 244 ps
     - 8, 270 to 276 ps
     - 7, 240 to 251 ps
   * - Utilization after placement
     - 53%
     - 55%
     - 55%
   * - Setup, hold at SS after the flow's extraction
     - +38.3 ps, +10.2 ps
     - +7.0 ps, +16.1 ps
     - +36.6 ps, +14.5 ps
   * - Sign-off setup at SS, hold at FF
     - +42.6 ps, +12.8 ps
     - +12.8 ps, +15.6 ps
     - +42.4 ps, +11.9 ps (partial run, ``parasitics`` and ``slack``)
   * - Flat timing with the top, setup and hold
     - +42.6 ps, +11.6 ps
     - +12.3 ps, -9.0 ps
     - +41.8 ps, +11.0 ps
   * - LEF abstract
     - 
     - byte-identical to 1.0's
     - byte-identical to 1.0's
   * - Scan chains
     - 16, longest 474
     - 16, longest 484
     - 16, longest 484

.. image:: lane11_route.png
   :alt: routed 1.1 lane, register files along the west edge

The picture is the routed lane of the release run (a97a3f1), drawn from its
final DEF by ``flow/picture.tcl`` and scaled down.

With the first layout the worst setup path lay in the feedforward filter,
which the change does not touch, lengthened by the later clock at its
capture end; with the shallower tree it is back near 1.0's margin.
