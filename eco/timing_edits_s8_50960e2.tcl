# Edits of the timing ECO of sdu_chip_s8 for the layout of 50960e2, kept for that commit's build
# Each entry of eco_swaps: instance, its cell now, the new cell, the reason. Each entry of
# eco_bypasses: a clock buffer, its cell, the reason; its loads join its input net and it is
# taken out. Each entry of eco_buffers: net, its driver pin, the buffer cell, its place {x y}
# in microns, the reason.
# The loads are those of signoff --only electrical,slack on the finished layout of the spare
# placement that samples every row (final DEF sha256 692a0658, the step with no edits),
# which met slack in every mode and corner and failed the capacitance limit at four scan flops
# of the tree SRAMs' write data, each sg13g2_sdfrbpq_1 with a limit of 300 fF: the sums of each
# net's wire capacitance in that run's slow-corner SPEF and its pins' capacitance give the loads
# named below. The sg13g2_sdfrbpq_2 allows 600 fF. The fifth, bit 26, stood 1.3 fF under the
# limit, and the swaps move its neighbours, so it is swapped too.
set eco_swaps {
  {u_core.u_regs.tree_write_data[43]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    {314.1 fF on Q at sign-off, against 300 fF}
  {u_core.u_regs.tree_write_data[30]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    {313.9 fF on Q at sign-off, against 300 fF}
  {u_core.u_regs.tree_write_data[24]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    {one of the four pins over 300 fF at sign-off; about 309 fF from its net in the SPEF}
  {u_core.u_regs.tree_write_data[32]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    {one of the four pins over 300 fF at sign-off; about 306 fF from its net in the SPEF}
  {u_core.u_regs.tree_write_data[26]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    {about 299 fF from its net in the SPEF, 1.3 fF under the limit}
}
set eco_bypasses {}
set eco_buffers {}
