// Bank arbiter: grants each bank for the access two cycles later.
module lsu_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // LOADS, STAGE 1
  input  logic [1:0]      load_request,
  input  logic [1:0][7:0] load_banks,          // this pass
  input  logic [1:0][7:0] load_next_banks,     // second pass, one cycle later
  output logic [1:0]      load_grant,

  // WRITE PATH
  input  logic            write_request,
  input  logic [7:0]      write_read_banks,    // reads of a read-merge-write
  input  logic [7:0]      write_banks,         // writes, one cycle after the reads if there are any
  output logic            write_grant,

  // REFILL
  input  logic            refill_request,
  input  logic [7:0]      refill_banks,
  output logic            refill_grant
);

  logic [7:0] reserved_q;
  logic [2:0] write_wait_q;
  logic       write_urgent;
  logic [7:0] write_now;
  logic [7:0] write_later;
  logic [7:0] used_now;
  logic [7:0] used_later;

  assign write_urgent = write_wait_q[2];

  assign write_now = (write_read_banks != 8'd0) ? write_read_banks : write_banks;

  assign write_later = (write_read_banks != 8'd0) ? write_banks : 8'd0;

  // PRIORITY
  // Banks kept from the previous cycle (second passes, the write of a read-merge-write) come
  // first, then the refill, then a write that has waited four cycles, then the loads.
  always_comb begin
    used_now = reserved_q;
    used_later = 8'd0;
    refill_grant = 1'b0;
    write_grant = 1'b0;
    load_grant = 2'b00;

    if (refill_request && (refill_banks & used_now) == 8'd0) begin
      refill_grant = 1'b1;
      used_now = used_now | refill_banks;
    end

    if (write_request && write_urgent && (write_now & used_now) == 8'd0) begin
      write_grant = 1'b1;
      used_now = used_now | write_now;
      used_later = used_later | write_later;
    end

    for (int pipe = 0; pipe < 2; pipe++) begin
      if (load_request[pipe] && (load_banks[pipe] & used_now) == 8'd0 && (load_next_banks[pipe] & used_later) == 8'd0) begin
        load_grant[pipe] = 1'b1;
        used_now = used_now | load_banks[pipe];
        used_later = used_later | load_next_banks[pipe];
      end
    end

    if (write_request && !write_urgent && (write_now & used_now) == 8'd0 && (write_later & used_later) == 8'd0) begin
      write_grant = 1'b1;
      used_now = used_now | write_now;
      used_later = used_later | write_later;
    end
  end

  // RESERVATION AND WRITE WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= 8'd0;
      write_wait_q <= 3'd0;
    end
    else begin
      reserved_q <= used_later;
      if (write_grant || !write_request)
        write_wait_q <= 3'd0;
      else if (!write_urgent)
        write_wait_q <= write_wait_q + 3'd1;
    end
  end

endmodule
