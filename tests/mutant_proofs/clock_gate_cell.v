// Kit clock gate cell for the proofs

// The cell's function is a latch, open while CLK is low, on ENA or SE, followed by an AND with CLK.
// Written this way, formalff -declockgate turns every register behind it into a clock-enable register.
module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
