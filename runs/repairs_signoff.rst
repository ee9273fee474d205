Recorded whole runs of the repaired sources
===========================================

The three products laid out again after the repairs that followed release 1.1 (runs/repairs_layouts.rst),
each judged by a whole run of the sign-off command with ``--record`` and by the project's own scripts and
case targets, one sign-off run at a time, in the project's checkout with ``build/`` linked to a cache
folder. The configurations leave out the kit's extra DRC rules (4754ffe), as a release of over 10,000 cells
does; no ``--release`` run was made.

sdu_chip
--------

The layout of d64ac2d: the layout of 0233267 with the timing ECO step's list of that commit, which takes
out the tree SRAM's own clock leaf (``clkbuf_leaf_34__000612_``, a buf_1) and puts a buf_4 after
``_089684_``. Final DEF sha256 afc40df9; the step rebuilt it byte for byte from the committed list. Before
the edits, ``signoff run --only slack,electrical`` on the layout of 0233267 failed setup by 0.034 ns (tree
SRAM ``A_DOUT[17]`` to ``tree_read_data[17]``; the SRAM clocked 5.41 ns after the pad, the register
4.59 ns) and slew on two pins of one 330 um net (2.518 ns against 2.507 ns). A first list that sized three
buffers of the SRAM's clock branch instead was judged the same way: the branch's nets were routed again
longer, setup stayed at -0.037 ns and a crop bank's read data pin came to 72 fF against 64, so it was not
kept. With the list of d64ac2d ``--only slack,electrical`` passed (setup +0.106 ns), and an ``--only`` run
of 16 other checks beside the derivative's whole run passed 15 of them; its goals check had no bench
figures to judge, since the bench was not in that run.

