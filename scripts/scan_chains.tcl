# Scan chains of a flat netlist of sdu_chip, walked from each scan_in pad to its scan_out gate
# Usage: tclsh scripts/scan_chains.tcl NETLIST PLUSARGS_FILE

lassign $argv netlist plusargs_file
set chain_count 4

# Kinds of cells for the walk
proc cell_kind {cell} {
  if {[regexp {^sg13g2_(buf_|dlygate)} $cell]} {
    return buffer
  } elseif {[regexp {^sg13g2_inv_} $cell]} {
    return inverter
  } elseif {[regexp {^sg13g2_sdfrbp} $cell]} {
    return scan_flop
  } elseif {[regexp {^sg13g2_dl[lh][rq]} $cell]} {
    return latch
  } elseif {[regexp {^sg13g2_(s?df|dl[lh]|sdl)} $cell]} {
    return other_sequential
  }
  return other
}

set output_pins {X Y Q Q_N GCLK L_HI L_LO p2c}

# Instances
# A statement runs to its semicolon, and no pin connection holds one.
set channel [open $netlist]
set text [read $channel]
close $channel

array set cell_of {}
array set driver {}
array set loads {}
array set pins {}
array set instances_of_kind {}
set input_pads {}
set output_pads {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell name body]} {
    continue
  }
  if {$cell in {module input output inout wire assign}} {
    continue
  }
  set cell_of($name) $cell
  set kind [cell_kind $cell]
  lappend instances_of_kind($kind) $name
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string trim $net]
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    set pins($name,$pin) $net
    if {$pin in $::output_pins || ([string match sg13g2_IOPadOut* $cell] && $pin eq "pad")} {
      set driver($net) [list $name $pin]
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
  if {$cell eq "sg13g2_IOPadIn"} {
    lappend input_pads $name
  } elseif {[string match sg13g2_IOPadOut* $cell]} {
    lappend output_pads $name
  }
}
foreach kind {scan_flop latch other_sequential} {
  if {![info exists instances_of_kind($kind)]} {
    set instances_of_kind($kind) {}
  }
}

# Pads of one port
proc pad_of {pads port} {
  foreach pad $pads {
    if {[info exists ::pins($pad,pad)] && $::pins($pad,pad) eq $port} {
      return $pad
    }
  }
  error "no pad on port $port"
}

# Back from a net through buffers and inverters to the cell that drives it
proc driving_cell {net} {
  set inverted 0
  while {[info exists ::driver($net)]} {
    lassign $::driver($net) inst pin
    switch [cell_kind $::cell_of($inst)] {
      buffer {set net $::pins($inst,A)}
      inverter {set net $::pins($inst,A); set inverted [expr {!$inverted}]}
      default {return [list $inst $pin $inverted]}
    }
  }
  return [list "" "" $inverted]
}

# Chain ends
# Each scan_out pad is driven, through buffers, by an AND whose other input is test_mode.
set test_mode_net $pins([pad_of $input_pads test_mode],p2c)
array set end_gate {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [pad_of $output_pads scan_out\[$chain\]]
  lassign [driving_cell $pins($pad,c2p)] gate -> inverted
  if {$gate eq "" || ![string match sg13g2_and2_* $cell_of($gate)]} {
    puts "FAIL chain $chain: scan_out\[$chain\] is not driven by an AND gate"
    exit 1
  }
  set data_pin ""
  foreach {pin other} {A B B A} {
    lassign [driving_cell $pins($gate,$other)] source source_pin source_inverted
    if {$source ne "" && $cell_of($source) eq "sg13g2_IOPadIn" && $pins($source,p2c) eq $test_mode_net
        && !$source_inverted} {
      set data_pin $pin
    }
  }
  if {$data_pin eq ""} {
    puts "FAIL chain $chain: the gate $gate at scan_out\[$chain\] is not enabled by test_mode"
    exit 1
  }
  set end_gate($gate,$data_pin) [list $chain $inverted]
}

# Scan inputs that a net reaches through buffers and inverters
proc scan_targets {net inverted} {
  set targets {}
  set pending [list [list $net $inverted]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lassign $current net inverted
    if {![info exists ::loads($net)]} {
      continue
    }
    foreach load $::loads($net) {
      lassign $load inst pin
      set kind [cell_kind $::cell_of($inst)]
      if {$kind eq "buffer" && $pin eq "A"} {
        lappend pending [list $::pins($inst,X) $inverted]
      } elseif {$kind eq "inverter" && $pin eq "A"} {
        lappend pending [list $::pins($inst,Y) [expr {!$inverted}]]
      } elseif {($kind eq "scan_flop" && $pin eq "SCD") || ($kind eq "latch" && $pin eq "D")
                || [info exists ::end_gate($inst,$pin)]} {
        lappend targets [list $inst $pin $inverted]
      }
    }
  }
  return $targets
}

