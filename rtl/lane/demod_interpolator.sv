module demod_interpolator
  import demod_tables_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               start,
  input  logic               restart,
  input  logic [2:0]         chan,
  input  logic [1:0]         epoch,
  input  logic               emit,
  input  logic               centre,
  input  logic [3:0]         phase,
  input  logic [7:0][1:0]    current_epoch,
  input  logic [23:0]        agc_data,
  output logic               pair_valid,
  output logic [23:0]        pair_mid,
  output logic [23:0]        pair_cen
);

  // h1 (newest) in bits 23:0, h2 in 47:24, h3 in 71:48
  logic [7:0][71:0]          history;
  logic [7:0][23:0]          mid;
  logic                      history_write;
  logic                      out_valid;
  logic                      out_centre;
  logic [2:0]                out_chan;
  logic [23:0]               out_data;

  logic                      valid_1;
  logic                      emit_1;
  logic                      centre_1;
  logic [2:0]                chan_1;
  logic [1:0]                epoch_1;
  logic [3:0]                phase_1;

  logic                      valid_2;
  logic                      emit_2;
  logic                      centre_2;
  logic [2:0]                chan_2;
  logic [1:0]                epoch_2;
  logic [3:0][10:0]          coef_2;
  logic [71:0]               history_2;

  logic                      emit_3;
  logic                      centre_3;
  logic [2:0]                chan_3;
  logic [10:0]               coef_h1_3;
  logic [10:0]               coef_a_3;
  logic [23:0]               h1_3;
  logic [23:0]               a_3;
  logic                      in_3;

  logic                      emit_4;
  logic                      centre_4;
  logic [2:0]                chan_4;
  logic signed [23:0]        sum_i_4;
  logic signed [23:0]        sum_q_4;

  logic signed [10:0]        coef_x;
  logic signed [10:0]        coef_y;
  logic [23:0]               sample_x;
  logic [23:0]               sample_y;
  logic signed [22:0]        product_x_i;
  logic signed [22:0]        product_x_q;
  logic signed [22:0]        product_y_i;
  logic signed [22:0]        product_y_q;
  logic signed [22:0]        held_x_i;
  logic signed [22:0]        held_x_q;
  logic signed [22:0]        held_y_i;
  logic signed [22:0]        held_y_q;
  logic signed [23:0]        total_i;
  logic signed [23:0]        total_q;

  function automatic logic signed [11:0] saturate_12(input logic signed [14:0] value);
    if (value > 15'sd2047)
      return 12'sd2047;
    if (value < -15'sd2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

  // stage valids
  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      in_3 <= 1'b0;
      emit_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= start;
      valid_2 <= valid_1;
      in_3 <= valid_2;
      emit_4 <= in_3 && emit_3;
      out_valid <= emit_4;
    end

  always_ff @(posedge clk) begin
    emit_1 <= emit;
    centre_1 <= centre;
    chan_1 <= chan;
    epoch_1 <= epoch;
    phase_1 <= phase;
  end

  // stage 1: coefficients and history
  always_ff @(posedge clk) begin
    emit_2 <= emit_1;
    centre_2 <= centre_1;
    chan_2 <= chan_1;
    epoch_2 <= epoch_1;
    for (int tap = 0; tap < 4; tap++)
      coef_2[tap] <= lagrange_coef(phase_1, 2'(tap));
    history_2 <= history[chan_1];
  end

  // Two multipliers a rail serve stages 2 and 3 in turn, which never hold samples
  // together because a sample enters at most every third cycle.
  always_comb begin
    if (in_3) begin
      coef_x = coef_h1_3;
      sample_x = h1_3;
      coef_y = coef_a_3;
      sample_y = a_3;
    end else begin
      coef_x = coef_2[0];
      sample_x = history_2[71:48];
      coef_y = coef_2[1];
      sample_y = history_2[47:24];
    end
    product_x_i = coef_x * $signed(sample_x[11:0]);
    product_x_q = coef_x * $signed(sample_x[23:12]);
    product_y_i = coef_y * $signed(sample_y[11:0]);
    product_y_q = coef_y * $signed(sample_y[23:12]);
  end

  // stage 2: oldest taps, history update
  always_ff @(posedge clk) begin
    held_x_i <= product_x_i;
    held_x_q <= product_x_q;
    held_y_i <= product_y_i;
    held_y_q <= product_y_q;
  end

  always_ff @(posedge clk) begin
    emit_3 <= emit_2;
    centre_3 <= centre_2;
    chan_3 <= chan_2;
    coef_h1_3 <= coef_2[2];
    coef_a_3 <= coef_2[3];
    h1_3 <= history_2[23:0];
    a_3 <= agc_data;
  end

  // stage 3: newest taps
  always_ff @(posedge clk) begin
    centre_4 <= centre_3;
    chan_4 <= chan_3;
    sum_i_4 <= 24'(held_x_i) + 24'(held_y_i);
    sum_q_4 <= 24'(held_x_q) + 24'(held_y_q);
  end

  // stage 4: sum, round, saturate
  assign total_i = sum_i_4 + 24'(held_x_i) + 24'(held_y_i) + 24'sd256;
  assign total_q = sum_q_4 + 24'(held_x_q) + 24'(held_y_q) + 24'sd256;

  always_ff @(posedge clk) begin
    out_centre <= centre_4;
    out_chan <= chan_4;
    out_data <= {saturate_12(15'(total_q >>> 9)), saturate_12(15'(total_i >>> 9))};
  end

  // stage 5: symbol pairs
  assign pair_valid = out_valid && out_centre;
  assign pair_mid = mid[out_chan];
  assign pair_cen = out_data;

  assign history_write = valid_2 && epoch_2 == current_epoch[chan_2];

  // channel state, start values first so that a restart wins
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic restart_here;
    logic history_clk;
    logic mid_clk;

    assign restart_here = start && restart && chan == 3'(c);

    demod_clock_gate u_history_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_here || (history_write && chan_2 == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk)
      if (!rst_n || restart_here)
        history[c] <= '0;
      else
        history[c] <= {history_2[47:0], agc_data};

    demod_clock_gate u_mid_gate (
      .clk       (clk),
      .enable    (!rst_n || (out_valid && !out_centre && out_chan == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (mid_clk)
    );

    always_ff @(posedge mid_clk)
      if (!rst_n)
        mid[c] <= '0;
      else
        mid[c] <= out_data;
  end

endmodule
