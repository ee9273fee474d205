========================
Newhavenor-SDU interface
========================

Newhavenor-SDU takes a run-coded pixel stream on its west side, fires sort pulses and sends decision
records and crops on its east side, and is configured over SPI on its north side. This document gives
everything that can be seen at the ports and registers, so that the chip can be verified from it. The
design behind it, with the derivations of its sizes and margins, is in the specification.

Cycles are periods of the core clock ``clk`` (T = 7.2727 ns). ``SLOTS`` is 6, its default, unless stated.


Ports
=====

Each signal has its own pad. Inputs use sg13g2_IOPadIn, the sort outputs sg13g2_IOPadOut30mA and the
other outputs sg13g2_IOPadOut16mA. Each output drives a board load of 10 pF.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 20 7 8 15 50

   * - Port
     - Dir
     - Side
     - Timed by
     - Function
   * - ``pix_clk``
     - in
     - west
     - clock
     - forwarded pixel clock from the front end, 100 MHz
   * - ``pix_valid``
     - in
     - west
     - ``pix_clk``
     - a word is transferred at each rising ``pix_clk`` edge where it is 1
   * - ``pix_data[15:0]``
     - in
     - west
     - ``pix_clk``
     - run-coded word
   * - ``drop_phase``
     - in
     - west
     - none
     - drop generator reference, one pulse per drop period
   * - ``ebus_clk``
     - out
     - east
     - clock
     - forwarded east bus clock, ``clk`` / 2 (68.75 MHz)
   * - ``ebus_valid``
     - out
     - east
     - ``ebus_clk``
     - a byte is on ``ebus_data``
   * - ``ebus_sop``
     - out
     - east
     - ``ebus_clk``
     - first byte of a record
   * - ``ebus_eop``
     - out
     - east
     - ``ebus_clk``
     - last byte of a record
   * - ``ebus_data[7:0]``
     - out
     - east
     - ``ebus_clk``
     - record byte
   * - ``sort_out[3:0]``
     - out
     - east
     - ``clk``
     - sort pulses, bits 2 to 0 collection, bit 3 waste
   * - ``spi_sclk``
     - in
     - north
     - clock
     - SPI clock, at most 20 MHz, runs only during a frame
   * - ``spi_csn``
     - in
     - north
     - ``spi_sclk``
     - SPI select, low during a frame
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - ``spi_sclk``
     - SPI data out, always driven
   * - ``irq``
     - out
     - north
     - none
     - interrupt, active-high level
   * - ``clk``
     - in
     - south
     - clock
     - core clock, 137.5 MHz, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - south
     - none
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - south
     - static
     - 1 selects test mode, tied to 0 in operation
   * - ``scan_en``
     - in
     - south
     - ``clk``
     - 1 shifts the scan chains, tied to 0 in operation
   * - ``scan_in[3:0]``
     - in
     - south
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - ``clk``
     - scan chain outputs, driven low outside test mode

.. list-table:: Supply pads
   :header-rows: 1

   * - Supply
     - Pads
     - Sides
   * - VDD, core 1.2 V
     - 5
     - west, east, north, 2 south
   * - VSS, core ground
     - 5
     - west, east, north, 2 south
   * - IOVDD, I/O 3.3 V
     - 3
     - 2 east, north
   * - IOVSS, I/O ground
     - 3
     - 2 east, north

.. list-table:: Timing at the pins
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - Requirement
   * - ``pix_valid``, ``pix_data``
     - change between 0 and 4.5 ns after a rising ``pix_clk`` edge, sampled at the next rising edge
   * - ``ebus_valid``, ``ebus_sop``, ``ebus_eop``, ``ebus_data``
     - change after a rising ``ebus_clk`` edge and are valid from 6.5 ns before the next rising edge until
       that edge (0 ns hold), with 10 pF on each pin. The board samples at the rising edge.
   * - ``sort_out``
     - change within one ``clk`` period after the ``clk`` edge at its pin
   * - ``spi_csn``, ``spi_mosi``
     - change between 0 and 40% of the period after a rising ``spi_sclk`` edge, sampled at the next
       rising edge
   * - ``spi_miso``
     - changes within 60% of the period after a rising ``spi_sclk`` edge, for the master to sample at the
       next rising edge (output delay 0 to 40%)
   * - ``scan_in``, ``scan_out``
     - 0 to 40% of the 40 ns period, in scan shift
   * - ``drop_phase``
     - asynchronous, each level held at least two ``clk`` periods (14.6 ns)
   * - ``rst_n``
     - asynchronous, low for at least 200 ns with ``clk`` and ``pix_clk`` running


