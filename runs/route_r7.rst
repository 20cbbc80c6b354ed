=====================================================
Run R7: Front End and Top Rebuilt from the Clock Tree
=====================================================

Run R7 rebuilt the front end and the top from the clock tree, after the
review of run R6 (design review, section 4), at commits e061e09 to 07aa88d.
The bank is run R6's, unchanged. Figures are the flow's own reports unless
they name the sign-off command; every figure that rests on an SRAM's or the
register file's typical-only view is an estimate.

1 Changes
=========

Front end, clock tree. Run R6's leaf balance brought every register leaf to
the latest (446 delay buffers), and the registers that launch clock-gate
enables then stood about 110 ps after the gates' own clock pins: setup
missed by 5.0 ps into u_dispatch.u_state.u_bypass_gate.u_icg/ENA. The leaf
balance now takes a target per level; the front end raises early leaves to
the registers' mean arrival, from which the port budgets count (78 delay
buffers to 232.9 ps at SS, placement estimate). A trial with no balance at
all (tree to global route) left capture flops of the event inputs 55 ps
before the mean and held setup to +5.3 ps after repair at global route.

Front end, margins. Setup repair keeps 20 ps in hand (run R6: +6.7 ps at
global route, -5.0 ps at sign-off), and design repair at global route a
fifth of the slew limit (see section 2).

Top. Hold repair keeps 14 ps in hand, not 8 (run R6: +7.5 ps at global
route, -1.1 ps at sign-off after routing). A trial of the top's tree and
repair with this margin against run R6's front end views put in 2,236 hold
buffers after the tree, against 1,756.

Routing threads. Detailed routing runs on a fixed count of its own, twelve
at the front end and the top (run R6: eight and four).

Flat timing. The script leaves scan_en free in shift mode: OpenSTA passes no
rising edge through a clock gate whose SE is held at 1, and runs R5 and R6
found no clk arrival at 3,962 gated registers in shift mode. Run again on
run R6's final netlists, shift mode at SS passes (hold +12.8 ps).

2 Front end
===========

First route (R7a). With the balance to the mean, setup was +19.7 ps at SS
after the tree's repair and +15.9 ps after repair at global route (96 clock
pins delayed by the useful-skew step), and detailed routing took 50 minutes
at twelve threads from 6,762 violations. After routing, the flow's
extraction read setup +15.1 ps at SS and hold +2.3 ps at FF, but nine pins
over the 320 ps slew limit, up to 346.4 ps in the sign-off command (nets
_10790_, u_dispatch.stage_source[12] and [13] among them), behind gates of
one drive step (OAI21x1, INVx1, NAND2x1).

The ECO stage then upsized six drivers to the next drive of their function
and put a BUFx4 behind the OAI21x1, 7 cells in all, and routed the 18
changed nets with the 20 nets whose wires cross the changed cells. The
router stopped in its third round on a pin it found no access point for
(DRT-1231, g_engine[1].u_buffer.entry_vector[13]/D, a net that the change
did not touch), after 1,334 and 920 markers in its first two rounds. The
stage now drops the repair in that case; see section 4.

Second route (R7b). With design repair at global route keeping a fifth of
the slew limit, the reset net's repair buffers changed, the useful-skew step
delayed 195 clock pins, and setup after repair at global route was +4.0 ps
at SS, the worst now on rst_n into g_engine[15].u_buffer.grant_pointer[2].
Detailed routing took 50 minutes from 6,782 violations. After routing, the
flow's extraction read setup +10.5 ps at SS, hold +3.5 ps at FF and no slew
over 288 ps, so the ECO stage copied the routed database.

