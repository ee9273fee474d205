============================
Newhavenor-SDU specification
============================

Newhavenor-SDU is the sort decision chip of an image-enabled cell sorter. Cells flow past a 64-pixel
line-scan sensor, and the front-end board sends the above-background runs of every line to our west pads
on its own forwarded clock. The chip rebuilds dense lines, labels the cells in view, sums their moments,
keeps a 32 by 32 pixel crop of each one, and classifies each cell with a learned threshold tree when it
leaves the sensor. A programmed drop delay later it fires a sort pulse on one of four east outputs. Crops
and decision records leave on an 8-bit east bus.

The chip is built in IHP SG13G2 with the kit's standard cells, single-port SRAMs and I/O cells. The core
runs at 137.5 MHz at the slow corner (1.08 V, 125 C). There is one level, ``sdu_chip``, made of the pad
ring and the core ``sdu_core`` and implemented flat. At about 82,000 placed cells and 9 SRAMs a hierarchy
would add abstracts and budgets without shortening any run. The die has 68 pads.

This document gives the design and derives its sizes and margins. What is seen at the ports and registers,
with its formats and the cases where requests meet, is in the interface document. Numbers in cycles are
periods of the core clock ``clk`` (T = 7.2727 ns).


Data flow
=========

A line arrives as a stream of 16-bit words on ``pix_clk``: a header for each run, the run's pixels, and an
END word. The line receiver captures the words at the west pads, checks them, and writes whole lines into a
flop FIFO. On the core side two readers take each line. The labeler reads only the run headers, as soon as
the line has crossed, and assigns each run to a slot. The pixel emitter follows and replays the line as 64
consecutive pixels, one per cycle, each tagged with its slot.

The emitted stream feeds the moment accumulators and the crop writer in parallel. When a slot has no run in
a finished line, its object has closed. Its moment record goes to the tree engine, which forms the features
and walks the tree to a class. The decision goes to the scheduler, which fires the sort pulse, and to the
crop export, which sends the record and the crop east.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 30 34

   * - Unit
     - Module
     - Storage
     - Role
   * - Line receiver
     - ``sdu_line_rx``
     - FIFO of 128 words of 17 bits, in flops
     - captures and checks the west stream, stamps each line, publishes whole lines
   * - Object labeler
     - ``sdu_labeler``
     - previous line's runs and labels, slot table
     - 8-connected labeling of runs, ahead of the pixels
   * - Pixel emitter
     - ``sdu_line_emitter``
     - none
     - replays each line as 64 pixels with their slots
   * - Moment accumulators
     - ``sdu_moments``
     - two 64x64 SRAMs, one per channel, holding the open records and the queued closed records
     - double-buffered line sums in registers, folded into records at each line end
   * - Crop writer
     - ``sdu_crop_writer``
     - SLOTS banks of 256x64
     - one shared 64-bit write bus, per-bank address and enable
   * - Crop export
     - ``sdu_crop_export``
     - per-channel serializers, record queue
     - header and optional crop on the east bus
   * - Tree engine
     - ``sdu_tree_engine``
     - one 256x48 SRAM, closure queue of SLOTS entries, 24 feature registers
     - features with two multipliers and two float converters, tree walk at two cycles a level
   * - Decision scheduler
     - ``sdu_scheduler``
     - 32-entry queue
     - fires ``sort_out`` at the programmed time
   * - Register port
     - ``sdu_spi``, ``sdu_regs``
     - held write register
     - SPI mode 0 in ``spi_sclk``, registers in ``clk``
   * - Memory BIST
     - ``sdu_mbist``
     - none
     - March C- on each SRAM through its BIST port

Wrappers keep the kit out of the units. They are ``sdu_sram_256x64``, ``sdu_sram_64x64`` and
``sdu_sram_256x48`` (each with A_DLY tied to 1), ``sdu_clock_gate`` (sg13g2_slgcp_1), ``sdu_sync``,
``sdu_reset_sync``, ``sdu_clock_mux``, ``sdu_clock_div2`` and the pad cells. The SRAMs are the kit's
RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist and RM_IHPSG13_1P_256x48_c2_bm_bist.


Sizing parameter
================

``SLOTS`` is the number of objects tracked at once. A slot is one labeler entry, its moment records and its
own 256x64 crop bank, so the chip holds SLOTS + 3 SRAMs. ``SLOTS`` is a parameter of ``sdu_core`` with an
accepted range of 6 to 10, and ``sdu_chip`` passes its own ``SLOTS`` parameter down. The line rate does not
depend on it. A slot costs roughly 900 cells besides its bank.

We set ``SLOTS`` from the first synthesis, to the value whose placed-cell estimate comes nearest 32,000,
counted without fill, decap, tie and spare cells. The first synthesis, at eight slots, gave 88,454 cells.
We then moved the queued closure records out of flops and into the moment SRAMs (see Tree engine) and
synthesized again at six slots.

.. list-table:: SLOTS setting
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Default in the RTL
     - 6
   * - First synthesis, SLOTS = 8
     - 88,454 cells, 17,008 of them registers
   * - Synthesis at SLOTS = 6, closure records in the moment SRAMs
     - 74,083 cells, 13,733 of them registers, 1.224 mm2 of standard cells
   * - Placed-cell estimate at SLOTS = 6
     - about 82,400
   * - SLOTS chosen
     - 6, the nearest to 32,000, with 9 SRAMs (tree, two moment SRAMs, six crop banks)

The planned 32,000 cells are exceeded 2.3 times by the synthesized count, and 2.6 times by the placed
estimate. The count is also above the 64,000 cells that the specification's limits name as the ceiling of
synthesized cells, though within the 96,000 (1.5 times that setting) that the sign-off size check allows.
Three parts of the design take most of it. The line receiver's 128-word flop FIFO with its two read ports
is 12,400 cells alone. The tree engine has two pipelined multipliers and two float converters. The moment
unit double-buffers its line sums, so one line accumulates while the previous one folds. Six slots is the
smallest accepted setting, so ``SLOTS`` cannot bring the count down further.

.. list-table:: Cells per unit at SLOTS = 6
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Registers
   * - Line receiver
     - ``sdu_line_rx``
     - 12,375
     - 2,467
   * - Object labeler
     - ``sdu_labeler``
     - 8,605
     - 1,332
   * - Pixel emitter
     - ``sdu_line_emitter``
     - 286
     - 68
   * - Moment accumulators
     - ``sdu_moments``
     - 14,503
     - 2,272
   * - Tree engine
     - ``sdu_tree_engine``
     - 21,778
     - 3,033
   * - Decision scheduler
     - ``sdu_scheduler``
     - 6,430
     - 1,349
   * - Crop writer
     - ``sdu_crop_writer``
     - 2,287
     - 670
   * - Crop export
     - ``sdu_crop_export``
     - 3,659
     - 1,537
   * - SPI port
     - ``sdu_spi``
     - 1,035
     - 302
   * - Registers
     - ``sdu_regs``
     - 2,034
     - 365
   * - Memory BIST
     - ``sdu_mbist``
     - 905
     - 311
   * - Chip top
     - ``sdu_chip``
     - 296
     - 27

The unit figures come from a synthesis that keeps the unit boundaries. They add up to 74,193 cells, 110
more than the flat synthesis, which can optimize across the boundaries. The register counts agree.

Several figures below depend on ``SLOTS``.

.. list-table:: Figures that follow SLOTS
   :header-rows: 1

   * - SLOTS
     - SRAMs
     - Smallest drop delay (cycles)
     - Fold accesses per line, per SRAM
   * - 6
     - 9
     - 256
     - 36
   * - 7
     - 10
     - 288
     - 42
   * - 8
     - 11
     - 320
     - 48
   * - 9
     - 12
     - 352
     - 54
   * - 10
     - 13
     - 384
     - 60


Line receiver
=============

The west port carries runs. A line is zero or more runs followed by one END word, and a run is a header
followed by its pixels. END is reserved as 16'h0000, every header has bit 15 set, and no pixel word is zero.
The encoding and its error cases are in the interface document, section West pixel bus. Because END cannot
appear anywhere else, the receiver can always find the next line boundary after it has lost its place.

Capture registers stand at the west pads. The receiver parses the stream in ``pix_clk`` and writes headers
and pixels into the FIFO, 17 bits a word with bit 16 marking a header. A line becomes visible to the core
only when its END has been written. The write side then advances an 8-bit Gray count of committed lines,
which crosses into ``clk`` through a two-flop synchronizer. The data words are written before the count
that publishes them, so the crossing is qualified by the count. A line is not partly in the FIFO. When a
line breaks the framing rules, is too long, or does not fit, the write pointer returns to the line's start
and the receiver discards all words up to and including the next END. One lost line is counted and the
path does not stall.

Line count latency
------------------

We fix the delay from the END word to the count change so that the stamp has a known offset. The END is
launched at the pad on ``pix_clk`` edge 0, captured at edge 1, and the committed count changes at edge 8.
The stages between are capture, parse, FIFO write and delay registers. Eight pixel periods are 80 ns, which
is 11 core cycles at the nominal frequencies. The core stamps the line with the 24-bit cycle counter in the
cycle in which the synchronized count first shows it. Lines that show at once share one stamp. The stamp
travels with the line and becomes the closure time of the objects that close on it.

Word release
------------

