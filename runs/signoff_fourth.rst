signoff_fourth: the clean make signoff of 775b960
=================================================

We cloned commit 775b960 into an empty folder, linked build/ to an empty cache folder, and ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, every layout step and the GDS step from nothing,
then the whole ``signoff run signoff/sdu_chip.toml --record`` and every own script with its case
target. Commit 775b960 holds the layout change of 2a024c6 (supply ports over their whole bond pads).

The first sign-off run of that call did not finish. A dry run of ``make -n signoff-eco`` in the work
tree executed that target's recipe, since make runs every recipe line that calls ``$(MAKE)`` even under
``-n``, and so started a second whole sign-off beside the first. Memory ran out, and the kernel ended
the first run's main process 1,566 s in, after the power check. Both runs were stopped. We then ran
``make signoff SIGNOFF_FLAGS=--record`` again in the same clone. Make found synthesis, layout and GDS up
to date (the final DEF of the build from nothing has sha256 1aefa161), so the second call ran the
sign-off command and the own scripts on that build. Its verdict::

  SIGNOFF PASS sdu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from its report::

  PASS  bench        16 of 16 items passed, 113 s
  PASS  coverage     3 of 3 items passed, 318 s
  PASS  mutants      2 of 2 items passed, 604 s
  PASS  gatesim      22 of 22 items passed, 1218 s
  PASS  equiv        6 of 6 items passed, 382 s
  PASS  rtl          7 of 7 items passed, 1807 s
          note: not a full proof: 470 of 44156 compare points rest on 20000 random cycles
  PASS  crossings    15 of 15 items passed, 933 s
  PASS  slack        57 of 57 items passed, 442 s
  PASS  power        5 of 5 items passed, 1465 s
  PASS  ir           2 of 2 items passed, 1771 s
  PASS  routing      6 of 6 items passed, 1896 s
  PASS  lvs          27 of 27 items passed, 4042 s
  PASS  drc          3 of 3 items passed, 8297 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_line_cycles=63.99 bench_decision_cycles=60.66 bench_pulse_error_cycles=0.962
           synth_cells=74493 power_mw=125.77 setup_slack_ns=0 hold_slack_ns=0.12381

The 18 figures it wrote equal those of signoff_third, so runs/signoff.csv did not change. The gatesim
check passed every bench run, the memory BIST runs ``bist +sram_fault=tree,banks`` and ``bist
+sram_coupling=tree`` among them, on the synthesized and the final netlist, from three random starts
and from all ones. DRC took 8,297 s here against 5,699 s in signoff_third, because a ``--only gatesim``
run and bench runs shared the machine with it.

Own scripts
-----------

After the sign-off command the same call ran every own script and case target of ``SIGNOFF_CHECKS``:
check-floorplan (6 of 6), reset-unknowns, scan-shift (four chains of 3,475 and 3,476 flops), check-supply
(VDD 0.681% and VSS 0.403% of drop at 1.25 times the current, at most 40.5% of the LEF's limit on
Metal1), check-cells, handoff with its read-back, check-pin-list, and the case target of each.
The results of each are in the table of the README, section Targets and results.

Cause and fix
-------------

The ir check of signoff_third could not start, since the supply ports had become 3 um strips. With the
ports over their whole bond pads it passes, and every other check passes as before, so the frozen design
is signed off at this commit. The own supply check of this call still read the drop files without the
run's verdict; commit 5934eae makes it refuse the files of a run whose ir check did not pass.

==============================  ==========================  ==========================
Item                            signoff_third (975a31c)     signoff_fourth (775b960)
==============================  ==========================  ==========================
verdict                         FAIL (ir)                   PASS
setup, worst                    met, no ECO edit            +0.021 ns (func, slow)
hold, worst                     +0.124 ns                   +0.124 ns
DRC                             clean                       clean
LVS                             clean                       clean
IR drop, worst rail             analysis could not start    0.545% (VDD), limit 1.6%
==============================  ==========================  ==========================
