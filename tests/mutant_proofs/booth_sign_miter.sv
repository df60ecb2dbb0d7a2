// Booth sign mutant against the lane

module booth_sign_miter (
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
  input  logic         midpoint_load
);

  // The proof script reads align and check by name
  logic started = 1'b0;
  (* keep *) logic align;
  (* keep *) logic check;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both copies in the same state and compare from the first cycle
  assign align = !started;
  assign check = 1'b1;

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
    .refill_request (original_refill_request),
    .latent         (original_latent),
    .latent_valid   (original_latent_valid),
    .final_state_ok (original_final_state_ok)
  );

  lane_mutant mutant (
    .*,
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

  // Relate the Booth rows and the P5 sum
  // Only a step without a symbol lets the flags differ, and its digits are zero. Each flag's row then adds
  // to zero with its correction one modulo 2^32, except row 8, whose flag both copies hold at zero.
  // The P5 relation lists the bitwise case, which the total implies, because the solver needs it spelt out.
  always_comb begin
    if (check) begin
      p4_rows_related: assert (mutant.p4_negative == original.p4_negative
                               || (original.p4_one == 9'd0 && original.p4_two == 9'd0
                                   && mutant.p4_negative[8] == original.p4_negative[8]));
      p5_total_equal: assert ((mutant.p5_sum == original.p5_sum && mutant.p5_carry == original.p5_carry)
                              || mutant.p5_sum + mutant.p5_carry == original.p5_sum + original.p5_carry);
    end
  end

endmodule
