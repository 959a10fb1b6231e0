set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*([^#]*?)\s*(#.*)?$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT LOGIC_BAND_WIDTH MACRO_CHANNEL MACRO_STACK_GAP SCAN_CHAINS
              SCAN_BALANCE_PCT MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name] || [dict get $settings $name] == ""} {
    error "check_floorplan: $name is not set in $::env(CONFIG)"
  }
}
proc setting {name} { dict get $::settings $name }

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set tolerance 0.05

# OUTLINE AND UTILIZATION
set width [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]
set aspect [expr {$height / $width}]
result [expr {abs($aspect - [setting FLOORPLAN_ASPECT]) <= 0.01 * [setting FLOORPLAN_ASPECT]}] outline \
  [format "core %.2f x %.2f um, height over width %.3f (target %s)" $width $height $aspect [setting FLOORPLAN_ASPECT]]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match "CORE_SPACER" [$master getType]] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
# The outline is sized for the target from the netlist with its scan flops; taps and the buffers of
# placement may add up to 8 points, and less than the target means the outline is too large.
set target [setting FLOORPLAN_UTILIZATION]
result [expr {$utilization >= $target - 1.0 && $utilization <= $target + 8.0}] utilization \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), allowed %g to %g%%" \
    $utilization $cell_area $macro_area [expr {$target - 1.0}] [expr {$target + 8.0}]]

# MACROS: COUNT, ORIENTATION, STACKS, PIN FACES, EDGES, KEEP-OUTS
# The rules hold for any arrangement of the SRAMs in stacks. A configuration that names no
# MACRO_ARRANGEMENT (releases 1.0 and 1.2) is also held to its bank pairs.
set banks {}
set tags {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_64x256 { lappend tags $inst }
  }
}
result [expr {[llength $banks] == 16 && [llength $tags] == 6 && [llength $macros] == 22}] macro_count \
  "[llength $banks] bank and [llength $tags] tag SRAMs of [llength $macros] macros"

proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
# Two spans overlap by more than the tolerance.
proc overlaps {a0 a1 b0 b1} { expr {min($a1, $b1) - max($a0, $b0) > $::tolerance} }

set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient != "R0" && $orient != "MY"} { lappend bad "[$inst getName] $orient" }
}
foreach inst $tags {
  if {[$inst getOrient] != "R0"} { lappend bad "[$inst getName] [$inst getOrient], pins must face west" }
}
set pairs [expr {![dict exists $settings MACRO_ARRANGEMENT]}]
if {$pairs} {
  # Release 1.0: in each bank row the western SRAM is mirrored and the eastern one is not, so both face
  # the bank channel and the channel between the pairs carries no SRAM pins. The stack and pin face
  # rules below pass any orientation of these banks, so this rule stays for the releases.
  set bank_rows [dict create]
  foreach inst $banks {
    lassign [box_um $inst] x0 y0
    dict lappend bank_rows [format %.2f $y0] [list $x0 $inst]
  }
  dict for {y row} $bank_rows {
    set row [lsort -real -index 0 $row]
    if {[llength $row] % 2 != 0} {
      lappend bad "bank row at y $y holds [llength $row] SRAMs, not pairs"
      continue
    }
    foreach {west east} $row {
      if {[[lindex $west 1] getOrient] != "MY" || [[lindex $east 1] getOrient] != "R0"} {
        lappend bad "bank row at y $y: [[lindex $west 1] getOrient] then [[lindex $east 1] getOrient]"
      }
    }
  }
}
result [expr {[llength $bad] == 0}] macro_orientation \
  [expr {[llength $bad] ? [join $bad "; "] : ($pairs ? "tags R0, bank pairs MY then R0" : "tags R0, banks R0 or MY")}]

