# Copy of a netlist with one scan chain broken at its last flop, for the scan shift check's fault cases
# Usage: tclsh tests/cases/scan_shift_broken_chain.tcl NETLIST COPY link|enable CHAIN

lassign $argv source target kind chain

set channel [open $source]
set statements [split [read $channel] ";"]
close $channel

# Drivers of the nets, and the statement of each instance
array set driver {}
array set statement_of {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    set statement_of($name) $index
    set cell_of($name) $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set pins($name,$pin) [string trim $net]
      if {$pin in {X Y Q}} {
        set driver([string trim $net]) $name
      }
    }
  }
  incr index
}

# Last flop of the chain, behind the buffers before its scan_out gate
set gate scan_out_gate_$chain
if {![info exists statement_of($gate)]} {
  error "no instance $gate in $source"
}
set net $pins($gate,A)
while {[info exists driver($net)] && [regexp {^sg13g2_(buf_|dlygate|inv_)} $cell_of($driver($net))]} {
  set net $pins($driver($net),A)
}
if {![info exists driver($net)] || ![string match sg13g2_sdfrbp* $cell_of($driver($net))]} {
  error "$gate is not fed by a scan flop"
}
set last $driver($net)

# Fault
# A cut link drops the last flop from the chain. A scan enable tied low makes it load its
# functional input while the chain shifts, which only the simulation can see.
switch $kind {
  link {
    set edited [lindex $statements $statement_of($gate)]
    # An escaped name ends at a space
    regsub {\.A\([^()]*\)} $edited ".A($pins($last,SCD) )" edited
    lset statements $statement_of($gate) $edited
    puts "chain $chain: $gate now takes the scan input of $last"
  }
  enable {
    set edited [lindex $statements $statement_of($last)]
    regsub {\.SCE\([^()]*\)} $edited ".SCE(1'b0)" edited
    lset statements $statement_of($last) $edited
    puts "chain $chain: scan enable of $last tied low"
  }
  default {
    error "unknown fault $kind"
  }
}

set channel [open $target w]
puts -nonewline $channel [join $statements ";"]
close $channel
