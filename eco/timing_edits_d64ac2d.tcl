# Edits of the timing ECO of sdu_chip for the layout of d64ac2d, kept for that commit's build
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The paths and pins are those of signoff --only slack,electrical on the final layout of the
# repaired sources (final DEF sha256 fbd29583): setup -0.034 ns on three reads of the tree
# SRAM at the slow corner, and two pins of one net 11 ps over the 2.507 ns slew limit.
set eco_swaps {}
set eco_bypasses {
  clkbuf_leaf_34__000612_ sg13g2_buf_1
    {the leaf clocks only the tree SRAM, 5.41 ns after the pad against 4.59 ns at the registers that take its read data; without it the reads start about 0.13 ns earlier, and the SRAM's inputs, at 0.47 ns of setup slack, lose the same}
}
set eco_buffers {
  _028836_ _089684_/Y sg13g2_buf_4 {1617.0 1372.0}
    {the a22oi_1 drives 330 um of wire to remap35209/C: a buffer beside the driver takes the wire}
}