# STACKS
# A stack is a column of macros, each MACRO_STACK_GAP above the one below it, that ends flush with the
# north or the south core edge. Every macro belongs to one; a macro alone is a stack of one.
set stack_gap [setting MACRO_STACK_GAP]
set channel [setting MACRO_CHANNEL]
set bad {}
# Links between macros that overlap in x, one MACRO_STACK_GAP above the other. A stack follows single
# links only: a macro with two macros a stack gap above or below it ends a stack or starts one.
set above [dict create]
set below [dict create]
foreach a $macros {
  lassign [box_um $a] ax0 ay0 ax1 ay1
  foreach b $macros {
    if {$a == $b} continue
    lassign [box_um $b] bx0 by0 bx1 by1
    if {[overlaps $ax0 $ax1 $bx0 $bx1] && abs($by0 - $ay1 - $stack_gap) <= $tolerance} {
      dict lappend above $a $b
      dict lappend below $b $a
    }
  }
}
proc links {links inst} { expr {[dict exists $links $inst] ? [dict get $links $inst] : {}} }
foreach inst $macros {
  foreach side {above below} {
    set others [links [set $side] $inst]
    if {[llength $others] > 1} {
      set names {}
      foreach other $others { lappend names [$other getName] }
      lappend bad "[$inst getName] has [join $names { and }] a stack gap $side it"
    }
  }
}
set stacks {}
set member [dict create]
foreach inst $macros {
  set under [links $below $inst]
  if {[llength $under] == 1 && [llength [links $above $under]] == 1} continue
  set stack [list $inst]
  while {[llength [set next [links $above [lindex $stack end]]]] == 1 && [llength [links $below $next]] == 1} {
    lappend stack $next
  }
  foreach piece $stack { dict set member $piece 1 }
  lassign [box_um [lindex $stack 0]] x0 y0 x1
  lassign [box_um [lindex $stack end]] - - - y1
  set names "[[lindex $stack 0] getName][expr {[llength $stack] > 1 ? " to [[lindex $stack end] getName]" : ""}]"
  foreach piece [lrange $stack 1 end] {
    lassign [box_um $piece] sx0 - sx1
    set off [expr {max(abs($sx0 - $x0), abs($sx1 - $x1))}]
    if {$off > $tolerance} {
      lappend bad [format "%s stands %.2f um off the column of %s below it" [$piece getName] $off [[lindex $stack 0] getName]]
    }
  }
  if {abs($y0 - $core_lly) <= $tolerance} {
    set edge south
  } elseif {abs($core_ury - $y1) <= $tolerance} {
    set edge north
  } else {
    set edge ""
    lappend bad [format "stack %s (%d high) ends %.2f um from the south and %.2f um from the north edge" \
      $names [llength $stack] [expr {$y0 - $core_lly}] [expr {$core_ury - $y1}]]
  }
  lappend stacks [list $x0 $edge [llength $stack]]
}
if {[dict size $member] != [llength $macros]} {
  lappend bad "[expr {[llength $macros] - [dict size $member]}] macros belong to no stack"
}
set summary {}
foreach edge {north south} {
  set heights {}
  foreach stack [lsort -real -index 0 $stacks] {
    if {[lindex $stack 1] == $edge} { lappend heights [lindex $stack 2] }
  }
  lappend summary "[llength $heights] [expr {[llength $heights] == 1 ? "stack" : "stacks"}] flush $edge ([join $heights {, }] high)"
}
result [expr {[llength $bad] == 0}] macro_stacks \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "[join $summary {, }], $stack_gap um apart within a stack"}]

