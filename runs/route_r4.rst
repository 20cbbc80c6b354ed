=====================================================
Run R4: First Routed Front End and Top, Bank Repair
=====================================================

Run R4 took every level through detailed routing at four threads, from
commits 0388c7e to 14ca569. The bank restarted from its routed database of
run R2 at the new post-route repair stage. The front end was rebuilt from
synthesis after the RTL change of run R3 and the new input hold budget. The
top was rebuilt from synthesis with the 20 um strip, and its clock tree,
routing and repair ran as single commands against proxy views of the
partitions, because the partitions' final views were not ready: the bank's
from its routed database of run R2, the front end's from its global-route
database with estimated parasitics and its built tree. The top's figures
below therefore rest on those proxy views.

1 Bank
======

The repair stage found the two misses of run R2 and nothing else::

  drt        FF  setup WNS    101.1 TNS       0.0   hold WNS     -0.3 TNS      -0.3 (ps)
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  ECO: 2 cells added or resized

The detailed router then took the whole block again (6,799 violations in its
first round, then 650 and down to 0), 69.3 of the stage's 73.3 minutes.
With only the changed nets opened the router stalled at 529 violations and
stopped after 40 minutes on a pin access error (DRT-1231) at an untouched
pin, and a route started after in-memory extraction read the rewritten wires
as 400,000 violations, so the stage routes every net again from the kept
guides. A first version with 6 ps of hold margin and 10 ps of setup margin
had changed 12 cells. Final, reports, GDS and views then took 2.5 minutes.

The sign-off command then passed every check of the bank but the record of
its figures, which had no row yet (run of 11.3 minutes)::

  slack    setup/func/SS 0.002015 ns, msg_ready to u_queue.u_head_gate.u_icg/ENA
  ir       drop/VDD 0.36557 % (at most 1.5), at u_memory.g_pair[1].u_data_sram.u_macro
  power    35.07 mW on the run test=workload, mode func, corner TT
  record   runs/signoff.csv has no row for msix_bank

A second run with --record wrote its figures to runs/signoff.csv, and gave::

  SIGNOFF PASS msix_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The IR drop is fed at the 238 vias a net where the top's M6 straps cross the
bank's M5 straps. The deck's DRC judged no marker; 11,672 markers fall in 11
rules that a stock block breaks too, and LVS passed with every port
labelled. The power and the IR drop rest on the SRAMs' given powers and are
estimates. The flow's own report shows 65.7 ps of clock slew at SS on one
SRAM clock pin, above the 60 ps that the tree is built for; the command
judges clock slew at TT (37.9 ps worst), where it passes.

2 Front end
===========

The tree, global route and repair met timing with the new input budget
(setup +4.6 ps and hold +8.3 ps at SS after global route). Detailed routing
left 7,638, 1,647, 1,388, 227, 104, 22, 19, 16 and 16 violations after its
first nine rounds, at 25 to 30 minutes a round, and 1 violation after its
first stubborn-tile round (round 9), where it stayed through round 15; its
stubborn-tile rounds took up to 55 minutes each. It had run for about four
hours and was still running when this record was written, so the front end
has no final database. Its post-route repair is switched off (eco_repair 0),
because a repair would route the block again. The front end's placement
density (0.64 against 49% of the free rows) needs lowering before its next
route.

3 Top
=====

The clock balance at the slow corner ended within 13.4 ps::

  Clock balance 13: registers 487.8, u_bank0 494.5, u_bank1 497.2, u_bank2 496.4, u_bank3 484.1, u_frontend 495.5

Global routing with the 20 um strip had no overflow, and detailed routing
cleared 2,754 violations in 16 rounds and 31 minutes. Timing by stage, in ps:

=============================  =============  =============  ============  ============
Stage                          Setup WNS, SS  Setup WNS, FF  Hold WNS, SS  Hold WNS, FF
=============================  =============  =============  ============  ============
After the tree                 -125.7         +231.8         -164.9        -131.6
After repair                   +28.7          +269.4         +22.0         +8.0
Global route, after repair     +9.1           +231.8         +23.3         +8.0
Detailed route, extracted      -102.1         +211.7         +17.4         -18.4
After post-route repair        -499.4         +16.3          +18.1         +2.5
=============================  =============  =============  ============  ============

The balance holds at the slow corner only. The partitions' tree is mostly
long repeated wires, and the registers' tree mostly cells, so at the fast
corner the partitions' flops come out about 100 ps behind the top's
registers. Hold repair then needs about 100 ps on every path into a
partition, and into a partition's scan inputs in shift mode: the repair
after the tree inserted 2,840 hold buffers in func mode and 2,300 in shift
mode, and the top ended with 5,578 hold buffers among its 11,737 cells.
Each event input into the front end carries up to 14 of them in the 4.5 um
port column::

  Startpoint: evt_vector[90] (input port clocked by clk)
    1088.9 ^ hold9691/A ... 1785.1 ^ u_frontend/evt_vector[90] (msix_frontend)
    -499.4   slack (VIOLATED)

The post-route repair changed 1,009 cells, mostly for shift hold. The
locked rows left 86 of them without a site, so every cell was allowed to
move by up to 60 um, which stretched the hold chains in the port columns and
gave the -499.4 ps above. Seven output port buffers miss the 320 ps slew
limit (worst 398 ps). The cure is to balance the trees at both corners,
with the partitions' tree built from cells like the registers' tree rather
than from long wires, which would remove most of the hold buffers. That run
was not made.

4 Figures
=========

The bank's timing is the sign-off command's, the top's the flow's own
extracted report with the proxy views.

=====================  ==============  ===============  ==============
Figure                 msix_bank       msix_frontend    msix_top
=====================  ==============  ===============  ==============
Detailed route time    69.3 min again  over 4 h         31 min
Router violations      0               1, unfinished    0
Setup WNS, func SS     +2.0            not extracted    -499.4
Hold WNS, func FF      +4.7            not extracted    +2.5
Cells                  n/a             n/a              11,737
=====================  ==============  ===============  ==============

5 Sign-off command on the top
=============================

The command ran on the top's routed database of this run, without its GDS
and against the front end's views from placement, since the routed ones do
not exist. It failed the following, each now on the pending list::

  fail setup/func/SS: -0.39974 ns, evt_vector[90] to u_frontend/evt_vector[90]; 145 of 2771 endpoints miss
  fail hold/func/FF: -0.052739 ns, err_inject_req$_SDFF_PN0_/QN to u_frontend/err_inject_req; 213 of 2759 endpoints miss
  fail slew/func/SS: 32 pins over; worst credit_cpl$_SDFF_PN0_/SE 36.19 ns (at most 0.32)
  fail slew/func/TT: 187.89 ps (at most 60), credit_cpl$_SDFF_PN0_/CLK; 107 of 972 pins over
  fail port_skew/func/SS/clk: 0.14656 ns (at most 0.05555), tl_msg_valid$_SDFFE_PN0P_/CLK at 0.2806, mean 0.4272
  fail unlisted/func: 336 crossings with no [[crossing]] entry

The equivalence, RTL, gate-level simulation, routing, parasitics, SDC and
exception checks passed. The crossings of the ring handshake and the two
constant low message-address bits were then listed in the top's
configuration, after which the structure check passed and 61 crossings
remain: front-end completion bits that the placement view gives no clock.
The scan-enable slew of 36 ns shows a scan-enable net left without a buffer
tree; in the bank the same net passes.

Not run here: the sign-off command on the front end, the top's DRC, LVS,
power and IR drop, flat timing and the scan flush on the final netlists.
