# DESIGN
foreach name {DEF_FILE SDC_FILE TECH_LEF CELL_LEFS LIB_FILES SPEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) == ""} { error "sram_clock: $name is not set" }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# REGISTERS' MEAN ARRIVAL
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} { error "sram_clock: no register of clk has a clock arrival" }
set mean [expr {$sum / $count}]

# SRAM CLOCK PINS
puts "SRAM CLOCK ARRIVAL"
puts [format "registers of clk: %d, mean arrival %.1f ps" $count $mean]
puts [format "%-36s %10s %10s" sram arrival_ps from_mean]
set offsets {}
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
  if {$arrival eq ""} { error "sram_clock: [get_full_name $inst]/clk has no clock arrival" }
  lappend offsets [expr {$arrival - $mean}]
  puts [format "%-36s %10.1f %+10.1f" [get_full_name $inst] $arrival [expr {$arrival - $mean}]]
}
if {[llength $offsets] != 22} { error "sram_clock: [llength $offsets] SRAMs, expected 22" }
set offsets [lsort -real $offsets]
puts [format "sram_clock: 22 SRAM clock pins from %+.1f to %+.1f ps of the registers' mean" [lindex $offsets 0] [lindex $offsets end]]
