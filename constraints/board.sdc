# Margins, board environment and asynchronous pins, shared by every mode

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The kit's cells are characterized up to a fanout of eight
set_max_fanout 8 [current_design]

# Asynchronous pins
# drop_phase and rst_n are asynchronous to every clock and reach only synchronizers and reset pins. The
# bound keeps the pad-to-register delay within one core period, and no hold check applies to a signal
# with no clock. Scan shift names its own list, since there rst_n is a tester input.
if {![info exists asynchronous_names]} {
  set asynchronous_names {drop_phase rst_n}
}
set asynchronous_inputs [get_ports $asynchronous_names]
set_max_delay 7.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
# irq is a level that the host samples with a clock of its own, so it only needs a bounded delay.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
