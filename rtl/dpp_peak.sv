// Peak finder

module dpp_peak
  import dpp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic signed [Y_WIDTH-1:0]     y,
  input  logic [AMP_WIDTH-1:0]          trigger,
  input  logic                          enable,
  output logic                          event_valid,
  output logic [AMP_WIDTH-1:0]          event_amp
);

  localparam int DEAD_WIDTH = $clog2(DEAD_TIME);
  localparam logic [Y_WIDTH-1:0] AMP_LIMIT = Y_WIDTH'({AMP_WIDTH{1'b1}});

  logic signed [Y_WIDTH-1:0] y_candidate;
  logic [DEAD_WIDTH-1:0] dead_count;
  logic newest_greater;
  logic rising;
  logic above_trigger;
  logic peak;
  logic [AMP_WIDTH-1:0] amp_clipped;

  // Compare the newest sample with the candidate
  // One comparator serves both sides of the peak, because the result is
  // registered as the rise into the next candidate.
  assign newest_greater = y > y_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_candidate <= '0;
      rising <= 1'b0;
    end else begin
      y_candidate <= y;
      rising <= newest_greater;
    end
  end

  // Test the candidate sample
  // The trigger is unsigned, so it is compared as a positive 22-bit number.
  assign above_trigger = y_candidate > $signed({{(Y_WIDTH-AMP_WIDTH){1'b0}}, trigger});
  assign peak = rising & ~newest_greater & above_trigger & enable & (dead_count == '0);

  // Count the dead time after a reported peak
  // The count runs every sample whether the pixel is enabled or not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_count <= '0;
    end else if (peak) begin
      dead_count <= DEAD_WIDTH'(DEAD_TIME - 1);
    end else if (dead_count != '0) begin
      dead_count <= dead_count - 1'b1;
    end
  end

  // Clip the amplitude to 16 bits
  // A peak lies above a trigger of at least zero, so only the upper limit applies.
  assign amp_clipped = (y_candidate > $signed(AMP_LIMIT)) ? {AMP_WIDTH{1'b1}} : y_candidate[AMP_WIDTH-1:0];

  // Register the event
  // The amplitude is zero without an event, which the cluster summer relies on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_amp <= '0;
    end else begin
      event_valid <= peak;
      event_amp <= peak ? amp_clipped : '0;
    end
  end

endmodule
