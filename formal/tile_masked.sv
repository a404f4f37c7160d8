// Tile with masked bins

module tile_masked
  import dpp_pkg::*;
(
  input  logic                                  clk_adc,
  input  logic                                  rst_adc_n,
  input  logic [PIXELS_PER_ROW*SAMPLE_WIDTH-1:0] smp_data,
  input  logic                                  smp_frame,
  input  logic                                  smp_apply,
  input  logic                                  cal_valid,
  input  logic [CAL_PIXEL_WIDTH-1:0]            cal_pixel,
  input  logic [CAL_WORD_WIDTH-1:0]             cal_word,
  input  logic [CAL_DATA_WIDTH-1:0]             cal_data,
  output logic [PIXELS_PER_ROW-1:0]             xw_valid,
  output logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   xw_amp,
  output logic [PIXELS_PER_ROW-1:0]             xe_valid,
  output logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   xe_amp,
  input  logic [PIXELS_PER_ROW-1:0]             nw_valid,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   nw_amp,
  input  logic [PIXELS_PER_ROW-1:0]             ne_valid,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   ne_amp,
  output logic [PIXELS_PER_ROW-1:0]             cnt_valid,
  output logic [PIXELS_PER_ROW*BIN_WIDTH-1:0]   cnt_bin,
  output logic                                  cnt_frame,
  input  logic                                  scan_en,
  input  logic                                  scan_mode,
  input  logic [SCAN_CHAINS_TILE-1:0]           scan_in,
  output logic [SCAN_CHAINS_TILE-1:0]           scan_out
);

  logic [PIXELS_PER_ROW*BIN_WIDTH-1:0] bin;

  dpp_tile u_tile (
    .clk_adc   (clk_adc),
    .rst_adc_n (rst_adc_n),
    .smp_data  (smp_data),
    .smp_frame (smp_frame),
    .smp_apply (smp_apply),
    .cal_valid (cal_valid),
    .cal_pixel (cal_pixel),
    .cal_word  (cal_word),
    .cal_data  (cal_data),
    .xw_valid  (xw_valid),
    .xw_amp    (xw_amp),
    .xe_valid  (xe_valid),
    .xe_amp    (xe_amp),
    .nw_valid  (nw_valid),
    .nw_amp    (nw_amp),
    .ne_valid  (ne_valid),
    .ne_amp    (ne_amp),
    .cnt_valid (cnt_valid),
    .cnt_bin   (bin),
    .cnt_frame (cnt_frame),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Show each pixel's bin only under its valid bit
  // The exchange amplitudes stay unmasked because both revisions clear them
  // without an event.
  for (genvar column = 0; column < PIXELS_PER_ROW; column++) begin : g_bin
    assign cnt_bin[column*BIN_WIDTH +: BIN_WIDTH] = cnt_valid[column] ? bin[column*BIN_WIDTH +: BIN_WIDTH] : '0;
  end

endmodule
