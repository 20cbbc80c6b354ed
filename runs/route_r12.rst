=====================================================================
Run R12: The Top's Setup Margin at the Partitions' Clock Pins
=====================================================================

Run R12 is the ``make signoff`` of both revisions of every level after the
top's constraints took 60 ps of setup margin at the partitions' clock pins
(design review, row 47), and the run that release 1.2's figures come from.
Only the top was laid out again; the bank, revision B's bank and the front
end are run R11's databases. Figures are the sign-off command's (signoff
1.6d) unless they name another check; every figure that rests on an SRAM's
or the register file's typical-only view is an estimate.

1 How the run went
==================

A clone of main at commit f9c7706 was made, with ``build/`` linked to a
copy of run R11's build folder under /var/cache. Times are UTC.

=====  =======  ==============================================================
Time   Commit   Step
=====  =======  ==============================================================
16:08  f9c7706  make -j3 signoff started; only the top's stamps had changed
                (its constraints are an input of every stage from the
                floorplan on), so the top was laid out again from its
                floorplan and the other levels were kept
16:15           the top's global route and repair done
16:18  36d3184  pulled into the clone: the flat timing script's list of
                hold-delayed crossings (no stage input changed)
17:22           the top's detailed route done, 0 markers
18:59           the top's post-route ECO stage done (section 5)
19:03           revision B's top streamed with revision B's bank; the
                sign-off command started on the partitions
19:29           the sign-off command started on both tops
20:10           both tops' sign-off runs done; the own checks went on
20:31           make signoff done (exit 0)
=====  =======  ==============================================================

Beside the run, the sign-off command was run by hand with ``--record`` on
the top and on revision B's top from 19:10, once their layouts were done,
to renew their rows of runs/signoff.csv (section 3).

The top's detailed route took 67 minutes at twelve threads and its
post-route ECO stage 97 minutes (section 5). No stage of the bank, the
front end or revision B's bank ran: the bank's routed database has the same
MD5 sum as in runs R6, R8, R10 and R11 (bd5025747fb53de716c0952e9301540b),
and the front end's final database the same as in run R11
(9d9f1abab37574bc7ab7a24c89af6bbf).

2 Sign-off command
==================

==============  ============  =========  ================  ========================================
Level           Verdict       Setup      Hold              Other
==============  ============  =========  ================  ========================================
msix_bank       SIGNOFF PASS  +1.8 ps    +3.9 ps shift FF  run R11's database; IR 0.38%,
                                                           35.10 mW, 29 checks
msix_frontend   SIGNOFF PASS  +8.2 ps    +6.4 ps FF        run R11's database; IR 1.24%,
                                                           10.08 mW, 29 checks
msix_top        SIGNOFF OPEN  +31.0 ps   +10.6 ps at FF    29 checks pass, the record among them;
                                                           open: IR (tool item, 5.34% VDD, 5.68%
                                                           VSS at u_bank1); DRC on 173 of 864
                                                           windows, LVS, levels
msix_bank-eco   SIGNOFF PASS  +4.1 ps    +3.7 ps shift FF  run R11's database; 30 checks,
                                                           equivalence with revision B's RTL,
                                                           frozen items, 35.10 mW
msix_top-eco    SIGNOFF OPEN  +31.0 ps   +10.6 ps at FF    29 checks pass; open: IR (tool item,
                                                           the same figures); levels reads
                                                           revision B's bank's run
==============  ============  =========  ================  ========================================

The top's setup slack is read with the 93 ps of setup uncertainty at the
partitions' clock pins; its worst path, from the port tl_cpl_ready into the
enable of u_completion's head clock gate, does not end at a partition. At
SS the top reads +31.0 ps in func mode, +387.8 ps in shift mode, hold
+25.1 ps; at FF setup +207.4 ps, hold +10.6 ps in both modes. The die-area
goals pass on every level (bank 12,710.9, front end 4,660.7, top 83,300
um2). Mutants: bank 30 of 30 and 20 of 20, front end 27 of 30 and 20 of 20,
top 27 of 30 and 20 of 20 in both revisions; coverage 100% of lines and
branches in the bank and the front end, 99.65% and 99.00% in the top.

3 Records
=========

