SPI frame repair: layouts and recorded sign-off
==============================================

A write word cut after its 31st bit, whose frame ends with ``spi_csn`` rising after the falling
``spi_sclk`` edge that follows that bit, was written when the next frame started, with that frame's first
bit as its last. The arming flop of the write capture, loaded on each falling edge and reset by ``rst_n``
alone, was set by that falling edge, and no falling edge cleared it before the next frame's first rising
edge, which captured the word. The bench case ``word_cut_after_31st_bit`` (registers run, cfbbb07) failed
on the sources of 525b6df in all six of its variants, at six and at eight slots::

  ERROR [registers] at 258157.675 ns: DROP_DELAY after a word cut after its 31st bit, spi_csn 5 ns after
  the falling edge, then a read frame: register 0005 reads 00001771, expected 00ffffff under mask ffffffff

Fix (5f501bc): a parity flop flips as ``spi_csn`` falls, on a clock of its own (``spi_frame``, defined on
its clock mux), and the arming flop keeps the parity that it saw. The capture is taken only while the
parity still has that value. ``spi_csn`` falls only while ``spi_sclk`` is idle, well before a frame's
first rising edge, so the parity cannot race a capture, and the capture still reads no flop that
``spi_csn`` clears. With it the case and every other bench run passed at six and eight slots
(``signoff run --only lock,design,bench``).

Two forms were tried first and not kept:

- An OR gate of ``spi_sclk`` and the open frame as the parity's clock, so that the parity flips where
  ``spi_sclk`` is low with ``spi_csn`` high. ``spi_csn`` may rise 0 ns after a word's last rising edge,
  and if it reaches the gate before ``spi_sclk`` does, the gated clock glitches and the write is lost. In
  a timing run of the synthesized netlist the inferred gating check paired the hold side with the rising
  edge a period earlier (slack 50.31 ns), so this race would not have been timed.
- The frame parity on a scan chain, its clock mux passing the SPI tree's clock in test mode. In the first
  layout run the chain entered it from a lockup latch of the ``clk`` tree, and the functional mode timed
  that scan data path from ``clk`` to ``spi_frame``: -6.05 ns at global routing. The flop now keeps its
  plain cell off the chains, so no scan path reaches its clock.

Layouts
-------

