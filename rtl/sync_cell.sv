// Two-flop synchroniser

module sync_cell #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset here, so that each first stage sees only the foreign signal.
  logic [STAGES-1:0][WIDTH-1:0] stages;

  // Shift the foreign value in
  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign data_out = stages[STAGES-1];

endmodule
