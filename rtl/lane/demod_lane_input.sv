module demod_lane_input (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        run,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [2:0]  smp_chan,
  output logic        smp_ready,
  output logic        sample_valid,
  output logic [23:0] sample_data,
  output logic [2:0]  sample_chan,
  input  logic        sample_take
);

  localparam int DEPTH = 8;

  logic        beat_valid;
  logic [23:0] beat_data;
  logic [2:0]  beat_chan;
  logic [1:0]  ready_history;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  committed;
  logic        empty;
  logic        full;

  // port registers
  always_ff @(posedge clk)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_chan <= '0;
    end else begin
      beat_valid <= smp_valid;
      beat_data <= smp_data;
      beat_chan <= smp_chan;
    end

  // A beat reaches the port register three cycles after a cycle with smp_ready high (hub copy
  // of ready, hub buffer pop, hub port register). Ready stays high only while the fifo has
  // room for every beat that the last three ready cycles may still bring.
  always_comb begin
    count_next = count;
    if (beat_valid && !sample_take)
      count_next = count + 1'b1;
    else if (!beat_valid && sample_take)
      count_next = count - 1'b1;
    committed = count_next + 4'(smp_ready) + 4'(ready_history[0]) + 4'(ready_history[1]);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      count <= '0;
      ready_history <= '0;
      smp_ready <= 1'b0;
    end else begin
      count <= count_next;
      ready_history <= {ready_history[0], smp_ready};
      smp_ready <= run && committed < 4'(DEPTH);
    end

  demod_fifo #(
    .WIDTH      (27),
    .DEPTH      (DEPTH),
    .INDEX_BITS (3),
    .COUNT_BITS (4)
  ) u_fifo (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (beat_valid),
    .push_data ({beat_chan, beat_data}),
    .pop       (sample_take),
    .head      ({sample_chan, sample_data}),
    .empty     (empty),
    .full      (full)
  );

  assign sample_valid = !empty;

endmodule
