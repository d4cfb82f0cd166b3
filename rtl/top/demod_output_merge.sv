module demod_output_merge (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             rst_n,

  input  logic [1:0]       sym_valid,
  input  logic [1:0][19:0] sym_data,
  input  logic [1:0][2:0]  sym_chan,
  input  logic             lane1_clock_on,

  input  logic             status_valid,
  input  logic [19:0]      status_data,
  input  logic             status_last,
  output logic             status_taken,

  output logic [1:0]       overflow,

  output logic [19:0]      m_axis_tdata,
  output logic [3:0]       m_axis_tid,
  output logic             m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  logic [1:0]       in_valid;
  logic [1:0][19:0] in_data;
  logic [1:0][2:0]  in_chan;
  logic [1:0]       clock_on_delay;
  logic [1:0]       arrive;

  logic [1:0]       hold_valid;
  logic [1:0][19:0] hold_data;
  logic [1:0][2:0]  hold_chan;
  logic [1:0]       take;
  logic [1:0]       keep;

  logic             room;
  logic             push;
  logic [25:0]      push_beat;
  logic             pop;
  logic             buffer_empty;
  logic             buffer_full;
  logic [25:0]      buffer_head;

  logic             out_valid;
  logic [25:0]      out_beat;
  logic             out_load;
  logic             spare_valid;
  logic [25:0]      spare_beat;

  // symbol input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
      clock_on_delay <= 2'b00;
    end else begin
      in_valid <= sym_valid;
      clock_on_delay <= {clock_on_delay[0], lane1_clock_on};
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sym_data;
    in_chan <= sym_chan;
  end

  // A stopped lane 1 clock freezes its output register, so a valid symbol
  // would repeat every cycle. Its symbols count only two cycles after the
  // enable, which matches the delay through the clock gate and the input register.
  assign arrive[0] = in_valid[0];
  assign arrive[1] = in_valid[1] & clock_on_delay[1];

  // merge: status, lane 0, lane 1
  assign room = !buffer_full;
  assign status_taken = status_valid & room;
  assign take[0] = room & !status_valid & hold_valid[0];
  assign take[1] = room & !status_valid & !hold_valid[0] & hold_valid[1];
  assign push = room & (status_valid | hold_valid[0] | hold_valid[1]);

  always_comb begin
    if (status_valid) begin
      push_beat = {1'b1, status_last, 4'd0, status_data};
    end else if (hold_valid[0]) begin
      push_beat = {1'b0, 1'b1, 1'b0, hold_chan[0], hold_data[0]};
    end else begin
      push_beat = {1'b0, 1'b1, 1'b1, hold_chan[1], hold_data[1]};
    end
  end

  // holding registers
  assign keep = hold_valid & ~take;
  assign overflow = arrive & keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= arrive | keep;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic hold_clk;

    demod_clock_gate u_hold_gate (
      .clk(clk),
      .enable(arrive[lane] && !keep[lane]),
      .test_mode(test_mode),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data[lane] <= in_data[lane];
      hold_chan[lane] <= in_chan[lane];
    end
  end

  // output buffer, with the two output registers as its last entries
  demod_fifo #(
    .WIDTH(26),
    .DEPTH(30),
    .INDEX_BITS(5),
    .COUNT_BITS(5)
  ) u_buffer (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(push),
    .push_data(push_beat),
    .pop(pop),
    .head(buffer_head),
    .empty(buffer_empty),
    .full(buffer_full)
  );

  // The buffer is read into the output registers whenever the spare is
  // empty, so m_axis_tready only steers the two registers.
  assign pop = !buffer_empty && !spare_valid;
  assign out_load = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid || pop;
      end
      spare_valid <= !out_load && (spare_valid || pop);
    end
  end

  // The output beat stays on the free clock, because its write follows m_axis_tready within the cycle, and
  // a gate in front of it is clocked too early for the port's budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else if (out_load && (spare_valid || pop)) begin
      if (spare_valid) begin
        out_beat <= spare_beat;
      end else begin
        out_beat <= buffer_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_beat <= buffer_head;
    end
  end

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tuser = out_beat[25];
  assign m_axis_tlast = out_beat[24];
  assign m_axis_tid = out_beat[23:20];
  assign m_axis_tdata = out_beat[19:0];

endmodule
