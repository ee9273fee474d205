=================
Integration notes
=================

Newhavenor-SDU is a 68-pad die in IHP SG13G2, 2,681 by 2,681 um, with a 1.2 V core and 3.3 V I/O. The
outline was fixed at RTL freeze. These notes give what the board, the tester and the chip integrator need
from us. Port behaviour and registers are specified in the interface document, and the design with its
margins in the specification.


Supplies and pads
=================

.. list-table:: Supplies
   :header-rows: 1

   * - Rail
     - Nominal
     - Range signed off
     - Pads
   * - VDD
     - 1.2 V
     - 1.08 to 1.32 V
     - 5
   * - VSS
     - 0 V
     -
     - 5
   * - IOVDD
     - 3.3 V
     - 3.0 to 3.6 V
     - 3
   * - IOVSS
     - 0 V
     -
     - 3

Core supply pads stand on every side, with two VDD and two VSS pads on the south. The I/O supply pads are
on the east, among the switching bus and sort outputs, and one pair is on the north. The pads form one
ring by abutment, so every pad sits on all four rails, and the core ring and grid are fed only from the
supply pads. All signals are 3.3 V CMOS. Inputs use sg13g2_IOPadIn, the sort outputs sg13g2_IOPadOut30mA
and the other outputs sg13g2_IOPadOut16mA.

The pin list (Newhavenor-SDU pin list) gives every pad with its side, its order along the side, the centre
of its bond pad, its direction, cell, supplies and function. It is generated from the final layout's DEF by
``scripts/pin_list.py`` (``make pin-list``), and ``make check-pin-list`` fails when the committed list no
longer matches the layout.


Clocks
======

.. list-table:: Clocks and their sources
   :header-rows: 1
   :widths: 16 30 54

   * - Clock
     - Source
     - Notes
   * - ``clk``
     - board oscillator, 137.5 MHz
     - 25 MHz in test mode. Must run during ``rst_n``.
   * - ``pix_clk``
     - front-end board, 100 MHz
     - forwarded with ``pix_valid`` and ``pix_data``, asynchronous to ``clk``. Must run during ``rst_n``
       and during a pixel reset. In test mode the tester pulses it with the edges of ``clk``.
   * - ``spi_sclk``
     - system controller, at most 20 MHz
     - runs only during a frame
   * - ``drop_phase``
     - drop generator, one pulse per drop period
     - asynchronous. Each level lasts at least two ``clk`` periods.
   * - ``ebus_clk``
     - output, ``clk`` / 2
     - forwarded with the east bus. The crop receiver samples on its rising edge.

The sort pulse timing counts eight pixel periods as eleven core cycles. Both clocks should come from crystal
sources, because each 1% of frequency error on ``pix_clk`` moves each sort pulse by 0.11 cycle.


Board loads and drive
=====================

Every output is timed into 10 pF and every input as driven by an sg13g2_buf_4, at every corner. The east
bus is timed with data and ``ebus_clk`` through the same pad type, so their traces should be matched. The
board must sample the east bus with 6.5 ns of setup and 0 ns of hold at the chip's pins. Slow edges on the
board need a check against the input budgets. ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied low
in operation, and ``spi_csn`` has a pull-up so that it is high while the controller is idle or in reset.

Note that the output pads' own Liberty limits (0.7 to 2.6 pF) lie below the 10 pF board load, while their
delay tables reach 15 pF. Sign-off holds the board load to the tables' range, so a tool that reads the
pads' or the timing model's capacitance limit will report every output as a violation.

A mode 0 SPI master that changes ``spi_csn`` and ``spi_mosi`` on the falling edge gives the chip half a
period (25 ns at 20 MHz) before the sampling edge. The port budget is written for a change up to 40% of the
period after the rising edge, but the input path is only a pad and a register, a few nanoseconds, so such a
master is served. ``spi_miso`` is launched on the rising edge and is read by the master on the next rising
edge.


Reset sequence
==============