# Walk
# From the scan_in pad every link must lead to exactly one scan input, a lockup latch's D or the
# chain's end gate.
set failures 0
set chained_flops 0
array set on_chain {}
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net $pins([pad_of $input_pads scan_in\[$chain\]],p2c)
  set from "scan_in\[$chain\]"
  set inverted 0
  set flops 0
  set latches 0
  set problem ""
  while {$problem eq ""} {
    set targets [scan_targets $net $inverted]
    if {[llength $targets] != 1} {
      set problem "$from reaches [llength $targets] scan inputs instead of one"
      break
    }
    lassign [lindex $targets 0] inst pin inverted
    if {[info exists end_gate($inst,$pin)]} {
      lassign $end_gate($inst,$pin) end end_inverted
      if {$end != $chain} {
        set problem "$from reaches scan_out\[$end\]"
      }
      set inverted [expr {$inverted ^ $end_inverted}]
      break
    }
    if {[info exists on_chain($inst)]} {
      set problem "$from reaches $inst a second time"
      break
    }
    if {[cell_kind $cell_of($inst)] eq "latch"} {
      incr latches
    } else {
      incr flops
    }
    set on_chain($inst) [list $chain $flops]
    set net $pins($inst,Q)
    set from $inst
  }
  if {$problem ne ""} {
    puts "FAIL chain $chain: $problem"
    lappend plusargs +scan_length$chain=0
    incr failures
  } else {
    puts "chain $chain: $flops flops, $latches lockup latches, [expr {$inverted ? "inverted" : "not inverted"}]"
    lappend plusargs +scan_length$chain=$flops +scan_inverted$chain=$inverted
  }
  incr chained_flops $flops
}

# Reset controls
# The pixel reset bit and the flops of the reset synchronizers and the pixel-path handshake must
# shift like any other, so their places are listed.
set control_pattern {u_regs\.pixel_reset|u_line_rx\.(path_hold|read_active|pix_active)|}
append control_pattern {reset_sync\.|u_hold_sync\.|u_acknowledge_sync\.}
set controls {}
foreach inst [lsort $instances_of_kind(scan_flop)] {
  if {[regexp $control_pattern $inst]} {
    lappend controls $inst
  }
}
foreach inst $controls {
  if {[info exists on_chain($inst)]} {
    lassign $on_chain($inst) chain position
    puts "reset control on chain $chain, flop $position: $inst"
  }
}
if {[lsearch -regexp $controls {u_regs\.pixel_reset}] < 0} {
  puts "FAIL reset controls: no pixel reset bit among the scan flops"
  incr failures
}

# Flops on no chain
set scan_flops [llength $instances_of_kind(scan_flop)]
set left {}
foreach inst $instances_of_kind(scan_flop) {
  if {![info exists on_chain($inst)]} {
    lappend left $inst
  }
}
puts "scan flops: $scan_flops in the netlist, $chained_flops on chains"
if {$chained_flops != $scan_flops} {
  puts "FAIL scan flops: the chains hold $chained_flops of $scan_flops"
  incr failures
}
if {[llength $left]} {
  puts "FAIL flops on no chain: [llength $left] scan flops, first [lindex $left 0]"
  incr failures
}
array set others {}
foreach inst [concat $instances_of_kind(other_sequential) $instances_of_kind(latch)] {
  if {![info exists on_chain($inst)]} {
    if {[string match spare_* $inst]} {
      set group spare
    } elseif {[string match {*u_core.u_spi.write_armed*} $inst]} {
      set group falling
    } elseif {[string match {*u_core.u_spi.frame_start_parity*} $inst]} {
      set group frame
    } else {
      set group other
    }
    lappend others($cell_of($inst),$group) $inst
  }
}
foreach key [lsort [array names others]] {
  lassign [split $key ,] cell group
  if {$group eq "spare"} {
    puts "not on chains: [llength $others($key)] $cell in spare groups"
  } elseif {$group eq "falling"} {
    puts "not on chains: [llength $others($key)] $cell on the falling SPI edge ([lindex $others($key) 0])"
  } elseif {$group eq "frame"} {
    puts "not on chains: [llength $others($key)] $cell on the SPI frame clock ([lindex $others($key) 0])"
  } else {
    puts "FAIL flops on no chain: [llength $others($key)] $cell, first [lindex $others($key) 0]"
    incr failures
  }
}

set channel [open $plusargs_file w]
puts $channel [join $plusargs "\n"]
close $channel
exit [expr {$failures > 0}]
