`timescale 1ns / 1ps

module demod_restart_tb;

  localparam string FOLDER = "tests/extra/restart_all/";
  localparam int IN_WORDS = 32768;
  localparam int OUT_WORDS = 8192;
  localparam int META_WORDS = 34;
  localparam int CHANNELS = 16;

  localparam logic [11:0] ADDR_LANE_CTRL = 12'h001;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h002;
  localparam logic [3:0] OP_READ = 4'd2;

  // restart margins
  localparam int RESTART_GAP = 24;
  localparam int DISCARD_LIMIT = 10;

  // run limits
  localparam int QUIET_CYCLES = 300;
  localparam int SETTLE_CYCLES = 100;
  localparam longint WATCHDOG_CYCLES = 150000;
  localparam int STALL_LIMIT = 20000;

  // clocks
  real core_period;
  logic core_clk;
  logic adc_clk;
  longint cycle;

  initial begin
    core_clk = 1'b0;
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.3 * core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    adc_clk = 1'b0;
    #0.41;
    forever #(2.962 / 2.0) adc_clk = ~adc_clk;
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // design under test
  logic rst_n;
  logic adc_rst_n;
  logic [23:0] s_axis_tdata;
  logic [3:0] s_axis_tid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [19:0] m_axis_tdata;
  wire [3:0] m_axis_tid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic [191:0] adc_in_data;
  logic adc_in_valid;
  wire [191:0] adc_out_data;
  wire adc_out_valid;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  wire tdo;
  logic scan_en;
  logic test_mode;
  logic [42:0] scan_in;
  wire [42:0] scan_out;

  demod dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .adc_in_data   (adc_in_data),
    .adc_in_valid  (adc_in_valid),
    .adc_out_data  (adc_out_data),
    .adc_out_valid (adc_out_valid),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // vectors
  logic [31:0] vector_in [IN_WORDS];
  logic [31:0] vector_out [OUT_WORDS];
  logic [31:0] vector_meta [META_WORDS];
  int in_count;
  int out_count;
  int last_sample;
  logic [19:0] old_expected [CHANNELS][$];
  logic [19:0] fresh_expected [CHANNELS][$];
  logic [11:0] status_address_expected [$];
  logic [3:0] status_code_expected [$];
  logic [19:0] status_value_expected [$];

  // run state
  int errors;
  int restart_gap;
  bit monitor_on;
  longint last_accept [CHANNELS];
  longint restart_accept [CHANNELS];
  longint gap_seen [CHANNELS];
  bit restarted [CHANNELS];

  // reads in flight
  bit read_is_poll [$];
  bit poll_answer_ready;
  logic [3:0] poll_answer_code;
  logic [19:0] poll_answer_value;

  // output seen
  logic [19:0] received [CHANNELS][$];
  longint last_symbol_cycle;
  bit status_half;
  logic [19:0] status_first;
  logic [11:0] status_address_seen [$];
  logic [3:0] status_code_seen [$];
  logic [19:0] status_value_seen [$];
  bit out_stalled;
  logic [25:0] out_stalled_beat;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic idle(input int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(negedge core_clk);
  endtask

  // s_axis_tready is a flop output, so its value at a falling edge holds until the rising edge
  // that takes the beat.
  task automatic offer(input logic [31:0] word, output longint taken);
    int waited;
    s_axis_tdata = word[23:0];
    s_axis_tid = word[27:24];
    s_axis_tuser = word[28];
    s_axis_tlast = word[29];
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("beat %08h waited %0d cycles for s_axis_tready", word, waited));
        finish_run();
      end
    end
    taken = cycle + 1;
    @(negedge core_clk);
  endtask

  task automatic poll_read(input logic [11:0] address, output logic [3:0] code, output logic [19:0] value);
    longint taken;
    int waited;
    poll_answer_ready = 1'b0;
    read_is_poll.push_back(1'b1);
    offer({2'b00, 2'b11, 4'd0, OP_READ, 8'd0, address}, taken);
    idle(0);
    waited = 0;
    while (!poll_answer_ready) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("no answer to a read of %03h", address));
        finish_run();
      end
    end
    code = poll_answer_code;
    value = poll_answer_value;
  endtask

  // poll LANE_STATUS after LANE_CTRL
  task automatic wait_lanes(input logic [19:0] lane_ctrl);
    logic [19:0] running;
    logic [3:0] code;
    logic [19:0] value;
    int polls;
    running = {18'd0, (lane_ctrl[3:0] & 4'b1011) == 4'b0010, !lane_ctrl[2]};
    polls = 0;
    do begin
      idle(10);
      poll_read(ADDR_LANE_STATUS, code, value);
      polls = polls + 1;
      if (polls > 100) begin
        fail($sformatf("LANE_STATUS reads %05h, %05h expected after LANE_CTRL %03h", value, running, lane_ctrl));
        finish_run();
      end
    end while (code != 4'd0 || value != running);
  endtask

  // output monitor
  always @(negedge core_clk) begin
    logic ready;
    logic [25:0] beat;
    if (monitor_on) begin
      beat = {m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata};
      if (out_stalled && (m_axis_tvalid !== 1'b1 || beat !== out_stalled_beat))
        fail($sformatf("output beat %07h changed while m_axis_tready was low", out_stalled_beat));
      ready = cycle % 8 != 3;
      m_axis_tready = ready;
      out_stalled = m_axis_tvalid === 1'b1 && !ready;
      out_stalled_beat = beat;
      if (m_axis_tvalid === 1'b1 && ready)
        take_beat(beat);
    end
  end

  task automatic take_beat(input logic [25:0] beat);
    bit poll;
    if ($isunknown(beat)) begin
      fail($sformatf("output beat with unknown bits %07h", beat));
    end else if (!beat[24]) begin
      if (!beat[25])
        fail($sformatf("symbol beat %07h without m_axis_tlast", beat));
      received[beat[23:20]].push_back(beat[19:0]);
      last_symbol_cycle = cycle;
    end else if (beat[23:20] != 4'd0) begin
      fail($sformatf("status beat %07h with m_axis_tid not 0", beat));
    end else if (!status_half) begin
      if (beat[25])
        fail($sformatf("first status beat %07h with m_axis_tlast", beat));
      status_first = beat[19:0];
      status_half = 1'b1;
    end else begin
      if (!beat[25])
        fail($sformatf("second status beat %07h without m_axis_tlast", beat));
      status_half = 1'b0;
      if (read_is_poll.size() == 0) begin
        fail($sformatf("status packet %05h %05h answers no read", status_first, beat[19:0]));
      end else begin
        poll = read_is_poll.pop_front();
        if (poll) begin
          poll_answer_code = status_first[19:16];
          poll_answer_value = beat[19:0];
          poll_answer_ready = 1'b1;
        end else begin
          status_code_seen.push_back(status_first[19:16]);
          status_address_seen.push_back(status_first[11:0]);
          status_value_seen.push_back(beat[19:0]);
        end
      end
    end
  endtask

  always @(posedge core_clk)
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end

  task automatic load_vectors();
    int symbols [CHANNELS];
    int old [CHANNELS];
    int channel;
    for (int index = 0; index < META_WORDS; index++)
      vector_meta[index] = '0;
    $readmemh({FOLDER, "meta.hex"}, vector_meta);
    in_count = vector_meta[0];
    out_count = vector_meta[1];
    if (in_count == 0 || out_count == 0 || in_count > IN_WORDS || out_count > OUT_WORDS) begin
      fail({"cannot read ", FOLDER, "meta.hex"});
      finish_run();
    end
    $readmemh({FOLDER, "in.hex"}, vector_in, 0, in_count - 1);
    $readmemh({FOLDER, "out.hex"}, vector_out, 0, out_count - 1);
    for (int index = 0; index < CHANNELS; index++) begin
      symbols[index] = 0;
      old[index] = vector_meta[2 + CHANNELS + index];
    end
    last_sample = 0;
    for (int index = 0; index < in_count; index++)
      if (!vector_in[index][28])
        last_sample = index;
    for (int index = 0; index < out_count; index++) begin
      if (!vector_out[index][24]) begin
        channel = vector_out[index][23:20];
        if (symbols[channel] < old[channel])
          old_expected[channel].push_back(vector_out[index][19:0]);
        else
          fresh_expected[channel].push_back(vector_out[index][19:0]);
        symbols[channel] = symbols[channel] + 1;
      end else if (!vector_out[index][25]) begin
        status_code_expected.push_back(vector_out[index][19:16]);
        status_address_expected.push_back(vector_out[index][11:0]);
        status_value_expected.push_back(vector_out[index + 1][19:0]);
      end
    end
    for (int index = 0; index < CHANNELS; index++)
      if (symbols[index] != vector_meta[2 + index] || old[index] == 0 || fresh_expected[index].size() == 0)
        fail($sformatf("vectors of channel %0d: %0d symbols, %0d before the restart, %0d in meta.hex", index,
                       symbols[index], old[index], vector_meta[2 + index]));
  endtask

  // wait for a quiet output
  task automatic wait_quiet();
    bit complete;
    longint started;
    started = cycle;
    forever begin
      @(negedge core_clk);
      complete = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (received[channel].size() < fresh_expected[channel].size())
          complete = 1'b0;
      if (cycle - last_symbol_cycle >= QUIET_CYCLES) begin
        if (!complete)
          fail("the output stopped before every fresh symbol came");
        break;
      end
      if (cycle - started > STALL_LIMIT) begin
        fail("the output did not go quiet");
        break;
      end
    end
    idle(SETTLE_CYCLES);
  endtask

  task automatic play();
    logic [31:0] word;
    logic [11:0] address;
    logic [3:0] operation;
    longint taken;
    int channel;
    int spacing;
    bit quiet_done;
    spacing = 2;
    quiet_done = 1'b0;
    for (int index = 0; index < in_count; index++) begin
      word = vector_in[index];

      // closing reads
      if (index > last_sample && !quiet_done) begin
        wait_quiet();
        quiet_done = 1'b1;
      end

      // samples 2 and 3 cycles apart
      if (!word[28]) begin
        channel = word[27:24];
        if (restarted[channel] && restart_accept[channel] == 0)
          fail($sformatf("sample of channel %0d between its restart beats", channel));
        offer(word, taken);
        last_accept[channel] = taken;
        idle(spacing - 1);
        spacing = 5 - spacing;
      end else begin
        operation = word[23:20];
        address = word[11:0];
        if (operation == OP_READ) begin
          read_is_poll.push_back(1'b0);
          offer(word, taken);
        end else begin
          // write head and data beats
          offer(word, taken);
          index = index + 1;
          word = vector_in[index];

          // hold the restart
          if (address >= 12'h100 && address < 12'h200 && address[3:0] == 4'd0 && word[1] && word[0]) begin
            channel = address[7:4];
            restarted[channel] = 1'b1;
            s_axis_tvalid = 1'b0;
            while (cycle + 1 - last_accept[channel] < restart_gap)
              @(negedge core_clk);
            offer(word, taken);
            restart_accept[channel] = taken;
            gap_seen[channel] = taken - last_accept[channel];
          end else begin
            offer(word, taken);
          end
          if (address == ADDR_LANE_CTRL)
            wait_lanes(word[19:0]);
        end
      end
    end
    idle(0);
  endtask

  task automatic compare();
    int got;
    int old;
    int fresh;
    int kept;
    int discarded_channels;
    int mismatches;
    discarded_channels = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      got = received[channel].size();
      old = old_expected[channel].size();
      fresh = fresh_expected[channel].size();
      kept = got - fresh;
      if (!restarted[channel]) begin
        fail($sformatf("channel %0d was never restarted", channel));
      end else if (kept < old - DISCARD_LIMIT || kept > old) begin
        fail($sformatf("channel %0d: %0d symbols, expected %0d to %0d old ones and %0d fresh", channel, got,
                       old - DISCARD_LIMIT, old, fresh));
      end else begin
        mismatches = 0;
        for (int index = 0; index < got; index++) begin
          if (index < kept ? received[channel][index] !== old_expected[channel][index]
                           : received[channel][index] !== fresh_expected[channel][index - kept]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 3)
              fail($sformatf("channel %0d %s symbol %0d: %05h, model %05h", channel,
                             index < kept ? "old" : "fresh", index < kept ? index : index - kept,
                             received[channel][index],
                             index < kept ? old_expected[channel][index] : fresh_expected[channel][index - kept]));
          end
        end
        if (mismatches > 3)
          fail($sformatf("channel %0d: %0d symbols differ from the model", channel, mismatches));
        if (kept < old)
          discarded_channels = discarded_channels + 1;
        $display("channel %2d: restart %0d cycles after its last old sample, old symbols %0d of %0d, fresh %0d",
                 channel, gap_seen[channel], kept, old, fresh);
      end
    end
    $display("%0d of %0d restarts discarded old symbols in flight", discarded_channels, CHANNELS);
    if (discarded_channels == 0)
      fail("no restart met an old symbol in flight");

    if (status_code_seen.size() != status_code_expected.size())
      fail($sformatf("%0d status packets, the model has %0d", status_code_seen.size(),
                     status_code_expected.size()));
    for (int index = 0; index < status_code_seen.size() && index < status_code_expected.size(); index++)
      if (status_code_seen[index] !== status_code_expected[index]
          || status_address_seen[index] !== status_address_expected[index]
          || status_value_seen[index] !== status_value_expected[index])
        fail($sformatf("status packet %0d: code %0d address %03h value %05h, model code %0d address %03h value %05h",
                       index, status_code_seen[index], status_address_seen[index], status_value_seen[index],
                       status_code_expected[index], status_address_expected[index],
                       status_value_expected[index]));
  endtask

  initial begin
    string test;
    int waited;
    errors = 0;
    monitor_on = 1'b0;
    poll_answer_ready = 1'b0;
    poll_answer_code = '0;
    poll_answer_value = '0;
    status_half = 1'b0;
    status_first = '0;
    out_stalled = 1'b0;
    out_stalled_beat = '0;
    last_symbol_cycle = 0;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      last_accept[channel] = 0;
      restart_accept[channel] = 0;
      gap_seen[channel] = 0;
      restarted[channel] = 1'b0;
    end

    test = "restart_all";
    void'($value$plusargs("test=%s", test));
    restart_gap = RESTART_GAP;
    void'($value$plusargs("restart_gap=%d", restart_gap));
    if (test != "restart_all") begin
      fail({"unknown run ", test});
      finish_run();
    end

    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    trst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tid = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    adc_in_data = '0;
    adc_in_valid = 1'b0;
    tck = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    load_vectors();

    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    monitor_on = 1'b1;

    // wait for lane 0
    repeat (140) @(negedge core_clk);
    wait_lanes(20'h009);

    play();

    waited = 0;
    while (read_is_poll.size() != 0) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 5000) begin
        fail($sformatf("%0d reads unanswered", read_is_poll.size()));
        break;
      end
    end
    idle(20);
    compare();
    finish_run();
  end

endmodule
