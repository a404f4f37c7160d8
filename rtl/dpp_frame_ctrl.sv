// Frame and slot control

module dpp_frame_ctrl
  import dpp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_marker,
  input  logic            count_enable,
  input  logic [ROWS-1:0] bank_clear_done,
  input  logic            overrun_clear,
  input  logic            record_done,
  output logic            counting,
  output logic [2:0]      current_slot,
  output logic            ready,
  output logic            overrun,
  output logic [3:0]      records_waiting,
  output logic [15:0]     frame_number,
  output logic            record_start,
  output logic [2:0]      record_slot,
  output logic [15:0]     record_frame,
  output logic            record_merged
);

  // Hold everything until every bank is clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= &bank_clear_done;
    end
  end

  // Decide what a frame marker does
  logic       marker;
  logic       frame_start;
  logic       frame_stop;
  logic       frame_advance;
  logic       frame_merge;
  logic [2:0] next_slot;

  assign marker = frame_marker && ready;
  assign next_slot = current_slot + 1'b1;
  assign frame_start = marker && !counting && count_enable && (records_waiting != 4'd8);
  assign frame_stop = marker && counting && !count_enable;
  assign frame_advance = marker && counting && count_enable && (records_waiting != 4'd7);
  assign frame_merge = marker && counting && count_enable && (records_waiting == 4'd7);

  // The first frame after reset lands in slot 0 as frame 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      current_slot <= 3'd7;
      frame_number <= '0;
    end else begin
      if (frame_start) begin
        counting <= 1'b1;
      end else if (frame_stop) begin
        counting <= 1'b0;
      end
      if (frame_start || frame_advance) begin
        current_slot <= next_slot;
      end
      if (frame_stop || frame_advance || frame_merge) begin
        frame_number <= frame_number + 1'b1;
      end
    end
  end

  // Record header fields, one set per slot
  logic [15:0] slot_frame  [8];
  logic [7:0]  slot_merged;
  logic        slot_open;
  logic [15:0] opened_frame;

  assign slot_open = frame_start || frame_advance;
  assign opened_frame = frame_start ? frame_number : frame_number + 1'b1;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic slot_clk;

    dpp_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (slot_open && (next_slot == 3'(slot))),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    logic [15:0] frame_held;

    always_ff @(posedge slot_clk) begin
      frame_held <= opened_frame;
    end

    assign slot_frame[slot] = frame_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_merged[slot] <= 1'b0;
      end else if (slot_open && (next_slot == 3'(slot))) begin
        slot_merged[slot] <= 1'b0;
      end else if (frame_merge && (current_slot == 3'(slot))) begin
        slot_merged[slot] <= 1'b1;
      end
    end
  end

  // Sticky overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (frame_merge) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  // Queue of ended slots, oldest first
  logic [2:0] head_slot;
  logic       record_active;
  logic       slot_ended;
  logic       launch;

  assign slot_ended = frame_stop || frame_advance;
  assign launch = !record_active && (records_waiting != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_waiting <= '0;
      head_slot       <= '0;
      record_active   <= 1'b0;
      record_start    <= 1'b0;
    end else begin
      if (slot_ended && !record_done) begin
        records_waiting <= records_waiting + 1'b1;
      end else if (record_done && !slot_ended) begin
        records_waiting <= records_waiting - 1'b1;
      end
      if (record_done) begin
        head_slot <= head_slot + 1'b1;
      end
      if (launch) begin
        record_active <= 1'b1;
      end else if (record_done) begin
        record_active <= 1'b0;
      end
      record_start <= launch;
    end
  end

  logic record_clk;

  dpp_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (launch),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_slot   <= head_slot;
    record_frame  <= slot_frame[head_slot];
    record_merged <= slot_merged[head_slot];
  end

  // Checks
  done_only_when_active : assert property (@(posedge clk) disable iff (!rst_n)
    !(record_done && !record_active));

  waiting_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    records_waiting <= 4'd8);

endmodule
