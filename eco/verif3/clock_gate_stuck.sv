// Clock gate wrapper with a stuck enable

// Stands in for the project's wrapper in the mutant bench. The gate whose path matches +stuck_gate gets its
// enable held at +stuck_level (0 or 1), or passed through unchanged for level 2, the control.
module dpp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic stuck_zero = 1'b0;
  logic stuck_one = 1'b0;
  logic enable_planted;
  string target;
  int level;

  // Pick this instance by its path
  initial begin
    level = 2;
    if ($value$plusargs("stuck_gate=%s", target) && target == $sformatf("%m")) begin
      void'($value$plusargs("stuck_level=%d", level));
      stuck_zero = level == 0;
      stuck_one = level == 1;
      $display("- mutant %m level %0d", level);
    end
  end

  assign enable_planted = stuck_one | (enable & ~stuck_zero);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable_planted),
    .SCE (scan_en),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
