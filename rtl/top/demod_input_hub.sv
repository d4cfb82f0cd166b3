module demod_input_hub (
  input  logic            clk,
  input  logic            test_mode,
  input  logic            rst_n,

  input  logic [23:0]     s_axis_tdata,
  input  logic [3:0]      s_axis_tid,
  input  logic            s_axis_tuser,
  input  logic            s_axis_tlast,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  input  logic [1:0]      lane_running,
  input  logic [1:0]      smp_ready,
  output logic [1:0]      smp_valid,
  output logic [1:0][23:0] smp_data,
  output logic [1:0][2:0] smp_chan,

  output logic            ctrl_valid,
  output logic [23:0]     ctrl_data,
  output logic            ctrl_last,
  input  logic            ctrl_ready,

  output logic [1:0]      drop
);

  logic        ready;
  logic        accept;

  logic        head_valid;
  logic [23:0] head_data;
  logic [3:0]  head_id;
  logic        head_user;
  logic        head_last;
  logic        head_done;
  logic        head_valid_next;

  logic        spare_valid;
  logic [23:0] spare_data;
  logic [3:0]  spare_id;
  logic        spare_user;
  logic        spare_last;
  logic        spare_valid_next;

  logic [1:0]  push;
  logic [1:0]  pop;
  logic [1:0]  buffer_empty;
  logic [1:0]  buffer_full;
  logic [1:0][26:0] buffer_head;
  logic [1:0]  lane_ready;

  // input stage of two beats
  // ready is a flop of its own, so it rises one edge after the reset ends
  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (!head_valid || head_done) begin
      head_valid_next = spare_valid || accept;
      spare_valid_next = spare_valid && accept;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready <= !spare_valid_next;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // The data registers load whether or not a beat is offered, so
  // s_axis_tvalid only reaches the valid flags.
  always_ff @(posedge clk) begin
    if (!head_valid || head_done) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_id <= spare_id;
        head_user <= spare_user;
        head_last <= spare_last;
      end else begin
        head_data <= s_axis_tdata;
        head_id <= s_axis_tid;
        head_user <= s_axis_tuser;
        head_last <= s_axis_tlast;
      end
    end
    if (!spare_valid) begin
      spare_data <= s_axis_tdata;
      spare_id <= s_axis_tid;
      spare_user <= s_axis_tuser;
      spare_last <= s_axis_tlast;
    end
  end

  // head beat routing
  assign ctrl_valid = head_valid & head_user;
  assign ctrl_data = head_data;
  assign ctrl_last = head_last;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic selected;
      selected = head_valid && !head_user && (head_id[3] == 1'(lane));
      push[lane] = selected && lane_running[lane] && !buffer_full[lane];
      drop[lane] = selected && !lane_running[lane];
    end
    head_done = (|push) || (|drop) || (ctrl_valid && ctrl_ready);
  end

  // lane buffers and sample ports
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    demod_fifo #(
      .WIDTH(27),
      .DEPTH(32),
      .INDEX_BITS(5),
      .COUNT_BITS(6)
    ) u_buffer (
      .clk(clk),
      .test_mode(test_mode),
      .rst_n(rst_n),
      .clear(!lane_running[lane]),
      .push(push[lane]),
      .push_data({head_id[2:0], head_data}),
      .pop(pop[lane]),
      .head(buffer_head[lane]),
      .empty(buffer_empty[lane]),
      .full(buffer_full[lane])
    );

    assign pop[lane] = lane_running[lane] & lane_ready[lane] & !buffer_empty[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_ready[lane] <= 1'b0;
        smp_valid[lane] <= 1'b0;
      end else begin
        lane_ready[lane] <= smp_ready[lane];
        smp_valid[lane] <= pop[lane];
      end
    end

    logic sample_clk;

    demod_clock_gate u_sample_gate (
      .clk(clk),
      .enable(pop[lane]),
      .test_mode(test_mode),
      .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      smp_chan[lane] <= buffer_head[lane][26:24];
      smp_data[lane] <= buffer_head[lane][23:0];
    end
  end

endmodule
