gatesim_1_0_bench: release 1.0's netlists under the bench of release 1.1
=========================================================================

Since release 1.0 the bench gained the ``traffic`` run, the record queue case in test mode and the scan
probe at the start of the registers run (63d73f7). The function checks of ``sdu_chip`` and
``sdu_chip_eco`` ran on the RTL with these changes and are recorded, but no run had simulated the whole
new bench on release 1.0's netlists. This run did, in the clone of release 1.1's call
(runs/release_1_1.rst) at commit 20dc8a4, whose sources equal release 1.1's apart from documents.

What ran
--------

- ``signoff run signoff/sdu_chip.toml --only gatesim -j 4``, on the clone's ``build/synth/sdu_chip.v``
  (sha256 4116644b, release 1.0's synthesized netlist) and the final netlist of ``build/pnr/final.def``
  (sha256 1aefa161, release 1.0's frozen layout, as ``make release-s8`` found it).
- ``make handoff-eco-synth``, which copies the sources, applies the patches of ``eco/`` and synthesizes the
  copy, then ``signoff run signoff/sdu_chip_eco.toml --only gatesim -j 4`` on that netlist and the final
  netlist of ``build/pnr/eco/final.def`` (sha256 58032bd5, release 1.0's ECO layout).

Both ran beside the derivative's recorded whole run, on four cores each.

Results
-------

::

  signoff 1.6d: sdu_chip (block, ihp-sg13g2)
  PASS  gatesim      24 of 24 items passed, 1915 s
  SIGNOFF PARTIAL sdu_chip (not signed off): 1 passed; not run: lock, design, bench, ...

  signoff 1.6d: sdu_chip_eco (block, ihp-sg13g2)
  PASS  gatesim      24 of 24 items passed, 1413 s
  SIGNOFF PARTIAL sdu_chip_eco (not signed off): 1 passed; not run: lock, design, bench, ...

In each, all twelve bench runs (workload, traffic, latency, merge, queue, pulse, errors, resets,
reset_sweep, registers, and the two BIST runs with SRAM faults) passed on the synthesized and on the final
netlist, from three random starts and from all ones. In the registers run the scan probe found no chains
in the synthesized netlists, where the record queue case in test mode then ran (two rounds, 14 of 15
headers left changed), and found chains in the final netlists, where the case is left out with a NOTE
(``not run, since scan_en shifts every flop of this netlist's scan chains``), as designed.

Not checked
-----------

This is no whole run: the other checks of both configurations were not run again on these layouts, and
the verdicts are PARTIAL. The layouts are byte for byte those that release 1.0's whole runs signed off,
and the function checks on the new bench are recorded (the README's closed list).
