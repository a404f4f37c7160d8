// Pixel calibration registers

module dpp_cal_regs
  import dpp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        write,
  input  logic [CAL_WORD_WIDTH-1:0]                   word,
  input  logic [CAL_DATA_WIDTH-1:0]                   data,
  input  logic                                        apply_product,
  input  logic                                        apply_pole,
  input  logic                                        apply_peak,
  input  logic                                        apply_bin,
  output logic [COEF_WIDTH-1:0]                       b,
  output logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k1_select,
  output logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k2_select,
  output logic [AMP_WIDTH-1:0]                        trigger,
  output logic                                        enable,
  output logic [BINS*AMP_WIDTH-1:0]                   thresholds
);

  localparam int THRESHOLD_WORDS = BINS / 2;

  logic [CAL_TILE_WORDS-1:0] word_write;
  logic [CAL_TILE_WORDS-1:0] staging_clk;
  logic product_clk;
  logic pole_clk;
  logic peak_clk;
  logic bin_clk;

  logic [COEF_WIDTH-1:0] staging_b;
  logic [SHIFT_WIDTH-1:0] staging_k1;
  logic [SHIFT_WIDTH-1:0] staging_k2;
  logic staging_enable;
  logic [AMP_WIDTH-1:0] staging_trigger;
  logic [BINS*AMP_WIDTH-1:0] staging_thresholds;

  // Decode the staging word
  for (genvar index = 0; index < CAL_TILE_WORDS; index++) begin : g_word
    assign word_write[index] = write & (word == CAL_WORD_WIDTH'(index));

    dpp_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (word_write[index]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[index])
    );
  end

  // Stage word 0: b, k1, k2 and the pixel enable
  always_ff @(posedge staging_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      staging_b <= '0;
      staging_k1 <= '0;
      staging_k2 <= '0;
      staging_enable <= 1'b0;
    end else begin
      staging_b <= data[COEF_WIDTH-1:0];
      staging_k1 <= data[19:16];
      staging_k2 <= data[23:20];
      staging_enable <= data[31];
    end
  end

  // Stage word 1: the trigger threshold
  always_ff @(posedge staging_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      staging_trigger <= '0;
    end else begin
      staging_trigger <= data[AMP_WIDTH-1:0];
    end
  end

  // Stage words 2 to 5: two bin thresholds each
  for (genvar index = 0; index < THRESHOLD_WORDS; index++) begin : g_threshold_word
    logic [CAL_DATA_WIDTH-1:0] staging_pair;

    always_ff @(posedge staging_clk[index+2] or negedge rst_n) begin
      if (!rst_n) begin
        staging_pair <= '0;
      end else begin
        staging_pair <= data;
      end
    end

    assign staging_thresholds[index*CAL_DATA_WIDTH +: CAL_DATA_WIDTH] = staging_pair;
  end

  // Gate the shadow groups with the apply token
  dpp_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (apply_product),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  dpp_clock_gate u_pole_gate (
    .clk       (clk),
    .enable    (apply_pole),
    .scan_en   (scan_en),
    .gated_clk (pole_clk)
  );

  dpp_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (apply_peak),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  dpp_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (apply_bin),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  // Move b one cycle ahead of the product stage
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      b <= '0;
    end else begin
      b <= staging_b;
    end
  end

  // Move k1 and k2 one cycle ahead of the pole section
  // Each bit is held in several equal registers that drive separate parts of
  // the shifters, so synthesis must keep them apart.
  always_ff @(posedge pole_clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_select <= '0;
      k2_select <= '0;
    end else begin
      k1_select <= {SHIFT_SELECT_COPIES{staging_k1}};
      k2_select <= {SHIFT_SELECT_COPIES{staging_k2}};
    end
  end

  // Move the trigger and enable one cycle ahead of the peak test
  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= '0;
      enable <= 1'b0;
    end else begin
      trigger <= staging_trigger;
      enable <= staging_enable;
    end
  end

  // Move the bin thresholds one cycle ahead of the binner
  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresholds <= '0;
    end else begin
      thresholds <= staging_thresholds;
    end
  end

endmodule
