// March C- memory BIST for every macro of the block.
// A rising edge of start_request while the engine is disabled and idle takes the macros off
// their function ports (func_off, then BIST_EN, then BIST_MEN, a cycle apart) and
// runs up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) over 512 addresses
// on all macros at once. Every read of every port is compared BIST_READ_LATENCY
// cycles later, and the run hands the macros back in the reverse order.
module cfr_mbist #(
  parameter int SLOT_COUNT = 6
) (
  input  logic                     clk,
  input  logic                     sreset,
  input  logic                     start_request,
  input  logic                     enable,
  input  logic                     idle,
  output logic                     func_off,
  output logic                     bist_en,
  output logic                     bist_men,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [8:0]               bist_addr,
  output logic                     bist_data,
  input  logic [63:0]              skew_a_dout,
  input  logic [63:0]              skew_b_dout,
  input  logic [63:0]              delay_a_dout,
  input  logic [63:0]              delay_b_dout,
  input  logic [16*SLOT_COUNT-1:0] slot_dout,
  output logic                     bist_active,
  output logic                     bist_busy,
  output logic                     bist_end,
  output logic                     bist_stop,
  output logic [19:0]              bist_status
);

  import cfr_pkg::*;

  localparam int MACRO_COUNT = MACRO_SLOT + SLOT_COUNT;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_SWITCH_ON,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [1:0] drain_count;
  logic       request_q;
  logic       start_edge;
  logic       start_accepted;

  // Start on a rising edge of the request
  // The edge register resets to one, so a reset of either side alone reads as no edge.
  // The controller is cleared synchronously like the rest of the core status, since
  // the register file decides CTRL writes on bist_busy.
  always_ff @(posedge clk) begin
    if (sreset) begin
      request_q <= 1'b1;
    end else begin
      request_q <= start_request;
    end
  end

  // The register file refuses ENABLE in the cycle of an accepted start, and the start
  // needs ENABLE clear in that cycle, so exactly one of the two wins when they meet.
  assign start_edge = start_request & ~request_q;
  assign start_accepted = start_edge && state == STATE_IDLE && !func_off && idle && !enable;
  assign bist_busy = start_accepted || state != STATE_IDLE;

  // March element decode
  logic single_op;
  logic write_op;
  logic write_value;
  logic read_value;
  logic element_down;
  logic next_down;
  logic address_done;

  assign single_op = (element == 3'd0) || (element == ELEMENT_LAST);
  assign write_op = (element == 3'd0) || (!single_op && second_op);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign address_done = element_down ? (address == 9'd0) : (address == ADDRESS_LAST);

  // Sequencer
  always_ff @(posedge clk) begin
    if (sreset) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_accepted) begin
            state <= STATE_ENTER;
          end
        end
        STATE_ENTER: begin
          state <= STATE_SWITCH_ON;
        end
        STATE_SWITCH_ON: begin
          state <= STATE_MARCH;
          element <= 3'd0;
          address <= 9'd0;
          second_op <= 1'b0;
        end
        STATE_MARCH: begin
          if (single_op || second_op) begin
            second_op <= 1'b0;
            if (address_done) begin
              if (element == ELEMENT_LAST) begin
                state <= STATE_DRAIN;
                drain_count <= 2'(BIST_READ_LATENCY - 1);
              end else begin
                element <= element + 3'd1;
                address <= next_down ? ADDRESS_LAST : 9'd0;
              end
            end else begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
        end
        STATE_DRAIN: begin
          if (drain_count == 2'd0) begin
            state <= STATE_IDLE;
          end
          drain_count <= drain_count - 2'd1;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Control targets
  logic func_off_target;
  logic bist_en_target;
  logic bist_men_target;

  assign func_off_target = state != STATE_IDLE && !sreset;
  assign bist_en_target = (state == STATE_SWITCH_ON || state == STATE_MARCH || state == STATE_DRAIN) && !sreset;
  assign bist_men_target = state == STATE_MARCH && !sreset;

  // Control outputs
  // These step towards their targets so that the macros see no enable one cycle
  // on each side of a BIST_EN change, also when a reset stops a run. They are
  // reset by sreset through the same steps, so they carry no asynchronous reset.
  logic func_off_next;
  logic bist_en_next;
  logic bist_men_next;

  assign bist_men_next = bist_men_target && bist_en_target && bist_en && func_off;
  assign bist_en_next = bist_men || (bist_en_target && func_off);
  assign func_off_next = func_off_target || bist_en_target || bist_en;

  always_ff @(posedge clk) begin
    func_off <= func_off_next;
    bist_en <= bist_en_next;
    bist_men <= bist_men_next;
    bist_wen <= bist_men_next && write_op;
    bist_ren <= bist_men_next && !write_op;
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= write_op ? write_value : read_value;
  end

  assign bist_active = func_off;

  // Expected read data, aligned with the wrappers' read registers
  logic [BIST_READ_LATENCY:1] check_valid;
  logic [BIST_READ_LATENCY:1] check_value;
  logic [BIST_READ_LATENCY:1] check_upper;

  always_ff @(posedge clk) begin
    if (sreset) begin
      check_valid <= '0;
      check_value <= '0;
      check_upper <= '0;
    end else begin
      check_valid <= {check_valid[BIST_READ_LATENCY-1:1], bist_men & bist_ren};
      check_value <= {check_value[BIST_READ_LATENCY-1:1], bist_data};
      check_upper <= {check_upper[BIST_READ_LATENCY-1:1], bist_addr[8]};
    end
  end

  // Comparators
  // The 256-word macros take no part in the upper half of the sweep.
  logic        compare_full;
  logic        compare_lower;
  logic [31:0] expected;
  logic [MACRO_COUNT-1:0] mismatch;

  assign compare_full = check_valid[BIST_READ_LATENCY];
  assign compare_lower = check_valid[BIST_READ_LATENCY] && !check_upper[BIST_READ_LATENCY];
  assign expected = {32{check_value[BIST_READ_LATENCY]}};

  for (genvar band = 0; band < 2; band++) begin : g_skew
    assign mismatch[MACRO_SKEW + band] = compare_lower
      && (skew_a_dout[32*band +: 32] != expected || skew_b_dout[32*band +: 32] != expected);
  end

  for (genvar line = 0; line < 4; line++) begin : g_delay
    assign mismatch[MACRO_DELAY + line] = compare_full
      && (delay_a_dout[16*line +: 16] != expected[15:0] || delay_b_dout[16*line +: 16] != expected[15:0]);
  end

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    assign mismatch[MACRO_SLOT + slot] = compare_lower && slot_dout[16*slot +: 16] != expected[15:0];
  end

  // Status
  logic                   done;
  logic                   refused;
  logic [MACRO_COUNT-1:0] macro_fail;
  logic                   run_over;

  assign run_over = func_off && !func_off_next;
  assign bist_stop = run_over;

  always_ff @(posedge clk) begin
    if (sreset) begin
      done <= 1'b0;
      refused <= 1'b0;
      macro_fail <= '0;
      bist_end <= 1'b0;
    end else begin
      bist_end <= run_over;
      if (start_accepted) begin
        done <= 1'b0;
        refused <= 1'b0;
        macro_fail <= '0;
      end else begin
        if (start_edge) begin
          refused <= 1'b1;
        end
        if (run_over) begin
          done <= 1'b1;
        end
        macro_fail <= macro_fail | mismatch;
      end
    end
  end

  assign bist_status[0] = done;
  assign bist_status[1] = |macro_fail;
  assign bist_status[2] = refused;
  assign bist_status[3] = func_off;
  assign bist_status[4 +: MACRO_COUNT] = macro_fail;
  if (MACRO_COUNT < MACRO_BITS) begin : g_absent
    assign bist_status[19 -: MACRO_BITS - MACRO_COUNT] = '0;
  end

endmodule
