class lsu_core_model;

  lsu_ref_model model;
  lsu_l2_model  l2;
  int           sq_depth;

  // PROGRAM WINDOW, IN PROGRAM ORDER
  lsu_op        window [$];
  longint       next_seq;
  bit [7:0]     next_tag;
  longint       alloc_count;
  longint       head_count;
  longint       commit_count;
  lsu_op        flush_point;
  bit           flush_driven;

  // PRESENTED REQUESTS BY PIPE AND CYCLE
  lsu_slot      ring [PIPES][RING];
  int           write_busy [64];        // cycles with a committed store not yet released
  lsu_slot      accept_checks [$];      // rejected requests judged once the cycles around them are known
  lsu_slot      complete_checks [$];    // replayed loads judged likewise

  // RESET
  bit           rst_level;
  bit           reset_applied = 1;
  int           reset_from;
  int           walk_end = NEVER;
  int           std_hold_until = NEVER;
  int           judge_from = NEVER;

  // KNOBS
  int           issue_percent [PIPES] = '{100, 100, 100};
  int           std_percent = 100;
  int           commit_percent = 100;
  bit           auto_commit = 1;
  bit           allow_commit_before_data;
  bit           stores_in_order = 1;
  bit           must_complete_checks = 1;
  bit           must_accept_checks = 1;
  int           replay_wait_max = 2;
  int           recommit_percent = 3;
  bit           smart_issue;

  // STATISTICS
  int           loads_done;
  int           replays;
  int           rejects;
  int           results_in_window;
  int           window_from = NEVER;
  int           window_to = NEVER;
  int           page_errors;
  int           flushes;

  function new(lsu_ref_model model, lsu_l2_model l2, int sq_depth);
    this.model = model;
    this.l2 = l2;
    this.sq_depth = sq_depth;
    foreach (write_busy[index])
      write_busy[index] = -1000;
  endfunction

  function lsu_slot slot(int pipe, int cycle);
    lsu_slot entry;
    if (cycle < 0)
      return null;
    entry = ring[pipe][cycle % RING];
    if (entry != null && entry.presented == cycle)
      return entry;
    return null;
  endfunction

  // DISPATCH
  function bit store_credit();
    return alloc_count - head_count < sq_depth;
  endfunction

  function lsu_op dispatch(bit is_store, bit [63:0] vaddr, int size, bit reverse, int cycle);
    lsu_op op;
    op = new();
    op.is_store = is_store;
    op.seq = next_seq++;
    op.tag = next_tag++;
    op.vaddr = vaddr;
    op.size = size;
    op.reverse = reverse;
    op.earliest = cycle;
    op.sq_count = alloc_count;
    if (is_store) begin
      alloc_count++;
      op.std_data = lsu_random::wide();
      op.data_earliest = cycle;
      op.commit_earliest = cycle;
    end
    op.split = !is_store && (int'(vaddr[11:0]) + size > 4095);
    model.prepare(op);
    window.push_back(op);
    return op;
  endfunction

  // ISSUE CHOICE
  function bit pipe_locked(int pipe);
    foreach (window[index]) begin
      lsu_op op;
      op = window[index];
      if (op.split && !op.flushed && op.state != lsu_op::DONE && op.first_pipe == pipe
          && (op.piece == 1 || op.state == lsu_op::IN_FLIGHT))
        return 1;
    end
    return 0;
  endfunction

  // Banks of the next piece of a load, first pass in [7:0] and second pass in [15:8].
  function bit [15:0] load_banks(lsu_op op);
    bit [63:0] vaddr;
    int        size;
    bit [15:0] banks;
    vaddr = op.vaddr;
    size = op.size;
    if (op.split && op.piece == 0)
      size = op.page_bytes() - 1;
    else if (op.split) begin
      vaddr = op.vaddr + 64'(op.page_bytes());
      size = op.size - op.page_bytes();
    end
    banks = '0;
    for (int index = int'(vaddr[5:0]); index <= int'(vaddr[5:0]) + size; index++)
      banks[index / 8] = 1'b1;
    return banks;
  endfunction

  // With smart_issue, issue keeps a pipe idle in the cycle after a line-crossing load and keeps
  // pipe 1 off the banks that pipe 0 or a second pass holds, as a bank-aware issue queue would.
  function bit issue_conflict(int pipe, int cycle, lsu_op op);
    lsu_slot   other;
    bit [15:0] banks;
    bit [7:0]  wanted;
    other = slot(pipe, cycle - 1);
    if (other != null && other.line_cross)
      return 1;
    banks = load_banks(op);
    wanted = banks[7:0] | banks[15:8];
    other = slot(1 - pipe, cycle - 1);
    if (other != null && other.line_cross && (other.banks_second & wanted) != 0)
      return 1;
    other = slot(0, cycle);
    if (pipe == 1 && other != null && ((other.banks_first | other.banks_second) & wanted) != 0)
      return 1;
    return 0;
  endfunction

  function lsu_op pick_load(int pipe, int cycle);
    bit locked;
    locked = pipe_locked(pipe);
    foreach (window[index]) begin
      lsu_op op;
      op = window[index];
      if (op.is_store || op.flushed || op.state != lsu_op::WAITING || op.earliest > cycle)
        continue;
      if (op.pipe >= 0 && op.pipe != pipe)
        continue;
      if (op.split && op.piece == 1) begin
        if (op.first_pipe == pipe && cycle >= op.first_cycle + 3 && !(smart_issue && issue_conflict(pipe, cycle, op)))
          return op;
        continue;
      end
      if ((op.split || op.line_cross || op.page_cross) && locked && !op.ignore_lock)
        continue;
      if (smart_issue && issue_conflict(pipe, cycle, op))
        continue;
      return op;
    end
    return null;
  endfunction

  function lsu_op pick_store(int cycle);
    lsu_op candidates [$];
    foreach (window[index]) begin
      lsu_op op;
      op = window[index];
      if (op.is_store && !op.flushed && op.addr_state == lsu_op::ADDR_NONE && op.earliest <= cycle) begin
        candidates.push_back(op);
        if (stores_in_order)
          break;
      end
    end
    if (candidates.size() == 0)
      return null;
    return candidates[lsu_random::range(0, candidates.size() - 1)];
  endfunction

  function lsu_op pick_data(int cycle);
    lsu_op candidates [$];
    foreach (window[index]) begin
      lsu_op op;
      op = window[index];
      if (op.is_store && !op.flushed && !op.data_sent && op.data_earliest <= cycle
          && (!op.data_after_address || op.addr_state == lsu_op::ADDR_TAKEN))
        candidates.push_back(op);
    end
    if (candidates.size() == 0)
      return null;
    return candidates[lsu_random::range(0, candidates.size() - 1)];
  endfunction

  function void split_address(bit [63:0] vaddr, output bit [63:0] base, output bit [63:0] offset);
    case (lsu_random::range(0, 3))
      0: offset = 0;
      1: offset = 64'(lsu_random::range(0, 255));
      2: offset = -64'(lsu_random::range(1, 4096));
      default: offset = lsu_random::next();
    endcase
    base = vaddr - offset;
  endfunction

  function lsu_slot new_slot(int pipe, lsu_op op, int cycle, bit [63:0] vaddr, int size);
    lsu_slot entry;
    entry = new();
    entry.presented = cycle;
    entry.pipe = pipe;
    entry.op = op;
    entry.rpn = model.rpn_of(vaddr);
    entry.lines[0] = {entry.rpn, vaddr[11:6]};
    entry.lines[1] = model.translate(vaddr + 64'(size))[51:6];
    entry.page_cross = op.page_cross;
    entry.must_reject = !rst_level || cycle <= walk_end;
    for (int index = int'(vaddr[5:0]); index <= int'(vaddr[5:0]) + size; index++)
      if (index < 64)
        entry.banks_first[index / 8] = 1'b1;
      else
        entry.banks_second[(index - 64) / 8] = 1'b1;
    if (!op.page_cross && int'(vaddr[11:0]) + size > 4095)
      lsu_report::fail($sformatf("bench: %s is sent across a page", op.describe()));
    ring[pipe][cycle % RING] = entry;
    return entry;
  endfunction

  function void present_load(int pipe, lsu_op op, int cycle, ref dut_in_t in);
    lsu_slot   entry;
    bit [63:0] vaddr;
    bit [63:0] base;
    bit [63:0] offset;
    int        size;
    int        piece;
    if (!op.split) begin
      piece = 0;
      vaddr = op.vaddr;
      size = op.size;
    end else if (op.piece == 0) begin
      piece = 1;
      vaddr = op.vaddr;
      size = op.page_bytes() - 1;
      op.first_pipe = pipe;
      op.first_cycle = cycle;
    end else begin
      piece = 2;
      op.last_piece_cycle = cycle;
      vaddr = op.vaddr + 64'(op.page_bytes());
      size = op.size - op.page_bytes();
    end
    split_address(vaddr, base, offset);
    in.ld_valid[pipe] = 1;
    in.ld_base[pipe] = base;
    in.ld_offset[pipe] = offset;
    in.ld_size[pipe] = 4'(size);
    in.ld_reverse[pipe] = op.reverse;
    in.ld_string[pipe] = piece != 0;
    in.ld_last[pipe] = piece == 2;
    in.ld_tag[pipe] = op.tag;
    in.ld_sqid[pipe] = sqid_of(op.sq_count, sq_depth);
    entry = new_slot(pipe, op, cycle, vaddr, size);
    entry.piece = piece;
    entry.first_key = 4 * op.first_cycle + op.first_pipe;
    note_older_stores(entry, op, cycle);
    in.page_cross[pipe] = op.page_cross;
    entry.line_cross = piece == 0 && op.line_cross && !op.page_cross;
    op.state = lsu_op::IN_FLIGHT;
    op.present_count++;
    lsu_report::note($sformatf("pipe %0d presents %s piece %0d sqid %h", pipe, op.describe(), piece,
                               sqid_of(op.sq_count, sq_depth)));
  endfunction

  function void present_store(lsu_op op, int cycle, ref dut_in_t in);
    lsu_slot   entry;
    bit [63:0] base;
    bit [63:0] offset;
    split_address(op.vaddr, base, offset);
    in.st_valid = 1;
    in.st_base = base;
    in.st_offset = offset;
    in.st_size = 4'(op.size);
    in.st_reverse = op.reverse;
    in.st_tag = op.tag;
    in.st_sqid = sqid_of(op.sq_count, sq_depth);
    entry = new_slot(2, op, cycle, op.vaddr, op.size);
    in.page_cross[2] = op.page_cross;
    entry.line_cross = op.line_cross && !op.page_cross;
    op.addr_state = lsu_op::ADDR_IN_FLIGHT;
    op.present_count++;
    lsu_report::note($sformatf("store pipe presents %s sqid %h", op.describe(), sqid_of(op.sq_count, sq_depth)));
  endfunction

  // COMMIT
  // A store commits once its address was taken, its data sent and every older load completed.
  function void drive_commit(int cycle, ref dut_in_t in);
    bit     loads_done_before;
    longint target;
    loads_done_before = 1;
    target = commit_count;
    foreach (window[index]) begin
      lsu_op op;
      op = window[index];
      if (op.flushed)
        continue;
      if (flush_point != null && op.seq >= flush_point.seq)
        break;
      if (!op.is_store) begin
        if (op.state != lsu_op::DONE)
          loads_done_before = 0;
        continue;
      end
      if (op.committed)
        continue;
      if (!loads_done_before || op.addr_state != lsu_op::ADDR_TAKEN || cycle < op.commit_earliest)
        break;
      if (!allow_commit_before_data && !(op.data_sent && op.data_cycle < cycle))
        break;
      if (op.sq_count != target) begin
        lsu_report::fail($sformatf("bench: store queue count %0d out of order at %s", target, op.describe()));
        break;
      end
      model.commit_store(op);
      op.commit_cycle = cycle;
      lsu_report::note($sformatf("commit %s", op.describe()));
      target++;
    end
    if (target != commit_count || (commit_count > 0 && lsu_random::chance(recommit_percent))) begin
      in.commit_valid = 1;
      in.commit_sqid = sqid_of(target, sq_depth);
      commit_count = target;
    end
  endfunction

  // INPUTS FOR A CYCLE
  function void drive(int cycle, ref dut_in_t in);
    lsu_slot entry;
    lsu_op   op;
    bit      quiet;

    // JUNK ON IDLE INPUTS
    for (int pipe = 0; pipe < 2; pipe++) begin
      in.ld_valid[pipe] = 0;
      in.ld_base[pipe] = lsu_random::next();
      in.ld_offset[pipe] = lsu_random::next();
      in.ld_size[pipe] = 4'(lsu_random::range(0, 15));
      in.ld_reverse[pipe] = lsu_random::chance(50);
      in.ld_string[pipe] = lsu_random::chance(50);
      in.ld_last[pipe] = lsu_random::chance(50);
      in.ld_tag[pipe] = 8'(lsu_random::range(0, 255));
      in.ld_sqid[pipe] = 6'(lsu_random::range(0, 63));
    end
    in.st_valid = 0;
    in.st_base = lsu_random::next();
    in.st_offset = lsu_random::next();
    in.st_size = 4'(lsu_random::range(0, 15));
    in.st_reverse = lsu_random::chance(50);
    in.st_tag = 8'(lsu_random::range(0, 255));
    in.st_sqid = 6'(lsu_random::range(0, 63));
    in.std_valid = 0;
    in.std_sqid = 6'(lsu_random::range(0, 63));
    in.std_data = lsu_random::wide();
    in.commit_valid = 0;
    in.commit_sqid = 6'(lsu_random::range(0, 63));
    in.flush_valid = 0;
    in.flush_tag = 8'(lsu_random::range(0, 255));
    in.flush_sqid = 6'(lsu_random::range(0, 63));
    in.rst_n = rst_level;
    for (int pipe = 0; pipe < PIPES; pipe++)
      in.page_cross[pipe] = 0;

    // TRANSLATION FOR LAST CYCLE'S REQUESTS
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      entry = slot(pipe, cycle - 1);
      in.rpn[pipe] = entry != null ? entry.rpn : 40'(lsu_random::next());
    end

    if (cycle < judge_from)
      return;
    quiet = !rst_level || cycle < std_hold_until;

    // COMPLETION
    if (!quiet && auto_commit && lsu_random::chance(commit_percent))
      drive_commit(cycle, in);

    foreach (window[index])
      if (window[index].is_store && window[index].committed && !window[index].released) begin
        write_busy[cycle % 64] = cycle;
        break;
      end

    // LOAD ISSUE
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (!lsu_random::chance(issue_percent[pipe]))
        continue;
      op = pick_load(pipe, cycle);
      if (op != null)
        present_load(pipe, op, cycle, in);
    end

    // STORE ADDRESS AND DATA
    if (lsu_random::chance(issue_percent[2])) begin
      op = pick_store(cycle);
      if (op != null)
        present_store(op, cycle, in);
    end
    if (!quiet && lsu_random::chance(std_percent)) begin
      op = pick_data(cycle);
      if (op != null) begin
        in.std_valid = 1;
        in.std_sqid = sqid_of(op.sq_count, sq_depth);
        in.std_data = op.std_data;
        op.data_sent = 1;
        op.data_cycle = cycle;
        lsu_report::note($sformatf("store data for %s", op.describe()));
      end
    end

    // FLUSH
    if (flush_point != null && !flush_driven && !quiet) begin
      if (flush_point.sq_count < commit_count)
        lsu_report::fail("bench: flush names a committed store");
      in.flush_valid = 1;
      in.flush_tag = flush_point.tag;
      in.flush_sqid = sqid_of(flush_point.sq_count, sq_depth);
      flush_driven = 1;
    end
  endfunction

  // RESULT EXPECTED ON A PIPE IN A CYCLE
  function lsu_slot expected_result(int pipe, int cycle, dut_out_t out);
    lsu_slot early;
    lsu_slot late;
    lsu_slot found;
    early = slot(pipe, cycle - 9);
    late = slot(pipe, cycle - 10);
    if (early != null && early.accepted && early.piece != 1 && cycle <= early.cut_after && !early.resolved) begin
      if (!early.line_cross && !early.page_cross)
        found = early;
      else if (early.page_cross && out.res_valid[pipe] === 1'b1 && out.res_tag[pipe] === early.op.tag)
        found = early;
    end
    if (late != null && late.accepted && late.piece != 1 && cycle <= late.cut_after && !late.resolved
        && (late.line_cross || late.page_cross)) begin
      if (found != null)
        lsu_report::fail($sformatf("pipe %0d has two results due in one cycle", pipe));
      else
        found = late;
    end
    return found;
  endfunction

  // A load must complete when it crosses no page, every older store had its address taken and
  // its data presented 3 cycles before it, and every line that it reads was refilled 8 cycles
  // before it with no replayed, killed or first-piece load of that set since. Older stores' sets
  // must also have been quiet, because a store repeats its lookup after a tag write there.
  function bit must_complete(lsu_slot entry);
    lsu_op     op;
    int        presented;
    op = entry.op;
    presented = entry.presented;
    if (!must_complete_checks || op.page_cross || entry.piece == 1 || (entry.piece == 2 && entry.residue_lost))
      return 0;
    for (int index = 0; index < 2; index++)
      if (!model.is_filled(entry.lines[index], entry.key()))
        return 0;
    if (entry.piece == 2 && !model.is_filled(op.byte_paddr[0][51:6], entry.first_key))
      return 0;
    if (!entry.stores_ready)
      return 0;
    foreach (entry.store_sets[index])
      if (!model.set_quiet(entry.store_sets[index], presented - 10, presented))
        return 0;
    return 1;
  endfunction

  // Older stores as the load finds them when it is presented.
  function void note_older_stores(lsu_slot entry, lsu_op op, int cycle);
    bit [51:6] line;
    entry.stores_ready = 1;
    foreach (window[index]) begin
      lsu_op store;
      store = window[index];
      if (!store.is_store || store.flushed || store.released || store.seq > op.seq)
        continue;
      if (store.addr_state != lsu_op::ADDR_TAKEN || store.addr_cycle > cycle - 3)
        entry.stores_ready = 0;
      if (!store.data_sent || store.data_cycle > cycle - 3)
        entry.stores_ready = 0;
      line = store.byte_paddr[0][51:6];
      entry.store_sets.push_back(int'(line[11:6]));
      line = store.byte_paddr[store.size][51:6];
      entry.store_sets.push_back(int'(line[11:6]));
    end
  endfunction

  // A request must be taken after the walk, with no line-crossing access taken on its pipe the
  // cycle before, no bank wanted by pipe 0 or by the other pipe's second pass, every committed
  // store released, and no miss, refill or missing access in the 8 cycles before it.
  function bit must_accept(lsu_slot entry);
    int      presented;
    lsu_slot other;
    lsu_slot earlier;
    presented = entry.presented;
    if (!must_accept_checks || presented <= walk_end || entry.page_cross)
      return 0;
    earlier = slot(entry.pipe, presented - 1);
    if (earlier != null && earlier.accepted && earlier.line_cross)
      return 0;
    if (entry.pipe < 2) begin
      if (entry.pipe == 1) begin
        other = slot(0, presented);
        if (other != null && ((other.banks_first | other.banks_second) & (entry.banks_first | entry.banks_second)) != 0)
          return 0;
      end
      other = slot(1 - entry.pipe, presented - 1);
      if (other != null && other.accepted && other.line_cross
          && (other.banks_second & (entry.banks_first | entry.banks_second)) != 0)
        return 0;
      if (write_busy[presented % 64] == presented || write_busy[(presented + 63) % 64] == presented - 1)
        return 0;
    end
    if (!l2.quiet(presented - 7, presented))
      return 0;
    for (int cycle = presented - 8; cycle < presented; cycle++)
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        earlier = slot(pipe, cycle);
        if (earlier == null || !earlier.accepted)
          continue;
        if (earlier.replayed || earlier.page_cross)
          return 0;
        if ((earlier.op.is_store || earlier.piece == 1 || earlier.killed || earlier.cut_after < NEVER)
            && !(model.is_resident(earlier.lines[0], cycle) && model.is_resident(earlier.lines[1], cycle)))
          return 0;
      end
    return 1;
  endfunction

  // OUTPUTS SEEN IN A CYCLE
  function void observe(int cycle, dut_out_t out);
    lsu_slot entry;
    lsu_slot previous;
    lsu_op   op;
    bit      reject;
    bit      required;

    if (cycle < judge_from)
      return;
    if ($isunknown({out.reject[0], out.reject[1], out.reject[2], out.res_valid[0], out.res_valid[1], out.sq_free}))
      lsu_report::fail("a reject, result valid or iss_sq_free output is unknown");

    // REJECTS FOR REQUESTS OF CYCLE - 2
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      entry = slot(pipe, cycle - 2);
      reject = out.reject[pipe] === 1'b1;
      if (entry == null) begin
        if (reject)
          lsu_report::fail($sformatf("reject on pipe %0d without a request in cycle %0d", pipe, cycle - 2));
        continue;
      end
      entry.accepted = !reject;
      op = entry.op;
      if (reject) begin
        rejects++;
        lsu_report::note($sformatf("pipe %0d rejects %s", pipe, op.describe()));
      end
      if (!entry.skip_reject_check && !op.flushed) begin
        previous = slot(pipe, cycle - 3);
        required = entry.must_reject || (previous != null && previous.accepted && previous.line_cross);
        if (required && !reject)
          lsu_report::fail($sformatf("pipe %0d took %s in cycle %0d, which must be rejected%s", pipe, op.describe(),
                                     cycle - 2, entry.must_reject ? " (reset or tag walk)" : " (second pass)"));
        if (!required && reject)
          accept_checks.push_back(entry);
      end
      if (!reject) begin
        model.touch(entry.lines[0], entry.presented);
        model.touch(entry.lines[1], entry.presented);
        if (op.first_taken < 0)
          op.first_taken = entry.presented;
      end
      if (entry.cut_after < cycle || op.flushed)
        continue;
      if (reject) begin
        if (op.is_store)
          op.addr_state = lsu_op::ADDR_NONE;
        else begin
          op.state = lsu_op::WAITING;
          op.earliest = cycle + 1;
          if (entry.piece == 1)
            op.first_pipe = -1;
        end
      end else begin
        if (entry.page_cross) begin
          page_errors++;
          op.error_pipe = pipe;
        end
        if (entry.line_cross && pipe < 2)
          overwrite_residue(pipe, op, entry.presented);
        if (entry.piece == 1)
          model.disqualify(entry.lines[0], entry.key());
        if (op.is_store) begin
          op.addr_state = lsu_op::ADDR_TAKEN;
          op.addr_cycle = entry.presented;
        end else if (entry.piece == 1) begin
          op.piece = 1;
          op.state = lsu_op::WAITING;
          op.earliest = cycle + 1;
          overwrite_residue(pipe, op, entry.presented);
        end
      end
    end

    // RESULTS
    for (int pipe = 0; pipe < 2; pipe++)
      check_result(pipe, cycle, out);

    // STORE QUEUE RELEASE
    check_release(cycle, out.sq_free === 1'b1);

    // DEFERRED JUDGEMENTS
    while (accept_checks.size() > 0 && accept_checks[0].presented + 11 <= cycle) begin
      entry = accept_checks.pop_front();
      if (!entry.op.flushed && must_accept(entry))
        lsu_report::fail($sformatf("pipe %0d rejected %s in cycle %0d with nothing in its way", entry.pipe,
                                   entry.op.describe(), entry.presented));
    end
    while (complete_checks.size() > 0 && complete_checks[0].presented + 12 <= cycle) begin
      entry = complete_checks.pop_front();
      if (must_complete(entry))
        lsu_report::fail($sformatf("pipe %0d replayed %s presented in cycle %0d, which must complete", entry.pipe,
                                   entry.op.describe(), entry.presented));
    end

    // FLUSH AND RESET TAKE EFFECT AT THE EDGE THAT ENDS THEIR CYCLE
    if (flush_driven)
      apply_flush(cycle);
    if (!reset_applied && cycle >= reset_from)
      apply_reset(cycle);
    while (window.size() > 0 && (window[0].flushed || (window[0].is_store ? window[0].released
                                                                            : window[0].state == lsu_op::DONE)))
      void'(window.pop_front());
  endfunction

  // A first piece or a line-crossing load taken on a pipe replaces the residue that another load's
  // first piece left there, so that load's last piece must replay.
  function void overwrite_residue(int pipe, lsu_op owner, int presented);
    foreach (window[index]) begin
      lsu_op op;
      op = window[index];
      if (op != owner && op.split && !op.flushed && op.piece == 1 && op.first_pipe == pipe
          && op.first_cycle < presented && (op.state == lsu_op::WAITING || op.last_piece_cycle > presented))
        op.expect_replay = 1;
    end
  endfunction

  function void check_result(int pipe, int cycle, dut_out_t out);
    lsu_slot    entry;
    lsu_op      op;
    bit [127:0] expected;
    entry = expected_result(pipe, cycle, out);
    if (out.res_valid[pipe] !== 1'b1) begin
      if (entry != null && !(entry.page_cross && entry.presented == cycle - 9))
        lsu_report::fail($sformatf("pipe %0d returned no result for %s presented in cycle %0d", pipe,
                                   entry.op.describe(), entry.presented));
      return;
    end
    if (entry == null) begin
      lsu_slot early;
      early = slot(pipe, cycle - 9);
      if (early != null)
        lsu_report::note($sformatf("slot of cycle %0d: %0s accepted %0d piece %0d cut %0d resolved %0d cross %0d",
                                   cycle - 9, early.op.describe(), early.accepted, early.piece, early.cut_after,
                                   early.resolved, early.line_cross));
      lsu_report::fail($sformatf("pipe %0d result tag %02x with no load due", pipe, out.res_tag[pipe]));
      return;
    end
    entry.resolved = 1;
    op = entry.op;
    if (out.res_tag[pipe] !== op.tag) begin
      lsu_report::fail($sformatf("pipe %0d result tag %02x, expected %s presented in cycle %0d", pipe,
                                 out.res_tag[pipe], op.describe(), entry.presented));
      return;
    end
    if ($isunknown(out.res_replay[pipe]))
      lsu_report::fail($sformatf("pipe %0d result replay is unknown", pipe));
    lsu_report::note($sformatf("pipe %0d result %s%s data %h", pipe, op.describe(),
                               out.res_replay[pipe] === 1'b1 ? " replay" : "", out.res_data[pipe]));
    if (out.res_replay[pipe] === 1'b1) begin
      replays++;
      if (out.res_data[pipe] !== '0)
        lsu_report::fail($sformatf("pipe %0d replay of %s carries data %h", pipe, op.describe(), out.res_data[pipe]));
      entry.replayed = 1;
      entry.residue_lost = op.expect_replay;
      model.disqualify(entry.lines[0], entry.key());
      if (entry.lines[1] != entry.lines[0])
        model.disqualify(entry.lines[1], entry.key());
      complete_checks.push_back(entry);
      op.replays++;
      op.expect_replay = 0;
      op.ignore_lock = 0;
      if (op.page_cross) begin
        op.state = lsu_op::DONE;
        op.done_cycle = cycle;
      end else begin
        op.state = lsu_op::WAITING;
        op.earliest = cycle + 1 + lsu_random::range(0, replay_wait_max);
        op.piece = 0;
        op.first_pipe = -1;
      end
      return;
    end
    if (op.page_cross)
      lsu_report::fail($sformatf("pipe %0d returned data for %s", pipe, op.describe()));
    if (op.expect_replay)
      lsu_report::fail($sformatf("pipe %0d returned data for %s, whose first piece was overwritten", pipe,
                                 op.describe()));
    expected = model.expected_load(op, window);
    if (out.res_data[pipe] !== expected)
      lsu_report::fail($sformatf("pipe %0d %s presented in cycle %0d returned %h, expected %h", pipe, op.describe(),
                                 entry.presented, out.res_data[pipe], expected));
    op.result = out.res_data[pipe];
    op.state = lsu_op::DONE;
    op.done_cycle = cycle;
    op.latency = cycle - entry.presented - 1;
    loads_done++;
    if (cycle >= window_from && cycle < window_to)
      results_in_window++;
  endfunction

  function void check_release(int cycle, bit pulse);
    lsu_op head;
    foreach (window[index])
      if (window[index].is_store && !window[index].flushed && !window[index].released
          && window[index].sq_count == head_count) begin
        head = window[index];
        break;
      end
    if (!pulse) begin
      if (head != null && head.committed && head.throughs_seen == head.throughs_expected
          && cycle - head.commit_cycle == 200)
        lsu_report::fail($sformatf("%s committed in cycle %0d is still held", head.describe(), head.commit_cycle));
      return;
    end
    if (head == null || !head.committed) begin
      lsu_report::fail($sformatf("iss_sq_free pulse with no committed entry at the head (count %0d)", head_count));
      return;
    end
    if (head.throughs_seen != head.throughs_expected)
      lsu_report::fail($sformatf("%s released before its store-throughs were accepted", head.describe()));
    head.released = 1;
    head_count++;
    lsu_report::note($sformatf("iss_sq_free releases %s", head.describe()));
  endfunction

  function void apply_flush(int cycle);
    lsu_op point;
    point = flush_point;
    foreach (window[index])
      if (window[index].seq >= point.seq)
        window[index].flushed = 1;
    for (int pipe = 0; pipe < PIPES; pipe++)
      for (int index = 0; index < RING; index++)
        if (ring[pipe][index] != null && ring[pipe][index].presented <= cycle && ring[pipe][index].op.flushed
            && ring[pipe][index].cut_after > cycle) begin
          ring[pipe][index].cut_after = cycle;
          ring[pipe][index].killed = 1;
          if (pipe < 2) begin
            model.disqualify(ring[pipe][index].lines[0], ring[pipe][index].key());
            model.disqualify(ring[pipe][index].lines[1], ring[pipe][index].key());
          end
        end
    window = window.find(op) with (!op.flushed);
    next_tag = point.tag;
    alloc_count = point.sq_count;
    flush_point = null;
    flush_driven = 0;
    flushes++;
  endfunction

  function void apply_reset(int cycle);
    lsu_slot entry;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index < RING; index++)
        if (ring[pipe][index] != null && ring[pipe][index].presented <= cycle && ring[pipe][index].cut_after > cycle)
          ring[pipe][index].cut_after = cycle;
      entry = slot(pipe, cycle - 1);
      if (entry != null)
        entry.skip_reject_check = 1;
    end
    foreach (window[index])
      window[index].flushed = 1;
    window.delete();
    alloc_count = 0;
    head_count = 0;
    commit_count = 0;
    flush_point = null;
    flush_driven = 0;
    l2.core_reset(cycle);
    reset_applied = 1;
  endfunction

  // RESET CONTROL
  function void set_reset(bit level, int cycle);
    lsu_report::note($sformatf("rst_n %0d from cycle %0d", level, cycle));
    if (!level && rst_level) begin
      reset_applied = 0;
      reset_from = cycle;
      walk_end = NEVER;
      std_hold_until = NEVER;
    end
    if (level && !rst_level) begin
      walk_end = cycle + 63;
      std_hold_until = cycle + 68;
    end
    rst_level = level;
  endfunction

  function bit idle();
    return window.size() == 0 && flush_point == null;
  endfunction

endclass
