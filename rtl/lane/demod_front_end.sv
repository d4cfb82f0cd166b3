module demod_front_end (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [6:0]  init_addr,
  input  logic        run,
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  input  logic [2:0]  sample_chan,
  output logic        sample_take,
  output logic        cfg_req,
  output logic [2:0]  cfg_chan,
  input  logic [28:0] cfg_data,
  output logic        queue_valid,
  output logic [44:0] queue_data,
  input  logic        queue_pop,
  output logic        restart_take,
  output logic [2:0]  restart_chan,
  input  logic [2:0]  sts_chan,
  output logic [19:0] sts_gain,
  output logic [19:0] sts_timing_freq,
  output logic [1:0]  sts_epoch,
  output logic        l0_ren,
  output logic [5:0]  l0_raddr,
  input  logic [63:0] l0_rdata,
  output logic        l0_wen,
  output logic [5:0]  l0_waddr,
  output logic [63:0] l0_wdata,
  output logic [63:0] l0_wmask
);

  // per-channel control state
  logic [7:0][1:0]   epoch;
  logic [7:0][11:0]  count;
  logic [7:0]        centre_next;
  logic [7:0][11:0]  step_head;
  logic [7:0][11:0]  step_tail;
  logic [7:0][1:0]   step_count;
  logic [7:0][11:0]  step_head_next;
  logic [7:0][11:0]  step_tail_next;
  logic [7:0][1:0]   step_count_next;
  logic [7:0][2:0]   symbols_in_flight;

  // sample waiting for its configuration word
  logic              waiting;
  logic [1:0]        wait_cycles;
  logic [23:0]       sample;
  logic [2:0]        chan;
  logic              sample_clk;

  logic              word_ready;
  logic              enable;
  logic [1:0]        word_epoch;
  logic [1:0]        rolloff;
  logic [11:0]       target;
  logic [3:0]        shift;
  logic [3:0]        kp;
  logic [3:0]        ki;
  logic              restart;
  logic              restart_wait;
  logic [11:0]       count_now;
  logic [11:0]       count_less;
  logic              emit;
  logic              centre;
  logic              step_known;
  logic [11:0]       step;
  logic              hold;
  logic              advance;
  logic              discard;
  logic              token_push;
  logic              token_full;

  logic [23:0]       agc_data;
  logic [13:0]       gain_status;

  logic              pair_valid;
  logic [23:0]       pair_mid;
  logic [23:0]       pair_cen;

  logic              queue_room;
  logic              filter_started;
  logic              mf_valid;
  logic [2:0]        mf_chan;
  logic [1:0]        mf_epoch;
  logic [3:0]        mf_kp;
  logic [3:0]        mf_ki;
  logic [19:0]       mf_mid;
  logic [19:0]       mf_cen;

  logic              timing_valid;
  logic              timing_stale;
  logic [2:0]        timing_chan;
  logic [1:0]        timing_epoch;
  logic [39:0]       timing_symbol;
  logic [11:0]       timing_step;
  logic [8:0]        freq_status;
  logic              step_push;
  logic              queue_push;
  logic [2:0]        reserved;
  logic              queue_empty;
  logic              queue_full;

  // configuration word of the waiting sample
  assign word_ready = waiting && wait_cycles == 2'd3;
  assign enable = cfg_data[0];
  assign word_epoch = cfg_data[2:1];
  assign rolloff = cfg_data[4:3];
  assign target = cfg_data[16:5];
  assign shift = cfg_data[20:17];
  assign kp = cfg_data[24:21];
  assign ki = cfg_data[28:25];

  // nco decision of the waiting sample
  always_comb begin
    restart = word_epoch != epoch[chan];
    count_now = restart ? 12'd3072 : count[chan];
    count_less = count_now - 12'd1024;
    emit = count_less < 12'd1024;
    centre = !restart && centre_next[chan];
    step_known = restart || step_count[chan] != 2'd0;
    step = restart ? 12'd2048 : step_head[chan];
    discard = word_ready && !enable;
    restart_wait = restart && symbols_in_flight[chan] != 3'd0;
    hold = (emit && (!step_known || (centre && token_full))) || restart_wait;
    advance = word_ready && enable && !hold;
    token_push = advance && emit && centre;
  end

  // issue: one sample every third cycle, the configuration latency
  assign sample_take = run && sample_valid && (!waiting || advance || discard);
  assign cfg_req = sample_take;
  assign cfg_chan = sample_chan;

  always_ff @(posedge clk)
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_cycles <= '0;
    end else if (sample_take) begin
      waiting <= 1'b1;
      wait_cycles <= 2'd1;
    end else if (advance || discard) begin
      waiting <= 1'b0;
    end else if (waiting && wait_cycles != 2'd3) begin
      wait_cycles <= wait_cycles + 2'd1;
    end

  demod_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_take),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= sample_data;
    chan <= sample_chan;
  end

  assign restart_take = advance && restart;
  assign restart_chan = chan;

  // symbols of each channel from token to queue pop
  // A restart waits until the channel has none in flight, so that no item outlives the
  // restarts that its two-bit epoch can tell apart.
  always_ff @(posedge clk)
    if (!rst_n)
      symbols_in_flight <= '0;
    else
      for (int c = 0; c < 8; c++)
        symbols_in_flight[c] <= symbols_in_flight[c] + 3'(token_push && chan == 3'(c))
                                - 3'(timing_valid && timing_stale && timing_chan == 3'(c))
                                - 3'(queue_pop && queue_data[42:40] == 3'(c));

  // channel control state; each channel keeps the steps of its next two symbols
  always_comb
    for (int c = 0; c < 8; c++) begin
      step_head_next[c] = step_head[c];
      step_tail_next[c] = step_tail[c];
      step_count_next[c] = step_count[c];
      if (advance && emit && centre && chan == 3'(c)) begin
        step_head_next[c] = step_tail[c];
        step_count_next[c] = step_count[c] - 2'd1;
      end
      if (step_push && timing_chan == 3'(c)) begin
        if (step_count_next[c] == 2'd0)
          step_head_next[c] = timing_step;
        else
          step_tail_next[c] = timing_step;
        step_count_next[c] = step_count_next[c] + 2'd1;
      end
      if (advance && restart && chan == 3'(c)) begin
        step_head_next[c] = 12'd2048;
        step_tail_next[c] = 12'd2048;
        step_count_next[c] = 2'd2;
      end
    end

  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic control_clk;
    logic step_clk;

    demod_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (!rst_n || (advance && chan == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk)
      if (!rst_n) begin
        epoch[c] <= '0;
        count[c] <= 12'd3072;
        centre_next[c] <= 1'b0;
      end else begin
        epoch[c] <= word_epoch;
        count[c] <= emit ? count_less + step : count_less;
        if (restart)
          centre_next[c] <= 1'b0;
        else if (emit)
          centre_next[c] <= !centre;
      end

    // pending steps, taken, pushed or reset
    demod_clock_gate u_step_gate (
      .clk       (clk),
      .enable    (!rst_n || (advance && chan == 3'(c) && (restart || (emit && centre)))
                  || (step_push && timing_chan == 3'(c))),
      .test_mode (test_mode),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk)
      if (!rst_n) begin
        step_head[c] <= 12'd2048;
        step_tail[c] <= 12'd2048;
        step_count[c] <= 2'd2;
      end else begin
        step_head[c] <= step_head_next[c];
        step_tail[c] <= step_tail_next[c];
        step_count[c] <= step_count_next[c];
      end
  end

  // datapath
  demod_agc u_agc (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .start         (advance),
    .restart       (restart),
    .chan          (chan),
    .epoch         (word_epoch),
    .sample        (sample),
    .target        (target),
    .shift         (shift),
    .current_epoch (epoch),
    .out_data      (agc_data),
    .sts_chan      (sts_chan),
    .sts_gain      (gain_status)
  );

  demod_interpolator u_interpolator (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .start         (advance),
    .restart       (restart),
    .chan          (chan),
    .epoch         (word_epoch),
    .emit          (emit),
    .centre        (centre),
    .phase         (count_less[9:6]),
    .current_epoch (epoch),
    .agc_data      (agc_data),
    .pair_valid    (pair_valid),
    .pair_mid      (pair_mid),
    .pair_cen      (pair_cen)
  );

  demod_matched_filter u_matched_filter (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .restart       (advance && restart),
    .restart_chan  (chan),
    .current_epoch (epoch),
    .token_push    (token_push),
    .token_chan    (chan),
    .token_epoch   (word_epoch),
    .token_rolloff (rolloff),
    .token_kp      (kp),
    .token_ki      (ki),
    .token_full    (token_full),
    .pair_push     (pair_valid),
    .pair_mid      (pair_mid),
    .pair_cen      (pair_cen),
    .queue_room    (queue_room),
    .started       (filter_started),
    .out_valid     (mf_valid),
    .out_chan      (mf_chan),
    .out_epoch     (mf_epoch),
    .out_kp        (mf_kp),
    .out_ki        (mf_ki),
    .out_mid       (mf_mid),
    .out_cen       (mf_cen),
    .l0_ren        (l0_ren),
    .l0_raddr      (l0_raddr),
    .l0_rdata      (l0_rdata),
    .l0_wen        (l0_wen),
    .l0_waddr      (l0_waddr),
    .l0_wdata      (l0_wdata),
    .l0_wmask      (l0_wmask)
  );

  demod_timing_loop u_timing_loop (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .restart       (advance && restart),
    .restart_chan  (chan),
    .current_epoch (epoch),
    .in_valid      (mf_valid),
    .in_chan       (mf_chan),
    .in_epoch      (mf_epoch),
    .in_kp         (mf_kp),
    .in_ki         (mf_ki),
    .in_mid        (mf_mid),
    .in_cen        (mf_cen),
    .out_valid     (timing_valid),
    .out_stale     (timing_stale),
    .out_chan      (timing_chan),
    .out_epoch     (timing_epoch),
    .out_symbol    (timing_symbol),
    .out_step      (timing_step),
    .sts_chan      (sts_chan),
    .sts_freq      (freq_status)
  );

  // symbol queue; the filter starts a symbol only when its queue entry is reserved
  assign step_push = timing_valid && !timing_stale;
  assign queue_push = timing_valid && !timing_stale;
  assign queue_room = reserved < 3'd4;

  always_ff @(posedge clk)
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + 3'(filter_started) - 3'(queue_pop) - 3'(timing_valid && timing_stale);

  demod_fifo #(
    .WIDTH      (45),
    .DEPTH      (4),
    .INDEX_BITS (2),
    .COUNT_BITS (3)
  ) u_symbol_queue (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (queue_push),
    .push_data ({timing_epoch, timing_chan, timing_symbol}),
    .pop       (queue_pop),
    .head      (queue_data),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign queue_valid = !queue_empty;

  // status
  assign sts_gain = {6'd0, gain_status};
  assign sts_timing_freq = {10'd0, freq_status[8], freq_status};
  assign sts_epoch = epoch[sts_chan];

endmodule
