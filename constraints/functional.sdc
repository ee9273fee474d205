# Clocks and port budgets of the functional modes, read through func.sdc and bist.sdc

# Core clock
set core_period 7.2727
create_clock -name clk -period $core_period [get_ports clk]

# East clock
# The divider's flop feeds the test bypass mux, and the divided clock is defined on that mux's output
# because the tree builder fails on a generated clock at a register's own output.
set east_clock_pin [get_pins {*u_east_divider*u_bypass*u_mux/X}]
create_generated_clock -name east_clk -source [get_ports clk] -divide_by 2 $east_clock_pin

# Forwarded east bus clock
create_generated_clock -name ebus_clk -source $east_clock_pin -master_clock east_clk -divide_by 1 [get_ports ebus_clk]

# Pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# SPI clock
set spi_period 50.0
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# SPI frame start clock
# spi_csn falling clocks the register port's frame parity. The clock is defined on the parity's own clock
# mux, so that it reaches that flop alone and the pad input stays a port timed against spi_sclk.
create_clock -name spi_frame -period $spi_period [get_pins {*u_spi*u_frame_start_mux*u_mux/X}]

# Mode
# Test mode and scan shift are off, so every domain runs on its own clock and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The BIST enable register selects the BIST port of every SRAM, and the mode fixes its value.
set_case_analysis $bist_enable_value [get_pins {*u_mbist*bist_enable$*/Q}]

source [file join [file dirname [info script]] board.sdc]

# West pixel bus
set west_bus [get_ports {pix_valid pix_data*}]
set_input_delay -clock pix_clk -max 4.5 $west_bus
set_input_delay -clock pix_clk -min 0.0 $west_bus

# East bus
# The bus counts from the edge of the forwarded clock at its own pin.
set east_bus [get_ports {ebus_valid ebus_sop ebus_eop ebus_data*}]
set_output_delay -clock ebus_clk -max 6.5 $east_bus
set_output_delay -clock ebus_clk -min 0.0 $east_bus

# Sort outputs
# A window of zero at the pin keeps the clock-to-pin delay of every pulse within one core period.
set sort_outputs [get_ports sort_out*]
set_output_delay -clock clk -max 0.0 $sort_outputs
set_output_delay -clock clk -min 0.0 $sort_outputs

# Register port
set spi_budget [expr {0.4 * $spi_period}]
set spi_inputs [get_ports {spi_csn spi_mosi}]
set_input_delay -clock spi_sclk -max $spi_budget $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Scan inputs
# They reach only the scan data pin of the first flop of each chain, which scan_en = 0 leaves unused here.
# Their budget counts in test mode, and the first flop may stand in any clock domain, so here they are
# bounded like the asynchronous pins.
set scan_inputs [get_ports scan_in*]
set_max_delay 7.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Crossings between clk and pix_clk
# The line and release counts and the error events cross as Gray codes into two-flop synchronizers, the
# reset handshake crosses as levels, and FIFO words are read only after the line count that publishes them.
# A bound below the core period keeps the bits of each Gray count within one destination cycle. The two
# clocks are asynchronous, so no crossing has a hold relation, but the line count keeps its hold side for
# the minimum delay below, which a false path would override.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
set line_count [get_cells {u_core.u_line_rx.line_gray*}]
set other_pixel_registers {}
foreach register [all_registers -clock pix_clk] {
  if {![string match {u_core.u_line_rx.line_gray*} [get_full_name $register]]} {
    lappend other_pixel_registers $register
  }
}
set_false_path -hold -from $other_pixel_registers -to [get_clocks clk]

# Line count crossing
# Every line stamp, and with it every sort pulse, counts from the cycle in which this count is first seen
# in clk. The path delay plus the pix_clk insertion at the count register less the clk insertion at the
# first synchronizer flop moves the pulse window by its own value, so these bounds keep both clock
# latencies and hold that sum between -2.3 and 0.22 ns, as the specification's Sort pulse timing derives.
# They also keep the bits of the count within one core cycle of each other. Before the tree is built the
# insertion delays are not known, so synthesis and placement hold the path alone to 1 ns instead, which
# puts the count register beside the synchronizer.
set line_sync [get_cells {u_core.u_line_rx.u_line_sync.first_stage*}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_delay 0.22 -from $line_count -to $line_sync
  set_min_delay -2.3 -from $line_count -to $line_sync
} else {
  set_max_delay 1.0 -ignore_clock_latency -from $line_count -to $line_sync
}

# Crossings between clk and spi_sclk
# Requests cross as toggles into two-flop synchronizers. The held address and data wait in their registers
# until the toggle that announces them is seen, and read data wait likewise for the synchronized
# acknowledge, so the same bound serves.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# Crossings between the SPI frame start and spi_sclk
# As spi_csn falls, the frame parity takes the inverse of the arming's parity, which falling spi_sclk edges
# load. The two change far apart: spi_csn falls while spi_sclk is idle, 50 ns or more after it rose and
# 60% of a period (30 ns) or more before the frame's first rising edge, and at 20 MHz the last falling
# edge of the frame before comes at most 25 ns after spi_csn rose. The bounds keep each path settled well
# inside that, and there is no hold relation, since no edge of one clock comes near an edge of the other.
# Should a slow master's last falling edge come near spi_csn falling,
# that edge arms nothing, because spi_csn high holds the bit counters in reset, so the parity that the
# frame flop then takes does not matter, and the frame's first falling edge loads the arming's parity
# again.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_frame] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_frame] -to [get_clocks spi_sclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks spi_frame]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks spi_frame]
