# Standard cells, registers and area by module from a cell usage report of synthesis, with an estimate
# of the placed cells. Pads, SRAMs and tie cells are left out of the counts.
# Usage: tclsh tools/cell_counts.tcl REPORT

set channel [open [lindex $argv 0]]
set lines [split [read $channel] "\n"]
close $channel

# Cells of each module
set modules {}
foreach line $lines {
  if {[regexp {^=== (.*) ===$} $line -> module]} {
    if {$module eq "design hierarchy"} {
      set module total
    }
    lappend modules $module
    dict set counts $module {cells 0 registers 0 area 0.0 pads 0 srams 0}
    continue
  }
  if {![info exists module] || ![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  if {[string match sg13g2_IOPad* $cell]} {
    dict set counts $module pads $count
  } elseif {[string match RM_IHPSG13_* $cell]} {
    dict set counts $module srams [expr {[dict get $counts $module srams] + $count}]
  } elseif {[string match sg13g2_* $cell] && ![string match sg13g2_tie* $cell]} {
    dict set counts $module cells [expr {[dict get $counts $module cells] + $count}]
    dict set counts $module area [expr {[dict get $counts $module area] + $area}]
    if {[regexp {^sg13g2_(s?df|dl)} $cell]} {
      dict set counts $module registers [expr {[dict get $counts $module registers] + $count}]
    }
  }
}

# A flat report has one module, which is the total
if {"total" ni $modules} {
  set modules [list [lindex $modules 0]]
  dict set counts total [dict get $counts [lindex $modules 0]]
}

puts [format "%-24s %8s %10s %12s" module cells registers area_um2]
foreach module $modules {
  if {$module eq "total"} {
    continue
  }
  set row [dict get $counts $module]
  puts [format "%-24s %8d %10d %12.0f" $module [dict get $row cells] [dict get $row registers] [dict get $row area]]
}
set total [dict get $counts total]
set cells [dict get $total cells]
set registers [dict get $total registers]
if {[llength $modules] > 1} {
  puts [format "%-24s %8d %10d %12.0f" total $cells $registers [dict get $total area]]
}

# Placed cells
# The layout adds a clock tree and a scan enable tree of fanout eight over the registers, hold buffers on
# the SRAM inputs (about 80 a macro) and repair buffers, taken as 5% of the cells.
set clock_tree [expr {($registers + 6) / 7}]
set scan_tree [expr {($registers + 6) / 7}]
set hold [expr {80 * [dict get $total srams]}]
set repair [expr {round(0.05 * $cells)}]
puts ""
puts [format "placed cells, estimated: %d = %d synthesized + %d clock tree + %d scan enable tree + %d hold + %d repair" \
  [expr {$cells + $clock_tree + $scan_tree + $hold + $repair}] $cells $clock_tree $scan_tree $hold $repair]
