// One tag copy: two tag SRAMs, the 8-way compare and the parity check.
module lsu_tag_lookup (
  input  logic         clk,

  // LOOKUP
  input  logic         lookup_enable,     // stage 1
  input  logic [5:0]   lookup_set,
  input  logic [39:0]  rpn,               // stage 2
  output logic [7:0]   hit,               // stage 2
  output logic [7:0]   way_valid,
  output logic [7:0]   parity_error,

  // ROW READ-MODIFY-WRITE AND WALK
  input  logic         maint_read,        // read both halves of maint_set
  input  logic         maint_write,
  input  logic [1:0]   maint_half,        // SRAMs written: [0] ways 0 to 3, [1] ways 4 to 7
  input  logic [5:0]   maint_set,
  input  logic [255:0] maint_data,
  output logic [511:0] row                // way w in bits [64w+63:64w]
);

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [5:0]  sram_address;

  // SRAM CONTROL
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      sram_write[half] = maint_write & maint_half[half];
      sram_enable[half] = lookup_enable | maint_read | sram_write[half];
    end
  end

  assign sram_address = (maint_read | maint_write) ? maint_set : lookup_set;

  lsu_sram_64x256 u_ways_low (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address),
    .write_data (maint_data),
    .read_data  (row[255:0])
  );

  lsu_sram_64x256 u_ways_high (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address),
    .write_data (maint_data),
    .read_data  (row[511:256])
  );

  // COMPARE AND PARITY
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      way_valid[way] = row[64 * way + 40];
      parity_error[way] = ^row[64 * way +: 42];
      hit[way] = way_valid[way] & (row[64 * way +: 40] == rpn) & ~parity_error[way];
    end
  end

endmodule
