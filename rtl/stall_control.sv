// Lane stall and enables

module stall_control #(
  parameter int GROUPS = 1
) (
  input  logic              stall_window,
  input  logic              stall_param,
  input  logic              stall_output,
  input  logic [GROUPS-1:0] group_valid,
  output logic              stall,
  output logic              advance,
  output logic [GROUPS-1:0] group_enable
);

  // Merge the three source trees
  assign stall = stall_window | stall_param | stall_output;
  assign advance = ~stall;

  // Enable each register group
  assign group_enable = group_valid & {GROUPS{advance}};

endmodule