# PIN FACES
# The sides of a macro master that its signal pins touch, in R0; MY swaps west and east.
proc pin_faces {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set faces {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} { lappend faces west }
        if {[$box xMax] >= $width} { lappend faces east }
        if {[$box yMin] <= 0} { lappend faces south }
        if {[$box yMax] >= $height} { lappend faces north }
      }
    }
  }
  set faces [lsort -unique $faces]
  if {[$inst getOrient] == "MY"} { set faces [string map {west east east west} $faces] }
  return $faces
}
# Every west or east pin face meets a channel or a band: the free width in front of it, to the nearest
# macro beside it or to the core edge, is at least MACRO_CHANNEL. Macros side by side closer than that
# stand MACRO_STACK_GAP apart, back to back.
set bad {}
set facing 0
foreach inst $macros {
  set faces [pin_faces $inst]
  if {[llength $faces] == 0} { lappend bad "[$inst getName] has no signal pin on its outline" }
  foreach face $faces {
    if {$face == "north" || $face == "south"} {
      lappend bad "[$inst getName] has pins on its $face face, which this check does not judge"
    }
  }
  lassign [box_um $inst] x0 y0 x1 y1
  set free [dict create west [expr {$x0 - $core_llx}] east [expr {$core_urx - $x1}]]
  set nearest [dict create west "the core edge" east "the core edge"]
  foreach other $macros {
    if {$other == $inst} continue
    lassign [box_um $other] ox0 oy0 ox1 oy1
    if {![overlaps $y0 $y1 $oy0 $oy1]} continue
    if {$ox0 + $ox1 < $x0 + $x1} {
      set side west
      set width [expr {$x0 - $ox1}]
    } else {
      set side east
      set width [expr {$ox0 - $x1}]
    }
    if {$width < [dict get $free $side]} {
      dict set free $side $width
      dict set nearest $side [$other getName]
    }
    # each pair once, from its western macro
    if {$side == "east" && $width < $channel - $tolerance} {
      set other_faces [pin_faces $other]
      if {abs($width - $stack_gap) > $tolerance} {
        lappend bad [format "%s and %s stand %.2f um apart side by side" [$inst getName] [$other getName] $width]
      } elseif {[lsearch $faces east] >= 0 || [lsearch $other_faces west] >= 0} {
        lappend bad [format "%s (%s) and %s (%s) stand %.2f um apart, not back to back" \
          [$inst getName] [$inst getOrient] [$other getName] [$other getOrient] $width]
      }
    }
  }
  foreach face {west east} {
    if {[lsearch $faces $face] < 0} continue
    incr facing
    if {[dict get $free $face] < $channel - $tolerance} {
      lappend bad [format "%s (%s) has %.2f um in front of its %s pin face, to %s" \
        [$inst getName] [$inst getOrient] [dict get $free $face] $face [dict get $nearest $face]]
    }
  }
}
result [expr {[llength $bad] == 0}] pin_faces \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "$facing pin faces meet a channel or band of $channel um or more, macros closer side by side stand back to back"}]

# EDGES AND KEEP-OUTS
set bad {}
foreach inst $macros {
  lassign [box_um $inst] x0 y0 x1 y1
  if {$x0 < $core_llx - $tolerance || $y0 < $core_lly - $tolerance || $x1 > $core_urx + $tolerance || $y1 > $core_ury + $tolerance} {
    lappend bad "[$inst getName] leaves the core"
  }
  if {$x0 < $core_llx + [setting LOGIC_BAND_WIDTH] - $tolerance} {
    lappend bad "[$inst getName] enters the west logic band"
  }
  foreach {gap side} [list [expr {$x0 - $core_llx}] west [expr {$y0 - $core_lly}] south \
                           [expr {$core_urx - $x1}] east [expr {$core_ury - $y1}] north] {
    if {$gap > $tolerance && $gap < $channel - $tolerance} {
      lappend bad [format "%s %.2f um from the %s edge" [$inst getName] $gap $side]
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_um [lindex $macros $i]] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [lindex $macros $j]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < -$tolerance} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    } elseif {abs($gap - $stack_gap) > $tolerance && $gap < $channel - $tolerance} {
      lappend bad [format "%s and %s are %.2f um apart" [[lindex $macros $i] getName] [[lindex $macros $j] getName] $gap]
    }
  }
}
set inside 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach macro $macros {
    lassign [box_um $macro] x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr inside; break }
  }
}
if {$inside > 0} { lappend bad "$inside cells lie on macros" }
result [expr {[llength $bad] == 0}] keep_outs \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "macros $stack_gap um or at least $channel um apart, flush with an edge or at least $channel um from it, logic band clear"}]

# PINS: EDGES, LAYERS AND ORDER
set places [dict create]
# PIN_ORDER_FILE names a variant's own pin order; release 1.0's is flow/pin_order.txt.
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(PIN_ORDER_FILE)] && [string trim $::env(PIN_ORDER_FILE)] != ""} {
  set order_file [file normalize [string trim $::env(PIN_ORDER_FILE)]]
} else {
  set order_file [file join $root flow pin_order.txt]
}
if {![file isfile $order_file]} { error "check_floorplan: no pin order file $order_file" }
set order_name [expr {[string first $root/ $order_file] == 0 ? [string range $order_file [string length $root/] end] : $order_file}]
set table [open $order_file]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports [lassign $line edge group first pitch layer]
  if {[llength $ports] == 0 || ![string is double -strict $first] || ![string is double -strict $pitch]} {
    error "check_floorplan: cannot read the pin order row '$line'"
  }
  set index 0
  foreach port $ports {
    set names [list $port]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus from to]} {
      set names {}
      set step [expr {$to >= $from ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
    }
    foreach name $names {
      if {[dict exists $places $name]} { error "check_floorplan: $name is listed twice in the pin order" }
      dict set places $name [list $edge $layer [expr {$first + $index * $pitch}]]
      incr index
    }
  }
}
close $table

