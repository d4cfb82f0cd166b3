Worst paths of the clean sign-off
=================================

``make report-worst-paths`` times each level's sign-off netlist and
parasitics with sign-off's own constraints for each mode and corner, and
fails unless its worst slack is within 1 ps of sign-off's. The tables
below come from the clean run (runs/clean_signoff.rst). Times are in ps.
Skew is the capture clock's latency less the launch clock's, before the
reconvergence credit (CRPR).

Lane, setup at SS in func
-------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 42.6
     - matched filter ``coef_2[23]`` to ``product_i_3[67]``
     - 26
     - 886, 5
     - -33, 26
     - FAx1 x7 250, MAJx2 x7 202
   * - 43.8
     - ``coef_2[23]`` to ``product_i_3[68]``
     - 26
     - 884, 5
     - -33, 26
     - FAx1 x7 263, MAJx2 x8 242
   * - 45.4
     - matched filter ``product_q_3[0]`` to ``acc_mid_q[25]``
     - 32
     - 867, 5
     - -35, 17
     - FAx1 x5 160, MAJx2 x5 156
   * - 46.0
     - feedback filter ``level_q[1][2]`` to ``product_q[1][21]``
     - 25
     - 862, 6
     - -36, 9
     - FAx1 x5 262, MAJx2 x5 147
   * - 46.6
     - ``coef_2[34]`` to ``product_i_3[90]``
     - 26
     - 866, 5
     - -33, 17
     - FAx1 x10 334, MAJx2 x6 180
   * - 47.4
     - ``product_q_3[0]`` to ``acc_mid_q[24]``
     - 32
     - 867, 5
     - -35, 17
     - MAJx2 x6 190, FAx1 x5 160
   * - 48.6
     - ``coef_2[2]`` to ``product_i_3[22]``
     - 22
     - 889, 6
     - -34, 26
     - FAx1 x4 234, MAJx2 x6 214
   * - 48.6
     - feedforward filter ``samples[32]`` to ``product_qq[1][25]``
     - 28
     - 863, 9
     - -34, 18
     - MAJx2 x10 295, FAx1 x6 160
   * - 48.9
     - interpolator ``held_x_i[0]`` to ``out_data[3]``
     - 26
     - 863, 4
     - -31, 9
     - MAJx2 x6 253, OR2x2 x3 99
   * - 48.9
     - decision stage ``operand_q[2]`` to ``product_qs[22]``
     - 25
     - 867, 6
     - -35, 22
     - MAJx2 x11 332, FAx1 x3 150

Each path is a whole multiply or multiply-add in one pipeline stage: the
carry-save rows and then a ripple carry through FAx1 and MAJx2 cells. Cells
take 860 to 890 ps and wire under 10 ps, so placement has nothing left to
give. SLVT cells already make up two thirds of these paths. The skew
column compares the capture clock at its earliest with the launch clock at
its latest; the tree itself clocks both ends of every path within 3 ps of
each other, and what CRPR leaves of the -33 ps is 7 to 27 ps (below).

Next, in order: swap the remaining LVT full adders on paths 1, 2 and 5 to
SLVT (the lane is at 13 % SLVT against a limit of 32 %); duplicate the
OR2x2 that drives 22 loads early in paths 1 and 2; and, for more margin, split
the final adder of the matched filter's products into its own stage, which
is an RTL change.

Clock of the lane's worst paths
-------------------------------

