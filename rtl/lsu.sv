// Load-store unit slice with a 32 KiB banked write-through data cache.
module lsu #(
  parameter int SQ_DEPTH = 16
) (
  // CLOCK AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         div_phase,

  // LOAD ISSUE, PIPE 0
  input  logic         iss_ld0_valid,
  input  logic [63:0]  iss_ld0_base,
  input  logic [63:0]  iss_ld0_offset,
  input  logic [3:0]   iss_ld0_size,       // bytes minus one
  input  logic         iss_ld0_reverse,
  input  logic         iss_ld0_string,     // piece of a split access
  input  logic         iss_ld0_last,       // last piece of a split access
  input  logic [7:0]   iss_ld0_tag,
  input  logic [5:0]   iss_ld0_sqid,
  output logic         iss_ld0_reject,

  // LOAD ISSUE, PIPE 1
  input  logic         iss_ld1_valid,
  input  logic [63:0]  iss_ld1_base,
  input  logic [63:0]  iss_ld1_offset,
  input  logic [3:0]   iss_ld1_size,
  input  logic         iss_ld1_reverse,
  input  logic         iss_ld1_string,
  input  logic         iss_ld1_last,
  input  logic [7:0]   iss_ld1_tag,
  input  logic [5:0]   iss_ld1_sqid,
  output logic         iss_ld1_reject,

  // STORE ADDRESS ISSUE
  input  logic         iss_st_valid,
  input  logic [63:0]  iss_st_base,
  input  logic [63:0]  iss_st_offset,
  input  logic [3:0]   iss_st_size,
  input  logic         iss_st_reverse,
  input  logic [7:0]   iss_st_tag,
  input  logic [5:0]   iss_st_sqid,
  output logic         iss_st_reject,
  output logic         iss_sq_free,

  // STORE DATA
  input  logic         std_valid,
  input  logic [5:0]   std_sqid,
  input  logic [127:0] std_data,

  // TRANSLATION
  input  logic [39:0]  xlt_ld0_rpn,
  input  logic [39:0]  xlt_ld1_rpn,
  input  logic [39:0]  xlt_st_rpn,

  // COMPLETION
  input  logic         cmp_commit_valid,
  input  logic [5:0]   cmp_commit_sqid,
  input  logic         cmp_flush_valid,
  input  logic [7:0]   cmp_flush_tag,
  input  logic [5:0]   cmp_flush_sqid,

  // LOAD RESULTS
  output logic         res0_valid,
  output logic [7:0]   res0_tag,
  output logic [127:0] res0_data,
  output logic         res0_replay,
  output logic         res1_valid,
  output logic [7:0]   res1_tag,
  output logic [127:0] res1_data,
  output logic         res1_replay,

  // L2 MISS REQUEST
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [51:6]  l2_req_addr,
  output logic         l2_req_id,

  // L2 REFILL
  input  logic         l2_rfl_valid,
  output logic         l2_rfl_ready,
  input  logic [255:0] l2_rfl_data,
  input  logic         l2_rfl_id,

  // L2 STORE-THROUGH
  output logic         l2_st_valid,
  input  logic         l2_st_ready,
  output logic [51:4]  l2_st_addr,
  output logic [127:0] l2_st_data,
  output logic [15:0]  l2_st_mask,

  // CONFIGURATION, AXI4-LITE ON CFG_CLK
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
