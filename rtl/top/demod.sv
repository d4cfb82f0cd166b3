module demod (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         adc_clk,
  input  logic         adc_rst_n,

  input  logic [23:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [19:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [191:0] adc_in_data,
  input  logic         adc_in_valid,
  output logic [191:0] adc_out_data,
  output logic         adc_out_valid,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [42:0]  scan_in,
  output logic [42:0]  scan_out
);

  logic             core_rst_sync_n;
  logic             adc_rst_sync_n;
  logic             trst_sync_n;
  logic             tck_sync;
  logic             tms_sync;
  logic             tdi_sync;
  logic             tap_rst_n;

  logic [1:0]       lane_rst_n;
  logic             l1_iso;
  logic             l1_clk_en;
  logic             lane1_clamp_en;
  logic             lane1_clk;
  logic [1:0]       lane_running;

  logic [1:0]       smp_valid;
  logic [1:0][23:0] smp_data;
  logic [1:0][2:0]  smp_chan;
  logic [1:0]       smp_ready;
  logic [1:0]       sym_valid;
  logic [1:0][19:0] sym_data;
  logic [1:0][2:0]  sym_chan;
  logic [1:0]       cfg_fe_req;
  logic [1:0][2:0]  cfg_fe_chan;
  logic [1:0][28:0] cfg_fe_data;
  logic [1:0][2:0]  cfg_be_chan;
  logic [1:0][73:0] cfg_be_data;
  logic [1:0]       sts_req;
  logic [2:0]       sts_chan;
  logic [2:0]       sts_field;
  logic [1:0][19:0] sts_data;
  logic [1:0]       lane_run;
  logic [1:0]       lane_init;
  logic [1:0]       bist_start;
  logic [1:0]       bist_busy;
  logic [1:0][4:0]  bist_done;
  logic [1:0][4:0]  bist_fail;
  logic [1:0][15:0] lane_scan_out;

  logic             lane1_smp_ready;
  logic             lane1_sym_valid;
  logic [19:0]      lane1_sym_data;
  logic [2:0]       lane1_sym_chan;
  logic [2:0]       lane1_cfg_fe_chan;
  logic [2:0]       lane1_cfg_be_chan;
  logic [19:0]      lane1_sts_data;
  logic             lane1_cfg_fe_req;
  logic             lane_answer_pending;
  logic             lane1_run;
  logic             lane1_init;
  logic             lane1_bist_busy;
  logic [4:0]       lane1_bist_done;
  logic [4:0]       lane1_bist_fail;
  logic [15:0]      lane1_scan_out;

  logic             ctrl_valid;
  logic [23:0]      ctrl_data;
  logic             ctrl_last;
  logic             ctrl_ready;
  logic [1:0]       drop;
  logic [1:0]       overflow;
  logic             bad_packet;
  logic             write;
  logic [11:0]      write_address;
  logic [19:0]      write_data;
  logic             read;
  logic [11:0]      read_address;
  logic             read_ready;
  logic [19:0]      register_value;
  logic             register_known;
  logic             status_valid;
  logic [19:0]      status_data;
  logic             status_last;
  logic             status_taken;

  logic             adc_west_valid;
  logic [191:0]     adc_west_data;
  logic             adc_east_valid;

  // reset and test port synchronizers
  demod_sync u_sync_rst (
    .clk(core_clk),
    .d(rst_n),
    .q(core_rst_sync_n)
  );

  demod_sync u_sync_adc_rst (
    .clk(adc_clk),
    .d(adc_rst_n),
    .q(adc_rst_sync_n)
  );

  demod_sync u_sync_trst (
    .clk(core_clk),
    .d(trst_n),
    .q(trst_sync_n)
  );

  demod_sync u_sync_tck (
    .clk(core_clk),
    .d(tck),
    .q(tck_sync)
  );

  demod_sync u_sync_tms (
    .clk(core_clk),
    .d(tms),
    .q(tms_sync)
  );

  demod_sync u_sync_tdi (
    .clk(core_clk),
    .d(tdi),
    .q(tdi_sync)
  );

  // input stream
  demod_input_hub u_input_hub (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .lane_running(lane_running),
    .smp_ready(smp_ready),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_chan(smp_chan),
    .ctrl_valid(ctrl_valid),
    .ctrl_data(ctrl_data),
    .ctrl_last(ctrl_last),
    .ctrl_ready(ctrl_ready),
    .drop(drop)
  );

  // control packets, registers and status packets
  demod_packet_decoder u_packet_decoder (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .beat_valid(ctrl_valid),
    .beat_data(ctrl_data),
    .beat_last(ctrl_last),
    .beat_ready(ctrl_ready),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .read(read),
    .read_address(read_address),
    .read_ready(read_ready),
    .write_hold(lane_answer_pending),
    .bad_packet(bad_packet)
  );

  demod_regs u_regs (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .read(read),
    .read_address(read_address),
    .read_value(register_value),
    .read_known(register_known),
    .drop(drop),
    .overflow(overflow),
    .bad_packet(bad_packet),
    .lane_run(lane_run),
    .lane_init(lane_init),
    .lane_bist_busy(bist_busy),
    .lane_running(lane_running),
    .lane_rst_n(lane_rst_n),
    .l1_iso(l1_iso),
    .l1_clk_en(l1_clk_en),
    .cfg_fe_req(cfg_fe_req),
    .cfg_fe_chan(cfg_fe_chan),
    .cfg_fe_data(cfg_fe_data),
    .cfg_be_chan(cfg_be_chan),
    .cfg_be_data(cfg_be_data)
  );

  demod_status u_status (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .read(read),
    .read_address(read_address),
    .read_ready(read_ready),
    .lane_answer_pending(lane_answer_pending),
    .register_value(register_value),
    .register_known(register_known),
    .lane_running(lane_running),
    .sts_req(sts_req),
    .sts_chan(sts_chan),
    .sts_field(sts_field),
    .sts_data(sts_data),
    .beat_valid(status_valid),
    .beat_data(status_data),
    .beat_last(status_last),
    .beat_taken(status_taken)
  );

  // output stream
  demod_output_merge u_output_merge (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_chan(sym_chan),
    .lane1_clock_on(l1_clk_en),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_last(status_last),
    .status_taken(status_taken),
    .overflow(overflow),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // test access port
  assign tap_rst_n = trst_sync_n & core_rst_sync_n;

  demod_tap u_tap (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_n(tap_rst_n),
    .tck(tck_sync),
    .tms(tms_sync),
    .tdi(tdi_sync),
    .tdo(tdo),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lane1_on(!l1_iso && l1_clk_en),
    .bist_start(bist_start)
  );

  // lane 0
  demod_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[0]),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .smp_chan(smp_chan[0]),
    .smp_ready(smp_ready[0]),
    .sym_valid(sym_valid[0]),
    .sym_data(sym_data[0]),
    .sym_chan(sym_chan[0]),
    .cfg_fe_req(cfg_fe_req[0]),
    .cfg_fe_chan(cfg_fe_chan[0]),
    .cfg_fe_data(cfg_fe_data[0]),
    .cfg_be_req(),
    .cfg_be_chan(cfg_be_chan[0]),
    .cfg_be_data(cfg_be_data[0]),
    .sts_req(sts_req[0]),
    .sts_chan(sts_chan),
    .sts_field(sts_field),
    .sts_data(sts_data[0]),
    .lane_run(lane_run[0]),
    .lane_init(lane_init[0]),
    .bist_start(bist_start[0]),
    .bist_busy(bist_busy[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:0]),
    .scan_out(lane_scan_out[0])
  );

  // lane 1 clock, lane and clamps
  demod_clock_gate u_lane1_clock_gate (
    .clk(core_clk),
    .enable(l1_clk_en),
    .test_mode(test_mode),
    .gated_clk(lane1_clk)
  );

  demod_lane u_lane1 (
    .core_clk(lane1_clk),
    .rst_n(lane_rst_n[1]),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[1]),
    .smp_chan(smp_chan[1]),
    .smp_ready(lane1_smp_ready),
    .sym_valid(lane1_sym_valid),
    .sym_data(lane1_sym_data),
    .sym_chan(lane1_sym_chan),
    .cfg_fe_req(lane1_cfg_fe_req),
    .cfg_fe_chan(lane1_cfg_fe_chan),
    .cfg_fe_data(cfg_fe_data[1]),
    .cfg_be_req(),
    .cfg_be_chan(lane1_cfg_be_chan),
    .cfg_be_data(cfg_be_data[1]),
    .sts_req(sts_req[1]),
    .sts_chan(sts_chan),
    .sts_field(sts_field),
    .sts_data(lane1_sts_data),
    .lane_run(lane1_run),
    .lane_init(lane1_init),
    .bist_start(bist_start[1]),
    .bist_busy(lane1_bist_busy),
    .bist_done(lane1_bist_done),
    .bist_fail(lane1_bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:16]),
    .scan_out(lane1_scan_out)
  );

  assign lane1_clamp_en = !l1_iso || test_mode;

  demod_clamp #(
    .WIDTH(81)
  ) u_lane1_clamp (
    .enable(lane1_clamp_en),
    .data_in({lane1_smp_ready, lane1_sym_valid, lane1_sym_data, lane1_sym_chan, lane1_cfg_fe_req, lane1_cfg_fe_chan,
              lane1_cfg_be_chan, lane1_sts_data, lane1_run, lane1_init, lane1_bist_busy, lane1_bist_done,
              lane1_bist_fail, lane1_scan_out}),
    .data_out({smp_ready[1], sym_valid[1], sym_data[1], sym_chan[1], cfg_fe_req[1], cfg_fe_chan[1], cfg_be_chan[1],
               sts_data[1], lane_run[1], lane_init[1], bist_busy[1], bist_done[1], bist_fail[1],
               lane_scan_out[1]})
  );

  // scan chains of the top's own flops are stitched after synthesis
  assign scan_out = {11'd0, lane_scan_out[1], lane_scan_out[0]};

  // pass-through
  demod_adc_stage #(
    .WIDTH(192)
  ) u_adc_west (
    .clk(adc_clk),
    .rst_n(adc_rst_sync_n),
    .in_valid(adc_in_valid),
    .in_data(adc_in_data),
    .out_valid(adc_west_valid),
    .out_data(adc_west_data)
  );

  demod_adc_stage #(
    .WIDTH(192)
  ) u_adc_east (
    .clk(adc_clk),
    .rst_n(adc_rst_sync_n),
    .in_valid(adc_west_valid),
    .in_data(adc_west_data),
    .out_valid(adc_east_valid),
    .out_data(adc_out_data)
  );

  assign adc_out_valid = adc_east_valid & adc_rst_sync_n;

endmodule
