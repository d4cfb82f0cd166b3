Worst paths of the release sign-off
===================================

Written by checks/worst_paths_table.py from ``make report-worst-paths`` on the clean sign-off of release 1.3 (commit 04d1137, runs/clean_signoff_13.rst), with the report as fixed in commit 1f42562, which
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
   * - 39.5
     - ``cfg_fe_data[8]`` to ``fe_cfg_data[8]``
     - 6
     - 189.6, 0.4
     - -53.2, 0.0
     - BUFx2 x4 119, BUFx4 x1 39, AND2x2 x1 30
   * - 39.9
     - ``cfg_fe_data[9]`` to ``fe_cfg_data[9]``
     - 6
     - 189.1, 0.4
     - -53.2, 0.0
     - BUFx2 x4 119, BUFx4 x1 39, AND2x2 x1 30
   * - 42.7
     - ``cfg_fe_data[11]`` to ``fe_cfg_data[11]``
     - 5
     - 184.9, 0.4
     - -52.9, 0.0
     - BUFx4 x3 123, BUFx2 x1 31, AND2x2 x1 29
   * - 43.4
     - ``smp_data[2]`` to ``u_lane_input.beat_data[2]``
     - 5
     - 183.5, 0.3
     - -54.6, 0.0
     - BUFx4 x3 121, AND2x2 x1 31, BUFx2 x1 30
   * - 43.5
     - ``cfg_fe_data[14]`` to ``fe_cfg_data[14]``
     - 5
     - 184.2, 0.5
     - -52.9, 0.0
     - BUFx4 x3 123, BUFx2 x1 30, AND2x2 x1 30
   * - 43.7
     - ``smp_data[16]`` to ``u_lane_input.beat_data[16]``
     - 5
     - 183.3, 0.2
     - -54.6, 0.0
     - BUFx4 x3 122, AND2x2 x1 30, BUFx2 x1 30
   * - 43.8
     - ``smp_data[19]`` to ``u_lane_input.beat_data[19]``
     - 5
     - 183.1, 0.2
     - -54.5, 0.0
     - BUFx4 x3 121, AND2x2 x1 30, BUFx2 x1 30
   * - 43.9
     - ``smp_data[1]`` to ``u_lane_input.beat_data[1]``
     - 5
     - 183.2, 0.1
     - -54.7, 0.0
     - BUFx4 x3 121, AND2x2 x1 31, BUFx2 x1 30
   * - 44.2
     - ``smp_data[22]`` to ``u_lane_input.beat_data[22]``
     - 5
     - 183.3, 0.2
     - -54.6, 0.0
     - BUFx4 x3 121, AND2x2 x1 31, BUFx2 x1 30
   * - 44.6
     - ``cfg_fe_data[13]`` to ``fe_cfg_data[13]``
     - 5
     - 183.3, 0.4
     - -52.9, 0.0
     - BUFx4 x3 122, BUFx2 x1 30, AND2x2 x1 29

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
   * - 9039.5
     - ``cfg_fe_data[8]`` to ``fe_cfg_data[8]``
     - 6
     - 189.6, 0.4
     - -53.2, 0.0
     - BUFx2 x4 119, BUFx4 x1 39, AND2x2 x1 30
   * - 9039.9
     - ``cfg_fe_data[9]`` to ``fe_cfg_data[9]``
     - 6
     - 189.1, 0.4
     - -53.2, 0.0
     - BUFx2 x4 119, BUFx4 x1 39, AND2x2 x1 30
   * - 9042.7
     - ``cfg_fe_data[11]`` to ``fe_cfg_data[11]``
     - 5
     - 184.9, 0.4
     - -52.9, 0.0
     - BUFx4 x3 123, BUFx2 x1 31, AND2x2 x1 29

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
   * - 8.5
     - ``cfg_fe_data[2]`` to ``fe_cfg_data[2]``
     - 2
     - 37.1, 3.3
     - 18.0, 0.0
     - BUFx4 x1 18, AND2x2 x1 18
   * - 8.8
     - ``cfg_be_data[14]`` to ``be_cfg_data[14]``
     - 3
     - 44.4, 2.2
     - 20.1, 0.0
     - BUFx2 x2 28, AND2x2 x1 16
   * - 9.3
     - ``scan_in[5]`` to ``sts_field_q[1]``
     - 4
     - 49.7, 0.2
     - 20.3, 0.0
     - BUFx2 x4 47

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
   * - 8.5
     - ``cfg_fe_data[2]`` to ``fe_cfg_data[2]``
     - 2
     - 37.1, 3.3
     - 18.0, 0.0
     - BUFx4 x1 18, AND2x2 x1 18
   * - 8.8
     - ``cfg_be_data[14]`` to ``be_cfg_data[14]``
     - 3
     - 44.4, 2.2
     - 20.1, 0.0
     - BUFx2 x2 28, AND2x2 x1 16
   * - 9.3
     - ``scan_in[5]`` to ``sts_field_q[1]``
     - 4
     - 49.7, 0.2
     - 20.3, 0.0
     - BUFx2 x4 47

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
   * - 111.8
     - ``scan_in[3]`` to ``u_lane0/scan_in[3]``
     - 2
     - 104.1, 9.6
     - -286.1, 0.0
     - BUFx2 x1 55, BUFx6f x1 37
   * - 116.0
     - ``m_axis_tready`` to ``u_output_merge.out_beat[11]``
     - 7
     - 241.2, 4.0
     - -76.1, 0.0
     - OA332x1 x1 66, OR2x2 x2 64, BUFx6f x1 44
   * - 116.7
     - ``m_axis_tready`` to ``u_output_merge.out_beat[5]``
     - 7
     - 240.4, 4.2
     - -75.9, 0.0
     - OA332x1 x1 66, OR2x2 x2 64, BUFx6f x1 44
   * - 117.9
     - ``m_axis_tready`` to ``u_output_merge.out_beat[14]``
     - 7
     - 239.0, 3.4
     - -77.5, 0.0
     - OA332x1 x1 65, OR2x2 x2 64, BUFx6f x1 44
   * - 118.1
     - ``u_regs.l1_reset_done`` to ``scan_out[16]``
     - 7
     - 362.0, 10.1
     - 20.2, 0.0
     - BUFx3 x2 93, AO21x2 x1 49, BUFx4 x1 46
   * - 118.1
     - ``m_axis_tready`` to ``u_output_merge.out_beat[0]``
     - 7
     - 240.0, 3.9
     - -75.7, 0.0
     - OA332x1 x1 66, OR2x2 x2 64, BUFx6f x1 44
   * - 118.3
     - ``m_axis_tready`` to ``u_output_merge.out_beat[1]``
     - 7
     - 239.9, 3.8
     - -75.7, 0.0
     - OA332x1 x1 66, OR2x2 x2 64, BUFx6f x1 44
   * - 118.7
     - ``m_axis_tready`` to ``u_output_merge.out_beat[4]``
     - 7
     - 241.5, 3.1
     - -74.9, 0.0
     - OA332x1 x1 67, OR2x2 x2 64, BUFx6f x1 44
   * - 118.7
     - ``m_axis_tready`` to ``u_output_merge.out_beat[10]``
     - 7
     - 238.8, 4.0
     - -76.1, 0.0
     - OA332x1 x1 65, OR2x2 x2 64, BUFx6f x1 44
   * - 118.8
     - ``m_axis_tready`` to ``u_output_merge.out_beat[2]``
     - 7
     - 240.8, 3.8
     - -74.9, 0.0
     - OA332x1 x1 67, OR2x2 x2 64, BUFx6f x1 44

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
   * - 111.8
     - ``scan_in[3]`` to ``u_lane0/scan_in[3]``
     - 2
     - 104.1, 9.6
     - -286.1, 0.0
     - BUFx2 x1 55, BUFx6f x1 37
   * - 116.0
     - ``m_axis_tready`` to ``u_output_merge.out_beat[11]``
     - 7
     - 241.2, 4.0
     - -76.1, 0.0
     - OA332x1 x1 66, OR2x2 x2 64, BUFx6f x1 44
   * - 116.7
     - ``m_axis_tready`` to ``u_output_merge.out_beat[5]``
     - 7
     - 240.4, 4.2
     - -75.9, 0.0
     - OA332x1 x1 66, OR2x2 x2 64, BUFx6f x1 44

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
   * - 4611.8
     - ``scan_in[3]`` to ``u_lane0/scan_in[3]``
     - 2
     - 104.1, 9.6
     - -286.1, 0.0
     - BUFx2 x1 55, BUFx6f x1 37
   * - 4622.8
     - ``scan_in[28]`` to ``u_lane1/scan_in[12]``
     - 1
     - 80.2, 8.1
     - -289.6, 0.0
     - BUFx3 x1 59
   * - 4624.8
     - ``scan_in[26]`` to ``u_lane1/scan_in[10]``
     - 1
     - 80.9, 4.8
     - -289.6, 0.0
     - BUFx3 x1 55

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
   * - 6.0
     - ``adc_in_data[178]`` to ``u_adc_west.out_data[178]``
     - 1
     - 36.9, 0.5
     - 17.1, 0.0
     - BUFx2 x1 22
   * - 7.1
     - ``adc_in_data[190]`` to ``u_adc_west.out_data[190]``
     - 1
     - 38.1, 0.7
     - 17.5, 0.0
     - BUFx2 x1 23
   * - 7.2
     - ``adc_in_data[1]`` to ``u_adc_west.out_data[1]``
     - 1
     - 37.4, 0.6
     - 16.3, 0.0
     - BUFx2 x1 22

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
   * - 6.0
     - ``adc_in_data[178]`` to ``u_adc_west.out_data[178]``
     - 1
     - 36.9, 0.5
     - 17.1, 0.0
     - BUFx2 x1 22
   * - 7.1
     - ``adc_in_data[190]`` to ``u_adc_west.out_data[190]``
     - 1
     - 38.1, 0.7
     - 17.5, 0.0
     - BUFx2 x1 23
   * - 7.2
     - ``adc_in_data[1]`` to ``u_adc_west.out_data[1]``
     - 1
     - 37.4, 0.6
     - 16.3, 0.0
     - BUFx2 x1 22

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
   * - 6.0
     - ``adc_in_data[178]`` to ``u_adc_west.out_data[178]``
     - 1
     - 36.9, 0.5
     - 17.1, 0.0
     - BUFx2 x1 22
   * - 7.1
     - ``adc_in_data[190]`` to ``u_adc_west.out_data[190]``
     - 1
     - 38.1, 0.7
     - 17.5, 0.0
     - BUFx2 x1 23
   * - 7.2
     - ``adc_in_data[1]`` to ``u_adc_west.out_data[1]``
     - 1
     - 37.4, 0.6
     - 16.3, 0.0
     - BUFx2 x1 22
