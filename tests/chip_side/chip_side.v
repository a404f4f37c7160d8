// Chip side of one Zizania-DPP block

module chip_side (
  clk_adc, rst_adc_n, adc_data, adc_frame, rdo_data, rdo_valid, rdo_last, rdo_ready,
  apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready,
  apb_pslverr, scan_en, scan_mode, scan_in, scan_out
);
  input clk_adc;
  input rst_adc_n;
  input [191:0] adc_data;
  input adc_frame;
  output [31:0] rdo_data;
  output rdo_valid;
  output rdo_last;
  input rdo_ready;
  input apb_pclk;
  input apb_presetn;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input scan_mode;
  input [19:0] scan_in;
  output [19:0] scan_out;

  dpp_top u_block (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .rdo_data(rdo_data),
    .rdo_valid(rdo_valid),
    .rdo_last(rdo_last),
    .rdo_ready(rdo_ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
