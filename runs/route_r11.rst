=====================================================================
Run R11: Read Acceptance at tl_req and the Front End's Shift Budget
=====================================================================

Run R11 is the ``make signoff`` of both revisions of every level after the
read-acceptance fix of the request port (design review, row 42), the front
end's 22 ps minimum input delay in both modes (row 43) and the changes of
runs T1 to T3 (rows 37 to 41), and the run that release 1.1's figures come
from. Figures are the sign-off command's (signoff 1.6d) unless they name
another check; every figure that rests on an SRAM's or the register file's
typical-only view is an estimate.

1 How the run went
==================

A clone of main was made into an empty folder, with ``build/`` linked to an
empty folder under /var/cache. Times are UTC.

=====  =======  ==============================================================
Time   Commit   Step
=====  =======  ==============================================================
07:42  aa6fa92  the bank's layout started (make -j2 of its targets) while the
                RTL fix was written
07:49  9fe0a29  make -j3 signoff started; 9fe0a29 changes no input of the
                bank's stages, so the bank went on from its clock tree by its
                content stamps
09:32  7ef0c92  stopped and started again after the bank's post-route stage:
                the sign-off command, run by hand on the front end's first
                route, failed one hold item (section 4); the front end was
                laid out again from its floorplan
09:33  abd429d  stopped and started again with the same fix in the top's
                constraints, before the top's clock tree
11:01  1784dec  stopped and started again: the front end's post-route stage
                had begun to route all 15,628 signal nets again for one Vt
                swap (section 5)
11:34  378e942  stopped and started again: 1784dec's check found the swapped
                cell's nets without wires (section 5); from here the run went
                through without a stop
=====  =======  ==============================================================

Commits 1bbb495, b86ccbf and 9c3e79b (documents, testbench, Makefile)
change no stage input. At each start the stages whose inputs had not
changed were kept by their stamps: the bank's routed database was made
once, and revision B's bank was patched and routed again after 378e942,
since the ECO stage that writes the base bank's database changed.

The bank's routed database (``6_4_eco.odb``) has the same MD5 sum as runs
R6, R8 and R10 (bd5025747fb53de716c0952e9301540b). Under ``make -j3`` the
front end's detailed route took about 70 minutes and the top's about 55,
each at twelve threads; revision B's patch and whole route about 45.

2 Sign-off command
==================

==============  ============  =========  ================  ========================================
Level           Verdict       Setup      Hold              Other
==============  ============  =========  ================  ========================================
msix_bank       SIGNOFF PASS  +1.8 ps    +3.9 ps shift FF  the same database as run R10; IR 0.38%,
                                                           35.10 mW, 29 checks
msix_frontend   SIGNOFF PASS  +8.2 ps    +6.4 ps FF        shift hold +9.8, +9.5, +6.4 ps at SS,
                                                           TT, FF; IR 1.24%, 10.08 mW; record
                                                           renewed (section 3)
msix_top        SIGNOFF OPEN  +49.1 ps   +14.5 ps at FF    28 checks pass; open: IR (tool item,
                                                           5.34% VDD, 5.68% VSS at u_bank1); DRC
                                                           on 173 of 864 windows, LVS, levels
msix_bank-eco   SIGNOFF PASS  +4.1 ps    +3.7 ps shift FF  30 checks, equivalence with revision
                                                           B's RTL, frozen items, 15 ECO cells
                                                           of 300, 35.10 mW
msix_top-eco    SIGNOFF OPEN  +48.4 ps   +14.5 ps at FF    28 checks pass; open: IR (tool item,
                                                           the same figures); levels reads
                                                           revision B's bank's run
==============  ============  =========  ================  ========================================

The die-area goals pass on every level (bank 12,710.9, front end 4,660.7,
top 83,300 um2). Mutants: bank 30 of 30 and 20 of 20, front end 27 of 30
and 20 of 20, top 27 of 30 and 20 of 20 (the stall run's new rounds catch
the count-down mutant of design review row 45); coverage 100% of lines and
branches in the bank and the front end.

3 Records
=========

Run R10's figures in runs/signoff.csv no longer held for the front end
(power 10.06 against 10.29 mW, synthesized cells 12,509 against 12,107,
wire length 109,818 against 105,960 um in the first route). The front end
was run with ``--record`` by hand once its layout was done (SIGNOFF PASS,
20 figures written), and the top and revision B's top likewise once theirs
were (section 2), before ``make signoff`` ran the command on them; each of
the five runs of ``make signoff`` then compared its figures with the
renewed file. The hand runs of the bank and revision B's bank (both
SIGNOFF PASS) stood under build/signoff for the levels check of those top
runs.

