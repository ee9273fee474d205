Run table
=========

Runs of ``sdu_chip``, with scan flops stitched, the SDC's 5% derates and 0.22 ns setup uncertainty. The
placed runs are timed at the slow corner (slow_1p08V_125C) with ideal clocks and placement parasitics,
cts_groute on estimated wires, route_first with the router's own extraction, and signoff_first by the
sign-off command in every mode at every corner. WNS and hold are in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Utilization
     - Synthesized cells
   * - place_first
     - 339d256
     - placement
     - -0.56
     - -2.02
     - not run
     - 20,225 tracks in a trial global route
     - not run
     - 51.2%, core 2,200 x 2,158 um
     - 88,454 (SLOTS 8)
   * - place_slots6
     - 182b723
     - placement
     - -0.44
     - -0.44
     - not run
     - not run
     - not run
     - 52.4%, core 1,950 x 1,950 um
     - 74,083 (SLOTS 6)
   * - place_chain_order
     - 182b723 with the new chain order
     - placement
     - -0.74
     - -4.53
     - not run
     - not run
     - not run
     - 52.4%
     - 74,083
   * - place_bist_compare
     - 63d7d42
     - placement
     - +0.01
     - 0.00
     - not run
     - not run
     - not run
     - 52.4%, spares 1.16% of cell area
     - 74,301

   * - cts_groute
     - af5979f
     - clock tree, global route
     - +0.12 (global route), +0.04 (tree)
     - 0.00
     - +0.10 slow and +0.01 fast after the tree, -0.17 slow on global routes
     - 9,016 tracks on 3,167 edges
     - not run
     - 54.4% after hold repair
     - 74,301
   * - cts_groute, second section
     - 682073d with the new global route step
     - clock tree, global route
     - +0.07 (global route)
     - 0.00
     - +0.08 slow on global routes after repair there, fast not run
     - 2,504 tracks on 1,286 edges (Metal3 872, Metal5 1,150)
     - not run
     - 54.6% after hold repair
     - 74,301

   * - route_first
     - 768e7f6 (trials on the working tree before it)
     - detailed route, final DEF
     - -0.48 in the router's own timing (sort outputs, whose clock port it reads at 1.86 pF)
     - 0.00 besides the sort outputs
     - met at both corners in func, bist and shift (router's extraction)
     - 292 tracks at global route, 0 router markers
     - not run
     - 55.3%, decap 11.2%
     - 74,054
   * - signoff_first
     - 751a553, whole sign-off
     - GDS, whole sign-off
     - -0.007 (func and bist, slow)
     - -0.007
     - -0.043 (shift, fast, 10 endpoints)
     - 0 router violations
     - 289 fill markers (M2.j, M2Fil.h, M2Fil.b to M5Fil.b); LVS clean
     - 61.7% (command's utilisation with macros), cell area 1.61 mm2
     - 74,029

   * - signoff_second
     - 1939abd (timing ECO), GDS of 7c2978b, whole sign-off
     - GDS, whole sign-off
     - met
     - 0.00
     - -0.005 (shift, fast, 2 endpoints)
     - 0 router violations
     - 2,496 fill pieces off the 5 nm grid; density and fill spacing clean; LVS clean
     - cell area 1.63 mm2
     - 74,029
   * - correlation (r3)
     - 12364e3 RTL, repair on the slow corner's rules, kit bond pad view
     - final DEF, slack check
     - -0.558 (func and bist, slow, multiplier; 162 endpoints)
     - -34.79
     - +0.110
     - 0 router violations
     - not run
     - 55.9%
     - 74,135
   * - correlation (r4)
     - 3a74a3b
     - final DEF, slack check
     - met in every mode and corner
     - 0.00
     - +0.124
     - 289 tracks at global route, 0 router violations
     - not run
     - 55.9%, decap 11.2%
     - 74,135

   * - signoff_third
     - 975a31c, clean make signoff with --record
     - GDS, whole sign-off, own scripts
     - met in every mode and corner
     - 0.00
     - +0.124
     - 0 router violations
     - DRC clean, LVS clean; ir could not start (supply port strips), passes on 2a024c6
     - 55.9%, cell area 1.66 mm2
     - 74,135

   * - signoff_fourth
     - 775b960, clean make signoff with --record
     - GDS, whole sign-off, own scripts
     - met in every mode and corner, +0.021 ns (func, slow)
     - 0.00
     - +0.124
     - 0 router violations
     - SIGNOFF PASS: DRC clean, LVS clean, ir 0.545%
     - 55.9%, cell area 1.66 mm2
     - 74,135

   * - signoff_eco_first
     - 5934eae, make signoff-eco on the layout of 775b960
     - ECO layout, whole sign-off of sdu_chip_eco (stopped in DRC)
     - met in every mode and corner; the ECO path +1.018 ns at the stage
     - 0.00
     - met
     - 0 violations around the change
     - LVS clean, ir passed; DRC not ended, no verdict
     - unchanged (no cell added, removed or moved)
     - 74,360 (patched RTL)

   * - release_1_0
     - 83bacc1, clean make signoff with --release, both configurations
     - GDS of both layouts, both release sign-off runs, own scripts
     - met in every mode and corner, +0.021 ns (frozen) and +0.022 ns (ECO), func, slow
     - 0.00
     - +0.124 (frozen), +0.124 (ECO)
     - 0 router violations
     - SIGNOFF PASS for sdu_chip and SIGNOFF PASS for sdu_chip_eco; DRC (main rules), LVS clean in both
     - 55.9%, cell area 1.66 mm2, the same cells in both
     - 74,493 by the size check (ECO 74,360)
   * - s8_floorplan
     - bcdbfb9, derivative sdu_chip_s8, four outlines
     - global route
     - -0.21 (outline b) to -0.82
     - -0.39 (outline b)
     - +0.09 after repair
     - 141 (outline b) to 580 tracks
     - not run
     - 52.2% placed, core 1,855 x 2,351 um (outline b)
     - 81,254 (SLOTS 8)
   * - s8_route_first
     - f66e69c, derivative sdu_chip_s8
     - GDS; sign-off timing, routing and electrical checks only
     - met in every mode and corner, +0.008 ns (func and bist, slow)
     - 0.00
     - +0.101 (fast)
     - 568 tracks at global route, 0 router violations
     - not run
     - 55.7% after repairs, cell area 1.81 mm2
     - 81,169 by the size check
   * - s8_correlation
     - f66e69c's layout, derivative
     - layout steps' timing against sign-off's
     - steps minus sign-off -0.086 to +0.079 (setup, slow)
     - not run
     - steps up to 0.134 better (fast)
     - not run
     - not run
     - as s8_route_first
     - as s8_route_first
   * - s8_signoff_record
     - a9c6247, derivative, the layout of f66e69c
     - whole sign-off run with --record, own scripts and cases
     - met in every mode and corner, +0.008 ns (func and bist, slow)
     - 0.00
     - +0.101 (fast)
     - 0 router violations
     - SIGNOFF FAIL on gatesim alone (registers run on the final netlist); DRC with extra rules, LVS clean
     - 55.7% after repairs, cell area 1.81 mm2
     - 81,169 by the size check
   * - release_1_1_first
     - 384d3c2, derivative, rebuilt from a clean checkout
     - make release-s8: release 1.0's DEF hashes, whole sign-off run with --release, own scripts
     - met in every mode and corner, +0.008 ns (func and bist, slow)
     - 0.00
     - +0.101 (fast)
     - 0 router violations
     - SIGNOFF FAIL on lvs alone (extraction time-out); DRC (main rules) clean; 1.0 DEFs 1aefa161, 58032bd5
     - 55.7% after repairs, cell area 1.81 mm2
     - 81,169 by the size check
   * - release_1_1
     - d7c36f5, derivative, the layouts of release_1_1_first in the same clone
     - make release-s8: release 1.0's DEF hashes, whole sign-off run with --release, own scripts
     - met in every mode and corner, +0.008 ns (func and bist, slow)
     - 0.00
     - +0.101 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip_s8, release 1.1; DRC (main rules), LVS 27 of 27 clean; 1.0 DEFs 1aefa161, 58032bd5
     - 55.7% after repairs, cell area 1.81 mm2
     - 81,169 by the size check
   * - s8_signoff_record2
     - 20dc8a4, derivative, the layout of release_1_1
     - whole sign-off run with --record, own scripts and cases
     - met in every mode and corner, +0.008 ns (func and bist, slow)
     - 0.00
     - +0.101 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip_s8; DRC with extra rules, LVS 27 of 27 clean
     - 55.7% after repairs, cell area 1.81 mm2
     - 81,169 by the size check
   * - repairs_layouts
     - 0233267 (six slots and derivative), b137c9b (ECO); repaired sources
     - final DEF of each, sign-off --only slack,electrical, function checks at f6d0050
     - sdu_chip -0.034 ns (func and bist, slow, tree SRAM reads); sdu_chip_s8 0 ns
     - sdu_chip -0.055; sdu_chip_s8 0.00
     - +0.117 and +0.131 (fast)
     - 0 router violations
     - not run (no GDS); sdu_chip: slew of 2 pins over in shift
     - 57.5% and 56.1% after repairs
     - 74,802 and 81,979 by the synthesis count
   * - repairs_signoff
     - 07da47a (six slots, the layout of d64ac2d, and derivative), cc07b86 (ECO)
     - whole sign-off runs with --record, own scripts and cases
     - +0.106 ns sdu_chip, +0.052 ns sdu_chip_s8 (func and bist, slow)
     - 0.00
     - +0.117 and +0.131 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip, sdu_chip_eco and sdu_chip_s8; DRC (main rules), LVS clean
     - 52.9% and 52.5% placed
     - 74,856 and 82,033 by the size check
   * - spi_frame_repair
     - e3e1352 (six slots and derivative), 9ab478a (ECO); sources of 5f501bc
     - whole sign-off runs with --record, own scripts and cases
     - +0.084 ns sdu_chip, +0.009 ns sdu_chip_s8 (func and bist, slow)
     - 0.00
     - +0.105 and +0.116 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip, sdu_chip_eco and sdu_chip_s8; DRC (main rules), LVS clean
     - 52.9% and 52.4% placed
     - 74,972 and 81,958 by the size check
   * - frame_start_repair
     - 5ba370b (six slots and ECO), 20b4a37 (derivative); sources of b7a8271
     - whole sign-off runs with --record, own scripts and cases
     - +0.040 ns sdu_chip, +0.055 ns sdu_chip_s8 (func and bist, slow)
     - 0.00
     - +0.121 and +0.126 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip, sdu_chip_eco and sdu_chip_s8; DRC (main rules), LVS clean; the derivative's spare check failed (156.2 um)
     - 52.9% and 52.5% placed
     - 74,751 and 81,689 by the synthesis count
   * - s8_spare_reach
     - 917f6dc (derivative, the layout of 50960e2, spare reach sampled on every row)
     - whole sign-off run with --record, own scripts and cases
     - +0.005 ns sdu_chip_s8 (func and bist, slow)
     - 0.00
     - +0.043 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip_s8; DRC (main rules), LVS clean; spares within 136.5 um
     - 52.5% placed
     - 81,689 by the synthesis count
   * - ring_spacing
     - 2da22fd (all three products, the core ring's rings 5 um apart, new timing ECO lists)
     - whole sign-off runs with --record, own scripts and cases
     - +0.058 ns sdu_chip, +0.041 ns sdu_chip_s8 (func and bist, slow)
     - 0.00
     - +0.055 and +0.088 (fast)
     - 0 router violations
     - SIGNOFF PASS sdu_chip, sdu_chip_eco and sdu_chip_s8; DRC (main rules), LVS clean; no TM2.bR marker (own check)
     - 52.9% and 52.5% placed
     - 74,751 and 81,689 by the synthesis count

Each run that decided something has a record in this folder. The placed picture is ``layout_place.png``.
