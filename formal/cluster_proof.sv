// Cluster revision proof

module cluster_proof
  import dpp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   own_amp,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   above_amp,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   below_amp,
  input  logic [`POWERUP_BITS-1:0]              powerup
);

  logic [PIXELS_PER_ROW-1:0] reference_valid;
  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0] reference_energy;
  logic [PIXELS_PER_ROW-1:0] candidate_valid;
  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0] candidate_energy;
  logic started = 1'b0;

  // Revision 1.2
  cluster_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .own_amp       (own_amp),
    .above_amp     (above_amp),
    .below_amp     (below_amp),
    .max_valid     (reference_valid),
    .energy        (reference_energy),
    .powerup       (powerup),
    .powerup_cycle (!started),
    .cut           (1'b0),
    .returned      (1'b0)
  );

  // Revision 1.3
  cluster_candidate u_candidate (
    .clk           (clk),
    .rst_n         (rst_n),
    .own_amp       (own_amp),
    .above_amp     (above_amp),
    .below_amp     (below_amp),
    .max_valid     (candidate_valid),
    .energy        (candidate_energy),
    .powerup       (powerup),
    .powerup_cycle (!started),
    .cut           (1'b0),
    .returned      (1'b0)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_cycle_in_reset : assume (!rst_n);
    end
  end

  // Compare both outputs in every cycle
  always_comb begin
    max_valid_equal : assert (candidate_valid == reference_valid);
    energy_equal : assert (candidate_energy == reference_energy);
  end

endmodule
