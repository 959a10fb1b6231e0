set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Follow a net through buffers and inverters to the flops that it reaches, in either direction.
proc port_flops {net direction} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction == "in" && ![$iterm isInputSignal]} continue
    if {$direction == "out" && ![$iterm isOutputSignal]} continue
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach other [$inst getITerms] {
        set far [expr {$direction == "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$far && [$other getNet] != "NULL"} {
          lappend flops {*}[port_flops [$other getNet] $direction]
        }
      }
    }
  }
  return $flops
}

# L2 PORT REGISTERS
# The L2 ports leave by the east edge, so their port registers are held to the east band, below
# the store tag stack and east of the last bank column.
set east_banks 0
set tag_bottom [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} continue
  set box [$inst getBBox]
  if {[$master getName] == "fakeram_256x64"} { set east_banks [expr {max($east_banks, [$box xMax])}] }
  if {[$box xMax] >= [$core xMax]} { set tag_bottom [expr {min($tag_bottom, [$box yMin])}] }
}
set halo [expr {int(2.0 * $dbu)}]

set registers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net == "NULL"} continue
  set direction [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]
  foreach flop [port_flops $net $direction] { dict set registers $flop 1 }
}

set region [odb::dbRegion_create $block l2_band]
odb::dbBox_create $region [expr {$east_banks + $halo}] [$core yMin] [$core xMax] [expr {$tag_bottom - $halo}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region l2_band]
foreach flop [dict keys $registers] {
  $group addInst $flop
}
puts "Regions: [dict size $registers] L2 port registers kept to the east band"
