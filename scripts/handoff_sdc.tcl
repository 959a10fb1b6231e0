# The mode's constraints are read and tabled first, as a check of a hand-off copy would read the copy.
source [file join [file dirname [info script]] sdc_port_table.tcl]
foreach name {MODE LAYOUT HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) == ""} { error "handoff_sdc: $name is not set" }
}
set corner $::env(CORNER)

# CLOCK ARRIVAL AT THE REFERENCE REGISTER
# Rise arrival of the clock at a pin, early and late, counted from the clock's edge.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# REFERENCE REGISTERS
# The mode's constraints keep the answer of at_mean_arrival in a variable for each clock: the register
# whose arrival lies nearest the mean over all registers of that clock.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set references [dict create]
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} continue
  if {![info exists ::$variable]} { error "handoff_sdc: the constraints left no \$$variable" }
  set result [set ::$variable]
  if {[llength $result] != 4 || [lindex $result 2] != "-reference_pin"} {
    error "handoff_sdc: no reference register for $clock, got '$result'"
  }
  set pin [lindex $result 3]
  lassign [rise_arrival $pin $clock] early late
  set clock_source [lindex [[lindex [get_clocks $clock] 0] sources] 0]
  if {[$clock_source is_top_level_port]} {
    lassign {0 0} source_early source_late
  } else {
    lassign [rise_arrival $clock_source $clock] source_early source_late
  }
  dict set references $variable [dict create clock $clock pin [get_full_name $pin] early $early late $late \
    source_early $source_early source_late $source_late]
}
if {[dict size $references] == 0} { error "handoff_sdc: $::env(SDC_FILE) takes no clock arrival" }

# HAND-OFF COPY
# Every line is kept but those of sign-off's procedures. The source line goes, each arrival becomes a comment, and each
# port delay that counted from it becomes a plain number from the clock's edge.
set out {}
lappend out "# Mode $::env(MODE), $corner corner, written by make views (scripts/handoff_sdc.tcl) from"
lappend out "# [file tail $::env(SDC_FILE)] and the layout of $::env(LAYOUT). Port delays are plain numbers from the clock edge."
lappend out ""
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} {
    set reference [dict get $references $variable]
    dict with reference {
      lappend out [format "# %s budgets count from %s, which %s reaches %.3f ps early and %.3f ps late." \
        $clock $pin $clock $early $late]
      if {$source_late != 0} {
        lappend out [format "# A delay on %s counts from its arrival at %s (%.3f early, %.3f late), and the" \
          $clock [get_full_name [lindex [[lindex [get_clocks $clock] 0] sources] 0]] $source_early $source_late]
        lappend out "# timer credits that stretch back as common clock path, so the input delays are widened by it."
      }
    }
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$} $line \
        -> indent command variable bound budget ports]} {
    if {![dict exists $references $variable]} { error "handoff_sdc: \$$variable is not a clock arrival: $line" }
    set reference [dict get $references $variable]
    dict with reference {}
    # Inputs launch late for setup and early for hold, and outputs are captured early for setup and
    # late for hold, as they are against the reference register.
    switch $command/$bound {
      set_input_delay/max  { set value [expr {$budget + $late - $source_early}] }
      set_input_delay/min  { set value [expr {$budget + $early - $source_late}] }
      set_output_delay/max { set value [expr {$budget - $early + $source_early}] }
      set_output_delay/min { set value [expr {$budget - $late + $source_late}] }
    }
    lappend out [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $bound $value $ports]
    continue
  }
  foreach variable [dict keys $references] {
    if {[string first "\$$variable" $line] >= 0} { error "handoff_sdc: line not resolved: $line" }
  }
  lappend out $line
}
set text [join $out "\n"]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff -reference_pin} {
  if {[string first $word $text] >= 0} { error "handoff_sdc: the copy still holds $word" }
}
set handoff [open $::env(HANDOFF_SDC) w]
puts -nonewline $handoff $text
close $handoff
puts "handoff_sdc: wrote $::env(HANDOFF_SDC)"
