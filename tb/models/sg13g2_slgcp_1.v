// Clock gate cell for simulation

// The kit's own model of this cell drives its clock through the timing checks, which Verilator drops,
// so the benches use this latch and AND gate in its place.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
