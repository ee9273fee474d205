release_1_1: release 1.1, the derivative sdu_chip_s8
====================================================

Release 1.1 is commit d7c36f5: the eight-slot derivative ``sdu_chip_s8``, built with the define ``SDU_S8``
from the sources of release 1.0. ``make release-s8`` at that commit held release 1.0's two final DEFs to
their sha256, ran the derivative's whole sign-off with ``signoff run --release`` and every own script with
its case target, and ended ``release-s8: PASS``::

  SIGNOFF PASS sdu_chip_s8: 30 passed; not applicable: frozen, rebuilt, levels, faults

How it ran
----------

The clone of the first release call (runs/release_1_1_first.rst) was used again: a clone of e619a36 beside
the project's checkout, with build/ linked to a cache folder that started empty, in which ``make
handoff-eco-layout`` built release 1.0 from synthesis to the ECO's final DEF and ``make s8-gds`` built the
derivative from synthesis to GDS. The clone was brought to d7c36f5 with ``git pull``. From 384d3c2, whose
release call made those layouts, to d7c36f5 only the README, three records in runs/ and the derivative's
sign-off configuration changed (``patience = 5``, 20df212), and none of them is an input of a layout step,
so make found every layout up to date. The derivative's final DEF has sha256 622a3614, the DEF of the
recorded run (runs/s8_signoff_record.rst). Nothing else ran on the machine during the call, which took
about 1 hour 54 minutes (03:19 to 05:12 UTC), and the sign-off command used every core.

Release 1.0's layouts, from ``make check-release-layouts`` and its case::

  PASS release build/pnr/final.def: build/pnr/final.def has release 1.0's sha256 1aefa161...
  PASS release build/pnr/eco/final.def: build/pnr/eco/final.def has release 1.0's sha256 58032bd5...
  check-release-layouts-case: the def_changed case was caught
  check-release-layouts-case: the eco_def_changed case was caught
  check-release-layouts-case: the def_missing case was caught
  check-release-layouts-case: the eco_def_missing case was caught

``signoff run signoff/sdu_chip_s8.toml --out build/s8/signoff --release``, excerpt (the
other 14 checks, design, size, placement, structure, antenna, grid, macros, parasitics, electrical,
corners, exceptions, constrained, clocks and sdc, passed too)::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 109 s
  PASS  coverage     3 of 3 items passed, 310 s
  PASS  equiv        6 of 6 items passed, 387 s
  PASS  slack        57 of 57 items passed, 514 s
  PASS  mutants      2 of 2 items passed, 587 s
  PASS  crossings    15 of 15 items passed, 786 s
  PASS  gatesim      24 of 24 items passed, 1370 s
  PASS  power        5 of 5 items passed, 1610 s
  PASS  ir           2 of 2 items passed, 1970 s
  PASS  routing      6 of 6 items passed, 2127 s
  PASS  rtl          7 of 7 items passed, 2387 s
  PASS  drc          3 of 3 items passed, 3287 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 4458 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS sdu_chip_s8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of this run
-------------------

- Timing, with scan flops, the SDC's derates and uncertainty: setup +0.008 ns at the slow corner in func and
  bist (tree SRAM read data to a walker's node threshold), shift 0 ns (scan_in[0] to the first lockup
  latch, judged with scan_in held by case analysis); hold +0.101 ns at the fast corner (crop write data
  into bank 6).
- IR drop (sign-off, static, pads as sources): 0.755% on VDD and 0.370% on VSS, at most 1.6%.
- LVS: 241,636 instances, 105,530 nets and 56 ports compared, 0 opens and 0 shorts.
- DRC: 591 rules of the kit's main deck and density, no marker counted.
- gatesim: all twelve bench runs on the synthesized and the final netlist, from three random starts and
  from all ones.
- Coverage 99.23% of lines, 98.09% of branches; mutants 28 of 30 (all) and 19 of 20 (control), the
  survivors as in the README's open list.
- Equivalence: 308 of 49,519 compare points rest on 20,000 random cycles in this run's rtl check (680 in
  the recorded run, whose random draw differed).
- Goals: die 2,586 by 3,085 um, core 1,855.2 by 2,351.2 um, line rate 64 cycles, decision latency at most
  65.04 cycles, no closure dropped.
- The record check found all 22 main figures equal to those of ``runs/signoff.csv``, which holds the
  recorded run of a9c6247 on the same layout.

Own scripts, after the sign-off run, on the same build: the floorplan check (52.2% of 3.247 mm2, 0 cells in
the SRAM halos, pin sides, 11 SRAMs oriented, no signal wire above Metal5, 4 chains of 3,877 scan flops
with 8 lockup latches), reset unknowns (no control output unknown 100 cycles after reset), scan shift
(15,508 flops on 4 chains), supply at 1.25 times the run's current (drop 0.944% VDD and 0.462% VSS,
current density at most 54.1% of the LEF's limit, on Metal1), decap 11.18% of standard-cell area, 109 spare
groups within 135.6 um of every flop and 1.10% of cell area, the hand-off views read back (LEF of 56 pins,
Liberty and SPEF at each corner, netlist of 104,727 cells, SDC of each mode) and the pin list
(doc/pinlist_s8.rst). Each case target caught its bad input: the floorplan, reset unknowns, scan shift
(link and enable faults), supply (hot, limit, row and failed-run cases), decap and spares (three cases),
the hand-off read-back (cut model) and the pin list (swapped pads).

Not checked
-----------

A release leaves out the kit's extra DRC rules on a design of over 10,000 cells. They passed on the same
layout in the recorded run of a9c6247. Power (141.8 mW) rests on activity from a run without cell delays
at the typical corner and is an estimate. The layouts of ``sdu_chip`` and ``sdu_chip_eco`` were only
compared with their sha256 in this call; they were not signed off again in it.
