module demod_matched_filter
  import demod_tables_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               init_active,
  input  logic [6:0]         init_addr,
  input  logic               restart,
  input  logic [2:0]         restart_chan,
  input  logic [7:0][1:0]    current_epoch,
  input  logic               token_push,
  input  logic [2:0]         token_chan,
  input  logic [1:0]         token_epoch,
  input  logic [1:0]         token_rolloff,
  input  logic [3:0]         token_kp,
  input  logic [3:0]         token_ki,
  output logic               token_full,
  input  logic               pair_push,
  input  logic [23:0]        pair_mid,
  input  logic [23:0]        pair_cen,
  input  logic               queue_room,
  output logic               started,
  output logic               out_valid,
  output logic [2:0]         out_chan,
  output logic [1:0]         out_epoch,
  output logic [3:0]         out_kp,
  output logic [3:0]         out_ki,
  output logic [19:0]        out_mid,
  output logic [19:0]        out_cen,
  output logic               l0_ren,
  output logic [5:0]         l0_raddr,
  input  logic [63:0]        l0_rdata,
  output logic               l0_wen,
  output logic [5:0]         l0_waddr,
  output logic [63:0]        l0_wdata,
  output logic [63:0]        l0_wmask
);

  // symbols waiting for the filter, in order; the pair of a symbol arrives a few cycles
  // after its token
  logic [2:0][2:0]           token_chans;
  logic [2:0][1:0]           token_epochs;
  logic [2:0][1:0]           token_rolloffs;
  logic [2:0][3:0]           token_kps;
  logic [2:0][3:0]           token_kis;
  logic [2:0][47:0]          pairs;
  logic [2:0]                pair_ready;
  logic [1:0]                token_write;
  logic [1:0]                pair_write;
  logic [1:0]                token_read;
  logic [1:0]                token_count;

  // history ring of each channel: next slot to write (the oldest word) and valid slots
  logic [7:0][2:0]           next_slot;
  logic [7:0][7:0]           slot_valid;

  logic                      busy;
  logic [3:0]                step;
  logic [2:0]                engine_chan;
  logic [1:0]                engine_epoch;
  logic [1:0]                engine_rolloff;
  logic [3:0]                engine_kp;
  logic [3:0]                engine_ki;
  logic [2:0]                engine_base;
  logic                      finishing;
  logic                      engine_current;
  logic                      start;
  logic [1:0]                next_token;
  logic [2:0]                start_base;
  logic [2:0]                read_slot;
  logic                      engine_clk;

  logic                      valid_1;
  logic [3:0]                step_1;
  logic                      slot_valid_1;
  logic [47:0]               inject_1;
  logic [1:0]                rolloff_1;

  logic                      valid_2;
  logic [3:0]                step_2;
  logic [47:0]               word_2;
  logic [3:0][10:0]          coef_2;

  logic                      valid_3;
  logic [3:0]                step_3;
  logic [3:0][22:0]          product_i_3;
  logic [3:0][22:0]          product_q_3;

  logic                      valid_4;
  logic signed [25:0]        acc_mid_i;
  logic signed [25:0]        acc_mid_q;
  logic signed [25:0]        acc_cen_i;
  logic signed [25:0]        acc_cen_q;
  logic                      accumulator_clk;

  logic [2:0]                tail_chan [4];
  logic [1:0]                tail_epoch [4];
  logic [3:0]                tail_kp [4];
  logic [3:0]                tail_ki [4];

  function automatic logic [1:0] advance(input logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic signed [9:0] saturate_10(input logic signed [14:0] value);
    if (value > 15'sd511)
      return 10'sd511;
    if (value < -15'sd512)
      return -10'sd512;
    return value[9:0];
  endfunction

  function automatic logic signed [10:0] tap_coef(input logic [1:0] rolloff, input int tap);
    if (tap < 0 || tap > 16)
      return '0;
    return rrc_coef(rolloff, 5'(tap));
  endfunction

  // token queue
  assign token_full = token_count == 2'd3;

  always_ff @(posedge clk)
    if (!rst_n) begin
      token_write <= '0;
      pair_write <= '0;
      token_read <= '0;
      token_count <= '0;
      pair_ready <= '0;
    end else begin
      if (token_push)
        token_write <= advance(token_write);
      if (pair_push) begin
        pair_write <= advance(pair_write);
        pair_ready[pair_write] <= 1'b1;
      end
      if (finishing) begin
        token_read <= advance(token_read);
        pair_ready[token_read] <= 1'b0;
      end
      token_count <= token_count + 2'(token_push) - 2'(finishing);
    end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic token_clk;
    logic pair_clk;

    demod_clock_gate u_token_gate (
      .clk       (clk),
      .enable    (token_push && token_write == 2'(entry)),
      .test_mode (test_mode),
      .gated_clk (token_clk)
    );

    always_ff @(posedge token_clk) begin
      token_chans[entry] <= token_chan;
      token_epochs[entry] <= token_epoch;
      token_rolloffs[entry] <= token_rolloff;
      token_kps[entry] <= token_kp;
      token_kis[entry] <= token_ki;
    end

    demod_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (pair_push && pair_write == 2'(entry)),
      .test_mode (test_mode),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk)
      pairs[entry] <= {pair_cen, pair_mid};
  end

  // engine: steps 0 to 7 read the ring from the oldest word, step 8 takes the new pair
  // and writes it over the oldest word
  assign finishing = busy && step == 4'd8 && pair_ready[token_read];
  assign engine_current = engine_epoch == current_epoch[engine_chan];
  assign start = (busy ? finishing && token_count >= 2'd2 : token_count != 2'd0) && queue_room;
  assign started = start;

  // a token of the same channel that starts as the previous one finishes sees its write
  always_comb begin
    next_token = busy ? advance(token_read) : token_read;
    start_base = next_slot[token_chans[next_token]];
    if (finishing && engine_current && engine_chan == token_chans[next_token])
      start_base = engine_base + 3'd1;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (finishing) begin
      busy <= 1'b0;
    end else if (busy && step != 4'd8) begin
      step <= step + 4'd1;
    end

  demod_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_chan <= token_chans[next_token];
    engine_epoch <= token_epochs[next_token];
    engine_rolloff <= token_rolloffs[next_token];
    engine_kp <= token_kps[next_token];
    engine_ki <= token_kis[next_token];
    engine_base <= start_base;
  end

  assign read_slot = engine_base + step[2:0];

  // macro ports; the initialization sweep clears the whole line
  always_comb begin
    l0_ren = busy && !step[3];
    l0_raddr = {engine_chan, read_slot};
    l0_wen = finishing && engine_current;
    l0_waddr = {engine_chan, engine_base};
    l0_wdata = {16'd0, pairs[token_read]};
    l0_wmask = '1;
    if (init_active) begin
      l0_wen = !init_addr[6];
      l0_waddr = init_addr[5:0];
      l0_wdata = '0;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic restart_here;
    logic ring_clk;

    assign restart_here = restart && restart_chan == 3'(c);

    demod_clock_gate u_ring_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_here || (finishing && engine_current && engine_chan == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk)
      if (!rst_n || restart_here) begin
        next_slot[c] <= '0;
        slot_valid[c] <= '0;
      end else begin
        next_slot[c] <= engine_base + 3'd1;
        slot_valid[c] <= slot_valid[c] | (8'd1 << engine_base);
      end
  end

  // stage 1: read data arrives; words never written since the channel started read as zero
  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= busy && (!step[3] || finishing);
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3 && step_3 == 4'd8;
    end

  always_ff @(posedge clk) begin
    step_1 <= step;
    slot_valid_1 <= slot_valid[engine_chan][read_slot];
    inject_1 <= pairs[token_read];
    rolloff_1 <= engine_rolloff;
  end

  // word at age a holds z[2k-2a] low and z[2k-2a+1] high; the new pair is age 0
  always_ff @(posedge clk) begin
    step_2 <= step_1;
    if (step_1 == 4'd8)
      word_2 <= inject_1;
    else if (slot_valid_1)
      word_2 <= l0_rdata[47:0];
    else
      word_2 <= '0;
    coef_2[0] <= tap_coef(rolloff_1, 16 - 2 * int'(step_1));
    coef_2[1] <= tap_coef(rolloff_1, 17 - 2 * int'(step_1));
    coef_2[2] <= tap_coef(rolloff_1, 15 - 2 * int'(step_1));
    coef_2[3] <= tap_coef(rolloff_1, 16 - 2 * int'(step_1));
  end

  // stage 2: products (low to mid, low to centre, high to mid, high to centre)
  always_ff @(posedge clk) begin
    step_3 <= step_2;
    for (int n = 0; n < 4; n++) begin
      product_i_3[n] <= $signed(coef_2[n]) * $signed(n < 2 ? word_2[11:0] : word_2[35:24]);
      product_q_3[n] <= $signed(coef_2[n]) * $signed(n < 2 ? word_2[23:12] : word_2[47:36]);
    end
  end

  // stage 3: accumulate
  demod_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (valid_3),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (step_3 == 4'd0) begin
      acc_mid_i <= 26'($signed(product_i_3[0])) + 26'($signed(product_i_3[2]));
      acc_mid_q <= 26'($signed(product_q_3[0])) + 26'($signed(product_q_3[2]));
      acc_cen_i <= 26'($signed(product_i_3[1])) + 26'($signed(product_i_3[3]));
      acc_cen_q <= 26'($signed(product_q_3[1])) + 26'($signed(product_q_3[3]));
    end else begin
      acc_mid_i <= acc_mid_i + 26'($signed(product_i_3[0])) + 26'($signed(product_i_3[2]));
      acc_mid_q <= acc_mid_q + 26'($signed(product_q_3[0])) + 26'($signed(product_q_3[2]));
      acc_cen_i <= acc_cen_i + 26'($signed(product_i_3[1])) + 26'($signed(product_i_3[3]));
      acc_cen_q <= acc_cen_q + 26'($signed(product_q_3[1])) + 26'($signed(product_q_3[3]));
    end
  end

  // token fields follow the last step down the pipeline
  always_ff @(posedge clk) begin
    tail_chan[0] <= engine_chan;
    tail_epoch[0] <= engine_epoch;
    tail_kp[0] <= engine_kp;
    tail_ki[0] <= engine_ki;
    for (int n = 1; n < 4; n++) begin
      tail_chan[n] <= tail_chan[n-1];
      tail_epoch[n] <= tail_epoch[n-1];
      tail_kp[n] <= tail_kp[n-1];
      tail_ki[n] <= tail_ki[n-1];
    end
  end

  // stage 4: round and saturate
  always_ff @(posedge clk)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_4;

  always_ff @(posedge clk) begin
    out_chan <= tail_chan[3];
    out_epoch <= tail_epoch[3];
    out_kp <= tail_kp[3];
    out_ki <= tail_ki[3];
    out_mid <= {saturate_10(15'((acc_mid_q + 26'sd1024) >>> 11)), saturate_10(15'((acc_mid_i + 26'sd1024) >>> 11))};
    out_cen <= {saturate_10(15'((acc_cen_q + 26'sd1024) >>> 11)), saturate_10(15'((acc_cen_i + 26'sd1024) >>> 11))};
  end

endmodule
