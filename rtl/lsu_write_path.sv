// Write path: bank writes, read-merge-writes and store-throughs of committed stores, released in order.
module lsu_write_path
  import lsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_reset_n,      // configuration reset, registered on cfg_clk
  input  logic                scan_en,
  input  logic                blocked,

  // STORE QUEUE
  input  sq_head_t            write_next,
  output logic                write_take,
  output logic                release_head,

  // TAG EVENTS AND MISSES
  input  sq_tag_event_t       tag_event,
  input  logic [1:0]          miss_active,
  input  logic [1:0][51:6]    miss_active_line,
  input  logic                miss_send_waiting,
  input  logic                repair_pending,
  output logic                store_through_pending,

  // BANK ARBITER
  output logic                bank_request,
  output logic [7:0]          bank_read_mask,
  output logic [7:0]          bank_write_mask,
  input  logic                bank_grant,

  // BANKS
  output logic [7:0]          write_banks,
  output logic                write_write,
  output logic                write_merge,
  output logic [7:0]          write_next_line,
  output logic [1:0][7:0]     write_row,
  output logic [1:0]          write_select,
  output logic [7:0][7:0]     write_byte_enable,
  output logic [127:0]        write_data,

  // L2 STORE-THROUGH
  output logic                l2_st_valid,
  input  logic                l2_st_ready,
  output logic [51:4]         l2_st_addr,
  output logic [127:0]        l2_st_data,
  output logic [15:0]         l2_st_mask
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ENTRIES
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_bank_done;
  logic [DEPTH-1:0]        entry_st_done;
  logic [DEPTH-1:0][1:0]   entry_st_left;
  logic [DEPTH-1:0][2:0]   entry_timer;
  logic [DEPTH-1:0][1:0]   entry_hit;
  logic [DEPTH-1:0][5:0]   entry_way;
  logic [DEPTH-1:0][51:4]  entry_block;
  logic [DEPTH-1:0][31:0]  entry_lanes;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0]        entry_clk;

  logic [INDEX_BITS-1:0]   tail;
  logic [INDEX_BITS-1:0]   bank_pointer;
  logic [INDEX_BITS-1:0]   st_pointer;
  logic [INDEX_BITS-1:0]   head;

  // TAKE
  logic [51:6]             next_line;
  logic [51:6]             next_second_line;
  logic                    next_crosses;
  logic                    next_blocked;
  logic [1:0]              next_hit;

  // BANK ENGINE
  logic [7:0][7:0]         byte_enable;
  logic [7:0]              second_line;
  logic [7:0]              active_banks;
  logic [7:0]              partial_banks;
  logic                    bank_visit;
  logic                    bank_skip;
  logic                    rmw_stall_q;
  logic                    op_b_valid;
  logic                    op_b_rmw;
  logic [INDEX_BITS-1:0]   op_b_index;
  logic [7:0]              op_b_read;
  logic [7:0]              op_b_write;
  logic                    op_c_valid;
  logic                    op_c_rmw;
  logic [INDEX_BITS-1:0]   op_c_index;
  logic [7:0]              op_c_read;
  logic [7:0]              op_c_write;
  logic                    op_d_valid;
  logic [INDEX_BITS-1:0]   op_d_index;
  logic [7:0]              op_d_write;
  logic [INDEX_BITS-1:0]   present_index;

  // STORE-THROUGH
  logic                    st_free;
  logic                    st_load;
  logic                    st_second;
  logic                    st_last;
  logic                    st_owned;
  logic                    st_entry_last;
  logic [INDEX_BITS-1:0]   st_entry;
  logic                    st_clk;
  logic [127:0]            st_lanes;
  logic [15:0]             st_lane_mask;

  // BYTE LANES OF A BANK
  // Bank b holds lanes 8*b[0] to 8*b[0]+7 of the block b[2:1], which is either the store's
  // first block or the next one, and the next one lies in the next line after block 3.
  function automatic logic [7:0] bank_lanes(input logic [5:4] first_block, input logic [31:0] lanes, input int bank);
    logic [1:0] block;
    block = bank[2:1];
    if (block == first_block)
      return lanes[8 * bank[0] +: 8];
    else if (block == first_block + 2'd1)
      return lanes[16 + 8 * bank[0] +: 8];
    else
      return 8'd0;
  endfunction

  // TAKE
  assign next_line = write_next.block[51:6];

  assign next_second_line = {write_next.block[51:12], write_next.block[11:6] + 6'd1};

  assign next_crosses = (write_next.block[5:4] == 2'd3) & (write_next.lane_mask[31:16] != 16'd0);

  always_comb begin
    next_blocked = 1'b0;
    for (int id = 0; id < 2; id++) begin
      if (miss_active[id] && miss_active_line[id] == next_line)
        next_blocked = 1'b1;
      if (miss_active[id] && next_crosses && miss_active_line[id] == next_second_line)
        next_blocked = 1'b1;
    end
  end

  // A victim invalidation in the take cycle also clears the taken store's hit.
  always_comb begin
    next_hit = write_next.hit;
    if (tag_event.victim_valid && tag_event.victim_set == write_next.block[11:6] && tag_event.victim_way == write_next.way[2:0])
      next_hit[0] = 1'b0;
    if (tag_event.victim_valid && tag_event.victim_set == write_next.block[11:6] + 6'd1 && tag_event.victim_way == write_next.way[5:3])
      next_hit[1] = 1'b0;
  end

  // No store is taken while a parity repair waits, because a store whose own way failed in its
  // copy recorded a miss while the other copies may still hold that way valid.
  assign write_take = write_next.valid & ~entry_valid[tail] & ~next_blocked & ~miss_send_waiting & ~repair_pending & ~blocked & rst_n;

  // ENTRY DATA
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    lsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_take && tail == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [51:4]  block_q;
    logic [31:0]  lanes_q;
    logic [127:0] data_q;
    logic [5:0]   way_q;

    always_ff @(posedge entry_clk[entry]) begin
      block_q <= write_next.block;
      lanes_q <= write_next.lane_mask;
      data_q <= write_next.data;
      way_q <= write_next.way;
    end

    assign entry_block[entry] = block_q;
    assign entry_lanes[entry] = lanes_q;
    assign entry_data[entry] = data_q;
    assign entry_way[entry] = way_q;
  end

  // BANK OPERATIONS OF THE NEXT ENTRY
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      byte_enable[bank] = bank_lanes(entry_block[bank_pointer][5:4], entry_lanes[bank_pointer], bank);
      second_line[bank] = (bank[2:1] != entry_block[bank_pointer][5:4]) & (entry_block[bank_pointer][5:4] == 2'd3);
      active_banks[bank] = (byte_enable[bank] != 8'd0) & entry_hit[bank_pointer][second_line[bank]];
      partial_banks[bank] = active_banks[bank] & (byte_enable[bank] != 8'hff);
    end
  end

  // A read-merge-write keeps its banks for two cycles, so the engine skips the cycle after it.
  assign bank_visit = entry_valid[bank_pointer] & ~entry_bank_done[bank_pointer] & ~rmw_stall_q;

  assign bank_skip = bank_visit & (active_banks == 8'd0);

  assign bank_request = bank_visit & (active_banks != 8'd0);

  assign bank_read_mask = partial_banks;

  assign bank_write_mask = active_banks;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bank_done <= '0;
      entry_st_done <= '0;
      entry_st_left <= '0;
      entry_timer <= '0;
      entry_hit <= '0;
      tail <= '0;
      bank_pointer <= '0;
      st_pointer <= '0;
      head <= '0;
    end
    else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_timer[entry] != 3'd0)
          entry_timer[entry] <= entry_timer[entry] - 3'd1;

        if (tag_event.victim_valid && tag_event.victim_set == entry_block[entry][11:6] && tag_event.victim_way == entry_way[entry][2:0])
          entry_hit[entry][0] <= 1'b0;

        if (tag_event.victim_valid && tag_event.victim_set == entry_block[entry][11:6] + 6'd1 && tag_event.victim_way == entry_way[entry][5:3])
          entry_hit[entry][1] <= 1'b0;
      end

      if (write_take) begin
        entry_valid[tail] <= 1'b1;
        entry_bank_done[tail] <= 1'b0;
        entry_st_left[tail] <= {write_next.lane_mask[31:16] != 16'd0, write_next.lane_mask[15:0] != 16'd0};
        entry_st_done[tail] <= (write_next.lane_mask == 32'd0);
        entry_hit[tail] <= next_hit;
        entry_timer[tail] <= 3'd0;
        tail <= tail + 1'b1;
      end

      if (bank_skip || (bank_request && bank_grant)) begin
        entry_bank_done[bank_pointer] <= 1'b1;
        bank_pointer <= bank_pointer + 1'b1;
      end

      // The last bank write lands two cycles after the grant, or three for a read-merge-write,
      // and the entry stays three more cycles for the loads that read the bank before it. A
      // store without a way is held as long as one that writes, because a load may have read
      // the line it lost just before.
      if (bank_request && bank_grant)
        entry_timer[bank_pointer] <= (partial_banks != 8'd0) ? 3'd5 : 3'd4;
      else if (bank_skip)
        entry_timer[bank_pointer] <= 3'd4;

      if (st_load) begin
        if (st_entry_last)
          entry_st_left[st_pointer] <= 2'b00;
        else
          entry_st_left[st_pointer] <= 2'b10;
      end

      if (entry_valid[st_pointer] && (entry_st_left[st_pointer] == 2'd0 || (st_load && st_entry_last)))
        st_pointer <= st_pointer + 1'b1;

      if (l2_st_valid && l2_st_ready && st_owned && st_last)
        entry_st_done[st_entry] <= 1'b1;

      if (release_head) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
    end
  end

  // RELEASE
  assign release_head = entry_valid[head] & entry_bank_done[head] & (entry_timer[head] == 3'd0) & entry_st_done[head];

  // BANK OPERATION PIPELINE
  // A grant is for the access two cycles later. A read-merge-write reads its partial banks
  // first and writes every bank in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_stall_q <= 1'b0;
      op_b_valid <= 1'b0;
      op_c_valid <= 1'b0;
      op_d_valid <= 1'b0;
    end
    else begin
      rmw_stall_q <= bank_request & bank_grant & (partial_banks != 8'd0);
      op_b_valid <= bank_request & bank_grant;
      op_c_valid <= op_b_valid;
      op_d_valid <= op_c_valid & op_c_rmw;
    end
  end

  always_ff @(posedge clk) begin
    op_b_rmw <= partial_banks != 8'd0;
    op_b_index <= bank_pointer;
    op_b_read <= partial_banks;
    op_b_write <= active_banks;
    op_c_rmw <= op_b_rmw;
    op_c_index <= op_b_index;
    op_c_read <= op_b_read;
    op_c_write <= op_b_write;
    op_d_index <= op_c_index;
    op_d_write <= op_c_write;
  end

  // BANK ACCESS
  assign present_index = op_d_valid ? op_d_index : op_c_index;

  always_comb begin
    if (op_d_valid)
      write_banks = op_d_write;
    else if (op_c_valid)
      write_banks = op_c_rmw ? op_c_read : op_c_write;
    else
      write_banks = 8'd0;
  end

  assign write_write = op_d_valid | ~op_c_rmw;

  assign write_merge = op_d_valid;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_byte_enable[bank] = bank_lanes(entry_block[present_index][5:4], entry_lanes[present_index], bank);
      write_next_line[bank] = (bank[2:1] != entry_block[present_index][5:4]) & (entry_block[present_index][5:4] == 2'd3);
    end
  end

  assign write_row[0] = {entry_block[present_index][11:6], entry_way[present_index][1:0]};

  assign write_row[1] = {entry_block[present_index][11:6] + 6'd1, entry_way[present_index][4:3]};

  assign write_select = {entry_way[present_index][5], entry_way[present_index][2]};

  assign write_data = entry_data[present_index];

  // STORE-THROUGH CHOICE
  // Store-throughs go out in store order, the lower block first.
  assign st_free = ~l2_st_valid | l2_st_ready;

  assign st_load = st_free & entry_valid[st_pointer] & (entry_st_left[st_pointer] != 2'd0) & rst_n;

  assign st_second = ~entry_st_left[st_pointer][0];

  assign st_entry_last = st_second | ~entry_st_left[st_pointer][1];

  // Bytes outside the mask go out as zero.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      st_lane_mask[15 - lane] = st_second ? entry_lanes[st_pointer][16 + lane] : entry_lanes[st_pointer][lane];
      st_lanes[127 - 8 * lane -: 8] = st_lane_mask[15 - lane] ? entry_data[st_pointer][8 * lane +: 8] : 8'd0;
    end
  end

  // STORE-THROUGH REGISTER
  // It survives a core reset until the L2 takes it, but no longer belongs to an entry.
  lsu_clock_gate u_st_gate (
    .clk         (clk),
    .enable      (st_load),
    .test_enable (scan_en),
    .gated_clk   (st_clk)
  );

  always_ff @(posedge st_clk) begin
    l2_st_addr <= st_second ? {entry_block[st_pointer][51:12], entry_block[st_pointer][11:4] + 8'd1} : entry_block[st_pointer];
    l2_st_data <= st_lanes;
    l2_st_mask <= st_lane_mask;
    st_entry <= st_pointer;
    st_last <= st_entry_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !cfg_reset_n)
      l2_st_valid <= 1'b0;
    else if (st_free)
      l2_st_valid <= st_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      st_owned <= 1'b0;
    else if (st_free)
      st_owned <= st_load;
  end

  assign store_through_pending = l2_st_valid | (|(entry_valid & ~entry_st_done));

endmodule
