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
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;

  logic signed [SAMPLE_WIDTH-1:0] x_previous;
  logic signed [SAMPLE_WIDTH-1:0] x_product_stage;
  logic signed [SAMPLE_WIDTH-1:0] x_sum_stage;
  logic signed [PART_WIDTH-1:0] part_low;
  logic signed [PART_WIDTH-1:0] part_high;
  logic signed [PART_WIDTH-1:0] part_low_next;
  logic signed [PART_WIDTH-1:0] part_high_next;
  logic signed [PRODUCT_WIDTH-1:0] rounded;
  logic signed [SAMPLE_WIDTH-1:0] quotient;
  logic signed [U_WIDTH-1:0] u_plus_two_next;

  // Multiply by the low and high halves of b
  // The product is kept as two partial products to fit the cycle, and the
  // halves are added with the rounding constant in the next stage.
  assign part_low_next = x_previous * $signed({1'b0, b[HALF_WIDTH-1:0]});
  assign part_high_next = x_previous * $signed({1'b0, b[COEF_WIDTH-1:HALF_WIDTH]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_previous <= '0;
      x_product_stage <= '0;
      part_low <= '0;
      part_high <= '0;
    end else begin
      x_previous <= x;
      x_product_stage <= x;
      part_low <= part_low_next;
      part_high <= part_high_next;
    end
  end

  // Round b * x[n-1] / 1024 half up
  assign rounded = (PRODUCT_WIDTH'(part_high) <<< HALF_WIDTH) + PRODUCT_WIDTH'(part_low) + PRODUCT_WIDTH'(511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_sum_stage <= '0;
      quotient <= '0;
    end else begin
      x_sum_stage <= x_product_stage;
      quotient <= SAMPLE_WIDTH'(rounded >>> COEF_WIDTH);
    end
  end

  // Subtract and add the two that the pole section's negations need
  assign u_plus_two_next = U_WIDTH'(x_sum_stage) - U_WIDTH'(quotient) + U_WIDTH'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_plus_two <= U_WIDTH'(2);
    end else begin
      u_plus_two <= u_plus_two_next;
    end
  end

endmodule
