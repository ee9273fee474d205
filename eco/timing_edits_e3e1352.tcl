# Edits of the timing ECO of sdu_chip for the layout of e3e1352, kept for that commit's build
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The paths and pins are those of signoff --only timing on the finished layout of the SPI
# frame repair (final DEF sha256 b9d9b263, the step with no edits): setup -0.042 ns on two
# reads of the tree SRAM at the slow corner, and the tree SRAM's A_BIST_EN pin at 1.02 ns
# against its 1 ns slew limit.
set eco_swaps {}
set eco_bypasses {
  clkbuf_leaf_311__000612_ sg13g2_buf_1
    {the leaf clocks only the tree SRAM, 4.46 ns after the pad against 3.77 ns at the registers that take its read data; without it the reads start about 0.15 ns earlier, and the SRAM's inputs, at 0.20 ns of setup slack, lose the same}
}
set eco_buffers {
  net2292 rebuffer2292/Y sg13g2_buf_4 {1400.0 520.0}
    {the inv_4 drives about 0.9 mm of wire to the BIST enables of the tree and moment SRAMs: a buffer at the mouth of the channel above the tree SRAM takes the far end}
}