Every word of an accepted line takes one FIFO place, run headers, pixels and the END word alike. The END
is stored as a header word with data 0. The skipped words of a malformed run take no place, and a dropped
line gives its places back at once, because the write pointer returns to the line's start.

Only the pixel emitter frees places. The labeler reads a committed line's headers and its END through a
read pointer of its own, jumping over the pixels, and frees nothing. A header therefore stays in the FIFO
after the labeler has read it, until its run's first pixel is emitted. The emitter keeps a word pointer on
the first word that it still needs, and every word below it is free. That pointer is the release count. It
moves only in the cycles in which the emitter sends a column of a line (its issue cycles, one cycle before
the pixel leaves the emitter's output register).

.. list-table:: Release of each word
   :header-rows: 1
   :widths: 40 60

   * - Word
     - Released in the issue cycle of
   * - run header
     - the run's first pixel
   * - pixel that is not the last of its run
     - the next column, which holds the run's next pixel
   * - last pixel of a run
     - that pixel
   * - END word
     - column 63 of its line

One cycle releases up to three words. A single-pixel run releases its header and its pixel together, and
the cycle of column 63 releases the END with the pixels of a run that reaches column 63. Background columns
release nothing, so a line whose first run starts at column m keeps all its words for the first m cycles
of its emission. For example, a line with a three-pixel run at x = 10 (header at FIFO place h) and its END
(place h + 4) releases place h at x = 10, place h + 1 at x = 11, places h + 2 and h + 3 at x = 12 and
place h + 4 at x = 63.

The emitter issues column 63 of a line only after the labeler has finished the next line (see Object
labeler and pixel emitter), so the newest line keeps its last words until the next line has been committed
and labeled. While the west bus is idle the FIFO therefore holds one word, the END of the last line, or
three words when the last run of that line reaches column 63 (its pixels at columns 62 and 63, or the
header and pixel of a single-pixel run at 63, and the END). They are released when the next line has been
labeled, which for an empty next line is about 19 cycles after its END is launched at the pads.

The release count crosses to the write side as an 8-bit Gray count. The core side steps its Gray register one
word a cycle towards the emitter's pointer, so that one bit changes at a time. A released word shows in the
Gray register one cycle after its issue cycle, plus one cycle for each word released before it that has not
yet shown. The register falls behind only in cycles that release two or three words, and catches up in
background columns and while the emitter waits. The write side takes the count through two synchronizer flops
and a third register that converts it to binary. A word launched at the pads at ``pix_clk`` edge n is captured
at edge n + 1 and judged at edge n + 2 against the count that the third register took at edge n + 1. So a word
released in the issue cycle that ends at core edge E, and shown j cycles later, is a free place for the words
launched from the ``pix_clk`` edge after the one at which the first synchronizer flop took it. That edge lies
between E + jT + T_pix and E + jT + 3 T_pix, which is 17.3 to 37.3 ns after E for j = 1 (T_pix = 10 ns).

The write side counts the words held as its write pointer less the release count it has received. The
write pointer counts the accepted words of committed lines and of the line in progress. A word is accepted
while fewer than 128 words are held. The word that finds 128 held is refused, and its line is dropped and
counted as lost. A refused END drops its own line, and the next word starts a new line. A refused header or
pixel drops the line, and the receiver discards the rest of it up to and including its END.

FIFO depth
----------

The FIFO holds each word until the emitter releases it, as above. The depth must cover a whole line while
it waits for emission, plus what arrives meanwhile.

A line of k runs and p pixels has k + p + 1 words. Runs are separated by at least one background pixel, so
p + k - 1 is at most 64 and a line has at most 66 words. At 100 MHz a 66-word line takes 660 ns, or 90.75
cycles, so such lines come slower than the fastest line rate. The line rate is set by END words, which
must be launched at least 64 cycles (465.5 ns) apart, and at that rate a line carries at most 46 words.

A line can start its emission once it is visible and labeled, and once the line before has been emitted.
Visibility takes at most 14 cycles after the END (11 cycles, up to one cycle of sampling and two
synchronizer flops), and the labeler starts the line in the next cycle.

The labeler walks the line's runs against the previous line's runs. Each cycle it compares one current run
with the next two previous runs. It passes the first of them when that run ends no later than the current
run, and finishes the current run in the same cycle unless the second one also ends by then. A current run
therefore takes one cycle, or one for each previous run that ends after the current run before it and no
later than itself, if there are several. Labeling takes 4 cycles more than the sum over the line, for the
first header read, the slot stage and the line's end. Two lines of 32 single-pixel runs take 36 or 37
cycles. The longest labeling over all pairs of lines is 43 cycles. It was found by an exhaustive search of
this rule and measured in a simulation of the RTL, for a line of single pixels at x = 0, 3, 5, 8, 10 and so
on to 63 after a line of single pixels at x = 1, 3, 6, 8, 11, 13 and so on to 63 (26 runs each).

Column 63 of the line before is sent in the cycle after labeling ends and column 0 of the new line in the
next, so a line starts its emission at most 14 + 1 + 43 + 2 = 60 cycles after its END. The line before
started its own emission at least 4 cycles before this END, so the labeler is free when the line becomes
visible, and that emission has ended by cycle 60 because each emission takes 64 cycles and ENDs come no
closer together.

During those 60 cycles (436 ns) the following line can bring 44 words. The first release of an emission is a
free place only for words launched one cycle and up to three ``pix_clk`` periods (37.3 ns) after it, under
Word release, which hides up to 3 more words. The line before keeps its last words until its column 63 is
sent, in the cycle before the new line's column 0, and these are up to 3 (the END and two words of the run
that reaches column 63). Once emission starts, a line that fills all 64 columns releases at least one word a
cycle, faster than words arrive (0.73 a cycle), so the peak is at the start of emission. A 66-word line
starts at column 0. A shorter line of w words can start at a column m of up to 66 - w and then releases
nothing for m more cycles, but its wait and those cycles bring at most 0.73 (60 + 66 - w) words, so it stays
below the first case below.

.. list-table:: FIFO occupancy at its peak
   :header-rows: 1

   * - Case
     - Line before
     - Waiting line
     - Words during the wait
     - Release latency
     - Total
   * - Longest line, 66 words
     - 3
     - 66
     - 44
     - 3
     - 116
   * - Fastest line rate, 46 words
     - 3
     - 46
     - 44
     - 3
     - 96

Gray pointers need a power-of-two depth, so we take 128 words, which leaves 12 words of margin in the worst
case. The same sum shows how much labeler time the FIFO tolerates: 3 + 66 + 0.727 (17 + L) + 3 <= 128 holds
for a labeling time L of up to 60 cycles. Lines of a few runs are labeled in under 20 cycles and peak near
90 words. A word that still does not fit costs one lost line, never a stall.


Object labeler and pixel emitter
================================

The labeler works on runs, not pixels. A second read pointer takes each committed line's headers out of the
FIFO, jumping over the pixels, so a closure is known soon after the closing line has crossed,
however far emission trails. Runs are labeled 8-connected against the previous line's runs. A run from x = a
to x = b touches a previous run from c to d when a <= d + 1 and c <= b + 1.

.. list-table:: Labeling rules
   :header-rows: 1
   :widths: 40 60

   * - Run touches
     - Outcome
   * - nothing labeled
     - opens a new object in the free slot of lowest index whose bank is free. If no bank is free, it takes
       the free slot of lowest index without a crop and a crop drop is counted. If no slot is free, the run
       gets the ignored label and one ignored object is counted.
   * - one object
     - takes its label
   * - several tracked slots
     - the lowest slot index survives, takes the run and is flagged doublet. The other slots are absorbed.
   * - a tracked slot and an ignored object
     - takes the slot, which is flagged doublet
   * - only ignored objects
     - stays ignored, with no further count

When a later run in a line merges slots, the labels of earlier runs in the same line are rewritten to the
survivor, so the emitter sees final labels. An ignored object is counted once and never opens a slot
partway down the cell. The bank test is made when the run is labeled, within the labeling time of its
line, so a bank freed in that time may serve the line or the next.

A slot with no run in a finished line closes. Its closing line is that line, and its closure stamp is that
line's stamp. An absorbed slot is released when its last line (the one before the merge) has been emitted.
It gets no decision, no pulse and no export, its bank is freed at once if it opened with one, and one
release is counted. So a doublet gives one decision, carried by the survivor with its doublet flag set. A
slot that closes on line L can take a new object from line L + 1, and a slot absorbed by a merge on line M
from line M + 1.

An object becomes oversize when it reaches its 65th line. Its moments and area stop accumulating with the
first 64 lines kept, one oversize object is counted, and its decision is forced to waste at closure. It is
counted when its 65th line has been emitted, also when a merge on the next line absorbs it, whose last line
is never folded. Without this limit the y moments would overflow their widths, as the next section shows.

The emitter sends each labeled line as 64 consecutive cycles for x = 0 to 63. Background cycles carry data
0 and the label 4'hF, and pixels of ignored runs carry 4'hF with their real data. The emitter ends line L
(its x = 63 cycle) only after the labeler has finished line L + 1, so the close and release masks that go
out with L are final. It may stall at x = 63 for that. When ENDs arrive at least 64 cycles apart the
sustained rate is one line per 64 cycles.


Moment accumulators
===================

