// SRAM clock gate directed tests

module sram_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rans_model_pkg::*;

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] FRAME_SYMBOLS = 6'h02;
  localparam logic [5:0] STAGE = 6'h10;

  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;

  // Classes 0 to 3 are random, class 4 puts all weight on symbol 31 (no word a step) and class 5 has
  // single counts beside one dominant symbol (exactly one word a step)
  localparam int RANDOM_CLASSES = 4;
  localparam int ZERO_WORD_CLASS = 4;
  localparam int ONE_WORD_CLASS = 5;
  localparam bit [CLASSES-1:0] LOADED_CLASSES = 32'h0000_003F;

  localparam int HOLD_LENGTHS[4] = '{1, 2, 3, 13};
  localparam int OUTPUT_DROPS[4] = '{2, 3, 4, 13};

  // Cycles by which the stream can be late at a buffer handover before the window runs dry
  localparam int WINDOW_SLACK = 5;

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

  // Run options
  string test_name = "commit";
  string source = "param";
  string reset_point = "idle";
  int seed = 1;
  real period_ns = 0.625;
  real ring_period_ns = 20.0;
  real time_limit_us = 400.0;
  bit clocks_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("source=%s", source));
    void'($value$plusargs("when=%s", reset_point));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    random_seed(seed * 104729 + test_name.len() * 31 + source.len());
    clocks_ready = 1'b1;
  end

  // Reporting
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f us, cycle %0d: %s", $realtime / 1us, cycle, message);
    if (error_count >= 5) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void stop(input string message);
    $display("ERROR at %0.3f us, cycle %0d: %s", $realtime / 1us, cycle, message);
    $display("BENCH FAIL: %0d errors in test %s", error_count + 1, test_name);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us, cycle %0d] %s", $realtime / 1us, cycle, message);
  endfunction

  // Clocks on an absolute grid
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

  initial begin
    longint edge_index;
    wait (clocks_ready);
    edge_index = 0;
    forever begin
      #((7.3890561 + real'(edge_index) * ring_period_ns) * 1ns - $realtime);
      ring_clk = 1'b1;
      #((7.3890561 + (real'(edge_index) + 0.5) * ring_period_ns) * 1ns - $realtime);
      ring_clk = 1'b0;
      edge_index++;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    wait (clocks_ready);
    #(time_limit_us * 1us);
    $display("ERROR: time limit of %0.1f us reached", time_limit_us);
    $display("BENCH FAIL: time limit in test %s", test_name);
    $finish;
  end

  // Stream source
  // Each beat waits for its own number of idle cycles after the previous transfer.
  logic [127:0] stream_queue[$];
  bit stream_last_queue[$];
  int stream_gap_at[longint];
  longint stream_sent = 0;
  int stream_idle = 0;
  bit stream_stop = 1'b0;
  bit stream_flush = 1'b0;

  always @(posedge clk) begin
    if (stream_flush) begin
      stream_queue.delete();
      stream_last_queue.delete();
      stream_tvalid <= 1'b0;
      stream_flush = 1'b0;
    end else begin
      if (stream_tvalid && stream_tready) begin
        void'(stream_queue.pop_front());
        void'(stream_last_queue.pop_front());
        stream_sent++;
        stream_idle = 0;
      end
      if (!stream_tvalid || stream_tready) begin
        if (stream_queue.size() > 0 && !stream_stop
            && stream_idle >= (stream_gap_at.exists(stream_sent) ? stream_gap_at[stream_sent] : 0)) begin
          stream_tvalid <= 1'b1;
          stream_tdata <= stream_queue[0];
          stream_tlast <= stream_last_queue[0];
        end else begin
          stream_tvalid <= 1'b0;
          stream_tdata <= {4{random32()}};
          stream_tlast <= 1'b0;
          stream_idle++;
        end
      end
    end
  end

  // Parameter source
  logic [127:0] param_queue[$];
  int param_gap_at[longint];
  longint param_sent = 0;
  int param_idle = 0;
  bit param_stop = 1'b0;
  bit param_flush = 1'b0;

  always @(posedge clk) begin
    if (param_flush) begin
      param_queue.delete();
      param_valid <= 1'b0;
      param_flush = 1'b0;
    end else begin
      if (param_valid && param_ready) begin
        void'(param_queue.pop_front());
        param_sent++;
        param_idle = 0;
      end
      if (!param_valid || param_ready) begin
        if (param_queue.size() > 0 && !param_stop
            && param_idle >= (param_gap_at.exists(param_sent) ? param_gap_at[param_sent] : 0)) begin
          param_valid <= 1'b1;
          param_data <= param_queue[0];
        end else begin
          param_valid <= 1'b0;
          param_data <= {4{random32()}};
          param_idle++;
        end
      end
    end
  end

  // Latent sink and checker
  // latent_ready drops for a set number of cycles when a given beat is offered, and stays low from
  // latent_stop_at on until the sequence moves that mark.
  logic [63:0] expected_queue[$];
  int expected_frame_queue[$];
  int ready_gap_at[longint];
  longint latent_stop_at = -1;
  longint latents_taken = 0;
  int ready_block = 0;
  bit expected_flush = 1'b0;
  bit core_in_reset = 1'b0;

  // Gaps in the latent stream of a frame, which show the lane holds while latent_ready stays high
  int frame_beat = 0;
  int current_frame = -1;
  longint last_take_cycle = 0;
  longint last_progress_cycle = 0;
  int gap_beats[$];
  int gap_lengths[$];

  always @(posedge clk) begin
    if (expected_flush) begin
      expected_queue.delete();
      expected_frame_queue.delete();
      expected_flush = 1'b0;
      current_frame = -1;
    end

    if (!core_in_reset && latent_valid === 1'b1 && latent_ready) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected latent beat %h", latent_data));
      end else begin
        if (expected_frame_queue[0] != current_frame) begin
          current_frame = expected_frame_queue[0];
          frame_beat = 0;
        end else if (cycle - last_take_cycle > 1) begin
          gap_beats.push_back(frame_beat);
          gap_lengths.push_back(int'(cycle - last_take_cycle - 1));
        end
        if (latent_data !== expected_queue[0])
          fail($sformatf("frame %0d beat %0d: latent %h, expected %h", current_frame, frame_beat, latent_data,
                         expected_queue[0]));
        void'(expected_queue.pop_front());
        void'(expected_frame_queue.pop_front());
        frame_beat++;
        last_progress_cycle = cycle;
        last_take_cycle = cycle;
      end
      latents_taken++;
    end

    // Stop on a stuck frame
    if (expected_queue.size() == 0 || latent_stop_at >= 0 || core_in_reset)
      last_progress_cycle = cycle;
    else if (cycle - last_progress_cycle > 3000)
      stop($sformatf("watchdog: no latent beat for 3000 cycles, %0d expected", expected_queue.size()));

    if (latent_stop_at >= 0 && latents_taken >= latent_stop_at) begin
      latent_ready <= 1'b0;
    end else if (ready_block > 0) begin
      latent_ready <= 1'b0;
      ready_block--;
    end else if (ready_gap_at.exists(latents_taken) && latent_valid === 1'b1) begin
      latent_ready <= 1'b0;
      ready_block = ready_gap_at[latents_taken] - 1;
      ready_gap_at.delete(latents_taken);
    end else begin
      latent_ready <= 1'b1;
    end
  end

  // Ring output, one reply at a time
  logic [7:0] reply_current[$];
  logic [7:0] reply_last[$];
  int replies = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      reply_current.push_back(ring_out_data);
    end else if (reply_current.size() > 0) begin
      reply_last = reply_current;
      reply_current.delete();
      replies++;
    end
  end

  // Model of what the block holds
  rans_table loaded_table;
  logic [15:0] stage_model[16];
  bit stage_known[16];
  bit frame_hold_model = 1'b1;
  int frames_queued = 0;
  longint ring_packets = 0;
  longint ring_refusals = 0;

  // Ring master
  // Inputs change a nanosecond after the ring edge, well clear of the sampling edge.
  task automatic ring_send(input logic [7:0] bytes[$], output logic [7:0] reply[$]);
    int replies_before;
    int waited;
    replies_before = replies;
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #1ns;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (replies == replies_before && waited < 6) begin
      @(posedge ring_clk);
      waited++;
    end
    reply.delete();
    if (replies != replies_before)
      reply = reply_last;
    ring_packets++;
  endtask

  // Repeat until accepted
  task automatic ring_until_accepted(input logic [7:0] bytes[$], output int refusals);
    logic [7:0] reply[$];
    int answer_byte;
    answer_byte = (bytes.size() == 3) ? 2 : 4;
    refusals = 0;
    forever begin
      ring_send(bytes, reply);
      if (reply.size() == bytes.size() && reply[answer_byte] == ACCEPTED)
        break;
      if (ring_rst_n && !(reply.size() == bytes.size() && reply[answer_byte] == REFUSED))
        fail($sformatf("ring packet %h %h came back as %0d bytes", bytes[0], bytes[1], reply.size()));
      refusals++;
      ring_refusals++;
      if (refusals > 2000) begin
        fail($sformatf("ring packet %h %h refused %0d times", bytes[0], bytes[1], refusals));
        break;
      end
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    int refusals;
    ring_until_accepted('{8'h00, {2'b01, address}, data[15:8], data[7:0], 8'h00}, refusals);
    if (address >= STAGE) begin
      stage_model[address - STAGE] = data;
      stage_known[address - STAGE] = 1'b1;
    end
    if (address == CONTROL)
      frame_hold_model = data[0];
  endtask

  // One commit packet, whatever the answer
  task automatic try_commit(input int class_index, input int half, output bit accepted);
    logic [7:0] reply[$];
    logic [4:0] class_bits;
    class_bits = class_index[4:0];
    ring_send('{8'h00, {2'b10, class_bits, half[0]}, 8'h00}, reply);
    accepted = reply.size() == 3 && reply[2] == ACCEPTED;
    if (accepted)
      note_commit(class_index, half);
    @(posedge ring_clk);
  endtask

  function automatic void note_commit(input int class_index, input int half);
    for (int j = 0; j < 16; j++)
      loaded_table.word[class_index][half][j] = stage_model[j];
    if (half == 1)
      loaded_table.midpoint[class_index] = stage_model[0];
  endfunction

  task automatic commit_entry(input int class_index, input int half);
    int refusals;
    logic [4:0] class_bits;
    class_bits = class_index[4:0];
    ring_until_accepted('{8'h00, {2'b10, class_bits, half[0]}, 8'h00}, refusals);
    note_commit(class_index, half);
  endtask

  task automatic read_status(output logic [3:0] status);
    logic [7:0] reply[$];
    ring_send('{8'h00, {2'b00, STATUS}, 8'h00, 8'h00, 8'h00}, reply);
    status = (reply.size() == 5) ? reply[3][3:0] : 4'bxxxx;
    @(posedge ring_clk);
  endtask

  // Stage one entry, skipping bounds already held
  task automatic stage_entry(input rans_table source_table, input int class_index, input int half,
                             input bit whole = 1'b0);
    for (int j = 0; j < 16; j++)
      if (whole || !stage_known[j] || stage_model[j] !== source_table.word[class_index][half][j])
        write_register(STAGE + 6'(j), source_table.word[class_index][half][j]);
  endtask

  // Half 1 first, so that the midpoints are in place before half 0
  task automatic load_classes(input rans_table source_table, input bit [CLASSES-1:0] mask, input bit whole = 1'b0);
    longint packets_before;
    packets_before = ring_packets;
    for (int half = 1; half >= 0; half--)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        if (mask[class_index]) begin
          stage_entry(source_table, class_index, half, whole);
          commit_entry(class_index, half);
        end
    note($sformatf("%0d classes committed with %0d ring packets", $countones(mask), ring_packets - packets_before));
  endtask

  task automatic wait_status(input string where, input logic [3:0] expected, input logic [3:0] mask);
    logic [3:0] status;
    for (int polls = 0; polls < 300; polls++) begin
      read_status(status);
      if ((status & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: STATUS %b never matched %b under %b", where, status, expected, mask));
  endtask

  // Wait for idle and commit ready
  task automatic wait_idle(input string where);
    wait_status(where, 4'b0101, 4'b1111);
  endtask

  task automatic check_idle(input string where);
    logic [3:0] status;
    wait_status(where, 4'b0001, 4'b1001);
    read_status(status);
    if (status !== {1'b0, frame_hold_model, 1'b0, 1'b1})
      fail($sformatf("%s: STATUS %b, expected %b", where, status, {1'b0, frame_hold_model, 1'b0, 1'b1}));
  endtask

  // Tables and frames
  function automatic rans_table base_table();
    rans_table table_source;
    int unsigned frequencies[SYMBOLS];
    table_source = new();
    table_source.random_chain(4);
    for (int symbol = 0; symbol < SYMBOLS; symbol++)
      frequencies[symbol] = (symbol == 31) ? 65536 : 0;
    table_source.set_frequencies(ZERO_WORD_CLASS, frequencies);
    for (int symbol = 0; symbol < SYMBOLS; symbol++)
      frequencies[symbol] = (symbol == 0) ? 65536 - 31 : 1;
    table_source.set_frequencies(ONE_WORD_CLASS, frequencies);
    return table_source;
  endfunction

  function automatic rans_frame random_frame(input int symbols);
    return make_frame(loaded_table, symbols, 0, RANDOM_CLASSES);
  endfunction

  // A frame whose step s takes exactly words[s] stream words: that many lanes decode a single-count
  // symbol and the rest decode symbol 31 of the class that holds all the weight
  function automatic rans_frame paced_frame(input int words[$]);
    rans_frame frame;
    int position;
    frame = new(words.size());
    foreach (words[step])
      for (int lane = 0; lane < LANES; lane++) begin
        position = step * LANES + lane;
        frame.mean_of[position] = random32() % 2048;
        if (lane < words[step]) begin
          frame.class_of[position] = 5'(ONE_WORD_CLASS);
          frame.symbol_of[position] = random_range(1, 31);
        end else begin
          frame.class_of[position] = 5'(ZERO_WORD_CLASS);
          frame.symbol_of[position] = 31;
        end
      end
    frame.build_params();
    frame.encode(loaded_table);
    frame.pack_stream();
    frame.decode(loaded_table);
    if (frame.expect_error || !frame.latents_match_symbols())
      $fatal(1, "model: paced frame of %0d steps does not decode", words.size());
    return frame;
  endfunction

  task automatic queue_frame(input rans_frame frame);
    frame.index = frames_queued++;
    foreach (frame.stream[i]) begin
      stream_queue.push_back(frame.stream[i]);
      stream_last_queue.push_back(i == frame.stream.size() - 1);
    end
    foreach (frame.params[i])
      param_queue.push_back(frame.params[i]);
    foreach (frame.latents[i]) begin
      expected_queue.push_back(frame.latents[i]);
      expected_frame_queue.push_back(frame.index);
    end
  endtask

  task automatic wait_latents(input string where, input int cycle_limit = 40000);
    int waited;
    waited = 0;
    while (expected_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited >= cycle_limit)
        stop($sformatf("%s: %0d latent beats missing after %0d cycles", where, expected_queue.size(), waited));
    end
  endtask

  task automatic start_frames(input int symbols);
    write_register(FRAME_SYMBOLS, 16'(symbols));
    write_register(CONTROL, 16'h0000);
  endtask

  task automatic run_frame(input string where, input rans_frame frame);
    queue_frame(frame);
    wait_latents(where);
    check_idle(where);
  endtask

  // Resets, at the minimum length of eight ring periods, driven away from clock edges
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(10.0 * ring_period_ns * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    loaded_table = new();
    foreach (stage_known[j])
      stage_known[j] = 1'b0;
    wait_idle("after power-up");
  endtask

  task automatic flush_traffic();
    stream_flush = 1'b1;
    param_flush = 1'b1;
    expected_flush = 1'b1;
    while (stream_flush || param_flush || expected_flush)
      @(posedge clk);
    stream_gap_at.delete();
    param_gap_at.delete();
    ready_gap_at.delete();
  endtask

  task automatic pulse_resets(input bit core, input bit ring);
    realtime start;
    #0.05ns;
    start = $realtime;
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
    end
    if (ring)
      ring_rst_n = 1'b0;
    if (core) begin
      repeat (4)
        @(posedge clk);
      flush_traffic();
    end
    #(start + 8.0 * ring_period_ns * 1ns - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    core_in_reset = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    if (core) begin
      foreach (stage_known[j])
        stage_known[j] = 1'b0;
      frame_hold_model = 1'b1;
    end
  endtask

  task automatic setup_tables();
    rans_table table_source;
    table_source = base_table();
    load_classes(table_source, LOADED_CLASSES);
  endtask

  // Parameter sets held back until the symbol phase has started, so that the queue runs empty and
  // every later gap in param_valid holds the lanes for exactly its length
  function automatic void lean_params(input longint first, input int first_gap);
    param_gap_at[first] = first_gap;
    param_idle = 0;
  endfunction

  // Commits around held lanes
  task automatic test_commit();
    rans_frame frame;
    rans_frame last_frame;
    rans_table next_table;
    bit accepted;
    int refused;
    logic [3:0] status;

    setup_tables();
    next_table = base_table();

    // Hold the lanes with the output stall and try a commit, which must be refused
    note("frame of 40 symbols with latent_ready low from the start");
    latent_stop_at = latents_taken;
    start_frames(40);
    last_frame = random_frame(40);
    queue_frame(last_frame);
    repeat (600)
      @(posedge clk);
    write_register(CONTROL, 16'h0001);
    stage_entry(next_table, 2, 0, 1'b1);
    refused = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      try_commit(2, 0, accepted);
      if (accepted)
        fail("commit accepted while the output stall holds the lanes in mid-frame");
      else
        refused++;
    end
    read_status(status);
    if (status !== 4'b0000)
      fail($sformatf("STATUS %b while the lanes are held in mid-frame, expected 0000", status));
    note($sformatf("commit refused %0d times while the output stall holds the lanes", refused));

    // Let the frame end with two beats left in the output queue and latent_ready low
    latent_stop_at = latents_taken + 38;
    wait (latents_taken == latent_stop_at);
    wait_status("frame end with two beats queued", 4'b0101, 4'b1111);
    if (latent_valid !== 1'b1)
      fail("no latent beat waiting at the end of the frame");
    note("block idle with two latent beats queued and latent_ready low: committing the new table");
    commit_entry(2, 0);
    for (int class_index = 0; class_index < RANDOM_CLASSES; class_index++)
      for (int half = 1; half >= 0; half--)
        if (!(class_index == 2 && half == 0)) begin
          stage_entry(next_table, class_index, half);
          commit_entry(class_index, half);
        end

    // Take the beats of the old table
    latent_stop_at = -1;
    wait_latents("beats queued across the commits");
    note("two queued beats taken after the commits");

    // Commit with the lanes free
    check_idle("after the queued beats");
    next_table.random_class(3, 0);
    stage_entry(next_table, 3, 1);
    commit_entry(3, 1);
    stage_entry(next_table, 3, 0);
    commit_entry(3, 0);
    note("class 3 committed again with the lanes running free");

    // Decode on the new table
    write_register(FRAME_SYMBOLS, 16'd300);
    write_register(CONTROL, 16'h0000);
    run_frame("first frame on the new table", random_frame(300));
    note("frame of 300 symbols on the new table matched the model");
    frame = random_frame(300);
    for (int step = 0; step < 300; step += 37)
      ready_gap_at[latents_taken + step] = 1 + step % 4;
    run_frame("second frame on the new table", frame);
    note("second frame with short output holds matched the model");
  endtask

  // Holds at every slot of the loop
  function automatic int hold_step(input int hold);
    return 11 * hold + 5;
  endfunction

  task automatic check_holds(input string where, input int expected_lengths[$], input int expected_beats[$]);
    int offset;
    bit covered[4][10];
    int missing;
    if (gap_lengths.size() != expected_lengths.size()) begin
      foreach (gap_lengths[i])
        note($sformatf("%s: hold of %0d cycles before beat %0d", where, gap_lengths[i], gap_beats[i]));
      fail($sformatf("%s: %0d holds seen in the latent stream, expected %0d", where, gap_lengths.size(),
                     expected_lengths.size()));
      return;
    end
    offset = gap_beats[0] - expected_beats[0];
    foreach (gap_lengths[i]) begin
      note($sformatf("%s: hold of %0d cycles before beat %0d, slot %0d", where, gap_lengths[i], gap_beats[i],
                     gap_beats[i] % 10));
      if (gap_lengths[i] != expected_lengths[i] || gap_beats[i] - expected_beats[i] != offset)
        fail($sformatf("%s: hold %0d of %0d cycles before beat %0d, expected %0d cycles before beat %0d", where, i,
                       gap_lengths[i], gap_beats[i], expected_lengths[i], expected_beats[i] + offset));
      for (int length = 0; length < 4; length++)
        if (gap_lengths[i] == HOLD_LENGTHS[length] || (length == 3 && gap_lengths[i] > 3))
          covered[length][gap_beats[i] % 10] = 1'b1;
    end
    missing = 0;
    foreach (covered[length, slot])
      missing += !covered[length][slot];
    if (missing > 0)
      fail($sformatf("%s: %0d of 40 hold lengths and slots not reached", where, missing));
    else
      note($sformatf("%s: holds of 1, 2, 3 and 13 cycles seen at all ten slots", where));
  endtask

  task automatic test_slots();
    rans_frame frame;
    int lengths[$];
    int beats[$];
    int words[$];
    longint first;

    setup_tables();
    case (source)
      "param": begin
        // Hold back parameter set s for the hold's length, with the queue running empty
        start_frames(450);
        frame = random_frame(450);
        first = param_sent + param_queue.size();
        lean_params(first, 600);
        queue_frame(frame);
        for (int hold = 0; hold < 40; hold++) begin
          param_gap_at[first + hold_step(hold)] = HOLD_LENGTHS[hold / 10];
          lengths.push_back(HOLD_LENGTHS[hold / 10]);
          beats.push_back(hold_step(hold));
        end
        note("450 symbols with 40 parameter gaps at steps 11k + 5");
        gap_beats.delete();
        gap_lengths.delete();
        wait_latents("parameter holds");
        check_holds("parameter stall", lengths, beats);
      end
      "output": begin
        // With one beat in the output queue, a drop of latent_ready for n cycles holds the lanes for
        // n cycles, n >= 2. A hold from this source is never shorter, since the latent of the last
        // step before the stall still enters the queue.
        start_frames(460);
        frame = random_frame(460);
        first = latents_taken;
        queue_frame(frame);
        for (int hold = 0; hold < 40; hold++)
          ready_gap_at[first + 10 + hold_step(hold)] = OUTPUT_DROPS[hold / 10];
        note("460 symbols with 40 drops of latent_ready, 2, 3, 4 and 13 cycles long, at beats 11k + 15");
        wait_latents("output holds");
      end
      "window": begin
        // Frames of one beat a step, with five steps of no word before every 256 beats, so that
        // successive buffer handovers fall one slot later. Delaying the beat that completes a buffer
        // holds the lanes when the window runs dry.
        for (int step = 0; step < 236; step++)
          words.push_back(8);
        for (int segment = 0; segment < 44; segment++) begin
          repeat (5)
            words.push_back(0);
          repeat (256)
            words.push_back(8);
        end
        start_frames(words.size());
        frame = paced_frame(words);
        first = stream_sent + stream_queue.size();
        queue_frame(frame);
        for (int hold = 0; hold < 40; hold++)
          stream_gap_at[first + 256 * (hold + 3) - 1] = HOLD_LENGTHS[hold / 10] + WINDOW_SLACK;
        note($sformatf("%0d steps, %0d beats, with the last beat of buffers 3 to 42 delayed", words.size(),
                       frame.stream.size()));
        gap_beats.delete();
        gap_lengths.delete();
        wait_latents("window holds");
        for (int hold = 0; hold < 40; hold++) begin
          lengths.push_back(HOLD_LENGTHS[hold / 10]);
          beats.push_back(261 * hold);
        end
        check_holds("window stall", lengths, beats);
      end
      default: fail($sformatf("unknown stall source %s", source));
    endcase
    check_idle("after the holds");
  endtask

  // Long holds with a waiting beat
  task automatic test_long_hold();
    rans_frame frame;
    rans_frame next_frame;
    int words[$];
    longint first;

    setup_tables();
    for (int step = 0; step < 700; step++)
      words.push_back(8);
    start_frames(700);
    frame = paced_frame(words);
    first = param_sent + param_queue.size();
    lean_params(first, 400);
    queue_frame(frame);
    param_gap_at[first + 30] = 700;
    note("700 steps of one beat each, parameters held back 700 cycles at step 30 while buffer 1 fills");
    for (int step = 0; step < 700; step++)
      words[step] = step % 3 == 0 ? 8 : step % 3;
    next_frame = paced_frame(words);
    queue_frame(next_frame);
    ready_gap_at[latents_taken + 600] = 800;
    note("next frame queued behind it, latent_ready low 800 cycles at beat 600 while its stream arrives");
    wait_latents("long holds");
    check_idle("after the long holds");
  endtask

  // Resets, then a commit and a frame
  task automatic test_resets();
    rans_frame frame;
    rans_table next_table;
    string kinds[3];
    bit core;
    bit ring;
    int class_index;
    longint beats_before;

    kinds = '{"core reset", "ring reset", "both resets"};
    setup_tables();
    next_table = new();
    next_table.copy_from(loaded_table);
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      ring = kind != 0;
      if (reset_point == "frame") begin
        start_frames(600);
        frame = random_frame(600);
        beats_before = latents_taken;
        queue_frame(frame);
        while (latents_taken < beats_before + 150)
          @(posedge clk);
        note($sformatf("%s at beat %0d of a frame of 600 symbols", kinds[kind], latents_taken - beats_before));
      end else begin
        check_idle($sformatf("before the %s", kinds[kind]));
        note($sformatf("%s while idle", kinds[kind]));
      end
      pulse_resets(core, ring);

      // A ring reset alone leaves the frame running
      if (!core && reset_point == "frame") begin
        wait_latents("frame across a ring reset");
        note("frame across the ring reset matched the model");
      end

      // Commit a changed class, then decode
      class_index = kind;
      next_table.random_class(class_index, 0);
      if (core)
        wait_idle($sformatf("after the %s", kinds[kind]));
      else
        write_register(CONTROL, 16'h0001);
      stage_entry(next_table, class_index, 1, core);
      commit_entry(class_index, 1);
      stage_entry(next_table, class_index, 0);
      commit_entry(class_index, 0);
      note($sformatf("class %0d committed after the %s", class_index, kinds[kind]));
      start_frames(200);
      run_frame($sformatf("first frame after the %s", kinds[kind]), random_frame(200));
      run_frame($sformatf("second frame after the %s", kinds[kind]), random_frame(200));
      note($sformatf("frames after the %s matched the model", kinds[kind]));
    end
  endtask

  // Main sequence
  initial begin
    wait (clocks_ready);
    note($sformatf("test %s, source %s, resets %s, seed %0d, clk period %0.4f ns", test_name, source, reset_point,
                   seed, period_ns));
    power_up();
    case (test_name)
      "commit": test_commit();
      "slots": test_slots();
      "long_hold": test_long_hold();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20)
      @(posedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d latent beats never arrived", expected_queue.size()));
    note($sformatf("%0d latent beats checked, %0d ring packets, %0d refused", latents_taken, ring_packets,
                   ring_refusals));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
