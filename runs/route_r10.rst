==========================================================
Run R10: Both Revisions from a Clean Checkout, Release 1.0
==========================================================

Run R10 is the ``make signoff`` of both revisions of every level from a
clean checkout, and the run that release 1.0's figures come from. Commit
a89d5d0 was cloned into an empty folder, ``build/`` was linked to an empty
folder under /var/cache, and ``make -j3 signoff`` ran in it from 15:08 to
18:42 UTC (3 h 33 min wall clock, 12.1 GB peak memory, exit status 0).
Nothing was run by hand. Figures are the sign-off command's (signoff 1.6d)
unless they name another check; every figure that rests on an SRAM's or the
register file's typical-only view is an estimate.

1 Repeatability
===============

The bank's routed database (``6_4_eco.odb``) has the same MD5 sum as runs
R6 and R8 (bd5025747fb53de716c0952e9301540b), the front end's final netlist
is run R8's, and revision B's bank netlist is run E4's byte for byte
(d87bb8fa0673bd33299e788f4de48330). The top repeats run R9, which was built
from run R8's partitions with the same committed inputs: the sign-off
command's figures of both are the same (setup +16.921 ps, hold +11.633 ps,
cell area 1,363.1 um2, wire length 153,149 um), and its record check
compared all 23 figures with runs/signoff.csv and passed. The ECO stage of
each level found no miss on the extraction and kept the routed database.

Under ``make -j3`` the bank's detailed route took 86 minutes at four
threads, the front end's 71 and the top's 56 at twelve (85, 51 and 33 in
run R8), slowed by a test of the ECO stage on a copy of run R8's top that
ran beside them (section 5).
Revision B's patch and whole route took 44 minutes at twelve threads, side
by side with the top's route.

2 Sign-off command
==================

==============  ============  =========  ================  ========================================
Level           Verdict       Setup      Hold              Other
==============  ============  =========  ================  ========================================
msix_bank       SIGNOFF PASS  +1.8 ps    +3.9 ps           IR 0.38%, 35.10 mW, DRC (36 of 144
                                                           windows) and LVS clean, 29 checks
msix_frontend   SIGNOFF PASS  +8.6 ps    +3.5 ps           IR 1.23%, 10.29 mW, DRC (36 of 49
                                                           windows) and LVS clean, 29 checks
msix_top        SIGNOFF OPEN  +16.9 ps   +11.6 ps at FF    29 checks pass; open: IR (tool item,
                                                           5.34% VDD, 5.68% VSS at u_bank1); DRC
                                                           on 173 of 864 windows, LVS, levels
msix_bank-eco   SIGNOFF PASS  +4.1 ps    +3.7 ps           30 checks, equivalence with revision
                                                           B's RTL, frozen items, 15 ECO cells
                                                           of 300, 35.10 mW
msix_top-eco    SIGNOFF OPEN  +16.9 ps   +11.6 ps at FF    29 checks pass; open: IR (tool item,
                                                           the same figures); levels reads the
                                                           revision B bank's run of this run
==============  ============  =========  ================  ========================================

