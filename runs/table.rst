Run table
=========

Placed runs of ``sdu_chip`` at the slow corner (slow_1p08V_125C), with scan flops stitched, the SDC's 5%
derates and 0.22 ns setup uncertainty, ideal clocks and placement parasitics. No run has reached clock tree
synthesis or routing except cts_groute, so hold, overflow and DRC columns are mostly empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Utilization
     - Synthesized cells
   * - place_first
     - 339d256
     - placement
     - -0.56
     - -2.02
     - not run
     - 20,225 tracks in a trial global route
     - not run
     - 51.2%, core 2,200 x 2,158 um
     - 88,454 (SLOTS 8)
   * - place_slots6
     - 182b723
     - placement
     - -0.44
     - -0.44
     - not run
     - not run
     - not run
     - 52.4%, core 1,950 x 1,950 um
     - 74,083 (SLOTS 6)
   * - place_chain_order
     - 182b723 with the new chain order
     - placement
     - -0.74
     - -4.53
     - not run
     - not run
     - not run
     - 52.4%
     - 74,083
   * - place_bist_compare
     - 63d7d42
     - placement
     - +0.01
     - 0.00
     - not run
     - not run
     - not run
     - 52.4%, spares 1.16% of cell area
     - 74,301

   * - cts_groute
     - af5979f
     - clock tree, global route
     - +0.12 (global route), +0.04 (tree)
     - 0.00
     - +0.10 slow and +0.01 fast after the tree, -0.17 slow on global routes
     - 9,016 tracks on 3,167 edges
     - not run
     - 54.4% after hold repair
     - 74,301
   * - cts_groute, second section
     - 682073d with the new global route step
     - clock tree, global route
     - +0.07 (global route)
     - 0.00
     - +0.08 slow on global routes after repair there, fast not run
     - 2,504 tracks on 1,286 edges (Metal3 872, Metal5 1,150)
     - not run
     - 54.6% after hold repair
     - 74,301

Each run that decided something has a record in this folder. The placed picture is ``layout_place.png``.
