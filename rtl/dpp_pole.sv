// Pole section

module dpp_pole
  import dpp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic signed [U_WIDTH-1:0]                   u,
  input  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k1_select,
  input  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0]  k2_select,
  output logic signed [Y_WIDTH-1:0]                   y
);

  localparam int SUM_WIDTH = Y_WIDTH + 2;
  localparam int PREFIX_LEVELS = $clog2(SUM_WIDTH);
  localparam int SIGN = Y_WIDTH - 1;

  logic [SHIFT_SELECT_COPIES*SHIFT_WIDTH-1:0] shift_select [2];
  logic [Y_WIDTH-1:0] shifted [2];
  logic [SUM_WIDTH-1:0] term_y;
  logic [SUM_WIDTH-1:0] term_u;
  logic [SUM_WIDTH-1:0] term_k1;
  logic [SUM_WIDTH-1:0] term_k2;
  logic [SUM_WIDTH-1:0] partial;
  logic [SUM_WIDTH-2:0] compress_out;
  logic [SUM_WIDTH-1:0] compress_sum;
  logic [SUM_WIDTH-2:0] compress_carry;
  logic [SUM_WIDTH-1:0] operand_carry;
  logic [SUM_WIDTH-1:0] group_generate [PREFIX_LEVELS+1];
  logic [SUM_WIDTH-1:0] group_propagate [PREFIX_LEVELS+1];
  logic [SUM_WIDTH-1:0] half_sum;
  logic [SUM_WIDTH-1:0] carry_in;
  logic [SUM_WIDTH-1:0] sum;
  logic [1:0] top_carry_22;
  logic [1:0] top_carry_23;
  logic [1:0] top_sum_21;
  logic [1:0] top_sum_22;
  logic [1:0] top_sum_23;
  logic [1:0] overflow_high_if;
  logic [1:0] overflow_low_if;
  logic overflow_high;
  logic overflow_low;
  logic [Y_WIDTH-1:0] y_next;

  // Shift y right by k1 and k2
  // Each level takes its select from its own copy of the shadow bit, split over
  // SHIFT_SELECT_COPIES copies along the word, to keep select nets short.
  assign shift_select[0] = k1_select;
  assign shift_select[1] = k2_select;

  for (genvar operand = 0; operand < 2; operand++) begin : g_shifter
    logic [Y_WIDTH-1:0] level_out [SHIFT_WIDTH+1];
    assign level_out[0] = y;
    for (genvar level = 0; level < SHIFT_WIDTH; level++) begin : g_level
      localparam int DISTANCE = 1 << level;
      for (genvar bit_index = 0; bit_index < Y_WIDTH; bit_index++) begin : g_bit
        localparam int COPY = bit_index * SHIFT_SELECT_COPIES / Y_WIDTH;
        localparam int SOURCE = (bit_index + DISTANCE < Y_WIDTH) ? bit_index + DISTANCE : SIGN;
        logic select;
        assign select = shift_select[operand][COPY*SHIFT_WIDTH+level];
        assign level_out[level+1][bit_index] = select ? level_out[level][SOURCE] : level_out[level][bit_index];
      end
    end
    assign shifted[operand] = level_out[SHIFT_WIDTH];
  end

  // Form the four terms y, u, ~(y>>>k1) and ~(y>>>k2)
  assign term_y = {{(SUM_WIDTH-Y_WIDTH){y[SIGN]}}, y};
  assign term_u = {{(SUM_WIDTH-U_WIDTH){u[U_WIDTH-1]}}, u};
  assign term_k1 = ~{{(SUM_WIDTH-Y_WIDTH){y[SIGN]}}, shifted[0]};
  assign term_k2 = ~{{(SUM_WIDTH-Y_WIDTH){y[SIGN]}}, shifted[1]};

  // Compress four terms to two
  // The early terms y and u meet first so that the shifted terms pass only the
  // last XOR levels. The two negations each need a 1 added, and both enter as
  // the carry inputs of bit 0, which the compressor and the adder leave free.
  for (genvar bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin : g_compress
    logic compress_in;
    if (bit_index == 0) begin : g_first
      assign compress_in = 1'b1;
    end else begin : g_next
      assign compress_in = compress_out[bit_index-1];
    end
    assign partial[bit_index] = term_y[bit_index] ^ term_u[bit_index] ^ term_k1[bit_index];
    assign compress_sum[bit_index] = partial[bit_index] ^ term_k2[bit_index] ^ compress_in;
    if (bit_index < SUM_WIDTH - 1) begin : g_carry
      assign compress_out[bit_index] = (term_y[bit_index] & term_u[bit_index]) | (term_k1[bit_index] & (term_y[bit_index] | term_u[bit_index]));
      assign compress_carry[bit_index] = (partial[bit_index] & term_k2[bit_index]) | (compress_in & (partial[bit_index] | term_k2[bit_index]));
    end
  end

  assign operand_carry = {compress_carry, 1'b1};

  // Add with a Kogge-Stone prefix tree
  assign half_sum = compress_sum ^ operand_carry;
  assign group_generate[0] = compress_sum & operand_carry;
  assign group_propagate[0] = half_sum;

  for (genvar level = 1; level <= PREFIX_LEVELS; level++) begin : g_prefix
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin : g_bit
      if (bit_index >= DISTANCE) begin : g_merge
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index] | (group_propagate[level-1][bit_index] & group_generate[level-1][bit_index-DISTANCE]);
        assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index] & group_propagate[level-1][bit_index-DISTANCE];
      end else begin : g_pass
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index];
        assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index];
      end
    end
  end

  assign carry_in = {group_generate[PREFIX_LEVELS][SUM_WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry_in;

  // Find overflow for either carry into the sign bit
  // The top three sum bits are formed for both values of that carry, so only
  // one select waits for the prefix tree.
  for (genvar carry_value = 0; carry_value < 2; carry_value++) begin : g_overflow
    localparam logic CARRY = (carry_value == 1);
    assign top_sum_21[carry_value] = half_sum[SIGN] ^ CARRY;
    assign top_carry_22[carry_value] = group_generate[0][SIGN] | (group_propagate[0][SIGN] & CARRY);
    assign top_sum_22[carry_value] = half_sum[SIGN+1] ^ top_carry_22[carry_value];
    assign top_carry_23[carry_value] = group_generate[0][SIGN+1] | (group_propagate[0][SIGN+1] & top_carry_22[carry_value]);
    assign top_sum_23[carry_value] = half_sum[SIGN+2] ^ top_carry_23[carry_value];
    assign overflow_high_if[carry_value] = ~top_sum_23[carry_value] & (top_sum_22[carry_value] | top_sum_21[carry_value]);
    assign overflow_low_if[carry_value] = top_sum_23[carry_value] & ~(top_sum_22[carry_value] & top_sum_21[carry_value]);
  end

  assign overflow_high = overflow_high_if[carry_in[SIGN]];
  assign overflow_low = overflow_low_if[carry_in[SIGN]];

  // Saturate to the 22-bit range
  assign y_next[SIGN-1:0] = (sum[SIGN-1:0] | {SIGN{overflow_high}}) & ~{SIGN{overflow_low}};
  assign y_next[SIGN] = (sum[SIGN] | overflow_low) & ~overflow_high;

  // Hold the pole state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else begin
      y <= y_next;
    end
  end

endmodule
