// rANS latent decoder

module rans_decoder #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [127:0]        stream_tdata,
  input  logic                stream_tvalid,
  input  logic                stream_tlast,
  output logic                stream_tready,
  input  logic [16*LANES-1:0] param_data,
  input  logic                param_valid,
  output logic                param_ready,
  output logic [8*LANES-1:0]  latent_data,
  output logic                latent_valid,
  input  logic                latent_ready,
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_valid,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_valid,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]         scan_out
);

  // Resets
  logic                 core_reset;
  logic                 ring_reset;

  // Stall sources
  logic                 stall_window;
  logic                 stall_param;
  logic                 stall_output;

  // Stream path
  logic [1:0]           buffer_handed;
  logic                 write_enable;
  logic                 write_buffer;
  logic [7:0]           write_address;
  logic [127:0]         write_data;
  logic                 handover;
  logic                 handover_last;
  logic                 beat_take;
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic                 beat_last;
  logic                 read_stopped;
  logic                 window_loaded;
  logic [255:0]         window;
  logic [4*LANES-1:0]   word_index;
  logic [LANES-1:0]     word_zero;
  logic                 word_missing;
  logic [LANES-1:0]     refill_request;

  // Frame control
  logic [1:0]           issue_kind;
  logic                 symbol_phase_next;
  logic                 frame_reading_next;
  logic                 discard;
  logic                 frame_flush;
  logic                 idle;
  logic                 frame_error;
  logic [LANES-1:0]     final_state_ok;

  // Steps and results of the lanes
  logic [2*LANES-1:0]   step_kind;
  logic [5*LANES-1:0]   step_class;
  logic [11*LANES-1:0]  step_mean;
  logic [8*LANES-1:0]   lane_latent;
  logic [LANES-1:0]     lane_latent_valid;

  // Configuration
  logic                 cfg_request;
  logic [1:0]           cfg_kind;
  logic [5:0]           cfg_address;
  logic [15:0]          cfg_data;
  logic                 cfg_acknowledge;
  logic [2:0]           cfg_status;
  logic                 frame_hold;
  logic [15:0]          frame_symbols;
  logic                 clear_error;
  logic                 table_write;
  logic [5:0]           table_address;
  logic [255:0]         table_data;
  logic                 midpoint_load;

  // Synchronise both resets
  // verilator lint_off PINCONNECTEMPTY
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (),
    .reset       (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (),
    .reset       (ring_reset)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Stream input and buffers
  stream_in u_stream_in (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .stream_tdata  (stream_tdata),
    .stream_tvalid (stream_tvalid),
    .stream_tlast  (stream_tlast),
    .stream_tready (stream_tready),
    .buffer_handed (buffer_handed),
    .write_enable  (write_enable),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .handover      (handover),
    .handover_last (handover_last)
  );

  stream_buffer u_stream_buffer (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .write_enable   (write_enable),
    .write_buffer   (write_buffer),
    .write_address  (write_address),
    .write_data     (write_data),
    .handover       (handover),
    .handover_last  (handover_last),
    .buffer_handed  (buffer_handed),
    .beat_take      (beat_take),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .discard        (discard),
    .frame_flush    (frame_flush),
    .read_stopped   (read_stopped)
  );

  // Window and refill picks
  refill_window #(
    .LANES (LANES)
  ) u_refill_window (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .stall_window       (stall_window),
    .stall_param        (stall_param),
    .stall_output       (stall_output),
    .refill_request     (refill_request),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_take          (beat_take),
    .frame_reading_next (frame_reading_next),
    .frame_flush        (frame_flush),
    .window_loaded      (window_loaded),
    .window             (window),
    .word_index         (word_index),
    .word_zero          (word_zero),
    .word_missing       (word_missing)
  );

  // Parameters and step delivery
  param_queue #(
    .LANES (LANES)
  ) u_param_queue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .param_data        (param_data),
    .param_valid       (param_valid),
    .param_ready       (param_ready),
    .stall_window      (stall_window),
    .stall_param       (stall_param),
    .stall_output      (stall_output),
    .issue_kind        (issue_kind),
    .symbol_phase_next (symbol_phase_next),
    .step_kind         (step_kind),
    .step_class        (step_class),
    .step_mean         (step_mean)
  );

  // Frame sequence
  frame_control #(
    .LANES (LANES)
  ) u_frame_control (
    .clk                (clk),
    .reset              (core_reset),
    .stall_window       (stall_window),
    .stall_param        (stall_param),
    .stall_output       (stall_output),
    .frame_hold         (frame_hold),
    .frame_symbols      (frame_symbols),
    .clear_error        (clear_error),
    .window_loaded      (window_loaded),
    .read_stopped       (read_stopped),
    .word_missing       (word_missing),
    .final_state_ok     (final_state_ok),
    .issue_kind         (issue_kind),
    .symbol_phase_next  (symbol_phase_next),
    .frame_reading_next (frame_reading_next),
    .discard            (discard),
    .frame_flush        (frame_flush),
    .idle               (idle),
    .frame_error        (frame_error)
  );

  // Decoder lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane u_lane (
      .clk            (clk),
      .rst            (core_reset),
      .scan_en        (scan_en),
      .stall_window   (stall_window),
      .stall_param    (stall_param),
      .stall_output   (stall_output),
      .step_kind      (step_kind[2*lane +: 2]),
      .step_class     (step_class[5*lane +: 5]),
      .step_mean      (step_mean[11*lane +: 11]),
      .window         (window),
      .word_index     (word_index[4*lane +: 4]),
      .word_zero      (word_zero[lane]),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_data     (table_data),
      .midpoint_load  (midpoint_load),
      .refill_request (refill_request[lane]),
      .latent         (lane_latent[8*lane +: 8]),
      .latent_valid   (lane_latent_valid[lane]),
      .final_state_ok (final_state_ok[lane])
    );
  end

  // Output queue, counting the strobe of the lane nearest to it
  latent_packer #(
    .LANES (LANES)
  ) u_latent_packer (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .lane_latent       (lane_latent),
    .lane_latent_valid (lane_latent_valid[LANES-1]),
    .latent_data       (latent_data),
    .latent_valid      (latent_valid),
    .latent_ready      (latent_ready),
    .stall_output      (stall_output)
  );

  // Configuration ring
  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .reset           (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .core_reset_n    (rst_n),
    .cfg_request     (cfg_request),
    .cfg_kind        (cfg_kind),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .cfg_acknowledge (cfg_acknowledge),
    .status          (cfg_status)
  );

  config_regs u_config_regs (
    .clk             (clk),
    .reset           (core_reset),
    .cfg_request     (cfg_request),
    .cfg_kind        (cfg_kind),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .cfg_acknowledge (cfg_acknowledge),
    .idle            (idle),
    .frame_error     (frame_error),
    .status          (cfg_status),
    .frame_hold      (frame_hold),
    .frame_symbols   (frame_symbols),
    .clear_error     (clear_error),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .midpoint_load   (midpoint_load)
  );

  // Leave the scan chains to scan insertion
  assign scan_out = 20'd0;

endmodule
