=====================================================================
Runs T1 to T3: the Top with Boundary Buffers on Run R10's Partitions
=====================================================================

Runs T1 to T3 built the top again against run R10's routed partitions,
whose databases did not change, to try the port limits of the partitions'
timing views and the top's boundary buffers before a clean run. Each ran
through ``make`` in a copy of run R10's build folder, with the partitions'
stages held by ``make -o``; the partitions' views were written again by the
new views script. Detailed routing ran at twelve threads.

1 Cause
=======

Flat timing of run R10's final netlists, now with its judgement of the
nets between levels, fails in all four mode and corner sessions:

.. code-block:: text

   FAIL electrical: pins over their limits on boundary nets, slew 236 (worst u_bank3/portbuf_in_2713/A 793.7 ps, limit 320.0 ps)
   FLAT TIMING FAIL

(236 pins at SS and 184 at FF in both modes; 223 bank input buffers on
disp\_ nets, 12 on scan_in nets and one on a credit\_ net at func SS.) In
run R10 the front end's disp\_ outputs each drove one top buffer, which
drove all four banks across the die. The top's own sign-off read no miss,
since the partitions' timing models carried no limit on their ports.

2 Run T1
========

Commit be2869c's views carry max_transition 320 ps on every partition
input and max_capacitance 4 fF on every output, and the top's repair after
placement drove 447 partition inputs from a BUFx4_ASAP7_75t_R of its own
beside the pin (432 bank inputs, 15 front-end inputs). repair_design then
found 24 slew and 377 capacitance misses and inserted 1,036 buffers in 383
nets, the disp\_ repeater trees among them. Global routing had no overflow
and detailed routing ended with no violation after 28 minutes.

On the extraction the ECO stage listed 57 hold misses in func mode and 19
in shift mode, all at the front end's inputs (34 evt_function, 14
evt_vector, 6 tl_req_data, err_inject_req, credit_cpl, rst_n), worst
-5.7 ps at u_frontend/rst_n at FF. The front end was clocked 49 ps later
than in run R10 (210.5 against 161.2 ps at FF). Its 132 um clock branch
from the ring column ran unrepeated along the strip, and global routing
put 114 um of one of its nets and 47 um of another on M2 and M3, where
run R10 had them on M4 to M6:

.. code-block:: text

   net10128  M2 67.8  M3 46.2  M4 66.1  M5 8.5    (run T1, global route, um)
   net3586   M2 2.3   M3 2.3   M4 132.8 M5 61.6   (run R10, the same branch)

The ECO stage then stopped on its own placement check at its second call
(DPL-0033, 101 overlaps of the first call's buffers, which it legalizes
only later). The run was stopped there.

3 Run T2
========

The partition tree's wires take the level's 50 um cap (cts.tcl), and the
ECO stage's placement check no longer stops on buffers of an earlier call.
The front end's branch now has seven repeaters, its clock arrives at the
pin at 171.9 ps at FF after the tree's repair and at 171.0 ps after
extraction, and the tree's repair needed 875 hold buffers (2,142 in run T1).
Detailed routing ended clean, and the ECO stage found no miss:

.. code-block:: text

   drt        SS  setup WNS     28.1 TNS       0.0   hold WNS      2.9 TNS       0.0 (ps)
   drt        FF  setup WNS    276.1 TNS       0.0   hold WNS      1.2 TNS       0.0 (ps)
   ECO: on the extraction, func mode has 0 hold and 0 setup misses, shift mode 0 hold misses

The sign-off command's timing group on run T2's top, with the new views,
passed all eight checks (setup +28.1 ps, hold +1.6 ps, electrical 13 of 13
items). Flat timing read no pin over a limit on the 1,756 nets between
levels at SS and FF, but failed hold at func FF by 1.7 ps, again at the
front end's event inputs. Their hold was repaired to 13.8 ps at global
route and read 1.6 ps after extraction: the top's registers, which the
input budgets count from, came out 10 ps earlier after routing than
estimated, while the front end's clock stayed where it was estimated.

4 Run T3
========

A second hold repair at global route sees only the partitions' inputs and
gives them 30 ps (partition_input_hold_margin in the top's settings); the
first keeps the level's 14 ps for everything else. Run T3 started from run
T2's clock tree. The second repair found 385 inputs under 30 ps and put in
490 buffers; setup at SS stayed at +40.7 ps. Detailed routing took 27
minutes and ended clean, and the ECO stage found no miss on the extraction.

==========================  ==========  ==========  ==========
Figure                      Run T1      Run T2      Run T3
==========================  ==========  ==========  ==========
Top setup, SS (ps)          +23.5       +28.1       +25.1
Top hold, FF (ps)           -5.7        +1.6        +7.7
Top hold, SS (ps)           +35.4       +3.0        +17.5
ECO misses (func, shift)    57, 19      0, 0        0, 0
Flat setup, SS (ps)         not run     +24.0       +21.0
Flat hold, FF (ps)          not run     -1.7        +4.1
Flat partition skew (ps)    not run     17.3        17.1
Boundary pins over a limit  not run     0           0
==========================  ==========  ==========  ==========

Top figures are the flow's final timing after extraction (run T1's after
detailed routing). Flat timing passed all four sessions of run T3; no pin
of its 1,756 nets between levels is over a limit at SS or FF, against 236
and 184 in run R10. The sign-off command's timing group on run T3's top
passed its eight checks (setup +25.1 ps, hold +7.7 ps, electrical 13 of 13
items, with the partitions' new views). make targets passed on run T3's top
and run R10's partitions (top SLVT share 7.9%, whole block 1.4%, 97,535
cells). The top's other sign-off checks and revision B were not run on
runs T1 to T3; the release run covers them.

At SS after extraction, no partition input but the clock of run T3's top
reads more than 31.2 ps of slew (u_frontend/credit_cpl; the banks' worst
25.5 to 28.0 ps). With the BUFx4 that their constraints assume, the
partitions' own final timing reads up to 21.2 ps at a bank's input buffer
and 20.2 ps at the front end's. The difference of 7 to 11 ps changes an
input buffer's delay by a few picoseconds, which flat timing covers, so
the port budgets stand as they are.
