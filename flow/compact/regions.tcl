# L2 PORT REGISTERS OF THE COMPACT DERIVATIVE
# The L2 ports leave by the east edge below the lowest macro that stands flush with it, so their port
# registers are held to the east band: east of the last SRAM below that height, up to that macro.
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

set top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMax] >= [$core xMax]} { set top [expr {min($top, [$box yMin])}] }
}
set west [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $top} { set west [expr {max($west, [$box xMax])}] }
}
set halo [expr {int(2.0 * $dbu)}]
if {[$core xMax] - $west < 4 * $halo} { error "regions: no east band below the east macros" }

set registers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net == "NULL"} continue
  set direction [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]
  foreach flop [port_flops $net $direction] { dict set registers $flop 1 }
}

set region [odb::dbRegion_create $block l2_band]
odb::dbBox_create $region [expr {$west + $halo}] [$core yMin] [$core xMax] [expr {$top - $halo}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region l2_band]
foreach flop [dict keys $registers] {
  $group addInst $flop
}
puts [format "Regions: %d L2 port registers kept to the east band, %.2f um wide and %.2f um high" \
  [dict size $registers] [expr {double([$core xMax] - $west - $halo) / $dbu}] [expr {double($top - $halo - [$core yMin]) / $dbu}]]
