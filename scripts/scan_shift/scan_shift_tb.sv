module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // The functional inputs are left open: with scan_en high no flop reads its D pin, and every clock gate is open.
  lsu u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .div_phase (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int flops;
  int expected;
  int limit;
  int failures = 0;
  int length [CHAINS];
  logic rest [CHAINS];
  logic [PATTERN_BITS-1:0] pattern;
  logic [7:0] seen [$];

  // ONE SHIFT CYCLE
  // The input changes while the clock is low and the output is sampled just before the rising edge,
  // so a chain of n flops shows an input bit n cycles later.
  task automatic shift(input logic [7:0] value, output logic [7:0] sample);
    scan_in = value;
    #4;
    sample = scan_out;
    #1 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    logic [7:0] sample;
    int cycle;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $error("scan_shift: +flops=N (flops in the netlist) is missing");
      $finish;
    end
    expected = (flops + CHAINS - 1) / CHAINS;
    limit = 2 * expected + 64;

    // FLUSH WITH ZEROS
    for (cycle = 0; cycle < limit; cycle++)
      shift(8'h00, sample);
    for (int chain = 0; chain < CHAINS; chain++) begin
      rest[chain] = sample[chain];
      length[chain] = -1;
      if ($isunknown(sample[chain])) begin
        $error("scan_shift: scan_out[%0d] is %b after %0d cycles of zeros", chain, sample[chain], limit);
        failures++;
      end
    end

    // WALKING ONE
    seen.delete();
    shift(8'hff, sample);
    seen.push_back(sample);
    for (cycle = 1; cycle < limit; cycle++) begin
      shift(8'h00, sample);
      seen.push_back(sample);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int pulses = 0;
      for (int index = 0; index < seen.size(); index++) begin
        if (seen[index][chain] !== rest[chain]) begin
          if (length[chain] < 0) length[chain] = index;
          pulses++;
        end
      end
      if (length[chain] < 0) begin
        $error("scan_shift: chain %0d never showed the walking one in %0d cycles", chain, limit);
        failures++;
      end else if (pulses != 1) begin
        $error("scan_shift: chain %0d showed the walking one in %0d cycles, expected one", chain, pulses);
        failures++;
      end else if (rest[chain] !== 1'(length[chain] % 2)) begin
        // Every scan flop drives the chain from QN, so a chain of odd length returns ones after zeros.
        $error("scan_shift: chain %0d of %0d flops rests at %b after zeros, so its inversions do not match its length",
               chain, length[chain], rest[chain]);
        failures++;
      end
    end

    // ALTERNATING AND PSEUDO-RANDOM PATTERN
    for (int index = 0; index < PATTERN_BITS; index++)
      pattern[index] = index < 32 ? index[0] : 1'($urandom_range(1));
    seen.delete();
    for (cycle = 0; cycle < PATTERN_BITS + limit; cycle++) begin
      shift(cycle < PATTERN_BITS ? {8{pattern[cycle]}} : 8'h00, sample);
      seen.push_back(sample);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      if (length[chain] < 0) continue;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (seen[index + length[chain]][chain] !== (pattern[index] ^ rest[chain])) mismatches++;
      end
      if (mismatches > 0) begin
        $error("scan_shift: chain %0d returned %0d of %0d pattern bits wrong", chain, mismatches, PATTERN_BITS);
        failures++;
      end
    end

    // LENGTHS AGAINST THE NETLIST
    begin
      automatic int shortest = limit;
      automatic int longest = 0;
      automatic int total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %0d length %0d (expected %0d)", chain, length[chain], expected);
        if (length[chain] < 0) continue;
        total += length[chain];
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
        if (10 * length[chain] < 9 * expected || 10 * length[chain] > 11 * expected) begin
          $error("scan_shift: chain %0d has %0d flops, more than 10%% away from %0d", chain, length[chain], expected);
          failures++;
        end
      end
      if (10 * (longest - shortest) > shortest) begin
        $error("scan_shift: chains of %0d to %0d flops differ by more than 10%%", shortest, longest);
        failures++;
      end
      if (total != flops) begin
        $error("scan_shift: the chains shift %0d flops, the netlist has %0d", total, flops);
        failures++;
      end
      $display("scan_shift: %0d chains, %0d to %0d flops, %0d of %0d flops shifted",
               CHAINS, shortest, longest, total, flops);
    end

    if (failures == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL: %0d faults", failures);
    $finish;
  end

endmodule
