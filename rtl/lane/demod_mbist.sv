module demod_mbist (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        start,
  output logic        active,
  output logic        finish,
  output logic [4:0]  done,
  output logic [4:0]  fail,
  output logic [4:0]  ren,
  output logic [6:0]  raddr,
  output logic [4:0]  wen,
  output logic [6:0]  waddr,
  output logic        data,
  input  logic [63:0] t0_rdata,
  input  logic [63:0] t1_rdata,
  input  logic [63:0] t2_rdata,
  input  logic [63:0] l0_rdata,
  input  logic [63:0] l1_rdata
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0]  element;
  logic [7:0]  index;
  logic        stepping;
  logic [1:0]  drain;
  logic        descending;
  logic        reads;
  logic        writes;
  logic        expect_one;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic        read_now;
  logic        write_now;
  logic [4:0]  word_fits_read;
  logic [4:0]  word_fits_write;

  logic [4:0]  check_1;
  logic        expect_1;
  logic [4:0]  check_2;
  logic [4:0][7:0] mismatch_2;
  logic [4:0][63:0] read_data;
  logic        engine_clk;

  assign descending = element == 3'd3 || element == 3'd4;
  assign reads = element != 3'd0;
  assign writes = element != 3'd5;
  assign expect_one = element == 3'd2 || element == 3'd4;
  assign data = element == 3'd1 || element == 3'd3;

  // reads run one address ahead of the writes, so a word is never read and written in one cycle
  assign read_address = descending ? ~index[6:0] : index[6:0];
  assign write_address = reads ? read_address + (descending ? 7'd1 : 7'h7f) : read_address;
  assign read_now = stepping && reads && !index[7];
  assign write_now = stepping && writes && (reads ? index != 8'd0 : !index[7]);

  // the 64-word macros see the lower half of the address range
  assign word_fits_read = {!read_address[6], !read_address[6], 3'b111};
  assign word_fits_write = {!write_address[6], !write_address[6], 3'b111};

  assign ren = read_now ? word_fits_read : 5'd0;
  assign wen = write_now ? word_fits_write : 5'd0;
  assign raddr = read_address;
  assign waddr = write_address;

  // The engine's registers are clocked only from a start to the end of the drain. Two
  // cycles after the last read the check stages are clear, and the drain covers those.
  demod_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (!rst_n || start || stepping || drain != 2'd0),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  // sequencer
  always_ff @(posedge clk)
    if (!rst_n)
      finish <= 1'b0;
    else
      finish <= drain == 2'd1 && !start && !stepping;

  always_ff @(posedge engine_clk)
    if (!rst_n) begin
      active <= 1'b0;
      stepping <= 1'b0;
      element <= '0;
      index <= '0;
      drain <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        stepping <= 1'b1;
        element <= '0;
        index <= '0;
      end else if (stepping) begin
        index <= index + 1'b1;
        if (index == (writes && reads ? 8'd128 : 8'd127)) begin
          index <= '0;
          element <= element + 1'b1;
          if (element == 3'd5) begin
            stepping <= 1'b0;
            drain <= 2'd3;
          end
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 1'b1;
        if (drain == 2'd1)
          active <= 1'b0;
      end
    end

  // compare, in two steps after the macro output
  assign read_data = {l1_rdata, l0_rdata, t2_rdata, t1_rdata, t0_rdata};

  always_ff @(posedge engine_clk)
    if (!rst_n) begin
      check_1 <= '0;
      check_2 <= '0;
      expect_1 <= 1'b0;
    end else begin
      check_1 <= ren;
      expect_1 <= expect_one;
      check_2 <= check_1;
    end

  always_ff @(posedge clk)
    for (int unit = 0; unit < 5; unit++)
      for (int group = 0; group < 8; group++)
        mismatch_2[unit][group] <= |(read_data[unit][group*8 +: 8] ^ {8{expect_1}});

  always_ff @(posedge engine_clk)
    if (!rst_n) begin
      done <= '0;
      fail <= '0;
    end else if (start) begin
      done <= '0;
      fail <= '0;
    end else begin
      for (int unit = 0; unit < 5; unit++)
        if (check_2[unit] && mismatch_2[unit] != 8'd0)
          fail[unit] <= 1'b1;
      if (!stepping && drain == 2'd1)
        done <= 5'h1f;
    end

endmodule
