# Settings, libraries and design queries shared by the layout steps

# Eight threads by default; a trial beside another run may pin fewer
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set kit $::env(KIT_DIR)
set build $::env(PNR_DIR)
set design sdu_chip

set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Corners and modes
# Placement and the tree are judged at the slow corner alone. The routing steps set
# corners to {slow fast} before they source this file, so that hold is repaired where it
# is tightest. The steps after detailed routing also set modes, the constraint files of
# each mode, and then time every mode at every corner as a scene of its own.
if {![info exists corners]} {
  set corners {slow}
}
if {![info exists modes]} {
  set modes {}
}
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[llength $corners] > 1 && [llength $modes] == 0} {
  define_corners {*}$corners
}

# The SRAMs' views give A_DOUT a capacitance limit of 6.4e-14 in picofarads, which no
# cell meets. Their load tables end at 0.064 pF, the limit meant, so we read a run-time
# copy with that value, and repair does not buffer every read data pin in vain.
file mkdir $build/lib
foreach corner $corners {
  lassign [dict get $corner_files $corner] stdcell_view io_view sram_suffix
  set corner_option {}
  if {[llength $corners] > 1 && [llength $modes] == 0} {
    set corner_option [list -corner $corner]
  }
  set corner_libraries($corner) [list $kit/lib/$stdcell_view.lib $kit/lib/$io_view.lib]
  read_liberty {*}$corner_option $kit/lib/$stdcell_view.lib
  read_liberty {*}$corner_option $kit/lib/$io_view.lib
  foreach master $sram_masters {
    set channel [open $kit/lib/${master}_$sram_suffix.lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text] == 0} {
      error "$master: no read data capacitance limit to mend"
    }
    set channel [open $build/lib/${master}_$sram_suffix.lib w]
    puts -nonewline $channel $text
    close $channel
    read_liberty {*}$corner_option $build/lib/${master}_$sram_suffix.lib
    lappend corner_libraries($corner) $build/lib/${master}_$sram_suffix.lib
  }
}

# Constraints of each mode and a scene for each mode and corner, once the design is read
proc read_mode_constraints {} {
  foreach {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $::modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
    }
  }
}

# Pad of a port, found through the port's net
proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

# Centre of an instance in database units
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Utilization as the floorplan counts it: standard cells without fill and decap over the
# core less the SRAMs and their halos
proc report_utilization {} {
  set core [$::block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [expr {10 * $::dbu}]
      set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
      set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] &&
              ![string match sg13g2_decap_* [$master getName]]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {double($::dbu) * $::dbu}]
  puts [format "utilization: %.1f%% (cells %.0f um2, core less SRAMs and halos %.0f um2)" \
    [expr {100 * $cells / $free}] [expr {$cells / $scale}] [expr {$free / $scale}]]
}


# Extraction rules at a corner's capacitance
# Sign-off reads the kit's rules with the capacitance 12% over nominal at the slow corner and 12%
# under at the fast one. This writes a run-time copy of the rules with every coupling and fringe
# value scaled by that factor, resistance unchanged.
proc corner_rules {factor name} {
  set channel [open $::kit/rcx_patterns.rules]
  set lines [split [read $channel] \n]
  close $channel
  set scaled {}
  set in_table 0
  foreach line $lines {
    if {[string match "DIST count*" $line]} {
      set in_table 1
    } elseif {[string match "END DIST*" $line]} {
      set in_table 0
    } elseif {$in_table && [llength $line] == 4} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] \
        [expr {$fringe * $factor}] $resistance]
    }
    lappend scaled $line
  }
  set path $::build/rcx_$name.rules
  set channel [open $path w]
  puts -nonewline $channel [join $scaled \n]
  close $channel
  return $path
}

# Extraction for reports, at the rules in extraction_rules
# The router's hook hands its extraction to the timer; without it the plain command does.
proc extract_for_reports {} {
  global extraction_rules
  if {[info exists ::env(EXTRACT_TIMING_TCL)]} {
    source $::env(EXTRACT_TIMING_TCL)
  } else {
    extract_parasitics -ext_model_file $extraction_rules
  }
}

