// Sample feeder

module dpp_feeder
  import dpp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [12*PIXELS_PER_ROW-1:0] adc_data,
  input  logic                        adc_frame,
  input  logic                        apply_armed,
  input  logic                        apply_alone,
  output logic                        frame_north,
  output logic [12*PIXELS_PER_ROW-1:0] smp_data,
  output logic                        smp_frame,
  output logic                        smp_apply
);

  logic [12*PIXELS_PER_ROW-1:0] raw_north;
  logic [12*PIXELS_PER_ROW-1:0] converted;

  // Register the pins at the north edge
  always_ff @(posedge clk) begin
    raw_north <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_north <= 1'b0;
    end else begin
      frame_north <= adc_frame;
    end
  end

  // Convert offset binary by inverting each sample's MSB
  always_comb begin
    converted = raw_north;
    for (int c = 0; c < PIXELS_PER_ROW; c++) begin
      converted[12*c+11] = ~raw_north[12*c+11];
    end
  end

  // Register toward the tile
  always_ff @(posedge clk) begin
    smp_data <= converted;
  end

  // Send the apply token beside the marker, or alone when no frame runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_frame <= 1'b0;
      smp_apply <= 1'b0;
    end else begin
      smp_frame <= frame_north;
      smp_apply <= apply_alone | (apply_armed & frame_north);
    end
  end

endmodule
