# Floorplan of sdu_chip

source [file join [file dirname [info script]] common.tcl]

# Physical views
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef

# Bond pads
# The extraction of the layout steps reads a pin's shapes as wire of its net, so the kit's bond
# pad, whose pin is six stacked 70 um plates, would put 1.2 pF on every pad net where sign-off
# reads none; with the board driver of an input that put 2 ns on the clock's arrival. The steps
# therefore read a run-time copy of its view whose pin is only the 3 um strip that meets the pad's
# own pin. The obstructions keep the whole plates, and the GDS takes the kit's cell.
set channel [open $kit/lef/bondpad_70x70.lef]
set bond_pad_view [read $channel]
close $channel
set pin_start [string first "  PIN pad" $bond_pad_view]
set pin_end [string first "  END pad" $bond_pad_view]
set pin_text [string range $bond_pad_view $pin_start $pin_end]
if {[regsub -all {RECT 0 0 70.0 70.0 ;} $pin_text {RECT 0 67.0 70.0 70.0 ;} pin_text] != 6} {
  error "bond pad view: not the six plates of 70 um expected"
}
set bond_pad_view [string replace $bond_pad_view $pin_start $pin_end $pin_text]
set channel [open $build/bondpad_70x70.lef w]
puts -nonewline $channel $bond_pad_view
close $channel
read_lef $build/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# The core is sized for 52% of the area that the SRAMs and their halos leave. The nine SRAMs
# of SLOTS = 6 with their 10 um halos take 0.89 mm2. The synthesized netlist has 1.22 mm2 of
# cells, and scan flops, tie cells, repair and spare groups bring that to about 1.52 mm2 after
# placement, which needs 1.52 / 0.52 = 2.92 mm2 beside the SRAMs. So the core takes 3.8 mm2,
# here 1,950 by 1,950 um. The SRAM column, about 1,670 um tall with its channels, stands at
# the south end, and the rows above it hold the register port.
#
# At eight slots the column of 11 SRAMs is 2,078 um tall, so it sets the height together with the
# rows above it. At six slots the placer puts about 0.27 mm2 of cells there, the labeler and the top of
# the line receiver, which fill 72 rows at 52%. With 25 rows the labeler spilled into the top bank
# channel and its nets wrapped round bank 7, for 580 tracks of overflow at global route against 141.
# So the core is 2,078 + 273 um tall. The 11 SRAMs with their halos take 1.11 mm2. The 1.36 mm2 of
# synthesized cells grow by 14.6 um2 for each of the 15,504 scan flops and 6.8% for tie cells,
# repair and spares, as at six slots, to about 1.69 mm2, which needs 3.25 mm2 beside the SRAMs. The
# core then takes 4.36 mm2, 1,855 by 2,351 um, which the derivative's settings give as CORE_WIDTH and
# CORE_HEIGHT.
set core_width 1950.0
set core_height 1950.0
if {[info exists ::env(CORE_WIDTH)]} {
  set core_width $::env(CORE_WIDTH)
}
if {[info exists ::env(CORE_HEIGHT)]} {
  set core_height $::env(CORE_HEIGHT)
}

# Pad ring depth
# Bond pads sit outside the pads, and the seal ring with its spacing takes 60 um at the
# die edge. Between the pads and the core, 55 um holds the core ring.
set seal_margin 60.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set ring_gap 55.0
set pad_row_offset [expr {$seal_margin + $bond_pad_size}]
set margin [expr {$pad_row_offset + $pad_depth + $ring_gap}]

# Outline on the site and track grid
set site_width 0.48
set row_height 3.78
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set die_width [expr {ceil($core_width + 2 * $core_x)}]
set die_height [expr {ceil($core_height + 2 * $core_y)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Signals stay below the supply layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Scan flops, before the power grid
source [file join [file dirname [info script]] scan.tcl]
replace_scan_flops

source [file join [file dirname [info script]] power.tcl]

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
