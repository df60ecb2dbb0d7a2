// Latent output queue

module latent_packer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [8*LANES-1:0]   lane_latent,
  input  logic                 lane_latent_valid,
  output logic [8*LANES-1:0]   latent_data,
  output logic                 latent_valid,
  input  logic                 latent_ready,
  output logic                 stall_output
);

  // Head register, which drives the port
  logic [8*LANES-1:0] head;
  logic [8*LANES-1:0] head_next;
  logic               head_clock;
  logic               head_valid;
  logic               head_valid_next;
  logic               head_load;

  // Three entries behind the head
  logic [8*LANES-1:0] entry [3];
  logic [8*LANES-1:0] oldest;
  logic [2:0]         entry_clock;
  logic [2:0]         entry_load;
  logic [1:0]         write_slot;
  logic [1:0]         read_slot;
  logic [1:0]         stored;
  logic               store_push;
  logic               store_pop;
  logic               any_stored;

  // Queue occupancy
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic [1:0]         stored_next;
  logic               stall_next;
  logic               push;
  logic               pop;

  // Accept every lane strobe, which the stall below keeps within four entries
  assign push = lane_latent_valid;
  assign pop = latent_valid & latent_ready;

  // Work out both outcomes from registers and pick one by the pop, since latent_ready arrives late. The head
  // refills from the oldest entry, or straight from the lanes when nothing is stored, and entries are stored
  // only behind a valid head.
  assign any_stored = stored != 2'd0;

  always_comb begin
    if (pop) begin
      head_load = any_stored | push;
      store_pop = any_stored;
      store_push = push & any_stored;
      head_valid_next = any_stored | push;
      stored_next = (any_stored & ~push) ? stored - 2'd1 : stored;
      count_next = push ? count : count - 3'd1;
      stall_next = push ? count >= 3'd3 : count >= 3'd4;
    end else begin
      head_load = ~head_valid & push;
      store_pop = 1'b0;
      store_push = push & head_valid;
      head_valid_next = head_valid | push;
      stored_next = (push & head_valid) ? stored + 2'd1 : stored;
      count_next = push ? count + 3'd1 : count;
      stall_next = push ? count >= 3'd2 : count >= 3'd3;
    end
  end
  always_comb begin
    case (read_slot)
      2'd0: oldest = entry[0];
      2'd1: oldest = entry[1];
      default: oldest = entry[2];
    endcase
  end

  assign head_next = (stored != 2'd0) ? oldest : lane_latent;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_next;
  end

  // Store behind the head
  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    logic [8*LANES-1:0] data;

    assign entry_load[slot] = store_push & (write_slot == slot);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      data <= lane_latent;
    end

    assign entry[slot] = data;
  end

  // Send the head
  assign latent_valid = head_valid & ~reset;
  assign latent_data = head;

  // Stall the lanes while one entry or less is free. One strobe can still be on its way from a lane when the
  // stall rises, and it takes the last entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      stored <= 2'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 3'd0;
      stall_output <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      stored <= stored_next;
      if (store_push) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (store_pop) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count_next;
      stall_output <= stall_next;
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

  // Check the queue bounds
  assert property (@(posedge clk) disable iff (reset || !checks_on) push && !pop |-> count != 3'd4);
  assert property (@(posedge clk) disable iff (reset || !checks_on) count == {2'b00, head_valid} + {1'b0, stored});
  assert property (@(posedge clk) disable iff (reset || !checks_on) store_push |-> stored != 2'd3);
  assert property (@(posedge clk) disable iff (reset || !checks_on) any_stored |-> head_valid);
`endif

endmodule
