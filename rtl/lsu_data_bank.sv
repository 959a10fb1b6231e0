// One doubleword bank: two data SRAMs, the merge of a read-merge-write and the output register.
module lsu_data_bank
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  bank_access_t request,
  output logic [63:0]  read_data           // registered one cycle after the SRAM output
);

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [63:0] write_data;
  logic [63:0] sram_data_low;
  logic [63:0] sram_data_high;
  logic [63:0] sram_data;
  logic        select_q;
  logic        load_read_q;
  logic        output_clk;

  // SRAM SELECT
  assign sram_enable[0] = request.access & ~request.select;
  assign sram_enable[1] = request.access & request.select;

  assign sram_write[0] = sram_enable[0] & request.write;
  assign sram_write[1] = sram_enable[1] & request.write;

  always_ff @(posedge clk) begin
    select_q <= request.select;
    load_read_q <= request.access & request.load_read;
  end

  assign sram_data = select_q ? sram_data_high : sram_data_low;

  // READ-MERGE-WRITE
  // The merge takes the row read by this bank in the previous cycle straight from the SRAM
  // output, so the arbiter keeps both cycles of the pair for the write path.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (request.merge & ~request.byte_enable[lane])
        write_data[8 * lane +: 8] = sram_data[8 * lane +: 8];
      else
        write_data[8 * lane +: 8] = request.data[8 * lane +: 8];
    end
  end

  lsu_sram_256x64 u_ways_low (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (request.row),
    .write_data (write_data),
    .read_data  (sram_data_low)
  );

  lsu_sram_256x64 u_ways_high (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (request.row),
    .write_data (write_data),
    .read_data  (sram_data_high)
  );

  // OUTPUT REGISTER
  lsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_read_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= sram_data;
  end

endmodule
