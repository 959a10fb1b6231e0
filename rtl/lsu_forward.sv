// Store-to-load byte forwarding for one load pipe.
module lsu_forward
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 18
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,       // opens every clock gate

  // LOAD PIPE
  input  fwd_request_t                           request,       // stage 2
  input  logic [RPN_WIDTH-1:0]                   rpn,           // stage 3
  output fwd_result_t                            result,        // end of stage 6

  // STORE QUEUE ENTRIES
  input  logic [5:0]                             head,
  input  logic [SQ_DEPTH-1:0]                    address_valid,
  input  logic [SQ_DEPTH-1:0]                    data_ready,    // data held in address lanes
  input  logic [SQ_DEPTH-1:0][PADDR_WIDTH-1:4]   entry_block,
  input  logic [SQ_DEPTH-1:0][31:0]              entry_mask,
  input  logic [SQ_DEPTH-1:0][127:0]             entry_data
);

  localparam int CANDIDATES = 2 * SQ_DEPTH;
  localparam int GROUPS = (CANDIDATES + 3) / 4;

  // AGE REGIONS
  // The entries older than a load run from the head up to its sqid. Where the queue has wrapped,
  // the younger region is the one below the sqid and the older region starts at the head, as in the
  // load forward query of the XiangShan store queue.
  function automatic logic [SQ_DEPTH-1:0] at_or_after(input logic [4:0] position);
    for (int i = 0; i < SQ_DEPTH; i++) begin
      at_or_after[i] = 5'(i) >= position;
    end
  endfunction

  function automatic logic [SQ_DEPTH-1:0] younger_region(input logic [5:0] first, input logic [5:0] sqid);
    logic [SQ_DEPTH-1:0] below;
    below = ~at_or_after(sqid[4:0]);
    if (first[5] == sqid[5]) begin
      younger_region = below & at_or_after(first[4:0]);
    end else begin
      younger_region = below;
    end
  endfunction

  function automatic logic [SQ_DEPTH-1:0] older_region(input logic [5:0] first, input logic [5:0] sqid);
    if (first[5] == sqid[5]) begin
      older_region = '0;
    end else begin
      older_region = at_or_after(first[4:0]);
    end
  endfunction

  // HIGHEST CANDIDATE, ONE-HOT
  // Groups of four keep the suffix OR shallow.
  function automatic logic [CANDIDATES-1:0] highest(input logic [CANDIDATES-1:0] candidate);
    logic [4*GROUPS-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0]   group_above;
    logic                above;
    padded = (4*GROUPS)'(candidate);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[4*g +: 4];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_above[g] = 1'b0;
      for (int h = g + 1; h < GROUPS; h++) begin
        group_above[g] = group_above[g] | group_any[h];
      end
    end
    highest = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      above = group_above[j / 4];
      for (int m = j + 1; m < 4 * (j / 4) + 4; m++) begin
        above = above | padded[m];
      end
      highest[j] = padded[j] & ~above;
    end
  endfunction

  // STAGE 2: PAGE OFFSET COMPARE
  logic [11:4]          offset_next;
  logic [11:4]          offset_previous;
  logic [SQ_DEPTH-1:0]  same_block;
  logic [SQ_DEPTH-1:0]  entry_ahead;     // entry block is the load block plus one
  logic [SQ_DEPTH-1:0]  entry_behind;    // entry block plus one is the load block
  logic                 address_missing;

  assign offset_next = request.block_offset + 8'd1;
  assign offset_previous = request.block_offset - 8'd1;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      same_block[i] = address_valid[i] & (entry_block[i][11:4] == request.block_offset);
      entry_ahead[i] = address_valid[i] & (entry_block[i][11:4] == offset_next);
      entry_behind[i] = address_valid[i] & (entry_block[i][11:4] == offset_previous);
    end
  end

  assign address_missing = |((younger_region(head, request.sqid) | older_region(head, request.sqid)) & ~address_valid);

  // STAGE 3 REGISTERS
  logic                 stage3_valid;
  logic                 stage3_clk;
  logic [5:0]           stage3_sqid;
  logic [30:0]          stage3_lane_mask;
  logic [SQ_DEPTH-1:0]  stage3_same;
  logic [SQ_DEPTH-1:0]  stage3_ahead;
  logic [SQ_DEPTH-1:0]  stage3_behind;
  logic                 stage3_address_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= request.valid;
    end
  end

  lsu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (request.valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_sqid <= request.sqid;
    stage3_lane_mask <= request.lane_mask[30:0];
    stage3_same <= same_block;
    stage3_ahead <= entry_ahead;
    stage3_behind <= entry_behind;
    stage3_address_missing <= address_missing;
  end

  // STAGE 3: PAGE NUMBER COMPARE
  logic [SQ_DEPTH-1:0]  page_match;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      page_match[i] = entry_block[i][PADDR_WIDTH-1:12] == rpn;
    end
  end

  // STAGE 4 REGISTERS
  logic                 stage4_valid;
  logic                 stage4_clk;
  logic [5:0]           stage4_sqid;
  logic [30:0]          stage4_lane_mask;
  logic [SQ_DEPTH-1:0]  stage4_same;
  logic [SQ_DEPTH-1:0]  stage4_ahead;
  logic [SQ_DEPTH-1:0]  stage4_behind;
  logic                 stage4_address_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  lsu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_sqid <= stage3_sqid;
    stage4_lane_mask <= stage3_lane_mask;
    stage4_same <= stage3_same & page_match;
    stage4_ahead <= stage3_ahead & page_match;
    stage4_behind <= stage3_behind & page_match;
    stage4_address_missing <= stage3_address_missing;
  end

  // STAGE 5 REGISTERS
  logic                 stage5_valid;
  logic                 stage5_clk;
  logic [5:0]           stage5_sqid;
  logic [30:0]          stage5_lane_mask;
  logic [SQ_DEPTH-1:0]  stage5_same;
  logic [SQ_DEPTH-1:0]  stage5_ahead;
  logic [SQ_DEPTH-1:0]  stage5_behind;
  logic                 stage5_address_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  lsu_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_sqid <= stage4_sqid;
    stage5_lane_mask <= stage4_lane_mask;
    stage5_same <= stage4_same;
    stage5_ahead <= stage4_ahead;
    stage5_behind <= stage4_behind;
    stage5_address_missing <= stage4_address_missing;
  end

  // STAGE 5: LANE COVER PER ENTRY
  // A load lane reads from the load's first block when its low mask bit is set and from the next
  // block when its high bit is set, and an entry lane holds a byte of the entry's block or the next.
  logic [15:0]               load_next_block;
  logic [SQ_DEPTH-1:0][15:0] covered;

  // An access of 16 bytes ends by lane 30, so bit 31 of a lane mask is never kept.
  assign load_next_block = {1'b0, stage5_lane_mask[30:16]};

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      for (int k = 0; k < 16; k++) begin
        covered[i][k] = (stage5_lane_mask[k] & ((stage5_same[i] & entry_mask[i][k]) | (stage5_behind[i] & entry_mask[i][16+k])))
                      | (load_next_block[k] & ((stage5_ahead[i] & entry_mask[i][k]) | (stage5_same[i] & entry_mask[i][16+k])));
      end
    end
  end

  // STAGE 5: YOUNGEST OLDER STORE PER LANE
  // Regions come from the head of this cycle, so an entry released since stage 2 drops out.
  logic [SQ_DEPTH-1:0]        younger;
  logic [SQ_DEPTH-1:0]        older;
  logic [15:0][SQ_DEPTH-1:0]    lane_cover;
  logic [15:0][CANDIDATES-1:0]  pick;
  logic [SQ_DEPTH-1:0][15:0]    select;
  logic [SQ_DEPTH-1:0]          entry_used;
  logic                         data_missing;

  assign younger = younger_region(head, stage5_sqid);
  assign older = older_region(head, stage5_sqid);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        lane_cover[k][i] = covered[i][k];
      end
      pick[k] = highest({lane_cover[k] & younger, lane_cover[k] & older});
      for (int i = 0; i < SQ_DEPTH; i++) begin
        select[i][k] = pick[k][SQ_DEPTH+i] | pick[k][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      entry_used[i] = |select[i];
    end
  end

  assign data_missing = |(entry_used & ~data_ready);

  // STAGE 6 REGISTERS
  logic                       stage6_valid;
  logic                       stage6_clk;
  logic                       stage6_replay;
  logic [SQ_DEPTH-1:0][15:0]  stage6_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_replay <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_replay <= stage5_valid & (stage5_address_missing | data_missing);
    end
  end

  lsu_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_select <= select;
  end

  // STAGE 6: LANE DATA MUX
  logic [15:0]   lane_valid;
  logic [127:0]  lane_data;

  always_comb begin
    lane_data = '0;
    lane_valid = '0;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        lane_data[8*k +: 8] = lane_data[8*k +: 8] | ({8{stage6_select[i][k]}} & entry_data[i][8*k +: 8]);
        lane_valid[k] = lane_valid[k] | stage6_select[i][k];
      end
    end
  end

  // RESULT REGISTER
  logic          result_clk;
  logic [15:0]   result_lane_valid;
  logic          result_replay;
  logic [127:0]  result_lane_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lane_valid <= '0;
      result_replay <= 1'b0;
    end else begin
      result_lane_valid <= stage6_valid ? lane_valid : 16'd0;
      result_replay <= stage6_valid & stage6_replay;
    end
  end

  lsu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_lane_data <= lane_data;
  end

  assign result.lane_valid = result_lane_valid;
  assign result.lane_data = result_lane_data;
  assign result.replay = result_replay;

endmodule