``flow/10_cts.tcl`` builds the lane's one tree with
``clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4 BUFx8
BUFx12 BUFx16f, LVT} -max_skew 30`` (``CTS_MAX_SKEW`` in
``flow/settings/demod_lane.tcl``) and asks for no useful skew. The builder
groups the registers by location under leaf buffers of at most 64 pins,
aiming at a 37.5 ps slew, and the levels above follow the leaves'
locations. Its log (``10_cts.log``) says the 34 ps that it keeps back for
legalizing and routing took up the whole 30 ps limit, so it built a
balanced tree with no skew on purpose ("A limit of about 43 ps leaves
room"): seven buffers from the port to every register, 234 to 244 ps at SS
by its estimate. No clock gate lies on these paths; the register files'
gates hang two levels higher, to balance the macros' own clock tree.

The routed lane (``13_final.odb``) was read in laypnr with the slow
Liberty, ``constraints/demod_lane.sdc`` in func, and sign-off's SS
extraction, which gives sign-off's ten slacks to 0.1 ps; the flow's
``13_final_ss.spef`` gives clock arrivals within 1 ps of these. Without the
derates the 7,581 registers are clocked at 217.0 to 237.1 ps (standard
deviation 2.9 ps), and the matched filter's coefficient, product and
accumulator registers at 220.7, 220.8 and 221.1 ps on average. The capture
registers are not clocked early.

The -33 ps is the timer's pessimism over about 220 ps of insertion delay:
the capture clock is taken at its earliest and the launch clock at its
latest. The 5 % derates of the constraints make -21 to -22 ps of it. The
other -12 to -14 ps come from the Liberty's clock pin capacitance ranges:
the early path takes the low end (0.32 against 0.45 fF on an SDFHx1 clock
pin), so every clock net loads its driver less. CRPR returns both only on
the part of the tree common to the two registers. Common is the last
buffer on both clock paths (level 0 is ``clkbuf_0`` beside the port, level 6
the leaf), Apart the distance between the two registers in um, and No
derates the launch and capture arrivals without derates:

.. list-table::
   :header-rows: 1

   * - Path
     - Common
     - Apart
     - No derates
     - Skew, CRPR
     - Left
   * - 1 ``coef_2[23]`` to ``product_i_3[67]``
     - ``clkbuf_5_8__f``, 5
     - 19.7
     - 220.9, 221.4
     - -33.1, 25.9
     - -7.2
   * - 3 ``product_q_3[0]`` to ``acc_mid_q[25]``
     - ``clkbuf_3_1_0``, 3
     - 35.4
     - 221.9, 220.2
     - -35.0, 17.2
     - -17.8
   * - 4 ``level_q[1][2]`` to ``product_q[1][21]``
     - ``clkbuf_1_0_0``, 1
     - 24.1
     - 226.4, 226.4
     - -35.5, 9.0
     - -26.6
   * - 8 ``samples[32]`` to ``product_qq[1][25]``
     - ``clkbuf_3_0__f``, 3
     - 24.1
     - 224.9, 226.3
     - -34.1, 18.0
     - -16.1
   * - 9 ``held_x_i[0]`` to ``out_data[3]``
     - ``clkbuf_1_0_0``, 1
     - 15.5
     - 219.3, 222.2
     - -31.3, 9.0
     - -22.3
   * - 10 ``operand_q[2]`` to ``product_qs[22]``
     - ``clkbuf_4_0_0``, 4
     - 24.0
     - 223.1, 223.4
     - -34.6, 22.0
     - -12.6

Paths 1 and 2, the worst, and path 7 part only at the leaves under
``clkbuf_5_8__f`` at (98, 33). On path 1 ``clkbuf_leaf_78`` clocks the
coefficient (37 registers in 11.6 by 10.8 um, 48 um of wire) and
``clkbuf_leaf_73`` the products (40 registers in 7.1 by 8.4 um, 32 um), at
218.8 and 220.4 ps without derates. These paths keep 7 to 8 ps after CRPR;
the tree costs the worst path little.

Paths 4 and 9 part at level 1 although their registers lie 24 and 16 um
apart, because the builder groups by location alone. Under
``clkbuf_1_0_0``, ``clkbuf_2_0_0`` at (74, 46) clocks 4,489 registers in
the lower and right part of the lane (y 1 to 111 um), ``clkbuf_2_1_0`` at
(74, 118) 2,452 in the upper left (y 59 to 137), and ``clkbuf_2_2_0``
beside it 650 in the top right corner (x 66 to 117, y 106 to 139). Their
borders run through the feedback filter and the interpolator. The feedback
filter's ``level_q[1][2]`` at (16, 97) is clocked through ``clkbuf_2_1_0``
by way of (42, 107), (25, 118) and (19, 100), and ``product_q[1][21]`` at
(6, 82) through ``clkbuf_2_0_0`` by way of (35, 39), (22, 40) and (22, 59).
The interpolator's ``held_x_i[0]`` at (92, 109) hangs on ``clkbuf_2_1_0``
and ``out_data[3]`` at (106, 110) on ``clkbuf_2_2_0``. These two paths
keep 22 to 27 ps, against 15 to 18 ps where the pair parts at level 3.

What the next layout of the lane would change:

- Useful skew: ``-useful_skew`` with ``-max_skew`` raised to the 43 ps that
  the builder asks for, so that it can clock the product registers later.
  In the routed lane the paths out of the capture registers of paths 1, 3,
  4, 8, 9 and 10 have 246 to 675 ps of setup slack at SS, and the paths
  into them 36 to 99 ps of hold slack at FF. ``clkbuf_leaf_73`` also clocks
  the ``sym_data`` port registers, which sign-off's port skew check holds
  within 50 ps of the other port registers, so the product registers would
  need leaves of their own.
- Clustering by path: group each multiplier's operand and product
  registers in placement (feedback filter, interpolator, decision stage,
  the matched filter's accumulators), so that the builder puts them under
  one level 5 buffer. CRPR would then return about 26 ps instead of 9 to
  22 ps, 4 to 17 ps more on paths 3 to 6 and 8 to 10. Paths 1, 2 and 7
  get that much already, so of these three changes only useful skew
  moves the lane's worst slack much.
- A shallower tree: about 15 % of the latency below the parting point is
  lost to the early and late analysis. The tree takes seven levels of 23
  to 40 ps each across the 119 by 140 um lane, and four buffers near the
  root drive only one other (``clkbuf_0``, ``clkbuf_2_1_0``,
  ``clkbuf_2_2_0``, ``clkbuf_3_3__f``). Each level less would save about
  4 ps on pairs that part near the root.

The derates themselves are sign-off's constraints, not the layout's.

Top, setup at SS in func
------------------------

All ten run from the port ``m_axis_tready`` to the output merge's
``out_beat`` register, at 61.0 to 68.5 ps, through nine RVT cells. The port
budget takes 500 ps. The capture flops are clocked 54 ps before the mean
clock arrival that the budget refers to, and the logic takes about 320 ps:
the port buffer (33), two hold buffers (54), an OR2x6 driving 26 loads (62)
and an OA332x1 (71).

Next: duplicate the OR2x6 and move the OR2 and OA332 cells to LVT while
watching hold at FF (19.5 ps on ``out_beat[14]``), or register
``m_axis_tready`` in a skid buffer, which is an RTL change.

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Slack
     - Path
     - Limited by
   * - ``demod_lane``
     - func, shift
     - 12.9
     - ``scan_in[13]`` to the ``SI`` pin of ``fe_cfg_data[8]``, an input
       buffer and one hold buffer
     - capture clocked 17.6 ps after the port's reference; the ``SI`` hold
       check stands in func too, with ``scan_en`` at 0
   * - ``demod``
     - func, func_l1off, shift
     - 13.7
     - ``adc_in_data[19]`` to ``u_adc_west.out_data[19]``, one BUFx3
     - capture clocked 13.1 ps after the port's reference

Flat timing across both levels (``make check-flat-timing``) reads +11.6 ps
of hold at FF in func and shift, 1.2 ps under the lane alone, which the
lane's margin covers.
