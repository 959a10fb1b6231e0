// AXI4-Lite configuration registers and the parity error log.
module lsu_config
  import lsu_pkg::*;
(
  input  logic            clk,           // core clock, for event capture
  input  logic            rst_n,
  input  logic            cfg_clk,
  input  logic            cfg_rst_n,
  output logic            cfg_reset_q,   // cfg_rst_n registered on cfg_clk, for the core
  input  logic            cfg_tick,      // core cycle that ends on a cfg_clk edge
  input  logic            scan_en,       // opens every clock gate

  // ERROR EVENTS FROM THE PIPES, CORE DOMAIN
  input  error_event_t [2:0] error_event,     // index is the tag copy: 0 load pipe 0, 1 load pipe 1, 2 store pipe

  // PARITY INJECTION TO THE TAG WRITE
  output logic            inject_arm,    // flip parity in the next tag write of inject_copy
  output logic [1:0]      inject_copy,
  input  logic            inject_done,   // core pulse: the flipped write happened

  // AXI4-LITE
  input  logic            cfg_awvalid,
  output logic            cfg_awready,
  input  logic [11:0]     cfg_awaddr,
  input  logic            cfg_wvalid,
  output logic            cfg_wready,
  input  logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_wstrb,
  output logic            cfg_bvalid,
  input  logic            cfg_bready,
  output logic [1:0]      cfg_bresp,
  input  logic            cfg_arvalid,
  output logic            cfg_arready,
  input  logic [11:0]     cfg_araddr,
  output logic            cfg_rvalid,
  input  logic            cfg_rready,
  output logic [31:0]     cfg_rdata,
  output logic [1:0]      cfg_rresp
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_5501;
  localparam logic [9:0]  ID_WORD = 10'h000;
  localparam logic [9:0]  INJECT_WORD = 10'h001;
  localparam logic [9:0]  STATUS_WORD = 10'h002;
  localparam logic [9:0]  INFO_WORD = 10'h003;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Logged fields of one event: tag, kind, copy, way, set.
  typedef struct packed {
    logic [7:0]  tag;
    logic        kind;
    logic [1:0]  copy;
    logic [2:0]  way;
    logic [5:0]  set;
  } error_info_t;

  // EVENTS OF THIS CORE CYCLE
  logic         event_any;
  logic [1:0]   event_count;
  error_info_t  event_first;

  always_comb begin
    event_count = '0;
    for (int c = 0; c < 3; c++) begin
      event_count = event_count + 2'(error_event[c].valid);
    end
  end

  assign event_any = error_event[0].valid | error_event[1].valid | error_event[2].valid;

  always_comb begin
    event_first = '0;
    for (int c = 2; c >= 0; c--) begin
      if (error_event[c].valid) begin
        event_first.tag = error_event[c].tag;
        event_first.kind = error_event[c].kind;
        event_first.copy = error_event[c].copy;
        event_first.way = error_event[c].way;
        event_first.set = error_event[c].set;
      end
    end
  end

  // CORE-DOMAIN HOLD
  // Events and the injection pulse of a cycle that does not end on a cfg_clk edge wait here for
  // the next edge, which ends the following cycle. The hold is cleared only while both resets are
  // low, so a core reset alone never drops what waits in it.
  logic         held_valid;
  logic [1:0]   held_count;
  logic         held_done;
  error_info_t  held_first;

  always_ff @(posedge clk) begin
    if (!rst_n && !cfg_reset_q) begin
      held_valid <= 1'b0;
      held_count <= '0;
      held_done <= 1'b0;
    end else begin
      held_valid <= ~cfg_tick & event_any;
      held_count <= cfg_tick ? 2'd0 : event_count;
      held_done <= ~cfg_tick & inject_done;
    end
  end

  always_ff @(posedge clk) begin
    held_first <= event_first;
  end

  // ARRIVALS AT THIS CFG_CLK EDGE
  // Held events are older than those of the last core cycle, so the log takes a held one first.
  logic         arrival_any;
  logic [3:0]   arrival_count;
  error_info_t  arrival_first;
  logic         done_arrival;

  assign arrival_any = held_valid | event_any;
  assign arrival_count = {2'd0, held_count} + {2'd0, event_count};
  assign arrival_first = held_valid ? held_first : event_first;
  assign done_arrival = held_done | inject_done;

  // CONFIGURATION RESET FOR THE CORE
  // The core must not sample the port directly, because its budget leaves no time for a clk flop.
  always_ff @(posedge cfg_clk) begin
    cfg_reset_q <= cfg_rst_n;
  end

  // AXI4-LITE WRITE CHANNELS
  // Address and data are taken in either order and held until both are in, and the write
  // then completes in the same cycle as the second one. Every ready and valid output is a
  // register gated by cfg_rst_n, so it is low in every cycle with cfg_rst_n low, and the
  // readies leave the reset high, ready for a transfer in the first cycle after it.
  logic          address_ready;
  logic          data_ready;
  logic          address_held;
  logic          data_held;
  logic [11:0]   held_address;
  logic [2:0]    held_data;      // only bits 2 to 0 are writable
  logic          held_strobe;
  logic          write_response_valid;
  logic          write_error;
  logic          address_fire;
  logic          data_fire;
  logic          write_fire;
  logic          address_held_next;
  logic          data_held_next;
  logic          write_response_next;
  logic [9:0]    write_word;
  logic [1:0]    write_offset;   // a register address that is not word-aligned is unmapped
  logic [2:0]    write_data;
  logic          write_low_byte;
  logic          write_mapped;

  assign cfg_awready = address_ready & cfg_rst_n;
  assign cfg_wready = data_ready & cfg_rst_n;
  assign cfg_bvalid = write_response_valid & cfg_rst_n;
  assign cfg_bresp = write_error ? SLVERR : OKAY;

  assign address_fire = cfg_awvalid & address_ready;
  assign data_fire = cfg_wvalid & data_ready;
  assign write_fire = (address_held | address_fire) & (data_held | data_fire);
  assign address_held_next = ~write_fire & (address_held | address_fire);
  assign data_held_next = ~write_fire & (data_held | data_fire);
  assign write_response_next = write_fire | (write_response_valid & ~cfg_bready);

  assign write_word = address_held ? held_address[11:2] : cfg_awaddr[11:2];
  assign write_offset = address_held ? held_address[1:0] : cfg_awaddr[1:0];
  assign write_data = data_held ? held_data : cfg_wdata[2:0];
  assign write_low_byte = data_held ? held_strobe : cfg_wstrb[0];
  assign write_mapped = (write_word <= INFO_WORD) & (write_offset == 2'd0);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_ready <= 1'b1;
      data_ready <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      address_ready <= ~address_held_next & ~write_response_next;
      data_ready <= ~data_held_next & ~write_response_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_response_valid <= write_response_next;
      if (write_fire) begin
        write_error <= ~write_mapped;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (address_fire) begin
      held_address <= cfg_awaddr;
    end
    if (data_fire) begin
      held_data <= cfg_wdata[2:0];
      held_strobe <= cfg_wstrb[0];
    end
  end

  // REGISTER WRITES
  logic  inject_write;
  logic  status_clear;

  assign inject_write = write_fire & write_mapped & write_low_byte & (write_word == INJECT_WORD);
  assign status_clear = write_fire & write_mapped & write_low_byte & (write_word == STATUS_WORD) & write_data[0];

  // INJECTION
  // A write that arms again wins over a completion arriving at the same edge.
  logic        arm;
  logic [1:0]  copy;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      arm <= 1'b0;
      copy <= '0;
    end else if (inject_write) begin
      arm <= write_data[0];
      copy <= write_data[2:1];
    end else if (done_arrival) begin
      arm <= 1'b0;
    end
  end

  assign inject_arm = arm;
  assign inject_copy = copy;

  // ERROR LOG
  // A clear is applied before the events of the same edge, so an event there is logged afresh.
  logic         log_valid;
  logic         log_overflow;
  logic [7:0]   log_count;
  error_info_t  log_info;
  logic         valid_kept;
  logic         overflow_kept;
  logic [8:0]   count_sum;

  assign valid_kept = log_valid & ~status_clear;
  assign overflow_kept = log_overflow & ~status_clear;
  assign count_sum = {1'b0, log_count} + {5'd0, arrival_count};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
      log_count <= '0;
    end else begin
      log_valid <= valid_kept | arrival_any;
      log_overflow <= overflow_kept | (arrival_any & valid_kept) | (arrival_count > 4'd1);
      log_count <= count_sum[8] ? 8'hFF : count_sum[7:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      log_info <= '0;
    end else if (arrival_any && !valid_kept) begin
      log_info <= arrival_first;
    end
  end

  // AXI4-LITE READ CHANNEL
  logic          address_read_ready;
  logic          read_valid;
  logic          read_valid_next;
  logic          read_error;
  logic          read_id;        // the top byte is nonzero only in the ID register
  logic [23:0]   read_data;
  logic          read_fire;
  logic [9:0]    read_word;
  logic          read_mapped;    // unmapped and unaligned reads return zero with SLVERR
  logic [23:0]   read_value;

  assign cfg_arready = address_read_ready & cfg_rst_n;
  assign cfg_rvalid = read_valid & cfg_rst_n;
  assign cfg_rresp = read_error ? SLVERR : OKAY;
  assign cfg_rdata = {read_id ? ID_VALUE[31:24] : 8'd0, read_data};

  assign read_fire = cfg_arvalid & address_read_ready;
  assign read_valid_next = read_fire | (read_valid & ~cfg_rready);
  assign read_word = cfg_araddr[11:2];

  assign read_mapped = (read_word <= INFO_WORD) & (cfg_araddr[1:0] == 2'd0);

  always_comb begin
    read_value = '0;
    if (read_mapped) begin
      case (read_word)
        ID_WORD: read_value = ID_VALUE[23:0];
        INJECT_WORD: read_value = {21'd0, copy, arm};
        STATUS_WORD: read_value = {8'd0, log_count, 6'd0, log_overflow, log_valid};
        default: read_value = {log_info.tag, 4'd0, log_info.kind, log_info.copy, log_info.way, log_info.set};
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_read_ready <= 1'b1;
      read_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      address_read_ready <= ~read_valid_next;
      read_valid <= read_valid_next;
      if (read_fire) begin
        read_error <= ~read_mapped;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_fire) begin
      read_id <= read_mapped & (read_word == ID_WORD);
      read_data <= read_value;
    end
  end

endmodule
