Release 1.1 power and flop population, before clock gating
==========================================================

Measured on the clean sign-off of release 1.1, commit bc52714
(its folders build/signoff/demod_lane and build/signoff/demod; typical corner, workload
49,650 ns at 1.0 GHz). Nothing in RTL, flow, constraints or configurations was changed. Figures
come from ``checks/power_breakdown.py`` (standard library; reads power/instances.tsv,
layout/final.v, activity/activity.tcl and report.json of a level's folder)::

   python3 checks/power_breakdown.py build/signoff/demod_lane --banks
   python3 checks/power_breakdown.py build/signoff/demod --banks --icg-uw=1.53

Its group sums agree with report.json within 0.2 % (it stops otherwise). power/power.log
holds no power table (only ``PINS 215722`` / ``SCRIPT FINISHED``), so the lines below are from
the script. The lane, verbatim::

   macros                                         5    17.660    13.638    0.177    0.644
   sequential (flops)                          7742    10.271     9.740    0.510    0.021
   clock network                                363     4.314     1.526    2.788    0.001
   combinational (less hold buffers)          40940     5.323     2.080    3.174    0.068
   hold buffers                                2801     0.199     0.141    0.058    0.000
   total                                      51851    37.767    27.124    6.707    0.735

The macros' 17.66 mW is 14.46 mW of instances.tsv rows plus the 3.2 mW that
``power.macro_mw`` (0.6 a 128x64 macro, 0.7 a 64x64 one) adds. Hub (top less 2 x 37.8 mW
lanes): 9.472 mW. That is sequential 6.043 (5,355 flops), clock 2.628, combinational 0.773 and
hold buffers 0.028. Leakage is 0.006 mW.

By unit, lane (mW): u_back_end 7.53 (3,340 flops 4.70); u_front_end 6.19 (3,874 flops 4.93);
clock tree 4.30; u_dfe_taps_b 3.64, u_ffe_taps 3.63, u_dfe_taps_a 3.63, u_eq_line 2.41,
u_mf_line 1.40; u_lane_input 0.32; lane-level flops 0.23; u_mbist 0.11. Hub: clock tree 2.63,
u_regs 2.36 (1,937 flops), u_input_hub 2.20 (1,885), u_output_merge 1.10 (949),
u_adc_east/west 0.14 each, u_status 0.13, u_tap 0.08.

Flops by kind
-------------

The clock-pin power is measured, not taken from Liberty. It is the median internal power of the
flops of the same cell whose QN never toggles: 1.209 uW for SDFHx1_R, from 633 quiet flops.
Where a flop's own internal power is lower, that lower figure is used. Duty means writes per
cycle of one entry, that is one channel or one FIFO word. For each bank it is the largest of
three figures:

- the Q-toggle lower bound (the bit that toggles most);
- twice the mean bit toggle rate (what random data would give);
- the high time of a port that marks the write, divided by the entries: sym_valid, cfg_be_req,
  cfg_fe_req or smp_valid, from activity.tcl.

The duties below are weighted by flop count.

=========== ===== ======= ====== ============ ====== ===== ======= ====== ============ ======
kind        lane  enabled mW     clock-pin mW duty   hub   enabled mW     clock-pin mW duty
=========== ===== ======= ====== ============ ====== ===== ======= ====== ============ ======
per-channel 3,120 3,104   3.559  3.548        0.0131 --    --      --     --           --
fifo          585   585   0.658  0.654        0.0176 2,508 2,508   2.779  2.774        0.0055
pipeline    3,620 1,438   5.491  4.473        0.305    258   212   0.322  0.302        0.145
config        198    89   0.248  0.247        0.018  2,012 1,686   2.435  2.431        0.0004
control       128    39   0.195  0.159        0.28     123    57   0.158  0.146        0.148
bist           91    26   0.120  0.113        0.157     70    45   0.085  0.085        0
passthru       --    --   --     --           --       384     0   0.265  0.232        1.00
=========== ===== ======= ====== ============ ====== ===== ======= ====== ============ ======

No flop is unclassified at either level. "Enabled" means the flop is a yosys ``$_DFFE_`` or
``$_SDFFE_``, so its RTL write has a condition. runs/power_11_banks.txt lists each bank with
its write condition.

Clock network by subtree
------------------------

- Lane, 363 cells, 4.314 mW:

  - 295 leaf buffers drive flops, 3.496 mW: u_front_end 148 (1.748 mW), u_back_end 133 (1.585),
    u_lane_input 10 (0.118), lane level 3 (0.036) and u_mbist 1 (0.009).
  - Root and trunk: 48 buffers, 0.701 mW. This includes 5 ``clkbuf_leaf`` buffers that drive
    only the SRAM ICGs.
  - 10 buffers below the ICGs drive the macros, 0.101 mW.
  - 10 ICGs, 0.015 mW.

- Hub, 262 cells, 2.628 mW:

  - 229 leaf buffers, 2.273 mW: u_regs 84 (0.916), u_input_hub 78 (0.818), u_output_merge 40
    (0.423), adc 22 (0.064) and tap/status 5.
  - Root and trunk: 30 buffers, 0.337 mW.
  - 2 buffers to the lanes, 0.016 mW.
  - The u_lane1_clock_gate ICG.

Hold buffers by end point
-------------------------

The flow names them ``holdN`` (``repair_timing -hold``, HOLD_MARGIN 20 in
flow/settings/demod_lane.tcl and demod.tcl). Count and power:

======================================= ============ ============
end point                               lane         hub
======================================= ============ ============
between registers, scan path (SI)       2,175 0.132  1,244 0.021
between registers, functional (D)         316 0.009     93 0.006
macro inputs                              263 0.059     --
from macro (lane) outputs                  --           86 0.001
input ports / output ports              43 / 4 0.001     5 0.000
total                                   2,801 0.199  1,428 0.028
======================================= ============ ============

The plan's figures
------------------

- Lane total, 37.77 mW: **confirmed** (37.767). Macros 17.66, sequential 10.27 (7,742 flops),
  clock 4.31 and combinational 5.52 are confirmed; combinational is 5.323 plus 0.199 of hold
  buffers. "353 tree cells, 296 leaf at 3.50" is **corrected**: there are 363 clock cells (353
  buffers and 10 ICGs), and 295 leaf buffers drive flops at 3.496 mW (300 are named clkbuf_leaf,
  at 3.56 mW). Flops draw 1.10 to 1.21 uW each, most of it clock-pin power, and up to 2 uW
  for x4 cells.
- Hub, 9.47 mW: **confirmed** (9.472): sequential 6.04, clock 2.63, combinational 0.80 (0.773
  plus 0.028 of hold buffers).
- (a) **Confirmed in size, duties corrected.** Per-channel state is 3,120 flops at 3.559 mW,
  of which 3.548 mW is clock-pin power. The per-channel decision and back-end state of one
  channel is written 0.0064 times a cycle (1/155), not 1/128. This was measured from sym_valid
  and cfg_be_req high time (0.0515) / 8. The workload gives 55.6 Msym/s a lane, which is one
  slot per 18 cycles, not 16. The interpolator history, AGC and front-end counters are written
  0.0258 (1/39), not 1/36; this comes from cfg_fe_req high time 0.2062 / 8. The Q-toggle
  bounds agree (symbols[c] 0.0064, count[c] 0.0258). timing_loop.freq[c] (72 flops) never
  toggles.
- (b) **Corrected.** The stores are 585 flops (0.658 mW):

  - input FIFO 216, symbol queue 180, matched-filter pairs 144;
  - matched-filter token words 45, which the plan left out.

  The configuration copies fe_cfg_data and be_cfg_data (103 flops, 0.126 mW) bring this to
  688 flops, not about 640. Those copies load every cycle (no enable in the netlist), so
  gating them needs a new RTL enable. The BIST registers (91 flops, 0.120 mW) are idle except
  u_mbist.mismatch_2. Those 40 flops load every cycle from the macros' read data and toggle
  0.36 a cycle in function.
- (c) **Corrected.** Hub configuration, status and response registers are 2,012 flops at
  2.435 mW, not about 1,600 at 1.9. The 1,600 is the per-channel configuration of u_regs
  alone. Hub FIFO stores are a larger bank the plan does not name: 2,508 flops at 2.779 mW,
  written 0.0065 and 0.0033 a word. Pass-through ADC flops: **confirmed**. There are 384 of
  them at 0.265 mW, toggling 1.00 a bit per adc_clk cycle.
- (d) The figures, 2,801 lane hold buffers at 0.199 mW and a uniform 20 ps margin, are
  **confirmed**. The cause is **refined**: 78 % of the buffers (2,175) sit on scan paths into
  SI, not on functional paths.
- (e) **Confirmed.** Lane leakage is 0.735 mW, 1.95 % of the lane.

Estimated saving of gating
--------------------------

The ICG's own power was read from the sign-off rows of the ten SRAM wrapper gates
(``u_read_gate``/``u_write_gate`` ICGx1_ASAP7_75t_R). They average 1.53 uW (from 0.53 to 1.90).

For each enabled bank with duty below 0.5, the saving is (clock-pin power plus the bank's share
of its leaf buffers) x (1 - duty), less one ICG per entry at 1.53 uW. An entry is a channel or
a word.

- Lane, total 7.23 mW, so the lane goes from 37.77 to about 30.5 mW:

  - per-channel: 3,104 flops, 224 ICGs, 4.50 mW;
  - FIFO stores: 585 flops, 18 ICGs, 0.87;
  - slot-phased pipeline (decision, feedback and feedforward stages): 1,310 flops, 1.68;
  - configuration: 0.13;
  - control and BIST: 0.06.

- Hub, total 6.49 mW, so the hub goes from 9.47 to about 3.0 mW:

  - FIFO stores: 2,508 flops, 94 ICGs, 3.71 mW;
  - configuration: 1,686 flops, 269 ICGs, 2.40;
  - pipeline: 0.26;
  - control and BIST: 0.13.

- Top: 85.07 mW would become about 64.0 mW (2 x 30.5 + 3.0).

About 2.3 mW of the lane's figure and 2.0 mW of the hub's is the leaf-buffer share. That part is
saved only where the ICG sits above the leaf buffers; where the ICGs become leaf sinks, the
savings are about 5.0 mW (lane) and 4.5 mW (hub).

Flops with no enable whose data rarely changes are not counted: 346 lane pipeline copies of
configuration (target_N, shift_N, kp/ki), 109 lane configuration flops and 326 hub flops. Their
clock-pin power is 0.42 + 0.13 mW in the lane and 0.39 mW in the hub.

Checking the script
-------------------

On a copy whose instances.tsv was cut at 3 MB, it stops with exit status 2::

   power_breakdown: ERROR: bad/power/instances.tsv:57642: unparsed line 'FI'

A missing folder gives ``ERROR: missing or empty input: .../power/instances.tsv`` (exit 2).
An unparsed netlist or activity line, a sum that disagrees with report.json, unclassified
flops above 2 % and a level with no ICG and no ``--icg-uw`` all stop it the same way.
