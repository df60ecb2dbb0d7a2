// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam int EXTRA_SHIFTS = 128;
  localparam int REPORTED_MISMATCHES = 4;

  // Both clocks at the shift rate, in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(HALF_PERIOD) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // Ports. The functional inputs stay unknown, since the shift must not depend on them.
  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] stream_tdata;
  logic         stream_tvalid;
  logic         stream_tlast;
  wire          stream_tready;
  logic [127:0] param_data;
  logic         param_valid;
  wire          param_ready;
  wire  [63:0]  latent_data;
  wire          latent_valid;
  logic         latent_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  rans_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .stream_tdata   (stream_tdata),
    .stream_tvalid  (stream_tvalid),
    .stream_tlast   (stream_tlast),
    .stream_tready  (stream_tready),
    .param_data     (param_data),
    .param_valid    (param_valid),
    .param_ready    (param_ready),
    .latent_data    (latent_data),
    .latent_valid   (latent_valid),
    .latent_ready   (latent_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "cdf_rams.svh"

  // Watch the CDF SRAM write enables at every rising edge while scan_en is high. Each enable is
  // taken as it stands before the edge, as the macro latches it, and an unknown one counts as a
  // write, since the start state on the tester is arbitrary.
  int shift_cycle = 0;
  int writes [CDF_RAMS];

  always @(posedge clk) begin
    logic [CDF_RAMS-1:0] write_enables;
    if ($sampled(scan_en) === 1'b1) begin
      shift_cycle++;
      write_enables = $sampled(cdf_ram_write);
      for (int ram = 0; ram < CDF_RAMS; ram++) begin
        if (write_enables[ram] !== 1'b0) begin
          writes[ram]++;
          $display("SCAN-SHIFT write: %s we_in %b at %0.1f ns, shift cycle %0d, enable from %s",
                   CDF_RAM_NAMES[ram], write_enables[ram], $realtime, shift_cycle, CDF_RAM_SOURCES[ram]);
        end
      end
    end
  end

  // Pattern bit of a chain at a shift, different for every chain
  function automatic bit pattern(input int chain, input int shift);
    int unsigned hash;
    hash = shift * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int longest = 0;
  int shifts;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int failures = 0;
  int written = 0;

  // Compare the scan outputs after a shift edge. Before a chain has shifted its own length,
  // its output still comes from the unknown start state.
  task automatic check_outputs(input int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic expected;
      source = edge_count - CHAIN_LENGTH[chain];
      if (source < 0) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
        continue;
      end
      expected = pattern(chain, source) ^ CHAIN_INVERTS[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORTED_MISMATCHES) begin
          $display("SCAN-SHIFT mismatch: chain %0d after %0d shifts gives %b, expected %b",
                   chain, edge_count, scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    shifts = longest + EXTRA_SHIFTS;
    $display("scan-shift: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, longest, shifts,
             2 * HALF_PERIOD);

    // Shift with scan_en held high, driving each bit at the falling edge
    scan_en = 1'b1;
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      if (shift > 0) check_outputs(shift);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
      if (shift % 200 == 0) $display("scan-shift: shift %0d at %0.1f ns", shift, $realtime);
    end
    @(negedge clk);
    check_outputs(shifts);

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %2d: %4d flops, %s, %0d bits compared, %0d mismatches, %0d defined early",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "not inverted", compared[chain],
               mismatches[chain], early[chain]);
      if (CHAIN_LENGTH[chain] == 0 || compared[chain] < EXTRA_SHIFTS || mismatches[chain] > 0 || early[chain] > 0) begin
        failures++;
      end
    end

    // Report every CDF SRAM
    for (int ram = 0; ram < CDF_RAMS; ram++) begin
      $display("scan-shift: %s: write enable high or unknown in %0d of %0d shift cycles", CDF_RAM_NAMES[ram],
               writes[ram], shift_cycle);
      if (writes[ram] > 0) written++;
    end
    if (CDF_RAMS < CDF_RAMS_EXPECTED) begin
      $display("scan-shift: %0d CDF SRAMs watched, expected %0d", CDF_RAMS, CDF_RAMS_EXPECTED);
      failures++;
    end
    if (shift_cycle < shifts) begin
      $display("scan-shift: write enables watched in %0d shift cycles, expected %0d", shift_cycle, shifts);
      failures++;
    end
    if (failures == 0 && written == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("SCAN-SHIFT FAIL: %0d chain or watch faults, %0d CDF SRAMs written during shift", failures, written);
    end
    $finish;
  end

endmodule