set edges {
  west  {iss_ld0_* iss_ld1_* iss_st_* iss_sq_free std_* res0_* res1_* clk rst_n}
  north {xlt_* cmp_*}
  east  {l2_*}
  south {cfg_* div_phase scan_*}
}
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set max_layer [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set bad {}
set misplaced {}
set counted 0
set unplaced $places
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} continue
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] order_edge order_layer order_position
    dict unset unplaced $name
  } else {
    set order_edge ""
    lappend misplaced "$name is not in the pin order"
  }
  set expected ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected != ""} break
  }
  if {$expected == ""} { lappend bad "$name belongs to no edge" }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend bad "$name has no pin"; lappend misplaced "$name has no pin"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
      set actual ""
      if {abs($x0 - $die_llx) < $tolerance} { set actual west }
      if {abs($x1 - $die_urx) < $tolerance} { set actual east }
      if {abs($y0 - $die_lly) < $tolerance} { set actual south }
      if {abs($y1 - $die_ury) < $tolerance} { set actual north }
      if {$expected != "" && $actual != $expected} { lappend bad "$name on the [expr {$actual == "" ? "inside" : $actual}] edge, expected $expected" }
      set layer [$box getTechLayer]
      set along [expr {$actual == "west" || $actual == "east" ? ($y0 + $y1) / 2.0 - $die_lly : ($x0 + $x1) / 2.0 - $die_llx}]
      if {$order_edge != ""} {
        if {$actual != $order_edge} {
          lappend misplaced "$name on the [expr {$actual == "" ? "inside" : $actual}] edge, the order has $order_edge"
        } elseif {[$layer getName] != $order_layer} {
          lappend misplaced "$name on [$layer getName], the order has $order_layer"
        } elseif {abs($along - $order_position) > [um [$layer getPitch]] / 2.0 + 0.0005} {
          lappend misplaced [format "%s at %.3f um, the order has %.3f um" $name $along $order_position]
        }
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} { lappend bad "$name on [[$box getTechLayer] getName]" }
      foreach macro $macros {
        lassign [box_um $macro] mx0 my0 mx1 my1
        set obstructed 0
        foreach obstruction [[$macro getMaster] getObstructions] {
          if {[[$obstruction getTechLayer] getRoutingLevel] >= [[$box getTechLayer] getRoutingLevel]} { set obstructed 1 }
        }
        if {!$obstructed} continue
        if {($actual == "east" && $mx1 > $core_urx - $tolerance || $actual == "west" && $mx0 < $core_llx + $tolerance) &&
            $y1 > $my0 && $y0 < $my1} {
          lappend bad "$name on [[$box getTechLayer] getName] beside [$macro getName], which blocks that layer"
        }
        if {($actual == "north" && $my1 > $core_ury - $tolerance || $actual == "south" && $my0 < $core_lly + $tolerance) &&
            $x1 > $mx0 && $x0 < $mx1} {
          lappend bad "$name on [[$box getTechLayer] getName] beside [$macro getName], which blocks that layer"
        }
      }
      if {$name == "clk" || $name == "rst_n"} {
        set middle [expr {($die_lly + $die_ury) / 2.0}]
        if {abs(($y0 + $y1) / 2.0 - $middle) > 0.02 * ($die_ury - $die_lly)} {
          lappend bad [format "%s at y %.2f, not at the middle of the west edge (%.2f)" $name [expr {($y0 + $y1) / 2.0}] $middle]
        }
      }
    }
  }
  incr counted
}
result [expr {[llength $bad] == 0}] pin_edges \
  [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 9] "; "]" : "$counted ports on their edges, clk and rst_n at the middle of the west edge"}]

