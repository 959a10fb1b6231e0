`include "tb/models/lsu_macro_log.svh"

// Simulation model of the kit's integrated clock gate: a low-transparent latch and an AND.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  // BANK OUTPUT REGISTER LOADS FOR THE TESTBENCH
  int bank = -1;

  initial
    if (lsu_macro_log::path_has($sformatf("%m"), "output_gate")) begin
      bank = lsu_macro_log::bank_of($sformatf("%m"));
      lsu_macro_log::gate_models++;
      if (bank < 0)
        lsu_macro_log::unplaced.push_back($sformatf("%m"));
    end

  always @(posedge CLK)
    if (bank >= 0 && enable_latch !== 1'b0)
      lsu_macro_log::output_load[bank] = 1;

endmodule
