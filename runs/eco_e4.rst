=================================================
Run E4: Revision B's Patch Found by Proof, Routed
=================================================

Run E4 made revision B's bank again from the base bank's routed database
(``build/msix_bank/6_4_eco.odb``, which run R8 rebuilt with the same MD5 sum
as run R6's), with the functional patch now derived by proof. Every step
ran through ``make eco-layout``; the route attempts of section 3 differ only
in the route mode of ``flow/scripts/eco_patch.tcl``.

1 Patch
=======

Run E3 found the changed registers by 8,192 random patterns and missed 834
of them. The patch (``flow/scripts/eco_patch.py`` with
``flow/scripts/eco_proof.py``) now compares the base and revised netlists
as one and-inverter graph, with every register output, macro output and
port a shared free variable, and sends every pair that structural hashing
does not settle to ABC's SAT engine (``&sat``); an undecided pair counts as
changed. Of 9,229 endpoints (register inputs, macro inputs and output
ports), 1,028 differ, all proven by a counterexample:

=============================================  =========
Register group                                 Endpoints
=============================================  =========
u_pba.g_group[0..63].group_bits[0..15]             1,024
credit_return[0], credit_return[1]                     2
u_decide.e7_send, u_decide.e7_pending                  2
=============================================  =========

The changed endpoints share their cause, so the patch is made at one net.
With the two new registers at their reset state (QN = 1), every changed
endpoint of the revised netlist equals the base, which pairs each changed
revised net with the base nets that equal it there. Forty-eight patterns
from z3's counterexamples make the rare conditions visible to the
simulation that finds the pairs, and each candidate substitution is judged
by proof over all endpoints. The first one mends all 1,028:

::

    substitution: base net of u_decide.cell_843/Y driven by revised u_decide.cell_846/Y
                  (AND3x1_ASAP7_75t_R): mends 1028, 0 left
    planned patch proven equal on all 9229 endpoints: 1 substituted nets, 0 endpoint cones
    cells copied 9, base gates reused 6 (2 of 2 matches by simulation proven)

The base driver's net (``_11597_``) is now driven by a copy of the revised
gate, and the old NOR2, whose output nothing else reads, is removed. The
step then writes the database's own netlist and proves it against revision
B's synthesized netlist on every endpoint that both have, scan inputs and
scan_out ports aside: 9,132 endpoints, none different. The same check fails
on the patched database against the base netlist (1,028 endpoints differ)
and on the base database against revision B's netlist (the two new flops
are missing).

The new flops are u_decide.e7_replay_near on leaf clknet_4_6_0 of the e7
clock gate and u_decide.e8_replay_sent on leaf clknet_3_6__leaf of the e8
gate, stitched into the chain after u_decide.e7_writeback and after
u_decide.e7_function[8]. Each drives its successor's SI through two of the
flow's hold buffers (BUFx2_ASAP7_75t_R): without them the second hop missed
hold by 8.35 ps at FF in a sign-off trial.

==================  =====
Cells               Count
==================  =====
Flops added             2
Logic added             9
Hold buffers added      4
Removed                 1
Moved                   0
Added and moved        15
==================  =====

2 Function
==========

The sign-off command's equivalence check passes against revision B's RTL
and netlist, and so do gate-level simulation (the mask test that failed in
run E3 included), the bench and the mutants on revision B's RTL.

3 Route
=======

Five routes were tried. The first three route only the changed nets (73 to
103 of them) and did not come clean:

- Changed nets in place (ECO_ROUTE=changed, 73 nets, four threads): 977,
  579 and 569 router markers after three rounds (37 minutes), most of them
  the markers that the router reads on any database read back from disk;
  stopped.
- Changed nets in a scratch design read from the patched DEF, every other
  net held as special wires (ECO_ROUTE=held, ``eco_route_held.py``): the
  router read 0 markers after seven rounds (222 s), and the routed wires
  were spliced into the patched database. On read-back, 12 corner-spacing
  markers between a routed and a held net were new. Routing the held
  partners too (85 and 103 nets) left 26 and 28; a keepout box on the held
  net at each marker left 22 and then 21. The sign-off command's routing
  and DRC checks confirm these: 22 corner-spacing misses and 15 M2.S.6 and
  M3.S.6 results on one such database. The router does not check
  corner-to-corner spacing against special wires.
- The whole block from a fresh global route (30 minutes at twelve threads,
  0 markers): the sign-off command passed routing, DRC, LVS, equivalence
  and the frozen items, but setup missed by 5.5 ps at SS (msg_ready into
  u_queue.u_head_gate's enable, every cell SLVT already) and eight pins
  read up to 324.6 ps of slew against 320, because the clock nets and every
  signal net took new wires.
- The whole block along the base's guides (the incremental global route's
  for the changed nets, and guides on M1 to M3 over one global-routing
  cell for two nets between side-by-side hold buffers, which that route
  left without one), with the 646 clock nets that the patch does not touch
  kept as they were: 17,210 nets in 48 minutes at twelve threads (beside
  another twelve-thread run), 0 markers. This is revision B's route.

The route of the changed nets alone therefore stays open; the last attempt
routes every signal net again.

4 Sign-off
==========

The sign-off command on revision B's bank routed along the base's guides
gives SIGNOFF PASS (msix_bank-eco.toml, run once more with --record, which
wrote its row in runs/signoff.csv):

=========================  ===================  ===================
Figure                     Base (run R8)        Revision B
=========================  ===================  ===================
Setup at SS                +1.8 ps              +4.1 ps
Hold at FF                 +3.9 ps              +3.7 ps
Cell area                  2,874.3 um2          2,875.9 um2
Wire length                140,810 um           140,310 um
Power at TT (estimate)     35.10 mW             35.10 mW
Cells added and moved      n/a                  15 of 300
=========================  ===================  ===================

Equivalence with revision B's RTL and netlist, gate-level simulation (the
mask test included), bench, mutants, coverage, routing, DRC, LVS, IR drop,
clocks and every item of [frozen] pass. The [frozen] table lists the two new
flops (new sinks of the clock tree) and the removed gate under except.

The whole route from a fresh global route, before this one, passed the same
checks but missed setup by 5.5 ps at SS (msg_ready into
u_queue.u_head_gate.u_icg's enable, every cell SLVT already) and slew on
eight pins at SS (worst 324.6 ps against 320), because the clock nets and
every signal net took new wires. That run used the script before it kept
the clock nets and the guides.

5 Open
======

- A route of the changed nets alone (requirements, section 7): every signal
  net of the bank is routed again along its guides.
- Revision B's top and the project's own checks on revision B: see the
  record of run R9.
