place_slots6 to place_bist_compare: two crossings of the wrong kind
===================================================================

With SLOTS 6 the only failing path (-0.44 ns) ran from a scan lockup latch on the pixel tree into an east
bus register's scan data pin. The chain order sorted clock trees by their mean x, so one chain passed from
the pixel tree straight into the east tree, a pair of clocks that the functional constraints do not bound,
and the timer took it as a synchronous path of the two periods.

The chain order now follows the kinds of clock tree: pixel, core (first half), SPI, core (second half), east.
Every link then joins clocks whose crossings are bounded, or clk and its divided copy. This exposed the next
path (-0.74 ns), from the BIST's memory select through the crop banks' read multiplexer and a 64-bit compare
into the result registers::

  Startpoint: u_core.u_mbist.check_memory[2][1]
  Endpoint:   u_core.u_mbist.result[4]
  data arrival time 7.46, data required time 6.71, slack -0.74 (VIOLATED)

The selected word is now registered before the compare, one more stage in the BIST's check pipeline. The
placed design then met the clock.

====================  ============  =================  ===================
figure                place_slots6  place_chain_order  place_bist_compare
====================  ============  =================  ===================
WNS                   -0.44 ns      -0.74 ns           +0.01 ns
TNS                   -0.44 ns      -4.53 ns           0.00 ns
lockup latches        3             4                  4
utilization           52.4%         52.4%              52.4%
====================  ============  =================  ===================

Not run: clock tree synthesis, global and detailed routing, hold at the fast corner. The worst remaining
endpoints are the tree SRAM's read data into the engine's access register (+0.01 ns) and the tree walk into
the SRAM's address (+0.13 ns in earlier runs).
