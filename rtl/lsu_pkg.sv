// Shared widths and the bundles that cross between units.
package lsu_pkg;

  localparam int PADDR_WIDTH = 52;
  localparam int RPN_WIDTH   = 40;
  localparam int SETS        = 64;
  localparam int WAYS        = 8;
  localparam int BANKS       = 8;
  localparam int LANES       = 16;

  // TAG FIELD IN A 64-BIT WAY SLOT
  // [39:0] real page number, [40] valid, [41] even parity over [40:0], [63:42] zero

  // STORE PIPE TO STORE QUEUE
  // One record per tag pass, registered at the end of store stage 2 (or later after a repeated
  // lookup). The first pass carries the address and line 0's outcome. A line-crossing store sends
  // a second record with second_pass set, which carries line 1's outcome only.
  typedef struct packed {
    logic                    valid;
    logic [5:0]              sqid;           // entry position with wrap bit
    logic                    second_pass;
    logic [PADDR_WIDTH-1:0]  paddr;          // first byte
    logic [3:0]              size;           // bytes minus one
    logic                    reverse;
    logic [7:0]              tag;
    logic                    page_cross;     // illegal access: the entry keeps an empty byte mask
    logic                    hit;            // outcome of the line that this pass looked up
    logic [2:0]              way;
  } sq_address_t;

  // TAG EVENTS TO THE STORE QUEUE
  // Applied in the cycle they are asserted, to every valid entry whose line matches.
  typedef struct packed {
    logic                    victim_valid;   // a miss invalidated this way: entries on it lose their hit
    logic [5:0]              victim_set;
    logic [2:0]              victim_way;
    logic                    fill_valid;     // a refill wrote this line's tag: entries on it take the way
    logic [PADDR_WIDTH-1:6]  fill_line;
    logic [2:0]              fill_way;
  } sq_tag_event_t;

  // STORE QUEUE HEAD TO THE WRITE PATH
  // The oldest entry, valid once it is committed and has both address and data.
  typedef struct packed {
    logic                    valid;
    logic [5:0]              sqid;
    logic [PADDR_WIDTH-1:4]  block;          // first 16-byte block
    logic [31:0]             lane_mask;      // [15:0] first block, [31:16] next block, by address lane
    logic [127:0]            data;           // lane k in bits [8k+7:8k], byte address ending in k
    logic [1:0]              hit;            // per line touched: [0] first line, [1] next line
    logic [5:0]              way;            // [2:0] first line, [5:3] next line
  } sq_head_t;

  // LOAD PIPE TO FORWARDING
  // Stage 2 gives the page offset part, stage 3 the page number of the same load.
  typedef struct packed {
    logic                    valid;
    logic [5:0]              sqid;           // first store position younger than the load
    logic [11:4]             block_offset;   // first 16-byte block, page offset bits
    logic [31:0]             lane_mask;      // bytes read, same layout as sq_head_t
  } fwd_request_t;

  // FORWARDING TO THE FUNNEL, REGISTERED AT THE END OF STAGE 6
  typedef struct packed {
    logic [LANES-1:0]        lane_valid;     // lane taken from a store
    logic [127:0]            lane_data;      // lane k in bits [8k+7:8k]
    logic                    replay;         // covering store has no data, or an older store has no address
  } fwd_result_t;

  // ERROR EVENTS TO THE CONFIGURATION BLOCK
  typedef struct packed {
    logic                    valid;
    logic                    kind;           // 0 tag parity, 1 page-crossing access
    logic [5:0]              set;
    logic [2:0]              way;
    logic [1:0]              copy;           // 0 load pipe 0, 1 load pipe 1, 2 store pipe
    logic [7:0]              tag;
  } error_event_t;

  // LOAD PASS TO THE FUNNEL, STAGE 3 ONWARD
  typedef struct packed {
    logic                    live;           // not flushed
    logic [7:0]              tag;
    logic                    replay;
    logic [3:0]              start_lane;     // address bits [3:0] of the pass
    logic [1:0]              start_block;    // address bits [5:4] of the pass
    logic [3:0]              size;           // bytes minus one in this pass
    logic                    reverse;
    logic                    consume;        // merge behind the residue
    logic                    need_piece;     // the residue must hold a first piece
    logic                    cross_first;    // first pass of a line-crossing access
    logic                    final_pass;     // returns the result
  } funnel_control_t;

  // ONE DATA BANK ACCESS, PRESENTED IN THE CYCLE THE SRAM CAPTURES IT
  typedef struct packed {
    logic                    access;
    logic                    write;
    logic                    merge;          // second half of a read-merge-write
    logic                    load_read;      // register the read data beside the bank
    logic                    select;         // way bit 2: SRAM of ways 4 to 7
    logic [7:0]              row;            // {set, way[1:0]}
    logic [7:0]              byte_enable;
    logic [63:0]             data;           // byte j of the doubleword in bits [8j+7:8j]
  } bank_access_t;

endpackage
