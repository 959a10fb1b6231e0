class lsu_op;

  typedef enum int {WAITING, IN_FLIGHT, DONE} load_state_e;
  typedef enum int {ADDR_NONE, ADDR_IN_FLIGHT, ADDR_TAKEN} address_state_e;

  // PROGRAM
  longint      seq;
  bit          is_store;
  bit [7:0]    tag;
  bit [63:0]   vaddr;
  int          size;                    // bytes minus one
  bit          reverse;
  longint      sq_count;                // own position (store) or next position at dispatch (load)
  bit [51:0]   byte_paddr [16];
  bit          split;                   // page-crossing load sent as two pieces
  bit          page_cross;              // deliberate page-crossing access without pieces
  bit          line_cross;
  int          pipe = -1;               // load pipe it must use, or -1
  int          earliest;                // first cycle it may be presented
  bit          ignore_lock;             // may break into another load's pair of pieces
  bit          expect_replay;           // the next result must be a replay
  bit          flushed;

  // LOAD STATE
  load_state_e state = WAITING;
  int          piece;                   // next piece to send, 0 first and 1 last
  int          first_pipe = -1;
  int          first_cycle;
  int          last_piece_cycle;
  int          replays;
  int          first_taken = -1;        // cycle of the first presentation that was taken
  int          present_count;
  int          done_cycle = -1;
  int          latency = -1;
  int          error_pipe = -1;
  bit [127:0]  result;

  // STORE STATE
  bit [127:0]  std_data;                // as sent on the port, with junk above the store's bytes
  address_state_e addr_state = ADDR_NONE;
  int          addr_cycle = -1;
  bit          data_sent;
  int          data_cycle = -1;
  int          data_earliest;
  bit          data_after_address;
  int          commit_earliest;
  bit          committed;
  int          commit_cycle = -1;
  bit          released;
  int          throughs_expected;
  int          throughs_seen;
  int          last_through_cycle = -1;

  function bit [51:0] first_paddr();
    return byte_paddr[0];
  endfunction

  function int page_bytes();
    return 4096 - int'(vaddr[11:0]);
  endfunction

  function byte unsigned store_byte(int index);
    if (reverse)
      return std_data[8 * index +: 8];
    return std_data[8 * (size - index) +: 8];
  endfunction

  function string describe();
    return $sformatf("%0s tag %02x seq %0d va %h size %0d%0s%0s%0s", is_store ? "store" : "load", tag, seq, vaddr,
                     size + 1, reverse ? " reverse" : "", split ? " split" : "", page_cross ? " page-crossing" : "");
  endfunction

endclass
