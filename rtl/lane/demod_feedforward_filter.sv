module demod_feedforward_filter (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic [19:3]        phase,
  input  logic [2:0]         entry_chan,
  input  logic [19:0]        entry_centre,
  input  logic [19:0]        entry_middle,
  input  logic [2:0]         slot_chan,
  input  logic               slot_fresh,
  input  logic               update_enable,
  input  logic               sign_ri,
  input  logic               sign_rq,
  input  logic [3:0]         mu_ffe,
  output logic               t0_ren,
  output logic [6:0]         t0_raddr,
  input  logic [63:0]        t0_rdata,
  output logic               t0_wen,
  output logic [6:0]         t0_waddr,
  output logic [63:0]        t0_wdata,
  output logic               l1_ren,
  output logic [5:0]         l1_raddr,
  // bits 63:60 are written as zero and only the bench checks them
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]        l1_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic               l1_wen,
  output logic [5:0]         l1_waddr,
  output logic [63:0]        l1_wdata,
  output logic signed [31:0] sum_i,
  output logic signed [31:0] sum_q
);

  localparam logic [63:0] CENTRE_TAP_WORD = 64'h0000_0000_0000_4000;

  logic [2:0]  line_read_word;
  logic [2:0]  line_write_word;
  logic        line_capture;
  logic [59:0] line_word;
  logic [39:0] line_hold;
  logic        line_clk;
  logic [39:0] pair;
  logic [39:0] delay_1;
  logic [39:0] delay_2;
  logic [39:0] samples;
  logic [7:0][39:0] left;

  logic signed [15:0] delta_i [2];
  logic signed [15:0] delta_q [2];

  logic [3:0]  tap_read_word;
  logic        data_valid;
  logic [3:0]  data_word;
  logic        tap_valid;
  logic [3:0]  tap_word;
  logic [63:0] taps;
  logic [63:0] taps_updated;

  logic               product_valid;
  logic               product_first;
  logic signed [25:0] product_ii [2];
  logic signed [25:0] product_qq [2];
  logic signed [25:0] product_iq [2];
  logic signed [25:0] product_qi [2];
  logic               sum_clk;

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      saturate16 = 16'sh7fff;
    else if (value < -18'sd32768)
      saturate16 = 16'sh8000;
    else
      saturate16 = value[15:0];
  endfunction

  function automatic logic signed [12:0] round_shift(input logic signed [11:0] value, input logic [3:0] shift);
    if (shift == 4'd0)
      round_shift = 13'(value);
    else
      round_shift = (13'(value >>> (shift - 4'd1)) + 13'sd1) >>> 1;
  endfunction

  // window line reads and writes
  always_comb begin
    l1_ren = 1'b1;
    line_read_word = 3'd0;
    case (1'b1)
      phase[3]:  line_read_word = 3'd0;
      phase[4]:  line_read_word = 3'd1;
      phase[6]:  line_read_word = 3'd2;
      phase[7]:  line_read_word = 3'd3;
      phase[9]:  line_read_word = 3'd4;
      phase[10]: line_read_word = 3'd5;
      phase[12]: line_read_word = 3'd6;
      phase[13]: line_read_word = 3'd7;
      default:   l1_ren = 1'b0;
    endcase
  end

  assign l1_raddr = {phase[3] ? entry_chan : slot_chan, line_read_word};
  assign line_capture = phase[4] | phase[5] | phase[7] | phase[8] | phase[10] | phase[11] | phase[13] | phase[14];

  demod_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_capture),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_word <= slot_fresh ? 60'd0 : l1_rdata[59:0];
    line_hold <= line_word[59:20];
  end

  always_comb begin
    l1_wen = 1'b1;
    line_write_word = 3'd0;
    case (1'b1)
      phase[5]:  line_write_word = 3'd0;
      phase[6]:  line_write_word = 3'd1;
      phase[8]:  line_write_word = 3'd2;
      phase[9]:  line_write_word = 3'd3;
      phase[11]: line_write_word = 3'd4;
      phase[12]: line_write_word = 3'd5;
      phase[14]: line_write_word = 3'd6;
      phase[15]: line_write_word = 3'd7;
      default:   l1_wen = 1'b0;
    endcase
  end

  // each word written takes two samples of the word before it
  assign l1_waddr = {slot_chan, line_write_word};
  assign l1_wdata = phase[5] ? {4'd0, line_word[19:0], entry_middle, entry_centre}
                             : {4'd0, line_word[19:0], line_hold};

  // sample pairs X[2p], X[2p+1] in cycle p + 4
  always_comb begin
    case (1'b1)
      phase[4]:                                    pair = {entry_middle, entry_centre};
      phase[5] | phase[8] | phase[11] | phase[14]: pair = line_word[39:0];
      phase[6] | phase[9] | phase[12] | phase[15]: pair = {line_word[19:0], line_hold[39:20]};
      phase[17]:                                   pair = slot_fresh ? 40'd0 : left[slot_chan];
      default:                                     pair = line_word[59:20];
    endcase
  end

  always_ff @(posedge clk) begin
    delay_1 <= pair;
    delay_2 <= delay_1;
    samples <= delay_2;
  end

  // X[24], X[25] of this symbol are X[26], X[27] of the next
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic left_clk;

    demod_clock_gate u_left_gate (
      .clk       (clk),
      .enable    (!rst_n || (phase[17] && slot_chan == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (left_clk)
    );

    always_ff @(posedge left_clk)
      if (!rst_n)
        left[c] <= 40'd0;
      else
        left[c] <= line_word[59:20];
  end

  // sign-error steps from X[i + 4]
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic signed [9:0]  v_i;
      logic signed [9:0]  v_q;
      logic signed [11:0] step_i;
      logic signed [11:0] step_q;
      v_i = pair[20 * s +: 10];
      v_q = pair[20 * s + 10 +: 10];
      step_i = (sign_ri ? -12'(v_i) : 12'(v_i)) + (sign_rq ? -12'(v_q) : 12'(v_q));
      step_q = (sign_rq ? -12'(v_i) : 12'(v_i)) + (sign_ri ? 12'(v_q) : -12'(v_q));
      delta_i[s] <= update_enable ? 16'(round_shift(step_i, mu_ffe)) : 16'sd0;
      delta_q[s] <= update_enable ? 16'(round_shift(step_q, mu_ffe)) : 16'sd0;
    end
  end

  // tap reads, two taps a word
  always_comb begin
    t0_ren = 1'b0;
    tap_read_word = 4'd0;
    for (int f = 0; f < 12; f++) begin
      if (phase[5 + f]) begin
        t0_ren = 1'b1;
        tap_read_word = 4'(f);
      end
    end
  end

  assign t0_raddr = {slot_chan, tap_read_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      data_valid <= t0_ren;
      tap_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_word <= tap_read_word;
    tap_word <= data_word;
    if (slot_fresh)
      taps <= (data_word == 4'd6) ? CENTRE_TAP_WORD : 64'd0;
    else
      taps <= t0_rdata;
  end

  // update and write back
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      taps_updated[32 * s +: 16] = saturate16(18'($signed(taps[32 * s +: 16])) - 18'(delta_i[s]));
      taps_updated[32 * s + 16 +: 16] = saturate16(18'($signed(taps[32 * s + 16 +: 16])) - 18'(delta_q[s]));
    end
  end

  assign t0_wen = tap_valid;
  assign t0_waddr = {slot_chan, tap_word};
  assign t0_wdata = taps_updated;

  // tap products
  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= tap_valid;
  end

  always_ff @(posedge clk) begin
    product_first <= tap_word == 4'd0;
    for (int s = 0; s < 2; s++) begin
      logic signed [15:0] w_i;
      logic signed [15:0] w_q;
      logic signed [9:0]  x_i;
      logic signed [9:0]  x_q;
      w_i = taps[32 * s +: 16];
      w_q = taps[32 * s + 16 +: 16];
      x_i = samples[20 * s +: 10];
      x_q = samples[20 * s + 10 +: 10];
      product_ii[s] <= 26'(w_i * x_i);
      product_qq[s] <= 26'(w_q * x_q);
      product_iq[s] <= 26'(w_i * x_q);
      product_qi[s] <= 26'(w_q * x_i);
    end
  end

  // accumulate
  demod_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= (product_first ? 32'sd0 : sum_i) + 32'(product_ii[0]) - 32'(product_qq[0])
             + 32'(product_ii[1]) - 32'(product_qq[1]);
    sum_q <= (product_first ? 32'sd0 : sum_q) + 32'(product_iq[0]) + 32'(product_qi[0])
             + 32'(product_iq[1]) + 32'(product_qi[1]);
  end

endmodule
