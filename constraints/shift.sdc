# Test mode at 25 MHz, scan shift and capture

# Core clock
# In test mode the SPI domain takes clk through its clock mux and the east divider is bypassed, so
# spi_sclk clocks nothing.
set test_period 40.0
create_clock -name clk -period $test_period [get_ports clk]

# Pixel clock
# The pixel domain stays on its own pad in test mode, and the tester pulses pix_clk with the same
# edges as clk, so the pixel inputs count against the tree that clocks them in every mode.
create_clock -name pix_clk -period $test_period [get_ports pix_clk]

# Forwarded east bus clock
create_generated_clock -name ebus_clk -source [get_ports clk] -divide_by 1 [get_ports ebus_clk]

# Mode
# Test mode selects the test clock muxes, bypasses the reset synchronizers and masks the other reset sources.
# scan_en stays free, so that shift paths and capture paths are both timed and hold-repaired, capture
# between the clk and SPI trees that test mode joins included.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high while it shifts and captures, since in test mode rst_n reaches every reset
# pin through the bypass of the reset synchronizers and would clear the chains. Only drop_phase stays
# asynchronous.
set_case_analysis 1 [get_ports rst_n]
set asynchronous_names {drop_phase}
source [file join [file dirname [info script]] board.sdc]

# Tester budgets
# Every timed pin, scan ports included, gets 40% of the test period each way.
set tester_budget [expr {0.4 * $test_period}]
set tester_inputs [get_ports {spi_csn spi_mosi scan_en scan_in*}]
set_input_delay -clock clk -max $tester_budget $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {ebus_valid ebus_sop ebus_eop ebus_data* sort_out* spi_miso scan_out*}]
set_output_delay -clock clk -max $tester_budget $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
set west_bus [get_ports {pix_valid pix_data*}]
set_input_delay -clock pix_clk -max $tester_budget $west_bus
set_input_delay -clock pix_clk -min 0.0 $west_bus

# Crossings between clk and pix_clk
# The functional crossings keep their functional bounds and carry no hold check in capture. The tester
# pulses both pads together, but the clk tree reaches its flops about 2.8 ns after the pix_clk tree at the
# slow corner, so a clk register that reads a FIFO word written at the capture edge, or a synchronizer's
# first stage, may take the new value or the old. The integration notes name those registers, which a
# pattern generator masks after a capture. Hold checks there would cost about 5,900 hold buffers behind
# the FIFO words for a case that only capture meets. Where a chain passes between the two trees, a lockup
# latch open while the launching clock is low holds each bit for half the period.
# The bounds name registers, not clocks, so that the tester's inputs stay timed against the tree they
# enter.
set pixel_registers [all_registers -clock pix_clk]
set core_registers [all_registers -clock clk]
set_max_delay 7.0 -ignore_clock_latency -from $pixel_registers -to $core_registers
set_max_delay 7.0 -ignore_clock_latency -from $core_registers -to $pixel_registers
set_false_path -hold -from $pixel_registers -to $core_registers
set_false_path -hold -from $core_registers -to $pixel_registers
