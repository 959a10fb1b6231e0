# POWER GRID OF THE COMPACT DERIVATIVE
# Release 1.0's grid (rails on M1 and M2, an M9 mesh fed over its pins, M8 over the SRAMs, via stacks
# alone between them), with the M9 sets placed for the derivative's two rows of columns: one set over
# the middle of every bank column, two over every tag column at most 16 um apart, and at most 25 um
# between sets over the logic.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND MESH
set strap_width 1.6
set strap_spacing 2.0
set set_width [expr {2 * $strap_width + $strap_spacing}]
set logic_pitch 25.0
set sram_pitch 16.0
# Sets closer than this are merged into one at their mean; a bank set then moves at most 4 um off the
# middle of its 16.7 um column and stays whole over it.
set merge_distance 8.0

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Set centres required by the SRAM columns, from both rows.
set centers {}
set columns [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} continue
  set box [$inst getBBox]
  dict set columns [format "%d %d" [$box xMin] [$box xMax]] [$master getName]
}
dict for {span name} $columns {
  lassign $span x0 x1
  set middle [expr {($x0 + $x1) / 2.0 / $dbu}]
  if {$name == "fakeram7_64x256"} {
    lappend centers [expr {$middle - $sram_pitch / 2.0}] [expr {$middle + $sram_pitch / 2.0}]
  } else {
    lappend centers $middle
  }
}
set centers [lsort -real $centers]
set merged {}
foreach center $centers {
  if {[llength $merged] > 0 && $center - [lindex $merged end 0] < $merge_distance} {
    set group [concat [lindex $merged end 1] $center]
    set sum 0.0
    foreach value $group { set sum [expr {$sum + $value}] }
    lset merged end [list [expr {$sum / [llength $group]}] $group]
  } else {
    lappend merged [list $center [list $center]]
  }
}
set centers {}
foreach entry $merged { lappend centers [lindex $entry 0] }

# Fill over the logic: at most logic_pitch between sets, and half of it to the core's edges.
set filled {}
set previous [expr {$core_llx - $logic_pitch / 2.0}]
foreach center [concat $centers [expr {$core_urx + $logic_pitch / 2.0}]] {
  set count [expr {int(ceil(($center - $previous) / $logic_pitch - 1e-6))}]
  for {set i 1} {$i < $count} {incr i} {
    lappend filled [expr {$previous + $i * ($center - $previous) / $count}]
  }
  if {$center <= $core_urx} { lappend filled $center }
  set previous $center
}
foreach center $filled {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $set_width}] \
    -offset [expr {$center - $set_width / 2.0 - $core_llx}] -number_of_straps 1
}
puts "pdn: [llength $filled] M9 sets at [join [lmap center $filled {format %.2f $center}] {, }] um"

add_pdn_connect -grid core -layers {M1 M2}
# A rail stack carries only its cells' current, so one cut per level does, and it keeps the
# pads on M3 to M7 small enough to leave their tracks to signals.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# SRAM SUPPLY PINS
define_pdn_grid -name srams -macro -cells {fakeram.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M8 -width $strap_width -spacing $strap_spacing -pitch 10.5 -offset 1.0
# The default cut arrays of the upper vias stand closer than the spacing rules of V6 and V8 allow,
# so every cut of the SRAM stacks keeps the pitch that V8 needs. A stack under a full strap would
# leave M7 pads 1.5 um wide, over the 0.64 um that M7 allows, so its arrays keep to six cuts (0.62 um).
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch 0.114 -max_columns 6
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch 0.114