The front end's synthesized cells grew from 12,107 to 12,509 (cell area
1,907.0 to 1,947.0 um2) with the read-acceptance fix, for one flop fewer:
the same synthesis script maps the changed request logic and the rest of
the front end differently. Its placed cells are 16,011 (16,032 in the
first route).

4 The front end's shift budget
==============================
With the minimum input delay at 22 ps in both modes, the front end's first
route of this run passed the flow's own timing at every corner, and the
sign-off command, run by hand on it beside the run, failed one item::

    FAIL  slack        35 of 36 items passed
            fail hold/shift/TT: -0.000153 ns (at least 0), scan_in[1] to disp_data[57]$_DFF_P_/SI

The flow read that hop at +5.5 ps. Both count the port budgets from the
register nearest the registers' mean clock arrival, but they chose
different registers in mode shift: 152.8 ps after the clock edge in the
flow, 147.1 ps in sign-off, at TT. The constraints held scan_en at 1 before
the budgets took the mean, and with the kit's Liberty a clock gate whose SE
pin is held at 1 passes no clock edge in OpenSTA, so the flow's mean of
mode shift left out every gated register; sign-off's copy of the Liberty
has no such condition on the gates' arcs. Read with the flow's own SPEF and
the kit's Liberty, the constraints with scan_en held after the budgets give
sign-off's register and the same -0.153 ps. The front end's and the top's
constraints were changed so (commits 7ef0c92 and abd429d), and the front end
was laid out again. Its sign-off command's shift hold is then +9.8, +9.5
and +6.4 ps at SS, TT and FF, and its functional hold +6.4 ps at FF.

The bank's constraints keep the earlier order, so that its routed database
stays as revision B's patch was derived on. Its inputs have a minimum of
0 ps, and sign-off passes its shift hold (section 2).

5 The ECO stage and a Vt swap
=============================

The front end's second route had one miss on the extraction, setup of
-3.0 ps at SS at the enable of a clock gate (u_dispatch.u_state.u_bypass_gate).
The ECO stage mended it with one Vt swap, an INVx1 from R to SL, and then,
as for any repair, began to route all 15,628 signal nets again along their
guides. The kit's Vt variants have the same size, pin shapes and
routing-layer obstructions (the 424 pairs in its LEFs differ only on their
implant layers), so the stage now keeps the wires for a repair of swaps
alone (commit 1784dec). On the front end that first version still routed
again: the repair session's incremental global route had dropped the wires
of the swapped cell's nets, and the check for wires in place found none.
Commit 378e942 makes the swaps again on 6_3_drt.odb as read from disk, in a
session of its own that fails if a net of a swapped cell has no wire::

    ECO: 1 cells swapped within their footprint on the routed database; every wire kept
    ECO: 0 cells added, 1 resized, 0 moved, 0 nets rerouted

The session kept the wires of all 16,486 nets; with an unknown instance in
its list it fails (exit 1), and the stage then routes again.

6 Flat timing
=============

``make flat-timing FLAT_STAGE=6_final`` on the final netlists and
extractions of every level (base revision):

=============  ==========  ==========  ===============  =================
Mode, corner   Setup       Hold        Partition skew   Result
=============  ==========  ==========  ===============  =================
func SS        -0.9 ps     +22.4 ps    20.7 ps          FLAT TIMING FAIL
func FF        +220.6 ps   +5.6 ps     9.8 ps           PASS
shift SS       +477.6 ps   +22.4 ps    20.7 ps          PASS
shift FF       +757.6 ps   +5.6 ps     9.8 ps           PASS
=============  ==========  ==========  ===============  =================

The miss is on two endpoints, both from the top's input port
evt_function[85] into event-buffer registers of the front end
(u_frontend/g_engine[7].u_buffer.g_entry[4].is_pf_q and g_entry[3], -0.9
and -0.6 ps; TNS -1.6 ps). Between the port buffer and the front end's pin
the top's hold repair placed five BUFx2_ASAP7_75t_R (hold14589, hold11299,
hold14590, hold10296, hold11300), 143 ps at SS, for the input hold that
the front end's view asks at that pin; inside the front end the path runs
through an OR5 and an OR4 to the flop's D. The front end alone read that
register's D at +5.5 ps after its ECO stage, and the top's sign-off times
the pin by the front end's view, so no level's own check sees the miss.
Nothing was mended in this run.

