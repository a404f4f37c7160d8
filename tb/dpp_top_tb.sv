// Top testbench

`timescale 1ns/1ps

module dpp_top_tb;
  import dpp_pkg::*;

  localparam int P = PIXELS_PER_ROW;
  localparam int N = ROWS * P;
  localparam int RECORD_WORDS = 1 + 8 * N;
  localparam int MAX_ADC = 262144;
  localparam int MAX_ACTIONS = 8192;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_MARKERS = 1024;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_REPORTS = 20;
  localparam int CASE_MAGIC = 32'h7070_0001;
  localparam real PCLK_HALF = 10.0;
  localparam real RESET_MINIMUM_NS = 80.0;

  // ADC entry targets
  localparam int TARGET_MARKER = 8'hFF;
  localparam int TARGET_END = 8'hFE;

  // Host operations
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_POLL = 3;
  localparam int OP_READY = 4;
  localparam int OP_RESET = 5;
  localparam int OP_WRITE_CUT = 6;
  localparam int OP_READ_CUT = 7;
  localparam int OP_DEADLINE = 8;
  localparam int OP_WAIT_RECORDS = 9;
  localparam int OP_TABLE_CHECK = 10;
  localparam int OP_FINISH = 11;
  localparam int OP_NOTE = 12;
  localparam int OP_CLEAR_RACE = 13;
  localparam int OP_SCAN_MODE = 14;

  // Host operation flags
  localparam int FLAG_ERROR = 1;
  localparam int FLAG_EITHER = 2;
  localparam int FLAG_TABLE = 4;
  localparam int FLAG_RACE = 8;
  localparam int FLAG_STOP_AFTER = 16;
  localparam int FLAG_RESET_ADC = 1;
  localparam int FLAG_RESET_APB = 2;
  localparam int FLAG_CLOCK_STOPPED = 4;
  localparam int FLAG_BACKGROUND = 8;

  // Link ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_PULSES = 3;
  localparam int READY_STALLS = 4;
  localparam int READY_FINISH = 5;

  logic clk_adc = 1'b0;
  logic rst_adc_n = 1'b1;
  logic [12*N-1:0] adc_data = '0;
  logic adc_frame = 1'b0;
  logic [31:0] rdo_data;
  logic rdo_valid;
  logic rdo_last;
  logic rdo_ready = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  dpp_top dut (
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

  logic [31:0] case_words [16];
  logic [43:0] adc_lines [MAX_ADC];
  logic [127:0] action_lines [MAX_ACTIONS];
  logic [43:0] record_lines [MAX_WORDS];

  string test_name;
  string case_folder;
  real period_ns;
  real pclk_offset_ns;
  int seed;
  bit case_loaded = 1'b0;
  int error_count = 0;
  int adc_cycle = -1;
  int adc_total;
  int action_count;
  int word_count;
  int segment = 0;

  // Expected records, by segment
  int segment_first [MAX_SEGMENTS];
  int segment_end [MAX_SEGMENTS];

  // Markers as driven
  int marker_cycle [MAX_MARKERS];
  int marker_count = 0;

  // Received records
  int record_frame [MAX_RECORDS];
  int record_segment [MAX_RECORDS];
  longint record_sum [MAX_RECORDS];
  bit record_merged [MAX_RECORDS];
  int records_received = 0;
  int segment_records [MAX_SEGMENTS];

  // Table as the host wrote it
  logic [31:0] table_value [256];
  logic [31:0] table_other [256];
  bit table_known [256];
  bit table_other_known [256];
  bit table_open [256];

  int ready_mode = READY_ALWAYS;
  int finish_cycle = 0;
  bit finish_done = 1'b0;

  // OVERRUN expected after a clear that races a merge: 0, 1, or 2 for either
  int race_expect = 2;
  int race_outcomes [2] = '{0, 0};

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", adc_cycle, text);
    if (error_count == MAX_REPORTS)
      $display("further errors are counted, not printed");
  endfunction

  // Stop here, so that nothing is printed after the verdict
  task automatic stop_with(string text);
    $display("top bench: %s", text);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // Run the clocks
  bit clock_held = 1'b0;
  bit pclk_held = 1'b0;

  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clock_held)
        clk_adc = ~clk_adc;
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_offset_ns = 1.3 + 2.9 * (seed % 6);
    #(pclk_offset_ns);
    forever begin
      #(PCLK_HALF);
      if (!pclk_held)
        apb_pclk = ~apb_pclk;
    end
  end

  // Stop a run that hangs
  initial begin
    wait (case_loaded);
    #((adc_total + 60000) * period_ns);
    stop_with($sformatf("watchdog expired at cycle %0d with %0d records received", adc_cycle, records_received));
  end

  // Load the case
  task automatic load_case();
    int at;
    int first;

    for (int i = 0; i < 16; i++)
      case_words[i] = '0;
    for (int i = 0; i < MAX_ADC; i++)
      adc_lines[i] = '0;
    for (int i = 0; i < MAX_ACTIONS; i++)
      action_lines[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++)
      record_lines[i] = '0;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = '0;
      table_other[i] = '0;
      table_known[i] = 1'b0;
      table_other_known[i] = 1'b0;
      table_open[i] = 1'b0;
    end
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_first[s] = 0;
      segment_end[s] = 0;
      segment_records[s] = 0;
    end

    $readmemh({case_folder, "case.hex"}, case_words);
    $readmemh({case_folder, "adc.hex"}, adc_lines);
    $readmemh({case_folder, "actions.hex"}, action_lines);
    $readmemh({case_folder, "records.hex"}, record_lines);

    if (case_words[0] !== CASE_MAGIC)
      stop_with($sformatf("%scase.hex is missing or not a top case", case_folder));
    if (case_words[1] != P)
      stop_with($sformatf("case written for %0d pixels per row, the design has %0d", case_words[1], P));
    adc_total = case_words[2];
    action_count = case_words[3];
    word_count = case_words[4];

    // Check that every file holds what case.hex says
    at = 0;
    while (at < MAX_ADC && adc_lines[at][19:12] != TARGET_END)
      at++;
    if (at == MAX_ADC || adc_lines[at][43:20] != adc_total)
      stop_with("adc.hex does not end where case.hex says");
    if (action_count == 0 || action_lines[action_count-1][103:96] != OP_FINISH)
      stop_with("actions.hex does not end with its finish");
    if (word_count > 0 && record_lines[word_count-1][32] !== 1'b1)
      stop_with("records.hex does not end with a last word");

    // Find where each segment's expected words start
    first = 0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_first[s] = first;
      while (first < word_count && record_lines[first][43:36] == s)
        first++;
      segment_end[s] = first;
    end
    if (first != word_count)
      stop_with("records.hex is not in segment order");
    $display("top bench: case %s, %0d cycles, %0d host steps, %0d records expected",
             test_name, adc_total, action_count, word_count / RECORD_WORDS);
  endtask

  // Drive the ADC samples and markers
  // While rst_adc_n is low every pixel gets full scale, so that a sample taken before sample 0 shows in the
  // results.
  initial begin
    int line;
    wait (case_loaded);
    line = 0;
    forever begin
      @(negedge clk_adc);
      adc_cycle++;
      for (int i = 0; i < N; i++)
        adc_data[12*i +: 12] = (rst_adc_n === 1'b1) ? 12'h800 : 12'hFFF;
      adc_frame = 1'b0;
      while (adc_lines[line][43:20] == adc_cycle && adc_lines[line][19:12] != TARGET_END) begin
        if (adc_lines[line][19:12] == TARGET_MARKER) begin
          adc_frame = 1'b1;
          if (marker_count < MAX_MARKERS)
            marker_cycle[marker_count] = adc_cycle;
          marker_count++;
        end else begin
          adc_data[12*adc_lines[line][15:12] +: 12] = adc_lines[line][11:0];
        end
        line++;
      end
    end
  end

  // Drive rdo_ready and check the link
  int expect_index = 0;
  int record_word = 0;
  int monitor_segment = 0;
  int stall_left = 0;
  int burst_left = 0;
  bit word_held = 1'b0;
  logic [31:0] held_data;
  logic held_last;
  longint running_sum = 0;
  int running_frame = 0;
  bit running_merged = 1'b0;

  // Number the cycle that starts at this falling edge as the ADC driver does, without racing its increment
  int edge_cycle = -1;
  int link_cycle;

  always @(posedge clk_adc)
    edge_cycle <= adc_cycle;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(1, 0) == 1;
      READY_HOLD: return 1'b0;
      READY_PULSES: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        stall_left = $urandom_range(3, 1);
        return 1'b1;
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        burst_left = $urandom_range(40, 1);
        stall_left = ($urandom_range(9, 0) == 0) ? $urandom_range(300, 20) : $urandom_range(4, 0);
        return 1'b1;
      end
      READY_FINISH: begin
        if (finish_done)
          return 1'b0;
        if (link_cycle > finish_cycle) begin
          report_error($sformatf("the last word was not ready for its transfer in cycle %0d", finish_cycle));
          finish_done = 1'b1;
          return 1'b0;
        end
        if (record_word < RECORD_WORDS - 1)
          return 1'b1;
        return link_cycle == finish_cycle;
      end
      default: return 1'b1;
    endcase
  endfunction

  // A record may have a second expected form where the specification leaves the order of two requests free;
  // it must then match one form in every word.
  bit record_has_second = 1'b0;
  bit first_form_good = 1'b1;
  bit second_form_good = 1'b1;
  string first_form_error;
  int second_forms_taken = 0;
  int first_forms_taken = 0;

  function automatic string word_error(int word_index, logic [31:0] expected_word, logic expected_last,
                                       logic [31:0] word, logic last);
    if (word_index == 0)
      return $sformatf("record %0d header: expected 0x%08h, seen 0x%08h (last %b)",
                       segment_records[monitor_segment], expected_word, word, last);
    return $sformatf("record %0d word %0d (pixel %0d bin %0d): expected 0x%08h last %b, seen 0x%08h last %b",
                     segment_records[monitor_segment], word_index, (word_index - 1) / 8, (word_index - 1) % 8,
                     expected_word, expected_last, word, last);
  endfunction

  task automatic take_word(logic [31:0] word, logic last);
    int expected_end;
    int second;
    logic [31:0] expected_word;
    logic expected_last;

    expected_end = segment_end[monitor_segment];
    if (expect_index >= expected_end) begin
      report_error($sformatf("segment %0d: word 0x%08h received after its last expected record", monitor_segment, word));
      return;
    end
    if (record_word == 0) begin
      second = expect_index + RECORD_WORDS;
      record_has_second = second < expected_end && record_lines[second][33] === 1'b1;
      first_form_good = 1'b1;
      second_form_good = record_has_second;
    end
    expected_word = record_lines[expect_index][31:0];
    expected_last = record_lines[expect_index][32];
    if (word !== expected_word || last !== expected_last) begin
      if (!record_has_second)
        report_error(word_error(record_word, expected_word, expected_last, word, last));
      else if (first_form_good)
        first_form_error = word_error(record_word, expected_word, expected_last, word, last);
      first_form_good = 1'b0;
    end
    if (record_has_second && (word !== record_lines[expect_index + RECORD_WORDS][31:0]
                              || last !== record_lines[expect_index + RECORD_WORDS][32]))
      second_form_good = 1'b0;
    if (record_word == 0) begin
      running_frame = word[31:16];
      running_merged = word[1];
      running_sum = 0;
    end else begin
      running_sum += word;
    end
    expect_index++;
    record_word++;
    if (last === 1'b1 || record_word == RECORD_WORDS) begin
      if (ready_mode == READY_FINISH && !finish_done) begin
        finish_done = 1'b1;
        if (link_cycle != finish_cycle)
          report_error($sformatf("last word transferred in cycle %0d, planned for %0d", link_cycle, finish_cycle));
      end
      if (record_has_second) begin
        if (first_form_good) begin
          first_forms_taken++;
          $display("top bench: cycle %0d, record %0d matched its first form", adc_cycle, segment_records[monitor_segment]);
        end else if (second_form_good) begin
          second_forms_taken++;
          $display("top bench: cycle %0d, record %0d matched its second form", adc_cycle, segment_records[monitor_segment]);
        end else begin
          report_error({first_form_error, ", and the record matches neither of its two forms"});
        end
        expect_index += RECORD_WORDS;
        record_has_second = 1'b0;
      end
      if (records_received < MAX_RECORDS) begin
        record_frame[records_received] = running_frame;
        record_segment[records_received] = monitor_segment;
        record_sum[records_received] = running_sum;
        record_merged[records_received] = running_merged;
      end
      records_received++;
      segment_records[monitor_segment]++;
      record_word = 0;
      if (records_received % 4 == 0)
        $display("top bench: cycle %0d, %0d records received, %0d errors", adc_cycle, records_received, error_count);
    end
  endtask

  always @(negedge clk_adc) begin
    bit ready_now;
    if (case_loaded && adc_cycle >= 2) begin

      // Drop the record in flight at a reset and move to the next segment's records, also for a reset
      // that no clock edge saw
      if (monitor_segment != segment) begin
        if (record_word != 0)
          $display("top bench: cycle %0d, record cut by rst_adc_n after %0d words", adc_cycle, record_word);
        monitor_segment = segment;
        expect_index = segment_first[segment];
        record_word = 0;
        record_has_second = 1'b0;
        word_held = 1'b0;
      end
      link_cycle = edge_cycle + 1;
      if (rst_adc_n !== 1'b1) begin
        if (rdo_valid !== 1'b0)
          report_error($sformatf("rdo_valid is %b while rst_adc_n is low", rdo_valid));
        word_held = 1'b0;
        rdo_ready = next_ready();
      end else begin
        ready_now = next_ready();
        rdo_ready = ready_now;
        if (rdo_valid === 1'b1) begin
          if (word_held && (rdo_data !== held_data || rdo_last !== held_last))
            report_error($sformatf("word changed while stalled: 0x%08h last %b became 0x%08h last %b",
                                   held_data, held_last, rdo_data, rdo_last));
          if (ready_now) begin
            take_word(rdo_data, rdo_last);
            word_held = 1'b0;
          end else begin
            word_held = 1'b1;
            held_data = rdo_data;
            held_last = rdo_last;
          end
        end else begin
          if (rdo_valid !== 1'b0)
            report_error($sformatf("rdo_valid is %b", rdo_valid));
          if (word_held)
            report_error("rdo_valid fell before its word was transferred");
          word_held = 1'b0;
        end
      end
    end else begin
      rdo_ready = 1'b0;
    end
  end

  // Check that pready comes only in an access phase
  always @(posedge apb_pclk) begin
    if (case_loaded && apb_presetn === 1'b1 && $realtime > 200.0) begin
      if (apb_pready !== 1'b0 && !(apb_psel && apb_penable))
        report_error($sformatf("apb_pready is %b outside an access phase", apb_pready));
    end
  end

  // Pulse the resets away from their clocks' edges
  task automatic assert_adc_reset();
    @(posedge clk_adc);
    #(period_ns / 4.0);
    rst_adc_n = 1'b0;
    segment++;
  endtask

  task automatic release_adc_reset(real since, real length_ns);
    while ($realtime - since < length_ns)
      @(posedge clk_adc);
    @(posedge clk_adc);
    #(period_ns / 4.0);
    rst_adc_n = 1'b1;
  endtask

  // Move apb_presetn a quarter period after the falling edges at which the host drives APB
  realtime apb_released_at = -1.0;

  task automatic assert_apb_reset(bit now);
    if (!now) begin
      @(negedge apb_pclk);
      #(PCLK_HALF / 2.0);
    end
    apb_presetn = 1'b0;
  endtask

  task automatic release_apb_reset(real since, real length_ns);
    while ($realtime - since < length_ns)
      @(negedge apb_pclk);
    @(negedge apb_pclk);
    #(PCLK_HALF / 2.0);
    apb_presetn = 1'b1;
    apb_released_at = $realtime;
  endtask

  // Pulse rst_adc_n with clk_adc stopped, so that only the asynchronous reset can clear the registers
  task automatic stopped_adc_reset(real length_ns);
    @(posedge clk_adc);
    #(period_ns / 4.0);
    clock_held = 1'b1;
    rst_adc_n = 1'b0;
    segment++;
    #1.0;
    if (rdo_valid !== 1'b0)
      report_error("rdo_valid not cleared by rst_adc_n with the clock stopped");
    #(length_ns);
    rst_adc_n = 1'b1;
    #(period_ns / 4.0);
    clock_held = 1'b0;
  endtask

  // Pulse apb_presetn with apb_pclk stopped low, and take the bus to idle as the master's own reset would
  task automatic stopped_apb_reset(bit now, real length_ns);
    if (!now)
      @(negedge apb_pclk);
    #(PCLK_HALF / 2.0);
    pclk_held = 1'b1;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
    #(PCLK_HALF / 4.0);
    pclk_held = 1'b0;
    apb_released_at = $realtime;
  endtask

  task automatic pulse_resets(bit adc, bit apb, real length_ns, bit now);
    real adc_since;
    real apb_since;
    fork
      if (adc) begin
        assert_adc_reset();
        adc_since = $realtime;
        release_adc_reset(adc_since, length_ns);
      end
      if (apb) begin
        assert_apb_reset(now);
        apb_since = $realtime;
        release_apb_reset(apb_since, length_ns);
      end
    join
  endtask

  // Pulse resets while the host's steps go on
  event background_reset;
  bit background_adc;
  bit background_apb;
  real background_length;

  initial
    forever begin
      @(background_reset);
      pulse_resets(background_adc, background_apb, background_length, 1'b0);
    end

  // Make one APB access, which apb_presetn may cut short
  realtime access_started_at;
  bit access_in_setup = 1'b0;
  int access_setup_cycle;
  int access_done_cycle;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed,
                            input bit stop_after = 1'b0);
    int waited;
    int limit;

    limit = (address >= 12'h400) ? 120 : 16;
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;

    // Start in the first cycle after apb_presetn ends, else at the next falling edge
    if ($realtime != apb_released_at)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    access_started_at = $realtime;
    access_setup_cycle = adc_cycle;
    access_in_setup = 1'b1;
    @(negedge apb_pclk);
    access_in_setup = 1'b0;
    apb_penable = 1'b1;
    waited = 1;
    while (!completed && apb_presetn === 1'b1) begin
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        access_done_cycle = adc_cycle;
      end else if (waited >= limit) begin
        report_error($sformatf("APB access to 0x%03h got no pready within %0d apb_pclk cycles", address, limit));
        break;
      end else begin
        @(negedge apb_pclk);
        waited++;
      end
    end
    // Stop apb_pclk and pulse apb_presetn in the cycle of PREADY where asked, while the acknowledge is still
    // in the synchronizer
    if (completed && stop_after)
      stopped_apb_reset(1'b1, RESET_MINIMUM_NS);
    else if (completed)
      @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed && error && rdata !== 32'd0)
      report_error($sformatf("APB access to 0x%03h ended with PSLVERR and PRDATA 0x%08h", address, rdata));
    // Hold only registers to known data, since a table word that was never written reads unknown
    if (completed && (error === 1'bx || (!write && address < 12'h400 && ^rdata === 1'bx)))
      report_error($sformatf("APB access to 0x%03h gave unknown PSLVERR %b or PRDATA 0x%08h", address, error, rdata));
  endtask

  // Judge a completed access against what the step expects
  function automatic void judge_access(bit write, logic [11:0] address, logic [31:0] rdata, bit error,
                                       int flags, logic [31:0] expected, logic [31:0] mask);
    int word;
    bit allowed_error;
    bit needs_error;

    word = (address - 12'h400) >> 2;
    needs_error = (flags & FLAG_ERROR) != 0;
    allowed_error = needs_error || (flags & FLAG_EITHER) != 0;
    if (error && !allowed_error) begin
      report_error($sformatf("%s 0x%03h ended with PSLVERR", write ? "write" : "read", address));
      return;
    end
    if (!error && needs_error) begin
      report_error($sformatf("%s 0x%03h should end with PSLVERR", write ? "write" : "read", address));
      return;
    end
    if (error)
      return;

    // Keep the host's image of the table
    if (write && address >= 12'h400) begin
      table_value[word] = expected;
      table_known[word] = 1'b1;
      table_open[word] = 1'b0;
    end
    if (!write && (flags & FLAG_TABLE) != 0) begin
      if (table_open[word]) begin
        if (rdata !== table_value[word] && (!table_other_known[word] || rdata !== table_other[word]))
          report_error($sformatf("table word %0d reads 0x%08h, neither 0x%08h nor 0x%08h",
                                 word, rdata, table_value[word], table_other[word]));
        table_value[word] = rdata;
        table_open[word] = 1'b0;
        table_known[word] = 1'b1;
      end else if (table_known[word] && rdata !== table_value[word]) begin
        report_error($sformatf("table word %0d reads 0x%08h, expected 0x%08h", word, rdata, table_value[word]));
      end
    end else if (!write && (rdata & mask) !== (expected & mask)) begin
      report_error($sformatf("read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, expected, mask));
    end

    // Take either OVERRUN value where the clear and the merge crossed in the synchronizers
    if (!write && (flags & FLAG_RACE) != 0) begin
      if (race_expect != 2 && rdata[3] !== race_expect[0])
        report_error($sformatf("OVERRUN reads %b after a clear that the merge %s", rdata[3],
                               race_expect == 1 ? "followed" : "preceded"));
      else if (rdata[3] === 1'b0 || rdata[3] === 1'b1)
        race_outcomes[rdata[3]]++;
    end
  endfunction

  // Cut an access by a reset in a given apb_pclk cycle after its setup phase
  task automatic cut_access(bit write, logic [11:0] address, logic [31:0] wdata, int cycle,
                            bit adc, bit apb, real length_ns);
    logic [31:0] rdata;
    bit error;
    bit completed;
    int word;

    word = (address - 12'h400) >> 2;
    if (write && address >= 12'h400) begin
      table_other[word] = table_value[word];
      table_other_known[word] = table_known[word];
      table_value[word] = wdata;
      table_open[word] = 1'b1;
    end
    fork
      apb_access(write, address, wdata, rdata, error, completed);
      begin
        wait (access_in_setup);
        #(cycle * 2.0 * PCLK_HALF + PCLK_HALF / 2.0);
        pulse_resets(adc, apb, length_ns, 1'b1);
      end
    join
    if (completed && !error && write && address >= 12'h400) begin
      table_value[word] = wdata;
      table_open[word] = 1'b0;
    end
    if (completed && error && !adc)
      report_error($sformatf("access to 0x%03h cut by apb_presetn alone ended with PSLVERR", address));
  endtask

  // Run the host's steps
  initial begin
    logic [127:0] step;
    int at;
    int op;
    int argument;
    int flags;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit error;
    bit completed;
    int tries;
    int waited;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "records";
    case_folder = {"tests/cases/top_", test_name, "/"};
    load_case();
    case_loaded = 1'b1;

    // Power up with both resets at their minimum length
    // Drop both after time 0, so that every asynchronous reset sees an edge before the first clock edge.
    #0.5;
    rst_adc_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_MINIMUM_NS + period_ns);
    fork
      release_adc_reset(0.0, RESET_MINIMUM_NS);
      release_apb_reset(0.0, RESET_MINIMUM_NS);
    join
    $display("top bench: both resets released at %0.1f ns", $realtime);

    for (int i = 0; i < action_count; i++) begin
      step = action_lines[i];
      at = step[127:104];
      op = step[103:96];
      argument = step[95:80];
      flags = step[79:64];
      data = step[63:32];
      mask = step[31:0];
      while (adc_cycle < at)
        @(posedge clk_adc);
      case (op)
        OP_WRITE: begin
          apb_access(1'b1, argument[11:0], data, rdata, error, completed);
          if (completed)
            judge_access(1'b1, argument[11:0], rdata, error, flags, data, mask);
        end
        OP_READ: begin
          apb_access(1'b0, argument[11:0], '0, rdata, error, completed, (flags & FLAG_STOP_AFTER) != 0);
          if (completed)
            judge_access(1'b0, argument[11:0], rdata, error, flags, data, mask);
        end
        OP_POLL: begin
          tries = 0;
          do begin
            apb_access(1'b0, argument[11:0], '0, rdata, error, completed);
            tries++;
          end while ((error || (rdata & mask) !== (data & mask)) && tries < flags);
          if ((rdata & mask) !== (data & mask))
            report_error($sformatf("0x%03h read 0x%08h after %0d tries, waiting for 0x%08h under mask 0x%08h",
                                   argument[11:0], rdata, tries, data, mask));
        end
        OP_READY: begin
          ready_mode = argument;
          stall_left = 0;
          burst_left = 0;
          finish_cycle = data;
          finish_done = 1'b0;
        end
        OP_CLEAR_RACE: begin
          apb_access(1'b1, 12'h008, 32'h0000_0008, rdata, error, completed);
          if (!completed || error)
            report_error("the OVERRUN clear did not complete");
          race_expect = (access_done_cycle < data) ? 1 : (access_setup_cycle > data) ? 0 : 2;
          $display("top bench: cycle %0d, OVERRUN clear in cycles %0d to %0d against a merge in cycle %0d",
                   adc_cycle, access_setup_cycle, access_done_cycle, data);
        end
        OP_SCAN_MODE:
          scan_mode = argument[0];
        OP_RESET:
          if ((flags & FLAG_CLOCK_STOPPED) != 0 && (flags & FLAG_RESET_APB) != 0)
            stopped_apb_reset(1'b0, argument > 0 ? real'(argument) : RESET_MINIMUM_NS);
          else if ((flags & FLAG_CLOCK_STOPPED) != 0)
            stopped_adc_reset(argument > 0 ? real'(argument) : RESET_MINIMUM_NS);
          else if ((flags & FLAG_BACKGROUND) != 0) begin
            background_adc = (flags & FLAG_RESET_ADC) != 0;
            background_apb = (flags & FLAG_RESET_APB) != 0;
            background_length = argument > 0 ? real'(argument) : RESET_MINIMUM_NS;
            -> background_reset;
          end else
            pulse_resets((flags & FLAG_RESET_ADC) != 0, (flags & FLAG_RESET_APB) != 0,
                         argument > 0 ? real'(argument) : RESET_MINIMUM_NS, 1'b0);
        OP_WRITE_CUT, OP_READ_CUT:
          cut_access(op == OP_WRITE_CUT, argument[11:0], data, mask[7:0], mask[8], mask[9],
                     mask[31:16] > 0 ? real'(mask[31:16]) : RESET_MINIMUM_NS);
        OP_DEADLINE:
          if (adc_cycle > data)
            report_error($sformatf("host steps are late: step %0d reached in cycle %0d, needed by %0d", i, adc_cycle, data));
        OP_WAIT_RECORDS: begin
          waited = 0;
          while (segment_records[segment] < data && waited < 50000) begin
            @(posedge clk_adc);
            waited++;
          end
          if (segment_records[segment] < data)
            report_error($sformatf("segment %0d: %0d records received, %0d expected by now", segment, segment_records[segment], data));
        end
        OP_TABLE_CHECK:
          for (int word = 0; word < 256; word++) begin
            apb_access(1'b0, 12'h400 + 12'(4 * word), '0, rdata, error, completed);
            if (completed)
              judge_access(1'b0, 12'h400 + 12'(4 * word), rdata, error, FLAG_TABLE, '0, '0);
          end
        OP_FINISH: begin
          waited = 0;
          while (expect_index < segment_end[segment] && waited < 50000) begin
            @(posedge clk_adc);
            waited++;
          end
          repeat (400)
            @(posedge clk_adc);
        end
        OP_NOTE:
          $display("top bench: cycle %0d, step %0d of %0d, part %0d", adc_cycle, i, action_count, argument);
        default:
          stop_with($sformatf("step %0d has operation %0d", i, op));
      endcase
    end
    finish_run();
  end

  // Check the end of the run and report the verdict
  task automatic finish_run();
    longint events;
    longint cycles;
    int first_marker;
    int first_frame;
    int frames;
    int frame;

    if (expect_index != segment_end[segment])
      report_error($sformatf("segment %0d: %0d of %0d expected words received", segment,
                             expect_index - segment_first[segment], segment_end[segment] - segment_first[segment]));

    // Measure throughput over whole frames of the workload
    if (case_words[6] != 32'hFFFF_FFFF) begin
      first_marker = case_words[6];
      first_frame = case_words[7];
      frames = case_words[8];
      events = 0;
      cycles = 0;
      for (int r = 0; r < records_received && r < MAX_RECORDS; r++) begin
        frame = record_frame[r];
        if (record_segment[r] == case_words[9] && !record_merged[r] && frame >= first_frame && frame < first_frame + frames) begin
          events += record_sum[r];
          cycles += marker_cycle[first_marker + frame + 1] - marker_cycle[first_marker + frame];
        end
      end
      if (cycles == 0)
        report_error("no whole frame of the workload was received");
      else
        $display("FIGURE events_per_pixel_kcycle %0.2f", 1000.0 * real'(events) / (real'(N) * real'(cycles)));
    end
    if (first_forms_taken + second_forms_taken > 0)
      $display("top bench: records with two allowed forms took the first %0d times and the second %0d times",
               first_forms_taken, second_forms_taken);
    if (race_outcomes[0] + race_outcomes[1] > 0)
      $display("top bench: OVERRUN read 1 after %0d raced clears and 0 after %0d", race_outcomes[1], race_outcomes[0]);
    $display("top bench: %s done, %0d records received, %0d errors", test_name, records_received, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
