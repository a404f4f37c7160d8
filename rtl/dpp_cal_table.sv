// Calibration table and copy engine

module dpp_cal_table
  import dpp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load_request,
  output logic             load_busy,
  input  logic             table_start,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [31:0]      table_wdata,
  output logic             table_done,
  output logic [31:0]      table_rdata,
  input  logic             counting,
  input  logic             frame_north,
  output logic             apply_armed,
  output logic             apply_alone,
  output logic [ROWS-1:0]  cal_valid,
  output logic [1:0]       cal_pixel,
  output logic [2:0]       cal_word,
  output logic [31:0]      cal_data
);

  localparam int LAST_ADDRESS = CAL_WORDS_PER_PIXEL * PIXELS - 1;

  // A marker at frame_north reaches the frame control's counting flag about 19 cycles later. Hold the token back
  // for longer than that, so a frame that is about to start never sees a token sent alone.
  localparam int MARKER_TRAVEL = 32;

  // Keep LOAD busy for 20 cycles after the token reaches the tiles, so no staging write meets a field that is
  // still moving. The count starts one register before the tile port.
  localparam int APPLY_GUARD = 21;

  logic        start_copy;
  logic        copying;
  logic [7:0]  copy_address;
  logic        copy_clk;
  logic        table_waiting;
  logic        issue_table;
  logic        issue;
  logic        sram_clk;
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        issue_copy;
  logic        issue_last;
  logic        issue_table_read;
  logic        issue_table_access;
  logic        access_copy;
  logic        access_last;
  logic        access_table;
  logic        access_read;
  logic [7:0]  access_address;
  logic        access_clk;
  logic        capture_clk;
  logic        tag_clk;
  logic [3:0]  access_pixel;
  logic [3:0]  access_word;
  logic [1:0]  access_row;
  logic [1:0]  access_column;
  logic        access_sent;
  logic        capture_last;
  logic        token_pending;
  logic        token_sent;
  logic [5:0]  marker_age;
  logic [4:0]  guard_count;
  logic        loading;

  // Start a copy unless one is still in progress
  assign start_copy = load_request && !loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      copying <= 1'b0;
    end else begin
      if (start_copy) begin
        loading <= 1'b1;
      end else if (guard_count == 5'd1) begin
        loading <= 1'b0;
      end
      if (start_copy) begin
        copying <= 1'b1;
      end else if (copying && (copy_address == 8'(LAST_ADDRESS))) begin
        copying <= 1'b0;
      end
    end
  end

  assign load_busy = loading;

  // Step the copy address
  dpp_clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (start_copy || copying),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (start_copy) begin
      copy_address <= '0;
    end else begin
      copy_address <= copy_address + 8'd1;
    end
  end

  // Queue a host access until the copy has finished
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_waiting <= 1'b0;
    end else if (table_start) begin
      table_waiting <= 1'b1;
    end else if (issue_table) begin
      table_waiting <= 1'b0;
    end
  end

  assign issue_table = table_waiting && !copying;
  assign issue       = copying || issue_table;

  // Register every SRAM input
  dpp_clock_gate u_sram_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(sram_clk)
  );

  // Keep address and data without reset, so a reset can only disturb the word being accessed
  always_ff @(posedge sram_clk) begin
    if (copying) begin
      sram_address <= copy_address;
    end else begin
      sram_address <= table_address;
    end
    sram_wdata <= table_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable        <= 1'b0;
      sram_write         <= 1'b0;
      sram_read          <= 1'b0;
      issue_copy         <= 1'b0;
      issue_last         <= 1'b0;
      issue_table_access <= 1'b0;
      issue_table_read   <= 1'b0;
    end else begin
      sram_enable        <= issue;
      sram_write         <= issue_table && table_write;
      sram_read          <= copying || (issue_table && !table_write);
      issue_copy         <= copying;
      issue_last         <= copying && (copy_address == 8'(LAST_ADDRESS));
      issue_table_access <= issue_table;
      issue_table_read   <= issue_table && !table_write;
    end
  end

  dpp_sram_1p u_sram (
    .clk         (clk),
    .mem_enable  (sram_enable),
    .write_enable(sram_write),
    .read_enable (sram_read),
    .address     (sram_address),
    .write_data  (sram_wdata),
    .read_data   (sram_rdata)
  );

  // Follow each access through the SRAM cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_copy  <= 1'b0;
      access_last  <= 1'b0;
      access_table <= 1'b0;
      access_read  <= 1'b0;
    end else begin
      access_copy  <= issue_copy;
      access_last  <= issue_last;
      access_table <= issue_table_access;
      access_read  <= issue_copy || issue_table_read;
    end
  end

  dpp_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (issue_copy),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= sram_address;
  end

  // Capture DOUT with no logic in front
  dpp_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (access_read),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cal_data <= sram_rdata;
  end

  assign table_rdata = cal_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done <= 1'b0;
    end else begin
      table_done <= access_table;
    end
  end

  // Send words 0 to 5 of each pixel to its tile
  assign access_pixel  = access_address[7:4];
  assign access_word   = access_address[3:0];
  assign access_row    = 2'(access_pixel / 4'(PIXELS_PER_ROW));
  assign access_column = 2'(access_pixel % 4'(PIXELS_PER_ROW));
  assign access_sent   = access_copy && (access_word < 4'(CAL_TILE_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_valid    <= '0;
      capture_last <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        cal_valid[r] <= access_sent && (access_row == 2'(r));
      end
      capture_last <= access_copy && access_last;
    end
  end

  dpp_clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (access_copy),
    .scan_en  (scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    cal_pixel <= access_column;
    cal_word  <= access_word[2:0];
  end

  // Track how long ago a frame marker passed the feeders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_age <= '0;
    end else if (frame_north) begin
      marker_age <= 6'(MARKER_TRAVEL);
    end else if (marker_age != '0) begin
      marker_age <= marker_age - 6'd1;
    end
  end

  // Send the apply token with the next marker, or alone when no frame is running
  assign token_sent = apply_alone || (apply_armed && frame_north);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
      apply_alone   <= 1'b0;
    end else begin
      token_pending <= (token_pending || capture_last) && !token_sent;
      apply_alone   <= token_pending && !token_sent && !counting && (marker_age == '0);
    end
  end

  assign apply_armed = token_pending;

  // Count the guard after the token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (token_sent) begin
      guard_count <= 5'(APPLY_GUARD);
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 5'd1;
    end
  end

  // Check the copy rules
  assert property (@(posedge clk) disable iff (!rst_n) issue_table |-> !copying);
  assert property (@(posedge clk) disable iff (!rst_n) token_pending |-> !copying);

endmodule
