Derivative spare reach: layout, timing ECO list and recorded sign-off
=====================================================================

The recorded whole run of the derivative's layout of the frame start repair (runs/frame_start_repair.rst,
final DEF sha256 72b8f4c4) gave SIGNOFF PASS, but ``make check-cells`` failed::

  FAIL spare_distance: 156.2 um from hold50577 at (1325.0, 368.6) to spare_60 (at most 150), over 106070 cells

The spare placement puts groups on a grid of at most 200 um, then adds a group wherever a sampled row
point lies over 140 um from every group. It sampled every fifth row only, counting from the first row of
the database, which is the core's bottom row, so that row was never sampled, and the rows above it were
all within reach. The hold buffer stood in the bottom row between two groups.

Fix (50960e2): the row step is a layout setting, ``SPARE_ROW_STEP``, whose default is release 1.0's five.
The derivative sets it to one in the Makefile, with its outline. ``sdu_chip`` keeps every fifth row:

- ``make final`` with six threads at 50960e2 laid ``sdu_chip`` out again from placement and wrote the
  final DEF of its signed-off layout byte for byte (sha256 da7c5652), so its recorded whole run at 5ba370b
  and the hand-off ECO made on it stand. Its spare check in that run found every cell within 138.2 um of
  a group.
- Its bottom row is still not sampled. That the layout meets the target there is a measurement of this
  layout, not a property of the placement; the README lists it as a weakness.

Layout
------

