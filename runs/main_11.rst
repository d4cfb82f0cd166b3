Release 1.1 as the main line
============================

Release 1.1 kept its acquisition change as patches on the 1.0 RTL and laid the lane out again from a
copy of the sources, on the 1.0 lane's floorplan files and with its sink clusters passed to that one
layout. On the main line the patches are part of ``rtl/`` and ``tb/``, the lane's outline, macro places
and pin table are committed (``flow/floorplan/demod_lane``), and the 60 um sink clusters are a lane
setting. ``make signoff`` builds both levels and signs them off under the level names ``demod_lane``
and ``demod``.

Rebuild
-------

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 0d7f289 with an empty build
folder. It took 52.3 minutes and ended ``signoff: every level and check passed``::

   SIGNOFF PASS demod_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: all passed

The lane's final DEF is release 1.1's byte for byte::

   c19a93e0e11fbb0df508d8bc7ac4ea0cd0f3fb33b33a2e5a2f448635007cd3c7  build/pnr/demod_lane/13_final.def

The top's is not (382967df... against 8b56c703...). Release 1.1 kept the 1.0 top's layout and merged it
with the new lane, while the main line lays the top out on the views of the lane it has. Its synthesis
reads the 1.1 lane's timing views, so the netlist differs (18,846 cells against 19,441) and placement,
tree and repairs follow. The figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Main line rebuilt
   * - Lane power, setup at SS, hold at FF
     - 37.77 mW, +42.4 ps, +11.9 ps
     - 37.77 mW, +42.4 ps, +11.9 ps
   * - Top power at the workload
     - 85.07 mW
     - 85.09 mW
   * - Top setup at SS, hold at FF
     - +61.3 ps, +13.7 ps
     - +92.5 ps, +9.4 ps
   * - Flat timing, setup and hold
     - +41.8 ps, +11.0 ps
     - +41.8 ps, +9.4 ps
   * - IR drop at 1.25 times, VDD and VDD_L1
     - 1.65 %, 1.41 %
     - 1.65 %, 1.41 %

The record check was not applicable, because the run wrote its figures into ``runs/signoff.csv`` under
the restored level names. The frozen check was not applicable, because the main line's configurations
held no ``[frozen]`` table at that commit. The lane's could not have used release 1.1's lane as its start,
since sign-off refuses a start equal to the final layout.

Starts of release 1.2
---------------------

Release 1.2 compares both levels with release 1.1's layouts. ``make start11`` extracts commit bc52714,
runs that release's own steps one make at a time and holds the two DEF files to
``flow/starts/release_11.sha256``. The first try ran the steps in one make, so the top's synthesis found
no lane views when make started, and the top came out different (427787a7...). Run as the release's
sign-off ran them, both matched::

   eco/relayout/pnr/demod_lane/13_final.def: OK
   pnr/demod/12_final.def: OK
