signoff_eco_first: the first whole run of the hand-off ECO's configuration
=========================================================================

We cloned commit 5934eae into a folder of its own and gave it a build folder holding the frozen
design's synthesis and layout from the clean run of 775b960 (runs/signoff_fourth.rst) and the ECO's
patched sources, synthesis, layout and GDS, which ``make handoff-eco`` had made from the same layout
with the same ECO files. In that clone ``make signoff-eco SIGNOFF_FLAGS=--record
SIGNOFF_ECO_CHECKS=check-supply`` found the ECO up to date and ran ``signoff run
signoff/sdu_chip_eco.toml --record``. The other own checks of the ECO, which do not read the run's
files, ran beside it in the same clone with the ECO layout's variables: check-xor, check-xor-case,
scan-shift and handoff.

The ECO stage
-------------

On the layout of 775b960 the stage took spare group spare_23, 179 um from the farthest pin it joins,
and wired its AO21 as fire_mask[3] OR fire_doublet into the sort_out[3] register and its loads. It
rerouted exactly the four nets that the change touches (fire_mask[3], fire_doublet, the AO21's output
and the spare group's tie net), found no rule violation around the change, and timed the new path at
+1.018 ns of setup and +0.310 ns of hold on nominal wires.

Lines from the sign-off report::

  PASS  bench        16 of 16 items passed, 101 s
  PASS  coverage     3 of 3 items passed, 506 s
  PASS  mutants      2 of 2 items passed, 574 s
  PASS  gatesim      22 of 22 items passed, 1223 s
  PASS  equiv        6 of 6 items passed, 499 s
  PASS  frozen       11 of 11 items passed, 1010 s
  PASS  crossings    15 of 15 items passed, 1017 s
  PASS  slack        57 of 57 items passed, 505 s
  PASS  power        5 of 5 items passed, 1675 s
  PASS  ir           2 of 2 items passed, 1950 s
  PASS  rtl          7 of 7 items passed, 2039 s
          note: not a full proof: 467 of 44156 compare points rest on 20000 random cycles
  PASS  routing      6 of 6 items passed, 1919 s
  PASS  lvs          27 of 27 items passed, 4318 s

The gatesim check ran the patched bench, the memory BIST runs among them, on the ECO's synthesized
netlist and on its final netlist (the ECO stage's output), from three random starts and from all ones.
The mutants check on the patched RTL left the same four survivors as the frozen design (cycle counter
bit 23, a clock gate's test enable, a crop bank's BIST clock, the tree SRAM's read enable during writes)
and caught every mutant in control logic.

Own checks: check-xor passed over the 20 populated layers below Metal1 (46 more empty in both), and
check-xor-case caught a cell moved by a site, an added Activ shape and a missing file. scan-shift passed
on the ECO netlist (13,902 flops on four chains), and the hand-off views of the ECO layout read back.

The run gave no verdict. Every check that ended passed, but the DRC check's longest deck had run 95
minutes when the session had to land, and the run was stopped with it, so drc, goals and the record of
the ECO's figures are missing, as is the supply check on the run's drop files. The next whole run of
this configuration is the release run of ``make signoff``.
