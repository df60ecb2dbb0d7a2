// Configuration registers and table staging

module config_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_request,
  input  logic [1:0]   cfg_kind,
  input  logic [5:0]   cfg_address,
  input  logic [15:0]  cfg_data,
  output logic         cfg_acknowledge,
  input  logic         idle,
  input  logic         frame_error,
  output logic [2:0]   status,
  output logic         frame_hold,
  output logic [15:0]  frame_symbols,
  output logic         clear_error,
  output logic         table_write,
  output logic [5:0]   table_address,
  output logic [255:0] table_data,
  output logic         midpoint_load
);

  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_COMMIT = 2'b10;
  localparam logic [5:0] CONTROL_ADDRESS = 6'h00;
  localparam logic [5:0] FRAME_SYMBOLS_ADDRESS = 6'h02;
  localparam logic [1:0] STAGE_PAGE = 2'b01;

  logic        request_synced;
  logic        request_start;
  logic        request_pending;
  logic [1:0]  request_kind;
  logic [5:0]  request_address;
  logic [15:0] request_data;
  logic        write_now;
  logic        commit_now;
  logic        control_write;

  logic [15:0] stage [16];

  // Synchronise the ring request
  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .data_in(cfg_request),
    .data_out(request_synced)
  );

  // Capture the held request fields. Their enable follows from the synchronised request, and
  // nothing else in this domain reads cfg_kind, cfg_address or cfg_data.
  assign request_start = request_synced && !cfg_acknowledge && !request_pending;

  always_ff @(posedge clk) begin
    if (request_start) begin
      request_kind <= cfg_kind;
      request_address <= cfg_address;
      request_data <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= request_start;
    end
  end

  // Acknowledge one cycle after capture
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_acknowledge <= 1'b0;
    end else if (request_pending) begin
      cfg_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      cfg_acknowledge <= 1'b0;
    end
  end

  // Decode the captured request
  assign write_now = request_pending && request_kind == KIND_WRITE;
  assign commit_now = request_pending && request_kind == KIND_COMMIT && frame_hold && idle;
  assign control_write = write_now && request_address == CONTROL_ADDRESS;

  // Write CONTROL and FRAME_SYMBOLS
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_hold <= 1'b1;
    end else if (control_write) begin
      frame_hold <= request_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_error <= 1'b0;
    end else begin
      clear_error <= control_write && request_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_symbols <= 16'h0000;
    end else if (write_now && request_address == FRAME_SYMBOLS_ADDRESS) begin
      frame_symbols <= request_data;
    end
  end

  // Write the staging word
  for (genvar j = 0; j < 16; j++) begin : g_stage
    always_ff @(posedge clk) begin
      if (write_now && request_address == {STAGE_PAGE, 4'(j)}) begin
        stage[j] <= request_data;
      end
    end

    assign table_data[16*j+15:16*j] = stage[j];
  end

  // Commit the staging word to every lane
  always_ff @(posedge clk) begin
    if (reset) begin
      table_write <= 1'b0;
      midpoint_load <= 1'b0;
    end else begin
      table_write <= commit_now;
      midpoint_load <= commit_now && request_address[0];
    end
  end

  assign table_address = request_address;

  // Register status for the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 3'b000;
    end else begin
      status <= {frame_hold && idle, frame_error, idle};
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

  // Check the staging word around a commit. The constraints give its path to the SRAM data pins
  // a one-cycle hold multicycle, which is safe only while this holds.
  staging_stable_around_commit: assert property (
    @(posedge clk) disable iff (reset || !checks_on)
    table_write || $past(table_write) |-> $stable(table_data)
  );
`endif

endmodule
