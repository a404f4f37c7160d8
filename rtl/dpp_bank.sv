// Counter bank

module dpp_bank
  import dpp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PIXELS_PER_ROW-1:0]   cnt_valid,
  input  logic [3*PIXELS_PER_ROW-1:0] cnt_bin,
  input  logic                        counting,
  input  logic [2:0]                  current_slot,
  input  logic                        read_start,
  input  logic [2:0]                  read_slot,
  output logic                        clear_done,
  output logic                        fifo_valid,
  output logic [31:0]                 fifo_data,
  input  logic                        fifo_ready
);

  localparam int P = PIXELS_PER_ROW;
  localparam int LANE_BITS = (P > 1) ? $clog2(P) : 1;
  localparam int RECORD_WORDS = 8 * P;
  localparam int FIFO_DEPTH = 4;

  // Input stage
  logic [P-1:0]   event_valid;
  logic [3*P-1:0] event_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= cnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_bin <= cnt_bin;
  end

  // Event lanes
  logic [P-1:0] lane_valid;
  logic [P-1:0] lane_load;
  logic [P-1:0] lane_grant;
  logic [2:0]   lane_bin  [P];
  logic [2:0]   lane_slot [P];

  assign lane_load = counting ? event_valid : '0;

  for (genvar lane = 0; lane < P; lane++) begin : g_lane
    logic lane_clk;

    dpp_clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (lane_load[lane]),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    logic [2:0] bin_held;
    logic [2:0] slot_held;

    always_ff @(posedge lane_clk) begin
      bin_held  <= event_bin[3*lane +: 3];
      slot_held <= current_slot;
    end

    assign lane_bin[lane] = bin_held;
    assign lane_slot[lane] = slot_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else if (lane_load[lane]) begin
        lane_valid[lane] <= 1'b1;
      end else if (lane_grant[lane]) begin
        lane_valid[lane] <= 1'b0;
      end
    end
  end

  // Round-robin choice among the lanes
  logic [LANE_BITS-1:0] priority_lane;
  logic [LANE_BITS-1:0] granted_lane;
  logic                 lane_chosen;

  // Take the lowest requesting lane at or above the pointer, else the lowest of all
  logic [P-1:0] upper_request;
  logic         upper_chosen;

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      upper_request[lane] = lane_valid[lane] && (lane >= int'(priority_lane));
    end
  end

  always_comb begin
    lane_chosen  = 1'b0;
    upper_chosen = 1'b0;
    granted_lane = '0;
    for (int lane = P - 1; lane >= 0; lane--) begin
      if (lane_valid[lane] && !upper_chosen) begin
        lane_chosen  = 1'b1;
        granted_lane = LANE_BITS'(lane);
      end
      if (upper_request[lane]) begin
        upper_chosen = 1'b1;
        granted_lane = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      lane_grant[lane] = lane_chosen && (int'(granted_lane) == lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_lane <= '0;
    end else if (lane_chosen) begin
      priority_lane <= (int'(granted_lane) == P - 1) ? '0 : granted_lane + 1'b1;
    end
  end

  // Readout read sequencing and credits
  logic                          reading;
  logic [2:0]                    reading_slot;
  logic [$clog2(RECORD_WORDS)-1:0] read_index;
  logic [2:0]                    credits;
  logic                          credit_free;
  logic                          fifo_pop;
  logic                          read_grant;

  // Return a credit in the cycle of its pop, so that four entries keep a bank streaming one word per cycle
  assign credit_free = (credits != 3'd0) || fifo_pop;

  // Read only when no lane holds an event, so that every event of the slot has issued before the slot's first read
  assign read_grant = reading && !(|lane_valid) && credit_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= '0;
    end else if (read_start) begin
      reading    <= 1'b1;
      read_index <= '0;
    end else if (read_grant) begin
      reading    <= (int'(read_index) != RECORD_WORDS - 1);
      read_index <= read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      reading_slot <= read_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(FIFO_DEPTH);
    end else if (read_grant && !fifo_pop) begin
      credits <= credits - 1'b1;
    end else if (fifo_pop && !read_grant) begin
      credits <= credits + 1'b1;
    end
  end

  // Issue stage registers drive the read port directly
  logic       grant_any;
  logic       issue_valid;
  logic       issue_read;
  logic [7:0] issue_address;
  logic [7:0] grant_address;
  logic       issue_clk;

  assign grant_any = lane_chosen || read_grant;

  always_comb begin
    grant_address = {2'(read_index >> 3), reading_slot, read_index[2:0]};
    for (int lane = 0; lane < P; lane++) begin
      if (lane_grant[lane]) begin
        grant_address = {2'(lane), lane_slot[lane], lane_bin[lane]};
      end
    end
  end

  dpp_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (grant_any),
    .scan_en  (scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_any;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_read    <= !lane_chosen;
    issue_address <= grant_address;
  end

  // Capture stage
  logic       capture_valid;
  logic       capture_read;
  logic [7:0] capture_address;
  logic       capture_clk;

  dpp_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (issue_valid),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_read    <= issue_read;
    capture_address <= issue_address;
  end

  // Modify stage
  logic        modify_valid;
  logic        modify_read;
  logic [7:0]  modify_address;
  logic [31:0] modify_count;
  logic        hit_write;
  logic        hit_written;
  logic        hit_older;
  logic [31:0] read_data;
  logic        modify_clk;

  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        written_valid;
  logic [7:0]  written_address;
  logic [31:0] written_data;
  logic [31:0] older_data;

  dpp_clock_gate u_modify_gate (
    .clk      (clk),
    .enable   (capture_valid),
    .scan_en  (scan_en),
    .gated_clk(modify_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= capture_valid;
    end
  end

  // Capture the read data with no logic in front, because the SRAM's clock-to-output leaves under a nanosecond
  always_ff @(posedge modify_clk) begin
    modify_count <= read_data;
  end

  // Compare one cycle early against the writes that are still in flight
  always_ff @(posedge modify_clk) begin
    modify_read    <= capture_read;
    modify_address <= capture_address;
    hit_write      <= modify_valid && (modify_address == capture_address);
    hit_written    <= write_valid && (write_address == capture_address);
    hit_older      <= written_valid && (written_address == capture_address);
  end

  // Forward the youngest in-flight result
  logic [31:0] modify_value;
  logic [31:0] incremented;

  always_comb begin
    if (hit_write) begin
      modify_value = write_data;
    end else if (hit_written) begin
      modify_value = written_data;
    end else if (hit_older) begin
      modify_value = older_data;
    end else begin
      modify_value = modify_count;
    end
  end

  // Saturate at all ones
  assign incremented = (&modify_value) ? modify_value : modify_value + 32'd1;

  // Post-reset clear
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= (clear_address != 8'hFF);
      clear_address <= clear_address + 1'b1;
    end
  end

  assign clear_done = !clearing;

  // Write stage registers drive the write port directly
  logic write_clk;

  dpp_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (modify_valid || clearing),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= modify_valid || clearing;
    end
  end

  // Readout reads and the clear write zero
  always_ff @(posedge write_clk) begin
    if (clearing) begin
      write_address <= clear_address;
      write_data    <= '0;
    end else begin
      write_address <= modify_address;
      write_data    <= modify_read ? '0 : incremented;
    end
  end

  // Keep two written results for forwarding
  logic written_clk;
  logic older_clk;

  dpp_clock_gate u_written_gate (
    .clk      (clk),
    .enable   (write_valid),
    .scan_en  (scan_en),
    .gated_clk(written_clk)
  );

  dpp_clock_gate u_older_gate (
    .clk      (clk),
    .enable   (written_valid),
    .scan_en  (scan_en),
    .gated_clk(older_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge written_clk) begin
    written_address <= write_address;
    written_data    <= write_data;
  end

  always_ff @(posedge older_clk) begin
    older_data <= written_data;
  end

  // Counter SRAM
  dpp_sram_2p u_sram (
    .clk          (clk),
    .read_enable  (issue_valid),
    .read_address (issue_address),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // Readout FIFO
  logic [31:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_push;

  assign fifo_push = modify_valid && modify_read;
  assign fifo_valid = (fifo_count != 3'd0);
  assign fifo_pop = fifo_valid && fifo_ready;
  assign fifo_data = fifo_entry[fifo_read_pointer];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    dpp_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (fifo_push && (fifo_write_pointer == 2'(entry))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] entry_data;

    // Reset the entries so that the readout never loads an unknown word while idle
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= modify_value;
      end
    end

    assign fifo_entry[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // Checks
  for (genvar lane = 0; lane < P; lane++) begin : g_lane_check
    lane_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_load[lane] && lane_valid[lane] && !lane_grant[lane]));
  end

  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_push && !fifo_pop && fifo_count == 3'(FIFO_DEPTH)));

  no_event_while_clearing : assert property (@(posedge clk) disable iff (!rst_n)
    !(clearing && |lane_load));

  no_read_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_start && reading));

endmodule
