// Top reset and unknown-state testbench

`timescale 1ns/1ps

module dpp_top_reset_x_tb;

  localparam int PIXELS = 16;
  localparam real ADC_HALF = 3.571;
  localparam real APB_HALF = 10.0;
  localparam int RESET_APB_CYCLES = 4;
  localparam int RUN_ADC_CYCLES = 600;
  localparam int MAX_REPORTS = 8;

  logic clk_adc = 1'b0;
  logic apb_pclk = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_adc_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] rdo_data;
  logic rdo_valid;
  logic rdo_last;
  logic [19:0] scan_out;
  int unknowns = 0;
  int samples = 0;

  // Clocks, stopped until the resets have acted alone
  always #(ADC_HALF) clk_adc = clocks_on ? ~clk_adc : 1'b0;
  always #(APB_HALF) apb_pclk = clocks_on ? ~apb_pclk : 1'b0;

  // Functional mode; quiet samples (offset binary 0x800), link always ready, no frame marker
  dpp_top dut (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .adc_data({PIXELS{12'h800}}),
    .adc_frame(1'b0),
    .rdo_data(rdo_data),
    .rdo_valid(rdo_valid),
    .rdo_last(rdo_last),
    .rdo_ready(1'b1),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic check(string when);
    logic [3:0] controls = {rdo_valid, rdo_last, apb_pready, apb_pslverr};
    samples++;
    if ($isunknown(controls)) begin
      if (unknowns < MAX_REPORTS) begin
        $display("xcheck: %s at %0t ps: rdo_valid %b rdo_last %b apb_pready %b apb_pslverr %b", when, $time,
                 rdo_valid, rdo_last, apb_pready, apb_pslverr);
      end
      unknowns++;
    end
  endtask

  // Sample the control outputs ahead of every rising edge once the clocks run
  always @(negedge clk_adc) begin
    if (clocks_on) begin
      check(rst_adc_n && apb_presetn ? "after reset" : "in reset");
    end
  end

  always @(negedge apb_pclk) begin
    if (clocks_on) begin
      check(rst_adc_n && apb_presetn ? "after reset" : "in reset");
    end
  end

  // One APB read, to see the handshake settle to known levels
  task automatic apb_read(logic [11:0] address);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (apb_pready !== 1'b1);
    $display("xcheck: APB read of 0x%03h ended, pslverr %b", address, apb_pslverr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Both resets from the first instant, every register unknown, clocks still
    $display("xcheck: both resets asserted with the clocks stopped");
    #5;
    check("reset without a clock");

    // Clocks on for the minimum reset length, then release both
    clocks_on = 1'b1;
    #(2.0 * APB_HALF * RESET_APB_CYCLES);
    rst_adc_n = 1'b1;
    apb_presetn = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    // Run through the counter banks' clear, then read the ID register and an unmapped address
    repeat (RUN_ADC_CYCLES) @(posedge clk_adc);
    $display("xcheck: %0d clk_adc cycles run after reset", RUN_ADC_CYCLES);
    apb_read(12'h000);
    apb_read(12'h0F0);
    repeat (20) @(posedge clk_adc);

    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples of rdo_valid, rdo_last, apb_pready and apb_pslverr unknown",
               unknowns, samples);
      $error("unknown control output");
    end else begin
      $display("XCHECK PASS: rdo_valid, rdo_last, apb_pready and apb_pslverr known in all %0d samples", samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("xcheck: watchdog expired");
    $finish;
  end

endmodule
