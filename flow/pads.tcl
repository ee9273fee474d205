# Pad ring of sdu_chip

# Pad order along each side, south to north on the west and east sides and west to east
# on the north and south sides. A port name stands for the pad on that port, a supply
# name for a supply pad. Buses follow the data flow, each forwarded clock sits amid its
# data, and the supply pads are spread along each side.
set pad_order(west) {
  drop_phase pix_valid
  pix_data[0] pix_data[1] pix_data[2] pix_data[3] VDD
  pix_data[4] pix_data[5] pix_data[6] pix_data[7]
  pix_clk
  pix_data[8] pix_data[9] pix_data[10] pix_data[11] VSS
  pix_data[12] pix_data[13] pix_data[14] pix_data[15]
}
set pad_order(east) {
  IOVSS sort_out[0] sort_out[1] IOVDD sort_out[2] sort_out[3] VSS
  ebus_sop ebus_valid ebus_data[0] ebus_data[1] ebus_data[2] ebus_data[3]
  IOVSS ebus_clk IOVDD
  ebus_data[4] ebus_data[5] ebus_data[6] ebus_data[7] ebus_eop VDD
}
set pad_order(north) {
  VDD spi_csn spi_sclk IOVSS spi_mosi spi_miso IOVDD irq VSS
}
# The core clock enters at the south side's east end, next to the sort outputs on the
# east side, since the sort pulses are timed from the clock pad through the registers to
# their pads. From the middle of the south side that branch was 1.3 mm long.
set pad_order(south) {
  scan_in[0] scan_in[1] VSS scan_in[2] scan_in[3] test_mode
  VDD rst_n VSS scan_en
  scan_out[0] scan_out[1] VDD scan_out[2] scan_out[3] clk
}

set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

# Supply pads of the netlist are used first, a pad named for the side before others,
# and any missing ones are made here
proc supply_pads {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
foreach supply [array names supply_master] {
  set free_supply_pads($supply) [supply_pads $supply_master($supply)]
}

# Pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
  -offset $pad_row_offset

# Pads spread evenly between the corners, on the 1 um pad grid, so that every gap
# between two pads holds a filler
set pad_row_start [expr {$pad_row_offset + $pad_depth}]
set side_length(west) [expr {$die_height - 2 * $pad_row_start}]
set side_length(east) $side_length(west)
set side_length(north) [expr {$die_width - 2 * $pad_row_start}]
set side_length(south) $side_length(north)
foreach side {west east north south} {
  set row IO_[string toupper $side]
  set count [llength $pad_order($side)]
  set pitch [expr {$side_length($side) / $count}]
  if {$pitch < $pad_width + 1} {
    error "$count pads do not fit on the $side side"
  }
  set index 0
  foreach entry $pad_order($side) {
    set location [expr {floor($pad_row_start + $index * $pitch + ($pitch - $pad_width) / 2)}]
    if {[info exists supply_master($entry)]} {
      if {[llength $free_supply_pads($entry)] > 0} {
        set choice [lsearch -glob $free_supply_pads($entry) *$side*]
        if {$choice < 0} {
          set choice 0
        }
        set pad [lindex $free_supply_pads($entry) $choice]
        set free_supply_pads($entry) [lreplace $free_supply_pads($entry) $choice $choice]
        place_pad -row $row -location $location $pad
      } else {
        set pad pad_[string tolower $entry]_${side}_$index
        place_pad -master $supply_master($entry) -row $row -location $location $pad
      }
    } else {
      place_pad -row $row -location $location [port_pad $entry]
    }
    incr index
  }
}
foreach supply [array names supply_master] {
  if {[llength $free_supply_pads($supply)] > 0} {
    error "supply pads left over: $free_supply_pads($supply)"
  }
}

# Every pad of the netlist has a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "pad [$inst getName] is not in the pad order"
  }
}

# Corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pad supplies, and the ring that they form by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment

# Bond pads abut the outer edge of each pad, over its pad pin
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_cells

# Supply ports on the whole bond pad
# The bond pads' pins are only their contact strips in the layout steps' view, so each supply port's
# pin is drawn again over its whole bond pad on TopMetal2, where sign-off's drop analysis feeds it.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set strips {}
    foreach box [$bpin getBoxes] {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach strip $strips {
      set bond_pad NULL
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
          set box [$inst getBBox]
          lassign $strip x0 y0 x1 y1
          if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
            set bond_pad $inst
          }
        }
      }
      if {$bond_pad eq "NULL"} {
        error "no bond pad under a pin of supply port [$bterm getName]"
      }
      set box [$bond_pad getBBox]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr supply_pins
    }
  }
}
puts "supply port pins on their bond pads: $supply_pins"

# Signal ports on the bond pads' Metal5
# Signals stay at or below Metal5, so each signal port's pin is drawn on Metal5 over the strip of
# its bond pad's pin, where the bond pad meets the pad. Supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set strip NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set strip [$iterm getBBox]
    }
  }
  if {$strip eq "NULL"} {
    error "no bond pad on port [$bterm getName]"
  }
  set pad_pin [[$block findInst [port_pad [$bterm getName]]] findITerm pad]
  if {![$strip intersects [$pad_pin getBBox]]} {
    error "the bond pad of [$bterm getName] does not meet its pad's pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal5 [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
  $pin setPlacementStatus FIRM
  incr moved_pins
}
puts "signal port pins on Metal5: $moved_pins"

remove_io_rows