The top's figures in runs/signoff.csv no longer held after its new layout
(setup slack +31.0 against +49.1 ps, cell area 1,631.5 against
1,546.0 um2, wire length 163,598 against 156,141 um, power 154.57 against
153.74 mW). The top and revision B's top were run with ``--record`` by hand
from 19:10, once their layouts were done (both SIGNOFF OPEN on the IR tool
item alone, 21 figures written each), and ``make signoff``'s own runs of
both tops, which started at 19:29, then compared their figures with the
renewed file and passed the record check. The bank's, revision B's bank's
and the front end's runs compared with run R11's rows and passed.

4 The top's new layout
======================

The top's constraints now keep 60 ps of setup margin at every partition's
clock pin (design review, row 47). The margin changes no constraint that
sign-off's sdc check compares with the specification, which it passed with
21 of 21 items on run R11's top before the run; it tightens only: on run
R11's top it read setup -8.5 ps at SS, with hold and both modes at FF
unchanged.

With the margin, the top's repair kept its 24 ps of setup in hand against
a tighter target on the crossings, and put fewer hold buffers on them:

===============================================  ===========  ===========
Repair                                           Run R11      Run R12
===============================================  ===========  ===========
after the clock tree (all ends)                  755          764
after global route (all ends)                    50           12
after global route (partition inputs, 30 ps)     573 for 388  242 for 287
                                                 ends         ends
hold buffers in the final top                    3,498        3,229
===============================================  ===========  ===========

After global route the top read setup +19.4 ps at SS (with the margin) and
hold +13.6 ps at FF; after detailed routing +30.4 ps and -0.4 ps at FF
(section 5). The top's own cells grew from 1,546.0 to 1,631.5 um2 and 12,849
to 12,975 placed cells, its SLVT share from 7.9% to 9.7% of its cells, and
its clock power from 2.04 to 2.95 mW; the cause of the clock power's rise
was not separated.

5 The post-route ECO stage
==========================

On the extraction of the routed top, func mode had one hold miss, -0.402 ps
at FF at parity_status_entry[9]$_SDFFE_PN0P_/D, a register of the top that
global route had estimated at +9.2 ps. The ECO stage put two hold buffers
on it and, as for any repair that is not a Vt swap, routed the top's 13,366
signal nets again along their guides with its 968 clock nets kept
(5,765 s, 0 markers after 64 rounds)::

    ECO: 2 cells added, 0 resized, 0 moved, 13366 nets rerouted

The routed top then read setup +31.0 ps at SS and hold +10.6 ps at FF in
the flow and in the sign-off command alike.

6 Flat timing
=============

``make flat-timing FLAT_STAGE=6_final`` on the final netlists and
extractions of every level:

=============  ==========  ==========  ===============  =================
Mode, corner   Setup       Hold        Partition skew   Result
=============  ==========  ==========  ===============  =================
func SS        +7.8 ps     +22.4 ps    13.7 ps          PASS
func FF        +246.6 ps   +5.6 ps     14.1 ps          PASS
shift SS       +387.8 ps   +22.4 ps    13.7 ps          PASS
shift FF       +712.2 ps   +5.6 ps     14.1 ps          PASS
=============  ==========  ==========  ===============  =================

The crossings, setup and hold at SS in func mode (run R11 in brackets):

=============  ==================================================  ===================  ==================
Crossing       Description                                         Setup                Hold
=============  ==================================================  ===================  ==================
msg_ready      banks <-> merge, msg_ready loop                     +138.2 (+93.4) ps    +211.5 ps
disp           front end -> banks                                  +347.5 (+353.1) ps   +190.9 ps
credit         banks -> front end                                  +337.0 (+297.1) ps   +193.7 ps
bank_top       banks -> top                                        +106.0 (+45.0) ps    +118.0 ps
frontend_top   front end -> top                                    +164.5 (+168.9) ps   +66.6 ps
top_partition  top -> partitions, rst_n credit_cpl err_inject_req  +299.3 (+333.3) ps   +126.8 ps
ports          top ports <-> front end, evt\_ tl_req\_             +59.0 (-0.9) ps      +27.8 ps
=============  ==================================================  ===================  ==================

