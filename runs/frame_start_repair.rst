Frame start repair: layouts and recorded sign-off
=================================================

The frame parity of 5f501bc flipped at each falling ``spi_csn`` edge, and the write capture was due while
the arming flop was set and the parity it kept equalled the frame parity. A write word cut after its 31st
bit, with ``spi_csn`` raised after the falling edge that follows that bit, left the arming set with the
parity of its frame. A frame with no ``spi_sclk`` edge reloaded neither flop but flipped the parity, and
the start of the frame after it flipped it back, so that frame's first rising edge captured the cut word
with its own first bit as the last one. By the same cause any odd number of frames without a clock edge
in between does the same. The bench case ``word_cut_then_empty_frames`` (registers run, 20b4a37) sends the cut burst, one, two
or three empty frames and a read or a write frame. On the sources of 3fea137 it failed in the eight
variants with one or three empty frames, at six slots::

  ERROR [registers] at 388292.675 ns: DROP_DELAY after a word cut after its 31st bit, spi_csn 5 ns after
  the falling edge, one empty frame, then a read frame: register 0005 reads 00001771, expected 00ffffff
  under mask ffffffff

Fix (b7a8271): as ``spi_csn`` falls, the frame parity takes the inverse of the parity kept with the
arming, so after any frame start the capture stays off until the frame's own first falling edge, however
many frames pass without a clock edge. The capture still reads no flop that ``spi_csn`` clears, and the
frame parity still changes only while ``spi_sclk`` is idle. The arming's parity now crosses into the frame
start clock too. ``constraints/functional.sdc`` bounds that path at 7 ns, as the path the other way, with
no hold relation, and each sign-off configuration lists it as scheme other with its reason. With the fix
every bench run passed at six and at eight slots (``signoff run --only lock,design,bench``, 17 of 17
items each). A trial build at ten slots, which is not a product, passed the registers run with the fix
and failed the same eight variants without it.

Layouts
-------

