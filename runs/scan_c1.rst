===========================
Run C1: Scan Shift Flush
===========================

Run C1 flushed a pattern through every scan chain of the placed levels
(``make scan``, stage 5_dplace) in a flat Verilator simulation of the top
with the real partition netlists, scan_en high and both clocks at 10 ns.
Cell models come from the kit's Liberty; the clock gate has a hand-written
model. The simulation is two-state and without delays.

All 24 chains shift, and all 21,232 scan flops lie on one chain each. The
lengths found by the simulation equal those that the stitcher reports and
those traced through the netlist, as the following table shows.

=============  ======  ===========================
Section        Chains  Lengths
=============  ======  ===========================
each bank      4       1,033, 1,034, 1,034, 1,034
front end      4       930 each
top, clk       3       290, 291, 291
top, ring_clk  1       100
=============  ======  ===========================

The longest chain has 1,034 flops, within the 1,200 planned. With the
middle flop's scan input of one bank chain tied low (``make scan-cut``) the
run reports ``SCAN chain 1/5/9/13 no shift`` and fails. The run takes 82 s,
of which the shift itself takes under 2 s.

Not covered: capture cycles, timing of the shift paths (the flat timing
covers shift-mode hold), and the final netlists, which do not exist yet.