The new list of hold-delayed crossings (hold_crossings.rpt) has 374
partition inputs behind hold buffers of the top (run R11: 389). They carry
one to four of them (33, 227, 112 and 2 inputs), against up to five in run
R11 (8, 23, 91, 199 and 68 inputs with one to five). The worst in setup is
u_frontend/evt_function[79], +59.0 ps at SS behind two buffers (62.7 ps);
at FF the crossings' hold is at least +9.4 ps (u_frontend/evt_function[2]).
On run R11's final netlists the same sessions fail at func SS::

    FAIL hold crossings: setup -0.9 ps at u_frontend/evt_function[85] behind 5 hold buffers of the top (142.9 ps)

The worst setup path of the design is now inside the top, from the port
tl_cpl_ready into the enable of u_completion's head clock gate: +7.8 ps
flat, +31.0 ps in the top's own timing (design review, row 48). On the
1,756 nets that cross a level boundary no pin is over a slew, capacitance
or fanout limit at SS or FF.

Revision B (``make eco-checks``): PASS in func and shift at SS and FF;
setup +7.8 ps at SS in func mode on the same path, hold +4.8 ps at FF,
partition skew 14.5 ps at SS; the same 374 hold-delayed crossings, the
worst at +59.0 ps (run R11: -1.4 ps, TNS -3.1 ps).

7 Own checks
============

=====================  ================================  ================================
Check                  Base revision                     Revision B
=====================  ================================  ================================
Scan flush             SCAN PASS: 24 chains, 21,208      SCAN PASS: 24 chains, 21,216
                       flops, 1,756 shift cycles         flops, 1,756 shift cycles
Flat timing            PASS in func and shift at SS      PASS in func and shift at SS
                       and FF; setup +7.8 ps             and FF; setup +7.8 ps
Targets                TARGETS PASS: SLVT 0.0%, 2.3%,    TARGETS PASS
                       9.7%, 1.7% of the block;
                       utilization at RTL freeze 50.5%
                       and 47.3%; channels 4.896,
                       9.648, 4.896 um
Top IR share           0.783% VDD, 0.782% VSS (limit     0.783% VDD, 0.782% VSS
                       1.5%)
Four-state run         PASS, 780 cycles judged           PASS, 780 cycles judged
=====================  ================================  ================================

``make signoff`` solved the top's IR share with the Makefile's powers:
the partitions' of runs R6 and R7 (35.10 and 10.288 mW) and the top's own
cells' of run T3 (3.082 mW). Run R12's top draws 4.095 mW in its own cells
(the sum of the sign-off command's power/instances.tsv, against 3.273 mW in
run R11) and its front end 10.079 mW. Solved again by hand with those
figures (flow/checks/top_ir.py on the same databases), the share is the
same, 0.783% on VDD and 0.782% on VSS, at the same nodes beside the
partitions' feeds. The whole block has 98,350 cells in the final databases
(banks counted four times).

8 Hand-off
==========

``make handoff``, run after ``make signoff`` in the same folder at commit
36d3184, built nothing and copied 60 files a revision into
``build/handoff/base`` and ``build/handoff/eco`` in about 5 minutes;
``sha256sum -c manifest.sha256`` passed in both. Each level's SDC of each
mode and corner, read in a bare OpenSTA session with the hand-off Liberty,
netlist and SPEF, gave the flow's final worst setup and hold slack to
0.0 ps in all 72 comparisons (36 a revision), for example the top's func
setup at SS, +31.0 ps in both. The top's SDC carries the setup uncertainty
of 93 ps on each of the five partition clock pins and 8 ps of hold there.

9 Open
======

- The sign-off command's IR drop of the top, the tool item of
  signoff/pending for msix_top and msix_top-eco, tried again here with the
  same figures; ``make top-ir`` and ``make eco-checks`` stand in for the
  top's share.
- The post-route ECO stage routes every signal net again for any repair
  that is not a Vt swap (13,366 nets on the top here); revision B's bank is
  routed again along the base's guides (12,246 nets, run R11).
- The bank's constraints hold scan_en before the port budgets take the
  mean clock arrival (run R11, section 4).
- Paths from the top's ports into the top's own registers keep no margin
  for flat timing's later mean clock arrival (design review, row 48).
