set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set band $::env(LOGIC_BAND_WIDTH)
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

# The fakeram pins reach within 0.05 um of the macro's top and bottom edges, so macros that touch
# leave the router no legal way into them. Macros in a stack stand this far apart.
set stack_gap $::env(MACRO_STACK_GAP)

# FIND THE SRAMS
# Banks and tag copies are told apart by master, and numbered by the index that follows
# "bank" or "tag" in the instance path.
set banks [dict create]
set tags [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} continue
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x64 {
      if {![regexp {bank\D*(\d+)} $name -> index]} { error "macros: no bank index in $name" }
      dict lappend banks $index $inst
      set bank_master $master
    }
    fakeram7_64x256 {
      if {![regexp {tag\D*(\d+)} $name -> index]} { error "macros: no tag copy index in $name" }
      dict lappend tags $index $inst
      set tag_master $master
    }
    default { error "macros: unexpected macro [$master getName] ($name)" }
  }
}
if {[dict size $banks] != 8 || [dict size $tags] != 3} {
  error "macros: found [dict size $banks] banks and [dict size $tags] tag copies, expected 8 and 3"
}

proc by_name {a b} { string compare [$a getName] [$b getName] }

# TAG COLUMNS
# Three columns flush with the north edge, pins facing west. The first faces the logic band,
# the last is flush with the east edge, the middle one halves the space between them.
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_x0 [expr {$core_llx + $band}]
set tag_x2 [expr {$core_urx - $tag_width}]
set tag_x1 [expr {($tag_x0 + $tag_x2) / 2.0}]
set tag_channel [expr {$tag_x1 - $tag_x0 - $tag_width}]
if {$tag_channel < $channel} { error "macros: tag channel $tag_channel um is under $channel um" }

set column 0
foreach pipe [lsort -integer [dict keys $tags]] {
  set x [lindex [list $tag_x0 $tag_x1 $tag_x2] $column]
  set level 1
  foreach inst [lsort -command by_name [dict get $tags $pipe]] {
    # The SRAM pins sit on the M4 pitch, so the stack is rounded down onto it to stay in the core.
    set y [expr {floor(($core_ury - $level * $tag_height - ($level - 1) * $stack_gap) / $pin_pitch + 1e-6) * $pin_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    incr level
  }
  incr column
}

# BANK COLUMN PAIRS
# Four columns flush with the south edge. In each pair the first column is mirrored, so both
# face the bank channel between them. The arbiter channel separates the pairs.
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend bank_columns [expr {$core_llx + $band + $column * ($bank_width + $channel)}]
}
set east_band [expr {$core_urx - [lindex $bank_columns end] - $bank_width}]
if {$east_band < $channel} { error "macros: east band $east_band um is under $channel um" }
set middle_gap [expr {$core_ury - 2 * $tag_height - $core_lly - 4 * $bank_height - 4 * $stack_gap}]
if {$middle_gap < $channel} { error "macros: gap between banks and tags $middle_gap um is under $channel um" }

foreach bank [lsort -integer [dict keys $banks]] {
  set pair [expr {$bank / 4}]
  set y [expr {$core_lly + ($bank % 4) * ($bank_height + $stack_gap)}]
  set pieces [lsort -command by_name [dict get $banks $bank]]
  place_macro -macro_name [[lindex $pieces 0] getName] \
    -location [list [lindex $bank_columns [expr {2 * $pair}]] $y] -orientation MY
  place_macro -macro_name [[lindex $pieces 1] getName] \
    -location [list [lindex $bank_columns [expr {2 * $pair + 1}]] $y] -orientation R0
}

puts [format "Macros: tag channel %.2f um, east band %.2f um, gap between banks and tags %.2f um" \
  $tag_channel $east_band $middle_gap]

# TAG PIN FACES
# Each tag SRAM brings about 520 pins out of its 46.8 um west face on M4, and global routing overflowed
# in front of it. A partial blockage keeps cells thin there, so the wires leaving the pins have room.
# It ends half a micron short of the halo, where the row end caps stand.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set face_width $::env(TAG_FACE_KEEPOUT)
set face_density $::env(TAG_FACE_DENSITY)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set face_x [expr {[$box xMin] - round(($halo + 0.5) * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {$face_x - round($face_width * $dbu)}] [$box yMin] \
    $face_x [$box yMax]]
  $blockage setMaxDensity $face_density
}