For each slot and channel the unit keeps three line sums, s0 = sum of I, s1 = sum of x I and s2 = sum of x^2
I, and the slot's pixel count. At each emitted line end it folds them into the slot's record with the line's
y, counted from 0 at the object's first line. A pixel-path reset clears the line sums and the open slots and
drops their folds. The closing folds of a line end already emitted still run.

.. list-table:: Fold
   :header-rows: 1

   * - Record field
     - Update
   * - M0
     - M0 + s0
   * - Mx
     - Mx + s1
   * - My
     - My + y s0
   * - Mxx
     - Mxx + s2
   * - Mxy
     - Mxy + y s1
   * - Myy
     - Myy + y^2 s0
   * - area (shared by the channels)
     - area + pixel count
   * - height
     - y + 1

The widths follow from an object of at most 64 lines of 64 pixels at intensity 255. With the sums of x and
x^2 over a line being 2,016 and 85,344, no field can overflow, so no saturation is needed.

.. list-table:: Moment widths
   :header-rows: 1

   * - Field
     - Largest value
     - Bits needed
     - Bits kept
   * - s0
     - 16,320
     - 14
     - 14
   * - s1
     - 514,080
     - 19
     - 19
   * - s2
     - 21,762,720
     - 25
     - 25
   * - M0
     - 1,044,480
     - 20
     - 20
   * - Mx, My
     - 32,901,120
     - 25
     - 26
   * - Mxx, Myy
     - 1,392,814,080
     - 31
     - 32
   * - Mxy
     - 1,036,385,280
     - 30
     - 32
   * - area
     - 4,096
     - 13
     - 13
   * - height
     - 64
     - 7
     - 7

A record is stored as three 64-bit words in each channel's 64x64 SRAM. The kept widths use 168 bits per
channel, and area and height add 20, so a record fits 188 of the 192 bits. The extra bits of the wider
fields are always zero. Each SRAM holds two kinds of record.

.. list-table:: Moment SRAM words
   :header-rows: 1

   * - Words
     - Content
     - Used at ten slots
   * - 3 s + w
     - word w (0 to 2) of the open record of slot s
     - 30 of 0 to 31
   * - 32 + 3 e + w
     - word w of entry e of the closed-record ring
     - 30 of 32 to 63

A fold reads and writes three words, six accesses per SRAM for each open slot. That is 36 of a line's 64
cycles at six slots, 48 at eight and 60 at ten, so the folds of one line finish within the emission of the
next. A closing slot's fold goes first at its last line's end. It writes its finished words to the ring
entry at the tail of the closure queue, not to the slot's own words, so the slot is free at once. When the
tree engine's feature unit is free, the words stream straight into it as they are written, and a closure
does not wait behind the other slots' folds. Otherwise the engine reads them back from the ring, in 3
cycles, when it takes the entry.

Readbacks share the SRAMs with the folds. They go after the line's closing folds, and ahead of the
remaining folds only while every remaining fold still starts by cycle 63 after the line end. The first fold
of a new object writes its record rather than adding to it, so stale contents do not matter.


Crops
=====

The crop window is 32 by 32 pixels. Its x origin is set when the object opens, from the centre of its first
run, c = floor((start + end) / 2). The origin is c - 16 rounded down to a multiple of four and clamped to 0
to 32. Its y origin is the object's first line. For a 24-pixel disc centred at x = 32 the first run is 31 to
33, so the window is 16 to 47 and holds the whole disc.

The writer packs four pixels into a 64-bit word, so a bank holds 32 rows of 8 words. One 64-bit write bus
reaches every bank, with its own address and enable per bank. Where windows overlap, the same word is
written to several banks in one cycle. A bank holds all pixels in its window as emitted, other objects
included.

A bank is busy from its object's opening until its crop has been sent or the object has been released, and
is free again from the cycle in which the record's last byte (``ebus_eop``) is launched. Sorting does not
wait for the export. An object that opens with no free bank is sorted without a crop and the drop is
counted. Each decision produces one record on the east bus, a header alone or a header and its crop of 2,048
bytes. A crop takes 4,096 cycles to send at one byte per ``east_clk`` period, so the export is best effort
and the record queue holds 16 records.

The origin and the crop flag (whether the object opened with a bank) are taken when the object opens, and they
travel with its closure through the closure queue and the tree engine to its record. A record therefore
carries the origin and crop flag of the object that closed, and its crop comes from the bank that this object
filled, even when its slot has since taken a new object. That happens often, because a slot that closes on
line L can take a new object on line L + 1 and close again on line L + 2, while the decision of its first
closure can come up to 136 cycles after the closing fold (under Closure queue). For example, at the fastest
line rate and with a tree whose paths are eight nodes long, two-pixel runs at x = 0, 8, 16, 24, 32 and 40 on
line 0 and at x = 4, 12, 20, 28, 36 and 44 on line 2, with lines 1 and 3 empty, open slots 0 to 5 twice. Slot
5 closes again about 128 cycles after its first closing fold and before its first decision. Its first record
carries origin 24, of the cell at x = 40, and its second carries origin 28. Likewise, when an object without a
crop closes and a new object takes its slot with the slot's free bank, the first record has no crop and the
new object's crop goes with the new object's record.


Tree engine
===========

At closure the tree engine takes the slot's record, forms 24 features and walks the tree. The features of
the next closure are formed during the current walk.

Closure queue
-------------

Closures wait for the engine in a queue of SLOTS entries, in closing order. An entry holds only the slot,
the closure stamp, the doublet and oversize flags, the height, the crop flag and the crop origin. Its index
is its entry in the closed-record ring of the moment SRAMs, which holds the record itself. Behind the queue
the engine holds up to three closures: one in its record buffer, one whose features are formed and one in
the walk. When the record buffer is free and nothing is queued, the closing fold's words go straight into
it. Otherwise the head entry's words are read back from the ring once the buffer is free. The buffer frees
6 cycles into the features of its record, and the features of the next record start when the walk in
progress reads its root. A readback waits until the line's closing folds have all started and the moment
SRAMs are free.

For a line end whose c closures find the engine idle, these rules give the following timeline, counted from
the line's last emitted column. The closing folds start 6 cycles apart. The first record goes straight to the
buffer and its decision comes at 36 cycles. The second is read back after the closing folds, 6 c cycles, and
its decision comes at 6 c + 36 cycles. Each later one follows its walk by 16 cycles, so the last of c
decisions comes at 22 c + 4 cycles, 136 for c = 6. A queued record leaves the queue for the buffer 36 to 40
cycles before its decision, so for c = 6 the second leaves at 36 cycles and the sixth at 96. A tree access
over SPI delays the next walk by up to 5 cycles, and one comes at most every 32 SPI clock periods (220 cycles
at 20 MHz). The scheduler and the export take every decision in the cycle it comes and drop what does not fit,
so they never hold the engine. BIST holds the walk for as long as it runs, but it starts only while the pixel
path is in reset and the engine is idle.

In operation the queue cannot fill at SLOTS = 6. Closures arrive only at emitted line ends, which are at
least 64 cycles apart whatever the west traffic, since emission takes 64 cycles a line. A slot that closes
on line L is free only from line L + 1, and every slot that closes on L + 1 had a run on L, so the closures
of two consecutive line ends are at most SLOTS together. A queued closure leaves the queue within 101 cycles
of its own line end: 96 when SLOTS closures come at one line end, which is the slowest case, and up to 5
more for a tree access. Line end n comes at least 128 cycles after line end n - 2, so when the closures of
line end n are stored, the queue holds only closures of line ends n - 1 and n, at most c(n - 1) + c(n) - 1
entries before the last store, which is at most SLOTS - 1. The largest occupancy, 5 entries, comes with six
single-line cells on every other line at the fastest line rate, which is also the highest rate of closures,
6 per 128 cycles.

At larger settings the same traffic fills the queue. At SLOTS = 7 the seventh record leaves the queue about
118 cycles after its line end, so tree accesses over SPI during that traffic can hold a record past the
next burst. At SLOTS = 8 to 10 the engine needs 22 SLOTS + 4 cycles for a line end of SLOTS closures (180
at eight slots), well over the 128 cycles to the next such line end, and the queue overflows for as long as
that traffic lasts.

A closure that finds SLOTS entries queued is dropped. It gives no decision, pulse or record, its bank is
freed if it had a crop, CLOSURE_DROPS counts one and IRQ_STATUS.CLOSURE_DROP sets (interface document,
section Register map). In operation at SLOTS = 6 this cannot happen, and a bench can assert that the queue
never holds SLOTS entries when a closing fold stores its record. It does happen when software clears
PIXEL_RESET while BIST runs, which the interface document already rules out for a valid BIST result. Lines
then reach the labeler while no walk can start, the engine keeps two closures (a formed feature set and its
record buffer), the queue fills with the next SLOTS, and every later closure is dropped until BIST ends. For
example, three lines of six single-line cells, each followed by an empty line, give 18 closures, of which
8 are decided after BIST and 10 are dropped. The decisions then come from records that BIST has overwritten,
and they are late.

Features
--------

The features are exact signed integers formed with adders and two pipelined multipliers, one per channel.
The covariance-like terms stand in for divided moments, so no division is needed. Forming them takes about
10 cycles. Two float converters, one per channel, turn the 22 other features into the form below. Area and
height need none, because their values lie below 2^18, where the code equals the value.

