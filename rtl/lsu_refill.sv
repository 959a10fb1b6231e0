// Miss and refill unit: miss ids, victim choice, tag row read-modify-write, tag walk and refill beats.
module lsu_refill
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_reset_n,       // configuration reset, registered on cfg_clk
  input  logic                 scan_en,

  // LOAD MISSES
  input  logic [1:0][51:6]     miss_line_early,   // stage 2
  input  logic [1:0]           miss_request,      // stage 3
  input  logic [1:0][51:6]     miss_line,
  input  logic [1:0][7:0]      miss_way_valid,
  input  logic [1:0][7:0]      miss_tag,

  // PARITY REPAIR, STAGE 2 (0 and 1 load pipes, 2 store pipe)
  input  logic [2:0]           repair_request,
  input  logic [2:0][5:0]      repair_set,
  input  logic [2:0][2:0]      repair_way,
  input  logic [2:0][7:0]      repair_tag,
  output logic [2:0]           repair_accept,
  output logic [2:0]           repair_held,       // that repair is already waiting
  output logic                 repair_pending,

  // TAG PORT STATE
  output logic                 walking,
  output logic                 tag_busy,
  output logic                 tag_busy_next,
  output logic                 tag_write_valid,
  output logic [5:0]           tag_write_set,

  // TAG COPIES
  output logic                 maint_read,
  output logic                 maint_write,
  output logic [1:0]           maint_half,
  output logic [5:0]           maint_set,
  output logic [2:0][255:0]    maint_data,
  input  logic [2:0][511:0]    tag_row,
  input  logic [2:0][7:0]      tag_parity_error,

  // ERROR EVENTS OF A ROW READ-MODIFY-WRITE, PER COPY
  output error_event_t [2:0]   row_error_event,

  // PARITY INJECTION
  input  logic                 inject_arm,
  input  logic [1:0]           inject_copy,
  output logic                 inject_done,

  // STORE QUEUE AND WRITE PATH
  output sq_tag_event_t        tag_event,
  output logic [1:0]           miss_active,
  output logic [1:0][51:6]     miss_active_line,
  output logic                 miss_send_waiting,
  input  logic                 store_through_pending,

  // BANKS
  output logic                 bank_request,
  output logic [7:0]           bank_mask,
  input  logic                 bank_grant,
  output logic [7:0]           write_banks,
  output logic [7:0]           write_row,
  output logic                 write_select,
  output logic [255:0]         write_data,

  // L2 MISS REQUEST
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic [51:6]          l2_req_addr,
  output logic                 l2_req_id,

  // L2 REFILL
  input  logic                 l2_rfl_valid,
  output logic                 l2_rfl_ready,
  input  logic [255:0]         l2_rfl_data,
  input  logic                 l2_rfl_id
);

  localparam logic [1:0] OP_VICTIM = 2'd0;
  localparam logic [1:0] OP_FILL   = 2'd1;
  localparam logic [1:0] OP_REPAIR = 2'd2;

  localparam logic [1:0] TAG_IDLE  = 2'd0;
  localparam logic [1:0] TAG_READ  = 2'd1;
  localparam logic [1:0] TAG_WRITE = 2'd2;
  localparam logic [1:0] TAG_CLEAN = 2'd3;

  localparam logic [1:0] BEAT_EMPTY   = 2'd0;
  localparam logic [1:0] BEAT_HELD    = 2'd1;
  localparam logic [1:0] BEAT_GRANTED = 2'd2;
  localparam logic [1:0] BEAT_WRITE   = 2'd3;

  // MISS IDS
  logic [1:0]       id_active;          // waiting for its refill tag write
  logic [1:0]       id_draining;        // outstanding across a core reset, beats are dropped
  logic [1:0]       id_presented;       // request sent to the L2 port
  logic [1:0]       id_accepted;
  logic [1:0]       id_beat;            // beat 0 has arrived
  logic [1:0]       id_complete;        // both beats have arrived
  logic [1:0]       id_victim_pending;
  logic [1:0]       id_victim_done;
  logic [1:0]       id_fill_pending;
  logic [1:0][51:6] id_line;
  logic [1:0][2:0]  id_way;
  logic [1:0][7:0]  id_tag;             // tag of the load that missed

  // ALLOCATION, PER PIPE
  logic [1:0]       early_match;        // stage 3: line outstanding, or a miss taken on the set
  logic [1:0]       early_written;      // stage 3: the set's tag row is written this cycle
  logic [1:0][7:0]  early_reserved;     // stage 3: ways held by outstanding misses of the set
  logic             early_same_set;     // stage 3: the two pipes' lines share a set
  logic [1:0]       pipe_ok;
  logic [1:0]       id_free;
  logic             free_id;
  logic [1:0]       allocate;           // the pipe's miss goes ahead
  logic [1:0]       allocate_id;        // the id that it takes
  logic [1:0]       id_allocate;        // the id is taken, by allocate_pipe
  logic [1:0]       allocate_pipe;
  logic [1:0][7:0]  open_ways;
  logic [1:0][2:0]  first_open;
  logic [1:0][2:0]  victim_way;
  logic [1:0]       use_pointer;
  logic [2:0]       victim_pointer [64];
  logic [1:0][2:0]  early_pointer;

  // MISS REQUEST
  logic             send_valid;
  logic             send_id;
  logic             request_taken;

  // TAG ROW READ-MODIFY-WRITE
  logic [1:0]       tag_state;
  logic [1:0]       op_kind;
  logic             op_id;
  logic [5:0]       op_set;
  logic [2:0]       op_way;
  logic [7:0]       op_tag;
  logic             op_start;
  logic [1:0]       op_next_kind;
  logic             op_next_id;
  logic [5:0]       op_next_set;
  logic [2:0]       op_next_way;
  logic [7:0]       op_next_tag;
  logic             repair_valid;
  logic [5:0]       repair_pending_set;
  logic [2:0]       repair_pending_way;
  logic [7:0]       repair_pending_tag;
  logic [5:0]       walk_row;
  logic [63:0]      target_field;
  logic [3:0]       bad_ways;
  logic [3:0]       clean_ways;         // ways written invalid besides the target, events still due
  logic [1:0]       clean_way;
  logic [2:0][3:0]  row_failing;

  // REFILL BEATS
  logic [1:0]       beat_state;
  logic             beat_id;
  logic             beat_index;
  logic [255:0]     beat_data;
  logic             beat_clk;
  logic             beat_accept;
  logic             beat_keep;
  logic             core_reset;

  // FREE IDS
  always_comb begin
    for (int id = 0; id < 2; id++)
      id_free[id] = ~id_active[id] & ~id_draining[id];
  end

  assign free_id = |id_free;

  // ALLOCATION
  // The comparisons with the outstanding misses, the tag write and the pointer read are done
  // in stage 2 and registered, to keep stage 3 short. A miss taken in that cycle on the same set
  // counts as a match, so the stage 3 load replays without a request and finds it next time.
  always_ff @(posedge clk) begin
    early_same_set <= miss_line_early[0][11:6] == miss_line_early[1][11:6];
    for (int pipe = 0; pipe < 2; pipe++) begin
      early_match[pipe] <= (allocate[0] & (miss_line[0][11:6] == miss_line_early[pipe][11:6]))
                         | (allocate[1] & (miss_line[1][11:6] == miss_line_early[pipe][11:6]));
      early_reserved[pipe] <= 8'd0;
      for (int id = 0; id < 2; id++) begin
        if (id_active[id] && id_line[id] == miss_line_early[pipe])
          early_match[pipe] <= 1'b1;
        if (id_active[id] && id_line[id][11:6] == miss_line_early[pipe][11:6])
          early_reserved[pipe][id_way[id]] <= 1'b1;
      end
      early_written[pipe] <= (tag_state == TAG_READ) & (op_set == miss_line_early[pipe][11:6]);
      early_pointer[pipe] <= victim_pointer[miss_line_early[pipe][11:6]];
    end
  end

  // Pipe 0's miss takes the lower free id. Pipe 1's miss goes ahead beside it only on another
  // set and with both ids free, and by itself with either free; otherwise it replays without a
  // request.
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++)
      pipe_ok[pipe] = miss_request[pipe] & ~early_match[pipe] & ~early_written[pipe];
  end

  assign allocate[0] = pipe_ok[0] & free_id & ~walking & rst_n;

  assign allocate[1] = pipe_ok[1] & (pipe_ok[0] ? (&id_free) & ~early_same_set : free_id) & ~walking & rst_n;

  assign allocate_id[0] = ~id_free[0];

  assign allocate_id[1] = pipe_ok[0] | ~id_free[0];

  always_comb begin
    for (int id = 0; id < 2; id++) begin
      id_allocate[id] = 1'b0;
      allocate_pipe[id] = 1'b0;
      for (int pipe = 1; pipe >= 0; pipe--) begin
        if (allocate[pipe] && allocate_id[pipe] == id[0]) begin
          id_allocate[id] = 1'b1;
          allocate_pipe[id] = pipe[0];
        end
      end
    end
  end

  // VICTIM CHOICE
  // The way held by the other outstanding miss of the set is never chosen, and the round-robin
  // pointer steps past it. Two misses taken together are on different sets.
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      open_ways[pipe] = ~miss_way_valid[pipe] & ~early_reserved[pipe];
      first_open[pipe] = 3'd0;
      for (int way = 7; way >= 0; way--) begin
        if (open_ways[pipe][way])
          first_open[pipe] = way[2:0];
      end
      use_pointer[pipe] = (open_ways[pipe] == 8'd0);
      if (!use_pointer[pipe])
        victim_way[pipe] = first_open[pipe];
      else if (early_reserved[pipe][early_pointer[pipe]])
        victim_way[pipe] = early_pointer[pipe] + 3'd1;
      else
        victim_way[pipe] = early_pointer[pipe];
    end
  end

  // The walk clears the pointers along with the tag rows.
  always_ff @(posedge clk) begin
    if (walking) begin
      victim_pointer[walk_row] <= 3'd0;
    end
    else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (allocate[pipe] && use_pointer[pipe])
          victim_pointer[miss_line[pipe][11:6]] <= victim_way[pipe] + 3'd1;
      end
    end
  end

  // MISS REQUEST
  // A request waits while any store-through is taken but not accepted, and the write path
  // takes no store meanwhile.
  assign send_valid = |(id_active & ~id_presented) & ~store_through_pending;

  assign send_id = ~(id_active[0] & ~id_presented[0]);

  assign request_taken = l2_req_valid & l2_req_ready;

  assign miss_send_waiting = |(id_active & ~id_presented);

  // The request register survives a core reset until the L2 takes it.
  always_ff @(posedge clk) begin
    if (!rst_n && !cfg_reset_n) begin
      l2_req_valid <= 1'b0;
    end
    else if (!l2_req_valid || request_taken) begin
      l2_req_valid <= send_valid & rst_n;
      l2_req_addr <= id_line[send_id];
      l2_req_id <= send_id;
    end
  end

  // MISS ID STATE
  always_ff @(posedge clk) begin
    if (!rst_n && !cfg_reset_n) begin
      id_active <= 2'b00;
      id_draining <= 2'b00;
      id_presented <= 2'b00;
      id_accepted <= 2'b00;
      id_beat <= 2'b00;
      id_complete <= 2'b00;
      id_victim_pending <= 2'b00;
      id_victim_done <= 2'b00;
      id_fill_pending <= 2'b00;
    end
    else begin
      for (int id = 0; id < 2; id++) begin
        // L2 side, in and out of core reset
        if (request_taken && l2_req_id == id[0])
          id_accepted[id] <= 1'b1;

        if (beat_accept && l2_rfl_id == id[0] && id_accepted[id] && (id_active[id] || id_draining[id]))
          id_beat[id] <= ~id_beat[id];

        if (beat_accept && l2_rfl_id == id[0] && id_accepted[id] && id_draining[id] && id_beat[id])
          id_draining[id] <= 1'b0;

        if (beat_accept && l2_rfl_id == id[0] && id_accepted[id] && id_beat[id])
          id_complete[id] <= 1'b1;

        if (!rst_n) begin
          // An id that the L2 has or may still take drains, the others are forgotten.
          id_active[id] <= 1'b0;
          id_victim_pending[id] <= 1'b0;
          id_fill_pending[id] <= 1'b0;
          if (id_active[id] && id_presented[id] && !id_complete[id] && !(beat_accept && l2_rfl_id == id[0] && id_accepted[id] && id_beat[id]))
            id_draining[id] <= 1'b1;
        end
        else begin
          if (id_allocate[id]) begin
            id_active[id] <= 1'b1;
            id_presented[id] <= 1'b0;
            id_accepted[id] <= 1'b0;
            id_beat[id] <= 1'b0;
            id_complete[id] <= 1'b0;
            id_victim_pending[id] <= 1'b1;
            id_victim_done[id] <= 1'b0;
            id_fill_pending[id] <= 1'b0;
          end

          if ((!l2_req_valid || request_taken) && send_valid && send_id == id[0])
            id_presented[id] <= 1'b1;

          if (beat_state == BEAT_HELD && bank_grant && beat_index && beat_id == id[0])
            id_fill_pending[id] <= 1'b1;

          if (tag_state == TAG_WRITE && op_id == id[0] && op_kind == OP_VICTIM) begin
            id_victim_pending[id] <= 1'b0;
            id_victim_done[id] <= 1'b1;
          end

          if (tag_state == TAG_WRITE && op_id == id[0] && op_kind == OP_FILL) begin
            id_fill_pending[id] <= 1'b0;
            id_active[id] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < 2; id++) begin
      if (id_allocate[id]) begin
        id_line[id] <= miss_line[allocate_pipe[id]];
        id_way[id] <= victim_way[allocate_pipe[id]];
        id_tag[id] <= miss_tag[allocate_pipe[id]];
      end
    end
  end

  assign miss_active = id_active;

  assign miss_active_line = id_line;

  // PARITY REPAIR
  // One repair waits at a time. A request for the waiting repair is already held, and any
  // other is dropped: its load replays and finds the error again, and its store looks up again.
  always_comb begin
    repair_accept = 3'b000;
    for (int source = 2; source >= 0; source--) begin
      repair_held[source] = repair_valid & (repair_pending_set == repair_set[source]) & (repair_pending_way == repair_way[source]);
      if (repair_request[source] && !repair_valid && !walking && rst_n) begin
        repair_accept = 3'b000;
        repair_accept[source] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 2; source >= 0; source--) begin
      if (repair_accept[source]) begin
        repair_pending_set <= repair_set[source];
        repair_pending_way <= repair_way[source];
        repair_pending_tag <= repair_tag[source];
      end
    end
  end

  assign repair_pending = repair_valid;

  // TAG OPERATION CHOICE
  // Refill tag writes come first, then victim invalidations, then repairs.
  always_comb begin
    op_start = 1'b0;
    op_next_kind = OP_REPAIR;
    op_next_id = 1'b0;
    op_next_set = repair_pending_set;
    op_next_way = repair_pending_way;
    op_next_tag = repair_pending_tag;
    if (repair_valid)
      op_start = 1'b1;
    for (int id = 1; id >= 0; id--) begin
      if (id_victim_pending[id]) begin
        op_start = 1'b1;
        op_next_kind = OP_VICTIM;
        op_next_id = id[0];
        op_next_set = id_line[id][11:6];
        op_next_way = id_way[id];
        op_next_tag = id_tag[id];
      end
    end
    for (int id = 1; id >= 0; id--) begin
      if (id_fill_pending[id]) begin
        op_start = 1'b1;
        op_next_kind = OP_FILL;
        op_next_id = id[0];
        op_next_set = id_line[id][11:6];
        op_next_way = id_way[id];
        op_next_tag = id_tag[id];
      end
    end
  end

  // TAG PORT SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_state <= TAG_IDLE;
      walking <= 1'b1;
      walk_row <= 6'd0;
      repair_valid <= 1'b0;
    end
    else if (walking) begin
      walk_row <= walk_row + 6'd1;
      if (walk_row == 6'd63)
        walking <= 1'b0;
    end
    else begin
      case (tag_state)
        TAG_IDLE: begin
          if (op_start)
            tag_state <= TAG_READ;
        end
        TAG_READ: begin
          tag_state <= TAG_WRITE;
        end
        TAG_WRITE: begin
          if ((bad_ways & ~(4'b0001 << op_way[1:0])) != 4'd0)
            tag_state <= TAG_CLEAN;
          else
            tag_state <= TAG_IDLE;
        end
        default: begin
          if ((clean_ways & (clean_ways - 4'd1)) == 4'd0)
            tag_state <= TAG_IDLE;
        end
      endcase

      if (tag_state == TAG_WRITE && op_kind == OP_REPAIR)
        repair_valid <= 1'b0;
      else if (|repair_accept)
        repair_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_state == TAG_IDLE) begin
      op_kind <= op_next_kind;
      op_id <= op_next_id;
      op_set <= op_next_set;
      op_way <= op_next_way;
      op_tag <= op_next_tag;
    end
  end

  assign tag_busy = walking | (tag_state == TAG_READ) | (tag_state == TAG_WRITE);

  assign tag_busy_next = (tag_state == TAG_READ) | ((tag_state == TAG_IDLE) & op_start);

  assign tag_write_valid = (tag_state == TAG_WRITE);

  assign tag_write_set = op_set;

  // TAG SRAM PORT
  assign maint_read = ~walking & (tag_state == TAG_READ);

  assign maint_write = walking | (tag_state == TAG_WRITE);

  assign maint_set = walking ? walk_row : op_set;

  assign maint_half = walking ? 2'b11 : (op_way[2] ? 2'b10 : 2'b01);

  // NEW ROW
  // The written way gets its new field. A way whose parity fails in any copy is written invalid,
  // and the others keep their own field.
  always_comb begin
    target_field = 64'd0;
    if (op_kind == OP_FILL) begin
      target_field[39:0] = id_line[op_id][51:12];
      target_field[40] = 1'b1;
      target_field[41] = ^{1'b1, id_line[op_id][51:12]};
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++)
      bad_ways[way] = tag_parity_error[0][4 * op_way[2] + way] | tag_parity_error[1][4 * op_way[2] + way] | tag_parity_error[2][4 * op_way[2] + way];
  end

  always_comb begin
    for (int copy = 0; copy < 3; copy++) begin
      for (int way = 0; way < 4; way++) begin
        if (walking) begin
          maint_data[copy][64 * way +: 64] = 64'd0;
        end
        else if (way[1:0] == op_way[1:0]) begin
          maint_data[copy][64 * way +: 64] = target_field;
          if (inject_arm && inject_copy == copy[1:0])
            maint_data[copy][64 * way + 41] = ~target_field[41];
        end
        else if (bad_ways[way]) begin
          maint_data[copy][64 * way +: 64] = 64'd0;
        end
        else begin
          maint_data[copy][64 * way +: 64] = tag_row[copy][256 * op_way[2] + 64 * way +: 64];
        end
      end
    end
  end

  assign inject_done = tag_write_valid & inject_arm;

  // WAYS WRITTEN INVALID BESIDES THE TARGET
  // Each gets its own victim event in the cycles after the write, lowest way first, so that
  // store queue entries and the write path drop their hits on it.
  always_comb begin
    clean_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (clean_ways[way])
        clean_way = way[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_ways <= 4'd0;
    end
    else if (tag_state == TAG_WRITE) begin
      clean_ways <= bad_ways;
      clean_ways[op_way[1:0]] <= 1'b0;
    end
    else if (tag_state == TAG_CLEAN) begin
      clean_ways[clean_way] <= 1'b0;
    end
  end

  // ERROR EVENTS OF THE ROW READ
  // A copy with a failing way other than the target reports the lowest such way of the half
  // row that is written, with the tag of the access that started the operation. No lookup
  // reports in the cycle after a tag write, so these events never meet a pipe's own.
  always_comb begin
    for (int copy = 0; copy < 3; copy++) begin
      row_failing[copy] = tag_parity_error[copy][4 * op_way[2] +: 4];
      row_failing[copy][op_way[1:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 3; copy++) begin
      if (!rst_n)
        row_error_event[copy].valid <= 1'b0;
      else
        row_error_event[copy].valid <= (tag_state == TAG_WRITE) & (row_failing[copy] != 4'd0);

      row_error_event[copy].kind <= 1'b0;
      row_error_event[copy].set <= op_set;
      row_error_event[copy].way[2] <= op_way[2];
      row_error_event[copy].way[1:0] <= 2'd0;
      for (int way = 3; way >= 0; way--) begin
        if (row_failing[copy][way])
          row_error_event[copy].way[1:0] <= way[1:0];
      end
      row_error_event[copy].copy <= copy[1:0];
      row_error_event[copy].tag <= op_tag;
    end
  end

  // TAG EVENTS
  always_comb begin
    tag_event.victim_valid = (tag_write_valid & (op_kind != OP_FILL)) | (tag_state == TAG_CLEAN);
    tag_event.victim_set = op_set;
    tag_event.victim_way = (tag_state == TAG_CLEAN) ? {op_way[2], clean_way} : op_way;
    tag_event.fill_valid = tag_write_valid & (op_kind == OP_FILL);
    tag_event.fill_line = id_line[op_id];
    tag_event.fill_way = op_way;
  end

  // REFILL BEATS
  // A beat is held until its victim invalidation is written, then takes its four banks. Beats
  // of a draining id, or of no id, are taken and dropped, but none while rst_n is low.
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  assign l2_rfl_ready = ~core_reset & ((beat_state == BEAT_EMPTY) | (beat_state == BEAT_WRITE));

  assign beat_accept = l2_rfl_valid & l2_rfl_ready;

  assign beat_keep = beat_accept & id_active[l2_rfl_id] & id_accepted[l2_rfl_id] & rst_n;

  lsu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_keep),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_rfl_data;
    beat_id <= l2_rfl_id;
    beat_index <= id_beat[l2_rfl_id];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_state <= BEAT_EMPTY;
    end
    else begin
      case (beat_state)
        BEAT_HELD: begin
          if (bank_grant)
            beat_state <= BEAT_GRANTED;
        end
        BEAT_GRANTED: begin
          beat_state <= BEAT_WRITE;
        end
        default: begin
          beat_state <= beat_keep ? BEAT_HELD : BEAT_EMPTY;
        end
      endcase
    end
  end

  assign bank_request = (beat_state == BEAT_HELD) & id_victim_done[beat_id];

  assign bank_mask = beat_index ? 8'hf0 : 8'h0f;

  assign write_banks = (beat_state == BEAT_WRITE) ? bank_mask : 8'd0;

  assign write_row = {id_line[beat_id][11:6], id_way[beat_id][1:0]};

  assign write_select = id_way[beat_id][2];

  assign write_data = beat_data;

endmodule
