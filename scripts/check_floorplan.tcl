# Holds the placed design and the flow's settings to the floorplan and scan targets

set kit $::env(KIT_DIR)
set placed_def $::env(PLACED_DEF)
set flow_dir $::env(FLOW_DIR)

set failures 0
set passes 0
proc result {name ok message} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $message"
  } else {
    incr ::failures
    puts "FAIL $name: $message"
  }
}

foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $kit/lef/$lef.lef
}
foreach lef [glob $kit/lef/RM_IHPSG13_1P_*.lef] {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# A case may change the placed design before the checks
if {[info exists ::env(CASE_DEF)] && $::env(CASE_DEF) ne ""} {
  read_def -incremental $::env(CASE_DEF)
}

set halo [expr {10 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization
# Standard cells over the core less the SRAMs and their halos. The outline is set for
# 52% after placement, and clock tree and hold repair add a few points later, so we
# allow 3 points either way.
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
}
set cells 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set utilization [expr {100.0 * $cells / $free}]
result utilization [expr {$placed_cells > 0 && abs($utilization - 52.0) <= 3.0}] \
  [format "%.1f%% of %.3f mm2 (target 52 +/- 3), %d cells placed" $utilization [expr {$free / $dbu / $dbu / 1e6}] $placed_cells]

# No cell and no row within a halo
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$other getName]
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$row getName]
    }
  }
}
result keep_outs [expr {[llength $macros] > 0 && [llength $intruders] == 0}] \
  "[llength $intruders] cells or rows within the halos of [llength $macros] SRAMs [lrange $intruders 0 4]"

# Pin sides
# Each port's pad lies on the side that the board's pinout gives, and the supply pads are
# shared out as the plan's pad table says.
proc side_of {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
set port_side {
  pix_clk west pix_valid west pix_data* west drop_phase west
  ebus_clk east ebus_valid east ebus_sop east ebus_eop east ebus_data* east sort_out* east
  spi_* north irq north
  clk south rst_n south test_mode south scan_en south scan_in* south scan_out* south
}
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $port_side {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pad ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  incr ports
  if {$pad eq "" || $expected eq "" || [side_of $pad] ne $expected} {
    lappend wrong $name
  }
}
set supply_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    dict incr supply_count "$kind [side_of $inst]"
  }
}
set supply_expected {
  {Vdd west} 1 {Vss west} 1 {Vdd east} 1 {Vss east} 1 {IOVdd east} 2 {IOVss east} 2
  {Vdd north} 1 {Vss north} 1 {IOVdd north} 1 {IOVss north} 1 {Vdd south} 2 {Vss south} 2
}
set supply_ok [expr {[dict size $supply_count] == [dict size $supply_expected]}]
dict for {key count} $supply_expected {
  if {![dict exists $supply_count $key] || [dict get $supply_count $key] != $count} {
    set supply_ok 0
  }
}
result pin_sides [expr {$ports == 52 && [llength $wrong] == 0 && $supply_ok}] \
  "$ports signal ports, [llength $wrong] on a wrong side or without a pad [lrange $wrong 0 4], supply pads $supply_count"

# Macro orientation
# From the south come the tree SRAM (MX), the two moment SRAMs (MX, R0) and the bank
# pairs (MX, R0). Pins face the 50, 130 and 150 um channels, and back-to-back SRAMs stand
# 20 um apart, all in one column with a common west edge.
set column [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $macros]
set expected_kinds {256x48 64x64 64x64}
set expected_orients {MX MX R0}
set expected_gaps {50 130}
for {set i 3} {$i < [llength $column]} {incr i} {
  lappend expected_kinds 256x64
  if {($i - 3) % 2 == 0} {
    lappend expected_orients MX
    lappend expected_gaps 20
  } else {
    lappend expected_orients R0
    lappend expected_gaps 150
  }
}
set problems {}
set previous ""
foreach inst $column kind $expected_kinds orient $expected_orients {
  set master [[$inst getMaster] getName]
  if {![string match *_${kind}_* $master] || [$inst getOrient] ne $orient} {
    lappend problems "[$inst getName] $master [$inst getOrient], expected $kind $orient"
  }
  if {$previous ne ""} {
    set gap [expr {([[$inst getBBox] yMin] - [[$previous getBBox] yMax]) / double($dbu)}]
    set want [lindex $expected_gaps [expr {[lsearch $column $inst] - 1}]]
    if {abs($gap - $want) > 0.5} {
      lappend problems "[$inst getName] [format %.2f $gap] um above its neighbour, expected $want"
    }
    if {[[$inst getBBox] xMin] != [[[lindex $column 0] getBBox] xMin]} {
      lappend problems "[$inst getName] out of the column"
    }
  }
  set previous $inst
}
result macro_orientation [expr {[llength $column] >= 9 && [llength $problems] == 0}] \
  "[llength $column] SRAMs, [llength $problems] problems [lrange $problems 0 2]"

# Routing layers
# Every routing layer setting in the flow keeps signals and clocks at or below Metal5,
# and no signal wire in the design lies above it.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set settings 0
set bad_settings {}
foreach file [glob $flow_dir/*.tcl] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      incr settings
      foreach {option range} $arguments {
        set top [lindex [split $range -] end]
        if {$top ni $allowed} {
          lappend bad_settings "[file tail $file]: $line"
        }
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] ni $allowed} {
      incr high_wires
    }
  }
}
result routing_layers [expr {$settings > 0 && [llength $bad_settings] == 0 && $high_wires == 0}] \
  "$settings settings, [llength $bad_settings] above Metal5 $bad_settings, $high_wires signal wires above Metal5"

# Scan chains
# Each chain runs from its scan_in pad through the scan data pins, and lockup latches,
# to the gate before its scan_out pad. Four chains cover every scan flop, their lengths
# differ by at most two, and none ends on a synchronizer's first stage.
proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}
# Loads of a net, also behind the buffers, inverters and delay cells that repair put in
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chain_problems {}
set lockups 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_net scan_in\[$chain\] p2c]
  set out [pad_net scan_out\[$chain\] c2p]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [buffered_loads $net]
    set next NULL
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set inst [$iterm getInst]
        set next [[$inst findITerm Q] getNet]
        set last [$inst getName]
        incr length
        break
      }
    }
    if {$next eq "NULL"} {
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in {sg13g2_dllrq_1 sg13g2_dlhq_1}} {
          set next [[$inst findITerm Q] getNet]
          incr lockups
          break
        }
      }
    }
    if {$next eq "NULL"} {
      foreach iterm $loads {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && $out ne "NULL" && [$output getNet] eq $out} {
          set ended 1
        }
      }
      break
    }
    set net $next
  }
  lappend lengths $length
  if {!$ended} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match *first_stage* $last]} {
    lappend chain_problems "chain $chain ends on $last"
  }
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $chain_problems] == 0 && $total == $scan_flops && $scan_flops > 0 && $spread <= 2}] \
  "lengths $lengths of $scan_flops scan flops, $lockups lockup latches $chain_problems"

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
