module demod_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [2:0]  smp_chan,
  output logic        smp_ready,
  output logic        sym_valid,
  output logic [19:0] sym_data,
  output logic [2:0]  sym_chan,
  output logic        cfg_fe_req,
  output logic [2:0]  cfg_fe_chan,
  input  logic [28:0] cfg_fe_data,
  output logic        cfg_be_req,
  output logic [2:0]  cfg_be_chan,
  input  logic [73:0] cfg_be_data,
  input  logic        sts_req,
  input  logic [2:0]  sts_chan,
  input  logic [2:0]  sts_field,
  output logic [19:0] sts_data,
  output logic        lane_run,
  output logic        lane_init,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic [4:0]  bist_done,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic        clk;
  logic        lane_rst_n;
  logic        datapath_rst_n;
  logic        init_active;
  logic [6:0]  init_addr;
  logic        run;

  logic        sample_valid;
  logic [23:0] sample_data;
  logic [2:0]  sample_chan;
  logic        sample_take;

  logic        fe_cfg_req;
  logic [2:0]  fe_cfg_chan;
  logic [28:0] fe_cfg_data;
  logic        fe_cfg_load;
  logic        restart_take;
  logic [2:0]  restart_chan;
  logic        be_cfg_req;
  logic [2:0]  be_cfg_chan;
  logic [73:0] be_cfg_data;

  logic        queue_valid;
  logic [44:0] queue_data;
  logic        queue_pop;

  logic        be_sym_valid;
  logic [19:0] be_sym_data;
  logic [2:0]  be_sym_chan;

  logic        sts_req_q;
  logic [2:0]  sts_chan_q;
  logic [2:0]  sts_field_q;
  logic [19:0] fe_sts_gain;
  logic [19:0] fe_sts_timing_freq;
  logic [1:0]  fe_sts_epoch;
  logic [19:0] be_sts_state;
  logic [19:0] be_sts_carrier_freq;
  logic [19:0] be_sts_phase;
  logic [19:0] be_sts_error;
  logic [19:0] be_sts_symbols;
  logic [1:0]  be_sts_epoch;
  logic [19:0] sts_value;
  logic        sts_state_read;
  logic        status_clk;

  logic        bist_start_q;
  logic        bist_go;
  logic        bist_active;
  logic        bist_finish;
  logic [4:0]  mbist_done;
  logic [4:0]  mbist_fail;
  logic [4:0]  bist_ren;
  logic [4:0]  bist_wen;
  logic [6:0]  bist_raddr;
  logic [6:0]  bist_waddr;
  logic        bist_data;

  logic        l0_ren;
  logic [5:0]  l0_raddr;
  logic [63:0] l0_rdata;
  logic        l0_wen;
  logic [5:0]  l0_waddr;
  logic [63:0] l0_wdata;
  logic [63:0] l0_wmask;
  logic        l1_ren;
  logic [5:0]  l1_raddr;
  logic [63:0] l1_rdata;
  logic        l1_wen;
  logic [5:0]  l1_waddr;
  logic [63:0] l1_wdata;
  logic [63:0] l1_wmask;
  logic        t0_ren;
  logic [6:0]  t0_raddr;
  logic [63:0] t0_rdata;
  logic        t0_wen;
  logic [6:0]  t0_waddr;
  logic [63:0] t0_wdata;
  logic [63:0] t0_wmask;
  logic        t1_ren;
  logic [6:0]  t1_raddr;
  logic [63:0] t1_rdata;
  logic        t1_wen;
  logic [6:0]  t1_waddr;
  logic [63:0] t1_wdata;
  logic [63:0] t1_wmask;
  logic        t2_ren;
  logic [6:0]  t2_raddr;
  logic [63:0] t2_rdata;
  logic        t2_wen;
  logic [6:0]  t2_waddr;
  logic [63:0] t2_wdata;
  logic [63:0] t2_wmask;

  assign clk = core_clk;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // lane reset
  always_ff @(posedge clk)
    lane_rst_n <= rst_n;

  // input registers
  always_ff @(posedge clk)
    if (!lane_rst_n) begin
      sts_req_q <= 1'b0;
      sts_chan_q <= '0;
      sts_field_q <= '0;
      bist_start_q <= 1'b0;
      fe_cfg_data <= '0;
      fe_cfg_load <= 1'b0;
      be_cfg_data <= '0;
    end else begin
      sts_req_q <= sts_req;
      sts_chan_q <= sts_chan;
      sts_field_q <= sts_field;
      bist_start_q <= bist_start;
      // The front end's word is the one read for its request and is held while the sample waits,
      // because the hub counts a restart as taken from the requests it sees.
      fe_cfg_load <= cfg_fe_req;
      if (fe_cfg_load)
        fe_cfg_data <= cfg_fe_data;
      be_cfg_data <= cfg_be_data;
    end

  // sample input
  demod_lane_input u_lane_input (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (datapath_rst_n),
    .run          (run),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_chan     (smp_chan),
    .smp_ready    (smp_ready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_chan  (sample_chan),
    .sample_take  (sample_take)
  );

  // datapath
  demod_front_end u_front_end (
    .clk             (clk),
    .test_mode       (test_mode),
    .rst_n           (datapath_rst_n),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .run             (run),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_chan     (sample_chan),
    .sample_take     (sample_take),
    .cfg_req         (fe_cfg_req),
    .cfg_chan        (fe_cfg_chan),
    .cfg_data        (fe_cfg_data),
    .queue_valid     (queue_valid),
    .queue_data      (queue_data),
    .queue_pop       (queue_pop),
    .restart_take    (restart_take),
    .restart_chan    (restart_chan),
    .sts_chan        (sts_chan_q),
    .sts_gain        (fe_sts_gain),
    .sts_timing_freq (fe_sts_timing_freq),
    .sts_epoch       (fe_sts_epoch),
    .l0_ren          (l0_ren),
    .l0_raddr        (l0_raddr),
    .l0_rdata        (l0_rdata),
    .l0_wen          (l0_wen),
    .l0_waddr        (l0_waddr),
    .l0_wdata        (l0_wdata),
    .l0_wmask        (l0_wmask)
  );

  demod_back_end u_back_end (
    .clk              (clk),
    .test_mode        (test_mode),
    .rst_n            (datapath_rst_n),
    .init_active      (init_active),
    .init_addr        (init_addr),
    .run              (run),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .restart_take     (restart_take),
    .restart_chan     (restart_chan),
    .cfg_req          (be_cfg_req),
    .cfg_chan         (be_cfg_chan),
    .cfg_data         (be_cfg_data),
    .sym_valid        (be_sym_valid),
    .sym_data         (be_sym_data),
    .sym_chan         (be_sym_chan),
    .sts_chan         (sts_chan_q),
    .sts_state_read   (sts_state_read),
    .sts_state        (be_sts_state),
    .sts_carrier_freq (be_sts_carrier_freq),
    .sts_phase        (be_sts_phase),
    .sts_error        (be_sts_error),
    .sts_symbols      (be_sts_symbols),
    .sts_epoch        (be_sts_epoch),
    .t0_ren           (t0_ren),
    .t0_raddr         (t0_raddr),
    .t0_rdata         (t0_rdata),
    .t0_wen           (t0_wen),
    .t0_waddr         (t0_waddr),
    .t0_wdata         (t0_wdata),
    .t0_wmask         (t0_wmask),
    .t1_ren           (t1_ren),
    .t1_raddr         (t1_raddr),
    .t1_rdata         (t1_rdata),
    .t1_wen           (t1_wen),
    .t1_waddr         (t1_waddr),
    .t1_wdata         (t1_wdata),
    .t1_wmask         (t1_wmask),
    .t2_ren           (t2_ren),
    .t2_raddr         (t2_raddr),
    .t2_rdata         (t2_rdata),
    .t2_wen           (t2_wen),
    .t2_waddr         (t2_waddr),
    .t2_wdata         (t2_wdata),
    .t2_wmask         (t2_wmask),
    .l1_ren           (l1_ren),
    .l1_raddr         (l1_raddr),
    .l1_rdata         (l1_rdata),
    .l1_wen           (l1_wen),
    .l1_waddr         (l1_waddr),
    .l1_wdata         (l1_wdata),
    .l1_wmask         (l1_wmask)
  );

  // memories, in the bist order T0, T1, T2, L0, L1
  demod_sram_1r1w #(.WORDS(128)) u_ffe_taps (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .ren         (t0_ren),
    .raddr       (t0_raddr),
    .rdata       (t0_rdata),
    .wen         (t0_wen),
    .waddr       (t0_waddr),
    .wdata       (t0_wdata),
    .wmask       (t0_wmask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren[0]),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen[0]),
    .bist_waddr  (bist_waddr),
    .bist_data   (bist_data)
  );

  demod_sram_1r1w #(.WORDS(128)) u_dfe_taps_a (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .ren         (t1_ren),
    .raddr       (t1_raddr),
    .rdata       (t1_rdata),
    .wen         (t1_wen),
    .waddr       (t1_waddr),
    .wdata       (t1_wdata),
    .wmask       (t1_wmask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren[1]),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen[1]),
    .bist_waddr  (bist_waddr),
    .bist_data   (bist_data)
  );

  demod_sram_1r1w #(.WORDS(128)) u_dfe_taps_b (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .ren         (t2_ren),
    .raddr       (t2_raddr),
    .rdata       (t2_rdata),
    .wen         (t2_wen),
    .waddr       (t2_waddr),
    .wdata       (t2_wdata),
    .wmask       (t2_wmask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren[2]),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen[2]),
    .bist_waddr  (bist_waddr),
    .bist_data   (bist_data)
  );

  demod_sram_1r1w #(.WORDS(64)) u_mf_line (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .ren         (l0_ren),
    .raddr       (l0_raddr),
    .rdata       (l0_rdata),
    .wen         (l0_wen),
    .waddr       (l0_waddr),
    .wdata       (l0_wdata),
    .wmask       (l0_wmask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren[3]),
    .bist_raddr  (bist_raddr[5:0]),
    .bist_wen    (bist_wen[3]),
    .bist_waddr  (bist_waddr[5:0]),
    .bist_data   (bist_data)
  );

  demod_sram_1r1w #(.WORDS(64)) u_eq_line (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .ren         (l1_ren),
    .raddr       (l1_raddr),
    .rdata       (l1_rdata),
    .wen         (l1_wen),
    .waddr       (l1_waddr),
    .wdata       (l1_wdata),
    .wmask       (l1_wmask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren[4]),
    .bist_raddr  (bist_raddr[5:0]),
    .bist_wen    (bist_wen[4]),
    .bist_waddr  (bist_waddr[5:0]),
    .bist_data   (bist_data)
  );

  // bist and lane control
  demod_mbist u_mbist (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n     (lane_rst_n),
    .start     (bist_go),
    .active    (bist_active),
    .finish    (bist_finish),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .ren       (bist_ren),
    .raddr     (bist_raddr),
    .wen       (bist_wen),
    .waddr     (bist_waddr),
    .data      (bist_data),
    .t0_rdata  (t0_rdata),
    .t1_rdata  (t1_rdata),
    .t2_rdata  (t2_rdata),
    .l0_rdata  (l0_rdata),
    .l1_rdata  (l1_rdata)
  );

  demod_lane_control u_lane_control (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .bist_start     (bist_start_q),
    .bist_finish    (bist_finish),
    .bist_go        (bist_go),
    .datapath_rst_n (datapath_rst_n),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .run            (run)
  );

  // status
  assign sts_state_read = sts_req_q && sts_field_q == 3'd0;

  always_comb
    case (sts_field_q)
      3'd0:    sts_value = be_sts_state;
      3'd1:    sts_value = fe_sts_gain;
      3'd2:    sts_value = fe_sts_timing_freq;
      3'd3:    sts_value = be_sts_carrier_freq;
      3'd4:    sts_value = be_sts_phase;
      3'd5:    sts_value = be_sts_error;
      3'd6:    sts_value = be_sts_symbols;
      default: sts_value = {16'd0, fe_sts_epoch, be_sts_epoch};
    endcase

  // output registers
  always_ff @(posedge clk)
    if (!lane_rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
      sym_chan <= '0;
      cfg_fe_req <= 1'b0;
      cfg_fe_chan <= '0;
      cfg_be_req <= 1'b0;
      cfg_be_chan <= '0;
      lane_run <= 1'b0;
      lane_init <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      sym_valid <= be_sym_valid;
      sym_data <= be_sym_data;
      sym_chan <= be_sym_chan;
      cfg_fe_req <= fe_cfg_req;
      if (fe_cfg_req)
        cfg_fe_chan <= fe_cfg_chan;
      cfg_be_req <= be_cfg_req;
      if (be_cfg_req)
        cfg_be_chan <= be_cfg_chan;
      lane_run <= run;
      lane_init <= init_active;
      bist_busy <= bist_active || bist_go;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end

  // status word, loaded on request
  demod_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (!lane_rst_n || sts_req_q),
    .test_mode (test_mode),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk)
    if (!lane_rst_n)
      sts_data <= '0;
    else
      sts_data <= sts_value;

endmodule
