// Stream buffers and read side

module stream_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         handover,
  input  logic         handover_last,
  output logic [1:0]   buffer_handed,
  input  logic         beat_take,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         discard,
  input  logic         frame_flush,
  output logic         read_stopped
);

  // Buffer ownership
  logic [1:0]   handed;
  logic [7:0]   last_address [2];
  logic [1:0]   last_mark;
  logic [1:0]   release_buffer;
  logic [1:0]   handover_clock;

  // Read pointer
  logic         pointer_buffer;
  logic [7:0]   pointer_address;
  logic         output_valid;
  logic         stopped;
  logic         pointer_end;
  logic         pointer_tlast;
  logic         release_discard;
  logic         step;
  logic         next_buffer;
  logic [7:0]   next_address;
  logic         stop_set;

  // Memory ports
  logic         read_enable;
  logic [1:0]   ram_write;
  logic [1:0]   ram_read;
  logic [1:0]   read_done;
  logic [127:0] read_data [2];

  // Locate the beat at the pointer
  assign pointer_end = pointer_address == last_address[pointer_buffer];
  assign pointer_tlast = pointer_end & last_mark[pointer_buffer];

  // Step past a taken beat, or past a whole buffer while discarding
  assign release_discard = discard & ~stopped & handed[pointer_buffer];
  assign step = beat_take | release_discard;
  assign next_buffer = (pointer_end | release_discard) ? ~pointer_buffer : pointer_buffer;
  assign next_address = (pointer_end | release_discard) ? 8'd0 : pointer_address + 8'd1;
  assign stop_set = (beat_take & pointer_tlast) | (release_discard & last_mark[pointer_buffer]);

  // Release the buffer whose last beat is taken or discarded
  assign release_buffer[0] = step & (pointer_end | release_discard) & ~pointer_buffer;
  assign release_buffer[1] = step & (pointer_end | release_discard) & pointer_buffer;

  // Read the beat at the pointer again each cycle until it is taken, because the macro output is lost after an
  // edge that does not read.
  always_comb begin
    if (step) begin
      read_enable = handed[next_buffer] & ~discard & ~frame_flush & ~stopped & ~stop_set;
    end else begin
      read_enable = handed[pointer_buffer] & ~discard & ~frame_flush & ~stopped;
    end
  end

  // Hand buffers over and back
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [7:0] end_address;
    logic       end_mark;

    always_ff @(posedge clk) begin
      if (reset) begin
        handed[buffer] <= 1'b0;
      end else if (handover && write_buffer == buffer) begin
        handed[buffer] <= 1'b1;
      end else if (release_buffer[buffer]) begin
        handed[buffer] <= 1'b0;
      end
    end

    clock_gate u_handover_gate (
      .clk         (clk),
      .enable      (handover && write_buffer == buffer),
      .test_enable (scan_en),
      .gated_clk   (handover_clock[buffer])
    );

    always_ff @(posedge handover_clock[buffer]) begin
      end_address <= write_address;
      end_mark <= handover_last;
    end

    assign last_address[buffer] = end_address;
    assign last_mark[buffer] = end_mark;

    assign ram_write[buffer] = write_enable & (write_buffer == buffer);
    assign ram_read[buffer] = read_enable & ((step ? next_buffer : pointer_buffer) == buffer);

    stream_ram u_ram (
      .clk          (clk),
      .chip_enable  (ram_write[buffer] | ram_read[buffer]),
      .write_enable (ram_write[buffer]),
      .address      (ram_write[buffer] ? write_address : (step ? next_address : pointer_address)),
      .write_data   (write_data),
      .read_data    (read_data[buffer])
    );
  end

  assign buffer_handed = handed;

  // Move the pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_buffer <= 1'b0;
      pointer_address <= 8'd0;
      output_valid <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (step) begin
        pointer_buffer <= next_buffer;
        pointer_address <= next_address;
      end
      output_valid <= read_enable;
      stopped <= (stopped | stop_set) & ~frame_flush;
    end
  end

  // Note which memory was read, apart from the pointer, because this select drives the whole beat
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 2'b00;
    end else begin
      read_done <= ram_read;
    end
  end

  // Offer the beat
  assign beat_valid = output_valid & ~discard;
  assign beat_data = (read_data[0] & {128{read_done[0]}}) | (read_data[1] & {128{read_done[1]}});
  assign beat_last = pointer_tlast;
  assign read_stopped = stopped;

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

  // Check buffer ownership and the read again rule
  assert property (@(posedge clk) disable iff (reset || !checks_on) write_enable |-> !handed[write_buffer]);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (ram_read & ram_write) == 2'b00);
  assert property (@(posedge clk) disable iff (reset || !checks_on) beat_take |-> beat_valid);
  assert property (@(posedge clk) disable iff (reset || !checks_on)
    beat_valid && !beat_take && !frame_flush |-> ram_read[pointer_buffer] && !step);
`endif

endmodule
