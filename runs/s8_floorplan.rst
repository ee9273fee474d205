s8_floorplan: the derivative's outline, judged at global route
==============================================================

The derivative sdu_chip_s8 synthesized to 81,254 cells, 15,504 of them registers, and 1.358 mm2 of standard
cells at commit bcdbfb9 (74,493 cells at six slots). Its SRAM column of eleven macros is 2,077.7 um tall with
the channels as built, which is taller than the released 1,946.7 um core (review finding D3).

The core height is the column plus the rows above it. At six slots the placer puts about 0.27 mm2 of cells
above the column (the labeler and the top of the line receiver), 72 rows at 52%. The width comes from 52%
utilization of what the SRAMs and halos leave: 1.36 mm2 of cells, plus 14.6 um2 for each scan flop and 6.8%
for ties, repair and spares as measured at six slots, is about 1.69 mm2 and needs 3.25 mm2 beside the 1.11 mm2
of SRAMs and halos. Four outlines were placed and routed globally, each with one placement seed, on
estimated wires at the slow corner.

======  ======================  =====================  ========  ===========
trial   core (um)               rows above the column  overflow  WNS (ns)
======  ======================  =====================  ========  ===========
a       2,010 x 2,173           95 um                  580       -0.82
c       1,960 x 2,230           152 um                 277       -0.61
b       1,855 x 2,351           273 um                 141       -0.21
d       1,785 x 2,446           370 um                 331       -0.47
======  ======================  =====================  ========  ===========

In trial a the labeler spilled into the channel of banks 6 and 7 and its nets wrapped round bank 7. Outline b
was kept: a core of 1,855.2 by 2,351.2 um in a 2,586 by 3,085 um die, which the core sets (the pad ring alone
needs 1,916 by 2,402 um). The pad pitch is then 112.0 um on the east side, 117.4 west, 122.9 south and 218.4
north, and the clock pad stays at the south side's east end. Pinning the sort output registers beside their
pads (423 tracks), a 40 to 60 um partial keep-out along the column's west face (134 and 169), a Metal2
adjustment of 0.60 or 0.55 (107, 105), a placement density of 0.56 (131, with -0.75 ns) and
routability-driven placement (no change) did not help and were left out.

The overflow lies along the column's west face: about 37 tracks at the moment channel's west mouth, 32 at
that of banks 0 and 1, 18 beside bank 3 and 13 beside moment SRAM 1, none at the east mouths and almost none
over the SRAMs. The nets are the memory BIST controller's buses (its write data to banks 2 to 7 and every
SRAM's read data back to it), the moment SRAM reads, the crop writer's shared write bus and the export gather
beside bank 3. A compare beside each SRAM that sends back only a fail bit would take most of the BIST traffic
off that face. It was not made.

Two paths missed at global route. The sort output registers' inputs came from the width timers across 1.9 mm
(-0.21 ns, -0.80 ns after the clock tree), because on the taller core the tree reaches the timers about 3 ns
after the short branch from the clock pad reaches the output registers. Commit 1588537 gives the derivative
a register of pulse levels in the core that the output registers copy, with FIRE_OFFSET 16, and the bench's
pulse error stays at 0.955 to 0.991 cycle. The tree SRAM's address path through the new walker select missed
by 0.04 ns with its hold buffers.

The floorplan check passed 6 of 6 items on trial b's placement (52.2%, keep-outs, pin sides, eleven SRAMs in
order, layers, four chains of 3,876 flops), and its case failed on the flipped macro as it must. Spares stand
at most 135.7 um from any cell at 1.18% of cell area. ``signoff run --early`` on the placed DEF passed lock,
sdc, constrained and exceptions.
