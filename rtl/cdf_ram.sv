// CDF table memory

module cdf_ram (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Keep the macro selected so its output is never undefined after a read cycle
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