.. list-table:: Features (channel c, base b = 10 c)
   :header-rows: 1

   * - Index
     - Feature
   * - b + 0
     - M0
   * - b + 1
     - Mx
   * - b + 2
     - My
   * - b + 3
     - Mxx
   * - b + 4
     - Mxy
   * - b + 5
     - Myy
   * - b + 6
     - Cxx = M0 Mxx - Mx Mx
   * - b + 7
     - Cyy = M0 Myy - My My
   * - b + 8
     - Cxy = M0 Mxy - Mx My
   * - b + 9
     - Cxx + Cyy
   * - 20
     - area
   * - 21
     - height
   * - 22
     - M0 (channel 0) - M0 (channel 1)
   * - 23
     - Cxx (channel 0) - Cyy (channel 0)

Feature format
--------------

Each feature and threshold is kept in a 24-bit order-preserving floating form. Plain saturation to 24 bits
would give most cells the same value. Cxx equals (sum of I)^2 times the variance of x. For a 50-pixel cell of
mean intensity 100 that is about 1e8, six times 2^24, and for a cell 30 pixels across it is about 2^38.
Saturated, all such cells would read the largest code and no node could split on it.

The conversion works on the magnitude.

#. Zero converts to 0.
#. A magnitude below 2^18 keeps exponent e = 0 and mantissa m = the magnitude.
#. Otherwise e is the position of the top bit less 17, and m is the magnitude shifted right by e
   (truncated), so bit 17 of m is set. When e would exceed 31 (a magnitude of 2^49 or more), e is 31 and m
   is 2^18 - 1.
#. The code is {0, e[4:0], m[17:0]} for a positive value and its 24-bit two's complement negation for a
   negative one.

Codes compared as signed 24-bit integers keep the order of the values, with equal codes for values that
differ only below the mantissa. The mantissa keeps a relative step of 2^-17 (7.6 ppm). For example 1e8
converts to 0x26FAF0, 2e8 to 0x2AFAF0 and -1e8 to 0xD90510. Cxx is at most (2^20)^2 times the variance of
0 to 63 (341), about 2^48.4, so single covariance terms and their differences never reach the saturated
code. Only Cxx + Cyy of an object that fills most of 64 lines across the whole sensor at full intensity can
reach it.

Node format and walk
--------------------

The tree SRAM holds 256 nodes of 48 bits with the root at address 0. A node holds a leaf flag, a 5-bit
feature index, a 24-bit threshold and two 8-bit child addresses, which is 46 of the 48 bits. A leaf holds
the class. The bit layout is in the interface document, section Tree memory.

The walk takes two cycles a level. One cycle reads the SRAM into the node register. The next selects the
feature, compares it with the threshold as signed integers, and muxes the child address straight into
A_ADDR. This is the one SRAM input not driven from a register, and it gets hold buffers. Eight node reads
(levels 0 to 7) take 16 cycles. If the eighth node read is not a leaf, the class is waste, the record's depth
flag is set and one forced leaf is counted, so a bad tree cannot hang the engine. An oversize object's walk
ends at its root read, whatever the tree holds, and its class is waste with no forced leaf counted. Class k
drives ``sort_out[k]``, and class 3 is waste.

The tree is loaded and read back over SPI through the functional port while the engine is idle between
walks. A pending access delays the next walk start by a few cycles.


Decision scheduler
==================

The scheduler takes the closing line's stamp as the closure time and computes the fire time as stamp plus
drop delay less FIRE_OFFSET, in 24-bit wrapping arithmetic. FIRE_OFFSET is an RTL constant that places the
pulse as derived below. Compares are wrap-safe, so an entry fires in the first cycle in which the signed
24-bit difference of counter and fire time is zero or more. Such a compare orders times less than 2^23
cycles apart, so drop delays must stay below 2^23 cycles (61 ms), far above any drop delay in use.

Decisions of one closing line share one stamp and merge into one queue entry, which holds a 4-bit output
mask and a doublet bit. When a decision arrives, the scheduler first checks whether its fire time has
already passed. If it has, the decision fires at once on the waste output only and one late decision is
counted. Otherwise it is ORed into the newest entry when that entry has the same stamp, or else appended.
When the queue is full the decision gets no pulse and one overflow is counted, and its east record still
goes.

Firing starts a width timer for each output in the mask. The output rises at its pad register and stays
high for PULSE_WIDTH drop periods, counted in core cycles from the measured period of ``drop_phase``. A fire
on an output that is already high restarts its timer, so the pulse is extended. Outputs are independent and
may be high together. The doublet bit travels to the output stage and is kept in the last-fired register, so
the hand-off ECO needs only spare gates beside the waste output register.

The drop period is the number of cycles between rising edges of the synchronized ``drop_phase``. It starts
at 2,750 cycles (20 us) until two edges have been seen, and the loss test counts from reset as from an edge.
When no edge comes within two periods, the last period stays in use and the loss is flagged until the next
edge. An interval is taken only when it raised no loss, except the one that starts at the first edge after
reset or at the edge that ends a loss, which is taken whatever its length. Without that exception a period
longer than twice the one in use could never be learned.

Smallest drop delay
-------------------

Closures that end on one line are served one after another, so all decisions of a line must reach the
scheduler before that line's fire time. The closing folds start within 63 cycles of the closing line's END
(60 to the end of emission and 3 for the line sums) and take 6 cycles each. The first walk starts after the
first fold and its features, at 79 cycles, as in the decision latency table. The second record is
read back from the closed-record ring only after all closing folds of the line have started, so its
decision comes 6 SLOTS + 36 cycles after the end of emission. Each later closure adds one walk of 16 cycles,
because the readback of its record and its features are done during the walk before. The last of SLOTS
decisions is therefore ready within 60 + 22 SLOTS + 4 = 64 + 22 SLOTS cycles (see Closure queue), and it
must be queued a cycle or two before its fire time.

We set the smallest drop delay to DROP_DELAY_MIN = 32 SLOTS + 64 cycles. Against 66 + 22 SLOTS this leaves
10 SLOTS - 2 cycles, which is 58 at six slots, 78 at eight and 98 at ten. The margin covers tree accesses
over SPI, up to 5 cycles each, and a closing line that is labeled faster than the bound only adds to it.
Smaller settings of the drop delay register are clamped to the bound.

Queue capacity
--------------

An entry is one closing line, and ENDs are at least 64 cycles apart. An entry is queued some time after
its line's END and leaves at its fire time, one drop delay after the END. The entries waiting at any moment
therefore belong to lines within less than one drop delay, and for a drop delay of up to 31 x 64 = 1,984
cycles (14.4 us) there are at most 31 of them. The 32-entry queue never overflows in that range, whatever
the traffic.

Longer drop delays are legal. The queue then holds as long as no window of one drop delay contains more than
32 closing lines. At a drop delay of ten default drop periods (27,500 cycles, 200 us), that is one closing
line per 860 cycles on average. An overflow is counted and can raise ``irq``.

Sort pulse timing
-----------------

The target is a rising edge of ``sort_out`` within one cycle of the programmed time t_prog = t_end +
drop delay x T. Here t_end is the ``pix_clk`` edge at the pad at which the closing line's END is launched.
We follow the END through the chip.

#. The committed count changes at ``pix_clk`` edge 8, 80 ns after t_end, which is 11 T.
#. The first synchronizer flop samples it at the next ``clk`` edge, s T later, with s between 0 and 1.
#. The second flop shows it one cycle later, 12 + s cycles after t_end, and the counter value loaded in
   that cycle is the stamp.
#. The entry fires when the counter reaches stamp + drop delay - FIRE_OFFSET, and the output register at
   the pad rises two edges later.

All steps but s are whole numbers of cycles, so the output register rises at
t_end + (14 + s + drop delay - FIRE_OFFSET) T. With FIRE_OFFSET = 15 that is t_prog + (s - 1) T. In RTL
simulation, with no pad delay, the error is s - 1, in (-1, 0] cycle.

In silicon the sort pad adds its clock-to-pin delay D to the rising edge. The ``sort_out`` budget holds D
under T less the 0.22 ns setup uncertainty at every corner. On the routed layouts D is 6.5 to 6.8 ns (0.90
to 0.93 T) at the slow corner and 2.5 ns (0.34 T) at the fast one, so the error lies in (-0.66, 0.93] cycle
across the corners.

Two more terms shift s in silicon. The first is the delay of the crossing path from the count register to
the first synchronizer flop. The second is the ``pix_clk`` insertion delay at the count register less the
``clk`` insertion delay at that flop. Their sum moves the whole window by its own value, later when it is
positive, and the flop's setup time moves it a little further. The late end stays within one cycle at every
corner when the sum and the setup time together are at most zero, because the budget already keeps D under T
less 0.22 ns. The early end needs the sum above -D, which is tightest at the fast corner, so the sum must
stay above -2.3 ns, about 0.2 ns inside D there.

The functional constraints hold the sum with a maximum delay of 0.22 ns and a minimum delay of -2.3 ns from
the count register to the first synchronizer flop, both keeping the clock latencies. The maximum delay check
takes off the same 0.22 ns uncertainty and the setup time, so every sign-off run checks both ends of the
window at both corners. At the slow corner the minimum is stricter than the window needs, so hold repair may
lengthen the path there. The ``clk`` tree is the deeper one, so the sum is negative and the window moves
earlier. ``make pulse-window`` prints the path delay, the two insertion delays, their sum and D at both
corners from a routed database, and fails when the pulse would leave its window. The testbench measures the
RTL window only.