#. Bring up VDD and IOVDD, with ``rst_n`` low and ``spi_csn`` high.
#. Start ``clk`` and ``pix_clk``.
#. Hold ``rst_n`` low for at least 200 ns with both clocks running. This covers the two-flop synchronizers
   in both clocks and the pixel-path handshake between them, about 110 ns.
#. Release ``rst_n`` with ``spi_csn`` still high. The core leaves reset up to three cycles later.

After reset, sorting is off (SORT_ENABLE = 0), crops are on (EXPORT_ENABLE = 1), and the pixel path runs.
The receiver discards the first line after reset. The tree keeps its contents through ``rst_n``, so a tree
loaded before a reset is still in use after it.


SPI bring-up
============

#. Read ID at 0x0000. It reads 0x5344_0100 + SLOTS, which is 0x5344_0106 for six slots.
#. Write a pattern to bits 7:0 of IRQ_ENABLE (0x0004), read it back, and write 0.
#. Read DROP_DELAY (0x0005). It reads the smallest drop delay, 32 x SLOTS + 64 cycles (256).
#. Read DROP_PERIOD (0x0007). It reads 2,750 until ``drop_phase`` has given two edges, and then the
   measured period.
#. Clear the counters by writing each of 0x0010 to 0x001C.


Memory BIST
===========

BIST runs March C- over every SRAM through its BIST port at ``clk`` and overwrites all of them, the tree
included, so it runs before the tree is loaded.

#. Write CONTROL (0x0001) with PIXEL_RESET = 1 and SORT_ENABLE = 0, for example 0x0000_0006, which keeps
   EXPORT_ENABLE at 1.
#. Poll STATUS (0x0002) until TREE_BUSY = 0.
#. Write CONTROL with BIST_START = 1 and PIXEL_RESET still 1 (0x0000_0106). The start is refused while the
   tree engine is busy or BIST is already running.
#. Check STATUS.BIST_REFUSED = 0, then poll until BIST_DONE = 1, or enable IRQ_STATUS.BIST_DONE and wait
   for ``irq``. The run takes at most about 19,200 cycles (140 us) at six slots.
#. Read BIST_RESULT (0x0009). Zero means every SRAM passed.
#. Keep PIXEL_RESET at 1 for the tree load. Cleared before BIST_DONE, it leaves BIST_RESULT invalid.

.. list-table:: BIST results
   :header-rows: 1
   :widths: 30 70

   * - Register and field
     - Meaning
   * - STATUS bit 0 BIST_BUSY
     - BIST is running
   * - STATUS bit 1 BIST_DONE
     - the last accepted run has finished, cleared by the next accepted start
   * - STATUS bit 2 BIST_FAIL
     - some bit of BIST_RESULT is set, cleared by the next accepted start
   * - STATUS bit 3 BIST_REFUSED
     - the last start was refused, cleared by the next accepted start
   * - IRQ_STATUS bit 0 BIST_DONE
     - set at the end of a run, cleared by writing 1
   * - BIST_RESULT bits 0 and 1
     - moment SRAMs of channels 0 and 1 failed
   * - BIST_RESULT bit 2
     - tree SRAM failed
   * - BIST_RESULT bits 3 to 3 + SLOTS - 1
     - crop banks 0 to SLOTS - 1 failed

While BIST runs, SPI tree reads return 0 and tree writes are dropped.


Tree load sequence
==================

#. Hold the pixel path in reset (PIXEL_RESET = 1) so that no walk sees a partly loaded tree.
#. For each node n, write one frame at address 0x1000 + 2n with two words, bits 31:0 of the node and then
   bits 47:32 in the low half. The second word writes the node.
#. Read the tree back and compare. A burst read from 0x1000 returns the nodes in order.
#. Write DROP_DELAY, PULSE_WIDTH and IRQ_ENABLE.
#. Clear PIXEL_RESET, then set SORT_ENABLE.

The first line after the pixel path leaves reset is discarded. Sorting then starts on the cells that enter
the sensor afterwards.


