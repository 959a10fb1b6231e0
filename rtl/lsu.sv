// Load-store unit slice with a 32 KiB banked write-through data cache.
module lsu #(
  parameter int SQ_DEPTH = 18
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

  import lsu_pkg::*;

  // CLOCKS AND CORE STATE
  logic cfg_clk;
  logic cfg_tick;
  logic walking;
  logic blocked;
  logic cfg_reset_q;             // cfg_rst_n registered on cfg_clk

  lsu_clock_divider u_divider (
    .clk       (clk),
    .div_phase (div_phase),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk),
    .cfg_tick  (cfg_tick)
  );

  // Requests made while rst_n is low or the tag walk runs are rejected in their stage 1.
  always_ff @(posedge clk) begin
    blocked <= ~rst_n | walking;
  end

  assign scan_out = 8'd0;

  // TAG PORT
  logic                tag_busy;
  logic                tag_busy_next;
  logic                tag_write_valid;
  logic [5:0]          tag_write_set;
  logic                maint_read;
  logic                maint_write;
  logic [1:0]          maint_half;
  logic [5:0]          maint_set;
  logic [2:0][255:0]   maint_data;
  logic [2:0][511:0]   tag_row;
  logic [2:0][7:0]     tag_parity_error;
  logic [2:0][7:0]     tag_hit;
  logic [2:0][7:0]     tag_valid;
  logic [2:0]          lookup_enable;
  logic [2:0][5:0]     lookup_set;
  logic [2:0][39:0]    lookup_rpn;

  // PIPES
  logic [1:0]          load_bank_request;
  logic [1:0][7:0]     load_bank_mask;
  logic [1:0][7:0]     load_next_bank_mask;
  logic [1:0]          load_bank_grant;
  logic [1:0][51:6]    miss_line_early;
  logic [1:0]          miss_request;
  logic [1:0][51:6]    miss_line;
  logic [1:0][7:0]     miss_way_valid;
  logic [1:0][7:0]     miss_tag;
  logic [2:0]          repair_request;
  logic [2:0][5:0]     repair_set;
  logic [2:0][2:0]     repair_way;
  logic [2:0][7:0]     repair_tag;
  logic [2:0]          repair_accept;
  logic [2:0]          repair_held;
  logic                repair_pending;
  error_event_t [2:0]  pipe_error_event;
  error_event_t [2:0]  row_error_event;
  error_event_t [2:0]  error_event;
  fwd_request_t [1:0]  fwd_request;
  logic [1:0][39:0]    fwd_rpn;
  fwd_result_t [1:0]   fwd_result;
  logic [1:0][7:0]     read_banks;
  logic [1:0][7:0]     read_row;
  logic [1:0]          read_select;
  funnel_control_t [1:0] funnel_control;
  sq_address_t         address_record;

  // WRITE PATH AND REFILL
  sq_head_t            write_next;
  logic                write_take;
  logic                release_head;
  sq_tag_event_t       tag_event;
  logic [1:0]          miss_active;
  logic [1:0][51:6]    miss_active_line;
  logic                miss_send_waiting;
  logic                store_through_pending;
  logic                write_bank_request;
  logic [7:0]          write_read_mask;
  logic [7:0]          write_write_mask;
  logic                write_bank_grant;
  logic [7:0]          write_banks;
  logic                write_write;
  logic                write_merge;
  logic [7:0]          write_next_line;
  logic [1:0][7:0]     write_row;
  logic [1:0]          write_select;
  logic [7:0][7:0]     write_byte_enable;
  logic [127:0]        write_data;
  logic                refill_bank_request;
  logic [7:0]          refill_bank_mask;
  logic                refill_bank_grant;
  logic [7:0]          refill_banks;
  logic [7:0]          refill_row;
  logic                refill_select;
  logic [255:0]        refill_data;
  logic                inject_arm;
  logic [1:0]          inject_copy;
  logic                inject_done;

  // BANKS
  bank_access_t [7:0]  bank_request;
  logic [7:0][63:0]    bank_data;
  logic [1:0][3:0]     return_start_lane;
  logic [1:0][1:0]     return_start_block;
  logic [1:0][127:0]   return_lanes;

  // LOAD PIPE 0
  lsu_load_pipe #(
    .COPY (2'd0)
  ) u_load_pipe0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .iss_valid           (iss_ld0_valid),
    .iss_base            (iss_ld0_base),
    .iss_offset          (iss_ld0_offset),
    .iss_size            (iss_ld0_size),
    .iss_reverse         (iss_ld0_reverse),
    .iss_string          (iss_ld0_string),
    .iss_last            (iss_ld0_last),
    .iss_tag             (iss_ld0_tag),
    .iss_sqid            (iss_ld0_sqid),
    .iss_reject          (iss_ld0_reject),
    .xlt_rpn             (xlt_ld0_rpn),
    .flush_valid         (cmp_flush_valid),
    .flush_tag           (cmp_flush_tag),
    .blocked             (blocked),
    .tag_busy            (tag_busy),
    .tag_busy_next       (tag_busy_next),
    .bank_request        (load_bank_request[0]),
    .bank_mask           (load_bank_mask[0]),
    .next_bank_mask      (load_next_bank_mask[0]),
    .bank_grant          (load_bank_grant[0]),
    .lookup_enable       (lookup_enable[0]),
    .lookup_set          (lookup_set[0]),
    .lookup_rpn          (lookup_rpn[0]),
    .lookup_hit          (tag_hit[0]),
    .lookup_valid        (tag_valid[0]),
    .lookup_parity_error (tag_parity_error[0]),
    .miss_line_early     (miss_line_early[0]),
    .miss_request        (miss_request[0]),
    .miss_line           (miss_line[0]),
    .miss_way_valid      (miss_way_valid[0]),
    .miss_tag            (miss_tag[0]),
    .repair_request      (repair_request[0]),
    .repair_set          (repair_set[0]),
    .repair_way          (repair_way[0]),
    .repair_tag          (repair_tag[0]),
    .error_event         (pipe_error_event[0]),
    .fwd_request         (fwd_request[0]),
    .fwd_rpn             (fwd_rpn[0]),
    .read_banks          (read_banks[0]),
    .read_row            (read_row[0]),
    .read_select         (read_select[0]),
    .funnel_control      (funnel_control[0])
  );

  // LOAD PIPE 1
  lsu_load_pipe #(
    .COPY (2'd1)
  ) u_load_pipe1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .iss_valid           (iss_ld1_valid),
    .iss_base            (iss_ld1_base),
    .iss_offset          (iss_ld1_offset),
    .iss_size            (iss_ld1_size),
    .iss_reverse         (iss_ld1_reverse),
    .iss_string          (iss_ld1_string),
    .iss_last            (iss_ld1_last),
    .iss_tag             (iss_ld1_tag),
    .iss_sqid            (iss_ld1_sqid),
    .iss_reject          (iss_ld1_reject),
    .xlt_rpn             (xlt_ld1_rpn),
    .flush_valid         (cmp_flush_valid),
    .flush_tag           (cmp_flush_tag),
    .blocked             (blocked),
    .tag_busy            (tag_busy),
    .tag_busy_next       (tag_busy_next),
    .bank_request        (load_bank_request[1]),
    .bank_mask           (load_bank_mask[1]),
    .next_bank_mask      (load_next_bank_mask[1]),
    .bank_grant          (load_bank_grant[1]),
    .lookup_enable       (lookup_enable[1]),
    .lookup_set          (lookup_set[1]),
    .lookup_rpn          (lookup_rpn[1]),
    .lookup_hit          (tag_hit[1]),
    .lookup_valid        (tag_valid[1]),
    .lookup_parity_error (tag_parity_error[1]),
    .miss_line_early     (miss_line_early[1]),
    .miss_request        (miss_request[1]),
    .miss_line           (miss_line[1]),
    .miss_way_valid      (miss_way_valid[1]),
    .miss_tag            (miss_tag[1]),
    .repair_request      (repair_request[1]),
    .repair_set          (repair_set[1]),
    .repair_way          (repair_way[1]),
    .repair_tag          (repair_tag[1]),
    .error_event         (pipe_error_event[1]),
    .fwd_request         (fwd_request[1]),
    .fwd_rpn             (fwd_rpn[1]),
    .read_banks          (read_banks[1]),
    .read_row            (read_row[1]),
    .read_select         (read_select[1]),
    .funnel_control      (funnel_control[1])
  );

  // STORE PIPE
  lsu_store_pipe #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_store_pipe (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .iss_valid           (iss_st_valid),
    .iss_base            (iss_st_base),
    .iss_offset          (iss_st_offset),
    .iss_size            (iss_st_size),
    .iss_reverse         (iss_st_reverse),
    .iss_tag             (iss_st_tag),
    .iss_sqid            (iss_st_sqid),
    .iss_reject          (iss_st_reject),
    .xlt_rpn             (xlt_st_rpn),
    .flush_valid         (cmp_flush_valid),
    .flush_sqid          (cmp_flush_sqid),
    .blocked             (blocked),
    .tag_busy            (tag_busy),
    .tag_busy_next       (tag_busy_next),
    .tag_write_valid     (tag_write_valid),
    .tag_write_set       (tag_write_set),
    .lookup_enable       (lookup_enable[2]),
    .lookup_set          (lookup_set[2]),
    .lookup_rpn          (lookup_rpn[2]),
    .lookup_hit          (tag_hit[2]),
    .lookup_parity_error (tag_parity_error[2]),
    .repair_request      (repair_request[2]),
    .repair_set          (repair_set[2]),
    .repair_way          (repair_way[2]),
    .repair_tag          (repair_tag[2]),
    .repair_accept       (repair_accept[2]),
    .repair_held         (repair_held[2]),
    .error_event         (pipe_error_event[2]),
    .address_record      (address_record)
  );

  // TAG COPIES
  lsu_tag_lookup u_tag0 (
    .clk           (clk),
    .lookup_enable (lookup_enable[0]),
    .lookup_set    (lookup_set[0]),
    .rpn           (lookup_rpn[0]),
    .hit           (tag_hit[0]),
    .way_valid     (tag_valid[0]),
    .parity_error  (tag_parity_error[0]),
    .maint_read    (maint_read),
    .maint_write   (maint_write),
    .maint_half    (maint_half),
    .maint_set     (maint_set),
    .maint_data    (maint_data[0]),
    .row           (tag_row[0])
  );

  lsu_tag_lookup u_tag1 (
    .clk           (clk),
    .lookup_enable (lookup_enable[1]),
    .lookup_set    (lookup_set[1]),
    .rpn           (lookup_rpn[1]),
    .hit           (tag_hit[1]),
    .way_valid     (tag_valid[1]),
    .parity_error  (tag_parity_error[1]),
    .maint_read    (maint_read),
    .maint_write   (maint_write),
    .maint_half    (maint_half),
    .maint_set     (maint_set),
    .maint_data    (maint_data[1]),
    .row           (tag_row[1])
  );

  lsu_tag_lookup u_tag2 (
    .clk           (clk),
    .lookup_enable (lookup_enable[2]),
    .lookup_set    (lookup_set[2]),
    .rpn           (lookup_rpn[2]),
    .hit           (tag_hit[2]),
    .way_valid     (tag_valid[2]),
    .parity_error  (tag_parity_error[2]),
    .maint_read    (maint_read),
    .maint_write   (maint_write),
    .maint_half    (maint_half),
    .maint_set     (maint_set),
    .maint_data    (maint_data[2]),
    .row           (tag_row[2])
  );

  // BANK ARBITER
  lsu_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .load_request     (load_bank_request),
    .load_banks       (load_bank_mask),
    .load_next_banks  (load_next_bank_mask),
    .load_grant       (load_bank_grant),
    .write_request    (write_bank_request),
    .write_read_banks (write_read_mask),
    .write_banks      (write_write_mask),
    .write_grant      (write_bank_grant),
    .refill_request   (refill_bank_request),
    .refill_banks     (refill_bank_mask),
    .refill_grant     (refill_bank_grant)
  );

  // CROSSBARS
  lsu_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_banks         (read_banks),
    .load_row           (read_row),
    .load_select        (read_select),
    .write_banks        (write_banks),
    .write_write        (write_write),
    .write_merge        (write_merge),
    .write_next_line    (write_next_line),
    .write_row          (write_row),
    .write_select       (write_select),
    .write_byte_enable  (write_byte_enable),
    .write_data         (write_data),
    .refill_banks       (refill_banks),
    .refill_row         (refill_row),
    .refill_select      (refill_select),
    .refill_data        (refill_data),
    .bank_request       (bank_request),
    .bank_data          (bank_data),
    .return_start_lane  (return_start_lane),
    .return_start_block (return_start_block),
    .return_lanes       (return_lanes)
  );

  // DATA BANKS
  lsu_data_bank u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[0]),
    .read_data (bank_data[0])
  );

  lsu_data_bank u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[1]),
    .read_data (bank_data[1])
  );

  lsu_data_bank u_bank2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[2]),
    .read_data (bank_data[2])
  );

  lsu_data_bank u_bank3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[3]),
    .read_data (bank_data[3])
  );

  lsu_data_bank u_bank4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[4]),
    .read_data (bank_data[4])
  );

  lsu_data_bank u_bank5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[5]),
    .read_data (bank_data[5])
  );

  lsu_data_bank u_bank6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[6]),
    .read_data (bank_data[6])
  );

  lsu_data_bank u_bank7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .request   (bank_request[7]),
    .read_data (bank_data[7])
  );

  // FUNNELS
  lsu_funnel u_funnel0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .flush_valid        (cmp_flush_valid),
    .flush_tag          (cmp_flush_tag),
    .control            (funnel_control[0]),
    .return_start_lane  (return_start_lane[0]),
    .return_start_block (return_start_block[0]),
    .return_lanes       (return_lanes[0]),
    .forward            (fwd_result[0]),
    .res_valid          (res0_valid),
    .res_tag            (res0_tag),
    .res_data           (res0_data),
    .res_replay         (res0_replay)
  );

  lsu_funnel u_funnel1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .flush_valid        (cmp_flush_valid),
    .flush_tag          (cmp_flush_tag),
    .control            (funnel_control[1]),
    .return_start_lane  (return_start_lane[1]),
    .return_start_block (return_start_block[1]),
    .return_lanes       (return_lanes[1]),
    .forward            (fwd_result[1]),
    .res_valid          (res1_valid),
    .res_tag            (res1_tag),
    .res_data           (res1_data),
    .res_replay         (res1_replay)
  );

  // STORE QUEUE
  // Store data and completion that arrive during the tag walk are dropped, as in reset.
  lsu_store_queue #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_store_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .address_record   (address_record),
    .std_valid        (std_valid & ~walking),
    .std_sqid         (std_sqid),
    .std_data         (std_data),
    .cmp_commit_valid (cmp_commit_valid & ~walking),
    .cmp_commit_sqid  (cmp_commit_sqid),
    .cmp_flush_valid  (cmp_flush_valid & ~walking),
    .cmp_flush_sqid   (cmp_flush_sqid),
    .tag_event        (tag_event),
    .write_next       (write_next),
    .write_take       (write_take),
    .release_head     (release_head),
    .sq_free          (iss_sq_free),
    .fwd_request      (fwd_request),
    .fwd_rpn          (fwd_rpn),
    .fwd_result       (fwd_result)
  );

  // WRITE PATH
  lsu_write_path u_write_path (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_reset_n           (cfg_reset_q),
    .scan_en               (scan_en),
    .blocked               (walking),
    .write_next            (write_next),
    .write_take            (write_take),
    .release_head          (release_head),
    .tag_event             (tag_event),
    .miss_active           (miss_active),
    .miss_active_line      (miss_active_line),
    .miss_send_waiting     (miss_send_waiting),
    .repair_pending        (repair_pending),
    .store_through_pending (store_through_pending),
    .bank_request          (write_bank_request),
    .bank_read_mask        (write_read_mask),
    .bank_write_mask       (write_write_mask),
    .bank_grant            (write_bank_grant),
    .write_banks           (write_banks),
    .write_write           (write_write),
    .write_merge           (write_merge),
    .write_next_line       (write_next_line),
    .write_row             (write_row),
    .write_select          (write_select),
    .write_byte_enable     (write_byte_enable),
    .write_data            (write_data),
    .l2_st_valid           (l2_st_valid),
    .l2_st_ready           (l2_st_ready),
    .l2_st_addr            (l2_st_addr),
    .l2_st_data            (l2_st_data),
    .l2_st_mask            (l2_st_mask)
  );

  // MISS AND REFILL
  lsu_refill u_refill (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_reset_n           (cfg_reset_q),
    .scan_en               (scan_en),
    .miss_line_early       (miss_line_early),
    .miss_request          (miss_request),
    .miss_line             (miss_line),
    .miss_way_valid        (miss_way_valid),
    .miss_tag              (miss_tag),
    .repair_request        (repair_request),
    .repair_set            (repair_set),
    .repair_way            (repair_way),
    .repair_tag            (repair_tag),
    .repair_accept         (repair_accept),
    .repair_held           (repair_held),
    .repair_pending        (repair_pending),
    .row_error_event       (row_error_event),
    .walking               (walking),
    .tag_busy              (tag_busy),
    .tag_busy_next         (tag_busy_next),
    .tag_write_valid       (tag_write_valid),
    .tag_write_set         (tag_write_set),
    .maint_read            (maint_read),
    .maint_write           (maint_write),
    .maint_half            (maint_half),
    .maint_set             (maint_set),
    .maint_data            (maint_data),
    .tag_row               (tag_row),
    .tag_parity_error      (tag_parity_error),
    .inject_arm            (inject_arm),
    .inject_copy           (inject_copy),
    .inject_done           (inject_done),
    .tag_event             (tag_event),
    .miss_active           (miss_active),
    .miss_active_line      (miss_active_line),
    .miss_send_waiting     (miss_send_waiting),
    .store_through_pending (store_through_pending),
    .bank_request          (refill_bank_request),
    .bank_mask             (refill_bank_mask),
    .bank_grant            (refill_bank_grant),
    .write_banks           (refill_banks),
    .write_row             (refill_row),
    .write_select          (refill_select),
    .write_data            (refill_data),
    .l2_req_valid          (l2_req_valid),
    .l2_req_ready          (l2_req_ready),
    .l2_req_addr           (l2_req_addr),
    .l2_req_id             (l2_req_id),
    .l2_rfl_valid          (l2_rfl_valid),
    .l2_rfl_ready          (l2_rfl_ready),
    .l2_rfl_data           (l2_rfl_data),
    .l2_rfl_id             (l2_rfl_id)
  );

  // ERROR EVENTS
  // A row read-modify-write reports in the cycle after its tag write, when no lookup of a pipe
  // reports, so the two never meet on one copy.
  always_comb begin
    for (int copy = 0; copy < 3; copy++)
      error_event[copy] = row_error_event[copy].valid ? row_error_event[copy] : pipe_error_event[copy];
  end

  assert property (@(posedge clk) disable iff (!rst_n) (row_error_event[0].valid & pipe_error_event[0].valid) == 1'b0);
  assert property (@(posedge clk) disable iff (!rst_n) (row_error_event[1].valid & pipe_error_event[1].valid) == 1'b0);
  assert property (@(posedge clk) disable iff (!rst_n) (row_error_event[2].valid & pipe_error_event[2].valid) == 1'b0);

  // CONFIGURATION
  lsu_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_reset_q (cfg_reset_q),
    .cfg_tick    (cfg_tick),
    .scan_en     (scan_en),
    .error_event (error_event),
    .inject_arm  (inject_arm),
    .inject_copy (inject_copy),
    .inject_done (inject_done),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp)
  );

endmodule
