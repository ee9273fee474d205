s8_signoff_record2: the derivative's recorded whole run after the bench mend
===========================================================================

``make signoff-s8 SIGNOFF_FLAGS=--record`` at commit 20dc8a4, in the clone of release 1.1's call
(runs/release_1_1.rst), on the same build: the layout that release 1.1 signed off (final DEF sha256
622a3614). It is the whole run with the kit's extra DRC rules and ``--record``, after the bench mend of
63d73f7 that the first recorded run (runs/s8_signoff_record.rst) lacked. From 05:17 to 08:24 UTC; the
sign-off command used every core, beside two ``--only gatesim`` runs of four cores for the first hour
(runs/gatesim_1_0_bench.rst).

Verdict::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 398 s
  PASS  equiv        6 of 6 items passed, 486 s
  PASS  slack        57 of 57 items passed, 623 s
  PASS  mutants      2 of 2 items passed, 669 s
  PASS  crossings    15 of 15 items passed, 1082 s
  PASS  gatesim      24 of 24 items passed, 1682 s
  PASS  power        5 of 5 items passed, 1955 s
  PASS  ir           2 of 2 items passed, 2294 s
  PASS  routing      6 of 6 items passed, 2410 s
  PASS  rtl          7 of 7 items passed, 2758 s
  PASS  lvs          27 of 27 items passed, 5415 s
  PASS  drc          3 of 3 items passed, 9566 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 15 checks (lock, design, size, placement, structure, antenna, grid, macros, parasitics,
electrical, corners, exceptions, constrained, clocks, sdc) passed too. DRC ran 863 KLayout rules, the kit's
extra rules among them, and density; the extra rules took most of the run's time, in one thread. The figures
written to ``runs/signoff.csv`` equal those already there from the first recorded run, so the file did not
change. As in release 1.1's run: setup +0.008 ns (func and bist, slow), hold +0.101 ns (fast), IR 0.755%
VDD and 0.370% VSS, 0 antenna faults, 0 opens, shorts and router violations of 104,109 signal nets, power
141.8 mW on the workload at the typical corner (an estimate: zero-delay activity), 308 of 49,519 compare
points of the rtl check on 20,000 random cycles, mutants 28 of 30 and 19 of 20.

The own scripts and case targets that ``make signoff-s8`` runs after the command all passed, with the
figures of release 1.1's run: the floorplan check (utilization 52.2% of 3.247 mm2, no cell in the SRAM
halos, pin sides, 11 SRAMs oriented, routing layers, 4 chains of 3,877 flops with 8 lockup latches), reset
unknowns, scan shift (15,508 of 15,508 flops on chains), supply (drop 0.944% VDD and 0.462% VSS at 1.25
times, current density at most 54.1%), decap 11.18% and spares (109 groups, within 135.6 um, 1.10%), the
hand-off views' read-back and the pin list. Every case target caught its bad input: the floorplan
(flipped macro), reset unknowns, scan shift (link and enable), supply (hot, limit, row, failed), cells
(decap removed, spares removed, spares doubled), hand-off read-back (cut model) and pin list (swapped
pads). make ended without an error.

Not checked: the run judged the derivative alone; ``sdu_chip`` and ``sdu_chip_eco`` were not run whole.
