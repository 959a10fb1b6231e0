read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# REGISTERS
# A register keeps its RTL name with the suffix that synthesis gives its flop type. The database keeps
# the escapes of the netlist's names, which are dropped before comparing.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [plain_name $inst]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] flops for register $name"
  }
  return [lindex $found 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc inverter_input {net} {
  set inst [driver $net]
  if {$inst == "NULL" || ![string match INV* [[$inst getMaster] getName]]} { return "NULL" }
  return [[$inst findITerm A] getNet]
}

# Repair buffers split a net into several; nets are compared by the net in front of their buffers.
proc source_net {net} {
  set inst [driver $net]
  while {$inst != "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set inst [driver $net]
  }
  return $net
}

proc nets_of {term} { lmap pin $term {source_net [lindex $pin 1]} }

# A flop with a load enable has an AND-OR cell at its data pin: one product term loads the new value,
# the other holds the flop's own output while the inverse of the enable is high. The load term is
# returned as its pins and nets, followed by the enable.
proc load_term {flop} {
  set data_net [[$flop findITerm D] getNet]
  set cell [driver $data_net]
  if {$cell == "NULL" || ![string match AO* [[$cell getMaster] getName]]} {
    error "eco: the data pin of [$flop getName] is not driven by an AND-OR cell"
  }
  set own_output [[$flop findITerm QN] getNet]
  set terms [dict create]
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    dict lappend terms [string index $pin 0] [list $iterm [$iterm getNet]]
  }
  set load {}
  set enable {}
  foreach {letter pins} $terms {
    set nets [lmap pin $pins {lindex $pin 1}]
    set holding [lsearch -all -inline -not -exact [lmap net $nets {inverter_input $net}] NULL]
    if {$own_output in $holding && [llength $nets] == 2} {
      foreach net $nets {
        if {[inverter_input $net] != $own_output} { set enable [source_net [inverter_input $net]] }
      }
    } else {
      lappend load $pins
    }
  }
  if {[llength $load] != 1 || $enable eq "" || $enable == "NULL"} {
    error "eco: [$flop getName] has no load term and enable at its data pin"
  }
  return [list [lindex $load 0] $enable]
}

proc common {list others} {
  set kept {}
  foreach item $list { if {$item in $others} { lappend kept $item } }
  return $kept
}

proc minus {list others} {
  set kept {}
  foreach item $list { if {$item ni $others} { lappend kept $item } }
  return $kept
}

# A pin of a load term whose net another pin of the term also takes, or "".
proc repeated_pin {term} {
  set seen {}
  foreach pin $term {
    set net [lindex $pin 1]
    if {$net in $seen} { return [lindex $pin 0] }
    lappend seen $net
  }
  return ""
}

proc nand_master {count} {
  if {$count == 2} { return NAND2xp33_ASAP7_75t_R }
  if {$count == 3} { return NAND3xp33_ASAP7_75t_R }
  error "eco: no NAND cell for a select term of $count nets"
}

proc nand_connections {select} {
  set connections {}
  foreach pin [lrange {A B C} 0 [expr {[llength $select] - 1}]] net $select { lappend connections $pin $net }
  return $connections
}

# An AND-OR cell with the select nets on its A pins and the value's own pins' nets on its B pins, the
# first value pin that it feeds, its connections, and the other value pins that take the enable.
proc and_or_cell {select term enable bit} {
  set value_pins {}
  set enable_net ""
  foreach pin $term {
    if {[source_net [lindex $pin 1]] != $enable} { lappend value_pins $pin } else { set enable_net [lindex $pin 1] }
  }
  set master "AO[llength $select][llength $value_pins]"
  set masters {AO21 AO21x1 AO22 AO22x1 AO31 AO31x2 AO32 AO32x1 AO33 AO33x2}
  if {![dict exists $masters $master]} { error "eco: bit $bit has no AND-OR cell for $master" }
  set master "[dict get $masters $master]_ASAP7_75t_R"
  set connections {}
  foreach pin [lrange {A1 A2 A3} 0 [expr {[llength $select] - 1}]] net $select { lappend connections $pin $net }
  set b_pins {B1 B2 B3}
  if {[llength $value_pins] == 1} { set b_pins {B} }
  foreach pin [lrange $b_pins 0 [expr {[llength $value_pins] - 1}]] value_pin $value_pins {
    lappend connections $pin [lindex $value_pin 1]
  }
  set extra [lmap value_pin [lrange $value_pins 1 end] {list [lindex $value_pin 0] $enable_net}]
  return [list $master [lindex [lindex $value_pins 0] 0] $connections $extra]
}

