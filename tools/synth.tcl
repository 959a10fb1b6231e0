set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The LVT files come first, so they give the units. Flops without a scan twin, other flavours of flops, latches,
# the scan flops themselves and every clock gate but ICGx1 LVT are barred, so that each flop can later be swapped
# for its scan twin and all flops stay LVT.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
set_reset_inputs {rst_n cfg_rst_n}
if {$::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -all -across
}

# REGISTERS AND CLOCK GATES
# Registers keep their RTL names and polarity, constant and equal ones included, so that the netlist pairs
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal here.
# Without this, the estimated tree depth would be added to every input budget and taken from every output's.
#
# With SYNTH_GATE_TREE_LATENCY set (ps), the estimate also counts a clock tree behind each clock gate, of that
# delay for up to 35 registers and 0.4 of it more for each doubling of their number, so that the gate's
# clock pin arrives ahead of its registers by about as much as the layout's tree puts it there, and the
# gate's enable is built for the time that is really left. gatesyn counts that tree only where the clocks'
# given latency is above 0 (help set_layout_estimate, figure latency), so the clocks then take 1 ps, which
# moves the port budgets by that 1 ps.
if {[info exists ::env(SYNTH_GATE_TREE_LATENCY)] && $::env(SYNTH_GATE_TREE_LATENCY) ne ""} {
  set_clock_latency 1 [all_clocks]
  set_layout_estimate -figures [list latency $::env(SYNTH_GATE_TREE_LATENCY)]
} else {
  set_clock_latency 0 [all_clocks]
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_self_check > $out/self_check.txt

# NETLIST
if {$::env(SYNTH_KEEP_UNITS)} {
  write_netlist $out/$::env(SYNTH_TOP)_units.v
} else {
  write_netlist -flat $out/$::env(SYNTH_TOP).v
  write_register_record -flat $out/registers.tsv
  write_hints $out/hints
}
