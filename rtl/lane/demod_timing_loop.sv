module demod_timing_loop (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [2:0]         restart_chan,
  input  logic [7:0][1:0]    current_epoch,
  input  logic               in_valid,
  input  logic [2:0]         in_chan,
  input  logic [1:0]         in_epoch,
  input  logic [3:0]         in_kp,
  input  logic [3:0]         in_ki,
  input  logic [19:0]        in_mid,
  input  logic [19:0]        in_cen,
  output logic               out_valid,
  output logic               out_stale,
  output logic [2:0]         out_chan,
  output logic [1:0]         out_epoch,
  output logic [39:0]        out_symbol,
  output logic [11:0]        out_step,
  input  logic [2:0]         sts_chan,
  output logic [8:0]         sts_freq
);

  logic [7:0][19:0]          previous;
  logic [7:0][8:0]           freq;
  logic                      previous_write;
  logic                      freq_write;

  logic                      valid_1;
  logic [2:0]                chan_1;
  logic [1:0]                epoch_1;
  logic [3:0]                kp_1;
  logic [3:0]                ki_1;
  logic [19:0]               mid_1;
  logic [19:0]               cen_1;
  logic signed [10:0]        diff_i_1;
  logic signed [10:0]        diff_q_1;

  logic                      valid_2;
  logic [2:0]                chan_2;
  logic [1:0]                epoch_2;
  logic [3:0]                kp_2;
  logic [3:0]                ki_2;
  logic [39:0]               symbol_2;
  logic signed [20:0]        product_i_2;
  logic signed [20:0]        product_q_2;
  logic signed [32:0]        freq_error;
  logic signed [32:0]        step_error;

  logic                      valid_3;
  logic [2:0]                chan_3;
  logic [1:0]                epoch_3;
  logic [39:0]               symbol_3;
  logic signed [21:0]        freq_shifted_3;
  logic signed [21:0]        step_shifted_3;
  logic signed [22:0]        freq_sum;
  logic signed [8:0]         freq_next;

  logic                      valid_4;
  logic [2:0]                chan_4;
  logic [1:0]                epoch_4;
  logic [39:0]               symbol_4;
  logic signed [8:0]         freq_4;
  logic signed [21:0]        step_shifted_4;
  logic signed [22:0]        step_sum;
  logic                      stale_4;

  // stage 1: difference to the previous centre
  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
    end

  always_ff @(posedge clk) begin
    chan_1 <= in_chan;
    epoch_1 <= in_epoch;
    kp_1 <= in_kp;
    ki_1 <= in_ki;
    mid_1 <= in_mid;
    cen_1 <= in_cen;
    diff_i_1 <= 11'($signed(in_cen[9:0])) - 11'($signed(previous[in_chan][9:0]));
    diff_q_1 <= 11'($signed(in_cen[19:10])) - 11'($signed(previous[in_chan][19:10]));
  end

  // stage 2: gardner products
  always_ff @(posedge clk) begin
    chan_2 <= chan_1;
    epoch_2 <= epoch_1;
    kp_2 <= kp_1;
    ki_2 <= ki_1;
    symbol_2 <= {mid_1, cen_1};
    product_i_2 <= $signed(mid_1[9:0]) * diff_i_1;
    product_q_2 <= $signed(mid_1[19:10]) * diff_q_1;
  end

  // stage 3: error, rounded at both shifts with the constants inside the sum
  assign freq_error = 33'(product_i_2) + 33'(product_q_2) + $signed(33'd1 << (5'd15 + 5'(ki_2)));
  assign step_error = 33'(product_i_2) + 33'(product_q_2) + $signed(33'd1 << (5'd11 + 5'(kp_2)));

  always_ff @(posedge clk) begin
    chan_3 <= chan_2;
    epoch_3 <= epoch_2;
    symbol_3 <= symbol_2;
    freq_shifted_3 <= 22'(freq_error >>> (5'd16 + 5'(ki_2)));
    step_shifted_3 <= 22'(step_error >>> (5'd12 + 5'(kp_2)));
  end

  // stage 4: frequency term
  always_comb begin
    freq_sum = 23'($signed(freq[chan_3])) - 23'(freq_shifted_3);
    if (freq_sum < -23'sd256)
      freq_next = -9'sd256;
    else if (freq_sum > 23'sd255)
      freq_next = 9'sd255;
    else
      freq_next = freq_sum[8:0];
  end

  always_ff @(posedge clk) begin
    chan_4 <= chan_3;
    epoch_4 <= epoch_3;
    symbol_4 <= symbol_3;
    freq_4 <= freq_next;
    step_shifted_4 <= step_shifted_3;
  end

  // stage 5: step of symbol k + 2
  assign step_sum = 23'sd2048 + 23'(freq_4) - 23'(step_shifted_4);

  // a restart of the channel in this cycle changes its epoch only at the edge, and must mark
  // the item stale here, or its step and symbol would reach the fresh channel a cycle later
  assign stale_4 = epoch_4 != current_epoch[chan_4] || (restart && restart_chan == chan_4);

  always_ff @(posedge clk) begin
    out_chan <= chan_4;
    out_epoch <= epoch_4;
    out_symbol <= symbol_4;
    out_stale <= stale_4;
    if (step_sum < 23'sd1536)
      out_step <= 12'd1536;
    else if (step_sum > 23'sd2560)
      out_step <= 12'd2560;
    else
      out_step <= step_sum[11:0];
  end

  assign previous_write = valid_1 && epoch_1 == current_epoch[chan_1];
  assign freq_write = valid_3 && epoch_3 == current_epoch[chan_3];

  // channel state, start values first so that a restart wins
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic restart_here;
    logic previous_clk;
    logic freq_clk;

    assign restart_here = restart && restart_chan == 3'(c);

    demod_clock_gate u_previous_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_here || (previous_write && chan_1 == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (previous_clk)
    );

    always_ff @(posedge previous_clk)
      if (!rst_n || restart_here)
        previous[c] <= '0;
      else
        previous[c] <= cen_1;

    demod_clock_gate u_freq_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_here || (freq_write && chan_3 == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (freq_clk)
    );

    always_ff @(posedge freq_clk)
      if (!rst_n || restart_here)
        freq[c] <= '0;
      else
        freq[c] <= freq_next;
  end

  assign sts_freq = freq[sts_chan];

endmodule
