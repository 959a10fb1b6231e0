# 975 MHZ SPEED GRADE, FUNCTIONAL MODE
# The constraints of release 1.0 at a period of 1025.6 ps. Each port keeps the share of the cycle that the
# 900 MHz budgets give it (issue, store data, results, reset and divider phase 40.05%, translation 45%,
# completion 49.95%, L2 54.9%, configuration 45% of cfg_clk), each rounded up to the next 0.01 ps.
# Everything else is as in release 1.0.

# CORE CLOCK
create_clock -name clk -period 1025.6 [get_ports clk]

# CONFIGURATION CLOCK
# The divider's clock gate passes every second rising edge of clk, so cfg_clk rises on edges 1 and 5 and falls
# on edge 2 of clk. It is created on the output pin of the gate inside the divider, found by the leaf pin name,
# because the layout is read flat.
set divider_gate_output [get_pins -hierarchical -filter "full_name =~ *u_divider*" */GCLK]
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $divider_gate_output

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan shift enable low, which closes the scan paths and leaves every clock gate
# to its functional enable.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Issue, store data and results
set issue_inputs [get_ports -filter "direction == input" {iss_* std_*}]
set issue_outputs [get_ports -filter "direction == output" {iss_* res0_* res1_*}]
set_input_delay {*}$core_clock -max 410.76 $issue_inputs
set_input_delay {*}$core_clock -min 0 $issue_inputs
set_output_delay {*}$core_clock -max 410.76 $issue_outputs
set_output_delay {*}$core_clock -min 0 $issue_outputs

# Translation
set translation_inputs [get_ports xlt_*]
set_input_delay {*}$core_clock -max 461.52 $translation_inputs
set_input_delay {*}$core_clock -min 0 $translation_inputs

# Completion
set completion_inputs [get_ports cmp_*]
set_input_delay {*}$core_clock -max 512.29 $completion_inputs
set_input_delay {*}$core_clock -min 0 $completion_inputs

# L2
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_clock -max 563.06 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 563.06 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# AXI4-Lite configuration, on cfg_clk
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$config_clock -max 923.04 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 923.04 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# Core reset, divider phase and scan
set other_inputs [get_ports {rst_n div_phase scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 410.76 $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max 410.76 $other_outputs
set_output_delay {*}$core_clock -min 0 $other_outputs
