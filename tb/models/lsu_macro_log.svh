`ifndef LSU_MACRO_LOG_SVH
`define LSU_MACRO_LOG_SVH

// Bank SRAM and output gate activity, written by the macro and clock gate models at each clk edge
// and taken by the testbench after it. Other benches that use the models never take it.
package lsu_macro_log;

  localparam int BANKS = 8;

  // MODELS FOUND
  int       sram_models = 0;
  int       gate_models = 0;
  string    unplaced [$];                 // bank models whose bank number is not in their path

  // ACTIVITY AT THE LAST EDGE
  int       enables [BANKS];              // macros of the bank enabled
  bit       read [BANKS];
  bit       write [BANKS];
  bit       high [BANKS];                 // the macro for ways 4 to 7
  bit [7:0] row [BANKS];
  bit       unknown [BANKS];              // enable, write or row unknown while enabled
  bit       output_load [BANKS];

  // The bank number follows "bank" in the instance path, in the RTL and in a flat netlist alike.
  function automatic int bank_of(string path);
    for (int index = 0; index + 4 < path.len(); index++)
      if (path.substr(index, index + 3) == "bank" && path[index + 4] >= "0" && path[index + 4] <= "7"
          && (index + 5 >= path.len() || path[index + 5] < "0" || path[index + 5] > "9"))
        return path[index + 4] - "0";
    return -1;
  endfunction

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic void sram_edge(int bank, bit half, logic enable, logic write_enable, logic [7:0] address);
    if (enable === 1'b0)
      return;
    enables[bank]++;
    if (enable !== 1'b1 || $isunknown({write_enable, address})) begin
      unknown[bank] = 1;
      return;
    end
    read[bank] = !write_enable;
    write[bank] = write_enable;
    high[bank] = half;
    row[bank] = address;
  endfunction

  function automatic void clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      enables[bank] = 0;
      read[bank] = 0;
      write[bank] = 0;
      high[bank] = 0;
      row[bank] = 0;
      unknown[bank] = 0;
      output_load[bank] = 0;
    end
  endfunction

endpackage

`endif
