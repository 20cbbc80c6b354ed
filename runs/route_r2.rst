========================================
Run R2: Bank Rebuilt With Port Buffers
========================================

Run R2 rebuilt msix_bank through make from commit 4d57d2d (synthesis unchanged)
to GDS at four threads, with port buffers inserted at the start of the clock
tree stage and shift-mode hold repaired with scan_en left free. Detailed
routing took 52 minutes (violations 6,883, 663, 315, 15, 0).

The sign-off command's timing, layout and logic groups now pass the port
buffer check and shift-mode hold at SS and TT. Two checks still fail, by
small amounts::

  fail slew/func/SS: 2 pins over; worst place1938/A 0.3398 ns (at most 0.32), place1941/A 0.3269 ns (at most 0.32)
  fail hold/func/FF: -0.000309 ns, u_pipeline.e5_data[25]$_DFF_P_/QN to e6_write_data[25]$_DFF_P_/D; 1 of 8835 endpoints

The slew misses lie on a routed SRAM address net of pair 0 (an AO21x2 with
four loads), and the hold miss of 0.3 ps is one endpoint whose 8 ps flow
margin did not survive routing. Both want a post-route repair, which is not
written yet. Figures, in ps, against run R1:

=====================  ======  ======
Figure                 R1      R2
=====================  ======  ======
Setup WNS, func SS     +8.2    +7.0
Hold WNS, func FF      +3.5    -0.3
Hold WNS, shift SS     -63.7   +11.3
Ports without buffer   11      0
Slew violations, SS    0       2
=====================  ======  ======

The worst setup path runs from msg_ready to the queue head's clock-gate
enable. Repair sized msg_ready's port buffer up to BUFx12f (SLVT) for it.
Power was 35.1 mW and cell area 2,868.1 um2. DRC, LVS and the function group
were not run.
