// Zero-cancelling stage

module dpp_zero_cancel
  import dpp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic signed [SAMPLE_WIDTH-1:0]  x,
  input  logic [COEF_WIDTH-1:0]           b,
  output logic signed [U_WIDTH-1:0]       u_plus_two
);

  localparam int HALF_WIDTH = COEF_WIDTH / 2;
  localparam int PART_WIDTH = SAMPLE_WIDTH + HALF_WIDTH + 1;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + 1;

  logic signed [SAMPLE_WIDTH-1:0] x_previous;
  logic signed [PART_WIDTH-1:0] part_low;
  logic signed [PART_WIDTH-1:0] part_high;
  logic signed [PART_WIDTH-1:0] part_low_next;
  logic signed [PART_WIDTH-1:0] part_high_next;
  logic signed [SUM_WIDTH-1:0] rounded;
  logic signed [U_WIDTH-1:0] u_negated;

  // Multiply x[n-1] by the low and high halves of b
  // The product is kept as two partial products to fit the cycle, and the
  // halves are added with the rounding constant in the next stage.
  assign part_low_next = x_previous * $signed({1'b0, b[HALF_WIDTH-1:0]});
  assign part_high_next = x_previous * $signed({1'b0, b[COEF_WIDTH-1:HALF_WIDTH]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_previous <= '0;
      part_low <= '0;
      part_high <= '0;
    end else begin
      x_previous <= x;
      part_low <= part_low_next;
      part_high <= part_high_next;
    end
  end

  // Form -u = ((b * x[n-1] + 511) >>> 10) - x[n] in one sum
  // x_previous holds x[n] in this stage, so x[n] needs no delay register.
  assign rounded = (SUM_WIDTH'(part_high) <<< HALF_WIDTH) + SUM_WIDTH'(part_low) + SUM_WIDTH'(511) - (SUM_WIDTH'(x_previous) <<< COEF_WIDTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_negated <= '0;
    end else begin
      u_negated <= U_WIDTH'(rounded >>> COEF_WIDTH);
    end
  end

  // Add the two that the pole section's negations need
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_plus_two <= U_WIDTH'(2);
    end else begin
      u_plus_two <= U_WIDTH'(2) - u_negated;
    end
  end

endmodule
