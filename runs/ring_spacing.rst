Core ring spacing: wide TopMetal2 rule, layouts, timing ECO lists and recorded sign-off
========================================================================================

A DRC run outside the project, on the GDS of ``sdu_chip`` and of ``sdu_chip_eco`` at d4395c0, reported
the kit's rule TM2.bR, which asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a
parallel run of more than 50.0 um, twice on each layout::

  rule/TM2.bR: 2 at (1340.40, 340.16) and (1340.40, 2339.86) in sdu_chip

Cause
-----

The core ring has a VDD and a VSS ring, each 20 um wide. TopMetal2 carries their south and north sides
and TopMetal1 their east and west sides. The rings stood 3 um apart, so each of the two TopMetal2 sides
ran 2,000 um at 3 um from its neighbour. The markers lie in the middle of the two gaps: the core starts
366.66 um up, the inner ring 5 um below it, so the gap runs from 338.66 to 341.66 um, and at the top from
2,338.36 to 2,341.36 um. The whole sign-off run's DRC did not report the rule.

Fix
---

533e437 sets the rings 5 um apart on both top layers. The inner ring keeps its 5 um offset from the core
and the outer ring's outside edge moves from 48 to 50 um outside it, inside the 55 um between core and
pads. The ring widths, the straps and the
outline are unchanged.

Own check
---------

The kit's KLayout deck, run by hand with its TopMetal2 table and its recommended rules on
(``run_drc.py --table topmetal2 --no_density --run_mode flat``), executed TM2.bR and gave no marker on a
GDS with two TopMetal2 lines 20 um wide and 200 um long, 3 um apart. So ``make check-topmetal2``
(scripts/check_topmetal2.py, 30f7df3) stands in for that one rule: it merges the drawn TopMetal2 of the
top cell and reports each pair of facing edges under 5.0 um apart, projected over more than 50.0 um,
where one edge bounds a part wider than 5.0 um for more than 50.0 um. ``make check-topmetal2-case`` writes
the two-line GDS (tests/cases/topmetal2_close_lines.py) and must see one marker at (100.00, 21.50); it
did. By hand, the floorplan of d4395c0's sources, drawn to a GDS from its DEF and the LEF views, gave::

  FAIL TM2.bR: 2 markers, space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um (262 merged TopMetal2 shapes of sdu_chip, 2 facing pairs under 5.0 um)
    marker at (1340.40, 340.16): space 3.00 um over 2000.24 um
    marker at (1340.40, 2339.86): space 3.00 um over 2000.24 um

the two reported markers, and the floorplan with the spaced ring gave none. ``make signoff`` now runs the
check and its case for each product, and ``make signoff-eco`` runs the check on the ECO's GDS.

Layouts
-------

