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
# The mesh is fed over its M9 pins. No strap runs on M3 to M7, so the rails and the SRAM pins
# reach M9 by via stacks alone. M8 runs only over the SRAMs, because an M8 strap over cell rows
# would block the stacks of every rail of the other net beneath it.
set strap_width 1.6
set strap_spacing 2.0
set set_width [expr {2 * $strap_width + $strap_spacing}]
set logic_pitch 25.0

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M9 sets centred over every bank column and every channel between them (pitch 15.36 um for the
# planned columns), and at most 25 um apart over the logic bands.
set bank_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x64"} continue
  set box [$inst getBBox]
  lappend bank_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set bank_centers [lsort -real -unique $bank_centers]
set bank_pitch [expr {([lindex $bank_centers 1] - [lindex $bank_centers 0]) / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bank_pitch \
  -offset [expr {[lindex $bank_centers 0] - $set_width / 2.0 - $core_llx}] \
  -number_of_straps [expr {2 * [llength $bank_centers] - 1}]

# A band that holds a tag SRAM gets at most 16 um between straps of a net, so that at least two of
# each net cross the SRAM, whose supply pins run on M4 across its 33 um width.
set sram_pitch 16.0
set bank_from [expr {[lindex $bank_centers 0] - $bank_pitch}]
set bank_to [expr {[lindex $bank_centers end] + $bank_pitch}]
foreach {from to} [list $core_llx $bank_from $bank_to $core_urx] {
  set band_pitch $logic_pitch
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "fakeram7_64x256"} continue
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) > $from && [$box xMin] / double($dbu) < $to} { set band_pitch $sram_pitch }
  }
  set count [expr {int(ceil(($to - $from) / $band_pitch))}]
  set pitch [expr {($to - $from) / $count}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pitch \
    -offset [expr {$from + $pitch / 2.0 - $set_width / 2.0 - $core_llx}] -number_of_straps $count
}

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
