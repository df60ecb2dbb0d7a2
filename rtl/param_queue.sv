// Parameter queue and lane delivery

module param_queue #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [16*LANES-1:0]   param_data,
  input  logic                  param_valid,
  output logic                  param_ready,
  input  logic                  stall_window,
  output logic                  stall_param,
  input  logic                  stall_output,
  input  logic [1:0]            issue_kind,
  input  logic                  symbol_phase_next,
  output logic [2*LANES-1:0]    step_kind,
  output logic [5*LANES-1:0]    step_class,
  output logic [11*LANES-1:0]   step_mean
);

  localparam logic [1:0] KIND_SYMBOL = 2'b11;

  // Queue entries
  logic [16*LANES-1:0] entry [4];
  logic [3:0]          entry_clock;
  logic [3:0]          entry_load;
  logic [1:0]          write_slot;
  logic [1:0]          read_slot;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic                empty_next;
  logic                full_next;
  logic                ready_q;
  logic                push;
  logic                pop;
  logic                advance;

  // Delivery registers
  logic [16*LANES-1:0] head;
  logic [LANES-1:0]    step_clock;

  assign advance = ~(stall_window | stall_param | stall_output);

  // Accept a parameter set
  assign param_ready = ready_q & ~reset;
  assign push = param_valid & param_ready;

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic [16*LANES-1:0] data;

    assign entry_load[slot] = push & (write_slot == slot);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      data <= param_data;
    end

    assign entry[slot] = data;
  end

  // Take the head for every symbol step issued
  assign pop = advance & (issue_kind == KIND_SYMBOL);
  assign head = entry[read_slot];

  // Count from registers first and let push and pop only pick the result, as param_valid comes late
  always_comb begin
    case ({push, pop})
      2'b10: begin
        count_next = count + 3'd1;
        empty_next = 1'b0;
        full_next = count == 3'd3;
      end
      2'b01: begin
        count_next = count - 3'd1;
        empty_next = count == 3'd1;
        full_next = 1'b0;
      end
      default: begin
        count_next = count;
        empty_next = count == 3'd0;
        full_next = count == 3'd4;
      end
    endcase
  end

  // Stall while a symbol step is due and the queue will be empty
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
      stall_param <= 1'b0;
    end else begin
      write_slot <= write_slot + {1'b0, push};
      read_slot <= read_slot + {1'b0, pop};
      count <= count_next;
      ready_q <= ~full_next;
      stall_param <= symbol_phase_next & empty_next;
    end
  end

  // Deliver the step to every lane, one register group per lane so that it can sit beside its lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  lane_class;
    logic [10:0] lane_mean;

    always_ff @(posedge clk) begin
      if (reset) begin
        step_kind[2*lane +: 2] <= 2'b00;
      end else if (advance) begin
        step_kind[2*lane +: 2] <= issue_kind;
      end
    end

    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (step_clock[lane])
    );

    always_ff @(posedge step_clock[lane]) begin
      lane_class <= head[16*lane+11 +: 5];
      lane_mean <= head[16*lane +: 11];
    end

    assign step_class[5*lane +: 5] = lane_class;
    assign step_mean[11*lane +: 11] = lane_mean;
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

  // Check the queue bounds
  assert property (@(posedge clk) disable iff (reset || !checks_on) pop |-> count != 3'd0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) push |-> count != 3'd4);
`endif

endmodule