West pixel bus
==============

Words
-----

A line is zero or more runs followed by one END word. A run is one HEADER word followed by exactly LEN pixel
words. An empty line is a lone END. The front end sends all lines of the sensor, empty or not, because a
cell closes only when a line without it arrives. ``pix_valid`` may be low between any two words.

.. list-table:: Word encoding
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Encoding
   * - END
     - 16'h0000. This value is reserved, so no header or pixel equals it.
   * - HEADER
     - bit 15 = 1, bits 14:12 = 0, bits 11:6 = x start (0 to 63), bits 5:0 = LEN - 1 (a run of 1 to 64
       pixels)
   * - PIXEL
     - bits 7:0 channel 0 intensity, bits 15:8 channel 1 intensity. A pixel that would be all zero is sent
       as 16'h0001.

In a legal line the runs are in increasing x, x start + LEN is at most 64, and each run starts at least 2
past the previous run's last pixel, so at least one background pixel lies between runs. Abutting runs
would be one run. A legal line therefore has at most 66 words.

For example, a line with a run of three pixels at x = 10 and a run of two at x = 20 is sent as 16'h8282,
three pixels, 16'h8501, two pixels, 16'h0000.

Line rate
---------

The line rate is set by END words. A line's END word must be launched at least 64 cycles (465.5 ns) after
the previous line's END word. The chip then carries all lines, one line per 64 cycles at the fastest. Lines
whose starts are 64 cycles apart do not meet this when a long line is followed by a shorter one, because
their ENDs then come closer together. Lines sent faster are still handled as below, but emission then falls
behind, so decisions can come late and a full FIFO costs lost lines.

Error cases
-----------

The receiver checks each line before the FIFO and publishes only whole lines. A line is not used in part.

.. list-table:: Errors on the west bus
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - header whose run breaks the geometry (x start + LEN > 64, or starting less than 2 past the last
       pixel of the previous accepted run)
     - malformed run. The header and its LEN pixel words are skipped, MALFORMED_RUNS counts one, and the
       line goes on. A skipped run is not a previous run for this test, so the next header is judged
       against the last accepted run of the line.
   * - word in header position with bit 15 = 0 that is not END, or with bits 14:12 not zero
     - framing error. The line is dropped, all words up to and including the next END are discarded, and
       LOST_LINES counts one.
   * - 16'h0000 in pixel position, a word among the skipped pixels of a malformed run included
     - it is an END. It ends the line, the line is dropped as a framing error, and LOST_LINES counts one.
       The next word starts a new line.
   * - a 67th word, the skipped words of malformed runs and the END included
     - the line is dropped, words are discarded through the next END, and LOST_LINES counts one
   * - a word that does not fit in the FIFO (see Line FIFO)
     - the line is dropped, and LOST_LINES counts one. A refused END ends its line, and the next word starts
       a new line. After a refused header or pixel the words are discarded through the next END.
   * - the first words after ``rst_n`` or the pixel reset
     - the receiver discards through the first END it sees. That line is not used, and LOST_LINES does
       not count it. The first line used is the one after it.

Each dropped line sets IRQ_STATUS.LOST_LINE. A corrupted END joins its line to the next one, and the two
are dropped together and counted as one lost line. The path does not stall.

Line FIFO
---------

Accepted lines wait for emission in a FIFO of 128 words. Every header, pixel and END word of an accepted
line takes one place. The skipped words of a malformed run take none, and a dropped line gives its places
back at once. Only emission frees places, as the specification gives in section Word release. A header is
freed when its run's first pixel is emitted, a pixel when the next column is emitted or, as the last of its
run, when it is emitted itself, and an END word when column 63 of its line is emitted. Reading the headers
for labeling frees nothing.

Column 63 of a line is emitted only once the next line has been labeled. While the west bus is idle the
FIFO therefore holds the last line's END word alone, or three words when that line's last run reaches
x = 63. They are freed when the next line has been labeled, about 19 cycles after its END is launched when
that line is empty.

A word finds room when fewer than 128 words are held, the words of the line in progress included. The
write side learns of a freed place late. A single place freed by the emitter in the core cycle that ends at
edge E serves the words launched at the pads from an edge between E + T + 10 ns and E + T + 30 ns on. A
cycle that frees two or three words passes them on one a cycle, as the specification details. A word that
finds no room is the error case of a word that does not fit in the FIFO, above.

