// Idle activity of a routed netlist
`timescale 1ps/1ps

module idle_power_tb;

  `include "stall_probe.svh"

  localparam int CLK_HIGH = 312;
  localparam int CLK_LOW = 313;
  localparam int RING_HALF = 10_000;
  localparam int RESET_RING_CYCLES = 10;
  localparam int FRAME_SYMBOLS = 1000;
  localparam int STREAM_BEATS = 48;
  localparam int RING_TRIES = 20;
  localparam int HOLD_TIMEOUT = 20_000;
  localparam int REPORTED_FAULTS = 4;

  int settle_cycles = 400;
  int window_cycles = 2000;
  int feed_window = 0;
  string vcd_file = "idle.vcd";

  // The clock is 312 ps high and 313 ps low, since the time step is 1 ps.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always #(RING_HALF) ring_clk = ~ring_clk;

  // Ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] stream_tdata = '0;
  logic         stream_tvalid = 1'b0;
  logic         stream_tlast = 1'b0;
  wire          stream_tready;
  logic [127:0] param_data = '0;
  logic         param_valid = 1'b0;
  wire          param_ready;
  wire  [63:0]  latent_data;
  wire          latent_valid;
  logic         latent_ready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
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

  // Collect every byte that leaves on the ring
  logic [7:0] ring_returned [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_returned.push_back(ring_out_data);
  end

  // Write one register, repeating the packet until the block accepts it
  task automatic ring_write(input logic [5:0] address, input logic [15:0] data);
    logic [7:0] packet [5];
    logic [7:0] answer;
    packet = '{8'h00, {2'b01, address}, data[15:8], data[7:0], 8'h00};
    for (int attempt = 1; attempt <= RING_TRIES; attempt++) begin
      ring_returned.delete();
      foreach (packet[index]) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = packet[index];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      repeat (3) @(negedge ring_clk);
      answer = ring_returned.size() == 5 ? ring_returned[4] : 8'hxx;
      $display("idle-power: ring write 0x%02h <= 0x%04h, attempt %0d, answer 0x%02h at %0.1f ns",
               address, data, attempt, answer, $realtime / 1000.0);
      if (answer === 8'h01) begin
        repeat (8) @(negedge ring_clk);
        return;
      end
      repeat (4) @(negedge ring_clk);
    end
    $error("IDLE-POWER-SIM FAIL: ring write 0x%02h not accepted in %0d attempts", address, RING_TRIES);
    $finish;
  endtask

  // Give every initial state a high half of 0x8000 or more, and the refill words a fixed pattern
  function automatic logic [15:0] stream_word(input int index);
    int unsigned hash;
    hash = (index + 1) * 32'h9e37_79b1;
    hash = hash ^ (hash >> 13);
    if (index < 80) return {1'b1, hash[14:0]};
    return hash[15:0];
  endfunction

  // Offer the frame's stream and wait until every beat is taken
  task automatic send_stream();
    int beat = 0;
    while (beat < STREAM_BEATS) begin
      @(negedge clk);
      stream_tvalid = 1'b1;
      stream_tlast = beat == STREAM_BEATS - 1;
      for (int word = 0; word < 8; word++) begin
        stream_tdata[16 * word +: 16] = stream_word(8 * beat + word);
      end
      if (stream_tready === 1'b1) beat++;
    end
    @(negedge clk);
    stream_tvalid = 1'b0;
    stream_tlast = 1'b0;
    stream_tdata = '0;
    $display("idle-power: %0d stream beats taken by %0.1f ns", STREAM_BEATS, $realtime / 1000.0);
  endtask

  // Count the cycles in which the block is not held for parameters
  int faults = 0;
  int watched = 0;

  task automatic check_held(input string phase);
    watched++;
    if (param_ready !== 1'b1 || latent_valid !== 1'b0 || stall_param !== 1'b1) begin
      faults++;
      if (faults <= REPORTED_FAULTS) begin
        $display("idle-power: not held in %s at %0.1f ns: param_ready %b latent_valid %b stall_param %b",
                 phase, $realtime / 1000.0, param_ready, latent_valid, stall_param);
      end
    end
  endtask

  initial begin
    int waited;
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("feed_window=%d", feed_window));
    $display("idle-power: clk %0d ps, ring_clk %0d ps, stall_param at %s", CLK_HIGH + CLK_LOW, 2 * RING_HALF,
             STALL_PARAM_FLOP);

    // Hold both resets for their minimum length and more
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("idle-power: resets released at %0.1f ns", $realtime / 1000.0);
    repeat (4) @(negedge ring_clk);

    // Configure a frame and let it start
    ring_write(6'h02, 16'(FRAME_SYMBOLS));
    ring_write(6'h00, 16'h0000);
    send_stream();

    // Wait for the parameter stall after the state load
    waited = 0;
    while (stall_param !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > HOLD_TIMEOUT) begin
        $error("IDLE-POWER-SIM FAIL: no parameter stall within %0d cycles of the stream", HOLD_TIMEOUT);
        $finish;
      end
    end
    $display("idle-power: parameter stall from %0.1f ns, %0d cycles after the stream", $realtime / 1000.0, waited);

    // Let the hold settle, then dump exactly the window's clock edges
    repeat (settle_cycles) begin
      @(negedge clk);
      check_held("settling");
    end
    $display("idle-power: dump of %0d cycles to %s from %0.1f ns", window_cycles, vcd_file, $realtime / 1000.0);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);

    // Offer parameter sets in the window only when asked, to see the check fail
    if (feed_window != 0) begin
      $display("idle-power: parameter sets offered in the window");
      param_valid = 1'b1;
    end
    for (int cycle = 0; cycle < window_cycles; cycle++) begin
      @(negedge clk);
      check_held("window");
      if (cycle % 500 == 0) $display("idle-power: window cycle %0d at %0.1f ns", cycle, $realtime / 1000.0);
    end
    $dumpflush;
    $display("idle-power: window ends at %0.1f ns, stream_tready %b", $realtime / 1000.0, stream_tready);

    if (faults == 0 && watched == settle_cycles + window_cycles) begin
      $display("IDLE-POWER-SIM PASS");
    end else begin
      $error("IDLE-POWER-SIM FAIL: block not held in %0d of %0d cycles", faults, watched);
    end
    $finish;
  end

endmodule
