// IEEE 1149.1 test access port with the block's test instructions.
// The 16-state controller runs on the rising edge of tck. The instruction register
// and the test mode flop update on the falling edge in Update-IR, as the standard
// has it, and TDO changes on the falling edge. IDCODE is selected in
// Test-Logic-Reset, and every code without a register of its own selects BYPASS.
module cfr_tap #(
  parameter logic [31:0] IDCODE = 32'h1CF0_0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_request,
  input  logic        bist_done_sync,
  // Bit 0 (done) is read through its synchronised copy, bist_done_sync, instead.
  // Bits 2 (refused) and 3 (running) come synchronised; the fail bits are read
  // only behind bist_done_sync and read zero until it is seen.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] bist_status
  /* verilator lint_on UNUSEDSIGNAL */
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SCAN_MODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_BIST_START = 4'b0011;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0100;

  tap_state_t state;
  tap_state_t state_next;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode <= instruction_shift == INSTRUCTION_SCAN_MODE;
    end
  end

  // BIST request
  // Registered from the next state, so that the level crossing into clk_core
  // never glitches while the controller changes state.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= state_next == RUN_TEST_IDLE && instruction == INSTRUCTION_BIST_START;
    end
  end

  // Data registers
  logic [31:0] data_shift;
  logic        select_idcode;
  logic        select_status;
  logic        data_out;

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_status = instruction == INSTRUCTION_BIST_STATUS;

  // Only the low bits shift for the shorter registers; TDI enters at the register's own MSB.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE;
      end else if (select_status) begin
        data_shift <= {12'd0, bist_status[19:4] & {16{bist_done_sync}}, bist_status[3:2],
                       bist_status[1] & bist_done_sync, bist_done_sync};
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_status) begin
        data_shift <= {12'd0, tdi, data_shift[19:1]};
      end else begin
        data_shift <= {31'd0, tdi};
      end
    end
  end

  // Test data out
  always_comb begin
    if (state == SHIFT_IR) begin
      data_out = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      data_out = data_shift[0];
    end else begin
      data_out = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= data_out;
    end
  end

endmodule