Test mode
=========

With ``test_mode`` high the core and SPI domains run on ``clk`` and the pixel domain on ``pix_clk``, which
the tester pulses with the same edges as ``clk``. The east divider is bypassed, ``rst_n`` reaches every
flop directly, and ``spi_csn`` and PIXEL_RESET reset nothing. Four scan chains run from ``scan_in[i]`` to
``scan_out[i]`` and shift while ``scan_en`` is high, at up to 25 MHz. The tester holds ``rst_n`` high while
it shifts and captures, since ``rst_n`` would clear the chains.

.. list-table:: Tester timing in test mode
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Timing at the pins
   * - ``clk``, ``pix_clk``
     - 40 ns period, rising edges together, high for 20 ns
   * - ``scan_in``, ``scan_en``, ``spi_csn``, ``spi_mosi``
     - change 0 to 16 ns (40% of the period) after the rising edge of ``clk``
   * - ``pix_valid``, ``pix_data``
     - change 0 to 16 ns after the rising edge of ``pix_clk``
   * - ``scan_out`` and the other outputs
     - valid from 16 ns after the rising edge of ``clk``, sampled before the next rising edge
   * - ``rst_n``, ``test_mode``
     - held high

Each chain begins with a latch that is open while ``clk`` is high at its first flop, so a ``scan_in`` bit
is taken at the next rising edge, and a change at the edge itself is never taken early. A chain of N flops
gives back each bit N rising edges after it was taken. The chains are balanced across the clock trees, and
a lockup latch, open while the launching clock is low, sits wherever a chain passes from one tree to
another. The ``clk`` tree reaches its flops about 2.8 ns after the ``pix_clk`` tree at the slow corner,
although the pads are pulsed together, and capture paths between the two trees have no hold check. After a
capture a pattern generator must treat these ``clk`` registers as unknown:

* the first stages of the synchronizers from ``pix_clk`` (``u_core.u_line_rx.*first_stage*``);
* the labeler's registers that read FIFO words: ``u_core.u_labeler.header_pointer``, ``table_start``,
  ``table_after``, ``table_runs``, ``reading`` and ``line_taken``;
* the pixel emitter's data register, ``u_core.u_line_emitter.emit_data``.

The ``pix_clk`` side's first stages (``u_core.u_line_rx.u_release_sync.first_stage``) are unknown in the same
way. The list comes from the fan-out of the FIFO words to register data pins in the routed six-slot layout;
the SPI port's ``u_core.u_spi.write_armed``, ``write_armed_parity`` and ``frame_start_parity`` are off the
chains and unknown after a capture too.

.. list-table:: Scan chains of the layouts of the repaired sources (``make scan-shift`` on each final netlist)
   :header-rows: 1

   * - Chain
     - ``sdu_chip`` flops (layout of 2da22fd)
     - ``sdu_chip_s8`` flops (layout of 2da22fd)
     - Latches, the input latch included (both)
   * - 0
     - 3,481
     - 3,883
     - 2
   * - 1
     - 3,482
     - 3,884
     - 1
   * - 2
     - 3,482
     - 3,884
     - 3
   * - 3
     - 3,482
     - 3,884
     - 2

``sdu_chip_eco`` keeps ``sdu_chip``'s chains, since its change is in metal alone.


Hand-off views
==============

``make handoff`` builds the views of one layout into ``build/handoff/NAME/``. By default the layout is the
frozen design's final database, ``build/pnr/final.odb`` with its DEF and GDS, and NAME is ``final``. The
netlists, abstract, timing models, SPEF and SDC are written from the database by OpenROAD commands that the
router runs (``flow/handoff_views.tcl``). The GDS is copied from the GDS step, and the pin list is made from
the DEF. OpenROAD then reads every view back (``make check-handoff``).

