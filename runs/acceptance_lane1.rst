Acceptance 2: lane 1 held unknown
=================================

From the clean run of commit 833afe9 (runs/clean_signoff.rst),
``make check-lane1-unknown``. The four-state simulator runs the final
netlists of both levels (sign-off's ``layout/final.v`` of ``demod`` and of
``demod_lane``) without cell delays, and forces every net that an
output of ``u_lane1`` drives to X from time zero, for the whole run, as if
``VDD_L1`` were off. Lane 1 is never powered up, its clamps stay closed
from reset, and case ``single`` runs on lane 0 (channel 2, 600 symbols),
with the closing status reads.

The bench checks at every falling edge of ``core_clk`` after reset that no
always-on output is unknown, and at every falling edge of ``adc_clk`` the
same for the ADC bus:

.. list-table::
   :header-rows: 1

   * - Output
     - Bits
     - Checked
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``tdo``
     - 5
     - every cycle
   * - ``m_axis_tid``, ``m_axis_tdata``
     - 24
     - while ``m_axis_tvalid`` is high
   * - ``scan_out[31:16]``, lane 1's chains behind the clamps
     - 16
     - every cycle
   * - ``adc_out_valid``
     - 1
     - every ``adc_clk`` cycle
   * - ``adc_out_data``
     - 192
     - while ``adc_out_valid`` is high
   * - In all
     - 238
     -

Each lane 0 symbol is compared with the model's (``tests/cases/single``,
``out.hex``) in order, and each status answer with the expected value.

Result::

   lane1_unknown: 82 nets behind u_lane1's outputs held at X
   IDCODE 1d3d004b
   RECEIVED 600 symbols, 24 status beats in 10274 cycles
   UNKNOWN 0
   lane1_unknown: PASS

82 nets behind lane 1's outputs were held at X, no always-on output
bit was unknown in any checked cycle, and all 600 lane 0 symbols and 24
status beats equalled the model.

The check was seen to fail on a faulty netlist (doc/plan.rst, Seen to fail):
with input ``B`` of the clamp on lane 1's ``scan_out[0]`` tied to 1,
``scan_out[16]`` was unknown in every cycle.

Not covered here: lane 1 powered down after it has run (the bench run
``lane1`` covers the sequence on the RTL), and the other chains'
``scan_out`` bits, which hold whatever their last flop holds and are not
required to be known in ``func``.
