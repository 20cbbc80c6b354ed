===================================================
Run R8: Every Level from a Clean Checkout in One Go
===================================================

Run R8 is the first ``make signoff`` of the whole block from a clean
checkout. Commit 49be197 was cloned into an empty folder, ``build/`` was
linked to an empty folder under /var/cache, and ``make -j3 signoff`` ran in
it from 09:11 to 11:59 UTC (2 h 48 min wall clock, 11.2 GB peak memory).
Nothing was run by hand. Figures are the sign-off command's unless they name
another check; every figure that rests on an SRAM's or the register file's
typical-only view is an estimate.

1 Repeatability
===============

Under ``make -j3`` the bank and the front end ran side by side, and the top
was placed against their abstracts while they routed. The bank's detailed
route took 85 minutes at four threads and the front end's 51 at twelve.

The bank's routed database (``6_4_eco.odb``) has the same MD5 sum as run
R6's, and the final netlists of the bank and the front end are identical to
those of runs R6 and R7 (second route of the front end). The partitions
therefore repeat exactly at their fixed thread counts, and revision B's
patch, which starts from the bank's routed database, applies to this run's
bank as it did to run R6's. The top differs from run R7's: run R7's top was
built against the front end's first route of that run, this one against the
front end's final views.

2 Results
=========

The following table gives the sign-off command's verdict on each level.

==============  ================  =========  ================  =====================================
Level           Verdict           Setup      Hold              Other
==============  ================  =========  ================  =====================================
msix_bank       SIGNOFF PASS      +1.8 ps    +3.9 ps           IR 0.38%, 35.10 mW, DRC and LVS clean
msix_frontend   SIGNOFF PASS      +8.6 ps    +3.5 ps           IR 1.24%, 10.29 mW, DRC and LVS clean
msix_top        SIGNOFF FAIL      +34.5 ps   -0.448 ps at FF   IR open (tool item), DRC on 173 of
                                                               864 windows and LVS clean
==============  ================  =========  ================  =====================================

The project's own checks on the final databases gave:

=====================  =============  ==================================================
Check                  Result         Figures
=====================  =============  ==================================================
Scan flush             SCAN PASS      24 chains, 21,209 flops, 1,756 shift cycles
Flat timing            FAIL           func SS setup -2.0 ps; func FF and shift FF hold
                                      -0.4 ps; shift SS passes; partition skew 28.4 ps
                                      at SS and 26.9 ps at FF (limit 30)
Targets                TARGETS PASS   SLVT 0.0%, 2.1% and 5.9%, 1.0% for the block
Top IR share           PASS           0.783% on VDD, 0.782% on VSS (limit 1.5%)
Four-state run         PASS           780 cycles judged
=====================  =============  ==================================================

3 Misses
========

Top hold. One endpoint misses at FF in both modes, by 0.448 ps: the scan
hop from u_error_counters.first_parity_entry[1] (QN) to
u_completion.g_queue[2].held_data[4] (SI), a direct connection with no
buffer. The capture flop sits behind its queue entry's clock gate and six
leaf delay buffers, and is clocked 39 ps after the launch flop. The shift
repair at global route keeps 14 ps of hold in hand, so the estimate there
saw this hop at 14 ps or more; routing took the rest. The ECO stage then
read the miss from the extracted parasitics, and repair_timing reported it
mended without a change:

::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    Iteration | Resized | Buffers | ... |   WNS   | Endpoint
            0 |       0 |       0 | ... |  -0.448 | u_completion.g_queue[2].held_data[4]$_DFF_P_/SI
        final |       0 |       0 | ... |   6.512 | tl_msg_addr[41]$_DFF_P_/SI
    ECO: nothing to repair; 6_4_eco.odb is a copy of 6_3_drt.odb

The repair re-estimated the parasitics of the nets it looked at, so its
slack is not the extracted one; the stage saw no changed cell and kept the
routed database. The same hop is the flat timing's hold miss at FF in both
modes.

Flat setup. The event input evt_function[101] reaches the front end's
engine 9 buffer (fresh_is_pf) 2.0 ps late at SS. On the top's side the port
goes through five hold buffers (about 140 ps at SS), which the top's repair
after the clock tree put in with 10 ps of setup in hand against the front
end's timing view; the front end's capture flop is clocked 73 ps before the
top's mean arrival (375 against 447.9 ps at SS), from which the port
budgets count. Run R7's top, built against another route of the front end,
passed this path by a few picoseconds.

Top IR. The tool item stands as in run R7 (5.34% and 5.68% at one node of a
bank's supply pin), and ``make top-ir`` stands in for it.

4 Open
======

- Top hold: the ECO stage must judge a repair by the extracted parasitics,
  and put the flow's hold buffer on an endpoint that repair_timing reports
  mended without a change.
- Flat setup of the event ports: the hold buffers at the front end's inputs
  need setup margin against the flat path, not only against the front end's
  view.
- The run is to be made again from a clean checkout once both are fixed;
  netlist freeze waits for it.
