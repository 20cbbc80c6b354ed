==================================
Run S1: Trial Synthesis and Depth
==================================

Run S1 synthesized the three levels at commit 0345f0e with the project's
Yosys script at the SS corner, LVT and RVT cells, Kogge-Stone adders and
Yosys's delay-driven ABC script with a 1,111 ps target.

1 Script choice
===============

Three ABC scripts were compared on the same RTL (queue depth 16, timing of
the unplaced netlist with no wires), as the following table shows.

=============================  ==========  ==========  ===============  ===============
Script                         Bank cells  Bank worst  Front-end cells  Front-end worst
=============================  ==========  ==========  ===============  ===============
Yosys delay script (chosen)    12,220      +99 ps      11,462           +69 ps
ORFS abc_speed                 12,765      +53 ps      13,499           -418 ps
ORFS abc_area                  14,427      +109 ps     13,977           -372 ps
=============================  ==========  ==========  ===============  ===============

Yosys merged identical registers, which folded the top's per-destination
reset registers into one and removed 108 flops of the front end. Flops now
carry ``keep`` through generic synthesis.

2 Queue depth
=============

The bank was synthesized at three depths. Depth 20 comes nearest the
20,000-cell estimate, so the depth was set to 20.

=====  =======  =====
Depth  Cells    Flops
=====  =======  =====
8      10,690   2,863
16     12,143   3,711
20     13,005   4,135
=====  =======  =====

3 Result against the estimates
==============================

At depth 20 the levels come out well under the cell estimates, while the
flop counts are near them. Nothing was added to reach a size.

=============  ========  =========  =====  ==============
Level          Estimate  Synthesis  Flops  Flop estimate
=============  ========  =========  =====  ==============
msix_bank      20,000    13,005     4,135  3,700
msix_frontend  20,000    12,171     3,720  3,200
msix_top own   10,000    4,892      972    1,500
Total          110,000   69,083     --     --
=============  ========  =========  =====  ==============

The total counts the bank four times. The difference lies in the logic
cells: the flops, which the estimate counted right, are about a third of the
cells, and ASAP7's AO and OA cells absorb much of the logic.
