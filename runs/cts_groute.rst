cts_groute: first clock tree and global route
=============================================

We built the clock trees from the placed design (SLOTS 6, 54.4% utilization after repair) with leaf
clusters of eight sinks, a root buffer distance of 200 um and a skew bound of 0.15 ns, then read the
constraints again with propagated clocks and repaired setup and hold (hold margin 0.1 ns). The four sort
output registers hang on a buffer of their own, joined to the net of the clock pad after the tree is built,
so their clock arrives 0.94 ns after the pad against 3.2 to 3.7 ns for the rest of the core tree. Global
routing then ran with capacity cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, on the floorplan's
tracks. Detailed routing was not run. Every figure below is an estimate: wires are estimated from the
placement or from the global routes, and nothing was extracted.

====================  ==============  ================  ================
figure                placement       clock tree        global route
====================  ==============  ================  ================
setup WNS, slow       +0.01 ns        +0.04 ns          +0.12 ns
setup TNS, slow       0.00 ns         0.00 ns           0.00 ns
hold WNS, slow        not timed       +0.10 ns          -0.17 ns
hold WNS, fast        not timed       +0.01 ns          not run
hold buffers          0               881               881
overflow              not run         not run           9,016 (3,167 edges)
====================  ==============  ================  ================

The core tree has 3,154 buffers, 33 levels and 536 ps of skew by the tree builder's count, or 0.94 ns
between registers by the timer with derates. The tree reaches the clock gates and the east divider
1.48 ns before its last register, which the reports count as skew. Per clock at the slow corner, after repair:

========  =================  ==========
clock     insertion delay    skew
========  =================  ==========
clk       3.20 to 3.76 ns    0.54 ns
east_clk  5.28 to 5.96 ns    0.67 ns
pix_clk   1.90 to 2.30 ns    0.39 ns
spi_sclk  1.74 to 2.13 ns    0.39 ns
========  =================  ==========

The sort branch takes 1.10 ns to the register pins, and the sort pulse path meets its window with 0.42 ns
(6.64 ns of 7.05), although the registers were placed about 1.4 mm from their pads and drive eight
repeaters. The worst setup path after the tree is the tree walk into the tree SRAM's address (+0.04 ns)::

  Startpoint: u_core.u_tree_engine.node_feature[4]
  Endpoint:   u_core.u_tree_engine.u_tree_sram.u_macro
  slack 0.04 (MET)

The worst hold at the slow corner is a crop bank's address (+0.10 ns, the margin itself), and at the fast
corner the write and memory enables of crop banks 4 and 5 (+0.01 ns). On the global routes hold falls to
-0.17 ns at the crop writer's capture registers of port 5 and -0.08 ns at the east bus toggle, which the
next repair must take up. Overflow lies almost all on Metal3 (6,644) and Metal5 (1,793), at both mouths
of the SRAM channels, between each bank pair, as the router's congestion report shows. No congestion
picture is kept yet: the open tool's own global route for its heat map did not end within 400 s.

Next we keep logic out of the channel mouths (soft blockages), place the sort output registers beside
their pads, shorten the core tree ahead of the clock gates, repair hold on the global routes, and only
then route in detail.