The 80 ns equal 11 cycles only at the nominal frequencies. A pixel clock 1% slow would move each pulse 0.11
cycle later, and crystal sources keep this far below 0.01 cycle.


Register port and memory BIST
=============================

The register port is SPI mode 0 at up to 20 MHz. The shift logic runs on ``spi_sclk``, and the registers live
in ``clk``. A completed write is held in a register that only ``rst_n`` resets until the core has taken it.
The capture at a word's last rising edge reads only flops that ``spi_csn`` does not clear: the shift register,
the command and address, and a flop that arms the capture on the falling edge before that bit, where the pin
timing holds ``spi_csn`` stable. So ``spi_csn`` rising right after the last bit, whose clear reaches the shift
logic sooner than the SPI tree's clock (1.7 to 2.1 ns at the slow corner), cannot lose the write. A word cut
short before its last falling edge is never armed. A word cut after its 31st bit is armed, but an arming holds
only within its frame. Each falling edge stores a frame parity next to the arming, and the capture is taken
only while the two are equal. As ``spi_csn`` falls, the frame parity takes the inverse of the stored one, on a
clock of its own that the pin timing places well away from the ``spi_sclk`` edges. Every frame start therefore
blocks the capture until the frame's own first falling edge, so a word whose frame ends before its last rising
edge is never written, however late ``spi_csn`` rises and however many frames without a clock edge follow. The
frame parity and the stored parity cross between the two clocks in both directions, and each path is bounded
at 7 ns. Three flops stay off the scan chains: the arming flop and the parity it keeps, because on the falling
edge they would take their neighbour's bit in the same shift cycle, and the frame parity, so that no scan path
reaches its clock.
At 20 MHz the core takes a write about 24 to 31 ns after the last rising edge, and the next word completes 32
bit periods (1.6 us) later. For reads, the 8 turnaround bits (400 ns at 20 MHz) cover the crossing and a wait
of up to one tree walk. An answer that comes later than 30 cycles after the address is complete is sent as
zeros, and the tree read path waits at most one walk, well inside that. Each later word of a burst is fetched
while the word before it is sent. MISO is launched on the rising ``spi_sclk`` edge, for the reason given under
the port budgets.

Memory BIST runs March C- over each SRAM's BIST port at ``clk``. It is started over SPI and accepted only
while the pixel path is held in reset and the tree engine is idle. March C- makes ten accesses a word, so
running the SRAMs one after another takes about 10 x (SLOTS x 256 + 2 x 64 + 256) cycles, which is 19,200
cycles (140 us) at six slots and 24,320 cycles (177 us) at eight. BIST overwrites all SRAMs, the tree
included.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 30 24 30

   * - Clock (SDC name)
     - Source
     - Period
     - Use
   * - ``clk``
     - pad ``clk``
     - 7.2727 ns (137.5 MHz), 40 ns in ``shift``
     - core
   * - ``east_clk``
     - ``clk`` divided by two in ``sdu_clock_div2``
     - 14.5454 ns
     - east boundary registers
   * - ``ebus_clk``
     - generated on output port ``ebus_clk`` from ``east_clk``
     - 14.5454 ns
     - forwarded east bus clock
   * - ``pix_clk``
     - pad ``pix_clk``, forwarded by the front end
     - 10 ns
     - west capture, FIFO write side
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 50 ns or longer
     - SPI shift logic, runs only during a transfer

All clocks have 0.22 ns setup and 0.05 ns hold uncertainty. ``pix_clk`` and ``spi_sclk`` are asynchronous
to ``clk``. Timing is signed off at slow_1p08V_125C with maximum RC and at fast_1p32V_m40C with minimum RC.
typ_1p20V_25C gives power and clock slew. The east bus port gets ``east_clk``'s phase at the boundary
through ``ebus_clk``, so the board sees data and clock from the same edge.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Case analysis
     - Purpose
   * - ``func``
     - test_mode = 0, scan_en = 0, BIST enable = 0
     - normal operation
   * - ``bist``
     - test_mode = 0, scan_en = 0, BIST enable = 1
     - March test through the SRAM BIST ports at 137.5 MHz, started over SPI
   * - ``shift``
     - test_mode = 1, scan_en left free
     - scan shift at 25 MHz on four chains, and scan capture

In test mode the SPI domain takes ``clk`` through its test clock mux and the east divider is bypassed. The
pixel domain stays on ``pix_clk``, and the tester pulses the ``pix_clk`` pad with the same edges as ``clk``.
The reset synchronizers pass ``rst_n`` straight through, the other reset sources (``spi_csn`` and the pixel
reset bit) are masked, and scan_en holds the clock gates open. The four chains are balanced across domains,
a lockup latch sits wherever a chain passes from one clock tree to another, and no chain ends on a
synchronizer's first stage.

The pixel domain keeps its own clock in test mode because of its input budget. With ``clk`` as its test
clock, the capture registers at the west pads were clocked about 2.5 ns after the ``clk`` pin at the fast
corner, since ``clk`` enters at the south side's east end, while the tester may change ``pix_data`` at the
clock edge. Hold repair then put about 2.5 ns of delay on every pixel input, and the functional 4.5 ns input
budget kept only 0.06 ns of setup at the slow corner. On ``pix_clk`` the pixel inputs need the same hold
delay in test mode as in operation.

.. list-table:: Tester timing in test mode (25 MHz)
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Timing at the pins
   * - ``clk``, ``pix_clk``
     - 40 ns period, rising edges together, high for 20 ns
   * - ``scan_in``, ``scan_en``, ``spi_csn``, ``spi_mosi``
     - change 0 to 16 ns after the rising edge of ``clk``
   * - ``pix_valid``, ``pix_data``
     - change 0 to 16 ns after the rising edge of ``pix_clk``
   * - ``scan_out`` and the other outputs
     - valid from 16 ns after the rising edge of ``clk`` until the next rising edge
   * - ``rst_n``, ``test_mode``
     - held high