.. list-table:: Views
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Made by, and content
   * - GDS
     - ``sdu_chip.gds``
     - a copy of the GDS step's output, with the kit's cells, seal ring and fill
   * - LEF
     - ``sdu_chip.lef``
     - ``write_abstract_lef``: the die as one macro, 2,681 by 2,681 um, with 52 signal pins on Metal5, the
       four supplies on TopMetal2 and the obstructions of every layer
   * - Liberty
     - ``sdu_chip_CORNER.lib``
     - ``write_timing_model``, one corner a session: input checks, clock-to-output arcs, clock tree
       insertion, pin loads and limits, in the functional mode
   * - netlist
     - ``sdu_chip.v``
     - ``write_verilog`` without supply pins and without the cells that hold no logic (fill, decap, I/O
       fillers, corners, bond pads), 95,370 cells in ``sdu_chip``'s layout of 2da22fd. For timing with the
       SPEF and for simulation.
   * - netlist with supplies
     - ``sdu_chip_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, 218,941 of them in that layout. For LVS and
       power checks.
   * - SPEF
     - ``sdu_chip_CORNER.spef``
     - ``extract_parasitics`` with the kit's extraction rules, ``write_spef``, one file per corner
   * - SDC
     - ``sdu_chip_MODE.sdc``
     - ``write_sdc`` after reading the mode's constraints on the routed design, with propagated clocks
   * - pin list
     - ``pinlist.rst``
     - ``scripts/pin_list.py`` on the layout's DEF

.. list-table:: Corners
   :header-rows: 1
   :widths: 18 42 18 22

   * - Corner
     - Standard cells and pads
     - SRAMs
     - SPEF capacitance
   * - slow_1p08V_125C
     - sg13g2_stdcell_slow_1p08V_125C, sg13g2_io_slow_1p08V_3p0V_125C
     - slow_1p08V_125C
     - 1.12 x nominal
   * - typ_1p20V_25C
     - sg13g2_stdcell_typ_1p20V_25C, sg13g2_io_typ_1p2V_3p3V_25C
     - typ_1p20V_25C
     - nominal
   * - fast_1p32V_m40C
     - sg13g2_stdcell_fast_1p32V_m40C, sg13g2_io_fast_1p32V_3p6V_m40C
     - fast_1p32V_m55C
     - 0.88 x nominal

The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner, as in the layout steps.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable = 0
     - ``clk`` 7.2727 ns, ``east_clk`` and ``ebus_clk`` 14.5454 ns, ``pix_clk`` 10 ns, ``spi_sclk`` 50 ns
   * - ``bist``
     - as ``func`` with BIST enable = 1
     - as ``func``
   * - ``shift``
     - ``test_mode`` = 1, ``rst_n`` = 1, ``scan_en`` free so that shift and capture are both timed
     - ``clk`` and ``pix_clk`` 40 ns, ``ebus_clk`` from ``clk``

Parasitics
----------

The layout is extracted once at nominal with the kit's rules. The typical SPEF is that extraction, and the
slow and fast SPEFs are copies of it whose unit line reads ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``, so
every ground and coupling capacitance is read 12% over nominal at the slow corner and 12% under at the fast
one. Resistance is nominal in all three. Sign-off times the design with the same spread. It extracts the
same database afresh with the same rules and reads the capacitance 12% over and under nominal at the same
corners, so its parasitics and ours differ only in the extraction tool. A path can therefore read slightly
apart, as the slow corner's setup path below shows.

The bond pads are taken off their nets for the extraction, since the plain netlist leaves them out. On the
layout of commit 7c2978b this extraction gives the same capacitance either way, 0.389 pF on the net of
``sort_out[3]``, nearly all of it the pad pin's own metal. The bond pad, package and board trace belong to
the 10 pF board load.

Timing models
-------------

Each corner's model is written in a session of its own, since with several corners loaded a model takes
clock latencies of another corner. It is written on that corner's SPEF, from the functional constraints
without their ``set_driving_cell`` lines, because a driving cell on an input would be counted into every
arc. The model leaves out path exceptions given with ``-through`` or ``-to``, such as the 7 ns bound to
``irq``, so it can be tighter than the design. Its ``voltage_map`` gives every supply the core voltage,
IOVDD included, which a power tool must correct to 3.0, 3.3 and 3.6 V.

