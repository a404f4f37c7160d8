// APB access timing probe: the top's APB slave, clk_adc register side, reset synchronizers and status
// synchronizer as dpp_top wires them, driven by an APB master that changes its outputs 1 ns after a rising
// edge of apb_pclk. Before each access the clk_adc clock is shifted by a random part of its period while
// both sides are idle. The probe counts rising edges of apb_pclk and prints, for each kind of access,
// how often each count came up:
//   access_idle_K    register read whose setup phase starts K idle apb_pclk cycles (1 to 3) after the
//                    edge that sampled the previous read's PREADY: edges from the edge that starts the
//                    setup phase to the edge that samples PREADY = 1
//   access_back      register read whose setup phase starts at the edge that sampled the previous PREADY:
//                    the same count
//   reset_own        rst_adc_n falls one or two edges after the edge that raised a read's request, and the
//                    read ends with PSLVERR: the edge, counted from the first edge after the fall, at which
//                    PREADY rises
//   reset_own_served the same fall, where the acknowledge reached the APB side first and the read ended
//                    normally with its data: the same count
//   reset_previous   rst_adc_n falls 1.05 to 18.95 ns after the edge that sampled the previous read's
//                    PREADY, at which this read's setup phase starts: the same count
// It is a zero-delay simulation, so no synchronizer flop resolves late. It measures; it judges nothing
// but its own bus rules (PSLVERR and PRDATA of each access, and PREADY within 16 cycles).

