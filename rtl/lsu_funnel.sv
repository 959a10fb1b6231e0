// Alignment funnel: bank and store bytes per lane, rotation, residue merge, byte reverse, result port.
module lsu_funnel
  import lsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FLUSH
  input  logic             flush_valid,
  input  logic [7:0]       flush_tag,

  // LOAD PASS, STAGE 3
  input  funnel_control_t  control,

  // RETURN CROSSBAR, STAGE 5
  output logic [3:0]       return_start_lane,
  output logic [1:0]       return_start_block,
  input  logic [127:0]     return_lanes,

  // FORWARDING, REGISTERED AT THE END OF STAGE 6
  input  fwd_result_t      forward,

  // RESULT PORT
  output logic             res_valid,
  output logic [7:0]       res_tag,
  output logic [127:0]     res_data,
  output logic             res_replay
);

  funnel_control_t s4_control;
  funnel_control_t s5_control;
  funnel_control_t s6_control;
  funnel_control_t s7_control;
  funnel_control_t s8_control;
  logic            s4_live;
  logic            s5_live;
  logic            s6_live;
  logic            s7_live;
  logic            s8_live;
  logic            s8_replay;

  logic [127:0] s6_lanes;
  logic [127:0] s7_lanes;
  logic [127:0] s8_bytes;
  logic         s6_clk;
  logic         s7_clk;
  logic         s8_clk;

  logic [127:0] merged_lanes;
  logic [127:0] reversed_lanes;
  logic [255:0] rotated_pair;
  logic [127:0] rotated;
  logic [3:0]   rotation;
  logic [15:0]  byte_keep;
  logic         s7_replay;

  logic         residue_valid;
  logic         residue_piece;
  logic         residue_replay;
  logic [7:0]   residue_tag;
  logic [3:0]   residue_size;
  logic [127:0] residue_bytes;
  logic         residue_clk;

  logic         residue_match;
  logic         take_residue;
  logic [127:0] shifted_residue;
  logic [127:0] joined;
  logic [3:0]   joined_size;
  logic [127:0] joined_reversed;
  logic [127:0] turned;
  logic         pass_replay;
  logic         write_residue;
  logic         result_valid;
  logic         result_clk;

  function automatic logic killed(input logic [7:0] tag, input logic valid, input logic [7:0] point);
    logic [7:0] distance;
    distance = tag - point;
    return valid & ~distance[7];
  endfunction

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_live <= 1'b0;
      s5_live <= 1'b0;
      s6_live <= 1'b0;
      s7_live <= 1'b0;
      s8_live <= 1'b0;
    end
    else begin
      s4_live <= control.live & ~killed(control.tag, flush_valid, flush_tag);
      s5_live <= s4_live & ~killed(s4_control.tag, flush_valid, flush_tag);
      s6_live <= s5_live & ~killed(s5_control.tag, flush_valid, flush_tag);
      s7_live <= s6_live & ~killed(s6_control.tag, flush_valid, flush_tag);
      s8_live <= s7_live & ~killed(s7_control.tag, flush_valid, flush_tag);
    end
  end

  // The other fields are read only while the stage is live.
  always_ff @(posedge clk) begin
    s4_control <= control;
    s5_control <= s4_control;
    s6_control <= s5_control;
    s7_control <= s6_control;
    s8_control <= s7_control;
    s8_replay <= s7_replay;
  end

  // STAGE 5 RETURN
  assign return_start_lane = s5_control.start_lane;

  assign return_start_block = s5_control.start_block;

  lsu_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_live),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_lanes <= return_lanes;
  end

  // STAGE 6 BANK LANES WAIT FOR FORWARDING
  lsu_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_live),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_lanes <= s6_lanes;
  end

  // STAGE 7 MERGE
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (forward.lane_valid[lane])
        merged_lanes[8 * lane +: 8] = forward.lane_data[8 * lane +: 8];
      else
        merged_lanes[8 * lane +: 8] = s7_lanes[8 * lane +: 8];
    end
  end

  assign s7_replay = s7_control.replay | forward.replay;

  // STAGE 7 ROTATE
  // The last byte of the pass goes to byte 0 of the result: reverse the lanes, then rotate.
  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      reversed_lanes[8 * lane +: 8] = merged_lanes[8 * (15 - lane) +: 8];
  end

  assign rotation = ~(s7_control.start_lane + s7_control.size);

  assign rotated_pair = {reversed_lanes, reversed_lanes} >> {rotation, 3'd0};

  assign rotated = rotated_pair[127:0];

  assign byte_keep = 16'hffff >> (4'd15 - s7_control.size);

  lsu_clock_gate u_s8_gate (
    .clk         (clk),
    .enable      (s7_live),
    .test_enable (scan_en),
    .gated_clk   (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    for (int index = 0; index < 16; index++)
      s8_bytes[8 * index +: 8] <= byte_keep[index] ? rotated[8 * index +: 8] : 8'd0;
  end

  // STAGE 8 RESIDUE MERGE
  // Bytes of an earlier pass or piece are the more significant ones.
  assign residue_match = residue_valid & (residue_tag == s8_control.tag) & (residue_piece == s8_control.need_piece);

  assign take_residue = s8_control.consume;

  assign shifted_residue = {residue_bytes[119:0], 8'd0} << {s8_control.size, 3'd0};

  assign joined = take_residue ? (shifted_residue | s8_bytes) : s8_bytes;

  assign joined_size = take_residue ? residue_size + s8_control.size + 4'd1 : s8_control.size;

  assign pass_replay = s8_replay | (take_residue & (~residue_match | residue_replay));

  // STAGE 8 REVERSE
  always_comb begin
    for (int index = 0; index < 16; index++)
      joined_reversed[8 * index +: 8] = joined[8 * (15 - index) +: 8];
  end

  assign turned = s8_control.reverse ? (joined_reversed >> {4'd15 - joined_size, 3'd0}) : joined;

  // RESIDUE
  assign write_residue = s8_live & ~s8_control.final_pass;

  lsu_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (write_residue),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_bytes <= joined;
    residue_size <= joined_size;
    residue_tag <= s8_control.tag;
    residue_piece <= ~s8_control.cross_first;
    residue_replay <= pass_replay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      residue_valid <= 1'b0;
    else if (write_residue)
      residue_valid <= ~killed(s8_control.tag, flush_valid, flush_tag);
    else if (s8_live & take_residue & residue_match)
      residue_valid <= 1'b0;
    else
      residue_valid <= residue_valid & ~killed(residue_tag, flush_valid, flush_tag);
  end

  // RESULT PORT REGISTER
  assign result_valid = s8_live & s8_control.final_pass & ~killed(s8_control.tag, flush_valid, flush_tag);

  lsu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The replay flag is reset with valid, so no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_replay <= 1'b0;
    end
    else begin
      res_valid <= result_valid;
      res_replay <= result_valid & pass_replay;
    end
  end

  always_ff @(posedge result_clk) begin
    res_tag <= s8_control.tag;
    res_data <= pass_replay ? 128'd0 : turned;
  end

endmodule
