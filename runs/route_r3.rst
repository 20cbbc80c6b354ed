===============================================
Run R3: Front-End Routing and Top Clock Trials
===============================================

Run R3 rebuilt msix_frontend from synthesis and took the top through its
clock tree and global route on copies of its placed database, at four
threads. It decided four changes, each made before the next full build.

1 Front-end clock-gate enables
==============================

After the clock tree of run R1 the event buffers' entry gates missed setup::

  Startpoint: evt_valid[14] (input port clocked by clk)
  Endpoint: g_engine[14].u_buffer.g_entry[7].u_gate.u_icg
     266.8  clock network delay (propagated)
     778.0  input external delay
     154.2  clock network delay (propagated)       (at the gate's clock pin)
     -73.9  library setup time
      -7.2  slack (VIOLATED)

The link's valid arrives at 70% of the cycle, and the gate's clock pin sits
about 110 ps ahead of the flops. The gate of the free slot at the write
pointer is now enabled by evt_ready alone, which is a flop, and the slot
loads the link's fields in every cycle that evt_ready is set (commit
738084a). The testbench's 12 runs and the front end's mutants passed as
before. After the tree the front end then met setup (+10.2 ps at SS).

2 Hold buffers after global route
=================================

The front end's incremental global route after repair had not finished in
50 minutes in run R1, and again here. The repair at global route had placed
304 hold buffers, nearly one for each event input, beside the event ports::

  [INFO RSZ-0046] Found 903 endpoints with hold violations.
          0 |       0 |       0 |   +0.0% | -16.397 | -2905.552 | g_engine[0].u_buffer.entry_function[8]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 304 hold buffers.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...entry_clk

The event-buffer flops sit behind gated clocks, up to 30 ps after the mean
clock that the input budget refers to, and global routing delayed them by a
further 24 ps. A hold margin of 32 ps at the tree instead asked for 6,629
endpoints and stopped legalization (DPL-0036). The front end's inputs now
arrive at least 2% of the period after the mean clock, since each one is
driven through a buffer of the top (commit 0388c7e), and the top pads them
in its port columns. The incremental global route then finished in about a
minute, and the stage ended at +4.6 ps of setup and +8.3 ps of hold at SS.

3 Top clock tree
================

With the partitions' clock pins as sinks, the tree builder met their views'
insertion delay with a chain of delay buffers 2.7 ns long in front of the
top's registers, and the stage ended at -1,199 ps of setup. With
-no_insertion_delay the pins came out 255 to 320 ps from the port, deep in
the registers' tree, which with the partitions' own 200 ps left their flops
about 200 ps behind the top's. The partitions now have a tree of their own
from a root beside the port, and a loop adds one delay buffer at a time on
the earliest side (commit 17a7922)::

  Clock balance  0: registers 417.6, u_bank0 494.0, u_bank1 472.8, u_bank2 447.0, u_bank3 460.0, u_frontend 474.7
  Clock balance  8: registers 506.0, u_bank0 491.9, u_bank1 508.1, u_bank2 508.3, u_bank3 496.0, u_frontend 509.8

The partitions' latency first counted the longest insertion of the view. It
now counts the middle of the shortest and longest, since the partitions'
port registers sit near their mean.

4 Strip height
==============

With the 10 um strip of run P1, global routing of the top after its tree
overflowed along the banks' pin edges and had not converged after 50 rounds
and 40 minutes. A trial route with no extra rounds gave::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              220793         68843           31.18%             8 /  0 / 4055
  M4              212986         66627           31.28%             7 /  0 / 5400
  M6              603812         77063           12.76%            14 /  0 / 12044

Every bank's message, completion and dispatch buses run along the strip to
its west end. Lower adjustments on M6 and M7 and the alternative router
(23,705 overflow) did not help. The strip is now 20 um (21.4 um of rows),
and the die 268.65 um high. Placement's trial route then converged in 5 s
with no overflow, and the top's global-route stage ran in minutes.

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
Front end, setup after the tree, SS     -7.2 ps     +10.2 ps
Front end, hold buffers at global route 304         336, routed
Front end, setup after global route     -39.9 ps    +4.6 ps
Top, setup after the tree, SS           -1,199 ps   -53.0 ps
Top, global route overflow, first pass  21,646      0
======================================  ==========  ==========

The top's figures come from trial runs with the bank's routed views of run
R2 and the front end's placement views, whose clock pin load and insertion
were set by hand, so its setup at the event ports into the front end
(-47 ps) says nothing. They decided the method only; the full build records
the top's real figures.

Not run here: detailed routing of the top, and any sign-off check of the
front end or the top.
