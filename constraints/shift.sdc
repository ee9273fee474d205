# Test mode at 25 MHz, scan shift and capture

# Core clock
# In test mode the pixel and SPI domains take clk through their clock muxes and the east divider is
# bypassed, so clk is the only clock and pix_clk and spi_sclk clock nothing.
set test_period 40.0
create_clock -name clk -period $test_period [get_ports clk]

# Forwarded east bus clock
create_generated_clock -name ebus_clk -source [get_ports clk] -divide_by 1 [get_ports ebus_clk]

# Mode
# Test mode selects the test clock muxes, bypasses the reset synchronizers and masks the other reset sources.
# scan_en stays free, so that shift paths and capture paths are both timed and hold-repaired, capture
# between the clock trees that test mode joins included.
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
set tester_inputs [get_ports {pix_valid pix_data* spi_csn spi_mosi scan_en scan_in*}]
set_input_delay -clock clk -max $tester_budget $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {ebus_valid ebus_sop ebus_eop ebus_data* sort_out* spi_miso scan_out*}]
set_output_delay -clock clk -max $tester_budget $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
