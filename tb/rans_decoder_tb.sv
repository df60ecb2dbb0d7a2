// rANS decoder top-level testbench

module rans_decoder_tb;

  // The clock needs sub-nanosecond edges whatever default the simulator is given
  timeunit 1ns;
  timeprecision 1ps;

  import rans_model_pkg::*;

  localparam int CONTROL = 6'h00;
  localparam int STATUS = 6'h01;
  localparam int FRAME_SYMBOLS = 6'h02;
  localparam int STAGE = 6'h10;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_FRAME_ERROR = 1;
  localparam int STATUS_COMMIT_READY = 2;

  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] stream_tdata = '0;
  logic stream_tvalid = 1'b0;
  logic stream_tlast = 1'b0;
  logic stream_tready;
  logic [16*LANES-1:0] param_data = '0;
  logic param_valid = 1'b0;
  logic param_ready;
  logic [8*LANES-1:0] latent_data;
  logic latent_valid;
  logic latent_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rans_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .stream_tdata(stream_tdata),
    .stream_tvalid(stream_tvalid),
    .stream_tlast(stream_tlast),
    .stream_tready(stream_tready),
    .param_data(param_data),
    .param_valid(param_valid),
    .param_ready(param_ready),
    .latent_data(latent_data),
    .latent_valid(latent_valid),
    .latent_ready(latent_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Driver randomness, kept apart from the model's so that traffic does not depend on process order
  longint unsigned driver_random_state = 64'h1;

  function automatic int unsigned driver_random(input int unsigned limit);
    driver_random_state ^= driver_random_state << 13;
    driver_random_state ^= driver_random_state >> 7;
    driver_random_state ^= driver_random_state << 17;
    return (limit <= 1) ? 0 : driver_random_state[63:32] % limit;
  endfunction

  // Data lines carry garbage while valid is low, to show that the block ignores them
  function automatic logic [127:0] driver_garbage();
    logic [127:0] value;
    for (int part = 0; part < 4; part++)
      value[32 * part +: 32] = driver_random(32'hFFFF_FFFF);
    return value;
  endfunction

  // Run options
  string test_name = "workload";
  string case_name = "default";
  int seed = 1;
  real period_ns = 0.68965;
  real ring_period_ns = 20.0;
  real time_limit_us = 400.0;
  bit clocks_ready = 1'b0;
  bit ring_trace = 1'b0;
  int ring_write_gap = 1;
  int ring_write_gap_default = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("write_gap=%d", ring_write_gap_default));
    ring_write_gap = ring_write_gap_default;
    random_seed(seed * 7919 + test_name.len());
    driver_random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    clocks_ready = 1'b1;
  end

  // Error reporting
  int error_count = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.4f us, clk cycle %0d, ring cycle %0d: %s", $realtime / 1us, cycle, ring_cycle, message);
    if (error_count >= 5) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us, cycle %0d] %s", $realtime / 1us, cycle, message);
  endfunction

  // Core clock on an absolute grid, so that rounding never accumulates
  initial begin
    longint edge_index;
    wait (clocks_ready);
    edge_index = 0;
    forever begin
      edge_index++;
      #(real'(edge_index) * period_ns * 0.5ns - $realtime);
      clk = ~clk;
    end
  end

  // Ring clock with an odd phase and a small jitter on the rising edge
  // The jitter sweeps the phase between the clocks, which a fixed ratio near 29 would barely move.
  initial begin
    longint edge_index;
    int unsigned jitter_state;
    real rise;
    wait (clocks_ready);
    jitter_state = 32'h1234_5677 + seed;
    edge_index = 0;
    forever begin
      jitter_state = jitter_state * 1664525 + 1013904223;
      rise = 7.3890561 + real'(edge_index) * ring_period_ns + (real'(jitter_state[31:20]) / 4096.0 - 0.5) * 0.2;
      #(rise * 1ns - $realtime);
      ring_clk = 1'b1;
      #((7.3890561 + (real'(edge_index) + 0.5) * ring_period_ns) * 1ns - $realtime);
      ring_clk = 1'b0;
      edge_index++;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Time of the last rising ring edge, to keep reset edges clear of it
  realtime last_ring_rise = 0.0ns;

  always @(posedge ring_clk)
    last_ring_rise = $realtime;

  // Time limit
  initial begin
    wait (clocks_ready);
    #(time_limit_us * 1us);
    fail("time limit reached");
    $display("BENCH FAIL: time limit");
    $finish;
  end

  // Reset state as seen by the bench
  int core_reset_edges = 0;
  int core_release_edges = 100;
  int ring_reset_edges = 0;
  int ring_release_edges = 100;

  // Outputs are judged only once a reset has acted, since a netlist may start from any state
  bit core_checks_on = 1'b0;
  bit ring_checks_on = 1'b0;
  int core_releases_checked = 0;

  always @(posedge clk) begin
    if (!rst_n && core_reset_edges >= 3)
      core_checks_on <= 1'b1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < 100)
        core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_reset_edges >= 3)
      ring_checks_on <= 1'b1;
    if (!ring_rst_n) begin
      ring_reset_edges <= ring_reset_edges + 1;
      ring_release_edges <= 0;
    end else begin
      ring_reset_edges <= 0;
      if (ring_release_edges < 100)
        ring_release_edges <= ring_release_edges + 1;
    end
  end

  // Stream source
  logic [127:0] stream_queue[$];
  bit stream_last_queue[$];
  int stream_frame_queue[$];
  int stream_released = 0;
  int stream_idle_percent = 0;
  int stream_block = 0;
  bit stream_flush = 1'b0;
  bit stream_hold_last = 1'b0;
  int frame_last_beat_cycle[int];

  function automatic bit stream_ready_to_send();
    return stream_queue.size() > 0 && stream_frame_queue[0] < stream_released
           && !(stream_hold_last && stream_last_queue[0]);
  endfunction

  always @(posedge clk) begin
    if (stream_flush) begin
      stream_queue.delete();
      stream_last_queue.delete();
      stream_frame_queue.delete();
      stream_tvalid <= 1'b0;
      stream_tlast <= 1'b0;
      stream_flush = 1'b0;
    end else begin
      if (stream_tvalid && stream_tready) begin
        if (stream_last_queue[0])
          frame_last_beat_cycle[stream_frame_queue[0]] = int'(cycle);
        void'(stream_queue.pop_front());
        void'(stream_last_queue.pop_front());
        void'(stream_frame_queue.pop_front());
      end
      if (!stream_tvalid || stream_tready) begin
        if (stream_ready_to_send() && stream_block == 0 && driver_random(100) >= stream_idle_percent) begin
          stream_tvalid <= 1'b1;
          stream_tdata <= stream_queue[0];
          stream_tlast <= stream_last_queue[0];
        end else begin
          stream_tvalid <= 1'b0;
          stream_tdata <= driver_garbage();
          stream_tlast <= driver_random(2);
        end
      end
      if (stream_block > 0)
        stream_block = stream_block - 1;
    end
  end

  // Parameter source
  logic [127:0] param_queue[$];
  int param_frame_queue[$];
  int param_idle_percent = 0;
  int param_block = 0;
  bit param_flush = 1'b0;

  always @(posedge clk) begin
    if (param_flush) begin
      param_queue.delete();
      param_frame_queue.delete();
      param_valid <= 1'b0;
      param_flush = 1'b0;
    end else begin
      if (param_valid && param_ready) begin
        void'(param_queue.pop_front());
        void'(param_frame_queue.pop_front());
      end
      if (!param_valid || param_ready) begin
        if (param_queue.size() > 0 && param_block == 0 && driver_random(100) >= param_idle_percent) begin
          param_valid <= 1'b1;
          param_data <= param_queue[0];
        end else begin
          param_valid <= 1'b0;
          param_data <= driver_garbage();
        end
      end
      if (param_block > 0)
        param_block = param_block - 1;
    end
  end

  // Latent sink and checker
  logic [63:0] expected_queue[$];
  int expected_frame_queue[$];
  logic [63:0] alternative_queue[$];
  bit alternative_valid_queue[$];
  bit [1:0] frame_matches[int];
  int latent_idle_percent = 0;
  int latent_block = 0;
  bit latents_forbidden = 1'b0;
  bit expected_flush = 1'b0;
  int frame_first_cycle[int];
  int frame_last_cycle[int];
  int frame_beats[int];
  int frame_total_beats[int];
  longint latent_beats_checked = 0;
  int watchdog_gap = 0;
  int last_latent_frame = -1;
  bit hold_pending = 1'b0;
  logic [63:0] held_data;

  // Hold latent_ready from a chosen beat of a frame until the sequence clears latent_block
  int hold_frame = -1;
  int hold_after_beats = 0;
  bit hold_started = 1'b0;

  always @(posedge clk) begin
    int frame_index;

    // No transfer while the core is in reset; two synchroniser edges and one of margin
    if (core_reset_edges >= 3 && !rst_n) begin
      if (stream_tready !== 1'b0)
        fail("stream_tready not 0 while the core is in reset");
      if (param_ready !== 1'b0)
        fail("param_ready not 0 while the core is in reset");
      if (latent_valid !== 1'b0)
        fail("latent_valid not 0 while the core is in reset");
    end
    if (core_checks_on && rst_n && core_release_edges >= 3) begin
      if ($isunknown({stream_tready, param_ready, latent_valid}))
        fail("handshake output unknown after reset");
    end

    // Both ready signals rise exactly one cycle after the synchronised release, which comes two edges after rst_n
    if (core_checks_on && rst_n && core_release_edges < 4) begin
      if (stream_tready !== (core_release_edges == 3) || param_ready !== (core_release_edges == 3))
        fail($sformatf("stream_tready %b, param_ready %b at clk edge %0d after rst_n rose, expected %b", stream_tready,
                       param_ready, core_release_edges + 1, core_release_edges == 3));
      if (latent_valid !== 1'b0)
        fail($sformatf("latent_valid %b at clk edge %0d after rst_n rose", latent_valid, core_release_edges + 1));
      if (core_release_edges == 3)
        core_releases_checked++;
    end

    if (expected_flush) begin
      expected_queue.delete();
      expected_frame_queue.delete();
      alternative_queue.delete();
      alternative_valid_queue.delete();
      expected_flush = 1'b0;
    end

    // A frame with an alternative passes when all its beats match one of the two
    if (core_checks_on && latent_valid === 1'b1 && latent_ready) begin
      if (latents_forbidden) begin
        fail($sformatf("latent beat %h while no frame may run", latent_data));
      end else if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected latent beat %h", latent_data));
      end else begin
        frame_index = expected_frame_queue[0];
        if (!frame_matches.exists(frame_index))
          frame_matches[frame_index] = {alternative_valid_queue[0], 1'b1};
        if (latent_data !== expected_queue[0])
          frame_matches[frame_index][0] = 1'b0;
        if (!alternative_valid_queue[0] || latent_data !== alternative_queue[0])
          frame_matches[frame_index][1] = 1'b0;
        if (frame_matches[frame_index] == 2'b00) begin
          fail($sformatf("frame %0d beat %0d: latent %h, expected %h%s", frame_index,
                         frame_beats.exists(frame_index) ? frame_beats[frame_index] : 0,
                         latent_data, expected_queue[0],
                         alternative_valid_queue[0] ? $sformatf(" or %h", alternative_queue[0]) : ""));
          frame_matches[frame_index] = 2'b11;
        end
        void'(expected_queue.pop_front());
        void'(expected_frame_queue.pop_front());
        void'(alternative_queue.pop_front());
        void'(alternative_valid_queue.pop_front());
        if (!frame_beats.exists(frame_index)) begin
          frame_beats[frame_index] = 0;
          frame_first_cycle[frame_index] = int'(cycle);
        end
        frame_beats[frame_index]++;
        frame_last_cycle[frame_index] = int'(cycle);
        if (frame_index == hold_frame && frame_beats[frame_index] == hold_after_beats) begin
          latent_block = 1000000;
          hold_started = 1'b1;
        end
        last_latent_frame = frame_index;
        latent_beats_checked++;
      end
      watchdog_gap = 0;
    end else begin
      // Count only cycles in which the bench throttles nothing
      if (expected_queue.size() > 0 && expected_frame_queue[0] == last_latent_frame && latent_ready
          && (param_valid || param_queue.size() == 0) && (stream_tvalid || !stream_ready_to_send()) && rst_n) begin
        if (watchdog_gap >= 64)
          fail($sformatf("watchdog: no latent beat for 64 cycles inside frame %0d", last_latent_frame));
        watchdog_gap = watchdog_gap + 1;
      end
    end

    // A beat offered and not taken must stay
    if (core_checks_on && hold_pending && rst_n && core_reset_edges == 0 && core_release_edges > 3) begin
      if (latent_valid !== 1'b1 || latent_data !== held_data)
        fail("latent beat withdrawn or changed before latent_ready");
    end
    hold_pending = latent_valid === 1'b1 && !latent_ready;
    held_data = latent_data;

    if (latent_block > 0) begin
      latent_ready <= 1'b0;
      latent_block = latent_block - 1;
    end else begin
      latent_ready <= driver_random(100) >= latent_idle_percent;
    end
  end

  // Ring output: packets as runs of valid bytes
  logic [7:0] ring_out_bytes[$];
  int ring_out_lengths[$];
  logic [7:0] ring_out_current[$];

  // Ring checker state: the byte seen on ring_in at the previous edge
  bit pending_valid = 1'b0;
  logic [7:0] pending_data;
  int pending_position;
  bit pending_taken;
  logic [1:0] pending_type;
  logic [5:0] pending_address;
  bit pending_cut;
  bit pending_may_drop;
  int in_position = 0;
  bit in_taken = 1'b0;
  logic [1:0] in_type = 2'b00;
  logic [5:0] in_address = 6'h00;
  bit packet_cut = 1'b0;
  bit packet_in_window = 1'b0;
  bit previous_in_valid = 1'b0;
  longint ring_bytes_dropped = 0;

  // Optional log of every ring edge: {ring_rst_n, in valid, out valid, in data, out data}
  bit ring_log_enable = 1'b0;
  logic [18:0] ring_log[$];

  function automatic int answer_position(input logic [1:0] packet_type);
    return (packet_type == 2'b10) ? 2 : 4;
  endfunction

  always @(posedge ring_clk) begin
    bit window;
    logic [7:0] expected;

    // Node in reset long enough: nothing may leave
    if (ring_reset_edges >= 4 && !ring_rst_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid not 0 while the ring is in reset");
    if (ring_checks_on && ring_rst_n && ring_release_edges >= 3 && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown after reset");
    if (ring_checks_on && ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data %h while ring_out_valid is 0", ring_out_data));

    if (ring_trace)
      $display("ring edge %0d: rst_n %b in %b %h out %b %h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    if (ring_log_enable)
      ring_log.push_back({ring_rst_n, ring_in_valid, ring_out_valid === 1'b1, ring_in_data, ring_out_data});

    // Collect output packets
    if (ring_out_valid === 1'b1) begin
      ring_out_current.push_back(ring_out_data);
    end else if (ring_out_current.size() > 0) begin
      ring_out_lengths.push_back(ring_out_current.size());
      foreach (ring_out_current[i])
        ring_out_bytes.push_back(ring_out_current[i]);
      ring_out_current.delete();
    end

    // Compare with the byte that went in one edge earlier
    window = !ring_rst_n || ring_release_edges < 4 || ring_reset_edges > 0;
    if (!ring_checks_on) begin
      // nothing is judged before the first reset
    end else if (pending_valid) begin
      if (ring_out_valid === 1'b1) begin
        if (pending_cut)
          fail("ring node forwarded the tail of a cut packet");
        expected = pending_data;
        if (pending_position == 0)
          expected = pending_data - 8'd1;
        if (pending_taken && pending_position == answer_position(pending_type)) begin
          if (!(ring_out_data == ACCEPTED || ring_out_data == REFUSED))
            fail($sformatf("answer byte %h is neither accepted nor refused", ring_out_data));
          if (pending_type == 2'b00 && ring_out_data != ACCEPTED)
            fail("read refused");
        end else if (pending_taken && pending_position > answer_position(pending_type)) begin
          // longer packets are never sent; nothing to compare
        end else if (pending_taken && pending_type == 2'b00 && pending_position == 2) begin
          if (ring_out_data !== 8'h00)
            fail($sformatf("read data high byte %h", ring_out_data));
        end else if (pending_taken && pending_type == 2'b00 && pending_position == 3) begin
          if (pending_address == STATUS ? ring_out_data[7:4] !== 4'h0 : ring_out_data !== 8'h00)
            fail($sformatf("read data low byte %h of address %h", ring_out_data, pending_address));
        end else if (ring_out_data !== expected) begin
          fail($sformatf("ring byte %0d forwarded as %h, expected %h", pending_position, ring_out_data, expected));
        end
      end else begin
        if (!pending_may_drop)
          fail($sformatf("ring node dropped byte %0d of a packet outside any reset", pending_position));
        packet_cut = 1'b1;
        ring_bytes_dropped++;
      end
    end else if (ring_out_valid === 1'b1) begin
      fail("ring_out_valid with no byte on ring_in one edge earlier");
    end

    // Record the byte going in now
    if (ring_in_valid) begin
      if (!previous_in_valid) begin
        in_position = 0;
        in_taken = ring_in_data == 8'h00;
        packet_cut = 1'b0;
        packet_in_window = window;
      end else begin
        in_position++;
      end
      if (window)
        packet_in_window = 1'b1;
      if (in_position == 1) begin
        in_type = ring_in_data[7:6];
        in_address = ring_in_data[5:0];
        if (ring_in_data[7:6] == 2'b11)
          in_taken = 1'b0;
      end
      pending_data = ring_in_data;
      pending_position = in_position;
      pending_taken = in_taken;
      pending_type = (in_position == 1) ? ring_in_data[7:6] : in_type;
      pending_address = (in_position == 1) ? ring_in_data[5:0] : in_address;
      pending_cut = packet_cut;
      pending_may_drop = packet_in_window;
    end
    pending_valid = ring_in_valid;
    previous_in_valid = ring_in_valid;
  end

  // Ring master
  // Ring inputs change a nanosecond after the edge. Code in initial blocks assigns at once in some
  // simulators even when written non-blocking, which would race the node's sampling edge.
  localparam realtime RING_DRIVE_DELAY = 1ns;
  localparam realtime RESET_DRIVE_DELAY = 0.05ns;
  localparam int CORE_CYCLES_PER_RING = 29;

  // Every packet goes through the one master process below, so that the simulator builds the
  // transaction code once instead of at every call site.
  localparam int MODE_TRANSACTION = 0;
  localparam int MODE_EXCHANGE = 1;
  localparam int MODE_DRIVE = 2;

  logic [7:0] request_bytes[$];
  int request_lengths[$];
  int request_modes[$];
  int request_delays[$];
  int requests_issued = 0;
  int requests_started = 0;
  int requests_done = 0;
  logic [7:0] reply_bytes[$];
  bit reply_complete;
  int reply_refusals;
  bit ring_direct = 1'b0;
  bit ring_busy = 1'b0;
  longint ring_sent = 0;
  longint ring_refused = 0;
  int ring_gap = 1;

  initial begin : ring_master
    logic [7:0] bytes[$];
    logic [7:0] reply[$];
    int length;
    int mode;
    int delay;
    int edges;
    int attempts;
    bit complete;
    forever begin
      wait (requests_issued > requests_started && !ring_direct);
      ring_busy = 1'b1;
      length = request_lengths.pop_front();
      mode = request_modes.pop_front();
      delay = request_delays.pop_front();
      bytes.delete();
      repeat (length)
        bytes.push_back(request_bytes.pop_front());
      requests_started++;
      repeat ((delay > 0) ? delay : 0)
        @(posedge ring_clk);
      attempts = 0;
      forever begin
        // Send the packet and collect what comes back. A negative delay puts the first byte out at once,
        // so that the next ring edge samples it.
        ring_out_lengths.delete();
        ring_out_bytes.delete();
        foreach (bytes[i]) begin
          if (i > 0 || delay >= 0 || attempts > 0) begin
            @(posedge ring_clk);
            #(RING_DRIVE_DELAY);
          end
          ring_in_valid = 1'b1;
          ring_in_data = bytes[i];
        end
        @(posedge ring_clk);
        #(RING_DRIVE_DELAY);
        ring_in_valid = 1'b0;
        ring_in_data = driver_random(256);
        ring_sent++;
        reply.delete();
        complete = 1'b0;
        if (mode == MODE_DRIVE)
          break;
        edges = 0;
        while (ring_out_lengths.size() == 0 && edges < 4) begin
          @(posedge ring_clk);
          edges++;
        end
        if (ring_out_lengths.size() > 0) begin
          repeat (ring_out_lengths.pop_front())
            reply.push_back(ring_out_bytes.pop_front());
          complete = reply.size() == bytes.size();
        end
        repeat (ring_gap - 1)
          @(posedge ring_clk);
        if (mode == MODE_EXCHANGE)
          break;

        // Repeat until accepted
        if (complete && reply[reply.size() - 1] == ACCEPTED)
          break;
        if (complete && reply[reply.size() - 1] != REFUSED && ring_reset_edges == 0 && ring_release_edges > 6)
          fail($sformatf("packet %h %h answered %h", bytes[0], bytes[1], reply[reply.size() - 1]));
        ring_refused++;
        attempts++;
        if (attempts >= 1500) begin
          fail($sformatf("packet %h %h refused %0d times", bytes[0], bytes[1], attempts));
          break;
        end
      end
      reply_bytes = reply;
      reply_complete = complete;
      reply_refusals = attempts;
      ring_busy = 1'b0;
      requests_done++;
    end
  end

  // A case written by the Python model
  localparam int CASE_STREAM_BEATS = 4096;
  localparam int CASE_PARAM_BEATS = 8192;
  logic [31:0] case_counts[0:255];
  logic [255:0] case_table[0:63];
  logic [127:0] case_params[0:CASE_PARAM_BEATS-1];
  logic [128:0] case_stream[0:CASE_STREAM_BEATS-1];
  logic [63:0] case_latents[0:CASE_PARAM_BEATS-1];

  localparam int IDLE_CHOICES[5] = '{0, 5, 30, 60, 90};
  localparam int STALL_LENGTHS[8] = '{1, 2, 3, 1, 2, 3, 17, 200};

  // Reset kinds of the random start test
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;
  localparam string RESET_NAMES[3] = '{"core reset", "ring reset", "both resets"};

  // Classes loaded after a random start: four for frames, and 31 for the staging probe
  localparam bit [31:0] START_CLASSES = 32'h8000_000F;
  localparam int START_FRAME_CLASSES = 4;

  // Sequences
  // The tasks sit in a class so that the simulator builds each of them once.
  class bench_sequence;

    // Queue a packet for the master and return its number at once
    function automatic int ring_issue(input logic [7:0] bytes[$], input int mode, input int delay);
      foreach (bytes[i])
        request_bytes.push_back(bytes[i]);
      request_lengths.push_back(bytes.size());
      request_modes.push_back(mode);
      request_delays.push_back(delay);
      requests_issued++;
      return requests_issued - 1;
    endfunction

    task automatic ring_call(input logic [7:0] bytes[$], input int mode, input int delay,
                             output logic [7:0] reply[$], output bit complete, output int refusals);
      int id;
      id = ring_issue(bytes, mode, delay);
      wait (requests_done > id);
      reply = reply_bytes;
      complete = reply_complete;
      refusals = reply_refusals;
    endtask

    // Repeat the packet until it is accepted
    task automatic ring_transaction(input logic [7:0] bytes[$], output logic [7:0] reply[$], output int refusals);
      bit complete;
      ring_call(bytes, MODE_TRANSACTION, 0, reply, complete, refusals);
    endtask

    // One packet, whatever the answer
    task automatic ring_exchange(input logic [7:0] bytes[$], output logic [7:0] reply[$], output bit complete,
                                 input int delay = 0);
      int refusals;
      ring_call(bytes, MODE_EXCHANGE, delay, reply, complete, refusals);
    endtask

    // The ring to the bench alone, for raw byte streams
    task automatic ring_lock();
      wait (requests_done == requests_issued);
      ring_direct = 1'b1;
      while (ring_busy)
        @(posedge ring_clk);
    endtask

    task automatic ring_unlock();
      ring_direct = 1'b0;
    endtask

    function automatic void packet_write(output logic [7:0] bytes[$], input logic [7:0] id,
                                         input logic [5:0] address, input logic [15:0] data);
      bytes.delete();
      bytes.push_back(id);
      bytes.push_back({2'b01, address});
      bytes.push_back(data[15:8]);
      bytes.push_back(data[7:0]);
      bytes.push_back(8'h00);
    endfunction

    function automatic void packet_commit(output logic [7:0] bytes[$], input logic [7:0] id,
                                          input int class_index, input int half);
      logic [4:0] class_bits;
      class_bits = class_index[4:0];
      bytes.delete();
      bytes.push_back(id);
      bytes.push_back({2'b10, class_bits, half[0]});
      bytes.push_back(8'h00);
    endfunction

    function automatic void packet_read(output logic [7:0] bytes[$], input logic [7:0] id, input logic [5:0] address);
      bytes.delete();
      bytes.push_back(id);
      bytes.push_back({2'b00, address});
      repeat (3)
        bytes.push_back(8'h00);
    endfunction

    // Register model of what the bench believes the block holds
    rans_table loaded_table = new();
    bit stage_known[16];
    logic [15:0] stage_model[16];
    bit frame_hold_model = 1'b1;
    int frame_symbols_model = 0;

    task automatic write_register(input logic [5:0] address, input logic [15:0] data, output int refusals);
      logic [7:0] bytes[$];
      logic [7:0] reply[$];
      packet_write(bytes, 8'h00, address, data);
      ring_transaction(bytes, reply, refusals);
      if (address >= STAGE && address < STAGE + 16) begin
        stage_model[address - STAGE] = data;
        stage_known[address - STAGE] = 1'b1;
      end
      if (address == CONTROL)
        frame_hold_model = data[0];
      if (address == FRAME_SYMBOLS)
        frame_symbols_model = data;
      repeat (ring_write_gap)
        @(posedge ring_clk);
    endtask

    task automatic write(input logic [5:0] address, input logic [15:0] data);
      int refusals;
      write_register(address, data, refusals);
    endtask

    task automatic commit_entry(input int class_index, input int half, output int refusals);
      logic [7:0] bytes[$];
      logic [7:0] reply[$];
      packet_commit(bytes, 8'h00, class_index, half);
      ring_transaction(bytes, reply, refusals);
      for (int j = 0; j < 16; j++)
        loaded_table.word[class_index][half][j] = stage_model[j];
      if (half == 1)
        loaded_table.midpoint[class_index] = stage_model[0];
      repeat (ring_write_gap)
        @(posedge ring_clk);
    endtask

    task automatic read_register(input logic [5:0] address, output logic [15:0] data);
      logic [7:0] bytes[$];
      logic [7:0] reply[$];
      int refusals;
      packet_read(bytes, 8'h00, address);
      ring_transaction(bytes, reply, refusals);
      data = {reply[2], reply[3]};
    endtask

    task automatic read_status(output logic [3:0] status);
      logic [15:0] data;
      read_register(STATUS, data);
      status = data[3:0];
    endtask

    task automatic check_status(input string where, input logic [3:0] expected);
      logic [3:0] status;
      read_status(status);
      if (status !== expected)
        fail($sformatf("%s: STATUS %b, expected %b (core reset, commit ready, frame error, idle)", where, status, expected));
    endtask

    task automatic check_status_bits(input string where, input logic [3:0] expected, input logic [3:0] mask);
      logic [3:0] status;
      read_status(status);
      if ((status & mask) !== (expected & mask))
        fail($sformatf("%s: STATUS %b, expected %b under mask %b", where, status, expected, mask));
    endtask

    // Poll STATUS until IDLE, then compare all of it
    task automatic wait_idle_and_check(input string where, input bit frame_error, input bit error_known = 1'b1);
      logic [3:0] status;
      logic [3:0] expected;
      logic [3:0] mask;
      int polls;
      polls = 0;
      forever begin
        read_status(status);
        if (status[STATUS_IDLE] === 1'b1)
          break;
        polls++;
        if (polls > 400) begin
          fail($sformatf("%s: IDLE never rose, STATUS %b", where, status));
          return;
        end
      end
      // One more read, so that COMMIT_READY, registered after IDLE, has settled
      read_status(status);
      expected = {1'b0, frame_hold_model, frame_error, 1'b1};
      mask = {2'b11, error_known, 1'b1};
      if ((status & mask) !== (expected & mask))
        fail($sformatf("%s: STATUS %b, expected %b", where, status, expected));
    endtask

    // Table loading: staging writes and a commit per entry
    task automatic load_entry(input rans_table source, input int class_index, input int half);
      int refusals;
      for (int j = 0; j < 16; j++)
        write_register(STAGE + j, source.word[class_index][half][j], refusals);
      commit_entry(class_index, half, refusals);
    endtask

    // Load the classes of the mask, half 1 of every class first, so that half 0 commits come after the
    // midpoints are set and must leave them. A staging register that already holds the right bound is
    // not written again, since the staging word is data and keeps its value.
    task automatic load_table(input rans_table source, input bit [CLASSES-1:0] mask = '1);
      longint sent_before;
      longint refused_before;
      int refusals;
      sent_before = ring_sent;
      refused_before = ring_refused;
      for (int half = 1; half >= 0; half--)
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          if (!mask[class_index])
            continue;
          for (int j = 0; j < 16; j++)
            if (!stage_known[j] || stage_model[j] !== source.word[class_index][half][j])
              write_register(STAGE + j, source.word[class_index][half][j], refusals);
          commit_entry(class_index, half, refusals);
        end
      note($sformatf("table of %0d classes loaded with %0d packets, %0d refused", $countones(mask),
                     ring_sent - sent_before, ring_refused - refused_before));
    endtask

    task automatic start_frames(input int symbols);
      write(FRAME_SYMBOLS, symbols);
      write(CONTROL, 16'h0000);
    endtask

    // Frames
    int next_frame_index = 0;

    // Chained classes with two special ones at the end of the chain
    function automatic rans_table new_table(input bit specials = 1'b1);
      rans_table table_source;
      table_source = new();
      table_source.random_chain(4);
      if (specials) begin
        table_source.random_class(30, random_range(1, 5));
        table_source.random_class(31, random_range(1, 5));
      end
      return table_source;
    endfunction

    function automatic rans_frame new_frame(input int symbols, input int mode = 0, input int class_count = CLASSES);
      return make_frame(loaded_table, symbols, mode, class_count);
    endfunction

    task automatic queue_frame(input rans_frame frame, input bit release_now = 1'b1,
                               input rans_frame alternative = null);
      frame.index = next_frame_index++;
      frame_total_beats[frame.index] = frame.latents.size();
      foreach (frame.stream[i]) begin
        stream_queue.push_back(frame.stream[i]);
        stream_last_queue.push_back(i == frame.stream.size() - 1);
        stream_frame_queue.push_back(frame.index);
      end
      foreach (frame.params[i]) begin
        param_queue.push_back(frame.params[i]);
        param_frame_queue.push_back(frame.index);
      end
      foreach (frame.latents[i]) begin
        expected_queue.push_back(frame.latents[i]);
        expected_frame_queue.push_back(frame.index);
        alternative_queue.push_back(alternative != null ? alternative.latents[i] : 64'h0);
        alternative_valid_queue.push_back(alternative != null);
      end
      if (release_now)
        release_stream(frame.index);
    endtask

    function automatic void release_stream(input int frame_index);
      if (stream_released < frame_index + 1)
        stream_released = frame_index + 1;
    endfunction

    function automatic bit frame_done(input int frame_index);
      return expected_queue.size() == 0 || expected_frame_queue[0] > frame_index;
    endfunction

    function automatic int beats_of(input int frame_index);
      return frame_beats.exists(frame_index) ? frame_beats[frame_index] : 0;
    endfunction

    task automatic wait_frame_done(input int frame_index, input int cycle_limit = 100000);
      int waited;
      waited = 0;
      while (!frame_done(frame_index)) begin
        @(posedge clk);
        waited++;
        if (waited >= cycle_limit) begin
          fail($sformatf("frame %0d not finished after %0d cycles (%0d of %0d beats)", frame_index, waited,
                         beats_of(frame_index), frame_total_beats[frame_index]));
          return;
        end
      end
    endtask

    task automatic wait_all_done(input int cycle_limit = 100000);
      if (next_frame_index > 0)
        wait_frame_done(next_frame_index - 1, cycle_limit);
    endtask

    // Wait until a frame has sent at least the given number of beats
    task automatic wait_frame_beats(input int frame_index, input int beats, input int cycle_limit = 100000);
      int waited;
      waited = 0;
      while (beats_of(frame_index) < beats && !frame_done(frame_index)) begin
        @(posedge clk);
        waited++;
        if (waited >= cycle_limit) begin
          fail($sformatf("frame %0d did not reach beat %0d", frame_index, beats));
          return;
        end
      end
    endtask

    // Drop all traffic, used while the core is in reset
    task automatic flush_traffic();
      stream_flush = 1'b1;
      param_flush = 1'b1;
      expected_flush = 1'b1;
      while (stream_flush || param_flush || expected_flush)
        @(posedge clk);
      stream_released = next_frame_index;
      last_latent_frame = -1;
    endtask

    // Resets; rst_n and ring_rst_n are driven away from clock edges
    realtime core_reset_start;

    task automatic core_reset_begin();
      #(RESET_DRIVE_DELAY);
      rst_n = 1'b0;
      core_reset_start = $realtime;
      repeat (4)
        @(posedge clk);
      flush_traffic();
      frame_hold_model = 1'b1;
      frame_symbols_model = 0;
    endtask

    task automatic core_reset_end();
      #(RESET_DRIVE_DELAY);
      rst_n = 1'b1;
    endtask

    task automatic core_reset(input int ring_periods = 8);
      core_reset_begin();
      #(real'(ring_periods) * ring_period_ns * 1ns - ($realtime - core_reset_start));
      core_reset_end();
    endtask

    task automatic ring_reset(input int ring_periods = 8);
      #(RESET_DRIVE_DELAY);
      ring_rst_n = 1'b0;
      #(real'(ring_periods) * ring_period_ns * 1ns);
      ring_rst_n = 1'b1;
    endtask

    task automatic power_up();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(10.0 * ring_period_ns * 1ns);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (4)
        @(posedge ring_clk);
      frame_hold_model = 1'b1;
      frame_symbols_model = 0;
      check_status("after power-up", 4'b0101);
    endtask

    function automatic void set_throttle(input int stream_percent, input int param_percent, input int latent_percent);
      stream_idle_percent = stream_percent;
      param_idle_percent = param_percent;
      latent_idle_percent = latent_percent;
    endfunction

    // Tests

    // Frames back to back with nothing throttled, measuring latents per cycle
    task automatic test_workload();
      rans_table table_source;
      rans_frame frame;
      int symbols;
      real rate;
      real worst;
      realtime start_time;

      table_source = new_table(1'b0);
      load_table(table_source);
      symbols = 1500;
      start_frames(symbols);
      set_throttle(0, 0, 0);
      start_time = $realtime;
      for (int i = 0; i < 4; i++) begin
        frame = new_frame(symbols);
        queue_frame(frame);
      end
      note($sformatf("four frames of 1500 symbols queued, %0.2f bits per symbol",
                     16.0 * real'(frame.words.size() - HEADER_WORDS) / real'(symbols * LANES)));
      wait_all_done();

      worst = 8.0;
      for (int index = 0; index < next_frame_index; index++) begin
        rate = 8.0 * real'(frame_beats[index]) / real'(frame_last_cycle[index] - frame_first_cycle[index] + 1);
        note($sformatf("frame %0d: %0d beats in %0d cycles, %0.3f latents per cycle", index, frame_beats[index],
                       frame_last_cycle[index] - frame_first_cycle[index] + 1, rate));
        if (frame_last_cycle[index] - frame_first_cycle[index] + 1 != frame_beats[index])
          fail($sformatf("frame %0d stalled: %0d beats over %0d cycles", index, frame_beats[index],
                         frame_last_cycle[index] - frame_first_cycle[index] + 1));
        if (rate < worst)
          worst = rate;
      end
      $display("FIGURE latents_per_cycle %0.2f", worst);
      $display("FIGURE workload_start_ns %0.1f", start_time / 1ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime / 1ns);
      wait_idle_and_check("after the workload", 1'b0);
    endtask

    // Random throttling of all three links over frames of many lengths
    bit background_running = 1'b0;

    task automatic test_throttle();
      rans_table table_source;
      rans_frame frame;
      int symbols;
      int current;

      table_source = new_table();
      load_table(table_source);
      current = 300;
      start_frames(current);

      // Change the throttle pattern now and then, with bursts
      background_running = 1'b1;
      fork
        while (background_running) begin
          set_throttle(IDLE_CHOICES[driver_random(5)], IDLE_CHOICES[driver_random(5)], IDLE_CHOICES[driver_random(5)]);
          if (driver_random(4) == 0)
            stream_block = driver_random(60);
          if (driver_random(4) == 0)
            param_block = driver_random(60);
          if (driver_random(4) == 0)
            latent_block = driver_random(60);
          repeat (50 + driver_random(400))
            @(posedge clk);
        end
      join_none

      for (int i = 0; i < 24; i++) begin
        symbols = current;
        if (i % 3 == 0) begin
          case (random_below(4))
            0: symbols = random_range(1, 12);
            1: symbols = random_range(13, 120);
            default: symbols = random_range(200, 900);
          endcase
        end
        frame = new_frame(symbols);
        if (random_below(4) == 0) begin
          frame.add_tail(random_range(1, 40));
          frame.decode(loaded_table);
          if (frame.expect_error)
            fail("model: a tail of unread beats changes the frame");
        end
        if (symbols != current) begin
          if (next_frame_index > 0)
            wait_frame_beats(next_frame_index - 1, 1);
          write(FRAME_SYMBOLS, symbols);
          current = symbols;
        end
        queue_frame(frame);
      end
      note("24 frames queued");
      wait_all_done();
      background_running = 1'b0;
      repeat (500)
        @(posedge clk);
      set_throttle(0, 0, 0);
      wait_idle_and_check("after throttled frames", 1'b0);
    endtask

    // Exact stalls of 1, 2, 3 and many cycles on latent_ready and param_valid
    int stalls_injected = 0;

    task automatic test_stalls();
      rans_table table_source;
      rans_frame frame;

      table_source = new_table();
      load_table(table_source);
      start_frames(800);
      set_throttle(0, 0, 0);
      for (int i = 0; i < 6; i++) begin
        frame = new_frame(800);
        queue_frame(frame);
      end

      background_running = 1'b1;
      fork
        while (background_running) begin
          int length;
          repeat (4 + driver_random(60))
            @(posedge clk);
          length = STALL_LENGTHS[driver_random(8)];
          case (driver_random(5))
            0: latent_block = length;
            1: param_block = length;
            2: begin
              latent_block = length;
              param_block = length;
            end
            3: begin
              param_block = length;
              repeat (driver_random(4))
                @(posedge clk);
              latent_block = length;
            end
            default: stream_block = length;
          endcase
          stalls_injected++;
          repeat (length)
            @(posedge clk);
        end
      join_none

      wait_all_done();
      background_running = 1'b0;
      note($sformatf("%0d stalls injected", stalls_injected));
      repeat (300)
        @(posedge clk);
      wait_idle_and_check("after stalls", 1'b0);

      // Parameters that arrive only after the frame has loaded its states
      for (int late = 30; late <= 90; late += 30) begin
        param_block = 1000000;
        frame = new_frame(800);
        queue_frame(frame);
        while (stream_queue.size() > 0)
          @(posedge clk);
        repeat (late)
          @(posedge clk);
        param_block = 0;
        wait_all_done();
      end
      wait_idle_and_check("after late parameters", 1'b0);
    endtask

    // Coverage frame over every class and both halves in every lane
    task automatic run_table_frame(input string where, input int symbols = 256);
      rans_frame frame;
      frame = new_frame(symbols, 1);
      if (frame_symbols_model != symbols)
        write(FRAME_SYMBOLS, symbols);
      queue_frame(frame);
      if (frame_hold_model)
        write(CONTROL, 16'h0000);
      wait_all_done();
      wait_idle_and_check(where, 1'b0);
    endtask

    // Table loads around frames and resets
    task automatic test_tables();
      rans_table next_table;
      rans_frame frame;
      int refusals;
      int total;
      int changed[2];
      bit running_at_send;

      // Commits at idle
      next_table = new_table();
      load_table(next_table);
      run_table_frame("frame after commits at idle");

      // Commit during a frame, then sixteen staging writes at once
      next_table.copy_from(loaded_table);
      changed[0] = random_range(0, 15);
      changed[1] = random_range(16, 31);
      next_table.random_class(changed[0], 0);
      next_table.random_class(changed[1], 1);
      for (int j = 0; j < 16; j++)
        write(STAGE + j, next_table.word[changed[0]][0][j]);
      frame = new_frame(1500, 1);
      write(FRAME_SYMBOLS, 1500);
      queue_frame(frame);
      write(CONTROL, 16'h0000);
      wait_frame_beats(frame.index, 40);
      write(CONTROL, 16'h0001);
      running_at_send = !frame_done(frame.index);
      ring_write_gap = 0;
      commit_entry(changed[0], 0, refusals);
      if (running_at_send && refusals == 0)
        fail("commit accepted while a frame was running");
      note($sformatf("commit during a frame refused %0d times", refusals));
      for (int j = 0; j < 16; j++)
        write(STAGE + j, next_table.word[changed[0]][1][j]);
      commit_entry(changed[0], 1, refusals);
      ring_write_gap = ring_write_gap_default;
      load_entry(next_table, changed[1], 0);
      load_entry(next_table, changed[1], 1);
      wait_all_done();
      run_table_frame("frame after a commit during a frame");

      // Staging writes during a core reset are refused and repeated until the reset ends
      next_table.copy_from(loaded_table);
      changed[0] = random_range(0, 31);
      next_table.random_class(changed[0], 0);
      #(RESET_DRIVE_DELAY);
      rst_n = 1'b0;
      frame_hold_model = 1'b1;
      frame_symbols_model = 0;
      repeat (6)
        @(posedge ring_clk);
      check_status_bits("in a core reset", 4'b1000, 4'b1000);
      fork
        begin
          #(40.0 * ring_period_ns * 1ns);
          rst_n = 1'b1;
        end
      join_none
      total = 0;
      for (int j = 0; j < 16; j++) begin
        write_register(STAGE + j, next_table.word[changed[0]][0][j], refusals);
        total += refusals;
      end
      if (total == 0)
        fail("no staging write refused during a core reset");
      note($sformatf("staging writes refused %0d times during a core reset", total));
      commit_entry(changed[0], 0, refusals);
      load_entry(next_table, changed[0], 1);
      run_table_frame("frame after writes during a core reset");

      // A core reset after a commit leaves the tables
      next_table.copy_from(loaded_table);
      changed[0] = random_range(0, 31);
      next_table.random_class(changed[0], 0);
      write(CONTROL, 16'h0001);
      load_entry(next_table, changed[0], 0);
      load_entry(next_table, changed[0], 1);
      core_reset();
      repeat (4)
        @(posedge ring_clk);
      check_status("after a core reset that followed a commit", 4'b0101);
      run_table_frame("frame after a core reset that followed a commit");

      // Commits at idle once more, several classes with the special profiles
      next_table.copy_from(loaded_table);
      write(CONTROL, 16'h0001);
      for (int i = 0; i < 6; i++) begin
        changed[0] = random_range(0, 31);
        next_table.random_class(changed[0], random_range(0, 5));
        load_entry(next_table, changed[0], 0);
        load_entry(next_table, changed[0], 1);
      end
      run_table_frame("frame after more commits at idle");
    endtask

    // FRAME_SYMBOLS written mid-frame, and a core reset mid-frame
    task automatic test_frame_symbols();
      rans_table table_source;
      rans_frame frame;
      logic [7:0] packet[$];
      logic [7:0] reply[$];
      bit complete;
      int refusals;
      int lead;
      int first_symbols;
      int symbols[6] = '{900, 1300, 5, 700, 1100, 60};
      int previous;
      int at_beat;

      table_source = new_table();
      load_table(table_source);
      set_throttle(0, 0, 10);

      // The next frame's stream is queued before FRAME_SYMBOLS changes, while at least 700 steps of the
      // running frame remain, so the write lands before the next frame starts
      start_frames(symbols[0]);
      frame = new_frame(symbols[0]);
      queue_frame(frame);
      for (int i = 1; i < 6; i++) begin
        previous = next_frame_index - 1;
        frame = new_frame(symbols[i]);
        if (frame_total_beats[previous] > 800) begin
          at_beat = random_range(1, frame_total_beats[previous] - 700);
          wait_frame_beats(previous, at_beat);
          note($sformatf("FRAME_SYMBOLS = %0d written at beat %0d of frame %0d", symbols[i], at_beat, previous));
          queue_frame(frame);
          write(FRAME_SYMBOLS, symbols[i]);
        end else begin
          wait_frame_beats(previous, 1);
          write(FRAME_SYMBOLS, symbols[i]);
          queue_frame(frame);
        end
      end
      wait_all_done();
      wait_idle_and_check("after FRAME_SYMBOLS changes", 1'b0);

      // FRAME_SYMBOLS written during the load steps of a frame. The frame's last beat is held back and
      // let go a set number of clk cycles before the write reaches the core.
      set_throttle(0, 0, 0);
      for (int point = 0; point < 8; point++) begin
        lead = 8 + 2 * point;
        first_symbols = 24 + point;
        if (frame_symbols_model != first_symbols)
          write(FRAME_SYMBOLS, first_symbols);
        stream_hold_last = 1'b1;
        frame = new_frame(first_symbols);
        queue_frame(frame);
        while (stream_queue.size() > 1 || stream_tvalid)
          @(posedge clk);
        packet_write(packet, 8'h00, FRAME_SYMBOLS, first_symbols + 7);
        ring_call(packet, MODE_DRIVE, 0, reply, complete, refusals);
        // The request rises at the next ring edge and reaches the core about four clk cycles later
        repeat (CORE_CYCLES_PER_RING + 4 - lead)
          @(posedge clk);
        stream_hold_last = 1'b0;
        frame_symbols_model = first_symbols + 7;
        frame = new_frame(first_symbols + 7);
        queue_frame(frame);
        wait_all_done();
        note($sformatf("write %0d cycles behind the last beat: first latent of frame %0d came %0d cycles after its last beat",
                       lead, frame.index - 1, frame_first_cycle[frame.index - 1] - frame_last_beat_cycle[frame.index - 1]));
      end
      wait_idle_and_check("after writes during the load steps", 1'b0);

      // Core reset mid-frame; the next frame is offered from the first cycle after the reset
      for (int round = 0; round < 3; round++) begin
        frame = new_frame(1000);
        write(FRAME_SYMBOLS, 1000);
        queue_frame(frame);
        if (frame_hold_model)
          write(CONTROL, 16'h0000);
        wait_frame_beats(frame.index, random_range(1, 900));
        note($sformatf("core reset at beat %0d of frame %0d", beats_of(frame.index), frame.index));
        core_reset_begin();
        frame = new_frame(400);
        queue_frame(frame);
        #(real'(8 + round * 3) * ring_period_ns * 1ns);
        core_reset_end();
        repeat (6)
          @(posedge ring_clk);
        check_status("after a core reset mid-frame", 4'b0101);
        write(FRAME_SYMBOLS, 400);
        write(CONTROL, 16'h0000);
        wait_all_done();
        wait_idle_and_check("after the frame that followed a core reset", 1'b0);
      end
    endtask

    // Ring node reset at every byte offset of a random packet stream
    task automatic test_ring_reset();
      logic [7:0] stream_bytes[$];
      bit stream_valid[$];
      int packet_start[$];
      int packet_kind[$];
      logic [7:0] packet[$];
      int length;
      int kind;
      int kinds[$];
      int reset_edge;
      bit hold_start;
      bit value;
      bit possible[2];
      logic [3:0] status;

      // Packets with idle bytes between them: 0 read of STATUS, 1 CONTROL write, 2 CONTROL write for
      // ID 1 to 3, 3 short CONTROL write, 4 reserved type, 5 read of another address, 6 long CONTROL
      // write, which is answered but not acted on, 7 long packet for ID 1 to 3. Every kind comes once,
      // in random order, with a second CONTROL write.
      kinds = '{0, 1, 2, 3, 4, 5, 6, 7, 1};
      for (int i = kinds.size() - 1; i > 0; i--) begin
        int other;
        other = random_range(0, i);
        kind = kinds[i];
        kinds[i] = kinds[other];
        kinds[other] = kind;
      end
      for (int i = 0; i < kinds.size(); i++) begin
        kind = kinds[i];
        case (kind)
          0: packet_read(packet, 8'h00, STATUS);
          1: packet_write(packet, 8'h00, CONTROL, {15'h0, i[1]});
          2: packet_write(packet, random_range(1, 3), CONTROL, {15'h0, i[1]});
          3: begin
            packet_write(packet, 8'h00, CONTROL, {15'h0, i[1]});
            length = random_range(1, 4);
            while (packet.size() > length)
              void'(packet.pop_back());
          end
          4: begin
            packet.delete();
            packet.push_back(8'h00);
            packet.push_back(8'hC0);
            repeat (3)
              packet.push_back(8'h00);
          end
          6: begin
            packet_write(packet, 8'h00, CONTROL, {15'h0, ~i[1]});
            repeat (random_range(1, 5))
              packet.push_back(random32());
          end
          7: begin
            packet.delete();
            packet.push_back(random_range(1, 3));
            repeat (random_range(7, 10))
              packet.push_back(random32());
          end
          default: packet_read(packet, 8'h00, FRAME_SYMBOLS);
        endcase
        packet_start.push_back(stream_bytes.size());
        packet_kind.push_back(kind);
        foreach (packet[j]) begin
          stream_bytes.push_back(packet[j]);
          stream_valid.push_back(1'b1);
        end
        repeat (random_range(1, 3)) begin
          stream_bytes.push_back(random32());
          stream_valid.push_back(1'b0);
        end
      end
      note($sformatf("packet stream of %0d ring cycles", stream_bytes.size()));

      for (int offset = 0; offset < stream_bytes.size(); offset++) begin
        hold_start = offset[0];
        write(CONTROL, {15'h0, hold_start});
        repeat (4)
          @(posedge ring_clk);

        // Drive the stream raw with the reset starting near byte offset
        ring_lock();
        ring_log.delete();
        ring_log_enable = 1'b1;
        fork
          begin
            repeat (offset)
              @(posedge ring_clk);
            #(3.1ns);
            ring_rst_n = 1'b0;
            #(8.0 * ring_period_ns * 1ns);
            ring_rst_n = 1'b1;
          end
        join_none
        foreach (stream_bytes[i]) begin
          @(posedge ring_clk);
          #(RING_DRIVE_DELAY);
          ring_in_valid = stream_valid[i];
          ring_in_data = stream_bytes[i];
        end
        @(posedge ring_clk);
        #(RING_DRIVE_DELAY);
        ring_in_valid = 1'b0;
        ring_in_data = random32();
        repeat (12)
          @(posedge ring_clk);
        ring_log_enable = 1'b0;
        ring_unlock();

        // Find the first edge that saw the reset low
        reset_edge = ring_log.size();
        for (int e = ring_log.size() - 1; e >= 0; e--)
          if (!ring_log[e][18])
            reset_edge = e;

        // Whole CONTROL writes decide FRAME_HOLD by their answer, which leaves the node one edge after
        // the answer byte went in. A write accepted just before the reset may be lost with its handshake.
        possible[0] = hold_start == 1'b0;
        possible[1] = hold_start == 1'b1;
        for (int e = 1; e + 5 < ring_log.size(); e++) begin
          if (!ring_log[e][17] || ring_log[e - 1][17])
            continue;
          if (ring_log[e][15:8] != 8'h00 || ring_log[e + 1][15:8] != {2'b01, 6'(CONTROL)} || !ring_log[e + 2][17]
              || !ring_log[e + 3][17] || !ring_log[e + 4][17] || ring_log[e + 5][17])
            continue;
          value = ring_log[e + 3][8];
          if (!ring_log[e + 5][16] || ring_log[e + 5][7:0] != ACCEPTED)
            continue;
          if (e + 4 >= reset_edge - 9 && e + 4 <= reset_edge + 2) begin
            possible[value] = 1'b1;
          end else begin
            possible[0] = value == 1'b0;
            possible[1] = value == 1'b1;
          end
        end
        read_status(status);
        if (!possible[status[STATUS_COMMIT_READY]])
          fail($sformatf("ring reset at byte %0d: FRAME_HOLD %b comes from no whole packet", offset,
                         status[STATUS_COMMIT_READY]));
      end
      note($sformatf("%0d resets applied, %0d bytes dropped by the node", stream_bytes.size(), ring_bytes_dropped));
    endtask

    // Each reset alone in mid-traffic, and both together
    task automatic test_resets();
      rans_table table_source;
      rans_table probe;
      rans_table other;
      rans_frame alternative;
      logic [15:0] value;
      int j;
      int landed;
      int delay;
      int phase;
      rans_frame frame;
      int refusals;
      logic [7:0] packet[$];
      logic [7:0] reply[$];
      bit complete;

      table_source = new_table();
      load_table(table_source);
      set_throttle(5, 5, 5);
      start_frames(600);

      // Core reset alone, with ring reads going on
      for (int round = 0; round < 2; round++) begin
        frame = new_frame(600);
        queue_frame(frame);
        if (frame_hold_model)
          write(CONTROL, 16'h0000);
        wait_frame_beats(frame.index, random_range(1, 500));
        background_running = 1'b1;
        fork
          while (background_running) begin
            logic [3:0] seen;
            read_status(seen);
            repeat (driver_random(3))
              @(posedge ring_clk);
          end
        join_none
        core_reset_begin();
        frame = new_frame(600);
        queue_frame(frame);
        repeat (4)
          @(posedge ring_clk);
        background_running = 1'b0;
        check_status_bits("core reset alone", 4'b1000, 4'b1000);
        packet_write(packet, 8'h00, FRAME_SYMBOLS, 16'd600);
        ring_exchange(packet, reply, complete);
        if (!complete || reply[4] != REFUSED)
          fail("write not refused while the core is in reset");
        #(real'(8 + round * 5) * ring_period_ns * 1ns);
        core_reset_end();

        // The write's first byte goes out at the first ring edge after the reset ends
        write_register(FRAME_SYMBOLS, 600, refusals);
        note($sformatf("first write after a core reset refused %0d times", refusals));
        write(CONTROL, 16'h0000);
        wait_all_done();
        wait_idle_and_check("after a core reset alone", 1'b0);
      end

      // Core reset across a FRAME_HOLD = 0 write's handshake. The write lands before the reset or not at
      // all, so FRAME_HOLD reads 1 afterwards either way.
      for (int cycles = 0; cycles < 10; cycles++) begin
        write(CONTROL, 16'h0001);
        packet_write(packet, 8'h00, CONTROL, 16'h0000);
        ring_call(packet, MODE_DRIVE, 0, reply, complete, refusals);
        repeat (cycles)
          @(posedge ring_clk);
        #(real'((cycles * 11) % 29) * period_ns * 1ns);
        core_reset();
        repeat (12)
          @(posedge ring_clk);
        check_status($sformatf("core reset %0d ring cycles after a FRAME_HOLD write", cycles), 4'b0101);
      end
      write(FRAME_SYMBOLS, 600);
      write(CONTROL, 16'h0000);

      // Ring reset alone in the middle of ring writes; frames keep decoding
      for (int round = 0; round < 2; round++) begin
        frame = new_frame(600);
        queue_frame(frame);
        frame = new_frame(600);
        queue_frame(frame);
        wait_frame_beats(frame.index - 1, random_range(10, 200));
        background_running = 1'b1;
        fork
          while (background_running)
            write(FRAME_SYMBOLS, 600);
        join_none
        repeat (random_range(2, 9))
          @(posedge ring_clk);
        #(1.7ns);
        ring_reset(8 + 4 * round);
        background_running = 1'b0;
        wait (requests_done == requests_issued);
        wait_all_done();
        wait_idle_and_check("after a ring reset alone", 1'b0);
      end

      // Ring reset alone with a read starting at the first ring edge after it ends
      for (int round = 0; round < 2; round++) begin
        frame = new_frame(600);
        queue_frame(frame);
        wait_frame_beats(frame.index, random_range(10, 400));
        wait (requests_done == requests_issued);
        #(RESET_DRIVE_DELAY);
        ring_rst_n = 1'b0;
        #(8.0 * ring_period_ns * 1ns);
        ring_rst_n = 1'b1;
        packet_read(packet, 8'h00, STATUS);
        ring_exchange(packet, reply, complete);
        note($sformatf("read at the first ring edge after a ring reset: %s", complete ? "answered" : "dropped"));
        wait_all_done();
        wait_idle_and_check("after a ring reset with a read behind it", 1'b0);
      end

      // Both resets together for eight ring periods from random points of traffic
      for (int round = 0; round < 3; round++) begin
        if (frame_symbols_model != 800)
          write(FRAME_SYMBOLS, 800);
        frame = new_frame(800);
        queue_frame(frame);
        wait_frame_beats(frame.index, random_range(1, 700));
        background_running = 1'b1;
        fork
          while (background_running)
            write(STAGE + driver_random(16), driver_random(65536));
        join_none
        repeat (random_range(1, 12))
          @(posedge ring_clk);
        #(real'(random_range(1, 19000)) * 1ps);
        both_resets();
        background_running = 1'b0;
        wait (requests_done == requests_issued);
        recover_after_resets("both resets from traffic");
      end

      // Both resets at every ring cycle of a staging write's handshake, at varied core phases.
      // The write may land or not, so the probe frame that follows is checked against both tables.
      probe = new();
      probe.copy_from(loaded_table);
      probe.random_class(31, 1);
      write(CONTROL, 16'h0001);
      load_entry(probe, 31, 0);
      load_entry(probe, 31, 1);
      // Sweep every ring cycle of the handshake, then every clk cycle after the request rises
      landed = 0;
      for (int point = 0; point < 20; point++) begin
        delay = (point < 12) ? point : 1;
        phase = (point < 12) ? (point * 7) % 29 : point - 12;
        j = random_range(1, 15);
        value = probe.word[31][1][j] + 16'd1000;
        packet_write(packet, 8'h00, STAGE + j, value);
        ring_call(packet, MODE_DRIVE, 0, reply, complete, refusals);
        repeat (delay)
          @(posedge ring_clk);
        #(real'(phase) * period_ns * 1ns + 0.05ns);
        both_resets();
        frame_hold_model = 1'b1;
        frame_symbols_model = 0;
        repeat (4)
          @(posedge ring_clk);
        check_status($sformatf("both resets %0d ring cycles and %0d clk cycles after a staging write", delay, phase),
                     4'b0101);

        commit_entry(31, 1, refusals);
        other = new();
        other.copy_from(loaded_table);
        other.word[31][1][j] = value;
        frame = make_frame(loaded_table, 40, 2, 31);
        alternative = frame.copy_inputs();
        alternative.decode(other);
        write(FRAME_SYMBOLS, 40);
        queue_frame(frame, 1'b1, alternative);
        write(CONTROL, 16'h0000);
        wait_all_done();
        case (frame_matches[frame.index])
          2'b01: wait_idle_and_check("probe frame with the old bound", 1'b0);
          2'b10: wait_idle_and_check("probe frame with the new bound", alternative.expect_error);
          default: wait_idle_and_check("probe frame that cannot tell the tables apart", 1'b0, 1'b0);
        endcase
        if (frame_matches[frame.index] == 2'b10)
          landed++;

        // Put the probe entry back
        write(CONTROL, 16'h0003);
        write(STAGE + j, probe.word[31][1][j]);
        commit_entry(31, 1, refusals);
        write(CONTROL, 16'h0000);
      end
      note($sformatf("staging write cut by both resets landed %0d times of 20", landed));
    endtask

    task automatic both_resets();
      realtime start;
      #(RESET_DRIVE_DELAY);
      start = $realtime;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (4)
        @(posedge clk);
      flush_traffic();
      #(8.0 * ring_period_ns * 1ns - ($realtime - start));
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    endtask

    // After both resets: flush, configure again and decode a frame
    task automatic recover_after_resets(input string where);
      rans_frame frame;
      frame_hold_model = 1'b1;
      // A staging write may have been cut by the resets
      foreach (stage_known[j])
        stage_known[j] = 1'b0;
      frame_symbols_model = 0;
      repeat (4)
        @(posedge ring_clk);
      check_status(where, 4'b0101);
      frame = new_frame(40);
      write(FRAME_SYMBOLS, 40);
      queue_frame(frame);
      write(CONTROL, 16'h0000);
      wait_all_done();
      wait_idle_and_check(where, 1'b0);
    endtask

    // Resets at their minimum length from a random start, from traffic and across a write's handshake
    rans_table probe_table;
    realtime reset_start;
    int resets_applied[3];
    int first_accesses = 0;
    int writes_answered = 0;
    int staging_landed = 0;

    // Rising ring edges move by up to 0.1 ns either way
    function automatic bit near_ring_edge();
      realtime since;
      since = $realtime - last_ring_rise;
      return since < 0.3ns || since > (ring_period_ns - 0.3) * 1ns;
    endfunction

    // Put the next reset edge 50 ps after a clk edge and clear of every ring edge
    task automatic align_reset(input int clk_edges = 1);
      repeat (clk_edges)
        @(posedge clk);
      #(RESET_DRIVE_DELAY);
      while (near_ring_edge()) begin
        @(posedge clk);
        #(RESET_DRIVE_DELAY);
      end
    endtask

    // Assert the reset of the kind now. A core reset drops the traffic and offers the given frame
    // during the reset, so that its first beat and parameter set wait at the ports when it ends.
    task automatic reset_begin(input int kind, input rans_frame frame);
      reset_start = $realtime;
      if (kind != RESET_RING)
        rst_n = 1'b0;
      if (kind != RESET_CORE)
        ring_rst_n = 1'b0;
      if (kind != RESET_RING) begin
        repeat (4)
          @(posedge clk);
        flush_traffic();
        set_throttle(0, 0, 0);
        frame_hold_model = 1'b1;
        frame_symbols_model = 0;
        latents_forbidden = 1'b1;
        if (frame != null)
          queue_frame(frame);
      end
    endtask

    // Release at exactly eight ring periods
    task automatic reset_end(input int kind);
      #(8.0 * ring_period_ns * 1ns - ($realtime - reset_start));
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      resets_applied[kind]++;
      if (requests_done != requests_issued || ring_busy)
        fail("ring master busy when a reset ends");
    endtask

    // Send a packet in the first ring cycle after a reset and compare the whole reply. The delay is
    // -1 for the first ring edge after the port rises, and 1 for the third, where the synchronised
    // ring reset has ended. A STATUS read compares the bits of the mask.
    task automatic first_access(input string where, input logic [7:0] packet[$], input int delay,
                                input logic [7:0] status, input logic [7:0] status_mask);
      logic [7:0] reply[$];
      logic [7:0] expected[$];
      bit complete;
      bit read;
      expected = packet;
      read = packet[1][7:6] == 2'b00;
      expected[0] = packet[0] - 8'd1;
      expected[expected.size() - 1] = ACCEPTED;
      if (read) begin
        expected[2] = 8'h00;
        expected[3] = status;
      end
      ring_exchange(packet, reply, complete, delay);
      first_accesses++;
      if (!complete) begin
        fail($sformatf("%s: packet in the first ring cycle came back with %0d of %0d bytes", where, reply.size(),
                       packet.size()));
        return;
      end
      foreach (expected[i])
        if (read && i == 3 ? (reply[i] & status_mask) !== (expected[i] & status_mask) : reply[i] !== expected[i])
          fail($sformatf("%s: byte %0d of the packet in the first ring cycle came back %h, expected %h%s", where, i,
                         reply[i], expected[i], read && i == 3 ? $sformatf(" under mask %h", status_mask) : ""));
    endtask

    // Configure and decode the frame offered during the reset; FRAME_HOLD kept it back until now
    task automatic finish_recovery(input string where, input int symbols);
      write(FRAME_SYMBOLS, symbols);
      latents_forbidden = 1'b0;
      write(CONTROL, 16'h0000);
      wait_all_done();
      wait_idle_and_check(where, 1'b0);
    endtask

    // Core or both resets: STATUS in the first ring cycle must show FRAME_HOLD set and the core out of reset
    task automatic core_recovery(input int kind, input string where, input int symbols);
      logic [7:0] packet[$];
      packet_read(packet, 8'h00, STATUS);
      first_access(where, packet, (kind == RESET_CORE) ? -1 : 1, 8'h05, 8'hFF);
      finish_recovery(where, symbols);
    endtask

    // A packet that is on the ring when the synchronised ring reset ends is dropped whole
    task automatic cut_at_release(input int delay);
      logic [7:0] packet[$];
      logic [7:0] reply[$];
      bit complete;
      align_reset();
      reset_begin(RESET_RING, null);
      reset_end(RESET_RING);
      packet_read(packet, 8'h00, STATUS);
      ring_exchange(packet, reply, complete, delay);
      if (reply.size() != 0)
        fail($sformatf("read sampled from ring edge %0d after the ring reset came back with %0d bytes", delay + 2,
                       reply.size()));
      check_status("after a read cut by the ring release", {1'b0, frame_hold_model, 1'b0, 1'b1});
    endtask

    // Random traffic on all ports, then one reset of the kind at a random point
    task automatic traffic_round(input int round, input int kind);
      rans_frame frame;
      int symbols;
      int frames;
      int first;
      int target;
      string where;

      where = $sformatf("%s after traffic round %0d", RESET_NAMES[kind], round);
      symbols = random_range(20, 300);
      if (frame_symbols_model != symbols)
        write(FRAME_SYMBOLS, symbols);
      set_throttle(IDLE_CHOICES[random_below(5)], IDLE_CHOICES[random_below(5)], IDLE_CHOICES[random_below(5)]);
      frames = random_range(2, 3);
      first = next_frame_index;
      for (int i = 0; i < frames; i++)
        queue_frame(new_frame(symbols, 0, START_FRAME_CLASSES));
      if (frame_hold_model)
        write(CONTROL, 16'h0000);

      // Reads, staging writes and packets for other blocks beside the frames
      background_running = 1'b1;
      fork
        while (background_running) begin
          logic [7:0] bytes[$];
          logic [7:0] answer[$];
          bit whole;
          int index;
          index = driver_random(16);
          case (driver_random(4))
            0: packet_read(bytes, 8'h00, STATUS);
            1: begin
              packet_write(bytes, 8'h00, STAGE + index, driver_random(65536));
              stage_known[index] = 1'b0;
            end
            2: packet_write(bytes, 1 + driver_random(3), CONTROL, driver_random(65536));
            default: packet_read(bytes, 8'h00, index);
          endcase
          ring_exchange(bytes, answer, whole);
          repeat (driver_random(4))
            @(posedge ring_clk);
        end
      join_none

      // Stop at a random beat of a random frame, let the ring fall quiet and reset
      target = first + random_below(frames);
      wait_frame_beats(target, random_range(0, symbols));
      background_running = 1'b0;
      wait (requests_done == requests_issued);
      align_reset(1 + random_below(300));
      note($sformatf("%s at beat %0d of frame %0d, %0d latent beats queued", where, beats_of(target), target,
                     expected_queue.size()));
      symbols = random_range(20, 120);
      frame = null;
      if (kind != RESET_RING)
        frame = new_frame(symbols, 0, START_FRAME_CLASSES);
      reset_begin(kind, frame);
      reset_end(kind);
      if (kind != RESET_RING) begin
        core_recovery(kind, where, symbols);
      end else begin
        // The core keeps decoding; its idle and hold bits move with the frames
        logic [7:0] packet[$];
        packet_read(packet, 8'h00, STATUS);
        first_access(where, packet, 1, 8'h00, 8'hFA);
        wait_all_done();
        write(CONTROL, 16'h0001);
        wait_idle_and_check(where, 1'b0);
      end
    endtask

    // One reset across a write and its acknowledge. The first edge waited for is the one after which
    // the write's first byte goes out, and the write's answer byte is sampled five ring edges later.
    task automatic handshake_point(input int kind, input int ring_edges, input int clk_edges, input string where);
      logic [7:0] packet[$];
      logic [15:0] value;
      rans_frame frame;
      rans_frame alternative;
      rans_table other;
      bit answered;
      int symbols;
      int refusals;
      int j;

      // The block is idle with FRAME_HOLD set, and the last write's handshake has ended
      repeat (8)
        @(posedge ring_clk);
      if (kind == RESET_RING) begin
        j = random_range(1, 15);
        value = probe_table.word[31][1][j] + 16'd1000;
        packet_write(packet, 8'h00, STAGE + j, value);
      end else begin
        packet_write(packet, 8'h00, CONTROL, 16'h0000);
      end
      void'(ring_issue(packet, MODE_DRIVE, 0));
      repeat (ring_edges)
        @(posedge ring_clk);
      align_reset(clk_edges);
      symbols = random_range(20, 60);
      frame = null;
      if (kind != RESET_RING)
        frame = new_frame(symbols, 0, START_FRAME_CLASSES);
      reset_begin(kind, frame);
      reset_end(kind);

      // A reset from the sixth edge on comes after the answer byte has gone out accepted
      answered = ring_out_lengths.size() == 1 && ring_out_lengths[0] == packet.size()
                 && ring_out_bytes[packet.size() - 1] == ACCEPTED;
      if (answered)
        writes_answered++;
      else if (ring_edges >= 6)
        fail($sformatf("%s: the write under test was not answered accepted", where));

      // A core reset undoes the write whether it landed or not
      if (kind != RESET_RING) begin
        core_recovery(kind, where, symbols);
        write(CONTROL, 16'h0001);
        return;
      end

      // A ring reset lets the staging write land whole or not at all. The next write, in the first
      // cycle after the reset, sets the probe frame's length and must be accepted at once.
      symbols = (frame_symbols_model == 40) ? 41 : 40;
      packet_write(packet, 8'h00, FRAME_SYMBOLS, symbols);
      first_access(where, packet, 1, 8'h00, 8'h00);
      frame_symbols_model = symbols;
      commit_entry(31, 1, refusals);
      other = new();
      other.copy_from(loaded_table);
      other.word[31][1][j] = value;
      frame = make_frame(loaded_table, symbols, 2, 31);
      alternative = frame.copy_inputs();
      alternative.decode(other);
      queue_frame(frame, 1'b1, alternative);
      write(CONTROL, 16'h0000);
      wait_all_done();
      case (frame_matches[frame.index])
        2'b01: wait_idle_and_check({where, ", old bound"}, 1'b0);
        2'b10: wait_idle_and_check({where, ", new bound"}, alternative.expect_error);
        default: wait_idle_and_check({where, ", bounds alike"}, 1'b0, 1'b0);
      endcase
      if (frame_matches[frame.index] == 2'b10)
        staging_landed++;

      // Put the probe entry back and hold
      write(CONTROL, 16'h0003);
      write(STAGE + j, probe_table.word[31][1][j]);
      commit_entry(31, 1, refusals);
    endtask

    // Sweep a reset kind over every ring cycle of the handshake, and over every clk cycle around the
    // request's arrival in the core and around its fall
    task automatic handshake_sweep(input int kind);
      note($sformatf("%s across a write's handshake", RESET_NAMES[kind]));
      for (int point = 0; point < 12; point++)
        handshake_point(kind, 1 + point, random_range(2, 26),
                        $sformatf("%s %0d ring edges into a write", RESET_NAMES[kind], point));
      if (kind == RESET_RING)
        return;
      for (int point = 26; point <= 33; point++)
        handshake_point(kind, 6, point, $sformatf("%s %0d clk edges after a write's answer", RESET_NAMES[kind], point));
      for (int point = 112; point <= 119; point++)
        handshake_point(kind, 6, point, $sformatf("%s %0d clk edges after a write's answer", RESET_NAMES[kind], point));
    endtask

    task automatic test_random_start();
      rans_table table_source;
      rans_frame frame;
      logic [7:0] packet[$];
      string start;
      int symbols;

      // Both domains start from whatever state the simulator gave them, and the first resets come
      // apart (ring, then core) or, with +start=together, at once
      start = "apart";
      void'($value$plusargs("start=%s", start));
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      table_source = new_table();
      table_source.random_class(31, 1);
      symbols = random_range(20, 120);
      frame = make_frame(table_source, symbols, 0, START_FRAME_CLASSES);
      repeat (random_range(2, 6))
        @(posedge ring_clk);
      if (start == "together") begin
        align_reset(1 + random_below(200));
        reset_begin(RESET_BOTH, frame);
        reset_end(RESET_BOTH);
        packet_read(packet, 8'h00, STATUS);
        first_access("both resets from the random start", packet, 1, 8'h05, 8'hFF);
      end else begin
        // Ring reset alone; the core has not been reset, so STATUS shows only that it is not in reset
        align_reset();
        reset_begin(RESET_RING, null);
        reset_end(RESET_RING);
        packet_read(packet, 8'h00, STATUS);
        first_access("ring reset from the random start", packet, 1, 8'h00, 8'hF8);

        // Core reset alone, with a frame offered from the first cycle after it
        align_reset(1 + random_below(200));
        reset_begin(RESET_CORE, frame);
        reset_end(RESET_CORE);
        packet_read(packet, 8'h00, STATUS);
        first_access("core reset from the random start", packet, -1, 8'h05, 8'hFF);
      end

      // The tables come up random, so the classes in use are loaded before FRAME_HOLD is cleared
      load_table(table_source, START_CLASSES);
      probe_table = new();
      probe_table.copy_from(loaded_table);
      finish_recovery("frame after the resets from the random start", symbols);

      // Packets sampled at the first and second ring edge after the port rises
      cut_at_release(-1);
      cut_at_release(0);

      // Resets from states that random traffic leaves
      for (int round = 0; round < 9; round++)
        traffic_round(round, round % 3);
      note($sformatf("traffic rounds done: %0d core, %0d ring and %0d joint resets so far", resets_applied[RESET_CORE],
                     resets_applied[RESET_RING], resets_applied[RESET_BOTH]));

      // Resets across a write's handshake, from idle with FRAME_HOLD set and the probe entry staged
      write(CONTROL, 16'h0001);
      wait_idle_and_check("before the handshake sweeps", 1'b0);
      for (int j = 0; j < 16; j++)
        write(STAGE + j, probe_table.word[31][1][j]);
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        handshake_sweep(kind);
      note($sformatf("%0d core, %0d ring and %0d joint resets of minimum length, %0d first-cycle accesses",
                     resets_applied[RESET_CORE], resets_applied[RESET_RING], resets_applied[RESET_BOTH],
                     first_accesses));
      note($sformatf("%0d core releases timed, %0d of 68 writes under test answered accepted", core_releases_checked,
                     writes_answered));
      note($sformatf("%0d of 12 staging writes cut by a ring reset landed", staging_landed));
    endtask

    // Truncated stream and final state mismatch
    task automatic test_errors();
      rans_table table_source;
      rans_frame frame;
      int position;

      table_source = new_table();
      load_table(table_source);
      set_throttle(10, 10, 10);
      write(FRAME_SYMBOLS, 300);
      write(CONTROL, 16'h0000);

      frame = new_frame(300);
      queue_frame(frame);
      wait_all_done();
      wait_idle_and_check("good frame", 1'b0);

      // A frame of no symbols: loads and drain only
      write(FRAME_SYMBOLS, 0);
      frame = new_frame(0);
      queue_frame(frame);
      while (stream_queue.size() > 0)
        @(posedge clk);
      wait_idle_and_check("frame of no symbols", 1'b0);
      write(FRAME_SYMBOLS, 300);

      // Truncated: drop beats from the end, keeping the header
      frame = new_frame(300);
      while (frame.stream.size() > 21 && frame.stream.size() > (frame.words.size() + 7) / 8 - 3)
        void'(frame.stream.pop_back());
      frame.decode(loaded_table);
      if (!frame.read_past_end)
        fail("model: truncated frame does not read past its end");
      queue_frame(frame);
      wait_all_done();
      wait_idle_and_check("truncated frame", 1'b1);

      // FRAME_ERROR is sticky over a good frame
      frame = new_frame(300);
      queue_frame(frame);
      wait_all_done();
      wait_idle_and_check("good frame after the error", 1'b1);
      write(CONTROL, 16'h0002);
      wait_idle_and_check("after CLEAR_ERROR", 1'b0);

      // Final state mismatch: one renormalisation word changed
      frame = new_frame(300);
      position = HEADER_WORDS + random_range(0, frame.words.size() - HEADER_WORDS - 1);
      frame.stream[position / 8][16 * (position % 8) +: 16] ^= 16'h0100;
      frame.decode(loaded_table);
      if (!frame.expect_error)
        fail("model: changed word does not give an error");
      note($sformatf("word %0d changed: final mismatch %b, read past end %b", position, frame.final_mismatch,
                     frame.read_past_end));
      queue_frame(frame);
      wait_all_done();
      wait_idle_and_check("frame with a final state mismatch", 1'b1);
      write(CONTROL, 16'h0002);
      wait_idle_and_check("after the second CLEAR_ERROR", 1'b0);

      // Changed low half of one initial state
      frame = new_frame(300);
      frame.stream[12][15:0] ^= 16'h0010;
      frame.decode(loaded_table);
      queue_frame(frame);
      wait_all_done();
      wait_idle_and_check("frame with a changed initial state", frame.expect_error);
      write(CONTROL, 16'h0002);
      wait_idle_and_check("after the third CLEAR_ERROR", 1'b0);

      frame = new_frame(300);
      queue_frame(frame);
      wait_all_done();
      wait_idle_and_check("good frame after clearing", 1'b0);

      clear_during_drain_stall();
    endtask

    // Clear the error while a failing state waits at the drain check
    // Holding latent_ready with three beats left stalls the lanes in the drain, with one state held at the final
    // check. The check repeats on every edge of the stall, so a clear sent during it must leave the error of the
    // held state set, and only of that one. Each frame breaks one slot, and the sweep must find exactly one slot
    // whose error was seen during the stall and outlived the clear.
    task automatic clear_during_drain_stall();
      rans_frame frame;
      logic [3:0] status;
      bit seen;
      bit kept;
      int held_slots;
      int flipped_bit;

      set_throttle(0, 0, 0);
      write(FRAME_SYMBOLS, 20);
      held_slots = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        // Flip a low bit of lane 0's initial state in this slot, until only this slot ends wrong
        flipped_bit = -1;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          frame = new_frame(20);
          frame.stream[(SLOTS * LANES + LANES * slot) / 8][bit_index] ^= 1'b1;
          frame.decode(loaded_table);
          if (frame.slot_mismatch == SLOTS'(1) << slot && !frame.read_past_end) begin
            flipped_bit = bit_index;
            break;
          end
        end
        if (flipped_bit < 0) begin
          fail($sformatf("model: no single-slot break found for slot %0d", slot));
          continue;
        end

        // Stall in the drain, read STATUS, clear, release
        hold_frame = next_frame_index;
        hold_after_beats = 17;
        hold_started = 1'b0;
        queue_frame(frame);
        wait (hold_started);
        repeat (8)
          @(posedge ring_clk);
        read_status(status);
        seen = status[STATUS_FRAME_ERROR];
        write(CONTROL, 16'h0002);
        repeat (8)
          @(posedge ring_clk);
        hold_frame = -1;
        latent_block = 0;
        wait_all_done();
        wait_idle_and_check($sformatf("drain stall, slot %0d broken", slot), 1'b0, 1'b0);
        read_status(status);
        kept = status[STATUS_FRAME_ERROR];
        note($sformatf("drain stall, slot %0d broken (bit %0d): error seen in the stall %0d, after the clear %0d",
                       slot, flipped_bit, seen, kept));
        if (!seen && !kept)
          fail($sformatf("drain stall, slot %0d broken: the error was never set", slot));
        if (seen && kept)
          held_slots++;
        if (kept)
          write(CONTROL, 16'h0002);
      end
      if (held_slots != 1)
        fail($sformatf("drain stall: %0d slots kept their error through the clear, expected exactly 1", held_slots));
      wait_idle_and_check("after the drain stall sweep", 1'b0);
    endtask

    // Ring addressing, drain without parameters, refused commits, hold after reset, forced refusals
    task automatic test_ring();
      rans_table table_source;
      rans_table changed_table;
      rans_frame frame;
      logic [7:0] packet[$];
      logic [7:0] reply[$];
      bit complete;
      int refusals;
      int total;
      int class_index;

      table_source = new_table();
      load_table(table_source);

      // Packets for IDs 1 to 3 pass on with ID - 1 and are not taken; ID 0 is taken
      write(FRAME_SYMBOLS, 200);
      frame = new_frame(200);
      queue_frame(frame);
      latents_forbidden = 1'b1;
      for (int id = 1; id <= 3; id++) begin
        packet_write(packet, id, CONTROL, 16'h0000);
        ring_exchange(packet, reply, complete);
        if (!complete || reply[0] != id - 1 || reply[4] != 8'h00)
          fail($sformatf("write for ID %0d not forwarded untouched", id));
        packet_commit(packet, id, 3, 1);
        ring_exchange(packet, reply, complete);
        if (!complete || reply[0] != id - 1 || reply[2] != 8'h00)
          fail($sformatf("commit for ID %0d not forwarded untouched", id));
        packet_read(packet, id, STATUS);
        ring_exchange(packet, reply, complete);
        if (!complete || reply[0] != id - 1 || reply[3] != 8'h00 || reply[4] != 8'h00)
          fail($sformatf("read for ID %0d not forwarded untouched", id));
      end
      repeat (60)
        @(posedge ring_clk);
      check_status("after packets for other IDs", 4'b0101);
      latents_forbidden = 1'b0;
      packet_write(packet, 8'h00, CONTROL, 16'h0000);
      ring_exchange(packet, reply, complete);
      if (!complete || reply[0] != 8'hFF || reply[4] != ACCEPTED)
        fail("write for ID 0 not taken");
      frame_hold_model = 1'b0;

      // The frame drains and IDLE rises with no further parameters queued
      wait_all_done();
      if (param_queue.size() != 0 || stream_queue.size() != 0)
        fail("bench queues not empty after the frame");
      wait_idle_and_check("frame drained without further parameters", 1'b0);

      // A commit at each ring cycle after the frame is let go is refused
      changed_table = new();
      changed_table.copy_from(loaded_table);
      class_index = random_range(0, 31);
      changed_table.random_class(class_index, 1);
      write(CONTROL, 16'h0001);
      for (int j = 0; j < 16; j++)
        write(STAGE + j, changed_table.word[class_index][0][j]);
      write(FRAME_SYMBOLS, 900);
      for (int delay = 0; delay < 12; delay++) begin
        write(CONTROL, 16'h0001);
        frame = new_frame(900, 1);
        queue_frame(frame);
        packet_write(packet, 8'h00, CONTROL, 16'h0000);
        ring_exchange(packet, reply, complete);
        if (!complete || reply[4] != ACCEPTED)
          fail("CONTROL write not accepted");
        frame_hold_model = 1'b0;
        packet_commit(packet, 8'h00, random_range(0, 31), random_range(0, 1));
        ring_exchange(packet, reply, complete, delay);
        if (complete && reply[2] == ACCEPTED)
          fail($sformatf("commit %0d ring cycles after the frame was let go was accepted", delay));
        wait_all_done();
        wait_idle_and_check("after a refused commit", 1'b0);
      end

      // After a core reset no frame starts until FRAME_HOLD is cleared
      core_reset();
      repeat (4)
        @(posedge ring_clk);
      write(FRAME_SYMBOLS, 150);
      frame = new_frame(150);
      latents_forbidden = 1'b1;
      queue_frame(frame);
      repeat (150)
        @(posedge ring_clk);
      check_status("frame queued with FRAME_HOLD set", 4'b0101);
      latents_forbidden = 1'b0;
      write(CONTROL, 16'h0000);
      wait_all_done();
      wait_idle_and_check("frame after FRAME_HOLD cleared", 1'b0);

      // Writes to unused addresses are accepted and change nothing
      write(CONTROL, 16'h0001);
      for (int address = 3; address < 64; address++)
        if (address < STAGE || address >= STAGE + 16)
          write(address, random32());
      run_table_frame("frame after writes to unused addresses");

      // Back-to-back packets force refusals; the table must still be right
      write(CONTROL, 16'h0001);
      changed_table.copy_from(loaded_table);
      class_index = random_range(0, 31);
      changed_table.random_class(class_index, 0);
      ring_write_gap = 0;
      total = 0;
      for (int half = 0; half < 2; half++) begin
        for (int j = 0; j < 16; j++) begin
          write_register(STAGE + j, changed_table.word[class_index][half][j], refusals);
          total += refusals;
        end
        commit_entry(class_index, half, refusals);
        total += refusals;
      end
      ring_write_gap = ring_write_gap_default;
      if (total == 0)
        fail("no staging write or commit was refused with back-to-back packets");
      note($sformatf("%0d refusals with back-to-back packets", total));
      run_table_frame("frame after refused staging writes");
    endtask

    task automatic test_model_case();
      string names[$];
      string checked[$];
      checked = '{"low_rate", "mid_rate", "high_rate", "mismatched_rate", "all_classes", "short_frames",
                  "back_to_back", "tail_discard", "long_stream", "window_burst", "worst_rate", "truncated",
                  "final_mismatch", "sustained"};
      if (case_name == "all")
        names = checked;
      else if (case_name == "default")
        names = '{"window_burst", "worst_rate", "high_rate", "truncated"};
      else
        names.push_back(case_name);

      // The bench's decoder model must agree with the Python model on every case
      foreach (checked[i])
        run_case(checked[i], 1'b0);
      foreach (names[i])
        run_case(names[i], 1'b1);
    endtask

    // Frames of one case back to back; a frame that sets FRAME_ERROR is checked and cleared on its own
    task automatic run_case(input string name, input bit on_block);
      rans_table table_source;
      rans_frame frame;
      string folder;
      bit [CLASSES-1:0] used;
      int frame_count;
      int param_base;
      int stream_base;
      int symbols;
      int beats;
      bit expected_error;
      bit case_error;
      int first_index;

      folder = {"tests/cases/", name, "/"};
      $readmemh({folder, "case.hex"}, case_counts);
      $readmemh({folder, "table.hex"}, case_table);
      $readmemh({folder, "param.hex"}, case_params);
      $readmemh({folder, "stream.hex"}, case_stream);
      $readmemh({folder, "latent.hex"}, case_latents);
      if (case_counts[0] !== LANES) begin
        fail($sformatf("case %s is for %0d lanes", name, case_counts[0]));
        return;
      end
      frame_count = case_counts[1];
      table_source = new();
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        for (int half = 0; half < 2; half++)
          for (int j = 0; j < 16; j++)
            table_source.word[class_index][half][j] = case_table[2 * class_index + half][16 * j +: 16];
        table_source.midpoint[class_index] = table_source.word[class_index][1][0];
      end

      // Load only the classes that the case uses
      used = '0;
      for (int step = 0; step < case_counts[2]; step++)
        for (int lane = 0; lane < LANES; lane++)
          used[case_params[step][16 * lane + 11 +: 5]] = 1'b1;
      if (on_block) begin
        note($sformatf("case %s: %0d frames, %0d parameter beats, %0d stream beats, %0d classes", name,
                       frame_count, case_counts[2], case_counts[3], $countones(used)));
        write(CONTROL, 16'h0001);
        load_table(table_source, used);
      end

      param_base = 0;
      stream_base = 0;
      case_error = 1'b0;
      first_index = next_frame_index;
      for (int f = 0; f < frame_count; f++) begin
        symbols = case_counts[6 + 3 * f];
        beats = case_counts[7 + 3 * f];
        expected_error = case_counts[8 + 3 * f][0];
        frame = new(symbols);
        for (int step = 0; step < symbols; step++) begin
          frame.params.push_back(case_params[param_base + step]);
          for (int lane = 0; lane < LANES; lane++) begin
            frame.class_of[step * LANES + lane] = case_params[param_base + step][16 * lane + 11 +: 5];
            frame.mean_of[step * LANES + lane] = case_params[param_base + step][16 * lane +: 11];
          end
        end
        for (int beat = 0; beat < beats; beat++)
          frame.stream.push_back(case_stream[stream_base + beat][127:0]);
        if (case_stream[stream_base + beats - 1][128] !== 1'b1)
          fail($sformatf("case %s frame %0d: last beat has no tlast", name, f));

        frame.decode(table_source);
        for (int step = 0; step < symbols; step++)
          if (frame.latents[step] !== case_latents[param_base + step]) begin
            fail($sformatf("bench model and case %s disagree at frame %0d beat %0d: %h, case %h", name, f, step,
                           frame.latents[step], case_latents[param_base + step]));
            break;
          end
        if (frame.expect_error != expected_error)
          fail($sformatf("bench model and case %s disagree on the error of frame %0d", name, f));
        for (int step = 0; step < symbols; step++)
          frame.latents[step] = case_latents[param_base + step];
        param_base += symbols;
        stream_base += beats;
        if (!on_block)
          continue;

        // FRAME_SYMBOLS changes once the previous frame has started
        if (symbols != frame_symbols_model) begin
          if (next_frame_index > 0 && !frame_hold_model)
            wait_frame_beats(next_frame_index - 1, 1);
          write(FRAME_SYMBOLS, symbols);
        end
        queue_frame(frame);
        if (frame_hold_model)
          write(CONTROL, 16'h0000);
        if (expected_error) begin
          wait_all_done();
          wait_idle_and_check($sformatf("case %s frame %0d", name, f), 1'b1);
          write(CONTROL, 16'h0002);
          case_error = 1'b1;
        end
      end
      if (!on_block)
        return;
      wait_all_done();
      for (int index = first_index; index < next_frame_index; index++)
        if (frame_beats.exists(index))
          note($sformatf("case %s frame %0d: %0d beats in %0d cycles", name, index - first_index, frame_beats[index],
                         frame_last_cycle[index] - frame_first_cycle[index] + 1));
      wait_idle_and_check($sformatf("end of case %s", name), 1'b0);
      if (case_error != case_counts[5][0])
        fail($sformatf("case %s: FRAME_ERROR flags of the frames disagree with the case", name));
    endtask

  endclass

  // Main sequence
  initial begin
    bench_sequence bench;
    bench = new();
    wait (clocks_ready);
    note($sformatf("test %s, seed %0d, clk period %0.5f ns", test_name, seed, period_ns));
    if (test_name != "random_start")
      bench.power_up();
    case (test_name)
      "workload": bench.test_workload();
      "throttle": bench.test_throttle();
      "stalls": bench.test_stalls();
      "tables": bench.test_tables();
      "frame_symbols": bench.test_frame_symbols();
      "ring_reset": bench.test_ring_reset();
      "resets": bench.test_resets();
      "errors": bench.test_errors();
      "ring": bench.test_ring();
      "model_case": bench.test_model_case();
      "random_start": bench.test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20)
      @(posedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d latent beats never arrived", expected_queue.size()));
    note($sformatf("%0d latent beats checked, %0d ring packets sent, %0d refused", latent_beats_checked,
                   ring_sent, ring_refused));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
