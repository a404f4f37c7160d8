// Top scan shift testbench

`timescale 1ns/1ps

module dpp_top_scan_tb;

  localparam int CHAINS = 20;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Scan clock, 25 MHz on both clock ports
  always #20 clock = ~clock;

  // Shift mode, both resets released, functional inputs still
  dpp_top dut (
    .clk_adc(clock),
    .apb_pclk(clock),
    .rst_adc_n(1'b1),
    .apb_presetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_data('0),
    .adc_frame(1'b0),
    .rdo_ready(1'b0),
    .rdo_data(),
    .rdo_valid(),
    .rdo_last(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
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
