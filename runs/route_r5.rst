===========================================================
Run R5: Front End Routed and Signed Off but for Setup, Top
===========================================================

Run R5 rebuilt the front end from global placement and the top from its
floorplan, through make, at commits 7fd87fc to 35cd8b1 and later (the last
commit of each step is named below). The bank was not rebuilt: its routed
database of run R4 stands, and its flow files changed only in ways that
leave its stages as they were (settings that are off for it). The front end
routes at eight threads and the other levels at four. Figures are the
flow's own reports unless they name the sign-off command.

1 Front end
===========

Placement. Run R4 had placed the front end at a target density of 0.64
(cells 0.49 of the free rows, margin 0.15): the cells packed west and south
of the register file and the north-east quarter stayed nearly empty
(runs/images/msix_frontend_placed.png of R4). Detailed routing then began
with 7,638 violations and had one left after four hours. With a margin of
0.05, the first round left 6,109 and the route was clean in about 25
minutes (run R5a), and again in about 50 minutes with the machine shared
(R5c).

Setup at the reset port. The routed front end of R5a missed setup by
20.3 ps at func SS, on paths from the reset port into the sixteen
event-ready flops. The port is budgeted at 70% of the period, like every
partition port, and the reset fans out to 3,720 flops through a buffer tree
of six to seven stages; the capturing flops were clocked 42 ps before the
mean arrival that the port budget counts from. Three attempts followed:

1. Leaf balance (R5b, commit a685a7f): the tree's 371 leaves, 200.1 to
   241.3 ps apart at SS, were brought to 233.0 to 253.3 ps with 243 delay
   buffers. The setup repair after global route then crashed (signal 11) in
   every variant tried (without pin swaps and buffer removal, without the
   last-gasp phase, without the critical Vt swap), after about 210 rounds
   stuck at -17.7 ps.
2. Useful skew after global route (R5c, commit 7d100cc): registers that
   miss setup while their outputs have room get one delay buffer ahead of
   their clock pin. 54 registers got one; the worst slack before repair
   went from -71.8 to -53.5 ps and the total from -592.8 to -132.5 ps, and
   the repair ended at +0.9 ps setup and +4.3 ps hold. After detailed
   routing and extraction the front end missed setup by 10.6 ps, again from
   the reset port, into 15 flops (TNS -40.9 ps).
3. Post-route repair (the flow's ECO stage, off for the front end since run
   R4): see section 4; -1.1 ps.

The sign-off command on the routed front end of R5c passed every check but
slack: equivalence, RTL and gate-level simulation, structure, crossings,
placement, grid, routing, parasitics, electrical, clocks, DRC (36 of 49
windows), LVS, power 10.65 mW at TT and IR drop at its 78 feed points each
way, mutants, coverage and the bench. Its figures are in runs/signoff.csv.
Power and IR drop rest on the register file's given power, so they are
estimates.

2 Top: clock trees
==================

Run R4's top balanced its partitions against its registers at SS, and the
partitions' flops came out about 100 ps late at FF. Reading the routed top
of R4 showed the larger cause: the top's own registers spread over 180 ps
at SS (mean 459.5 ps, 10% below 341 and 10% above 512), in two groups, the
registers on free branches and those behind the fourteen clock gates (gate,
then two buffers). The tree builder had been run with -no_insertion_delay,
which also turns off its balance of gated branches. Changes (commit 7fd87fc
and after):

- The partitions' clock pins are off the net while the tree is built, so
  the builder runs without -no_insertion_delay and balances the gates.
- A leaf balance puts one delay buffer a round ahead of each early leaf's
  driver, to a fixed target (the latest leaf before the balance). A target
  raised each round ran away in a trial (525 buffers in eight rounds).
- The partitions and the registers are balanced on the sum of their SS and
  FF latencies, with SLVT BUFx16f delay cells, whose delay scales least with
  the corner.
- Long clock wires are repeated at 50 um (commit 1cdd623): the builder had
  put the ring column's registers on one leaf 130 um tall, 122 ps of clock
  slew at TT after extraction.

In a trial against the proxy views, the leaves came within 18 ps at SS
(95 ps before) and the repair after the tree put in 1,136 hold buffers,
against 2,840 in R4. Against the routed partition views it put in 469; in
the top of R5 built through make, 374.

3 Top: trial route and its sign-off findings
============================================

A trial top, built by hand from the same scripts against the routed views
of R5a, routed clean in 26 minutes (extracted: setup +33.7 ps at SS, hold
+0.1 ps at FF) and was run through the sign-off command's layout and timing
checks. Its findings, and what was changed for the top of R5:

=====================================  ======================================
Finding                                Change
=====================================  ======================================
Ten pins over the 320 ps slew limit    Design repair at global route keeps
after extraction (worst 582 ps, 1.8    half the limit in hand (commit
times the estimate), mended only by a  cab3758).
second whole route
Hold -0.1 ps at FF after that route    Post-route repair to 8 ps of hold at
(+3.7 before it)                       the top; a miss is reported, not a
                                       stop (commit 7d100cc).
Clock slew 122 ps at TT, six pins      Clock wires repeated at 50 um.
FIN.S.1 (280), WELL.S.2 (452) along    Partition origins on the top's row,
the banks' edges; M2.S.6 (215) along   site and track grids (the banks' rows
the front end's west edge              sat 24 nm off); a 0.1 um keepout ring
                                       on M1 to M3 around each partition, and
                                       the top's rows 0.216 um short of it
                                       (commits c9ed808, 35cd8b1).
