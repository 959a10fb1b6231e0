# CLOCK BUFFERS OF THE L2 BAND (COMPACT DERIVATIVE)
# The L2 port registers belong to the east band's group (flow/compact/regions.tcl), and the legalizer
# keeps every cell outside a group's region that is not a member. The tree builder puts a leaf buffer at
# its registers' centroid, inside the band, so the legalizer right after the tree moved each of them out:
# in compact-1 ten leaf buffers of one clock gate stood together above bank 7, up to 82 um from their
# registers, and sign-off read 71.8 ps of clock slew at TT against 60 ps there (runs/signoff-7.rst).
# A clock buffer whose loads are all members of the band's group joins the group and goes back to its
# loads' centroid, clamped into the band, and is legalized there. Buffers above it join in turn when all
# their loads have joined. Then release 1.0's steps after the tree follow (flow/clock_tree_post.tcl),
# and buffers that those put on clock nets of the band (gate and port register delays) join after them.

proc band_clock_buffers {group} {
  set block [ord::get_db_block]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL"} continue
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output == "NULL" || [$output getNet] == "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} continue
      # Every load is a register clock pin of the band, or a buffer that has joined the band as a clock
      # buffer.
      set loads 0
      set clock_loads 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        incr loads
        if {[$load getGroup] == "NULL" || [[$load getGroup] getName] != [$group getName]} continue
        set load_master [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $load_master] && [[$iterm getMTerm] getName] == "CLK"} {
        } elseif {[info exists ::band_clock_buffer([$load getName])]} {
        } else continue
        incr clock_loads
        set load_box [$load getBBox]
        incr sum_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
        incr sum_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      }
      if {$loads == 0 || $clock_loads != $loads} continue
      set master [$inst getMaster]
      set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
      set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
      set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
      set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
      lassign [$inst getLocation] old_x old_y
      $group addInst $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set ::band_clock_buffer([$inst getName]) 1
      lappend joined [list $inst [expr {abs($old_x - $x) + abs($old_y - $y)}] $x $y]
      set changed 1
    }
  }
  return $joined
}

proc report_band_clock_buffers {joined stage} {
  set dbu [[ord::get_db_block] getDefUnits]
  set moved 0.0
  set legalized 0.0
  foreach entry $joined {
    lassign $entry inst distance x y
    lassign [$inst getLocation] now_x now_y
    set moved [expr {max($moved, double($distance) / $dbu)}]
    set legalized [expr {max($legalized, double(abs($now_x - $x) + abs($now_y - $y)) / $dbu)}]
  }
  puts [format "clock_tree_post: %d clock buffers joined the L2 band %s, moved up to %.1f um, legalized within %.1f um of their loads' centroid in the band" \
    [llength $joined] $stage $moved $legalized]
}

set band_group [[ord::get_db_block] findGroup l2_band]
if {$band_group == "NULL"} { error "clock_tree_post: no group l2_band" }
set joined [band_clock_buffers $band_group]
if {[llength $joined] == 0} { error "clock_tree_post: no clock buffer of the L2 band found" }
detailed_placement
report_band_clock_buffers $joined "after the tree"

source $::env(LAYOUT_SCRIPTS)/clock_tree_post.tcl

set joined [band_clock_buffers $band_group]
if {[llength $joined] > 0} {
  detailed_placement
  report_band_clock_buffers $joined "after the clock steps"
  check_placement -verbose
  estimate_parasitics -placement
  write_timing_excerpt 4_cts "estimated from placement, clock wires on $::env(MIN_CLK_ROUTING_LAYER)"
} else {
  puts "clock_tree_post: no further clock buffers joined the L2 band after the clock steps"
}
