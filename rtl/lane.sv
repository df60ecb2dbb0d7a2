// rANS decoder lane

module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall_window,
  input  logic         stall_param,
  input  logic         stall_output,
  input  logic [1:0]   step_kind,
  input  logic [4:0]   step_class,
  input  logic [10:0]  step_mean,
  input  logic [255:0] window,
  input  logic [3:0]   word_index,
  input  logic         word_zero,
  input  logic         table_write,
  input  logic [5:0]   table_address,
  input  logic [255:0] table_data,
  input  logic         midpoint_load,
  output logic         refill_request,
  output logic [7:0]   latent,
  output logic         latent_valid,
  output logic         final_state_ok
);

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_LOAD = 2'b10;
  localparam logic [1:0] KIND_SYMBOL = 2'b11;

  localparam int GROUPS = 12;
  localparam int GROUP_P0 = 0;
  localparam int GROUP_P1 = 1;
  localparam int GROUP_P2 = 2;
  localparam int GROUP_WORD = 3;
  localparam int GROUP_P3 = 4;
  localparam int GROUP_P4 = 5;
  localparam int GROUP_P5 = 6;
  localparam int GROUP_P6 = 7;
  localparam int GROUP_P7 = 8;
  localparam int GROUP_P8 = 9;
  localparam int GROUP_P9 = 10;
  localparam int GROUP_CONTROL = 11;

  // Step kinds and refill requests
  logic [1:0]  p1_kind;
  logic [1:0]  p2_kind;
  logic [1:0]  p3_kind;
  logic [1:0]  p4_kind;
  logic [1:0]  p5_kind;
  logic [1:0]  p6_kind;
  logic [1:0]  p7_kind;
  logic [1:0]  p8_kind;
  logic [1:0]  p9_kind;
  logic        p7_request;
  logic        p8_request;
  logic        p9_request;

  // Stage registers
  logic [31:0]  p0_state;
  logic [31:0]  p1_state;
  logic [4:0]   p1_class;
  logic         p1_half;
  logic [7:0]   p1_mean;
  logic         p1_final_ok;
  logic [31:0]  p2_state;
  logic         p2_half;
  logic [16:0]  p2_top;
  logic [7:0]   p2_mean;
  logic [255:0] p2_word;
  logic [31:0]  p3_state;
  logic [4:0]   p3_symbol;
  logic [15:0]  p3_lower;
  logic [16:0]  p3_upper;
  logic [7:0]   p3_mean;
  logic [8:0]   p4_one;
  logic [8:0]   p4_two;
  logic [8:0]   p4_negative;
  logic [16:0]  p4_freq;
  logic [31:0]  p4_offset;
  logic [7:0]   p4_latent;
  logic [31:0]  p5_sum;
  logic [31:0]  p5_carry;
  logic [31:0]  p5_offset;
  logic [31:0]  p6_state;
  logic [31:0]  p7_state;
  logic [31:0]  p8_state;
  logic [31:0]  p9_state;
  logic [15:0]  p9_word;
  logic [15:0]  midpoint [32];

  // Stall and clock enables
  logic              stall;
  logic              advance;
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  assign group_valid[GROUP_P0] = p9_kind != KIND_IDLE;
  assign group_valid[GROUP_P1] = step_kind != KIND_IDLE;
  assign group_valid[GROUP_P2] = p1_kind != KIND_IDLE;
  assign group_valid[GROUP_WORD] = p1_kind == KIND_SYMBOL;
  assign group_valid[GROUP_P3] = p2_kind != KIND_IDLE;
  assign group_valid[GROUP_P4] = p3_kind != KIND_IDLE;
  assign group_valid[GROUP_P5] = p4_kind != KIND_IDLE;
  assign group_valid[GROUP_P6] = p5_kind != KIND_IDLE;
  assign group_valid[GROUP_P7] = p6_kind != KIND_IDLE;
  assign group_valid[GROUP_P8] = p7_kind != KIND_IDLE;
  assign group_valid[GROUP_P9] = p8_kind != KIND_IDLE;
  assign group_valid[GROUP_CONTROL] = 1'b1;

  stall_control #(
    .GROUPS (GROUPS)
  ) u_stall_control (
    .stall_window (stall_window),
    .stall_param  (stall_param),
    .stall_output (stall_output),
    .group_valid  (group_valid),
    .stall        (stall),
    .advance      (advance),
    .group_enable (group_enable)
  );

  // Gate each register group
  // The control group also opens during reset, so its synchronous reset takes effect under a stall.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_gate
    logic enable;

    if (g == GROUP_CONTROL) begin : g_control
      assign enable = group_enable[g] | rst;
    end else begin : g_data
      assign enable = group_enable[g];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // Shift step kinds and requests
  always_ff @(posedge group_clk[GROUP_CONTROL]) begin
    if (rst) begin
      p1_kind <= KIND_IDLE;
      p2_kind <= KIND_IDLE;
      p3_kind <= KIND_IDLE;
      p4_kind <= KIND_IDLE;
      p5_kind <= KIND_IDLE;
      p6_kind <= KIND_IDLE;
      p7_kind <= KIND_IDLE;
      p8_kind <= KIND_IDLE;
      p9_kind <= KIND_IDLE;
      p7_request <= 1'b0;
      p8_request <= 1'b0;
      p9_request <= 1'b0;
    end else begin
      p1_kind <= step_kind;
      p2_kind <= p1_kind;
      p3_kind <= p2_kind;
      p4_kind <= p3_kind;
      p5_kind <= p4_kind;
      p6_kind <= p5_kind;
      p7_kind <= p6_kind;
      p8_kind <= p7_kind;
      p9_kind <= p8_kind;
      p7_request <= (p6_kind == KIND_LOAD) | ((p6_kind == KIND_SYMBOL) & (p6_state[31:16] == 16'h0000));
      p8_request <= p7_request;
      p9_request <= p8_request;
    end
  end

  assign refill_request = p7_request;

  // Load midpoint entries from a half 1 commit
  for (genvar c = 0; c < 32; c++) begin : g_midpoint
    logic        entry_clk;
    logic [15:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write & midpoint_load & (table_address[5:1] == c)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= table_data[15:0];
    end

    assign midpoint[c] = entry;
  end

  // P0: midpoint lookup and table address
  logic [15:0] p0_slot;
  logic [31:0] p0_above;
  logic        p0_half;
  logic        p0_round_up;
  logic [7:0]  p0_mean;
  logic [5:0]  ram_address;

  assign p0_slot = p0_state[15:0];

  // Compare the slot with every midpoint before the class arrives
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      p0_above[c] = p0_slot >= midpoint[c];
    end
  end

  assign p0_half = p0_above[step_class];

  // Round the mean half away from zero
  assign p0_round_up = step_mean[3] & (~step_mean[10] | (step_mean[2:0] != 3'd0));
  assign p0_mean = {step_mean[10], step_mean[10:4]} + {7'd0, p0_round_up};

  // Re-read P1's entry while stalled so the word still belongs to P1 when the stall ends
  // The stall arrives late, so it drives only the last select. A commit overrides it through both arms.
  logic [5:0] p0_address;
  logic [5:0] hold_address;

  assign p0_address = table_write ? table_address : {step_class, p0_half};
  assign hold_address = table_write ? table_address : {p1_class, p1_half};
  assign ram_address = stall ? hold_address : p0_address;

  always_ff @(posedge group_clk[GROUP_P1]) begin
    p1_state <= p0_state;
    p1_class <= step_class;
    p1_half <= p0_half;
    p1_mean <= p0_mean;
    p1_final_ok <= p0_state == 32'h0001_0000;
  end

  assign final_state_ok = p1_final_ok;

  // P1: table read
  logic [255:0] ram_word;

  cdf_ram u_cdf_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (table_write),
    .address    (ram_address),
    .write_data (table_data),
    .read_data  (ram_word)
  );

  // Look up the midpoint value as the upper bound of symbol 15
  always_ff @(posedge group_clk[GROUP_P2]) begin
    p2_state <= p1_state;
    p2_half <= p1_half;
    p2_top <= p1_half ? 17'h10000 : {1'b0, midpoint[p1_class]};
    p2_mean <= p1_mean;
  end

  always_ff @(posedge group_clk[GROUP_WORD]) begin
    p2_word <= ram_word;
  end

  // P2: sixteen compares and bound select
  logic [15:0] p2_bound [16];
  logic [16:0] p2_next [16];
  logic [15:0] p2_at_or_above;
  logic [15:0] p2_hit;
  logic [15:0] p2_lower;
  logic [16:0] p2_upper;
  logic [3:0]  p2_index;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      p2_bound[j] = p2_word[16*j +: 16];
      p2_at_or_above[j] = p2_state[15:0] >= p2_bound[j];
    end
  end

  // Pick the last bound at or below the slot
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      p2_next[j] = {1'b0, p2_bound[j+1]};
      p2_hit[j] = p2_at_or_above[j] & ~p2_at_or_above[j+1];
    end
    p2_next[15] = p2_top;
    p2_hit[15] = p2_at_or_above[15];
  end

  always_comb begin
    p2_lower = '0;
    p2_upper = '0;
    p2_index = '0;
    for (int j = 0; j < 16; j++) begin
      p2_lower = p2_lower | (p2_bound[j] & {16{p2_hit[j]}});
      p2_upper = p2_upper | (p2_next[j] & {17{p2_hit[j]}});
      p2_index = p2_index | (4'(j) & {4{p2_hit[j]}});
    end
  end

  always_ff @(posedge group_clk[GROUP_P3]) begin
    p3_state <= p2_state;
    p3_symbol <= {p2_half, p2_index};
    p3_lower <= p2_lower;
    p3_upper <= p2_upper;
    p3_mean <= p2_mean;
  end

  // P3: frequency, offset and latent
  logic        p3_decode;
  logic [16:0] p3_freq;
  logic [15:0] p3_offset;
  logic [8:0]  p3_sum;
  logic        p3_overflow;
  logic [7:0]  p3_latent;

  assign p3_decode = p3_kind == KIND_SYMBOL;
  assign p3_freq = p3_upper - {1'b0, p3_lower};
  assign p3_offset = p3_state[15:0] - p3_lower;

  // Add the rounded mean to the signed bin and saturate to int8
  // The sum stays within -80 to 79, so the saturation never acts and is written without a branch.
  assign p3_sum = {4'd0, p3_symbol} - 9'd16 + {p3_mean[7], p3_mean};
  assign p3_overflow = p3_sum[8] ^ p3_sum[7];
  assign p3_latent = (p3_sum[7:0] & {8{~p3_overflow}}) | ({p3_sum[8], {7{~p3_sum[8]}}} & {8{p3_overflow}});

  // Recode the upper state half into radix-4 Booth digits
  // Steps without a symbol get zero digits, so their rows are exactly zero and the state passes in the offset.
  logic [18:0] p3_multiplier;
  logic [8:0]  p3_one;
  logic [8:0]  p3_two;
  logic [8:0]  p3_negative;

  assign p3_multiplier = {2'b00, p3_state[31:16], 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [2:0] triple;

      triple = p3_multiplier[2*i +: 3];
      p3_one[i] = p3_decode & (triple[1] ^ triple[0]);
      p3_two[i] = p3_decode & ((triple == 3'b100) | (triple == 3'b011));
      p3_negative[i] = p3_decode & triple[2] & ~(triple[1] & triple[0]);
    end
  end

  always_ff @(posedge group_clk[GROUP_P4]) begin
    p4_one <= p3_one;
    p4_two <= p3_two;
    p4_negative <= p3_negative;
    p4_freq <= p3_freq;
    p4_offset <= p3_decode ? {16'd0, p3_offset} : p3_state;
    p4_latent <= p3_latent;
  end

  // Clear the strobe on every edge, so it stays ungated
  always_ff @(posedge clk) begin
    if (rst) begin
      latent_valid <= 1'b0;
    end else begin
      latent_valid <= advance & p3_decode;
    end
  end

  assign latent = p4_latent;

  // P4: radix-4 Booth partial products
  // Rows are kept modulo 2^32 because the new state always fits in 32 bits.
  logic [31:0] p4_row [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [31:0] magnitude;

      magnitude = ({15'd0, p4_freq} & {32{p4_one[i]}}) | ({14'd0, p4_freq, 1'b0} & {32{p4_two[i]}});
      p4_row[i] = (magnitude ^ {32{p4_negative[i]}}) << (2 * i);
    end

    // Add each negative row's one in the free low bits of the next row
    for (int i = 1; i < 9; i++) begin
      p4_row[i][2*i-2] = p4_negative[i-1];
    end
  end

  // Compress nine rows to two
  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [31:0] p4_level1 [6];
  logic [31:0] p4_level2 [4];
  logic [31:0] p4_level3 [3];
  logic [31:0] p4_level4 [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      p4_level1[2*i] = p4_row[3*i] ^ p4_row[3*i+1] ^ p4_row[3*i+2];
      p4_level1[2*i+1] = majority(p4_row[3*i], p4_row[3*i+1], p4_row[3*i+2]) << 1;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      p4_level2[2*i] = p4_level1[3*i] ^ p4_level1[3*i+1] ^ p4_level1[3*i+2];
      p4_level2[2*i+1] = majority(p4_level1[3*i], p4_level1[3*i+1], p4_level1[3*i+2]) << 1;
    end
  end

  assign p4_level3[0] = p4_level2[0] ^ p4_level2[1] ^ p4_level2[2];
  assign p4_level3[1] = majority(p4_level2[0], p4_level2[1], p4_level2[2]) << 1;
  assign p4_level3[2] = p4_level2[3];

  assign p4_level4[0] = p4_level3[0] ^ p4_level3[1] ^ p4_level3[2];
  assign p4_level4[1] = majority(p4_level3[0], p4_level3[1], p4_level3[2]) << 1;

  always_ff @(posedge group_clk[GROUP_P5]) begin
    p5_sum <= p4_level4[0];
    p5_carry <= p4_level4[1];
    p5_offset <= p4_offset;
  end

  // P5: final add with the offset
  logic [31:0] p5_partial_sum;
  logic [31:0] p5_partial_carry;

  assign p5_partial_sum = p5_sum ^ p5_carry ^ p5_offset;
  assign p5_partial_carry = majority(p5_sum, p5_carry, p5_offset) << 1;

  // Add the halves apart and select the upper half by the lower carry
  // The first load leaves the upper half unknown in simulation, and one wide sum would spread that to the lower half.
  logic [16:0] p5_low;
  logic [15:0] p5_high;
  logic [15:0] p5_high_plus_one;

  assign p5_low = {1'b0, p5_partial_sum[15:0]} + {1'b0, p5_partial_carry[15:0]};
  assign p5_high = p5_partial_sum[31:16] + p5_partial_carry[31:16];
  assign p5_high_plus_one = p5_partial_sum[31:16] + p5_partial_carry[31:16] + 16'd1;

  always_ff @(posedge group_clk[GROUP_P6]) begin
    p6_state[15:0] <= p5_low[15:0];
    p6_state[31:16] <= p5_low[16] ? p5_high_plus_one : p5_high;
  end

  // P6: refill request, registered with the step kinds
  always_ff @(posedge group_clk[GROUP_P7]) begin
    p7_state <= p6_state;
  end

  // P7: word reservation in the hub
  always_ff @(posedge group_clk[GROUP_P8]) begin
    p8_state <= p7_state;
  end

  // P8: word select from the window
  logic [15:0] p8_quarter [4];
  logic [15:0] p8_word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      p8_quarter[q] = window[64*q + 16*word_index[1:0] +: 16];
    end
  end

  assign p8_word = word_zero ? 16'h0000 : p8_quarter[word_index[3:2]];

  always_ff @(posedge group_clk[GROUP_P9]) begin
    p9_state <= p8_state;
    p9_word <= p8_word;
  end

  // P9: shift in the refill word
  always_ff @(posedge group_clk[GROUP_P0]) begin
    if (p9_request) begin
      p0_state <= {p9_state[15:0], p9_word};
    end else begin
      p0_state <= p9_state;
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
    if (!rst) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 15) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // Check that P2's word is the table entry of P2's own step
  // The word loaded into P2 must come from a read of P1's own entry, it must stay put while the step waits
  // in P2, and no commit may change the table under a symbol step. Together these hold P2's word equal to
  // the entry at P2's {class, half} without a reference into the macro.
  property word_read_for_own_step;
    @(posedge clk) disable iff (rst || !checks_on)
    (p1_kind == KIND_SYMBOL) && advance |-> ($past(ram_address) == {p1_class, p1_half}) && !$past(table_write);
  endproperty

  property word_held_while_stalled;
    @(posedge clk) disable iff (rst || !checks_on)
    (p2_kind == KIND_SYMBOL) && stall |=> $stable(p2_word);
  endproperty

  property no_commit_under_symbols;
    @(posedge clk) disable iff (rst || !checks_on)
    table_write |-> (step_kind != KIND_SYMBOL) && (p1_kind != KIND_SYMBOL) && (p2_kind != KIND_SYMBOL);
  endproperty

  assert property (word_read_for_own_step);
  assert property (word_held_while_stalled);
  assert property (no_commit_under_symbols);
`endif

endmodule
