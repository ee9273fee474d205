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

Channel congestion and hold on the global routes
------------------------------------------------

We counted what sits in the SRAM channels of this placement and which nets cross their mouths on the
global routes. Each bank channel holds 1,600 to 1,750 cells at 61 to 64% of its rows (73 to 75% in the tree
and moment channels), and only a third of them touch an SRAM pin. The rest are repair buffers, gates
and registers of the bank writer, the BIST controller and the moment unit. The 60 um west of each mouth
holds 90 to 180 cells, of which at most a fifth touch an SRAM pin. At each mouth of a bank channel 270
to 390 net routes cross on Metal3 and Metal5, but only about 20 of them at a west mouth belong to SRAM pin
nets. The rest join the channel's cells to the logic west of the column and to cells that the
placer spread along the east strip. Metal3 carried most of the overflow, and our own capacity cut of
0.5 had halved it in the one place where the channels' geometry bounds the horizontal tracks.

Keeping cells out of the channels made matters worse, since the logic that left them still had to reach
the pins through the mouths. We tried these placements with Metal3 at 0.3 over all but the east 130 um
of the channels:

==========================================================  ==========  ===========  =========
placement trial                                             overflow    setup WNS    hold WNS
==========================================================  ==========  ===========  =========
placement unchanged                                         7,752       +0.08 ns     +0.09 ns
partial blockages, 35% over channels, 30% at both mouths    18,872      -1.73 ns     -0.31 ns
the same without the east mouths                            18,229      -1.86 ns     -0.72 ns
channel regions for the cells on SRAM pin nets, west 30%    16,064      -3.08 ns     +0.06 ns
==========================================================  ==========  ===========  =========

The blockages pushed the bank writer's read capture registers away from the SRAM outputs and moved the
congestion to the east strip (Metal2 overflow of 8,000 to 9,600). The regions kept the capture registers,
but the congestion moved to the moment SRAMs and the tree channel, up to 457% of what detailed routing can
fill. We therefore kept the placement and changed the routing and hold repair only. The first two
hold trials used an incremental route after the repair, which left hold up to 0.8 ns below the
repaired value, so the step now routes again in full.

The global route now keeps Metal3 at a capacity cut of 0.15 over the channels and 60 um beyond both
ends, and 0.5 elsewhere. Hold is then repaired on the global routes' parasitics with the tree step's
margin of 0.1 ns, the cells are legalized and the design is routed again. All figures are at the slow
corner on wires estimated from the global routes.

===================  ======================  ==================================
figure               first run               this run
===================  ======================  ==================================
setup WNS            +0.12 ns                +0.07 ns
setup TNS            0.00 ns                 0.00 ns
hold WNS             -0.17 ns                +0.08 ns (-0.12 ns before repair)
hold buffers         881                     1,571 (690 on the routes)
overflow             9,016 on 3,167 edges    2,504 on 1,286 edges
Metal2               490                     413
Metal3               6,644                   872
Metal4               89                      69
Metal5               1,793                   1,150
utilization          54.4%                   54.6%
===================  ======================  ==================================

The floorplan check passes on this placement. The tightest places remain the mouths of the middle bank
channel, at 131% of what detailed routing can fill, and Metal5 now holds most of the overflow. Wider
channels would give the mouths more tracks, but the floorplan check holds them at 80 um. Hold at the
fast corner was not timed on the routes, and detailed routing was not run.
