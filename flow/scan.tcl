# Scan flops and chains

set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_chain_count 4

# Swap every flop for its scan twin
# The twin has two more pins, so each flop is made anew under its own name and takes
# its old connections. A flop behind a clock inverter works on the falling edge and would
# take its neighbour's bit in the same shift cycle, so it keeps its plain cell. So does the
# SPI frame parity, whose clock mux passes spi_csn outside test mode, so that no scan path
# reaches that clock.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set count 0
  set falling {}
  set frame {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master)]} {
      continue
    }
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
      lappend falling [$inst getName]
      continue
    }
    if {$clock_driver ne "NULL" && [string match *u_frame_start_mux* [[$clock_driver getInst] getName]]} {
      lappend frame [$inst getName]
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $::block [$db findMaster $::scan_twin($master)] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    incr count
  }
  puts "scan flops: $count"
  puts "falling-edge flops left off the chains: [llength $falling] $falling"
  puts "SPI frame flops left off the chains: [llength $frame] $frame"
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# Net on a pad's core pin
proc pad_core_net {port pin} {
  set inst [$::block findInst [port_pad $port]]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${port}_core]
    $iterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Source of a clock tree
# We follow the clock back through buffers, inverters and clock gates. A clock mux, a
# pad or a port starts a tree, so the pixel clock pad and the test muxes of the SPI and east
# clocks each start one. In scan shift the SPI and east trees carry clk, and the pixel tree
# carries pix_clk, which the tester pulses together with clk.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      set input A
    } elseif {[string match sg13g2_*lgcp_* $name]} {
      set input CLK
    } else {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
}

