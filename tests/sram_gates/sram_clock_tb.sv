// SRAM clock pin checks

module sram_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rans_model_pkg::*;

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] FRAME_SYMBOLS = 6'h02;
  localparam logic [5:0] STAGE = 6'h10;
  localparam logic [7:0] ACCEPTED = 8'h01;

  localparam int RAMS = LANES + 2;
  localparam int FRAME_CLASSES = 4;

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
  logic latent_ready = 1'b1;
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

  // Macro clock pins and write enables: the eight CDF SRAMs, then the two stream buffers
  logic [RAMS-1:0] ram_clock;
  logic [RAMS-1:0] ram_write;
  longint edges[RAMS];
  longint writes_in_shift[RAMS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cdf
    assign ram_clock[lane] = dut.g_lane[lane].u_lane.u_cdf_ram.u_macro.clk;
    assign ram_write[lane] = dut.g_lane[lane].u_lane.u_cdf_ram.u_macro.we_in;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stream
    assign ram_clock[LANES + buffer] = dut.u_stream_buffer.g_buffer[buffer].u_ram.u_macro.clk;
    assign ram_write[LANES + buffer] = dut.u_stream_buffer.g_buffer[buffer].u_ram.u_macro.we_in;
  end

  // Count rising edges, an unknown clock included
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_count
    initial edges[ram] = 0;

    always @(posedge ram_clock[ram])
      edges[ram]++;
  end

  // Run options
  string test_name = "gating";
  real period_ns = 0.625;
  real ring_period_ns = 20.0;
  bit clocks_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(7 + test_name.len());
    clocks_ready = 1'b1;
  end

  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f us, cycle %0d: %s", $realtime / 1us, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us, cycle %0d] %s", $realtime / 1us, cycle, message);
  endfunction

  // Clocks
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

  initial begin
    wait (clocks_ready);
    #(300.0 * 1us);
    $display("ERROR: time limit reached");
    $display("SRAM-CLOCK FAIL: time limit in test %s", test_name);
    $finish;
  end

  // Stream and parameter sources, with the parameters held back on request
  logic [127:0] stream_queue[$];
  bit stream_last_queue[$];
  logic [127:0] param_queue[$];
  bit param_stop = 1'b0;
  longint param_limit = -1;
  longint params_sent = 0;
  longint beats_sent = 0;

  always @(posedge clk) begin
    if (stream_tvalid && stream_tready) begin
      void'(stream_queue.pop_front());
      void'(stream_last_queue.pop_front());
      beats_sent++;
    end
    if (!rst_n) begin
      stream_tvalid <= 1'b0;
    end else if (!stream_tvalid || stream_tready) begin
      stream_tvalid <= stream_queue.size() > 0;
      stream_tdata <= (stream_queue.size() > 0) ? stream_queue[0] : '0;
      stream_tlast <= (stream_queue.size() > 0) ? stream_last_queue[0] : 1'b0;
    end
  end

  always @(posedge clk) begin
    if (param_valid && param_ready) begin
      void'(param_queue.pop_front());
      params_sent++;
    end
    if (!rst_n) begin
      param_valid <= 1'b0;
    end else if (!param_valid || param_ready) begin
      param_valid <= param_queue.size() > 0 && !param_stop && (param_limit < 0 || params_sent < param_limit);
      param_data <= (param_queue.size() > 0) ? param_queue[0] : '0;
    end
  end

  // Latent checker
  logic [63:0] expected_queue[$];
  longint latents_taken = 0;

  always @(posedge clk) begin
    if (rst_n && latent_valid === 1'b1 && latent_ready) begin
      if (expected_queue.size() == 0)
        fail($sformatf("unexpected latent beat %h", latent_data));
      else if (latent_data !== expected_queue[0])
        fail($sformatf("latent %h, expected %h", latent_data, expected_queue[0]));
      if (expected_queue.size() > 0)
        void'(expected_queue.pop_front());
      latents_taken++;
    end
  end

  // Ring master
  logic [7:0] reply_current[$];
  logic [7:0] reply_last[$];
  int replies = 0;
  rans_table loaded_table;
  longint commits = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      reply_current.push_back(ring_out_data);
    end else if (reply_current.size() > 0) begin
      reply_last = reply_current;
      reply_current.delete();
      replies++;
    end
  end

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
    @(posedge ring_clk);
  endtask

  task automatic ring_until_accepted(input logic [7:0] bytes[$]);
    logic [7:0] reply[$];
    int answer_byte;
    answer_byte = (bytes.size() == 3) ? 2 : 4;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      ring_send(bytes, reply);
      if (reply.size() == bytes.size() && reply[answer_byte] == ACCEPTED)
        return;
    end
    fail($sformatf("ring packet %h %h never accepted", bytes[0], bytes[1]));
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    ring_until_accepted('{8'h00, {2'b01, address}, data[15:8], data[7:0], 8'h00});
  endtask

  task automatic commit_entry(input int class_index, input int half);
    logic [4:0] class_bits;
    class_bits = class_index[4:0];
    ring_until_accepted('{8'h00, {2'b10, class_bits, half[0]}, 8'h00});
    commits++;
  endtask

  task automatic wait_idle(input string where);
    logic [7:0] reply[$];
    for (int polls = 0; polls < 300; polls++) begin
      ring_send('{8'h00, {2'b00, STATUS}, 8'h00, 8'h00, 8'h00}, reply);
      if (reply.size() == 5 && reply[3][0] === 1'b1 && reply[3][3] === 1'b0)
        return;
    end
    fail($sformatf("%s: the block never became idle", where));
  endtask

  task automatic load_table(input rans_table source_table);
    for (int half = 1; half >= 0; half--)
      for (int class_index = 0; class_index < FRAME_CLASSES; class_index++) begin
        for (int j = 0; j < 16; j++)
          write_register(STAGE + 6'(j), source_table.word[class_index][half][j]);
        commit_entry(class_index, half);
      end
    loaded_table = source_table;
  endtask

  task automatic queue_frame(input rans_frame frame);
    foreach (frame.stream[i]) begin
      stream_queue.push_back(frame.stream[i]);
      stream_last_queue.push_back(i == frame.stream.size() - 1);
    end
    foreach (frame.params[i])
      param_queue.push_back(frame.params[i]);
    foreach (frame.latents[i])
      expected_queue.push_back(frame.latents[i]);
  endtask

  // Edge counts over a stretch of the run
  longint mark[RAMS];

  function automatic void take_mark();
    foreach (mark[ram])
      mark[ram] = edges[ram];
  endfunction

  function automatic string ram_name(input int ram);
    return (ram < LANES) ? $sformatf("CDF SRAM of lane %0d", ram) : $sformatf("stream buffer %0d", ram - LANES);
  endfunction

  // Check the edges since the mark, for the CDF SRAMs and the stream buffers apart
  function automatic void check_edges(input string where, input longint cdf_edges, input longint stream_edges);
    longint seen;
    for (int ram = 0; ram < RAMS; ram++) begin
      seen = edges[ram] - mark[ram];
      if (ram < LANES && cdf_edges >= 0 && seen != cdf_edges)
        fail($sformatf("%s: %s clocked %0d times, expected %0d", where, ram_name(ram), seen, cdf_edges));
    end
    seen = edges[LANES] + edges[LANES + 1] - mark[LANES] - mark[LANES + 1];
    if (stream_edges >= 0 && seen != stream_edges)
      fail($sformatf("%s: stream buffers clocked %0d times, expected %0d", where, seen, stream_edges));
    note($sformatf("%s: lane 0 CDF SRAM %0d edges, stream buffers %0d and %0d", where, edges[0] - mark[0],
                   edges[LANES] - mark[LANES], edges[LANES + 1] - mark[LANES + 1]));
  endfunction

  // Gating: no SRAM clock while idle, held or in reset, and in a frame one CDF edge a symbol step
  task automatic test_gating();
    rans_table table_source;
    rans_frame frame;
    longint beats_before;
    longint frame_cdf_mark;
    longint frame_stream_mark;

    repeat (8)
      @(posedge clk);
    take_mark();
    #(8.0 * ring_period_ns * 1ns);
    check_edges("power-up reset", 0, 0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    wait_idle("after power-up");

    take_mark();
    repeat (2000)
      @(posedge clk);
    check_edges("idle, 2000 cycles", 0, 0);

    table_source = new();
    table_source.random_chain(4);
    take_mark();
    load_table(table_source);
    check_edges("table load of 8 commits", 8, 0);

    // Parameters held back until the lanes have waited a long time in the symbol phase
    note("frame of 300 symbols with its parameters held back");
    write_register(FRAME_SYMBOLS, 16'd300);
    write_register(CONTROL, 16'h0000);
    frame = make_frame(loaded_table, 300, 0, FRAME_CLASSES);
    take_mark();
    frame_cdf_mark = edges[0];
    frame_stream_mark = edges[LANES] + edges[LANES + 1];
    beats_before = beats_sent;
    param_stop = 1'b1;
    queue_frame(frame);
    wait (stream_queue.size() == 0);
    repeat (500)
      @(posedge clk);
    if (latents_taken != 0)
      fail("latents while the parameters are held back");
    check_edges("stream loaded, lanes waiting for parameters", 0, -1);
    take_mark();
    repeat (1000)
      @(posedge clk);
    check_edges("held for lack of parameters, 1000 cycles", 0, 0);

    param_stop = 1'b0;
    while (expected_queue.size() > 0)
      @(posedge clk);
    wait_idle("after the frame");
    check_edges("frame after the parameters arrive", 300, -1);

    // Each beat is written once and read once
    if (edges[0] - frame_cdf_mark != 300)
      fail($sformatf("whole frame: %0d CDF edges in lane 0 for 300 symbol steps", edges[0] - frame_cdf_mark));
    if (edges[LANES] + edges[LANES + 1] - frame_stream_mark != 2 * (beats_sent - beats_before))
      fail($sformatf("whole frame: %0d stream buffer edges for %0d beats", edges[LANES] + edges[LANES + 1]
                     - frame_stream_mark, beats_sent - beats_before));
    note($sformatf("whole frame: %0d CDF edges a lane, %0d stream buffer edges for %0d beats", edges[0] - frame_cdf_mark,
                   edges[LANES] + edges[LANES + 1] - frame_stream_mark, beats_sent - beats_before));

    // A hold in mid-frame while the other stream buffer fills with the unread beats at the end of the
    // frame's stream
    frame = make_frame(loaded_table, 300, 0, FRAME_CLASSES);
    frame.add_tail(400);
    frame.decode(loaded_table);
    note($sformatf("frame of 300 symbols and %0d beats, parameters stopped after step 50", frame.stream.size()));
    param_limit = params_sent + 50;
    beats_before = latents_taken;
    queue_frame(frame);
    while (latents_taken < beats_before + 40)
      @(posedge clk);
    repeat (50)
      @(posedge clk);
    take_mark();
    beats_before = beats_sent;
    repeat (1000)
      @(posedge clk);
    check_edges("held in mid-frame, 1000 cycles", 0, -1);
    if (edges[LANES] != mark[LANES] && edges[LANES + 1] != mark[LANES + 1])
      fail("both stream buffers clocked while one holds the waiting beat and the other is written");
    if (edges[LANES] == mark[LANES] && edges[LANES + 1] == mark[LANES + 1] || beats_sent == beats_before)
      fail("no stream buffer written during the hold, so the check above proves nothing");
    param_limit = -1;
    while (expected_queue.size() > 0)
      @(posedge clk);
    wait_idle("after the frame held in mid-frame");

    // Core reset in mid-frame
    frame = make_frame(loaded_table, 300, 0, FRAME_CLASSES);
    queue_frame(frame);
    beats_before = latents_taken;
    while (latents_taken < beats_before + 100)
      @(posedge clk);
    #0.05ns;
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    take_mark();
    stream_queue.delete();
    stream_last_queue.delete();
    param_queue.delete();
    expected_queue.delete();
    #(8.0 * ring_period_ns * 1ns - 4.0 * period_ns * 1ns);
    check_edges("core reset in mid-frame", 0, 0);
    rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    take_mark();
    repeat (1000)
      @(posedge clk);
    check_edges("idle after the core reset", 0, 0);
  endtask

  // Scan shift: every gate open and no CDF write, also while a commit is performed
  task automatic test_scan();
    rans_table table_source;
    longint clk_edges;
    bit table_written;

    #(8.0 * ring_period_ns * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    wait_idle("after power-up");
    table_source = new();
    table_source.random_chain(4);
    for (int j = 0; j < 16; j++)
      write_register(STAGE + 6'(j), table_source.word[0][1][j]);

    @(posedge clk);
    #0.05ns;
    scan_en = 1'b1;
    note("scan_en high, committing class 0 half 1");
    take_mark();
    clk_edges = cycle;
    table_written = 1'b0;
    fork
      commit_entry(0, 1);
      while (scan_en) begin
        @(posedge clk);
        if (dut.table_write === 1'b1)
          table_written = 1'b1;
        for (int ram = 0; ram < LANES; ram++)
          if (ram_write[ram] !== 1'b0)
            writes_in_shift[ram]++;
      end
    join_any
    repeat (200)
      @(posedge clk);
    #0.05ns;
    clk_edges = cycle - clk_edges;
    scan_en = 1'b0;
    if (!table_written)
      fail("no commit reached the SRAMs while scan_en was high");
    for (int ram = 0; ram < LANES; ram++)
      if (writes_in_shift[ram] != 0)
        fail($sformatf("%s written in %0d cycles of scan shift", ram_name(ram), writes_in_shift[ram]));
    for (int ram = 0; ram < RAMS; ram++)
      if (edges[ram] - mark[ram] != clk_edges)
        fail($sformatf("scan shift: %s clocked %0d times in %0d cycles", ram_name(ram), edges[ram] - mark[ram],
                       clk_edges));
    note($sformatf("scan shift of %0d cycles: every SRAM clocked in each, no CDF write", clk_edges));

    take_mark();
    repeat (500)
      @(posedge clk);
    check_edges("idle after scan_en falls", 0, 0);
  endtask

  initial begin
    wait (clocks_ready);
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    foreach (writes_in_shift[ram])
      writes_in_shift[ram] = 0;
    repeat (4)
      @(posedge clk);
    case (test_name)
      "gating": test_gating();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (error_count == 0)
      $display("SRAM-CLOCK PASS");
    else
      $display("SRAM-CLOCK FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
