class lsu_slot;
  int        presented;
  int        pipe;
  lsu_op     op;
  int        piece;                     // 0 whole access, 1 first piece, 2 last piece
  bit        line_cross;
  bit        page_cross;
  bit [39:0] rpn;
  bit [51:6] lines [2];
  bit        accepted;
  bit        must_reject;
  bit        skip_reject_check;
  bit        resolved;
  bit        replayed;
  bit        killed;
  bit        residue_lost;              // last piece whose first piece was overwritten
  int        first_key;                 // key of the first piece, for a last piece
  bit        stores_ready;              // every older store had address and data 3 cycles before
  int        store_sets [$];            // sets of the older stores still in the queue
  bit [7:0]  banks_first;
  bit [7:0]  banks_second;
  int        cut_after = NEVER;         // results after this cycle are cancelled

  function int key();
    return 4 * presented + pipe;
  endfunction
endclass
