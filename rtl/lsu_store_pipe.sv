// Store address pipe: issue port register, address, tag compare and the record to the store queue.
module lsu_store_pipe
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ISSUE PORT
  input  logic             iss_valid,
  input  logic [63:0]      iss_base,
  input  logic [63:0]      iss_offset,
  input  logic [3:0]       iss_size,
  input  logic             iss_reverse,
  input  logic [7:0]       iss_tag,
  input  logic [5:0]       iss_sqid,
  output logic             iss_reject,

  // TRANSLATION PORT
  input  logic [39:0]      xlt_rpn,

  // FLUSH
  input  logic             flush_valid,
  input  logic [5:0]       flush_sqid,

  // CORE STATE
  input  logic             blocked,
  input  logic             tag_busy,
  input  logic             tag_busy_next,
  input  logic             tag_write_valid,
  input  logic [5:0]       tag_write_set,

  // TAG COPY
  output logic             lookup_enable,
  output logic [5:0]       lookup_set,
  output logic [39:0]      lookup_rpn,
  input  logic [7:0]       lookup_hit,
  input  logic [7:0]       lookup_parity_error,

  // PARITY REPAIR, STAGE 2
  output logic             repair_request,
  output logic [5:0]       repair_set,
  output logic [2:0]       repair_way,
  output logic [7:0]       repair_tag,
  input  logic             repair_accept,
  input  logic             repair_held,      // the same repair is already waiting
  output error_event_t     error_event,

  // STORE QUEUE
  output sq_address_t      address_record
);

  // ISSUE PORT REGISTER
  logic        port_valid_q;
  logic        port_live_q;
  logic [63:0] port_base_q;
  logic [63:0] port_offset_q;
  logic [3:0]  port_size_q;
  logic        port_reverse_q;
  logic [7:0]  port_tag_q;
  logic [5:0]  port_sqid_q;
  logic        port_clk;

  // STAGE 1
  logic [11:0] page_offset;
  logic        line_cross;
  logic        page_cross;
  logic [3:0]  first_size;
  logic [3:0]  second_size;
  logic        second_q;
  logic        new_ok;
  logic        taken;
  logic        repeat_go;
  logic        s1_valid;

  // REPEATED LOOKUP
  logic        repeat_q;
  logic        repeat_second;
  logic        repeat_cross_first;
  logic [5:0]  repeat_set;
  logic [11:0] repeat_offset;
  logic [3:0]  repeat_size;
  logic        repeat_reverse;
  logic [7:0]  repeat_tag;
  logic [5:0]  repeat_sqid;
  logic [39:0] repeat_rpn;

  // STAGE 2
  logic        s2_valid;
  logic        s2_second;
  logic        s2_cross_first;
  logic        s2_page_cross;
  logic [5:0]  s2_set;
  logic [11:0] s2_offset;
  logic [3:0]  s2_size;
  logic        s2_reverse;
  logic [7:0]  s2_tag;
  logic [5:0]  s2_sqid;
  logic [39:0] s2_rpn;
  logic        s2_clk;
  logic        rpn_clk;
  logic        s2_parity;
  logic [2:0]  s2_parity_way;
  logic [2:0]  s2_way;

  logic        s2_repaired;
  logic        s2_repeat;

  // FLUSH KILL
  // A flush discards the stores from flush_sqid to the tail, so a pass whose entry is at or
  // after flush_sqid in queue order is dropped. Positions count SQ_DEPTH per wrap.
  function automatic logic [5:0] position(input logic [5:0] sqid);
    return sqid[5] ? {1'b0, sqid[4:0]} + 6'(SQ_DEPTH) : {1'b0, sqid[4:0]};
  endfunction

  function automatic logic killed(input logic [5:0] sqid, input logic valid, input logic [5:0] point);
    logic [5:0] distance;
    if (position(sqid) >= position(point))
      distance = position(sqid) - position(point);
    else
      distance = position(sqid) + 6'(2 * SQ_DEPTH) - position(point);
    return valid & (distance < 6'(SQ_DEPTH));
  endfunction

  // ISSUE PORT REGISTER
  lsu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    port_valid_q <= iss_valid;
    port_live_q <= iss_valid & ~killed(iss_sqid, flush_valid, flush_sqid);
  end

  always_ff @(posedge port_clk) begin
    port_base_q <= iss_base;
    port_offset_q <= iss_offset;
    port_size_q <= iss_size;
    port_reverse_q <= iss_reverse;
    port_tag_q <= iss_tag;
    port_sqid_q <= iss_sqid;
  end

  // STAGE 1 ADDRESS
  lsu_agen u_agen (
    .base        (port_base_q),
    .offset      (port_offset_q),
    .size        (port_size_q),
    .page_offset (page_offset),
    .line_cross  (line_cross),
    .page_cross  (page_cross),
    .first_size  (first_size),
    .second_size (second_size)
  );

  // STAGE 1 SOURCE
  // A repeated lookup comes first, then a second pass, then a new store. A line-crossing pass
  // also needs the tag port in the next cycle for its second pass.
  assign repeat_go = repeat_q & ~tag_busy & ~(repeat_cross_first & tag_busy_next);

  assign new_ok = port_valid_q & ~repeat_q & ~second_q & ~blocked & ~tag_busy & ~(line_cross & tag_busy_next);

  assign taken = new_ok;

  assign s1_valid = repeat_go | (second_q & s2_cross_first) | taken;

  always_ff @(posedge clk) begin
    iss_reject <= port_valid_q & ~taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_q <= 1'b0;
    else
      second_q <= (taken & line_cross) | (repeat_go & repeat_cross_first);
  end

  // STAGE 1 TAG READ
  assign lookup_enable = s1_valid;

  always_comb begin
    if (repeat_q)
      lookup_set = repeat_set;
    else if (second_q)
      lookup_set = s2_set + 6'd1;
    else
      lookup_set = page_offset[11:6];
  end

  // STAGE 2 REGISTERS
  lsu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  lsu_clock_gate u_rpn_gate (
    .clk         (clk),
    .enable      (repeat_go | (port_valid_q & ~second_q & ~repeat_q)),
    .test_enable (scan_en),
    .gated_clk   (rpn_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (repeat_q)
      s2_valid <= repeat_go & ~killed(repeat_sqid, flush_valid, flush_sqid);
    else if (second_q)
      s2_valid <= s2_cross_first & s2_valid & ~s2_repeat & ~killed(s2_sqid, flush_valid, flush_sqid);
    else
      s2_valid <= taken & port_live_q & ~killed(port_sqid_q, flush_valid, flush_sqid);
  end

  always_ff @(posedge s2_clk) begin
    if (repeat_q) begin
      s2_second <= repeat_second;
      s2_cross_first <= repeat_cross_first;
      s2_page_cross <= 1'b0;
      s2_set <= repeat_set;
      s2_offset <= repeat_offset;
      s2_size <= repeat_size;
      s2_reverse <= repeat_reverse;
      s2_tag <= repeat_tag;
      s2_sqid <= repeat_sqid;
    end
    else if (second_q) begin
      s2_second <= 1'b1;
      s2_cross_first <= 1'b0;
      s2_set <= s2_set + 6'd1;
    end
    else begin
      s2_second <= 1'b0;
      s2_cross_first <= line_cross & ~page_cross;
      s2_page_cross <= page_cross;
      s2_set <= page_offset[11:6];
      s2_offset <= page_offset;
      s2_size <= port_size_q;
      s2_reverse <= port_reverse_q;
      s2_tag <= port_tag_q;
      s2_sqid <= port_sqid_q;
    end
  end

  always_ff @(posedge rpn_clk) begin
    s2_rpn <= repeat_q ? repeat_rpn : xlt_rpn;
  end

  // STAGE 2 COMPARE
  assign lookup_rpn = s2_rpn;

  always_comb begin
    s2_way = 3'd0;
    for (int way = 0; way < 8; way++) begin
      if (lookup_hit[way])
        s2_way = s2_way | way[2:0];
    end
  end

  always_comb begin
    s2_parity_way = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (lookup_parity_error[way])
        s2_parity_way = way[2:0];
    end
  end

  assign s2_parity = s2_valid & ~s2_page_cross & (|lookup_parity_error);

  assert property (@(posedge clk) disable iff (!rst_n) !s2_valid || (lookup_hit & (lookup_hit - 8'd1)) == 8'd0);

  // PARITY REPAIR AND ERROR LOG
  assign repair_request = s2_parity;

  assign repair_set = s2_set;

  assign repair_way = s2_parity_way;

  assign repair_tag = s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_event.valid <= 1'b0;
    else
      error_event.valid <= (s2_valid & s2_page_cross) | s2_parity;
  end

  always_ff @(posedge clk) begin
    error_event.kind <= s2_page_cross;
    error_event.set <= s2_set;
    error_event.way <= s2_page_cross ? 3'd0 : s2_parity_way;
    error_event.copy <= 2'd2;
    error_event.tag <= s2_tag;
  end

  // RECORD
  // The store queue registers the record at the end of stage 2. A store keeps a hit on a way
  // with good parity even when another way of the row fails. When the failing way may hold
  // its own line, it is a miss, and the repair must be queued before the record goes out,
  // because the other copies still hold that way valid. If the repair cannot be queued now,
  // the pass is dropped and looked up again, and a first pass takes its second pass with it.
  assign s2_repaired = ~s2_parity | repair_accept | repair_held;

  assign s2_repeat = s2_valid & ~s2_repaired & ~killed(s2_sqid, flush_valid, flush_sqid);

  always_comb begin
    address_record.valid = s2_valid & s2_repaired & ~killed(s2_sqid, flush_valid, flush_sqid);
    address_record.sqid = s2_sqid;
    address_record.second_pass = s2_second;
    address_record.paddr = {s2_rpn, s2_offset};
    address_record.size = s2_size;
    address_record.reverse = s2_reverse;
    address_record.tag = s2_tag;
    address_record.page_cross = s2_page_cross;
    address_record.hit = (|lookup_hit) & ~s2_page_cross;
    address_record.way = s2_way;
  end

  // NO TAG WRITE BEFORE THE RECORD
  // A tag write in stage 2 would need the row read in stage 1, where the tag port rejects
  // every request, so the record never misses a tag event.
  assert property (@(posedge clk) disable iff (!rst_n) !(s2_valid && !s2_page_cross && tag_write_valid && tag_write_set == s2_set));

  // REPEAT HOLD
  always_ff @(posedge clk) begin
    if (!rst_n)
      repeat_q <= 1'b0;
    else if (s2_repeat)
      repeat_q <= 1'b1;
    else if (repeat_go || killed(repeat_sqid, flush_valid, flush_sqid))
      repeat_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (s2_repeat) begin
      repeat_second <= s2_second;
      repeat_cross_first <= s2_cross_first;
      repeat_set <= s2_set;
      repeat_offset <= s2_offset;
      repeat_size <= s2_size;
      repeat_reverse <= s2_reverse;
      repeat_tag <= s2_tag;
      repeat_sqid <= s2_sqid;
      repeat_rpn <= s2_rpn;
    end
  end

endmodule
