=====================================================
Run E3: Revision B's Bank Routed Whole, Not Equivalent
=====================================================

Revision B's bank was made again from the base bank's routed database of
run R6 (``build/msix_bank/6_4_eco.odb``, before fill) with
``flow/scripts/eco_patch.tcl`` at commit be58350, as ``make eco-layout``
runs it: the functional patch of run E2 unchanged, then a route of the
whole block (ECO_ROUTE=whole), the final stage, the GDS and the timing
views, in ``build/msix_bank-eco``. The patch step, route and final steps
were run by hand with the commands of the make target, because the target
was written while the route ran.

1 Route of the changed nets
===========================

Two more attempts to route the changed nets alone were made in run R7 (see
runs/route_r7.rst, section 4), after the cause of the router's markers on a
database read back from disk was found:

- the 435 changed nets with every other net's guides removed: about 5,200
  markers at 80% of the first round, stopped;
- the same with the 423 nets whose wires cross the 213 new cells on M1, V1
  or M2: about 6,000 markers at 80% of the first round, stopped.

With run E2's attempt (changed nets, all guides kept: 1,170 markers after
two rounds), three attempts have missed the route of the changed nets
alone, and the item stays open with what limits it: new cells stand under
wires that the router may not move, and the router's later rounds work on
markers of nets without guides.

2 Whole route
=============

Every wire was removed and the block was routed again globally and in
detail at twelve threads. A first whole route (with the incremental global
route's guides) ended with no marker but one net open, ``eco_cell_59_y``, a
two-pin net of the patch that the incremental global route had given no
guide; the stage now routes the whole block globally again first. The
second route took 46 minutes, from 6,836 markers after its first round to
none (total wire length 163,858 um).

The stage's own comparison with the base (``reports/6_4_eco_frozen.rpt``):

=========================  ==========
Figure                     Value
=========================  ==========
Cells added                213
Cells removed              203
Cells moved                0
Cells resized              0
Added and moved            213 of 300
Clock tree cells           unchanged
Macros                     unchanged
Pins                       unchanged
Supply wires               unchanged
Nets rerouted              17,852 (every signal net)
=========================  ==========

3 Sign-off
==========

The sign-off command on revision B's bank (msix_bank-eco.toml, run without
--record) gives SIGNOFF FAIL. What passes and what fails:

- Passes: the goal of at most 300 cells added and moved (213), the outline
  goal, routing (no open, short or rule violation, nothing above M5), DRC
  and LVS, IR drop (0.366% and 0.382%), power (35.12 mW at TT, an estimate),
  clocks (clock pin slew 55.6 ps at TT against 60, port skew 31.4 ps at SS),
  the bench and mutants on revision B's RTL, and in [frozen] the pins, pin
  order, ports and outline.
- Frozen: clock_tree lists exactly the two new flops
  (u_decide.e7_replay_near, u_decide.e8_replay_sent), and placement exactly
  the 203 removed cells, as intended; neither is listed under except yet,
  because the set of removed cells follows the patch, which must change.
- Equivalence fails: 834 of 4,136 registers' next states differ from
  revision B's synthesized netlist (credit_return[0] and [1] and the PBA
  group bits among them), and 833 from the RTL; the gate-level simulation
  of the final netlist fails the mask test. Run E2's patch matched its
  cones by structure and then by 8,192 random patterns, and a match by
  simulation is not a proof: the patch is incomplete. The registers that
  differ are, in each of the 64 PBA groups, the 13 group bits that the patch
  left alone (bits 0 to 2, 4 to 12 and 15), and credit_return[0] and [1];
  the 192 group bits that it patched (bits 3, 13 and 14) prove equal, while
  credit_return[0], patched too, does not. Since the cones of the bits left
  alone are the base's, unchanged,
  revision B changes those registers too, under conditions that the 8,192
  random patterns did not reach: the changed registers were found by
  simulation, and every PBA bit's next state follows the changed decide
  terms.
- Timing fails: setup -504 ps at SS, from u_pba.clear, which now drives 192
  new OA21 gates with no buffer (the patch copies no buffer of revision B
  and no repair runs after it): 410 pins over the slew limit, up to 2.4 ns,
  and three over the capacitance limit. Hold misses by 2.8 ps at FF on a
  shift hop in u_queue, which the whole route moved.
- Record has no row for msix_bank-eco, since the run did not pass.

4 Open
======

- The functional patch: find the changed registers by proof, not by
  random simulation, and patch at the changed internal nets that the PBA
  bits share (the decide stage's terms), not by a copy of each register's
  cone, which for all 1,024 PBA bits would exceed the 300-cell goal.
- Repair after the patch (buffering of u_pba.clear and of the other new
  nets, and setup and hold), counted in the 300-cell goal.
- The except list of [frozen], from the final patch's removed cells.
- Revision B's top: ``make eco-top-layout`` streamed the base top with
  revision B's bank; its sign-off run was stopped, since its bank is not
  equivalent.