Abstract and hand-off LEF differ in    Both block every layer over the whole
11 obstructions                        outline (commit a685a7f).
61 constant completion bits seen as    Listed as static crossings, and as
asynchronous crossings                 allowed constant outputs in the front
                                       end.
IR drop 5.57% (VDD), 4.34% (VSS)       See section 7.
=====================================  ======================================

4 Front end's post-route repair
===============================

The third attempt at the front end's setup miss was a trial of the flow's
post-route repair on the routed front end of R5c, by hand, outside the
build. It changed 9 cells and brought the estimate to +2.6 ps; its
incremental global route then stopped on congestion (GRT-0116) and passed
only with congestion allowed, and after the second whole route and
extraction the front end missed setup by 1.1 ps (TNS -1.7 ps), hold +3.3 ps
at FF. The repair stays off for the front end: it does not meet the limit
either, it needs a global route that is allowed to overflow, and the top of
R5 was already built against the views of R5c.

5 Top built through make
========================

The top was rebuilt from its floorplan at commit 0090694 against the
routed views of the bank (R4) and the front end (R5c). Its tree balance
ended with the top's registers at 482.0/263.6 ps and the partitions at
450.9 to 467.8/281.1 to 291.3 ps (SS/FF); the leaf balance put in 304
delay buffers, the repair after the tree 374 hold buffers. Detailed routing
was clean after about 55 minutes at four threads, with the machine shared.

The post-route repair found one true miss, a slew of 330 ps on a port
buffer's net, which its design repair did not mend: it warned that it had
no estimated parasitics and used wire-load models (EST-0027). Its hold
margin of 8 ps alone then put in 216 hold buffers and started a second
whole route. That run was stopped, and the repair is off at the top
(commit 0090694); the flow's final report of the routed top reads setup
+45.8 ps at func SS, hold +4.1 ps at func FF and +5.2 ps at shift FF, and
one slew miss.

The sign-off command on that top (commit 0090694):

- passed: lock, placement, size, structure, design, grid, equivalence,
  parasitics, corners, exceptions, constrained, SDC, macros, bench, RTL,
  routing, crossings, power, coverage, gate-level simulation, LVS
  (traced to the partitions' pins) and mutants;
- slack: setup met at every corner; hold met in func mode; one shift path,
  scan_in[22] to parity_err_count[15]$_SDFF_PN0_/SI, misses hold by
  16.6 ps at SS, 7.6 ps at TT and 4.1 ps at FF;
- electrical: portbuf_in_3023/Y at 330.3 ps against 320 ps;
- clocks: port register skew passes; clock slew at TT 89.7 ps against
  60 ps on u_completion.queue_ahead[6]$_DFF_P_/CLK, 15 of 972 pins over;
- ir: 5.33% on VDD and 5.68% on VSS at one node of u_bank1's pin (see
  section 7);
- drc: passed on 173 of the die's 864 windows (the command draws them),
  with no marker in a rule that stock blocks keep;
- levels: fails, because the front end's own run fails (its setup).

Its figures are recorded in runs/signoff.csv: setup slack +45.8 ps, hold
slack -16.6 ps, power 154.0 mW for the block at TT (an estimate on the
SRAMs' given powers), 6,062 timed endpoints.

Own checks on the final netlists and databases (commit 0090694):

- flat timing: setup +23.3 ps at func SS, hold +4.5 ps at func FF, shift
  hold +5.2 ps at FF; it fails its skew check, 33.6 ps between the
  partitions' boundary registers at SS against 30 ps (front end mean
  407.3 ps, u_bank2 440.9 ps), since the partitions are balanced on the sum
  of their SS and FF latencies;
- scan flush: 24 chains, 21,232 flops, all shift;
- targets: all pass (SLVT 0.1%, 3.4% and 4.3% of the three levels' cells;
  channels 4.896, 9.648 and 4.896 um);
- the top's IR share: 0.782% on VDD and 0.781% on VSS.

6 Figures
=========

=========================  ======================  ==========================
Figure                     msix_frontend           msix_top
=========================  ======================  ==========================
Detailed route time        25 min (R5a),           55 min, shared
                           50 min shared (R5c)
Router violations          0                       0
Setup WNS, func SS         -10.6 (command)         +45.8 (command)
Hold WNS                   +3.8 (command)          -16.6 shift SS (command)
Cell area, um2             2,699.97                1,160.54 (own cells)
Power at TT                10.65 mW                3.06 mW own cells
=========================  ======================  ==========================

7 IR drop at the top
====================

The sign-off command's analysis of the trial top reads its worst drop at a
single node of each bank's supply pin (u_bank1 at (95.222, 135.126) um): it
draws a hardened block's whole power, 35 mW for a bank, from one node,
where the bank in fact draws it through about 119 V5 via arrays a net. The
specification's split gives the top 1.5% from its M7 pins down to those
vias. flow/checks/top_ir.py solves that share (make top-ir): on the trial
top it read 1.358% with the front end at a placeholder of 20 mW; on the top
built through make, with the powers of the sign-off runs (bank 35.07 mW,
front end 10.65 mW, the top's own cells 3.06 mW), 0.782% on VDD and 0.781%
on VSS. The same with three times the front end's power fails, as it must
(make top-ir-bad, 2.17%). The command's reading stays open as a tool item.
