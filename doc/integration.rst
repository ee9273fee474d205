=================
Integration notes
=================

Newhavenor-SDU is a 68-pad die in IHP SG13G2, 2,681 by 2,681 um in the current floorplan, with a 1.2 V
core and 3.3 V I/O. The outline is fixed at RTL freeze, which has not been declared yet. These notes give
what the board and the chip integrator need. Port behaviour and registers are in the interface document,
and pad sides and order in the specification, section Pads and port budgets.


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

Core supply pads stand on every side, with two VDD and two VSS pads on the south. The I/O supply pads are on the east, among the
switching bus and sort outputs, and one pair is on the north. The core ring and grid are fed only from the
supply pads. All signals are 3.3 V CMOS. The sort outputs use 30 mA pads and the other outputs 16 mA
pads.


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
     - 25 MHz during scan shift. Must run during ``rst_n``.
   * - ``pix_clk``
     - front-end board, 100 MHz
     - forwarded with ``pix_valid`` and ``pix_data``, asynchronous to ``clk``. Must run during ``rst_n``
       and during a pixel reset.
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

Each output is specified into 10 pF, and the east bus is timed with data and ``ebus_clk`` through the same
pad type, so their traces should be matched. The board must sample the east bus with 6.5 ns of setup and
0 ns of hold at the chip's pins. Inputs are timed as driven by a strong CMOS buffer, so slow edges on the
board need a check against the input budgets. ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied low
in operation, and ``spi_csn`` has a pull-up so that it is high while the controller is idle or in reset.

A mode 0 SPI master that changes ``spi_csn`` and ``spi_mosi`` on the falling edge gives the chip half a
period (25 ns at 20 MHz) before the sampling edge. The port budget is written for a change up to 40% of the
period after the rising edge, but the input path is only a pad and a register, a few nanoseconds, so such a
master is served. ``spi_miso`` is launched on the rising edge and is read by the master on the next rising
edge.


Reset sequence
==============

#. Bring up VDD and IOVDD, with ``rst_n`` low and ``spi_csn`` high.
#. Start ``clk`` and ``pix_clk``.
#. Hold ``rst_n`` low for at least 200 ns with both clocks running.
#. Release ``rst_n`` with ``spi_csn`` still high.

After reset, sorting is off (SORT_ENABLE = 0), crops are on (EXPORT_ENABLE = 1), and the pixel path runs.
The receiver discards the first line after reset. The tree keeps its contents through ``rst_n``, so a tree
loaded before a reset is still in use after it.


SPI bring-up
============

#. Read ID at 0x0000. It reads 0x5344_0100 + SLOTS, which is 0x5344_0106 for six slots.
#. Write a pattern to bits 6:0 of IRQ_ENABLE (0x0004), read it back, and write 0.
#. Read DROP_DELAY (0x0005). It reads the smallest drop delay, 32 x SLOTS + 64 cycles.
#. Read DROP_PERIOD (0x0007). It reads 2,750 until ``drop_phase`` has given two edges, and then the
   measured period.
#. Clear the counters by writing each of 0x0010 to 0x001B.


BIST sequence
=============

BIST overwrites all SRAMs, the tree included, so it runs before the tree is loaded.

#. Write CONTROL with PIXEL_RESET = 1 and SORT_ENABLE = 0.
#. Poll STATUS until TREE_BUSY = 0.
#. Write CONTROL with BIST_START = 1 and PIXEL_RESET still 1. The start is refused while the tree engine
   is busy.
#. Check STATUS.BIST_REFUSED = 0, then poll until BIST_DONE = 1 (about 140 us at six slots), or enable
   IRQ_STATUS.BIST_DONE and wait for ``irq``.
#. Read BIST_RESULT. Zero means all SRAMs passed. Bits 0 and 1 are the moment SRAMs, bit 2 the tree SRAM
   and bits 3 and up the crop banks.
#. Keep PIXEL_RESET at 1 for the tree load.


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

With ``test_mode`` high all domains run on ``clk`` and ``rst_n`` resets all flops directly. Four scan
chains run from ``scan_in[3:0]`` to ``scan_out[3:0]`` and shift at 25 MHz while ``scan_en`` is high. The
test program holds ``spi_csn`` at any level, since it resets nothing in test mode.


Hand-off views
==============

The Makefile builds the views from the routed design.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - two files, the design before the hand-off ECO and after it. After the ECO ``sort_out[3]`` also
       pulses for every doublet. The layers below Metal1 are the same in both.
   * - LEF
     - abstract of the die with its pads and blockages
   * - Liberty
     - timing model of the chip at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - netlist
     - final gate-level netlist, after the ECO
   * - SPEF
     - extracted parasitics at the slow corner (maximum RC) and the fast corner (minimum RC)
   * - SDC
     - constraints for each mode, ``func``, ``bist`` and ``shift``
   * - pin list
     - each pad with its side, position and function
