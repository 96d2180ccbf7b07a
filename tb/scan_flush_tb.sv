// Scan chain flush of the placed netlist

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 512;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD_NS = 25.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional inputs stay open: every flop takes its scan input in shift.
  stpb_cluster dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run at the shift period with rising edges aligned
  always #(HALF_PERIOD_NS) begin
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  string clock_name [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  // Read the chain table from plusargs
  task automatic read_chains();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      key = $sformatf("chain_length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: no valid +chain_length%0d", chain);
        $fatal(1);
      end
      key = $sformatf("chain_clock%0d=%%s", chain);
      if (!$value$plusargs(key, clock_name[chain]) ||
          !(clock_name[chain] inside {"core_clk", "cfg_clk"})) begin
        $display("SCAN FLUSH FAIL: no valid +chain_clock%0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: chain of %0d flops exceeds the bench limit", longest);
      $fatal(1);
    end
  endtask

  // Fill each chain's pattern from its own seed
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  // Count the bits that differ from the pattern delayed by a given number of cycles
  function automatic int mismatches(int chain, int delay, output int compared, output int first);
    int count = 0;
    compared = 0;
    first = -1;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      compared++;
      if (observed[chain][cycle] != pattern[chain][cycle - delay]) begin
        if (first < 0) first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  // Look for the delay that the chain shows instead
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay <= cycles - 64; delay++) begin
      int compared;
      int first;
      if (mismatches(chain, delay, compared, first) == 0) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failed = 0;

    read_chains();
    make_patterns();
    $display("scan flush: shifting %0d cycles of 50 ns into %0d chains", cycles, CHAINS);

    // Drive each bit after a falling edge and sample scan_out in the same step. A bit
    // driven at cycle n reaches the end of a chain of L flops at cycle n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan flush: cycle %0d of %0d", cycle, cycles);
    end

    // Judge every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int first;
      int count;
      count = mismatches(chain, length[chain], compared, first);
      if (count == 0 && compared >= MARGIN) begin
        $display("chain %2d %-8s length %4d: PASS, %0d bits matched", chain, clock_name[chain],
                 length[chain], compared);
      end else begin
        int found;
        found = matching_delay(chain);
        failed++;
        $display("chain %2d %-8s length %4d: FAIL, %0d of %0d bits differ, first at cycle %0d, %s",
                 chain, clock_name[chain], length[chain], count, compared, first,
                 found > 0 ? $sformatf("the output matches a length of %0d", found)
                           : "the output matches no length");
      end
    end

    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d of %0d chains", CHAINS, CHAINS);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule

// The SRAMs lie off every chain, so a stub with quiet outputs stands in for them
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output [31:0] dout1
);

  assign dout0 = '0;
  assign dout1 = '0;

endmodule
