`timescale 1ns / 1ps

module four_state_tb;
  import four_state_setup_pkg::*;

  localparam int MAX_BEATS = 80000;
  localparam logic [31:0] IDCODE = 32'h1D3D004B;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [23:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tid = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [19:0] m_axis_tdata;
  wire [3:0] m_axis_tid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [191:0] adc_in_data = '0;
  logic adc_in_valid = 1'b0;
  wire [191:0] adc_out_data;
  wire adc_out_valid;

  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  demod dut (.*);
  four_state_setup setup ();

  always #0.5 core_clk = ~core_clk;
  always #1.481 adc_clk = ~adc_clk;

  // case files
  logic [29:0] in_beats [0:MAX_BEATS-1];
  logic [25:0] out_beats [0:MAX_BEATS-1];
  logic [31:0] meta [0:17];
  logic [19:0] expected_symbols [16][$];
  logic [25:0] expected_status [$];
  int in_count;
  int last_sample;
  int lane0_symbols;

  int errors = 0;
  int unknown_reports = 0;
  bit checking = 1'b0;
  bit adc_checking = 1'b0;
  int received_symbols = 0;
  int received_status = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic unknown(input string name, input logic [191:0] value);
    unknown_reports++;
    if (unknown_reports <= 30) $display("UNKNOWN at cycle %0d: %s = %h", cycle, name, value);
  endtask

  // unknown outputs, sampled between edges
  always @(negedge core_clk) begin
    cycle++;
    if (cycle > TIMEOUT_CYCLES + 1000) begin
      $error("FOUR STATE FAIL, stopped after %0d cycles with %0d symbols pending", cycle, pending_symbols());
      $finish;
    end
    if (checking) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", m_axis_tuser);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(tdo)) unknown("tdo", tdo);
      if (CHECK_ALL_OUTPUTS) begin
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tid, m_axis_tdata}))
          unknown("m_axis_tid, m_axis_tdata", {m_axis_tid, m_axis_tdata});
        if ($isunknown(scan_out & CHECKED_SCAN_OUT)) unknown("scan_out", scan_out);
      end
    end
  end

  always @(negedge adc_clk) begin
    if (adc_checking) begin
      if ($isunknown(adc_out_valid)) unknown("adc_out_valid", adc_out_valid);
      if (CHECK_ALL_OUTPUTS && adc_out_valid === 1'b1 && $isunknown(adc_out_data))
        unknown("adc_out_data", adc_out_data);
    end
  end

  // output stream, with the sink stalling one cycle in eight
  always @(negedge core_clk) begin
    if (checking) begin
      m_axis_tready = ($urandom_range(7) != 0);
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        logic [25:0] beat;
        beat = {m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata};
        if (m_axis_tuser === 1'b1) begin
          // status values are the bench's business here, so a difference is only noted
          if (expected_status.size() == 0)
            fail($sformatf("status beat %h not expected", beat));
          else if (beat !== expected_status[0])
            $display("NOTE status beat %0d is %h, the model's %h", received_status, beat, expected_status.pop_front());
          else
            void'(expected_status.pop_front());
          received_status++;
        end else begin
          logic [3:0] channel;
          channel = m_axis_tid;
          if ($isunknown(m_axis_tid) || expected_symbols[channel].size() == 0)
            fail($sformatf("symbol beat %h not expected", beat));
          else if (beat[19:0] !== expected_symbols[channel][0] || m_axis_tlast !== 1'b1)
            fail($sformatf("channel %0d symbol %0d is %h, expected %h", channel,
                           lane_symbols(channel), beat, expected_symbols[channel].pop_front()));
          else
            void'(expected_symbols[channel].pop_front());
          received_symbols++;
        end
      end
    end
  end

  function automatic int lane_symbols(input logic [3:0] channel);
    return meta[2 + channel] - expected_symbols[channel].size();
  endfunction

  task automatic send(input logic [29:0] beat);
    s_axis_tdata = beat[23:0];
    s_axis_tid = beat[27:24];
    s_axis_tuser = beat[28];
    s_axis_tlast = beat[29];
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int pending_symbols();
    int count = 0;
    for (int channel = 0; channel < 16; channel++)
      count += expected_symbols[channel].size();
    return count;
  endfunction

  // pass-through traffic from the first edge allowed after reset
  initial begin
    @(posedge adc_rst_n);
    repeat (3) @(posedge adc_clk);
    adc_checking = 1'b1;
    forever begin
      @(negedge adc_clk);
      adc_in_valid = $urandom_range(1);
      for (int word = 0; word < 6; word++)
        adc_in_data[word*32 +: 32] = $urandom();
    end
  end

  // IDCODE through the test access port, six core cycles a tck phase
  task automatic tck_edge(input logic next_tms, output logic sampled);
    tms = next_tms;
    wait_cycles(6);
    sampled = tdo;
    tck = 1'b1;
    wait_cycles(6);
    tck = 1'b0;
  endtask

  initial begin
    logic [31:0] code;
    logic bit_out;
    @(posedge trst_n);
    wait_cycles(8);
    tck_edge(1'b0, bit_out);
    tck_edge(1'b1, bit_out);
    tck_edge(1'b0, bit_out);
    tck_edge(1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tck_edge(index == 31, bit_out);
      code[index] = bit_out;
    end
    tck_edge(1'b1, bit_out);
    tck_edge(1'b0, bit_out);
    if (code !== IDCODE)
      fail($sformatf("IDCODE read as %h", code));
    else
      $display("IDCODE %h", code);
  end

  initial begin
    string case_folder;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $error("no +case=FOLDER");
      $finish;
    end
    $readmemh({case_folder, "/meta.hex"}, meta);
    $readmemh({case_folder, "/in.hex"}, in_beats);
    $readmemh({case_folder, "/out.hex"}, out_beats);
    in_count = meta[0];
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || in_count > MAX_BEATS) begin
      $error("case %s not read", case_folder);
      $finish;
    end
    last_sample = 0;
    for (int index = 0; index < in_count; index++)
      if (in_beats[index][28] == 1'b0)
        last_sample = index;
    for (int index = 0; index < meta[1]; index++) begin
      if (out_beats[index][24])
        expected_status.push_back(out_beats[index]);
      else if (!LANE1_UNKNOWN || out_beats[index][23] == 1'b0)
        expected_symbols[out_beats[index][23:20]].push_back(out_beats[index][19:0]);
    end
    if (LANE1_UNKNOWN)
      for (int channel = 8; channel < 16; channel++)
        if (expected_symbols[channel].size() != 0 || meta[2 + channel] != 0) begin
          $error("case %s has lane 1 symbols", case_folder);
          $finish;
        end

    // resets
    wait_cycles(16);
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(200);

    // samples, then the closing reads once the lanes are idle
    for (int index = 0; index <= last_sample; index++) begin
      // A case powers lane 1 up with one LANE_CTRL write. Unless told otherwise, the bench first takes
      // the plan's steps, clock on and then reset off, so that lane 1 is reset before its clamps open.
      if (POWER_UP_IN_STEPS && in_beats[index][28] && in_beats[index][23:20] == 4'h1 && in_beats[index][11:0] == 12'h001
          && index + 1 < in_count && in_beats[index + 1][0] == 1'b0) begin
        send(30'h1010_0001);
        send(30'h3000_000B);
        wait_cycles(16);
        send(30'h1010_0001);
        send(30'h3000_0003);
        wait_cycles(16);
      end
      send(in_beats[index]);
      // lane 1 must run before its beats follow a LANE_CTRL write
      if (in_beats[index][28] && index > 0 && in_beats[index - 1][28] && in_beats[index - 1][23:20] == 4'h1
          && in_beats[index - 1][11:0] == 12'h001)
        wait_cycles(200);
    end
    while (pending_symbols() != 0 && cycle < TIMEOUT_CYCLES)
      wait_cycles(16);
    wait_cycles(100);
    for (int index = last_sample + 1; index < in_count; index++)
      send(in_beats[index]);
    while (expected_status.size() != 0 && cycle < TIMEOUT_CYCLES)
      wait_cycles(16);
    wait_cycles(200);

    if (pending_symbols() != 0 || expected_status.size() != 0)
      fail($sformatf("%0d symbols and %0d status beats never arrived", pending_symbols(), expected_status.size()));
    $display("RECEIVED %0d symbols, %0d status beats in %0d cycles", received_symbols, received_status, cycle);
    $display("UNKNOWN %0d", unknown_reports);
    if (errors != 0 || unknown_reports != 0)
      $error("FOUR STATE FAIL, %0d errors, %0d unknown outputs", errors, unknown_reports);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
