release_1_1_first: the first release run of the derivative sdu_chip_s8
======================================================================

This run was meant to make release 1.1, the eight-slot derivative ``sdu_chip_s8`` at commit 384d3c2, from
one clean build: release 1.0's two final DEFs held to their sha256, then the derivative's whole sign-off
with ``signoff run --release`` and every own script with its case target. Every check passed but lvs, whose
layout extraction ran past its time-out, so release 1.1 is not made.

How it ran
----------

Commit e619a36 was cloned, with build/ linked to an empty cache folder. ``make handoff-eco-layout`` built
release 1.0 from nothing (synthesis, every layout step and the ECO's metal-only stage) in about 15 minutes.
At e874330 (only the bench and documents changed since), ``make s8-gds`` built the derivative from synthesis
to GDS in about 40 minutes, beside the derivative's recorded run. Its final DEF has sha256 622a3614, byte
for byte the DEF of the working build that runs/s8_signoff_record.rst judged. The clone was brought to
384d3c2, which adds the bench's scan probe (63d73f7) and the recorded figures of runs/s8_signoff_record.rst
and changes no input of any layout step, so make found every layout and GDS up to date, and ``make
release-s8`` ran. A first start inside the cache folder was stopped after a minute, since the sign-off
command found no locked limits to compare there (lock N/A), and the clone was moved beside the project's
checkout and started again.

Release 1.0's layouts, from ``make check-release-layouts`` and its case::

  PASS release build/pnr/final.def: build/pnr/final.def has release 1.0's sha256 1aefa161...
  PASS release build/pnr/eco/final.def: build/pnr/eco/final.def has release 1.0's sha256 58032bd5...
  check-release-layouts-case: the def_changed case was caught
  check-release-layouts-case: the eco_def_changed case was caught
  check-release-layouts-case: the def_missing case was caught
  check-release-layouts-case: the eco_def_missing case was caught

``signoff run signoff/sdu_chip_s8.toml --out build/s8/signoff --release``, on every core::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 168 s
  PASS  coverage     3 of 3 items passed, 418 s
  PASS  equiv        6 of 6 items passed, 470 s
  PASS  slack        57 of 57 items passed, 552 s
  PASS  mutants      2 of 2 items passed, 654 s
  PASS  crossings    15 of 15 items passed, 943 s
  PASS  gatesim      24 of 24 items passed, 1459 s
  PASS  power        5 of 5 items passed, 1769 s
  PASS  routing      6 of 6 items passed, 2104 s
  PASS  ir           2 of 2 items passed, 2110 s
  PASS  rtl          7 of 7 items passed, 2229 s
  PASS  drc          3 of 3 items passed, 3601 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  ERROR lvs          21 of 22 items passed, 5361 s
          error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL sdu_chip_s8 (not signed off): 29 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults

The gatesim check passed every run on the synthesized and final netlists from four starts, so the bench
mend of 63d73f7 holds on the final netlist. The record check found the run's 22 main figures within 2% of
those of runs/s8_signoff_record.rst.

Cause and fix
-------------

The extraction was on the top cell when it was stopped. The release used every core, and while the
extraction ran, the release's own DRC, the recorded run's own scripts and two simulations by hand shared
the machine. The same layout passed LVS (27 of 27 items) in the recorded run on 8 cores. Commit 20df212
sets ``patience = 5`` in the derivative's configuration, which gives every tool five times its base
time-out.

The own scripts of the call ran on the clean build after the sign-off run and all passed, as in the
recorded run: the floorplan check, reset unknowns, scan shift (4 chains of 3,877 flops), supply (drop and
current density), decap and spares, the hand-off views' read-back and the pin list, and every case target
caught its bad input. ``make release-s8`` therefore ended ``release-s8: FAIL`` on the sign-off verdict
alone. An ``signoff run --only lvs`` on the same build with patience 5 and 8 cores was started
after the release run, and its extraction was still reading the layout after 35 minutes, when the work
landed and the run was stopped. It gave no result.

Not checked
-----------

A release leaves out the kit's extra DRC rules on a design of over 10,000 cells. They passed on the same
layout in the recorded run. ``sdu_chip`` and ``sdu_chip_eco`` were not run again in this call; their
layouts were only compared with their sha256.
