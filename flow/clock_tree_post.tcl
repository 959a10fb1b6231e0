source $::env(LAYOUT_SCRIPTS)/timing_excerpt.tcl
set block [ord::get_db_block]

# NETS ABOVE THE LEAVES OF THE REGISTER TREE
# The tree is walked from the SRAMs' own clock net through tree buffers alone, never through a clock
# gate, since the SRAMs are never gated. A net that drives the buffer of a leaf (a net with register
# clock pins) stands one level above the leaves.
proc nets_above_leaves {root} {
  set found [dict create]
  set frontier [list [list $root ""]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net parent
    set frontier [lrange $frontier 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
            lappend frontier [list [$output getNet] $net]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $parent != ""} { dict set found [$parent getName] $parent }
  }
  return [dict values $found]
}

# SRAM CLOCK BUFFERS
# A fakeram clock pin loads 25 fF, too much for a leaf buffer of the tree. Each SRAM gets a buffer of its
# own beside its clock pin, driven from the net above the leaves that passes nearest, so that the buffer
# stands in for a leaf buffer and the SRAM is clocked at the registers' insertion.
set dbu [$block getDefUnits]
set sram_buffer $::env(SRAM_CLOCK_BUFFER)

# With SRAM_CLOCK_LEAD set (in ps), a net qualifies only if its driver's clock arrives at least that long
# before the registers' mean arrival, the time that the SRAM's own buffer and its wires take, so that an
# SRAM far from the tree is not hung on a deep net and clocked late. Without it, every net qualifies.
set sram_clock_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] && $::env(SRAM_CLOCK_LEAD) ne "" ? $::env(SRAM_CLOCK_LEAD) : ""}]
proc register_mean_arrival {block} {
  set arrival_sum 0.0
  set arrival_count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq ""} continue
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
  set mean [expr {$arrival_sum / $arrival_count}]
  puts [format "clock_tree_post: registers' mean clock arrival %.1f ps over %d registers" $mean $arrival_count]
  return $mean
}
if {$sram_clock_lead ne ""} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [register_mean_arrival $block]
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set candidates [nets_above_leaves [$block findNet $net_name]]
  if {[llength $candidates] == 0} { error "clock_tree_post: no register tree under $net_name for $inst_name" }
  if {$sram_clock_lead ne ""} {
    set early {}
    foreach net $candidates {
      set arrival [net_arrival $net]
      if {$arrival ne "" && $arrival <= $register_mean - $sram_clock_lead} { lappend early $net }
    }
    if {[llength $early] == 0} { error "clock_tree_post: no net $sram_clock_lead ps ahead of the registers for $inst_name" }
    set candidates $early
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set sram_box [$inst getBBox]
  set buffer_x [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? $pin_x - 2 * $dbu : $pin_x + 2 * $dbu}]
  set best ""
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $clock_pin connect $best
  set buffer_name "sram_clock_[regsub -all {\W} $inst_name _]"
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $inst_name/clk] \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net]
  set_dont_touch $buffer
  puts [format "clock_tree_post: %s clk buffered from %s, %.1f um from its nearest pin%s" $inst_name \
    [$best getName] [expr {double($best_distance) / $dbu}] \
    [expr {$sram_clock_lead ne "" ? [format ", net clocked at %.1f ps" [net_arrival $best]] : ""}]]
}

# SCAN ENABLE TREE
# The scan enable is held by case analysis in both modes, so repair leaves its tree alone, while
# sign-off still holds every scan enable pin to the slew limit. Its tree is repaired here with the
# case analysis lifted, and with a margin, since sign-off's extraction reads slower edges.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# LATE CLOCK GATE ENABLES
# A clock gate over a deep subtree is clocked well ahead of its registers, so an enable that comes
# from a port gets less than the port's budget. Each gate whose enable still misses the setup margin
# takes a buffer in front of its clock pin, which moves the gate and its registers later together,
# and timing is repaired again.
# GATE_DELAY_ROUNDS (1 if unset) repeats this for gates that still miss, one more buffer each round.
# With GATE_DELAY_LATE set (in ps), a gate takes a further buffer only while the latest register below it
# is clocked less than that after the registers' mean, so that the delay does not push port registers
# out of the bar on their spread.
set gate_delay_rounds [expr {[info exists ::env(GATE_DELAY_ROUNDS)] && $::env(GATE_DELAY_ROUNDS) ne "" ? $::env(GATE_DELAY_ROUNDS) : 1}]
set gate_delay_late [expr {[info exists ::env(GATE_DELAY_LATE)] && $::env(GATE_DELAY_LATE) ne "" ? $::env(GATE_DELAY_LATE) : ""}]
proc latest_register_below {gate} {
  set latest 0.0
  set frontier [list [[[ord::get_db_block] findInst $gate] findITerm GCLK]]
  while {[llength $frontier] > 0} {
    set output [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [$output getNet]
    if {$net == "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend frontier [$inst findITerm Y]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set latest [expr {max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
      }
    }
  }
  return $latest
}
set index 0
for {set round 1} {$round <= $gate_delay_rounds} {incr round} {
  set late_gates {}
  if {$gate_delay_late ne ""} { set mean [register_mean_arrival $block] }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(SETUP_SLACK_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] != "ENA"} continue
    set gate [get_full_name [get_cells -of_objects $pin]]
    if {$gate_delay_late ne "" && [latest_register_below $gate] > $mean + $gate_delay_late} {
      puts "clock_tree_post: $gate not delayed further, its registers are clocked late already"
      continue
    }
    lappend late_gates $gate
  }
  foreach gate $late_gates {
    set buffer [insert_buffer -buffer_cell $::env(GATE_DELAY_BUFFER) -load_pins [get_pins $gate/CLK] \
      -buffer_name gate_delay_$index -net_name gate_delay_net_$index]
    set_dont_touch $buffer
    incr index
  }
  puts "clock_tree_post: [llength $late_gates] clock gates delayed[expr {$gate_delay_rounds > 1 ? " in round $round" : ""}]"
  if {[llength $late_gates] == 0} break
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}

# EARLY PORT REGISTERS
# With PORT_REGISTER_EARLY set (in ps), a register that captures from an input port, misses the setup
# margin and is clocked more than that ahead of the registers' mean takes a buffer in front of its clock
# pin, one buffer for such registers on each clock net, so that it captures later, nearer the mean.
if {[info exists ::env(PORT_REGISTER_EARLY)] && $::env(PORT_REGISTER_EARLY) ne ""} {
  set mean [register_mean_arrival $block]
  set early_pins [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(SETUP_SLACK_MARGIN)] {
    if {![llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} continue
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    if {[get_property $clock_pin arrival_max_rise] > $mean - $::env(PORT_REGISTER_EARLY)} continue
    dict lappend early_pins [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  set index 0
  set count 0
  foreach {net pins} $early_pins {
    set buffer [insert_buffer -buffer_cell $::env(GATE_DELAY_BUFFER) -load_pins [get_pins $pins] \
      -buffer_name port_register_delay_$index -net_name port_register_delay_net_$index]
    set_dont_touch $buffer
    incr index
    incr count [llength $pins]
  }
  puts "clock_tree_post: $count early port registers on $index clock nets delayed"
  if {$index > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing_helper
    detailed_placement
  }
}
check_placement -verbose
estimate_parasitics -placement
write_timing_excerpt 4_cts "estimated from placement, clock wires on $::env(MIN_CLK_ROUTING_LAYER)"
