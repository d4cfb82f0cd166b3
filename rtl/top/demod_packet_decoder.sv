module demod_packet_decoder (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,

  output logic        write,
  output logic [11:0] write_address,
  output logic [19:0] write_data,

  output logic        read,
  output logic [11:0] read_address,
  input  logic        read_ready,
  input  logic        write_hold,

  output logic        bad_packet
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    WRITE_DATA,
    DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        write_allowed;
  logic        first_read;
  logic        taken;
  logic [3:0]  operation;
  logic        address_clk;

  function automatic logic writable(input logic [11:0] address);
    logic global_rw;
    logic channel_rw;
    global_rw = address[11:8] == 4'h0 && address[7:3] == 5'd0 && address[2:0] != 3'd0
                && address[2:0] != 3'd2 && address[2:0] != 3'd3;
    channel_rw = address[11:8] == 4'h1 && !address[3];
    return global_rw || channel_rw;
  endfunction

  assign operation = beat_data[23:20];
  assign first_read = state == IDLE && operation == OP_READ && beat_last;
  // A write's data beat waits while a lane status read is in flight, because the write could
  // clamp, stop or reset the lane before its answer is held.
  assign beat_ready = (!first_read || read_ready) && !(state == WRITE_DATA && write_hold);
  assign taken = beat_valid && beat_ready;

  assign read = taken && first_read;
  assign read_address = beat_data[11:0];
  assign write_data = beat_data[19:0];

  always_comb begin
    state_next = state;
    write = 1'b0;
    bad_packet = 1'b0;
    if (taken) begin
      case (state)
        IDLE: begin
          if (operation == OP_WRITE && !beat_last) begin
            state_next = WRITE_DATA;
          end else if (!(operation == OP_READ && beat_last)) begin
            bad_packet = 1'b1;
            state_next = beat_last ? IDLE : DISCARD;
          end
        end
        WRITE_DATA: begin
          write = beat_last && write_allowed;
          bad_packet = !write;
          state_next = beat_last ? IDLE : DISCARD;
        end
        default: begin
          state_next = beat_last ? IDLE : DISCARD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  demod_clock_gate u_address_gate (
    .clk(clk),
    .enable(taken && state == IDLE),
    .test_mode(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= beat_data[11:0];
    write_allowed <= writable(beat_data[11:0]);
  end

endmodule
