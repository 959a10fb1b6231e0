  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_INJECT = 12'h004;
  localparam bit [11:0] REG_ERROR_STATUS = 12'h008;
  localparam bit [11:0] REG_ERROR_INFO = 12'h00c;

  function automatic bit [31:0] error_info(bit [7:0] tag, bit kind, int copy, int way, int set);
    return {8'h00, tag, 4'h0, kind, 2'(copy), 3'(way), 6'(set)};
  endfunction

  // SHARED STEPS
  task automatic warm(int page, int first_line, int lines);
    lsu_op op;
    for (int line = first_line; line < first_line + lines; line++) begin
      while (core.window.size() >= 32)
        wait_cycles(1);
      op = load(va(page + line / 64, (line % 64) * 64), 15);
    end
    wait_idle();
  endtask

  // Every store not yet committed has its address taken and its data sent.
  task automatic wait_stores_ready();
    bit ready;
    int waited;
    waited = 0;
    do begin
      wait_cycles(1);
      ready = 1;
      foreach (core.window[index])
        if (core.window[index].is_store && !core.window[index].committed
            && !(core.window[index].addr_state == lsu_op::ADDR_TAKEN && core.window[index].data_sent))
          ready = 0;
      waited++;
    end while (!ready && waited < 500);
    if (!ready)
      lsu_report::fail("bench: stores did not get address and data within 500 cycles");
  endtask

  task automatic fast_l2();
    l2.req_ready_percent = 100;
    l2.st_ready_percent = 100;
    l2.rfl_gap_percent = 0;
    l2.delay_min = 2;
    l2.delay_max = 6;
  endtask

  task automatic wait_miss_taken(bit [51:6] line, int limit = 500);
    int waited;
    waited = 0;
    while (!l2.line_outstanding(line, 1)) begin
      wait_cycles(1);
      if (++waited > limit) begin
        lsu_report::fail($sformatf("no miss request for line %h within %0d cycles", line, limit));
        finish_bench();
      end
    end
  endtask

  task automatic page_error_load(output lsu_op op, input int page);
    op = load(va(page, 4088 + page % 4), 15);
    op.split = 0;
    op.page_cross = 1;
    wait_done(op);
  endtask

  // Kind 1 names the set and copy of the first byte's lookup, way 0 and the tag.
  function automatic bit [31:0] page_error_info(lsu_op op);
    return error_info(op.tag, 1, op.error_pipe, 0, int'(op.vaddr[11:6]));
  endfunction

  task automatic error_count(output int count);
    bit [31:0] data;
    cfg_read(data, REG_ERROR_STATUS);
    count = int'(data[15:8]);
  endtask

  // WORKLOAD
  // A unit-stride stream of 16-byte loads alternating between the pipes, with one 16-byte store
  // to a second buffer after every four loads. Both buffers are warmed first.
  task automatic stream(int shift, output real rate, output real from_ns, output real to_ns);
    int    loads;
    int    stores;
    int    start;
    int    added;
    int    offset;
    lsu_op op;
    loads = 0;
    stores = 0;
    start = cycle + 1;
    core.results_in_window = 0;
    core.window_from = start + 9;
    core.window_to = start + 9 + 2000;
    from_ns = $realtime;
    while (cycle < core.window_to) begin
      added = 0;
      while (added < 6 && core.window.size() < 96) begin
        if (loads % 4 == 0 && loads / 4 > stores) begin
          if (!core.store_credit())
            break;
          store(op, va(2, (16 * stores) % 2048), 15);
          stores++;
        end else begin
          if (shift == 0)
            offset = (16 * loads) % 8192;
          else
            offset = shift + 16 * (loads % 252);
          op = load(va(offset / 4096, offset % 4096), 15, 0, shift == 0 ? loads % 2 : -1);
          loads++;
        end
        added++;
      end
      wait_cycles(1);
    end
    to_ns = $realtime;
    rate = real'(core.results_in_window) / 2000.0;
    core.window_from = NEVER;
    wait_idle();
  endtask

  task automatic test_workload();
    real aligned;
    real offset;
    real from_ns;
    real to_ns;
    real offset_from_ns;
    real offset_to_ns;
    cycle_limit = 9000;
    fast_l2();
    warm(0, 0, 128);
    warm(2, 0, 32);
    core.smart_issue = 1;
    stream(0, aligned, from_ns, to_ns);
    stream(8, offset, offset_from_ns, offset_to_ns);
    $display("FIGURE loads_per_cycle %0.3f", aligned);
    $display("FIGURE stream_from_ns %0.1f", from_ns);
    $display("FIGURE stream_to_ns %0.1f", to_ns);
    $display("FIGURE offset_loads_per_cycle %0.3f", offset);
    $display("FIGURE cycles %0d", cycle);
    if (aligned < 1.8)
      lsu_report::fail($sformatf("aligned stream sustains %0.3f loads per cycle, under 1.8", aligned));
  endtask

  // STORE DRAIN
  // A full queue of 8-byte stores to warmed lines, on banks 4 to 7 in turn, gets its addresses and
  // data and is then committed at once, while two 8-byte loads a cycle run on banks 0 and 2. The
  // rate is stores released per cycle from the first release of each batch to its last.
  task automatic store_drain(output real rate);
    lsu_op op;
    lsu_op batch [$];
    int    released;
    int    first_release;
    int    spans;
    int    loads;
    spans = 0;
    loads = 0;
    for (int round = 0; round < 4; round++) begin
      core.auto_commit = 0;
      batch.delete();
      for (int index = 0; index < SQ_DEPTH; index++) begin
        store(op, va(2, 64 * index + 32 + 8 * (index % 4)), 7);
        batch.push_back(op);
      end
      wait_stores_ready();
      core.auto_commit = 1;
      released = 0;
      first_release = -1;
      while (released < SQ_DEPTH) begin
        if (core.window.size() < 96) begin
          op = load(va(0, 64 * (loads % 16)), 7, 0, 0);
          op = load(va(0, 64 * (loads % 16) + 16), 7, 0, 1);
          loads++;
        end
        wait_cycles(1);
        released = 0;
        foreach (batch[index])
          if (batch[index].released)
            released++;
        if (released > 0 && first_release < 0)
          first_release = cycle;
      end
      spans += cycle - first_release;
      wait_idle();
    end
    rate = real'(4 * (SQ_DEPTH - 1)) / real'(spans);
  endtask

  // LATENCY
  task automatic test_latency();
    lsu_op op;
    int    worst;
    int    count_before;
    real   rate;
    cycle_limit = 3000;
    fast_l2();
    warm(3, 9, 1);
    worst = 0;
    for (int pipe = 0; pipe < 2; pipe++)
      for (int bank = 0; bank < 8; bank++) begin
        wait_cycles(16);
        op = load(va(3, 9 * 64 + 8 * bank), 7, bank[0], pipe);
        wait_done(op);
        $display("latency pipe %0d bank %0d: %0d cycles", pipe, bank, op.latency);
        if (op.latency > worst)
          worst = op.latency;
      end
    $display("FIGURE load_to_use_cycles %0d", worst);
    if (worst > 8)
      lsu_report::fail($sformatf("load-to-use is %0d cycles, over 8", worst));

    // hitting loads of any size and alignment on both pipes with no store and no miss, so that
    // every reject must come from a bank conflict or a second pass
    warm(0, 0, 16);
    gen_pages = 1;
    gen_lines = 15;
    gen_load_percent = 100;
    gen_split_percent = 0;
    gen_cross_percent = 25;
    gen_rate = 3;
    count_before = core.rejects;
    traffic(700);
    wait_idle();
    $display("hitting stream: %0d rejects", core.rejects - count_before);

    // one store a cycle beside two loads a cycle, on banks that they do not share
    warm(2, 0, SQ_DEPTH);
    store_drain(rate);
    $display("FIGURE stores_per_cycle %0.3f", rate);
  endtask

  // FORWARDING
  task automatic test_forward();
    lsu_op op;
    lsu_op first;
    lsu_op second;
    cycle_limit = 9000;
    warm(0, 0, 8);
    warm(1, 0, 8);

    // address after data, data after address, two stores feeding one load
    store(first, va(0, 64), 7);
    first.data_after_address = 1;
    op = load(va(0, 64), 7);
    store(second, va(0, 72), 7);
    second.earliest = cycle + 10;
    op = load(va(0, 68), 7, 1);
    op = load(va(0, 60), 15);
    wait_idle();

    // loads racing the bank write of an older store, full and partial
    for (int round = 0; round < 2; round++) begin
      store(first, va(0, 128 + 3 * round), round == 0 ? 15 : 2);
      for (int index = 0; index < 24; index++) begin
        op = load(va(0, 128 + 8 * (index % 2)), 7, index % 3 == 0);
        op.earliest = cycle + 1 + index;
      end
      wait_idle();
    end

    // a committed store waits for its bank under loads on every cycle, then takes it
    store(first, va(0, 64 * 5 + 16), 7);
    for (int index = 0; index < 24; index++) begin
      op = load(va(index % 2, 64 * (index % 8) + 16), 7, 0, 0);
      op.earliest = cycle + 1 + index;
      op = load(va(1 - index % 2, 64 * (index % 8) + 20), 3, 0, 1);
      op.earliest = cycle + 1 + index;
    end
    wait_idle();
    op = load(va(0, 64 * 5 + 16), 7);
    wait_idle();

    // back-to-back partial stores to one doubleword, then a full store after a partial one, all
    // committed in one cycle so that the write path takes them back to back
    for (int round = 0; round < 4; round++) begin
      core.auto_commit = 0;
      l2.st_ready_percent = round < 2 ? 100 : 70;
      store(op, va(0, 192 + 8 * round), 3);
      store(op, va(0, 196 + 8 * round), 3);
      store(op, va(0, 194 + 8 * round), 3, 1);
      store(op, va(0, 256 + 8 * round), 1);
      store(op, va(0, 256 + 8 * round), 7);
      store(op, va(0, 261 + 8 * round), 0);
      store(op, va(1, 192 + 8 * round), 15);
      store(op, va(1, 193 + 8 * round), 2);
      wait_stores_ready();
      core.auto_commit = 1;
      op = load(va(0, 192 + 8 * round), 7);
      wait_idle();
      op = load(va(0, 192 + 8 * round), 7);
      op = load(va(0, 256 + 8 * round), 7, 1);
      op = load(va(1, 192 + 8 * round), 15);
      wait_idle();
    end
    l2.st_ready_percent = 70;

    // forwarding by physical page: through an alias, and not across pages with the same offset
    store(op, va(0, 320), 7);
    op.data_earliest = cycle + 6;
    op = load(va(ALIAS_PAGE, 320), 7);
    op = load(va(1, 320), 7);
    wait_idle();

    // loads on either pipe whose second block or second line holds an older store's bytes
    for (int round = 0; round < 4; round++) begin
      core.auto_commit = 0;
      store(first, va(0, 64 * 6 + 16 * (round % 4) + 2), 3);
      store(second, va(1, 64 * 7 + 2), 5, round % 2);
      op = load(va(0, 64 * 6 + 16 * (round % 4) - 6), 11, round % 2, 1);
      op = load(va(0, 64 * 6 + 16 * (round % 4) - 6), 15, 0, 0);
      op = load(va(1, 64 * 6 + 60), 9, 0, round % 2);
      op = load(va(1, 64 * 6 + 58), 15, 1, 1 - round % 2);
      wait_cycles(40);
      core.auto_commit = 1;
      wait_idle();
    end

    // the same with the store data late, so that loads whose second block waits for it replay
    for (int round = 0; round < 4; round++) begin
      store(first, va(0, 64 * 6 + 16 * round + 2), 3);
      first.data_earliest = cycle + 30;
      store(second, va(1, 64 * 7 + 4 * round), 5, round % 2);
      second.data_earliest = cycle + 30;
      for (int index = 0; index < 4; index++) begin
        op = load(va(0, 64 * 6 + 16 * round - 6 + index), 11, index % 2, 1);
        op = load(va(1, 64 * 6 + 58 + index), 9, 0, 1);
        op = load(va(0, 64 * 6 + 16 * round - 4 + index), 15, 0, 0);
      end
      wait_idle();
    end

    // a store and a load one block-index bit apart must not meet
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int pipe = 0; pipe < 2; pipe++) begin
        store(first, va(0, 16 * 3 + 4), 7);
        op = load(va(0, (16 * 3 ^ (16 << bit_index)) + 4), 7, 0, 1 - pipe);
        op = load(va(0, (16 * 3 ^ (16 << bit_index)) - 4), 15, 0, pipe);
        wait_idle();
      end

    // every queue entry in turn holds an uncommitted store whose bytes lie in the second block of
    // a load on either pipe, once from the block ahead and once from a store that starts in the
    // load's own block; loads whose second block is 2 KiB away must not take them
    warm(0, 34, 1);
    for (int index = 0; index < 2 * SQ_DEPTH; index++) begin
      int    block;
      lsu_op loads [$];
      block = 64 * 2 + 16 * (1 + index % 3);
      core.auto_commit = 0;
      if (index < SQ_DEPTH)
        store(first, va(0, block + 8), 7, index % 2);
      else
        store(first, va(0, block - 2), 15, index % 2);
      wait_stores_ready();
      for (int pipe = 0; pipe < 2; pipe++) begin
        loads.push_back(load(va(0, block - 4), 15, pipe, pipe));
        loads.push_back(load(va(0, block + 2048 - 4), 15, 0, pipe));
      end
      foreach (loads[load_index])
        wait_done(loads[load_index]);
      core.auto_commit = 1;
      wait_idle();
    end

    // the queue wraps many times under random traffic with slow commits
    gen_spread = 1;
    gen_pages = 2;
    gen_lines = 3;
    gen_load_percent = 55;
    gen_window = 40;
    core.commit_percent = 30;
    core.stores_in_order = 0;
    traffic(2500);
  endtask

  // LINE AND PAGE CROSSING
  task automatic test_cross();
    lsu_op op;
    lsu_op first;
    lsu_op second;
    cycle_limit = 9000;
    warm(0, 0, 64);
    warm(1, 0, 8);
    warm(2, 63, 2);

    // line-crossing loads, each followed on its pipe by a load from another page
    for (int index = 0; index < 16; index++) begin
      op = load(va(0, 7 * 64 + 64 - 1 - index % 15), 15 - index % 3, index % 4 == 1, index % 2);
      op = load(va(1, 64 * (index % 8) + 8), 7, 0, index % 2);
    end
    wait_idle();

    // line-crossing stores followed by stores to another page, then loads over them
    for (int index = 0; index < 8; index++) begin
      store(op, va(0, 11 * 64 + 60 - index), 7 + index, index % 2);
      store(op, va(1, 64 * index), 3);
    end
    for (int index = 0; index < 8; index++)
      op = load(va(0, 11 * 64 + 56 + index), 15);
    wait_idle();

    // split loads across the page boundary, both pipes, both byte orders
    for (int index = 0; index < 8; index++)
      op = load(va(0, 4096 - 1 - index), 15 - index % 4, index % 3 == 0, index % 2);
    wait_idle();

    // a page-crossing store as two stores, read back by a split load
    store(first, va(0, 4092), 3);
    store(second, va(1, 0), 3, 1);
    op = load(va(0, 4090), 9);
    wait_idle();

    // a first piece overwritten by another first piece before its last piece
    for (int round = 0; round < 2; round++) begin
      first = load(va(0, 4090 + round), 11, 0, round);
      second = load(va(2, 4092), 7, 1, round);
      second.ignore_lock = 1;
      wait_idle();
    end

    // random traffic with many crossing and split accesses
    gen_pages = 3;
    gen_lines = 4;
    gen_cross_percent = 40;
    gen_split_percent = 15;
    traffic(2000);
  endtask

  // MISSES AND REFILLS
  task automatic test_miss();
    lsu_op     op;
    lsu_op     first;
    lsu_op     second;
    lsu_op     stores [8];
    int        count_before;
    cycle_limit = 12000;
    l2.delay_min = 10;
    l2.delay_max = 40;

    // both pipes miss one line in one cycle
    first = load(va(12, 20 * 64), 15, 0, 0);
    second = load(va(12, 20 * 64 + 16), 15, 0, 1);
    wait_idle();

    // a replay before the refill sends no second request
    l2.hold_refills = 1;
    op = load(va(13, 21 * 64), 7);
    wait_miss_taken(line_of(13, 21 * 64));
    wait_cycles(40);
    l2.hold_refills = 0;
    wait_idle();

    // a store miss followed by a refill of its line
    core.auto_commit = 0;
    store(first, va(14, 22 * 64 + 4), 7);
    wait_cycles(10);
    op = load(va(14, 22 * 64 + 32), 7);
    wait_done(op);
    core.auto_commit = 1;
    wait_idle();
    wait_cycles(30);
    op = load(va(14, 22 * 64), 15);
    wait_idle();

    // a store pending on each of eight lines of a set while other lines evict them
    for (int page = 0; page < 8; page++)
      op = load(va(page, 7 * 64), 15);
    wait_idle();
    core.auto_commit = 0;
    for (int page = 0; page < 8; page++)
      store(stores[page], va(page, 7 * 64 + 8 * page % 56), 7);
    for (int page = 8; page < 12; page++) begin
      op = load(va(page, 7 * 64 + 8), 7);
      op = load(va(page - 8, 7 * 64 + 16), 15);
      op = load(va(page - 4, 7 * 64), 7);
    end
    wait_cycles(300);
    core.auto_commit = 1;
    wait_idle();
    for (int page = 0; page < 12; page++)
      op = load(va(page, 7 * 64), 15);
    wait_idle();

    // two outstanding misses in one set after a parity error made a way invalid: A0 lands in way 0
    // with a flipped parity bit in copy 0 while A1 to A7 fill ways 1 to 7, a pipe 0 lookup repairs
    // way 0, and then X and Y miss in the set one after the other
    model.mark_parity_set(40);
    l2.hold_line = line_of(0, 40 * 64);
    l2.hold_line_valid = 1;
    op = load(va(0, 40 * 64), 7, 0, 1);
    wait_miss_taken(line_of(0, 40 * 64));
    for (int page = 1; page < 8; page++) begin
      op = load(va(page, 40 * 64), 7, 0, 1);
      wait_done(op);
    end
    cfg_write(REG_ERROR_STATUS, 32'h1);
    cfg_write(REG_INJECT, 32'h1);
    l2.hold_line_valid = 0;
    wait_idle();
    cfg_expect(REG_INJECT, 32'h0);
    op = load(va(3, 40 * 64 + 8), 7, 0, 0);
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h1, 32'h1);
    cfg_expect(REG_ERROR_INFO, error_info(op.tag, 0, 0, 0, 40));
    l2.hold_line = line_of(8, 40 * 64);
    l2.hold_line_valid = 1;
    first = load(va(8, 40 * 64), 7, 0, 0);
    wait_miss_taken(line_of(8, 40 * 64));
    second = load(va(9, 40 * 64 + 16), 7, 0, 1);
    wait_miss_taken(line_of(9, 40 * 64));
    l2.hold_line_valid = 0;
    wait_idle();
    for (int page = 0; page < 10; page++)
      op = load(va(page, 40 * 64), 15, page % 2);
    wait_idle();

    // two misses to one set in one cycle: only pipe 0's goes ahead, and pipe 1's load sends its
    // request only after it replayed and missed again
    first = load(va(9, 50 * 64), 7, 0, 0);
    second = load(va(10, 50 * 64 + 16), 7, 0, 1);
    count_before = l2.requests;
    while (l2.requests == count_before)
      wait_cycles(1);
    if (l2.last_request_line != line_of(9, 50 * 64))
      lsu_report::fail("of two misses to one set in one cycle, pipe 1's was sent first");
    while (l2.requests == count_before + 1)
      wait_cycles(1);
    if (first.first_taken == second.first_taken && second.replays == 0)
      lsu_report::fail("of two misses to one set in one cycle, pipe 1's went ahead without a replay");
    wait_idle();

    // two misses to different sets in one cycle with both ids free: both go ahead, so pipe 1's line
    // is requested although pipe 1 presents nothing more
    l2.hold_refills = 1;
    l2.req_ready_percent = 100;
    first = load(va(11, 52 * 64), 7, 0, 0);
    second = load(va(12, 54 * 64 + 32), 7, 0, 1);
    while (second.present_count == 0)
      wait_cycles(1);
    core.issue_percent[1] = 0;
    for (int waited = 0; waited < 60 && !l2.line_outstanding(line_of(12, 54 * 64), 1); waited++)
      wait_cycles(1);
    if (first.first_taken != second.first_taken)
      lsu_report::fail("bench: the two misses to different sets were not taken in one cycle");
    else if (!l2.line_outstanding(line_of(12, 54 * 64), 1))
      lsu_report::fail("of two misses to different sets in one cycle with both ids free, pipe 1's was not sent");
    core.issue_percent[1] = 100;
    l2.hold_refills = 0;
    l2.req_ready_percent = 70;
    wait_idle();

    // a third miss waits for a free id
    l2.hold_refills = 1;
    count_before = l2.requests;
    for (int page = 0; page < 3; page++)
      op = load(va(page, 51 * 64 + 8 * page), 7);
    wait_cycles(120);
    if (l2.requests != count_before + 2)
      lsu_report::fail($sformatf("%0d miss requests with refills held, expected 2", l2.requests - count_before));
    l2.hold_refills = 0;
    wait_idle();

    // stores waiting in the write path for a busy bank while a miss evicts their way and a fast
    // refill lands in it
    fast_l2();
    for (int page = 0; page < 8; page++)
      op = load(va(page, 60 * 64), 15);
    wait_idle();
    core.auto_commit = 0;
    for (int page = 0; page < 8; page++)
      store(stores[page], va(page, 60 * 64 + 16), 7);
    wait_stores_ready();
    core.auto_commit = 1;
    op = load(va(8, 60 * 64 + 40), 7, 0, 1);
    for (int index = 0; index < 40; index++) begin
      op = load(va(index % 4, 61 * 64 + 16), 7, 0, 0);
      op.earliest = cycle + 1 + index;
    end
    wait_idle();
    for (int page = 0; page < 9; page++)
      op = load(va(page, 60 * 64 + 16), 15, page % 2);
    wait_idle();
    l2.req_ready_percent = 70;
    l2.st_ready_percent = 70;
    l2.rfl_gap_percent = 20;
    l2.delay_min = 10;
    l2.delay_max = 40;

    // every way of set 63 and of the six sets one index bit away holds a line, and every
    // doubleword of every line reads back, so no two bank or tag rows can share storage
    fast_l2();
    for (int bit_index = -1; bit_index < 6; bit_index++)
      for (int page = 0; page < 8; page++) begin
        while (core.window.size() >= 24)
          wait_cycles(1);
        op = load(va(page, (bit_index < 0 ? 63 : 63 ^ (1 << bit_index)) * 64), 15, page % 2);
      end
    wait_idle();
    for (int bit_index = -1; bit_index < 6; bit_index++)
      for (int page = 0; page < 8; page++)
        for (int block = 0; block < 4; block++) begin
          while (core.window.size() >= 24)
            wait_cycles(1);
          op = load(va(page, (bit_index < 0 ? 63 : 63 ^ (1 << bit_index)) * 64 + 16 * block), 15, 0, block % 2);
        end
    wait_idle();
    l2.req_ready_percent = 70;
    l2.st_ready_percent = 70;
    l2.rfl_gap_percent = 20;
    l2.delay_min = 10;
    l2.delay_max = 40;

    // random traffic in one set with store-throughs to lines that miss
    gen_pages = 12;
    gen_sets = '{7};
    gen_alias = 0;
    gen_load_percent = 60;
    l2.req_ready_percent = 50;
    l2.st_ready_percent = 50;
    traffic(1500);

    // line-crossing stores whose second pass meets misses in the next set
    gen_sets = '{7, 8};
    gen_cross_percent = 40;
    gen_load_percent = 50;
    traffic(1200);
  endtask

  // COMMIT AND FLUSH
  task automatic test_commit_flush();
    lsu_op op;
    lsu_op first;
    lsu_op second;
    lsu_op point;
    cycle_limit = 9000;
    warm(0, 0, 6);
    warm(1, 0, 6);

    // a commit and a flush in one cycle
    for (int round = 0; round < 4; round++) begin
      core.auto_commit = 0;
      store(first, va(0, 64 + 8 * round), 7);
      store(second, va(0, 128 + 8 * round), 7, 1);
      point = load(va(0, 64 + 8 * round), 7);
      op = load(va(0, 128), 15);
      store(op, va(0, 64 + 8 * round), 7);
      op = load(va(0, 64 + 8 * round), 7);
      while (!(second.addr_state == lsu_op::ADDR_TAKEN && second.data_sent && first.addr_state == lsu_op::ADDR_TAKEN
               && first.data_sent))
        wait_cycles(1);
      wait_cycles(1);
      wait_cycles(round);
      core.auto_commit = 1;
      core.flush_point = round % 2 == 0 ? point : op;
      wait_cycles(2);
      op = load(va(0, 64 + 8 * round), 7);
      wait_idle();
    end

    // flushes in mid-traffic
    gen_pages = 2;
    gen_lines = 6;
    gen_flush_permille = 40;
    gen_window = 32;
    core.commit_percent = 50;
    core.stores_in_order = 0;
    traffic(3000);
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    lsu_op     op;
    lsu_op     first;
    lsu_op     second;
    int        waited;
    int        count_before;
    cycle_limit = 6000;

    // a core reset with no miss outstanding leaves both miss ids free, so two misses go out together
    core_reset(4);
    wait_idle();
    l2.hold_refills = 1;
    count_before = l2.requests;
    first = load(va(8, 28 * 64), 15);
    second = load(va(9, 29 * 64), 15, 0, 1);
    waited = 0;
    while (l2.requests < count_before + 2 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (l2.requests < count_before + 2)
      lsu_report::fail("after a core reset with no miss outstanding, two misses could not both be outstanding");
    l2.hold_refills = 0;
    wait_idle();

    cfg_write(REG_INJECT, 32'h4);
    page_error_load(op, 0);
    warm(0, 0, 6);
    gen_pages = 2;
    gen_lines = 6;
    fork
      traffic(1600);
    join_none
    wait_cycles(200);

    // a refill held across the reset and a miss request left waiting across it
    l2.hold_line = line_of(9, 30 * 64);
    l2.hold_line_valid = 1;
    first = load(va(9, 30 * 64), 15);
    wait_miss_taken(line_of(9, 30 * 64));
    l2.hold_req_ready = 1;
    second = load(va(10, 31 * 64), 15);
    waited = 0;
    while (!(l2.previous_req_valid && !l2.previous_req_taken) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 400)
      lsu_report::fail("no miss request waited for the L2 before the core reset");
    wait_cycles(3);
    core_reset(6);

    // the first cycles after the reset go to the walk, and loads of the held lines miss again
    first = load(va(9, 30 * 64 + 16), 15);
    second = load(va(10, 31 * 64 + 16), 15);
    wait_cycles(20);
    l2.hold_req_ready = 0;
    wait_cycles(100);
    l2.hold_line_valid = 0;
    wait_cycles(300);

    // a second reset with traffic running
    core_reset(3);
    wait_idle(6000);
    cfg_expect(REG_INJECT, 32'h4);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_ff01);

    // miss ids across a core reset: one id between its beats, then one between its beat 1 and its
    // tag write; after the walk two misses held at the L2 must both go out
    for (int round = 0; round < 2; round++) begin
      fast_l2();
      if (round == 0)
        l2.hold_second_beats = 1;
      else
        l2.reset_on_refill = 1;
      first = load(va(11 + round, (33 + round) * 64), 15);
      waited = 0;
      while (!(round == 0 ? (l2.misses[0].beats_done == 1 || l2.misses[1].beats_done == 1) : !core.rst_level)
             && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 300)
        lsu_report::fail("bench: the refill for the reset case did not come");
      if (round == 0)
        core_reset(2);
      else begin
        wait_cycles(2);
        release_core_reset();
      end
      wait_cycles(70);
      op = load(va(11 + round, (39 + round) * 64), 15);
      second = load(va(13 + round, (41 + round) * 64), 15);
      wait_cycles(60);
      l2.hold_second_beats = 0;
      wait_idle();
      l2.hold_refills = 1;
      count_before = l2.requests;
      first = load(va(11 + round, (35 + round) * 64), 15);
      second = load(va(13 + round, (37 + round) * 64), 15);
      waited = 0;
      while (l2.requests < count_before + 2 && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      if (l2.requests < count_before + 2)
        lsu_report::fail("after a core reset, two misses could not both be outstanding");
      l2.hold_refills = 0;
      wait_idle();
    end

    // A lookup that finds a flipped parity bit in cycle k-3 has its event at the edge ending k-1,
    // before the core reset, so the event is logged in both cfg_clk phases.
    for (int phase = 0; phase < 2; phase++) begin
      int count_after;
      int presented;
      int set;
      set = 44 + phase;
      model.mark_parity_set(set);
      wait_idle();
      l2.hold_refills = 1;
      op = load(va(6 + phase, set * 64), 7, 0, 1);
      wait_miss_taken(line_of(6 + phase, set * 64));
      wait_cycles(8);
      cfg_write(REG_INJECT, 32'h1);
      l2.hold_refills = 0;
      wait_done(op);
      wait_cycles(10);
      cfg_expect(REG_INJECT, 32'h0);
      error_count(count_before);
      while (cycle[0] != phase)
        wait_cycles(1);
      op = load(va(6 + phase, set * 64 + 8), 7, 0, 0);
      wait_cycles(1);
      presented = cycle;
      if (op.present_count != 1)
        lsu_report::fail("bench: the load on the flipped copy was not presented in the cycle after its dispatch");
      wait_cycles(2);
      core_reset(3);
      wait_idle();
      error_count(count_after);
      if (count_after != count_before + 1)
        lsu_report::fail($sformatf("lookup of a flipped way in cycle %0d, core reset from cycle %0d (%0s): %0d events logged, expected 1",
                                   presented, presented + 3, (presented + 3) % 2 == 0 ? "edge ending it a cfg_clk edge" : "no cfg_clk edge at its end",
                                   count_after - count_before));
    end

    // both resets together, then an access in the first cycle after them
    core.set_reset(0, cycle + 1);
    axi.reset_request = 1;
    while (axi.cfg_rst_n)
      wait_cycles(1);
    wait_cycles(6);
    both_resets_check(6);
    axi.reset_request = 0;
    release_core_reset();
    cfg_expect(REG_INJECT, 32'h0);
    cfg_expect(REG_ERROR_STATUS, 32'h0);
    wait_idle();
  endtask

  // CONFIGURATION RESET ALONE
  task automatic test_reset_cfg();
    lsu_op     op;
    bit [31:0] data;
    cycle_limit = 6000;
    warm(0, 0, 6);
    gen_pages = 2;
    gen_lines = 6;
    fork
      traffic(1200);
    join_none
    cfg_write(REG_INJECT, 32'h4);
    page_error_load(op, 0);
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_ff03);

    // reset in mid-traffic, with a page-crossing load whose error must be dropped
    axi.reset_request = 1;
    wait_cycles(8);
    page_error_load(op, 1);
    wait_cycles(16);

    // a read in the first configuration cycle after the reset
    axi.reset_request = 0;
    cfg_read(data, REG_ID);
    if (data !== 32'h4c53_5501)
      lsu_report::fail($sformatf("ID reads %h right after the configuration reset", data));
    cfg_expect(REG_INJECT, 32'h0);
    cfg_expect(REG_ERROR_STATUS, 32'h0);
    cfg_expect(REG_ERROR_INFO, 32'h0);
    page_error_load(op, 1);
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_ff03);
    cfg_expect(REG_ERROR_INFO, page_error_info(op), 32'h00ff_0fff);
  endtask

  // PARITY
  // Each copy in turn gets a flipped parity bit through INJECT on the refill of a fresh set, so
  // the line lands in way 0, and the next access on that copy's pipe finds the error.
  task automatic test_parity();
    lsu_op     op;
    lsu_op     finder;
    lsu_op     first_store;
    int        set;
    int        count_before;
    int        count_after;
    cycle_limit = 8000;
    for (int copy = 0; copy < 3; copy++) begin
      set = 30 + 3 * copy;
      model.mark_parity_set(set);
      error_count(count_before);
      l2.hold_refills = 1;
      op = load(va(copy, set * 64), 7, 0, copy == 0 ? 1 : 0);
      wait_miss_taken(line_of(copy, set * 64));
      wait_cycles(8);
      cfg_write(REG_INJECT, 32'(1 + 2 * copy));
      cfg_expect(REG_INJECT, 32'(1 + 2 * copy));
      l2.hold_refills = 0;
      wait_done(op);
      wait_cycles(10);
      cfg_expect(REG_INJECT, 32'(2 * copy));
      if (copy < 2)
        finder = load(va(copy, set * 64 + 8), 7, 0, copy);
      else
        store(finder, va(copy, set * 64 + 8), 7);
      wait_idle();
      wait_cycles(10);
      cfg_expect(REG_ERROR_STATUS, 32'h1, 32'h0000_00fd);
      cfg_expect(REG_ERROR_INFO, error_info(finder.tag, 0, copy, 0, set));
      error_count(count_after);
      if (count_after <= count_before)
        lsu_report::fail($sformatf("error count %0d did not grow from %0d", count_after, count_before));
      cfg_write(REG_ERROR_STATUS, 32'h1);
      cfg_expect(REG_ERROR_STATUS, 32'(count_after) << 8);
      for (int pipe = 0; pipe < 2; pipe++)
        op = load(va(copy, set * 64), 15, 0, pipe);
      store(op, va(copy, set * 64), 3);
      wait_idle();
      op = load(va(copy, set * 64), 15);
      wait_idle();
    end

    // a miss's row read-modify-write finds the flipped way of another line in the same half row,
    // logs it with the tag of the missing load and writes it invalid, so that line misses again
    set = 20;
    model.mark_parity_set(set);
    cfg_write(REG_ERROR_STATUS, 32'h1);
    l2.hold_refills = 1;
    op = load(va(4, set * 64), 7, 0, 1);
    wait_miss_taken(line_of(4, set * 64));
    wait_cycles(8);
    cfg_write(REG_INJECT, 32'h1);
    l2.hold_refills = 0;
    wait_done(op);
    wait_cycles(10);
    cfg_expect(REG_INJECT, 32'h0);
    finder = load(va(5, set * 64), 7, 0, 1);
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h1, 32'h1);
    cfg_expect(REG_ERROR_INFO, error_info(finder.tag, 0, 0, 0, set));
    cfg_write(REG_ERROR_STATUS, 32'h1);
    count_before = l2.requests;
    op = load(va(4, set * 64 + 8), 7, 0, 1);
    wait_idle();
    if (l2.requests == count_before)
      lsu_report::fail("a line whose way a refill's row read found bad still hits");

    // parity errors found in one cycle by pipe 0 and by the store pipe: both are logged, and the
    // log keeps the lower copy
    for (int copy = 0; copy < 3; copy += 2) begin
      set = 24 + copy;
      model.mark_parity_set(set);
      l2.hold_refills = 1;
      op = load(va(6 + copy, set * 64), 7, 0, 1);
      wait_miss_taken(line_of(6 + copy, set * 64));
      wait_cycles(8);
      cfg_write(REG_INJECT, 32'(1 + 2 * copy));
      l2.hold_refills = 0;
      wait_done(op);
      wait_cycles(10);
      cfg_expect(REG_INJECT, 32'(2 * copy));
    end
    error_count(count_before);
    finder = load(va(6, 24 * 64 + 8), 7, 0, 0);
    store(op, va(8, 26 * 64 + 8), 7);
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h3, 32'h3);
    if (finder.first_taken == op.addr_cycle)
      cfg_expect(REG_ERROR_INFO, error_info(finder.tag, 0, 0, 0, 24));
    error_count(count_after);
    if (count_after < count_before + 2)
      lsu_report::fail($sformatf("two parity errors counted as %0d", count_after - count_before));
    cfg_write(REG_ERROR_STATUS, 32'h1);
    op = load(va(6, 24 * 64), 15);
    op = load(va(8, 26 * 64), 15);
    wait_idle();

    // a row read-modify-write in set 50 finds a flipped way and writes it invalid, and the next
    // tag operation, a victim invalidation in set 52, must not take the hit of a pending store on
    // way 0 of set 52: after that store is released its bytes must read back from the cache
    fast_l2();
    op = load(va(4, 52 * 64), 15, 0, 0);
    wait_idle();
    model.mark_parity_set(50);
    cfg_write(REG_ERROR_STATUS, 32'h1);
    l2.hold_refills = 1;
    op = load(va(5, 50 * 64), 7, 0, 0);
    wait_miss_taken(line_of(5, 50 * 64));
    wait_cycles(8);
    cfg_write(REG_INJECT, 32'h3);
    l2.hold_refills = 0;
    wait_done(op);
    wait_cycles(10);
    cfg_expect(REG_INJECT, 32'h2);
    core.auto_commit = 0;
    store(first_store, va(4, 52 * 64 + 8), 7);
    wait_stores_ready();
    l2.hold_refills = 1;
    finder = load(va(6, 50 * 64), 7, 0, 0);
    wait_miss_taken(line_of(6, 50 * 64));
    wait_cycles(8);
    op = load(va(7, 52 * 64 + 32), 7, 0, 0);
    wait_miss_taken(line_of(7, 52 * 64));
    wait_cycles(8);
    l2.hold_refills = 0;
    core.auto_commit = 1;
    wait_idle();
    for (int pipe = 0; pipe < 2; pipe++)
      op = load(va(4, 52 * 64 + 8), 7, 0, pipe);
    op = load(va(4, 52 * 64), 15, 1, 1);
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h1, 32'h1);
    cfg_expect(REG_ERROR_INFO, error_info(finder.tag, 0, 1, 0, 50));
    cfg_write(REG_ERROR_STATUS, 32'h1);
    l2.req_ready_percent = 70;
    l2.st_ready_percent = 70;
    l2.rfl_gap_percent = 20;
    l2.delay_min = 4;
    l2.delay_max = 24;

    // copy 3 changes no tag write, and arm still clears
    set = 45;
    l2.hold_refills = 1;
    op = load(va(3, set * 64), 7);
    wait_miss_taken(line_of(3, set * 64));
    wait_cycles(8);
    cfg_write(REG_INJECT, 32'h7);
    l2.hold_refills = 0;
    wait_done(op);
    wait_cycles(10);
    cfg_expect(REG_INJECT, 32'h6);
    error_count(count_before);
    for (int pipe = 0; pipe < 2; pipe++)
      op = load(va(3, set * 64 + 8 * pipe), 7, 0, pipe);
    store(op, va(3, set * 64 + 16), 7);
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, count_before << 8);
  endtask

  // CONFIGURATION PORT
  task automatic test_config();
    lsu_op     op;
    lsu_op     first;
    bit [31:0] data;
    cycle_limit = 6000;
    cfg_expect(REG_ID, 32'h4c53_5501);
    cfg_expect(REG_INJECT, 32'h0);
    cfg_expect(REG_ERROR_STATUS, 32'h0);
    cfg_expect(REG_ERROR_INFO, 32'h0);

    // writes with address first, data first and both together
    cfg_write(REG_INJECT, 32'h4, 0, 3);
    cfg_expect(REG_INJECT, 32'h4);
    cfg_write(REG_INJECT, 32'h2, 3, 0);
    cfg_expect(REG_INJECT, 32'h2);
    cfg_write(REG_INJECT, 32'h0, 1, 1);
    cfg_expect(REG_INJECT, 32'h0);

    // addresses off the four words, byte 0 strobe, read-only registers
    cfg_write(REG_INJECT + 12'h3, 32'h4, 0, 0, 2'b10);
    cfg_read(data, REG_INJECT + 12'h1, 2'b10);
    cfg_expect(REG_INJECT, 32'h0);
    cfg_write(REG_INJECT, 32'h2, 0, 0, 2'b00);
    cfg_expect(REG_INJECT, 32'h2);
    cfg_write(REG_INJECT, 32'h4, 0, 0, 2'b00, 4'b1110);
    cfg_expect(REG_INJECT, 32'h2);
    cfg_write(REG_ID, 32'h0, 0, 0);
    cfg_write(REG_ERROR_INFO, 32'hffff_ffff, 0, 0);
    cfg_expect(REG_ID, 32'h4c53_5501);
    cfg_expect(REG_ERROR_INFO, 32'h0);
    cfg_write(REG_INJECT, 32'h0, 0, 0);

    // a write and a read of one register taken at one edge: the read returns the value before the write
    cfg_write(REG_INJECT, 32'h2);
    axi.write(REG_INJECT, 32'h4, 0, 0);
    cfg_read(data, REG_INJECT);
    if (data !== 32'h2)
      lsu_report::fail($sformatf("INJECT read with its write in one cycle returns %h, expected the old value 2", data));
    cfg_expect(REG_INJECT, 32'h4);
    while (!axi.idle())
      wait_cycles(1);
    fork
      cfg_write(REG_INJECT, 32'h0, 2, 1);
      cfg_read(data, REG_ID);
    join
    if (data !== 32'h4c53_5501)
      lsu_report::fail($sformatf("ID reads %h beside a write", data));
    cfg_expect(REG_INJECT, 32'h0);

    // unmapped addresses
    cfg_read(data, 12'h010, 2'b10);
    cfg_read(data, 12'h800, 2'b10);
    cfg_read(data, 12'hffc, 2'b10);
    cfg_write(12'h010, 32'h1, 0, 2, 2'b10);
    cfg_write(12'h400, 32'h1, 2, 0, 2'b10);
    cfg_expect(REG_ID, 32'h4c53_5501);
    cfg_expect(REG_INJECT, 32'h0);

    // error log: first error, overflow, clear, and a new error after the clear
    page_error_load(first, 0);
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_ff03);
    cfg_expect(REG_ERROR_INFO, page_error_info(first), 32'h00ff_0fff);
    store(op, va(1, 4092), 7);
    op.page_cross = 1;
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0203, 32'h0000_ff03);
    cfg_expect(REG_ERROR_INFO, page_error_info(first), 32'h00ff_0fff);
    cfg_write(REG_ERROR_STATUS, 32'h1);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0200, 32'h0000_ff03);
    page_error_load(op, 2);
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_0301, 32'h0000_ff03);
    cfg_expect(REG_ERROR_INFO, page_error_info(op), 32'h00ff_0fff);

    // the page-crossing store wrote nothing
    op = load(va(1, 4088), 7);
    op = load(va(2, 0), 7);
    wait_idle();

    // the count saturates at 255
    for (int index = 0; index < 256; index++) begin
      while (core.window.size() >= 32)
        wait_cycles(1);
      op = load(va(index % 8, 4081 + index % 15), 15, index % 2);
      op.split = 0;
      op.page_cross = 1;
    end
    wait_idle();
    wait_cycles(10);
    cfg_expect(REG_ERROR_STATUS, 32'h0000_ff03);
  endtask

  // RANDOM
  task automatic test_random();
    cycle_limit = 9000;
    gen_spread = 1;
    gen_pages = 6;
    gen_lines = 8;
    gen_flush_permille = 8;
    gen_split_percent = 6;
    gen_window = 32;
    core.commit_percent = 60;
    core.stores_in_order = lsu_random::chance(50);
    core.allow_commit_before_data = lsu_random::chance(50);
    l2.req_ready_percent = lsu_random::range(30, 100);
    l2.st_ready_percent = lsu_random::range(30, 100);
    traffic(4000);
  endtask
