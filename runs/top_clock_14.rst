Top clock tree at both corners
==============================

The release 1.3 top (1f42562) was laid out again from its own placement on
the release 1.3 lane's views and GDS, with a new clock tree stage. The
placed DEF equals the release's, so only the tree, the repairs and the
routes differ. Sign-off ran on the new top with ``--only
parasitics,slack,power,clocks``, and the project's flat timing and clock
balance checks read its parasitics together with the release lane's.

Cause
-----

In release 1.3 the tree builder took the lanes' clock pins as sinks and
balanced them against the hub's flops at SS alone, from the
``max_clock_tree_path`` arc of the lane's view. The two branches are built
of different cells. The hub's branch is RVT buffers, about nine to each
flop, and the lane's own tree is eight LVT stages behind two and a half RVT
ones at the top. The means to the flops, split into cell and wire delay,
were as follows on the release's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Branch
     - SS cells
     - SS wires
     - FF cells
     - FF wires
     - FF / SS
   * - Hub, top's tree (RVT)
     - 344.7 ps
     - 35.2 ps
     - 174.2 ps
     - 25.8 ps
     - 0.53
   * - Lanes, top's tree to the lane pin (RVT)
     - 105.2 ps
     - 27.3 ps
     - 52.8 ps
     - 17.2 ps
     - 0.53
   * - Lanes, lane's own tree (LVT)
     - 219.9 ps
     - 23.7 ps
     - 128.1 ps
     - 24.7 ps
     - 0.63

The RVT cells lose half of their delay from SS to FF, the lane's tree 37 %.
At SS the branches met (lanes 376.1 ps, hub 379.9 ps), and at FF the hub
ran 22.9 ps ahead (lanes 222.9 ps, hub 200.0 ps). The 33 ps quoted before
this run took late arrivals, with the 5 % derate, and counted the hub's
388 ``adc_clk`` flops. Read that way the same run gives 240.0 and 207.0
ps. The check below takes every rising-edge ``core_clk`` flop midway
between early and late, as sign-off's mean arrival does (both read 200.0
ps for the hub at FF).

Changing the cells alone did not serve, because the builder's SS target
moved with them. With the lanes as sinks, the clock tree stage read these
means (lane pin plus the lane's own 246.6 and 155.9 ps):

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Hub SS
     - Lanes SS
     - Hub FF
     - Lanes FF
     - Difference SS, FF
   * - RVT (release 1.3)
     - 379.8 ps
     - 382.5 ps
     - 199.8 ps
     - 228.5 ps
     - +2.7, +28.7 ps
   * - LVT
     - 406.7 ps
     - 381.3 ps
     - 231.8 ps
     - 233.3 ps
     - -25.4, +1.5 ps
   * - SLVT
     - 306.9 ps
     - 364.5 ps
     - 198.7 ps
     - 234.7 ps
     - +57.6, +36.0 ps

A skew limit of 30 ps (``-max_skew``) moved the hub's SS mean by 6 to 56
ps and left none of the three within 15 ps at both corners. Built without the lanes, the hub's tree of
SLVT buffers kept 0.634 of its SS delay at FF and one of LVT buffers 0.594,
against the lane tree's 0.63.

Fix
---

The lanes' branch (the clock pin of ``u_lane0`` and the lane 1 gate's
``CLK``) is kept off the clock net while the builder builds the hub's tree
of SLVT buffers. It is then driven from the clock port by a ``BUFx12f``,
with a second one beside the lane 1 gate. Delay buffers go in one at a time
ahead of the early branch while the worse corner improves, first between
the two lanes and then between the lanes and the hub, with the lane's
registers taken midway between its view's two clock tree arcs. The stage
log:

::

   flow: lane 1 minus lane 0 ss 6.7 ff 4.9 ps with 3 delay buffers
   flow: lanes minus hub ss 194.3 ff 123.4 ps before balancing
   flow: lanes minus hub ss 4.8 ff 2.5 ps with 9 delay buffers

The nine delay buffers (``BUFx4`` SLVT) stand between the clock port and
the hub's root. The stage's estimate (+4.8 and +2.5 ps) and sign-off's
figure (-5.9 and -5.7 ps) differ by about 10 ps at both corners, because
the hub's tree reads later once routed and extracted. Release 1.3 moved by
6 ps the same way. With the balance at both corners the outputs no longer need
the extra 30 ps of hold in repair, so ``FLAT_OUTPUT_HOLD`` was removed.
Layout A below kept it and layout B did without it.

``make check-clock-balance`` compares the two means on sign-off's
parasitics and fails beyond 15 ps at SS or FF. On the release 1.3 outputs
it fails:

::

   corner lane flops  mean (ps)  hub flops  mean (ps)  difference  register files
   SS          15484      376.1       4967      379.9        -3.8           379.5
   FF          15484      222.9       4967      200.0       +22.9           222.4
   FAIL FF: the lanes' flops are clocked +22.9 ps from the hub's, beyond 15
   clock_balance: FAIL

With the top's parasitics taken away it fails at both corners on the
timer's exit code. On layout B it passes with -5.9 ps at SS and -5.7 ps at
FF. The means of the two lanes lie within 1.3 ps of each other.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Layout A
     - Layout B
   * - Lanes' mean at SS, FF
     - 376.1, 222.9 ps
     - 363.3, 222.9 ps
     - 363.2, 222.8 ps
   * - Hub's mean at SS, FF
     - 379.9, 200.0 ps
     - 369.4, 228.7 ps
     - 369.1, 228.5 ps
   * - Difference at SS, FF
     - -3.8, +22.9 ps
     - -6.1, -5.8 ps
     - -5.9, -5.7 ps
   * - Output hold in repair
     - 30 ps
     - 30 ps
     - 0
   * - Top setup (SS), hold (FF)
     - +111.8, +6.0 ps
     - not run
     - +68.6, +11.7 ps
   * - Flat setup (SS), hold (FF)
     - +47.6, +6.0 ps
     - +35.8, +3.0 ps
     - +46.8, +7.6 ps
   * - Top power
     - 64.03 mW
     - not run
     - 64.02 mW
   * - Hold buffers at the top
     - 595
     - 786 inserted
     - 679
   * - Clock buffers at the top
     - 624
     - 641
     - 641

Top setup and hold are sign-off's slack check, with the lane timed by its
views. Power is sign-off's at the workload. The logic's part fell from
3.232 to 3.224 mW, with leakage up from 0.004 to 0.031 mW on the SLVT tree
and switching down. The clock skew sign-off reports fell from 52.8 to 31.7
ps. Layout A's hold buffers are the count inserted in its logs, because its
database was not kept. Its worst flat hold was a hub scan path
(``u_regs.cfg_be_data[118]``, ``SI``).

Open
----

- The top's worst setup at SS fell from +111.8 to +68.6 ps, on the paths
  from ``m_axis_tready`` into ``u_output_merge.out_beat``, which read
  +116.0 ps in release 1.3. Their data path grew from 245 to 302 ps: hold
  repair put a buffer on it, and its first ``OR2`` is RVT where it was
  SLVT.
- Hold repair on the global routes added 535 buffers against 300 in
  release 1.3, so the top holds 84 more in all.
- Not run: a whole sign-off of the top (drc, lvs, ir, equivalence, rtl,
  gate simulation and the rest), the other project checks, the hand-off
  views and ``make check-views``. The lane was not laid out again, and its
  figures are the release's (+39.5 ps setup at SS, +8.5 ps hold at FF).
  runs/signoff.csv was not renewed.
