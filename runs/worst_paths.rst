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
give. SLVT cells already make up two thirds of these paths. The capture
flops are clocked about 33 ps before the launch flops, and CRPR returns 9
to 26 ps of that. Why the tree clocks the product registers early was not
examined.

Next, in order: swap the remaining LVT full adders on paths 1, 2 and 5 to
SLVT (the lane is at 13 % SLVT against a limit of 32 %); duplicate the
OR2x2 that drives 22 loads early in paths 1 and 2; and, for more margin, split
the final adder of the matched filter's products into its own stage, which
is an RTL change.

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
