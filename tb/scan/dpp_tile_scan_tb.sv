// Tile scan shift testbench

`timescale 1ns/1ps

module dpp_tile_scan_tb;

  localparam int CHAINS = 4;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Scan clock, 25 MHz
  always #20 clock = ~clock;

  // Shift mode, reset released, functional inputs still
  dpp_tile dut (
    .clk_adc(clock),
    .rst_adc_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data('0),
    .smp_frame(1'b0),
    .smp_apply(1'b0),
    .cal_valid(1'b0),
    .cal_pixel('0),
    .cal_word('0),
    .cal_data('0),
    .nw_valid('0),
    .nw_amp('0),
    .ne_valid('0),
    .ne_amp('0),
    .xw_valid(),
    .xw_amp(),
    .xe_valid(),
    .xe_amp(),
    .cnt_valid(),
    .cnt_bin(),
    .cnt_frame()
  );

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watchdog
  initial begin
    #10ms;
    $error("scan: watchdog expired");
    $finish;
  end

endmodule