No register shows the FIFO level or the count of freed places, but both can be seen through LOST_LINES
when lines come faster than the line rate. For example, after a line whose last run ends before x = 63
and an idle bus, 140 empty lines (END words alone) sent back to back, one a ``pix_clk`` period, take 191
cycles. The FIFO holds the earlier line's END at first. Emission frees it about 19 cycles after the first
END of the burst, and then one END every 64 cycles, at about 83 and 147 cycles. The next one, at about 211
cycles, comes after the burst. So 127 + 3 = 130 of the empty lines are accepted and the last 10 are
dropped. LOST_LINES counts 10, and LINES rises by 130 as the lines are labeled, one every 64 cycles. Any burst
of 131 to 150 empty lines loses all lines after the 130th in the same way, and the outcome is the same
when the earlier line's last run reaches x = 63, because its three words are freed in one cycle.

Line reference time
-------------------

The reference time t_end of a line is the rising ``pix_clk`` edge at the pad at which its END word is
launched. The chip captures the END at the following edge. Closure times, drop delays and the decision
latency all count from t_end of the closing line.


Objects and decisions
=====================

The chip labels runs into objects, sums their moments, and classifies each object with the tree when it
closes. The rules are in the specification, sections Object labeler and pixel emitter, Moment accumulators,
Crops and Tree engine. Seen from outside they give the following.

* Each object that closes gives one decision. Its closing line is the first line without a run of it, and
  its closure stamp is that line's stamp.
* Two objects that join give one decision, of the surviving slot (the lower index), with the doublet flag
  set. The absorbed slot gives nothing and RELEASED_SLOTS counts one. The survivor's record holds its own
  lines and, from the merge on, the runs of both. The absorbed object's earlier lines are dropped.
* An object that touches an object ignored for want of a slot is also flagged doublet.
* An object that reaches its 65th line is oversize. Its decision is waste, with the oversize flag set.
* A tree walk that reaches depth 8 without a leaf gives waste, with the depth flag set.
* A slot whose object closes on line L can take a new object from line L + 1. A slot absorbed by a merge on
  line M can take a new object from line M + 1.
* Decisions of objects closing on the same line come out in an order that the design is free to choose.
  The bench must accept any order among them.
* Each record carries the crop origin and the crop of the object that closed, also when its slot has
  taken a new object, or closed again, before the decision (see East bus).
* A closure that finds SLOTS closures already waiting for the tree engine is dropped with no decision,
  pulse or record. CLOSURE_DROPS counts one, IRQ_STATUS.CLOSURE_DROP sets, and the object's bank is freed
  if it had one. With SLOTS = 6 the queue cannot fill in operation (specification, section Closure queue).
  It fills when CONTROL.PIXEL_RESET is cleared while BIST runs, because no walk starts before BIST ends.
  The tree engine then keeps two closures and the queue six, and every later closure until BIST ends is
  dropped and counted.


East bus
========

Bytes move on ``ebus_data[7:0]`` with ``ebus_valid``, launched by ``east_clk`` registers and sampled by
the board at the rising edge of the forwarded ``ebus_clk``. A record is contiguous. ``ebus_valid`` is high
in every ``ebus_clk`` cycle from the byte with ``ebus_sop`` to the byte with ``ebus_eop``. Records may
follow one another without an idle cycle. ``ebus_data`` carries no meaning while ``ebus_valid`` is low.

Each decision gives one record, a header alone or a header followed by a crop. Records leave in
decision order.

.. list-table:: Record header
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - bit 7 crop follows, bit 6 doublet, bit 5 depth forced, bit 4 oversize, bits 3:2 zero, bits 1:0 class
   * - 1
     - bits 3:0 slot, bits 7:4 zero
   * - 2 to 4
     - closure stamp, most significant byte first
   * - 5 to 7
     - decision stamp (the cycle counter when the leaf was reached), most significant byte first
   * - 8, 9
     - area in pixels, most significant byte first
   * - 10
     - height in lines, 64 for an oversize object
   * - 11
     - crop x origin of the object that closed, a multiple of 4 from 0 to 32, in every record, with or
       without a crop

When bit 7 is set, 2,048 crop bytes follow, for a record of 2,060 bytes. They are rows 0 to 31 of the
window, each row from x = origin to origin + 31, and for each pixel channel 0 then channel 1. Byte
12 + 64 r + 2 (x - origin) + c is channel c of row r at x. Rows at or beyond the object's height are sent
as zero. Other rows hold all pixels in the window as emitted, background as zero and pixels of other
objects included.

A record has a crop when its object opened with a free bank and EXPORT_ENABLE is 1 when the record is
queued. Otherwise the record is a header alone and its bank, if it has one, is freed at once. CROP_DROPS
counts an object without a bank once, when it opens, and a record with a bank that is queued while
EXPORT_ENABLE is 0. The header's bit 7 tells the board which case it has. Both the crop and the origin in
byte 11 are those of the object that closed. A new object that has taken the slot since the closure, with or
without a bank, and even one that has closed in turn, changes neither. The specification, section Crops,
gives an example.

