s8_correlation: the layout steps' timing against sign-off's on the derivative's layout
======================================================================================

The method of runs/correlation.rst, measured again on the derivative's routed layout of commit f66e69c (the
layout of runs/s8_route_first.rst). ``make s8-timing-correlation SIGNOFF_OUT=build/s8/so_timing`` timed the
last repaired database (``finished.odb``, before the bond pads go in) with the layout steps' own extraction
and compared it with the sign-off command's ``--only`` run on the final DEF (the run of s8_route_first.rst)
at sign-off's worst 100 endpoints of each mode, corner and check. Slack of the steps minus sign-off's, ns::

  mode   corner check   ends found  worst so worst flow  mean d   min d   max d
  func   slow  setup    100   100     0.008      0.061   0.013  -0.086   0.079
  func   slow  hold     100   100     0.393      0.372  -0.002  -0.060   0.058
  func   fast  setup    100   100     0.690      0.685  -0.105  -0.184   0.041
  func   fast  hold     100   100     0.101      0.168   0.067   0.001   0.134
  bist   slow  setup    100   100     0.008      0.061   0.013  -0.086   0.079
  bist   slow  hold     100   100     0.393      0.372  -0.002  -0.060   0.058
  bist   fast  setup    100   100     0.690      0.685  -0.105  -0.184   0.041
  bist   fast  hold     100   100     0.101      0.168   0.067   0.001   0.134
  shift  slow  setup    100   100     0.230      0.000  -0.028  -0.041  -0.001
  shift  slow  hold     100   100     0.393      0.372  -0.001  -0.060   0.058
  shift  fast  setup    100   100     0.690      0.000  -0.105  -0.133  -0.001
  shift  fast  hold     100   100     0.101      0.168   0.068   0.001   0.134

=====================================  ==========================  ==========================
Item                                   release 1.0 (r4, 3a74a3b)   sdu_chip_s8 (f66e69c)
=====================================  ==========================  ==========================
setup, slow corner, steps minus so     -0.010 to +0.144 ns         -0.086 to +0.079 ns
setup, fast corner, steps minus so     -0.154 to +0.059 ns         -0.184 to +0.041 ns
hold, fast corner, steps minus so      +0.001 to +0.124 ns         +0.001 to +0.134 ns
repair margins (setup, hold)           0.10 and 0.12 ns, 0.15 ns   the same
=====================================  ==========================  ==========================

At the slow corner the steps read setup within 0.09 ns of sign-off either way, inside the repair's setup
margins of 0.10 and 0.12 ns, so the margins stay as in release 1.0. Some endpoints now read up to 0.086 ns
worse in the steps than in sign-off, where release 1.0's were at most 0.01 ns worse; the worst endpoint,
+0.008 ns in sign-off, reads +0.061 ns in the steps. At the fast corner the steps still read the slow
corner's capacitance, so setup there is up to 0.18 ns worse than sign-off's and hold up to 0.13 ns better,
which the 0.15 ns hold margin covers. As in release 1.0, the steps read shift setup 0.000 at a path they
report at zero slack that is not among sign-off's worst 100; it was not traced further.

The sign-off side of this comparison is an ``--only`` run, not a whole run.
