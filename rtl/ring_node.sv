// Configuration ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_reset_n,
  output logic        cfg_request,
  output logic [1:0]  cfg_kind,
  output logic [5:0]  cfg_address,
  output logic [15:0] cfg_data,
  input  logic        cfg_acknowledge,
  input  logic [2:0]  status
);

  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_COMMIT = 2'b10;
  localparam logic [5:0] STATUS_ADDRESS = 6'h01;
  localparam logic [7:0] ANSWER_ACCEPTED = 8'h01;
  localparam logic [7:0] ANSWER_REFUSED = 8'h02;

  logic       core_reset_n_synced;
  logic       acknowledge_synced;
  logic [2:0] status_synced;
  logic       core_in_reset;
  logic [3:0] status_word;

  logic       listening;
  logic [2:0] position;
  logic       addressed;
  logic [7:0] command;
  logic [7:0] payload_high;
  logic [7:0] payload_low;
  logic       launch;
  logic       acknowledge_tail;

  logic       packet_byte;
  logic [1:0] command_kind;
  logic       at_identifier;
  logic       at_command;
  logic       at_payload_high;
  logic       at_payload_low;
  logic       at_answer;
  logic       is_read;
  logic       handshake_busy;
  logic       core_ready;
  logic       commit_ready;
  logic       accept;
  logic       take_request;
  logic [7:0] outgoing;

  // Synchronise core-side signals
  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .data_in(core_reset_n),
    .data_out(core_reset_n_synced)
  );

  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(cfg_acknowledge),
    .data_out(acknowledge_synced)
  );

  sync_cell #(
    .WIDTH(3),
    .STAGES(2)
  ) u_status_sync (
    .clk(ring_clk),
    .data_in(status),
    .data_out(status_synced)
  );

  assign core_in_reset = !core_reset_n_synced;
  assign status_word = {core_in_reset, status_synced};

  // Decode the byte position
  assign packet_byte = ring_in_valid && listening;
  assign command_kind = command[7:6];
  assign is_read = command_kind == KIND_READ;
  assign at_identifier = packet_byte && position == 3'd0;
  assign at_command = packet_byte && addressed && position == 3'd1;
  assign at_payload_high = packet_byte && addressed && position == 3'd2;
  assign at_payload_low = packet_byte && addressed && position == 3'd3;

  always_comb begin
    at_answer = 1'b0;
    if (packet_byte && addressed) begin
      if (command_kind == KIND_READ || command_kind == KIND_WRITE) begin
        at_answer = position == 3'd4;
      end else if (command_kind == KIND_COMMIT) begin
        at_answer = position == 3'd2;
      end
    end
  end

  // Decide the answer. The handshake counts as busy for one more ring cycle after the
  // synchronised acknowledge falls, as margin.
  assign handshake_busy = cfg_request || acknowledge_synced || acknowledge_tail;
  assign core_ready = !handshake_busy && !core_in_reset;
  assign commit_ready = status_synced[2];

  always_comb begin
    accept = 1'b1;
    if (command_kind == KIND_WRITE) begin
      accept = core_ready;
    end else if (command_kind == KIND_COMMIT) begin
      accept = core_ready && commit_ready;
    end
  end

  assign take_request = at_answer && accept && !is_read;

  // Build the outgoing byte
  always_comb begin
    outgoing = ring_in_data;
    if (at_identifier) begin
      outgoing = ring_in_data - 8'd1;
    end else if (at_answer) begin
      outgoing = accept ? ANSWER_ACCEPTED : ANSWER_REFUSED;
    end else if (at_payload_high && is_read) begin
      outgoing = 8'h00;
    end else if (at_payload_low && is_read) begin
      outgoing = command[5:0] == STATUS_ADDRESS ? {4'h0, status_word} : 8'h00;
    end
  end

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= packet_byte;
    end
  end

  // Keep the idle bus at zero, also straight after reset.
  always_ff @(posedge ring_clk) begin
    if (reset || !packet_byte) begin
      ring_out_data <= 8'h00;
    end else begin
      ring_out_data <= outgoing;
    end
  end

  // Wait for a gap after reset. A gap during the reset counts, so that a packet can
  // start in the first cycle after it.
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      listening <= 1'b1;
    end else if (reset) begin
      listening <= 1'b0;
    end
  end

  // Count bytes of the packet
  always_ff @(posedge ring_clk) begin
    if (reset || !packet_byte) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      addressed <= 1'b0;
    end else if (at_identifier) begin
      addressed <= ring_in_data == 8'h00;
    end
  end

  // Collect command and payload
  always_ff @(posedge ring_clk) begin
    if (at_command) begin
      command <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (at_payload_high) begin
      payload_high <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (at_payload_low) begin
      payload_low <= ring_in_data;
    end
  end

  // Load the request fields at the answer byte. They change only while no handshake is
  // outstanding, one ring cycle or more before cfg_request rises, and stay put until it ends.
  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      cfg_kind <= command_kind;
      cfg_address <= command[5:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_request && command_kind == KIND_WRITE) begin
      cfg_data <= {payload_high, payload_low};
    end
  end

  // Raise the request once the packet has ended on its answer byte. A further byte means
  // the packet is too long, and the request is dropped although the answer says accepted.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      launch <= 1'b0;
    end else begin
      launch <= take_request;
    end
  end

  // Run the four-phase handshake. A core reset clears the request, so the core never
  // sees it again after its own reset ends.
  always_ff @(posedge ring_clk) begin
    if (reset || core_in_reset) begin
      cfg_request <= 1'b0;
    end else if (launch && !ring_in_valid) begin
      cfg_request <= 1'b1;
    end else if (acknowledge_synced) begin
      cfg_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      acknowledge_tail <= 1'b0;
    end else begin
      acknowledge_tail <= acknowledge_synced;
    end
  end

endmodule