# Serpentine order over bands 60 um high, west to east in even bands and back in odd ones
proc serpentine_key {inst} {
  lassign [location $inst] x y
  set band [expr {$y / (60 * $::dbu)}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [format "%06d %09d" $band [expr {$x + 100000000}]]
}

# Kind of a clock tree, by the cell that starts it
proc tree_kind {root} {
  foreach {pattern kind} {u_pad_pix_clk* pix *u_spi_clock_mux* spi *u_east_divider* east u_pad_clk* core} {
    if {[string match $pattern $root]} {
      return $kind
    }
  }
  error "clock tree $root is of no known kind"
}

# Order, cut, stitch
# Flops are ordered by clock tree, the trees from west to east and each tree's flops in
# serpentine order, and the list is cut into chains of equal length. A synchronizer's
# first stage is followed by its own second stage, so no chain ends on a first stage and
# a first stage feeds no other domain's flop. A lockup latch, open while the launching
# clock is low, sits wherever a chain passes from one tree to another.
proc stitch_scan_chains {} {
  set db [ord::get_db]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst] && ![$inst isDoNotTouch]} {
      lappend flops $inst
    }
  }

  # Trees and their flops
  array set tree_flops {}
  array set tree_of {}
  foreach inst $flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend tree_flops($root) $inst
    set tree_of($inst) $root
  }
  set trees {}
  foreach root [array names tree_flops] {
    set sum 0
    foreach inst $tree_flops($root) {
      set sum [expr {$sum + [lindex [location $inst] 0]}]
    }
    lappend trees [list $root [expr {$sum / [llength $tree_flops($root)]}]]
  }
  set trees [lsort -real -index 1 $trees]
  foreach tree $trees {
    puts "clock tree [lindex $tree 0]: [llength $tree_flops([lindex $tree 0])] flops"
  }

  # Second stages of synchronizers
  array set second_stage {}
  array set is_second {}
  foreach inst $flops {
    if {[string match *first_stage* [$inst getName]]} {
      set q [[$inst findITerm Q] getNet]
      foreach iterm [$q getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load] && $tree_of($load) eq $tree_of($inst)} {
          set second_stage($inst) $load
          set is_second($load) 1
          break
        }
      }
      if {![info exists second_stage($inst)]} {
        error "no second stage after [$inst getName]"
      }
    }
  }

  # One ordered list
  # A chain may pass only between clocks whose crossings the functional constraints bound, so
  # the pixel and SPI trees each border the core tree, which is cut in two around the SPI tree,
  # and the east tree, clk divided, comes last beside the core tree.
  array set segments {pix {} core_first {} spi {} core_second {} east {}}
  foreach tree $trees {
    set root [lindex $tree 0]
    set kind [tree_kind $root]
    set keyed {}
    foreach inst $tree_flops($root) {
      if {![info exists is_second($inst)]} {
        lappend keyed [list [serpentine_key $inst] $inst]
      }
    }
    set listed {}
    foreach entry [lsort -index 0 $keyed] {
      set inst [lindex $entry 1]
      set group [list $inst]
      if {[info exists second_stage($inst)]} {
        lappend group $second_stage($inst)
      }
      lappend listed $group
    }
    if {$kind eq "core"} {
      set half [expr {[llength $listed] / 2}]
      lappend segments(core_first) {*}[lrange $listed 0 [expr {$half - 1}]]
      lappend segments(core_second) {*}[lrange $listed $half end]
    } else {
      lappend segments($kind) {*}$listed
    }
  }
  set order {}
  foreach kind {pix core_first spi core_second east} {
    foreach group $segments($kind) {
      lappend order {*}$group
    }
  }

  # Chains of equal length, never cut after a first stage
  set total [llength $order]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $::scan_chain_count - 1}]
    if {[info exists second_stage([lindex $order $end])]} {
      incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }

  # Scan enable and scan data
  set scan_enable [pad_core_net scan_en p2c]
  set test_mode [pad_core_net test_mode p2c]
  set tie_high_master [$db findMaster sg13g2_tiehi]
  set lockup_master [$db findMaster sg13g2_dllrq_1]
  set input_latch_master [$db findMaster sg13g2_dlhq_1]
  # Each scan_out gate drives the wire from its chain's last flop to the pad, up to about 320 fF
  set gate_master [$db findMaster sg13g2_and2_2]
  set lockups 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set data [pad_core_net scan_in\[$chain\] p2c]
    set previous ""
    foreach inst [lindex $chains $chain] {
      [$inst findITerm SCE] connect $scan_enable
      if {$previous eq ""} {
        set name scan_lockup_${chain}_in
        set latch [odb::dbInst_create $::block $input_latch_master $name]
        set latched [odb::dbNet_create $::block ${name}_q]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE] connect [[$inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        lassign [location $inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set data $latched
      } elseif {$tree_of($previous) ne $tree_of($inst)} {
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $::block $lockup_master $name]
        set tie [odb::dbInst_create $::block $tie_high_master ${name}_tie]
        set high [odb::dbNet_create $::block ${name}_reset_n]
        set latched [odb::dbNet_create $::block ${name}_q]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        lassign [location $previous] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set data $latched
        incr lockups
      }
      [$inst findITerm SCD] connect $data
      set data [output_net $inst Q]
      set previous $inst
    }

    # The chain's end drives scan_out through a gate that holds it low outside test mode
    set pad [$::block findInst [port_pad scan_out\[$chain\]]]
    set pad_input [$pad findITerm c2p]
    set old [$pad_input getNet]
    if {$old ne "NULL"} {
      $pad_input disconnect
      remove_old_scan_out $old
    }
    set gate [odb::dbInst_create $::block $gate_master scan_out_gate_$chain]
    set out [odb::dbNet_create $::block scan_out_core_$chain]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out
    $pad_input connect $out
    lassign [location $previous] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops, ends at [$previous getName]"
  }
  puts "lockup latches: $lockups between trees, $::scan_chain_count at the chains' inputs"
}

# The old scan_out net goes, with a tie cell or buffer that drove only the pad
proc remove_old_scan_out {net} {
  if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    return
  }
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    } elseif {[string match sg13g2_buf_* $name]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    } else {
      return
    }
  }
}
