module demod_regs (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             rst_n,

  input  logic             write,
  // bit 3 is not decoded, because the packet decoder passes no channel write with it set
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      write_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [19:0]      write_data,

  input  logic             read,
  input  logic [11:0]      read_address,
  output logic [19:0]      read_value,
  output logic             read_known,

  input  logic [1:0]       drop,
  input  logic [1:0]       overflow,
  input  logic             bad_packet,

  input  logic [1:0]       lane_run,
  input  logic [1:0]       lane_init,
  input  logic [1:0]       lane_bist_busy,
  output logic [1:0]       lane_running,
  output logic [1:0]       lane_rst_n,
  output logic             l1_iso,
  output logic             l1_clk_en,

  input  logic [1:0]       cfg_fe_req,
  input  logic [1:0][2:0]  cfg_fe_chan,
  output logic [1:0][28:0] cfg_fe_data,
  input  logic [1:0][2:0]  cfg_be_chan,
  output logic [1:0][73:0] cfg_be_data
);

  localparam logic [19:0] DESIGN_ID = 20'hD3D01;

  logic        l0_rst;
  logic        l1_rst;
  logic        l1_iso_bit;
  logic [2:0]  l1_reset_cycles;
  logic        l1_reset_done;
  logic [1:0]  run_in;
  logic [1:0]  init_in;
  logic [1:0]  bist_in;
  logic [1:0]  drop_event;
  logic        bad_event;
  logic [19:0] drop0_count;
  logic [19:0] drop1_count;
  logic [19:0] overflow_count;
  logic [19:0] bad_count;
  logic        drop0_clear;
  logic        drop1_clear;
  logic        overflow_clear;
  logic [1:0]  overflow_events;
  logic        bad_clear;
  logic        drop0_clk;
  logic        drop1_clk;
  logic        overflow_clk;
  logic        bad_clk;

  logic        global_write;
  logic        channel_write;
  logic [7:0]  read_global;
  logic [15:0] read_channel;
  logic [7:0]  read_offset;
  logic [19:0] global_value [8];
  logic        read_clk;

  logic [15:0] enable;
  logic [15:0][1:0] epoch;
  logic [15:0]      epoch_taken;
  logic [15:0][2:0] constellation;
  logic [15:0][1:0] rolloff;
  logic [15:0][11:0] agc_target;
  logic [15:0][3:0] agc_shift;
  logic [15:0][3:0] tim_kp;
  logic [15:0][3:0] tim_ki;
  logic [15:0][3:0] car_kp;
  logic [15:0][3:0] car_ki;
  logic [15:0][3:0] mu_ffe;
  logic [15:0][3:0] mu_dfe;
  logic [15:0][15:0] cma_r2;
  logic [15:0][15:0] corner_thr;
  logic [15:0][7:0] cma_len;
  logic [15:0][3:0] acq_min;
  logic [15:0][7:0] lock_thr;

  function automatic logic [19:0] saturating_add(input logic [19:0] count, input logic [1:0] events);
    logic [20:0] sum;
    sum = {1'b0, count} + {19'd0, events};
    return sum[20] ? 20'hFFFFF : sum[19:0];
  endfunction

  assign global_write = write && write_address[11:8] == 4'h0;
  assign channel_write = write && write_address[11:8] == 4'h1;

  // lane control and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_iso_bit <= 1'b1;
      l1_clk_en <= 1'b0;
      l0_rst <= 1'b0;
      l1_rst <= 1'b1;
      lane_rst_n <= 2'b00;
      run_in <= 2'b00;
      init_in <= 2'b00;
      bist_in <= 2'b00;
    end else begin
      if (global_write && write_address[2:0] == 3'd1) begin
        l1_iso_bit <= write_data[0];
        l1_clk_en <= write_data[1];
        l0_rst <= write_data[2];
        l1_rst <= write_data[3];
      end
      lane_rst_n[0] <= !l0_rst;
      lane_rst_n[1] <= !l1_rst && l1_reset_done;
      run_in <= lane_run;
      init_in <= lane_init;
      bist_in <= lane_bist_busy;
    end
  end

  // Lane 1 leaves reset, and its clamps open, only after seven cycles in
  // reset with its clock running. A lane whose clock was stopped has never
  // seen its synchronous reset, so one write that starts the clock and
  // releases reset and clamps together would let unknown state out.
  always_ff @(posedge clk) begin
    if (!rst_n || !l1_clk_en) begin
      l1_reset_cycles <= 3'd0;
      l1_reset_done <= 1'b0;
    end else if (!l1_reset_done) begin
      l1_reset_cycles <= l1_reset_cycles + 3'd1;
      if (l1_reset_cycles == 3'd6)
        l1_reset_done <= 1'b1;
    end
  end

  assign l1_iso = l1_iso_bit || !l1_reset_done;

  // The control bits take effect at once, so a beat or read that follows a
  // write of LANE_CTRL sees the new state.
  assign lane_running[0] = run_in[0] & !l0_rst;
  assign lane_running[1] = run_in[1] & !l1_rst & !l1_iso & l1_clk_en;

  // counters
  // Drop and bad packet events are registered first, so a clearing write
  // discards those of the beats before it. OVERFLOW keeps an event of the
  // cycle in which it is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 2'b00;
      bad_event <= 1'b0;
    end else begin
      drop_event <= drop;
      bad_event <= bad_packet;
    end
  end

  assign drop0_clear = global_write && write_address[2:0] == 3'd4;
  assign drop1_clear = global_write && write_address[2:0] == 3'd5;
  assign overflow_clear = global_write && write_address[2:0] == 3'd6;
  assign bad_clear = global_write && write_address[2:0] == 3'd7;
  assign overflow_events = {1'b0, overflow[0]} + {1'b0, overflow[1]};

  demod_clock_gate u_drop0_gate (
    .clk(clk),
    .enable(!rst_n || drop0_clear || drop_event[0]),
    .test_mode(test_mode),
    .gated_clk(drop0_clk)
  );

  demod_clock_gate u_drop1_gate (
    .clk(clk),
    .enable(!rst_n || drop1_clear || drop_event[1]),
    .test_mode(test_mode),
    .gated_clk(drop1_clk)
  );

  demod_clock_gate u_overflow_gate (
    .clk(clk),
    .enable(!rst_n || overflow_clear || (|overflow)),
    .test_mode(test_mode),
    .gated_clk(overflow_clk)
  );

  demod_clock_gate u_bad_gate (
    .clk(clk),
    .enable(!rst_n || bad_clear || bad_event),
    .test_mode(test_mode),
    .gated_clk(bad_clk)
  );

  always_ff @(posedge drop0_clk) begin
    if (!rst_n || drop0_clear) begin
      drop0_count <= '0;
    end else begin
      drop0_count <= drop0_count + 20'(!(&drop0_count));
    end
  end

  always_ff @(posedge drop1_clk) begin
    if (!rst_n || drop1_clear) begin
      drop1_count <= '0;
    end else begin
      drop1_count <= drop1_count + 20'(!(&drop1_count));
    end
  end

  always_ff @(posedge overflow_clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (overflow_clear) begin
      overflow_count <= {18'd0, overflow_events};
    end else begin
      overflow_count <= saturating_add(overflow_count, overflow_events);
    end
  end

  always_ff @(posedge bad_clk) begin
    if (!rst_n || bad_clear) begin
      bad_count <= '0;
    end else begin
      bad_count <= bad_count + 20'(!(&bad_count));
    end
  end

  // channel configuration, one clock gate per register word
  for (genvar ch = 0; ch < 16; ch++) begin : g_channel
    logic [7:0] word_write;
    logic       ctrl_clk;
    logic       agc_clk;
    logic       timing_clk;
    logic       carrier_clk;
    logic       step_clk;
    logic       cma_clk;
    logic       corner_clk;
    logic       acq_clk;

    for (genvar word = 0; word < 8; word++) begin : g_word
      assign word_write[word] = channel_write && write_address[7:4] == 4'(ch) && write_address[2:0] == 3'(word);
    end

    demod_clock_gate u_ctrl_gate (
      .clk(clk),
      .enable(!rst_n || word_write[0]),
      .test_mode(test_mode),
      .gated_clk(ctrl_clk)
    );

    // A new epoch starts only once the lane has taken the current one. A restart before that
    // joins the one still waiting, so the lane never sees a multiple of four epochs as none.
    logic       new_epoch;
    logic [1:0] epoch_next;
    logic       epoch_read;

    assign new_epoch = word_write[0] && write_data[0] && (!enable[ch] || write_data[1]) && epoch_taken[ch];
    assign epoch_next = new_epoch ? epoch[ch] + 2'd1 : epoch[ch];
    assign epoch_read = cfg_fe_req[ch / 8] && cfg_fe_chan[ch / 8] == 3'(ch % 8) && enable[ch];

    // A lane in reset or in BIST holds epoch 0 of every channel.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch_taken[ch] <= 1'b1;
      end else if (!lane_rst_n[ch / 8] || bist_in[ch / 8]) begin
        epoch_taken[ch] <= epoch_next == 2'd0;
      end else if (new_epoch) begin
        epoch_taken[ch] <= 1'b0;
      end else if (epoch_read) begin
        epoch_taken[ch] <= 1'b1;
      end
    end

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        enable[ch] <= 1'b0;
        epoch[ch] <= 2'd0;
        constellation[ch] <= 3'd4;
        rolloff[ch] <= 2'd0;
      end else begin
        epoch[ch] <= epoch_next;
        enable[ch] <= write_data[0];
        constellation[ch] <= write_data[6:4];
        rolloff[ch] <= write_data[8:7];
      end
    end

    demod_clock_gate u_agc_gate (
      .clk(clk),
      .enable(!rst_n || word_write[1]),
      .test_mode(test_mode),
      .gated_clk(agc_clk)
    );

    always_ff @(posedge agc_clk) begin
      if (!rst_n) begin
        agc_target[ch] <= 12'h2D0;
        agc_shift[ch] <= 4'd10;
      end else begin
        agc_target[ch] <= write_data[11:0];
        agc_shift[ch] <= write_data[15:12];
      end
    end

    demod_clock_gate u_timing_gate (
      .clk(clk),
      .enable(!rst_n || word_write[2]),
      .test_mode(test_mode),
      .gated_clk(timing_clk)
    );

    always_ff @(posedge timing_clk) begin
      if (!rst_n) begin
        tim_kp[ch] <= 4'd0;
        tim_ki[ch] <= 4'd4;
      end else begin
        tim_kp[ch] <= write_data[3:0];
        tim_ki[ch] <= write_data[7:4];
      end
    end

    demod_clock_gate u_carrier_gate (
      .clk(clk),
      .enable(!rst_n || word_write[3]),
      .test_mode(test_mode),
      .gated_clk(carrier_clk)
    );

    always_ff @(posedge carrier_clk) begin
      if (!rst_n) begin
        car_kp[ch] <= 4'd2;
        car_ki[ch] <= 4'd2;
      end else begin
        car_kp[ch] <= write_data[3:0];
        car_ki[ch] <= write_data[7:4];
      end
    end

    demod_clock_gate u_step_gate (
      .clk(clk),
      .enable(!rst_n || word_write[4]),
      .test_mode(test_mode),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (!rst_n) begin
        mu_ffe[ch] <= 4'd8;
        mu_dfe[ch] <= 4'd5;
      end else begin
        mu_ffe[ch] <= write_data[3:0];
        mu_dfe[ch] <= write_data[7:4];
      end
    end

    demod_clock_gate u_cma_gate (
      .clk(clk),
      .enable(!rst_n || word_write[5]),
      .test_mode(test_mode),
      .gated_clk(cma_clk)
    );

    always_ff @(posedge cma_clk) begin
      if (!rst_n) begin
        cma_r2[ch] <= 16'h0DA0;
      end else begin
        cma_r2[ch] <= write_data[15:0];
      end
    end

    demod_clock_gate u_corner_gate (
      .clk(clk),
      .enable(!rst_n || word_write[6]),
      .test_mode(test_mode),
      .gated_clk(corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      if (!rst_n) begin
        corner_thr[ch] <= 16'h15E0;
      end else begin
        corner_thr[ch] <= write_data[15:0];
      end
    end

    demod_clock_gate u_acq_gate (
      .clk(clk),
      .enable(!rst_n || word_write[7]),
      .test_mode(test_mode),
      .gated_clk(acq_clk)
    );

    always_ff @(posedge acq_clk) begin
      if (!rst_n) begin
        cma_len[ch] <= 8'h03;
        acq_min[ch] <= 4'd15;
        lock_thr[ch] <= 8'h05;
      end else begin
        cma_len[ch] <= write_data[7:0];
        acq_min[ch] <= write_data[11:8];
        lock_thr[ch] <= write_data[19:12];
      end
    end
  end

  // configuration words for the lanes
  // The select is decoded to one-hot and the words combined in an AND-OR
  // tree, because the path starts at a lane pin.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [28:0] fe_word;
      logic [73:0] be_word;
      fe_word = '0;
      be_word = '0;
      for (int local_ch = 0; local_ch < 8; local_ch++) begin
        logic [3:0] ch;
        ch = 4'(8 * lane + local_ch);
        fe_word |= {29{cfg_fe_chan[lane] == 3'(local_ch)}}
                   & {tim_ki[ch], tim_kp[ch], agc_shift[ch], agc_target[ch], rolloff[ch], epoch[ch], enable[ch]};
        be_word |= {74{cfg_be_chan[lane] == 3'(local_ch)}}
                   & {lock_thr[ch], acq_min[ch], cma_len[ch], corner_thr[ch], cma_r2[ch], mu_dfe[ch], mu_ffe[ch],
                      car_ki[ch], car_kp[ch], constellation[ch], epoch[ch], enable[ch]};
      end
      // A request that the hub does not see, such as one of clamped lane 1, gets a zero word, whose
      // clear enable makes the lane discard the sample. The lane then takes no epoch unseen.
      cfg_fe_data[lane] <= fe_word & {29{cfg_fe_req[lane]}};
      cfg_be_data[lane] <= be_word;
    end
  end

  // register reads
  // The read address is decoded into one-hot selects before the cycle of the
  // multiplexer, which is an AND-OR tree over every register bit.
  demod_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_global <= '0;
    read_channel <= '0;
    read_offset <= '0;
    read_known <= 1'b0;
    if (read_address[11:8] == 4'h0 && read_address[7:3] == 5'd0 && read_address[2:0] != 3'd3) begin
      read_global[read_address[2:0]] <= 1'b1;
      read_known <= 1'b1;
    end
    if (read_address[11:8] == 4'h1) begin
      read_known <= 1'b1;
      if (!read_address[3]) begin
        read_channel[read_address[7:4]] <= 1'b1;
        read_offset[read_address[2:0]] <= 1'b1;
      end
    end
  end

  assign global_value[0] = DESIGN_ID;
  assign global_value[1] = {16'd0, l1_rst, l0_rst, l1_clk_en, l1_iso_bit};
  assign global_value[2] = {14'd0, bist_in, init_in, lane_running};
  assign global_value[3] = 20'd0;
  assign global_value[4] = drop0_count;
  assign global_value[5] = drop1_count;
  assign global_value[6] = overflow_count;
  assign global_value[7] = bad_count;

  always_comb begin
    read_value = '0;
    for (int index = 0; index < 8; index++) begin
      read_value |= {20{read_global[index]}} & global_value[index];
    end
    for (int ch = 0; ch < 16; ch++) begin
      logic [19:0] word [8];
      word[0] = {11'd0, rolloff[ch], constellation[ch], epoch[ch], 1'b0, enable[ch]};
      word[1] = {4'd0, agc_shift[ch], agc_target[ch]};
      word[2] = {12'd0, tim_ki[ch], tim_kp[ch]};
      word[3] = {12'd0, car_ki[ch], car_kp[ch]};
      word[4] = {12'd0, mu_dfe[ch], mu_ffe[ch]};
      word[5] = {4'd0, cma_r2[ch]};
      word[6] = {4'd0, corner_thr[ch]};
      word[7] = {lock_thr[ch], acq_min[ch], cma_len[ch]};
      for (int offset = 0; offset < 8; offset++) begin
        read_value |= {20{read_channel[ch] & read_offset[offset]}} & word[offset];
      end
    end
  end

endmodule
