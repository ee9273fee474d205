release_1_0: the release run of 83bacc1
=======================================

Release 1.0 is commit 83bacc1. Its run covers both configurations, the frozen design ``sdu_chip`` and
the hand-off ECO ``sdu_chip_eco``, from an empty build folder, with ``signoff run --release`` on each and
every own script with its case target.

How it ran
----------

We cloned commit 639494a into an empty folder, linked build/ to an empty cache folder, and ran ``make
signoff SIGNOFF_FLAGS="--release --record"``. That call built everything from nothing: synthesis, every
layout step (the final DEF has sha256 1aefa161, the same as in the clean runs of 775b960), the GDS, the
ECO's patched sources, their synthesis, the metal-only stage and the ECO's GDS (final DEF sha256
58032bd5, final netlist 0e01ff0f). The sign-off command refused both of its runs at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares each configuration's main figures with ``runs/signoff.csv``, which then held no rows
for the ECO. The own scripts of that call ran on the new build and passed, but for the supply check and
its case, which need a sign-off run's files. The ECO's 18 figures were then written by a recorded
``--only`` run of its figure checks (lock, design, bench, size, placement, routing, power, slack,
exceptions, constrained, frozen, goals, all passing) on the ECO layout of the clean build of 5934eae,
whose final DEF and netlist have the same sha256 as this build's, and committed as 83bacc1. That commit
changes only ``runs/signoff.csv``.

The clone was brought to 83bacc1, and ``make signoff SIGNOFF_FLAGS=--release`` ran in it. Make found
every layout and GDS up to date, so the call ran the sign-off command with ``--release`` on both
configurations and every own script and case target on the build from nothing. Its verdicts::

  SIGNOFF PASS sdu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sdu_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

Lines from the reports
----------------------

``signoff run signoff/sdu_chip.toml --release``::

  PASS  bench        16 of 16 items passed, 138 s
  PASS  coverage     3 of 3 items passed, 366 s
  PASS  mutants      2 of 2 items passed, 735 s
  PASS  equiv        6 of 6 items passed, 463 s
  PASS  slack        57 of 57 items passed, 584 s
  PASS  gatesim      22 of 22 items passed, 1590 s
  PASS  power        5 of 5 items passed, 1881 s
  PASS  routing      6 of 6 items passed, 2133 s
  PASS  ir           2 of 2 items passed, 2217 s
  PASS  rtl          7 of 7 items passed, 2317 s
          note: not a full proof: 470 of 44156 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 3508 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 5026 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s

``signoff run signoff/sdu_chip_eco.toml --release``::

  PASS  bench        16 of 16 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 529 s
  PASS  mutants      2 of 2 items passed, 570 s
  PASS  equiv        6 of 6 items passed, 521 s
  PASS  slack        57 of 57 items passed, 524 s
  PASS  frozen       11 of 11 items passed, 1207 s
  PASS  gatesim      22 of 22 items passed, 1406 s
  PASS  power        5 of 5 items passed, 1845 s
  PASS  routing      6 of 6 items passed, 2035 s
  PASS  ir           2 of 2 items passed, 2097 s
  PASS  rtl          7 of 7 items passed, 2118 s
          note: not a full proof: 467 of 44156 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 3136 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 4241 s
  PASS  goals        12 of 12 items passed, 0 s
          cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 4 (at most 4)
  PASS  record       20 of 20 items passed, 0 s

The gatesim check of each run names the memory BIST runs on the final netlist, and passed them from
three random starts and from all ones::

  pass final/test=bist,sram_fault=tree,banks passes from seed1, seed2, seed3, ones
  pass final/test=bist,sram_coupling=tree passes from seed1, seed2, seed3, ones

The same two lines stand in both reports, for the frozen final netlist and for the ECO's.

Own scripts
-----------

===========================  ==================================================  ==================================================
Script                       Frozen layout                                       ECO layout
===========================  ==================================================  ==================================================
check-floorplan              6 of 6 passed; its case caught a flipped SRAM       not run (the same placement, frozen check)
reset-unknowns               passed; its fault case caught                       not run (RTL check)
scan-shift                   4 chains, 13,902 flops; both cases caught           4 chains, 13,902 flops of the ECO netlist
check-supply                 VDD 0.681%, VSS 0.403% at 1.25 times, Metal1        VDD 0.681%, VSS 0.403%, Metal1 40.5%, from the ECO run
                             40.5% of the LEF's limit; all four cases caught
check-cells                  decap 11.17%, spare distance 139.2 um, spare area   not run (no cell added, removed or moved)
                             1.02%; three cases caught
handoff                      every view read back; its case caught               every view of the ECO layout read back
check-pin-list               passed; its case caught                             not run (the same pads)
check-xor                    (reference)                                         20 layers identical, 46 empty in both
check-xor-case               (reference)                                         caught a moved cell, an added Activ shape and a missing file
===========================  ==================================================  ==================================================

The kit's extra DRC rules
-------------------------

A release of over 10,000 cells leaves out the kit's extra DRC rules. They passed on the frozen layout in
the whole run signoff_fourth (the same final DEF), and on the ECO layout in ``signoff run
signoff/sdu_chip_eco.toml --only drc`` on the ECO GDS of the clean build of 5934eae, the same layout as
this build's::

  PASS  drc          3 of 3 items passed, 8851 s
        (deck: ran 863 KLayout rules, density)

against 591 rules in the release runs.

What was not checked
--------------------

The sign-off runs list what they leave out in their notes, and these stand for both layouts: the SRAMs,
pads, pad fillers and bond pads are black boxes to DRC, and 822 markers where a bond pad meets its I/O
cell are not counted; antenna rules are not checked on the inputs of the bond pads and output pads, whose
LEF has no gate area; the rtl check leaves 470 compare points (467 in the ECO) to 20,000 random cycles;
equivalence compares with ``scan_en`` low and does not compare ``scan_out``; power has no glitch power;
the drop analysis leaves out the pads' own current and is static; crossings checks structure, and Gray
coding and pulse widths are left to the bench.

==============================  ==========================  ==========================  ==========================
Item                            signoff_fourth (775b960)    release, frozen (83bacc1)   release, ECO (83bacc1)
==============================  ==========================  ==========================  ==========================
verdict                         PASS                        PASS (--release)            PASS (--release)
setup, worst of func and bist   +0.021 ns (slow)            +0.021 ns (slow)            +0.022 ns (slow)
hold, worst                     +0.124 ns                   +0.124 ns                   +0.124 ns
DRC                             clean, extra rules too      clean, main rules           clean, main rules
LVS                             clean                       clean                       clean
IR drop, worst rail             0.545% (VDD)                0.545% (VDD)                0.545% (VDD)
power on the workload           125.8 mW                    125.8 mW                    125.8 mW
==============================  ==========================  ==========================  ==========================
