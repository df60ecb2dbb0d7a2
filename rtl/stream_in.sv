// Stream input and buffer write side

module stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] stream_tdata,
  input  logic         stream_tvalid,
  input  logic         stream_tlast,
  output logic         stream_tready,
  input  logic [1:0]   buffer_handed,
  output logic         write_enable,
  output logic         write_buffer,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         handover,
  output logic         handover_last
);

  // Input entries
  logic [128:0] entry [2];
  logic [1:0]   entry_clock;
  logic [1:0]   entry_load;
  logic         entry_write_slot;
  logic         entry_read_slot;
  logic [1:0]   entry_count;
  logic [1:0]   entry_count_next;
  logic         ready_q;
  logic         push;
  logic         pop;

  // Write side
  logic         current_buffer;
  logic [7:0]   current_address;
  logic         beat_last;
  logic         buffer_end;

  // Accept a beat
  assign stream_tready = ready_q & ~reset;
  assign push = stream_tvalid & stream_tready;

  // Store it in the free entry
  assign entry_load[0] = push & ~entry_write_slot;
  assign entry_load[1] = push & entry_write_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic [128:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      data <= {stream_tlast, stream_tdata};
    end

    assign entry[slot] = data;
  end

  // Write the oldest entry while its buffer belongs to the write side
  assign pop = (entry_count != 2'd0) & ~buffer_handed[current_buffer];
  assign beat_last = entry[entry_read_slot][128];
  assign buffer_end = beat_last | (current_address == 8'hff);

  assign write_enable = pop;
  assign write_buffer = current_buffer;
  assign write_address = current_address;
  assign write_data = entry[entry_read_slot][127:0];
  assign handover = pop & buffer_end;
  assign handover_last = beat_last;

  // Count entries and register the ready
  assign entry_count_next = entry_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= 2'd0;
      entry_write_slot <= 1'b0;
      entry_read_slot <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      entry_write_slot <= entry_write_slot ^ push;
      entry_read_slot <= entry_read_slot ^ pop;
      ready_q <= entry_count_next != 2'd2;
    end
  end

  // Step the write pointer and switch buffers at a handover
  always_ff @(posedge clk) begin
    if (reset) begin
      current_buffer <= 1'b0;
      current_address <= 8'd0;
    end else if (pop) begin
      if (buffer_end) begin
        current_buffer <= ~current_buffer;
        current_address <= 8'd0;
      end else begin
        current_address <= current_address + 8'd1;
      end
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

  // Check the entry count
  assert property (@(posedge clk) disable iff (reset || !checks_on) entry_count <= 2'd2);
  assert property (@(posedge clk) disable iff (reset || !checks_on) push |-> entry_count != 2'd2);
`endif

endmodule