The ``shift`` mode's constraints leave scan_en free at the 40 ns period. With scan_en set to 1 only the
shift paths would be timed, and capture would be timed in no mode. The ``clk`` and SPI trees are joined in
test mode, so a capture path from a ``spi_sclk`` flop to a ``clk`` flop is an ordinary synchronous path
that needs setup and hold, and it is timed at 40 ns and hold-repaired at both corners. The ``clk`` tree
reaches its flops about 2.8 ns after the ``pix_clk`` tree at the slow corner and 1.2 ns after it at the fast
one, although the pads are pulsed together. The functional crossings between the two trees keep their
functional bounds in test mode and carry no hold check, so after a capture the synchronizers' first stages
and the ``clk`` registers that read FIFO words through the FIFO read multiplexer (the labeler's header and
run registers and the pixel emitter's data register) may hold the old value or the new. A pattern generator
masks them, as the integration notes list. Hold checks on those paths would have cost about 5,900 hold
buffers in a trial layout. Scan shift between the two trees passes through lockup latches, which hold each
bit for half the period.


Resets
======

There are three reset sources. ``rst_n`` resets the whole chip. The PIXEL_RESET bit of the control register
resets the pixel path alone. ``spi_csn`` high resets the SPI shift logic alone.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 16 42 42

   * - Source
     - Clears
     - Leaves running
   * - ``rst_n`` low
     - everything, asynchronously. Released by two-flop synchronizers in ``clk`` and ``pix_clk``. The SPI
       shift logic and the held write register are cleared too.
     - nothing
   * - PIXEL_RESET = 1
     - the receiver's ``pix_clk`` side, the FIFO read side, the labeler, the pixel emitter and the moment
       unit's line sums and slot states. Objects still open are abandoned without a decision, a pulse or a
       record, and the banks they opened with are freed.
     - the tree engine, the scheduler, the export, the registers and their counters. Objects whose last
       line was emitted before the reset are decided normally.
   * - ``spi_csn`` high
     - the SPI bit counters and the read side
     - the frame's shift register, command and address, the write arming flop and the held write register,
       which only ``rst_n`` clears

Minimum lengths
---------------

``rst_n`` clears all flops asynchronously, so its low time only has to cover what is cleared by clock
edges. That is the two synchronizer stages in ``clk`` (up to three cycles, 22 ns) and in ``pix_clk`` (up to
three periods, 30 ns), and the pixel-path handshake between them (about 60 ns, below). Together this is
about 110 ns with both clocks running. We set the minimum low time at 200 ns, nearly twice that, with
``clk`` and ``pix_clk`` running. ``spi_csn`` must be high when ``rst_n`` rises.

PIXEL_RESET takes the pixel path into reset through a handshake. The request crosses into ``pix_clk`` (up
to three periods, 30 ns, or 4.1 cycles), and the acknowledge crosses back into ``clk`` (up to three
cycles). Entry takes about 8 cycles, and leaving takes the same in the other direction, so both Gray
pointers are cleared before either side runs again. The bit must stay set for at least 16 cycles with
``pix_clk`` running, twice the entry handshake. Any two SPI writes are at least 64 bit periods (3.2 us)
apart, so software meets this by setting and clearing the bit in separate frames. The core side enters
reset at once and holds the ``pix_clk`` side in reset until that side has acknowledged, so a shorter pulse
still completes the handshake. STATUS.PIXEL_IN_RESET falls once both sides have left.

``spi_csn`` must stay high for at least 50 ns between frames.

While the logic behind a port is in reset the port accepts no transfer. The west port drops words, and after
either reset of the pixel path the receiver discards through the first END it sees. The east bus holds
``ebus_valid`` low and the sort outputs are low while the core is in reset, and the register port ignores
writes and reads zero. The interface document, section Resets, gives the state of each port.


Pads and port budgets
=====================

The pinout follows the previous board. There are 52 signal pads, 10 core supply pads (5 VDD, 5 VSS) and 6
I/O supply pads (3 IOVDD, 3 IOVSS), 68 in all.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 10 50 28 12

   * - Side
     - Signals
     - Supplies
     - Pads
   * - west
     - ``pix_clk``, ``pix_valid``, ``pix_data[15:0]``, ``drop_phase``
     - VDD, VSS
     - 21
   * - east
     - ``ebus_clk``, ``ebus_valid``, ``ebus_sop``, ``ebus_eop``, ``ebus_data[7:0]``, ``sort_out[3:0]``
     - VDD, VSS, 2 IOVDD, 2 IOVSS
     - 22
   * - north
     - ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``irq``
     - VDD, VSS, IOVDD, IOVSS
     - 9
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 2 VDD, 2 VSS
     - 16

The order within a side follows the data flow. On the west side the pixel bits sit around ``pix_clk`` so
that the capture registers share a short clock branch. On the east side ``ebus_clk`` sits among the bus
bits between an IOVSS and an IOVDD pad, and the sort outputs sit at the south end. The I/O supply pads are
spread between the switching outputs. The table gives the pads as placed, from south to north on the west
and east sides and from west to east on the north and south sides. Each side spreads its pads evenly over
the 2,061 um between the corners (see Floorplan).

.. list-table:: Pad order
   :header-rows: 1
   :widths: 20 80

   * - Side (direction)
     - Pads in order
   * - west (south to north)
     - ``drop_phase``, ``pix_valid``, ``pix_data[0]`` to ``pix_data[3]``, VDD, ``pix_data[4]`` to
       ``pix_data[7]``, ``pix_clk``, ``pix_data[8]`` to ``pix_data[11]``, VSS, ``pix_data[12]`` to
       ``pix_data[15]``
   * - east (south to north)
     - IOVSS, ``sort_out[0]``, ``sort_out[1]``, IOVDD, ``sort_out[2]``, ``sort_out[3]``, VSS, ``ebus_sop``,
       ``ebus_valid``, ``ebus_data[0]`` to ``ebus_data[3]``, IOVSS, ``ebus_clk``, IOVDD, ``ebus_data[4]`` to
       ``ebus_data[7]``, ``ebus_eop``, VDD
   * - north (west to east)
     - VDD, ``spi_csn``, ``spi_sclk``, IOVSS, ``spi_mosi``, ``spi_miso``, IOVDD, ``irq``, VSS
   * - south (west to east)
     - ``scan_in[0]``, ``scan_in[1]``, VSS, ``scan_in[2]``, ``scan_in[3]``, ``test_mode``, VDD, ``rst_n``,
       VSS, ``scan_en``, ``scan_out[0]``, ``scan_out[1]``, VDD, ``scan_out[2]``, ``scan_out[3]``, ``clk``

``sort_out[3]`` is the waste output and ``sort_out[2:0]`` are the three collection outputs. ``drop_phase``
is a drop generator reference, one pulse per drop period, asynchronous to all clocks. ``irq`` is an
asynchronous level output. ``scan_out`` is driven low outside test mode.

.. list-table:: Port budgets, counted from the clock edge at its pin
   :header-rows: 1
   :widths: 30 16 38 16

   * - Ports
     - Clock
     - Budget at the pins
     - Load
   * - ``pix_valid``, ``pix_data``
     - ``pix_clk``
     - input delay 0 to 4.5 ns of 10 ns
     -
   * - ``ebus_valid``, ``ebus_sop``, ``ebus_eop``, ``ebus_data``
     - ``ebus_clk`` at its port
     - output delay 0 to 6.5 ns of 14.5 ns
     - 10 pF
   * - ``sort_out``
     - ``clk``
     - output delay 0 to 0 ns, so the pin changes within one core period of the edge
     - 10 pF
   * - ``spi_csn``, ``spi_mosi``
     - ``spi_sclk``
     - input delay 0 to 40% of the period
     -
   * - ``spi_miso``
     - ``spi_sclk``
     - output delay 0 to 40% of the period
     - 10 pF
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk``
     - 0 to 40% of 40 ns
     - 10 pF
   * - ``drop_phase``, ``rst_n``, ``irq``
     - none
     - maximum delay of 7 ns at most, no hold check
     - 10 pF

Each input is modelled as driven by sg13g2_buf_4.

The sort outputs are launched by ``clk`` registers beside their pads, not by ``east_clk``. The pulse is
already up to one cycle early from sampling the pixel stream, so the clock-to-pin delay must stay within one
core period at every corner. The east phase would add a second cycle. The budget needs a 30 mA pad and a
short clock branch, which leave about 0.45 ns of margin at the slow corner.

MISO is launched on the rising ``spi_sclk`` edge and read by the master at the next rising edge. Launched on
the falling edge it would have 25 ns less the 20 ns budget, which is 5 ns for the clock pad, its tree and a
10 pF output pad. The pad alone takes about 4.3 ns at the slow corner.


Floorplan
=========

Outline
-------

The die is the larger of the core with its ring and the pad ring, taken in each direction. The kit's pads
are 80 um wide and 180 um deep, and the corner cells are 180 um square. Each pad has a 70 um bond pad on
its outer edge, and the seal ring with its spacing takes 60 um at the die edge. Between the pads and the
core, 55 um holds the core ring.

.. list-table:: Margin from the die edge to the core
   :header-rows: 1

   * - Part
     - Width (um)
   * - seal ring and its spacing
     - 60
   * - bond pad
     - 70
   * - pad
     - 180
   * - core ring and its clearance
     - 55
   * - total
     - 365

The pad rows therefore start 310 um from each die corner. A side needs its pads at 80 um each, with at
least 1 um for a filler between two pads, and the two 310 um corners.

.. list-table:: Pad ring
   :header-rows: 1

   * - Side
     - Pads
     - Length needed (pads x 81 um + 2 x 310 um)
   * - east
     - 22
     - 2,402 um
   * - west
     - 21
     - 2,321 um
   * - south
     - 16
     - 1,916 um
   * - north
     - 9
     - 1,349 um

The pad ring alone needs a die of 1,916 by 2,402 um.

Synthesis at six slots gives 1.224 mm2 of standard cells. Scan flops, tie cells, spare groups and repair
bring that to about 1.52 mm2, which at 52% needs 2.92 mm2 of free area. The nine SRAMs with their 10 um
halos take 0.891 mm2 (0.731 mm2 without halos). We take a square core of 1,950 by 1,950 um, 3.80 mm2,
which leaves 2.91 mm2 beside the SRAMs and halos. Placement measured 52.4% utilization of that area.

The core is placed on the site grid (0.48 um) and the row grid (3.78 um). Its width rounds to 1,950.24 um
and its height down to 1,946.70 um. The 365 um margin rounds up to 365.28 um in x and 366.66 um in y, and
the die rounds up to a whole micron.

.. list-table:: Die size
   :header-rows: 1

   * - Direction
     - Core (um)
     - Margins (um)
     - Sum (um)
     - Die (um)
   * - width
     - 1,950.24
     - 2 x 365.28
     - 2,680.80
     - 2,681
   * - height
     - 1,946.70
     - 2 x 366.66
     - 2,680.02
     - 2,681

The die is 2,681 by 2,681 um (7.19 mm2). That is larger than the pad ring needs in both directions, so the
die is set by the core. It stays so while the core is wider than about 1,190 um and taller than about
1,670 um. Each side has 2,681 - 2 x 310 = 2,061 um between the corners, so the pads stand at a pitch of
93.7 um on the east, 98.1 um on the west, 128.8 um on the south and 229.0 um on the north.

The outline is fixed at RTL freeze from the measured cell area. RTL freeze has not been declared, so the
outline is not frozen yet.

SRAM column
-----------

The SRAMs stand in one column near the east edge, with their pins facing channels. Data enters the
channels from the west and leaves them to the east. Each SRAM has its pins on one long edge, so pairs face
each other across a shared channel.

.. list-table:: SRAM column, from the south
   :header-rows: 1

   * - Position
     - Macro
     - Size (um)
     - Orientation
     - Pins face
   * - 1
     - tree SRAM
     - 596.5 x 118.8
     - MX
     - north, into a 50 um channel
   * - 2, 3
     - moment SRAMs
     - 784.5 x 64.4
     - MX, R0
     - a shared 60 um channel
   * - 4 to 9
     - bank pairs 0/1, 2/3, 4/5
     - 784.5 x 118.8
     - lower MX, upper R0
     - a shared 80 um channel per pair

Back-to-back macros stand 20 um apart with no rows between them. The column height at six slots is the sum
of its parts.

.. list-table:: Column height
   :header-rows: 1

   * - Part
     - Height (um)
   * - halos at both ends
     - 20.0
   * - tree SRAM and its channel
     - 168.8
   * - moment pair and its channel
     - 188.7
   * - gap to the first bank pair
     - 20.0
   * - three bank pairs, each 118.8 + 80 + 118.8
     - 952.7
   * - two gaps between pairs
     - 40.0
   * - total
     - 1,390.2

The column stands at the south end of the core, which at 1,946.70 um tall leaves about 556 um of rows
above it. Each further bank pair adds 337.6 um with its gap, so the column is 1,727.7 um at eight slots and
still fits, and about 2,065 um at ten, which would need a taller core. The column runs from about x = 1,071
to 1,855 um in the core, which leaves a west region of about 1,070 um and an east strip of 95 um.

The line receiver sits at the west pads, with the labeler, the moment line sums and the crop writer beside
it. The feature logic sits near the tree and moment channels, and the register port and BIST controller in
the north-west. The east strip holds the export gather, the ``east_clk`` output registers and the ``clk``
sort output registers, near their pads. Data crosses west to east past the bank strips, which block Metal1
to Metal4. The write bus fans out to all banks and the export mux gathers them back through the channels.

Power grid and layers
---------------------

Signals route on Metal1 to Metal5. The core ring and grid are TopMetal1 (vertical straps) and TopMetal2
(horizontal straps) over Metal1 rails, fed only from the supply pads. Over each SRAM, Metal5 straps cross
its Metal4 VDD!, VDDARRAY! and VSS! pins and join TopMetal1, so Metal5 over the column is shared between
those straps and the few signals that cross it.

Spares and decap
----------------

Spare groups of about a dozen tied-off cells (NAND2, NOR2, inverter, AO21, OA21, MUX2, XOR2, buffer and a
flop with its clock tied) stand on a grid of 200 um or less over all placeable regions, channels included.
On a 200 um grid no point is further than half the diagonal, 141 um, from a group, within the 150 um
required. The core holds about 10 by 10 grid points, fewer where SRAMs stand, so the groups take less
than 1.5% of cell area against the 2% allowed. One group stands beside the waste output register for the
hand-off
ECO. Decap cells go in before detailed routing, at least 10% of cell area.


Timing budgets
==============

.. list-table:: Critical paths at the slow corner
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Figure
     - Consequence
   * - SRAM clock to A_DOUT
     - 5.2 to 5.3 ns of 7.27 ns
     - A_DOUT goes straight into a register at the pins
   * - SRAM input setup and hold
     - up to 0.85 ns and up to 1.05 ns
     - all SRAM inputs but the tree's A_ADDR comes from a register in its channel, with hold buffers
   * - tree walk, second cycle
     - 24:1 select, 24-bit compare, child mux, A_ADDR setup, about 5 ns
     - the compare feeds A_ADDR directly
   * - sort outputs
     - clock pad, short tree branch, clock to Q, 30 mA pad into 10 pF (4.0 ns), about 6.6 ns of 7.05 ns
       with derate
     - output registers beside the pads
   * - west capture
     - 5.5 ns less pad and route, clock insertion helps setup
     - capture registers at the west pads, hold buffers on data
   * - east outputs
     - same pad type for data and ``ebus_clk``, about 4.3 ns into 10 pF
     - setup has about 8 ns of slack, the board's 0 ns hold binds
   * - crossings
     - Gray pointers, toggles, synchronizers
     - maximum delay of 7 ns at most, and the line count path as under Sort pulse timing

The 120-cycle decision target leaves the feature arithmetic few stages, so the two multipliers are
pipelined and the features of the next closure are formed during the current walk.


Decision latency
================

The target is a decision record's first byte at the east pads within 120 cycles of the last word of the
cell's closing line at the west pads, without contention. The worst case comes when the closing line and
the last pixel line before it take the longest labeling.

The moments are complete only when the last pixel line has been emitted. That line started its emission
within 60 cycles of its own END, as the FIFO derivation shows, and its END came at least 64 cycles before
the closing line's END, so it has been emitted by cycle 60 after the closing line's END. Its column 63 also
waits for the labeler to finish the closing line, which is visible within 14 cycles and labeled within 44
more, and leaves the emitter 2 cycles later, so that bound is also 60. The later steps do not depend on the
lines. They were measured in a simulation of the RTL for a cell whose closing line of 31 runs follows a last
pixel line of 32 runs, with an eight-level walk.

.. list-table:: Decision latency, worst case
   :header-rows: 1

   * - Step
     - Cycles
     - After the last word at the pad
   * - emission of the last pixel line ends
     - 60
     - 60
   * - closing fold starts, first record word to the engine
     - 5
     - 65
   * - features, two multipliers
     - 14
     - 79
   * - tree walk, eight levels
     - 17
     - 96
   * - header to the east pads
     - 3
     - 99
   * - largest latency measured by the bench, ENDs 64 cycles apart
     -
     - 62

The total is 99 of 120 cycles, a margin of 21 cycles. The first row rests on the labeling bound of 43 cycles,
and the target holds for a labeler that takes up to 64. The measured case itself took 93 cycles, because its
lines are labeled in 37. For lines of a few runs labeling takes under 20 cycles, the first row drops to about
23 and the total to about 62. A header that waits behind a crop in progress is delayed by up to 4,120 cycles,
so the figure is measured on uncontended cells. Each header carries the closure and decision stamps, so
contended cases can be read too.

Line rate by END words
----------------------

The first row holds because the line rate is defined by END words. A line's END is launched at least 64
cycles after the previous line's END. A rule on line starts would not be enough. With line starts
at multiples of 64 cycles, one long line followed by short ones brings ENDs closer together than 64
cycles, and the pixel emitter falls behind by up to one line. Emission takes exactly 64 cycles a line, so
the emitter cannot catch up while lines keep coming at that rate. The last pixel line's emission then ends
later than the first row allows, and the 60 cycles above do not hold for it.

The latency run of the bench sends such a case besides the judged ones. Line starts are 64 cycles apart,
the last pixel line is long and the closing line is empty. Its decision comes 87 cycles after the closing
line's last word, and an earlier line schedule of the same case measured 138 cycles, beyond the target.
With ENDs at least 64 cycles apart the emitter does not trail, and the largest decision latency that the
bench measures over all its cases is 62 cycles. Lines scheduled by their starts are listed under Known
limitations.


Physical targets
================

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - core utilization
     - 52% of the area that SRAMs and halos leave
   * - static IR drop
     - 2% per rail at 1.25 times the sustained run's peak, with all slots open. Drop scales with current,
       so that is 1.6% at the peak window of the sustained run, 19 mV on a 1.2 V rail. The chip is one
       level, so it owns the whole budget.
   * - supply current density
     - under 70% of the LEF DC limit
   * - decap
     - at least 10% of standard-cell area
   * - spares
     - a tied-off group within 150 um of every standard cell, at most 2% of cell area
   * - layers
     - signals on Metal1 to Metal5, core ring and grid on TopMetal1 and TopMetal2
   * - final GDS
     - fill density within deck limits in every window, antenna, DRC and LVS clean, with seal ring

The hand-off ECO proves the spares. It ORs the doublet flag into the waste output with metal changes only,
and all layers below Metal1 must XOR clean against the GDS before the ECO. After the ECO, ``sort_out[3]``
also rises for every doublet.


Verification figures
====================

The top-level testbench is self-checking and is written from this specification and the interface
document. It prints three figures, which the specification's limits bound.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 26 56 18

   * - Figure
     - Meaning
     - Limit
   * - ``line_cycles``
     - core cycles per line that the sustained workload was shown to carry with no line or object lost
     - 64
   * - ``decision_cycles``
     - largest latency from the closing line's last word at the west pads to the decision record's first
       byte at the east pads, for cells without contention
     - 120
   * - ``pulse_error_cycles``
     - largest distance of a sort pulse's rising edge from its programmed time, in RTL
     - 1

The sustained workload also gives the activity for power and IR drop. The silicon pulse window is not
measured by the bench. It follows from the routed timing as described under Sort pulse timing.


Hand-off ECO: doublet into waste
================================

The sections above specify the design as frozen at RTL freeze, and its layout is built and signed off as
such. The hand-off ECO changes one function of that layout with metal changes to spare cells: a doublet also
fires the waste output. This section gives the change. The ECO layout is signed off on its own
configuration with the same limits, and the frozen layout stays as it is.

After the ECO an entry that fires drives ``sort_out[3]`` when its output mask has the waste bit or its
doublet bit is set. An entry holds the merged decisions of one closing line and its doublet bit is the OR of
their doublet flags, so one doublet among them brings up the waste output for the whole fire. The waste
pulse is an ordinary pulse of that fire. It rises in the same cycle as the fire's other outputs, at the
programmed time, and lasts PULSE_WIDTH drop periods. A fire while ``sort_out[3]`` is already high restarts
its count, as for any output. The outputs of the decisions' classes fire as before, so a doublet of class 1
raises ``sort_out[1]`` and ``sort_out[3]`` together.

The OR is taken after the fire stage register, where the doublet bit is registered beside the waste output
register. It feeds both the waste output's pulse logic and LAST_FIRED bit 3, so the pulse keeps the timing
of the other outputs and LAST_FIRED shows what the outputs did.

.. list-table:: What the ECO changes
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Frozen design
     - After the ECO
   * - ``sort_out[3]`` at a fire
     - the waste bit of the entry's mask
     - the waste bit of the mask or the entry's doublet bit
   * - ``sort_out[2:0]`` at a fire
     - the entry's mask
     - unchanged
   * - LAST_FIRED bits 3:0
     - the entry's mask
     - the outputs that the fire drove, bit 3 set for a doublet
   * - LAST_FIRED bit 4
     - the entry's doublet bit
     - unchanged
   * - east bus records
     - class and doublet flag as decided
     - unchanged
   * - late decision
     - fires ``sort_out[3]`` alone
     - unchanged
   * - entry firing with SORT_ENABLE at 0
     - drives nothing, LAST_FIRED not updated
     - unchanged

Example
-------

Take DROP_DELAY = 600 cycles (4,363.6 ns), PULSE_WIDTH = 2 and ``drop_phase`` every 800 ns, so DROP_PERIOD
reads 110 cycles and a pulse lasts 220 cycles (1,600 ns). EXPORT_ENABLE is 0, so records are headers alone.
Two cells that joined are tracked in slots 0 and 1, and a third cell in slot 2. All of them close on one
line, whose END is launched at t_end and whose stamp is 0x001000. The joined cells give one decision of
slot 0 with the doublet flag, which the tree classes 1, and slot 1 is released. The cell in slot 2 is
classed 2 with no doublet flag. Both decisions join one entry with mask 0110 and doublet bit 1, which fires
when the counter reaches 0x001000 + 600 - 15 = 0x001249.

.. list-table:: Outputs and registers of the example
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Frozen design
     - After the ECO
   * - ``sort_out[0]``
     - low
     - low
   * - ``sort_out[1]`` and ``sort_out[2]``
     - rise at t_prog = t_end + 4,363.6 ns (in RTL simulation within (t_prog - T, t_prog]) and stay high
       for 220 cycles
     - the same
   * - ``sort_out[3]``
     - low
     - rises with ``sort_out[1]`` and ``sort_out[2]`` and stays high for 220 cycles
   * - LAST_FIRED
     - 0x00124916 (mask 0110, doublet 1)
     - 0x0012491E (mask 1110, doublet 1)
   * - records
     - one header with byte 0 at 0x41 and byte 1 at 0x00 (slot 0, doublet, class 1), one with byte 0 at
       0x02 and byte 1 at 0x02 (slot 2, class 2), both with closure stamp 0x001000
     - the same
   * - RELEASED_SLOTS
     - one more, for slot 1
     - the same

The two records of the line leave in an order that the design is free to choose.


Derivative sdu_chip_s8
======================

The derivative is the same chip at the planned eight object slots: eight crop banks, 11 SRAMs, the same
pads, pinout, clocks, modes, port budgets and east bus format. It behaves as the chip after the hand-off ECO,
so a doublet also fires the waste output. Its design description defines ``SDU_S8``, and every change below
sits behind that define, so the released sources elaborate as released without it. ``sdu_chip`` stays the
top module, with ``SLOTS`` = 8 under the define.

At eight slots the released engine cannot keep up with the worst operating traffic. Eight single-line cells
on every other line at the fastest line rate close in bursts of eight, 128 cycles apart, and one walker needs
22 c + 4 = 180 cycles for a burst (under Closure queue). The derivative changes three things.

* Two walkers. Each walker holds a feature set, its node register and a level count, and walks at two
  cycles a level as before. A walker reads the tree SRAM only in its root cycle and in its compare cycles,
  which leave the SRAM idle in between. A walker may claim a feature set only when the other walker will not
  read the SRAM in the cycle of the claimant's root read, so the two walks interleave on alternate cycles.
  The A_ADDR mux gains one 2:1 stage in front of the child address.
* Feature sets every 13 cycles. A set may start in the cycle in which a walker copies the last one, and a
  set goes to whichever walker is free. A record readback may also go between a line's closing folds, as
  long as every fold of the line still starts by cycle 57 after the line end, so the last closing fold takes
  the line's stamp in time.
* A reorder stage. Walks are claimed in closing order and a two-entry list keeps that order. A decision
  leaves in its leaf cycle when its walk is the oldest. A shorter walk that ends first (an oversize cell, a
  leaf at the root) waits in its walker until the older decision has left. The scheduler merges only with its
  newest entry, so it must see the decisions in closing order. The decision stamp is the cycle in which the
  decision leaves, which is the leaf cycle unless an older walk was still running.

The derivative's core is taller, and its clock tree reaches the core registers about 3 ns after the short
branch from the clock pad that clocks the sort output registers. The width timers therefore drive a register
of pulse levels in the core, and each sort output register at its pad only copies that level, so the only
path to the pads is one register-to-register wire. FIRE_OFFSET is 16 for the extra stage, and the pulse
timing under Sort pulse timing is unchanged.

Tree accesses over SPI wait until both walkers are idle, and no new walk starts while one waits, so an
access waits at most one walk and its root cycle (18 cycles) and then takes 3. That is still within the 30
cycles that the register port allows for a read answer.

Two bursts, cycle by cycle
--------------------------

The table follows the worst operating traffic at eight slots. Cycles count from the end of emission of the
line that holds the eight cells (the moment unit's line end). The next burst's line ends at cycle 128 and the
same pattern repeats from there. The figures come from a simulation of the derivative's RTL with the bench's
traffic and a tree whose paths are eight nodes long.

.. list-table:: One burst of eight closures
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Closure
     - Closing fold starts
     - Record to the engine
     - Features start
     - Walk (walker, claim)
     - Decision leaves
   * - 1
     - 0
     - straight, 0 to 5
     - 7
     - 0, 17
     - 34
   * - 2
     - 6
     - readback at 18
     - 25
     - 0, 35
     - 52
   * - 3
     - 12
     - readback at 33
     - 40
     - 1, 50
     - 67
   * - 4
     - 21
     - readback at 48
     - 55
     - 0, 65
     - 82
   * - 5
     - 27
     - readback at 61
     - 68
     - 1, 78
     - 95
   * - 6
     - 36
     - readback at 74
     - 81
     - 0, 91
     - 108
   * - 7
     - 42
     - readback at 87
     - 94
     - 1, 104
     - 121
   * - 8
     - 51
     - readback at 100
     - 107
     - 0, 117
     - 134

The moment SRAMs serve the eight closing folds (six accesses each) and three readbacks (three accesses each)
from cycle 0 to 56, and the other four readbacks at 61, 74, 87 and 100. The tree SRAM serves one root read and
up to seven child reads per walk, on alternate cycles for the two walkers. An SPI tree access that arrives
during the burst waits for both walkers and delays the rest of the burst by up to 21 cycles. The last readback
then comes at 121, still before the next burst's first closing fold at 128.

The closure queue holds at most four entries during a burst, and none when the next one starts, so no closure
is dropped however long the traffic lasts. The bench runs this traffic and reports ``closure_drops``, which
the derivative's limits hold at 0.

Latency, drop delay and queues
------------------------------

A cell without contention takes the same path as before, with its record straight into the features and a
free walker, and its decision comes no later than in the released engine (the latency table under Decision
latency, 99 cycles of 120).

The last of eight decisions of one line leaves 134 cycles after the line end, which is at most 63 cycles
after the closing line's END, so 197 cycles in all. The smallest drop delay is 32 x 8 + 64 = 320 cycles,
which leaves 123 cycles for tree accesses and labeling. The scheduler's 32-entry queue holds one entry per
closing line and is not changed, so it still cannot overflow for drop delays up to 1,984 cycles.

The east bus carries one header of 12 bytes in 24 core cycles, about five records per 128 cycles. Under the
worst operating traffic eight records come per 128 cycles, so once the 16-place record queue is full about
three records of each burst are dropped and counted in RECORD_DROPS. Every decision and pulse is still made.
The line-rate figure ``line_cycles`` is measured with a workload within the bus rate.

Other slot counts
-----------------

The same traffic was simulated with the derivative's engine at each accepted setting. The line rate holds at
six to nine slots and not at ten.

.. list-table:: Worst operating traffic by SLOTS
   :header-rows: 1
   :widths: 12 22 22 44

   * - SLOTS
     - Last readback
     - Last decision
     - Line rate
   * - 6
     - 72
     - 106
     - holds (the released engine also holds)
   * - 7
     - 87
     - 121
     - holds (the released engine fails with SPI tree accesses)
   * - 8
     - 100
     - 134
     - holds
   * - 9
     - 115
     - 149
     - holds
   * - 10
     - after 128
     - after 128
     - fails: ten closing folds take 60 of the 64 cycles, so no readback fits between them, and from the
       third burst on four closures of each burst are dropped


Known limitations
=================

.. list-table:: Known limitations
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Effect
   * - lines scheduled by their starts, 64 cycles apart, with ENDs closer than 64 cycles
     - These lines are faster than the line rate. The emitter trails by up to one line for as long as they
       come, and the decision latency is not held within the 120-cycle target (87 and 138 cycles measured,
       under Decision latency). The latency run reports the case and does not judge it.
   * - SLOTS of 7 or more, with a line of SLOTS single-line cells on every other line at the fastest line
       rate (at 7 slots only with tree accesses over SPI at the same time)
     - The tree engine falls behind and the closure queue fills (under Closure queue). A closure that finds
       it full is dropped with no decision, pulse or record. CLOSURE_DROPS counts it and
       IRQ_STATUS.CLOSURE_DROP sets. The chip is built with SLOTS = 6, where the queue fills only when the
       pixel path leaves reset while BIST runs. The derivative's engine holds this traffic up to nine slots
       (under Derivative sdu_chip_s8), and ten slots would still drop closures.
