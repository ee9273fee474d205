=============
Design review
=============

Before design work the architecture was checked against the requirements by working concrete cases through
it. Each row below is a case that failed, with its severity, the fix now in the specification, and the test
or run that covers it. Rows R1 to R15 come from the first review of the plan and rows C1 to C6 from the
second. Row L1 was found later, when the bench ran the worst latency case with line starts on a 64-cycle
grid. Rows D1 to D5 come from the review of the plan for the eight-slot derivative, sdu_chip_s8, and hold
for it alone. The run column names the testbench run (workload, traffic, latency, merge, queue, pulse,
errors, resets, reset_sweep, registers, and bist with +sram_fault), or the flow check, that holds the case.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 27 27 23 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test case
     - Run
   * - R1
     - serious
     - At the fastest line rate a cell's last pixel line is one 30-pixel run (32 words) and its closing line
       is empty. The closing line's END arrives 21 cycles after the last line's, but that line's emission
       runs 69 cycles from its END, so the closing line waits 48 cycles. The decision comes at 152 cycles
       and the pulse 20 to 60 cycles late.
     - The labeler reads run headers from the FIFO ahead of the emitter. Each line is stamped when its END
       crosses, and the stamp is the closure time. A closing slot's fold goes first and passes its record
       straight on. The worst case is now 116 cycles, for lines of 32 runs, and about 60 for
       ordinary cells.
     - ENDs 64 cycles apart, a long last line and an empty closing line, measuring decision_cycles and
       pulse_error_cycles. The same with all other slots folding on the closing line. The same case with
       line starts 64 cycles apart is reported as a note and not judged (see L1).
     - latency
   * - R2
     - serious
     - A 50-pixel cell of mean intensity 100 has Cxx near 1e8, six times 2^24, and a cell 30 pixels across
       near 2^38. Saturated to 24 bits, all such cells read the same value and no node can split them.
     - Features and thresholds use a 24-bit order-preserving float (sign, 5-bit exponent, 18-bit
       mantissa) that compares as a signed integer.
     - Two cells that differ only in second moments above 2^24, with a tree that must separate them.
     - latency
   * - R3
     - serious
     - Cells in slots 0 and 1 join on line 10. From line 11 slot 1 has no run, so it closes and is
       classified and pulsed from lines 0 to 10 alone, ahead of slot 0's pulse for the same drop.
     - The absorbed slot is released with no decision, pulse or export, and the release is counted. The
       survivor carries the doublet flag.
     - Two cells that join. One decision with the doublet flag, one record, RELEASED_SLOTS at 1.
     - merge
   * - R4
     - serious
     - With every SRAM input registered, a level takes three cycles (address register, SRAM, output
       register and compare), 24 for the walk against the required two a level. Twelve products on one
       multiplier take at least 15 cycles.
     - The compare and child mux drive the tree SRAM's A_ADDR directly, with hold buffers on that input.
       Two multipliers, one per channel.
     - Decision stamps of an eight-level path and a one-level tree differ by 14 cycles. A_ADDR setup at
       the slow corner and hold at the fast one, in sign-off timing.
     - latency
   * - R5
     - serious
     - Two cells close on one line with a drop delay of 121 cycles. The second decision is ready 16 to 32
       cycles after its fire time, and an equality compare then waits a whole counter wrap and blocks the
       queue. Eight closures on one line take about 250 cycles.
     - The drop delay is clamped to 32 x SLOTS + 64 cycles. Compares are wrap-safe. A late decision fires
       at once on the waste output and is counted.
     - SLOTS cells closing on one line at the smallest drop delay, every pulse in the window and no late
       decision. A burst of lines faster than the line rate, so that emission trails past the drop delay
       and a decision comes late.
     - queue
   * - R6
     - serious
     - Sampling the pixel stream costs 0 to 1 cycle, the ``east_clk`` phase 0 or 1 more, and the 10 pF pad
       0.57 cycle at the slow corner and 0.22 at the fast one. No whole-cycle correction keeps both corners
       within one cycle.
     - The sort outputs are launched by ``clk`` registers beside their pads, with a budget that keeps the
       clock-to-pin delay within one core period. The error window is derived in the specification.
     - pulse_error_cycles in each run that fires pulses. The ``sort_out`` budget at both corners.
     - sign-off timing of ``sort_out``, and pulse_error_cycles
   * - R7
     - serious
     - A core of 1,300 by 1,750 um leaves 1.16 mm2 beside the SRAMs and halos, 603,500 um2 at 52%. About
       5,800 scan flops at 63.5 um2 and 26,000 other cells need about 600,000 um2 before the clock tree
       and hold buffers.
     - The core is sized from the measured cell area, now 1,950 by 1,950 um at 52.4% placed
       utilization. The outline is fixed at RTL freeze, which has not been declared yet.
     - Utilization at each placement, and the outline at freeze.
     - floorplan check
   * - R8
     - serious
     - With every slot open a new cell is ignored, keeps no label, is counted again on every line, and takes
       the first slot that frees. Its lower half is then tracked, cropped and sorted as a new cell.
     - The ignored label passes to all runs that touch the object, which is counted once. A tracked
       slot that touches it is flagged doublet.
     - SLOTS + 1 cells in view, and a slot freeing while the extra cell is still in view. IGNORED_OBJECTS
       at 1 and no decision for the extra cell.
     - merge
   * - R9
     - serious
     - A 66-word line with a corrupted END followed by another 66-word line fills the 128 words with no END.
       Nothing is read again until a reset.
     - When the FIFO is full, or a line passes 66 words without an END, the receiver drops the line,
       discards through the next END and counts a lost line.
     - A dropped END, and ``pix_valid`` stuck high, each followed by good lines that must be processed.
     - errors
   * - R10
     - serious
     - In scan shift with ``spi_csn`` idle high, the SPI shift flops are held in reset and shift zeros, and
       each 1 shifted through the pixel reset bit clears the receiver mid-shift.
     - In test mode all reset sources but ``rst_n`` are masked.
     - Scan shift through all chains with ``spi_csn`` high and patterns that move ones through the reset
       bit.
     - ``make scan-shift`` on the final netlist, all four chains pass
   * - R11
     - minor
     - A pulse of one drop period that starts two cycles before a ``drop_phase`` edge lasts 14.5 ns, and
       with ``drop_phase`` stopped ``sort_out`` stays high.
     - The width is timed in core cycles from the measured drop period. When ``drop_phase`` stops, the
       last period stays in use and the loss is flagged.
     - ``drop_phase`` at several phases against the pulses, then stopped. Widths and DROP_LOST checked.
     - pulse
   * - R12
     - minor
     - A 24-pixel disc centred at x = 32 has its first run at 31 to 33. A window starting at the run,
       28 to 59, loses columns 20 to 27.
     - The origin is the first run's centre less 16, rounded down to a multiple of four and clamped to
       0 to 32.
     - Crops of a round cell checked against the reference model, and cells at both edges for the clamp.
     - latency
   * - R13
     - minor
     - Child addresses of 8 bits allow a loop or a path longer than eight levels, and one bad tree load
       hangs every later closure.
     - The walk forces a waste leaf at depth 8 and counts it.
     - A looping tree. Waste with the depth flag, DEPTH_FORCED counted, and later closures still decided.
     - latency
   * - R14
     - minor
     - At 20 MHz the core takes a finished write 24 to 31 ns after the last rising edge, while a master may
       raise ``spi_csn`` 25 ns after it and reset the shift logic first.
     - A completed write is held in a register that only ``rst_n`` resets until the core has taken it.
     - ``spi_csn`` raised at the earliest legal time after a write. The write lands.
     - registers, reset_sweep
   * - R15
     - minor
     - A header queued behind a 2,048-byte crop (4,096 cycles) reaches the pads long after the decision and
       hides the decision time.
     - decision_cycles is measured on uncontended cells. Each header carries the closure and decision
       stamps so that contended cases can be read.
     - The latency run keeps the east bus idle. A second case checks the stamps under export load.
     - workload
   * - C1
     - serious
     - The queue held one entry per decision in 16 entries. At one default drop period (2,750 cycles) with
       a cell closing every three lines, 14 entries wait, and three lines with two closing cells each take it
       past 16.
       The plan gave no capacity.
     - Decisions of one closing line merge into one entry. The queue has 32 entries and cannot overflow
       for drop delays up to 1,984 cycles. Beyond that an overflow gives no pulse, is counted, and sets an
       interrupt cause.
     - Closing lines at the full line rate with a drop delay of 1,984 cycles and no overflow. A longer
       delay with more than 32 closing lines inside it, checking QUEUE_OVERFLOWS and ``irq``.
     - queue
   * - C2
     - serious
     - The pulse error budget started at the synchronizer and left out the ``pix_clk`` stages between the
       END at the pad and the committed count. Their length was not fixed, so the stamp's offset from the
       END was unknown and the one-cycle window had no basis.
     - The committed count changes at ``pix_clk`` edge 8 after the END's launch, 80 ns, which is 11
       cycles. The window is derived for RTL, (-1, 0], and for silicon at both corners, (-0.59, 0.91],
       with 0.65 ns left for the crossing path and insertion difference.
     - pulse_error_cycles over ENDs at random ``pix_clk`` phases. The routed delay of the count crossing
       and the two insertion delays.
     - latency, queue (pulse_error_cycles)
   * - C3
     - serious
     - Two cells closing on one line have the same fire time, but the queue fired one entry a cycle, so the
       second pulse came at least a cycle late. When two pulses on one output overlapped, the width was
       undefined.
     - Decisions of one closing line merge into one entry with a 4-bit output mask and an ORed doublet
       bit. Each output has its own width timer, and a fire on an output that is high restarts it.
     - Two cells and SLOTS cells closing on one line, with equal and different classes. Overlapping pulses
       on one output.
     - merge
   * - C4
     - serious
     - After a corrupted word or a reset in mid-line, any data word could look like an END or a header, so
       the receiver had no way to find the next line boundary and could misparse lines indefinitely.
     - END is reserved as 16'h0000, headers have bit 15 set and zero pixels are sent as 16'h0001. After a
       reset or an error the receiver discards through the next END.
     - A header with a bad bit, a zero word in pixel position, and a reset in mid-line, each followed by
       lines that must be processed.
     - errors, resets
   * - C5
     - serious
     - An object taller than 64 lines, such as a streak of debris, reaches y = 64 on its 65th line. Its y
       and y moments leave their widths, so its features wrap and its class is arbitrary.
     - The object becomes oversize at its 65th line. Accumulation stops, its decision is forced to waste,
       and it is counted.
     - A 70-line object. Waste with the oversize flag, height 64 and OVERSIZE_OBJECTS at 1.
     - merge
   * - C6
     - serious
     - Shift-mode constraints set scan_en to 1, so only shift paths were timed. The capture cycle, with the
       pixel and SPI domains joined on ``clk``, was timed in no mode, and hold between those trees was
       not repaired.
     - The shift-mode constraints leave scan_en free at the 40 ns period, so capture paths across the
       joined trees are timed, and the repair on extracted wires works on func, bist and shift at both
       corners together. Each chain starts with a latch open while its first flop's clock is high.
     - Shift-mode setup and hold at both corners, and the scan shift simulation. The first whole
       sign-off met shift setup at every corner and hold but at ten pixel inputs at the fast corner
       (-0.043 ns), the second at two (-0.005 ns). The cause was the test clock plan: the pixel
       capture registers took ``clk`` through the pixel clock mux, about 2.5 ns after the pin. The
       pixel domain now keeps ``pix_clk`` in test mode. The clean sign-off of commit 775b960 met shift
       setup and hold at every corner (SIGNOFF PASS), which closes the case.
     - sign-off timing in mode ``shift`` (runs/signoff_first.rst, runs/signoff_second.rst,
       runs/signoff_fourth.rst), ``make scan-shift``
   * - L1
     - serious
     - The latency bound assumed that the pixel emitter trails by at most one line. With line starts every
       64 cycles, one long line followed by shorter ones brings ENDs closer than 64 cycles, and the emitter
       trails for as long as lines keep coming at that rate, since emission takes exactly 64 cycles a line.
       The bound of about 70 cycles for the end of the last line's emission then does not hold. A long
       last line and an empty closing line give a decision at 87 cycles, against at most 62 with ENDs 64
       cycles apart, and an earlier line schedule gave 138, beyond the 120-cycle target.
     - The line rate is defined by END words, each launched at least 64 cycles after the one before. The
       emitter then does not trail, and the largest latency measured is 62 cycles. Lines scheduled by their
       starts are listed as a known limitation in the specification.
     - The latency run's start-scheduled case, reported as a note (87 cycles) and not judged.
     - latency
   * - D1
     - serious
     - Derivative at eight slots: eight single-line cells on lines 0 and 2, ENDs 64 cycles apart. The closing
       folds hold the moment SRAMs for cycles 0 to 47, and at one feature set per 16 cycles the eighth
       record is read back at cycle 144, after the second burst's folds have started at 128. The second
       burst's eighth closure finds eight entries queued and is dropped.
     - Two walkers share the tree SRAM on alternate cycles, a feature set may start as a walker copies the
       last one (13 cycles a set), and readbacks may go between a line's closing folds. Every record of a
       burst is read back by cycle 100 (specification, section Derivative sdu_chip_s8).
     - The worst operating traffic without end, printing closure_drops and checking every decision and
       pulse against the model, CLOSURE_DROPS and IRQ_STATUS at 0.
     - traffic
   * - D2
     - serious
     - Walker A walks line end n's last closure, eight levels. Walker B starts line end n + 2's first, an
       oversize cell whose walk ends at the root, and finishes first. The scheduler merges only with its
       newest entry, so A's decision joins line n + 2's entry and fires at least 64 cycles late, uncounted.
     - Walks are claimed in closing order and a two-entry list releases their decisions in that order. A
       short walk that ends first waits in its walker.
     - A short walk ending before an earlier closure's long walk, checked against the model.
     - latency
   * - D3
     - serious
     - The derivative's column was planned from the six-slot plan's 60 and 80 um channels. With the 130 and
       150 um channels as built it is 10 + 118.8 + 50 + 64.4 + 130 + 64.4 + 4 x 407.6 + 10 = 2,078 um
       tall, above the released 1,946.7 um core, and the macro step stops.
     - The core height follows from the column as built plus the rows above it, the width from 52%
       utilization, then the die, the pad pitch and the sort outputs' clock branch.
     - The floorplan check and its utilization figure on the derivative's placement.
     - check-floorplan of sdu_chip_s8
   * - D4
     - serious
     - A walker, feature or queue change written into the shared units changes the six-slot netlist, so the
       released final DEF moves and the hand-off ECO's patches no longer apply with their context.
     - Every derivative change is behind the define SDU_S8 in the derivative's own design description, and
       the released design is not signed off again.
     - The six-slot synthesized netlist against release 1.0's sha256 in CI, and both released DEFs in the
       release run, each with a case that fails on a changed file.
     - check-release-netlist, check-release-layouts
   * - D5
     - serious
     - A header is 12 bytes at one byte per east_clk cycle, 24 core cycles, so eight records per 128 cycles
       need 192. After a few bursts a third of the records are dropped, and a workload at that traffic
       loses its line-rate figure.
     - The specification states the bus rate. Records beyond it are dropped and counted in RECORD_DROPS,
       the closure goal is judged on decisions and CLOSURE_DROPS, and line_cycles on a workload within
       the bus rate.
     - The worst-traffic run reports RECORD_DROPS and checks every decision and pulse.
     - traffic
   * - M1
     - minor
     - A mutant that inverts a crop bank's BIST clock survives the bench. In a zero-delay simulation of the
       kit's SRAM model the BIST port samples on the rising edge of A_BIST_CLK. Inverted, it samples on the
       falling edge of ``clk``, where the BIST controller's address, data and enables, launched on the rising
       edge, are already stable, and the controller samples A_DOUT at the next rising edge, so every March
       C- access reads and writes the same words with the same data.
     - None in the design, which is not changed to remove a mutant. The lost half cycle would show in the
       sign-off timing of mode bist on a netlist that carries it.
     - No simulation at the ports can reach it. It stays listed as a survivor.
     - mutants
   * - M2
     - minor
     - A mutant that holds the tree SRAM's read enable high during writes survives. In the kit's SRAM model
       a write with A_REN high also puts the written word on A_DOUT, and with A_REN low A_DOUT keeps the last
       read word. The tree SRAM is written only by SPI tree writes and by BIST through its own port. After
       an SPI write the engine loads its read register only on a read, and every walk starts with a root
       read, so A_DOUT after a write is never used before a read replaces it.
     - None in the design. The mutant is equivalent at every port.
     - No test can reach it. It stays listed as a survivor.
     - mutants
   * - M3
     - minor
     - A mutant that holds the test enable of a record queue entry's clock gate low survived the bench,
       which entered test mode with scan_en high only while six records waited, so that entry 6 was never
       loaded with scan_en high.
     - None in the design. The ``registers`` run queues 15 headers behind a crop on the bus, in two rounds
       eight entries apart, enters test mode with scan_en high for two cycles, and checks that every
       header that waited leaves changed.
     - Caught in both products by the function checks of commit 5e4578b.
     - registers, mutants
