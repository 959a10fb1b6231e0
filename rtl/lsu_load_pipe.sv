// Load pipe stages 0 to 3: issue port register, address, tag compare and bank routing.
module lsu_load_pipe
  import lsu_pkg::*;
#(
  parameter logic [1:0] COPY = 2'd0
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
  input  logic             iss_string,
  input  logic             iss_last,
  input  logic [7:0]       iss_tag,
  input  logic [5:0]       iss_sqid,
  output logic             iss_reject,

  // TRANSLATION PORT
  input  logic [39:0]      xlt_rpn,

  // FLUSH
  input  logic             flush_valid,
  input  logic [7:0]       flush_tag,

  // CORE STATE
  input  logic             blocked,          // core reset or tag walk
  input  logic             tag_busy,         // row read-modify-write this cycle
  input  logic             tag_busy_next,    // row read-modify-write next cycle

  // BANK ARBITER, STAGE 1
  output logic             bank_request,
  output logic [7:0]       bank_mask,
  output logic [7:0]       next_bank_mask,
  input  logic             bank_grant,

  // TAG COPY
  output logic             lookup_enable,
  output logic [5:0]       lookup_set,
  output logic [39:0]      lookup_rpn,
  input  logic [7:0]       lookup_hit,
  input  logic [7:0]       lookup_valid,
  input  logic [7:0]       lookup_parity_error,

  // MISS
  output logic [51:6]      miss_line_early,  // stage 2
  output logic             miss_request,     // stage 3
  output logic [51:6]      miss_line,
  output logic [7:0]       miss_way_valid,
  output logic [7:0]       miss_tag,

  // PARITY REPAIR, STAGE 2
  output logic             repair_request,
  output logic [5:0]       repair_set,
  output logic [2:0]       repair_way,
  output logic [7:0]       repair_tag,
  output error_event_t     error_event,

  // FORWARDING
  output fwd_request_t     fwd_request,      // stage 2
  output logic [39:0]      fwd_rpn,          // stage 3

  // BANK READ, STAGE 3
  output logic [7:0]       read_banks,
  output logic [7:0]       read_row,
  output logic             read_select,

  // FUNNEL, STAGE 3
  output funnel_control_t  funnel_control
);

  // ISSUE PORT REGISTER
  logic        port_valid_q;
  logic        port_live_q;
  logic [63:0] port_base_q;
  logic [63:0] port_offset_q;
  logic [3:0]  port_size_q;
  logic        port_reverse_q;
  logic        port_string_q;
  logic        port_last_q;
  logic [7:0]  port_tag_q;
  logic [5:0]  port_sqid_q;
  logic        port_clk;

  // STAGE 1
  logic        second_q;
  logic [11:0] page_offset;
  logic        line_cross;
  logic        page_cross;
  logic [3:0]  first_size;
  logic [3:0]  second_size;
  logic        new_ok;
  logic        taken;
  logic [7:0]  first_banks;
  logic [7:0]  second_banks;
  logic [2:0]  last_doubleword;
  logic [5:0]  line_last;

  // STAGE 2
  logic        s2_valid;
  logic        s2_live;
  logic        s2_second;
  logic        s2_cross_first;
  logic        s2_page_cross;
  logic [11:0] s2_offset;
  logic [3:0]  s2_size;
  logic [3:0]  s2_second_size;
  logic [7:0]  s2_banks;
  logic [7:0]  s2_next_banks;
  logic [7:0]  s2_tag;
  logic [5:0]  s2_sqid;
  logic        s2_reverse;
  logic        s2_string;
  logic        s2_last;
  logic [39:0] s2_rpn;
  logic        s2_clk;
  logic        rpn_clk;
  logic        s2_parity;
  logic [2:0]  s2_parity_way;
  logic        s2_hit;
  logic [2:0]  s2_way;
  logic [31:0] s2_lanes;

  // STAGE 3
  logic        s3_valid;
  logic        s3_live;
  logic        s3_second;
  logic        s3_cross_first;
  logic        s3_page_cross;
  logic [11:0] s3_offset;
  logic [3:0]  s3_size;
  logic [7:0]  s3_banks;
  logic [7:0]  s3_tag;
  logic        s3_reverse;
  logic        s3_string;
  logic        s3_last;
  logic [39:0] s3_rpn;
  logic        s3_hit;
  logic [2:0]  s3_way;
  logic        s3_parity;
  logic [7:0]  s3_way_valid;
  logic        s3_clk;

  // FLUSH KILL
  // A load is killed when its tag is at or after the flush tag, by the sign of the 8-bit difference.
  function automatic logic killed(input logic [7:0] tag, input logic valid, input logic [7:0] point);
    logic [7:0] distance;
    distance = tag - point;
    return valid & ~distance[7];
  endfunction

  // ISSUE PORT REGISTER
  lsu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // The valid bit follows the port in reset too, so a request made during reset is rejected.
  always_ff @(posedge clk) begin
    port_valid_q <= iss_valid;
    port_live_q <= iss_valid & ~killed(iss_tag, flush_valid, flush_tag);
  end

  always_ff @(posedge port_clk) begin
    port_base_q <= iss_base;
    port_offset_q <= iss_offset;
    port_size_q <= iss_size;
    port_reverse_q <= iss_reverse;
    port_string_q <= iss_string;
    port_last_q <= iss_last;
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

  // BANKS OF THE FIRST LINE
  assign line_last = page_offset[5:0] + {2'd0, first_size};

  assign last_doubleword = line_last[5:3];

  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      first_banks[bank] = (bank[2:0] >= page_offset[5:3]) && (bank[2:0] <= last_doubleword);
  end

  assign second_banks = second_size[3] ? 8'h03 : 8'h01;

  // STAGE 1 ACCEPT
  // A line-crossing access also needs the tag port in the next cycle for its second pass.
  assign new_ok = port_valid_q & ~second_q & ~blocked & ~tag_busy & ~(line_cross & tag_busy_next);

  assign bank_request = new_ok;

  assign bank_mask = page_cross ? 8'd0 : first_banks;

  assign next_bank_mask = (line_cross & ~page_cross) ? second_banks : 8'd0;

  assign taken = new_ok & bank_grant;

  always_ff @(posedge clk) begin
    iss_reject <= port_valid_q & ~taken;
  end

  // The cycle after a taken line-crossing access belongs to its second pass.
  always_ff @(posedge clk) begin
    if (!rst_n)
      second_q <= 1'b0;
    else
      second_q <= taken & line_cross;
  end

  // STAGE 1 TAG READ
  // The read does not wait for the bank grant, which keeps the arbiter off the SRAM enable.
  assign lookup_enable = new_ok | (second_q & s2_cross_first);

  assign lookup_set = second_q ? s2_offset[11:6] + 6'd1 : page_offset[11:6];

  // STAGE 2 REGISTERS
  lsu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (taken | second_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  lsu_clock_gate u_rpn_gate (
    .clk         (clk),
    .enable      (port_valid_q & ~second_q),
    .test_enable (scan_en),
    .gated_clk   (rpn_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_live <= 1'b0;
    end
    else if (second_q) begin
      s2_valid <= s2_cross_first;
      s2_live <= s2_cross_first & s2_live & ~killed(s2_tag, flush_valid, flush_tag);
    end
    else begin
      s2_valid <= taken;
      s2_live <= taken & port_live_q & ~killed(port_tag_q, flush_valid, flush_tag);
    end
  end

  always_ff @(posedge s2_clk) begin
    if (second_q) begin
      s2_second <= 1'b1;
      s2_cross_first <= 1'b0;
      s2_page_cross <= 1'b0;
      s2_offset <= {s2_offset[11:6] + 6'd1, 6'd0};
      s2_size <= s2_second_size;
      s2_banks <= s2_next_banks;
    end
    else begin
      s2_second <= 1'b0;
      s2_cross_first <= line_cross & ~page_cross;
      s2_page_cross <= page_cross;
      s2_offset <= page_offset;
      s2_size <= first_size;
      s2_second_size <= second_size;
      s2_banks <= bank_mask;
      s2_next_banks <= next_bank_mask;
      s2_tag <= port_tag_q;
      s2_sqid <= port_sqid_q;
      s2_reverse <= port_reverse_q;
      s2_string <= port_string_q;
      s2_last <= port_last_q;
    end
  end

  // The second pass keeps the page number of its first pass.
  always_ff @(posedge rpn_clk) begin
    s2_rpn <= xlt_rpn;
  end

  // STAGE 2 COMPARE
  assign lookup_rpn = s2_rpn;

  assign s2_hit = |lookup_hit;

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

  assign repair_set = s2_offset[11:6];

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
    error_event.set <= s2_offset[11:6];
    error_event.way <= s2_page_cross ? 3'd0 : s2_parity_way;
    error_event.copy <= COPY;
    error_event.tag <= s2_tag;
  end

  // FORWARDING REQUEST
  assign s2_lanes = {16'd0, 16'hffff >> (4'd15 - s2_size)} << s2_offset[3:0];

  assign fwd_request.valid = s2_valid & ~s2_page_cross;

  assign fwd_request.sqid = s2_sqid;

  assign fwd_request.block_offset = s2_offset[11:4];

  assign fwd_request.lane_mask = s2_lanes;

  // STAGE 3 REGISTERS
  lsu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_live <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s3_live <= s2_live & ~killed(s2_tag, flush_valid, flush_tag);
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_second <= s2_second;
    s3_cross_first <= s2_cross_first;
    s3_page_cross <= s2_page_cross;
    s3_offset <= s2_offset;
    s3_size <= s2_size;
    s3_banks <= s2_banks;
    s3_tag <= s2_tag;
    s3_reverse <= s2_reverse;
    s3_string <= s2_string;
    s3_last <= s2_last;
    s3_rpn <= s2_rpn;
    s3_hit <= s2_hit & ~s2_parity & ~s2_page_cross;
    s3_way <= s2_way;
    s3_parity <= s2_parity;
    s3_way_valid <= lookup_valid;
  end

  // STAGE 3 BANK READ
  assign read_banks = (s3_valid & s3_hit) ? s3_banks : 8'd0;

  assign read_row = {s3_offset[11:6], s3_way[1:0]};

  assign read_select = s3_way[2];

  assign fwd_rpn = s3_rpn;

  // MISS
  // The refill unit compares the line with the outstanding misses in stage 2 and decides in
  // stage 3, where the load replays whether or not a request goes out.
  assign miss_line_early = {s2_rpn, s2_offset[11:6]};

  assign miss_request = s3_valid & ~s3_hit & ~s3_parity & ~s3_page_cross;

  assign miss_line = {s3_rpn, s3_offset[11:6]};

  assign miss_way_valid = s3_way_valid;

  assign miss_tag = s3_tag;

  // FUNNEL CONTROL
  always_comb begin
    funnel_control.live = s3_valid & s3_live;
    funnel_control.tag = s3_tag;
    funnel_control.replay = ~s3_hit;
    funnel_control.start_lane = s3_offset[3:0];
    funnel_control.start_block = s3_offset[5:4];
    funnel_control.size = s3_size;
    funnel_control.reverse = s3_reverse;
    funnel_control.consume = s3_second | (s3_string & s3_last);
    funnel_control.need_piece = ~s3_second;
    funnel_control.cross_first = s3_cross_first;
    funnel_control.final_pass = ~s3_cross_first & (~s3_string | s3_last);
  end

endmodule
