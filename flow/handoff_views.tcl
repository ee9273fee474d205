# Hand-off views of one layout of sdu_chip, and their read-back

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set kit $::env(KIT_DIR)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set design sdu_chip
set modes {func bist shift}

# Libraries and capacitance scale of each sign-off corner
# The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner, as in the
# layout steps. Sign-off reads the capacitance 12% over nominal at the slow corner and 12% under
# at the fast one, and each corner's SPEF carries that scale in its unit.
set corner_views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C 1}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}
set corners [dict keys $corner_views]
set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

proc corner_libraries {corner} {
  lassign [dict get $::corner_views $corner] stdcell_view io_view sram_suffix
  set libraries [list $::kit/lib/$stdcell_view.lib $::kit/lib/$io_view.lib]
  foreach master $::sram_masters {
    lappend libraries $::kit/lib/${master}_$sram_suffix.lib
  }
  return $libraries
}

# Bond pads off their nets
# The plain netlist leaves the bond pads out, so they leave their nets for the extraction and the
# timing model, and the SPEF names no pin of theirs. The database is not written again.
proc detach_bond_pads {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr count
      }
    }
  }
  puts "bond pads off their nets: $count"
}

# Copy of a SPEF with its capacitance unit scaled
proc write_scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $output "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    file delete $target
    error "$source has no *C_UNIT 1 PF line to scale"
  }
}

switch $step {
  views {
    foreach library [corner_libraries slow_1p08V_125C] {
      read_liberty $library
    }
    read_db $::env(HANDOFF_DB)

    # Netlists
    # The plain netlist leaves out the cells without logic (fill, decap, I/O fillers, corners and
    # bond pads), so that it matches the SPEF. The one with supply pins holds every cell.
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} \
      $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_pg.v

    write_abstract_lef $out/$design.lef

    # Constraints of each mode, as read on the routed design
    set ::clock_tree_built 1
    foreach mode $modes {
      read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
    }
    foreach mode $modes {
      write_sdc -mode $mode $out/${design}_$mode.sdc
    }

    # Parasitics
    # One extraction at nominal gives the typical SPEF, and the slow and fast ones are scaled copies.
    detach_bond_pads
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/${design}_typ_1p20V_25C.spef
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
      write_scaled_spef $out/${design}_typ_1p20V_25C.spef $out/${design}_$corner.spef \
        [lindex [dict get $corner_views $corner] 3]
    }
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_db $::env(HANDOFF_DB)

    # Functional constraints without board drivers
    # A driving cell on an input would be counted into every arc of the model, so the model is
    # written from a copy of the constraints without set_driving_cell.
    set model_sdc_dir $out/model_sdc/$corner
    file mkdir $model_sdc_dir
    foreach sdc [glob $::env(CONSTRAINTS_DIR)/*.sdc] {
      set channel [open $sdc]
      set text [read $channel]
      close $channel
      regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
      set channel [open $model_sdc_dir/[file tail $sdc] w]
      puts -nonewline $channel $text
      close $channel
    }
    set ::clock_tree_built 1
    read_sdc $model_sdc_dir/func.sdc

    detach_bond_pads
    read_spef $out/${design}_$corner.spef
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  }

  read {
    # Each view is read back on its own, and every one that fails to read or to match the others
    # gives a FAIL line.
    set failures 0
    proc result {view ok message} {
      if {$ok} {
        puts "PASS handoff_views $view: $message"
      } else {
        incr ::failures
        puts "FAIL handoff_views $view: $message"
      }
    }
    proc attempt {view script} {
      if {[catch {uplevel 1 $script} message]} {
        result $view 0 $message
        return 0
      }
      return 1
    }

    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
      read_lef $kit/lef/$lef.lef
    }
    foreach lef [glob $kit/lef/RM_IHPSG13_1P_*.lef] {
      read_lef $lef
    }

    # Abstract
    set lef_pins {}
    if {[attempt lef {read_lef $out/$design.lef}]} {
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} {
        result lef 0 "no macro $design"
      } else {
        foreach mterm [$master getMTerms] {
          lappend lef_pins [$mterm getName]
        }
        set lef_pins [lsort $lef_pins]
        result lef 1 "[llength $lef_pins] pins, [expr {[$master getWidth] / 1000.0}] by\
          [expr {[$master getHeight] / 1000.0}] um"
      }
    }

    # Timing models, each with the abstract's signal pins
    foreach corner $corners {
      if {![attempt liberty/$corner {read_liberty $out/${design}_$corner.lib}]} {
        continue
      }
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {[llength $cell] == 0} {
        result liberty/$corner 0 "no cell $design in library ${design}_$corner"
        continue
      }
      set model_pins {}
      foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        lappend model_pins [get_name $pin]
      }
      set found 0
      set missing {}
      foreach pin $lef_pins {
        if {$pin in {VDD VSS IOVDD IOVSS}} {
          continue
        } elseif {$pin in $model_pins} {
          incr found
        } else {
          lappend missing $pin
        }
      }
      result liberty/$corner [expr {$found > 0 && [llength $missing] == 0}] \
        "$found signal pins of the abstract[expr {[llength $missing] ? ", missing: $missing" : ""}]"
    }

    # Netlist with the kit's views, then the constraints of every mode and the SPEF of every corner
    # Only the functional mode at the slow corner is timed: with several corners in one session, a
    # generated clock takes its latency from another corner.
    foreach library [corner_libraries slow_1p08V_125C] {
      read_liberty $library
    }
    if {[attempt netlist {read_verilog $out/$design.v; link_design $design}]} {
      set ports {}
      set missing {}
      foreach port [get_ports *] {
        set name [get_full_name $port]
        lappend ports $name
        if {$name ni $lef_pins} {
          lappend missing $name
        }
      }
      result netlist [expr {[llength $missing] == 0}] "[llength [get_cells *]] cells, [llength $ports]\
        ports[expr {[llength $missing] ? ", not in the abstract: $missing" : ""}]"

      set ::clock_tree_built 1
      foreach mode $modes {
        if {[attempt sdc/$mode {read_sdc -mode $mode $out/${design}_$mode.sdc}]} {
          result sdc/$mode 1 read
        }
      }
      foreach corner $corners {
        if {[attempt spef/$corner {read_spef -name $corner $out/${design}_$corner.spef}]} {
          result spef/$corner 1 read
        }
      }
      if {[attempt timing {define_scene func_slow -mode func -liberty [corner_libraries slow_1p08V_125C] \
                             -spef slow_1p08V_125C}]} {
        puts "functional mode at slow_1p08V_125C:"
        report_worst_slack -max
        report_worst_slack -min
      }
    }

    if {$failures > 0} {
      puts "handoff views: $failures failed"
      exit 1
    }
    puts "handoff views: every view read back"
  }

  default {
    error "unknown step $step"
  }
}
