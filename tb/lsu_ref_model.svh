class lsu_ref_model;

  typedef struct {
    bit [51:4]  block;
    bit [15:0]  mask;
    bit [127:0] data;
    lsu_op      store;
  } through_t;

  // MEMORY
  // l2_memory is what the L2 holds, and program_memory adds every committed store in program order.
  byte unsigned l2_memory [bit [51:0]];
  byte unsigned program_memory [bit [51:0]];
  bit [39:0]    page_table [bit [51:0]];

  // STORE-THROUGHS EXPECTED FROM COMMITTED STORES, IN COMMIT ORDER
  through_t     throughs [$];

  // CACHE CONTENTS KNOWN FROM THE L2 SIDE
  int           resident_from [bit [51:6]];
  int           refill_cycle [bit [51:6]];
  bit           parity_set [64];
  int           disqualified [64][$];   // keys of loads of the set that replayed, were first pieces or were killed
  int           set_busy [64][64];      // cycles with miss, victim or refill activity on a set, by cycle modulo 64
  int           touched [bit [51:6]];
  int           set_request [64];       // cycle of the last new miss request of the set

  function new();
    for (int set = 0; set < 64; set++)
      for (int index = 0; index < 64; index++)
        set_busy[set][index] = -1000;
    foreach (set_request[set])
      set_request[set] = -1000;
  endfunction

  function byte unsigned initial_byte(bit [51:0] address);
    bit [63:0] mixed;
    mixed = {12'h0, address} * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    return mixed[47:40];
  endfunction

  function byte unsigned l2_read(bit [51:0] address);
    if (l2_memory.exists(address))
      return l2_memory[address];
    return initial_byte(address);
  endfunction

  function byte unsigned program_read(bit [51:0] address);
    if (program_memory.exists(address))
      return program_memory[address];
    return initial_byte(address);
  endfunction

  // Loads after a core reset see only what reached the L2.
  function void resync();
    program_memory = l2_memory;
  endfunction

  // TRANSLATION
  function void map_page(bit [51:0] vpn, bit [39:0] rpn);
    page_table[vpn] = rpn;
  endfunction

  function bit [39:0] rpn_of(bit [63:0] vaddr);
    if (!page_table.exists(vaddr[63:12])) begin
      lsu_report::fail($sformatf("bench: no page mapped at %h", vaddr));
      return '0;
    end
    return page_table[vaddr[63:12]];
  endfunction

  function bit [51:0] translate(bit [63:0] vaddr);
    return {rpn_of(vaddr), vaddr[11:0]};
  endfunction

  function void prepare(lsu_op op);
    bit [63:0] vaddr;
    op.line_cross = (int'(op.vaddr[5:0]) + op.size) > 63;
    for (int index = 0; index < 16; index++) begin
      vaddr = op.vaddr + 64'(index);
      op.byte_paddr[index] = index <= op.size ? translate(vaddr) : '0;
    end
  endfunction

  // EXPECTED LOAD
  // Each byte comes from the youngest older store in program order that covers it, else from
  // the memory that committed stores have built.
  function bit [127:0] expected_load(lsu_op load, ref lsu_op window [$]);
    byte unsigned value [16];
    bit [127:0]   packed_result;
    lsu_op        store;
    for (int index = 0; index <= load.size; index++)
      value[index] = program_read(load.byte_paddr[index]);
    foreach (window[position]) begin
      store = window[position];
      if (!store.is_store || store.committed || store.flushed || store.page_cross || store.seq > load.seq)
        continue;
      if (store.byte_paddr[0][51:6] != load.byte_paddr[0][51:6] && store.byte_paddr[0][51:6] != load.byte_paddr[load.size][51:6]
          && store.byte_paddr[store.size][51:6] != load.byte_paddr[0][51:6])
        continue;
      for (int store_index = 0; store_index <= store.size; store_index++)
        for (int index = 0; index <= load.size; index++)
          if (store.byte_paddr[store_index] == load.byte_paddr[index])
            value[index] = store.store_byte(store_index);
    end
    packed_result = '0;
    for (int index = 0; index <= load.size; index++) begin
      if (load.reverse)
        packed_result[8 * index +: 8] = value[index];
      else
        packed_result[8 * (load.size - index) +: 8] = value[index];
    end
    return packed_result;
  endfunction

  // COMMIT
  function void commit_store(lsu_op store);
    through_t through;
    bit [51:4] block;
    int        offset;
    store.committed = 1;
    if (store.page_cross)
      return;
    for (int index = 0; index <= store.size; index++)
      program_memory[store.byte_paddr[index]] = store.store_byte(index);
    through.store = store;
    through.block = store.byte_paddr[0][51:4];
    through.mask = '0;
    through.data = '0;
    for (int index = 0; index <= store.size; index++) begin
      block = store.byte_paddr[index][51:4];
      if (block != through.block) begin
        throughs.push_back(through);
        store.throughs_expected++;
        through.block = block;
        through.mask = '0;
        through.data = '0;
      end
      offset = int'(store.byte_paddr[index][3:0]);
      through.mask[15 - offset] = 1'b1;
      through.data[127 - 8 * offset -: 8] = store.store_byte(index);
    end
    throughs.push_back(through);
    store.throughs_expected++;
  endfunction

  function void apply_through(bit [51:4] block, bit [15:0] mask, bit [127:0] data);
    for (int offset = 0; offset < 16; offset++)
      if (mask[15 - offset])
        l2_memory[{block, 4'(offset)}] = data[127 - 8 * offset -: 8];
  endfunction

  function bit [255:0] refill_beat(bit [51:6] line, int beat);
    bit [255:0] data;
    for (int offset = 0; offset < 32; offset++)
      data[255 - 8 * offset -: 8] = l2_read({line, 6'(32 * beat + offset)});
    return data;
  endfunction

  // RESIDENCY
  // A line counts as filled from 8 cycles after its refill's beat 1. A load of the same set that
  // replays, is a first piece or is killed may have evicted it, so such loads are recorded.
  function void refilled(bit [51:6] line, int cycle);
    if (parity_set[int'(line[11:6])])
      return;
    resident_from[line] = cycle + 8;
    refill_cycle[line] = cycle;
  endfunction

  function void disqualify(bit [51:6] line, int key);
    int set;
    set = int'(line[11:6]);
    disqualified[set].push_back(key);
    if (disqualified[set].size() > 64)
      void'(disqualified[set].pop_front());
  endfunction

  // The key of a presented access is 4 * cycle + pipe.
  function bit is_filled(bit [51:6] line, int key);
    int set;
    int presented;
    set = int'(line[11:6]);
    presented = key / 4;
    if (parity_set[set] || !resident_from.exists(line) || resident_from[line] > presented)
      return 0;
    for (int index = 0; index < disqualified[set].size(); index++)
      if (disqualified[set][index] != key && disqualified[set][index] >= 4 * refill_cycle[line]
          && disqualified[set][index] <= 4 * presented + 3)
        return 0;
    return 1;
  endfunction

  function bit is_resident(bit [51:6] line, int cycle);
    return resident_from.exists(line) && resident_from[line] <= cycle && !parity_set[int'(line[11:6])];
  endfunction

  // No miss request of its set since the refill, so nothing can have evicted it.
  function bit surely_cached(bit [51:6] line, int cycle);
    return is_resident(line, cycle) && set_request[int'(line[11:6])] < refill_cycle[line];
  endfunction

  function void forget_cache();
    resident_from.delete();
    refill_cycle.delete();
    touched.delete();
  endfunction

  function void mark_parity_set(int set);
    parity_set[set] = 1;
  endfunction

  function void set_busy_at(int set, int cycle);
    set_busy[set][cycle % 64] = cycle;
  endfunction

  function bit set_quiet(int set, int from, int to);
    for (int cycle = from; cycle <= to; cycle++)
      if (cycle >= 0 && set_busy[set][cycle % 64] == cycle)
        return 0;
    return 1;
  endfunction

  function void touch(bit [51:6] line, int cycle);
    touched[line] = cycle;
  endfunction

endclass
