# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# No cfg_clk is created here. With scan_en high the divider's clock gate passes every edge of clk, so the
# configuration registers shift on clk itself.

# MODE
# Scan shift holds the scan enable high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port, scan ports included, takes 40% of the shift period.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -max 4000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 4000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
