# Edits of the timing ECO, from the first whole sign-off run on this database (runs/eco_first.rst)
# Each entry: instance, its cell now, the new cell, the reason.
set eco_swaps {
  rebuffer32383 sg13g2_inv_1 sg13g2_inv_2
    "drives eight loads at 0.22 ns slew on the tree walk into the tree SRAM's address, 0.008 ns short of setup"
  _061482_ sg13g2_nor3_1 sg13g2_nor3_2
    "0.38 ns at 0.31 ns slew on the same path"
}
