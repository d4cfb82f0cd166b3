module demod_back_end (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [6:0]  init_addr,
  input  logic        run,
  input  logic        queue_valid,
  input  logic [44:0] queue_data,
  output logic        queue_pop,
  input  logic        restart_take,
  input  logic [2:0]  restart_chan,
  output logic        cfg_req,
  output logic [2:0]  cfg_chan,
  input  logic [73:0] cfg_data,
  output logic        sym_valid,
  output logic [19:0] sym_data,
  output logic [2:0]  sym_chan,
  input  logic [2:0]  sts_chan,
  input  logic        sts_state_read,
  output logic [19:0] sts_state,
  output logic [19:0] sts_carrier_freq,
  output logic [19:0] sts_phase,
  output logic [19:0] sts_error,
  output logic [19:0] sts_symbols,
  output logic [1:0]  sts_epoch,
  output logic        t0_ren, output logic [6:0] t0_raddr, input logic [63:0] t0_rdata,
  output logic        t0_wen, output logic [6:0] t0_waddr, output logic [63:0] t0_wdata, output logic [63:0] t0_wmask,
  output logic        t1_ren, output logic [6:0] t1_raddr, input logic [63:0] t1_rdata,
  output logic        t1_wen, output logic [6:0] t1_waddr, output logic [63:0] t1_wdata, output logic [63:0] t1_wmask,
  output logic        t2_ren, output logic [6:0] t2_raddr, input logic [63:0] t2_rdata,
  output logic        t2_wen, output logic [6:0] t2_waddr, output logic [63:0] t2_wdata, output logic [63:0] t2_wmask,
  output logic        l1_ren, output logic [5:0] l1_raddr, input logic [63:0] l1_rdata,
  output logic        l1_wen, output logic [5:0] l1_waddr, output logic [63:0] l1_wdata, output logic [63:0] l1_wmask
);

  localparam int TAP_MULTS = 6;
  localparam int FEEDBACK_MULTS = TAP_MULTS - 2;

  logic [3:0]  slot_cycle;
  logic        start;
  logic [27:1] phase;

  logic [2:0]  entry_chan;
  logic [1:0]  entry_epoch;
  logic [19:0] entry_middle;
  logic [19:0] entry_centre;

  logic [1:0]  word_epoch;
  logic        keep;
  logic        fresh;
  logic        pending;
  logic [15:0] channel_epochs;
  logic [7:0]  restart_pending;
  logic [7:0][5:0] pointer;
  logic [5:0]  entry_pointer;
  logic        entry_clk;
  logic        slot_clk;

  logic [2:0]  slot_chan;
  logic [1:0]  slot_epoch;
  logic        slot_fresh;
  logic [5:0]  slot_position;
  logic [5:0]  slot_record;
  logic [5:0]  read_position;
  logic [5:0]  newest_position;

  logic [6:0]  record_newest;
  logic [6:0]  record_older;
  logic        relock;

  logic signed [31:0] ffe_sum_i;
  logic signed [31:0] ffe_sum_q;
  logic signed [28:0] dfe_sum_i;
  logic signed [28:0] dfe_sum_q;
  logic [31:0]        first_tap;

  logic        ffe_t0_wen;
  logic [6:0]  ffe_t0_waddr;
  logic [63:0] ffe_t0_wdata;
  logic        ffe_l1_wen;
  logic [5:0]  ffe_l1_waddr;
  logic [63:0] ffe_l1_wdata;
  logic        dfe_t1_wen;
  logic [6:0]  dfe_t1_waddr;
  logic [63:0] dfe_t1_wdata;
  logic        dfe_t2_wen;
  logic [6:0]  dfe_t2_waddr;
  logic [63:0] dfe_t2_wdata;

  logic        ring_write;
  logic [2:0]  ring_chan;
  logic [5:0]  ring_position;
  logic [7:0]  ring_decision;
  logic        ring_t1;
  logic [6:0]  ring_addr;
  logic [63:0] ring_mask;

  // 16-cycle slot grid
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_cycle <= 4'd0;
    else
      slot_cycle <= slot_cycle + 4'd1;
  end

  assign start = run && queue_valid && (slot_cycle == 4'd0);
  assign queue_pop = start;
  assign cfg_req = start;

  // The hub reloads the word every cycle from the requested channel, so the
  // request's channel is held until the next request.
  assign cfg_chan = start ? queue_data[42:40] : entry_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase[1] <= start;
      phase[2] <= phase[1];
      phase[3] <= phase[2];
      phase[4] <= phase[3] && keep;
      for (int k = 5; k <= 27; k++)
        phase[k] <= phase[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_chan <= 3'd0;
    else if (start)
      entry_chan <= queue_data[42:40];
  end

  demod_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_epoch <= queue_data[44:43];
    entry_middle <= queue_data[39:20];
    entry_centre <= queue_data[19:0];
  end

  // back word arrives in cycle 3
  assign word_epoch = cfg_data[2:1];
  assign keep = cfg_data[0] && (word_epoch == entry_epoch);
  assign fresh = keep && (word_epoch != channel_epochs[2 * entry_chan +: 2] || restart_pending[entry_chan] || relock);
  assign entry_pointer = pointer[entry_chan];

  // the previous slot's decision stage has not yet stored its error record
  assign pending = phase[19] && (slot_chan == entry_chan);

  // a channel that lost lock two symbols ago starts again
  assign relock = pending ? record_newest[6] : record_older[6];

  // restarts taken by the front end since the channel's last kept symbol
  // The epoch alone misses a multiple of four restarts between two symbols.
  always_ff @(posedge clk)
    if (!rst_n)
      restart_pending <= '0;
    else
      for (int c = 0; c < 8; c++)
        if (restart_take && restart_chan == 3'(c))
          restart_pending[c] <= 1'b1;
        else if (phase[3] && keep && entry_chan == 3'(c))
          restart_pending[c] <= 1'b0;

  // epoch and ring position of each channel, written in cycle 3 of a kept symbol
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic channel_clk;

    demod_clock_gate u_channel_gate (
      .clk       (clk),
      .enable    (!rst_n || (phase[3] && keep && entry_chan == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (!rst_n) begin
        channel_epochs[2 * c +: 2] <= 2'd0;
        pointer[c] <= 6'd0;
      end else begin
        channel_epochs[2 * c +: 2] <= word_epoch;
        if (fresh)
          pointer[c] <= 6'd1;
        else
          pointer[c] <= (entry_pointer == 6'd47) ? 6'd0 : entry_pointer + 6'd1;
      end
    end
  end

  demod_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (phase[3]),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_chan <= entry_chan;
    slot_epoch <= entry_epoch;
    slot_fresh <= fresh;
    slot_position <= fresh ? 6'd0 : entry_pointer;
    if (fresh)
      slot_record <= 6'd0;
    else
      slot_record <= pending ? record_newest[5:0] : record_older[5:0];
  end

  assign read_position = phase[3] ? entry_pointer : slot_position;
  assign newest_position = (read_position == 6'd0) ? 6'd47 : read_position - 6'd1;

  demod_feedforward_filter u_feedforward (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .phase         (phase[19:3]),
    .entry_chan    (entry_chan),
    .entry_centre  (entry_centre),
    .entry_middle  (entry_middle),
    .slot_chan     (slot_chan),
    .slot_fresh    (slot_fresh),
    .update_enable (slot_record[5]),
    .sign_ri       (slot_record[1]),
    .sign_rq       (slot_record[0]),
    .mu_ffe        (cfg_data[17:14]),
    .t0_ren        (t0_ren),
    .t0_raddr      (t0_raddr),
    .t0_rdata      (t0_rdata),
    .t0_wen        (ffe_t0_wen),
    .t0_waddr      (ffe_t0_waddr),
    .t0_wdata      (ffe_t0_wdata),
    .l1_ren        (l1_ren),
    .l1_raddr      (l1_raddr),
    .l1_rdata      (l1_rdata),
    .l1_wen        (ffe_l1_wen),
    .l1_waddr      (ffe_l1_waddr),
    .l1_wdata      (ffe_l1_wdata),
    .sum_i         (ffe_sum_i),
    .sum_q         (ffe_sum_q)
  );

  demod_feedback_filter #(
    .TAPS_PER_CYCLE (FEEDBACK_MULTS)
  ) u_feedback (
    .clk             (clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .phase           (phase[16:3]),
    .entry_chan      (entry_chan),
    .slot_chan       (slot_chan),
    .newest_position (newest_position),
    .slot_fresh      (slot_fresh),
    .update_enable   (slot_record[5] && slot_record[4]),
    .sign_i          (slot_record[3]),
    .sign_q          (slot_record[2]),
    .mu_dfe          (cfg_data[21:18]),
    .constellation   (cfg_data[5:3]),
    .t1_ren          (t1_ren),
    .t1_raddr        (t1_raddr),
    .t1_rdata        (t1_rdata),
    .t1_wen          (dfe_t1_wen),
    .t1_waddr        (dfe_t1_waddr),
    .t1_wdata        (dfe_t1_wdata),
    .t2_ren          (t2_ren),
    .t2_raddr        (t2_raddr),
    .t2_rdata        (t2_rdata),
    .t2_wen          (dfe_t2_wen),
    .t2_waddr        (dfe_t2_waddr),
    .t2_wdata        (dfe_t2_wdata),
    .sum_i           (dfe_sum_i),
    .sum_q           (dfe_sum_q),
    .first_tap       (first_tap)
  );

  demod_decision_stage u_decision (
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .capture          (phase[18]),
    .phase            (phase[27:19]),
    .slot_chan        (slot_chan),
    .slot_epoch       (slot_epoch),
    .slot_position    (slot_position),
    .word_constellation (cfg_data[5:3]),
    .word_car_kp      (cfg_data[9:6]),
    .word_car_ki      (cfg_data[13:10]),
    .word_cma_r2      (cfg_data[37:22]),
    .word_corner_thr  (cfg_data[53:38]),
    .word_cma_len     (cfg_data[61:54]),
    .word_acq_min     (cfg_data[65:62]),
    .word_lock_thr    (cfg_data[73:66]),
    .channel_epochs   (channel_epochs),
    .ffe_sum_i        (ffe_sum_i),
    .ffe_sum_q        (ffe_sum_q),
    .dfe_sum_i        (dfe_sum_i),
    .dfe_sum_q        (dfe_sum_q),
    .first_tap        (first_tap),
    .restart          (phase[3] && fresh),
    .restart_relock   (word_epoch == channel_epochs[2 * entry_chan +: 2] && !restart_pending[entry_chan]),
    .restart_follows  (pending),
    .restart_chan     (entry_chan),
    .record_chan      (entry_chan),
    .record_newest    (record_newest),
    .record_older     (record_older),
    .ring_write       (ring_write),
    .ring_chan        (ring_chan),
    .ring_position    (ring_position),
    .ring_decision    (ring_decision),
    .sym_valid        (sym_valid),
    .sym_data         (sym_data),
    .sym_chan         (sym_chan),
    .sts_chan         (sts_chan),
    .sts_state_read   (sts_state_read),
    .sts_state        (sts_state),
    .sts_carrier_freq (sts_carrier_freq),
    .sts_phase        (sts_phase),
    .sts_error        (sts_error),
    .sts_symbols      (sts_symbols)
  );

  assign sts_epoch = channel_epochs[2 * sts_chan +: 2];

  // ring groups 0, 2, 4 sit in T1 and 1, 3, 5 in T2, eight decisions a word
  assign ring_t1 = !ring_position[3];
  assign ring_addr = {ring_chan, 4'd10 + 4'(ring_position[5:4])};
  assign ring_mask = 64'hff << {ring_position[2:0], 3'd0};

  // memory write ports: initialization sweep, equalizer stage, decision ring
  always_comb begin
    if (init_active) begin
      t0_wen = 1'b1;
      t0_waddr = init_addr;
      t0_wdata = (init_addr[3:0] == 4'd6) ? 64'h0000_0000_0000_4000 : 64'd0;
    end else begin
      t0_wen = ffe_t0_wen;
      t0_waddr = ffe_t0_waddr;
      t0_wdata = ffe_t0_wdata;
    end
    t0_wmask = '1;

    if (init_active) begin
      l1_wen = !init_addr[6];
      l1_waddr = init_addr[5:0];
      l1_wdata = 64'd0;
    end else begin
      l1_wen = ffe_l1_wen;
      l1_waddr = ffe_l1_waddr;
      l1_wdata = ffe_l1_wdata;
    end
    l1_wmask = '1;

    t1_wmask = '1;
    t2_wmask = '1;
    if (init_active) begin
      t1_wen = 1'b1;
      t1_waddr = init_addr;
      t1_wdata = 64'd0;
      t2_wen = 1'b1;
      t2_waddr = init_addr;
      t2_wdata = 64'd0;
    end else begin
      t1_wen = dfe_t1_wen;
      t1_waddr = dfe_t1_waddr;
      t1_wdata = dfe_t1_wdata;
      t2_wen = dfe_t2_wen;
      t2_waddr = dfe_t2_waddr;
      t2_wdata = dfe_t2_wdata;
      if (ring_write && ring_t1) begin
        t1_wen = 1'b1;
        t1_waddr = ring_addr;
        t1_wdata = {8{ring_decision}};
        t1_wmask = ring_mask;
      end
      if (ring_write && !ring_t1) begin
        t2_wen = 1'b1;
        t2_waddr = ring_addr;
        t2_wdata = {8{ring_decision}};
        t2_wmask = ring_mask;
      end
    end
  end

endmodule
