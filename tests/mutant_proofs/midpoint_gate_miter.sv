// Midpoint gate mutant against the lane, behind the configuration registers

module midpoint_gate_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_request,
  input  logic [1:0]   cfg_kind,
  input  logic [5:0]   cfg_address,
  input  logic [15:0]  cfg_data,
  input  logic         idle,
  input  logic         frame_error,
  input  logic         scan_en,
  input  logic         stall_window,
  input  logic         stall_param,
  input  logic         stall_output,
  input  logic [1:0]   step_kind,
  input  logic [4:0]   step_class,
  input  logic [10:0]  step_mean,
  input  logic [255:0] window,
  input  logic [3:0]   word_index,
  input  logic         word_zero
);

  // The proof script reads align and check by name
  logic [1:0] phase = 2'd0;
  (* keep *) logic align;
  (* keep *) logic check;

  always_ff @(posedge clk) begin
    if (phase != 2'd2) begin
      phase <= phase + 2'd1;
    end
  end

  // Reset in the first cycle, then start both lanes in the same state and compare
  // The first edge is left out, because the registers of the configuration hold any value before it.
  assign align = phase == 2'd1;
  assign check = phase != 2'd0;

  always_comb begin
    if (phase == 2'd0) begin
      reset_first: assume (reset);
    end
  end

  logic         cfg_acknowledge;
  logic [2:0]   status;
  logic         frame_hold;
  logic [15:0]  frame_symbols;
  logic         clear_error;
  logic         table_write;
  logic [5:0]   table_address;
  logic [255:0] table_data;
  logic         midpoint_load;

  config_regs u_config_regs (.*);

  logic       original_refill_request;
  logic [7:0] original_latent;
  logic       original_latent_valid;
  logic       original_final_state_ok;
  logic       mutant_refill_request;
  logic [7:0] mutant_latent;
  logic       mutant_latent_valid;
  logic       mutant_final_state_ok;

  lane original (
    .*,
    .rst            (reset),
    .refill_request (original_refill_request),
    .latent         (original_latent),
    .latent_valid   (original_latent_valid),
    .final_state_ok (original_final_state_ok)
  );

  lane_mutant mutant (
    .*,
    .rst            (reset),
    .refill_request (mutant_refill_request),
    .latent         (mutant_latent),
    .latent_valid   (mutant_latent_valid),
    .final_state_ok (mutant_final_state_ok)
  );

  // Compare the outputs
  always_comb begin
    if (check) begin
      refill_request_equal: assert (mutant_refill_request == original_refill_request);
      latent_equal: assert (mutant_latent == original_latent);
      latent_valid_equal: assert (mutant_latent_valid == original_latent_valid);
      final_state_ok_equal: assert (mutant_final_state_ok == original_final_state_ok);
    end
  end

  // Check that the midpoint flag never comes without the table write, and that every gate enable agrees
  always_comb begin
    if (check) begin
      midpoint_with_write: assert (!midpoint_load || table_write);
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_entry
    always_comb begin
      if (check) begin
        gate_enable_equal: assert (mutant.g_midpoint[c].u_gate.enable == original.g_midpoint[c].u_gate.enable);
      end
    end
  end

endmodule
