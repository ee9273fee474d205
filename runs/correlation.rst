correlation: the layout steps' timing against sign-off's, and the test clock change
====================================================================================

These runs took the RTL of commit 12364e3 (the pixel domain on ``pix_clk`` in test mode, closure
records with their own crop, counted closure drops) through synthesis (74,135 cells) and the whole
layout flow at 8 threads, and judged each final DEF with ``signoff run --only slack,electrical``.
``make timing-correlation`` then compared the layout steps' own timing of the last repaired database
with sign-off's at sign-off's worst 100 endpoints of each mode, corner and check.

First attempt (r3)
------------------

The repair extracted with the kit's rules scaled to 1.12 times the capacitance, as sign-off reads
the slow corner. Sign-off then failed setup by 0.558 ns at 162 endpoints (the multipliers'
``result`` registers), while the repair's log said::

  [INFO RCX-0970] The rounds end short of the target (setup, limits), since setup is too far from its
  target for new wires to pay.

The steps' own report had the sort outputs at -1.38 ns, where sign-off had +0.64 ns. The same path
in both timers showed the difference at the launch clock: 3.141 ns of clock network delay to the sort
output register in the steps, 1.073 ns in sign-off. The steps' extraction reads the pin of each bond
pad, six stacked 70 um plates, as wire on its pad net (1.62 pF at nominal rules); driven by the board's
sg13g2_buf_4 on the ``clk`` input, that slowed the clock pad by 2 ns. Sign-off reads no wire on the
nets between pads and ports. The repair therefore saw an output miss it could not mend and stopped
repairing setup.

Fix (r4)
--------

The floorplan reads a run-time copy of the bond pad view whose pin is only the 3 um strip that meets
the pad's own pin (the obstructions keep the whole plates, and the GDS takes the kit's cell), and each
signal port is drawn on Metal5 over that strip. The repair keeps the slow corner's rules, with setup
margins of 0.1 and 0.12 ns and hold margins of 0.15 ns in its two rounds.

=======================================  =========================  =========================
Item                                     r3                         r4 (3a74a3b)
=======================================  =========================  =========================
clock network delay, sort register       3.141 ns steps, 1.073 so   matches (no plates)
setup, sign-off, func and bist, slow     -0.558 ns, 162 endpoints   met
hold, sign-off, worst of all modes       +0.110 ns                  +0.124 ns
router violations                        0                          0
=======================================  =========================  =========================

Correlation on r4 (``make timing-correlation``, slack of the steps minus sign-off's, ns)::

  mode   corner check   ends found  worst so worst flow  mean d   min d   max d
  func   slow  setup    100   100     0.021      0.090   0.048  -0.010   0.144
  func   slow  hold     100   100     0.400      0.386   0.003  -0.070   0.022
  func   fast  setup    100   100     0.726      0.725  -0.035  -0.154   0.059
  func   fast  hold     100   100     0.124      0.168   0.025   0.001   0.124
  bist   slow  setup    100   100     0.021      0.090   0.048  -0.010   0.144
  bist   fast  hold     100   100     0.124      0.168   0.025   0.001   0.124
  shift  slow  setup    100   100     0.319      0.000  -0.030  -0.042  -0.001
  shift  fast  setup    100   100     0.726      0.000  -0.118  -0.166  -0.000
  shift  fast  hold     100   100     0.124      0.168   0.027   0.001   0.134

The steps read setup at the slow corner up to 0.14 ns better than sign-off, since their one
extraction is not sign-off's; the margins cover it. At the fast corner they read the slow corner's
capacitance, so setup there is up to 0.17 ns worse than sign-off's and hold up to 0.13 ns better,
which the 0.15 ns hold margin covers. The steps' worst shift setup of 0.000 is a path they report at
zero slack that sign-off does not count among its worst 100; it was not traced further.

Test clocking of the pixel inputs
---------------------------------

With the pixel domain on ``pix_clk`` in test mode, the pixel inputs need the same hold delay in shift
as in operation. Sign-off, worst pixel input:

==============================================  =====================  =====================
Check                                           signoff_second         r4
==============================================  =====================  =====================
setup in func at the slow corner (4.5 ns)       +1.41 ns (pix_data[5])  +2.45 ns (pix_data[11])
hold in shift at the fast corner                -0.005 ns (pix_data[13]) +0.35 ns (pix_data[14])
hold in func at the fast corner                 +0.79 ns               +0.35 ns
==============================================  =====================  =====================

Not run on r4 here: DRC, LVS and the other checks of a whole run, which the whole run named in the
README judges.