foreach name [dict keys $unplaced] { lappend misplaced "$name of the pin order is not a port" }
result [expr {[llength $misplaced] == 0}] pin_order \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults: [join [lrange $misplaced 0 9] "; "]" : "$counted ports at their places in $order_name, within half a track"}]

# ROUTING LAYERS
set bad {}
if {[setting MAX_ROUTING_LAYER] != "M7"} { lappend bad "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], signals stop at M7" }
foreach name {IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER} {
  if {[[$tech findLayer [setting $name]] getRoutingLevel] > $max_layer} { lappend bad "$name is above M7" }
}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] == "DRCFILL"} continue
      set layer [[$sbox getTechLayer] getName]
      if {[lsearch {M1 M2 M8 M9} $layer] < 0} { lappend bad "[$net getName] [string tolower [$sbox getWireShapeType]] on $layer" }
      lappend strap_layers $layer
    }
  }
}
set strap_layers [lsort -unique $strap_layers]
if {[lsearch $strap_layers M9] < 0 || [lsearch $strap_layers M8] < 0} { lappend bad "no mesh on M8 and M9 (layers: $strap_layers)" }
result [expr {[llength $bad] == 0}] routing_layers \
  [expr {[llength $bad] ? [join [lsort -unique [lrange $bad 0 20]] "; "] : "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], supply straps on $strap_layers"}]

# SCAN CHAINS
set domain [dict create]
foreach clock [lsort -command {apply {{a b} {
  expr {[llength [all_registers -clock [get_name $b] -cells]] - [llength [all_registers -clock [get_name $a] -cells]]}
}}} [all_clocks]] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict set domain [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}
set flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend flops [$inst getName] }
  if {[regexp {^(DFF|SDFL)} $master]} { lappend plain [$inst getName] }
}
result [expr {[llength $plain] == 0 && [llength $flops] > 0}] scan_flops \
  "[llength $flops] scan flops, [llength $plain] flops without scan[expr {[llength $plain] ? " such as [lindex $plain 0]" : ""}]"

# Follow a net through buffers and inverters to the chain's next scan input, latch or port.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin == "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin == "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} { lappend found [list port $bterm] }
  }
  return $found
}

set bad {}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in == "NULL" || [$scan_in getNet] == "NULL"} { lappend bad "scan_in\[$chain\] is missing"; lappend lengths 0; continue }
  set net [$scan_in getNet]
  set length 0
  set last_domain ""
  set latched 0
  while {1} {
    set next [chain_loads $net]
    set steps [lsearch -all -inline -not -index 0 $next port]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $steps] > 1} { lappend bad "chain $chain forks after $length flops"; break }
    if {[llength $steps] == 0} {
      set names {}
      foreach port $ports { lappend names [[lindex $port 1] getName] }
      if {[lsearch -exact $names "scan_out\[$chain\]"] < 0} {
        lappend bad "chain $chain ends after $length flops at net [$net getName] without reaching scan_out\[$chain\]"
      }
      break
    }
    lassign [lindex $steps 0] kind inst
    if {[dict exists $visited $inst]} { lappend bad "chain $chain loops at [$inst getName]"; break }
    dict set visited $inst $chain
    if {$kind == "latch"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    } else {
      set name [$inst getName]
      set this_domain [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}]
      if {$this_domain == "none"} { lappend bad "$name has no clock" }
      if {$last_domain != "" && $this_domain != $last_domain && !$latched} {
        lappend bad "chain $chain passes from $last_domain to $this_domain at $name without a lockup latch"
      }
      set last_domain $this_domain
      set latched 0
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net == "NULL"} { lappend bad "chain $chain stops at an open output after $length flops"; break }
  }
  lappend lengths $length
}
set missing 0
foreach name $flops {
  if {![dict exists $visited [$block findInst $name]]} { incr missing }
}
if {$missing > 0} { lappend bad "$missing scan flops are on no chain" }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > [setting SCAN_BALANCE_PCT]} {
  lappend bad "chain lengths $shortest to $longest differ by more than [setting SCAN_BALANCE_PCT]%"
}
result [expr {[llength $bad] == 0}] scan_chains \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "[llength $lengths] chains of $shortest to $longest flops ([join $lengths {, }])"}]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
