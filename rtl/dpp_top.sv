// Zizania-DPP top level

module dpp_top
  import dpp_pkg::*;
(
  input  logic                              clk_adc,
  input  logic                              rst_adc_n,
  input  logic [12*ROWS*PIXELS_PER_ROW-1:0] adc_data,
  input  logic                              adc_frame,
  output logic [31:0]                       rdo_data,
  output logic                              rdo_valid,
  output logic                              rdo_last,
  input  logic                              rdo_ready,
  input  logic                              apb_pclk,
  input  logic                              apb_presetn,
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,
  input  logic                              scan_en,
  input  logic                              scan_mode,
  input  logic [SCAN_CHAINS_TOP-1:0]        scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]        scan_out
);

  localparam int P = PIXELS_PER_ROW;
  localparam int TILE_CHAINS = ROWS * SCAN_CHAINS_TILE;

  // Resets
  logic rst_adc_sync_n;
  logic rst_apb_sync_n;
  logic adc_running;

  dpp_reset_sync u_adc_reset_sync (
    .clk      (clk_adc),
    .rst_in_n (rst_adc_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_adc_sync_n)
  );

  dpp_reset_sync u_apb_reset_sync (
    .clk      (apb_pclk),
    .rst_in_n (apb_presetn),
    .scan_mode(scan_mode),
    .rst_out_n(rst_apb_sync_n)
  );

  // Tell the APB side whether the clk_adc logic is out of reset
  dpp_reset_sync u_adc_status_sync (
    .clk      (apb_pclk),
    .rst_in_n (rst_adc_sync_n),
    .scan_mode(scan_mode),
    .rst_out_n(adc_running)
  );

  // Feeders
  logic [12*P-1:0] smp_data [ROWS];
  logic [ROWS-1:0] smp_frame;
  logic [ROWS-1:0] smp_apply;
  logic            frame_north;
  logic            apply_armed;
  logic            apply_alone;

  dpp_feeder u_feeder0 (
    .clk        (clk_adc),
    .rst_n      (rst_adc_sync_n),
    .adc_data   (adc_data[0*12*P +: 12*P]),
    .adc_frame  (adc_frame),
    .apply_armed(apply_armed),
    .apply_alone(apply_alone),
    .frame_north(frame_north),
    .smp_data   (smp_data[0]),
    .smp_frame  (smp_frame[0]),
    .smp_apply  (smp_apply[0])
  );

  dpp_feeder u_feeder1 (
    .clk        (clk_adc),
    .rst_n      (rst_adc_sync_n),
    .adc_data   (adc_data[1*12*P +: 12*P]),
    .adc_frame  (adc_frame),
    .apply_armed(apply_armed),
    .apply_alone(apply_alone),
    .frame_north(),
    .smp_data   (smp_data[1]),
    .smp_frame  (smp_frame[1]),
    .smp_apply  (smp_apply[1])
  );

  dpp_feeder u_feeder2 (
    .clk        (clk_adc),
    .rst_n      (rst_adc_sync_n),
    .adc_data   (adc_data[2*12*P +: 12*P]),
    .adc_frame  (adc_frame),
    .apply_armed(apply_armed),
    .apply_alone(apply_alone),
    .frame_north(),
    .smp_data   (smp_data[2]),
    .smp_frame  (smp_frame[2]),
    .smp_apply  (smp_apply[2])
  );

  dpp_feeder u_feeder3 (
    .clk        (clk_adc),
    .rst_n      (rst_adc_sync_n),
    .adc_data   (adc_data[3*12*P +: 12*P]),
    .adc_frame  (adc_frame),
    .apply_armed(apply_armed),
    .apply_alone(apply_alone),
    .frame_north(),
    .smp_data   (smp_data[3]),
    .smp_frame  (smp_frame[3]),
    .smp_apply  (smp_apply[3])
  );

  // Tiles, west to east
  logic [ROWS-1:0] cal_valid;
  logic [1:0]      cal_pixel;
  logic [2:0]      cal_word;
  logic [31:0]     cal_data;
  logic [P-1:0]    xw_valid [ROWS];
  logic [16*P-1:0] xw_amp   [ROWS];
  logic [P-1:0]    xe_valid [ROWS];
  logic [16*P-1:0] xe_amp   [ROWS];
  logic [P-1:0]    cnt_valid [ROWS];
  logic [3*P-1:0]  cnt_bin   [ROWS];
  logic            cnt_frame;

  // Tie the group's outer edges to "no event"
  logic [P-1:0]    edge_valid;
  logic [16*P-1:0] edge_amp;

  assign edge_valid = '0;
  assign edge_amp   = '0;

  dpp_tile u_tile0 (
    .clk_adc  (clk_adc),
    .rst_adc_n(rst_adc_sync_n),
    .smp_data (smp_data[0]),
    .smp_frame(smp_frame[0]),
    .smp_apply(smp_apply[0]),
    .cal_valid(cal_valid[0]),
    .cal_pixel(cal_pixel),
    .cal_word (cal_word),
    .cal_data (cal_data),
    .xw_valid (xw_valid[0]),
    .xw_amp   (xw_amp[0]),
    .xe_valid (xe_valid[0]),
    .xe_amp   (xe_amp[0]),
    .nw_valid (edge_valid),
    .nw_amp   (edge_amp),
    .ne_valid (xw_valid[1]),
    .ne_amp   (xw_amp[1]),
    .cnt_valid(cnt_valid[0]),
    .cnt_bin  (cnt_bin[0]),
    .cnt_frame(cnt_frame),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in[0*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out (scan_out[0*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  dpp_tile u_tile1 (
    .clk_adc  (clk_adc),
    .rst_adc_n(rst_adc_sync_n),
    .smp_data (smp_data[1]),
    .smp_frame(smp_frame[1]),
    .smp_apply(smp_apply[1]),
    .cal_valid(cal_valid[1]),
    .cal_pixel(cal_pixel),
    .cal_word (cal_word),
    .cal_data (cal_data),
    .xw_valid (xw_valid[1]),
    .xw_amp   (xw_amp[1]),
    .xe_valid (xe_valid[1]),
    .xe_amp   (xe_amp[1]),
    .nw_valid (xe_valid[0]),
    .nw_amp   (xe_amp[0]),
    .ne_valid (xw_valid[2]),
    .ne_amp   (xw_amp[2]),
    .cnt_valid(cnt_valid[1]),
    .cnt_bin  (cnt_bin[1]),
    .cnt_frame(),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in[1*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out (scan_out[1*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  dpp_tile u_tile2 (
    .clk_adc  (clk_adc),
    .rst_adc_n(rst_adc_sync_n),
    .smp_data (smp_data[2]),
    .smp_frame(smp_frame[2]),
    .smp_apply(smp_apply[2]),
    .cal_valid(cal_valid[2]),
    .cal_pixel(cal_pixel),
    .cal_word (cal_word),
    .cal_data (cal_data),
    .xw_valid (xw_valid[2]),
    .xw_amp   (xw_amp[2]),
    .xe_valid (xe_valid[2]),
    .xe_amp   (xe_amp[2]),
    .nw_valid (xe_valid[1]),
    .nw_amp   (xe_amp[1]),
    .ne_valid (xw_valid[3]),
    .ne_amp   (xw_amp[3]),
    .cnt_valid(cnt_valid[2]),
    .cnt_bin  (cnt_bin[2]),
    .cnt_frame(),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in[2*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out (scan_out[2*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  dpp_tile u_tile3 (
    .clk_adc  (clk_adc),
    .rst_adc_n(rst_adc_sync_n),
    .smp_data (smp_data[3]),
    .smp_frame(smp_frame[3]),
    .smp_apply(smp_apply[3]),
    .cal_valid(cal_valid[3]),
    .cal_pixel(cal_pixel),
    .cal_word (cal_word),
    .cal_data (cal_data),
    .xw_valid (xw_valid[3]),
    .xw_amp   (xw_amp[3]),
    .xe_valid (xe_valid[3]),
    .xe_amp   (xe_amp[3]),
    .nw_valid (xe_valid[2]),
    .nw_amp   (xe_amp[2]),
    .ne_valid (edge_valid),
    .ne_amp   (edge_amp),
    .cnt_valid(cnt_valid[3]),
    .cnt_bin  (cnt_bin[3]),
    .cnt_frame(),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in[3*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out (scan_out[3*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  // Frame control
  logic            count_enable;
  logic            overrun_clear;
  logic            record_done;
  logic            counting;
  logic [2:0]      current_slot;
  logic            ready;
  logic            overrun;
  logic [3:0]      records_waiting;
  logic [15:0]     frame_number;
  logic            record_start;
  logic [2:0]      record_slot;
  logic [15:0]     record_frame;
  logic            record_merged;
  logic [ROWS-1:0] bank_clear_done;

  dpp_frame_ctrl u_frame_ctrl (
    .clk            (clk_adc),
    .rst_n          (rst_adc_sync_n),
    .scan_en        (scan_en),
    .frame_marker   (cnt_frame),
    .count_enable   (count_enable),
    .bank_clear_done(bank_clear_done),
    .overrun_clear  (overrun_clear),
    .record_done    (record_done),
    .counting       (counting),
    .current_slot   (current_slot),
    .ready          (ready),
    .overrun        (overrun),
    .records_waiting(records_waiting),
    .frame_number   (frame_number),
    .record_start   (record_start),
    .record_slot    (record_slot),
    .record_frame   (record_frame),
    .record_merged  (record_merged)
  );

  // Counter banks, one under each tile
  logic [ROWS-1:0]    bank_valid;
  logic [32*ROWS-1:0] bank_data;
  logic [ROWS-1:0]    bank_ready;

  dpp_bank u_bank0 (
    .clk         (clk_adc),
    .rst_n       (rst_adc_sync_n),
    .scan_en     (scan_en),
    .cnt_valid   (cnt_valid[0]),
    .cnt_bin     (cnt_bin[0]),
    .counting    (counting),
    .current_slot(current_slot),
    .read_start  (record_start),
    .read_slot   (record_slot),
    .clear_done  (bank_clear_done[0]),
    .fifo_valid  (bank_valid[0]),
    .fifo_data   (bank_data[0*32 +: 32]),
    .fifo_ready  (bank_ready[0])
  );

  dpp_bank u_bank1 (
    .clk         (clk_adc),
    .rst_n       (rst_adc_sync_n),
    .scan_en     (scan_en),
    .cnt_valid   (cnt_valid[1]),
    .cnt_bin     (cnt_bin[1]),
    .counting    (counting),
    .current_slot(current_slot),
    .read_start  (record_start),
    .read_slot   (record_slot),
    .clear_done  (bank_clear_done[1]),
    .fifo_valid  (bank_valid[1]),
    .fifo_data   (bank_data[1*32 +: 32]),
    .fifo_ready  (bank_ready[1])
  );

  dpp_bank u_bank2 (
    .clk         (clk_adc),
    .rst_n       (rst_adc_sync_n),
    .scan_en     (scan_en),
    .cnt_valid   (cnt_valid[2]),
    .cnt_bin     (cnt_bin[2]),
    .counting    (counting),
    .current_slot(current_slot),
    .read_start  (record_start),
    .read_slot   (record_slot),
    .clear_done  (bank_clear_done[2]),
    .fifo_valid  (bank_valid[2]),
    .fifo_data   (bank_data[2*32 +: 32]),
    .fifo_ready  (bank_ready[2])
  );

  dpp_bank u_bank3 (
    .clk         (clk_adc),
    .rst_n       (rst_adc_sync_n),
    .scan_en     (scan_en),
    .cnt_valid   (cnt_valid[3]),
    .cnt_bin     (cnt_bin[3]),
    .counting    (counting),
    .current_slot(current_slot),
    .read_start  (record_start),
    .read_slot   (record_slot),
    .clear_done  (bank_clear_done[3]),
    .fifo_valid  (bank_valid[3]),
    .fifo_data   (bank_data[3*32 +: 32]),
    .fifo_ready  (bank_ready[3])
  );

  // Readout
  dpp_readout u_readout (
    .clk          (clk_adc),
    .rst_n        (rst_adc_sync_n),
    .scan_en      (scan_en),
    .record_start (record_start),
    .record_slot  (record_slot),
    .record_frame (record_frame),
    .record_merged(record_merged),
    .overrun      (overrun),
    .record_done  (record_done),
    .bank_valid   (bank_valid),
    .bank_data    (bank_data),
    .bank_ready   (bank_ready),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_last     (rdo_last),
    .rdo_ready    (rdo_ready)
  );

  // Calibration table
  logic        load_request;
  logic        load_busy;
  logic        table_start;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  dpp_cal_table u_cal_table (
    .clk          (clk_adc),
    .rst_n        (rst_adc_sync_n),
    .scan_en      (scan_en),
    .load_request (load_request),
    .load_busy    (load_busy),
    .table_start  (table_start),
    .table_write  (table_write),
    .table_address(table_address),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .counting     (counting),
    .frame_north  (frame_north),
    .apply_armed  (apply_armed),
    .apply_alone  (apply_alone),
    .cal_valid    (cal_valid),
    .cal_pixel    (cal_pixel),
    .cal_word     (cal_word),
    .cal_data     (cal_data)
  );

  // APB registers and their crossing
  logic        req;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;

  dpp_regs u_regs (
    .clk            (clk_adc),
    .rst_n          (rst_adc_sync_n),
    .scan_en        (scan_en),
    .req            (req),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ack            (ack),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .load_request   (load_request),
    .load_busy      (load_busy),
    .table_start    (table_start),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .count_enable   (count_enable),
    .overrun_clear  (overrun_clear),
    .ready          (ready),
    .counting       (counting),
    .overrun        (overrun),
    .current_slot   (current_slot),
    .records_waiting(records_waiting),
    .frame_number   (frame_number)
  );

  dpp_apb_slave u_apb_slave (
    .apb_pclk    (apb_pclk),
    .rst_n       (rst_apb_sync_n),
    .adc_running (adc_running),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .hold_address(hold_address),
    .hold_write  (hold_write),
    .hold_wdata  (hold_wdata),
    .ack         (ack),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error)
  );

  // Leave the top's own chains open until the flow stitches them
  assign scan_out[SCAN_CHAINS_TOP-1:TILE_CHAINS] = '0;

endmodule
