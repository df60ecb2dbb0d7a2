// Unknown outputs after reset
`timescale 1ns/1fs

module reset_xcheck_tb;

  localparam int LANES = 8;
  localparam realtime CLK_HALF = 0.344825;
  localparam realtime RING_HALF = 10.0;
  localparam realtime RING_OFFSET = 3.7;
  localparam realtime RESET_LENGTH = 160.0;
  localparam int FRAME_SYMBOLS = 10;
  localparam int STREAM_BEATS = 30;
  localparam int IDLE_CYCLES = 2000;
  localparam int TAIL_CYCLES = 2000;
  localparam realtime FRAME_TIMEOUT = 40000.0;
  localparam realtime RUN_TIMEOUT = 200000.0;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // Offset the ring clock by 3.7 ns. Twenty-nine clk periods come within 0.15 ps of one ring
  // period, so without it the rising edges of both clocks would meet at every ring cycle.
  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Ports, all unknown until driven
  logic                rst_n;
  logic                ring_rst_n;
  logic [127:0]        stream_tdata;
  logic                stream_tvalid;
  logic                stream_tlast;
  wire                 stream_tready;
  logic [16*LANES-1:0] param_data;
  logic                param_valid;
  wire                 param_ready;
  wire  [8*LANES-1:0]  latent_data;
  wire                 latent_valid;
  logic                latent_ready;
  logic [7:0]          ring_in_data;
  logic                ring_in_valid;
  wire  [7:0]          ring_out_data;
  wire                 ring_out_valid;
  logic                scan_en;
  logic [19:0]         scan_in;
  wire  [19:0]         scan_out;

  rans_decoder #(
    .LANES (LANES)
  ) dut (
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

  // Run settings
  realtime start_time = 3.1;
  realtime core_lag = 0.0;
  realtime ring_lag = 0.0;
  bit      core_checking = 1'b0;
  bit      ring_checking = 1'b0;
  bit      traffic = 1'b0;
  int      failures = 0;
  int      core_checks = 0;
  int      ring_checks = 0;
  int      latent_beats = 0;
  int      ring_bytes = 0;
  int      tready_cycles = 0;
  int      pready_cycles = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("RESET-XCHECK FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(stream_tready)) fail($sformatf("stream_tready is %b", stream_tready));
      if ($isunknown(param_ready)) fail($sformatf("param_ready is %b", param_ready));
      if ($isunknown(latent_valid)) fail($sformatf("latent_valid is %b", latent_valid));
      if (latent_valid === 1'b1 && $isunknown(latent_data)) begin
        fail($sformatf("latent_data is %h while latent_valid", latent_data));
      end
      if (latent_valid === 1'b1 && latent_ready === 1'b1) begin
        if (latent_beats == 0) $display("reset-xcheck: first latent beat at %0.3f ns", $realtime);
        latent_beats++;
      end
      if (stream_tready === 1'b1) tready_cycles++;
      if (param_ready === 1'b1) pready_cycles++;
    end
  end

`ifdef SRAM_CLOCK_GATES
  // Check the SRAM clock gates' enables in the middle of every clk cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cdf_gate
    always @(negedge clk) begin
      if (core_checking && $isunknown(dut.g_lane[lane].u_lane.u_cdf_ram.u_clock_gate.enable)) begin
        fail($sformatf("the clock gate enable of lane %0d's CDF SRAM is %b", lane,
          dut.g_lane[lane].u_lane.u_cdf_ram.u_clock_gate.enable));
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stream_gate
    always @(negedge clk) begin
      if (core_checking && $isunknown(dut.u_stream_buffer.g_buffer[buffer].u_ram.u_clock_gate.enable)) begin
        fail($sformatf("the clock gate enable of stream buffer %0d is %b", buffer,
          dut.u_stream_buffer.g_buffer[buffer].u_ram.u_clock_gate.enable));
      end
    end
  end
