s8_signoff_record: the derivative's first whole sign-off run, recorded
======================================================================

``make signoff-s8 SIGNOFF_FLAGS='--record -j 8'`` at commit a9c6247, in the working build folder whose
derivative layout came from commit f66e69c's flow (the layout of runs/s8_route_first.rst; a clean build of
the same sources later gave the same final DEF, sha256 622a3614). The sign-off command ran every check on
8 cores in 2 hours 52 minutes, the kit's extra DRC rules being the longest (2 hours 51 minutes), and wrote
its 20 figures to ``runs/signoff.csv``. Its verdict::

  SIGNOFF FAIL sdu_chip_s8 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

The one failure::

  FAIL  gatesim      23 of 24 items passed, 4533 s
        fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR [registers] at
        430229.477 ns: ebus_valid fell inside a record after 4 bytes

Cause: the registers run's record queue case (added in commit 10cddb2 and widened in 5e4578b) enters test
mode with scan_en high for two cycles, to show that scan_en opens the record queue's clock gates. In the RTL
and the synthesized netlist that is all scan_en does. In the final netlist scan_en makes every flop take its
scan input, so two cycles of it shifted the whole chip's state and the east bus left a record after four
bytes. The case was judged only on the RTL before this run. Commit 63d73f7 mends the bench: the registers
run first probes for scan chains (8,000 cycles of ones on scan_in with scan_en high in test mode, then a
reset as at power-up) and leaves the case out, with a note, where the chains shift. The same failure would
show in a whole run of ``sdu_chip``, whose bench is the same; no whole run of ``sdu_chip`` has been made
since.

Lines of the checks that decide the derivative's layout (each passed)::

  PASS  slack        57 of 57 items passed        setup/func/slow +0.008 ns (tree SRAM A_DOUT[23] to a walker's
                                                  node_threshold[7]); hold +0.101 ns (fast); shift setup 0 ns
  PASS  ir           2 of 2 items passed          drop/VDD 0.755% (at most 1.6), drop/VSS 0.370%
  PASS  power        5 of 5 items passed          141.8 mW on test=workload, func, typ_1p20V_25C, 100% annotated
  PASS  drc          3 of 3 items passed          863 KLayout rules and density, with the kit's extra rules
  PASS  lvs          27 of 27 items passed
  PASS  antenna      1 of 1 items passed          0 nets break an antenna rule
  PASS  routing      6 of 6 items passed          0 opens, 0 shorts, 0 violations of 104,109 signal nets
  PASS  equiv        6 of 6 items passed          final netlist against the synthesized one, all proved
  PASS  rtl          7 of 7 items passed          680 of 49,519 compare points rest on 20,000 random cycles
  PASS  mutants      2 of 2 items passed          28 of 30 and 19 of 20
  PASS  goals        8 of 8 items passed          closure drops 0, decision latency at most 65.04 cycles,
                                                  pulse error at most 0.991 cycles, outline as in its configuration

The project's own scripts and case targets that ``make signoff-s8`` runs after the command
(``SIGNOFF_CHECKS``), on the same layout, all passing::

  check-floorplan       6 passed, 0 failed: utilization 52.2% of 3.247 mm2, no cell in the halos of
                        the 11 SRAMs, pin sides, macro orientation, routing layers, chains 4 x 3,877
  reset-unknowns        PASS: no control output unknown in 100 cycles after reset
  scan-shift            PASS: chains 0 to 3 of 3,877 flops each, 15,508 of 15,508 flops on chains
  check-supply          28 passed, 0 failed: drop/VDD 0.944% and drop/VSS 0.462% of 1.2 V at 1.25 times
                        the run's current; worst current density 54.1% of the limit (VDD Metal1)
  check-cells           4 passed, 0 failed: decap 11.18% of standard-cell area, 109 spare groups,
                        every cell within 135.6 um of one, spares 1.10% of cell area
  handoff               every view read back: LEF 56 pins, 2,586 by 3,085 um; Liberty at the three
                        corners; netlist of 104,727 cells; SDC of the three modes; SPEF at three corners
  check-pin-list        PASS: doc/pinlist_s8.rst matches the final DEF
  case targets          check-floorplan-case, reset-unknowns-fault, scan-shift-case (link and enable
                        faults), check-supply-case (hot, limit, row, failed), check-cells-case
                        (decap_removed, spares_removed, spares_doubled), check-handoff-case (cut model),
                        check-pin-list-case (swapped pads): each bad input was caught

Not judged by this run: the gatesim runs on the final netlist with the mended bench (the release run of
runs/release_1_1.rst runs them).
