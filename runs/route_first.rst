route_first: wider channels, detailed routing and timing in every mode
=======================================================================

The global route of cts_groute overflowed by 2,504 tracks at the mouths of the SRAM channels,
so detailed routing had not been started. We read the router's congestion report by place and
found every remaining overflow in the gcells within 100 um of a channel's mouth, on the rows
next to the SRAM pins, and at the east mouths as much as the west ones. The cells in the strip
east of the SRAM column reached the logic only through the channels, so each of their nets
crossed both mouths. Each trial below ran floorplan, placement, clock tree and global route
with 4 threads (about 2 minutes). Overflow is the router's final count after the hold repair
and the second global route.

===============================================================  ==========  =================
trial                                                            overflow    tightest gcells
===============================================================  ==========  =================
80 um bank channels, 60 um moment channel (cts_groute)           2,504       131%
120 um bank channels, 90 um moment channel                       1,695       125%
the same with the east strip kept free of cells                  799         124%
and the channels' rows held to 50% density                       33,158      504%
and the 40 um west of each mouth held to 50% density             611         121%
150 um bank channels, 130 um moment channel, east strip free     291         118%
the same with the mouths held to 50% density                     377         123%
===============================================================  ==========  =================

Holding the channels' rows to half their area pushed the SRAMs' own registers away from their
pins, as in cts_groute's trials. We kept 150 and 130 um channels with the east strip free of
cells along the column. The column is now 1,670 um tall and still fits the 1,946 um core.

Detailed routing
----------------

The remaining 292 tracks of overflow (0.5% of the die above the router's fill, all at the west
mouths) routed in detail with no marker after the router's fifth pass, in 16 seconds on 8
threads. Antenna repair at the end of routing bridged 190 nets up a layer and added one diode.
The whole flow from the netlist to the final DEF takes about 2 minutes on 8 threads and gave the
same DEF twice.

Timing in every mode
--------------------

The first routed design met func and bist except at the sort outputs, and missed scan shift by
far: setup -2.18 ns and hold -3.48 ns at the slow corner. The functional steps hold scan_en and
test_mode at 0, so no step had ever timed shift. In test mode the clock reaches the registers
5.8 ns after the pad at the slow corner (2.1 ns of it is the specification's driver into the
clock pad's bond pad), while the tester may change scan_en and scan_in at the edge.

1. A separate repair in shift alone fixed shift, but padded the scan_in paths and the pixel
   inputs by up to 8 ns, which broke their functional budgets (setup -7.8 ns at the slow
   corner on the first flops of the chains, -2.6 ns at the pixel capture registers).
2. Repair on extracted wires now times func, bist and shift at both corners together, as six
   scenes. The pixel inputs then get only the delay that both modes allow.
3. The scan_in paths had no such window, since functional mode bounds them to 7 ns like the
   asynchronous pins, and shift needs 5.6 ns of hold at the slow corner. Each chain now starts
   with a latch that is open while its first flop's clock is high, so scan_in reaches the
   flop half a period later and needs no hold delay.
4. The reset bypass of test mode carried rst_n to all 13,803 reset pins within a 7 ns bound,
   which missed by 2.7 ns, and as a tester input its removal check padded the SPI side's
   functional reset path. The tester holds rst_n high while it shifts and captures, and the
   shift constraints now say so by case analysis.

Slack by scene on build/pnr/final.odb (commit 768e7f6), from our own report with the router's
extraction. The sign-off command's figures are in runs/signoff_first.rst.

==========  ================  ================
scene       setup WNS         hold WNS
==========  ================  ================
func slow   -0.48 ns          met
func fast   met               met
bist slow   -0.48 ns          met
bist fast   met               met
shift slow  met               met
shift fast  met               met
==========  ================  ================

Sort outputs
------------

In the router's own timing only the four sort outputs miss, at the slow corner in func and
bist::

  clk (in)                         2.14   driver sg13g2_buf_4 into 1.86 pF (bond pad 1.62 pF)
  u_pad_clk.u_pad/p2c              2.31
  sort_clock_buffer/X              2.49   the sort branch, straight from the clock pad
  sort_out[3] register Q           2.85
  two inverters                    3.01
  g_pad_sort_out[3] pad (30 mA)    7.53   into 10 pF and the bond pad
  required                         7.05   one period less 0.22 ns of uncertainty
  slack                           -0.48

The router's extraction counts each of the bond pad's six stacked plates of 70 by 70 um as
wire, 1.62 pF on every pad net. The sign-off command's extraction gives the clock port 0.24 pF,
its input 0.30 ns, and the sort outputs meet there (runs/signoff_first.rst). We take the sign-off
command's figure. The clock pad now stands at the east end of the south side, next to the sort
pads, and the branch to the registers is 0.35 ns long (1.3 mm and 1.1 ns before). Because the
sort outputs miss in the router's view, its repair is told to close every other end that can
meet, or it stops at them.

Not checked in this run: the sign-off command's own timing, DRC, LVS and IR drop (see
runs/signoff_first.rst), and crosstalk.
