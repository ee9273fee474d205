# Edits of the timing ECO of sdu_chip, named from a sign-off run on this same database
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The load is that of signoff --only electrical,slack on the finished layout with the core ring's
# rings 5 um apart (final DEF sha256 8c9cded0, the step with no edits), which met slack in every
# mode and corner and failed one capacitance limit: hold35880/X at 309.5 fF against 300 fF.
set eco_swaps {
  hold35880 sg13g2_buf_1 sg13g2_buf_2
    {the buf_1 at x 1745 um, y 722 um drives an inverter beside it and about 215 um of wire down to an inverter at y 507 um; the buf_2 allows 600 fF}
}
set eco_bypasses {}
set eco_buffers {}