`endif

  // Check the ring outputs in the middle of every ring_clk cycle
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is %h while ring_out_valid", ring_out_data));
      end
      if (ring_out_valid === 1'b1) ring_bytes++;
    end
  end

  // Collect each packet that comes back off the ring
  byte unsigned returned [$];
  byte unsigned last_packet [$];
  event         packet_returned;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      returned.push_back(ring_out_data);
    end else if (returned.size() > 0) begin
      last_packet = returned;
      returned.delete();
      -> packet_returned;
    end
  end

  // Send one packet and return its answer byte
  task automatic send_packet(input byte unsigned bytes [$], output byte unsigned answer);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
    @(packet_returned);
    answer = last_packet[last_packet.size() - 1];
    repeat (2) @(posedge ring_clk);
  endtask

  // Repeat a packet for node 0 until it is accepted
  task automatic send_until_accepted(input byte unsigned bytes [$]);
    byte unsigned answer;
    for (int attempt = 0; attempt < 100; attempt++) begin
      send_packet(bytes, answer);
      if (answer == 8'h01) return;
    end
    fail($sformatf("packet with command %h refused 100 times", bytes[1]));
  endtask

  task automatic write_register(input bit [5:0] address, input bit [15:0] value);
    send_until_accepted('{8'h00, {2'b01, address}, value[15:8], value[7:0], 8'h00});
  endtask

  task automatic commit(input bit [4:0] class_number, input bit half);
    send_until_accepted('{8'h00, {2'b10, class_number, half}, 8'h00});
  endtask

  // Load class 0 with equal bounds, then start one frame
  task automatic configure();
    byte unsigned answer;
    send_packet('{8'h00, 8'h01, 8'h00, 8'h00, 8'h00}, answer);
    send_packet('{8'h01, 8'h40, 8'h12, 8'h34, 8'h00}, answer);
    for (int half = 0; half < 2; half++) begin
      for (int j = 0; j < 16; j++) begin
        write_register(6'h10 + 6'(j), 16'((16 * half + j) * 2048));
      end
      commit(5'd0, half[0]);
    end
    write_register(6'h02, 16'(FRAME_SYMBOLS));
    write_register(6'h00, 16'h0000);
    $display("reset-xcheck: table and frame configured at %0.1f ns", $realtime);
  endtask

  // Stream source. The header loads every state with 2^16, and the data is held unknown
  // between beats.
  int stream_beat = 0;

  function automatic logic [15:0] stream_word(input int index);
    if (index < 80) return 16'h0001;
    if (index < 160) return 16'h0000;
    return 16'(index * 16'h9e37 + 16'h0b5d);
  endfunction

  always @(posedge clk) begin
    if (traffic && (stream_tvalid !== 1'b1 || stream_tready === 1'b1)) begin
      if (stream_beat < STREAM_BEATS) begin
        stream_tvalid <= 1'b1;
        stream_tlast <= stream_beat == STREAM_BEATS - 1;
        for (int w = 0; w < 8; w++) begin
          stream_tdata[16*w +: 16] <= stream_word(8 * stream_beat + w);
        end
        stream_beat++;
      end else begin
        stream_tvalid <= 1'b0;
        stream_tlast <= 1'b0;
        stream_tdata <= 'x;
      end
    end
  end

  // Parameter source, class 0 in every lane
  int param_beat = 0;

  always @(posedge clk) begin
    if (traffic && (param_valid !== 1'b1 || param_ready === 1'b1)) begin
      if (param_beat < FRAME_SYMBOLS) begin
        param_valid <= 1'b1;
        for (int l = 0; l < LANES; l++) begin
          param_data[16*l +: 16] <= {5'd0, 11'(param_beat * 37 - l * 19)};
        end
        param_beat++;
      end else begin
        param_valid <= 1'b0;
        param_data <= 'x;
      end
    end
  end

  // Throttle the latent output
  int unsigned ready_pattern = 32'h1234_5678;

  always @(posedge clk) begin
    if (traffic) begin
      ready_pattern = {ready_pattern[30:0], ready_pattern[31] ^ ready_pattern[21] ^ ready_pattern[1] ^ ready_pattern[0]};
      latent_ready <= ready_pattern[0] | ready_pattern[3];
    end
  end

  // End a run that hangs
  initial begin
    #(RUN_TIMEOUT);
    $error("RESET-XCHECK FAIL: no end after %0.0f ns", RUN_TIMEOUT);
    $finish;
  end

  // Sequence
  initial begin
    void'($value$plusargs("start_ns=%f", start_time));
    void'($value$plusargs("core_lag_ns=%f", core_lag));
    void'($value$plusargs("ring_lag_ns=%f", ring_lag));
    $display("reset-xcheck: resets asserted at %0.4f ns, released %0.1f ns (core) and %0.1f ns (ring) later",
             start_time, RESET_LENGTH + core_lag, RESET_LENGTH + ring_lag);

    // Keep the design's assertions quiet until the resets have reached its registers, because
    // they are disabled by the synchronised resets, which are unknown at power-up
    $assertoff(0, dut);

    // Hold both resets for their minimum length, the handshakes idle and the data unknown
    #(start_time);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stream_tvalid = 1'b0;
    param_valid = 1'b0;
    ring_in_valid = 1'b0;
    latent_ready = 1'b0;
    scan_en = 1'b0;
    fork
      begin
        #(RESET_LENGTH / 2);
        $asserton(0, dut);
      end
      begin
        #(RESET_LENGTH + core_lag);
        rst_n = 1'b1;
        @(negedge clk);
        core_checking = 1'b1;
      end
      begin
        #(RESET_LENGTH + ring_lag);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    $display("reset-xcheck: both resets released at %0.3f ns", $realtime);

    // Idle with every handshake low
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset-xcheck: %0d idle cycles checked", IDLE_CYCLES);

    // Offer stream and parameters while the ring loads a table and starts a frame
    traffic = 1'b1;
    configure();
    fork
      begin
        wait (latent_beats >= FRAME_SYMBOLS);
        $display("reset-xcheck: %0d latent beats taken by %0.1f ns", latent_beats, $realtime);
      end
      begin
        #(FRAME_TIMEOUT);
      end
    join_any
    disable fork;

    // Keep checking the drain and the idle state after the frame
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("reset-xcheck: %0d clk and %0d ring_clk cycles checked, %0d latent beats, %0d ring bytes out",
             core_checks, ring_checks, latent_beats, ring_bytes);
    $display("reset-xcheck: stream_tready high %0d cycles, param_ready high %0d cycles",
             tready_cycles, pready_cycles);
    if (latent_beats == 0) fail("no latent beat seen, so latent_data went unchecked");
    if (ring_bytes == 0) fail("no ring byte seen, so ring_out_data went unchecked");
    if (failures == 0) begin
      $display("RESET-XCHECK PASS");
    end else begin
      $error("RESET-XCHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
