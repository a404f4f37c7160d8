// Frame record readout

module dpp_readout
  import dpp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               record_start,
  input  logic [2:0]         record_slot,
  input  logic [15:0]        record_frame,
  input  logic               record_merged,
  input  logic               overrun,
  output logic               record_done,
  input  logic [ROWS-1:0]    bank_valid,
  input  logic [32*ROWS-1:0] bank_data,
  output logic [ROWS-1:0]    bank_ready,
  output logic [31:0]        rdo_data,
  output logic               rdo_valid,
  output logic               rdo_last,
  input  logic               rdo_ready
);

  localparam int BANK_WORDS = 8 * PIXELS_PER_ROW;
  localparam int BANK_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int WORD_BITS = $clog2(BANK_WORDS);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DATA
  } phase_t;

  phase_t               phase;
  phase_t               phase_next;
  logic [BANK_BITS-1:0] bank_index;
  logic [BANK_BITS-1:0] bank_index_next;
  logic [WORD_BITS-1:0] word_index;
  logic                 source_ready;
  logic                 push;
  logic                 last_word;

  // Header fields, held for the whole record
  logic [15:0] header_frame;
  logic [2:0]  header_slot;
  logic        header_merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_frame  <= '0;
      header_slot   <= '0;
      header_merged <= 1'b0;
    end else if (record_start) begin
      header_frame  <= record_frame;
      header_slot   <= record_slot;
      header_merged <= record_merged;
    end
  end

  // Select the word offered to the output stage
  logic [31:0] source_data;
  logic        source_valid;
  logic        source_last;

  assign last_word = (int'(bank_index) == ROWS - 1) && (int'(word_index) == BANK_WORDS - 1);

  always_comb begin
    if (phase == DATA) begin
      source_valid = bank_valid[bank_index];
      source_data  = bank_data[32*bank_index +: 32];
      source_last  = last_word;
    end else begin
      source_valid = (phase == HEADER);
      source_data  = {header_frame, 5'd0, header_slot, 6'd0, header_merged, overrun};
      source_last  = 1'b0;
    end
  end

  assign push = source_valid && source_ready;

  // Step through header, then each bank's words
  always_comb begin
    phase_next      = phase;
    bank_index_next = bank_index;
    if (phase == IDLE && record_start) begin
      phase_next = HEADER;
    end else if (phase == HEADER && push) begin
      phase_next      = DATA;
      bank_index_next = '0;
    end else if (phase == DATA && push && int'(word_index) == BANK_WORDS - 1) begin
      if (int'(bank_index) == ROWS - 1) begin
        phase_next = IDLE;
      end else begin
        bank_index_next = bank_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      bank_index <= '0;
      word_index <= '0;
    end else begin
      phase      <= phase_next;
      bank_index <= bank_index_next;
      if (phase != DATA) begin
        word_index <= '0;
      end else if (push) begin
        word_index <= (int'(word_index) == BANK_WORDS - 1) ? '0 : word_index + 1'b1;
      end
    end
  end

  // Output register and skid entry
  logic        out_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_load;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        out_clk;
  logic        skid_clk;

  // Keep rdo_ready to a single gate in front of the output stage's clock gate
  assign out_load = rdo_ready || !rdo_valid;
  assign skid_load = push && (skid_valid || !out_load);
  assign skid_valid_next = out_load ? (skid_valid && push) : (skid_valid || push);

  dpp_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  dpp_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
      rdo_last  <= 1'b0;
      rdo_data  <= '0;
    end else if (skid_valid) begin
      rdo_valid <= 1'b1;
      rdo_last  <= skid_last;
      rdo_data  <= skid_data;
    end else begin
      rdo_valid <= push;
      rdo_last  <= source_last;
      rdo_data  <= source_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_last <= source_last;
    skid_data <= source_data;
  end

  // Offer a word upstream only while the skid entry will be free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid   <= 1'b0;
      source_ready <= 1'b0;
      bank_ready   <= '0;
    end else begin
      skid_valid   <= skid_valid_next;
      source_ready <= !skid_valid_next && (phase_next != IDLE);
      for (int bank = 0; bank < ROWS; bank++) begin
        bank_ready[bank] <= !skid_valid_next && (phase_next == DATA) && (int'(bank_index_next) == bank);
      end
    end
  end

  // Report the record's last transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_done <= 1'b0;
    end else begin
      record_done <= rdo_valid && rdo_ready && rdo_last;
    end
  end

  // Checks
  start_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(record_start && phase != IDLE));

  skid_never_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && skid_valid && !out_load));

  ready_matches_selection : assert property (@(posedge clk) disable iff (!rst_n)
    bank_ready == ((phase == DATA && source_ready) ? ROWS'(1) << bank_index : '0));

endmodule