When the bus is idle, the first header byte appears on ``ebus_data`` within 5 cycles of the decision. The
record queue holds 16 records, the one being sent included. A record that finds the queue full is dropped
whole, RECORD_DROPS counts one, IRQ_STATUS.RECORD_DROP sets, and its bank is freed. Its sort pulse is not
affected.


Sort outputs
============

Programmed time
---------------

A decision of class k (0 to 3) fires ``sort_out[k]``, and ``sort_out[3]`` is waste. The programmed time of
its pulse is t_prog = t_end + DROP_DELAY x T, with t_end the reference time of the closing line. In RTL
simulation the rising edge of the pulse lies in (t_prog - T, t_prog]. The window in silicon is derived in the
specification, section Sort pulse timing.

DROP_DELAY is clamped to at least 32 x SLOTS + 64 cycles (256 at six slots). Arithmetic is on a 24-bit
wrapping counter, and compares are wrap-safe. A compare on a signed 24-bit difference can only order times
less than 2^23 cycles apart, so DROP_DELAY must stay below 2^23 (8,388,608 cycles, 61 ms). What a larger
value does is not specified.

Rules
-----

* Decisions whose closing lines share a stamp merge into one pulse entry. The entry's outputs are the OR
  of their classes, and they rise together.
* A decision whose fire time has already passed when it reaches the scheduler fires at once on
  ``sort_out[3]`` alone, whatever its class. LATE_DECISIONS counts one and IRQ_STATUS.LATE_DECISION sets.
  The late test comes first, so a decision that arrives in the cycle in which its line's entry fires is
  late.
* The queue holds 32 entries. A decision that needs a new entry when the queue is full gets no pulse,
  QUEUE_OVERFLOWS counts one and IRQ_STATUS.QUEUE_OVERFLOW sets. Its record is still sent. With DROP_DELAY
  at most 1,984 cycles and lines at the legal rate the queue cannot fill.
* A pulse lasts PULSE_WIDTH x DROP_PERIOD cycles, with both values taken when it fires. The length is
  formed over three cycles after PULSE_WIDTH or the measured period changes, so a fire within those three
  cycles uses the length from before the change. A fire on an output that is already high restarts its
  count, so the pulse is extended. Each output has its own count, and several outputs may be high
  together.
* Pulses fire only while CONTROL.SORT_ENABLE is 1. With it at 0, entries leave the queue at their fire
  times and drive nothing, and LAST_FIRED is not updated. Clearing it ends the pulses in progress at the
  next cycle. Decisions and records go on as usual.
* LAST_FIRED holds the output mask and doublet bit of the last fire that drove an output, and the cycle
  counter when it fired.
* ``sort_out[3]`` does not include the doublet flag in the frozen layout. In the ECO layout only (the
  specification, section Hand-off ECO: doublet into waste), a fire drives ``sort_out[3]`` when its mask has
  bit 3 or its doublet bit is set. That pulse has the time and length of the fire's other outputs and, like
  any fire, restarts a pulse in progress. LAST_FIRED bit 3 is then set too. The class outputs, LAST_FIRED
  bit 4 and the east bus records are as in the frozen layout.

Drop period
-----------

DROP_PERIOD is the number of cycles between rising edges of ``drop_phase`` after synchronization, at most
2^20 - 1 (7.6 ms). A longer interval reads 2^20 - 1. It reads 2,750 (20 us) after reset until two edges have
been seen. When no edge comes within twice the current period, STATUS.DROP_LOST and IRQ_STATUS.DROP_LOST set
and the last period stays in use. The next edge clears STATUS.DROP_LOST. After reset the loss test uses
2,750, so DROP_LOST sets 5,500 cycles after reset when no edge has come. The interval from the first edge
after reset, or from the edge that ends a loss, to the next edge becomes DROP_PERIOD whatever its length.


SPI register port
=================

Frame
-----

The port is SPI mode 0, most significant bit first, with ``spi_sclk`` at most 20 MHz. A frame starts when
``spi_csn`` falls and ends when it rises. The chip samples ``spi_mosi`` on each rising ``spi_sclk`` edge.
We number a frame's bits from 0 at the first rising edge.

.. list-table:: Frame
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 0 to 7
     - command. Bit 7 is 1 for a read and 0 for a write. Bits 6:0 are zero.
   * - 8 to 23
     - word address
   * - 24 to 31
     - turnaround, ignored
   * - 32 to 63
     - data word at the address
   * - 64 to 95, and so on
     - data words at the following addresses, while ``spi_csn`` stays low

