module demod_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32,
  parameter int INDEX_BITS = 5,
  parameter int COUNT_BITS = 6
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_index <= advance(write_index);
      end
      if (pop) begin
        read_index <= advance(read_index);
      end
      count <= count_next;
      empty <= count_next == '0;
      full <= count_next == COUNT_BITS'(DEPTH);
    end
  end

  // one clock gate per entry, open only for the push that writes it
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    demod_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_index == INDEX_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      store[entry] <= push_data;
  end

  assign head = store[read_index];

endmodule
