=====================================================
Run R9: Top Rebuilt with Scan-Input and Setup Margins
=====================================================

Run R9 rebuilt the top from its floorplan against run R8's partitions, in a
copy of run R8's build folder, with the two changes of commit f577a2c (the
top's settings and the shift repair; the run itself used the same content
with other comments). The partitions' databases are run R8's, which the
changes leave as they are: the shift repair's second pass runs only where a
level sets a margin for scan inputs, and only the top does. It is not a run
from a clean checkout. Revision B's top was then made on this top, with
revision B's bank of run E4. Figures are the sign-off command's unless they
name another check.

1 Changes
=========

Scan inputs. After its usual hold repair, the shift repair of the top runs
a second one that sees only the flops' SI pins (every other endpoint set
false for hold in that session), with 30 ps in hand. At the tree it put in
1,145 hold buffers, at global route 30 more. Run R8's hop from
u_error_counters.first_parity_entry[1] into
u_completion.g_queue[2].held_data[4] had lost 14.5 ps of hold between
global route and sign-off, run R6's hop between the same units 8.6 ps.

Setup margin. The top's repair at the tree and at global route keeps 24 ps
of setup in hand, not the common 10. The repair after the tree came out
with the same 2,342 hold buffers as in run R8; the layout changed from the
scan-input buffers on.

2 Results
=========

The following table compares the top of runs R8 and R9.

=====================================  ==================  ==================
Figure                                 Run R8              Run R9
=====================================  ==================  ==================
Setup at SS (sign-off command)         +34.5 ps            +16.9 ps
Hold at FF (sign-off command)          -0.448 ps           +11.6 ps
Flat setup at SS                       -2.0 ps             +1.9 ps
Flat hold at FF                        -0.4 ps             +4.1 ps
Event and request ports, flat at SS    -2.0 ps             +3.9 ps
Partition skew, flat at SS             28.4 ps             14.0 ps
=====================================  ==================  ==================

Flat timing passes in both modes at SS and FF (``make flat-timing
FLAT_STAGE=6_final`` on run R8's partitions and this top). The sign-off
command on the top, run with --record, gives SIGNOFF OPEN: every check
passes (DRC on 173 of 864 windows, LVS, equivalence, levels, clocks and
electrical among them) but the IR drop, the tool item of signoff/pending
(5.34% and 5.68% at one node of a bank's supply pin, as in runs R5 to R8).
The recorded figures changed with the top: its own cells' area is 1,363.1
um2 (1,277.0 in run R8, before the 1,145 scan-input hold buffers), setup
+16.9 ps and wire length 153,150 um.

Which of the two changes moved the flat setup of the event ports was not
separated: they were made in one run.

3 Revision B's top
==================

``make eco-top-layout`` streamed this top again with revision B's bank of
run E4 and wrote the top's timing views against revision B's bank views,
and ``make eco-checks`` ran the project's own checks on revision B's levels.
The sign-off command on revision B's top (msix_top-eco.toml, with --record)
passes every check but the IR drop: setup +16.9 ps, hold +11.6 ps at FF,
DRC, LVS, equivalence and gate-level simulation with revision B's RTL, and
levels, which reads revision B's bank from its own run of run E4. The IR
drop reads 5.34% and 5.68% at u_bank1, as on the base top, and stands as
the same tool item in signoff/pending. That run, with --record, ended
SIGNOFF FAIL (28 passed; failed: ir), since the pending row of
msix_top-eco was added while it ran; a second run of the same
configuration on the same databases, with the row in place, ended SIGNOFF
OPEN (29 passed; open: ir) with the same figures. Before the bank's run
was in the build folder, the command took no power for the banks and read
2.28% at u_frontend.

The project's own checks on revision B's final databases:

=====================  =============  ==================================================
Check                  Result         Figures
=====================  =============  ==================================================
Scan flush             SCAN PASS      24 chains, 21,217 flops; chain 2 of each bank
                                      1,035 flops with the two new flops
Flat timing            PASS           func and shift at SS and FF: setup +1.4 ps, hold
                                      +4.1 ps, partition skew 14.0 ps at SS
Targets                TARGETS PASS   SLVT shares as in the base
Top IR share           PASS           0.783% on VDD, 0.782% on VSS
Four-state run         PASS           780 cycles judged, revision B's RTL
=====================  =============  ==================================================

The scan flush first failed because revision B's bank has no stitch log of
its own; the check now reads the chain lengths of the ECO's chain report
for such a level.
