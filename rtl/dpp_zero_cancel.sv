// Zero-cancelling stage

module dpp_zero_cancel
  import dpp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic signed [SAMPLE_WIDTH-1:0]  x,
  input  logic [COEF_WIDTH-1:0]           b,
  output logic signed [U_WIDTH-1:0]       u
);

  localparam int HALF_WIDTH = COEF_WIDTH / 2;
  localparam int LOW_WIDTH = SAMPLE_WIDTH + HALF_WIDTH + 1;
  localparam int HIGH_WIDTH = LOW_WIDTH + 1;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + 1;

  logic signed [SAMPLE_WIDTH-1:0] x_current;
  logic signed [SAMPLE_WIDTH-1:0] x_previous;
  logic signed [LOW_WIDTH-1:0] part_low;
  logic signed [HIGH_WIDTH-1:0] part_high;
  logic signed [LOW_WIDTH-1:0] part_low_next;
  logic signed [HIGH_WIDTH-1:0] part_high_next;
  logic signed [SUM_WIDTH-1:0] sum;

  // Hold x[n] and x[n-1] for the product stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_current <= '0;
      x_previous <= '0;
    end else begin
      x_current <= x;
      x_previous <= x_current;
    end
  end

  // Multiply x[n-1] by the low and high halves of b
  // The product is kept as two parts to fit the cycle. x[n] is scaled into the
  // high part, so it needs no register beside the parts.
  assign part_low_next = x_previous * $signed({1'b0, b[HALF_WIDTH-1:0]});
  assign part_high_next = (HIGH_WIDTH'(x_current) <<< HALF_WIDTH) - x_previous * $signed({1'b0, b[COEF_WIDTH-1:HALF_WIDTH]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low <= '0;
      part_high <= '0;
    end else begin
      part_low <= part_low_next;
      part_high <= part_high_next;
    end
  end

  // Round half up
  // x[n] - ((b * x[n-1] + 511) >>> 10) equals (1024 x[n] - b * x[n-1] + 512) >>> 10.
  assign sum = (SUM_WIDTH'(part_high) <<< HALF_WIDTH) - SUM_WIDTH'(part_low) + SUM_WIDTH'(512);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u <= '0;
    end else begin
      u <= U_WIDTH'(sum >>> COEF_WIDTH);
    end
  end

endmodule
