Sign-off excerpts
=================

Lines from the sign-off command's reports, as the CI run of commit 2a4a60a printed them in a clean clone
(5 minutes 15 seconds on 15 cores; the lock check reads N/A there because the clone has no locked folder
beside it, and passes in the working checkout).

Function checks (``--only lock,design,bench,coverage,mutants``)::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 32 s
  PASS  coverage     3 of 3 items passed, 33 s
  PASS  mutants      2 of 2 items passed, 191 s

Bench figures from the same command on commit 63d7d42::

  figures: bench_line_cycles=64 bench_decision_cycles=60.66 bench_pulse_error_cycles=0.962
           bench_power_from_ns=71772 bench_power_to_ns=92203

Coverage, run on its own on commit 682073d::

  PASS  coverage     3 of 3 items passed, 39 s
          pass lines: 99.314 % (at least 90), 1738 of 1750 covered
          pass branches: 98.132 % (at least 90), 683 of 696 covered

Early sign-off on the placed DEF::

  PASS  constrained  26 of 26 items passed, 52 s
  PASS  exceptions   3 of 3 items passed, 52 s
  PASS  sdc          34 of 34 items passed, 52 s

Crossings and structure on the placed DEF of commit 63d7d42, before the lockup latches were listed::

  PASS  crossings    15 of 15 items passed, 41 s
  FAIL  structure    5 of 6 items passed, 18 s
          fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...

Not run yet: gate-level simulation, size, equivalence and RTL checks on a final netlist, every
layout, timing and deck check of a routed design, and a whole run.
