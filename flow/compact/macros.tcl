# MACRO ARRANGEMENTS OF THE COMPACT DERIVATIVE
# The 22 SRAMs are found by query and placed in two rows of columns: a north row flush with the north
# edge and a south row flush with the south edge. A row is written west to east; it ends flush with the
# east edge unless its last entry is a gap, and what is left at its west end is the logic band that
# faces the issue and result ports. Each column is a stack of SRAMs, the first one at the row's edge.
# SRAMs are named by kind, index and piece: tag1.0 is the first SRAM (by instance name) of tag copy 1,
# bank5.1 the second of bank 5. Orientations are R0 (pins west) and MY (pins east) only, and every pin
# face meets a channel or a band: two columns stand a stack gap apart only back to back.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set stack_gap $::env(MACRO_STACK_GAP)

# THE ARRANGEMENTS
# pipes: each pipe's tag copy in a column of two beside its translation pins, the three columns flush
#   north-east; the banks in the south as pairs that face a shared channel, three rows high, with
#   bank 0 facing the west band and bank 7 the east band, where the L2 ports enter.
# stacks: two tag columns of three and a bank pair three high in the north, flush east; in the south
#   five bank columns two high, bank 0 facing the west band, the others in pairs facing a channel, and
#   an east band for the L2 ports.
set arrangements [dict create \
  pipes [dict create \
    north {
      {col R0 tag0.0 tag0.1} {gap channel} {col R0 tag1.0 tag1.1} {gap channel} {col R0 tag2.0 tag2.1}
    } \
    south {
      {col R0 bank0.0 bank0.1} {gap stack}
      {col MY bank1.0 bank2.0 bank3.0} {gap channel} {col R0 bank1.1 bank2.1 bank3.1} {gap stack}
      {col MY bank4.0 bank5.0 bank6.0} {gap channel} {col R0 bank4.1 bank5.1 bank6.1} {gap stack}
      {col MY bank7.0 bank7.1} {gap channel}
    }] \
  stacks [dict create \
    north {
      {col R0 tag0.0 tag0.1 tag1.0} {gap channel} {col R0 tag1.1 tag2.0 tag2.1} {gap channel}
      {col MY bank5.0 bank6.0 bank7.0} {gap channel} {col R0 bank5.1 bank6.1 bank7.1}
    } \
    south {
      {col R0 bank0.0 bank0.1} {gap stack}
      {col MY bank1.0 bank2.0} {gap channel} {col R0 bank1.1 bank2.1} {gap stack}
      {col MY bank3.0 bank4.0} {gap channel} {col R0 bank3.1 bank4.1} {gap channel}
    }]]
set arrangement $::env(MACRO_ARRANGEMENT)
if {![dict exists $arrangements $arrangement]} { error "macros: no arrangement named $arrangement" }

# FIND THE SRAMS
set srams [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} continue
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x64  { set kind bank }
    fakeram7_64x256 { set kind tag }
    default { error "macros: unexpected macro [$master getName] ($name)" }
  }
  if {![regexp "${kind}\\D*(\\d+)" $name -> index]} { error "macros: no $kind index in $name" }
  dict lappend srams $kind$index $inst
  dict set masters $kind $master
}
proc by_name {a b} { string compare [$a getName] [$b getName] }
set named [dict create]
dict for {key insts} $srams {
  set piece 0
  foreach inst [lsort -command by_name $insts] {
    dict set named $key.$piece $inst
    incr piece
  }
}
if {[dict size $named] != 22} { error "macros: found [dict size $named] SRAMs, expected 22" }

# PLACE THE ROWS
set placed [dict create]
set boxes {}
foreach row {north south} {
  set entries [dict get $arrangements $arrangement $row]
  # widths from the east edge westward
  set x $core_urx
  set columns {}
  foreach entry [lreverse $entries] {
    switch [lindex $entry 0] {
      gap { set x [expr {$x - ([lindex $entry 1] == "stack" ? $stack_gap : $channel)}] }
      col {
        set names [lrange $entry 2 end]
        set kind [regsub {\d.*} [lindex $names 0] {}]
        set master [dict get $masters $kind]
        set width [expr {double([$master getWidth]) / $dbu}]
        set x [expr {$x - $width}]
        set columns [linsert $columns 0 [list $x [lindex $entry 1] $names $master]]
      }
    }
  }
  set band [expr {$x - $core_llx}]
  if {$band < $channel} { error [format "macros: the %s row leaves a west band of %.2f um, under %s um" $row $band $channel] }
  puts [format "Macros: %s row, west band %.2f um" $row $band]
  foreach column $columns {
    lassign $column x orient names master
    set height [expr {double([$master getHeight]) / $dbu}]
    set level 0
    foreach name $names {
      if {![dict exists $named $name]} { error "macros: no SRAM $name" }
      if {[dict exists $placed $name]} { error "macros: $name is placed twice" }
      set inst [dict get $named $name]
      if {$row == "north"} {
        # The SRAM pins sit on the M4 pitch, so a north stack is rounded down onto it to stay in the core.
        set y [expr {floor(($core_ury - ($level + 1) * $height - $level * $stack_gap) / $pin_pitch + 1e-6) * $pin_pitch}]
      } else {
        set y [expr {$core_lly + $level * ($height + $stack_gap)}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      dict set placed $name $inst
      lappend boxes [list $name $row $x $y [expr {$x + double([$master getWidth]) / $dbu}] [expr {$y + $height}]]
      incr level
    }
  }
}
if {[dict size $placed] != 22} { error "macros: the arrangement places [dict size $placed] of the 22 SRAMs" }

# The rows must leave a channel between them wherever they overlap.
set middle_gap ""
foreach a $boxes {
  lassign $a name_a row_a ax0 ay0 ax1 ay1
  if {$row_a != "north"} continue
  foreach b $boxes {
    lassign $b name_b row_b bx0 by0 bx1 by1
    if {$row_b != "south" || $bx1 <= $ax0 || $bx0 >= $ax1} continue
    set gap [expr {$ay0 - $by1}]
    if {$middle_gap == "" || $gap < $middle_gap} { set middle_gap $gap }
  }
}
if {$middle_gap != "" && $middle_gap < $channel} {
  error [format "macros: the rows stand %.2f um apart, under %s um" $middle_gap $channel]
}
puts [format "Macros: arrangement %s, gap between the rows %.2f um" $arrangement $middle_gap]

# TAG PIN FACES
# Each tag SRAM brings about 520 pins out of its 46.8 um west face on M4. With TAG_FACE_DENSITY under
# 100, a partial blockage keeps cells thin in front of it, ending half a micron short of the halo.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set face_width $::env(TAG_FACE_KEEPOUT)
set face_density $::env(TAG_FACE_DENSITY)
if {$face_density < 100} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set face_x [expr {[$box xMin] - round(($halo + 0.5) * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {$face_x - round($face_width * $dbu)}] [$box yMin] \
      $face_x [$box yMax]]
    $blockage setMaxDensity $face_density
  }
}
