eco_first: timing ECO on the finished layout
============================================

After the first whole sign-off run two timing items were left, both within 0.05 ns. A second repair
round on extracted wires ahead of decap (commit ec41f0e) brought the hold miss in shift from -0.043 ns
at ten pixel inputs to -0.005 ns at two. A sign-off run of the slack check on that layout then gave::

  fail setup/func/slow_1p08V_125C: -0.007584 ns, u_core.u_tree_engine.node_feature[1]$_DFFE_PP_/Q
       to u_core.u_tree_engine.u_tree_sram.u_macro/A_ADDR[6]; 1 of 28933 endpoints miss
  fail setup/bist/slow_1p08V_125C: -0.007584 ns, the same path
  fail hold/shift/fast_1p32V_m40C: -0.004976 ns, pix_data[13] to u_core.u_line_rx.capture_data[13]$_DFF_P_/D;
       2 of 42750 endpoints miss

The setup path is the tree walk's feature select and compare. On it an inverter (rebuffer32383,
sg13g2_inv_1) drives eight loads at 0.22 ns slew, and a NOR3 (_061482_, sg13g2_nor3_1) takes 0.38 ns
at 0.31 ns slew. The ECO step (flow/eco.tcl, edits in flow/eco_edits.tcl) swaps them for the
double-strength cells on the finished database, takes out the fill cells, legalizes, routes the
changed nets again and puts the fill cells back. It checks that every cell is still the one that the
edit expects, so it fails if the database differs from the one that was judged. It takes 10 seconds.

=====================================  ==================  ==================
sign-off slack check                   before the ECO      after the ECO
=====================================  ==================  ==================
setup, func and bist, slow             -0.0076 ns          met
hold, shift, fast                      -0.0050 ns          -0.0050 ns
router markers                         0                   0
=====================================  ==================  ==================

The hold miss was left alone. The two pixel inputs have +0.06 ns of functional setup at the slow corner
(router's extraction) and +0.07 ns of hold in shift at the fast corner, and sign-off reads the wire
capacitance 12% above nominal at the slow corner and 12% below at the fast one, which takes most of
that window. The smallest delay step the kit's cells give on these paths (a delay cell one size up,
about 0.04 ns at the fast corner and 0.09 ns at the slow one) would break functional setup. The pixel
capture registers take clk in test mode through the pixel clock's mux, 2.5 ns after the pad at the
fast corner, so the window can only be widened by a change to the test clock of that tree, which we
have not made. The item stays pending.

Not run after the ECO: DRC and LVS on a new GDS, and the other sign-off checks.
