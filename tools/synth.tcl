# Synthesis of sdu_chip at the slow corner, run from the repository root by tools.mk

# The style "units" keeps each unit of the core as a module, for its cell count. Any further
# arguments are defines of the RTL, such as SDU_S8 for the derivative.
lassign $argv slots out style
set defines [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set units {
  sdu_line_rx sdu_labeler sdu_line_emitter sdu_moments sdu_crop_writer sdu_crop_export
  sdu_tree_engine sdu_scheduler sdu_spi sdu_regs sdu_mbist
}

set_thread_count 4

# Libraries
# The standard cells come first because the first file sets the units, and the SRAMs last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Pads come only from the RTL, since the mapper would otherwise take an input pad for a buffer
set_dont_use sg13g2_IOPad*

# Registers
# Every register of the RTL keeps its own flop, name and polarity, so that the sign-off's register-by-register
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top sdu_chip -parameter SLOTS=$slots {*}$define_options {*}[lsort [glob rtl/*.sv]]
if {$style eq "units"} {
  set_keep_hierarchy $units
}
read_sdc constraints/func.sdc

# The reset pin reaches every register through the reset synchronizers and the bypass of test mode. Its
# buffer tree is built in layout, where its 7 ns bound is timed; synthesis would estimate it as one wire
# across the die and relax the whole clock for it.
set_false_path -from [get_ports rst_n]

# Kit cells of the RTL
# Clock gates, clock muxes, pads and SRAMs stay as instantiated, the ones that are always enabled or read
# by nothing before scan insertion too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_* || ref_name =~ RM_IHPSG13_*}]

# Build
file mkdir $out
if {$style eq "units"} {
  synthesize
  report_cell_usage > $out/units_cells.rpt
} else {
  synthesize -stages $out/stages
  write_netlist $out/sdu_chip.v
  report_cell_usage > $out/cells.rpt
  report_estimate > $out/estimate.rpt
  report_checks -path_count 4 > $out/paths.rpt
}
report_results > $out/${style}_results.rpt
