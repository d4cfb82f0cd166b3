Spare islands at placement, release 1.4
=======================================

Release 1.4 places spare islands into both levels' base layers after the taps
and before global placement (``flow/spares.tcl``, settings ``SPARE_*`` of each
level). The figures below were read from the placed databases
(``9_detail_place.def``) of the working build of commit f52e72a, whose routed
lane and top DEF files the release run rebuilt byte for byte
(runs/clean_signoff_14.rst).

.. image:: lane14_place.png
   :alt: placed lane with its 36 spare islands marked, register files on the west edge

.. image:: top14_place.png
   :alt: placed top, the hub's 12 spare islands in two columns between the lanes

Islands
-------

``make report-spares`` (checks/spares.py) reads the islands from each placed
database::

   islands 36, spare cells 504 of 42845 standard cells (1.18%)
   spare area 53.5 um2, 0.35% of the 15447 um2 core (1.080 1.080 116.424 135.000)
   reach 14.7 um at (36.86, 24.32), limit 20.0 um
   demod_lane spares: PASS, 0 faults
   islands 12, spare cells 168 of 12769 standard cells (1.32%)
   spare area 17.8 um2, 0.32% of the 5644 um2 core (119.664 2.160 161.136 138.240)
   reach 14.2 um at (119.664, 138.24), limit 20.0 um
   demod spares: PASS, 0 faults

The cell shares are of the placed cells, before the clock tree and the hold
buffers. Every island holds the planned mix, every spare is fixed, and the
reach is the largest distance from any point of the core (a 0.25 um grid,
register files included) to the nearest island's outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Spare flops
     - Spare area
     - Reach
   * - Lane
     - 36
     - 504
     - 36
     - 53.5 um2 (0.35 %)
     - 14.7 um
   * - Hub
     - 12
     - 168
     - 12
     - 17.8 um2 (0.32 %)
     - 14.2 um

The first lane run with islands gave 820 tie cells where release 1.3 had 208:
the repair after placement split each island's tie nets into a tie cell a load.
The tie nets are now marked as not to be touched, and the lane keeps 280 tie
cells (208 of the design and 72 of the islands).

Floorplan check
---------------

The floorplan check holds each level's logic to 54 % of its core and its
spares to at most 0.5 % on top::

   utilization: logic 53.4% as sized, 51.8% placed, spares 0.35% on top
   demod_lane: PASS, 0 misses
   utilization: flattened 52.3% as sized, 51.7% placed with spares; hub logic 53.9% as sized, 50.2% placed, spares 0.32% on top
   demod: PASS, 0 misses

Both new checks were run on bad inputs. A copy of the lane settings with
nine rows of islands fails the floorplan check::

   MISS spares: 80.3 um2 planned, 0.52% of the level's core, over 0.5%
   MISS spares: 53.54 um2 placed against 80.31 um2 planned
   demod_lane: FAIL, 2 misses

A copy of the placed lane DEF with island 00 (the south-west corner) removed
fails the spares check::

   FAULT 35 islands, the settings place 36
   FAULT the point (1.08, 1.08) lies 26.5 um from the nearest island, over 20.0 um
   demod_lane spares: FAIL, 2 faults

Removing an inner island leaves its place within 19.2 um of a neighbour, so the
corner island was the one to take out.

The spares check also faults an island that lies in any region of the
layout, which at the top are ``PD_L1`` and the fences of the ADC bus and the
lane 1 clamps. Added after the release run, it passed on the release run's
placed DEF files of both levels and, on a copy of the top's with the
``PD_L1`` region widened west to x = 150 um, faulted the six islands of the
east column (``FAULT island 07 lies in the region PD_L1``).

Sign-off on the spared levels
-----------------------------

``signoff run --only structure,equiv,rtl,frozen`` on the first spared lane
and top passed every item. ``equiv`` proved 7,742 of 7,742 lane registers'
clocks and resets, the count of the synthesized netlist, and the 36 spare
flops had no match and were not compared. ``structure`` found no unread
input, constant output or undriven net among the tied gates. No entry was
added to either configuration.