# CHANGED REGISTERS
# The comparison of the released netlist with the patched one lists the read-data registers whose next
# state differs. They must be exactly the bits in which the two ID values differ.
set id_old [expr {"0x[string map {_ {}} $::env(ID_OLD)]"}]
set id_new [expr {"0x[string map {_ {}} $::env(ID_NEW)]"}]
set bits {}
set changes [open $::env(CHANGES)]
foreach line [split [read $changes] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^u_config\.read_data\[(\d+)\]$} $line -> bit]} {
    error "eco: change outside the read-data register: $line"
  }
  lappend bits $bit
}
close $changes
set expected {}
for {set bit 0} {$bit < 24} {incr bit} {
  if {(($id_old ^ $id_new) >> $bit) & 1} { lappend expected $bit }
}
if {[lsort -integer $bits] != $expected} {
  error "eco: the netlists differ in read_data bits [lsort -integer $bits], the ID values in bits $expected"
}

# SELECT TERM OF THE ID WORD
# read_id loads on the same enable as read_data, with the decode of the ID word as its value.
lassign [load_term [find_register u_config.read_id]] id_term id_enable
set select [minus [nets_of $id_term] [list $id_enable]]

# PATCH CELLS
# A bit that the new ID clears gets its value ANDed with the inverse of the select term, and a bit that
# it sets gets the select term ORed in. Each takes one cell in front of one pin of its load term.
set patches {}
foreach bit $bits {
  set flop [find_register "u_config.read_data\[$bit\]"]
  lassign [load_term $flop] term enable
  if {$enable != $id_enable} { error "eco: read_data\[$bit\] and read_id load on different enables" }
  set value [minus [nets_of $term] [list $enable]]
  set shared [common $value $select]
  set own [minus $value $shared]

  set replaces 0
  if {(($id_new >> $bit) & 1) == 0} {
    set inputs [lmap net $select {inverter_input $net}]
    if {[llength $select] != 2 || [llength $own] == 0} {
      # Where the select term is not two nets, and the load term takes one net at two pins, the
      # second pin takes the inverse of the select term: value & enable & ~(s1 & ... & sn), one NAND cell.
      set patch_pin [repeated_pin $term]
      if {$patch_pin eq ""} { error "eco: bit $bit has no two-input clear and no repeated pin" }
      set master [nand_master [llength $select]]
      set connections [nand_connections $select]
      set replaces 1
    } elseif {"NULL" ni $inputs} {
      # value & ~(s1 & s2) = value & (~s1 | ~s2), with each ~s taken from the input of the inverter that drives s
      set master OA21x2_ASAP7_75t_R
      set patched [lindex $own 0]
      set connections [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B]
    } else {
      # Where a select net has no inverse, an own net that is an OR of two inverters, ~p | ~q, is
      # replaced: (~p | ~q) & ~(s1 & s2) = ~(p & q | s1 & s2), one AND-OR-invert cell.
      set patched ""
      foreach net $own {
        set cell [driver $net]
        if {$cell == "NULL" || ![string match OR2x* [[$cell getMaster] getName]]} continue
        set pq [lmap pin {A B} {inverter_input [[$cell findITerm $pin] getNet]}]
        if {"NULL" in $pq} continue
        set patched $net
        break
      }
      if {$patched eq ""} { error "eco: bit $bit has no inverse select and no own OR of two inverters" }
      set master AOI22x1_ASAP7_75t_R
      set connections [list A1 [lindex $pq 0] A2 [lindex $pq 1] B1 [lindex $select 0] B2 [lindex $select 1]]
      set replaces 1
    }
  } else {
    # shared & own | shared & other = shared & (own | other), when one net of each term is its own
    set other [minus $select $shared]
    if {[llength $own] == 1 && [llength $other] == 1} {
      set master OR2x2_ASAP7_75t_R
      set patched [lindex $own 0]
      set connections [list B [lindex $other 0] A]
    } else {
      # Otherwise one AND-OR cell takes the select nets as one product and the value's own pins as
      # the other: (s1 & ... & sn | v1 & ... & vm) & enable. Its output replaces the first value pin,
      # and the other value pins take the enable, which the term already has.
      lassign [and_or_cell $select $term $enable $bit] master patch_pin connections extra
      set replaces 1
    }
  }

  # the pin's own net, which may be a buffered copy of the value, is the last input of the cell
  if {![info exists patch_pin]} {
    foreach pin $term {
      if {[source_net [lindex $pin 1]] == $patched} { set patch_pin [lindex $pin 0] }
    }
  }
  if {!$replaces} { lappend connections [$patch_pin getNet] }
  if {![info exists extra]} { set extra {} }
  lappend patches [list $bit $flop $patch_pin $master $connections $extra]
  unset patch_pin extra
}