Both products were synthesized from b7a8271 and laid out by ``make final`` from the floorplan on, side by
side with six threads each, within their frozen outlines. Figures of the layout steps (slow corner, the
steps' own timing):

.. list-table::
   :header-rows: 1

   * - Step
     - ``sdu_chip``
     - ``sdu_chip_s8``
   * - Synthesis
     - 74,776 cells, 13,930 registers
     - 81,716 cells, 15,538 registers
   * - Placement
     - 52.9% of the area the SRAMs and halos leave; chains of 3,481 and 3,482 flops
     - 52.5%; chains of 3,883 and 3,884 flops
   * - Global routing
     - overflow 284 tracks on 258 gcell edges, none short of tracks; setup -0.02 ns
     - overflow 869 tracks on 626 edges, none short; setup -0.01 ns
   * - Finish
     - setup 0.00 ns, hold +0.17 ns, 0 router violations, 0 antenna faults; 56.4%
     - the same; 56.8%
   * - Final DEF (ECO step)
     - da7c5652 with the edit below (f80ee5ba without it)
     - 72b8f4c4, no edits

``signoff run --only timing`` on each final DEF, made with an empty list, passed on the derivative (setup
+0.055 ns, hold +0.126 ns) and failed one check on ``sdu_chip``::

  FAIL  electrical   25 of 28 items passed, 497 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew32174/X 320.6 fF (at most 300)
  PASS  slack        57 of 57 items passed, 501 s

The buf_1 drives about 430 um of wire down the east side to two inverters. The ECO list of 5ba370b swaps
it for a buf_2, whose limit is 600 fF, and ``signoff run --only electrical,slack`` then passed both:

.. list-table::
   :header-rows: 1

   * - ``sdu_chip``
     - Before the edit
     - After
   * - Worst setup, func and bist, slow corner
     - +0.043 ns
     - +0.040 ns
   * - Worst hold, fast corner
     - +0.121 ns
     - +0.121 ns
   * - Capacitance at ``load_slew32174/X``
     - 320.6 fF (at most 300)
     - within the buf_2's limit (electrical 28 of 28)

The list of e3e1352 stays as ``eco/timing_edits_e3e1352.tcl``, outside the build, and runs as
``flow/eco_edits.tcl`` at e3e1352.

Recorded sign-off
-----------------

Each product was judged by a whole run of the sign-off command with ``--record`` and by the project's own
scripts and case targets, one sign-off run at a time, in the project's checkout with ``build/`` linked to
a cache folder. The configurations leave out the kit's extra DRC rules (4754ffe), as a release of over
10,000 cells does; no ``--release`` run was made.

sdu_chip
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at 5ba370b, on the layout with the ECO list of that commit (final
DEF sha256 da7c5652). The GDS had been streamed by ``make gds`` (11:29 to 11:39 UTC) and the hand-off ECO
built by ``make handoff-eco`` beforehand, so make found both up to date. The sign-off command ran from
12:27 to 13:22, after the derivative's and beside a trial layout in a clone. Verdict::

  signoff 1.6d: sdu_chip (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 220 s
  PASS  equiv        6 of 6 items passed, 337 s
  PASS  electrical   28 of 28 items passed, 377 s
  PASS  slack        57 of 57 items passed, 392 s
  PASS  crossings    17 of 17 items passed, 839 s
  PASS  gatesim      24 of 24 items passed, 1265 s
  PASS  ir           2 of 2 items passed, 1690 s
  PASS  rtl          7 of 7 items passed, 1916 s
  PASS  drc          3 of 3 items passed, 2949 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3253 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 18 checks (lock, design, size, placement, structure, antenna, grid, coverage, parasitics,
macros, corners, exceptions, constrained, clocks, sdc, mutants, power, routing) passed too. Figures:

- Timing: setup +0.040 ns at the slow corner in func and bist (tree SRAM ``A_DOUT[35]`` to
  ``tree_read_data[35]``), shift 0 ns (``scan_in[0]`` to the first lockup latch, by case analysis); hold
  +0.121 ns at the fast corner (moment write data into the first moment SRAM).
- IR drop 0.528% on VDD and 0.306% on VSS; power 122.7 mW (an estimate: typical corner, zero-delay
  activity).
- LVS: 219,594 instances, 96,321 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 95,121 signal nets.
- Coverage 99.34% of lines and 98.18% of branches; mutants 27 of 30 and 19 of 20, the survivors the cycle
  counter's bit 23, crop bank 5's BIST clock inverted, the tree SRAM's read enable during writes and
  ``head_mxy_1``; 559 of 44,240 compare points of the rtl check rest on 20,000 random cycles.
- 74,751 synthesized and 95,586 placed cells; bench line rate 63.99 cycles, decision latency at most
  61.39 cycles, pulse error at most 0.999 cycle.

The own scripts and case targets ran after the command: floorplan check (52.9% of 2.905 mm2 placed,
chains of 3,481 and 3,482 flops with 8 lockup latches), reset unknowns, scan shift (13,927 of 13,927 scan
flops on chains), supply (drop 0.660% VDD and 0.382% VSS at 1.25 times the run's current, current density
at most 40.8%, VDD Metal1), decap 11.20% and spares (92 groups, every cell within 138.2 um of one, 1.03%),
the hand-off views with their read-back (netlist of 95,663 cells), the pin list against
``doc/pinlist.rst``, and the pulse window. Each passed, and every case target caught its bad input. The
make call then went on to the ECO's part (below).

sdu_chip_eco
~~~~~~~~~~~~

The hand-off ECO made again by ``flow/handoff_eco.tcl`` on ``sdu_chip``'s final layout of 5ba370b: the
patched sources synthesized (74,845 cells in synthesis's count, 74,820 in sign-off's), and in metal alone
one spare AO21 of group spare_23, 129 um from the farthest pin it joins, wired to the fire stage with 4
nets rerouted (ECO path +1.58 ns at the stage); final DEF sha256 34f12eb4. ``make handoff-eco`` built it
beside the derivative's run, and ``make signoff``'s ECO part, ``make signoff-eco``, found it up to date
and ran the command from 13:44 to 14:44 UTC. Verdict::

  signoff 1.6d: sdu_chip_eco (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 135 s
  PASS  slack        57 of 57 items passed, 398 s
  PASS  equiv        6 of 6 items passed, 402 s
  PASS  frozen       11 of 11 items passed, 917 s
  PASS  crossings    17 of 17 items passed, 938 s
  PASS  gatesim      24 of 24 items passed, 1217 s
  PASS  ir           2 of 2 items passed, 1747 s
  PASS  rtl          7 of 7 items passed, 1972 s
  PASS  drc          3 of 3 items passed, 3296 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3569 s
  PASS  goals        12 of 12 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The other 19 checks (lock, design, size, placement, structure, grid, antenna, parasitics, electrical,
macros, corners, mutants, coverage, exceptions, constrained, clocks, sdc, power, routing) passed too. The
frozen check found no change of ports, pins, pin order, outline, placement, layers below Metal1, clock tree
or TopVia1 to TopMetal2, and the goals 0 cells added, removed or moved and 4 nets rerouted. Setup +0.040 ns
and hold +0.121 ns as in the frozen layout; IR drop 0.528% VDD and 0.306% VSS; LVS 219,594 instances,
96,321 nets, 56 ports; 0 opens, shorts and violations on 95,122 signal nets; power 122.7 mW (an estimate);
coverage 99.34% and 98.18%, mutants 27 of 30 and 19 of 20 with the survivors of ``sdu_chip``; 549 of
44,240 compare points of the rtl check on random cycles.

The own scripts that ``make signoff-eco`` runs after the command all passed, and the make call ended
without an error: the XOR of the layers below Metal1 against the frozen GDS (20 populated layers
identical, 46 empty in both; its moved, activ and missing cases caught), the scan shift on the ECO netlist
(13,927 of 13,927 flops on chains), the supply check (drop 0.660% VDD and 0.382% VSS at 1.25 times the
run's current, current density at most 40.8%) and the hand-off views of the ECO layout with their
read-back (netlist of 95,663 cells).

sdu_chip_s8
~~~~~~~~~~~

``make signoff-s8 SIGNOFF_FLAGS=--record`` at 20b4a37, on the layout of b7a8271 with its empty ECO list
(final DEF sha256 72b8f4c4). The GDS was streamed first (10:55 to 11:08 UTC) and the sign-off command ran
from 11:08 to 12:16, beside ``--only`` runs of ``sdu_chip`` of four cores and a CI run in a clean clone.
Verdict::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  equiv        6 of 6 items passed, 412 s
  PASS  slack        57 of 57 items passed, 582 s
  PASS  crossings    17 of 17 items passed, 1152 s
  PASS  gatesim      24 of 24 items passed, 1684 s
  PASS  ir           2 of 2 items passed, 2182 s
  PASS  rtl          7 of 7 items passed, 2684 s
  PASS  drc          3 of 3 items passed, 3561 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 4114 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 20 checks (lock, design, size, placement, structure, bench, antenna, grid, parasitics, coverage,
electrical, macros, corners, mutants, exceptions, constrained, clocks, sdc, power, routing) passed too. The
crossings check now lists two SPI crossings as scheme other, taken on their reasons and not verified: the
frame parity into ``spi_sclk`` (50 crossings) and the arming's parity into the frame start clock (1).
Figures of the run:

- Timing: setup +0.055 ns at the slow corner in func and bist (tree SRAM ``A_DOUT[34]`` to the BIST's
  ``tree_capture[34]``), shift 0 ns (``scan_in[0]`` to the first lockup latch, by case analysis, as
  before); hold +0.126 ns at the fast corner (BIST write data into crop bank 2).
- IR drop 0.672% on VDD and 0.377% on VSS; power 144.5 mW (an estimate: typical corner, zero-delay
  activity).
- LVS: 243,647 instances, 108,692 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 107,271 signal nets.
- Coverage 99.25% of lines and 98.14% of branches; mutants 28 of 30 and 19 of 20, the survivors the
  cycle counter's bit 23, the tree SRAM's read enable during writes and ``head_mxy_1``; 310 of 49,609
  compare points of the rtl check rest on 20,000 random cycles.
- 81,689 synthesized and 107,814 placed cells; bench line rate 64 cycles, decision latency at most 61.39
  cycles, pulse error at most 1 cycle (0.962 in the workload), no closure dropped.

The own scripts and case targets that make ran after the command passed but one, and make ended with exit
2. Passed: the floorplan check (52.5% of 3.247 mm2 placed, chains of 3,883 and 3,884 flops with 8 lockup
latches), reset unknowns, scan shift (15,535 of 15,535 scan flops on chains; off them the spare groups'
flops, the two falling-edge SPI flops and the frame parity), supply (drop 0.840% VDD and 0.472% VSS at
1.25 times the run's current, current density at most 58.1%, VDD Metal1), the hand-off views with their
read-back (netlist of 107,893 cells), the pin list against ``doc/pinlist_s8.rst`` and the pulse window.
Every case target caught its bad input. Failed: the spare check of ``make check-cells``::

  PASS decap_share: 11.18% of 1845738 um2 of standard cells (at least 10), 17785 decap cells of 206294 um2
  PASS spare_groups: 109 groups, 0 inputs not on a tie net, widest 231.7 um from its centre
  FAIL spare_distance: 156.2 um from hold50577 at (1325.0, 368.6) to spare_60 (at most 150), over 106070 cells
  PASS spare_area: 1.08% of standard-cell area (at most 2), 19975 um2

The hold buffer stands in the core's bottom row, between the groups at about (1200, 465) and
(1384, 511). The spare placement adds a group wherever a sampled row point lies more than 140 um from
every group, but it samples every fifth row only, from the fifth up, so the bottom row is never sampled,
and the rows above it, 15 um higher, were all within reach. The check also measures from a group's
centre, which the group's flop, left free for the clock tree builder, draws away from the point where the
group was placed. A trial beside these runs, in a clone with its own build folder, sampled every row:
each product got one more group (92 and 110), and the derivative laid out again from placement met the
spare target with 136.5 um, 1.10% of cell area, with setup 0.00 ns and hold +0.16 ns in the layout steps.
``signoff run --only electrical,slack`` on that trial layout passed slack (setup +0.004 ns, hold
+0.124 ns) and failed capacitance at four outputs of the tree write data register (up to 314.1 fF
against 300), so it would need its own timing ECO list as well. The change alters both layouts, and there
was no time left in this round for two more whole sign-off runs, so it is not in the sources. The miss stands in ``signoff/pending``, and the derivative is not
signed off until a layout with the change passes.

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
     - 1.089 ns
     - 2.042 ns
     - 3.894 ns
     - -0.763 ns
     - +0.845 cycle
   * - ``sdu_chip``, fast
     - 0.286 ns
     - 0.750 ns
     - 1.742 ns
     - -0.706 ns
     - -0.756 cycle
   * - ``sdu_chip_s8``, slow
     - 2.252 ns
     - 1.952 ns
     - 4.711 ns
     - -0.508 ns
     - +0.823 cycle
   * - ``sdu_chip_s8``, fast
     - 0.760 ns
     - 0.709 ns
     - 2.206 ns
     - -0.737 ns
     - -0.764 cycle

Both layouts stay inside the window's bounds (sum at most 0.22 ns at the slow corner and at least
-2.3 ns at the fast one). On the derivative the line count path at the slow corner grew from 0.800 to
2.252 ns against its layout of 5f501bc, and its ``clk`` insertion from 4.001 to 4.711 ns, so the sum
moved from -0.741 to -0.508 ns. The cause was not looked into.

``make timing-correlation`` compared the layout steps' slack on each finished database with sign-off's at
sign-off's worst 100 endpoints of each mode, corner and check (each against the ``--only timing`` run of
its final layout made with an empty list, which for ``sdu_chip`` is the finished database itself). Flow
minus sign-off, func mode::

  sdu_chip     slow setup   -0.103 to +0.124 ns    fast hold   +0.002 to +0.099 ns
  sdu_chip_s8  slow setup   -0.060 to +0.080 ns    fast hold   +0.001 to +0.114 ns

Hold stays inside the hold repair's 0.15 ns margin on both. Setup on ``sdu_chip`` is up to 0.124 ns better
in the steps than at sign-off, 4 ps over the finish step's 0.12 ns repair margin; sign-off's own setup
slack there is +0.040 ns.

Not run or not checked
----------------------

- No ``--release`` run, and the kit's extra DRC rules were not run on these layouts.
- The derivative is not signed off: its spare check failed (above), and the layout with every row
  sampled has had no whole run. Its later layout of 50960e2 is signed off (runs/s8_spare_reach.rst).
- The sign-off command checks the two SPI crossings between ``spi_sclk`` and the frame start clock only
  by their listed reasons (scheme other). That ``spi_csn`` falls while ``spi_sclk`` is idle rests on the
  pin timing, and the bench's frames keep it.
- The bench drives ``spi_csn`` low 25 ns before a frame's first rising edge, half a period, where the pin
  timing's 40% budget implies 30 ns; both crossings settle within their 7 ns bounds either way.
- The new case ran at SLOTS = 10 only in a trial build with the six-slot tree engine, which is not a
  product: the registers run passed, and six other runs (workload, traffic, latency, merge, queue and
  resets) failed there and were not examined.
- The growth of the derivative's line count path was not looked into.
