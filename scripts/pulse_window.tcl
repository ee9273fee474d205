# Terms of the sort pulse window at one corner: the line count crossing and the sort outputs' clock-to-pin delay

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "corner must be slow or fast, not '$corner'"
}
set layout_db $::env(LAYOUT_DB)
if {![file isfile $layout_db]} {
  error "no layout database $layout_db"
}
set report_file $::env(WINDOW_REPORT)
file delete $report_file

# A case of the check: WINDOW_CASE_CLK_SHIFT_NS moves every clk insertion by that many ns, as a core
# tree that much earlier (negative) or later would, so that the verdict can be seen to fail.
set clk_shift 0.0
if {[info exists ::env(WINDOW_CASE_CLK_SHIFT_NS)]} {
  set clk_shift $::env(WINDOW_CASE_CLK_SHIFT_NS)
  if {![string is double -strict $clk_shift]} {
    error "WINDOW_CASE_CLK_SHIFT_NS is not a number: '$clk_shift'"
  }
  puts "case: clk insertion moved by $clk_shift ns"
}

set corners [list $corner]
source [file join $::env(FLOW_DIR) common.tcl]
read_db $layout_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics
# Extracted with the capacitance that sign-off reads at this corner, and given to the timer through a SPEF.
set capacitance_factor [dict get {slow 1.12 fast 0.88} $corner]
set spef_file $build/$corner.spef
extract_parasitics -ext_model_file [corner_rules $capacitance_factor $corner]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# Which end of the window this corner judges
# The slow corner takes the late end, with the data and pix_clk late and clk early. The fast corner takes
# the early end the other way round.
if {$corner eq "slow"} {
  set data max
  set capture min
} else {
  set data min
  set capture max
}

# Arrival of the clock's rising edge at a clock pin, whichever way the pin switches
proc edge_arrival {pin kind} {
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "[get_full_name $pin]: no clock arrival"
  }
  return [expr {min($rise, $fall)}]
}

proc clock_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell]: expected one clock pin"
  }
  return [lindex $pins 0]
}

# Line count crossing, bit by bit
set count_registers [get_cells {u_core.u_line_rx.line_gray*}]
set first_stages [get_cells {u_core.u_line_rx.u_line_sync.first_stage*}]
if {[llength $first_stages] != 8 || [llength $count_registers] != 8} {
  error "expected eight count registers and eight first stages, found [llength $count_registers] and [llength $first_stages]"
}
set rows {}
foreach stage $first_stages {
  set stage_data [get_pins -of_objects $stage -filter "lib_pin_name==D"]
  set ends [find_timing_paths -from $count_registers -to $stage_data -path_delay max]
  if {[llength $ends] != 1} {
    error "no path from the line count to [get_full_name $stage_data]"
  }
  set register [get_cells -of_objects [get_property [lindex $ends 0] startpoint]]
  set pixel_insertion [edge_arrival [clock_pin $register] $data]
  set core_insertion [expr {[edge_arrival [clock_pin $stage] $capture] + $clk_shift}]
  set arrivals [list [get_property $stage_data arrival_${data}_rise] [get_property $stage_data arrival_${data}_fall]]
  set path [expr {[tcl::mathfunc::$data {*}$arrivals] - $pixel_insertion}]
  set sum [expr {$path + $pixel_insertion - $core_insertion}]
  lappend rows [list [get_full_name $register] $path $pixel_insertion $core_insertion $sum]
}
set rows [lsort -real -index 4 -decreasing $rows]
set worst [lindex $rows [expr {$corner eq "slow" ? 0 : "end"}]]
lassign $worst worst_register worst_path worst_pixel worst_core worst_sum

# Sort outputs' clock-to-pin delay
# Only the pulse's rising edge is placed, and the pads do not invert.
set pin_delays {}
foreach port [get_ports sort_out*] {
  set rise [get_property $port arrival_${data}_rise]
  if {![string is double -strict $rise]} {
    error "[get_full_name $port]: no rising arrival"
  }
  lappend pin_delays $rise
}
set clock_to_pin [tcl::mathfunc::$data {*}$pin_delays]
set period [get_property [get_clocks clk] period]
set pulse_error [expr {($worst_sum + $clock_to_pin) / $period - ($corner eq "slow" ? 0 : 1)}]

# Verdict
# The constraints bound the sum, and sign-off judges them. Here the window itself is judged with the
# measured clock-to-pin delay: the pulse must rise within one core cycle of its programmed time.
if {$corner eq "slow"} {
  set met [expr {$pulse_error < 1.0}]
  set error_words "late end of the pulse error, (sum + clock-to-pin) / T"
} else {
  set met [expr {$pulse_error > -1.0}]
  set error_words "early end of the pulse error, (sum + clock-to-pin) / T - 1"
}

# Report
set text [format "Sort pulse window terms, %s corner, on extracted wires\n" $corner]
append text "Path: clock to Q of the count register and its wire to the first synchronizer flop's D. Insertions:\n"
append text "rising edge at the clock pin from the clock's port. Sum: path + pix_clk insertion - clk insertion.\n\n"
append text [format "%-44s %8s %11s %8s %8s\n" "count register" "path ns" "pix_clk ns" "clk ns" "sum ns"]
foreach row $rows {
  lassign $row register path pixel core sum
  append text [format "%-44s %8.3f %11.3f %8.3f %8.3f\n" $register $path $pixel $core $sum]
}
append text "\n"
append text [format "line count %s: path %.3f ns, pix_clk insertion %.3f ns, clk insertion %.3f ns, sum %.3f ns\n" \
  $corner $worst_path $worst_pixel $worst_core $worst_sum]
append text [format "sort_out %s: clock-to-pin %.3f ns, %s %+.3f cycle\n" \
  $corner $clock_to_pin $error_words $pulse_error]
append text [format "pulse window %s: %s\n" $corner [expr {$met ? "met" : "MISSED"}]]
puts -nonewline $text
set channel [open $report_file w]
puts -nonewline $channel $text
close $channel
if {!$met} {
  exit 1
}