``make PRODUCT=sdu_chip_s8 final`` with six threads at 50960e2, from the floorplan (the settings changed,
so every step ran), from the netlist of the frame start repair (81,716 cells in synthesis's count). The
placed DEF equalled that of the trial described in the frame start repair's record (sha256 45bffe9d), and
so did the finished DEF (692a0658). Figures of the layout steps (slow corner, the steps' own timing):

.. list-table::
   :header-rows: 1

   * - Step
     - ``sdu_chip_s8``
   * - Placement
     - 52.5% of the area the SRAMs and halos leave; chains of 3,883 and 3,884 flops with 8 lockup latches;
       109 spare groups on the grid and for reach, and the one beside the waste output register, 1.20% of
       the other cells' area
   * - Global routing
     - overflow 981 tracks on 702 gcell edges, none short of tracks; setup -0.13 ns, TNS -0.18 ns
   * - Finish
     - setup 0.00 ns, hold +0.16 ns, 0 router violations, 0 antenna faults; 56.5%; its report lists
       capacitance over the limit at five outputs of the tree write data register (0.30 to 0.32 pF,
       limit 0.30)
   * - Final DEF (ECO step)
     - 55c6c434 with the list below (692a0658 without it)

``make PRODUCT=sdu_chip_s8 check-cells`` on the final DEF::

  PASS decap_share: 11.18% of 1834612 um2 of standard cells (at least 10), 17716 decap cells of 205118 um2
  PASS spare_groups: 110 groups, 0 inputs not on a tie net, widest 232.1 um from its centre
  PASS spare_distance: 136.5 um from clkbuf_0__000743_ at (2213.8, 368.6) to spare_96 (at most 150), over 105062 cells
  PASS spare_area: 1.10% of standard-cell area (at most 2), 20158 um2

Timing ECO list
---------------

``signoff run --only electrical,slack`` on the finished layout (the trial's run of the same DEF, 692a0658)
passed slack, with setup +0.004 ns and hold +0.124 ns, and failed one check::

  FAIL  electrical   25 of 28 items passed, 517 s
          fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core.u_regs.tree_write_data[43]$_DFFE_PN0P_/Q 314.1 fF (at most 300), u_core.u_regs.tree_write_data[30]$_DFFE_PN0P_/Q 313.9 fF (at most 300)

The report names the worst two. The other two were found from that run's slow-corner SPEF: each net's
wire capacitance, scaled by the SPEF's unit of 1.12 pF, plus about 7 to 8 fF of pins, gives 309 fF for
bit 24 and 306 fF for bit 32, and 299 fF for bit 26, the next one down. The router's repair on extracted
wires runs without its design pass (README, Open), so nothing after placement had sized these flops. Each
is an sg13g2_sdfrbpq_1, whose output allows 300 fF; the derivative's list of 50960e2 swaps the four and
bit 26 to sg13g2_sdfrbpq_2, which allows 600 fF. The ECO step placed and rerouted them with 0 router
violations. ``signoff run --only electrical,slack`` on the new final DEF (55c6c434) passed both:

.. list-table::
   :header-rows: 1

   * - ``sdu_chip_s8``
     - Before the edit
     - After
   * - Worst setup, func and bist, slow corner
     - +0.004 ns
     - +0.005 ns (tree SRAM ``A_DOUT[31]`` to walker 0's ``node_threshold[15]``)
   * - Worst hold, fast corner
     - +0.124 ns (BIST write data into crop bank 3)
     - +0.043 ns (``tree_write_data[32]`` into the tree SRAM's ``A_DIN[32]``)
   * - Capacitance at the five flops' outputs
     - up to 314.1 fF (at most 300)
     - within the sg13g2_sdfrbpq_2's limit (electrical 28 of 28)

The stronger flops shorten the paths from the write data register into the tree SRAM's data inputs,
and one of them is now the worst hold path, at least 81 ps shorter than before.

Recorded sign-off
-----------------

``make signoff-s8 SIGNOFF_FLAGS=--record`` at 917f6dc, on the layout of 50960e2 (final DEF sha256 55c6c434),
in the project's checkout with ``build/`` linked to a cache folder. The GDS was streamed first by ``make
PRODUCT=sdu_chip_s8 gds`` (15:45 to 15:57 UTC), and the sign-off command ran from 15:57 to 17:08, beside a
correlation run, a layout picture and timing reports of two threads each, and bench runs of four. Verdict::

  signoff 1.6d: sdu_chip_s8 (block, ihp-sg13g2)
  PASS  equiv        6 of 6 items passed, 429 s
  PASS  electrical   28 of 28 items passed, 501 s
  PASS  slack        57 of 57 items passed, 525 s
  PASS  crossings    17 of 17 items passed, 1041 s
  PASS  gatesim      24 of 24 items passed, 1386 s
  PASS  ir           2 of 2 items passed, 2108 s
  PASS  rtl          7 of 7 items passed, 2723 s
  PASS  drc          3 of 3 items passed, 3769 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 4302 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdu_chip_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 19 checks (lock, design, size, placement, structure, bench, grid, antenna, macros, coverage,
parasitics, corners, mutants, exceptions, constrained, clocks, sdc, power, routing) passed too. Figures:

- Timing: setup +0.005 ns at the slow corner in func and bist (tree SRAM ``A_DOUT[31]`` to walker 0's
  ``node_threshold[15]``), shift 0 ns (``scan_in[0]`` to the first lockup latch, by case analysis, as
  before); hold +0.043 ns at the fast corner (``tree_write_data[32]`` into the tree SRAM's ``A_DIN[32]``).
- IR drop 0.689% on VDD and 0.376% on VSS; power 144.6 mW (an estimate: typical corner, zero-delay
  activity).
- LVS: 243,665 instances, 107,705 nets and 56 ports, 0 opens and 0 shorts; routing 0 opens, shorts and
  violations on 106,271 signal nets.
- Coverage 99.25% of lines and 98.14% of branches; mutants 28 of 30 and 19 of 20, the survivors the
  cycle counter's bit 23, the tree SRAM's read enable during writes and ``head_mxy_1``, as before; 307 of
  49,609 compare points of the rtl check rest on 20,000 random cycles.
- 81,689 synthesized and 106,822 placed cells; bench figures as before, since the sources did not change.

The own scripts and case targets that make ran after the command all passed, and make ended without an
error: the floorplan check (52.5% of 3.247 mm2 placed, chains of 3,883 and 3,884 flops with 8 lockup
latches), reset unknowns, scan shift (15,535 of 15,535 scan flops on chains; off them the 110 spare
groups' flops, the two falling-edge SPI flops and the frame parity), supply (drop 0.861% VDD and 0.469%
VSS at 1.25 times the run's current, current density at most 57.2%, VDD Metal1), the decap and spare
check above, the hand-off views with their read-back (netlist of 106,901 cells), the pin list against
``doc/pinlist_s8.rst`` and the pulse window. Every case target caught its bad input (the make log shows
the failures that the case targets expect, each followed by the target's PASS).

Pulse window and timing correlation
-----------------------------------

``make pulse-window`` in the run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Line count path
     - ``pix_clk``
     - ``clk``
     - Sum
     - Pulse error
   * - slow
     - 2.304 ns
     - 1.954 ns
     - 4.740 ns
     - -0.481 ns
     - +0.823 cycle
   * - fast
     - 0.803 ns
     - 0.709 ns
     - 2.195 ns
     - -0.683 ns
     - -0.758 cycle

Both ends stay inside the window's bounds (sum at most 0.22 ns at the slow corner, at least -2.3 ns at
the fast one). The path at the slow corner is long because of delay gates. In a timing report made as the layout steps
time (both corners and three modes loaded, the slow corner's extraction) on the finished database, not
a project target, the path from
``line_gray[5]`` runs through four delay gates (``hold49158``, ``hold49159``, ``hold52051``,
``hold54729``, 1.58 ns together) and meets its minimum delay with 0.854 ns to spare. The constraints'
``set_min_delay -2.3`` on the crossing holds at every corner. At the slow corner the ``clk`` tree reaches
the first synchronizer flop about 3.5 ns after ``pix_clk`` reaches the count register, so without the
gates the path would miss that bound by about 0.7 ns, and the hold repairs of the tree step and of the
steps on routed wires add gates until it is met (two in the tree step's database, two more later). From the derivative's layout of 5f501bc to that of
b7a8271 its ``clk`` insertion there grew by 0.71 ns and its ``pix_clk`` insertion fell by 0.51 ns (the
window's terms), so the gates had to add 1.22 ns more. That is most of the path's growth from 0.800 to
2.252 ns, which the frame start repair's record left open. The gates added at several steps overshoot the
bound, and the sum stays 0.70 ns under its upper bound.

``make timing-correlation`` compared the layout steps' slack on the finished database with that of the
``--only electrical,slack`` run of the same DEF (692a0658, before the ECO list), at sign-off's worst 100
endpoints of each mode, corner and check. Flow minus sign-off, func mode::

  sdu_chip_s8  slow setup   -0.026 to +0.040 ns    fast hold   +0.002 to +0.104 ns

Both lie within the finish step's 0.12 ns setup and 0.15 ns hold repair margins. At the fast corner
98 of the 100 hold endpoints were found in the steps' view.

Not run or not checked
----------------------

- No ``--release`` run, and the kit's extra DRC rules were not run on this layout.
- ``sdu_chip`` still samples every fifth row, so its bottom row is not sampled. Its finished layout met
  the target (138.2 um), which rests on that layout alone.
- The ECO list's bit 26 was chosen from a sum of SPEF capacitance and estimated pin capacitance, not from
  a sign-off figure, since the report names only the worst two pins.
- The setup slack of +0.005 ns and the hold slack of +0.043 ns are small. Both are sign-off's own figures
  at their corners.
