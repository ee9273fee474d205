# Edits of the timing ECO of sdu_chip_s8, named from a sign-off run on this same database
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The load is that of signoff --only electrical on the finished layout with the core ring's rings
# 5 um apart (final DEF sha256 f5d0c1d4, the step with no edits), which failed one capacitance
# limit: rebuffer24646/Y at 304.8 fF against 300 fF. No scan flop of the tree write data is over its
# limit there, so the five swaps of the list of 50960e2 (eco/timing_edits_s8_50960e2.tcl) are not made.
set eco_swaps {
  rebuffer24646 sg13g2_inv_1 sg13g2_inv_2
    {the inv_1 at x 1591 um, y 1440 um drives about 363 um of wire down to a buf_2 at y 1077 um; the inv_2 allows 600 fF}
}
set eco_bypasses {}
set eco_buffers {}
