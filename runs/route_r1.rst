=====================================
Run R1: First Routed Bank and Sign-off
=====================================

Run R1 took msix_bank from its placed database through the clock tree,
timing repair, global and detailed routing, fill, extraction and GDS, and ran
the sign-off command's timing, layout and logic groups on the result. The
stages ran as single commands at four threads while their scripts were
written, not through make, and the shift-mode hold repair was changed after
the run (commit 9a8bd38 holds the changed scripts). The figures below are
therefore those of the run, not of a rebuild from a commit.

1 Stages
========

The detailed router cleared its violations in five iterations (5,884, 591,
394, 84, 3, 0) in 51.9 minutes. Global routing had no overflow, with M3 the
fullest layer at 44.2%. Timing by stage is given in the following table, in
ps.

===========================  =============  =============  ============  ============
Stage                        Setup WNS, SS  Setup WNS, FF  Hold WNS, SS  Hold WNS, FF
===========================  =============  =============  ============  ============
After the clock tree         -113.6         +85.9          -35.2         -33.8
After func repair            +5.9           +127.8         +19.1         +7.6
Global route, after repair   +4.2           +136.0         +24.5         +7.9
===========================  =============  =============  ============  ============

The func repair took 3,307 hold buffers. The clock tree spreads the flops'
arrivals by about 100 ps across gated subtrees, so nearly every scan hop
needs a hold buffer.

2 Sign-off
==========

The sign-off command passed placement, grid, size, structure, macros,
crossings, equivalence, RTL match, parasitics, corners, exceptions,
constrained, clocks, sdc, routing, power and IR drop. Its figures were::

  setup_slack_ns=0.00824 hold_slack_ns=-0.063663 power_mw=35.068 cell_area_um2=2881.2 wire_length_um=1.3936e+05

Func-mode slack is +8.2 ps setup at SS and +3.5 ps hold at FF. Clock slew is
42.1 ps against 60 ps, and the static drop 0.31%, fed from every strap (the
feed points at the top's M6 crossings are not set yet). Two checks failed::

  fail hold/shift/SS: -0.063663 ns (at least 0), scan_in[1] to msg_addr[7]$_DFF_P_/SI; 4 of 8839 endpoints miss
  fail port_buffers: 11 ports meet logic with no buffer or pad between: disp_valid, msg_ready, rst_n, scan_in[0], scan_in[1] and 6 more

The shift-mode miss came from the flow's timing sessions. With scan_en held
at 1, OpenSTA passes no clock through a clock gate, so every gated flop was
untimed in shift mode and the scan inputs never reached hold repair. The
shift repair now leaves scan_en free; on the routed database's global route
it found five endpoints and fixed them with 15 buffers, which has not yet
been through detailed routing. The port buffers are not inserted by any stage
yet. DRC, LVS and the function group were not run.

3 Front end
===========

The front end passed the clock tree with -7.2 ps of setup at SS after
repair. After global routing its setup fell to -130.3 ps, repair stopped at
-39.9 ps on clock-gate enables in the event buffers, and the incremental
global route after repair ran 50 minutes without finishing and was stopped.
The clock gates sit a gate and a subtree ahead of their flops, and the routed
parasitics add about 120 ps there.

Picture: ``images/msix_bank_routed.png`` (fill cells shown green).
