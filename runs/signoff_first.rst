signoff_first: the first whole sign-off run
===========================================

We ran ``signoff run signoff/sdu_chip.toml`` whole, with 10 cores, on the layout built by commit
751a553 (build/pnr/final.def) and a GDS of it made by the GDS step's script as it stood before its
commit e2979d3 (the committed script draws the same kind of fill but is not byte for byte the one
that made this GDS). It took 70 minutes, 67 of them in DRC. The verdict was SIGNOFF FAIL: 27 checks
passed, and drc, slack and record failed. Every mode was timed at the slow, typical and fast
corners. There is one level, so the levels check had nothing to judge.

Lines from its report::

  PASS  bench        16 of 16 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 201 s
  PASS  mutants      2 of 2 items passed, 896 s
  PASS  gatesim      22 of 22 items passed, 738 s
  PASS  equiv        6 of 6 items passed, 172 s
  PASS  rtl          7 of 7 items passed, 1027 s
  PASS  crossings    15 of 15 items passed, 287 s
  PASS  routing      6 of 6 items passed, 822 s
  PASS  antenna      1 of 1 items passed, 116 s
  PASS  power        5 of 5 items passed, 725 s
  PASS  ir           2 of 2 items passed, 965 s
  PASS  lvs          27 of 27 items passed, 1595 s
  PASS  clocks       33 of 33 items passed, 386 s
  PASS  electrical   28 of 28 items passed, 257 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  slack        54 of 57 items passed, 277 s
          fail setup/func/slow_1p08V_125C: -0.006578 ns (at least 0), u_core.u_tree_engine.node_feature[1]$_DFFE_PP_/Q
               to u_core.u_tree_engine.u_tree_sram.u_macro/A_ADDR[6]; 1 of 28933 endpoints miss
          fail setup/bist/slow_1p08V_125C: -0.006578 ns, the same path
          fail hold/shift/fast_1p32V_m40C: -0.043203 ns (at least 0), pix_data[13] to
               u_core.u_line_rx.capture_data[13]$_DFF_P_/D; 10 of 42750 endpoints miss
  FAIL  drc          3 of 9 items passed, 4004 s
          fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
          fail rule/M2Fil.b: 101 of 'Min. Metal2:filler space = 0.42'
          fail rule/M2Fil.h: 8 of 'M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2
               chip area [%]: 25.00'
          fail rule/M3Fil.b: 139, rule/M4Fil.b: 28, rule/M5Fil.b: 12 of 'Min. MetalN:filler space = 0.42'
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sdu_chip: run once with --record, and commit it

The memory BIST runs of the bench passed on the final netlist in the gatesim check, from three random
starts and from all ones. Coverage of the whole bench was 99.3% of lines and 98.1% of branches.

=======================================  ====================  ======================================
figure                                   value                 limit
=======================================  ====================  ======================================
setup slack, func and bist, slow         -0.007 ns             0
setup slack, func and bist, typical      +0.47 ns              0
setup slack, func and bist, fast         +0.66 ns              0
setup slack, shift, all corners          0.00 ns               0
hold slack, func and bist, fast          +0.10 ns              0
hold slack, shift, fast                  -0.043 ns             0
hold slack, shift, typical               +0.04 ns              0
static IR drop                           0.56% (6.7 mV)        1.6% at the workload's power
power of the workload window             121.4 mW              none
router violations                        0                     0
wire length                              5.88 m                none
cell area                                1.61 mm2              none
synthesized cells                        74,029                96,000 (1.5 times 64,000)
=======================================  ====================  ======================================

Cause and fix
-------------

The two timing misses lie within 0.05 ns. The repair step extracts with the kit's nominal rules,
while sign-off reads the capacitance 12% higher at the slow corner and 12% lower at the fast one. The
tree SRAM's address path is the tree walk's one cycle of feature select and compare, and the pixel
inputs have a narrow window between their functional setup at 100 MHz and their hold in shift, where
the tester may change them at the clock edge and the clock reaches the capture registers 2.5 ns after
the pad. A second repair round on extracted wires ahead of decap (commit ec41f0e) brought the hold
miss to -0.005 ns at two inputs in a sign-off run of the slack check alone; the setup miss stayed at
-0.008 ns. An ECO round that aims at sign-off's own parasitics is next.

The DRC faults all lie in the GDS step's own fill. Fill squares of neighbouring tiles meet closer
than 0.42 um, and the Metal2 fill cannot reach the 35% global and 25% window densities between the
vertical Metal2 wires with 3 um squares on a 4.2 um pitch. Commit 7c2978b changed the step to whole
squares on one grid with a finer Metal2 fill, and on the routed layout of commit ec41f0e the kit's
deck in density-only mode then found no marker (Metal2 43.1% global); no sign-off DRC run has judged
that GDS yet. The front-end, well, back-end and antenna decks found nothing else. The kit's bond pad
against its I/O cell gave 822 Pad.fR markers, which the command notes and does not count.

The project's own scripts on the same layout, run with ``make``:

========================  ======================================================================
script                    result
========================  ======================================================================
check-supply              28 passed: drop 0.70% (VDD) and 0.40% (VSS) of 1.2 V at 1.25 times the
                          run's current, highest current density 20.8% of the LEF limit (Metal1)
check-cells               4 passed: decap 11.2% of standard-cell area, spares 1.04%, farthest cell
                          138.7 um from a spare group
scan-shift                the four chains pass on the netlist of commit ec41f0e's layout (3,450 and
                          3 times 3,451 flops), after the bench was moved to the tester's window
check-floorplan           6 passed on the placed design
reset-unknowns            passes on the RTL: no control output unknown in 100 cycles after reset
case targets              each own check failed on its bad input, as required
========================  ======================================================================

Not checked: crosstalk, the LEF58 enclosure rules that the router's checker skips, and the GDS of the
current GDS step in a sign-off DRC run.
