// Binner with masked bin

module binner_masked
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

  logic [BIN_WIDTH-1:0] highest;

  dpp_binner u_binner (
    .clk         (clk),
    .rst_n       (rst_n),
    .max_valid   (max_valid),
    .energy      (energy),
    .thresholds  (thresholds),
    .count_valid (count_valid),
    .bin         (highest)
  );

  assign bin = count_valid ? highest : '0;

endmodule
