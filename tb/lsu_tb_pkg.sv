package lsu_tb_pkg;

  localparam int PIPES = 3;             // load pipe 0, load pipe 1, store pipe
  localparam int RING = 32;
  localparam int NEVER = 32'h7fff_ffff;

  // PORT BUNDLES
  typedef struct {
    bit          rst_n;
    bit          cfg_rst_n;
    bit          page_cross [3];          // the access on this pipe crosses a page on purpose
    bit          div_phase;
    bit          ld_valid [2];
    bit [63:0]   ld_base [2];
    bit [63:0]   ld_offset [2];
    bit [3:0]    ld_size [2];
    bit          ld_reverse [2];
    bit          ld_string [2];
    bit          ld_last [2];
    bit [7:0]    ld_tag [2];
    bit [5:0]    ld_sqid [2];
    bit          st_valid;
    bit [63:0]   st_base;
    bit [63:0]   st_offset;
    bit [3:0]    st_size;
    bit          st_reverse;
    bit [7:0]    st_tag;
    bit [5:0]    st_sqid;
    bit          std_valid;
    bit [5:0]    std_sqid;
    bit [127:0]  std_data;
    bit [39:0]   rpn [3];
    bit          commit_valid;
    bit [5:0]    commit_sqid;
    bit          flush_valid;
    bit [7:0]    flush_tag;
    bit [5:0]    flush_sqid;
    bit          l2_req_ready;
    bit          l2_rfl_valid;
    bit [255:0]  l2_rfl_data;
    bit          l2_rfl_id;
    bit          l2_st_ready;
    bit          awvalid;
    bit [11:0]   awaddr;
    bit          wvalid;
    bit [31:0]   wdata;
    bit [3:0]    wstrb;
    bit          bready;
    bit          arvalid;
    bit [11:0]   araddr;
    bit          rready;
  } dut_in_t;

  // Outputs are sampled as four-state values so that an unknown control output fails its check.
  typedef struct {
    logic        reject [3];
    logic        sq_free;
    logic        res_valid [2];
    logic [7:0]  res_tag [2];
    logic [127:0] res_data [2];
    logic        res_replay [2];
    logic        l2_req_valid;
    logic [51:6] l2_req_addr;
    logic        l2_req_id;
    logic        l2_rfl_ready;
    logic        l2_st_valid;
    logic [51:4] l2_st_addr;
    logic [127:0] l2_st_data;
    logic [15:0] l2_st_mask;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } dut_out_t;

  // REPORTING
  class lsu_report;
    static int errors = 0;
    static int cycle = 0;
    static int error_limit = 10;
    static bit stop_requested = 0;
    static bit trace = 0;

    static function void fail(string message);
      errors++;
      $display("[cycle %0d] ERROR %s", cycle, message);
      if (errors >= error_limit)
        stop_requested = 1;
    endfunction

    static function void note(string message);
      if (trace)
        $display("[cycle %0d] %s", cycle, message);
    endfunction
  endclass

  // RANDOM NUMBERS
  // A private xorshift generator keeps each run repeatable from its seed alone, whatever the
  // simulator does with $urandom.
  class lsu_random;
    static bit [63:0] state = 64'h2545_F491_4F6C_DD1D;

    static function void seed(int unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, value} ^ ({32'h0, value} << 29);
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    static function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in [low, high]
    static function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value[62:32] % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    static function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // SQID ENCODING
  function automatic bit [5:0] sqid_of(longint count, int depth);
    longint position;
    longint lap;
    position = count % depth;
    lap = count / depth;
    return {lap[0], position[4:0]};
  endfunction

  function automatic bit tag_at_or_after(bit [7:0] tag, bit [7:0] point);
    bit [7:0] difference;
    difference = tag - point;
    return difference[7] == 1'b0;
  endfunction

  `include "lsu_op.svh"
  `include "lsu_ref_model.svh"
  `include "lsu_l2_model.svh"
  `include "lsu_axi_master.svh"
  `include "lsu_slot.svh"
  `include "lsu_core_model.svh"

endpackage