In a write, each complete 32-bit word is written, and the address increments after each word. A word cut
short by ``spi_csn`` rising is not written, and the words before it stay written. A write completed at the
last bit is taken even when ``spi_csn`` rises right after that bit.

In a read, ``spi_miso`` carries the words at the address and the following ones. The chip launches the bit
for frame bit n on the rising edge of bit n - 1, and the master samples it on the rising edge of bit n, the
same edge on which the chip samples ``spi_mosi``. So the master reads bit 31 of the first word at frame
bit 32. The next word is fetched while a word is sent. At the rising edge of a word's last bit the chip
launches the first bit of the next word, even when ``spi_csn`` rises after that edge. ``spi_miso`` is 0 at
all other times, in write frames and while ``spi_csn`` is high.

A read answer that comes later than 30 cycles after the address is complete is sent as zeros. A tree read
waits at most one walk, well inside that.

A command with bits 6:0 not zero is reserved. What the chip does with it is not specified and is not tested.

Register map
------------

Addresses are word addresses, and registers are 32 bits. Bits not listed read 0 and ignore writes.
Other addresses read 0 and ignore writes, and a burst may run across them.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 9 13 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5344_0106
     - 0x5344_0100 + SLOTS
   * - 0x0001
     - CONTROL
     - RW
     - 0x0000_0004
     - bit 0 SORT_ENABLE, bit 1 PIXEL_RESET, bit 2 EXPORT_ENABLE, bit 8 BIST_START
   * - 0x0002
     - STATUS
     - RO
     - 0x0000_0000
     - bit 0 BIST_BUSY, bit 1 BIST_DONE, bit 2 BIST_FAIL, bit 3 BIST_REFUSED, bit 4 DROP_LOST, bit 5
       PIXEL_IN_RESET, bit 6 TREE_BUSY
   * - 0x0003
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 BIST_DONE, bit 1 DROP_LOST, bit 2 LOST_LINE, bit 3 QUEUE_OVERFLOW, bit 4 LATE_DECISION, bit 5
       DEPTH_FORCED, bit 6 RECORD_DROP, bit 7 CLOSURE_DROP
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits as IRQ_STATUS
   * - 0x0005
     - DROP_DELAY
     - RW
     - 0, reads 32 x SLOTS + 64
     - bits 23:0, drop delay in cycles. Reads back the value in use, after the clamp.
   * - 0x0006
     - PULSE_WIDTH
     - RW
     - 1
     - bits 3:0, pulse width in drop periods, 1 to 15. A write of 0 is taken and read back as 1.
   * - 0x0007
     - DROP_PERIOD
     - RO
     - 2,750
     - bits 19:0, measured drop period in cycles
   * - 0x0008
     - LAST_FIRED
     - RO
     - 0
     - bits 3:0 output mask, bit 4 doublet, bits 31:8 cycle counter when it fired. In the ECO layout only,
       bit 3 is also set by a fire with the doublet bit (see Sort outputs).
   * - 0x0009
     - BIST_RESULT
     - RO
     - 0
     - bit i set when SRAM i failed. Bits 0 and 1 are the moment SRAMs of channels 0 and 1, bit 2 the tree
       SRAM, bits 3 to 3 + SLOTS - 1 the crop banks.
   * - 0x0010 to 0x001C
     - counters
     - RO, clear
     - 0
     - see Counters
   * - 0x1000 to 0x11FF
     - TREE
     - RW
     - none
     - see Tree memory

.. list-table:: CONTROL fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - SORT_ENABLE
     - 1 lets sort pulses fire. Reset 0.
   * - PIXEL_RESET
     - 1 holds the pixel path in reset. Reset 0.
   * - EXPORT_ENABLE
     - 1 sends crops. With 0 each record is a header alone and its crop is dropped and counted. Reset 1.
   * - BIST_START
     - writing 1 starts memory BIST. Reads 0.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - BIST_BUSY
     - BIST is running
   * - BIST_DONE
     - the last accepted BIST run has finished. Cleared by the next accepted start.
   * - BIST_FAIL
     - some bit of BIST_RESULT is set. Cleared by the next accepted start.
   * - BIST_REFUSED
     - the last BIST start was refused. Cleared by the next accepted start.
   * - DROP_LOST
     - no ``drop_phase`` edge within twice the period. Cleared by the next edge.
   * - PIXEL_IN_RESET
     - the pixel path is in reset. It sets when PIXEL_RESET is written to 1 and falls once both sides of
       the path have left reset after PIXEL_RESET is cleared.
   * - TREE_BUSY
     - the tree engine is walking or has closures waiting

