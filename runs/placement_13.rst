Release 1.3 placement at the new outline
========================================

Both levels were placed at the 52 % outline (lane 117.504 x 136.080 um, die 280.80 x 140.40 um) with the
release 1.2 flow unchanged apart from the floorplan inputs, in the working build of commit 5f56f8f, and judged
at placement and global route before either was routed. Release 1.2's figures come from its own make at
6fcc68d (``make start12``), which built both DEF files equal to the 1.2 release run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 outline
     - Release 1.3 outline
   * - Lane placed, setup at SS (flow)
     - +39.4 ps
     - +41.6 ps
   * - Lane placed area, utilization (flow)
     - 8,023 um2, 50 %
     - 8,021 um2, 52 %
   * - Lane global route, setup SS and hold FF (flow)
     - +7.0, +10.7 ps
     - +19.3, +10.9 ps
   * - Lane global route, usage and overflow
     - 20.4 %, 0
     - 21.5 %, 0
   * - Lane hold buffers after the tree
     - 1,226
     - 1,207
   * - Top placed, setup at SS (flow)
     - +150.6 ps
     - +161.7 ps
   * - Top global route, usage and overflow
     - 17.3 %, 2 edges
     - 17.8 %, 20 edges
   * - Floorplan check
     - (1.2 rule)
     - lane 51.9 % placed; flattened 51.3 %, hub 49.8 % placed

The lane's placement (runs/lane13_place.png) keeps the 1.2 picture: the macro pairs at the north and south
edges, the decision stage between them, the front end against the east edge. The channel between the rows is
66.7 um, 4.3 um narrower. Global routing left no overflow and used M3 and M4 at 26 % and 25 %; the tightest
gcell is at the south edge beside ``u_ffe_taps`` (117 % of what the detailed router can fill, 0.5 % of the die
above 100 %), as in 1.2 (118 %)::

   M2              456427         65293           14.31%             0 /  0 /  0
   M3              573968        151290           26.36%             0 /  0 /  0
   M4              499518        126994           25.42%             0 /  0 /  0
   M5              442830         80579           18.20%             0 /  0 /  0
   Tightest area (29.6, 0.0) (31.9, 2.3) um: 117% of what detailed routing can fill; 0.5% of the die is above 100%.

The hub is 41.472 um wide against 46.656 um (runs/top13_place.png). Its global route left 20 gcell edges short
of a track against 2 in 1.2, 9 of them on M3 and 5 on M5, with the tightest gcell in the middle of the hub at
(130.0, 62.7) um (108 %, 0.1 % of the die above 100 %). Where they lie was not read further. The detailed router cleared them
in three passes (113, 60, 0 violations), so the top went on to routing unchanged.

Placed timing was read at SS from the flow's reports; both levels gained a little from shorter wires. Both
were routed next, and the lane's routed hold buffers (1,207, by end point in runs/clean_signoff_13.rst) stay
under the 1,350 goal without a change to the flow.
