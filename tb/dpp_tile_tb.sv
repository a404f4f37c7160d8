// Tile testbench

`timescale 1ns/1ps

module dpp_tile_tb;
  import dpp_pkg::*;

  localparam int P = PIXELS_PER_ROW;
  localparam int LATENCY_PEAK = 8;
  localparam int LATENCY_COUNT = 16;
  localparam int MAX_STIM = 16384;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_REPORTS = 20;
  localparam int CASE_MAGIC = 32'h7117_0001;
  localparam real RESET_MINIMUM_NS = 80.0;

  // Stimulus line fields, four lanes wide whatever P is
  localparam int F_SMP = 0;
  localparam int F_NW_VALID = 48;
  localparam int F_NW_AMP = 52;
  localparam int F_NE_VALID = 116;
  localparam int F_NE_AMP = 120;
  localparam int F_CAL_DATA = 184;
  localparam int F_CAL_WORD = 216;
  localparam int F_CAL_PIXEL = 219;
  localparam int F_CAL_VALID = 221;
  localparam int F_APPLY = 222;
  localparam int F_FRAME = 223;
  localparam int F_RESET_N = 224;
  localparam int F_STOP = 225;
  localparam int F_REPEAT = 240;

  // Expected entry kinds
  localparam int KIND_END = 0;
  localparam int KIND_PEAK = 1;
  localparam int KIND_COUNT = 2;
  localparam int KIND_FRAME = 3;

  logic clk_adc = 1'b0;
  logic rst_adc_n = 1'b1;
  logic [12*P-1:0] smp_data = '0;
  logic smp_frame = 1'b0;
  logic smp_apply = 1'b0;
  logic cal_valid = 1'b0;
  logic [1:0] cal_pixel = '0;
  logic [2:0] cal_word = '0;
  logic [31:0] cal_data = '0;
  logic [P-1:0] nw_valid = '0;
  logic [16*P-1:0] nw_amp = '0;
  logic [P-1:0] ne_valid = '0;
  logic [16*P-1:0] ne_amp = '0;
  logic [P-1:0] xw_valid;
  logic [16*P-1:0] xw_amp;
  logic [P-1:0] xe_valid;
  logic [16*P-1:0] xe_amp;
  logic [P-1:0] cnt_valid;
  logic [3*P-1:0] cnt_bin;
  logic cnt_frame;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS_TILE-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TILE-1:0] scan_out;

  dpp_tile dut (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .smp_data(smp_data),
    .smp_frame(smp_frame),
    .smp_apply(smp_apply),
    .cal_valid(cal_valid),
    .cal_pixel(cal_pixel),
    .cal_word(cal_word),
    .cal_data(cal_data),
    .xw_valid(xw_valid),
    .xw_amp(xw_amp),
    .xe_valid(xe_valid),
    .xe_amp(xe_amp),
    .nw_valid(nw_valid),
    .nw_amp(nw_amp),
    .ne_valid(ne_valid),
    .ne_amp(ne_amp),
    .cnt_valid(cnt_valid),
    .cnt_bin(cnt_bin),
    .cnt_frame(cnt_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] case_words [16];
  logic [255:0] stim_lines [MAX_STIM];
  logic [47:0] expect_lines [MAX_EXPECT];

  // Expected outputs by cycle
  logic [P-1:0] peak_valid_at [MAX_CYCLES];
  logic [15:0] peak_amp_at [MAX_CYCLES][P];
  logic [P-1:0] count_valid_at [MAX_CYCLES];
  logic [2:0] count_bin_at [MAX_CYCLES][P];
  logic frame_at [MAX_CYCLES];

  string test_name;
  string case_folder;
  real period_ns;
  int total_cycles;
  int error_count;
  int peaks_expected;
  int counts_expected;
  int frames_expected;
  int peaks_seen;
  int counts_seen;
  int frames_seen;
  int current_cycle;

  // Run the clock
  bit clock_held = 1'b0;

  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clock_held)
        clk_adc = ~clk_adc;
    end
  end

  // Stop a run that hangs
  bit case_loaded = 1'b0;

  initial begin
    wait (case_loaded);
    #((total_cycles + LATENCY_COUNT + 200) * period_ns * 2.0);
    stop_with($sformatf("watchdog expired at cycle %0d", current_cycle));
  end

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", current_cycle, text);
    if (error_count == MAX_REPORTS)
      $display("further errors are counted, not printed");
  endfunction

  // Stop here, so that nothing is printed after the verdict
  task automatic stop_with(string text);
    $display("tile bench: %s", text);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // Load the case
  task automatic load_case();
    int line;
    int cycle;
    int kind;
    int row;
    int pixel;
    int value;

    for (int i = 0; i < 16; i++)
      case_words[i] = '0;
    for (int i = 0; i < MAX_STIM; i++)
      stim_lines[i] = '0;
    for (int i = 0; i < MAX_EXPECT; i++)
      expect_lines[i] = '0;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      peak_valid_at[i] = '0;
      count_valid_at[i] = '0;
      frame_at[i] = 1'b0;
      for (int c = 0; c < P; c++) begin
        peak_amp_at[i][c] = '0;
        count_bin_at[i][c] = '0;
      end
    end

    $readmemh({case_folder, "case.hex"}, case_words);
    $readmemh({case_folder, "stim.hex"}, stim_lines);
    $readmemh({case_folder, "expect.hex"}, expect_lines);

    if (case_words[0] !== CASE_MAGIC)
      stop_with($sformatf("%scase.hex is missing or not a tile case", case_folder));
    if (case_words[1] != P)
      stop_with($sformatf("case written for %0d pixels per row, the design has %0d", case_words[1], P));

    // Expand the run-length coded stimulus to count cycles
    total_cycles = 0;
    line = 0;
    while (line < MAX_STIM && stim_lines[line][F_REPEAT +: 16] != 0) begin
      total_cycles += stim_lines[line][F_REPEAT +: 16];
      line++;
    end
    if (total_cycles != case_words[3] || total_cycles + LATENCY_COUNT + 8 > MAX_CYCLES)
      stop_with($sformatf("stimulus holds %0d cycles, case.hex says %0d", total_cycles, case_words[3]));

    // Place every expected output in its cycle
    peaks_expected = 0;
    counts_expected = 0;
    frames_expected = 0;
    for (int i = 0; i < MAX_EXPECT; i++) begin
      kind = expect_lines[i][47:44];
      row = expect_lines[i][43:24];
      pixel = expect_lines[i][23:20];
      value = expect_lines[i][15:0];
      if (kind == KIND_END)
        break;
      if (pixel >= P)
        stop_with($sformatf("expected entry %0d names pixel %0d", i, pixel));
      case (kind)
        KIND_PEAK: begin
          cycle = row + LATENCY_PEAK;
          if (peak_valid_at[cycle][pixel])
            stop_with($sformatf("two peaks of pixel %0d expected in cycle %0d", pixel, cycle));
          peak_valid_at[cycle][pixel] = 1'b1;
          peak_amp_at[cycle][pixel] = value[15:0];
          peaks_expected++;
        end
        KIND_COUNT: begin
          cycle = row + LATENCY_COUNT;
          if (count_valid_at[cycle][pixel])
            stop_with($sformatf("two counts of pixel %0d expected in cycle %0d", pixel, cycle));
          count_valid_at[cycle][pixel] = 1'b1;
          count_bin_at[cycle][pixel] = value[2:0];
          counts_expected++;
        end
        KIND_FRAME: begin
          cycle = row + LATENCY_COUNT;
          frame_at[cycle] = 1'b1;
          frames_expected++;
        end
        default:
          stop_with($sformatf("expected entry %0d has kind %0d", i, kind));
      endcase
    end
    $display("tile bench: case %s, tile row %0d, %0d cycles, %0d peaks, %0d counted events, %0d frame markers",
             test_name, case_words[2], total_cycles, peaks_expected, counts_expected, frames_expected);
  endtask

  // Compare one side's exchange outputs
  task automatic check_exchange(int cycle, string side, logic [P-1:0] valid, logic [16*P-1:0] amp);
    for (int c = 0; c < P; c++) begin
      if (valid[c] !== peak_valid_at[cycle][c])
        report_error($sformatf("%s pixel %0d sample row %0d: peak expected %0d, seen %b",
                               side, c, cycle - LATENCY_PEAK, peak_valid_at[cycle][c], valid[c]));
      else if (valid[c] && amp[16*c +: 16] !== peak_amp_at[cycle][c])
        report_error($sformatf("%s pixel %0d sample row %0d: amplitude expected %0d, seen %0d",
                               side, c, cycle - LATENCY_PEAK, peak_amp_at[cycle][c], amp[16*c +: 16]));
    end
  endtask

  // Compare every output of one cycle
  task automatic check_cycle(int cycle);
    check_exchange(cycle, "xw", xw_valid, xw_amp);
    check_exchange(cycle, "xe", xe_valid, xe_amp);
    for (int c = 0; c < P; c++) begin
      if (xw_valid[c] === 1'b1 && peak_valid_at[cycle][c])
        peaks_seen++;
      if (cnt_valid[c] !== count_valid_at[cycle][c])
        report_error($sformatf("cnt pixel %0d sample row %0d: count expected %0d, seen %b",
                               c, cycle - LATENCY_COUNT, count_valid_at[cycle][c], cnt_valid[c]));
      else if (cnt_valid[c] && cnt_bin[3*c +: 3] !== count_bin_at[cycle][c])
        report_error($sformatf("cnt pixel %0d sample row %0d: bin expected %0d, seen %0d",
                               c, cycle - LATENCY_COUNT, count_bin_at[cycle][c], cnt_bin[3*c +: 3]));
      else if (cnt_valid[c])
        counts_seen++;
    end
    if (cnt_frame !== frame_at[cycle])
      report_error($sformatf("cnt_frame for marker row %0d: expected %0d, seen %b",
                             cycle - LATENCY_COUNT, frame_at[cycle], cnt_frame));
    else if (cnt_frame)
      frames_seen++;
  endtask

  // Pulse the reset while the clock stands, then drive the line whose sample is the first after it
  task automatic stopped_reset(logic [255:0] line);
    clock_held = 1'b1;
    #(period_ns / 4.0);
    rst_adc_n = 1'b0;
    #1.0;
    if (xw_valid !== '0 || xe_valid !== '0 || cnt_valid !== '0 || cnt_frame !== 1'b0)
      report_error("outputs not cleared by rst_adc_n with the clock stopped");
    #(RESET_MINIMUM_NS);
    rst_adc_n = 1'b1;
    drive_line(line);
    #(period_ns / 4.0);
    clock_held = 1'b0;
  endtask

  // Drive one stimulus line
  task automatic drive_line(logic [255:0] line);
    rst_adc_n = line[F_RESET_N];
    smp_frame = line[F_FRAME];
    smp_apply = line[F_APPLY];
    cal_valid = line[F_CAL_VALID];
    cal_pixel = line[F_CAL_PIXEL +: 2];
    cal_word = line[F_CAL_WORD +: 3];
    cal_data = line[F_CAL_DATA +: 32];
    for (int c = 0; c < P; c++) begin
      smp_data[12*c +: 12] = line[F_SMP + 12*c +: 12];
      nw_valid[c] = line[F_NW_VALID + c];
      nw_amp[16*c +: 16] = line[F_NW_AMP + 16*c +: 16];
      ne_valid[c] = line[F_NE_VALID + c];
      ne_amp[16*c +: 16] = line[F_NE_AMP + 16*c +: 16];
    end
  endtask

  // Run the case
  initial begin
    int line;
    int repeats;
    int cycle;
    logic [255:0] idle;

    error_count = 0;
    peaks_seen = 0;
    counts_seen = 0;
    frames_seen = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    case_folder = {"tests/cases/tile_", test_name, "/"};
    load_case();
    case_loaded = 1'b1;

    // Drop the reset after time 0, so that every asynchronous reset sees an edge before the first clock edge
    #0.5;
    rst_adc_n = 1'b0;

    // Judge outputs once the reset has met a clock edge
    line = 0;
    repeats = 0;
    cycle = 0;
    while (cycle < total_cycles + LATENCY_COUNT + 4) begin
      @(negedge clk_adc);
      current_cycle = cycle;
      if (cycle >= 2)
        check_cycle(cycle);
      if (cycle < total_cycles) begin
        if (repeats == 0)
          repeats = stim_lines[line][F_REPEAT +: 16];
        if (stim_lines[line][F_STOP])
          stopped_reset(stim_lines[line]);
        else
          drive_line(stim_lines[line]);
        repeats--;
        if (repeats == 0)
          line++;
      end else begin
        idle = '0;
        idle[F_RESET_N] = 1'b1;
        drive_line(idle);
      end
      if (cycle % 2000 == 0 && cycle > 0)
        $display("tile bench: cycle %0d, %0d peaks and %0d counts matched, %0d errors",
                 cycle, peaks_seen, counts_seen, error_count);
      cycle++;
    end

    // Check that every expected output was seen
    if (peaks_seen != peaks_expected)
      report_error($sformatf("%0d of %0d peaks matched", peaks_seen, peaks_expected));
    if (counts_seen != counts_expected)
      report_error($sformatf("%0d of %0d counted events matched", counts_seen, counts_expected));
    if (frames_seen != frames_expected)
      report_error($sformatf("%0d of %0d frame markers matched", frames_seen, frames_expected));
    $display("tile bench: %s done, %0d peaks, %0d counted events, %0d markers, %0d errors",
             test_name, peaks_seen, counts_seen, frames_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
