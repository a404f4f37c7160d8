// Cluster summer with masked energies

module cluster_masked
  import dpp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   own_amp,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   above_amp,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   below_amp,
  output logic [PIXELS_PER_ROW-1:0]             max_valid,
  output logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   energy
);

  logic [PIXELS_PER_ROW-1:0] own_valid;
  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0] total;

  // Flag the own row's events as the exchange registers do
  // A peak's amplitude is at least 1, so the valid bit is the word's OR.
  for (genvar column = 0; column < PIXELS_PER_ROW; column++) begin : g_valid
    assign own_valid[column] = |own_amp[column*AMP_WIDTH +: AMP_WIDTH];
  end

  dpp_cluster u_cluster (
`ifdef CLUSTER_SCAN_EN
    .scan_en   (1'b0),
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .own_valid (own_valid),
    .own_amp   (own_amp),
    .above_amp (above_amp),
    .below_amp (below_amp),
    .max_valid (max_valid),
    .energy    (total)
  );

  // Show each pixel's energy only under its valid bit
  for (genvar column = 0; column < PIXELS_PER_ROW; column++) begin : g_energy
    assign energy[column*AMP_WIDTH +: AMP_WIDTH] = max_valid[column] ? total[column*AMP_WIDTH +: AMP_WIDTH] : '0;
  end

endmodule
