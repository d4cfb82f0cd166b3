Worst paths of the release sign-off
===================================

Written by checks/worst_paths_table.py from ``make report-worst-paths`` on the clean sign-off of release 1.4 (commit f52e72a, runs/clean_signoff_14.rst), which
times each level's sign-off netlist and parasitics with sign-off's own constraints and fails unless
its worst slack in each mode and corner is within 1 ps of sign-off's. Times are in ps. Skew is the
capture clock's latency less the launch clock's, before the reconvergence credit (CRPR). Names are
the last two levels of each register's hierarchy.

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
   * - 45.1
     - ``u_decision.first_i[0]`` to ``u_decision.feedback_i[21]``
     - 23
     - 866.6, 2.5
     - -47.3, 9.3
     - AND2x2 x5 139, AND3x1 x4 116, FAx1 x2 90
   * - 47.0
     - ``cfg_fe_data[10]`` to ``fe_cfg_data[10]``
     - 5
     - 187.6, 0.6
     - -47.5, 0.0
     - BUFx4 x3 123, AND2x2 x1 32, BUFx2 x1 31
   * - 47.2
     - ``cfg_fe_data[9]`` to ``fe_cfg_data[9]``
     - 5
     - 187.3, 0.5
     - -47.6, 0.0
     - BUFx4 x3 123, AND2x2 x1 32, BUFx2 x1 31
   * - 47.4
     - ``u_interpolator.held_x_i[0]`` to ``u_interpolator.out_data[6]``
     - 28
     - 887.6, 4.2
     - -39.4, 29.2
     - MAJx2 x11 409, OAI21x1 x3 63, AO21x1 x2 62
   * - 48.2
     - ``cfg_fe_data[11]`` to ``fe_cfg_data[11]``
     - 5
     - 186.5, 0.5
     - -47.6, 0.0
     - BUFx4 x3 123, AND2x2 x1 32, BUFx2 x1 30
   * - 48.3
     - ``cfg_fe_data[15]`` to ``fe_cfg_data[15]``
     - 5
     - 186.7, 0.5
     - -47.5, 0.0
     - BUFx4 x3 124, AND2x2 x1 31, BUFx2 x1 30
   * - 48.6
     - ``smp_data[5]`` to ``u_lane_input.beat_data[5]``
     - 5
     - 185.4, 0.3
     - -47.6, 0.0
     - BUFx4 x3 122, AND2x2 x1 31, BUFx2 x1 31
   * - 49.1
     - ``u_feedback.first_tap[19]`` to ``u_decision.first_i[10]``
     - 21
     - 845.0, 4.7
     - -50.9, 9.3
     - FAx1 x9 385, INVx1 x5 123, AO21x1 x2 61
   * - 49.4
     - ``u_decision.first_i[0]`` to ``u_decision.feedback_i[20]``
     - 23
     - 861.9, 2.5
     - -47.3, 9.3
     - AND2x2 x5 139, AND3x1 x4 116, FAx1 x2 90
   * - 49.8
     - ``smp_data[17]`` to ``u_lane_input.beat_data[17]``
     - 5
     - 184.6, 0.3
     - -47.5, 0.0
     - BUFx4 x3 122, AND2x2 x1 31, BUFx2 x1 30

Lane, setup at SS in shift
--------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 9045.1
     - ``u_decision.first_i[0]`` to ``u_decision.feedback_i[21]``
     - 23
     - 866.6, 2.5
     - -47.3, 9.3
     - AND2x2 x5 139, AND3x1 x4 116, FAx1 x2 90
   * - 9047.0
     - ``cfg_fe_data[10]`` to ``fe_cfg_data[10]``
     - 5
     - 187.6, 0.6
     - -47.5, 0.0
     - BUFx4 x3 123, AND2x2 x1 32, BUFx2 x1 31
   * - 9047.2
     - ``cfg_fe_data[9]`` to ``fe_cfg_data[9]``
     - 5
     - 187.3, 0.5
     - -47.6, 0.0
     - BUFx4 x3 123, AND2x2 x1 32, BUFx2 x1 31

Lane, hold at FF in func
------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 10.3
     - ``u_timing_loop.kp_1[2]`` to ``sts_data[11]``
     - 0
     - 39.4, 0.2
     - 32.4, -17.9
     - -
   * - 10.4
     - ``u_feedforward.left[273]`` to ``u_feedforward.delay_1[33]``
     - 0
     - 39.4, 0.1
     - 24.1, -12.4
     - -
   * - 10.6
     - ``u_timing_loop.cen_1[9]`` to ``u_timing_loop.previous[39]``
     - 0
     - 38.9, 0.1
     - 32.6, -19.2
     - -

Lane, hold at FF in shift
-------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 10.3
     - ``u_timing_loop.kp_1[2]`` to ``sts_data[11]``
     - 0
     - 39.4, 0.2
     - 32.4, -17.9
     - -
   * - 10.4
     - ``u_feedforward.left[273]`` to ``u_feedforward.delay_1[33]``
     - 0
     - 39.4, 0.1
     - 24.1, -12.4
     - -
   * - 10.6
     - ``u_timing_loop.cen_1[9]`` to ``u_timing_loop.previous[39]``
     - 0
     - 38.9, 0.1
     - 32.6, -19.2
     - -

