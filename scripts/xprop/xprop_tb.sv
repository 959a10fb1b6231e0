module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNKNOWN_CYCLES = 2;     // every input unknown, resets included
  localparam int RESET_CYCLES = 16;      // both resets low
  localparam int SETTLE_CYCLES = 8;      // reset cycles before the first check
  localparam int IDLE_CYCLES = 100;      // after release, tag walk included
  localparam int TRAFFIC_CYCLES = 500;   // requests on every port
  localparam int DRAIN_CYCLES = 100;     // L2 still answered, no new requests
  parameter int SQ_DEPTH = 18;           // must match the design's

  logic         clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         div_phase;
  logic         iss_ld0_valid, iss_ld0_reverse, iss_ld0_string, iss_ld0_last;
  logic [63:0]  iss_ld0_base, iss_ld0_offset;
  logic [3:0]   iss_ld0_size;
  logic [7:0]   iss_ld0_tag;
  logic [5:0]   iss_ld0_sqid;
  logic         iss_ld0_reject;
  logic         iss_ld1_valid, iss_ld1_reverse, iss_ld1_string, iss_ld1_last;
  logic [63:0]  iss_ld1_base, iss_ld1_offset;
  logic [3:0]   iss_ld1_size;
  logic [7:0]   iss_ld1_tag;
  logic [5:0]   iss_ld1_sqid;
  logic         iss_ld1_reject;
  logic         iss_st_valid, iss_st_reverse;
  logic [63:0]  iss_st_base, iss_st_offset;
  logic [3:0]   iss_st_size;
  logic [7:0]   iss_st_tag;
  logic [5:0]   iss_st_sqid;
  logic         iss_st_reject;
  logic         iss_sq_free;
  logic         std_valid;
  logic [5:0]   std_sqid;
  logic [127:0] std_data;
  logic [39:0]  xlt_ld0_rpn, xlt_ld1_rpn, xlt_st_rpn;
  logic         cmp_commit_valid, cmp_flush_valid;
  logic [5:0]   cmp_commit_sqid, cmp_flush_sqid;
  logic [7:0]   cmp_flush_tag;
  logic         res0_valid, res0_replay, res1_valid, res1_replay;
  logic [7:0]   res0_tag, res1_tag;
  logic [127:0] res0_data, res1_data;
  logic         l2_req_valid, l2_req_ready, l2_req_id;
  logic [51:6]  l2_req_addr;
  logic         l2_rfl_valid, l2_rfl_ready, l2_rfl_id;
  logic [255:0] l2_rfl_data;
  logic         l2_st_valid, l2_st_ready;
  logic [51:4]  l2_st_addr;
  logic [127:0] l2_st_data;
  logic [15:0]  l2_st_mask;
  logic         cfg_awvalid, cfg_awready, cfg_wvalid, cfg_wready, cfg_bvalid, cfg_bready;
  logic         cfg_arvalid, cfg_arready, cfg_rvalid, cfg_rready;
  logic [11:0]  cfg_awaddr, cfg_araddr;
  logic [31:0]  cfg_wdata, cfg_rdata;
  logic [3:0]   cfg_wstrb;
  logic [1:0]   cfg_bresp, cfg_rresp;
  logic         scan_en;
  logic [7:0]   scan_in, scan_out;

  lsu u_dut (.*);

  // CONTROL OUTPUTS
  // Every output that is not a data or address payload.
  localparam int CONTROLS = 19;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{
    "iss_ld0_reject", "iss_ld1_reject", "iss_st_reject", "iss_sq_free",
    "res0_valid", "res0_replay", "res1_valid", "res1_replay",
    "l2_req_valid", "l2_rfl_ready", "l2_st_valid",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp", "cfg_arready", "cfg_rvalid", "cfg_rresp",
    "scan_out"};
  assign control = {
    $isunknown(iss_ld0_reject), $isunknown(iss_ld1_reject), $isunknown(iss_st_reject), $isunknown(iss_sq_free),
    $isunknown(res0_valid), $isunknown(res0_replay), $isunknown(res1_valid), $isunknown(res1_replay),
    $isunknown(l2_req_valid), $isunknown(l2_rfl_ready), $isunknown(l2_st_valid),
    $isunknown(cfg_awready), $isunknown(cfg_wready), $isunknown(cfg_bvalid), $isunknown(cfg_bresp),
    $isunknown(cfg_arready), $isunknown(cfg_rvalid), $isunknown(cfg_rresp),
    $isunknown(scan_out)};

  // IDLE INPUTS
  task automatic drive_idle();
    {iss_ld0_valid, iss_ld0_reverse, iss_ld0_string, iss_ld0_last, iss_ld0_base, iss_ld0_offset} = '0;
    {iss_ld0_size, iss_ld0_tag, iss_ld0_sqid} = '0;
    {iss_ld1_valid, iss_ld1_reverse, iss_ld1_string, iss_ld1_last, iss_ld1_base, iss_ld1_offset} = '0;
    {iss_ld1_size, iss_ld1_tag, iss_ld1_sqid} = '0;
    {iss_st_valid, iss_st_reverse, iss_st_base, iss_st_offset, iss_st_size, iss_st_tag, iss_st_sqid} = '0;
    {std_valid, std_sqid, std_data} = '0;
    {xlt_ld0_rpn, xlt_ld1_rpn, xlt_st_rpn} = '0;
    {cmp_commit_valid, cmp_commit_sqid, cmp_flush_valid, cmp_flush_tag, cmp_flush_sqid} = '0;
    {l2_req_ready, l2_rfl_valid, l2_rfl_id, l2_rfl_data, l2_st_ready} = '0;
    {cfg_awvalid, cfg_awaddr, cfg_wvalid, cfg_wdata, cfg_wstrb, cfg_bready} = '0;
    {cfg_arvalid, cfg_araddr, cfg_rready} = '0;
    {scan_en, scan_in} = '0;
  endtask

  task automatic drive_unknown();
    {iss_ld0_valid, iss_ld0_reverse, iss_ld0_string, iss_ld0_last, iss_ld0_base, iss_ld0_offset} = 'x;
    {iss_ld0_size, iss_ld0_tag, iss_ld0_sqid} = 'x;
    {iss_ld1_valid, iss_ld1_reverse, iss_ld1_string, iss_ld1_last, iss_ld1_base, iss_ld1_offset} = 'x;
    {iss_ld1_size, iss_ld1_tag, iss_ld1_sqid} = 'x;
    {iss_st_valid, iss_st_reverse, iss_st_base, iss_st_offset, iss_st_size, iss_st_tag, iss_st_sqid} = 'x;
    {std_valid, std_sqid, std_data} = 'x;
    {xlt_ld0_rpn, xlt_ld1_rpn, xlt_st_rpn} = 'x;
    {cmp_commit_valid, cmp_commit_sqid, cmp_flush_valid, cmp_flush_tag, cmp_flush_sqid} = 'x;
    {l2_req_ready, l2_rfl_valid, l2_rfl_id, l2_rfl_data, l2_st_ready} = 'x;
    {cfg_awvalid, cfg_awaddr, cfg_wvalid, cfg_wdata, cfg_wstrb, cfg_bready} = 'x;
    {cfg_arvalid, cfg_araddr, cfg_rready} = 'x;
    {scan_en, scan_in} = 'x;
    {rst_n, cfg_rst_n} = 'x;
  endtask

  // CLOCK
  // The parent toggles div_phase every core cycle.
  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    if (!$isunknown(div_phase)) div_phase <= ~div_phase;
  end

  int cycle = 0;                         // counted from the first unknown cycle

  // TRAFFIC
  // Ten lines share set 5, so the eight ways fill and victims are chosen, and six more lie in sets 6 to 8.
  // Loads go on both pipes in every cycle. Stores are resent until taken, commits follow every eight cycles.
  localparam int LINES = 16;
  bit traffic_on = 1'b0;
  bit requests_on = 1'b0;
  logic [39:0] line_rpn [LINES];
  logic [11:0] line_offset [LINES];

  initial begin
    for (int line = 0; line < LINES; line++) begin
      if (line < 10) begin
        line_rpn[line] = 40'h100 + 40'(line);
        line_offset[line] = 12'(5 * 64);
      end else begin
        line_rpn[line] = 40'h200 + 40'(line % 2);
        line_offset[line] = 12'((6 + line % 3) * 64);
      end
    end
  end

  function automatic logic [5:0] next_sqid(logic [5:0] sqid);
    if (sqid[4:0] == 5'(SQ_DEPTH - 1)) return {~sqid[5], 5'd0};
    return sqid + 6'd1;
  endfunction

  // Every access stays inside its page. A load may cross into the next line.
  task automatic pick_access(output logic [63:0] base, output logic [3:0] size, output logic [39:0] rpn);
    int line = $urandom_range(LINES - 1);
    base = {52'h7f000 + 52'(line), line_offset[line]} + 64'($urandom_range(60));
    size = 4'($urandom_range(15));
    rpn = line_rpn[line];
  endtask

  logic [39:0] ld0_rpn_next, ld1_rpn_next, st_rpn_next;
  logic [7:0]  load_tag = 8'd0;
  logic [5:0]  alloc_sqid = 6'd0;        // next position to allocate
  logic [5:0]  commit_sqid = 6'd0;       // first store not yet taken
  int          credits = SQ_DEPTH;
  bit          store_waiting = 1'b0;     // a store is held until its reject is seen
  int          store_sent_cycle;
  logic [63:0] store_base;
  logic [3:0]  store_size;
  logic [39:0] store_rpn;
  logic [5:0]  store_sqid;
  int          stores_taken = 0;
  int          loads_sent = 0;

  always @(negedge clk) begin
    if (traffic_on) begin
      {iss_ld0_valid, iss_ld1_valid, iss_st_valid, std_valid, cmp_commit_valid} = '0;

      // translation of the previous cycle's requests
      xlt_ld0_rpn = ld0_rpn_next;
      xlt_ld1_rpn = ld1_rpn_next;
      xlt_st_rpn = st_rpn_next;

      // store queue credits
      if (iss_sq_free === 1'b1) credits++;

      // outcome of the store sent two cycles ago
      if (store_waiting && cycle == store_sent_cycle + 2 && iss_st_reject === 1'b0) begin
        store_waiting = 1'b0;
        stores_taken++;
        commit_sqid = next_sqid(store_sqid);
      end

      if (requests_on) begin
        iss_ld0_valid = 1'b1;
        pick_access(iss_ld0_base, iss_ld0_size, ld0_rpn_next);
        iss_ld0_reverse = 1'($urandom_range(1));
        iss_ld0_tag = load_tag;
        iss_ld0_sqid = alloc_sqid;
        iss_ld1_valid = 1'b1;
        pick_access(iss_ld1_base, iss_ld1_size, ld1_rpn_next);
        iss_ld1_reverse = 1'($urandom_range(1));
        iss_ld1_tag = load_tag + 8'd1;
        iss_ld1_sqid = alloc_sqid;
        load_tag += 8'd2;
        loads_sent += 2;

        // new store, its data sent with the first try
        if (!store_waiting && credits > 0) begin
          pick_access(store_base, store_size, store_rpn);
          store_base[5:0] = 6'($urandom_range(48));
          store_sqid = alloc_sqid;
          alloc_sqid = next_sqid(alloc_sqid);
          credits--;
          std_valid = 1'b1;
          std_sqid = store_sqid;
          std_data = {$urandom, $urandom, $urandom, $urandom};
          store_waiting = 1'b1;
          store_sent_cycle = cycle - 2;
        end
        if (store_waiting && cycle == store_sent_cycle + 2) begin
          iss_st_valid = 1'b1;
          iss_st_base = store_base;
          iss_st_size = store_size;
          iss_st_reverse = 1'($urandom_range(1));
          iss_st_tag = load_tag;
          iss_st_sqid = store_sqid;
          st_rpn_next = store_rpn;
          store_sent_cycle = cycle;
        end
      end

      if (cycle % 8 == 0 && commit_sqid != cmp_commit_sqid) begin
        cmp_commit_valid = 1'b1;
        cmp_commit_sqid = commit_sqid;
      end
    end
  end

  // L2
  // Miss requests are answered after six cycles with two refill beats. The ready inputs drop in one
  // cycle of four, so a held request and a held refill beat are seen too.
  localparam int REFILL_DELAY = 6;
  int  miss_id [$];
  int  miss_due [$];
  bit  request_taken = 1'b0;
  bit  beat_taken = 1'b0;
  int  refill_beat = 0;
  int  misses = 0;
  int  refills = 0;
  int  store_throughs = 0;
  int  results = 0;
  int  replays = 0;

  always @(posedge clk) begin
    request_taken = l2_req_valid === 1'b1 && l2_req_ready === 1'b1;
    beat_taken = l2_rfl_valid === 1'b1 && l2_rfl_ready === 1'b1;
    if (l2_st_valid === 1'b1 && l2_st_ready === 1'b1) store_throughs++;
    if (res0_valid === 1'b1 && res0_replay === 1'b0) results++;
    if (res1_valid === 1'b1 && res1_replay === 1'b0) results++;
    if (res0_valid === 1'b1 && res0_replay === 1'b1) replays++;
    if (res1_valid === 1'b1 && res1_replay === 1'b1) replays++;
    if (request_taken) begin
      miss_id.push_back(int'(l2_req_id));
      miss_due.push_back(cycle + REFILL_DELAY);
      misses++;
    end
  end

  always @(negedge clk) begin
    if (traffic_on) begin
      if (beat_taken) begin
        beat_taken = 1'b0;
        if (refill_beat == 1) begin
          l2_rfl_valid = 1'b0;
          refill_beat = 0;
          refills++;
          void'(miss_id.pop_front());
          void'(miss_due.pop_front());
        end else begin
          refill_beat = 1;
          l2_rfl_data = {8{$urandom}};
        end
      end
      if (!l2_rfl_valid && miss_id.size() > 0 && cycle >= miss_due[0]) begin
        l2_rfl_valid = 1'b1;
        l2_rfl_id = miss_id[0][0];
        l2_rfl_data = {8{$urandom}};
      end
      l2_req_ready = $urandom_range(3) != 0;
      l2_st_ready = $urandom_range(3) != 0;
    end
  end

  // SEQUENCE
  int checked = 0;
  int failures = 0;
  bit scan_out_is_data;
  bit checking = 1'b0;
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];

  // The design's own assertions are off while its inputs are unknown, ahead of the resets.
  initial begin
    $assertoff;
    drive_unknown();
    div_phase = 1'bx;
    repeat (UNKNOWN_CYCLES) @(negedge clk);

    drive_idle();
    div_phase = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $asserton;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_arvalid = 1'b1;
    repeat (2) @(negedge clk);
    cfg_arvalid = 1'b0;
    repeat (IDLE_CYCLES - 2) @(negedge clk);
    traffic_on = 1'b1;
    requests_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    requests_on = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    // With +scan_out_is_data (a routed netlist, whose scan_out is the last flop of each chain) scan_out is
    // reported but not judged: in functional mode scan_en is low and scan_out carries a flop's data, which
    // no neighbour reads as a control; only in shift mode, after a flush of the chains, is it read.
    scan_out_is_data = $test$plusargs("scan_out_is_data");
    for (int index = 0; index < CONTROLS; index++) begin
      if (scan_out_is_data && control_name[index] == "scan_out") begin
        if (unknown_cycles[index] > 0)
          $display("xprop: scan_out unknown in %0d of %0d checked cycles, cycles %0d to %0d after the resets fell (reported, not judged: the last flop of each chain, data in functional mode)",
                   unknown_cycles[index], checked, first_unknown[index], last_unknown[index]);
        else
          $display("xprop: scan_out known in every checked cycle (reported, not judged)");
      end else if (unknown_cycles[index] > 0) begin
        failures++;
        $display("xprop: %s unknown in %0d of %0d checked cycles, cycles %0d to %0d after the resets fell",
                 control_name[index], unknown_cycles[index], checked, first_unknown[index], last_unknown[index]);
      end
    end
    $display("xprop: %0d control outputs checked in %0d cycles, from cycle %0d of the reset through %0d idle cycles, %0d of traffic and %0d of drain",
             CONTROLS, checked, SETTLE_CYCLES, IDLE_CYCLES, TRAFFIC_CYCLES, DRAIN_CYCLES);
    $display("xprop: traffic of %0d loads, %0d results, %0d replays, %0d stores taken, %0d miss requests, %0d refills, %0d store-throughs",
             loads_sent, results, replays, stores_taken, misses, refills, store_throughs);
    if (results == 0 || misses == 0 || refills == 0 || stores_taken == 0 || store_throughs == 0) begin
      failures++;
      $display("xprop: the traffic did not reach the cache, the L2 and the store queue");
    end
    if (failures == 0) $display("XPROP PASS");
    else $error("XPROP FAIL: %0d control outputs were unknown", failures);
    $finish;
  end

  // CHECK
  // Outputs are sampled just before each rising edge.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      #0.5;
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[CONTROLS-1-index]) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle - UNKNOWN_CYCLES;
          last_unknown[index] = cycle - UNKNOWN_CYCLES;
          unknown_cycles[index]++;
        end
      end
    end
  end

endmodule
