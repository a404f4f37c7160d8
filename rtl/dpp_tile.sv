// Pixel row tile

module dpp_tile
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
  // The chains are stitched by the flow, so scan_in and scan_mode have no reader here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                  scan_mode,
  input  logic [SCAN_CHAINS_TILE-1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_TILE-1:0]           scan_out
);

  localparam int P = PIXELS_PER_ROW;

  // Cycles after the sample's port cycle in which each stage reads its fields
  localparam int PRODUCT_STAGE = 2;
  localparam int POLE_STAGE = L_PEAK - 4;
  localparam int PEAK_STAGE = L_PEAK - 2;
  localparam int BIN_STAGE = L_PEAK + 4;

  // Stages between the binner's register and the output register
  localparam int COUNT_ALIGN = L_CNT - BIN_STAGE - 2;

  logic [P*SAMPLE_WIDTH-1:0] sample;
  logic [BIN_STAGE-1:1] apply_stage;
  logic [L_CNT-1:1] frame_stage;
  logic cal_valid_in;
  logic [CAL_PIXEL_WIDTH-1:0] cal_pixel_in;
  logic [CAL_WORD_WIDTH-1:0] cal_word_in;
  logic [CAL_DATA_WIDTH-1:0] cal_data_in;
  logic [P*AMP_WIDTH-1:0] above_amp;
  logic [P*AMP_WIDTH-1:0] below_amp;

  logic [P-1:0] event_valid;
  logic [P*AMP_WIDTH-1:0] event_amp;
  logic [P-1:0] own_valid;
  logic [P*AMP_WIDTH-1:0] own_amp;
  logic [P-1:0] max_valid;
  logic [P*AMP_WIDTH-1:0] energy;
  logic [P-1:0] count_valid;
  logic [P*BIN_WIDTH-1:0] count_bin;
  logic [P-1:0] count_valid_delay [COUNT_ALIGN+1];
  logic [P*BIN_WIDTH-1:0] count_bin_delay [COUNT_ALIGN+1];

  // Register the sample and token inputs
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sample <= '0;
      apply_stage <= '0;
      frame_stage <= '0;
    end else begin
      sample <= smp_data;
      apply_stage <= {apply_stage[BIN_STAGE-2:1], smp_apply};
      frame_stage <= {frame_stage[L_CNT-2:1], smp_frame};
    end
  end

  // Register the calibration bus
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      cal_valid_in <= 1'b0;
    end else begin
      cal_valid_in <= cal_valid;
    end
  end

  always_ff @(posedge clk_adc) begin
    cal_pixel_in <= cal_pixel;
    cal_word_in <= cal_word;
    cal_data_in <= cal_data;
  end

  // Register the neighbour rows' events
  // Amplitudes are cleared where no event is flagged, so that the cluster
  // summer can treat a zero amplitude as no event.
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      above_amp <= '0;
      below_amp <= '0;
    end else begin
      for (int column = 0; column < P; column++) begin
        above_amp[column*AMP_WIDTH +: AMP_WIDTH] <= nw_valid[column] ? nw_amp[column*AMP_WIDTH +: AMP_WIDTH] : '0;
        below_amp[column*AMP_WIDTH +: AMP_WIDTH] <= ne_valid[column] ? ne_amp[column*AMP_WIDTH +: AMP_WIDTH] : '0;
      end
    end
  end

  // Pixel channels with their calibration
  for (genvar column = 0; column < P; column++) begin : g_pixel
    logic [COEF_WIDTH-1:0] b;
    logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0] k1_select;
    logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0] k2_select;
    logic [AMP_WIDTH-1:0] trigger;
    logic enable;
    logic [BINS*AMP_WIDTH-1:0] thresholds;
    logic write;

    assign write = cal_valid_in & (cal_pixel_in == CAL_PIXEL_WIDTH'(column));

    dpp_cal_regs u_cal_regs (
      .clk           (clk_adc),
      .rst_n         (rst_adc_n),
      .scan_en       (scan_en),
      .write         (write),
      .word          (cal_word_in),
      .data          (cal_data_in),
      .apply_product (apply_stage[PRODUCT_STAGE-1]),
      .apply_pole    (apply_stage[POLE_STAGE-1]),
      .apply_peak    (apply_stage[PEAK_STAGE-1]),
      .apply_bin     (apply_stage[BIN_STAGE-1]),
      .b             (b),
      .k1_select     (k1_select),
      .k2_select     (k2_select),
      .trigger       (trigger),
      .enable        (enable),
      .thresholds    (thresholds)
    );

    dpp_channel u_channel (
      .clk         (clk_adc),
      .rst_n       (rst_adc_n),
      .x           (sample[column*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
      .b           (b),
      .k1_select   (k1_select),
      .k2_select   (k2_select),
      .trigger     (trigger),
      .enable      (enable),
      .event_valid (event_valid[column]),
      .event_amp   (event_amp[column*AMP_WIDTH +: AMP_WIDTH])
    );

    dpp_binner u_binner (
      .clk         (clk_adc),
      .rst_n       (rst_adc_n),
      .max_valid   (max_valid[column]),
      .energy      (energy[column*AMP_WIDTH +: AMP_WIDTH]),
      .thresholds  (thresholds),
      .count_valid (count_valid[column]),
      .bin         (count_bin[column*BIN_WIDTH +: BIN_WIDTH])
    );
  end

  // Send the row's events west and east
  // The two copies are kept apart because they sit on opposite edges.
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      xw_valid <= '0;
      xw_amp <= '0;
      xe_valid <= '0;
      xe_amp <= '0;
    end else begin
      xw_valid <= event_valid;
      xw_amp <= event_amp;
      xe_valid <= event_valid;
      xe_amp <= event_amp;
    end
  end

  // Feed the cluster summer from the nearer exchange register
  for (genvar column = 0; column < P; column++) begin : g_own_row
    if (column < P / 2) begin : g_west
      assign own_valid[column] = xw_valid[column];
      assign own_amp[column*AMP_WIDTH +: AMP_WIDTH] = xw_amp[column*AMP_WIDTH +: AMP_WIDTH];
    end else begin : g_east
      assign own_valid[column] = xe_valid[column];
      assign own_amp[column*AMP_WIDTH +: AMP_WIDTH] = xe_amp[column*AMP_WIDTH +: AMP_WIDTH];
    end
  end

  dpp_cluster u_cluster (
    .clk       (clk_adc),
    .rst_n     (rst_adc_n),
    .own_valid (own_valid),
    .own_amp   (own_amp),
    .above_amp (above_amp),
    .below_amp (below_amp),
    .max_valid (max_valid),
    .energy    (energy)
  );

  // Delay the counted events to the fixed latency
  assign count_valid_delay[0] = count_valid;
  assign count_bin_delay[0] = count_bin;

  for (genvar stage = 1; stage <= COUNT_ALIGN; stage++) begin : g_count_align
    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        count_valid_delay[stage] <= '0;
      end else begin
        count_valid_delay[stage] <= count_valid_delay[stage-1];
      end
    end

    always_ff @(posedge clk_adc) begin
      count_bin_delay[stage] <= count_bin_delay[stage-1];
    end
  end

  // Register the counted events and the frame marker
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      cnt_valid <= '0;
      cnt_frame <= 1'b0;
    end else begin
      cnt_valid <= count_valid_delay[COUNT_ALIGN];
      cnt_frame <= frame_stage[L_CNT-1];
    end
  end

  always_ff @(posedge clk_adc) begin
    cnt_bin <= count_bin_delay[COUNT_ALIGN];
  end

  assign scan_out = '0;

  // Staging must hold while the apply token moves the fields to shadow
  staging_held : assert property (@(posedge clk_adc) disable iff (!rst_adc_n) cal_valid_in |-> apply_stage == '0);

endmodule
