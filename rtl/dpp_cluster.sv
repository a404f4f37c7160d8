// Cluster summer

module dpp_cluster
  import dpp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PIXELS_PER_ROW-1:0]             own_valid,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   own_amp,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   above_amp,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   below_amp,
  output logic [PIXELS_PER_ROW-1:0]             max_valid,
  output logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   energy
);

  localparam int P = PIXELS_PER_ROW;
  localparam int AGES = 3;
  localparam int ABOVE = 0;
  localparam int OWN = 1;
  localparam int BELOW = 2;
  localparam int ROW_SUM_WIDTH = AMP_WIDTH + 2;
  localparam int TOTAL_WIDTH = AMP_WIDTH + 4;

  logic [P*AMP_WIDTH-1:0] own_amp_aligned;
  logic [P-1:0] own_valid_aligned;
  logic [P*AMP_WIDTH-1:0] history [3][AGES-1];
  logic [P*AMP_WIDTH-1:0] window [3][AGES];
  logic [P-1:0] center_valid;
  logic [AMP_WIDTH-1:0] coincident [3][P+2];
  logic [P-1:0] candidate;
  logic [ROW_SUM_WIDTH-1:0] row_sum [3][P];

  // Delay the own row to meet the neighbours' input registers
  // The own row comes from the exchange registers, one cycle behind the peak
  // registers. Amplitudes are zero without an event, so they double as valid bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_amp_aligned <= '0;
      own_valid_aligned <= '0;
    end else begin
      own_amp_aligned <= own_amp;
      own_valid_aligned <= own_valid;
    end
  end

  // Keep three samples of each row
  assign window[ABOVE][0] = above_amp;
  assign window[OWN][0] = own_amp_aligned;
  assign window[BELOW][0] = below_amp;

  for (genvar row = 0; row < 3; row++) begin : g_window
    for (genvar age = 1; age < AGES; age++) begin : g_age
      assign window[row][age] = history[row][age-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 3; row++) begin
        for (int age = 0; age < AGES - 1; age++) begin
          history[row][age] <= '0;
        end
      end
      center_valid <= '0;
    end else begin
      for (int row = 0; row < 3; row++) begin
        for (int age = 0; age < AGES - 1; age++) begin
          history[row][age] <= window[row][age];
        end
      end
      center_valid <= own_valid_aligned;
    end
  end

  // Merge each pixel's window into one coincident amplitude
  // A pixel has at most one event in three samples, so an OR picks it.
  // Columns 0 and P+1 stand for the missing neighbours beyond the row's ends.
  for (genvar row = 0; row < 3; row++) begin : g_row
    assign coincident[row][0] = '0;
    assign coincident[row][P+1] = '0;
    for (genvar column = 0; column < P; column++) begin : g_column
      assign coincident[row][column+1] = window[row][0][column*AMP_WIDTH +: AMP_WIDTH] | window[row][1][column*AMP_WIDTH +: AMP_WIDTH] | window[row][2][column*AMP_WIDTH +: AMP_WIDTH];

      dead_time_held : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({|window[row][0][column*AMP_WIDTH +: AMP_WIDTH], |window[row][1][column*AMP_WIDTH +: AMP_WIDTH], |window[row][2][column*AMP_WIDTH +: AMP_WIDTH]}));
    end
  end

  // Decide the local maximum and add each row's part
  for (genvar column = 0; column < P; column++) begin : g_pixel
    localparam int LEFT = column;
    localparam int SELF = column + 1;
    localparam int RIGHT = column + 2;
    logic [AMP_WIDTH-1:0] center;
    logic [7:0] beaten;

    assign center = window[OWN][1][column*AMP_WIDTH +: AMP_WIDTH];

    // Neighbours ahead in row-major order win ties
    assign beaten[0] = coincident[ABOVE][LEFT] >= center;
    assign beaten[1] = coincident[ABOVE][SELF] >= center;
    assign beaten[2] = coincident[ABOVE][RIGHT] >= center;
    assign beaten[3] = coincident[OWN][LEFT] >= center;
    assign beaten[4] = coincident[OWN][RIGHT] > center;
    assign beaten[5] = coincident[BELOW][LEFT] > center;
    assign beaten[6] = coincident[BELOW][SELF] > center;
    assign beaten[7] = coincident[BELOW][RIGHT] > center;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate[column] <= 1'b0;
      end else begin
        candidate[column] <= center_valid[column] & ~|beaten;
      end
    end

    always_ff @(posedge clk) begin
      row_sum[ABOVE][column] <= ROW_SUM_WIDTH'(coincident[ABOVE][LEFT]) + ROW_SUM_WIDTH'(coincident[ABOVE][SELF]) + ROW_SUM_WIDTH'(coincident[ABOVE][RIGHT]);
      row_sum[OWN][column] <= ROW_SUM_WIDTH'(coincident[OWN][LEFT]) + ROW_SUM_WIDTH'(center) + ROW_SUM_WIDTH'(coincident[OWN][RIGHT]);
      row_sum[BELOW][column] <= ROW_SUM_WIDTH'(coincident[BELOW][LEFT]) + ROW_SUM_WIDTH'(coincident[BELOW][SELF]) + ROW_SUM_WIDTH'(coincident[BELOW][RIGHT]);
    end
  end

  // Sum the rows and clip the energy to 16 bits
  for (genvar column = 0; column < P; column++) begin : g_energy
    logic [TOTAL_WIDTH-1:0] total;

    assign total = TOTAL_WIDTH'(row_sum[ABOVE][column]) + TOTAL_WIDTH'(row_sum[OWN][column]) + TOTAL_WIDTH'(row_sum[BELOW][column]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        max_valid[column] <= 1'b0;
      end else begin
        max_valid[column] <= candidate[column];
      end
    end

    always_ff @(posedge clk) begin
      energy[column*AMP_WIDTH +: AMP_WIDTH] <= (total > TOTAL_WIDTH'({AMP_WIDTH{1'b1}})) ? {AMP_WIDTH{1'b1}} : total[AMP_WIDTH-1:0];
    end
  end

endmodule
