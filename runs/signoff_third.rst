signoff_third: the clean make signoff of 975a31c
================================================

We cloned commit 975a31c into an empty folder, linked build/ to an empty cache folder, and ran
``make signoff SIGNOFF_FLAGS=--record`` with THREADS=8: synthesis, every layout step, the GDS step,
the whole ``signoff run signoff/sdu_chip.toml --record``, then every own script and its case
target. It took 120 minutes; DRC, the longest check, ran 95 minutes beside the others. The
verdict was::

  SIGNOFF FAIL sdu_chip (not signed off): 28 passed; failed: ir; not applicable: frozen, rebuilt,
  levels, faults, record

Lines from its report::

  PASS  bench        16 of 16 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 245 s
  PASS  mutants      2 of 2 items passed, 393 s
  PASS  gatesim      22 of 22 items passed, 654 s
  PASS  equiv        6 of 6 items passed, 263 s
  PASS  rtl          7 of 7 items passed, 1237 s
          note: not a full proof: 470 of 44156 compare points rest on 20000 random cycles
  PASS  crossings    15 of 15 items passed, 486 s
  PASS  slack        57 of 57 items passed, 293 s
  PASS  clocks       36 of 36 items passed, 528 s
  PASS  power        5 of 5 items passed, 902 s
  ERROR ir           0 of 2 items passed, 1115 s
          error drop/VDD: the solver found no node under the sources of VDD and made up its own;
               give power.sources on its straps
  PASS  routing      6 of 6 items passed, 1149 s
  PASS  lvs          27 of 27 items passed, 2545 s
  PASS  drc          3 of 3 items passed, 5699 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_line_cycles=63.99 bench_decision_cycles=60.66 bench_pulse_error_cycles=0.962
           synth_cells=74493 power_mw=125.77 setup_slack_ns=0 hold_slack_ns=0.12381

Every own script passed, and every case target caught its bad input: check-floorplan (6 of 6),
reset-unknowns, scan-shift (four chains of 3,475 and 3,476 flops), check-supply, check-cells
(decap 11.17%, spare distance 139.2 um, spare area 1.02%), handoff with its read-back, check-pin-list,
and the cases of each.

Cause and fix
-------------

DRC and LVS are clean: the fill of 975a31c closed the off-grid markers of signoff_second, and the
kit's density deck had passed it beforehand. Setup and hold met in every mode and corner, shift
included, so the test clock change and the repair at the slow corner's capacitance
(runs/correlation.rst) closed timing without an ECO edit.

The drop analysis could not start. The bond pad view that the layout steps read since 3a74a3b has a
3 um contact strip as its pin, and the pad placer draws each supply port on its bond pad's pin, so the
supply ports became 3 um strips on TopMetal2 with no grid node under them. Commit 2a024c6 draws every
supply port over its whole bond pad on TopMetal2 again. On that layout (same flow, otherwise the same
steps) ``signoff run --only slack,electrical,ir,grid,routing`` passed all five; ir reads 0.545% of drop at
the run's power, and the own supply check reads 0.681% for VDD and 0.403% for VSS at 1.25 times the
current, with at most 40.5% of the LEF's current limit (Metal1). That layout has not had a whole run.

The own supply check passed on the clean run's drop files, although sign-off's analysis behind them
had made up its own sources; its figures there (0.096%) are not taken as results. This is a weakness
of the check, which reads the files and not the sign-off verdict.

==============================  ==========================  ==========================
Item                            signoff_second (1939abd)    signoff_third (975a31c)
==============================  ==========================  ==========================
setup                           met                         met, no ECO edit
hold, worst                     -0.005 ns (shift, fast)     +0.124 ns
DRC                             2,496 fill off the grid     clean
LVS                             clean                       clean
IR drop                         0.56%                       error (supply pins); 0.545% on 2a024c6
==============================  ==========================  ==========================
