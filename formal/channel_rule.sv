// Channel event rule

module channel_rule
  import dpp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic signed [SAMPLE_WIDTH-1:0]              x,
  input  logic [COEF_WIDTH-1:0]                       b,
  input  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k1_select,
  input  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k2_select,
  input  logic [AMP_WIDTH-1:0]                        trigger,
  input  logic                                        enable
);

  logic event_valid;
  logic [AMP_WIDTH-1:0] event_amp;
  logic started = 1'b0;

  dpp_channel u_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .x           (x),
    .b           (b),
    .k1_select   (k1_select),
    .k2_select   (k2_select),
    .trigger     (trigger),
    .enable      (enable),
    .event_valid (event_valid),
    .event_amp   (event_amp)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_cycle_in_reset : assume (!rst_n);
    end
  end

  // Flag an event exactly where its amplitude is nonzero
  always_comb begin
    valid_rule : assert ((|event_amp) == event_valid);
  end

endmodule
