module demod_feedback_filter #(
  parameter int TAPS_PER_CYCLE = 4
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic [16:3]        phase,
  input  logic [2:0]         entry_chan,
  input  logic [2:0]         slot_chan,
  input  logic [5:0]         newest_position,
  input  logic               slot_fresh,
  input  logic               update_enable,
  input  logic               sign_i,
  input  logic               sign_q,
  input  logic [3:0]         mu_dfe,
  input  logic [2:0]         constellation,
  output logic               t1_ren,
  output logic [6:0]         t1_raddr,
  input  logic [63:0]        t1_rdata,
  output logic               t1_wen,
  output logic [6:0]         t1_waddr,
  output logic [63:0]        t1_wdata,
  output logic               t2_ren,
  output logic [6:0]         t2_raddr,
  input  logic [63:0]        t2_rdata,
  output logic               t2_wen,
  output logic [6:0]         t2_waddr,
  output logic [63:0]        t2_wdata,
  output logic signed [28:0] sum_i,
  output logic signed [28:0] sum_q,
  output logic [31:0]        first_tap
);

  localparam int WINDOW = TAPS_PER_CYCLE + 2;

  logic [2:0]  newest_group;
  logic [2:0]  offset;
  logic [1:0]  ring_pair;
  logic        ring_read;
  logic [2:0]  read_chan;
  logic [2:0]  group_a;
  logic [1:0]  word_b;
  logic [1:0]  t1_ring_word;
  logic [1:0]  t2_ring_word;
  logic [7:0]  fetched [16];
  logic [7:0]  buffer [16];
  logic [7:0]  staged [16];
  logic [7:0]  window [WINDOW];

  logic        tap_read;
  logic [3:0]  tap_read_group;
  logic        fill;
  logic [1:0]  fill_word;
  logic        group_valid;
  logic [3:0]  group_index;
  logic        tap_valid;
  logic [3:0]  tap_group;
  logic [127:0] taps;
  logic [127:0] taps_updated;
  logic        buffer_clk;
  logic        staged_clk;
  logic        group_clk;
  logic        first_tap_clk;

  logic [4:0] level_bias;
  logic [2:0] unit_shift;
  logic signed [5:0]  level_i [TAPS_PER_CYCLE];
  logic signed [5:0]  level_q [TAPS_PER_CYCLE];
  logic signed [15:0] delta_i [TAPS_PER_CYCLE];
  logic signed [15:0] delta_q [TAPS_PER_CYCLE];

  logic               product_valid;
  logic               product_first;
  logic signed [22:0] product_i [TAPS_PER_CYCLE];
  logic signed [22:0] product_q [TAPS_PER_CYCLE];
  logic signed [28:0] total_i;
  logic signed [28:0] total_q;
  logic               sum_clk;

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      saturate16 = 16'sh7fff;
    else if (value < -18'sd32768)
      saturate16 = 16'sh8000;
    else
      saturate16 = value[15:0];
  endfunction

  function automatic logic signed [14:0] round_shift(input logic signed [13:0] value, input logic [3:0] shift);
    if (shift == 4'd0)
      round_shift = 15'(value);
    else
      round_shift = (15'(value >>> (shift - 4'd1)) + 15'sd1) >>> 1;
  endfunction

  // level scale per constellation, A = (2d - (S - 1)) << unit_shift
  always_comb begin
    case (constellation)
      3'd0: begin level_bias = 5'd3; unit_shift = 3'd6; end
      3'd1: begin level_bias = 5'd5; unit_shift = 3'd6; end
      3'd2: begin level_bias = 5'd7; unit_shift = 3'd5; end
      3'd3: begin level_bias = 5'd11; unit_shift = 3'd5; end
      default: begin level_bias = 5'd15; unit_shift = 3'd4; end
    endcase
  end

  function automatic logic signed [5:0] level(input logic [3:0] index, input logic [4:0] bias);
    level = $signed({1'b0, index, 1'b0}) - $signed({1'b0, bias});
  endfunction

  // ring pair i holds groups g0 - 2i and g0 - 2i - 1, one in each macro
  assign newest_group = newest_position[5:3];
  assign offset = ~newest_position[2:0];

  always_comb begin
    ring_read = 1'b1;
    ring_pair = 2'd0;
    case (1'b1)
      phase[3]:  ring_pair = 2'd0;
      phase[4]:  ring_pair = 2'd1;
      phase[9]:  ring_pair = 2'd2;
      phase[14]: ring_pair = 2'd3;
      default:   ring_read = 1'b0;
    endcase
  end

  always_comb begin
    logic [3:0] a;
    a = {1'b0, newest_group} - {1'b0, ring_pair, 1'b0};
    group_a = a[3] ? 3'(a + 4'd6) : a[2:0];
    word_b = (group_a == 3'd0) ? 2'd2 : 2'((group_a - 3'd1) >> 1);
    t1_ring_word = group_a[0] ? word_b : group_a[2:1];
    t2_ring_word = group_a[0] ? group_a[2:1] : word_b;
  end

  // taps 4t+1..4t+4 in cycles 5..8, 10..13, 15, 16
  always_comb begin
    tap_read = 1'b1;
    tap_read_group = 4'd0;
    case (1'b1)
      phase[5]:  tap_read_group = 4'd0;
      phase[6]:  tap_read_group = 4'd1;
      phase[7]:  tap_read_group = 4'd2;
      phase[8]:  tap_read_group = 4'd3;
      phase[10]: tap_read_group = 4'd4;
      phase[11]: tap_read_group = 4'd5;
      phase[12]: tap_read_group = 4'd6;
      phase[13]: tap_read_group = 4'd7;
      phase[15]: tap_read_group = 4'd8;
      phase[16]: tap_read_group = 4'd9;
      default:   tap_read = 1'b0;
    endcase
  end

  assign t1_ren = ring_read | tap_read;
  assign t2_ren = ring_read | tap_read;
  assign read_chan = phase[3] ? entry_chan : slot_chan;
  assign t1_raddr = {read_chan, ring_read ? 4'd10 + 4'(t1_ring_word) : tap_read_group};
  assign t2_raddr = {read_chan, ring_read ? 4'd10 + 4'(t2_ring_word) : tap_read_group};

  // ring words in stream order, newest group and highest slot first
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      fetched[j] = newest_group[0] ? t2_rdata[8 * (7 - j) +: 8] : t1_rdata[8 * (7 - j) +: 8];
      fetched[8 + j] = newest_group[0] ? t1_rdata[8 * (7 - j) +: 8] : t2_rdata[8 * (7 - j) +: 8];
      if (slot_fresh) begin
        fetched[j] = 8'd0;
        fetched[8 + j] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      group_valid <= tap_read;
      tap_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= tap_read_group;
    tap_group <= group_index;
  end

  // decision buffer moves by one group of taps a cycle
  demod_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (phase[4] || group_valid),
    .test_mode (test_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (phase[4]) begin
      buffer <= fetched;
    end else begin
      for (int j = 0; j < 12; j++)
        buffer[j] <= buffer[j + 4];
      for (int j = 0; j < 4; j++)
        buffer[12 + j] <= staged[4 * group_index[1:0] + j];
    end
  end

  demod_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (phase[5] || phase[10] || phase[15]),
    .test_mode (test_mode),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk)
    staged <= fetched;

  always_comb begin
    for (int i = 0; i < WINDOW; i++)
      window[i] = buffer[4'(offset) + 4'(i)];
  end

  // levels of d(n - j) for the sum, steps from d(n - 2 - j) for the update
  demod_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_valid),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (slot_fresh)
      taps <= 128'd0;
    else
      taps <= {t2_rdata, t1_rdata};
    for (int i = 0; i < TAPS_PER_CYCLE; i++) begin
      logic signed [12:0] a_i;
      logic signed [12:0] a_q;
      logic signed [13:0] step_i;
      logic signed [13:0] step_q;
      if (group_index == 4'd0 && i == 0) begin
        level_i[i] <= 6'sd0;
        level_q[i] <= 6'sd0;
      end else begin
        level_i[i] <= level(window[i][3:0], level_bias);
        level_q[i] <= level(window[i][7:4], level_bias);
      end
      a_i = 13'(level(window[i + 2][3:0], level_bias)) <<< unit_shift;
      a_q = 13'(level(window[i + 2][7:4], level_bias)) <<< unit_shift;
      step_i = (sign_i ? -14'(a_i) : 14'(a_i)) + (sign_q ? -14'(a_q) : 14'(a_q));
      step_q = (sign_q ? -14'(a_i) : 14'(a_i)) + (sign_i ? 14'(a_q) : -14'(a_q));
      delta_i[i] <= update_enable ? 16'(round_shift(step_i, mu_dfe)) : 16'sd0;
      delta_q[i] <= update_enable ? 16'(round_shift(step_q, mu_dfe)) : 16'sd0;
    end
  end

  demod_clock_gate u_first_tap_gate (
    .clk       (clk),
    .enable    (tap_valid && tap_group == 4'd0),
    .test_mode (test_mode),
    .gated_clk (first_tap_clk)
  );

  always_ff @(posedge first_tap_clk)
    first_tap <= taps[31:0];

  // update and write back, and clear the ring of a fresh channel
  always_comb begin
    for (int i = 0; i < TAPS_PER_CYCLE; i++) begin
      taps_updated[32 * i +: 16] = saturate16(18'($signed(taps[32 * i +: 16])) + 18'(delta_i[i]));
      taps_updated[32 * i + 16 +: 16] = saturate16(18'($signed(taps[32 * i + 16 +: 16])) + 18'(delta_q[i]));
    end
  end

  always_comb begin
    fill = slot_fresh;
    fill_word = 2'd0;
    case (1'b1)
      phase[5]:  fill_word = 2'd0;
      phase[6]:  fill_word = 2'd1;
      phase[16]: fill_word = 2'd2;
      default:   fill = 1'b0;
    endcase
  end

  assign t1_wen = tap_valid | fill;
  assign t2_wen = tap_valid | fill;
  assign t1_waddr = {slot_chan, fill ? 4'd10 + 4'(fill_word) : tap_group};
  assign t2_waddr = t1_waddr;
  assign t1_wdata = fill ? 64'd0 : taps_updated[63:0];
  assign t2_wdata = fill ? 64'd0 : taps_updated[127:64];

  // tap products in level units
  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= tap_valid;
  end

  always_ff @(posedge clk) begin
    product_first <= tap_group == 4'd0;
    for (int i = 0; i < TAPS_PER_CYCLE; i++) begin
      logic signed [15:0] b_i;
      logic signed [15:0] b_q;
      b_i = taps[32 * i +: 16];
      b_q = taps[32 * i + 16 +: 16];
      product_i[i] <= 23'(b_i * level_i[i]) - 23'(b_q * level_q[i]);
      product_q[i] <= 23'(b_i * level_q[i]) + 23'(b_q * level_i[i]);
    end
  end

  always_comb begin
    total_i = product_first ? 29'sd0 : sum_i;
    total_q = product_first ? 29'sd0 : sum_q;
    for (int i = 0; i < TAPS_PER_CYCLE; i++) begin
      total_i = total_i + 29'(product_i[i]);
      total_q = total_q + 29'(product_q[i]);
    end
  end

  demod_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