The sign-off command gives SIGNOFF PASS (run with --record, which renewed
the front end's rows of runs/signoff.csv):

=============================  ============  ============
Figure (sign-off command)      Run R6        Run R7
=============================  ============  ============
setup, func SS                 -5.0 ps       +8.6 ps
hold, worst mode and corner    +4.9 ps       +3.5 ps
clock pin slew, TT             24.1 ps       34.3 ps
clock port skew, SS            not kept      40.6 ps (limit 55.6)
IR drop                        1.235%        1.235%
power, TT                      10.69 mW      10.29 mW
cell area                      2,769.9 um2   2,640.1 um2
die area                       4,660.7 um2   4,660.7 um2
=============================  ============  ============

3 Top
=====

The top was built from its tree against the front end's views of the first
route (R7a) and the bank's of run R6, and signed off against the front end's
final views (R7b). The two front end routes have the same boundary register
latency (190.9 ps at SS and 119.3 ps at FF, mean over 3,132 registers), and
the top's tree and repair were not run again; a build from a clean checkout
runs the top against R7b's views.

After the tree, hold repair put in 2,331 hold buffers; after global route,
setup was +20.7 ps at SS and hold +14.0 ps at FF, with no overflow. Detailed
routing took 49 minutes at twelve threads (run R6: about 100 minutes at
four) from 2,973 violations. After routing, the flow's extraction read setup
+42.2 ps at SS and hold +5.8 ps at FF, with no slew miss, so the ECO stage
copied the routed database. The log of the top's tree stage was overwritten
by a make that was stopped at once, so its balance figures are not kept.

The sign-off command (run with --record) gives SIGNOFF OPEN, with the IR
tool item as the only open check; every other check passes, levels
included (the bank's run R6 and the front end's run R7 both PASS), and the
DRC deck ran on 173 of the die's 864 windows:

=============================  =====================  =====================
Figure (sign-off command)      Run R6                 Run R7
=============================  =====================  =====================
setup, func SS                 +59.3 ps               +43.7 ps
hold, func and shift           -1.1 ps at FF          +5.8 ps at FF
worst slew                     within the limit       224.9 ps (limit 320)
clock pin slew, TT             17.3 ps (flow)         16.4 ps
clock port skew, SS            not kept               30.7 ps (limit 55.6)
IR drop (the command)          5.34% / 5.68%          5.34% / 5.68% (tool item)
power, TT, whole block         154.0 mW               153.6 mW
die area                       83,299.8 um2           83,300 um2
=============================  =====================  =====================

The worst hold path is the same shift hop as in run R6,
u_error_counters.first_parity_entry[1] into u_completion.g_queue[2].held_data[4]/SI,
now at +5.8 ps with the 14 ps margin. The worst setup path is the event
input evt_function[101] into the front end.

4 Post-route ECO
================

The router reads markers on a routed database read back from disk which its
own session did not report: drt::check_drc found 226 on run R6's routed
bank, all of one net each (151 end-of-line keep-out, 36 metal spacing, 21
corner spacing, 12 end-of-line spacing, 6 minimum width, on M2 and M3), and
a detailed route of five nets on that database, with every other net's
guides removed, held 550 in its first round and 548 in its second. With
-no_pin_access it read the same (241 markers at 30% of the first round).
Its later rounds try to clear markers on nets that have no guide, and can
stop there on a pin with no access point.

The ECO stage therefore routes the changed nets and the nets whose wires
cross a changed cell on M1, V1 or M2, strips every other net of its
guides, and judges the route by the markers that the starting database does
not have, each database read back in a session of its own. A route that
stops or leaves a new marker drops the repair whole, and the routed
database goes on as it was, so that sign-off sees the miss. Neither trial
came clean: the front end's (section 2) stopped on DRT-1231, and revision
B's bank (435 changed nets and 423 across the 213 new cells) held about
6,000 markers at 80% of its first round and was stopped. No repair of run
R7 needed the stage.

5 Own checks on the final netlists of run R7
============================================

- Flat timing: FLAT TIMING PASS in func and shift mode at SS and FF. Setup
  +5.5 ps at func SS (top ports into the front end's event inputs), hold
  +4.1 ps at FF (run R6: -4.1 ps), skew between the partitions' boundary
  registers 15.5 ps at SS and 15.1 ps at FF (budget 30 ps), the top's share
  of the reset paths 102 to 256 ps against 444.
- Scan flush: SCAN PASS, 24 chains and 21,209 flops.
- Targets: TARGETS PASS; SLVT 0.0% in the bank, 2.1% in the front end, 5.9%
  at the top, 1.0% in all.
- Four-state run: FOUR_STATE PASS, 780 cycles.
- The top's IR share (make top-ir): 0.783% on VDD and 0.782% on VSS, with
  the bank's power of run R6 (35.10 mW), the front end's of run R7
  (10.288 mW) and the top's own cells' of run R7 (2.955 mW, the sum of the
  command's power/instances.tsv without the partitions). make top-ir-bad,
  with three times the front end's power, fails at 2.095%.
- The sign-off command's IR drop of the top, tried again with signoff 1.6d:
  5.34% on VDD and 5.68% on VSS at u_bank1, the same figures; the tool item
  stands.

6 Not run or open
=================

- make signoff from a clean checkout in one go: the front end and the top
  were built through make from their trees, with the stamps of unchanged
  stages kept, and the top against the front end's first route.
- The post-route ECO's route of changed nets (section 4).
