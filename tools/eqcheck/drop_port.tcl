# Port, source netlist, netlist without that output port
lassign $argv port source target

set channel [open $source r]
set text [read $channel]
close $channel

# Header list
set header_end [string first ");" $text]
if {$header_end < 0} {
  error "no module header in $source"
}
set header [string range $text 0 $header_end]
set name "\\\\?$port"
set count [regsub -- "(\[(,\\s\])$name\\s*," $header {\1} header]
if {$count == 0} {
  set count [regsub -- ",\\s*$name\\s*\\)$" $header ")" header]
}
if {$count != 1} {
  error "$port is not in the header of $source"
}

# Declaration
set body [string range $text [expr {$header_end + 1}] end]
set count [regsub -- "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)\\\\?$port\\s*;" $body "wire\\1$port ;" body]
if {$count != 1} {
  error "no output declaration of $port in $source"
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
