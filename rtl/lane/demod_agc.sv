module demod_agc (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               start,
  input  logic               restart,
  input  logic [2:0]         chan,
  input  logic [1:0]         epoch,
  input  logic [23:0]        sample,
  input  logic [11:0]        target,
  input  logic [3:0]         shift,
  input  logic [7:0][1:0]    current_epoch,
  output logic [23:0]        out_data,
  input  logic [2:0]         sts_chan,
  output logic [13:0]        sts_gain
);

  logic [7:0][13:0]         gain;
  logic [7:0][13:0]         gain_before;
  logic [7:0][23:0]         power;
  logic                     power_write;
  logic                     gain_write;

  logic                     valid_1;
  logic [2:0]               chan_1;
  logic [1:0]               epoch_1;
  logic signed [11:0]       x_i_1;
  logic signed [11:0]       x_q_1;
  logic [13:0]              applied_1;
  logic [11:0]              target_1;
  logic [3:0]               shift_1;
  logic                     older_in_flight;
  logic [13:0]              applied;

  logic                     valid_2;
  logic [2:0]               chan_2;
  logic [1:0]               epoch_2;
  logic signed [26:0]       product_i_2;
  logic signed [26:0]       product_q_2;
  logic [11:0]              target_2;
  logic [3:0]               shift_2;
  logic signed [11:0]       a_i;
  logic signed [11:0]       a_q;

  logic                     valid_3;
  logic [2:0]               chan_3;
  logic [1:0]               epoch_3;
  logic signed [11:0]       a_i_3;
  logic signed [11:0]       a_q_3;
  logic [11:0]              target_3;
  logic [3:0]               shift_3;

  logic                     valid_4;
  logic [2:0]               chan_4;
  logic [1:0]               epoch_4;
  logic [22:0]              square_i_4;
  logic [22:0]              square_q_4;
  logic [11:0]              target_4;
  logic [3:0]               shift_4;
  logic [28:0]              power_sum;
  logic signed [30:0]       gain_error_sum;

  logic                     valid_5;
  logic [2:0]               chan_5;
  logic [1:0]               epoch_5;
  logic signed [26:0]       gain_error_5;
  logic [3:0]               shift_5;
  logic signed [19:0]       gain_sum;
  logic [13:0]              gain_next;

  function automatic logic signed [11:0] saturate_12(input logic signed [16:0] value);
    if (value > 17'sd2047)
      return 12'sd2047;
    if (value < -17'sd2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

  // The gain of sample m is the one after sample m-2. Sample m-1 of the channel may still be
  // in stages 3 to 5 and not yet have written its gain, in which case that gain is still
  // the newest one.
  always_comb begin
    older_in_flight = (valid_3 && chan_3 == chan) || (valid_4 && chan_4 == chan) || (valid_5 && chan_5 == chan);
    if (restart)
      applied = 14'd1024;
    else if (older_in_flight)
      applied = gain[chan];
    else
      applied = gain_before[chan];
  end

  // gain
  always_ff @(posedge clk)
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= start;

  always_ff @(posedge clk) begin
    chan_1 <= chan;
    epoch_1 <= epoch;
    x_i_1 <= sample[11:0];
    x_q_1 <= sample[23:12];
    applied_1 <= applied;
    target_1 <= target;
    shift_1 <= shift;
  end

  // multiply
  always_ff @(posedge clk)
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;

  always_ff @(posedge clk) begin
    chan_2 <= chan_1;
    epoch_2 <= epoch_1;
    product_i_2 <= x_i_1 * $signed({1'b0, applied_1});
    product_q_2 <= x_q_1 * $signed({1'b0, applied_1});
    target_2 <= target_1;
    shift_2 <= shift_1;
  end

  // round and saturate
  assign a_i = saturate_12(17'((product_i_2 + 27'sd512) >>> 10));
  assign a_q = saturate_12(17'((product_q_2 + 27'sd512) >>> 10));
  assign out_data = {a_q, a_i};

  always_ff @(posedge clk)
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;

  always_ff @(posedge clk) begin
    chan_3 <= chan_2;
    epoch_3 <= epoch_2;
    a_i_3 <= a_i;
    a_q_3 <= a_q;
    target_3 <= target_2;
    shift_3 <= shift_2;
  end

  // squares
  always_ff @(posedge clk)
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;

  always_ff @(posedge clk) begin
    chan_4 <= chan_3;
    epoch_4 <= epoch_3;
    square_i_4 <= 23'(a_i_3 * a_i_3);
    square_q_4 <= 23'(a_q_3 * a_q_3);
    target_4 <= target_3;
    shift_4 <= shift_3;
  end

  // Power average and gain error come from one sum each. With S = a.i^2 + a.q^2 + 15p, the
  // new average is S >> 4, and (4096 target + 15 - S) >>> 4 is (target << 8) minus that
  // average exactly. The rounding constant of rnd(., 8 + shift) goes into the same sum.
  assign power_sum = 29'(square_i_4) + 29'(square_q_4) + 29'({power[chan_4], 4'd0}) - 29'(power[chan_4]);
  assign gain_error_sum = 31'($signed({1'b0, target_4, 12'd0})) + 31'sd15 - $signed({2'b00, power_sum})
                        + $signed(31'd2048 << shift_4);

  always_ff @(posedge clk)
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;

  always_ff @(posedge clk) begin
    chan_5 <= chan_4;
    epoch_5 <= epoch_4;
    gain_error_5 <= 27'(gain_error_sum >>> 4);
    shift_5 <= shift_4;
  end

  // gain update
  always_comb begin
    gain_sum = $signed({6'd0, gain[chan_5]}) + 20'(gain_error_5 >>> (5'd8 + 5'(shift_5)));
    if (gain_sum < 20'sd1)
      gain_next = 14'd1;
    else if (gain_sum > 20'sd16383)
      gain_next = 14'd16383;
    else
      gain_next = gain_sum[13:0];
  end

  assign power_write = valid_4 && epoch_4 == current_epoch[chan_4];
  assign gain_write = valid_5 && epoch_5 == current_epoch[chan_5];

  // channel state, start values first so that a restart wins over a late write
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic restart_here;
    logic power_clk;
    logic gain_clk;

    assign restart_here = start && restart && chan == 3'(c);

    demod_clock_gate u_power_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_here || (power_write && chan_4 == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (power_clk)
    );

    always_ff @(posedge power_clk)
      if (!rst_n || restart_here)
        power[c] <= '0;
      else
        power[c] <= power_sum[27:4];

    demod_clock_gate u_gain_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_here || (gain_write && chan_5 == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge gain_clk)
      if (!rst_n || restart_here) begin
        gain[c] <= 14'd1024;
        gain_before[c] <= 14'd1024;
      end else begin
        gain[c] <= gain_next;
        gain_before[c] <= gain[c];
      end
  end

  assign sts_gain = gain[sts_chan];

endmodule
