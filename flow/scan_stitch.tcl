set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc center_x {inst} { set box [$inst getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }
proc center_y {inst} { set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }
proc by_x {a b} { expr {[center_x $a] - [center_x $b]} }
proc by_y {a b} { expr {[center_y $a] - [center_y $b]} }

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK DOMAIN
# The domain with the most flops fills the chains. Each smaller domain heads one chain and
# hands over to the main domain through a lockup latch. A divided clock's flops also count
# under their master clock, so each flop goes to the smallest domain that holds it.
set domains {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {[llength $flops] > 0} { lappend domains [list [get_name $clock] $flops] }
}
set domains [lsort -command {apply {{a b} {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} $domains]

set total 0
set seen [dict create]
set owned {}
foreach domain $domains {
  set mine {}
  foreach inst [lindex $domain 1] {
    if {[dict exists $seen $inst]} continue
    dict set seen $inst [lindex $domain 0]
    lappend mine $inst
  }
  set owned [linsert $owned 0 [list [lindex $domain 0] $mine]]
  incr total [llength $mine]
}
set domains $owned
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
    error "scan_stitch: [$inst getName] has no clock"
  }
}

# CHAIN LENGTHS
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Chains cut the core into stripes of equal flop count, west to east. A small domain goes to the
# head of the stripe that holds its centre.
set main_flops [lsort -command by_x [lindex $domains 0 1]]
set heads [dict create]
foreach domain [lrange $domains 1 end] {
  lassign $domain clock flops
  set xs 0
  foreach inst $flops { incr xs [center_x $inst] }
  set mean [expr {$xs / [llength $flops]}]
  set rank 0
  foreach inst $main_flops { if {[center_x $inst] < $mean} { incr rank } }
  set chain [expr {min($chain_count - 1, $rank * $chain_count / [llength $main_flops])}]
  while {[dict exists $heads $chain]} { set chain [expr {($chain + 1) % $chain_count}] }
  if {[llength $flops] >= [lindex $lengths $chain]} {
    error "scan_stitch: domain $clock has [llength $flops] flops, more than one chain holds"
  }
  dict set heads $chain [lsort -command by_x $flops]
}

# CLOCK GATE GROUPS
# The flops under one clock gate follow each other, at the place of the group's middle flop in the
# chain. A hop from one gated subtree to another meets up to 30 ps of skew between them at the fast
# corner, which hold repair made up with delay cells. Flops on the ungated clock keep their places.
proc gate_groups {order} {
  set units [dict create]
  set index 0
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {[llength [$net getBTerms]] > 0 ? "flop $index" : "gate [$net getName]"}]
    dict lappend units $key [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {key members} $units {
    lappend keyed [list [lindex $members [expr {[llength $members] / 2}] 0] $members]
  }
  set grouped {}
  foreach unit [lsort -integer -index 0 $keyed] {
    foreach member [lindex $unit 1] { lappend grouped [lindex $member 1] }
  }
  return $grouped
}

# STITCH
# Each chain runs north through the west half of its stripe and back south through the east half,
# so it starts and ends near the scan ports on the south edge.
set lockup_master [$db findMaster [regsub {^SDFHx\d} [[[lindex $main_flops 0] getMaster] getName] DLLx1]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head {}
  if {[dict exists $heads $chain]} { set head [dict get $heads $chain] }
  set count [expr {[lindex $lengths $chain] - [llength $head]}]
  set stripe [lsort -command by_x [lrange $main_flops $start [expr {$start + $count - 1}]]]
  incr start $count
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -command by_y [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -decreasing -command by_y [lrange $stripe $half end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} { error "scan_stitch: no scan_in or scan_out port for chain $chain" }
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $head {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  if {[llength $head] > 0} {
    set last [lindex $head end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    $lockup setLocation [center_x $last] [center_y $last]
    $lockup setPlacementStatus PLACED
    set previous [output_net $lockup Q]
  }
  foreach inst [gate_groups [concat $north $south]] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The scan output is tied low in the netlist: drop the tie and hand the port to the chain.
  set tied [$scan_out getNet]
  if {$tied != "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] != "NULL" && [$other isOutputSignal]} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
  puts "Scan: chain $chain holds [lindex $lengths $chain] flops ([llength $head] on another clock)"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {100.0 * ($longest - $shortest) / $shortest > $::env(SCAN_BALANCE_PCT)} {
  error "scan_stitch: chains of $shortest to $longest flops differ by more than $::env(SCAN_BALANCE_PCT)%"
}