``irq`` is the OR of IRQ_STATUS and IRQ_ENABLE bit by bit, a level. An IRQ_STATUS bit sets on its event
whatever IRQ_ENABLE holds, and writing 1 to it clears it. An event in the same cycle as the clear leaves the
bit set.

Counters
--------

Each counter is 16 bits, saturates at 0xFFFF, and is cleared by a write of any value. A clear in the same
cycle as an event leaves the counter at 0 or 1, and either is correct.

.. list-table:: Counters
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Name
     - Counts
   * - 0x0010
     - LOST_LINES
     - lines dropped by the receiver
   * - 0x0011
     - MALFORMED_RUNS
     - runs skipped for their geometry
   * - 0x0012
     - IGNORED_OBJECTS
     - objects that found no free slot
   * - 0x0013
     - RELEASED_SLOTS
     - slots absorbed by a merge and released without a decision
   * - 0x0014
     - CROP_DROPS
     - objects whose crop was not sent, counted as section East bus says
   * - 0x0015
     - RECORD_DROPS
     - records that found the record queue full
   * - 0x0016
     - LATE_DECISIONS
     - decisions that reached the scheduler after their fire time
   * - 0x0017
     - QUEUE_OVERFLOWS
     - decisions that found the pulse queue full
   * - 0x0018
     - DEPTH_FORCED
     - walks forced to waste at depth 8
   * - 0x0019
     - OVERSIZE_OBJECTS
     - objects that reached their 65th line
   * - 0x001A
     - DECISIONS
     - decisions made
   * - 0x001B
     - LINES
     - lines committed by the receiver
   * - 0x001C
     - CLOSURE_DROPS
     - closures that found SLOTS closures waiting for the tree engine, dropped without a decision

Tree memory
-----------

The tree has 256 nodes of 48 bits, with the root at node 0. Node n is at word addresses 0x1000 + 2n (bits
31:0) and 0x1000 + 2n + 1 (bits 47:32 in bits 15:0). A write to the low word is held, and a write to the
high word writes the whole node with the low word last written. A burst from 0x1000 + 2n therefore writes
node n with one frame of two words. Reads return the node as stored. The tree keeps its contents through
``rst_n``, and only BIST and tree writes change them.

.. list-table:: Node format
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Internal node (bit 47 = 0)
     - Leaf (bit 47 = 1)
   * - 46:42
     - feature index, 0 to 23 (24 to 31 read as feature 0)
     - 0
   * - 41:40
     - 0
     - 0
   * - 39:16
     - threshold in the 24-bit feature form
     - 0
   * - 15:8
     - child when feature < threshold (signed compare)
     - 0
   * - 7:0
     - child when feature >= threshold
     - bits 1:0 class

Bits shown as 0 are written as 0 and ignored by the engine. The feature indices and the 24-bit form are
given in the specification, section Tree engine.

Tree accesses are served between walks, so a walk in progress always sees one tree. A pending access
delays the next walk by a few cycles. While BIST runs, tree reads return 0 and tree writes are dropped.


Memory BIST
===========

Writing CONTROL.BIST_START = 1 starts March C- over all SRAMs through their BIST ports, at ``clk``. The
start is accepted only while CONTROL.PIXEL_RESET is 1, which may be set by the same write, and
STATUS.TREE_BUSY is 0. An accepted start clears BIST_DONE, BIST_FAIL and BIST_REFUSED and sets BIST_BUSY. A
refused start sets BIST_REFUSED and changes nothing else in BIST. The other CONTROL fields of the same write
are written as usual. A start while BIST_BUSY is 1 is refused in the same way, so it sets BIST_REFUSED and
the run in progress goes on.

At the end BIST_BUSY falls, BIST_DONE and IRQ_STATUS.BIST_DONE set, and BIST_RESULT and BIST_FAIL show the
result. The run takes at most about 19,200 cycles (140 us) at six slots and 30,000 at ten. It overwrites
all SRAMs, the tree included, so the tree is loaded after BIST.


