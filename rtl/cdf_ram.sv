// CDF table memory

module cdf_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Hold the write off in scan shift, where the write flop and the staging word both shift and
  // a shifted write would race the data
  logic macro_write;

  assign macro_write = write & ~scan_en;

  // Keep the macro selected so its output is never undefined after a read cycle
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
