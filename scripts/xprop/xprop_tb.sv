module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNKNOWN_CYCLES = 2;     // every input unknown, resets included
  localparam int RESET_CYCLES = 16;      // both resets low
  localparam int SETTLE_CYCLES = 8;      // reset cycles before the first check
  localparam int IDLE_CYCLES = 400;      // after release, tag walk included
  localparam int TRAFFIC_CYCLES = 100;   // after the first requests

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
  // Every output that is not a data or address payload. The ready inputs stay low, so a register that
  // only a handshake would clear keeps an unknown value where its reset is missing.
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

  // FIRST REQUESTS
  // One request on each issue port, store data and a configuration read. A register that only a request
  // reads, such as a walk counter, is seen only then.
  task automatic first_requests();
    iss_ld0_valid = 1'b1;
    iss_ld0_base = 64'h1000;
    iss_ld0_size = 4'd7;
    iss_ld0_tag = 8'd1;
    iss_ld1_valid = 1'b1;
    iss_ld1_base = 64'h2048;
    iss_ld1_size = 4'd7;
    iss_ld1_tag = 8'd2;
    iss_st_valid = 1'b1;
    iss_st_base = 64'h3090;
    iss_st_size = 4'd7;
    iss_st_tag = 8'd3;
    std_valid = 1'b1;
    std_data = 128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff;
    cfg_arvalid = 1'b1;
    @(negedge clk);
    {iss_ld0_valid, iss_ld1_valid, iss_st_valid, std_valid} = '0;
    xlt_ld0_rpn = 40'h12345;
    xlt_ld1_rpn = 40'h12345;
    xlt_st_rpn = 40'h12345;
    @(negedge clk);
    cfg_arvalid = 1'b0;
  endtask

  // CLOCK
  // The parent toggles div_phase every core cycle.
  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    if (!$isunknown(div_phase)) div_phase <= ~div_phase;
  end

  // SEQUENCE
  int cycle = 0;
  int checked = 0;
  int failures = 0;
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
    repeat (IDLE_CYCLES) @(negedge clk);
    first_requests();
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        failures++;
        $display("xprop: %s unknown in %0d of %0d checked cycles, cycles %0d to %0d after the resets fell",
                 control_name[index], unknown_cycles[index], checked, first_unknown[index], last_unknown[index]);
      end
    end
    $display("xprop: %0d control outputs checked in %0d cycles, from cycle %0d of the reset through %0d idle cycles and %0d after the first requests",
             CONTROLS, checked, SETTLE_CYCLES, IDLE_CYCLES, TRAFFIC_CYCLES);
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
