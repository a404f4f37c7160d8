// Tile revision proof

module tile_proof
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
  input  logic [PIXELS_PER_ROW-1:0]             nw_valid,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   nw_amp,
  input  logic [PIXELS_PER_ROW-1:0]             ne_valid,
  input  logic [PIXELS_PER_ROW*AMP_WIDTH-1:0]   ne_amp,
  input  logic                                  scan_en,
  input  logic                                  scan_mode,
  input  logic [SCAN_CHAINS_TILE-1:0]           scan_in,
  input  logic [`POWERUP_BITS-1:0]              powerup,
  input  logic [`CUT_BITS-1:0]                  cut,
  input  logic [`RETURNED_BITS-1:0]             returned
);

  localparam int P = PIXELS_PER_ROW;

  typedef struct packed {
    logic [P-1:0] xw_valid;
    logic [P*AMP_WIDTH-1:0] xw_amp;
    logic [P-1:0] xe_valid;
    logic [P*AMP_WIDTH-1:0] xe_amp;
    logic [P-1:0] cnt_valid;
    logic [P*BIN_WIDTH-1:0] cnt_bin;
    logic cnt_frame;
    logic [SCAN_CHAINS_TILE-1:0] scan_out;
    logic [`EXPOSED_BITS-1:0] exposed;
  } ports_t;

  ports_t reference;
  ports_t candidate;
  logic started = 1'b0;

  // Revision 1.2
  tile_reference u_reference (
    .clk_adc   (clk_adc),
    .rst_adc_n (rst_adc_n),
    .smp_data  (smp_data),
    .smp_frame (smp_frame),
    .smp_apply (smp_apply),
    .cal_valid (cal_valid),
    .cal_pixel (cal_pixel),
    .cal_word  (cal_word),
    .cal_data  (cal_data),
    .xw_valid  (reference.xw_valid),
    .xw_amp    (reference.xw_amp),
    .xe_valid  (reference.xe_valid),
    .xe_amp    (reference.xe_amp),
    .nw_valid  (nw_valid),
    .nw_amp    (nw_amp),
    .ne_valid  (ne_valid),
    .ne_amp    (ne_amp),
    .cnt_valid (reference.cnt_valid),
    .cnt_bin   (reference.cnt_bin),
    .cnt_frame (reference.cnt_frame),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (reference.scan_out),
    .powerup       (powerup),
    .powerup_cycle (!started),
    .cut           (cut),
    .returned      (returned),
    .exposed       (reference.exposed)
  );

  // Revision 1.3
  tile_candidate u_candidate (
    .clk_adc   (clk_adc),
    .rst_adc_n (rst_adc_n),
    .smp_data  (smp_data),
    .smp_frame (smp_frame),
    .smp_apply (smp_apply),
    .cal_valid (cal_valid),
    .cal_pixel (cal_pixel),
    .cal_word  (cal_word),
    .cal_data  (cal_data),
    .xw_valid  (candidate.xw_valid),
    .xw_amp    (candidate.xw_amp),
    .xe_valid  (candidate.xe_valid),
    .xe_amp    (candidate.xe_amp),
    .nw_valid  (nw_valid),
    .nw_amp    (nw_amp),
    .ne_valid  (ne_valid),
    .ne_amp    (ne_amp),
    .cnt_valid (candidate.cnt_valid),
    .cnt_bin   (candidate.cnt_bin),
    .cnt_frame (candidate.cnt_frame),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (candidate.scan_out),
    .powerup       (powerup),
    .powerup_cycle (!started),
    .cut           (cut),
    .returned      (returned),
    .exposed       (candidate.exposed)
  );

  // Start in reset and stay in functional mode
  // Registers without a reset show the shared power-up value in the first cycle.
  always_ff @(posedge clk_adc) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_cycle_in_reset : assume (!rst_adc_n);
    end
    functional_mode : assume (!scan_en && !scan_mode);
  end

  // Compare every port in every cycle
  always_comb begin
    xw_valid_equal : assert (candidate.xw_valid == reference.xw_valid);
    xw_amp_equal : assert (candidate.xw_amp == reference.xw_amp);
    xe_valid_equal : assert (candidate.xe_valid == reference.xe_valid);
    xe_amp_equal : assert (candidate.xe_amp == reference.xe_amp);
    cnt_valid_equal : assert (candidate.cnt_valid == reference.cnt_valid);
    cnt_bin_equal : assert (candidate.cnt_bin == reference.cnt_bin);
    cnt_frame_equal : assert (candidate.cnt_frame == reference.cnt_frame);
    scan_out_equal : assert (candidate.scan_out == reference.scan_out);
    exposed_equal : assert (candidate.exposed == reference.exposed);
  end

`ifdef EXPOSED_CLUSTER
  // Hold the cluster's own row to the rule that its proof takes
  // The cluster's inputs are exposed in port order: above_amp, below_amp,
  // own_amp, own_valid.
  for (genvar column = 0; column < P; column++) begin : g_own_rule
    always_comb begin
      own_valid_rule : assert (reference.exposed[3*P*AMP_WIDTH + column]
                               == |reference.exposed[2*P*AMP_WIDTH + column*AMP_WIDTH +: AMP_WIDTH]);
    end
  end
`endif

endmodule
