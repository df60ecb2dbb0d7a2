// Frame sequence

module frame_control #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stall_window,
  input  logic             stall_param,
  input  logic             stall_output,
  input  logic             frame_hold,
  input  logic [15:0]      frame_symbols,
  input  logic             clear_error,
  input  logic             window_loaded,
  input  logic             read_stopped,
  input  logic             word_missing,
  input  logic [LANES-1:0] final_state_ok,
  output logic [1:0]       issue_kind,
  output logic             symbol_phase_next,
  output logic             frame_reading_next,
  output logic             discard,
  output logic             frame_flush,
  output logic             idle,
  output logic             frame_error
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_SYMBOL = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_FLUSH = 3'd4;
  localparam logic [2:0] PHASE_DISCARD = 3'd5;

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_BUBBLE = 2'b01;
  localparam logic [1:0] KIND_LOAD = 2'b10;
  localparam logic [1:0] KIND_SYMBOL = 2'b11;

  // Two passes of ten state slots
  localparam logic [15:0] LOAD_STEPS = 16'd20;
  localparam logic [15:0] DRAIN_STEPS = 16'd10;

  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic [15:0] steps_left;
  logic [15:0] steps_next;
  logic        last_step;
  logic        last_step_next;
  logic [15:0] symbols;
  logic        symbols_zero;
  logic        symbols_one;
  logic        advance;
  logic        frame_start;
  logic        drain_p0;
  logic        drain_p1;
  logic        check_fail;

  assign advance = ~(stall_window | stall_param | stall_output);

  // Start a frame once its first beat has been read, so the window stall cannot rise at the start
  assign frame_start = (phase == PHASE_IDLE) & ~frame_hold & window_loaded;

  // Step through the phases of a frame. The step count includes the current step, and the flag for its last
  // step is registered beside it, so the phase decision waits for no compare.
  always_comb begin
    phase_next = phase;
    steps_next = steps_left;
    last_step_next = last_step;
    case (phase)
      PHASE_IDLE: begin
        if (frame_start) begin
          phase_next = PHASE_LOAD;
          steps_next = LOAD_STEPS;
          last_step_next = 1'b0;
        end
      end
      PHASE_LOAD: begin
        if (advance && last_step && symbols_zero) begin
          phase_next = PHASE_DRAIN;
          steps_next = DRAIN_STEPS;
          last_step_next = 1'b0;
        end else if (advance && last_step) begin
          phase_next = PHASE_SYMBOL;
          steps_next = symbols;
          last_step_next = symbols_one;
        end else if (advance) begin
          steps_next = steps_left - 16'd1;
          last_step_next = steps_left == 16'd2;
        end
      end
      PHASE_SYMBOL: begin
        if (advance && last_step) begin
          phase_next = PHASE_DRAIN;
          steps_next = DRAIN_STEPS;
          last_step_next = 1'b0;
        end else if (advance) begin
          steps_next = steps_left - 16'd1;
          last_step_next = steps_left == 16'd2;
        end
      end
      PHASE_DRAIN: begin
        if (advance && last_step) begin
          phase_next = PHASE_FLUSH;
        end else if (advance) begin
          steps_next = steps_left - 16'd1;
          last_step_next = steps_left == 16'd2;
        end
      end
      PHASE_FLUSH: begin
        if (!drain_p0 && !drain_p1) begin
          phase_next = PHASE_DISCARD;
        end
      end
      PHASE_DISCARD: begin
        if (read_stopped) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      steps_left <= 16'd0;
      last_step <= 1'b0;
    end else begin
      phase <= phase_next;
      steps_left <= steps_next;
      last_step <= last_step_next;
    end
  end

  // Latch the frame length at frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      symbols <= 16'd0;
      symbols_zero <= 1'b1;
      symbols_one <= 1'b0;
    end else if (frame_start) begin
      symbols <= frame_symbols;
      symbols_zero <= frame_symbols == 16'd0;
      symbols_one <= frame_symbols == 16'd1;
    end
  end

  // Issue the step of the current phase
  always_comb begin
    case (phase)
      PHASE_LOAD: issue_kind = KIND_LOAD;
      PHASE_SYMBOL: issue_kind = KIND_SYMBOL;
      PHASE_DRAIN: issue_kind = KIND_BUBBLE;
      default: issue_kind = KIND_IDLE;
    endcase
  end

  assign symbol_phase_next = phase_next == PHASE_SYMBOL;
  assign frame_reading_next = (phase_next == PHASE_LOAD) | (phase_next == PHASE_SYMBOL) | (phase_next == PHASE_DRAIN);
  assign discard = phase == PHASE_DISCARD;
  assign frame_flush = (phase == PHASE_DISCARD) & read_stopped;
  assign idle = phase == PHASE_IDLE;

  // Follow drain steps to P1, where the lanes report their final states
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_p0 <= 1'b0;
      drain_p1 <= 1'b0;
    end else if (advance) begin
      drain_p0 <= phase == PHASE_DRAIN;
      drain_p1 <= drain_p0;
    end
  end

  assign check_fail = drain_p1 & ~(&final_state_ok);

  // Keep the error until it is cleared, and let a new error win over the clear
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
    end else if (word_missing || check_fail) begin
      frame_error <= 1'b1;
    end else if (clear_error) begin
      frame_error <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until a reset of 16 cycles or more. A shorter one, or a random start, does
  // not flush the registers that have no reset.
  logic checks_on;
  int unsigned reset_cycles;

  initial begin
    checks_on = 1'b0;
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 15) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // Check the phase encoding
  assert property (@(posedge clk) disable iff (reset || !checks_on) phase <= PHASE_DISCARD);
  assert property (@(posedge clk) disable iff (reset || !checks_on)
    (phase == PHASE_LOAD || phase == PHASE_SYMBOL || phase == PHASE_DRAIN) |-> last_step == (steps_left == 16'd1));
`endif

endmodule
