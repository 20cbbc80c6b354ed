====================================================
Run E1: ECO Revision B, Specification and Function
====================================================

Revision B merges an event into an unmask replay of the same vector that sent
one or two slots before it (interface specification, section 11). This run
covers its RTL patch, its synthesis beside the base bank, both Murphi
pipeline models, the reference model and the function checks of the sign-off
command on both revisions. It was made on the working tree over commit
a556b9a, with the files of this change not yet committed. The layout of
revision B does not exist yet.

1 RTL change
============

The patch ``eco/msix_bank_decide.patch`` touches only the decide stage. Two
flops are added, one for each forwarding stage. The decide register's flop is
set by a replay that sends, and also by an op whose own stage one held such a
replay, because stage two is not used when stage one matches. Stage two's
flop takes the replay itself, which the decide register's send bit tells
apart, since an op right after a sent replay never sends. An event that
would send drops out of the credited send term when the stage it forwards
from carries the flag, and its credit returns at decide through the existing
unsent-credit term.

``make eco-rtl`` copies rtl/ under the build folder and applies the patch
with no fuzz, and stops if a hunk fails or was already applied. Both were
tried with a stale copy of the patch and with the patch given twice:

::

  Hunk #1 FAILED at 129.
  1 out of 4 hunks FAILED -- saving rejects to file rtl/bank/msix_bank_decide.sv.rej
  make: *** [Makefile:200: build/h_eco/badpatch/eco/patched] Error 1

2 Synthesis
===========

``make eco-synth`` runs the base bank's synthesis script on the patched copy.
The base bank was synthesized again in the same session by
``make msix_bank-synth``, and its netlist equals the main build's byte for
byte. The figures are given in the following table.

==============================  ==========  ==========  ==========
Figure                          Base        Revision B  Difference
==============================  ==========  ==========  ==========
Standard cells                  13,004      13,017      +13
Cells without buffers and ties  11,887      11,895      +8
Buffers                         1,116       1,121       +5
Flops                           4,134       4,136       +2
Cells of u_decide               1,166       1,179       +13
Cell area                       2,085.8     2,087.5     +1.7 um2
==============================  ==========  ==========  ==========

The change is 11 logic cells and 2 flops, below the estimate of about 60
gates. Every added cell lies in u_decide, but ABC maps that cone afresh, and
29 cell types change their counts in both directions, so the physical ECO
will see more cells changed than added.

3 Models
========

``make model`` now checks ``pipeline.m`` as written and a copy with ECO set.
The runs are given in the following table, on a machine loaded by other
builds.

=============  ============  ==========  ======  ========
Model          States        Rules       Time    Result
=============  ============  ==========  ======  ========
messages       1,246,447     7,326,981   34 s    no error
pipeline       3,648,269     8,675,267   80 s    no error
pipeline_eco   3,667,925     8,720,604   84 s    no error
=============  ============  ==========  ======  ========

The base pipeline model explores the same states as before the revision
parameter was added. ``make model`` also ran the seeded bugs, and all 11 were
caught, the two new ones with four-step traces (scenarios 2.10 and 2.11 of
the model findings). The reference model's 94 tests pass, and three copies
broken in the ECO rule each failed 3 to 5 of them.

4 Testbench
===========

The bench takes ``+revision=eco``, and the base expectations hold without it.
The mask run now has, in every bank, a replay and an event of one vector for
each offset that reaches distances -2 to 4 after an unmasking write and after
a sweep replay, two events in the window after one replay, and a stalled
stream that counts the bank's credits. Each offset first runs with an event
for another entry of the same bank, whose message gives the slot distance. The
distances reached are the following, the same in every bank::

  vector 2064, unmasking write: slot distances reached 1 2 4 -2 -1
  vector 2064, sweep replay: slot distances reached 1 2 3 4 5 -2 -1

A table write keeps distance 3 from its own bank, which the run checks. The
base revision gives two messages at every positive distance and revision B one
at distances 1 and 2. The mask run grew from about 19,000 to 52,655 cycles,
against its watchdog of 80,000.

The following table gives the sign-off command's function checks (lock,
design, bench, coverage, mutants) for each configuration.

=============  =====  ===================  ==================  =======
Configuration  Bench  Lines, branches      Mutants caught      Verdict
=============  =====  ===================  ==================  =======
msix_bank      15/15  100%, 100%           30/30, 20/20        PARTIAL
msix_frontend  15/15  100%, 100%           27/30, 20/20        PARTIAL
msix_top       16/16  99.65%, 99.00%       27/30, 20/20        PARTIAL
msix_bank-eco  15/15  100%, 100%           30/30, 20/20        PARTIAL
msix_top-eco   16/16  99.65%, 99.00%       27/30, 20/20        PARTIAL
=============  =====  ===================  ==================  =======

PARTIAL is the verdict of a run limited by ``--only``, and every check that
ran passed. On revision B the workload gives 1.000 message per cycle, the
latency run 10 cycles, one bank 1.000 message per cycle and the mixed run
0.972 at a request share of 0.028, as on the base revision. The top's draw on
revision B put one mutant in the new window term, and it was caught.

Three hand-made faults in copies of the patched RTL were run through the mask
run with revision B's expectations, and each failed it: no credit return for a
merged event (the bank took 24 to 26 events against 30 while tl_msg was
stalled), no stage-two term, and no flag carried through stage one. The base
RTL fails the mask run with revision B's expectations, and the patched RTL
fails it with the base's.

5 Not done
==========

The layout checks of ``msix_bank-eco`` and ``msix_top-eco`` were not run.
Their files point to ``build/msix_bank-eco`` and ``build/msix_top-eco``, which
the physical ECO will write. Gate simulation, equivalence and the [frozen]
table wait for it too. The design specification still gives revision B a new
ID value in sections 1 and 14, and the integration notes in section 9, while
the interface and register specifications now state that the ring reads the
same in both revisions.
