// Binner revision proof

module binner_proof
  import dpp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          max_valid,
  input  logic [AMP_WIDTH-1:0]          energy,
  input  logic [AMP_WIDTH-1:0]          other_energy,
  input  logic [BINS*AMP_WIDTH-1:0]     thresholds,
  input  logic [`POWERUP_BITS-1:0]      powerup
);

  logic reference_valid;
  logic [BIN_WIDTH-1:0] reference_bin;
  logic candidate_valid;
  logic [BIN_WIDTH-1:0] candidate_bin;
  logic started = 1'b0;

  // Revision 1.2
  binner_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .max_valid     (max_valid),
    .energy        (energy),
    .thresholds    (thresholds),
    .count_valid   (reference_valid),
    .bin           (reference_bin),
    .powerup       (powerup),
    .powerup_cycle (!started),
    .cut           (1'b0),
    .returned      (1'b0)
  );

  // Revision 1.3, whose energy is free while max_valid is 0
  // The cluster proof shows the energies equal only under max_valid.
  binner_candidate u_candidate (
    .clk           (clk),
    .rst_n         (rst_n),
    .max_valid     (max_valid),
    .energy        (max_valid ? energy : other_energy),
    .thresholds    (thresholds),
    .count_valid   (candidate_valid),
    .bin           (candidate_bin),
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
    count_valid_equal : assert (candidate_valid == reference_valid);
    bin_equal : assert (candidate_bin == reference_bin);
  end

endmodule
