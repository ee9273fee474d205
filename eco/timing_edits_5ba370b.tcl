# Edits of the timing ECO of sdu_chip for the layout of 5ba370b, kept for that commit's build
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The load is that of signoff --only timing on the finished layout of the frame start repair
# (final DEF sha256 f80ee5ba, the step with no edits), which met slack in every mode and corner
# and failed one capacitance limit: load_slew32174/X at 320.6 fF against 300 fF.
set eco_swaps {
  load_slew32174 sg13g2_buf_1 sg13g2_buf_2
    {the buf_1 at x 1778 um drives about 430 um of wire down to two inverters at y 722 and 529 um; the buf_2 allows 600 fF}
}
set eco_bypasses {}
set eco_buffers {}
