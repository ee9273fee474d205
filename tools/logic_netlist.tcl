# Copy of a flat netlist for the equivalence check, without the cells that hold no logic and, where
# named, without some output ports of the top, which become plain wires
# Usage: tclsh tools/logic_netlist.tcl IN OUT [PORT...]

lassign $argv source target
set ports [lrange $argv 2 end]

# Supply pads, corner and filler cells of the ring, bond pads, and the fill, decap and antenna cells of the rows
set physical {
  sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_Corner bondpad_70x70
  sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
}

set channel [open $source]
set text [read $channel]
close $channel

# Cells without logic
# An instance runs from its cell's name to the first semicolon, since none stands between its pins.
set removed 0
foreach cell $physical {
  incr removed [regsub -all "\\n\[ \\t\]*$cell\[ \\t\]+\[^;\]*;" $text "" text]
}
puts "removed $removed cells without logic"

# Ports
if {[llength $ports]} {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text whole names]} {
    error "no module header in $source"
  }
  set kept {}
  foreach name [split [string range $text {*}$names] ","] {
    set name [string trim $name]
    if {$name ni $ports} {
      lappend kept $name
    }
  }
  set text [string replace $text {*}$names [join $kept ", "]]
  foreach port $ports {
    set pattern {(\n\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)}
    append pattern $port {(\s*;)}
    if {![regsub $pattern $text "\\1wire\\2$port\\3" text]} {
      error "no output declaration of $port in $source"
    }
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
