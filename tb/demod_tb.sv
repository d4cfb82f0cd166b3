`timescale 1ns / 1ps

module demod_tb;

  localparam int IN_WORDS = 1 << 18;
  localparam int OUT_WORDS = 1 << 17;
  localparam int STATUS_WORDS = 128;
  localparam int META_WORDS = 18;
  localparam int PAUSE_WORDS = 1 + 17 * 64;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // global registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANE_CTRL = 12'h001;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h002;
  localparam logic [11:0] ADDR_DROP0 = 12'h004;
  localparam logic [11:0] ADDR_DROP1 = 12'h005;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h006;
  localparam logic [11:0] ADDR_BAD_PACKETS = 12'h007;

  localparam logic [19:0] ID_VALUE = 20'hD3D01;
  localparam logic [19:0] LANE_CTRL_RESET = 20'h009;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D3D004B;

  // LANE_CTRL values of the lane 1 power sequence
  localparam logic [19:0] LANES_BOTH_ON = 20'h002;
  localparam logic [19:0] LANE1_CLAMPED = 20'h003;
  localparam logic [19:0] LANE1_CLAMPED_RESET = 20'h00B;
  localparam logic [19:0] LANE1_OFF = 20'h009;
  localparam logic [19:0] LANE0_RESET = 20'h006;
  localparam logic [19:0] LANE1_RESET = 20'h00A;
  localparam logic [19:0] LANE1_CLOCK_OFF = 20'h000;

  // channel registers
  localparam int CH_CTRL = 0;
  localparam int CH_AGC = 1;
  localparam int CH_TIMING = 2;
  localparam int CH_ACQ = 7;
  localparam int CH_STATE = 8;
  localparam int CH_GAIN = 9;
  localparam int CH_CARRIER_FREQ = 11;
  localparam int CH_PHASE = 12;
  localparam int CH_SYMBOLS = 14;
  localparam int CH_EPOCH = 15;
  localparam logic [19:0] CONFIG_RESET [8] = '{20'h00040, 20'h0A2D0, 20'h00040, 20'h00022,
                                               20'h00058, 20'h00DA0, 20'h015E0, 20'h05F03};
  localparam logic [19:0] CONFIG_MASK [8] = '{20'h001F1, 20'h0FFFF, 20'h000FF, 20'h000FF,
                                              20'h000FF, 20'h0FFFF, 20'h0FFFF, 20'hFFFFF};
  // writable bits that leave the channel disabled
  localparam logic [19:0] FIELD_MASK [8] = '{20'h001F0, 20'h0FFFF, 20'h000FF, 20'h000FF,
                                             20'h000FF, 20'h0FFFF, 20'h0FFFF, 20'hFFFFF};

  // A restart whose data beat is accepted this many cycles or less after a sample beat of its channel reaches the
  // lane before that sample reads its word, when the input buffers are empty.
  localparam int RESTART_REACH = 4;

  // lost lock: the flag's bit in CH_STATE, a channel of case lost_lock that loses lock four times, and the quiet
  // output cycles after which a lane that was given samples has finished them
  localparam int LOST_BIT = 16;
  localparam int LOST_LOCK_CHANNEL = 7;
  localparam int IDLE_CYCLES = 160;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_NOT_RUNNING = 4'd1;
  localparam logic [3:0] CODE_NO_REGISTER = 4'd2;

  // test access port
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [19:0] BIST_ALL_DONE = 20'h07C1F;
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;
  localparam int TCK_HALF = 5;

  // what becomes of the answer to a read packet
  localparam int ANSWER_FILE = 0;
  localparam int ANSWER_RETURN = 1;
  localparam int ANSWER_CHECK = 2;

  typedef struct {
    int kind;
    int index;
    logic [11:0] address;
    logic [3:0] code;
    logic [19:0] value;
  } pending_read_t;

  typedef struct {
    logic [3:0] code;
    logic [19:0] value;
  } answer_t;

  // clocks
  real core_period;
  real adc_period;
  logic core_clk;
  logic adc_clk;
  longint cycle;

  initial begin
    core_clk = 1'b0;
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.25 * core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    adc_clk = 1'b0;
    adc_period = 2.962;
    #0.37;
    forever #(adc_period / 2.0) adc_clk = ~adc_clk;
  end

  always @(posedge core_clk) cycle = cycle + 1;

  // the lanes count their 16-cycle slots from the end of reset
  always @(posedge rst_n) release_cycle = cycle;

  // design
  logic rst_n;
  logic adc_rst_n;
  logic [23:0] s_axis_tdata;
  logic [3:0] s_axis_tid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic [23:0] port_s_axis_tdata;
  logic [3:0] port_s_axis_tid;
  logic port_s_axis_tuser;
  logic port_s_axis_tlast;
  logic port_s_axis_tvalid;

  // The stream is driven from the bench's tasks, whose writes the simulator
  // does not always propagate through the design's combinational logic in
  // the same time step. Registering them on the falling edge presents each
  // beat half a cycle before the rising edge that takes it.
  always @(negedge core_clk) begin
    port_s_axis_tdata <= s_axis_tdata;
    port_s_axis_tid <= s_axis_tid;
    port_s_axis_tuser <= s_axis_tuser;
    port_s_axis_tlast <= s_axis_tlast;
    port_s_axis_tvalid <= s_axis_tvalid;
  end
  wire [19:0] m_axis_tdata;
  wire [3:0] m_axis_tid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic [191:0] adc_in_data;
  logic adc_in_valid;
  logic [191:0] port_adc_in_data;
  logic port_adc_in_valid;

  // the pass-through inputs take the same falling-edge register as the stream
  always @(negedge adc_clk) begin
    port_adc_in_data <= adc_in_data;
    port_adc_in_valid <= adc_in_valid;
  end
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
    .s_axis_tdata  (port_s_axis_tdata),
    .s_axis_tid    (port_s_axis_tid),
    .s_axis_tuser  (port_s_axis_tuser),
    .s_axis_tlast  (port_s_axis_tlast),
    .s_axis_tvalid (port_s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .adc_in_data   (port_adc_in_data),
    .adc_in_valid  (port_adc_in_valid),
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

  // run state
  string test_name;
  int errors;
  longint watchdog_cycles;

  // pass-through traffic
  longint adc_edge;
  logic adc_sent_valid [4];
  logic [191:0] adc_sent_data [4];
  longint adc_check_from;
  longint adc_block_first;
  longint adc_block_last;
  longint adc_quiet_first;
  longint adc_quiet_last;
  longint adc_force_edge;
  bit adc_force_seen;
  longint adc_beats_checked;
  int adc_valid_percent;

  // input stream
  real pace_rate;
  real pace_due;
  real pace_lag;
  int gap_percent;
  bit play_abort;
  longint beats_taken;
  longint lane_beats [2];
  bit drop_window [2];
  longint beat_cycle;
  longint sample_cycles [16][$];
  longint drops_expected [2];
  int bad_expected;
  bit lane_ctrl_touched;
  logic [19:0] lane_ctrl_value;
  int parse_state;
  logic [23:0] parse_first;
  bit beat_from_file;
  int file_read_next;
  pending_read_t bench_read;
  pending_read_t pending_reads [$];

  // output stream and scoreboard
  int ready_percent;
  bit ready_hold_low;
  bit monitor_on;
  bit record_times;
  logic [19:0] expected_symbols [16][$];
  logic [19:0] fresh_symbols [16][$];
  longint symbols_matched [16];
  bit channel_ignored [16];
  bit channel_lossy [16];
  bit channel_restarting [16];
  longint old_symbols_delivered;
  longint symbols_skipped;
  longint symbols_total;
  real lane_times [2][$];
  bit status_half;
  logic [19:0] status_first;
  bit was_stalled;
  logic [25:0] stalled_beat;
  answer_t answers [$];
  logic [19:0] file_status [$];
  longint status_packets;
  bit core_reset_checked;

  // vectors from the reference model
  logic [31:0] case_in [IN_WORDS];
  logic [31:0] case_out [OUT_WORDS];
  logic [31:0] case_status [STATUS_WORDS];
  logic [31:0] case_meta [META_WORDS];
  int case_in_count;
  int case_out_count;
  int case_samples_end;
  int case_lanes;
  logic [19:0] case_symbols [16][$];
  string cases_folder;
  logic [31:0] case_pauses [PAUSE_WORDS];
  int case_pause_count;
  int pause_idle;

  // lost-lock runs
  int channel_beats [$];
  longint symbol_cycles [16];
  longint release_cycle;

  // test access port and BIST
  bit trace;
  int tap_state;
  bit tap_checked;
  string sram_fault;
  int fault_lane;
  int fault_macro;

  // The bench procedures are static class methods because the simulator compiles each method once, where it would
  // copy a module task into every place that calls it.
  class bench;

    static task automatic fail(input string message);
      errors = errors + 1;
      if (errors <= 40)
        $display("ERROR %.1f ns: %s", $realtime, message);
    endtask

    static task automatic finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in test %s", errors, test_name);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static task automatic settle(input int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    // pass-through

    static task automatic adc_edge_seen();
      longint sent_edge;
      logic expect_valid;
      longint next_edge;
      adc_edge = adc_edge + 1;
      adc_sent_valid[adc_edge[1:0]] = adc_in_valid;
      adc_sent_data[adc_edge[1:0]] = adc_in_data;

      if (adc_edge >= adc_check_from) begin
        sent_edge = adc_edge - 2;
        expect_valid = adc_sent_valid[sent_edge[1:0]] && !(sent_edge >= adc_block_first && sent_edge <= adc_block_last);
        if (adc_out_valid !== expect_valid) begin
          fail($sformatf("adc_out_valid is %b, expected %b for the beat of adc_clk edge %0d", adc_out_valid,
                         expect_valid, sent_edge));
        end else if (expect_valid) begin
          if (adc_out_data !== adc_sent_data[sent_edge[1:0]])
            fail($sformatf("adc_out_data differs from the beat of adc_clk edge %0d", sent_edge));
          else
            adc_beats_checked = adc_beats_checked + 1;
          if (sent_edge == adc_force_edge)
            adc_force_seen = 1'b1;
        end
      end

      next_edge = adc_edge + 1;
      if (next_edge >= adc_quiet_first && next_edge <= adc_quiet_last)
        adc_in_valid <= 1'b0;
      else if (next_edge == adc_force_edge)
        adc_in_valid <= 1'b1;
      else
        adc_in_valid <= ($urandom_range(99) < adc_valid_percent);
      adc_in_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    endtask

    // release_edge is the first adc_clk edge that samples adc_rst_n high
    static task automatic adc_expect_release(input longint release_edge);
      adc_block_last = release_edge + 2;
      adc_quiet_first = release_edge + 1;
      adc_quiet_last = release_edge + 2;
      adc_force_edge = release_edge + 3;
      adc_force_seen = 1'b0;
    endtask

    static task automatic adc_reset_pulse(input real fall_phase, input int low_cycles, input real rise_phase);
      @(posedge adc_clk);
      #(fall_phase * adc_period);
      adc_rst_n = 1'b0;
      adc_block_first = adc_edge + 1;
      adc_block_last = NEVER;
      repeat (low_cycles) @(posedge adc_clk);
      #(rise_phase * adc_period);
      adc_rst_n = 1'b1;
      adc_expect_release(adc_edge + 1);
      repeat (8) @(posedge adc_clk);
      if (!adc_force_seen)
        fail("the first adc beat allowed after adc_rst_n rose did not arrive");
    endtask

    // input stream

    static function automatic logic [31:0] control_word(input logic [23:0] data, input bit last);
      return {2'b0, last, 1'b1, 4'h0, data};
    endfunction

    static function automatic logic [31:0] read_word(input logic [11:0] address);
      return control_word({OP_READ, 8'h00, address}, 1'b1);
    endfunction

    static function automatic logic [31:0] sample_word(input int channel, input logic [23:0] data);
      return {4'b0000, 4'(channel), data};
    endfunction

    static function automatic logic [11:0] channel_address(input int channel, input int offset);
      return 12'h100 + 12'(16 * channel + offset);
    endfunction

    static function automatic bit writable(input logic [11:0] address);
      if (address == ADDR_LANE_CTRL || (address >= ADDR_DROP0 && address <= ADDR_BAD_PACKETS))
        return 1'b1;
      return address >= 12'h100 && address < 12'h200 && address[3] == 1'b0;
    endfunction

    static task automatic write_accepted(input logic [11:0] address, input logic [19:0] data);
      if (!writable(address)) begin
        bad_expected = bad_expected + 1;
        return;
      end
      case (address)
        ADDR_LANE_CTRL: begin
          lane_ctrl_value = data & 20'hF;
          lane_ctrl_touched = 1'b1;
        end
        ADDR_DROP0: drops_expected[0] = 0;
        ADDR_DROP1: drops_expected[1] = 0;
        ADDR_BAD_PACKETS: bad_expected = 0;
        default: ;
      endcase
    endtask

    // follows the packet rules of the interface, so that each read is matched with its answer
    static task automatic control_accepted(input logic [31:0] word);
      logic [3:0] operation;
      bit last;
      pending_read_t read;
      operation = word[23:20];
      last = word[29];
      case (parse_state)
        0: begin
          if (operation == OP_READ && last) begin
            read = bench_read;
            if (beat_from_file) begin
              read.kind = ANSWER_FILE;
              read.index = file_read_next;
              file_read_next = file_read_next + 1;
            end
            read.address = word[11:0];
            pending_reads.push_back(read);
          end else if (operation == OP_WRITE && !last) begin
            parse_first = word[23:0];
            parse_state = 1;
          end else begin
            bad_expected = bad_expected + 1;
            if (!last)
              parse_state = 2;
          end
        end
        1: begin
          if (last) begin
            write_accepted(parse_first[11:0], word[19:0]);
            parse_state = 0;
          end else begin
            bad_expected = bad_expected + 1;
            parse_state = 2;
          end
        end
        default: begin
          if (last)
            parse_state = 0;
        end
      endcase
    endtask

    static task automatic beat_accepted(input logic [31:0] word);
      int lane;
      beats_taken = beats_taken + 1;
      beat_cycle = cycle;
      if (trace)
        $display("%.1f in  %08h", $realtime, word);
      if (word[28]) begin
        control_accepted(word);
      end else begin
        lane = int'(word[27]);
        lane_beats[lane] = lane_beats[lane] + 1;
        sample_cycles[word[27:24]].push_back(cycle);
        if (sample_cycles[word[27:24]].size() > 8)
          void'(sample_cycles[word[27:24]].pop_front());
        if (drop_window[lane])
          drops_expected[lane] = drops_expected[lane] + 1;
      end
    endtask

    static task automatic offer(input logic [31:0] word);
      s_axis_tdata <= word[23:0];
      s_axis_tid <= word[27:24];
      s_axis_tuser <= word[28];
      s_axis_tlast <= word[29];
      s_axis_tvalid <= 1'b1;
    endtask

    // waits for its turn in the pace, offers the beat and books it once taken; gives up on play_abort
    static task automatic send(input logic [31:0] word);
      real now;
      int waited;
      while (!play_abort && ((pace_rate > 0.0 && real'(cycle) < pace_due)
                             || (gap_percent > 0 && $urandom_range(99) < gap_percent)))
        @(posedge core_clk);
      if (play_abort)
        return;
      if (pace_rate > 0.0) begin
        now = real'(cycle);
        if (now - pace_due > pace_lag)
          pace_lag = now - pace_due;
        if (pace_due < now - 64.0)
          pace_due = now - 64.0;
        pace_due = pace_due + 1.0 / pace_rate;
      end
      offer(word);
      waited = 0;
      @(posedge core_clk);
      while (!s_axis_tready) begin
        if (play_abort) begin
          s_axis_tvalid <= 1'b0;
          return;
        end
        waited = waited + 1;
        if (waited == 20000) begin
          fail($sformatf("s_axis_tready low for 20000 cycles with beat %08h offered", word));
          finish_run();
        end
        @(posedge core_clk);
      end
      s_axis_tvalid <= 1'b0;
      beat_accepted(word);
    endtask

    // beats of stopped lanes, as a source would go on sending them
    static task automatic send_dropped(input int lanes, input int count);
      for (int index = 0; index < count; index++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lanes[lane])
            send(sample_word(8 * lane + index % 8, 24'($urandom())));
        end
      end
    endtask

    // one sample beat of the channel, and time for the lane to take it
    static task automatic lone_sample(input int channel);
      send(sample_word(channel, 24'($urandom())));
      settle(64);
    endtask

    // output stream

    static task automatic symbol_received(input int channel, input logic [19:0] data);
      int skip;
      symbols_total = symbols_total + 1;
      symbol_cycles[channel] = cycle;
      if (record_times)
        lane_times[channel / 8].push_back($realtime);
      if (channel_ignored[channel])
        return;

      // after a restart the old stream may stop early, then the fresh one starts
      if (channel_restarting[channel]
          && (expected_symbols[channel].size() == 0 || expected_symbols[channel][0] !== data)) begin
        old_symbols_delivered = symbols_matched[channel];
        expected_symbols[channel] = fresh_symbols[channel];
        fresh_symbols[channel].delete();
        channel_restarting[channel] = 1'b0;
        symbols_matched[channel] = 0;
      end

      if (expected_symbols[channel].size() == 0) begin
        fail($sformatf("channel %0d: unexpected symbol %05h after %0d matched", channel, data,
                       symbols_matched[channel]));
        return;
      end

      // symbols lost at a full output buffer leave a gap in the stream
      if (expected_symbols[channel][0] !== data && channel_lossy[channel]) begin
        skip = -1;
        for (int index = 1; index < expected_symbols[channel].size() && skip < 0; index++) begin
          if (expected_symbols[channel][index] === data)
            skip = index;
        end
        if (skip > 0) begin
          repeat (skip) void'(expected_symbols[channel].pop_front());
          symbols_skipped = symbols_skipped + skip;
          symbols_matched[channel] = symbols_matched[channel] + skip;
        end
      end

      if (expected_symbols[channel][0] !== data)
        fail($sformatf("channel %0d symbol %0d: got %05h, expected %05h", channel, symbols_matched[channel], data,
                       expected_symbols[channel][0]));
      void'(expected_symbols[channel].pop_front());
      symbols_matched[channel] = symbols_matched[channel] + 1;
    endtask

    static task automatic status_received(input logic [3:0] code, input logic [11:0] address, input logic [19:0] value);
      pending_read_t read;
      answer_t answer;
      status_packets = status_packets + 1;
      if (pending_reads.size() == 0) begin
        fail($sformatf("status packet for address %03h with no read outstanding", address));
        return;
      end
      read = pending_reads.pop_front();
      if (address !== read.address) begin
        fail($sformatf("status packet for address %03h, expected %03h", address, read.address));
        return;
      end
      case (read.kind)
        ANSWER_FILE: begin
          if (2 * read.index + 1 >= file_status.size())
            fail($sformatf("read %0d of the case has no status packet in out.hex", read.index));
          else if ({code, 4'h0, address} !== file_status[2 * read.index] || value !== file_status[2 * read.index + 1])
            fail($sformatf("status packet %0d of the case: got %05h %05h, expected %05h %05h", read.index,
                           {code, 4'h0, address}, value, file_status[2 * read.index], file_status[2 * read.index + 1]));
        end
        ANSWER_RETURN: begin
          answer.code = code;
          answer.value = value;
          answers.push_back(answer);
        end
        ANSWER_CHECK: begin
          if (code !== read.code || value !== read.value)
            fail($sformatf("read of %03h: got code %0d value %05h, expected code %0d value %05h", address, code, value,
                           read.code, read.value));
        end
        default: ;
      endcase
    endtask

    static task automatic output_edge();
      logic [25:0] beat;
      beat = {m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata};
      if (!monitor_on) begin
        was_stalled = 1'b0;
        return;
      end
      if (was_stalled && (m_axis_tvalid !== 1'b1 || beat !== stalled_beat))
        fail("output beat changed or withdrawn while m_axis_tready was low");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (trace)
          $display("%.1f out %07h", $realtime, beat);
        if (!m_axis_tuser) begin
          if (m_axis_tlast !== 1'b1)
            fail($sformatf("symbol beat of channel %0d without m_axis_tlast", m_axis_tid));
          symbol_received(int'(m_axis_tid), m_axis_tdata);
        end else begin
          if (m_axis_tid !== 4'h0)
            fail("status beat with a nonzero m_axis_tid");
          if (!status_half) begin
            if (m_axis_tlast)
              fail("status packet of one beat");
            status_first = m_axis_tdata;
            status_half = 1'b1;
          end else begin
            if (!m_axis_tlast)
              fail("status packet longer than two beats");
            status_half = 1'b0;
            status_received(status_first[19:16], status_first[11:0], m_axis_tdata);
          end
        end
      end
      was_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
      stalled_beat = beat;
    endtask

    // scoreboard

    static function automatic longint outstanding_symbols();
      longint total;
      total = 0;
      for (int channel = 0; channel < 16; channel++) begin
        if (!channel_ignored[channel])
          total = total + expected_symbols[channel].size() + fresh_symbols[channel].size();
      end
      return total;
    endfunction

    static task automatic clear_expectations(input int lanes);
      for (int channel = 0; channel < 16; channel++) begin
        if (lanes[channel / 8]) begin
          expected_symbols[channel].delete();
          fresh_symbols[channel].delete();
          channel_restarting[channel] = 1'b0;
          channel_lossy[channel] = 1'b0;
        end
      end
    endtask

    static task automatic quiesce(input int quiet_limit, input bit until_done);
      int quiet;
      longint seen;
      quiet = 0;
      seen = symbols_total + status_packets;
      while (quiet < quiet_limit && !(until_done && outstanding_symbols() == 0 && pending_reads.size() == 0)) begin
        @(posedge core_clk);
        if (symbols_total + status_packets != seen) begin
          seen = symbols_total + status_packets;
          quiet = 0;
        end else begin
          quiet = quiet + 1;
        end
      end
    endtask

    // waits for every expected symbol and answer, then a little longer for any that should not come
    static task automatic drain();
      quiesce(3000, 1'b1);
      for (int channel = 0; channel < 16; channel++) begin
        if (channel_lossy[channel]) begin
          symbols_skipped = symbols_skipped + expected_symbols[channel].size();
          expected_symbols[channel].delete();
        end
        if (!channel_ignored[channel] && expected_symbols[channel].size() + fresh_symbols[channel].size() > 0)
          fail($sformatf("channel %0d: %0d symbols missing after %0d matched", channel,
                         expected_symbols[channel].size() + fresh_symbols[channel].size(), symbols_matched[channel]));
      end
      if (pending_reads.size() > 0)
        fail($sformatf("%0d read packets never answered", pending_reads.size()));
      settle(64);
    endtask

    static task automatic scoreboard_reset();
      clear_expectations(2'b11);
      for (int channel = 0; channel < 16; channel++)
        sample_cycles[channel].delete();
      pending_reads.delete();
      answers.delete();
      status_half = 1'b0;
      was_stalled = 1'b0;
      parse_state = 0;
      bad_expected = 0;
      drops_expected[0] = 0;
      drops_expected[1] = 0;
      drop_window[0] = 1'b1;
      drop_window[1] = 1'b1;
      symbols_skipped = 0;
      old_symbols_delivered = 0;
      lane_ctrl_value = LANE_CTRL_RESET;
    endtask

    // registers

    static task automatic write_register(input logic [11:0] address, input logic [19:0] data);
      send(control_word({OP_WRITE, 8'h00, address}, 1'b0));
      send(control_word({4'h0, data}, 1'b1));
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [3:0] code, output logic [19:0] value);
      answer_t answer;
      int waited;
      answers.delete();
      bench_read.kind = ANSWER_RETURN;
      send(read_word(address));
      waited = 0;
      while (answers.size() == 0 && waited < 4000 && !play_abort) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      code = 4'hF;
      value = 20'h0;
      if (answers.size() > 0) begin
        answer = answers.pop_front();
        code = answer.code;
        value = answer.value;
      end else if (!play_abort) begin
        fail($sformatf("no status packet for the read of %03h", address));
      end
    endtask

    static task automatic expect_register(input logic [11:0] address, input logic [3:0] code, input logic [19:0] value,
                                          input string what);
      logic [3:0] got_code;
      logic [19:0] got_value;
      read_register(address, got_code, got_value);
      if (got_code !== code || got_value !== value)
        fail($sformatf("%s: read of %03h gave code %0d value %05h, expected code %0d value %05h", what, address,
                       got_code, got_value, code, value));
    endtask

    // a read whose answer the monitor checks on arrival, for use while the output is held
    static task automatic post_read(input logic [11:0] address, input logic [3:0] code, input logic [19:0] value);
      bench_read.kind = ANSWER_CHECK;
      bench_read.code = code;
      bench_read.value = value;
      send(read_word(address));
      bench_read.kind = ANSWER_RETURN;
    endtask

    static task automatic expect_drops(input string what);
      expect_register(ADDR_DROP0, CODE_OK, 20'(drops_expected[0]), {what, ", DROP0"});
      expect_register(ADDR_DROP1, CODE_OK, 20'(drops_expected[1]), {what, ", DROP1"});
    endtask

    static task automatic expect_clean_counters(input string what);
      expect_drops(what);
      expect_register(ADDR_OVERFLOW, CODE_OK, 20'h0, {what, ", OVERFLOW"});
      expect_register(ADDR_BAD_PACKETS, CODE_OK, 20'(bad_expected), {what, ", BAD_PACKETS"});
    endtask

    // lanes

    static function automatic logic [19:0] running_bits(input logic [19:0] control);
      return {18'h0, !control[0] && control[1] && !control[3], !control[2]};
    endfunction

    static task automatic wait_lanes(input logic [19:0] running);
      logic [3:0] code;
      logic [19:0] value;
      int polls;
      polls = 0;
      code = 4'hF;
      value = 20'hFFFFF;
      while (polls < 100 && !play_abort && !(code == CODE_OK && value == running)) begin
        if (polls > 0)
          settle(16);
        read_register(ADDR_LANE_STATUS, code, value);
        polls = polls + 1;
      end
      if (value != running && !play_abort)
        fail($sformatf("LANE_STATUS stays %05h, expected %05h", value, running));
      drop_window[0] = !running[0];
      drop_window[1] = !running[1];
    endtask

    static task automatic set_lane_ctrl(input logic [19:0] value);
      write_register(ADDR_LANE_CTRL, value);
      lane_ctrl_touched = 1'b0;
    endtask

    // lane 1 comes up in the reverse order of its power-down: clock, reset, clamp
    static task automatic lanes_up();
      set_lane_ctrl(LANE1_CLAMPED_RESET);
      set_lane_ctrl(LANE1_CLAMPED);
      set_lane_ctrl(LANES_BOTH_ON);
      wait_lanes(20'h3);
    endtask

    // cases

    static function automatic bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    static task automatic load_case(input string name);
      string folder;
      int counts [16];
      folder = {cases_folder, "/", name, "/"};
      if (!file_exists({folder, "in.hex"}) || !file_exists({folder, "out.hex"}) || !file_exists({folder, "status.hex"})
          || !file_exists({folder, "meta.hex"})) begin
        fail($sformatf("vectors of case %s are missing in %s", name, folder));
        finish_run();
      end

      $readmemh({folder, "meta.hex"}, case_meta);
      case_in_count = int'(case_meta[0]);
      case_out_count = int'(case_meta[1]);
      if (case_in_count < 1 || case_in_count > IN_WORDS || case_out_count > OUT_WORDS) begin
        fail($sformatf("case %s: %0d input and %0d output beats do not fit the bench", name, case_in_count,
                       case_out_count));
        finish_run();
      end
      $readmemh({folder, "in.hex"}, case_in, 0, case_in_count - 1);
      if (case_out_count > 0)
        $readmemh({folder, "out.hex"}, case_out, 0, case_out_count - 1);
      $readmemh({folder, "status.hex"}, case_status);
      case_pause_count = 0;
      if (file_exists({folder, "pauses.hex"})) begin
        $readmemh({folder, "pauses.hex"}, case_pauses);
        case_pause_count = int'(case_pauses[0]);
        if (case_pause_count < 1 || 1 + 17 * case_pause_count > PAUSE_WORDS) begin
          fail($sformatf("case %s: %0d pauses do not fit the bench", name, case_pause_count));
          finish_run();
        end
      end

      case_lanes = 0;
      case_samples_end = 0;
      for (int index = 0; index < case_in_count; index++) begin
        if (!case_in[index][28]) begin
          case_lanes = case_lanes | (1 << case_in[index][27]);
          case_samples_end = index + 1;
        end
      end
      for (int channel = 0; channel < 16; channel++) begin
        case_symbols[channel].delete();
        counts[channel] = 0;
      end
      file_status.delete();
      for (int index = 0; index < case_out_count; index++) begin
        if (case_out[index][24]) begin
          file_status.push_back(case_out[index][19:0]);
        end else begin
          case_symbols[case_out[index][23:20]].push_back(case_out[index][19:0]);
          counts[case_out[index][23:20]]++;
        end
      end
      for (int channel = 0; channel < 16; channel++) begin
        if (counts[channel] != int'(case_meta[2 + channel]))
          fail($sformatf("case %s: out.hex holds %0d symbols of channel %0d, meta.hex says %0d", name,
                         counts[channel], channel, case_meta[2 + channel]));
      end
      $display("case %s: %0d input beats, %0d output beats, lanes %b", name, case_in_count, case_out_count, case_lanes);
    endtask

    static task automatic expect_case(input int lanes);
      for (int channel = 0; channel < 16; channel++) begin
        if (lanes[channel / 8]) begin
          for (int index = 0; index < case_symbols[channel].size(); index++)
            expected_symbols[channel].push_back(case_symbols[channel][index]);
        end
      end
    endtask

    // Sends beats first to last - 1 of the case, samples only of the lanes in lanes (or of one channel). After a
    // LANE_CTRL write it waits for the lanes, because the model takes no account of their start-up time.
    static task automatic play(input int first, input int last, input int lanes, input bit with_control,
                               input int channel = -1);
      logic [31:0] word;
      if (first == 0)
        file_read_next = 0;
      pace_due = real'(cycle);
      for (int index = first; index < last && !play_abort; index++) begin
        word = case_in[index];
        if (word[28] ? !with_control : !lanes[word[27]] || (channel >= 0 && int'(word[27:24]) != channel))
          continue;
        if (word[28])
          pause_before(index);
        beat_from_file = 1'b1;
        lane_ctrl_touched = 1'b0;
        send(word);
        beat_from_file = 1'b0;
        if (lane_ctrl_touched) begin
          lane_ctrl_touched = 1'b0;
          wait_lanes(running_bits(lane_ctrl_value));
          pace_due = real'(cycle);
        end
      end
    endtask

    // A case's pauses.hex lists the control beats that expect an idle slice, each with the symbols that every
    // channel has delivered by then. Such a beat waits for those symbols and for the samples still in flight.
    static task automatic pause_before(input int index);
      int position;
      int quiet;
      longint seen;
      bit short;
      position = -1;
      for (int pause = 0; pause < case_pause_count; pause++) begin
        if (int'(case_pauses[1 + 17 * pause]) == index)
          position = 1 + 17 * pause;
      end
      if (position < 0)
        return;
      quiet = 0;
      seen = symbols_total;
      short = 1'b1;
      while (short && quiet < 3000) begin
        short = 1'b0;
        for (int channel = 0; channel < 16; channel++) begin
          if (!channel_ignored[channel]
              && case_symbols[channel].size() - expected_symbols[channel].size() < int'(case_pauses[position + 1 + channel]))
            short = 1'b1;
        end
        if (short) begin
          @(posedge core_clk);
          quiet = symbols_total == seen ? quiet + 1 : 0;
          seen = symbols_total;
        end
      end
      for (int channel = 0; channel < 16; channel++) begin
        if (!channel_ignored[channel]
            && case_symbols[channel].size() - expected_symbols[channel].size() != int'(case_pauses[position + 1 + channel]))
          fail($sformatf("channel %0d: %0d symbols before beat %0d of the case, which expects %0d", channel,
                         case_symbols[channel].size() - expected_symbols[channel].size(), index,
                         case_pauses[position + 1 + channel]));
      end
      settle(pause_idle);
      pace_due = real'(cycle);
    endtask

    // The status reads that end a case expect an idle slice, so they wait for the last symbol and the samples
    // still in flight.
    static task automatic play_case();
      expect_case(2'b11);
      play(0, case_samples_end, 2'b11, 1'b1);
      drain();
      settle(100);
      play(case_samples_end, case_in_count, 2'b11, 1'b1);
      drain();
    endtask

    // channel of the first sample beat of the lane at or after index
    static function automatic int next_channel(input int index, input int lane);
      int found;
      found = 8 * lane;
      for (int position = case_in_count - 1; position >= index; position--) begin
        if (!case_in[position][28] && int'(case_in[position][27]) == lane)
          found = int'(case_in[position][27:24]);
      end
      return found;
    endfunction

    // the first beat at or after index where no control packet of the case is open
    static function automatic int packet_boundary(input int index);
      int position;
      bit open;
      position = 0;
      open = 1'b0;
      while (position < case_in_count && (position < index || open)) begin
        if (case_in[position][28])
          open = !case_in[position][29];
        position = position + 1;
      end
      return position;
    endfunction

    static task automatic compare_case_status();
      logic [3:0] code;
      logic [19:0] value;
      logic [19:0] expected;
      logic [19:0] running;
      read_register(ADDR_LANE_STATUS, code, running);
      for (int channel = 0; channel < 16; channel++) begin
        if (channel_ignored[channel])
          continue;
        for (int offset = 8; offset < 16; offset++) begin
          read_register(channel_address(channel, offset), code, value);
          expected = running[channel / 8] ? case_status[8 * channel + offset - 8][19:0] : 20'h0;
          if (code !== (running[channel / 8] ? CODE_OK : CODE_NOT_RUNNING) || value !== expected)
            fail($sformatf("channel %0d status offset %0d: code %0d value %05h, expected %05h", channel, offset, code,
                           value, expected));
        end
      end
    endtask

    // lane rate in Msymbol/s between its first and last symbol, leaving out skip symbols at each end
    static function automatic real lane_rate(input int lane, input int skip);
      int count;
      count = lane_times[lane].size();
      if (count < 2 * skip + 2)
        return 0.0;
      return real'(count - 2 * skip - 1) * 1000.0 / (lane_times[lane][count - 1 - skip] - lane_times[lane][skip]);
    endfunction

    // test access port

    static function automatic int tap_next(input int state, input logic select);
      case (state)
        TAP_RESET: return select ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return select ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return select ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return select ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return select ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return select ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return select ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return select ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return select ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return select ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return select ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return select ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    // One tck period from its falling edge. tdo is sampled 5 core edges after the fall, and must hold that value
    // until the next fall.
    static task automatic tap_step(input logic select, input logic data, output logic out, input bit release_trst);
      logic seen;
      bit shifting;
      @(posedge core_clk);
      tck <= 1'b0;
      tms <= select;
      tdi <= data;
      shifting = tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
      if (release_trst) begin
        @(posedge core_clk);
        trst_n <= 1'b1;
        settle(TCK_HALF - 1);
      end else begin
        settle(TCK_HALF);
      end
      seen = tdo;
      if (tap_checked && !shifting && seen !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-DR and Shift-IR", seen));
      tck <= 1'b1;
      for (int index = 0; index < TCK_HALF; index++) begin
        @(posedge core_clk);
        if (tap_checked && tdo !== seen)
          fail($sformatf("tdo changed %0d core cycles after the falling tck edge", TCK_HALF + 1 + index));
      end
      tap_state = tap_next(tap_state, select);
      tap_checked = 1'b1;
      out = seen;
    endtask

    static task automatic tap_moves(input int count, input logic [63:0] select, input bit release_trst = 1'b0);
      logic ignored;
      for (int index = 0; index < count; index++)
        tap_step(select[index], 1'b0, ignored, release_trst && index == 0);
    endtask

    static task automatic tap_logic_reset();
      tap_moves(6, 64'h1F);
      if (tap_state != TAP_IDLE)
        fail("the bench lost track of the TAP state");
    endtask

    // shifts length bits from bit 0, from Run-Test/Idle back to it, with an optional pause after bit pause_at
    static task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                                    output logic [63:0] data_out, input int pause_at = -1);
      logic bit_out;
      data_out = 64'h0;
      if (tap_state == TAP_RESET)
        tap_moves(1, 64'h0);
      tap_moves(instruction ? 4 : 3, instruction ? 64'h3 : 64'h1);
      for (int index = 0; index < length; index++) begin
        tap_step(index == length - 1 || index == pause_at, data_in[index], bit_out, 1'b0);
        data_out[index] = bit_out;
        if (index == pause_at && index != length - 1)
          tap_moves(4, 64'h4);
      end
      tap_moves(2, 64'h1);
    endtask

    static task automatic tap_instruction(input logic [3:0] code);
      logic [63:0] captured;
      tap_shift(1'b1, 4, {60'h0, code}, captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("Capture-IR loaded %b in bits 1:0, expected 01", captured[1:0]));
    endtask

    static task automatic expect_idcode(input string what);
      logic [63:0] captured;
      tap_shift(1'b0, 32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("%s: IDCODE %08h, expected %08h", what, captured[31:0], IDCODE_VALUE));
    endtask

    static task automatic bist_start(input logic [1:0] lanes);
      logic [63:0] captured;
      tap_instruction(IR_MBIST_CTRL);
      tap_shift(1'b0, 2, {62'h0, lanes}, captured);
      if (captured[1:0] !== 2'b00)
        fail($sformatf("MBIST_CTRL captured %b, expected 00", captured[1:0]));
    endtask

    static task automatic bist_status(output logic [19:0] status);
      logic [63:0] captured;
      tap_instruction(IR_MBIST_STATUS);
      tap_shift(1'b0, 20, 64'h0, captured);
      status = captured[19:0];
    endtask

    static task automatic bist_wait(output logic [19:0] status);
      int polls;
      polls = 0;
      bist_status(status);
      while ((status & BIST_ALL_DONE) != BIST_ALL_DONE && polls < 40) begin
        settle(200);
        bist_status(status);
        polls = polls + 1;
      end
      if ((status & BIST_ALL_DONE) != BIST_ALL_DONE)
        fail($sformatf("BIST not done: MBIST_STATUS %05h", status));
    endtask

    // resets

    // rst_n falls fall_phase into a cycle and rises rise_phase into one; the first beat goes in the earliest cycle
    // that the interface allows
    static task automatic core_reset_pulse(input real fall_phase, input int low_cycles, input real rise_phase);
      logic [31:0] first_beat;
      first_beat = read_word(ADDR_ID);
      @(posedge core_clk);
      #(fall_phase * core_period);
      rst_n = 1'b0;
      @(posedge core_clk);
      @(posedge core_clk);
      monitor_on = 1'b0;
      for (int index = 0; index < low_cycles; index++) begin
        @(posedge core_clk);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in reset", s_axis_tready, m_axis_tvalid));
        if (index == 0)
          scoreboard_reset();
      end

      #(rise_phase * core_period);
      rst_n = 1'b1;
      play_abort = 1'b1;
      for (int index = 1; index <= 3; index++) begin
        @(posedge core_clk);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail($sformatf("s_axis_tready %b, m_axis_tvalid %b at edge %0d after rst_n rose", s_axis_tready,
                         m_axis_tvalid, index));
        if (index == 2)
          offer(first_beat);
        if (index == 3)
          monitor_on = 1'b1;
      end
      @(posedge core_clk);
      if (s_axis_tready !== 1'b1) begin
        fail("the first beat after reset was not taken at the third edge after the one that sampled rst_n high");
        while (s_axis_tready !== 1'b1)
          @(posedge core_clk);
      end
      s_axis_tvalid <= 1'b0;
      bench_read.kind = ANSWER_CHECK;
      bench_read.code = CODE_OK;
      bench_read.value = ID_VALUE;
      beat_accepted(first_beat);
      bench_read.kind = ANSWER_RETURN;
      play_abort = 1'b0;
      core_reset_checked = 1'b1;
    endtask

    static task automatic trst_pulse(input real fall_phase, input int low_cycles);
      @(posedge core_clk);
      #(fall_phase * core_period);
      trst_n = 1'b0;
      tap_state = TAP_RESET;
      tap_checked = 1'b0;
      settle(low_cycles);
    endtask

    // trst_n rises at a core edge and the first tck rise follows exactly 4 core cycles later
    static task automatic trst_release_and_idcode(input string what);
      tap_moves(1, 64'h0, 1'b1);
      expect_idcode(what);
    endtask

    static task automatic power_on();
      rst_n = 1'b0;
      adc_rst_n = 1'b0;
      trst_n = 1'b0;
      settle(16);
      @(posedge adc_clk);
      #(0.4 * adc_period);
      adc_rst_n = 1'b1;
      adc_expect_release(adc_edge + 1);
      #(0.3 * core_period);
      rst_n = 1'b1;
      settle(4);
      monitor_on = 1'b1;
      trst_n <= 1'b1;
      settle(8);
      tap_checked = 1'b1;
      settle(140);
    endtask

    // a core reset between parts of a run, so that each part starts from the reset state as its case expects
    static task automatic reset_slice();
      @(posedge core_clk);
      #(0.5 * core_period);
      rst_n = 1'b0;
      settle(2);
      monitor_on = 1'b0;
      scoreboard_reset();
      settle(4);
      #(0.5 * core_period);
      rst_n = 1'b1;
      settle(4);
      monitor_on = 1'b1;
      settle(140);
      wait_lanes(20'h1);
    endtask

    static task automatic decode_fault();
      string names [5] = '{"u_ffe_taps", "u_dfe_taps_a", "u_dfe_taps_b", "u_mf_line", "u_eq_line"};
      int length;
      fault_lane = -1;
      fault_macro = -1;
      if (!$value$plusargs("sram_fault=%s", sram_fault))
        return;
      for (int start = 0; start + 7 <= sram_fault.len(); start++) begin
        if (sram_fault.substr(start, start + 6) == "u_lane0")
          fault_lane = 0;
        if (sram_fault.substr(start, start + 6) == "u_lane1")
          fault_lane = 1;
      end
      for (int macro = 0; macro < 5; macro++) begin
        length = names[macro].len();
        for (int start = 0; start + length <= sram_fault.len(); start++) begin
          if (sram_fault.substr(start, start + length - 1) == names[macro]
              && (start + length == sram_fault.len() || sram_fault.substr(start + length, start + length) != "_"))
            fault_macro = macro;
        end
      end
      if (fault_macro < 0)
        fail($sformatf("cannot tell the macro of +sram_fault=%s", sram_fault));
    endtask

    // runs

    static task automatic run_case(input string name);
      load_case(name);
      power_on();
      wait_lanes(20'h1);
      play_case();
      gap_percent = 0;
      ready_percent = 100;
      compare_case_status();
      expect_clean_counters(name);
    endtask

    static task automatic test_acquire();
      gap_percent = 20;
      ready_percent = 90;
      run_case("acquire");
    endtask

    static task automatic test_acquire256();
      gap_percent = 10;
      ready_percent = 95;
      run_case("acquire256");
    endtask

    static task automatic test_bursts();
      gap_percent = 40;
      ready_percent = 80;
      run_case("bursts");
    endtask

    static task automatic test_workload();
      real slower;
      load_case("workload");
      power_on();
      wait_lanes(20'h1);
      record_times = 1'b1;
      pace_rate = 0.2225 * core_period * real'(int'(case_lanes[0]) + int'(case_lanes[1]));
      play_case();
      pace_rate = 0.0;
      record_times = 1'b0;
      compare_case_status();
      expect_clean_counters("workload");
      slower = lane_rate(0, 0);
      if (case_lanes[1] && lane_rate(1, 0) < slower)
        slower = lane_rate(1, 0);
      $display("lane 0 %.2f and lane 1 %.2f Msymbol/s, input at most %.0f cycles late, %0d adc beats checked",
               lane_rate(0, 0), lane_rate(1, 0), pace_lag, adc_beats_checked);
      if (pace_lag > 160.0)
        fail($sformatf("the input fell %.0f cycles behind the sample rate", pace_lag));
      if (adc_beats_checked < 100)
        fail("too few pass-through beats checked");
      $display("FIGURE workload_msymps %.2f", slower);
    endtask

    static task automatic test_saturation();
      real slower;
      int window;
      load_case("saturation");
      power_on();
      wait_lanes(20'h1);
      record_times = 1'b1;
      play_case();
      record_times = 1'b0;
      expect_clean_counters("saturation");
      slower = 1.0e9;
      for (int lane = 0; lane < 2; lane++) begin
        window = lane_times[lane].size() - 32;
        $display("lane %0d: %.2f Msymbol/s over %0d symbols", lane, lane_rate(lane, 16), window);
        if (window < 256)
          fail($sformatf("lane %0d delivered %0d symbols, too few to measure over 256", lane, window + 32));
        if (lane_rate(lane, 16) < slower)
          slower = lane_rate(lane, 16);
      end
      slower = real'($rtoi(slower * 10.0 + 0.5)) / 10.0;
      $display("FIGURE lane_msymps %.1f", slower);
      if (slower < 62.5)
        fail($sformatf("the slower lane delivers %.1f Msymbol/s, short of one symbol every 16 cycles", slower));
    endtask

    static task automatic test_resets();
      real fall_phases [4] = '{0.1, 0.45, 0.8, 0.97};
      real rise_phases [4] = '{0.6, 0.03, 0.35, 0.9};
      longint stop;
      load_case("saturation");
      power_on();
      wait_lanes(20'h1);

      // rst_n alone at four phases, in mid-traffic
      for (int round = 0; round < 4; round++) begin
        expect_case(2'b11);
        stop = lane_beats[0] + lane_beats[1] + longint'(case_samples_end / 3 + 97 * round);
        fork
          play(0, case_samples_end, 2'b11, 1'b1);
          begin
            while (lane_beats[0] + lane_beats[1] < stop)
              @(posedge core_clk);
            core_reset_pulse(fall_phases[round], 6 + round, rise_phases[round]);
          end
        join
        if (!core_reset_checked)
          fail("the core reset pulse did not come in mid-traffic");
        core_reset_checked = 1'b0;
        send_dropped(2'b11, 4 + round);
        expect_register(ADDR_LANE_CTRL, CODE_OK, LANE_CTRL_RESET, "LANE_CTRL after reset");
        expect_register(channel_address(3, CH_ACQ), CODE_OK, CONFIG_RESET[CH_ACQ], "CH_ACQ after reset");
        expect_clean_counters("after rst_n in mid-traffic");
        settle(140);
        wait_lanes(20'h1);
        if (outstanding_symbols() != 0 || pending_reads.size() != 0)
          fail("expectations left over after reset");
        reset_slice();
      end

      // the whole case, with adc_rst_n and trst_n alone in mid-traffic
      fork
        play_case();
        begin
          settle(case_samples_end / 4);
          adc_reset_pulse(0.3, 3, 0.7);
          settle(200);
          adc_reset_pulse(0.85, 5, 0.15);
          settle(200);
          trst_pulse(0.5, 3);
          trst_release_and_idcode("first tck after trst_n");
          trst_pulse(0.2, 6);
          trst_release_and_idcode("first tck after a second trst_n");
        end
      join
      compare_case_status();
      expect_clean_counters("resets");
    endtask

    static task automatic test_lane1();
      int split;
      int stop;
      logic [3:0] code;
      logic [19:0] value;
      load_case("saturation");
      power_on();

      // lane 1 stays off out of reset
      wait_lanes(20'h1);
      expect_register(ADDR_LANE_CTRL, CODE_OK, LANE_CTRL_RESET, "LANE_CTRL out of reset");
      expect_register(channel_address(9, CH_STATE), CODE_NOT_RUNNING, 20'h0, "lane 1 status while off");
      lanes_up();

      // power-down while lane 1 delivers symbols
      expect_case(2'b11);
      split = packet_boundary(case_samples_end / 2);
      play(0, split, 2'b11, 1'b1);
      set_lane_ctrl(LANE1_CLAMPED);
      settle(8);
      drop_window[1] = 1'b1;
      play(split, split + 64, 2'b11, 1'b0);
      set_lane_ctrl(LANE1_CLAMPED_RESET);
      play(split + 64, split + 128, 2'b11, 1'b0);
      set_lane_ctrl(LANE1_OFF);
      settle(64);
      clear_expectations(2'b10);
      play(split + 128, case_samples_end, 2'b11, 1'b0);
      drain();
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h1, "LANE_STATUS with lane 1 off");
      expect_drops("lane 1 powered down");

      // power-up, a fresh acquisition on lane 1, and the lane 0 channels restarted
      lanes_up();
      for (int channel = 0; channel < 8; channel++) begin
        read_register(channel_address(channel, CH_CTRL), code, value);
        if (value[0])
          write_register(channel_address(channel, CH_CTRL), value | 20'h2);
      end
      expect_case(2'b11);

      // lane 0 reset bit in mid-traffic, released by a control packet
      split = packet_boundary(case_samples_end / 3);
      stop = packet_boundary(2 * case_samples_end / 3);
      play(0, split, 2'b11, 1'b0);
      set_lane_ctrl(LANE0_RESET);
      settle(8);
      drop_window[0] = 1'b1;
      play(split, stop, 2'b11, 1'b0);
      set_lane_ctrl(LANES_BOTH_ON);
      wait_lanes(20'h3);
      clear_expectations(2'b01);
      play(stop, case_samples_end, 2'b10, 1'b0);
      drain();
      expect_drops("lane 0 reset bit");

      // lane 0 resumes with a fresh acquisition
      expect_case(2'b01);
      play(0, case_samples_end, 2'b01, 1'b0);
      drain();

      // lane 1 stopped by one write while it delivers symbols, then started by one write with its beats right behind
      for (int channel = 8; channel < 16; channel++)
        channel_ignored[channel] = 1'b1;
      play(0, packet_boundary(case_samples_end / 2), 2'b10, 1'b0);
      set_lane_ctrl(LANE1_OFF);
      settle(8);
      drop_window[1] = 1'b1;
      quiesce(200, 1'b0);
      clear_expectations(2'b10);
      for (int channel = 8; channel < 16; channel++)
        channel_ignored[channel] = 1'b0;
      set_lane_ctrl(LANES_BOTH_ON);
      send_dropped(2'b10, 32);
      wait_lanes(20'h3);
      expect_drops("lane 1 started by one write");
      expect_case(2'b10);
      play(0, case_samples_end, 2'b10, 1'b0);
      drain();
      expect_clean_counters("lane1");
    endtask

    static task automatic test_config();
      logic [3:0] code;
      logic [19:0] value;
      int split;
      int stop;
      int channel;
      logic [11:0] unused [5] = '{12'h003, 12'h008, 12'h0FF, 12'h200, 12'hFFF};
      logic [19:0] fields [16][8];
      power_on();
      wait_lanes(20'h1);

      // identity and reset values
      expect_register(ADDR_ID, CODE_OK, ID_VALUE, "ID");
      expect_register(ADDR_LANE_CTRL, CODE_OK, LANE_CTRL_RESET, "LANE_CTRL");
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h1, "LANE_STATUS");
      for (int index = 0; index < 16; index++) begin
        for (int offset = 0; offset < 8; offset++)
          expect_register(channel_address(index, offset), CODE_OK, CONFIG_RESET[offset], "configuration reset value");
      end

      // the control case of the model: rejected packets, every kind of read, drops of a stopped lane
      load_case("control");
      play_case();
      compare_case_status();
      expect_clean_counters("control");
      reset_slice();

      // unused bits read 0
      write_register(ADDR_LANE_CTRL, 20'hFFFF0 | LANE_CTRL_RESET);
      expect_register(ADDR_LANE_CTRL, CODE_OK, LANE_CTRL_RESET, "LANE_CTRL unused bits");
      for (int offset = 1; offset < 8; offset++) begin
        write_register(channel_address(5, offset), 20'hFFFFF);
        expect_register(channel_address(5, offset), CODE_OK, CONFIG_MASK[offset], "configuration field widths");
        write_register(channel_address(5, offset), CONFIG_RESET[offset]);
      end

      // every field of every channel holds its own value, then its complement
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 0; index < 16; index++) begin
          for (int offset = 0; offset < 8; offset++) begin
            if (pass == 0)
              fields[index][offset] = 20'($urandom());
            else
              fields[index][offset] = ~fields[index][offset];
            write_register(channel_address(index, offset), fields[index][offset] & FIELD_MASK[offset]);
          end
        end
        for (int index = 0; index < 16; index++) begin
          for (int offset = 0; offset < 8; offset++)
            post_read(channel_address(index, offset), CODE_OK, fields[index][offset] & FIELD_MASK[offset]);
        end
        quiesce(3000, 1'b1);
      end
      for (int index = 0; index < 16; index++) begin
        for (int offset = 0; offset < 8; offset++)
          write_register(channel_address(index, offset), CONFIG_RESET[offset]);
      end

      // epoch rules: a restart before the lane has taken a sample of the channel joins the one before it
      write_register(channel_address(5, CH_CTRL), 20'hFFFFC);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h001F0, "CH_CTRL fields, disabled");
      write_register(channel_address(5, CH_CTRL), 20'h00041);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h00045, "CH_CTRL epoch after enable");
      write_register(channel_address(5, CH_CTRL), 20'h00043);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h00045, "CH_CTRL restart before a sample");
      expect_register(channel_address(5, CH_EPOCH), CODE_OK, 20'h0, "CH_EPOCH before a sample");
      lone_sample(5);
      expect_register(channel_address(5, CH_EPOCH), CODE_OK, 20'h4, "CH_EPOCH after a sample");
      write_register(channel_address(5, CH_CTRL), 20'h00043);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h00049, "CH_CTRL epoch after restart");
      write_register(channel_address(5, CH_CTRL), 20'h00041);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h00049, "CH_CTRL epoch after enable alone");
      lone_sample(5);
      write_register(channel_address(5, CH_CTRL), 20'h00040);
      write_register(channel_address(5, CH_CTRL), 20'h00043);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h0004D, "CH_CTRL epoch after enable with restart");
      write_register(channel_address(5, CH_CTRL), 20'h00040);
      write_register(channel_address(5, CH_CTRL), 20'h00041);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, 20'h0004D, "CH_CTRL enable toggled before a sample");

      // four epoch advances bring channel 5 back to its reset value
      lone_sample(5);
      write_register(channel_address(5, CH_CTRL), 20'h00040);
      write_register(channel_address(5, CH_CTRL), 20'h00041);
      write_register(channel_address(5, CH_CTRL), 20'h00040);
      expect_register(channel_address(5, CH_CTRL), CODE_OK, CONFIG_RESET[CH_CTRL], "CH_CTRL after four epochs");
      expect_register(channel_address(5, CH_EPOCH), CODE_OK, 20'hC, "CH_EPOCH after four epochs");

      // reads that meet a stopped lane or no register
      expect_register(channel_address(12, CH_STATE), CODE_NOT_RUNNING, 20'h0, "lane 1 off");
      read_register(channel_address(4, CH_EPOCH), code, value);
      if (code !== CODE_OK)
        fail($sformatf("read of a running lane answered with code %0d", code));
      set_lane_ctrl(LANE_CTRL_RESET | 20'h4);
      expect_register(channel_address(4, CH_EPOCH), CODE_NOT_RUNNING, 20'h0, "lane 0 in reset");
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h0, "LANE_STATUS with lane 0 in reset");
      set_lane_ctrl(LANE_CTRL_RESET);
      expect_register(channel_address(4, CH_EPOCH), CODE_NOT_RUNNING, 20'h0, "lane 0 initializing");
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h4, "LANE_STATUS with lane 0 initializing");
      wait_lanes(20'h1);
      foreach (unused[index])
        expect_register(unused[index], CODE_NO_REGISTER, 20'h0, "unused address");

      // packets that must be discarded and counted
      send(control_word({OP_WRITE, 8'h00, channel_address(2, CH_AGC)}, 1'b1));
      send(control_word({OP_WRITE, 8'h00, channel_address(2, CH_AGC)}, 1'b0));
      send(control_word(24'h00123, 1'b0));
      send(control_word(24'h00456, 1'b1));
      send(control_word({OP_READ, 8'h00, ADDR_ID}, 1'b0));
      send(read_word(ADDR_ID));
      send(control_word({4'h0, 8'h00, ADDR_ID}, 1'b1));
      send(control_word({4'h3, 8'h00, ADDR_ID}, 1'b0));
      send(control_word(24'h0, 1'b1));
      send(control_word({4'hF, 8'h00, ADDR_LANE_CTRL}, 1'b0));
      send(control_word(24'h00000, 1'b1));
      write_register(ADDR_ID, 20'h12345);
      write_register(ADDR_LANE_STATUS, 20'h3);
      write_register(channel_address(6, CH_SYMBOLS), 20'h1);
      write_register(12'h003, 20'h1);
      write_register(12'h300, 20'h1);
      if (bad_expected != 11)
        fail($sformatf("the bench counts %0d bad packets, expected 11", bad_expected));
      expect_register(ADDR_BAD_PACKETS, CODE_OK, 20'd11, "BAD_PACKETS");
      expect_register(channel_address(2, CH_AGC), CODE_OK, CONFIG_RESET[CH_AGC], "CH_AGC after discarded writes");
      expect_register(ADDR_ID, CODE_OK, ID_VALUE, "ID after a write");
      expect_register(ADDR_LANE_CTRL, CODE_OK, LANE_CTRL_RESET, "LANE_CTRL after a bad packet");
      write_register(ADDR_BAD_PACKETS, 20'h5A5A5);
      expect_register(ADDR_BAD_PACKETS, CODE_OK, 20'h0, "BAD_PACKETS cleared");

      // samples inside a packet neither break it nor are lost
      send(control_word({OP_WRITE, 8'h00, channel_address(11, CH_AGC)}, 1'b0));
      send_dropped(2'b10, 5);
      send(control_word(24'h04321, 1'b1));
      send(control_word({OP_WRITE, 8'h00, channel_address(11, CH_TIMING)}, 1'b1));
      send_dropped(2'b10, 3);
      expect_register(channel_address(11, CH_AGC), CODE_OK, 20'h04321, "write with samples between its beats");
      expect_register(channel_address(11, CH_TIMING), CODE_OK, CONFIG_RESET[CH_TIMING], "cut-short write");
      expect_drops("beats for lane 1 while off");
      write_register(ADDR_DROP1, 20'h1);
      expect_drops("DROP1 cleared");
      reset_slice();

      // writes and reads in mid-burst, with both lanes delivering
      load_case("saturation");
      expect_case(2'b11);
      split = packet_boundary(case_samples_end / 4);
      stop = packet_boundary(case_samples_end / 2);
      play(0, split, 2'b11, 1'b1);
      channel = next_channel(split, 0);
      read_register(channel_address(channel, CH_CTRL), code, value);
      write_register(channel_address(channel, CH_CTRL), value & 20'h001F1);
      channel = next_channel(split, 1);
      channel_ignored[channel] = 1'b1;
      write_register(channel_address(channel, CH_AGC), 20'h0A200);
      expect_register(channel_address(channel, CH_AGC), CODE_OK, 20'h0A200, "CH_AGC written during a burst");
      while (split < stop) begin
        play(split, packet_boundary(split + 24), 2'b11, 1'b1);
        post_read(ADDR_LANE_STATUS, CODE_OK, 20'h3);
        split = packet_boundary(split + 24);
      end
      play(split, case_samples_end, 2'b11, 1'b1);
      drain();
      compare_case_status();
      expect_clean_counters("writes and reads in mid-burst");
      channel_ignored[channel] = 1'b0;
      reset_slice();

      restart_in_burst(2, 16, 1'b0, 0);
      reset_slice();
      restart_in_burst(2, 6, 1'b1, 0);
      reset_slice();
      restart_in_burst(1, 5, 1'b1, 0);

      // restart as the last old symbol leaves the front end
      reset_slice();
      restart_in_burst(1, 16, 1'b1, 0);

      // restarts that the last old sample reads
      reset_slice();
      restart_in_burst(2, 0, 1'b1, 1);
      reset_slice();
      restart_in_burst(1, 1, 1'b1, 1);
      reset_slice();
      restart_in_burst(1, 2, 1'b1, 1);
      reset_slice();
      restart_in_burst(2, 2, 1'b0, 1);
    endtask

    // The old stream goes at about one symbol every 20 cycles and stops before sample 2 * symbols + extra. The
    // restart is written gap cycles after the last old sample, while old items are still in flight. The old samples
    // that it reaches before they read their word open the fresh stream, and the run expects carried of them. With
    // at_once the fresh samples follow the restart write directly, because the configuration writes that open the
    // fresh cases equal those of case single.
    static task automatic restart_in_burst(input int extra, input int gap, input bit at_once, input int carried);
      logic [3:0] code;
      logic [19:0] value;
      logic [31:0] opening [$];
      logic [31:0] last_old;
      string fresh_case;
      int channel;
      int first;
      int split;
      int samples;
      int reached;
      longint matched;
      load_case("single");
      channel = 0;
      for (int index = 0; index < 16; index++) begin
        if (case_symbols[index].size() > 0)
          channel = index;
      end
      for (int index = 0; index < case_symbols[channel].size(); index++)
        expected_symbols[channel].push_back(case_symbols[channel][index]);
      first = case_samples_end;
      split = case_samples_end;
      samples = 0;
      last_old = '0;
      for (int index = 0; index < case_samples_end && split == case_samples_end; index++) begin
        if (!case_in[index][28]) begin
          if (samples == 0)
            first = index;
          samples = samples + 1;
          if (samples == 2 * case_symbols[channel].size() + extra)
            split = index;
          else
            last_old = case_in[index];
        end
      end
      for (int index = 0; index < first; index++)
        opening.push_back(case_in[index]);
      matched = symbols_matched[channel];
      play(0, first, 2'b11, 1'b1);
      read_register(channel_address(channel, CH_CTRL), code, value);
      pace_rate = 0.2;
      play(first, split, 2'b11, 1'b1);
      pace_rate = 0.0;
      settle(gap);
      write_register(channel_address(channel, CH_CTRL), value | 20'h2);

      reached = 0;
      foreach (sample_cycles[channel][index]) begin
        if (beat_cycle - sample_cycles[channel][index] <= RESTART_REACH)
          reached = reached + 1;
      end
      if (reached != carried)
        fail($sformatf("restart %0d cycles after the last old sample reaches %0d old samples, the run expects %0d", gap,
                       reached, carried));
      fresh_case = reached == 0 ? "restart" : $sformatf("restart_late%0d", extra);
      load_case(fresh_case);
      if (reached > 1 || (reached == 1 && case_in[first] !== last_old))
        fail($sformatf("case %s does not open with the %0d old samples that the restart reaches", fresh_case, reached));
      for (int index = 0; index < case_symbols[channel].size(); index++)
        fresh_symbols[channel].push_back(case_symbols[channel][index]);
      channel_restarting[channel] = 1'b1;
      for (int index = 0; index < first; index++) begin
        if (index >= opening.size() || case_in[index] !== opening[index])
          fail($sformatf("beat %0d of case %s is not that of case single", index, fresh_case));
      end
      if (!at_once)
        play(0, first, 2'b11, 1'b1);
      play(first + reached, case_in_count, 2'b11, 1'b1);
      drain();
      if (channel_restarting[channel])
        fail($sformatf("channel %0d: no symbol of the fresh stream after the restart", channel));
      else
        $display("restart of channel %0d after %0d of its symbols, old samples in the new epoch %0d", channel,
                 old_symbols_delivered - matched, reached);
      expect_register(channel_address(channel, CH_EPOCH), CODE_OK, 20'h0000A, "CH_EPOCH after the restart");
    endtask

    static task automatic test_backpressure();
      int split;
      int stop;
      longint taken;
      longint lost;
      logic [3:0] code;
      logic [19:0] value;
      load_case("saturation");
      power_on();
      wait_lanes(20'h1);
      expect_case(2'b11);

      // held low for 240 cycles, at most 30 symbols: nothing lost
      split = packet_boundary(case_samples_end / 4);
      play(0, split, 2'b11, 1'b1);
      ready_hold_low = 1'b1;
      stop = packet_boundary(split + 60);
      fork
        play(split, stop, 2'b11, 1'b0);
        begin
          settle(240);
          ready_hold_low = 1'b0;
        end
      join
      settle(64);
      expect_register(ADDR_OVERFLOW, CODE_OK, 20'h0, "OVERFLOW after a hold up to a full buffer");

      // held past a full buffer: symbols drop with a count, status packets wait
      for (int channel = 0; channel < 16; channel++)
        channel_lossy[channel] = 1'b1;
      ready_hold_low = 1'b1;
      split = packet_boundary(case_samples_end / 2);
      play(stop, split, 2'b11, 1'b0);
      post_read(ADDR_ID, CODE_OK, ID_VALUE);
      stop = packet_boundary(split + 400);
      play(split, stop, 2'b11, 1'b0);

      // a second read waits behind the first answer: the input stage takes it and one more beat, then stalls
      taken = beats_taken;
      fork
        begin
          post_read(ADDR_LANE_CTRL, CODE_OK, LANES_BOTH_ON);
          play(stop, packet_boundary(stop + 16), 2'b11, 1'b0);
        end
        begin
          settle(200);
          if (beats_taken - taken > 2)
            fail($sformatf("%0d beats taken while a read waited for the status holding register", beats_taken - taken));
          ready_hold_low = 1'b0;
        end
      join
      stop = packet_boundary(stop + 16);

      play(stop, case_samples_end, 2'b11, 1'b1);
      drain();
      read_register(ADDR_OVERFLOW, code, value);
      lost = symbols_skipped;
      for (int channel = 0; channel < 16; channel++)
        channel_lossy[channel] = 1'b0;
      $display("%0d symbols dropped at the full output buffer", lost);
      if (lost == 0)
        fail("no symbol dropped while m_axis_tready was held low past a full buffer");
      if (code !== CODE_OK || longint'(value) != lost)
        fail($sformatf("OVERFLOW reads %0d, but %0d symbols are missing", value, lost));
      write_register(ADDR_OVERFLOW, 20'h0);
      expect_register(ADDR_OVERFLOW, CODE_OK, 20'h0, "OVERFLOW cleared");
      expect_drops("backpressure");
    endtask

    // The first channel of each lane gets a beat every fifth cycle while BIST starts, so that beats are still on
    // their way from the hub buffers into the lanes when the lanes stop. The lanes take samples faster than that, so
    // the phase of the stream alone sets where its beats are at the start. Their symbols are not compared.
    static task automatic bist_across_stream(input int phase);
      int channels [2];
      bit started;
      longint due;
      started = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        channels[lane] = next_channel(0, lane);
        channel_ignored[channels[lane]] = 1'b1;
        drop_window[lane] = 1'b0;
      end
      fork
        begin
          bist_start(2'b11);
          settle(32);
          started = 1'b1;
        end
        begin
          due = cycle + longint'(phase);
          while (!started) begin
            while (cycle < due)
              @(posedge core_clk);
            send(sample_word(channels[0], 24'($urandom())));
            send(sample_word(channels[1], 24'($urandom())));
            due = due + 5;
          end
        end
      join
    endtask

    // Beats that met the stopped lanes must be gone, so the streamed channels start afresh like the others. Each
    // lane must have dropped some of the stream with a count, or BIST did not start in mid-stream.
    static task automatic stream_after_bist();
      logic [3:0] code;
      logic [19:0] value;
      logic [11:0] counter;
      quiesce(200, 1'b0);
      for (int lane = 0; lane < 2; lane++) begin
        counter = lane == 0 ? ADDR_DROP0 : ADDR_DROP1;
        read_register(counter, code, value);
        if (code !== CODE_OK || value == 20'h0)
          fail($sformatf("lane %0d dropped no beat of the stream across the BIST start (code %0d, count %0d)", lane,
                         code, value));
        write_register(counter, 20'h0);
        channel_ignored[next_channel(0, lane)] = 1'b0;
      end
    endtask

    static task automatic test_bist();
      logic [19:0] status;
      logic [19:0] expected;
      logic [3:0] code;
      logic [19:0] value;
      logic [1:0] held;
      logic [1:0] epoch;
      int split;
      decode_fault();
      load_case("saturation");
      power_on();
      wait_lanes(20'h1);

      // lane 1 clamped: the start is ignored and the register reads zero
      expect_idcode("IDCODE out of reset");
      bist_start(2'b10);
      settle(100);
      bist_status(status);
      if (status !== 20'h0)
        fail($sformatf("MBIST_STATUS %05h after a start on the clamped lane", status));
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h1, "LANE_STATUS after a start on the clamped lane");

      // traffic, then BIST on both running lanes with trst_n in the middle
      lanes_up();
      if (fault_macro < 0) begin
        expect_case(2'b11);
        split = packet_boundary(case_samples_end / 3);
        play(0, split, 2'b11, 1'b1);
        quiesce(400, 1'b0);
        clear_expectations(2'b11);
      end
      bist_start(2'b11);
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h30, "LANE_STATUS during BIST");
      drop_window[0] = 1'b1;
      drop_window[1] = 1'b1;
      send_dropped(2'b11, 6);
      drop_window[0] = 1'b0;
      drop_window[1] = 1'b0;
      expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h30, "LANE_STATUS still in BIST");
      expect_drops("beats during BIST");
      trst_pulse(0.7, 4);
      trst_release_and_idcode("IDCODE after trst_n during BIST");
      expected = BIST_ALL_DONE;
      for (int lane = 0; lane < 2; lane++) begin
        if (fault_macro >= 0 && (fault_lane < 0 || fault_lane == lane))
          expected[5 + 10 * lane + fault_macro] = 1'b1;
      end
      bist_wait(status);
      $display("MBIST_STATUS %05h", status);
      if (status !== expected)
        fail($sformatf("MBIST_STATUS %05h, expected %05h", status, expected));

      // the lanes come back with every channel fresh
      wait_lanes(20'h3);
      if (fault_macro >= 0)
        return;

      // BIST again on lanes that have just finished one. The second and third starts differ by one cycle in their
      // distance from the end of the BIST before them, so they meet the sequencer on an even and on an odd cycle.
      for (int round = 0; round < 3; round++) begin
        settle(round);
        bist_start(2'b11);
        expect_register(ADDR_LANE_STATUS, CODE_OK, 20'h30, "LANE_STATUS during a repeated BIST");
        bist_wait(status);
        if (status !== BIST_ALL_DONE)
          fail($sformatf("MBIST_STATUS %05h after a repeated BIST", status));
      end
      wait_lanes(20'h3);
      write_register(ADDR_DROP0, 20'h0);
      write_register(ADDR_DROP1, 20'h0);
      play_case();
      compare_case_status();
      expect_clean_counters("bist");

      // Channels whose epoch has come round to 0 again are not restarted by a lane, so after a lane reset or a BIST
      // they run from the words of the initialization sweep, which must equal the start values. Each restart is
      // followed by one sample, because restarts with no sample between them join into one.
      for (int channel = 0; channel < 16; channel++) begin
        if (case_symbols[channel].size() == 0)
          continue;
        held = case_status[8 * channel + CH_EPOCH - 8][1:0];
        read_register(channel_address(channel, CH_CTRL), code, value);
        if (value[3:2] !== held)
          fail($sformatf("channel %0d: CH_CTRL epoch %0d after the case, the lane holds %0d", channel, value[3:2],
                         held));
        epoch = value[3:2];
        while (epoch != 2'd0) begin
          write_register(channel_address(channel, CH_CTRL), value | 20'h2);
          epoch = epoch + 2'd1;
          expect_register(channel_address(channel, CH_CTRL), CODE_OK, {value[19:4], epoch, value[1:0]},
                          "CH_CTRL after a restart");
          lone_sample(channel);
          expect_register(channel_address(channel, CH_EPOCH), CODE_OK, {16'h0, epoch, held},
                          "CH_EPOCH after the sample behind a restart");
        end
        expect_register(channel_address(channel, CH_CTRL), CODE_OK, value & 20'hFFFF3, "CH_CTRL with the epoch at 0");
      end
      set_lane_ctrl(LANE0_RESET | 20'h8);
      settle(8);
      set_lane_ctrl(LANES_BOTH_ON);
      wait_lanes(20'h3);
      expect_case(2'b11);
      play(0, case_samples_end, 2'b11, 1'b0);
      drain();

      // Each start meets the stream at another phase, and the three phases cover all five.
      for (int round = 0; round < 3; round++) begin
        bist_across_stream(2 * round);
        bist_wait(status);
        if (status !== BIST_ALL_DONE)
          fail($sformatf("MBIST_STATUS %05h with the epochs at 0", status));
        wait_lanes(20'h3);
        stream_after_bist();
        expect_case(2'b11);
        play(0, case_samples_end, 2'b11, 1'b0);
        drain();
      end
      expect_clean_counters("epochs at 0");
    endtask

    static task automatic test_tap();
      logic [63:0] captured;
      logic [63:0] pattern;
      logic [3:0] others [6] = '{4'h0, 4'h2, 4'h7, 4'hA, 4'hE, IR_BYPASS};
      power_on();

      // IDCODE from Test-Logic-Reset, and again after a reset through tms
      tap_moves(1, 64'h0);
      expect_idcode("IDCODE after trst_n");
      tap_instruction(IR_BYPASS);
      tap_logic_reset();
      expect_idcode("IDCODE after five tms high");
      tap_instruction(IR_IDCODE);
      tap_shift(1'b0, 32, 64'h0, captured, 12);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE through Pause-DR %08h", captured[31:0]));

      // every other code selects the one-bit bypass register
      foreach (others[index]) begin
        pattern = {$urandom(), $urandom()};
        tap_shift(1'b1, 4, {60'h0, others[index]}, captured, 1);
        if (captured[1:0] !== 2'b01)
          fail($sformatf("Capture-IR through Pause-IR loaded %b", captured[1:0]));
        tap_shift(1'b0, 40, pattern, captured);
        if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0])
          fail($sformatf("instruction %h: %010h out for %010h in, not one bypass bit", others[index], captured[39:0],
                         pattern[39:0]));
      end

      // MBIST_STATUS is 20 bits long
      tap_instruction(IR_MBIST_STATUS);
      pattern = {$urandom(), $urandom()};
      tap_shift(1'b0, 40, pattern, captured);
      if (captured[39:20] !== pattern[19:0])
        fail($sformatf("MBIST_STATUS register is not 20 bits: %010h out for %010h in", captured[39:0], pattern[39:0]));

      // Capture-DR and Capture-IR straight to Exit1, with nothing shifted
      tap_instruction(IR_BYPASS);
      tap_moves(5, 64'h0D);
      tap_moves(6, 64'h1B);
      tap_logic_reset();
      expect_idcode("IDCODE after scans of no bits");

      // trst_n in Shift-DR
      tap_instruction(IR_BYPASS);
      tap_moves(4, 64'h1);
      trst_pulse(0.35, 3);
      trst_release_and_idcode("IDCODE after trst_n in Shift-DR");
      expect_register(ADDR_ID, CODE_OK, ID_VALUE, "core after trst_n");
    endtask

    // lost lock

    // Sends the opening writes of the loaded case and expects the symbols of one channel alone, whose samples the
    // run then feeds itself.
    static task automatic start_channel(input int channel);
      channel_beats.delete();
      for (int index = 0; index < case_samples_end; index++) begin
        if (!case_in[index][28] && int'(case_in[index][27:24]) == channel)
          channel_beats.push_back(index);
      end
      clear_expectations(2'b11);
      for (int index = 0; index < case_symbols[channel].size(); index++)
        expected_symbols[channel].push_back(case_symbols[channel][index]);
      play(0, channel_beats[0], 2'b11, 1'b1, channel);
    endtask

    // samples first to last - 1 of the channel, then a quiet output until the lane has finished them
    static task automatic feed(input int first, input int last);
      for (int sample = first; sample < last && sample < channel_beats.size(); sample++)
        send(case_in[channel_beats[sample]]);
      quiesce(IDLE_CYCLES, 1'b0);
    endtask

    static task automatic read_status(input int channel, input int offset, output logic [19:0] value);
      logic [3:0] code;
      read_register(channel_address(channel, offset), code, value);
      if (code !== CODE_OK)
        fail($sformatf("channel %0d offset %0d answered with code %0d", channel, offset, code));
    endtask

    static task automatic expect_status(input int channel, input int offset, input logic [19:0] value,
                                        input string what);
      logic [19:0] got;
      read_status(channel, offset, got);
      if (got !== value)
        fail($sformatf("channel %0d %s: offset %0d reads %05h, expected %05h", channel, what, offset, got, value));
    endtask

    static task automatic lock_limit(input int channel, output int limit);
      logic [19:0] value;
      read_status(channel, CH_ACQ, value);
      limit = 64 * (int'(value[11:8]) + 1);
    endtask

    // decision-directed with the loss-of-lock count at the limit: lost lock, with the fresh start still to come
    static function automatic bit at_limit(input logic [19:0] value, input int limit);
      return value[1:0] == 2'd2 && int'(value[15:2]) >= limit;
    endfunction

    // Feeds the channel from sample next on and reads CH_STATE whenever the lane is idle, in steps that shrink to one
    // sample as the loss-of-lock count nears the limit, until a read finds the count at the limit. The last sample
    // fed then completed the symbol that lost lock. Every read must return the lost flag exactly when the channel
    // lost lock since the read before, and a read that returns it must clear it. state holds the latest CH_STATE,
    // previous the one before, and again the read that follows a flag read as 1.
    static task automatic approach_lost_lock(input int channel, input int limit, inout int next,
                                             inout logic [19:0] state, output logic [19:0] previous,
                                             output logic [19:0] again, output bit found);
      logic [19:0] value;
      bit lost;
      int step;
      found = 1'b0;
      previous = state;
      again = state;
      while (!found && next < channel_beats.size()) begin
        if (state[1:0] != 2'd2 || at_limit(state, limit))
          step = 128;
        else if (int'(state[15:2]) < limit - 20)
          step = 32;
        else if (int'(state[15:2]) < limit - 5)
          step = 4;
        else
          step = 1;
        if (next + step > channel_beats.size())
          step = channel_beats.size() - next;
        feed(next, next + step);
        next = next + step;
        read_status(channel, CH_STATE, value);
        lost = at_limit(value, limit) && !at_limit(state, limit)
               || state[1:0] == 2'd2 && !at_limit(state, limit) && value[1:0] != 2'd2;
        if (value[19:17] !== 3'b0 || value[LOST_BIT] !== lost)
          fail($sformatf("channel %0d: CH_STATE %05h after sample %0d, %05h before, must read the lost flag as %0d",
                         channel, value, next, state, lost));
        if (lost && !at_limit(value, limit))
          fail($sformatf("channel %0d lost lock and started again within %0d samples, which the run cannot place",
                         channel, step));
        again = value;
        if (value[LOST_BIT] === 1'b1) begin
          read_status(channel, CH_STATE, again);
          if (again !== {4'h0, value[15:0]})
            fail($sformatf("channel %0d: CH_STATE %05h after a read of %05h, which must clear the lost flag", channel,
                           again, value));
        end
        found = at_limit(value, limit) && !at_limit(state, limit);
        previous = state;
        state = value;
      end
    endtask

    // the channel's remaining symbols are never sent
    static task automatic finish_channel(input int channel, input string what);
      expected_symbols[channel].delete();
      drain();
      expect_clean_counters(what);
    endtask

    // Case lost_lock: channels 0, 7, 8 and 15 lose lock, each in mid-burst and at the end of a burst, with idle
    // cycles on the input and m_axis_tready low on one cycle in twenty. Every symbol and status packet is compared.
    static task automatic test_lost_lock();
      gap_percent = 10;
      ready_percent = 95;
      run_case("lost_lock");
    endtask

    // The run feeds one channel of case lost_lock and reads CH_STATE whenever the lane is idle. The reads around its
    // first two lost locks return the flag as 0 before, 1 and 0 between them, and 1 after.
    static task automatic test_lost_lock_flag();
      logic [19:0] state;
      logic [19:0] previous;
      logic [19:0] again;
      int flags [$];
      longint symbols [2];
      longint base;
      int channel;
      int limit;
      int next;
      bit found;
      load_case("lost_lock");
      power_on();
      wait_lanes(20'h1);
      channel = LOST_LOCK_CHANNEL;
      start_channel(channel);
      lock_limit(channel, limit);
      base = symbols_matched[channel];
      next = 0;
      state = 20'h0;
      for (int lost = 0; lost < 2; lost++) begin
        approach_lost_lock(channel, limit, next, state, previous, again, found);
        if (!found) begin
          fail($sformatf("channel %0d lost lock %0d times, expected 2", channel, lost));
          break;
        end
        symbols[lost] = symbols_matched[channel] - base - 1;
        if (lost == 0)
          flags.push_back(int'(previous[LOST_BIT]));
        flags.push_back(int'(state[LOST_BIT]));
        if (lost == 0)
          flags.push_back(int'(again[LOST_BIT]));
      end
      if (flags.size() == 4) begin
        $display("channel %0d lost lock at symbols %0d and %0d; the lost flag read before, between and after: %0d %0d %0d %0d",
                 channel, symbols[0], symbols[1], flags[0], flags[1], flags[2], flags[3]);
        if (flags[0] != 0 || flags[1] != 1 || flags[2] != 0 || flags[3] != 1)
          fail("the lost flag read around two lost locks must give 0, 1, 0, 1");
      end
      finish_channel(channel, "lost_lock_flag");
    endtask

    // From reset, feeds the channel up to sample sample - 1 and lets the lane go idle. Then sends that sample, which
    // completes a symbol that loses lock, at a fixed phase of the lane's 16-cycle slots, and a CH_STATE read offset
    // cycles after it, and reads CH_STATE again once the lane is idle. delay gives the cycles from the sample to the
    // symbol's beat.
    static task automatic read_trial(input int channel, input int sample, input int offset, output logic [19:0] first,
                                     output logic [19:0] second, output longint delay);
      longint sent;
      longint base;
      reset_slice();
      start_channel(channel);
      feed(0, sample);
      while ((cycle - release_cycle) % 16 != 0)
        @(posedge core_clk);
      base = symbols_matched[channel];
      send(case_in[channel_beats[sample]]);
      sent = beat_cycle;
      settle(offset - 1);
      read_status(channel, CH_STATE, first);
      if (beat_cycle - sent != longint'(offset))
        fail($sformatf("the read went %0d cycles after the sample, not %0d", beat_cycle - sent, offset));
      quiesce(IDLE_CYCLES, 1'b0);
      read_status(channel, CH_STATE, second);
      delay = symbol_cycles[channel] - sent;
      if (symbols_matched[channel] != base + 1)
        fail($sformatf("sample %0d of channel %0d gave %0d symbols, expected 1", sample, channel,
                       symbols_matched[channel] - base));
      $display("sample %0d, read %0d cycles after it: CH_STATE %05h, then %05h; symbol beat %0d cycles after it",
               sample, offset, first, second, delay);
    endtask

    // One read trial, judged by the loss-of-lock count that the read returns, which the lost lock updates in the
    // same cycle as it sets the flag. A read that still returns the count below the limit came no later than the
    // lost lock, which is newer, so the flag must read as it stood before (set_before) and be 1 after. A read that
    // returns the count at the limit came after it, so it must return the flag as 1 and clear it.
    static task automatic judged_trial(input int channel, input int sample, input int offset, input int limit,
                                       input bit set_before, output bit ahead, output longint delay);
      logic [19:0] first;
      logic [19:0] second;
      read_trial(channel, sample, offset, first, second, delay);
      ahead = !at_limit(first, limit);
      if (ahead && (first[LOST_BIT] !== set_before || second[LOST_BIT] !== 1'b1))
        fail($sformatf("a read %0d cycles after the sample, before the lost lock or in its cycle, returned %05h and left %05h; the flag must read %0d and then 1",
                       offset, first, second, set_before));
      if (!ahead && (first[LOST_BIT] !== 1'b1 || second[LOST_BIT] !== 1'b0))
        fail($sformatf("a read %0d cycles after the sample, after the lost lock, returned %05h and left %05h; the flag must read 1 and then 0",
                       offset, first, second));
    endtask

    // The latest read offset from the sample that completes a lost-lock symbol at which the read still returns the
    // old count is the read in the cycle of the lost lock. It is found from the first lost lock with the flag clear,
    // and near the same offset from the second lost lock with the first left unread, so with the flag set.
    static task automatic test_lost_lock_read();
      logic [19:0] state;
      logic [19:0] previous;
      logic [19:0] again;
      longint delay;
      longint ignored;
      int samples [2];
      int channel;
      int limit;
      int next;
      int early;
      int late;
      int middle;
      int tries;
      int meets;
      bit found;
      bit ahead;
      bit behind;
      bit calibrated;
      load_case("lost_lock");
      power_on();
      wait_lanes(20'h1);
      channel = LOST_LOCK_CHANNEL;
      start_channel(channel);
      lock_limit(channel, limit);
      next = 0;
      state = 20'h0;
      for (int lost = 0; lost < 2; lost++) begin
        approach_lost_lock(channel, limit, next, state, previous, again, found);
        if (!found) begin
          fail($sformatf("channel %0d lost lock %0d times, expected 2", channel, lost));
          finish_channel(channel, "lost_lock_read");
          return;
        end
        samples[lost] = next - 1;
      end
      meets = 0;

      // flag clear before
      early = 1;
      judged_trial(channel, samples[0], early, limit, 1'b0, ahead, delay);
      late = int'(delay) + 4;
      judged_trial(channel, samples[0], late, limit, 1'b0, behind, ignored);
      behind = !behind;
      calibrated = ahead && behind;
      if (!calibrated)
        fail($sformatf("reads 1 and %0d cycles after the sample do not enclose the lost lock", late));
      while (calibrated && late - early > 1) begin
        middle = (early + late) / 2;
        judged_trial(channel, samples[0], middle, limit, 1'b0, ahead, ignored);
        if (ahead)
          early = middle;
        else
          late = middle;
      end
      if (calibrated) begin
        meets = meets + 1;
        $display("flag clear: the read %0d cycles after the sample meets the lost lock", early);
      end

      // flag set before, from the same offset on
      found = 1'b0;
      tries = 0;
      while (calibrated && !found && tries < 6) begin
        judged_trial(channel, samples[1], early, limit, 1'b1, ahead, ignored);
        if (!ahead) begin
          early = early - 1;
        end else begin
          judged_trial(channel, samples[1], early + 1, limit, 1'b1, ahead, ignored);
          if (ahead)
            early = early + 1;
          else
            found = 1'b1;
        end
        tries = tries + 1;
      end
      if (found) begin
        meets = meets + 1;
        $display("flag set: the read %0d cycles after the sample meets the lost lock", early);
      end
      $display("reads that met a lost lock in its cycle: %0d", meets);
      if (meets < 2)
        fail("a read must meet a lost lock in its cycle with the flag clear and with it set");
      finish_channel(channel, "lost_lock_read");
    endtask

    // One channel of case lost_lock is fed up to the symbol after its first lost lock and left idle, so the start
    // after the lost lock waits for the next symbol. Without a restart that start keeps the carrier frequency. A
    // restart written while it waits wins: the fresh channel starts from the start values, carrier frequency
    // included, with the flag clear, and a read between the restart and the first fresh symbol returns the flag.
    static task automatic test_lost_lock_restart();
      logic [19:0] state;
      logic [19:0] previous;
      logic [19:0] again;
      logic [19:0] frequency;
      logic [19:0] control;
      logic [19:0] value;
      logic [1:0] epoch;
      longint base;
      longint lost_symbol;
      longint fresh;
      int channel;
      int limit;
      int next;
      int pending_end;
      bit found;
      load_case("lost_lock");
      power_on();
      wait_lanes(20'h1);
      channel = LOST_LOCK_CHANNEL;
      start_channel(channel);
      lock_limit(channel, limit);
      base = symbols_matched[channel];
      next = 0;
      state = 20'h0;
      approach_lost_lock(channel, limit, next, state, previous, again, found);
      if (!found) begin
        fail($sformatf("channel %0d never lost lock", channel));
        finish_channel(channel, "lost_lock_restart");
        return;
      end
      lost_symbol = symbols_matched[channel] - base - 1;
      read_status(channel, CH_CARRIER_FREQ, frequency);
      if (frequency == 20'h0)
        fail($sformatf("channel %0d lost lock with the carrier frequency at 0, which cannot tell a kept frequency from a cleared one",
                       channel));

      // the symbol after the lost lock: delivered, but neither counted nor writing state
      while (symbols_matched[channel] - base < lost_symbol + 2 && next < channel_beats.size()) begin
        feed(next, next + 1);
        next = next + 1;
      end
      pending_end = next;
      expect_status(channel, CH_SYMBOLS, 20'(lost_symbol + 1), "after the symbol that follows a lost lock");
      expect_status(channel, CH_STATE, {4'h0, state[15:0]}, "after the symbol that follows a lost lock");
      expect_status(channel, CH_CARRIER_FREQ, frequency, "after the symbol that follows a lost lock");

      // the start after the lost lock keeps the carrier frequency
      feed(next, next + 32);
      fresh = symbols_matched[channel] - base - lost_symbol - 2;
      expect_status(channel, CH_STATE, 20'(fresh << 2), "started after a lost lock");
      expect_status(channel, CH_SYMBOLS, 20'(fresh), "started after a lost lock");
      expect_status(channel, CH_CARRIER_FREQ, frequency, "started after a lost lock");

      // a restart while that start is pending, then a read before the first fresh symbol in the second round
      for (int round = 0; round < 2; round++) begin
        reset_slice();
        start_channel(channel);
        base = symbols_matched[channel];
        feed(0, pending_end);
        if (symbols_matched[channel] - base != lost_symbol + 2)
          fail($sformatf("channel %0d gave %0d symbols up to the pending start, before %0d", channel,
                         symbols_matched[channel] - base, lost_symbol + 2));
        expect_status(channel, CH_CARRIER_FREQ, frequency, "with the start after a lost lock pending");
        read_status(channel, CH_CTRL, control);
        write_register(channel_address(channel, CH_CTRL), control | 20'h2);
        epoch = control[3:2] + 2'd1;
        if (round == 1)
          expect_status(channel, CH_STATE, {4'h1, state[15:0]}, "restarted, before its first fresh symbol");
        expected_symbols[channel].delete();
        for (int index = 0; index < case_symbols[channel].size(); index++)
          expected_symbols[channel].push_back(case_symbols[channel][index]);
        base = symbols_matched[channel];
        feed(0, 64);
        fresh = symbols_matched[channel] - base;
        expect_status(channel, CH_STATE, 20'(fresh << 2), "restarted while a start was pending");
        expect_status(channel, CH_SYMBOLS, 20'(fresh), "restarted while a start was pending");
        expect_status(channel, CH_CARRIER_FREQ, 20'h0, "restarted while a start was pending");
        expect_status(channel, CH_PHASE, 20'h0, "restarted while a start was pending");
        expect_status(channel, CH_EPOCH, {16'h0, epoch, epoch}, "restarted while a start was pending");
        $display("channel %0d restarted with its start pending after symbol %0d (carrier frequency %0d): %0d fresh symbols",
                 channel, lost_symbol, $signed(frequency[15:0]), fresh);
      end
      finish_channel(channel, "lost_lock_restart");
    endtask

    // control packets in order

    // From reset, sends case status_order up to its last sample and leaves the slice idle for 700 cycles. Then a read
    // of the channel's CH_GAIN goes in, and gap cycles later a write of data to address. The answer must be the
    // model's CH_GAIN whatever the write does to the lane, and the write must then have taken effect.
    static task automatic order_trial(input int channel, input logic [11:0] address, input logic [19:0] data,
                                      input int gap, input string what);
      logic [19:0] gain;
      logic [19:0] held;
      logic [1:0] epoch;
      longint read_cycle;
      longint head_cycle;
      longint data_delay;
      int errors_at_start;
      errors_at_start = errors;
      reset_slice();
      expect_case(2'b11);
      play(0, case_samples_end, 2'b11, 1'b1);
      settle(700);
      drain();
      gain = case_status[8 * channel + CH_GAIN - 8][19:0];

      post_read(channel_address(channel, CH_GAIN), CODE_OK, gain);
      read_cycle = beat_cycle;
      settle(gap);
      send(control_word({OP_WRITE, 8'h00, address}, 1'b0));
      head_cycle = beat_cycle;
      send(control_word({4'h0, data}, 1'b1));
      if (head_cycle - read_cycle != longint'(gap + 1))
        fail($sformatf("%s: the write went %0d cycles after the read, not %0d", what, head_cycle - read_cycle,
                       gap + 1));
      data_delay = beat_cycle - head_cycle;
      drain();

      if (address == ADDR_LANE_CTRL) begin
        lane_ctrl_touched = 1'b0;
        expect_register(ADDR_LANE_CTRL, CODE_OK, data, {what, ", LANE_CTRL after the write"});
        wait_lanes(running_bits(data));
      end else begin
        held = case_status[8 * channel + CH_EPOCH - 8][19:0];
        epoch = held[1:0] + 2'd1;
        expect_register(address, CODE_OK, (data & 20'h001F1) | {16'h0, epoch, 2'b00},
                        {what, ", CH_CTRL after the write"});
        expect_register(channel_address(channel, CH_EPOCH), CODE_OK, held, {what, ", CH_EPOCH before a sample"});
      end
      $display("%s behind a read of %03h after %0d idle cycles, data beat %0d cycles after the first: %0d errors",
               what, channel_address(channel, CH_GAIN), gap, data_delay, errors - errors_at_start);
    endtask

    static task automatic order_trials(input int channel, input logic [11:0] address, input logic [19:0] data,
                                       input string what);
      if (case_status[8 * channel + CH_GAIN - 8][19:0] == 20'h0)
        fail($sformatf("case status_order leaves CH_GAIN of channel %0d at 0, which a spoilt answer also reads",
                       channel));
      for (int gap = 0; gap <= 4; gap++)
        order_trial(channel, address, data, gap, what);
    endtask

    // Case status_order runs 30 symbols on channels 2 and 9. A status read followed at once by a write that stops its
    // lane, or by any other write, must return the value the lane held.
    static task automatic test_status_order();
      load_case("status_order");
      power_on();
      wait_lanes(20'h1);
      play_case();
      compare_case_status();
      expect_clean_counters("status_order");
      order_trials(9, ADDR_LANE_CTRL, LANE1_CLAMPED, "l1_iso");
      order_trials(9, ADDR_LANE_CTRL, LANE1_RESET, "l1_rst");
      order_trials(9, ADDR_LANE_CTRL, LANE1_CLOCK_OFF, "l1_clk_en cleared");
      order_trials(2, ADDR_LANE_CTRL, LANE0_RESET, "l0_rst");
      order_trials(9, channel_address(9, CH_CTRL), 20'h00043, "restart");
    endtask

    // restarts

    static task automatic restart_section(input string name);
      int errors_at_start;
      errors_at_start = errors;
      load_case(name);
      play_case();
      compare_case_status();
      expect_clean_counters(name);
      $display("case %s: %0d errors", name, errors - errors_at_start);
    endtask

    // Channel 2 runs 100 symbols and takes four restarts with no symbol between them: four restarts back to back,
    // enable cleared and set four times, and four restarts each followed by one sample. Every symbol, the epochs read
    // around the restarts and the status registers must equal the model's, whose first symbol after the restarts
    // comes from a fresh start.
    static task automatic test_restart_repeat();
      power_on();
      wait_lanes(20'h1);
      pause_idle = 700;
      restart_section("restart_repeat");
      reset_slice();
      restart_section("restart_toggle");
      reset_slice();
      restart_section("restart_stepped");
    endtask

    static task automatic run(input string name);
      watchdog_cycles = name == "acquire256" ? 1500000 : name == "acquire" ? 800000
                        : name == "lost_lock_read" ? 600000 : 300000;
      case (name)
        "acquire": test_acquire();
        "acquire256": test_acquire256();
        "bursts": test_bursts();
        "workload": test_workload();
        "saturation": test_saturation();
        "resets": test_resets();
        "lane1": test_lane1();
        "config": test_config();
        "backpressure": test_backpressure();
        "bist": test_bist();
        "tap": test_tap();
        "lost_lock": test_lost_lock();
        "lost_lock_flag": test_lost_lock_flag();
        "lost_lock_read": test_lost_lock_read();
        "lost_lock_restart": test_lost_lock_restart();
        "status_order": test_status_order();
        "restart_repeat": test_restart_repeat();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      bench::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      bench::finish_run();
    end
  end

  always @(posedge adc_clk) bench::adc_edge_seen();

  always @(posedge core_clk) begin
    m_axis_tready <= !ready_hold_low && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

  always @(posedge core_clk) bench::output_edge();

  initial begin
    cycle = 0;
    errors = 0;
    watchdog_cycles = 3000000;
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    trst_n = 1'b0;
    s_axis_tdata = 24'h0;
    s_axis_tid = 4'h0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    adc_in_data = 192'h0;
    adc_in_valid = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 43'h0;

    adc_edge = 0;
    adc_check_from = 3;
    adc_block_first = 0;
    adc_block_last = NEVER;
    adc_quiet_first = NEVER;
    adc_quiet_last = NEVER;
    adc_force_edge = NEVER;
    adc_force_seen = 1'b0;
    adc_beats_checked = 0;
    adc_valid_percent = 85;
    for (int index = 0; index < 4; index++) begin
      adc_sent_valid[index] = 1'b0;
      adc_sent_data[index] = 192'h0;
    end

    pace_rate = 0.0;
    pace_due = 0.0;
    pace_lag = 0.0;
    gap_percent = 0;
    play_abort = 1'b0;
    beats_taken = 0;
    beat_cycle = 0;
    lane_beats[0] = 0;
    lane_beats[1] = 0;
    lane_ctrl_touched = 1'b0;
    parse_first = 24'h0;
    beat_from_file = 1'b0;
    file_read_next = 0;
    bench_read.kind = ANSWER_RETURN;
    bench_read.index = 0;
    bench_read.address = 12'h0;
    bench_read.code = 4'h0;
    bench_read.value = 20'h0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    monitor_on = 1'b0;
    record_times = 1'b0;
    symbols_total = 0;
    status_packets = 0;
    status_first = 20'h0;
    stalled_beat = 26'h0;
    core_reset_checked = 1'b0;
    case_in_count = 0;
    case_out_count = 0;
    pause_idle = 100;
    case_lanes = 0;
    release_cycle = 0;
    tap_state = TAP_RESET;
    tap_checked = 1'b0;
    fault_lane = -1;
    fault_macro = -1;
    for (int channel = 0; channel < 16; channel++) begin
      symbols_matched[channel] = 0;
      channel_ignored[channel] = 1'b0;
      channel_lossy[channel] = 1'b0;
      channel_restarting[channel] = 1'b0;
      symbol_cycles[channel] = 0;
    end
    bench::scoreboard_reset();

    trace = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "acquire";
    $display("test %s, core_clk %.3f ns, adc_clk %.3f ns", test_name, core_period, adc_period);
    bench::run(test_name);
    bench::finish_run();
  end

endmodule
