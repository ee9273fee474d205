s8_route_first: the derivative routed and timed by the sign-off command
========================================================================

The derivative sdu_chip_s8 at commit f66e69c (the RTL of commit 1588537, with the sort output registers fed
from a pulse level register) went through every layout step of the released flow on 8 threads in about 25
minutes: synthesis (81,115 cells, 15,508 registers), floorplan at the outline of runs/s8_floorplan.rst,
placement, clock trees, global route, detailed routing, the second repair, decap and fillers, the timing ECO
step (no swaps) and the GDS with seal ring and fill (13 minutes).

This run's placement differed from trial b's. Placed WNS was -0.97 ns and global route overflowed 568 tracks
on 378 gcell edges, against 141 in the trial, yet the router finished with no violation and no antenna fault.
The last path at the clock tree was the sort output pad itself (-0.46 ns: 1.74 ns of branch delay, the
register's Q into a 0.18 pF wire and the 30 mA pad into 10 pF), which the repair on extracted wires closed.

The sign-off command was then run on the final DEF, not the whole configuration:
``signoff run signoff/sdu_chip_s8.toml --only
lock,design,size,placement,routing,parasitics,corners,slack,electrical,clocks,exceptions,constrained,sdc,goals
-j 6``. Its lines::

  PASS  size         2 of 2 items passed, 23 s
  PASS  placement    3 of 3 items passed, 50 s
  PASS  parasitics   3 of 3 items passed, 748 s
  PASS  electrical   28 of 28 items passed, 749 s
  PASS  slack        57 of 57 items passed, 756 s
  PASS  corners      15 of 15 items passed, 756 s
  PASS  routing      6 of 6 items passed, 1349 s
  PASS  clocks       36 of 36 items passed, 1401 s
  PASS  exceptions   3 of 3 items passed, 1401 s
  PASS  constrained  26 of 26 items passed, 1401 s
  PASS  sdc          34 of 34 items passed, 1401 s
  FAIL  goals        (the four bench goals have no figure in a run without the bench)

=====================================  ==================  ====================
figure                                 release 1.0         this run
=====================================  ==================  ====================
synthesized cells (size check)         74,493              81,169
placed cells                           96,670              104,648
setup, func and bist, slow corner      +0.021 ns           +0.008 ns
setup, shift                           0 ns                0 ns
hold, worst mode and corner            +0.124 ns           +0.101 ns (fast)
router violations                      0                   0
core, die                              1,950 x 1,947 um,   1,855 x 2,351 um,
                                       2,681 x 2,681 um    2,586 x 3,085 um
=====================================  ==================  ====================

Not run on this layout: the bench, coverage, mutants and gatesim (the bench runs on the RTL in other runs),
equivalence, the rtl and structure checks, crossings, the power grid, IR drop, power, antenna, DRC and LVS,
and the project's own scripts (scan shift, supply, cells, hand-off views). So this layout is not signed off.
The setup margin of 8 ps leaves the whole run's slack check no room for any difference.