``signoff run signoff/sdu_chip.toml --record`` at 07da47a, from 00:59 to 01:51 UTC, after the derivative's
run. Verdict::

  signoff 1.6d: sdu_chip (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 374 s
  PASS  electrical   28 of 28 items passed, 385 s
  PASS  coverage     3 of 3 items passed, 387 s
  PASS  slack        57 of 57 items passed, 402 s
  PASS  crossings    15 of 15 items passed, 873 s
  PASS  mutants      2 of 2 items passed, 881 s
  PASS  gatesim      24 of 24 items passed, 1192 s
  PASS  power        5 of 5 items passed, 1487 s
  PASS  ir           2 of 2 items passed, 1743 s
  PASS  routing      6 of 6 items passed, 1837 s
  PASS  rtl          7 of 7 items passed, 1962 s
  PASS  drc          3 of 3 items passed, 3014 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3105 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 14 checks (lock, design, size, placement, structure, antenna, grid, parasitics, macros, corners,
exceptions, constrained, clocks, sdc) passed too. Figures of the run:

- Timing, with scan flops, the SDC's derates and uncertainty: setup +0.106 ns at the slow corner in func
  and bist (tree SRAM ``A_DOUT[17]`` to ``tree_read_data[17]``), shift 0 ns (``scan_in[0]`` to the first
  lockup latch, judged with ``scan_in`` held by case analysis); hold +0.117 ns at the fast corner (BIST
  write data into crop bank 2).
- IR drop (static, pads as sources): 0.544% on VDD and 0.332% on VSS, at most 1.6%.
- DRC: 591 rules of the kit's main deck and density, no marker counted; the extra rules were not run.
- LVS: 217,390 instances, 97,350 nets and 56 ports compared, 0 opens and 0 shorts.
- Routing: 0 opens, shorts and violations on 96,150 signal nets; 0 antenna faults.
- Power 128.7 mW on the workload at the typical corner (an estimate: zero-delay activity).
- Coverage 99.33% of lines and 98.17% of branches; mutants 27 of 30 and 19 of 20, the survivors cycle
  counter bit 23, crop bank 5's BIST clock inverted, the tree SRAM's read enable during writes and, in
  control logic, ``head_mxy_1``.
- Equivalence: 575 of 44,234 compare points rest on 20,000 random cycles (the rtl check's note).
- Goals: die 2,681 by 2,681 um, core 1,950.2 by 1,946.7 um, line rate 63.99 cycles, decision latency at
  most 61.39 cycles, pulse error at most 0.999 cycle; 74,856 synthesized and 96,617 placed cells.

The own scripts and case targets of ``make signoff`` were run one by one with make beside the sign-off run
(at 96cc674, which adds the pulse window and its case to the list), and passed except where noted: the
floorplan check (utilization 52.9% of 2.905 mm2 placed, no cell in the SRAM halos, pin sides, 9 SRAMs
oriented, routing layers, chains of 3,481 and 3,482 flops with 8 lockup latches), reset unknowns, scan shift
(13,927 of 13,927 flops on chains), decap 11.20% and spares (92 groups, within 138.1 um, 1.01%), the
hand-off views' read-back (netlist of 96,694 cells), the pin list, and the pulse window (sum -0.576 ns and
+0.868 cycle at the slow corner, -0.690 ns and -0.752 cycle at the fast one). Every case target caught its
bad input (flipped macro; reset fault; scan link and enable; cut model; swapped pads; core tree a period
off at each corner), with two exceptions:

- ``check-supply`` and its case ran before the sign-off run had written its drop files and failed on the
  missing report. Run again at cc07b86 after the run: drop 0.680% VDD and 0.415% VSS at 1.25 times the
  run's current, current density at most 39.6% (VDD, Metal1), 28 of 28; the hot, limit, row and failed
  cases caught.
- ``check-cells-case`` passed its spares-doubled case: one copy of every spare group left the spare area
  within the 2% limit on this layout. 1828e84 makes the case add two copies; at that commit the case gave
  2.97% and was caught, with the decap and spares-removed cases.

sdu_chip_eco
------------

The hand-off ECO made again by ``flow/handoff_eco.tcl`` on ``sdu_chip``'s final layout of d64ac2d: the
patched sources synthesized (74,778 cells), and in metal alone one spare AO21 of group spare_13, 207 um from
the farthest pin it joins, wired to the fire stage with 4 nets rerouted (ECO path +0.89 ns at the stage);
final DEF sha256 14c4cd3b. Before the whole run, ``--only slack,electrical,frozen`` on it passed.

``make signoff-eco SIGNOFF_FLAGS=--record`` at cc07b86, from 02:08 to 03:22 UTC for the sign-off command
(make rebuilt the patched sources' copy and synthesis, found the ECO layout up to date, and streamed its
GDS first). Verdict::

  signoff 1.6d: sdu_chip_eco (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 149 s
  PASS  electrical   28 of 28 items passed, 312 s
  PASS  slack        57 of 57 items passed, 359 s
  PASS  mutants      2 of 2 items passed, 455 s
  PASS  equiv        6 of 6 items passed, 463 s
  PASS  frozen       11 of 11 items passed, 1071 s
  PASS  crossings    15 of 15 items passed, 1087 s
  PASS  gatesim      24 of 24 items passed, 1094 s
  PASS  power        5 of 5 items passed, 1609 s
  PASS  routing      6 of 6 items passed, 1908 s
  PASS  ir           2 of 2 items passed, 1996 s
  PASS  rtl          7 of 7 items passed, 2156 s
  PASS  drc          3 of 3 items passed, 3414 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3661 s
  PASS  goals        12 of 12 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The other 15 checks (lock, design, size, placement, structure, grid, antenna, parasitics, corners, macros,
coverage, exceptions, constrained, clocks, sdc) passed too. Figures: the frozen check found no change of ports, pins, pin order,
outline, placement, layers below Metal1, clock tree or TopVia1 to TopMetal2, and the goals 0 cells added,
removed or moved and 4 nets rerouted; setup +0.106 ns and hold +0.117 ns as in the frozen layout; IR drop
0.544% VDD and 0.332% VSS; LVS 217,390 instances, 97,350 nets, 56 ports; 0 opens, shorts and violations on
96,151 signal nets; power 128.7 mW (an estimate); coverage 99.33% and 98.17%, mutants 27 of 30 and 19 of
20 with the survivors of ``sdu_chip``; 586 of 44,234 compare points of the rtl check on random cycles;
bench figures as ``sdu_chip``'s (line rate 63.99 cycles, decision latency at most 61.39 cycles).

The own scripts that ``make signoff-eco`` runs after the command all passed (make ended with exit 0): the
XOR of the layers below Metal1 against the frozen GDS (20 populated layers identical, 46 empty in both;
its moved, activ and missing cases caught), the scan shift on the ECO netlist (13,927 of 13,927 flops on
chains of 3,481 and 3,482), the supply check (drop 0.680% VDD and 0.415% VSS at 1.25 times the run's
current, current density at most 39.6%, 28 of 28) and the hand-off views of the ECO layout with their
read-back (netlist of 96,694 cells).

sdu_chip_s8
-----------

``make signoff-s8 SIGNOFF_FLAGS=--record`` at commit 07da47a, on the layout of the repaired sources (final
DEF sha256 32ee0841, the layout of 0233267, whose ECO step with its empty list gave the same DEF at
d64ac2d and 07da47a). The GDS was streamed again at 07da47a. From 23:35 to 01:12 UTC; the sign-off command
used every core, beside ``--only`` runs of ``sdu_chip`` and ``sdu_chip_eco`` of four cores in its first
40 minutes. Verdict::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 139 s
  PASS  equiv        6 of 6 items passed, 439 s
  PASS  coverage     3 of 3 items passed, 484 s
  PASS  electrical   28 of 28 items passed, 523 s
  PASS  slack        57 of 57 items passed, 548 s
  PASS  mutants      2 of 2 items passed, 724 s
  PASS  crossings    15 of 15 items passed, 1089 s
  PASS  gatesim      24 of 24 items passed, 1567 s
  PASS  power        5 of 5 items passed, 1915 s
  PASS  ir           2 of 2 items passed, 2178 s
  PASS  routing      6 of 6 items passed, 2259 s
  PASS  rtl          7 of 7 items passed, 2618 s
  PASS  drc          3 of 3 items passed, 3790 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 4182 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 14 checks (lock, design, size, placement, structure, grid, antenna, parasitics, macros, corners,
exceptions, clocks, constrained, sdc) passed too. Figures of the run:

- Timing, with scan flops, the SDC's derates and uncertainty: setup +0.052 ns at the slow corner in func and
  bist (tree SRAM ``A_DOUT[39]`` to walker 1's ``node_threshold[23]``), shift 0 ns (``scan_in[0]`` to the
  first lockup latch, judged with ``scan_in`` held by case analysis, as before); hold +0.131 ns at the fast
  corner (moment write data into moment SRAM 0).
- IR drop (static, pads as sources): 0.687% on VDD and 0.368% on VSS, at most 1.6%.
- DRC: 591 rules of the kit's main deck and density, no marker counted; the extra rules were not run.
- LVS: 244,098 instances, 106,948 nets and 56 ports compared, 0 opens and 0 shorts.
- Routing: 0 opens, shorts and violations on 105,527 signal nets; 0 antenna faults.
- Power 142.9 mW on the workload at the typical corner (an estimate: zero-delay activity).
- Coverage 99.25% of lines and 98.13% of branches; mutants 28 of 30 and 19 of 20, the survivors cycle
  counter bit 23, the tree SRAM's read enable during writes and ``head_mxy_1``.
- Equivalence: 308 of 49,603 compare points rest on 20,000 random cycles (the rtl check's note).
- Goals: die 2,586 by 3,085 um, core 1,855.2 by 2,351.2 um, line rate 64 cycles, decision latency at most
  61.39 cycles, pulse error at most 1 cycle, no closure dropped; 82,033 synthesized and 106,072 placed cells.

The own scripts and case targets that ``make signoff-s8`` runs after the command all passed (make ended
with exit 0): the floorplan check (utilization 52.5% of 3.247 mm2 placed, no cell in the SRAM halos, pin
sides, 11 SRAMs oriented, routing layers, chains of 3,883 and 3,884 flops with 8 lockup latches), reset
unknowns, scan shift (15,535 of 15,535 flops on chains), supply (drop 0.859% VDD and 0.460% VSS at 1.25
times the run's current, current density at most 52.5%), decap 11.19% and spares (109 groups, within
135.1 um, 1.10%), the hand-off views' read-back (netlist of 106,151 cells) and the pin list. Every case
target caught its bad input: floorplan (flipped macro), reset unknowns, scan shift (link and enable),
supply (hot, limit, row, failed), cells (decap removed, spares removed, spares doubled), hand-off read-back
(cut model) and pin list (swapped pads). The spare-area case of that run still added one copy of each
group; it adds two since 1828e84, and ``make s8-check-cells-case`` caught it on the same layout (3.22%).
``make s8-pulse-window`` and its case, run beside the whole run from the same scripts as 96cc674: sum
-0.753 ns and +0.821 cycle at the slow corner, -0.650 ns and -0.742 cycle at the fast one, both cases
caught.

Layout steps against sign-off
-----------------------------

``make timing-correlation`` after the runs, at 541eea4, with each run's out folder: the router's timing of
the final database (``CORRELATION_DB=build/pnr/final.odb`` for ``sdu_chip``, whose ECO step changed the
SRAM's clock after the last repair; the finished database for ``sdu_chip_s8``, whose ECO step changed
nothing) at sign-off's worst 100 endpoints of each mode, corner and check. d is the steps' slack less
sign-off's::

  sdu_chip     mode   corner check   ends found  worst so worst flow  mean d   min d   max d
               func   slow  setup    100   100     0.106      0.167   0.066  -0.035   0.160
               func   fast  hold     100   100     0.117      0.167   0.051   0.001   0.117
               shift  fast  hold     100   100     0.117      0.167   0.052   0.001   0.117
  sdu_chip_s8  func   slow  setup    100   100     0.052      0.043   0.010  -0.107   0.108
               func   fast  hold     100   100     0.131      0.163   0.041   0.001   0.111
               shift  fast  hold     100   100     0.131      0.163   0.041   0.001   0.111

bist equals func in both. The steps' setup at the slow corner is up to 0.160 ns better than sign-off's on
``sdu_chip``, over the finish step's repair margin of 0.12 ns, and up to 0.108 ns on the derivative; hold at
the fast corner is up to 0.117 ns better, within the hold margin of 0.15 ns.

Not checked
-----------

The kit's extra DRC rules were not run. No ``--release`` run was made, so the record check compared
nothing: each run wrote its figures to ``runs/signoff.csv``.