Top, setup at SS in func
------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 119.7
     - ``scan_in[30]`` to ``u_lane1/scan_in[14]``
     - 2
     - 81.1, 5.8
     - -285.6, 0.0
     - BUFx3 x2 60
   * - 121.4
     - ``m_axis_tready`` to ``u_output_merge.out_beat[3]``
     - 9
     - 266.8, 1.4
     - -63.7, 0.0
     - BUFx4 x2 84, OR2x4 x1 38, OR2x6 x1 34
   * - 125.9
     - ``scan_in[15]`` to ``u_lane0/scan_in[15]``
     - 1
     - 82.8, 2.1
     - -282.9, 0.0
     - BUFx3 x1 41
   * - 127.9
     - ``scan_in[14]`` to ``u_lane0/scan_in[14]``
     - 1
     - 72.1, 2.1
     - -282.9, 0.0
     - BUFx3 x1 32
   * - 128.3
     - ``scan_in[1]`` to ``u_lane0/scan_in[1]``
     - 2
     - 92.2, 6.1
     - -282.9, 0.0
     - BUFx3 x1 39, BUFx6f x1 32
   * - 129.2
     - ``scan_in[2]`` to ``u_lane0/scan_in[2]``
     - 2
     - 82.4, 6.1
     - -282.9, 0.0
     - BUFx6f x1 32, BUFx3 x1 31
   * - 129.6
     - ``scan_in[31]`` to ``u_lane1/scan_in[15]``
     - 2
     - 81.0, 4.7
     - -285.6, 0.0
     - BUFx3 x1 32, BUFx2 x1 30
   * - 129.6
     - ``scan_in[3]`` to ``u_lane0/scan_in[3]``
     - 1
     - 92.3, 1.1
     - -282.9, 0.0
     - BUFx3 x1 54
   * - 130.2
     - ``scan_in[13]`` to ``u_lane0/scan_in[13]``
     - 2
     - 82.3, 6.8
     - -282.9, 0.0
     - BUFx3 x1 32, BUFx6f x1 31
   * - 131.4
     - ``u_regs.l1_reset_done`` to ``scan_out[24]``
     - 8
     - 336.9, 12.6
     - 10.9, 0.0
     - BUFx4 x2 86, AND2x2 x1 39, OR2x2 x1 30

Top, setup at SS in func_l1off
------------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 121.4
     - ``m_axis_tready`` to ``u_output_merge.out_beat[3]``
     - 9
     - 266.8, 1.4
     - -63.7, 0.0
     - BUFx4 x2 84, OR2x4 x1 38, OR2x6 x1 34
   * - 125.9
     - ``scan_in[15]`` to ``u_lane0/scan_in[15]``
     - 1
     - 82.8, 2.1
     - -282.9, 0.0
     - BUFx3 x1 41
   * - 127.9
     - ``scan_in[14]`` to ``u_lane0/scan_in[14]``
     - 1
     - 72.1, 2.1
     - -282.9, 0.0
     - BUFx3 x1 32

Top, setup at SS in shift
-------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 4619.7
     - ``scan_in[30]`` to ``u_lane1/scan_in[14]``
     - 2
     - 81.1, 5.8
     - -285.6, 0.0
     - BUFx3 x2 60
   * - 4625.9
     - ``scan_in[15]`` to ``u_lane0/scan_in[15]``
     - 1
     - 82.8, 2.1
     - -282.9, 0.0
     - BUFx3 x1 41
   * - 4627.9
     - ``scan_in[14]`` to ``u_lane0/scan_in[14]``
     - 1
     - 72.1, 2.1
     - -282.9, 0.0
     - BUFx3 x1 32

Top, hold at FF in func
-----------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 10.3
     - ``scan_in[32]`` to ``u_output_merge.spare_beat[25]``
     - 2
     - 49.8, 13.7
     - 34.2, 0.0
     - BUFx2 x1 21, BUFx16f x1 19
   * - 10.5
     - ``scan_in[36]`` to ``u_regs.lane_rst_n[1]``
     - 2
     - 43.1, 10.3
     - 23.5, 0.0
     - BUFx4 x1 21, BUFx2 x1 20
   * - 11.0
     - ``u_output_merge.in_data[30]`` to ``u_output_merge.hold_data[23]``
     - 0
     - 39.8, 0.3
     - 44.3, -29.8
     - -

Top, hold at FF in func_l1off
-----------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 10.3
     - ``scan_in[32]`` to ``u_output_merge.spare_beat[25]``
     - 2
     - 49.8, 13.7
     - 34.2, 0.0
     - BUFx2 x1 21, BUFx16f x1 19
   * - 10.5
     - ``scan_in[36]`` to ``u_regs.lane_rst_n[1]``
     - 2
     - 43.1, 10.3
     - 23.5, 0.0
     - BUFx4 x1 21, BUFx2 x1 20
   * - 11.0
     - ``u_output_merge.in_data[30]`` to ``u_output_merge.hold_data[23]``
     - 0
     - 39.8, 0.3
     - 44.3, -29.8
     - -

Top, hold at FF in shift
------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Start, end
     - Stages
     - Cell, wire
     - Skew, CRPR
     - Slowest cells
   * - 10.3
     - ``scan_in[32]`` to ``u_output_merge.spare_beat[25]``
     - 2
     - 49.8, 13.7
     - 34.2, 0.0
     - BUFx2 x1 21, BUFx16f x1 19
   * - 10.5
     - ``scan_in[36]`` to ``u_regs.lane_rst_n[1]``
     - 2
     - 43.1, 10.3
     - 23.5, 0.0
     - BUFx4 x1 21, BUFx2 x1 20
   * - 11.0
     - ``u_output_merge.in_data[30]`` to ``u_output_merge.hold_data[23]``
     - 0
     - 39.8, 0.3
     - 44.3, -29.8
     - -