Where requests meet
===================

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - SPI tree write or read while a walk is in progress
     - served after that walk and before the next one starts. A walk never sees a node change under it.
       Between walks, a tree being loaded is partly old and partly new, so software loads it with
       CONTROL.PIXEL_RESET at 1, or with SORT_ENABLE at 0 and the records ignored.
   * - several slots close on one line
     - their closing folds go before the folds of slots still open, in an order that is free. The
       decisions share one stamp and one pulse entry, and their records leave in decision order.
   * - closing fold and the folds of open slots on the same line end
     - the closing fold goes first. Its record goes straight to the tree engine when the engine is free,
       and otherwise waits in the closure queue.
   * - a closure waiting for its decision and a new object in the same slot, which may close in turn
     - each record carries the crop origin and crop of its own object. The new object takes the slot's
       bank only when the bank is free, so a waiting closure's crop is never overwritten.
   * - a closing fold when SLOTS closures wait in the closure queue
     - the closure is dropped and counted in CLOSURE_DROPS (see Objects and decisions). At SLOTS = 6 the
       queue fills only while BIST holds the tree engine with the pixel path out of reset.
   * - crop write and export read of the same bank
     - they never meet. A bank is written only while its object is open and read only after its decision,
       and a new object takes the bank only after its export has finished or been dropped.
   * - overlapping crop windows
     - the same word is written to all banks whose windows cover it, in one cycle
   * - two decisions with the same closure stamp
     - one entry, outputs ORed, doublet bits ORed, one rising edge on each output
   * - two queued entries due in the same cycle
     - entries of different closing lines have different stamps and, with one drop delay, different fire
       times, so this needs a change of DROP_DELAY between them. The
       older entry fires first and the next one a cycle later.
   * - a late decision in the cycle in which another entry fires
     - both fire in that cycle. Their outputs and doublet bits are ORed, each output's count starts or
       restarts, and LAST_FIRED shows the ORed values.
   * - a fire on an output that is already high
     - the output stays high and its count restarts
   * - a write of DROP_DELAY while entries wait
     - decisions queued after the write use the new value. Entries already queued keep their fire times.
       Software changes DROP_DELAY with SORT_ENABLE at 0 and no decision pending, since pulses queued
       across a change are not checked.
   * - a write of PULSE_WIDTH while a pulse is high
     - the pulse keeps its length, and the next fire uses the new value
   * - a write of EXPORT_ENABLE while records wait
     - records queued after the write follow the new value. A crop being sent is completed. Header bit 7
       tells which case each record is.
   * - BIST and functional SRAM accesses
     - BIST starts only with the pixel path in reset and the tree engine idle, so no fold, crop write or
       walk meets it. SPI tree accesses during BIST read 0 and are dropped. A crop being exported when BIST
       starts is sent with its framing intact but with undefined pixel bytes. CONTROL.PIXEL_RESET must stay
       1 until BIST_DONE, or BIST_RESULT is not valid, and closures then wait for the end of BIST and can
       be dropped (see Objects and decisions).
   * - IRQ_STATUS clear and a new event in one cycle
     - the bit stays set
   * - counter clear and an event in one cycle
     - the counter reads 0 or 1


Resets
======

Each reset source clears part of the chip. While the logic behind a port is in reset, the port accepts no
transfer.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 16 42 42

   * - Source
     - Clears
     - Keeps running
   * - ``rst_n`` low
     - the whole chip, registers and counters included. The core stays in reset for up to three cycles
       after ``rst_n`` rises, while its synchronizer releases. The tree SRAM keeps its contents.
     - nothing
   * - CONTROL.PIXEL_RESET = 1
     - the receiver, the line FIFO, the labeler, the pixel emitter and the open objects' sums. Open objects
       are abandoned with no decision, pulse or record, nothing more is counted for them, and the banks
       they opened with are freed. An object counted in OVERSIZE_OBJECTS before the reset stays counted.
     - the tree engine, pulse queue, sort outputs, export, registers and counters. Objects whose last line
       was emitted before the reset are decided normally.
   * - ``spi_csn`` high
     - the SPI bit counters and the read data on ``spi_miso``
     - the held write register and everything else

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Minimum
   * - ``rst_n``
     - low for 200 ns with ``clk`` and ``pix_clk`` running. ``spi_csn`` must be high when ``rst_n`` rises.
   * - PIXEL_RESET
     - set for 16 cycles with ``pix_clk`` running. Setting and clearing it in two SPI frames always meets
       this. STATUS.PIXEL_IN_RESET falls when the path has left reset.
   * - ``spi_csn`` high
     - 50 ns between frames

