# Sign-off of sdu_chip after the hand-off ECO, in which the doublet flag also fires the waste output
include = "signoff/sdu_chip_eco.limits.toml"
design = "$source/design.json"

# The ECO's layout, the layout before it, and the patched sources (flow/handoff_eco.mk)
[vars]
layout = "build/pnr/eco/final"
start = "build/pnr/final"
source = "build/eco/src"

[files]
synth = "build/eco/synth/sdu_chip.v"
def = "$layout.def"
gds = "$layout.gds"

# The change is made in metal alone: one spare AO21 beside the fire stage is wired to its
# registers and their loads, and the router wires the nets whose pins changed
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO keeps every cell in its place and every layer below Metal1, so the GDS of both layouts is the same below Metal1 (make check-xor); it rewires only the nets whose pins change on Metal2 to Metal5 and the vias up from Metal1, while the supply grid above, TopMetal1 and TopMetal2 with their vias, stays as it was"

# The kit's views with its pads and bond pads, as the layout is made from them
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Pad Liberty for each corner of the specification
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs of the kit, simulated by the bench's models, which keep the kit's ports and behaviour and can
# plant a stuck bit for the BIST run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$source/tb/sram_model_core.sv", "$source/tb/sram_model_256x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$source/tb/sram_model_core.sv", "$source/tb/sram_model_64x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$source/tb/sram_model_core.sv", "$source/tb/sram_model_256x48.sv"]

# The sort output registers take clk straight from its pad, ahead of the core tree
[[timing.offset]]
name = ["u_core.u_scheduler.sort_out*"]
reason = "the sort output registers hang on a branch from the clock pad, so that each pulse's clock-to-pin delay stays within one core period, as the sort_out budget asks"

# Output pads drive the board
[[timing.macro_pin]]
name = [
  "u_pad_ebus_*/pad", "g_pad_ebus_data*/pad", "g_pad_sort_out*/pad",
  "u_pad_spi_miso*/pad", "u_pad_irq*/pad", "g_pad_scan_out*/pad",
]
reason = "the board's 10 pF lies above the pad's own capacitance limit and inside its delay tables"

# The SPI frame start clock, on spi_csn falling, comes at most once a frame, and every frame is longer than an
# spi_sclk period, so that period is its limit
[[timing.clock]]
name = "spi_frame"
modes = ["func", "bist"]
period_ns = 50.0

# Crossings between pix_clk and clk
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_line_rx.line_gray", "u_core.u_line_rx.lost_gray", "u_core.u_line_rx.malformed_gray",
  "u_core.u_line_rx.released_gray",
]
reason = "Gray counts of committed lines, error events and released words"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_line_rx.path_hold", "u_core.u_line_rx.pix_active"]
reason = "levels of the pixel-path reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_line_rx.fifo_words*"]
reason = "FIFO words are read only after the synchronized line count has published them"

# Crossings between spi_sclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.read_ack"]
reason = "request and acknowledge toggles of the register port"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_spi.write_address_held", "u_core.u_spi.write_data_held", "u_core.u_spi.read_address_held",
  "u_core.u_spi.read_data_held",
]
reason = "held address and data, read only after the toggle or acknowledge that announces them"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.frame_start_parity"]
reason = "the SPI frame parity changes as spi_csn falls, while spi_sclk is idle, and is read at the frame's own spi_sclk edges, the first of them 30 ns or more later under the pin timing"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.write_armed_parity"]
reason = "the arming's parity changes on falling spi_sclk edges and is read as spi_csn falls, while spi_sclk is idle, 25 ns or more after the last edge of the frame before at 20 MHz; a falling edge that comes near spi_csn falling arms nothing, so the parity it leaves is never used"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["drop_phase"]
reason = "an outside pin with one pulse per drop period"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI side is reset straight from the pin, and the master keeps spi_sclk still while rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset, released through a two-flop synchronizer in each clock"

# Scan inputs reach only the latch at the head of each chain, whose output feeds only a scan data pin
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["scan_lockup_*_in"]
modes = ["func", "bist"]
reason = "scan_in reaches only the latch at the head of its chain, whose output feeds only the first flop's scan data pin, which scan_en = 0 leaves unread in these modes"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement and reach scan_out through an AND with test_mode"

# Power over the stretch of the sustained workload with every slot open, as the bench reports it
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Scan chains pass between clock trees through lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while the launching clock is low, sits wherever a scan chain passes from one clock tree to another, and one open while the first flop's clock is high takes each scan input, so that scan_in changing at the clock edge at the pad is sampled a period later"

# The ECO adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# It wires four nets anew: fire_mask[3] and fire_doublet, which gain the spare AO21's inputs, the AO21's
# own output, which takes over the load of fire_mask[3], and the tie net that the AO21's inputs leave
[[goal]]
figure = "nets_rerouted"
max = 4

# The outline frozen with the RTL: a 1,950 by 1,947 um core for 52% utilization of the area that the
# SRAMs and their halos leave, inside the 2,681 um pad ring
[[goal]]
figure = "die_width_um"
max = 2681.0

[[goal]]
figure = "die_height_um"
max = 2681.0

[[goal]]
figure = "core_width_um"
max = 1950.3

[[goal]]
figure = "core_height_um"
max = 1946.8

# The kit's extra DRC rules are left out, as a release of over 10,000 cells leaves them out, so that a
# whole run ends in about two hours instead of three; the main rules and density run as before.
[decks]
extra_rules = false
