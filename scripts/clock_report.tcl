# Insertion delay and skew of every clock over all its sinks, at one corner

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "corner must be slow or fast, not '$corner'"
}
set layout_db $::env(LAYOUT_DB)
if {![file isfile $layout_db]} {
  error "no layout database $layout_db"
}
set report_file $::env(CLOCK_REPORT)
file delete $report_file

set corners [list $corner]
source [file join $::env(FLOW_DIR) common.tcl]
read_db $layout_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics
# The timer is given the extracted wires through a SPEF, the portable way to annotate them.
set spef_file $build/$corner.spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# Insertion delay of one sink
# A sink's latency is the arrival of the source's rising edge, whichever way the pin switches, so that
# an inverted branch counts from the same edge. The other transition comes half a period later.
proc insertion {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "[get_full_name $pin]: no clock arrival"
  }
  return [expr {min($rise, $fall)}]
}

# Sinks and their clocks
# The timer's register list gives flip-flops, latches and SRAM ports, but also registers that a clock
# reaches only through a path that the mode's case analysis blocks, so each sink is kept under the
# clocks that the timer propagates to it. An SRAM's BIST clock pin sits on the same tree but is timed
# only in the BIST mode, so SRAM clock pins are added by their connection.
set candidates [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend candidates {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  }
}
set sinks {}
set seen {}
set shared 0
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
  if {[llength $pin_clocks] > 1} {
    incr shared
  }
  foreach pin_clock $pin_clocks {
    dict lappend sinks $pin_clock $pin
  }
}

# Kind of a sink: register, latch or SRAM
proc sink_kind {pin latches} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[dict exists $latches [get_full_name $pin]]} {
    return latch
  }
  return register
}

# Figures of a group of latencies
proc figures {latencies} {
  set count [llength $latencies]
  if {$count == 0} {
    return {}
  }
  set sorted [lsort -real $latencies]
  set sum 0.0
  foreach latency $latencies {
    set sum [expr {$sum + $latency}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}

set rows {}
set lines {}
set sort_pattern u_core.u_scheduler.sort_out*
foreach clock {clk east_clk pix_clk spi_sclk} {
  if {![dict exists $sinks $clock]} {
    error "clock $clock has no sinks"
  }
  set groups [dict create all {} register {} latch {} sram {} sort {} other {}]
  foreach pin [dict get $sinks $clock] {
    set latency [insertion $pin]
    dict lappend groups all $latency
    dict lappend groups [sink_kind $pin $latches] $latency
    if {[string match $sort_pattern [get_full_name [get_cells -of_objects $pin]]]} {
      dict lappend groups sort $latency
    } elseif {$clock eq "clk"} {
      dict lappend groups other $latency
    }
  }
  if {$clock eq "clk" && [llength [dict get $groups sort]] == 0} {
    error "no sort output registers ($sort_pattern) on clk"
  }
  foreach {group label} {all "all sinks" register registers latch latches sram "SRAM clock pins" sort "sort outputs" other "all but sort"} {
    set values [figures [dict get $groups $group]]
    if {[llength $values] > 0} {
      lappend rows [list $clock $label {*}$values]
    }
  }
  lassign [figures [dict get $groups all]] count low mean high skew
  lappend lines [format "clock %s %s: sinks %d, insertion min/mean/max %.3f/%.3f/%.3f ns, skew %.3f ns" \
    $clock $corner $count $low $mean $high $skew]
}

# Forwarded east bus clock
# Its one sink is its own port, and the east bus registers are timed against it there.
set port [get_ports ebus_clk]
set port_latency [insertion $port]
lappend rows [list ebus_clk "port" 1 $port_latency $port_latency $port_latency 0.0]
lappend lines [format "clock ebus_clk %s: sinks 1, insertion min/mean/max %.3f/%.3f/%.3f ns, skew 0.000 ns" \
  $corner $port_latency $port_latency $port_latency]

# Report
set text [format "Clock insertion delay and skew, %s corner, on extracted wires\n" $corner]
append text "Latest arrival of the source's rising edge at each sink, from the clock's source port and\n"
append text "with the constraints' late derate. Generated clocks count from the core clock's port.\n"
if {$shared > 0} {
  append text "$shared sinks see more than one clock and count under each, at their latest arrival.\n"
}
append text "\n"
append text [format "%-9s %-16s %6s %8s %8s %8s %8s\n" clock sinks count "min ns" "mean ns" "max ns" "skew ns"]
foreach row $rows {
  lassign $row clock label count low mean high skew
  append text [format "%-9s %-16s %6d %8.3f %8.3f %8.3f %8.3f\n" $clock $label $count $low $mean $high $skew]
}
append text "\n[join $lines \n]\n"
puts -nonewline $text
set channel [open $report_file w]
puts -nonewline $channel $text
close $channel
