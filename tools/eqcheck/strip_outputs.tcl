# copy a flat netlist without the named output ports of its top, which become plain wires
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# port list of the module header
set open [string first ( $text [string first "module " $text]]
set close [string first ) $text $open]
set kept {}
set removed {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
  if {[string trim $name] in $ports} {
    lappend removed [string trim $name]
  } else {
    lappend kept $name
  }
}
set text "[string range $text 0 $open][join $kept ,][string range $text $close end]"

# declarations
foreach port $ports {
  set pattern [format {(\n\s*)output((?:\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;)} $port]
  if {$port ni $removed || [regsub $pattern $text {\1wire\2} text] != 1} {
    puts stderr "strip_outputs: output $port not found in the header and declarations of $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
