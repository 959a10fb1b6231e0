set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# PIN ORDER TABLE
proc expand_ports {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  return $names
}

# A variant of the flow names its own pin order in PIN_ORDER_FILE; release 1.0 takes the one beside this script.
set order_file [file join [file dirname [info script]] pin_order.txt]
if {[info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne ""} { set order_file $::env(PIN_ORDER_FILE) }
set table [open $order_file]
set placed [dict create]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports [lassign $line edge group first pitch layer]
  set offset $first
  foreach name [expand_ports $ports] {
    if {[$block findBTerm $name] == "NULL"} { error "pins: $name of group $group is not a port" }
    if {[dict exists $placed $name]} { error "pins: $name is listed twice" }
    switch $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list $die_x $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $die_y] }
      default { error "pins: unknown edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed $name $group
    set offset [expr {$offset + $pitch}]
  }
}
close $table

# EVERY SIGNAL PORT LISTED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} continue
  if {![dict exists $placed [$bterm getName]]} { error "pins: port [$bterm getName] is not in the pin order" }
}
puts "Pins: [dict size $placed] placed from the pin order in $order_file"
