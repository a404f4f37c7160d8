// Pixel channel

module dpp_channel
  import dpp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic signed [SAMPLE_WIDTH-1:0]              x,
  input  logic [COEF_WIDTH-1:0]                       b,
  input  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k1_select,
  input  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k2_select,
  input  logic [AMP_WIDTH-1:0]                        trigger,
  input  logic                                        enable,
  output logic                                        event_valid,
  output logic [AMP_WIDTH-1:0]                        event_amp
);

  logic signed [U_WIDTH-1:0] u;
  logic signed [Y_WIDTH-1:0] y;

  dpp_zero_cancel u_zero_cancel (
    .clk        (clk),
    .rst_n      (rst_n),
    .x          (x),
    .b          (b),
    .u          (u)
  );

  dpp_pole u_pole (
    .clk        (clk),
    .rst_n      (rst_n),
    .u          (u),
    .k1_select  (k1_select),
    .k2_select  (k2_select),
    .y          (y)
  );

  dpp_peak u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .y           (y),
    .trigger     (trigger),
    .enable      (enable),
    .event_valid (event_valid),
    .event_amp   (event_amp)
  );

endmodule
