signoff_second: the whole run on the layout after the timing ECO, with the fill of 7c2978b
============================================================================================

We ran ``signoff run signoff/sdu_chip.toml -j 8`` whole on the layout of commit 1939abd (the timing ECO
step) and its GDS from the GDS step of commit 7c2978b. It took 83 minutes, 80 of them in DRC. The verdict
was SIGNOFF FAIL: 27 checks passed, drc and record failed, and slack stayed open under its pending row.
The run's purpose was the DRC of the new fill and the timing of the ECO'd layout.

Note that the checks reading the RTL and the bench (bench, coverage, mutants, rtl, gatesim) read a
working tree in which the RTL and the bench were being changed while the run went on (the changes of
commit 12364e3 and of the bench). Their passes judge neither version and are not taken as results.
The layout checks (slack, electrical, routing, antenna, ir, lvs, drc and the rest) read the layout of
1939abd, which none of those changes touched.

Lines from its report::

  PASS  routing      6 of 6 items passed, 1355 s
  PASS  lvs          27 of 27 items passed, 2139 s
  OPEN  slack        56 of 57 items passed, 268 s
          fail hold/shift/fast_1p32V_m40C: -0.004976 ns (at least 0), pix_data[13] to
               u_core.u_line_rx.capture_data[13]$_DFF_P_/D; 2 of 42750 endpoints miss
  FAIL  drc          3 of 12 items passed, 4951 s
          fail rule/metal3_filler_Offgrid: 700 of '3.1 metal3_filler_Offgrid: metal3_filler layer is
               Offgrid (All features are on a drawing grid of 5 nm)' at (2447.80, 2481.57) ...
          fail rule/metal4_filler_Offgrid: 1096 of the same
          fail rule/metal5_filler_Offgrid: 700 of the same
          fail pending/rule/M2.j, M2Fil.h, M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b: nothing fails under
               the pending row
  FAIL  record       14 of 16 items passed, 0 s

Cause and fix
-------------

The fill of 7c2978b closed every density and fill spacing marker of the first run. Its smaller pieces
(1.2 and 1.0 um squares on Metal3 to Metal5) were placed by passes without a fixed origin, so the
placer aligned them to each free polygon, and some came to lie 2 nm off the kit's 5 nm drawing grid
(edges at 2447.802 um, say). The GDS step now gives every pass an origin on the 5 nm grid, shifted by
a share of the step for each later pass; the piece sizes and steps are multiples of 5 nm, so every
piece lands on the grid. The pending rows of the closed rules are gone and the off-grid rules are
listed until a sign-off DRC run judges the change.

Setup met at every corner in every mode after the timing ECO. The hold miss in shift at the pixel
inputs is the test clock plan's, and is taken up in runs/correlation.rst.

==========================  =============================  ==============================
Item                        first run (751a553)            this run (1939abd, 7c2978b)
==========================  =============================  ==============================
setup, worst                -0.007 ns                      met
hold in shift, fast         -0.043 ns, 10 endpoints        -0.005 ns, 2 endpoints
DRC markers                 289 (density, fill spacing)    2,496 (fill off the 5 nm grid)
LVS                         clean                          clean
==========================  =============================  ==============================
