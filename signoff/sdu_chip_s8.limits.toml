# Newhavenor-SDU sort decision chip, level sdu_chip_s8: the derivative at eight object slots with eight crop banks
# and 11 SRAMs, the specification's planned setting. The same limits as sdu_chip; its outline is fixed at its own
# RTL freeze.
kind = "block"
kit = "ihp-sg13g2"

# Planned size for the size check, which allows 1.5 times it: twice the first estimate of 32,000 placed cells,
# which the requirements give for the planned eight slots and 11 SRAMs.
cells = 64000

# Corners by the kit's names; the project's file adds the pads' Liberty to each with a second entry of the same name
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop of 2% per rail at 1.25 times the sustained run's peak: 2 / 1.25 = 1.6% at the power of the
# workload window, which must be the peak window of the sustained run with every slot open
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0

# Clocks; scan shift comes first, since the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["east_clk", "ebus_clk"]
modes = ["func", "bist"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
uncertainty_ns = [0.05, 0.22]

# Ports, counted at the pins (the default at pads)
[[timing.port]]
name = ["pix_valid", "pix_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = ["ebus_valid", "ebus_sop", "ebus_eop", "ebus_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 6.5]
against = "pin"
load_ff = 10000

# Sort pulses leave on clk: their clock-to-pin delay stays within one core period at every corner, so with the
# sampling of the asynchronous pixel stream each pulse lands within one core cycle of its programmed time
[[timing.port]]
name = "sort_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = ["spi_csn", "spi_mosi"]
modes = ["func", "bist"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_pct = [0, 40]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput and response, from the bench's FIGURE lines
[[goal]]
figure = "bench_line_cycles"
max = 64

[[goal]]
figure = "bench_max_decision_cycles"
max = 120

[[goal]]
figure = "bench_max_pulse_error_cycles"
max = 1

# Line rate is unchanged at eight slots: no closure is dropped under the specification's worst operating traffic,
# from the bench's FIGURE closure_drops
[[goal]]
figure = "bench_max_closure_drops"
max = 0

# Outline of release 1.1: a 1,855.2 by 2,351.2 um core for 52% utilization of the area that the SRAMs and their
# halos leave, inside a 2,586 by 3,085 um die that the core sets. A later outline may only be smaller.
[[goal]]
figure = "die_area_um2"
max = 7977810
