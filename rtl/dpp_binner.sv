// Energy binner

module dpp_binner
  import dpp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          max_valid,
  input  logic [AMP_WIDTH-1:0]          energy,
  input  logic [BINS*AMP_WIDTH-1:0]     thresholds,
  output logic                          count_valid,
  output logic [BIN_WIDTH-1:0]          bin
);

  logic [BINS-1:0] reached;
  logic [BIN_WIDTH-1:0] highest;

  // Compare the energy with every threshold
  for (genvar index = 0; index < BINS; index++) begin : g_compare
    assign reached[index] = energy >= thresholds[index*AMP_WIDTH +: AMP_WIDTH];
  end

  // Take the highest threshold reached
  // Thresholds need not be ordered, so every bin above 0 is tested alone.
  always_comb begin
    highest = '0;
    for (int index = 1; index < BINS; index++) begin
      if (reached[index]) begin
        highest = BIN_WIDTH'(index);
      end
    end
  end

  // Count only energies that reach threshold 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= max_valid & reached[0];
    end
  end

  always_ff @(posedge clk) begin
    bin <= highest;
  end

endmodule
