// Refill window

module refill_window #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  output logic               stall_window,
  input  logic               stall_param,
  input  logic               stall_output,
  input  logic [LANES-1:0]   refill_request,
  input  logic               beat_valid,
  input  logic [127:0]       beat_data,
  input  logic               beat_last,
  output logic               beat_take,
  input  logic               frame_reading_next,
  input  logic               frame_flush,
  output logic               window_loaded,
  output logic [255:0]       window,
  output logic [4*LANES-1:0] word_index,
  output logic [LANES-1:0]   word_zero,
  output logic               word_missing
);

  // Window counts
  logic [4:0]         available;
  logic [3:0]         reserved;
  logic [3:0]         reserve_pointer;
  logic               write_half;
  logic               beat_full;
  logic               stream_end;
  logic               free_half;
  logic               release_half;
  logic               advance;
  logic               landing;
  logic [4:0]         supply;

  // Reservations
  logic [3:0]         prefix [LANES+1];
  logic [3:0]         requested;
  logic [5:0]         remaining;
  logic               short_supply;
  logic [5:0]         supply_over;
  logic               left_to_half;
  logic               left_below_half;
  logic [3:0]         granted;
  logic [3:0]         pointer_next;
  logic [LANES-1:0]   zero_next;
  logic [4*LANES-1:0] index_next;

  // Next state
  logic [4:0]         available_next;
  logic               free_half_next;
  logic               release_half_next;
  logic               beat_full_next;
  logic               stream_end_next;
  logic               stall_next;

  // Register groups
  logic [127:0]       beat;
  logic               beat_clock;
  logic [1:0]         half_clock;
  logic [1:0]         half_load;
  logic               pick_clock;

  assign advance = ~(stall_window | stall_param | stall_output);

  // Land the beat where its half is free, counting the P8 group as free when P8 advances. Both free counts are
  // registered, because this decision also steers the stream buffer address late in the cycle.
  assign landing = beat_full & (free_half | (advance & release_half));
  assign beat_take = beat_valid & (~beat_full | landing);
  assign supply = available + {landing, 3'b000};

  // Count requests in lane order. The picks load only when the lanes advance, so they need no stall term.
  always_comb begin
    prefix[0] = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      prefix[lane + 1] = prefix[lane] + {3'b000, refill_request[lane]};
    end
  end

  // Give each requesting lane the next word, or a zero word past the end of the stream
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      index_next[4*lane +: 4] = reserve_pointer + prefix[lane];
      zero_next[lane] = refill_request[lane] & ({1'b0, prefix[lane]} >= supply);
    end
  end

  // Take the requested words, or all that are left past the end of the stream
  assign requested = prefix[LANES];
  assign remaining = {1'b0, supply} - {2'b00, requested};
  assign short_supply = remaining[5];

  // A short supply comes only after the last beat, and then nothing lands until the frame ends, so the pointer
  // is not used again and steps by the request count alone.
  always_comb begin
    if (!advance) begin
      granted = 4'd0;
      available_next = supply;
    end else if (short_supply) begin
      granted = supply[3:0];
      available_next = 5'd0;
    end else begin
      granted = requested;
      available_next = remaining[4:0];
    end
  end

  assign pointer_next = advance ? reserve_pointer + requested : reserve_pointer;

  // Compare the request count with the supply less eight, which is ready early, rather than wait for the
  // difference
  assign supply_over = {1'b0, supply} - 6'd8;
  assign left_to_half = supply_over[5] | ({2'b00, requested} >= supply_over);
  assign left_below_half = supply_over[5] | ({2'b00, requested} > supply_over);

  // Find the free slots of the next cycle. When the lanes advance, the words they take move from available to
  // reserved, so available plus reserved is the supply whatever they request.
  assign free_half_next = advance ? (supply <= 5'd8) : ({1'b0, supply} + {2'b00, reserved} <= 6'd8);
  assign release_half_next = advance ? left_to_half : (supply <= 5'd8);

  // Update the counts
  assign beat_full_next = beat_take | (beat_full & ~landing);
  assign stream_end_next = stream_end | (beat_take & beat_last);

  // Stall when fewer than eight words are left for the next cycle and more of the stream is to come
  assign stall_next = frame_reading_next & ~stream_end_next & ~beat_full_next & (advance ? left_below_half : (supply < 5'd8));

  always_ff @(posedge clk) begin
    if (reset || frame_flush) begin
      available <= 5'd0;
      reserved <= 4'd0;
      reserve_pointer <= 4'd0;
      write_half <= 1'b0;
      beat_full <= 1'b0;
      stream_end <= 1'b0;
      free_half <= 1'b1;
      release_half <= 1'b1;
      stall_window <= 1'b0;
    end else begin
      available <= available_next;
      if (advance) begin
        reserved <= granted;
      end
      reserve_pointer <= pointer_next;
      write_half <= write_half ^ landing;
      beat_full <= beat_full_next;
      stream_end <= stream_end_next;
      free_half <= free_half_next;
      release_half <= release_half_next;
      stall_window <= stall_next;
    end
  end

  // Report a reservation past the end of the stream
  always_ff @(posedge clk) begin
    if (reset) begin
      word_missing <= 1'b0;
    end else begin
      word_missing <= advance & (|zero_next);
    end
  end

  // Hold the next beat
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= beat_data;
  end

  // Write a landing beat into its half of the window
  assign half_load[0] = landing & ~write_half;
  assign half_load[1] = landing & write_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [127:0] words;

    clock_gate u_half_gate (
      .clk         (clk),
      .enable      (half_load[half]),
      .test_enable (scan_en),
      .gated_clk   (half_clock[half])
    );

    always_ff @(posedge half_clock[half]) begin
      words <= beat;
    end

    assign window[128*half +: 128] = words;
  end

  assign window_loaded = beat_full | (available != 5'd0);

  // Register the word picks with the window
  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    word_index <= index_next;
    word_zero <= zero_next;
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

  // Track every slot for the checks below
  logic [15:0] slot_filled;
  logic [15:0] slot_held;
  logic [15:0] slot_release;
  logic [15:0] slot_landing;
  logic [15:0] slot_reserve;

  assign slot_release = advance ? slot_held : 16'h0000;
  assign slot_landing = landing ? (write_half ? 16'hff00 : 16'h00ff) : 16'h0000;

  always_comb begin
    slot_reserve = 16'h0000;
    for (int lane = 0; lane < LANES; lane++) begin
      if (advance && refill_request[lane] && !zero_next[lane]) begin
        slot_reserve[index_next[4*lane +: 4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_flush) begin
      slot_filled <= 16'h0000;
      slot_held <= 16'h0000;
    end else begin
      slot_filled <= (slot_filled & ~slot_release) | slot_landing;
      if (advance) begin
        slot_held <= slot_reserve;
      end
    end
  end

  // Check that a beat lands only on freed slots and that words are reserved once, where they are
  assert property (@(posedge clk) disable iff (reset || !checks_on) (slot_landing & slot_filled & ~slot_release) == 16'h0000);
  assert property (@(posedge clk) disable iff (reset || !checks_on)
    (slot_reserve & ~((slot_filled & ~slot_held) | slot_landing)) == 16'h0000);
  assert property (@(posedge clk) disable iff (reset || !checks_on) $countones(slot_reserve) == int'(granted));
  assert property (@(posedge clk) disable iff (reset || !checks_on) $countones(slot_held) == int'(reserved));
  assert property (@(posedge clk) disable iff (reset || !checks_on)
    {write_half, 3'b000} == reserve_pointer + available[3:0] || stream_end && available == 5'd0 && !beat_full);
  assert property (@(posedge clk) disable iff (reset || !checks_on) free_half == ({1'b0, available} + {2'b00, reserved} <= 6'd8));
  assert property (@(posedge clk) disable iff (reset || !checks_on) release_half == (available <= 5'd8));
  assert property (@(posedge clk) disable iff (reset || !checks_on) advance && |zero_next |-> stream_end);
`endif

endmodule
