module lsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_tb_pkg::*;

  localparam int SQ_DEPTH = 18;
  localparam bit [51:0] VPN_BASE = 52'h0_0000_7a31_0;
  localparam int PAGES = 16;
  localparam int ALIAS_PAGE = 15;

  // CLOCK
  real   period_ns = 1.111;
  int    high_ps;
  int    low_ps;
  logic  clk = 1'b0;

  // DUT INPUTS
  logic         rst_n;
  logic         cfg_rst_n;
  logic         div_phase;
  logic         iss_ld0_valid, iss_ld1_valid, iss_st_valid;
  logic [63:0]  iss_ld0_base, iss_ld1_base, iss_st_base;
  logic [63:0]  iss_ld0_offset, iss_ld1_offset, iss_st_offset;
  logic [3:0]   iss_ld0_size, iss_ld1_size, iss_st_size;
  logic         iss_ld0_reverse, iss_ld1_reverse, iss_st_reverse;
  logic         iss_ld0_string, iss_ld1_string;
  logic         iss_ld0_last, iss_ld1_last;
  logic [7:0]   iss_ld0_tag, iss_ld1_tag, iss_st_tag;
  logic [5:0]   iss_ld0_sqid, iss_ld1_sqid, iss_st_sqid;
  logic         std_valid;
  logic [5:0]   std_sqid;
  logic [127:0] std_data;
  logic [39:0]  xlt_ld0_rpn, xlt_ld1_rpn, xlt_st_rpn;
  logic         cmp_commit_valid;
  logic [5:0]   cmp_commit_sqid;
  logic         cmp_flush_valid;
  logic [7:0]   cmp_flush_tag;
  logic [5:0]   cmp_flush_sqid;
  logic         l2_req_ready;
  logic         l2_rfl_valid;
  logic [255:0] l2_rfl_data;
  logic         l2_rfl_id;
  logic         l2_st_ready;
  logic         cfg_awvalid, cfg_wvalid, cfg_bready, cfg_arvalid, cfg_rready;
  logic [11:0]  cfg_awaddr, cfg_araddr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         scan_en;
  logic [7:0]   scan_in;

  // DUT OUTPUTS
  wire          iss_ld0_reject, iss_ld1_reject, iss_st_reject, iss_sq_free;
  wire          res0_valid, res1_valid, res0_replay, res1_replay;
  wire [7:0]    res0_tag, res1_tag;
  wire [127:0]  res0_data, res1_data;
  wire          l2_req_valid;
  wire [51:6]   l2_req_addr;
  wire          l2_req_id;
  wire          l2_rfl_ready;
  wire          l2_st_valid;
  wire [51:4]   l2_st_addr;
  wire [127:0]  l2_st_data;
  wire [15:0]   l2_st_mask;
  wire          cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid;
  wire [1:0]    cfg_bresp, cfg_rresp;
  wire [31:0]   cfg_rdata;
  wire [7:0]    scan_out;

  lsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .div_phase        (div_phase),
    .iss_ld0_valid    (iss_ld0_valid),
    .iss_ld0_base     (iss_ld0_base),
    .iss_ld0_offset   (iss_ld0_offset),
    .iss_ld0_size     (iss_ld0_size),
    .iss_ld0_reverse  (iss_ld0_reverse),
    .iss_ld0_string   (iss_ld0_string),
    .iss_ld0_last     (iss_ld0_last),
    .iss_ld0_tag      (iss_ld0_tag),
    .iss_ld0_sqid     (iss_ld0_sqid),
    .iss_ld0_reject   (iss_ld0_reject),
    .iss_ld1_valid    (iss_ld1_valid),
    .iss_ld1_base     (iss_ld1_base),
    .iss_ld1_offset   (iss_ld1_offset),
    .iss_ld1_size     (iss_ld1_size),
    .iss_ld1_reverse  (iss_ld1_reverse),
    .iss_ld1_string   (iss_ld1_string),
    .iss_ld1_last     (iss_ld1_last),
    .iss_ld1_tag      (iss_ld1_tag),
    .iss_ld1_sqid     (iss_ld1_sqid),
    .iss_ld1_reject   (iss_ld1_reject),
    .iss_st_valid     (iss_st_valid),
    .iss_st_base      (iss_st_base),
    .iss_st_offset    (iss_st_offset),
    .iss_st_size      (iss_st_size),
    .iss_st_reverse   (iss_st_reverse),
    .iss_st_tag       (iss_st_tag),
    .iss_st_sqid      (iss_st_sqid),
    .iss_st_reject    (iss_st_reject),
    .iss_sq_free      (iss_sq_free),
    .std_valid        (std_valid),
    .std_sqid         (std_sqid),
    .std_data         (std_data),
    .xlt_ld0_rpn      (xlt_ld0_rpn),
    .xlt_ld1_rpn      (xlt_ld1_rpn),
    .xlt_st_rpn       (xlt_st_rpn),
    .cmp_commit_valid (cmp_commit_valid),
    .cmp_commit_sqid  (cmp_commit_sqid),
    .cmp_flush_valid  (cmp_flush_valid),
    .cmp_flush_tag    (cmp_flush_tag),
    .cmp_flush_sqid   (cmp_flush_sqid),
    .res0_valid       (res0_valid),
    .res0_tag         (res0_tag),
    .res0_data        (res0_data),
    .res0_replay      (res0_replay),
    .res1_valid       (res1_valid),
    .res1_tag         (res1_tag),
    .res1_data        (res1_data),
    .res1_replay      (res1_replay),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_rfl_valid     (l2_rfl_valid),
    .l2_rfl_ready     (l2_rfl_ready),
    .l2_rfl_data      (l2_rfl_data),
    .l2_rfl_id        (l2_rfl_id),
    .l2_st_valid      (l2_st_valid),
    .l2_st_ready      (l2_st_ready),
    .l2_st_addr       (l2_st_addr),
    .l2_st_data       (l2_st_data),
    .l2_st_mask       (l2_st_mask),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  lsu_ref_model  model;
  lsu_l2_model   l2;
  lsu_axi_master axi;
  lsu_core_model core;
  dut_in_t       drive_in;
  dut_out_t      seen;
  int            cycle;
  string         test_name;
  int unsigned   seed;
  int            cycle_limit;
  bit            finished;

  // RANDOM TRAFFIC KNOBS
  int            gen_load_percent = 70;
  int            gen_pages = 4;
  int            gen_lines = 6;
  int            gen_sets [$];
  int            gen_flush_permille = 0;
  int            gen_split_percent = 4;
  int            gen_cross_percent = 15;
  int            gen_reverse_percent = 20;
  int            gen_window = 24;
  int            gen_rate = 2;
  bit            gen_alias = 1;
  bit            gen_spread;                 // also sets one index bit away from the usual lines
  bit            gen_running;

  // PORT ASSERTIONS
  // These restate the scoreboard's timing rules on the pins, from a few cycles after reset on.
  bit judging;
  bit page_cross_sent [3];

  always @(posedge clk)
    judging <= core != null && core.judge_from != NEVER && cycle > core.judge_from + 2;

  property reject_after_request(logic valid, logic reject);
    @(posedge clk) disable iff (!judging) reject |-> $past(valid, 2);
  endproperty

  property result_after_taken_load(logic valid, logic reject, logic result);
    @(posedge clk) disable iff (!judging)
      result |-> ($past(valid, 9) && !$past(reject, 7)) || ($past(valid, 10) && !$past(reject, 8));
  endproperty

  property inside_page(logic valid, logic [63:0] base, logic [63:0] offset, logic [3:0] size, logic allowed);
    @(posedge clk) disable iff (!judging)
      valid && !allowed |-> {1'b0, 12'(base + offset)} + {9'b0, size} <= 13'd4095;
  endproperty

  assert property (reject_after_request(iss_ld0_valid, iss_ld0_reject))
    else lsu_report::fail("assertion: iss_ld0_reject without a request two cycles before");
  assert property (reject_after_request(iss_ld1_valid, iss_ld1_reject))
    else lsu_report::fail("assertion: iss_ld1_reject without a request two cycles before");
  assert property (reject_after_request(iss_st_valid, iss_st_reject))
    else lsu_report::fail("assertion: iss_st_reject without a request two cycles before");
  assert property (result_after_taken_load(iss_ld0_valid, iss_ld0_reject, res0_valid))
    else lsu_report::fail("assertion: res0_valid without a load taken 9 or 10 cycles before");
  assert property (result_after_taken_load(iss_ld1_valid, iss_ld1_reject, res1_valid))
    else lsu_report::fail("assertion: res1_valid without a load taken 9 or 10 cycles before");
  assert property (inside_page(iss_ld0_valid, iss_ld0_base, iss_ld0_offset, iss_ld0_size, page_cross_sent[0]))
    else lsu_report::fail("assertion: the bench sent a page-crossing load on pipe 0");
  assert property (inside_page(iss_ld1_valid, iss_ld1_base, iss_ld1_offset, iss_ld1_size, page_cross_sent[1]))
    else lsu_report::fail("assertion: the bench sent a page-crossing load on pipe 1");
  assert property (inside_page(iss_st_valid, iss_st_base, iss_st_offset, iss_st_size, page_cross_sent[2]))
    else lsu_report::fail("assertion: the bench sent a page-crossing store");

  // ADDRESSES
  function automatic bit [63:0] va(int page, int offset);
    return {VPN_BASE + 52'(page), 12'(offset)};
  endfunction

  function automatic bit [51:6] line_of(int page, int offset);
    bit [51:0] paddr;
    paddr = model.translate(va(page, offset));
    return paddr[51:6];
  endfunction

  // DRIVE AND SAMPLE
  task automatic apply_inputs();
    rst_n = drive_in.rst_n;
    cfg_rst_n = drive_in.cfg_rst_n;
    div_phase = drive_in.div_phase;
    iss_ld0_valid = drive_in.ld_valid[0];
    iss_ld0_base = drive_in.ld_base[0];
    iss_ld0_offset = drive_in.ld_offset[0];
    iss_ld0_size = drive_in.ld_size[0];
    iss_ld0_reverse = drive_in.ld_reverse[0];
    iss_ld0_string = drive_in.ld_string[0];
    iss_ld0_last = drive_in.ld_last[0];
    iss_ld0_tag = drive_in.ld_tag[0];
    iss_ld0_sqid = drive_in.ld_sqid[0];
    iss_ld1_valid = drive_in.ld_valid[1];
    iss_ld1_base = drive_in.ld_base[1];
    iss_ld1_offset = drive_in.ld_offset[1];
    iss_ld1_size = drive_in.ld_size[1];
    iss_ld1_reverse = drive_in.ld_reverse[1];
    iss_ld1_string = drive_in.ld_string[1];
    iss_ld1_last = drive_in.ld_last[1];
    iss_ld1_tag = drive_in.ld_tag[1];
    iss_ld1_sqid = drive_in.ld_sqid[1];
    iss_st_valid = drive_in.st_valid;
    iss_st_base = drive_in.st_base;
    iss_st_offset = drive_in.st_offset;
    iss_st_size = drive_in.st_size;
    iss_st_reverse = drive_in.st_reverse;
    iss_st_tag = drive_in.st_tag;
    iss_st_sqid = drive_in.st_sqid;
    std_valid = drive_in.std_valid;
    std_sqid = drive_in.std_sqid;
    std_data = drive_in.std_data;
    xlt_ld0_rpn = drive_in.rpn[0];
    xlt_ld1_rpn = drive_in.rpn[1];
    xlt_st_rpn = drive_in.rpn[2];
    cmp_commit_valid = drive_in.commit_valid;
    cmp_commit_sqid = drive_in.commit_sqid;
    cmp_flush_valid = drive_in.flush_valid;
    cmp_flush_tag = drive_in.flush_tag;
    cmp_flush_sqid = drive_in.flush_sqid;
    l2_req_ready = drive_in.l2_req_ready;
    l2_rfl_valid = drive_in.l2_rfl_valid;
    l2_rfl_data = drive_in.l2_rfl_data;
    l2_rfl_id = drive_in.l2_rfl_id;
    l2_st_ready = drive_in.l2_st_ready;
    cfg_awvalid = drive_in.awvalid;
    cfg_awaddr = drive_in.awaddr;
    cfg_wvalid = drive_in.wvalid;
    cfg_wdata = drive_in.wdata;
    cfg_wstrb = drive_in.wstrb;
    cfg_bready = drive_in.bready;
    cfg_arvalid = drive_in.arvalid;
    cfg_araddr = drive_in.araddr;
    cfg_rready = drive_in.rready;
    scan_en = 1'b0;
    scan_in = 8'h00;
    page_cross_sent = drive_in.page_cross;
  endtask

  task automatic sample_outputs();
    seen.reject[0] = iss_ld0_reject;
    seen.reject[1] = iss_ld1_reject;
    seen.reject[2] = iss_st_reject;
    seen.sq_free = iss_sq_free;
    seen.res_valid[0] = res0_valid;
    seen.res_valid[1] = res1_valid;
    seen.res_tag[0] = res0_tag;
    seen.res_tag[1] = res1_tag;
    seen.res_data[0] = res0_data;
    seen.res_data[1] = res1_data;
    seen.res_replay[0] = res0_replay;
    seen.res_replay[1] = res1_replay;
    seen.l2_req_valid = l2_req_valid;
    seen.l2_req_addr = l2_req_addr;
    seen.l2_req_id = l2_req_id;
    seen.l2_rfl_ready = l2_rfl_ready;
    seen.l2_st_valid = l2_st_valid;
    seen.l2_st_addr = l2_st_addr;
    seen.l2_st_data = l2_st_data;
    seen.l2_st_mask = l2_st_mask;
    seen.awready = cfg_awready;
    seen.wready = cfg_wready;
    seen.bvalid = cfg_bvalid;
    seen.bresp = cfg_bresp;
    seen.arready = cfg_arready;
    seen.rvalid = cfg_rvalid;
    seen.rdata = cfg_rdata;
    seen.rresp = cfg_rresp;
  endtask

  // CYCLE LOOP
  // Outputs are sampled at the rising edge that ends a cycle, and inputs for the next cycle are
  // driven 100 ps after it. div_phase is driven high in odd cycles, so its registered copy is high
  // in even cycles and cfg_clk rises at the edges that end them.
  initial begin : cycle_loop
    bit cfg_edge;
    bit rst_n_before;                   // rst_n in the cycle before the one that just ended
    cycle = 0;
    rst_n_before = 1;
    forever begin
      @(posedge clk);
      cfg_edge = cycle > 0 && cycle[0] == 1'b0;
      lsu_report::cycle = cycle;
      sample_outputs();
      if (model != null) begin
        // The refill port takes no beat in a cycle that follows one with rst_n low.
        if (cycle >= l2.judge_from && !rst_n_before && seen.l2_rfl_ready !== 1'b0)
          lsu_report::fail("l2_rfl_ready is high in a cycle after one with rst_n low");
        l2.observe(cycle, seen);
        core.observe(cycle, seen);
        if (l2.reset_now) begin
          l2.reset_now = 0;
          core.set_reset(0, cycle + 1);
        end
        if (cfg_edge)
          axi.observe(cycle, seen);
      end
      rst_n_before = rst_n;
      cycle++;
      lsu_report::cycle = cycle;
      #100ps;
      if (model != null) begin
        check_banks(cycle - 1);
        drive_in.div_phase = cycle[0];
        core.drive(cycle, drive_in);
        l2.drive(cycle, drive_in);
        if (cfg_edge)
          axi.drive(drive_in);
        apply_inputs();
      end
      if (lsu_report::stop_requested && !finished)
        finish_bench();
      if (cycle >= cycle_limit && !finished) begin
        lsu_report::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
        finish_bench();
      end
    end
  end

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // BANK MACROS AND OUTPUT REGISTERS
  // The macro and clock gate models report each edge. A read is either a load pass that was taken
  // three cycles before (four for a second pass) or the read of a read-merge-write, whose write
  // follows at the next edge. The output register loads at the edge after a load read, and only then.
  bit bank_load_read [8];
  bit bank_merge_due [8];
  bit bank_merge_high [8];
  bit [7:0] bank_merge_row [8];
  int bank_reads = 0;
  int bank_merges = 0;
  int bank_output_loads = 0;

  function automatic bit load_pass_reads(int bank, int edge_cycle);
    lsu_slot entry;
    for (int pipe = 0; pipe < 2; pipe++) begin
      entry = core.slot(pipe, edge_cycle - 3);
      if (entry != null && entry.accepted && entry.banks_first[bank])
        return 1;
      entry = core.slot(pipe, edge_cycle - 4);
      if (entry != null && entry.accepted && (entry.line_cross || entry.page_cross) && entry.banks_second[bank])
        return 1;
    end
    return 0;
  endfunction

  task automatic check_banks(int edge_cycle);
    bit judge;
    bit gates;
    bit load_read;
    judge = core.judge_from != NEVER && edge_cycle > core.judge_from + 2;
    gates = lsu_macro_log::gate_models > 0;
    for (int bank = 0; bank < 8; bank++) begin
      load_read = 0;
      if (judge) begin
        if (lsu_macro_log::unknown[bank] || lsu_macro_log::enables[bank] > 1)
          lsu_report::fail($sformatf("bank %0d: %0d macros enabled%0s", bank, lsu_macro_log::enables[bank],
                                     lsu_macro_log::unknown[bank] ? " with an unknown enable, write or row" : ""));
        if (bank_merge_due[bank] && rst_n === 1'b1) begin
          if (!(lsu_macro_log::write[bank] && lsu_macro_log::high[bank] == bank_merge_high[bank]
                && lsu_macro_log::row[bank] == bank_merge_row[bank]))
            lsu_report::fail($sformatf("bank %0d read row %h of its %0s macro for no load, and no merge write followed",
                                       bank, bank_merge_row[bank], bank_merge_high[bank] ? "high" : "low"));
          bank_merges++;
        end
        if (lsu_macro_log::read[bank]) begin
          bank_reads++;
          load_read = load_pass_reads(bank, edge_cycle);
        end
        if (gates && lsu_macro_log::output_load[bank] && !bank_load_read[bank])
          lsu_report::fail($sformatf("bank %0d output register loaded without a load read at the edge before", bank));
        if (gates && !lsu_macro_log::output_load[bank] && bank_load_read[bank])
          lsu_report::fail($sformatf("bank %0d output register did not load after a load read", bank));
        if (lsu_macro_log::output_load[bank])
          bank_output_loads++;
      end
      bank_merge_due[bank] = judge && lsu_macro_log::read[bank] && !load_read;
      bank_merge_high[bank] = lsu_macro_log::high[bank];
      bank_merge_row[bank] = lsu_macro_log::row[bank];
      bank_load_read[bank] = load_read;
    end
    lsu_macro_log::clear();
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic lsu_op load(bit [63:0] address, int size, bit reverse = 0, int pipe = -1);
    lsu_op op;
    op = core.dispatch(0, address, size, reverse, cycle + 1);
    op.pipe = pipe;
    return op;
  endfunction

  task automatic store(output lsu_op op, input bit [63:0] address, input int size, input bit reverse = 0);
    int waited;
    waited = 0;
    while (!core.store_credit()) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        lsu_report::fail("bench: no store queue credit for 2000 cycles");
        finish_bench();
      end
    end
    op = core.dispatch(1, address, size, reverse, cycle + 1);
  endtask

  task automatic wait_done(lsu_op op, int limit = 2000);
    int waited;
    waited = 0;
    while (!(op.is_store ? (op.released || op.flushed) : (op.state == lsu_op::DONE || op.flushed))) begin
      wait_cycles(1);
      if (++waited > limit) begin
        lsu_report::fail($sformatf("%s did not complete within %0d cycles", op.describe(), limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (!(core.idle() && l2.idle() && axi.idle() && !gen_running)) begin
      wait_cycles(1);
      if (++waited > limit) begin
        lsu_report::fail($sformatf("bench did not drain within %0d cycles (%0d ops left, %0d store-throughs due)",
                                   limit, core.window.size(), model.throughs.size()));
        finish_bench();
      end
    end
    if (core.head_count != core.alloc_count)
      lsu_report::fail($sformatf("store queue credits missing after drain: head %0d allocated %0d", core.head_count,
                                 core.alloc_count));
  endtask

  task automatic cfg_write(bit [11:0] addr, bit [31:0] data, int aw_delay = 0, int w_delay = 0,
                           bit [1:0] expected_resp = 2'b00, bit [3:0] strobe = 4'hf);
    int count_before;
    int waited;
    count_before = axi.writes_done;
    axi.write(addr, data, aw_delay, w_delay, strobe);
    waited = 0;
    while (axi.writes_done == count_before) begin
      wait_cycles(1);
      if (++waited > 400) begin
        lsu_report::fail($sformatf("configuration write to %h got no response", addr));
        finish_bench();
      end
    end
    if (axi.last_bresp !== expected_resp)
      lsu_report::fail($sformatf("configuration write to %h answered %0d, expected %0d", addr, axi.last_bresp,
                                 expected_resp));
  endtask

  task automatic cfg_read(output bit [31:0] data, input bit [11:0] addr, input bit [1:0] expected_resp = 2'b00);
    int count_before;
    int waited;
    count_before = axi.reads_done;
    axi.read(addr);
    waited = 0;
    while (axi.reads_done == count_before) begin
      wait_cycles(1);
      if (++waited > 400) begin
        lsu_report::fail($sformatf("configuration read of %h got no response", addr));
        finish_bench();
      end
    end
    if (axi.last_rresp !== expected_resp)
      lsu_report::fail($sformatf("configuration read of %h answered %0d, expected %0d", addr, axi.last_rresp,
                                 expected_resp));
    data = axi.last_rdata;
  endtask

  task automatic cfg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    cfg_read(data, addr);
    if ((data & mask) !== (expected & mask))
      lsu_report::fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  // RANDOM TRAFFIC
  // Loads and stores over a few lines of a few pages, with line-crossing and split accesses.
  // A store that would cross a page goes out as two stores, as dispatch splits it.
  function automatic bit [63:0] random_address(int size, bit allow_page_cross);
    int page;
    int set;
    int offset;
    page = lsu_random::range(0, gen_pages - 1);
    if (gen_alias && lsu_random::chance(5))
      page = ALIAS_PAGE;
    if (gen_sets.size() > 0)
      set = gen_sets[lsu_random::range(0, gen_sets.size() - 1)];
    else if (gen_spread && lsu_random::chance(50))
      set = lsu_random::range(0, gen_lines - 1) ^ (1 << lsu_random::range(0, 5));
    else
      set = lsu_random::range(0, gen_lines - 1);
    offset = set * 64 + lsu_random::range(0, 63);
    if (lsu_random::chance(gen_cross_percent))
      offset = set * 64 + 64 - lsu_random::range(1, size > 1 ? size : 1);
    if (allow_page_cross && lsu_random::chance(gen_split_percent))
      offset = 4096 - lsu_random::range(1, size > 1 ? size : 1);
    offset = offset % 4096;
    if (!allow_page_cross && offset + size > 4095)
      offset = 4095 - size;
    return va(page, offset);
  endfunction

  task automatic random_op();
    lsu_op     op;
    lsu_op     second;
    int        size;
    bit [63:0] address;
    int        first_bytes;
    size = lsu_random::chance(30) ? 15 : lsu_random::range(0, 15);
    if (lsu_random::chance(gen_load_percent)) begin
      address = random_address(size, 1);
      op = load(address, size, lsu_random::chance(gen_reverse_percent));
    end else if (core.store_credit()) begin
      address = random_address(size, 0);
      if (lsu_random::chance(gen_split_percent) && core.alloc_count - core.head_count < SQ_DEPTH - 1 && size > 0) begin
        address = {address[63:12], 12'(4096 - lsu_random::range(1, size))};
        first_bytes = 4096 - int'(address[11:0]);
        store(op, address, first_bytes - 1, 0);
        store(second, address + 64'(first_bytes), size - first_bytes, 0);
        return;
      end
      store(op, address, size, lsu_random::chance(gen_reverse_percent));
      if (lsu_random::chance(20))
        op.data_after_address = 1;
      else if (lsu_random::chance(30))
        op.data_earliest = cycle + lsu_random::range(1, 12);
      if (lsu_random::chance(20))
        op.earliest = cycle + lsu_random::range(1, 8);
    end
  endtask

  // A flush names any op younger than the youngest committed store.
  task automatic random_flush();
    lsu_op candidates [$];
    if (core.flush_point != null)
      return;
    foreach (core.window[index]) begin
      if (core.window[index].is_store && core.window[index].committed)
        candidates.delete();
      else
        candidates.push_back(core.window[index]);
    end
    if (candidates.size() == 0)
      return;
    core.flush_point = candidates[lsu_random::range(0, candidates.size() - 1)];
  endtask

  task automatic traffic(int cycles);
    int stop;
    stop = cycle + cycles;
    gen_running = 1;
    while (cycle < stop) begin
      @(negedge clk);
      if (core.flush_point != null)
        continue;
      if (gen_flush_permille > 0 && lsu_random::range(0, 999) < gen_flush_permille) begin
        random_flush();
        continue;
      end
      repeat (lsu_random::range(0, gen_rate))
        if (core.window.size() < gen_window)
          random_op();
    end
    gen_running = 0;
  endtask

  // RESET
  // The bench itself checks that accesses were presented in the first cycle after rst_n rises and
  // in the first cycle after the walk.
  task automatic core_reset(int length);
    core.set_reset(0, cycle + 1);
    wait_cycles(length);
    release_core_reset();
  endtask

  task automatic release_core_reset();
    int    rise;
    lsu_op first;
    lsu_op after_walk;
    rise = cycle + 1;
    core.set_reset(1, rise);
    first = load(va(0, 64), 7);
    first.earliest = rise;
    after_walk = load(va(1, 72), 7);
    after_walk.earliest = rise + 64;
    fork
      begin
        expect_access(rise);
        expect_access(rise + 64);
      end
    join_none
  endtask

  task automatic expect_access(int target);
    bit presented;
    while (cycle <= target + 2)
      wait_cycles(1);
    presented = 0;
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (core.slot(pipe, target) != null)
        presented = 1;
    if (!presented)
      lsu_report::fail($sformatf("bench: no access presented in cycle %0d after the core reset", target));
  endtask

  // While both resets are low, every L2 valid and ready output and every result is low. The core
  // sees the configuration reset through a register on cfg_clk, so checks start a few cycles in.
  task automatic both_resets_check(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (l2_req_valid !== 1'b0 || l2_rfl_ready !== 1'b0 || l2_st_valid !== 1'b0)
        lsu_report::fail($sformatf("L2 outputs with both resets low: l2_req_valid %b l2_rfl_ready %b l2_st_valid %b",
                                   l2_req_valid, l2_rfl_ready, l2_st_valid));
      if (res0_valid !== 1'b0 || res1_valid !== 1'b0 || iss_sq_free !== 1'b0)
        lsu_report::fail("a result or iss_sq_free is not low with both resets low");
      @(negedge clk);
    end
  endtask

  // FINISH
  task automatic finish_bench();
    finished = 1;
    $display("STATS loads %0d replays %0d rejects %0d flushes %0d refills %0d store-throughs %0d page errors %0d",
             core.loads_done, core.replays, core.rejects, core.flushes, l2.refills, l2.throughs_taken,
             core.page_errors);
    if (lsu_macro_log::sram_models != 16 || lsu_macro_log::unplaced.size() > 0
        || !(lsu_macro_log::gate_models inside {0, 8}))
      lsu_report::fail($sformatf("bank models: %0d macros and %0d output gates found, %0d without a bank number",
                                 lsu_macro_log::sram_models, lsu_macro_log::gate_models,
                                 lsu_macro_log::unplaced.size()));
    $display("BANKS reads %0d merges %0d output loads %0d%0s", bank_reads, bank_merges, bank_output_loads,
             lsu_macro_log::gate_models == 0 ? " (no clock gate models, output loads not checked)" : "");
    if (lsu_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", lsu_report::errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // SETUP
  // Pages 1 to 14 differ from page 0 in one bit of the page number each, spread over all 40 bits,
  // so that tag and forwarding compares meet near misses. The alias page shares page 0's number.
  function automatic void map_pages();
    bit [39:0] base;
    bit [39:0] rpn;
    bit [63:0] address;
    base = 40'(lsu_random::next());
    for (int page = 0; page <= PAGES; page++) begin
      if (page == 0 || page == ALIAS_PAGE)
        rpn = base;
      else if (page < ALIAS_PAGE)
        rpn = base ^ (40'd1 << (page == 14 ? 39 : 3 * page - 2));
      else
        rpn = 40'(lsu_random::next());
      address = va(page, 0);
      model.map_page(address[63:12], rpn);
    end
  endfunction

  initial begin : main
    drive_in.rst_n = 0;
    drive_in.cfg_rst_n = 0;
    drive_in.div_phase = 0;
    finished = 0;
    gen_running = 0;
    apply_inputs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    lsu_report::errors = 0;
    lsu_report::error_limit = 10;
    lsu_report::stop_requested = 0;
    judging = 0;
    lsu_report::trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = test_name == "random" ? $urandom : 1;
    foreach (test_name[index])
      seed = seed * 31 + int'(test_name[index]);
    lsu_random::seed(seed);
    cycle_limit = 20000;

    model = new();
    l2 = new(model);
    axi = new();
    core = new(model, l2, SQ_DEPTH);
    map_pages();
    axi.judge_from = 6;

    // Both resets together at power-up, so that no miss id drains from before it.
    core.rst_level = 0;
    axi.reset_request = 1;
    wait_cycles(8);
    both_resets_check(4);
    axi.reset_request = 0;
    core.judge_from = cycle + 1;
    l2.judge_from = cycle + 1;
    core.set_reset(1, cycle + 1);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "forward":      test_forward();
      "cross":        test_cross();
      "miss":         test_miss();
      "commit_flush": test_commit_flush();
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "parity":       test_parity();
      "config":       test_config();
      "random":       test_random();
      default: lsu_report::fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(20);
    finish_bench();
  end

  `include "lsu_tb_tests.svh"

endmodule