.. list-table:: Functional timing in the model sessions (``make handoff`` in the clean run of commit 775b960)
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - slow_1p08V_125C
     - 0.09 ns
     - 0.39 ns
   * - typ_1p20V_25C
     - 0.57 ns
     - 0.22 ns
   * - fast_1p32V_m40C
     - 0.73 ns
     - 0.13 ns

Sign-off reads the slow corner's worst setup slack as 0.021 ns, at the tree SRAM's read data, against
0.09 ns in the model session, so a path can read up to about 0.07 ns better from these views than in
sign-off. The read-back in OpenROAD gives 0.10 and 0.38 ns at the slow corner.

Building the views
------------------

The whole target took about 3 minutes on 4 threads in the clean run of commit 775b960, the read-back
included.

.. list-table:: Targets
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result
   * - ``make handoff``
     - the views of ``HANDOFF_LAYOUT_DIR/HANDOFF_LAYOUT`` (default ``build/pnr/final``) in
       ``build/handoff/HANDOFF_NAME``, then the read-back
   * - ``make handoff HANDOFF_LAYOUT_DIR=build/pnr/eco HANDOFF_NAME=eco``
     - the same for the hand-off ECO's layout, once ``make handoff-eco`` has built it
   * - ``make check-handoff``
     - reads every view back in OpenROAD, one PASS or FAIL line each, and times the functional mode at the
       slow corner from the netlist, SDC and SPEF
   * - ``make check-handoff-case``
     - the read-back on the views with the slow model cut short, which must fail
   * - ``make pin-list``
     - writes the pin list from the final layout's DEF
   * - ``make check-pin-list``
     - generates the pin list again and fails on any difference from the committed one
   * - ``make check-pin-list-case``
     - the same check on a copy of the DEF with the pads of ``sort_out[2]`` and ``sort_out[3]`` swapped,
       which must fail


Hand-off ECO
============

The design is handed over twice: the frozen layout, and the layout after the hand-off ECO, which ORs the
doublet flag into the waste output. After the ECO every fire whose entry has its doublet bit set drives
``sort_out[3]`` too, at the same time and for the same length as the fire's other outputs, and the class
outputs fire as before. A doublet of class 1 therefore raises ``sort_out[1]`` and ``sort_out[3]`` together.
The specification, section Hand-off ECO: doublet into waste, gives the change with an example.

.. list-table:: What the ECO changes
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Frozen layout
     - ECO layout
   * - ``sort_out[3]`` at a fire
     - the waste bit of the entry's mask
     - the waste bit or the entry's doublet bit
   * - ``sort_out[2:0]``, LAST_FIRED bit 4, east bus records
     - as decided
     - unchanged
   * - LAST_FIRED bits 3:0
     - the entry's mask
     - the outputs that the fire drove, bit 3 set for a doublet
   * - cells and the layers below Metal1
     - as built
     - identical. The change is made in metal with one spare AO21 beside the fire stage.

``make check-xor`` compares every layer below Metal1 of the two GDS files. The ECO layout has its own
sign-off configuration with the same limits as the frozen one. Integration receives both GDS files and the
ECO layout's netlist as the final netlist. The pin list holds for both, since the ECO moves no pad.


Open items
==========

Both layouts are signed off in release 1.0 (commit 83bacc1), whose clean ``make signoff`` ran the
sign-off command with ``--release`` on each and every own script, all passing. These items are open, each
with its figure and the run that gave it.

.. list-table:: Open items
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Run
   * - Equivalence
     - 470 of 44,156 compare points (467 in the ECO layout) rest on random simulation
     - sign-off rtl check of the release run
   * - Mutant survivors
     - cycle counter bit 23 (2^23 cycles), a crop bank's BIST clock and the tree SRAM's read enable
       during writes, each out of reach of the bench for the reason the README gives
     - sign-off mutants check
