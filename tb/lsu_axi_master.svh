class lsu_axi_master;

  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        aw_delay;                // cfg_clk edges before awvalid rises
    int        w_delay;                 // cfg_clk edges before wvalid rises
  } request_t;

  // KNOBS
  int        ready_percent = 60;        // bready and rready
  bit        reset_request;             // hold cfg_rst_n low

  // PORT STATE, AS DRIVEN UP TO THE NEXT CFG_CLK EDGE
  bit        cfg_rst_n;
  bit        awvalid;
  bit        wvalid;
  bit        bready;
  bit        arvalid;
  bit        rready;

  // SLAVE STATE AS THE PORT RULES FIX IT
  bit        address_held;
  bit        data_held;
  bit        response_waiting;
  bit        read_waiting;
  bit [1:0]  held_bresp;
  bit [1:0]  held_rresp;
  bit [31:0] held_rdata;
  bit        rdata_known;
  bit        state_known;

  // WRITE AND READ CHANNELS, EACH ONE TRANSACTION AT A TIME
  request_t  write_queue [$];
  request_t  read_queue [$];
  request_t  write_current;
  request_t  read_current;
  bit        write_busy;
  bit        read_busy;
  int        write_edges;
  bit        aw_done;
  bit        w_done;
  bit        ar_done;
  int        judge_from = NEVER;

  // RESULTS
  int        writes_done;
  int        reads_done;
  bit [1:0]  last_bresp;
  bit [1:0]  last_rresp;
  bit [31:0] last_rdata;

  // Only the four register addresses answer OKAY, and SLVERR reads return 0.
  function bit [1:0] resp_for(bit [11:0] addr);
    return addr < 12'h010 && addr[1:0] == 2'b00 ? 2'b00 : 2'b10;
  endfunction

  function bit [31:0] unused_bits(bit [11:0] addr);
    case (addr)
      12'h000: return 32'h0;
      12'h004: return 32'hffff_fff8;
      12'h008: return 32'hffff_00fc;
      12'h00c: return 32'hff00_f000;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // OUTPUTS AT A CFG_CLK EDGE
  function void observe(int cycle, dut_out_t out);
    if (cycle < judge_from)
      return;
    lsu_report::note($sformatf("AXI edge: rst_n %0d aw %0d/%0d w %0d/%0d b %0d/%0d resp %0d ar %0d/%0d r %0d/%0d data %h",
                               cfg_rst_n, awvalid, out.awready, wvalid, out.wready, out.bvalid, bready, out.bresp,
                               arvalid, out.arready, out.rvalid, rready, out.rdata));
    if ($isunknown({out.awready, out.wready, out.bvalid, out.arready, out.rvalid})) begin
      lsu_report::fail("an AXI4-Lite ready or valid output is unknown");
      return;
    end

    // RESET
    // The ready and valid outputs are gated by cfg_rst_n, so they are low from the first cycle of the reset.
    if (!cfg_rst_n) begin
      if (out.awready || out.wready || out.bvalid || out.arready || out.rvalid)
        lsu_report::fail("an AXI4-Lite ready or valid output is high during the configuration reset");
      address_held = 0;
      data_held = 0;
      response_waiting = 0;
      read_waiting = 0;
      state_known = 1;
      if (write_busy) begin
        write_busy = 0;
        writes_done++;
        last_bresp = 2'b11;
      end
      if (read_busy) begin
        read_busy = 0;
        reads_done++;
        last_rresp = 2'b11;
      end
      return;
    end

    // OUTPUTS AGAINST THE SLAVE STATE
    if (state_known) begin
      if (out.awready !== (!address_held && !response_waiting))
        lsu_report::fail($sformatf("cfg_awready is %0d with address held %0d, response waiting %0d", out.awready,
                                   address_held, response_waiting));
      if (out.wready !== (!data_held && !response_waiting))
        lsu_report::fail($sformatf("cfg_wready is %0d with data held %0d, response waiting %0d", out.wready,
                                   data_held, response_waiting));
      if (out.bvalid !== response_waiting)
        lsu_report::fail($sformatf("cfg_bvalid is %0d, expected %0d", out.bvalid, response_waiting));
      else if (response_waiting && out.bresp !== held_bresp)
        lsu_report::fail($sformatf("cfg_bresp is %0d, expected %0d", out.bresp, held_bresp));
      if (out.arready !== !read_waiting)
        lsu_report::fail($sformatf("cfg_arready is %0d with a read response waiting %0d", out.arready, read_waiting));
      if (out.rvalid !== read_waiting)
        lsu_report::fail($sformatf("cfg_rvalid is %0d, expected %0d", out.rvalid, read_waiting));
      else if (read_waiting && out.rresp !== held_rresp)
        lsu_report::fail($sformatf("cfg_rresp is %0d, expected %0d", out.rresp, held_rresp));
      else if (read_waiting && rdata_known && out.rdata !== held_rdata)
        lsu_report::fail("cfg_rdata changed before it was taken");
    end

    // RESPONSES
    if (out.bvalid && bready) begin
      response_waiting = 0;
      if (write_busy && aw_done && w_done) begin
        last_bresp = out.bresp;
        if (out.bresp !== resp_for(write_current.addr))
          lsu_report::fail($sformatf("write to %h answered %0d", write_current.addr, out.bresp));
        writes_done++;
        write_busy = 0;
      end else
        lsu_report::fail("write response without a write");
    end
    if (out.rvalid && rready) begin
      read_waiting = 0;
      if (read_busy && ar_done) begin
        last_rresp = out.rresp;
        last_rdata = out.rdata;
        if ($isunknown(out.rdata))
          lsu_report::fail($sformatf("read of %h returned unknown data", read_current.addr));
        if (out.rresp !== resp_for(read_current.addr))
          lsu_report::fail($sformatf("read of %h answered %0d", read_current.addr, out.rresp));
        if ((out.rdata & unused_bits(read_current.addr)) !== 0)
          lsu_report::fail($sformatf("read of %h returned %h with unused bits set", read_current.addr, out.rdata));
        reads_done++;
        read_busy = 0;
      end else
        lsu_report::fail("read data without a read");
    end
    if (read_waiting && out.rvalid && !rdata_known) begin
      held_rdata = out.rdata;
      rdata_known = 1;
    end

    // REQUESTS TAKEN AT THIS EDGE
    if (awvalid && out.awready) begin
      aw_done = 1;
      address_held = 1;
    end
    if (wvalid && out.wready) begin
      w_done = 1;
      data_held = 1;
    end
    if (address_held && data_held) begin
      address_held = 0;
      data_held = 0;
      response_waiting = 1;
      held_bresp = resp_for(write_current.addr);
    end
    if (arvalid && out.arready) begin
      ar_done = 1;
      read_waiting = 1;
      rdata_known = 0;
      held_rresp = resp_for(read_current.addr);
    end
  endfunction

  // INPUTS UP TO THE NEXT CFG_CLK EDGE
  function void drive(ref dut_in_t in);
    cfg_rst_n = !reset_request;
    if (!write_busy && write_queue.size() > 0 && cfg_rst_n) begin
      write_current = write_queue.pop_front();
      write_busy = 1;
      write_edges = 0;
      aw_done = 0;
      w_done = 0;
    end
    if (!read_busy && read_queue.size() > 0 && cfg_rst_n) begin
      read_current = read_queue.pop_front();
      read_busy = 1;
      ar_done = 0;
    end
    awvalid = write_busy && cfg_rst_n && !aw_done && write_edges >= write_current.aw_delay;
    wvalid = write_busy && cfg_rst_n && !w_done && write_edges >= write_current.w_delay;
    arvalid = read_busy && cfg_rst_n && !ar_done;
    if (write_busy)
      write_edges++;
    bready = lsu_random::chance(ready_percent);
    rready = lsu_random::chance(ready_percent);
    in.cfg_rst_n = cfg_rst_n;
    in.awvalid = awvalid;
    in.awaddr = awvalid ? write_current.addr : 12'(lsu_random::range(0, 4095));
    in.wvalid = wvalid;
    in.wdata = wvalid ? write_current.data : 32'(lsu_random::next());
    in.wstrb = wvalid ? write_current.strobe : 4'(lsu_random::range(0, 15));
    in.bready = bready;
    in.arvalid = arvalid;
    in.araddr = arvalid ? read_current.addr : 12'(lsu_random::range(0, 4095));
    in.rready = rready;
  endfunction

  function void write(bit [11:0] addr, bit [31:0] data, int aw_delay, int w_delay, bit [3:0] strobe = 4'hf);
    request_t request;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    write_queue.push_back(request);
  endfunction

  function void read(bit [11:0] addr);
    request_t request;
    request.addr = addr;
    read_queue.push_back(request);
  endfunction

  function bit idle();
    return !write_busy && !read_busy && write_queue.size() == 0 && read_queue.size() == 0;
  endfunction

endclass
