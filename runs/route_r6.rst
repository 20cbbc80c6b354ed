==============================================================
Run R6: Every Level Rebuilt after the Review of the First Pass
==============================================================

Run R6 rebuilt every level from synthesis through make, after the RTL
changes of the review of run R5 (design review, rows 19 to 23) and the flow
changes named below, at commits b580567 to 25f781d. The bank routes at four
threads, the front end at eight and the top at four. Figures are the flow's
own reports unless they name the sign-off command; every figure that rests on
an SRAM's or the register file's typical-only view is an estimate.

1 Changes
=========

RTL. The bank's open cpl_valid output and its flop are gone, and the front
end sends the top 21 completion bits in place of 92, of which 61 were tie
cells. Synthesis gives the bank 13,004 cells (4,134 flops), the front end
12,107 (3,708) and the top's own logic 4,687 (965), 68,810 cells and 33
SRAMs in all.

Reset budget. The partitions' reset input takes 40% of the period outside
(was 70%). The top drives each partition's reset from a register of its
own; in run R5 the top's share of those paths was 174 to 251 ps at SS, and
the front end's reset tree missed setup by 10.6 ps within the 300 ps that
70% left it. The flat timing script now holds the top's share to the 444 ps.

Top clock tree. Every leaf buffer that drives registers moves to the middle
of its loads and becomes a BUFx16f, and a leaf wider than 24 um is cut in two
with a copy of its driver on the same net (184 moved, 2 cut). The partition
balance takes each partition's latency from the mean clock arrival at its
boundary registers, which the partition's views stage now writes for each
corner (bank 188.9 ps at SS and 117.4 at FF, front end 205.3 and 129.0),
in place of the midpoint of its view's clock tree paths.

Scan inputs. Shift repair gives the top's scan inputs 40 ps of hold margin
beyond the common 8 ps, and its design repair keeps the top's 50% slew
margin.

Post-route ECO stage. The stage reads the routed database from disk with
parasitics that a separate session extracts (with the kit's via
resistances, as sign-off does), repairs only a true miss of each kind, locks
every unchanged cell while the changed ones are legalized, and removes the
wires of the nets on changed cells only. Its report lists cells added,
resized and moved, and nets rerouted.

2 Bank
======

The bank needed no repair after routing: setup +0.5 ps and hold +4.9 ps in
the flow's own extraction, so its ECO stage copied the routed database. The
sign-off command gave SIGNOFF PASS, with the outline goal.

=============================  ============  ============
Figure (sign-off command)      Run R4        Run R6
=============================  ============  ============
setup, func SS                 +2.0 ps       +1.8 ps
hold, worst mode and corner    +4.7 ps       +3.9 ps (shift FF)
clock pin slew, TT             not kept      41.3 ps
IR drop                        0.366%        0.381%
power, TT                      35.07 mW      35.10 mW
DRC, router violations         0, 0         0, 0
die area                       12,711 um2    12,710.9 um2
=============================  ============  ============

3 Front end
===========

The reset path now meets: with 634 ps inside, the paths from rst_n are no
longer among the worst. After routing, the flow's extraction read setup
-5.0 ps at SS on one endpoint, and the sign-off command the same:

.. code-block:: text

   fail setup/func/SS: -0.005004 ns (at least 0),
     g_engine[10].u_buffer.grant_pointer[1]$_SDFFE_PN0P_/QN to
     u_dispatch.u_state.u_bypass_gate.u_icg/ENA; 1 of 7697 endpoints miss

The path is the arbiter's grant logic, eleven cells deep, into the enable of
a clock gate. The gate's clock pin sits ahead of the leaves, while the
launching flop is clocked behind a leaf-balance delay buffer
(leafdelay_30, 30 ps at SS). The leaf balance and the useful-skew buffers
after global route were both put into the front end's flow in run R5 for the
reset path, which they did not close; with the reset path now met by its
budget, both work against clock-gate enables.

The post-route ECO stage found this true miss and resized one gate, which
read +3.2 ps before routing. Its route of the changed nets then held 1,352
router markers on M1 and M2 after its first round, as on the top's trial
below, and the stage was stopped by hand early in its second round. Its routed database went on unrepaired (6_4_eco.odb copied from
6_3_drt.odb), so that the top could be built against it in this session.

Every other check of the sign-off command passes, the outline goal
included, but record, whose figures are renewed with the final database:

=============================  ============  ============
Figure (sign-off command)      Run R5        Run R6
=============================  ============  ============
setup, func SS                 -10.6 ps      -5.0 ps
hold, worst mode and corner    +3.8 ps       +4.9 ps
clock pin slew, TT             not kept      24.1 ps
IR drop                        1.24%         1.235%
power, TT                      10.65 mW      10.69 mW
DRC, router violations         0, 0         0, 0
die area                       4,661 um2     4,660.7 um2
=============================  ============  ============

The front end's detailed route took about 110 minutes at eight threads with
the machine shared (run R5: about 25 minutes alone), from 7,289 violations
after its first round.

4 Post-route ECO on a database read from disk
=============================================

The ECO stage was tried on run R5's routed top, which missed one slew and
one shift hold path. With a true-miss rule per kind it upsized three port
buffers (BUFx2 to BUFx4, the worst slew 330.3 ps) and put eight hold buffers
on the scan inputs (scan_in[22]'s endpoint at -51.1 ps with the 40 ps
margin). A first version repaired every endpoint under the hold margin once
any miss was found, and put in 216 hold buffers for the one slew miss.