Both products were synthesized from 5f501bc and laid out by ``make final`` from the floorplan on, side by
side with six threads each, within their frozen outlines. Figures of the layout steps (slow corner, the
steps' own timing):

.. list-table::
   :header-rows: 1

   * - Step
     - ``sdu_chip``
     - ``sdu_chip_s8``
   * - Synthesis
     - 74,997 cells, 13,930 registers
     - 81,985 cells, 15,538 registers
   * - Placement
     - 52.9% of the area the SRAMs and halos leave; chains of 3,481 and 3,482 flops
     - 52.4%; chains of 3,883 and 3,884 flops
   * - Global routing
     - overflow 516 tracks on 370 gcell edges, none short of tracks; setup -0.04 ns
     - overflow 938 tracks on 756 edges, none short; setup -0.30 ns
   * - Finish
     - setup 0.00 ns, hold +0.16 ns, 0 router violations, 0 antenna faults
     - the same
   * - Final DEF (ECO step)
     - beb80abb with the edits below (b9d9b263 without them)
     - 6dd9e23b, no edits

``signoff run --only timing`` on each final DEF, made with an empty list, passed on the derivative and
failed two checks on ``sdu_chip``::

  FAIL  slack        55 of 57 items passed
          fail setup/func/slow_1p08V_125C: -0.041767 ns (at least 0), u_core.u_tree_engine.u_tree_sram.u_macro/A_DOUT[46]
          to u_core.u_tree_engine.node_feature[4]$_DFFE_PP_/D; 2 of 29185 endpoints miss, by 0.06595 ns in all
  FAIL  electrical   25 of 28 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tree_engine.u_tree_sram.u_macro/A_BIST_EN 1.02 ns (at most 1)

The tree SRAM took ``clk`` 4.46 ns after the pad through its own leaf, a buf_1 that drives only its two
clock pins, while the registers that take its read data took it at 3.77 ns; its inputs had 0.20 ns of
setup slack. The BIST enable net runs from an inv_4 about 0.9 mm to the tree and moment SRAMs. The ECO
list of e3e1352 takes out the leaf, so that its pins join the branch above, and puts a buf_4 on the enable
net at the mouth of the channel above the tree SRAM. A new ``--only timing`` run then passed all eight
timing checks:

.. list-table::
   :header-rows: 1

   * - ``sdu_chip``, slow corner
     - Before the edits
     - After
   * - Worst setup, func and bist
     - -0.042 ns (read data to ``node_feature[4]``)
     - +0.084 ns (``node_feature[4]`` to the SRAM's ``A_ADDR[3]``)
   * - That read path
     - -0.042 ns
     - +0.097 ns
   * - ``A_BIST_EN`` slew
     - 1.02 ns
     - under 1 ns (electrical 28 of 28)
   * - Worst hold, fast corner
     - +0.105 ns
     - +0.105 ns

Recorded sign-off
-----------------

Each product was judged by a whole run of the sign-off command with ``--record`` and by the project's own
scripts and case targets, one sign-off run at a time, in the project's checkout with ``build/`` linked to
a cache folder. The configurations leave out the kit's extra DRC rules (4754ffe), as a release of over
10,000 cells does; no ``--release`` run was made.

sdu_chip
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at e3e1352, on the layout with the ECO list of that commit (final
DEF sha256 beb80abb). The GDS was streamed first (06:43 to 06:53 UTC) and the sign-off command ran from
06:53 to 07:50, beside the derivative's own scripts for its first 30 minutes and a CI run in a clean clone.
Verdict::

  signoff 1.6d: sdu_chip (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 178 s
  PASS  equiv        6 of 6 items passed, 340 s
  PASS  electrical   28 of 28 items passed, 375 s
  PASS  slack        57 of 57 items passed, 394 s
  PASS  crossings    16 of 16 items passed, 845 s
  PASS  gatesim      24 of 24 items passed, 1240 s
  PASS  ir           2 of 2 items passed, 1809 s
  PASS  rtl          7 of 7 items passed, 2021 s
  PASS  drc          3 of 3 items passed, 3174 s
  PASS  lvs          27 of 27 items passed, 3417 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 18 checks (lock, design, size, placement, structure, antenna, grid, coverage, parasitics,
corners, macros, exceptions, constrained, clocks, mutants, sdc, power, routing) passed too. Figures:

- Timing: setup +0.084 ns at the slow corner in func and bist (``node_feature[4]`` to the tree SRAM's
  ``A_ADDR[3]``), shift 0 ns (``scan_in[0]`` to the first lockup latch, with ``scan_in`` held by case
  analysis); hold +0.105 ns at the fast corner (BIST write data into crop bank 0).
- IR drop 0.558% on VDD and 0.322% on VSS; power 127.0 mW (an estimate: typical corner, zero-delay
  activity).
- LVS: 218,904 instances, 96,652 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 95,452 signal nets.
- Coverage 99.34% of lines and 98.18% of branches; mutants 27 of 30 and 19 of 20, the survivors the cycle
  counter's bit 23, crop bank 5's BIST clock inverted, the tree SRAM's read enable during writes and
  ``head_mxy_1``; 549 of 44,240 compare points of the rtl check rest on 20,000 random cycles.
- 74,972 synthesized and 95,916 placed cells; bench line rate 63.99 cycles, decision latency at most
  61.39 cycles, pulse error at most 0.999 cycle.

The own scripts and case targets ran after the command and all passed: floorplan check (52.9% of
2.905 mm2 placed, chains of 3,481 and 3,482 flops with 8 lockup latches), reset unknowns, scan shift
(13,927 of 13,927 scan flops on chains), supply (drop 0.697% VDD and 0.403% VSS at 1.25 times the run's
current, current density at most 38.5%, VDD Metal1), decap 11.18% and spares (92 groups, every cell within
138.1 um of one, 1.02%), the hand-off views with their read-back (netlist of 95,993 cells), the pin list
against ``doc/pinlist.rst``, and the pulse window. Every case target caught its bad input. The make call
did not reach its own exit: it went on to the ECO's part, which was stopped (below), so these results
are read from its log, where each target printed its pass and no target outside the cases failed.

sdu_chip_eco
~~~~~~~~~~~~

The hand-off ECO made again by ``flow/handoff_eco.tcl`` on ``sdu_chip``'s final layout of e3e1352: the
patched sources synthesized (75,006 cells), and in metal alone one spare AO21 of group spare_23, 196 um
from the farthest pin it joins, wired to the fire stage with 4 nets rerouted (ECO path +1.42 ns at the
stage); final DEF sha256 f0e8dad4.

The first call was the ECO part of ``sdu_chip``'s ``make signoff``. Its GDS step gives the ECO's database
and DEF to make as old, so that the flow's own rules do not make them anew, and so make kept the ECO GDS
of the layout before (from the last session's run) beside the new DEF. The run was stopped before its
checks of the GDS. 9ab478a makes the ECO's GDS again when its DEF is newer, and ``make signoff-eco
SIGNOFF_FLAGS=--record`` at 9ab478a streamed the GDS again and ran the command from 08:21 to
09:20 UTC. Verdict::

  signoff 1.6d: sdu_chip_eco (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 142 s
  PASS  slack        57 of 57 items passed, 404 s
  PASS  equiv        6 of 6 items passed, 416 s
  PASS  frozen       11 of 11 items passed, 969 s
  PASS  crossings    16 of 16 items passed, 978 s
  PASS  gatesim      24 of 24 items passed, 1192 s
  PASS  ir           2 of 2 items passed, 1827 s
  PASS  rtl          7 of 7 items passed, 2029 s
  PASS  drc          3 of 3 items passed, 3280 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3540 s
  PASS  goals        12 of 12 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The other 19 checks (lock, design, size, placement, structure, grid, antenna, parasitics, electrical,
corners, macros, mutants, coverage, exceptions, constrained, clocks, sdc, power, routing) passed too. The
frozen check found no change of ports, pins, pin order, outline, placement, layers below Metal1, clock tree
or TopVia1 to TopMetal2, and the goals 0 cells added, removed or moved and 4 nets rerouted. Setup +0.084 ns
and hold +0.105 ns as in the frozen layout; IR drop 0.558% VDD and 0.322% VSS; LVS 218,904 instances,
96,652 nets, 56 ports; 0 opens, shorts and violations on 95,453 signal nets; power 127.0 mW (an
estimate); coverage 99.34% and 98.18%, mutants 27 of 30 and 19 of 20 with the survivors of ``sdu_chip``;
553 of 44,240 compare points of the rtl check on random cycles.

The own scripts that ``make signoff-eco`` runs after the command all passed, and make ended with exit 0:
the XOR of the layers below Metal1 against the frozen GDS (20 populated layers identical, 46 empty in
both; its moved, activ and missing cases caught), the scan shift on the ECO netlist (13,927 of 13,927
flops on chains), the supply check (drop 0.697% VDD and 0.403% VSS at 1.25 times the run's current,
current density at most 38.5%) and the hand-off views of the ECO layout with their read-back (netlist of
95,993 cells).

sdu_chip_s8
~~~~~~~~~~~

``make signoff-s8 SIGNOFF_FLAGS=--record`` at e3e1352, on the layout of 5f501bc with its empty ECO list
(final DEF sha256 6dd9e23b). The GDS was streamed first (05:31 to 05:41 UTC) and the sign-off command ran
from 05:41 to 06:42, beside ``--only`` runs of ``sdu_chip`` of four cores. Verdict::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  bench        17 of 17 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 337 s
  PASS  slack        57 of 57 items passed, 388 s
  PASS  crossings    16 of 16 items passed, 840 s
  PASS  gatesim      24 of 24 items passed, 1122 s
  PASS  ir           2 of 2 items passed, 1606 s
  PASS  rtl          7 of 7 items passed, 2096 s
  PASS  drc          3 of 3 items passed, 3202 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 3642 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 19 checks (lock, design, size, placement, structure, antenna, grid, parasitics, electrical,
coverage, corners, macros, mutants, clocks, exceptions, constrained, sdc, power, routing) passed too. The
crossings check lists the frame parity's crossing as scheme other, taken on its reason and not verified,
as it does ``rst_n`` into the SPI side. Figures of the run:

- Timing: setup +0.009 ns at the slow corner in func and bist (tree SRAM ``A_DOUT[42]`` to walker 0's
  ``node_feature[0]``), shift 0 ns as before; hold +0.116 ns at the fast corner (BIST write data into crop
  bank 3). The ``spi_frame`` clock reaches its one flop 0.16 ns after its mux at the slow corner.
- IR drop 0.681% on VDD and 0.371% on VSS; power 142.6 mW (an estimate: typical corner, zero-delay
  activity).
- LVS: 243,210 instances, 106,689 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 105,268 signal nets.
- Coverage 99.25% of lines and 98.14% of branches; mutants 28 of 30 and 19 of 20, the survivors the
  cycle counter's bit 23, the tree SRAM's read enable during writes and ``head_mxy_1``; 310 of 49,609
  compare points of the rtl check rest on 20,000 random cycles.
- 81,958 synthesized and 105,812 placed cells; bench line rate 64 cycles, decision latency at most 61.39
  cycles, pulse error at most 1 cycle (0.962 in the workload), no closure dropped.

The own scripts and case targets that make ran after the command all passed, and make ended with exit 0:
floorplan check (52.4% of 3.247 mm2 placed, chains of 3,883 and 3,884 flops with 8 lockup latches), reset
unknowns, scan shift (15,535 of 15,535 scan flops on chains; off them the spare groups' flops, the two
falling-edge SPI flops and the frame parity), supply (drop 0.851% VDD and 0.464% VSS at 1.25 times the
run's current, current density at most 51.0%, VDD Metal1), decap 11.17% and spares (109 groups, every cell
within 148.8 um of one, 1.10%), the hand-off views with their read-back (netlist of 105,891 cells), the pin
list against ``doc/pinlist_s8.rst``, and the pulse window. Every case target caught its bad input.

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
     - 1.121 ns
     - 1.936 ns
     - 3.807 ns
     - -0.750 ns
     - +0.786 cycle
   * - ``sdu_chip``, fast
     - 0.306 ns
     - 0.704 ns
     - 1.740 ns
     - -0.730 ns
     - -0.763 cycle
   * - ``sdu_chip_s8``, slow
     - 0.800 ns
     - 2.461 ns
     - 4.001 ns
     - -0.741 ns
     - +0.833 cycle
   * - ``sdu_chip_s8``, fast
     - 0.219 ns
     - 0.894 ns
     - 1.862 ns
     - -0.749 ns
     - -0.768 cycle

``make timing-correlation`` compared the layout steps' slack on each finished database with sign-off's at
sign-off's worst 100 endpoints of each mode, corner and check (``sdu_chip`` against the ``--only timing``
run of e3e1352's final layout, the derivative against its whole run). Flow minus sign-off, func mode::

  sdu_chip     slow setup   -0.126 to +0.058 ns    fast hold   -0.000 to +0.152 ns
  sdu_chip_s8  slow setup   -0.097 to +0.082 ns    fast hold   +0.010 to +0.126 ns

Setup stays inside the finish step's 0.12 ns repair margin. Hold at the fast corner on ``sdu_chip`` is up
to 0.152 ns better in the steps than at sign-off, 2 ps over the hold repair's 0.15 ns margin; sign-off's
own hold slack there is +0.105 ns. The steps' database for ``sdu_chip`` is the one before the ECO edits,
which move the tree SRAM's clock, so part of that difference is the edit's.

Not run or not checked
----------------------

- No ``--release`` run, and the kit's extra DRC rules were not run on these layouts.
- The sign-off command checks the frame parity's crossing only by its listed reason (scheme other). That
  ``spi_csn`` falls while ``spi_sclk`` is idle rests on the pin timing, and the bench's frames keep it.
- The bench drives ``spi_csn`` low 25 ns before a frame's first rising edge, half a period, where the pin
  timing's 40% budget implies 30 ns; the parity settles within the 7 ns bound either way.
- The new case was not run at SLOTS = 10, which the plan accepts but which is not a product of this
  project.
