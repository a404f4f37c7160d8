// Scan shift driver and checker

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_REPORTS = 4;
  localparam logic [7:0] BASE = 8'b0011_0101;

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [31:0] table_words [2*CHAINS];
  string table_file;
  int cycles;
  int failures;

  // Pattern of one chain: 0011 0101 rotated by the chain's index over the chain and 8 bits more, then a
  // walking one, then zeros. The rotation and the one's offset differ between neighbouring chains, so
  // two swapped chains of one length are told apart.
  function automatic logic pattern_bit(int chain, int position);
    int length = lengths[chain];
    int walking = position - (length + 8);
    if (position < 0) begin
      return 1'b0;
    end
    if (walking < 0) begin
      return BASE[7 - ((position + chain) % 8)];
    end
    return walking == chain % 8;
  endfunction

  function automatic int pattern_length(int chain);
    return 2 * lengths[chain] + 16;
  endfunction

  // Read the chain table
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("scan: no +chains=FILE given");
      $finish;
    end
    for (int word = 0; word < 2 * CHAINS; word++) begin
      table_words[word] = 'x;
    end
    $readmemh(table_file, table_words);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2*chain]) || table_words[2*chain] == 0) begin
        $error("scan: %s gives no length for chain %0d", table_file, chain);
        $finish;
      end
      lengths[chain] = table_words[2*chain];
      inverted[chain] = table_words[2*chain + 1][0];
      errors[chain] = 0;
      checked[chain] = 0;
      cycles = (pattern_length(chain) + lengths[chain] > cycles) ? pattern_length(chain) + lengths[chain] : cycles;
    end
    $display("scan: %0d chains, %0d shift cycles", CHAINS, cycles);
  end

  // Shift: the data for each rising edge is set at the falling edge before it, and scan_out is compared at
  // the falling edge after it
  initial begin
    scan_in = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edge_count - lengths[chain];
        if (position >= 0 && position < pattern_length(chain)) begin
          automatic logic expected = pattern_bit(chain, position) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MAX_REPORTS) begin
              $display("scan: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                       chain, position, edge_count, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
      if (edge_count % 500 == 0) begin
        $display("scan: %0d of %0d cycles shifted", edge_count, cycles);
      end
    end

    // Report chain by chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != pattern_length(chain)) begin
        failures++;
        $display("scan: chain %2d, %4d flops: FAIL, %0d of %0d bits wrong", chain, lengths[chain],
                 errors[chain], checked[chain]);
      end else begin
        $display("scan: chain %2d, %4d flops: %0d bits shifted through and checked", chain, lengths[chain],
                 checked[chain]);
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
