place_first: the first placement at the plan's outline
======================================================

The first synthesized netlist (SLOTS 8) came to 88,454 cells, 17,008 of them registers, and 1.49 mm2 of
standard cells. At the plan's core of 1,550 by 1,750 um the utilization would have been about 112%, so the
core was opened to 2,200 by 2,158 um, which placed at 51.2%.

Placed timing at the slow corner missed by 0.56 ns. Ten of the twelve failing endpoints were the moment
unit's SRAM write word: the selected operand crossed a long wire and a 32-bit adder before the SRAM's
input setup. A trial global route overflowed 20,225 tracks, mostly on Metal3 and Metal5 at the mouths of the
SRAM channels, where the placer had filled the channels with logic.

The fix was in the RTL. The fold's addend is now registered beside the SRAM, so the add runs between two
local registers, and queued closure records moved from flops into the spare words of the moment SRAMs,
which took the tree engine from 32,800 to 21,500 cells. With the count still far over the planned 32,000
cells at every SLOTS value, SLOTS was set to 6, the value nearest the plan.

=====================  ==========  ===========
figure                 before      after
=====================  ==========  ===========
synthesized cells      88,454      74,083
registers              17,008      13,733
standard-cell area     1.49 mm2    1.22 mm2
placed WNS             -0.56 ns    -0.44 ns
=====================  ==========  ===========
