`timescale 1ns / 1ps

module demod_clamp_tb;

  localparam string FOLDER = "tests/extra/clamp_restart/";
  localparam int IN_WORDS = 4096;
  localparam int OUT_WORDS = 2048;
  localparam int META_WORDS = 12;
  localparam int CHANNELS = 16;

  localparam logic [11:0] ADDR_LANE_CTRL = 12'h001;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h002;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h006;
  localparam logic [11:0] ADDR_BAD_PACKETS = 12'h007;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam int CH_CTRL = 0;
  localparam int CH_EPOCH = 15;

  localparam logic [19:0] LANE1_OFF = 20'h009;
  localparam logic [19:0] LANES_BOTH_ON = 20'h002;
  localparam logic [19:0] LANE1_CLAMPED = 20'h003;
  localparam logic [19:0] RESTART = 20'h00002;

  // run limits
  localparam int CLAMP_CYCLES = 300;
  localparam int QUIET_CYCLES = 200;
  localparam longint WATCHDOG_CYCLES = 60000;

  // With its buffer full the lane reads a sample every few cycles, so whether one falls between the restart and the
  // clamp in clamp_before depends on where the block ends. That run is repeated from reset with the block one beat
  // shorter each time.
  localparam int BEFORE_TRIALS = 9;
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
  int setup_end;
  int lead_end;
  int lead_reads_end;
  int block_end;
  int fresh_end;
  int tested;
  logic [19:0] control;
  int lead_symbols;
  logic [19:0] old_expected [CHANNELS][$];
  logic [19:0] fresh_expected [$];
  logic [11:0] status_address_expected [$];
  logic [3:0] status_code_expected [$];
  logic [19:0] status_value_expected [$];

  // run state
  string test;
  string trial;
  int errors;
  bit monitor_on;
  int block_beats;
  int unread_restarts;

  // reads in flight
  bit read_is_poll [$];
  bit poll_answer_ready;
  logic [3:0] poll_answer_code;
  logic [19:0] poll_answer_value;

  // output seen
  logic [19:0] received [CHANNELS][$];
  int fresh_from;
  longint last_output_cycle;
  bit status_half;
  logic [19:0] status_first;
  logic [11:0] status_address_seen [$];
  logic [3:0] status_code_seen [$];
  logic [19:0] status_value_seen [$];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0d: %s%s", cycle, trial, message);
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

  // The next offer can follow in the same time step, so beats go back to back.
  task automatic offer(input logic [31:0] word);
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
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [19:0] value);
    offer({2'b01, 4'd0, OP_WRITE, 8'd0, address});
    offer({2'b11, 4'd0, 4'd0, value});
  endtask

  task automatic read_register(input logic [11:0] address, output logic [3:0] code, output logic [19:0] value);
    int waited;
    poll_answer_ready = 1'b0;
    read_is_poll.push_back(1'b1);
    offer({2'b11, 4'd0, OP_READ, 8'd0, address});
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

  task automatic expect_register(input logic [11:0] address, input logic [19:0] expected, input string what);
    logic [3:0] code;
    logic [19:0] value;
    read_register(address, code, value);
    if (code != CODE_OK || value != expected)
      fail($sformatf("%s: %03h reads code %0d value %05h, expected code 0 value %05h", what, address, code, value,
                     expected));
  endtask

  task automatic wait_lanes(input logic [19:0] lane_ctrl);
    logic [19:0] running;
    logic [3:0] code;
    logic [19:0] value;
    int polls;
    running = {18'd0, (lane_ctrl[3:0] & 4'b1011) == 4'b0010, !lane_ctrl[2]};
    polls = 0;
    do begin
      idle(10);
      read_register(ADDR_LANE_STATUS, code, value);
      polls = polls + 1;
      if (polls > 100) begin
        fail($sformatf("LANE_STATUS reads %05h, %05h expected after LANE_CTRL %03h", value, running, lane_ctrl));
        finish_run();
      end
    end while (code != CODE_OK || value != running);
  endtask

  function automatic logic [11:0] channel_address(input int channel, input int offset);
    return 12'h100 + 12'(16 * channel + offset);
  endfunction

  // output monitor
  always @(negedge core_clk)
    if (monitor_on && m_axis_tvalid === 1'b1)
      take_beat({m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata});

  task automatic take_beat(input logic [25:0] beat);
    last_output_cycle = cycle;
    if ($isunknown(beat)) begin
      fail($sformatf("output beat with unknown bits %07h", beat));
    end else if (!beat[24]) begin
      if (!beat[25])
        fail($sformatf("symbol beat %07h without m_axis_tlast", beat));
      received[beat[23:20]].push_back(beat[19:0]);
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
      end else if (read_is_poll.pop_front()) begin
        poll_answer_code = status_first[19:16];
        poll_answer_value = beat[19:0];
        poll_answer_ready = 1'b1;
      end else begin
        status_code_seen.push_back(status_first[19:16]);
        status_address_seen.push_back(status_first[11:0]);
        status_value_seen.push_back(beat[19:0]);
      end
    end
  endtask

  always @(posedge core_clk)
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end

  task automatic load_vectors();
    string folder;
    int channel;
    folder = {FOLDER, test, "/"};
    for (int index = 0; index < META_WORDS; index++)
      vector_meta[index] = '0;
    $readmemh({folder, "meta.hex"}, vector_meta);
    in_count = vector_meta[0];
    out_count = vector_meta[1];
    if (in_count == 0 || out_count == 0 || in_count > IN_WORDS || out_count > OUT_WORDS) begin
      fail({"cannot read ", folder, "meta.hex"});
      finish_run();
    end
    $readmemh({folder, "in.hex"}, vector_in, 0, in_count - 1);
    $readmemh({folder, "out.hex"}, vector_out, 0, out_count - 1);
    setup_end = vector_meta[2];
    lead_end = setup_end + vector_meta[3];
    lead_reads_end = lead_end + vector_meta[4];
    block_end = lead_reads_end + vector_meta[5];
    fresh_end = block_end + vector_meta[6];
    tested = vector_meta[8];
    control = vector_meta[9][19:0];
    lead_symbols = vector_meta[11];
    if (fresh_end + vector_meta[7] != in_count)
      fail($sformatf("%sin.hex: segments of %0d beats, %0d in the file", folder, fresh_end + vector_meta[7],
                     in_count));

    for (int index = 0; index < out_count; index++) begin
      if (!vector_out[index][24]) begin
        channel = vector_out[index][23:20];
        if (index >= vector_meta[10])
          fresh_expected.push_back(vector_out[index][19:0]);
        else
          old_expected[channel].push_back(vector_out[index][19:0]);
      end else if (!vector_out[index][25]) begin
        status_code_expected.push_back(vector_out[index][19:16]);
        status_address_expected.push_back(vector_out[index][11:0]);
        status_value_expected.push_back(vector_out[index + 1][19:0]);
      end
    end
    if (fresh_expected.size() == 0 || old_expected[tested].size() < lead_symbols)
      fail($sformatf("%sout.hex: %0d old and %0d fresh symbols of channel %0d", folder,
                     old_expected[tested].size(), fresh_expected.size(), tested));
  endtask

  // the model's answer to the first read of an address in the vectors
  function automatic logic [19:0] model_value(input logic [11:0] address);
    foreach (status_address_expected[index])
      if (status_address_expected[index] == address)
        return status_value_expected[index];
    return 20'hFFFFF;
  endfunction

  task automatic wait_quiet();
    longint started;
    started = cycle;
    idle(0);
    while (cycle - last_output_cycle < QUIET_CYCLES || read_is_poll.size() != 0) begin
      @(negedge core_clk);
      if (cycle - started > STALL_LIMIT) begin
        fail("the output did not go quiet");
        break;
      end
    end
  endtask

  // Control packets that follow sample beats wait for a quiet output, so that every symbol ahead of them is out.
  task automatic play(input int first, input int last);
    logic [31:0] word;
    bit after_sample;
    after_sample = 1'b0;
    for (int index = first; index < last; index++) begin
      word = vector_in[index];
      if (word[28]) begin
        if (after_sample)
          wait_quiet();
        after_sample = 1'b0;
        if (word[23:20] == OP_READ)
          read_is_poll.push_back(1'b0);
      end else begin
        after_sample = 1'b1;
      end
      offer(word);
    end
  endtask

  // clamp and restarts
  task automatic clamp_and_restart();
    logic [11:0] address;
    logic [19:0] lead_epoch;
    logic [19:0] held_control;
    logic [19:0] held_epoch;
    logic [19:0] final_control;
    logic [1:0] epoch;
    logic [1:0] front_epoch;
    logic [3:0] code;
    address = channel_address(tested, CH_CTRL);
    lead_epoch = model_value(channel_address(tested, CH_EPOCH));

    // block, then the writes right behind it
    play(lead_reads_end, lead_reads_end + block_beats);
    case (test)
      "clamp_after": begin
        write_register(ADDR_LANE_CTRL, LANE1_CLAMPED);
        write_register(address, control | RESTART);
      end
      "clamp_before": begin
        write_register(address, control | RESTART);
        write_register(ADDR_LANE_CTRL, LANE1_CLAMPED);
      end
      default: write_register(ADDR_LANE_CTRL, LANE1_CLAMPED);
    endcase
    idle(CLAMP_CYCLES);
    expect_register(ADDR_LANE_STATUS, 20'h1, "lane 1 clamped");

    // unclamp
    write_register(ADDR_LANE_CTRL, LANES_BOTH_ON);
    wait_lanes(LANES_BOTH_ON);
    read_register(address, code, held_control);
    read_register(channel_address(tested, CH_EPOCH), code, held_epoch);
    epoch = held_control[3:2];
    front_epoch = held_epoch[3:2];
    if ((held_control & ~20'h0000C) != control)
      fail($sformatf("CH_CTRL of channel %0d reads %05h after the clamp, written %05h", tested, held_control,
                     control));

    // The clamped lane discards its samples and takes no epoch. Only in clamp_before can a sample read before the
    // clamp closes take the new epoch, into the front end alone, because one fresh sample completes no symbol.
    if (test == "clamp_before") begin
      if (held_epoch[1:0] != lead_epoch[1:0] || (front_epoch != lead_epoch[3:2] && front_epoch != epoch))
        fail($sformatf("CH_EPOCH of channel %0d reads %05h after the clamp, %05h before it, CH_CTRL epoch %0d",
                       tested, held_epoch, lead_epoch, epoch));
      if (front_epoch == lead_epoch[3:2])
        unread_restarts = unread_restarts + 1;
    end else if (held_epoch != lead_epoch) begin
      fail($sformatf("CH_EPOCH of channel %0d reads %05h after the clamp, %05h before it", tested, held_epoch,
                     lead_epoch));
    end

    // restart, which advances the epoch only if the lane holds it
    write_register(address, control | RESTART);
    read_register(address, code, final_control);
    $display("%sCH_CTRL %05h and CH_EPOCH %05h after the clamp, CH_CTRL %05h after the restart", trial, held_control,
             held_epoch, final_control);
    if ((final_control & ~20'h0000C) != control)
      fail($sformatf("CH_CTRL of channel %0d reads %05h after the restart, written %05h", tested, final_control,
                     control | RESTART));
    if (front_epoch == epoch && final_control[3:2] != epoch + 2'd1)
      fail($sformatf("restart of channel %0d left epoch %0d as it was, while CH_EPOCH %05h shows the lane holding it",
                     tested, epoch, held_epoch));
    if (front_epoch != epoch && final_control[3:2] != epoch)
      fail($sformatf("restart of channel %0d advanced epoch %0d to %0d, while CH_EPOCH %05h shows the lane holding epoch %0d",
                     tested, epoch, final_control[3:2], held_epoch, front_epoch));

    // fresh samples
    wait_quiet();
    fresh_from = received[tested].size();
    play(block_end, fresh_end);
    wait_quiet();
    play(fresh_end, in_count);
    wait_quiet();
    expect_register(channel_address(tested, CH_EPOCH), {16'd0, final_control[3:2], final_control[3:2]},
                    "CH_EPOCH after the fresh samples");
    expect_register(address, final_control, "CH_CTRL after the fresh samples");
  endtask

  task automatic compare();
    int got;
    int kept;
    int mismatches;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel == tested)
        continue;
      if (received[channel].size() != old_expected[channel].size())
        fail($sformatf("channel %0d: %0d symbols, the model has %0d", channel, received[channel].size(),
                       old_expected[channel].size()));
      for (int index = 0; index < received[channel].size() && index < old_expected[channel].size(); index++)
        if (received[channel][index] !== old_expected[channel][index])
          fail($sformatf("channel %0d symbol %0d: %05h, model %05h", channel, index, received[channel][index],
                         old_expected[channel][index]));
    end

    // old symbols before the clamp, then exactly the fresh start
    kept = fresh_from;
    got = received[tested].size() - fresh_from;
    $display("%schannel %0d: %0d old symbols of %0d, %0d fresh of %0d", trial, tested, kept,
             old_expected[tested].size(), got, fresh_expected.size());
    if (kept < lead_symbols || kept > old_expected[tested].size())
      fail($sformatf("channel %0d: %0d symbols before the fresh samples, expected %0d to %0d", tested, kept,
                     lead_symbols, old_expected[tested].size()));
    mismatches = 0;
    for (int index = 0; index < kept && index < old_expected[tested].size(); index++)
      if (received[tested][index] !== old_expected[tested][index]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 3)
          fail($sformatf("channel %0d old symbol %0d: %05h, model %05h", tested, index, received[tested][index],
                         old_expected[tested][index]));
      end
    if (got != fresh_expected.size())
      fail($sformatf("channel %0d: %0d symbols after the restart, %0d from a fresh start", tested, got,
                     fresh_expected.size()));
    mismatches = 0;
    for (int index = 0; index < got && index < fresh_expected.size(); index++)
      if (received[tested][kept + index] !== fresh_expected[index]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4)
          fail($sformatf("channel %0d fresh symbol %0d: (%0d, %0d), fresh start (%0d, %0d)", tested, index,
                         $signed(received[tested][kept + index][9:0]), $signed(received[tested][kept + index][19:10]),
                         $signed(fresh_expected[index][9:0]), $signed(fresh_expected[index][19:10])));
      end
    if (mismatches > 4)
      fail($sformatf("channel %0d: %0d fresh symbols differ from a fresh start", tested, mismatches));

    if (status_code_seen.size() != status_code_expected.size())
      fail($sformatf("%0d status packets of the vectors' reads, the model has %0d", status_code_seen.size(),
                     status_code_expected.size()));
    for (int index = 0; index < status_code_seen.size() && index < status_code_expected.size(); index++)
      if (status_code_seen[index] !== status_code_expected[index]
          || status_address_seen[index] !== status_address_expected[index]
          || status_value_seen[index] !== status_value_expected[index])
        fail($sformatf("read of %03h: code %0d value %05h, model code %0d address %03h value %05h",
                       status_address_seen[index], status_code_seen[index], status_value_seen[index],
                       status_code_expected[index], status_address_expected[index], status_value_expected[index]));
  endtask

  // one trial from reset
  task automatic run_trial();
    rst_n = 1'b0;
    idle(16);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    for (int channel = 0; channel < CHANNELS; channel++)
      received[channel].delete();
    status_address_seen.delete();
    status_code_seen.delete();
    status_value_seen.delete();
    read_is_poll.delete();
    status_half = 1'b0;
    fresh_from = 0;
    monitor_on = 1'b1;

    // lane 0, then lane 1 by one write
    repeat (140) @(negedge core_clk);
    wait_lanes(LANE1_OFF);
    write_register(ADDR_LANE_CTRL, LANES_BOTH_ON);
    wait_lanes(LANES_BOTH_ON);

    // configuration and lead samples
    play(0, lead_end);
    wait_quiet();
    play(lead_end, lead_reads_end);
    wait_quiet();

    clamp_and_restart();
    expect_register(ADDR_OVERFLOW, 20'h0, "OVERFLOW");
    expect_register(ADDR_BAD_PACKETS, 20'h0, "BAD_PACKETS");
    idle(20);
    compare();
    monitor_on = 1'b0;
  endtask

  initial begin
    errors = 0;
    trial = "";
    monitor_on = 1'b0;
    poll_answer_ready = 1'b0;
    poll_answer_code = '0;
    poll_answer_value = '0;
    status_half = 1'b0;
    status_first = '0;
    last_output_cycle = 0;
    fresh_from = 0;
    unread_restarts = 0;

    test = "clamp_after";
    void'($value$plusargs("test=%s", test));
    if (test != "clamp_after" && test != "clamp_before" && test != "clamp_other") begin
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
    repeat (4) @(negedge core_clk);
    adc_rst_n = 1'b1;
    trst_n = 1'b1;

    if (test == "clamp_before") begin
      for (int index = 0; index < BEFORE_TRIALS; index++) begin
        block_beats = block_end - lead_reads_end - index;
        trial = $sformatf("block of %0d beats: ", block_beats);
        run_trial();
      end
      trial = "";
      $display("%0d of %0d restarts reached the clamp unread", unread_restarts, BEFORE_TRIALS);
      if (unread_restarts == 0)
        fail("no trial had the restart unread by the lane when the clamp closed");
    end else begin
      block_beats = block_end - lead_reads_end;
      run_trial();
    end
    $display("run %s ended at cycle %0d", test, cycle);
    finish_run();
  end

endmodule
