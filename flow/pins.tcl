set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# EDGES BY PORT PREFIX
set edges {
  left   {iss_ld0_* iss_ld1_* iss_st_* iss_sq_free std_* res0_* res1_*}
  top    {xlt_* cmp_*}
  right  {l2_*}
  bottom {cfg_* div_phase scan_*}
}
set middle_west {clk rst_n}

set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $middle_west $name] >= 0} continue
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} continue
  set placed 0
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend ports $edge $name
        set placed 1
        break
      }
    }
    if {$placed} break
  }
  if {!$placed} { error "pins: port $name matches no edge" }
}

# A macro flush with an edge closes that stretch to pins on a layer that the macro obstructs
# (the M4 pins of the east edge beside the store tag stack), so those pins keep to the longest
# stretch that no such macro touches.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach {edge patterns} $edges {
  set along [expr {$edge == "left" || $edge == "right" ? "y" : "x"}]
  set pin_layer [$tech findLayer [expr {$along == "y" ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]]
  set from [expr {$along == "y" ? [$die yMin] : [$die xMin]}]
  set to [expr {$along == "y" ? [$die yMax] : [$die xMax]}]
  set closed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} continue
    set box [$inst getBBox]
    set touches [switch $edge {
      left   { expr {[$box xMin] <= [$core xMin]} }
      right  { expr {[$box xMax] >= [$core xMax]} }
      bottom { expr {[$box yMin] <= [$core yMin]} }
      top    { expr {[$box yMax] >= [$core yMax]} }
    }]
    set obstructed 0
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] >= [$pin_layer getRoutingLevel]} { set obstructed 1 }
    }
    if {!$touches || !$obstructed} continue
    set clearance [expr {2 * $dbu}]
    if {$along == "y"} {
      lappend closed [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    } else {
      lappend closed [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
  set regions {}
  set start $from
  foreach span [lsort -integer -index 0 $closed] {
    lassign $span low high
    if {$low > $start} { lappend regions [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} { lappend regions [list $start $to] }
  set longest [lindex [lsort -integer -decreasing -command {apply {{a b} {
    expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}
  }}} $regions] 0]
  lassign $longest low high
  set region [format "%s:%.3f-%.3f" $edge [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  set_io_pin_constraint -pin_names [dict get $ports $edge] -region $region
  puts "Pins: [llength [dict get $ports $edge]] on $region"
}

# CLOCK AND CORE RESET
# Both enter at the middle of the west edge, the point nearest the core centre.
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set west_x [expr {double([$die xMin]) / $dbu}]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list $west_x $middle_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(IO_PLACER_H) -location [list $west_x [expr {$middle_y - 0.96}]] \
  -force_to_die_boundary
