// Store queue entries, their state and byte forwarding to both load pipes.
module lsu_store_queue
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 18
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,       // opens every clock gate

  // STORE ADDRESS FROM THE STORE PIPE
  input  sq_address_t     address_record,

  // STORE DATA PORT, UNREGISTERED
  input  logic            std_valid,
  input  logic [5:0]      std_sqid,
  input  logic [127:0]    std_data,

  // COMPLETION PORT, UNREGISTERED
  input  logic            cmp_commit_valid,
  input  logic [5:0]      cmp_commit_sqid,
  input  logic            cmp_flush_valid,
  input  logic [5:0]      cmp_flush_sqid,

  // TAG EVENTS
  input  sq_tag_event_t   tag_event,

  // WRITE PATH
  output sq_head_t        write_next,    // oldest committed entry with address and data, not yet taken
  input  logic            write_take,    // the write path took write_next this cycle
  input  logic            release_head,  // free the head entry
  output logic            sq_free,       // drives iss_sq_free

  // FORWARDING, ONE PER LOAD PIPE
  input  fwd_request_t [1:0] fwd_request,      // stage 2
  input  logic [1:0][39:0] fwd_rpn,          // stage 3, same load
  output fwd_result_t [1:0] fwd_result         // registered at the end of stage 6
);

  // QUEUE POSITIONS
  function automatic logic [5:0] next_position(input logic [5:0] position);
    if (position[4:0] == 5'(SQ_DEPTH - 1)) begin
      next_position = {~position[5], 5'd0};
    end else begin
      next_position = {position[5], position[4:0] + 5'd1};
    end
  endfunction

  function automatic logic [SQ_DEPTH-1:0] at_or_after(input logic [4:0] position);
    for (int i = 0; i < SQ_DEPTH; i++) begin
      at_or_after[i] = 5'(i) >= position;
    end
  endfunction

  // Positions from first up to, not including, limit.
  function automatic logic [SQ_DEPTH-1:0] span(input logic [5:0] first, input logic [5:0] limit);
    if (first[5] == limit[5]) begin
      span = at_or_after(first[4:0]) & ~at_or_after(limit[4:0]);
    end else begin
      span = at_or_after(first[4:0]) | ~at_or_after(limit[4:0]);
    end
  endfunction

  function automatic logic [SQ_DEPTH-1:0] decode(input logic [5:0] position);
    for (int i = 0; i < SQ_DEPTH; i++) begin
      decode[i] = 5'(i) == position[4:0];
    end
  endfunction

  function automatic logic [2*SQ_DEPTH-1:0] lowest(input logic [2*SQ_DEPTH-1:0] candidate);
    logic below;
    below = 1'b0;
    for (int j = 0; j < 2 * SQ_DEPTH; j++) begin
      lowest[j] = candidate[j] & ~below;
      below = below | candidate[j];
    end
  endfunction

  // POINTERS
  logic [5:0]  head;
  logic [5:0]  take;
  logic [5:0]  commit;
  logic [5:0]  commit_next;

  assign commit_next = cmp_commit_valid ? cmp_commit_sqid : commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      take <= '0;
      commit <= '0;
    end else begin
      if (release_head) begin
        head <= next_position(head);
      end
      if (write_take) begin
        take <= next_position(take);
      end
      commit <= commit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_free <= 1'b0;
    end else begin
      sq_free <= release_head;
    end
  end

  // ENTRY STATE
  logic [SQ_DEPTH-1:0]                   address_valid;
  logic [SQ_DEPTH-1:0]                   data_valid;
  logic [SQ_DEPTH-1:0]                   data_ready;     // data moved into address lanes
  logic [SQ_DEPTH-1:0]                   second_wait;    // second tag pass still to come
  logic [SQ_DEPTH-1:0]                   two_lines;
  logic [SQ_DEPTH-1:0][1:0]              hit;
  logic [SQ_DEPTH-1:0][5:0]              way;

  // ENTRY ADDRESS AND DATA
  logic [SQ_DEPTH-1:0][PADDR_WIDTH-1:4]  block;
  logic [SQ_DEPTH-1:0][31:0]             lane_mask;
  logic [SQ_DEPTH-1:0][3:0]              rotation;
  logic [SQ_DEPTH-1:0]                   swap;
  logic [SQ_DEPTH-1:0][127:0]            data;

  // ADDRESS RECORD
  logic                 record_first;
  logic                 record_second;
  logic [SQ_DEPTH-1:0]  first_here;
  logic [SQ_DEPTH-1:0]  second_here;
  logic [31:0]          record_mask;
  logic [6:0]           record_end;     // line offset of the last byte, carry into bit 6
  logic                 record_two_lines;
  logic [3:0]           record_rotation;

  assign record_first = address_record.valid & ~address_record.second_pass;
  assign record_second = address_record.valid & address_record.second_pass;
  assign first_here = {SQ_DEPTH{record_first}} & decode(address_record.sqid);
  assign second_here = {SQ_DEPTH{record_second}} & decode(address_record.sqid);

  assign record_mask = address_record.page_cross ? 32'd0 : (32'h0000_FFFF >> (4'd15 - address_record.size)) << address_record.paddr[3:0];
  assign record_end = {1'b0, address_record.paddr[5:0]} + {3'd0, address_record.size};
  assign record_two_lines = record_end[6] & ~address_record.page_cross;

  // Lane k takes byte (k - rotation) of the data, byte-swapped first unless the store is reversed.
  assign record_rotation = address_record.reverse ? address_record.paddr[3:0] : address_record.paddr[3:0] + address_record.size + 4'd1;

  // TAG EVENTS ON THE RECORD
  logic        record_victim;
  logic        record_fill;
  logic        record_hit;
  logic [2:0]  record_way;

  assign record_victim = tag_event.victim_valid & address_record.hit & (address_record.paddr[11:6] == tag_event.victim_set) & (address_record.way == tag_event.victim_way);
  assign record_fill = tag_event.fill_valid & (address_record.paddr[PADDR_WIDTH-1:6] == tag_event.fill_line);
  assign record_hit = record_fill | (address_record.hit & ~record_victim);
  assign record_way = record_fill ? tag_event.fill_way : address_record.way;

  // TAG EVENTS ON THE ENTRIES
  // The second line of an entry is the next set in the same page, so it is matched against the
  // event's set minus one to keep the adder out of the entries.
  logic [5:0]                victim_set_previous;
  logic [5:0]                fill_set_previous;
  logic [SQ_DEPTH-1:0]       fill_page;
  logic [SQ_DEPTH-1:0][1:0]  hit_next;
  logic [SQ_DEPTH-1:0][5:0]  way_next;

  assign victim_set_previous = tag_event.victim_set - 6'd1;
  assign fill_set_previous = tag_event.fill_line[11:6] - 6'd1;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      logic        hit_second;
      logic [2:0]  way_second;
      logic        victim_first;
      logic        victim_second;
      logic        fill_first;
      logic        fill_second;

      fill_page[i] = block[i][PADDR_WIDTH-1:12] == tag_event.fill_line[PADDR_WIDTH-1:12];

      hit_second = second_here[i] ? address_record.hit : hit[i][1];
      way_second = second_here[i] ? address_record.way : way[i][5:3];

      victim_first = tag_event.victim_valid & hit[i][0] & (block[i][11:6] == tag_event.victim_set) & (way[i][2:0] == tag_event.victim_way);
      victim_second = tag_event.victim_valid & hit_second & two_lines[i] & (block[i][11:6] == victim_set_previous) & (way_second == tag_event.victim_way);
      fill_first = tag_event.fill_valid & fill_page[i] & (block[i][11:6] == tag_event.fill_line[11:6]);
      fill_second = tag_event.fill_valid & fill_page[i] & two_lines[i] & (block[i][11:6] == fill_set_previous);

      if (first_here[i]) begin
        hit_next[i] = {1'b0, record_hit};
        way_next[i] = {3'd0, record_way};
      end else begin
        hit_next[i][0] = fill_first | (hit[i][0] & ~victim_first);
        hit_next[i][1] = fill_second | (hit_second & ~victim_second);
        way_next[i][2:0] = fill_first ? tag_event.fill_way : way[i][2:0];
        way_next[i][5:3] = fill_second ? tag_event.fill_way : way_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit <= hit_next;
    end
  end

  always_ff @(posedge clk) begin
    way <= way_next;
  end

  // STORE DATA ARRIVAL
  logic [SQ_DEPTH-1:0]  std_here;

  assign std_here = {SQ_DEPTH{std_valid}} & decode(std_sqid);

  // MOVE INTO LANES
  // One rotator serves one entry a cycle, the oldest from the head whose address and data have both
  // arrived. Arriving data is always written as received, so the data port never waits, and an
  // entry that loses a cycle to an older one moves in a later cycle.
  logic [SQ_DEPTH-1:0]    move_pending;
  logic [2*SQ_DEPTH-1:0]  move_pick;
  logic [SQ_DEPTH-1:0]    move_here;
  logic [127:0]           move_source;
  logic [3:0]             move_rotation;
  logic                   move_swap;
  logic [15:0][7:0]       swapped;
  logic [15:0][7:0]       rotated_by_1;
  logic [15:0][7:0]       rotated_by_2;
  logic [15:0][7:0]       rotated_by_4;
  logic [15:0][7:0]       rotated;

  assign move_pending = address_valid & data_valid & ~data_ready;
  assign move_pick = lowest({move_pending, move_pending & at_or_after(head[4:0])});
  assign move_here = move_pick[2*SQ_DEPTH-1:SQ_DEPTH] | move_pick[SQ_DEPTH-1:0];

  always_comb begin
    move_source = '0;
    move_rotation = '0;
    move_swap = 1'b0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      move_source = move_source | ({128{move_here[i]}} & data[i]);
      move_rotation = move_rotation | ({4{move_here[i]}} & rotation[i]);
      move_swap = move_swap | (move_here[i] & swap[i]);
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      swapped[k] = move_swap ? move_source[8*(15-k) +: 8] : move_source[8*k +: 8];
    end
    for (int k = 0; k < 16; k++) begin
      rotated_by_1[k] = move_rotation[0] ? swapped[(k+15)%16] : swapped[k];
    end
    for (int k = 0; k < 16; k++) begin
      rotated_by_2[k] = move_rotation[1] ? rotated_by_1[(k+14)%16] : rotated_by_1[k];
    end
    for (int k = 0; k < 16; k++) begin
      rotated_by_4[k] = move_rotation[2] ? rotated_by_2[(k+12)%16] : rotated_by_2[k];
    end
    for (int k = 0; k < 16; k++) begin
      rotated[k] = move_rotation[3] ? rotated_by_4[(k+8)%16] : rotated_by_4[k];
    end
  end

  // FLUSH AND RELEASE
  // A flush keeps the entries from the head up to its sqid. Since the commit of the same cycle is
  // applied first and a flush never names a committed store, every committed entry is among them.
  logic [SQ_DEPTH-1:0]  discard;
  logic [SQ_DEPTH-1:0]  free_head;
  logic [SQ_DEPTH-1:0]  clear;

  assign discard = {SQ_DEPTH{cmp_flush_valid}} & ~span(head, cmp_flush_sqid);
  assign free_head = {SQ_DEPTH{release_head}} & decode(head);
  assign clear = discard | free_head;

  // STATE BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= '0;
      data_valid <= '0;
      data_ready <= '0;
      second_wait <= '0;
    end else begin
      address_valid <= (address_valid | first_here) & ~clear;
      data_valid <= (data_valid | std_here) & ~clear;
      data_ready <= (data_ready | move_here) & ~std_here & ~clear;
      second_wait <= ((second_wait & ~second_here) | (first_here & {SQ_DEPTH{record_two_lines}})) & ~clear;
    end
  end

  // ENTRY REGISTERS
  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_entry
    logic                     address_clk;
    logic                     data_clk;
    logic [PADDR_WIDTH-1:4]   block_q;
    logic [30:0]              lane_mask_q;    // a store of 16 bytes ends by lane 30
    logic [3:0]               rotation_q;
    logic                     swap_q;
    logic                     two_lines_q;
    logic [127:0]             data_q;

    lsu_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (first_here[i]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      block_q <= address_record.paddr[PADDR_WIDTH-1:4];
      lane_mask_q <= record_mask[30:0];
      rotation_q <= record_rotation;
      swap_q <= ~address_record.reverse;
      two_lines_q <= record_two_lines;
    end

    lsu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (std_here[i] | move_here[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= std_here[i] ? std_data : rotated;
    end

    assign block[i] = block_q;
    assign lane_mask[i] = {1'b0, lane_mask_q};
    assign rotation[i] = rotation_q;
    assign swap[i] = swap_q;
    assign two_lines[i] = two_lines_q;
    assign data[i] = data_q;
  end

  // WRITE PATH HEAD
  logic [SQ_DEPTH-1:0]  take_here;

  assign take_here = decode(take);

  always_comb begin
    write_next = '0;
    write_next.valid = (take != commit) & |(take_here & address_valid & data_ready & ~second_wait);
    write_next.sqid = take;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      write_next.block = write_next.block | ({(PADDR_WIDTH-4){take_here[i]}} & block[i]);
      write_next.lane_mask = write_next.lane_mask | ({32{take_here[i]}} & lane_mask[i]);
      write_next.data = write_next.data | ({128{take_here[i]}} & data[i]);
      write_next.hit = write_next.hit | ({2{take_here[i]}} & hit[i]);
      write_next.way = write_next.way | ({6{take_here[i]}} & way[i]);
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!write_take || write_next.valid);
      assert (!release_head || head != take);
      assert (!cmp_flush_valid || (span(head, commit_next) & ~span(head, cmp_flush_sqid)) == '0);
    end
  end

  // FORWARDING
  for (genvar p = 0; p < 2; p++) begin : g_forward
    lsu_forward #(
      .SQ_DEPTH (SQ_DEPTH)
    ) u_forward (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request       (fwd_request[p]),
      .rpn           (fwd_rpn[p]),
      .result        (fwd_result[p]),
      .head          (head),
      .address_valid (address_valid),
      .data_ready    (data_ready),
      .entry_block   (block),
      .entry_mask    (lane_mask),
      .entry_data    (data)
    );
  end

endmodule
