module demod_decision_stage (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               capture,
  input  logic [27:19]       phase,
  input  logic [2:0]         slot_chan,
  input  logic [1:0]         slot_epoch,
  input  logic [5:0]         slot_position,
  input  logic [2:0]         word_constellation,
  input  logic [3:0]         word_car_kp,
  input  logic [3:0]         word_car_ki,
  input  logic [15:0]        word_cma_r2,
  input  logic [15:0]        word_corner_thr,
  input  logic [7:0]         word_cma_len,
  input  logic [3:0]         word_acq_min,
  input  logic [7:0]         word_lock_thr,
  input  logic [15:0]        channel_epochs,
  input  logic signed [31:0] ffe_sum_i,
  input  logic signed [31:0] ffe_sum_q,
  input  logic signed [28:0] dfe_sum_i,
  input  logic signed [28:0] dfe_sum_q,
  input  logic [31:0]        first_tap,
  input  logic               restart,
  input  logic               restart_relock,
  input  logic               restart_follows,
  input  logic [2:0]         restart_chan,
  input  logic [2:0]         record_chan,
  output logic [6:0]         record_newest,
  output logic [6:0]         record_older,
  output logic               ring_write,
  output logic [2:0]         ring_chan,
  output logic [5:0]         ring_position,
  output logic [7:0]         ring_decision,
  output logic               sym_valid,
  output logic [19:0]        sym_data,
  output logic [2:0]         sym_chan,
  input  logic [2:0]         sts_chan,
  input  logic               sts_state_read,
  output logic [19:0]        sts_state,
  output logic [19:0]        sts_carrier_freq,
  output logic [19:0]        sts_phase,
  output logic [19:0]        sts_error,
  output logic [19:0]        sts_symbols
);

  import demod_tables_pkg::*;

  localparam logic [1:0] BLIND       = 2'd0;
  localparam logic [1:0] ACQUISITION = 2'd1;
  localparam logic [1:0] DIRECTED    = 2'd2;
  localparam logic [3:0] GAP_LIMIT   = 4'd8;

  // channel state
  logic [7:0][15:0] theta;
  logic [7:0][15:0] frequency;
  logic [7:0][1:0] mode;
  logic [7:0][13:0] count;
  logic [7:0][11:0] average;
  logic [7:0][7:0] newest;
  logic [7:0][6:0] record_a;
  logic [7:0][6:0] record_b;
  logic [7:0][15:0] symbols;
  logic [7:0][10:0] corner_last;
  logic [7:0][3:0] corner_gap;
  logic [7:0]      lost_lock;
  logic [7:0]      lost_visible;
  logic            lost_pending;

  // symbol context
  logic [2:0]  chan;
  logic [1:0]  epoch;
  logic [5:0]  position;
  logic [2:0]  constellation;
  logic [3:0]  car_kp;
  logic [3:0]  car_ki;
  logic [15:0] cma_r2;
  logic [15:0] corner_thr;
  logic [7:0]  cma_len;
  logic [3:0]  acq_min;
  logic [7:0]  lock_thr;
  logic        alive;
  logic        retiring;

  logic [15:0] theta_now;
  logic [15:0] frequency_now;
  logic [1:0]  mode_now;
  logic [13:0] count_now;
  logic [11:0] average_now;
  logic [7:0]  newest_now;

  logic [4:0] level_bias;
  logic [2:0] unit_shift;

  logic signed [11:0] quarter_cosine;
  logic signed [11:0] quarter_sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [22:0] first_i;
  logic signed [22:0] first_q;
  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic signed [22:0] feedback_i;
  logic signed [22:0] feedback_q;
  logic signed [14:0] rotated_i;
  logic signed [14:0] rotated_q;
  logic signed [9:0]  z_i;
  logic signed [9:0]  z_q;
  logic [3:0]         d_i;
  logic [3:0]         d_q;
  logic [3:0]         slice_i;
  logic [3:0]         slice_q;
  logic [19:0]        radius;
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [21:0] phase_error;
  logic               directed;
  logic               negative_i;
  logic               negative_q;
  logic signed [15:0] frequency_next;
  logic signed [15:0] proportional;
  logic [11:0]        average_next;
  logic               hit;
  logic signed [10:0] corner_position;
  logic signed [11:0] frequency_step;

  logic               commit;
  logic               retire;
  logic [6:0]         record_new;
  logic               relock;
  logic signed [24:0] rotated_back_i;
  logic signed [24:0] rotated_back_q;
  logic [15:0]        theta_next;
  logic [1:0]         mode_next;
  logic [13:0]        count_next;

  logic               context_clk;
  logic               lookup_clk;
  logic               operand_clk;
  logic               product_clk;
  logic               feedback_clk;
  logic               rotated_clk;
  logic               slicer_clk;
  logic               decision_clk;
  logic               detector_clk;
  logic               loop_clk;

  function automatic logic signed [5:0] level(input logic [3:0] index, input logic [4:0] bias);
    level = $signed({1'b0, index, 1'b0}) - $signed({1'b0, bias});
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047)
      saturate12 = 12'sh7ff;
    else if (value < -18'sd2048)
      saturate12 = 12'sh800;
    else
      saturate12 = value[11:0];
  endfunction

  function automatic logic signed [9:0] saturate10(input logic signed [23:0] value);
    if (value > 24'sd511)
      saturate10 = 10'sh1ff;
    else if (value < -24'sd512)
      saturate10 = 10'sh200;
    else
      saturate10 = value[9:0];
  endfunction

  // symbol context, taken before the next slot's word arrives
  demod_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    chan <= slot_chan;
    epoch <= slot_epoch;
    position <= slot_position;
    constellation <= word_constellation;
    car_kp <= word_car_kp;
    car_ki <= word_car_ki;
    cma_r2 <= word_cma_r2;
    corner_thr <= word_corner_thr;
    cma_len <= word_cma_len;
    acq_min <= word_acq_min;
    lock_thr <= word_lock_thr;
  end

  assign theta_now = theta[chan];
  assign frequency_now = frequency[chan];
  assign mode_now = mode[chan];
  assign count_now = count[chan];
  assign average_now = average[chan];
  assign newest_now = newest[chan];

  always_comb begin
    case (constellation)
      3'd0: begin level_bias = 5'd3; unit_shift = 3'd6; end
      3'd1: begin level_bias = 5'd5; unit_shift = 3'd6; end
      3'd2: begin level_bias = 5'd7; unit_shift = 3'd5; end
      3'd3: begin level_bias = 5'd11; unit_shift = 3'd5; end
      default: begin level_bias = 5'd15; unit_shift = 3'd4; end
    endcase
  end

  // the table is symmetric, so only its first quadrant is built
  assign quarter_cosine = cos_value({2'b00, theta_now[13:7]});
  assign quarter_sine = sin_value({2'b00, theta_now[13:7]});

  // A restart two symbols after a loss of lock clears the records as early as
  // this cycle, so the symbol in between learns here that it writes no state.
  always_ff @(posedge clk) begin
    if (phase[19])
      retiring <= record_a[chan][6];
  end

  // carrier lookup, first feedback tap (cycle 19)
  // A fresh start in the following slot writes the start values at the end of this cycle, so the
  // lookup is taken here, where the symbol after a loss of lock still reads the state left for it.
  // Its epoch check counts a new epoch that the same start takes.
  demod_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (phase[19]),
    .test_mode (test_mode),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [5:0]  l_i;
    logic signed [5:0]  l_q;
    b_i = first_tap[15:0];
    b_q = first_tap[31:16];
    l_i = level(newest_now[3:0], level_bias);
    l_q = level(newest_now[7:4], level_bias);
    alive <= epoch == channel_epochs[2 * chan +: 2] && !(restart && restart_follows && !restart_relock);
    case (theta_now[15:14])
      2'd0: begin cosine <= quarter_cosine; sine <= quarter_sine; end
      2'd1: begin cosine <= -quarter_sine; sine <= quarter_cosine; end
      2'd2: begin cosine <= -quarter_cosine; sine <= -quarter_sine; end
      default: begin cosine <= quarter_sine; sine <= -quarter_cosine; end
    endcase
    first_i <= 23'(b_i * l_i) - 23'(b_q * l_q);
    first_q <= 23'(b_i * l_q) + 23'(b_q * l_i);
  end

  demod_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (phase[20] || phase[25]),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (phase[20]) begin
      operand_i <= saturate12(18'((ffe_sum_i + 32'sd8192) >>> 14));
      operand_q <= saturate12(18'((ffe_sum_q + 32'sd8192) >>> 14));
    end else begin
      operand_i <= error_i;
      operand_q <= error_q;
    end
  end

  // rotation by the carrier phase, forward for y and back for e (cycles 21, 26)
  demod_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (phase[21] || phase[26]),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ic <= 24'(operand_i * cosine);
    product_qs <= 24'(operand_q * sine);
    product_qc <= 24'(operand_q * cosine);
    product_is <= 24'(operand_i * sine);
  end

  demod_clock_gate u_feedback_gate (
    .clk       (clk),
    .enable    (phase[21]),
    .test_mode (test_mode),
    .gated_clk (feedback_clk)
  );

  always_ff @(posedge feedback_clk) begin
    logic signed [36:0] total_i;
    logic signed [36:0] total_q;
    total_i = 37'(dfe_sum_i + 29'(first_i)) <<< unit_shift;
    total_q = 37'(dfe_sum_q + 29'(first_q)) <<< unit_shift;
    feedback_i <= 23'((total_i + 37'sd8192) >>> 14);
    feedback_q <= 23'((total_q + 37'sd8192) >>> 14);
  end

  // derotated output (cycle 22)
  demod_clock_gate u_rotated_gate (
    .clk       (clk),
    .enable    (phase[22]),
    .test_mode (test_mode),
    .gated_clk (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_i <= 15'((25'(product_ic) + 25'(product_qs) + 25'sd512) >>> 10);
    rotated_q <= 15'((25'(product_qc) - 25'(product_is) + 25'sd512) >>> 10);
  end

  // slicer input (cycle 23)
  demod_clock_gate u_slicer_gate (
    .clk       (clk),
    .enable    (phase[23]),
    .test_mode (test_mode),
    .gated_clk (slicer_clk)
  );

  always_ff @(posedge slicer_clk) begin
    z_i <= saturate10(24'(rotated_i) - 24'(feedback_i));
    z_q <= saturate10(24'(rotated_q) - 24'(feedback_q));
  end

  // decision and radius (cycle 24)
  demod_slicer u_slicer (
    .z_i           (z_i),
    .z_q           (z_q),
    .constellation (constellation),
    .d_i           (slice_i),
    .d_q           (slice_q)
  );

  demod_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (phase[24]),
    .test_mode (test_mode),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    d_i <= slice_i;
    d_q <= slice_q;
    radius <= 20'(z_i * z_i) + 20'(z_q * z_q);
  end

  // errors and phase detector (cycle 25)
  always_comb begin
    logic signed [5:0]  l_i;
    logic signed [5:0]  l_q;
    logic signed [11:0] a_i;
    logic signed [11:0] a_q;
    logic               outside;
    l_i = level(d_i, level_bias);
    l_q = level(d_q, level_bias);
    a_i = 12'(l_i) <<< unit_shift;
    a_q = 12'(l_q) <<< unit_shift;
    outside = radius > {cma_r2, 4'd0};
    if (mode_now == DIRECTED) begin
      error_i = 12'(z_i) - a_i;
      error_q = 12'(z_q) - a_q;
    end else if (outside) begin
      error_i = 12'(z_i);
      error_q = 12'(z_q);
    end else begin
      error_i = -12'(z_i);
      error_q = -12'(z_q);
    end
  end

  demod_clock_gate u_detector_gate (
    .clk       (clk),
    .enable    (phase[25]),
    .test_mode (test_mode),
    .gated_clk (detector_clk)
  );

  always_ff @(posedge detector_clk) begin
    logic signed [5:0]  l_i;
    logic signed [5:0]  l_q;
    logic signed [11:0] a_i;
    logic signed [11:0] a_q;
    logic signed [11:0] miss_i;
    logic signed [11:0] miss_q;
    logic signed [12:0] distance;
    logic signed [12:0] step;
    logic signed [5:0]  reference_i;
    logic signed [5:0]  reference_q;
    logic               detect;
    logic               square;
    logic signed [10:0] place;
    logic signed [11:0] change;
    logic signed [11:0] corner;
    l_i = level(d_i, level_bias);
    l_q = level(d_q, level_bias);
    a_i = 12'(l_i) <<< unit_shift;
    a_q = 12'(l_q) <<< unit_shift;
    miss_i = 12'(z_i) - a_i;
    miss_q = 12'(z_q) - a_q;
    // |edd.i| + |edd.q| stays below 1984, so the limit at 4095 is left out
    distance = 13'(miss_i < 0 ? -miss_i : miss_i) + 13'(miss_q < 0 ? -miss_q : miss_q);
    step = (distance - $signed({1'b0, average_now})) >>> 4;

    // acquisition measures against the outer corner of the quadrant, not the decision
    if (mode_now == DIRECTED) begin
      reference_i = l_i;
      reference_q = l_q;
    end else begin
      reference_i = z_i < 0 ? -$signed({1'b0, level_bias}) : $signed({1'b0, level_bias});
      reference_q = z_q < 0 ? -$signed({1'b0, level_bias}) : $signed({1'b0, level_bias});
    end
    detect = (mode_now == DIRECTED) || (mode_now == ACQUISITION && radius > {corner_thr, 4'd0});
    if (detect)
      phase_error <= 22'(16'(z_q * reference_i) - 16'(z_i * reference_q)) <<< unit_shift;
    else
      phase_error <= 22'd0;
    // frequency detector: the corner's position moves between hits that are
    // at most GAP_LIMIT symbols apart; a larger move is a change of quadrant
    square = constellation != 3'd1 && constellation != 3'd3;
    place = (z_i < 0 ? -11'(z_q) : 11'(z_q)) - (z_q < 0 ? -11'(z_i) : 11'(z_i));
    change = 12'(place) - 12'($signed(corner_last[chan]));
    corner = 12'($signed({1'b0, level_bias})) <<< unit_shift;
    hit <= square && mode_now == ACQUISITION && radius > {corner_thr, 4'd0};
    corner_position <= place;
    if (square && mode_now == ACQUISITION && radius > {corner_thr, 4'd0} && corner_gap[chan] <= GAP_LIMIT
        && change < corner && change > -corner)
      frequency_step <= ((change >>> 3) + 12'sd1) >>> 1;
    else
      frequency_step <= 12'sd0;

    directed <= mode_now == DIRECTED;
    negative_i <= error_i < 0;
    negative_q <= error_q < 0;
    average_next <= 12'($signed({1'b0, average_now}) + step);
  end

  // carrier loop filter (cycle 26)
  demod_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (phase[26]),
    .test_mode (test_mode),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    logic signed [16:0] sum;
    sum = 17'($signed(frequency_now)) + 17'(((phase_error >>> (5'd9 + 5'(car_ki))) + 22'sd1) >>> 1)
        + 17'(frequency_step);
    if (sum > 17'sd32767)
      frequency_next <= 16'sh7fff;
    else if (sum < -17'sd32768)
      frequency_next <= 16'sh8000;
    else
      frequency_next <= sum[15:0];
    proportional <= 16'(((phase_error >>> (5'd3 + 5'(car_kp))) + 22'sd1) >>> 1);
  end

  // commit (cycle 27); the symbol after a loss of lock is delivered but writes no state
  assign commit = phase[27] && alive && !retiring;
  assign retire = phase[27] && alive && retiring;
  assign rotated_back_i = 25'(product_ic) - 25'(product_qs);
  assign rotated_back_q = 25'(product_qc) + 25'(product_is);

  // fc is zero throughout the blind state, so the NCO needs no gate of its own there
  assign theta_next = theta_now + frequency_next + proportional;

  always_comb begin
    logic [14:0] counted;
    counted = 15'(count_now) + 15'd1;
    mode_next = mode_now;
    count_next = (counted > 15'd16383) ? 14'd16383 : counted[13:0];
    relock = 1'b0;
    if (mode_now == DIRECTED) begin
      // count the symbols of poor average, less those of good
      if (average_next < 12'(lock_thr))
        count_next = (count_now == 14'd0) ? 14'd0 : count_now - 14'd1;
      relock = 15'(count_next) >= 15'({acq_min + 5'd1, 6'd0});
    end else if (mode_now == BLIND && counted >= {cma_len + 9'd1, 6'd0}) begin
      mode_next = ACQUISITION;
      count_next = 14'd0;
    end else if (mode_now == ACQUISITION && counted >= 15'({acq_min + 5'd1, 6'd0})
                 && average_next < 12'(lock_thr)) begin
      mode_next = DIRECTED;
      count_next = 14'd0;
    end
  end

  assign record_new = (!rst_n || restart || !commit) ? 7'd0
                      : {relock, 1'b1, directed, negative_i, negative_q, rotated_back_i < 0, rotated_back_q < 0};

  // A fresh start in cycle 3 has priority over a commit or retire in the same cycle, even one
  // of another channel, so the commit terms of the enables are held off during a restart.
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic state_write;
    logic record_write;
    logic state_clk;
    logic record_clk;

    assign state_write = restart ? restart_chan == 3'(c) : commit && chan == 3'(c);
    assign record_write = restart ? restart_chan == 3'(c) : (commit || retire) && chan == 3'(c);

    demod_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (!rst_n || state_write),
      .test_mode (test_mode),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        theta[c] <= 16'd0;
        frequency[c] <= 16'd0;
        mode[c] <= BLIND;
        count[c] <= 14'd0;
        average[c] <= 12'd4095;
        newest[c] <= 8'd0;
        symbols[c] <= 16'd0;
        corner_last[c] <= 11'sd0;
        corner_gap[c] <= GAP_LIMIT + 4'd1;
      end else if (restart) begin
        theta[c] <= 16'd0;
        if (!restart_relock)
          frequency[c] <= 16'd0;
        mode[c] <= BLIND;
        count[c] <= 14'd0;
        average[c] <= 12'd4095;
        newest[c] <= 8'd0;
        symbols[c] <= 16'd0;
        corner_last[c] <= 11'sd0;
        corner_gap[c] <= GAP_LIMIT + 4'd1;
      end else begin
        theta[c] <= theta_next;
        frequency[c] <= frequency_next;
        mode[c] <= mode_next;
        count[c] <= count_next;
        average[c] <= average_next;
        newest[c] <= {d_q, d_i};
        symbols[c] <= symbols[c] + 16'd1;
        if (hit) begin
          corner_last[c] <= corner_position;
          corner_gap[c] <= 4'd1;
        end else if (mode_now == ACQUISITION) begin
          corner_gap[c] <= (corner_gap[c] > GAP_LIMIT) ? GAP_LIMIT + 4'd1 : corner_gap[c] + 4'd1;
        end else begin
          corner_gap[c] <= GAP_LIMIT + 4'd1;
        end
      end
    end

    // the symbol after a loss of lock shifts a cleared record in
    demod_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (!rst_n || record_write),
      .test_mode (test_mode),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_a[c] <= record_new;
      if (!rst_n || restart)
        record_b[c] <= 7'd0;
      else
        record_b[c] <= record_a[c];
    end

    // lost-lock flag
    // The loss of lock reaches the flag a cycle late through lost_pending, because the record's mark settles
    // too late in the cycle for the flag. The status read sees the pending mark at once, and a read that has
    // returned it clears it.
    assign lost_visible[c] = lost_lock[c] || (lost_pending && chan == 3'(c));

    always_ff @(posedge clk)
      if (!rst_n)
        lost_lock[c] <= 1'b0;
      else if ((state_write && restart && !restart_relock) || (sts_state_read && sts_chan == 3'(c)))
        lost_lock[c] <= 1'b0;
      else if (lost_pending && chan == 3'(c))
        lost_lock[c] <= 1'b1;
  end

  // the context holds the committed symbol's channel for the next cycle, until cycle 34
  always_ff @(posedge clk)
    lost_pending <= record_new[6];

  assign record_newest = record_a[record_chan];
  assign record_older = record_b[record_chan];

  assign ring_write = commit;
  assign ring_chan = chan;
  assign ring_position = position;
  assign ring_decision = {d_q, d_i};

  assign sym_valid = commit || retire;
  assign sym_data = {z_q, z_i};
  assign sym_chan = chan;

  assign sts_state = {3'd0, lost_visible[sts_chan], count[sts_chan], mode[sts_chan]};
  assign sts_carrier_freq = {4'd0, frequency[sts_chan]};
  assign sts_phase = {4'd0, theta[sts_chan]};
  assign sts_error = {8'd0, average[sts_chan]};
  assign sts_symbols = {4'd0, symbols[sts_chan]};

endmodule
