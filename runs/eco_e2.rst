==============================================
Run E2: ECO Revision B on the Routed Bank
==============================================

Revision B's bank was made from the base bank's routed database of run R6
(``6_4_eco.odb``, before fill) by the stage ``flow/scripts/eco_patch.tcl``,
which drives ``flow/scripts/eco_patch.py``. The netlist of revision B came
from ``make eco-synth``. Every file of the run was a copy in a build folder
of its own, and the base flow's scripts and databases were not changed.

1 Functional patch
==================

The two synthesized netlists are compared at every flop D pin, clock gate
enable, macro input and output port. A cone is first compared by structure
(cell types and pins back to registers, macro pins and ports, named by those
sources). The structural comparison marked 1,193 registers, because ABC
maps the decide cone afresh and its restructuring reaches far from the
change. Cones that differ in structure are then compared by function, by
simulating both netlists with 8,192 random patterns, in which every source
takes the same words in both netlists by name. Matched by structure alone,
the patch copied 1,712 cells (buffers included). With the simulation, and
without revision B's buffers, it copies 211.

The registers that differ by function are given in the following table.

====================================  =========  ===================
Registers                             Count      Kind
====================================  =========  ===================
``u_decide.e7_send``                  1          changed
``u_decide.e7_pending``               1          changed
``credit_return[0]``                  1          changed
``u_pba`` group bits (3 per group)    192        changed
``u_decide.e7_replay_near``           1          new
``u_decide.e8_replay_sent``           1          new
====================================  =========  ===================

A node of revision B is taken from the database where the base netlist has
a gate of the same structure or of the same simulated function, found by its
instance name and kept only if its function survived repair. A constant
word never matches, because a wide compare reads as constant under random
patterns. Buffers of revision B are not copied. The other cells are created
with the prefix ``eco_`` and new nets, and the changed D pins are moved to
the new cones. The sweep then removes, from the old D nets backwards, every
logic cell whose outputs drive nothing. Flops, macros, clock cells and ports
are never removed.

Note that a match by simulation is not a proof. The sign-off command's
equivalence check against revision B's RTL was not run.

2 New flops, clock and scan
===========================

The new flops are ``SDFHx1_ASAP7_75t_L`` with revision B's register names.
Each takes the nearest clock leaf under the same clock gate as in revision
B's netlist, and the scan enable net of the flop that it follows in its
chain. The leaves taken are given in the following table.

=============================  ==========================================  ==========
Flop                           Clock leaf net                              Candidates
=============================  ==========================================  ==========
``e7_replay_near``             ``clknet_4_6_0_u_decide.e7_clk``            16
``e8_replay_sent``             ``clknet_3_6__leaf_u_decide.e8_clk``        8
=============================  ==========================================  ==========

Both flops went into chain 2 after ``u_decide.e7_writeback``, at positions
460 and 461, with each link from QN to SI as the chains are stitched. Chain 2
grows from 1,033 to 1,035 flops, and because two inversions are added, its
polarity from scan_in to scan_out is unchanged. The order of every chain
before and after is written to ``reports/base_scan_chains.rpt`` and
``reports/eco_scan_chains.rpt``.

3 Placement
===========

The new cells are placed at the mean location of the cells on their nets,
clamped into the decide fence, and joined to its group. ``eco_legalize``
then legalized them with every other cell locked. The figures against the
base database are given in the following table.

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
Power grid wire counts     unchanged
=========================  ==========

Of the added cells, 194 are OA21 gates, and 192 of them feed one changed PBA
bit each. Each of those replaces an OA21 that the sweep removed beside its
PBA flop, up to 76 um from the fence. The fence is what the requirements
reserve for the change, but 197 of the 407 connections from a new cell to
its loads are longer than 20 um. Timing was not analysed.

The frozen comparison was seen to fail on a copy in which one clock gate
(``u_decide.u_cpl_gate.u_icg``) was moved by one site::

  clock u_decide.u_cpl_gate.u_icg: ('ICGx2_ASAP7_75t_R', [45792, 94500], 'MX') -> ('ICGx2_ASAP7_75t_R', [46332, 94500], 'MX')
  [ERROR] clock changed

4 Routing
=========

The stage started an incremental global route, destroyed the wires of the
435 nets that the patch touched, and routed them again with
``eco_detailed_route`` on M2 to M5. The route did not come clean in the time
of the run. The router's markers after each round are given in the
following table, with a route of the unchanged base database, read from
disk in the same way, for comparison.

==========================  ===========  ===========  ===============
Run                         Round 0      Round 1      Time per round
==========================  ===========  ===========  ===============
Base, nothing changed       548          stopped      22 min
Revision B, 435 nets        5,054        1,170        21 and 22 min
==========================  ===========  ===========  ===============

The base route shows the known fault on its own. With nothing changed, the
first round leaves 548 markers, all metal spacing, on M1 (142), M2 (405)
and M3 (1), so these markers come from reading the routed database and not
from the change. Revision B keeps the same kind after its second round::

  Viol/Layer          M1     M2     M3     V3     M4     V4     M5
  Metal Spacing      143    424     34      0     16      0      4
  Min Area           198      0      0      0      0      0      0
  Short                1     64     48      0     12      1      8
  eolKeepOut           0     84     27      0     39      0      3

The markers of the change itself (shorts, end-of-line keep-outs and cut
spacing on M2 to M5) fell from about 4,500 to about 400 between the two
rounds, and would be expected to clear in a few more. The M1 and M2 spacing
markers did not fall, and the M1 minimum-area markers are new in the second
round. The total wire length is 164,646 um against 140,807 um for the base,
and most of the difference comes from the 192 PBA gates that now sit in the
fence.

The stage asks for two rounds, but the router ran a third, and the stage
was stopped during it for time. No routed database of revision B was
written. The placed database with the changed nets unrouted is
``msix_bank-eco/6_4_2_placed.odb``.

5 Not done
==========

- The route of the changed nets is not clean, and the cause of the M1 and
  M2 spacing markers on a database read from disk is not found. Routing
  with ``-no_pin_access`` and a DEF round trip were not tried.
- The equivalence check against revision B's RTL was not run. The patch
  rests on functional matching by random simulation.
- Timing, antennas and the scan flush were not run on the patched database.
- The PBA gates would be better patched in place, by reconnecting each
  removed OA21's own instance, which would leave about 20 cells added and
  none of the long wires. That was not tried.
