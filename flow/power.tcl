# Core ring and grid, fed from the supply pads alone

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The ring stands in the space between core and pads and takes the core supply pins of
# every pad, which carry the supply pads' current along the pad ring. TopMetal1 straps
# run north and TopMetal2 straps east over the Metal1 rails, also across the SRAM column,
# since the SRAMs block nothing above Metal4. The supply is fed at the edges alone, so
# the straps are wide, and each net takes a fifth of both top layers, which carry no
# signals. The two rings stand 5 um apart: a TopMetal2 line wider than 5 um, over a parallel run of
# more than 50 um, needs 5 um of space to its neighbour (the kit's design rules, TM2.bR).
define_pdn_grid -name core_grid -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 20.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch 50.0 -offset 15.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 15.0 \
  -extend_to_core_ring

# The stacked vias from the rails to TopMetal1 are four cuts wide, not the strap's width,
# so that they leave most vertical tracks under each strap free for signals
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Each SRAM brings VDD!, VDDARRAY! and VSS! up as Metal4 straps. Metal5 straps cross
# them and join the TopMetal1 straps above. Metal5 over the column also carries the
# signals that cross it, so the straps take a quarter of its tracks.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.5 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