The route of the changed nets alone did not come clean. On the database read
from disk, the router's first round (about 15 minutes at four threads, the
whole block) left 422 markers, 68 spacing on M1 and 344 on M2, and its next
two rounds kept 422 and 425; the same held with 224 changed cells and with
11. A check of the unchanged database read back (drt::check_drc) found 93
markers, all from single nets, where the route had ended with none. The
stage therefore gives the changed nets two rounds, then the nets that the
router still marks two more, and only then routes the whole block from its
guides. That last step is the one that worked in run R4 (69 minutes for the
bank). Why the router marks a database that it wrote clean is not found yet.

5 Top
=====

The top was built from its tree against the partitions' routed views of this
run.

Clock tree. The leaf drivers moved to the middle of their registers (184,
two leaves cut in two), and the placement estimate of the worst clock pin
slew at SS came out at 21.4 ps (run R5's tree: 77.8 ps in the same estimate,
89.7 ps at TT in the sign-off command). The leaf balance put in 499 delay
buffers and brought the 85 leaves to 419.3 to 436.7 ps at SS. The partition
balance, now on the partitions' boundary-register latencies, ended as
follows (placement estimate, ps):

============  ========  ========
Side          SS        FF
============  ========  ========
registers     469.5     257.8
u_bank0       454.1     282.7
u_bank1       448.5     275.7
u_bank2       456.0     280.3
u_bank3       452.7     280.5
u_frontend    453.1     284.3
============  ========  ========

The partitions came within 7.5 ps of each other at SS and 8.6 ps at FF,
against 33.6 ps at SS in run R5's flat timing. The top's registers, balanced
against them on the sum of the two corners, stand 15 ps late at SS and 18
to 27 ps early at FF, because the registers' tree scales more with the corner
than the partitions' side. The repair after the tree then found 839 hold
misses at FF, the worst on the event ports' paths into the front end
(u_frontend/evt_vector[80], -34.9 ps), and put in 1,756 hold buffers (run
R5: 374). The top's ports count their budgets from the mean arrival at the
top's registers, and the front end's registers are clocked 26 ps after it
at FF.

Shift repair with the scan inputs' margin and the 50% slew margin put in 424
buffers on 193 nets after the tree and 164 on 103 nets after global route.
After global route: setup +30.7 ps at SS, hold +17.1 ps at SS and +7.6 ps at
FF in func mode, no overflow. Detailed routing started from 2,709
violations, had 442 after its second round (about 33 minutes at four
threads, against 361 in run R5), 15 after its fourth, one or two through
its 27th and none after it, in about 100 minutes. The extra hold and slew buffers in the strip are
the likely cause of the slower route.

After routing, the flow's extraction read setup +59.3 ps at SS and hold
-1.1 ps at FF on one endpoint. The ECO stage put in 91 hold buffers (every
endpoint under its 4 ps margin) and started its route of the changed nets;
it was stopped by hand for time, and the routed database went on unrepaired,
as the front end's did. The sign-off command on that top:

=============================  =====================  =====================
Figure (sign-off command)      Run R5                 Run R6
=============================  =====================  =====================
setup, func SS                 +45.8 ps               +59.3 ps
hold, func                     met                    -1.1 ps at FF, one endpoint
hold, shift                    -16.6 ps at SS         -1.1 ps at FF, same endpoint
worst slew                     330.3 ps (limit 320)   within the limit
clock pin slew, TT             89.7 ps, 15 pins > 60  17.3 ps (flow report)
IR drop (the command)          5.33% / 5.68%          5.34% / 5.68% (tool item)
=============================  =====================  =====================

The electrical, clocks, DRC (173 of 864 windows), LVS, equivalence,
gate-level simulation, power (154.0 mW for the block at TT, an estimate) and
outline goal checks pass, so the electrical and clocks rows of
signoff/pending are removed. The top stays open on slack, on the IR tool
item and on levels, which follows the front end's own run.

Own checks on the final netlists of run R6:

- Flat timing: the skew between the partitions' boundary registers is
  5.2 ps at SS (33.6 ps in run R5), and the top's share of the reset paths
  95 to 261 ps against 444. Setup misses by 0.4 ps at func SS on the front
  end's clock-gate enable path, and hold by 4.1 ps at FF from the top's
  bank_rst_n[0] register into u_bank1/e4_valid. In shift mode the script
  finds no clk arrival at 3,962 registers and fails on it; run R5's shift
  runs failed the same way, which was not listed then.
- Scan flush: SCAN PASS, 21,209 flops on the chains.
- Targets: TARGETS PASS; SLVT 0.0% in the bank, 4.0% in the front end, 6.3%
  at the top, 1.3% in all.
- The top's IR share (make top-ir): 0.782% on VDD and 0.781% on VSS, with
  the partition powers of run R5 (35.07 and 10.646 mW; run R6 reads 35.10
  and 10.69 mW).
- Four-state run: FOUR_STATE PASS, 780 cycles.

6 Not run or open
=================

- The front end's setup miss of 5.0 ps and the top's hold miss of 1.1 ps,
  both left unrepaired because the post-route ECO's route does not come
  clean on a database read from disk.
- The cause of those router markers.
- The top's balance of its own registers against the partitions, which must
  hold the fast corner too without 1,756 hold buffers.
- The flat timing script's shift mode.
- make signoff from a clean checkout in one go: every stage ran through make,
  but the front end's and the top's ECO stages were stopped by hand and their
  routed databases copied.
