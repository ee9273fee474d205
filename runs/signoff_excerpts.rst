Sign-off excerpts
=================

Lines from the sign-off command in the release run of commit 83bacc1, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone whose build folder held both layouts (run record release_1_0).
Each block gives every check's line and the verdict, in the order the command printed them. The notes
under the lines are left out here and stand in each run's report.

``signoff run signoff/sdu_chip.toml --release``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    3 of 3 items passed, 85 s
  PASS  bench        16 of 16 items passed, 138 s
  PASS  structure    7 of 7 items passed, 160 s
  PASS  antenna      1 of 1 items passed, 250 s
  PASS  grid         11 of 11 items passed, 268 s
  PASS  coverage     3 of 3 items passed, 366 s
  PASS  equiv        6 of 6 items passed, 463 s
  PASS  parasitics   3 of 3 items passed, 554 s
  PASS  electrical   28 of 28 items passed, 557 s
  PASS  corners      15 of 15 items passed, 584 s
  PASS  slack        57 of 57 items passed, 584 s
  PASS  macros       15 of 15 items passed, 588 s
  PASS  mutants      2 of 2 items passed, 735 s
  PASS  crossings    15 of 15 items passed, 1010 s
  PASS  exceptions   3 of 3 items passed, 1121 s
  PASS  clocks       36 of 36 items passed, 1126 s
  PASS  constrained  26 of 26 items passed, 1127 s
  PASS  sdc          34 of 34 items passed, 1128 s
  PASS  gatesim      22 of 22 items passed, 1590 s
  PASS  power        5 of 5 items passed, 1881 s
  PASS  routing      6 of 6 items passed, 2133 s
  PASS  ir           2 of 2 items passed, 2217 s
  PASS  rtl          7 of 7 items passed, 2317 s
  PASS  drc          3 of 3 items passed, 3508 s
  PASS  lvs          27 of 27 items passed, 5026 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sdu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/sdu_chip_eco.toml --release``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 39 s
  PASS  placement    3 of 3 items passed, 87 s
  PASS  bench        16 of 16 items passed, 122 s
  PASS  structure    7 of 7 items passed, 147 s
  PASS  antenna      1 of 1 items passed, 240 s
  PASS  grid         11 of 11 items passed, 259 s
  PASS  macros       15 of 15 items passed, 442 s
  PASS  parasitics   3 of 3 items passed, 480 s
  PASS  electrical   28 of 28 items passed, 483 s
  PASS  equiv        6 of 6 items passed, 521 s
  PASS  corners      15 of 15 items passed, 522 s
  PASS  slack        57 of 57 items passed, 524 s
  PASS  coverage     3 of 3 items passed, 529 s
  PASS  mutants      2 of 2 items passed, 570 s
  PASS  exceptions   3 of 3 items passed, 964 s
  PASS  clocks       36 of 36 items passed, 968 s
  PASS  constrained  26 of 26 items passed, 970 s
  PASS  sdc          34 of 34 items passed, 970 s
  PASS  crossings    15 of 15 items passed, 1098 s
  PASS  frozen       11 of 11 items passed, 1207 s
  PASS  gatesim      22 of 22 items passed, 1406 s
  PASS  power        5 of 5 items passed, 1845 s
  PASS  routing      6 of 6 items passed, 2035 s
  PASS  ir           2 of 2 items passed, 2097 s
  PASS  rtl          7 of 7 items passed, 2118 s
  PASS  drc          3 of 3 items passed, 3136 s
  PASS  lvs          27 of 27 items passed, 4241 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sdu_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

The gate-level simulation of the synthesized and final netlists and every layout, timing and deck check
of the routed designs ran in both. A release of over 10,000 cells leaves out the kit's extra DRC rules,
which passed on both layouts in runs without ``--release``.
