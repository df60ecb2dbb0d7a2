// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out,
  output logic reset
);

  // Assert and release on the clock, two edges after the port. Every flop of the domain
  // takes a synchronous reset, so the clock must run while the reset is held.
  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_stages (
    .clk(clk),
    .data_in(reset_n_in),
    .data_out(reset_n_out)
  );

  assign reset = !reset_n_out;

endmodule