The ring is drawn at the floorplan, so every layout step ran again for all three products, from synthesis
in an empty build folder (the cache folder had been lost), with six threads: ``make final`` and ``make
PRODUCT=sdu_chip_s8 final`` side by side at 533e437. Synthesis gave 74,751 and 81,689 cells as before.
Figures of the layout steps (slow corner, the steps' own timing):

.. list-table::
   :header-rows: 1

   * - Step
     - ``sdu_chip``
     - ``sdu_chip_s8``
   * - Placement
     - 52.9% of the area the SRAMs and halos leave; chains of 3,481 and 3,482 flops with 8 lockup latches;
       91 spare groups on the grid
     - 52.5%; chains of 3,883 and 3,884 flops; 108 spare groups on the grid and 1 added for reach
   * - Global routing
     - overflow 230 tracks on 211 gcell edges, none short of tracks; setup -0.05 ns
     - overflow 613 tracks on 484 edges, 11 short of tracks; setup -0.05 ns
   * - Finish
     - setup 0.00 ns, hold +0.17 ns, 0 router violations, 0 antenna faults; 56.4%; its report lists
       capacitance over the limit at ``hold35880/X`` (0.31 pF, limit 0.30)
     - setup 0.00 ns, hold +0.17 ns, 0 router violations, 0 antenna faults; 56.0%
   * - Finished DEF, which the ECO step with no edits gives again
     - 8c9cded0
     - f5d0c1d4
   * - Final DEF (ECO step with the list below)
     - 3d407c1c
     - 17330e1a

The derivative's global route left 11 gcell edges short of tracks where its former layout had none; the
detailed route ended with no violation. Both layouts differ from the former ones from the ring on, and
the timing ECO lists made for those (a buffer of 5ba370b, five flops of 50960e2) no longer fit:
``sdu_chip``'s step stopped on its missing buffer.

Timing ECO lists
----------------

``signoff run --only electrical,slack`` on ``sdu_chip``'s final DEF made with an empty list (8c9cded0)
passed slack and failed one capacitance item; ``signoff run --only electrical`` on the derivative's step
with no edits (f5d0c1d4, made by the ECO step in a scratch folder with three threads) failed one too::

  sdu_chip     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold35880/X 309.5 fF (at most 300)
  sdu_chip_s8  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer24646/Y 304.8 fF (at most 300)

The hold buffer ``hold35880``, a buf_1 at (1745, 722) um, drives an inverter beside it and about 215 um of
wire down to an inverter at y 507 um. The inverter ``rebuffer24646``, an inv_1 at (1591, 1440) um, drives
about 363 um of wire down to a buf_2 at y 1077 um. The lists of 2da22fd swap them for the buf_2 and the
inv_2, which allow 600 fF. No tree write data flop of the derivative is over its limit in the step with
no edits, so the five swaps of 50960e2 are not made. The former lists stay in ``eco/`` as
``timing_edits_5ba370b.tcl`` and ``timing_edits_s8_50960e2.tcl``, outside the build. ``signoff run
--only electrical,slack`` on the new final DEFs passed both checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdu_chip``, no edits
     - with its list
     - ``sdu_chip_s8``, list of 50960e2
     - with its list
   * - Worst setup, func and bist, slow corner
     - +0.058 ns
     - +0.058 ns
     - +0.035 ns
     - +0.041 ns
   * - Worst hold, fast corner
     - +0.097 ns
     - +0.055 ns
     - +0.065 ns
     - +0.088 ns
   * - Capacitance
     - 1 pin over
     - 28 of 28
     - 2 pins over (``rebuffer24646/Y`` 304.8 fF, ``tree_write_data[36]`` 304.1 fF)
     - 28 of 28

On ``sdu_chip`` the worst hold path after the edit is BIST write data into the second moment SRAM's
``A_BIST_DIN[25]`` (+0.055 ns), 42 ps under the worst before the edit. It passes the swapped buffer: in the
final DEF ``hold35880`` drives the inverter ``rebuffer3961``, which drives ``A_BIST_DIN[25]`` of both
moment SRAMs, and the buf_2 is quicker than the buf_1 there.

Recorded sign-off
-----------------

Each product was judged by a whole run of the sign-off command with ``--record`` and by the project's own
scripts and case targets, one sign-off run at a time, in the project's checkout with ``build/`` linked to
a cache folder. The configurations leave out the kit's extra DRC rules (4754ffe), as a release of over
10,000 cells does; no ``--release`` run was made.

sdu_chip
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at 2da22fd, on the layout with the ECO list of that commit (final
DEF sha256 3d407c1c). The GDS had been streamed by ``make gds`` (03:48 to 03:57 UTC), so make found it up
to date. The sign-off command ran from 03:57 to 04:48, beside ``.ci/run`` in a clean clone and two
picture runs. Verdict::

  signoff 1.6d: sdu_chip (block, ihp-sg13g2)
  PASS  gatesim      24 of 24 items passed, 680 s
  PASS  ir           2 of 2 items passed, 818 s
  PASS  rtl          7 of 7 items passed, 1004 s
  PASS  drc          3 of 3 items passed, 1570 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3071 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 22 checks (lock, design, size, placement, structure, antenna, grid, bench, parasitics,
electrical, equiv, slack, corners, coverage, macros, clocks, constrained, exceptions, sdc, crossings,
routing, mutants, power) passed too. Figures:

- Timing: setup +0.058 ns at the slow corner in func and bist (tree SRAM ``A_DOUT[38]`` to
  ``node_threshold[22]``), shift 0 ns (``scan_in[0]`` to the first lockup latch, by case analysis, as
  before); hold +0.055 ns at the fast corner (BIST write data into the second moment SRAM's
  ``A_BIST_DIN[25]``).
- IR drop 0.574% on VDD and 0.312% on VSS; power 123.6 mW (an estimate: typical corner, zero-delay
  activity).
- DRC: 591 rules of the kit's main deck and density, no marker counted (822 Pad.fR markers inside the
  kit's pads, where a bond pad meets its I/O cell, noted and not counted, as before).
- LVS: 218,941 instances, 96,028 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 94,828 signal nets.
- Coverage 99.34% of lines and 98.18% of branches; mutants 27 of 30 and 20 of 20 in control logic, the
  survivors the cycle counter's bit 23, crop bank 5's BIST clock inverted and the tree SRAM's read enable
  during writes; 550 of 44,240 compare points of the rtl check rest on 20,000 random cycles.
- 74,751 synthesized cells; bench line rate 63.99 cycles, decision latency at most 61.39 cycles, pulse
  error at most 0.999 cycle.

The own scripts and case targets ran after the command: floorplan check (52.9% of 2.905 mm2 placed,
87,864 cells), reset unknowns, scan shift (13,927 of 13,927 scan flops on chains), supply (drop 0.717% VDD
and 0.389% VSS at 1.25 times the run's current, current density at most 37.0%, VDD Metal1), decap 11.18%
and spares (92 groups, every cell within 138.1 um of one, 1.03%), the hand-off views with their read-back
(netlist of 95,370 cells), the pin list against ``doc/pinlist.rst``, the pulse window and the wide
TopMetal2 spacing::

  PASS TM2.bR: no marker (341 merged TopMetal2 shapes of sdu_chip, 0 facing pairs under 5.0 um)

Each passed, and every case target caught its bad input. The make call then went on to the ECO's part
(below).

sdu_chip_eco
~~~~~~~~~~~~

The hand-off ECO made again by ``flow/handoff_eco.tcl`` on ``sdu_chip``'s final layout of 2da22fd: the
patched sources synthesized (74,820 cells in sign-off's count), and in metal alone one spare AO21 of group
spare_23, 121 um from the farthest pin it joins, wired to the fire stage with 4 nets rerouted (ECO path
+1.53 ns at the stage); final DEF sha256 cc9766e6. ``make signoff``'s ECO part, ``make signoff-eco``,
built it and its GDS (done at 05:12 UTC) and ran the command from 05:12 to 05:56. Verdict::

  signoff 1.6d: sdu_chip_eco (block, ihp-sg13g2)
  PASS  frozen       11 of 11 items passed, 400 s
  PASS  crossings    17 of 17 items passed, 452 s
  PASS  gatesim      24 of 24 items passed, 707 s
  PASS  ir           2 of 2 items passed, 851 s
  PASS  rtl          7 of 7 items passed, 1032 s
  PASS  drc          3 of 3 items passed, 1412 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 2588 s
  PASS  goals        12 of 12 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The other 22 checks (lock, design, size, placement, structure, antenna, bench, grid, parasitics,
electrical, corners, slack, equiv, macros, coverage, mutants, clocks, exceptions, constrained, sdc, power,
routing) passed too. The frozen check found no change of ports, pins, pin order, outline, placement, layers
below Metal1, clock tree or TopVia1 to TopMetal2, and the goals 0 cells added, removed or moved and 4 nets
rerouted. Setup +0.058 ns and hold +0.055 ns as in the frozen layout; IR drop 0.574% VDD and 0.312% VSS;
LVS 218,941 instances, 96,028 nets, 56 ports; 0 opens, shorts and violations on 94,829 signal nets; power
123.6 mW (an estimate); coverage 99.34% and 98.18%, mutants 27 of 30 and 20 of 20 with the survivors of
``sdu_chip``; 548 of 44,240 compare points of the rtl check on random cycles.

The own scripts that ``make signoff-eco`` runs after the command all passed, and the make call ended
without an error: the XOR of the layers below Metal1 against the frozen GDS (20 populated layers
identical, 46 empty in both; its moved, activ and missing cases caught), the scan shift on the ECO netlist
(13,927 of 13,927 flops on chains), the supply check (drop 0.717% VDD and 0.389% VSS at 1.25 times the
run's current, current density at most 37.0%), the hand-off views of the ECO layout with their read-back
(netlist of 95,370 cells) and the wide TopMetal2 spacing (no marker on the ECO's GDS).

sdu_chip_s8
~~~~~~~~~~~

``make signoff-s8 SIGNOFF_FLAGS=--record`` at 2da22fd (73f1f1e, which adds only the record above, was
committed during the run), on the layout with the derivative's ECO list of 2da22fd (final DEF sha256
17330e1a). The GDS had been streamed by ``make PRODUCT=sdu_chip_s8 gds`` beforehand. The sign-off command
ran from 06:09 to 07:18 UTC, alone. Verdict::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  mutants      2 of 2 items passed, 787 s
  PASS  gatesim      24 of 24 items passed, 849 s
  PASS  ir           2 of 2 items passed, 1057 s
  PASS  rtl          7 of 7 items passed, 1300 s
  PASS  drc          3 of 3 items passed, 1814 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 4130 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 21 checks (lock, design, size, placement, structure, antenna, grid, bench, parasitics, equiv,
coverage, electrical, slack, corners, macros, exceptions, clocks, constrained, sdc, crossings, power,
routing) passed too. Figures:

- Timing: setup +0.041 ns at the slow corner in func and bist (tree SRAM ``A_DOUT[44]`` to walker 0's
  ``node_feature[2]``), shift 0 ns (``scan_in[0]`` to the first lockup latch, by case analysis, as before);
  hold +0.088 ns at the fast corner (BIST write data into the tree SRAM's ``A_BIST_DIN[9]``).
- IR drop 0.691% on VDD and 0.378% on VSS; power 143.2 mW (an estimate: typical corner, zero-delay
  activity).
- LVS: 244,009 instances, 106,850 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 105,416 signal nets.
- Coverage 99.25% of lines and 98.14% of branches; mutants 28 of 30 and 20 of 20, the survivors the cycle
  counter's bit 23 and the tree SRAM's read enable during writes; the closure queue's ``head_mxy_1``
  mutant was proved equivalent, as in the runs of ``sdu_chip`` and its ECO; 308 of 49,609 compare points
  of the rtl check rest on 20,000 random cycles.
- 81,689 synthesized and 105,968 placed cells (fill, decap, pads and SRAMs aside); bench line rate 64
  cycles, decision latency at most 61.39 cycles, no closure dropped, as before, since the sources did not
  change.

The own scripts and case targets that make ran after the command all passed, and make ended without an
error: the floorplan check (52.5% of 3.247 mm2 placed, 97,091 cells), reset unknowns, scan shift (15,535
of 15,535 scan flops on chains of 3,883 and 3,884 with 2, 1, 3 and 2 latches), supply (drop 0.864% VDD and
0.472% VSS at 1.25 times the run's current, current density at most 57.9%, VDD Metal1), decap 11.19% and
spares (110 groups, every cell within 136.3 um of one, 1.11%), the hand-off views with their read-back
(netlist of 106,047 cells), the pin list against ``doc/pinlist_s8.rst``, the pulse window and the wide
TopMetal2 spacing (no marker; of 20 facing pairs under 5 um, none lies beside a part wider than 5 um
for more than 50 um). Every case
target caught its bad input.

Pulse window and timing correlation
-----------------------------------

``make pulse-window`` in each run (line count path, insertion delays at its two registers, their sum, and
the pulse error with the sort outputs' clock-to-pin delay):

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Path
     - ``pix_clk``
     - ``clk``
     - Sum
     - Pulse error
   * - ``sdu_chip``, slow
     - 1.117 ns
     - 2.118 ns
     - 3.944 ns
     - -0.709 ns
     - +0.806 cycle
   * - ``sdu_chip``, fast
     - 0.331 ns
     - 0.764 ns
     - 1.803 ns
     - -0.708 ns
     - -0.755 cycle
   * - ``sdu_chip_s8``, slow
     - 1.158 ns
     - 2.412 ns
     - 4.181 ns
     - -0.610 ns
     - +0.806 cycle
   * - ``sdu_chip_s8``, fast
     - 0.423 ns
     - 0.869 ns
     - 1.956 ns
     - -0.664 ns
     - -0.756 cycle

Both layouts stay inside the window's bounds (sum at most 0.22 ns at the slow corner and at least
-2.3 ns at the fast one), and both cases of ``make pulse-window-case`` were caught on each. The
derivative's line count path at the slow corner is 1.158 ns, where its layout of 50960e2 had 2.304 ns;
why the hold repair lengthened it less this time was not looked into.

``make timing-correlation`` compared the layout steps' slack on each finished database with sign-off's at
sign-off's worst 100 endpoints of each mode, corner and check, against ``signoff run --only
electrical,slack`` (``sdu_chip``) and ``--only slack`` (the derivative) on the final DEFs made with no
edits, which equal the finished ones. Flow minus sign-off, func mode::

  sdu_chip     slow setup   -0.107 to +0.095 ns    fast hold   +0.023 to +0.122 ns
  sdu_chip_s8  slow setup   -0.095 to +0.075 ns    fast hold   +0.029 to +0.138 ns

Setup stays inside the finish step's 0.12 ns repair margin and hold inside the hold repair's 0.15 ns margin
on both.

Not run or not checked
----------------------

- No ``--release`` run, and the kit's extra DRC rules were not run on these layouts.
- The kit's deck was run by hand on the case alone, with its TopMetal2 table; it was not run whole with its
  recommended rules on any of the three GDS files. Its other recommended rules (npn substrate tie, pad and
  MIM tables) were not looked at.
- The former layouts' GDS files were not checked with ``make check-topmetal2``: the markers it found come
  from the former floorplan drawn to a GDS from its DEF and LEF views, where the bond pads' own TopMetal2
  was missing from the drawing.
- The derivative's no-edit step was made in a scratch folder with three threads; ``make`` with six threads
  was not run with an empty list.
