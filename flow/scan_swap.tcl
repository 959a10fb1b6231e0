set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP EVERY FLOP FOR ITS SCAN TWIN
# The twin keeps the instance name, so registers keep their names for equivalence and sign-off.
# The scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  if {![regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} twin_name]} {
    error "scan_swap: $master_name ([$inst getName]) has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} { error "scan_swap: no master $twin_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Gates added by synthesis come with their test enable tied low. Shift needs every gate open, so
# each tied or open test enable is moved to scan_en.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set opened 0
foreach inst $gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net == $scan_enable} continue
  if {$net != "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
      error "scan_swap: test enable of [$inst getName] is driven by [lmap driver $drivers {$driver getName}], not by a tie"
    }
    $enable disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $net
    }
  }
  $enable connect $scan_enable
  incr opened
}

puts "Scan: $swapped flops swapped for scan flops, $opened clock gates opened by scan_en"
