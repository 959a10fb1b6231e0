`include "tb/models/lsu_macro_log.svh"

// Simulation model of the 256x64 SRAM macro: writes replace the row, reads return the old row.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  int          bank;
  bit          high;

  // An unknown enable, write or address may have written any row, so the whole array becomes unknown.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int row = 0; row < 256; row++)
        mem[row] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // BANK ACTIVITY FOR THE TESTBENCH
  initial begin
    bank = lsu_macro_log::bank_of($sformatf("%m"));
    high = lsu_macro_log::path_has($sformatf("%m"), "high");
    lsu_macro_log::sram_models++;
    if (bank < 0)
      lsu_macro_log::unplaced.push_back($sformatf("%m"));
  end

  always @(posedge clk)
    if (bank >= 0)
      lsu_macro_log::sram_edge(bank, high, ce_in, we_in, addr_in);

endmodule
