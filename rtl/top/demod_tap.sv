module demod_tap (
  input  logic            clk,
  input  logic            test_mode,
  input  logic            rst_n,

  input  logic            tck,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,

  input  logic [1:0][4:0] bist_done,
  input  logic [1:0][4:0] bist_fail,
  input  logic            lane1_on,
  output logic [1:0]      bist_start
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1D3D004B;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tck_previous;
  logic        rise;
  logic        fall;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr;
  logic [19:0] bist_result;
  logic        ir_reload;
  logic        control_clk;
  logic        dr_clk;

  // tck edges seen in core_clk
  always_ff @(posedge clk) begin
    tck_previous <= tck;
  end

  assign rise = tck & !tck_previous;
  assign fall = !tck & tck_previous;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // In Test-Logic-Reset the instruction registers are reloaded only while
  // they differ from their reset values, so an idle port keeps its gate closed.
  assign ir_reload = state == TEST_LOGIC_RESET && (ir != IR_IDCODE || ir_shift != 4'b0001);

  demod_clock_gate u_control_gate (
    .clk(clk),
    .enable(!rst_n || rise || (fall && state == UPDATE_IR) || ir_reload),
    .test_mode(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else if (rise) begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge control_clk) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      ir_shift <= 4'b0001;
    end else begin
      if (rise && state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end
      if (rise && state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (fall && state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    bist_result <= {bist_fail[1], bist_done[1], bist_fail[0], bist_done[0]};
  end

  demod_clock_gate u_dr_gate (
    .clk(clk),
    .enable(rise && (state == CAPTURE_DR || state == SHIFT_DR)),
    .test_mode(test_mode),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr <= IDCODE;
        IR_MBIST_STATUS: dr <= {12'd0, bist_result};
        default: dr <= '0;
      endcase
    end else begin
      case (ir)
        IR_IDCODE: dr <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr <= {12'd0, tdi, dr[19:1]};
        IR_MBIST_CTRL: dr <= {30'd0, tdi, dr[1]};
        default: dr <= {31'd0, tdi};
      endcase
    end
  end

  // test data out and bist start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      bist_start <= 2'b00;
    end else begin
      if (fall) begin
        tdo <= (state == SHIFT_DR && dr[0]) || (state == SHIFT_IR && ir_shift[0]);
      end
      bist_start <= 2'b00;
      if (fall && state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
        bist_start[0] <= dr[0];
        bist_start[1] <= dr[1] && lane1_on;
      end
    end
  end

endmodule
