class lsu_l2_model;

  typedef struct {
    bit         valid;
    bit [51:6]  line;
    bit         draining;
    int         accepted;
    int         deliver_at;
    bit [255:0] beat [2];
    int         beats_done;
  } miss_t;

  lsu_ref_model model;

  // KNOBS
  int  req_ready_percent = 70;
  int  st_ready_percent = 70;
  int  rfl_gap_percent = 20;
  int  delay_min = 4;
  int  delay_max = 24;
  bit  hold_req_ready;                  // keep l2_req_ready low
  bit  hold_refills;                    // deliver no refill beat
  bit  hold_line_valid;                 // deliver no refill beat for this line
  bit [51:6] hold_line;
  bit  hold_second_beats;               // deliver beat 0 of a miss but not its beat 1
  bit  reset_on_refill;                 // ask for a core reset in the cycle after the next beat 1
  bit  reset_now;

  // STATE
  miss_t      misses [2];
  bit         req_ready;
  bit         st_ready;
  bit         rfl_valid;
  bit         rfl_id;
  bit         rfl_taken;
  bit [255:0] rfl_data;
  bit         previous_req_valid;
  bit         previous_req_taken;
  bit [51:6]  previous_req_addr;
  bit         previous_req_id;
  bit         previous_st_valid;
  bit         previous_st_taken;
  bit [51:4]  previous_st_addr;
  bit [127:0] previous_st_data;
  bit [15:0]  previous_st_mask;
  bit         carried_req;              // a request left unaccepted across a core reset
  bit         carried_through;          // a store-through left unaccepted across a core reset
  int         busy_cycle [64];          // cycles with a miss request valid or a miss outstanding
  int         requests;
  bit [51:6]  last_request_line;
  int         refills;
  int         throughs_taken;
  int         judge_from = NEVER;

  function new(lsu_ref_model model);
    this.model = model;
    foreach (busy_cycle[index])
      busy_cycle[index] = -1000;
  endfunction

  function bit line_outstanding(bit [51:6] line, bit with_draining);
    foreach (misses[id])
      if (misses[id].valid && misses[id].line == line && (with_draining || !misses[id].draining))
        return 1;
    return 0;
  endfunction

  function bit idle();
    return !misses[0].valid && !misses[1].valid && !previous_req_valid && model.throughs.size() == 0;
  endfunction

  function bit quiet(int from, int to);
    for (int cycle = from; cycle <= to; cycle++)
      if (cycle >= 0 && busy_cycle[cycle % 64] == cycle)
        return 0;
    return 1;
  endfunction

  function bit [127:0] mask_bits(bit [15:0] mask);
    bit [127:0] bits;
    for (int offset = 0; offset < 16; offset++)
      bits[127 - 8 * offset -: 8] = {8{mask[15 - offset]}};
    return bits;
  endfunction

  // OUTPUTS SEEN IN A CYCLE
  function void observe(int cycle, dut_out_t out);
    bit        req_new;
    bit        st_new;
    bit [51:6] line;
    lsu_ref_model::through_t expected;

    if (cycle < judge_from)
      return;
    if ($isunknown({out.l2_req_valid, out.l2_rfl_ready, out.l2_st_valid})) begin
      lsu_report::fail("an L2 valid or ready output is unknown");
      return;
    end

    // ACTIVITY
    if (out.l2_req_valid || misses[0].valid || misses[1].valid)
      busy_cycle[cycle % 64] = cycle;
    foreach (misses[id])
      if (misses[id].valid)
        model.set_busy_at(int'(misses[id].line[11:6]), cycle);

    // MISS REQUEST
    req_new = out.l2_req_valid && !(previous_req_valid && !previous_req_taken);
    if (out.l2_req_valid && !req_new && (out.l2_req_addr !== previous_req_addr || out.l2_req_id !== previous_req_id))
      lsu_report::fail($sformatf("miss request changed before it was accepted: %h id %0d, was %h id %0d",
                                 out.l2_req_addr, out.l2_req_id, previous_req_addr, previous_req_id));
    if (previous_req_valid && !previous_req_taken && !out.l2_req_valid)
      lsu_report::fail("miss request withdrawn before it was accepted");
    if (req_new) begin
      line = out.l2_req_addr;
      if ($isunknown(out.l2_req_addr) || $isunknown(out.l2_req_id))
        lsu_report::fail("miss request with an unknown address or id");
      if (misses[out.l2_req_id].valid)
        lsu_report::fail($sformatf("miss request for %h uses id %0d, which is still outstanding%0s", line,
                                   out.l2_req_id, misses[out.l2_req_id].draining ? " (draining)" : ""));
      if (line_outstanding(line, 0))
        lsu_report::fail($sformatf("second miss request for line %h while one is outstanding", line));
      if (model.surely_cached(line, cycle))
        lsu_report::fail($sformatf("miss request for line %h, which is in the cache", line));
      model.set_request[int'(line[11:6])] = cycle;
      if (!model.touched.exists(line) || model.touched[line] < cycle - 40)
        lsu_report::fail($sformatf("miss request for line %h, which no recent access touched", line));
      if (out.l2_st_valid && out.l2_st_addr[51:6] == line)
        lsu_report::fail($sformatf("miss request for line %h while a store-through to it waits", line));
      for (int back = 1; back <= 6; back++)
        model.set_busy_at(int'(line[11:6]), cycle - back);
    end
    if (out.l2_req_valid)
      model.set_busy_at(int'(out.l2_req_addr[11:6]), cycle);
    if (out.l2_req_valid && req_ready) begin
      misses[out.l2_req_id].valid = 1;
      misses[out.l2_req_id].line = out.l2_req_addr;
      misses[out.l2_req_id].draining = carried_req;
      misses[out.l2_req_id].accepted = cycle;
      misses[out.l2_req_id].deliver_at = cycle + lsu_random::range(delay_min, delay_max);
      misses[out.l2_req_id].beat[0] = model.refill_beat(out.l2_req_addr, 0);
      misses[out.l2_req_id].beat[1] = model.refill_beat(out.l2_req_addr, 1);
      misses[out.l2_req_id].beats_done = 0;
      carried_req = 0;
      requests++;
      last_request_line = out.l2_req_addr;
      lsu_report::note($sformatf("L2 takes miss %h id %0d%0s", out.l2_req_addr, out.l2_req_id,
                                 misses[out.l2_req_id].draining ? " (draining)" : ""));
    end
    previous_req_valid = out.l2_req_valid;
    previous_req_taken = out.l2_req_valid && req_ready;
    previous_req_addr = out.l2_req_addr;
    previous_req_id = out.l2_req_id;

    // REFILL
    if (rfl_valid && out.l2_rfl_ready) begin
      rfl_taken = 1;
      misses[rfl_id].beats_done++;
      lsu_report::note($sformatf("L2 refill beat %0d of id %0d taken", misses[rfl_id].beats_done - 1, rfl_id));
      if (misses[rfl_id].beats_done == 2) begin
        reset_now = reset_on_refill;
        reset_on_refill = 0;
        if (!misses[rfl_id].draining)
          model.refilled(misses[rfl_id].line, cycle);
        for (int ahead = 1; ahead <= 2; ahead++)
          model.set_busy_at(int'(misses[rfl_id].line[11:6]), cycle + ahead);
        misses[rfl_id].valid = 0;
        refills++;
      end
    end

    // STORE-THROUGH
    st_new = out.l2_st_valid && !(previous_st_valid && !previous_st_taken);
    if (out.l2_st_valid && !st_new && (out.l2_st_addr !== previous_st_addr || out.l2_st_mask !== previous_st_mask
                                       || out.l2_st_data !== previous_st_data))
      lsu_report::fail("store-through changed before it was accepted");
    if (previous_st_valid && !previous_st_taken && !out.l2_st_valid)
      lsu_report::fail("store-through withdrawn before it was accepted");
    if (st_new && line_outstanding(out.l2_st_addr[51:6], 0))
      lsu_report::fail($sformatf("store-through to %h while a miss of its line is outstanding", out.l2_st_addr));
    if (out.l2_st_valid && !st_ready)
      lsu_report::note($sformatf("L2 holds off store-through %h mask %h", out.l2_st_addr, out.l2_st_mask));
    if (out.l2_st_valid && st_ready) begin
      throughs_taken++;
      lsu_report::note($sformatf("L2 takes store-through %h mask %h data %h", out.l2_st_addr, out.l2_st_mask,
                                 out.l2_st_data));
      if ($isunknown(out.l2_st_addr) || $isunknown(out.l2_st_mask) || $isunknown(out.l2_st_data))
        lsu_report::fail("store-through with an unknown address, mask or data");
      else if (model.throughs.size() == 0)
        lsu_report::fail($sformatf("store-through to %h mask %h with no committed store", out.l2_st_addr, out.l2_st_mask));
      else begin
        expected = model.throughs.pop_front();
        if (out.l2_st_addr !== expected.block || out.l2_st_mask !== expected.mask
            || (out.l2_st_data & mask_bits(expected.mask)) !== expected.data)
          lsu_report::fail($sformatf("store-through %h mask %h data %h, expected %h mask %h data %h (%0s)",
                                     out.l2_st_addr, out.l2_st_mask, out.l2_st_data, expected.block,
                                     expected.mask, expected.data, expected.store.describe()));
        else if ((out.l2_st_data & ~mask_bits(out.l2_st_mask)) != 0)
          lsu_report::fail($sformatf("store-through %h mask %h has data %h outside its mask", out.l2_st_addr,
                                     out.l2_st_mask, out.l2_st_data));
        expected.store.throughs_seen++;
        expected.store.last_through_cycle = cycle;
        model.apply_through(out.l2_st_addr, out.l2_st_mask, out.l2_st_data);
        if (carried_through) begin
          carried_through = 0;
          model.throughs.delete();
          model.resync();
        end
      end
    end
    previous_st_valid = out.l2_st_valid;
    previous_st_taken = out.l2_st_valid && st_ready;
    previous_st_addr = out.l2_st_addr;
    previous_st_data = out.l2_st_data;
    previous_st_mask = out.l2_st_mask;
  endfunction

  // CORE RESET
  // Called at the edge that ends the first cycle with rst_n low. Misses become draining, a
  // request still waiting will drain once taken, and only a store-through on the port survives.
  function void core_reset(int cycle);
    foreach (misses[id])
      if (misses[id].valid)
        misses[id].draining = 1;
    carried_req = previous_req_valid && !previous_req_taken;
    if (previous_st_valid && !previous_st_taken) begin
      carried_through = 1;
      while (model.throughs.size() > 1)
        void'(model.throughs.pop_back());
    end else begin
      model.throughs.delete();
      model.resync();
    end
    model.forget_cache();
  endfunction

  // INPUTS FOR A CYCLE
  // Beats of the two ids may interleave. A beat stays on the port until it is taken.
  function void drive(int cycle, ref dut_in_t in);
    int choice;
    req_ready = !hold_req_ready && cycle > judge_from && lsu_random::chance(req_ready_percent);
    st_ready = cycle > judge_from && lsu_random::chance(st_ready_percent);
    if (!(rfl_valid && !rfl_taken)) begin
      rfl_valid = 0;
      if (!hold_refills && !lsu_random::chance(rfl_gap_percent)) begin
        choice = lsu_random::range(0, 1);
        for (int attempt = 0; attempt < 2 && !rfl_valid; attempt++) begin
          if (misses[choice].valid && misses[choice].beats_done < 2 && misses[choice].deliver_at <= cycle
              && !(hold_line_valid && misses[choice].line == hold_line)
              && !(hold_second_beats && misses[choice].beats_done == 1)) begin
            rfl_valid = 1;
            rfl_id = 1'(choice);
            rfl_data = misses[choice].beat[misses[choice].beats_done];
          end
          choice = 1 - choice;
        end
      end
    end
    rfl_taken = 0;
    in.l2_req_ready = req_ready;
    in.l2_st_ready = st_ready;
    in.l2_rfl_valid = rfl_valid;
    in.l2_rfl_id = rfl_valid ? rfl_id : 1'(lsu_random::range(0, 1));
    in.l2_rfl_data = rfl_valid ? rfl_data : {lsu_random::wide(), lsu_random::wide()};
  endfunction

endclass
