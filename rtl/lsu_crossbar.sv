// Request crossbar to the eight banks and return crossbar to the two funnels.
module lsu_crossbar
  import lsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // LOAD READS, STAGE 3
  input  logic [1:0][7:0]     load_banks,
  input  logic [1:0][7:0]     load_row,
  input  logic [1:0]          load_select,

  // WRITE PATH
  input  logic [7:0]          write_banks,
  input  logic                write_write,       // 0 for the read of a read-merge-write
  input  logic                write_merge,
  input  logic [7:0]          write_next_line,   // bank takes the second line
  input  logic [1:0][7:0]     write_row,         // per line
  input  logic [1:0]          write_select,
  input  logic [7:0][7:0]     write_byte_enable,
  input  logic [127:0]        write_data,        // lane k in bits [8k+7:8k]

  // REFILL
  input  logic [7:0]          refill_banks,
  input  logic [7:0]          refill_row,
  input  logic                refill_select,
  input  logic [255:0]        refill_data,       // line byte k of the beat in bits [255-8k -: 8]

  output bank_access_t [7:0]  bank_request,

  // RETURN
  input  logic [7:0][63:0]    bank_data,
  input  logic [1:0][3:0]     return_start_lane, // stage 5
  input  logic [1:0][1:0]     return_start_block,
  output logic [1:0][127:0]   return_lanes       // lane k in bits [8k+7:8k]
);

  // REQUEST CROSSBAR
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_request[bank] = '0;

      if (load_banks[0][bank]) begin
        bank_request[bank].access = 1'b1;
        bank_request[bank].load_read = 1'b1;
        bank_request[bank].select = load_select[0];
        bank_request[bank].row = load_row[0];
      end

      if (load_banks[1][bank]) begin
        bank_request[bank].access = 1'b1;
        bank_request[bank].load_read = 1'b1;
        bank_request[bank].select = load_select[1];
        bank_request[bank].row = load_row[1];
      end

      if (write_banks[bank]) begin
        bank_request[bank].access = 1'b1;
        bank_request[bank].write = write_write;
        bank_request[bank].merge = write_merge;
        bank_request[bank].select = write_select[write_next_line[bank]];
        bank_request[bank].row = write_row[write_next_line[bank]];
        bank_request[bank].byte_enable = write_byte_enable[bank];
        bank_request[bank].data = write_data[64 * (bank % 2) +: 64];
      end

      // Beat bytes are big-endian, bank rows keep byte j of a doubleword in bits [8j+7:8j].
      if (refill_banks[bank]) begin
        bank_request[bank].access = 1'b1;
        bank_request[bank].write = 1'b1;
        bank_request[bank].select = refill_select;
        bank_request[bank].row = refill_row;
        bank_request[bank].byte_enable = 8'hff;
        for (int lane = 0; lane < 8; lane++)
          bank_request[bank].data[8 * lane +: 8] = refill_data[255 - 64 * (bank % 4) - 8 * lane -: 8];
      end
    end
  end

  // RETURN CROSSBAR
  // Lane k reads bank {block, k[3]}, where the block is the first one for lanes at or above
  // the start lane and the next one below it.
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [1:0] block;
        logic [2:0] bank;
        block = (lane >= return_start_lane[pipe]) ? return_start_block[pipe] : return_start_block[pipe] + 2'd1;
        bank = {block, lane[3]};
        return_lanes[pipe][8 * lane +: 8] = bank_data[bank][8 * lane[2:0] +: 8];
      end
    end
  end

  // ONE OWNER PER BANK
  logic [7:0] owners_overlap;

  assign owners_overlap = (load_banks[0] & load_banks[1]) | ((load_banks[0] | load_banks[1]) & (write_banks | refill_banks)) | (write_banks & refill_banks);

  assert property (@(posedge clk) disable iff (!rst_n) owners_overlap == 8'd0);

endmodule
