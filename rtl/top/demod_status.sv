module demod_status (
  input  logic            clk,
  input  logic            test_mode,
  input  logic            rst_n,

  input  logic            read,
  input  logic [11:0]     read_address,
  output logic            read_ready,
  output logic            lane_answer_pending,

  input  logic [19:0]     register_value,
  input  logic            register_known,

  input  logic [1:0]      lane_running,
  output logic [1:0]      sts_req,
  output logic [2:0]      sts_chan,
  output logic [2:0]      sts_field,
  input  logic [1:0][19:0] sts_data,

  output logic            beat_valid,
  output logic [19:0]     beat_data,
  output logic            beat_last,
  input  logic            beat_taken
);

  localparam logic [1:0] CODE_VALUE = 2'd0;
  localparam logic [1:0] CODE_LANE_OFF = 2'd1;
  localparam logic [1:0] CODE_NO_REGISTER = 2'd2;

  logic            busy;
  logic            status_read;
  logic            read_lane;
  logic            lane_request;
  logic            local_pending;
  logic            lane_off;
  logic [3:0]      lane_wait;
  logic            answer_lane;
  logic [1:0][19:0] answer;
  logic [11:0]     read_address_q;
  logic            request_clk;

  logic            held_valid;
  logic            held_second;
  logic [1:0]      held_code;
  logic [11:0]     held_address;
  logic [19:0]     held_value;
  logic            held_clk;

  assign read_ready = !busy;
  assign lane_answer_pending = lane_wait != 4'd0;
  assign status_read = read_address[11:8] == 4'h1 && read_address[3];
  assign read_lane = read_address[7];
  assign lane_request = read && status_read && lane_running[read_lane];

  // request and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
      lane_wait <= 4'd0;
      sts_req <= 2'b00;
      sts_chan <= 3'd0;
      sts_field <= 3'd0;
    end else begin
      local_pending <= read && !lane_request;
      lane_wait <= {lane_wait[2:0], lane_request};
      sts_req[0] <= lane_request && !read_lane;
      sts_req[1] <= lane_request && read_lane;
      if (lane_request) begin
        sts_chan <= read_address[6:4];
        sts_field <= read_address[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    answer <= sts_data;
  end

  demod_clock_gate u_request_gate (
    .clk(clk),
    .enable(read),
    .test_mode(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_address_q <= read_address;
    lane_off <= status_read;
    answer_lane <= read_lane;
  end

  // holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      held_valid <= 1'b0;
      held_second <= 1'b0;
    end else begin
      if (read) begin
        busy <= 1'b1;
      end
      if (local_pending || lane_wait[3]) begin
        held_valid <= 1'b1;
      end
      if (beat_taken) begin
        held_second <= !held_second;
        if (held_second) begin
          held_valid <= 1'b0;
          busy <= 1'b0;
        end
      end
    end
  end

  demod_clock_gate u_held_gate (
    .clk(clk),
    .enable(local_pending || lane_wait[3]),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= read_address_q;
    if (local_pending) begin
      held_value <= register_value;
      if (lane_off) begin
        held_code <= CODE_LANE_OFF;
      end else if (register_known) begin
        held_code <= CODE_VALUE;
      end else begin
        held_code <= CODE_NO_REGISTER;
      end
    end else begin
      held_value <= answer[answer_lane];
      held_code <= CODE_VALUE;
    end
  end

  assign beat_valid = held_valid;
  assign beat_last = held_second;
  assign beat_data = held_second ? held_value : {2'b00, held_code, 4'd0, held_address};

endmodule