# SITES
# Each cell goes into a run of fill cells (filler and decap cells) of exactly its width in the row nearest
# the cell that it feeds, so that nothing else moves and no gap is left. Only those fill cells are removed.
proc is_fill {inst} { regexp {^(FILLER|DECAP)} [[$inst getMaster] getName] }

proc fill_runs {x_low y_low x_high y_high} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} continue
    lassign [$inst getLocation] x y
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
    dict lappend rows $y $inst
  }
  return $rows
}

proc free_site {target width} {
  lassign [$target getLocation] target_x target_y
  set margin [expr {20 * [$::block getDbUnitsPerMicron]}]
  set rows [fill_runs [expr {$target_x - $margin}] [expr {$target_y - $margin}] \
    [expr {$target_x + $margin}] [expr {$target_y + $margin}]]
  set best {}
  set best_distance 1e18
  foreach y [dict keys $rows] {
    set fills [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
      [dict get $rows $y]]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      set x [lindex [[lindex $fills $first] getLocation] 0]
      set end $x
      set run {}
      for {set next $first} {$next < $count && $end - $x < $width} {incr next} {
        set fill [lindex $fills $next]
        if {[lindex [$fill getLocation] 0] != $end} break
        lappend run $fill
        set end [expr {$end + [[$fill getMaster] getWidth]}]
      }
      if {$end - $x != $width} continue
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y [[lindex $run 0] getOrient] $run]
      }
    }
  }
  if {$best eq ""} { error "eco: no run of fill cells [expr {double($width) / [$::block getDbUnitsPerMicron]}] um wide near [$target getName]" }
  return $best
}

# EDIT
set removed_fill 0
set new_insts {}
set touched_nets {}
foreach patch $patches {
  lassign $patch bit flop patch_pin master_name connections extra
  set master [$db findMaster $master_name]
  if {$master == "NULL"} { error "eco: no master $master_name" }
  set fed [$patch_pin getInst]
  lassign [free_site $fed [$master getWidth]] x y orient run
  foreach fill $run {
    odb::dbInst_destroy $fill
    incr removed_fill
  }

  set name "eco_id_revision_$bit"
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  set old_net [$patch_pin getNet]
  $patch_pin disconnect
  $patch_pin connect $output
  [$inst findITerm Y] connect $output
  lappend touched_nets $old_net $output
  foreach pair $extra {
    lassign $pair pin net
    lappend touched_nets [$pin getNet] $net
    $pin disconnect
    $pin connect $net
  }
  lappend new_insts $inst
  puts [format "eco: read_data\[%d\]: %s %s at (%.3f, %.3f) um drives %s/%s, was %s; %d fill cells removed" \
    $bit $master_name $name [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] [$fed getName] \
    [[$patch_pin getMTerm] getName] [$old_net getName] [llength $run]]
}
global_connect

# LEGALIZE THE NEW CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE THE CHANGED NETS
source $::env(LAYOUT_SCRIPTS)/global_route_pre.tcl
set touched_nets [lsort -unique $touched_nets]
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas

set names [lmap net $touched_nets {$net getName}]
puts "eco: [llength $new_insts] cells added, $removed_fill fill cells removed, nets edited: [join $names {, }]"
set listing [open $::env(NETS_FILE) w]
puts $listing [join $names "\n"]
close $listing

write_db $::env(ECO_DB)
