Layouts of the repaired sources
===============================

Six function repairs and two constraint changes after release 1.1 (commits bb5f66d to b137c9b) change
the netlists of all three products, so each layout was made again from synthesis within its frozen
outline. This record covers the trial layouts that decided the flow changes, and the layouts of commit
0233267 (``sdu_chip`` and ``sdu_chip_s8``) and b137c9b (the hand-off ECO) that the sign-off command then
judged in part. No whole sign-off run, GDS or own script other than the function checks, the floorplan
check and the scan shift was run on them.

SPI arming flop and the clock tree
----------------------------------

The first form of the SPI repair gave the arming flop a clock mux of its own (falling SPI edge in
function, ``clk`` in test mode). The clock tree builder balanced that second gated branch on ``clk``
against the rest of the tree, and the derivative's ``clk`` tree spread over 1.2 ns where it had spread over
0.4 to 0.5 ns (latency range and skew at the tree step, ``clk``):

- release 1.1 sources: 3,966.1 to 4,452.1 ps, skew 486.0 ps;
- own mux: 3,630.0 to 4,848.2 ps, skew 1,218.2 ps;
- SPI repair left out: 4,334.9 to 4,768.6 ps, skew 433.6 ps;
- inverted SPI clock: 4,135.0 to 4,654.1 ps, skew 519.1 ps.

With the mux the derivative's finished layout missed setup by 0.47 ns in the flow's timing, from
``u_crop_export.taken_toggle`` (``east_clk``, 8.17 ns insertion) to ``offer_data`` (``clk``, 4.46 ns). The
arming flop now takes the SPI tree's clock through one inverter (8e5d02b) and stays off the scan chains.
The derivative's trial then closed at 0.00 ns in the flow's timing, as release 1.1's layout had.

Router crash in the routed repair
---------------------------------

With the repaired sources the router's repair on extracted wires stopped with an internal error in the
``repair_design`` pass of its rounds of a few cells, in the derivative's finish step and in the six-slot
product's routed step, also with the arming flop's clock net held (an index out of bounds inside the tool;
tools/README.rst gives its message).

The hook now runs that repair without that pass (669763f, tools/README.rst). Both products then reached
their final DEFs. Without that pass the six-slot trial's ``scan_out[2]`` gate drove 320.6 fF at 2.82 ns
slew in sign-off's electrical check (limits 300 fF and 2.5 ns), so the scan script places ``and2_2`` gates
at the chains' ends (0233267).

Hold in scan capture
--------------------

Narrowing the shift mode's hold exception between the pixel and core trees to the synchronizer first
stages made the routed repair add about 5,900 hold buffers behind the FIFO words (10,466 against 5,316 on
the same six-slot layout, cell area +5.5%), and the router crashed in that repair twice. The exception
stays, and the integration notes name the ``clk`` registers that a FIFO word reaches, found by fan-out
from ``u_line_rx.fifo_words`` to register data pins on the six-slot layout.

The layouts of 0233267 and b137c9b
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdu_chip``
     - ``sdu_chip_s8``
   * - Synthesized cells (registers)
     - 74,802 (13,928)
     - 81,979 (15,536)
   * - Utilization after repairs, of the area the SRAMs and halos leave
     - 57.5%
     - 56.1%
   * - Flow timing after the finish step (setup with the flow's margins, hold)
     - 0.00 ns, +0.17 ns
     - 0.00 ns, +0.16 ns
   * - Final DEF sha256
     - fbd29583
     - 32ee0841
   * - ``signoff run --only slack,electrical``
     - FAIL: setup -0.034 ns (func and bist, slow), hold +0.117 ns; slew of 2 pins in shift
     - PASS: setup 0 ns, hold +0.131 ns; electrical 28 of 28

The six-slot product's three late endpoints are reads of the tree SRAM::

  fail setup/func/slow_1p08V_125C: -0.033645 ns (at least 0), u_core.u_tree_engine.u_tree_sram.u_macro/A_DOUT[17]
    to u_core.u_tree_engine.tree_read_data[17]$_DFFE_PN0P_/D; 3 of 29183 endpoints miss, by 0.05462 ns in all
  fail slew/shift/slow_1p08V_125C: 2 pins over; worst remap35209/C 2.518 ns (at most 2.507), _089684_/Y 2.511 ns

The flow's own timing after the finish step gave 0.00 ns for the whole design, so sign-off reads these SRAM
read paths later than the flow; the gap was not measured path by path (``make timing-correlation`` was not
run). The slew is on the net of ``_089684_``, an ``a22oi_1`` (the kit's only size)
that drives 314 um to ``remap35209``, which the routed repair's ``repair_design`` pass would have buffered.
A trial on a copy of the same finished database (identical sha256) added ``repair_design`` and
``repair_timing -setup`` to the timing ECO stage, with incremental routing. The design repair, on global
route estimates, resized 138 cells and put 424 buffers into 404 nets, and the timing repair was taken back.
Sign-off's slack check then read -0.571 ns (``u_crop_export.east_phase`` to ``offer_data[3]``, 22
endpoints) and a ``sort_out[1]`` output 0.021 ns late, so the change was not kept. Neither miss was
repaired in this session.

The hand-off ECO was made again on the six-slot layout: the stage wires spare group spare_13, 207 um from
the farthest pin that it joins (the stage's bound went from 200 to 250 um in b137c9b), reroutes 4 nets and
keeps 0.89 ns of setup slack on the ECO path at the stage. Its final DEF has sha256 99374487.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` at f6d0050 passed for ``sdu_chip`` and
``sdu_chip_s8``. The six-slot run left alive, besides release 1.0's survivors (cycle counter bit 23, a crop
bank's BIST clock, the tree SRAM's read enable during writes, ``head_mxy_1`` in control logic), the new
oversize count's condition inverted for slot 5. The bench's merge run now has an oversize object in every
slot (3b9bf32), which fails with that condition inverted by hand and passes on the sources. The
derivative's run left the cycle counter bit, the read enable and ``head_mxy_1``.