On the 1,756 nets that cross a level boundary no pin is over a slew,
capacitance or fanout limit at SS or FF, against 236 pins over 320 ps at SS
and 184 at FF on run R10's netlists (the worst 793.7 ps in u_bank3).

Revision B (``make eco-checks``): setup -1.4 ps at SS in func mode (TNS
-3.1 ps; the same crossing, top ports into the front end), PASS at func FF
and in shift at SS and FF, hold +5.6 ps.

7 Own checks
============

=====================  ================================  ================================
Check                  Base revision                     Revision B
=====================  ================================  ================================
Scan flush             SCAN PASS: 24 chains, 21,208      SCAN PASS: 24 chains, 21,216
                       flops, 1,756 shift cycles         flops, 1,756 shift cycles
Flat timing            FAIL: func SS setup -0.9 ps;      FAIL: func SS setup -1.4 ps;
                       PASS at func FF and in shift      PASS at func FF and in shift
Targets                TARGETS PASS: SLVT 0.0%, 2.3%,    TARGETS PASS: the same shares,
                       7.9%, 1.4% of the block;
                       utilization at RTL freeze 50.5%   bank 50.6%
                       and 47.3%; channels 4.896,
                       9.648, 4.896 um
Top IR share           0.783% VDD, 0.782% VSS (limit     0.783% VDD, 0.782% VSS
                       1.5%)
Four-state run         PASS, 780 cycles judged           PASS, 780 cycles judged
=====================  ================================  ================================

The top's IR share was solved with the partitions' powers of runs R6 and
R7 (35.10 and 10.288 mW, the Makefile's figures) and the top's own cells'
of run T3 (3.082 mW); run R11's front end draws 10.08 mW, so the share errs
high. The whole block has 98,224 cells in the final databases (banks
counted four times).

8 Hand-off
==========

``make handoff``, run after ``make signoff`` in the same folder at commit
797b776 (documents and records only after 378e942), built nothing and
copied 60 files a revision into ``build/handoff/base`` and
``build/handoff/eco`` in 3 minutes; ``sha256sum -c manifest.sha256`` passed
in both. Each level's SDC of each mode and corner, read in a bare OpenSTA
session with the hand-off Liberty, netlist and SPEF, gave the flow's final
worst setup and hold slack to 0.0 ps in all 72 comparisons (36 a
revision), for example the front end's shift hold at FF, +6.8 ps in both.

9 Function and CI
=================

The testbench's twelve runs pass on the RTL of both revisions in the
sign-off command's bench, mutant and coverage checks. The credits run ends
with the case of design review row 42: eight table reads offered back to
back with tl_cpl_ready low, of which four transfer at tl_req, then one more
for each completion released (a counted ready pattern), and two table
writes accepted with four reads outstanding; and every run checks each read
transfer against the reads without a completion. On the RTL of commit
aa6fa92 the credits run fails, first on that check ("read accepted at
tl_req while 4 reads had no completion") and, with it taken out, on the
case ("6 of 8 reads transferred at tl_req while tl_cpl_ready was low,
expected 4"). The stall run's 24 rounds of design review row 45 fail on
copies of the RTL with the count-down inverted for bank 0 of buffer entry 1
or 2 ("round 4: 1 of 2 completions left"); the twelve runs take 32.6 s in
all on Verilator.

``make check`` runs revision B's function checks beside the base's
(``bench-both``, which fails when either does, seen with an unknown check
name). CI in a clean clone with an empty HOME passed at commit c6b30fd on
an otherwise idle machine in 11.9 minutes, within the 20-minute aim; beside
this run's layout it took 27 minutes at commit 8033629 (at nice 5), and
16.8 and 17.6 minutes at two earlier commits with the two groups side by
side and in series.

10 Open
=======

- Flat timing: setup -0.9 ps at SS in func mode (-1.4 ps in revision B) on
  two front-end registers reached from the top's port evt_function[85]
  (section 6); not mended in this run.
- The top's IR drop in the sign-off command: the tool item of
  signoff/pending for msix_top and msix_top-eco, tried again here with the
  same figures; ``make top-ir`` and ``make eco-checks`` stand in for the
  top's share.
- Revision B's route of the changed nets alone: three ways failed (runs E2
  to E4); revision B is routed again along the base's guides with the
  untouched clock nets kept (12,246 nets).
- The bank's constraints hold scan_en before the port budgets take the
  mean clock arrival (section 4).

The layout pictures images/msix_top_routed.png and
images/msix_frontend_routed.png are this run's.