The die-area goals pass on every level (bank 12,710.9, front end 4,660.7,
top 83,300 um2). The block's power is 153.7 mW at TT with the sustained
workload (an estimate on the SRAMs' given powers).

The command's report lines on the top's IR drop, the tool item of
signoff/pending, tried again in this run:

::

    OPEN  ir           0 of 2 items passed, 206 s
            fail drop/VDD: 5.3354 % (at most 1.5), 37.3 mV at u_bank1 (95.366, 136.182)
            fail drop/VSS: 5.6794 % (at most 1.5), 39.8 mV at u_bank1 (96.496, 133.31)
            note: static, with ideal supplies: VDD over its 15 pin shapes on M7; VSS over its 15 pin shapes on M7

3 Own checks
============

=====================  ================================  ================================
Check                  Base revision                     Revision B
=====================  ================================  ================================
Scan flush             SCAN PASS: 24 chains, 21,209      SCAN PASS: 24 chains, 21,217
                       flops, 1,756 shift cycles         flops, 1,756 shift cycles
Flat timing            PASS in func and shift at SS and  PASS in func and shift at SS and
                       FF: setup +1.9 ps, hold +4.1 ps,  FF: setup +1.4 ps, hold +4.1 ps,
                       partition skew 14.0 ps at SS      partition skew 14.0 ps at SS
Targets                TARGETS PASS: SLVT 0.0%, 2.1%,    TARGETS PASS, the same shares
                       5.3%, 1.0% of the block;
                       channels 4.896, 9.648, 4.896 um
Top IR share           0.783% VDD, 0.782% VSS (limit     0.783% VDD, 0.782% VSS
                       1.5%)
Four-state run         PASS, 780 cycles judged           PASS, 780 cycles judged
=====================  ================================  ================================

The SLVT share of the top's cells reads 5.3% here (10,505 cells) and 5.9%
in run R8, whose top had 1,145 fewer hold buffers.

4 Hand-off
==========

``make handoff``, run after ``make signoff`` in the same folder, built
nothing (the layout targets of revision B are file targets with content
stamps from this commit on) and copied 39 files a revision in 2.5 s into
``build/handoff/base`` and ``build/handoff/eco``; ``sha256sum -c
manifest.sha256`` passed in both. The top's LEF blocks the L as two
rectangles on each layer and leaves the notch free. The hand-off script of
commit f0daf73 also copies the register, interface and integration
documents (42 files a revision); it was run on this build, not in a make
run of that commit.

5 The ECO stage on run R8's top
===============================

While this run went, the ECO stage of commit 1986148 (section 6) ran on a
copy of run R8's routed top, whose scan hop into u_completion missed hold
by 0.448 ps at FF:

::

    ECO: on the extraction, func mode has 1 hold and 0 setup misses, shift mode 1 hold misses
    ECO: hold at u_completion.g_queue[2].held_data[4]$_DFF_P_/SI: -0.448 ps extracted, 8.413 ps estimated, repaired to 27.266 ps of 12.861 estimated
    ECO: hold at u_completion.g_queue[2].held_data[4]$_DFF_P_/SI: -0.448 ps extracted, 27.266 ps estimated, repaired to 27.266 ps of 8.861 estimated
    ECO: 2 changed nets; 10019 nets routed again along their guides, 684 clock nets kept
    ECO: detailed route took 6027 s, 0 markers
    ECO: 1 cells added, 0 resized, 0 moved, 10019 nets rerouted

A session of its own then extracted the result, and the flow's timing
session read it at SS and FF: the hop's hold is +19.6 ps, the worst hold
+6.8 ps at FF and the worst setup +39.8 ps at SS, in func and in shift
mode. After the flow's final stage on the result, the sign-off command's
timing and routing groups (``signoff run signoff/msix_top.toml --only
timing,routing``, with run R8's partitions) gave SIGNOFF PARTIAL with all 9
checks run passing: setup +39.8 ps, hold +6.8 ps, the router's checker and
the wire trace clean (wire length 148,980 um). The rest of the command's
checks (DRC, LVS, IR and others) were not run on that copy. The route took 100 minutes at twelve threads under
nice 19 beside this run; the top's own route took 33 minutes in run R8. An earlier
try of the same repair with the route of the changed nets alone left 840
router markers after its first round and was stopped.

6 Commits after the run
=======================

Release 1.0 names commit a89d5d0, the commit of this run. Commit 1986148
changes only the ECO stage (eco.tcl), which every level's post-route stage
reads. Its miss lists, run on this run's routed bank, front end and top,
are empty in both modes, as the stage of a89d5d0 found, so on these
databases it copies the routed database as before; a ``make`` at that
commit in this folder reruns the ECO stage and the stages after it, which
were not run again here. Commit f0daf73 changes the hand-off script and
documents only.

7 Open
======

- The top's IR drop in the sign-off command: the tool item of
  signoff/pending for msix_top and msix_top-eco; ``make top-ir`` and ``make
  eco-checks`` stand in for the top's share.
- Revision B's route of the changed nets alone: three ways failed (runs E2
  to E4, eco_e4.rst); revision B is routed again along the base's guides
  with the untouched clock nets kept.