.. list-table:: Ports while their logic is in reset
   :header-rows: 1
   :widths: 28 26 26 20

   * - Port
     - Core in reset (``rst_n``)
     - Pixel path in reset
     - ``spi_csn`` high
   * - ``pix_valid``, ``pix_data``
     - words dropped
     - words dropped
     - no effect
   * - ``drop_phase``
     - ignored, DROP_PERIOD returns to 2,750
     - measured as usual
     - no effect
   * - ``ebus_clk``
     - low
     - runs
     - no effect
   * - ``ebus_valid``, ``ebus_sop``, ``ebus_eop``
     - low
     - records of earlier decisions go on
     - no effect
   * - ``sort_out[3:0]``
     - low
     - queued pulses fire
     - no effect
   * - ``spi_mosi``, ``spi_sclk``
     - ignored, reads return 0 and writes are ignored
     - served as usual
     - ``spi_mosi`` is ignored. ``spi_sclk`` must not rise, though the falling edge that ends a frame's
       last pulse may come after ``spi_csn`` has risen.
   * - ``spi_miso``
     - 0
     - as usual
     - 0
   * - ``irq``
     - low
     - as usual
     - no effect
   * - ``scan_out[3:0]``
     - low outside test mode
     - low outside test mode
     - no effect

Transfers in flight
-------------------

.. list-table:: A reset during a transfer
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Transfer in flight
     - First access after the reset ends
   * - ``rst_n``
     - The west line in progress and the lines in the FIFO are lost. A record on the east bus stops at
       once, with ``ebus_valid`` low and no ``ebus_eop``, and the board discards it. Sort pulses end. An
       SPI frame is lost, a held write with it. The master raises ``spi_csn`` before ``rst_n`` rises.
     - The receiver discards through the first END and uses the line after it. A frame that starts with
       ``spi_csn`` falling after ``rst_n`` has risen is served in full, its first word included. The first
       record follows the first decision.
   * - PIXEL_RESET
     - The west line in progress and the lines in the FIFO are lost and not counted. Objects still open
       give nothing. Decisions already made still fire and send their records. An object whose closing
       line has been labeled when the pixel path enters reset is decided and sent. Near that point either
       outcome is correct.
     - The receiver discards through the first END after the path leaves reset and uses the line after
       it. That line's objects open as new objects.
   * - ``spi_csn`` high
     - A word cut short is not written. Completed words are written, the last one even when ``spi_csn``
       rises right after its last bit.
     - The next frame starts when ``spi_csn`` falls.


Test mode
=========

In operation ``test_mode``, ``scan_en`` and ``scan_in`` are tied low and ``scan_out`` is low. With
``test_mode`` at 1 the core and SPI domains run on ``clk`` and the pixel domain on ``pix_clk``, which the
tester pulses with the same edges as ``clk``. The east divider is bypassed, ``rst_n`` acts directly on
all flops, and ``spi_csn`` and PIXEL_RESET reset nothing. The tester changes ``pix_valid`` and
``pix_data`` within 40% of the period after the rising edge of ``pix_clk``. ``scan_en`` at 1 shifts the four chains from
``scan_in`` to ``scan_out`` at up to 25 MHz, and at 0 captures. The tester holds ``rst_n`` high while it
shifts and captures, since ``rst_n`` would clear the chains. It changes ``scan_in`` and ``scan_en`` within
40% of the period after the rising edge of ``clk``. Each chain begins with a latch that is open while
``clk`` is high at its first flop, so a new ``scan_in`` bit is taken at the next rising edge, and a
change at the edge itself is never taken early. ``scan_out`` changes after each rising edge and is
sampled before the next one. A chain of N flops gives back each bit N rising edges after it was
taken.


Derivative sdu_chip_s8
======================

The derivative has the same ports, registers and formats with ``SLOTS`` = 8. It behaves as the ECO layout
does: a fire drives ``sort_out[3]`` when its mask has bit 3 set or its doublet bit is set, and
LAST_FIRED shows the waste bit in both cases. The values that follow from ``SLOTS`` and the engine are these.

.. list-table:: Values of the derivative
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ID
     - 0x5344_0108
   * - DROP_DELAY lower bound
     - 32 x 8 + 64 = 320 cycles
   * - BIST_RESULT bits
     - bits 0 and 1 the moment SRAMs, bit 2 the tree SRAM, bits 3 to 10 the crop banks
   * - BIST run time
     - about 24,320 cycles (177 us)
   * - decision stamp in a record header
     - the cycle in which the decision left the tree engine, which is the leaf cycle unless the walk of an
       earlier closure was still running
   * - SPI tree access
     - served when neither walker is walking, after at most one walk (18 cycles), and no walk starts while
       it waits
   * - closures under the worst operating traffic
     - none dropped with eight single-line cells on every other line at the fastest line rate; CLOSURE_DROPS
       stays 0
   * - records under the same traffic
     - about five of every eight leave on the east bus, and RECORD_DROPS counts the rest

Decisions reach the scheduler and the east bus in closing order. When a short walk ends before an earlier
closure's long one, its decision waits for the earlier one and leaves in the next cycle.