`timescale 1ns/1ps

module apb_timing_tb;

  localparam real APB_PERIOD = 20.0;

  real adc_period;
  real adc_shift;
  int  seed;
  int  trials;

  logic clk_adc = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_adc_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        rst_adc_sync_n;
  logic        rst_apb_sync_n;
  logic        adc_running;
  logic        req;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;

  int errors = 0;

  int histogram [string][int];

  // Clocks: apb_pclk free running, clk_adc stretched once by adc_shift whenever the probe sets it
  always #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

  initial begin
    adc_shift = 0.0;
    #3.0;
    forever begin
      #(adc_period / 2.0) clk_adc = ~clk_adc;
      if (adc_shift > 0.0) begin
        #(adc_shift);
        adc_shift = 0.0;
      end
    end
  end

  // Number of the last rising edge of apb_pclk at or before now (the first is at 10 ns)
  function automatic int edge_count();
    return int'($floor(($realtime - APB_PERIOD / 2.0) / APB_PERIOD + 1.0e-6)) + 1;
  endfunction

  dpp_reset_sync u_adc_reset_sync (
    .clk      (clk_adc),
    .rst_in_n (rst_adc_n),
    .scan_mode(1'b0),
    .rst_out_n(rst_adc_sync_n)
  );

  dpp_reset_sync u_apb_reset_sync (
    .clk      (apb_pclk),
    .rst_in_n (apb_presetn),
    .scan_mode(1'b0),
    .rst_out_n(rst_apb_sync_n)
  );

  dpp_sync u_adc_status_sync (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .data_in (rst_adc_sync_n),
    .data_out(adc_running)
  );

  dpp_apb_slave u_apb_slave (
    .apb_pclk    (apb_pclk),
    .rst_n       (rst_apb_sync_n),
    .adc_running (adc_running),
    .scan_en     (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .hold_address(hold_address),
    .hold_write  (hold_write),
    .hold_wdata  (hold_wdata),
    .ack         (ack),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error)
  );

  dpp_regs u_regs (
    .clk            (clk_adc),
    .rst_n          (rst_adc_sync_n),
    .scan_en        (1'b0),
    .req            (req),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ack            (ack),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .load_request   (),
    .load_busy      (1'b0),
    .table_start    (),
    .table_write    (),
    .table_address  (),
    .table_wdata    (),
    .table_done     (1'b0),
    .table_rdata    (32'd0),
    .count_enable   (),
    .overrun_clear  (),
    .ready          (1'b1),
    .counting       (1'b0),
    .overrun        (1'b0),
    .current_slot   (3'd0),
    .records_waiting(4'd0),
    .frame_number   (16'd0)
  );

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1_000_000)) / 1_000_000.0;
  endfunction

  task automatic count(string kind, int edges);
    if (histogram.exists(kind) && histogram[kind].exists(edges))
      histogram[kind][edges]++;
    else
      histogram[kind][edges] = 1;
  endtask

  // Shift clk_adc by a random part of its period and let the shift pass
  task automatic shift_adc();
    adc_shift = uniform(0.05, adc_period - 0.05);
    repeat (2) @(posedge apb_pclk);
  endtask

  // Start the setup phase at the edge just taken, then wait in the access phase. Returns the edge that
  // sampled PREADY = 1 and leaves the bus idle 1 ns after it.
  // wanted: 0 a normal end, 1 PSLVERR, 2 either. Both the normal end and PSLVERR are checked.
  task automatic access(input logic [11:2] address, input int wanted, output int setup_edge,
                        output int sample_edge, output bit error);
    int waited;
    setup_edge = edge_count();
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 1;
    forever begin
      @(posedge apb_pclk);
      waited++;
      if (apb_pready === 1'b1)
        break;
      if (waited > 16) begin
        $display("apb-timing: ERROR: no PREADY within 16 apb_pclk cycles at edge %0d", edge_count());
        errors++;
        $finish;
      end
    end
    sample_edge = edge_count();
    error = apb_pslverr;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1 || (wanted != 2 && apb_pslverr !== wanted[0])
        || (apb_pslverr && apb_prdata !== 32'd0) || (!apb_pslverr && apb_prdata !== u_regs.ID_VALUE)) begin
      $display("apb-timing: ERROR: access at edge %0d ended with PSLVERR %b, PRDATA 0x%08h", setup_edge,
               apb_pslverr, apb_prdata);
      errors++;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Note the edge at which PREADY rises
  int ready_edge;
  always @(posedge apb_pclk) begin
    #0.5;
    if (apb_pready === 1'b1)
      ready_edge = edge_count();
  end

  // Assert rst_adc_n for the minimum length and let both sides come back
  task automatic adc_reset_at(real after_edge, output int first_edge);
    #(after_edge);
    rst_adc_n = 1'b0;
    first_edge = edge_count() + 1;
    #80.0;
    rst_adc_n = 1'b1;
  endtask

  task automatic recover();
    wait (adc_running === 1'b1);
    repeat (4) @(posedge apb_pclk);
  endtask

  initial begin
    int setup_edge;
    int sample_edge;
    int previous_sample;
    int first_edge;
    int waits;
    int idle;
    bit error;
    if (!$value$plusargs("adc_period=%f", adc_period)) begin
      $display("apb-timing: ERROR: no +adc_period");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 400;
    void'($urandom(seed));
    #45.0;
    apb_presetn = 1'b1;
    rst_adc_n = 1'b1;
    recover();

    for (int trial = 0; trial < trials; trial++) begin
      // A read, a read after 1 to 3 idle cycles, then one back to back
      shift_adc();
      @(posedge apb_pclk);
      access(10'h000, 0, setup_edge, sample_edge, error);
      idle = $urandom_range(1, 3);
      repeat (idle) @(posedge apb_pclk);
      access(10'h000, 0, setup_edge, sample_edge, error);
      count($sformatf("access_idle_%0d", idle), sample_edge - setup_edge);
      previous_sample = sample_edge;
      access(10'h000, 0, setup_edge, sample_edge, error);
      if (setup_edge != previous_sample) begin
        $display("apb-timing: ERROR: back-to-back setup at edge %0d, previous sample at %0d", setup_edge,
                 previous_sample);
        errors++;
      end
      count("access_back", sample_edge - setup_edge);

      // rst_adc_n while a read waits for its own acknowledge: fall between the edges after its request
      shift_adc();
      @(posedge apb_pclk);
      waits = $urandom_range(1, 2);
      fork
        access(10'h000, 2, setup_edge, sample_edge, error);
        begin
          repeat (waits) @(posedge apb_pclk);
          adc_reset_at(uniform(0.05, APB_PERIOD - 0.05), first_edge);
        end
      join
      // The fall comes one or two edges after the edge that raised the request. The access ends with
      // PSLVERR unless its acknowledge reached the APB side first, when it ends normally
      count(error ? "reset_own" : "reset_own_served", ready_edge - first_edge + 1);
      recover();

      // rst_adc_n just after a read's PREADY was sampled, with the next read's setup phase starting there
      shift_adc();
      @(posedge apb_pclk);
      access(10'h000, 0, setup_edge, sample_edge, error);
      fork
        access(10'h000, 1, setup_edge, sample_edge, error);
        adc_reset_at(uniform(0.05, APB_PERIOD - 1.05), first_edge);
      join
      count("reset_previous", ready_edge - first_edge + 1);
      recover();
    end

    foreach (histogram[kind]) begin
      string line;
      line = $sformatf("FIGURE %s", kind);
      foreach (histogram[kind][edges])
        line = {line, $sformatf(" %0d:%0d", edges, histogram[kind][edges])};
      $display("%s", line);
    end
    if (errors == 0)
      $display("apb-timing: done, %0d trials at clk_adc period %0.3f ns", trials, adc_period);
    else
      $display("apb-timing: ERROR: %0d errors", errors);
    $finish;
  end

endmodule
