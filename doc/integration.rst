=====================================================
MSI-X Table and Pending-Bit Array: Integration Notes
=====================================================

1 Design
========

The block holds the MSI-X tables and the pending-bit array of a PCIe SR-IOV
endpoint (one PF with 64 vectors and 2,016 VFs with 2 vectors each). It is
delivered as one hard macro, msix_top, in ASAP7, which contains four bank
partitions and an event front-end partition. It runs at 900 MHz at the SS
corner. Its ports and outcomes are specified in the interface specification,
and its registers in the register specification.

Two revisions are delivered, a base revision and an ECO revision that differs
in one outcome of the banks (section 9). Both have the same outline, pins and
supply pins, so either can be placed in the same spot.

2 Hand-off views
================

The views of the following table are delivered for each revision. The
Makefile builds them from a clean checkout. Whether each view has passed
sign-off, and the figures measured on it, are recorded in the run records.

==========  ==========  ====================================================================
View        Format      Contents
==========  ==========  ====================================================================
GDS         GDSII       full layout of msix_top, partitions and macros included
LEF         LEF         abstract: L-shaped outline, signal pins, M7 supply pins,
                        obstructions on M1 to M7
Liberty     .lib        timing model at the SS, TT and FF corners, each written alone
Netlist     Verilog     gate-level netlist after scan insertion, msix_top with the
                        netlists of msix_bank and msix_frontend
SPEF        SPEF        extracted parasitics of each level, the partitions' with their
                        instance paths
SDC         SDC         constraints by mode (func and shift)
==========  ==========  ====================================================================

The SRAMs of the kit have a typical-only Liberty view. They are derated by
10% at the SS and FF corners, so every timing arc that passes through an SRAM
is an estimate. The timing views are written from constraints without a
driving cell on the clock port, so that they do not count that cell into
every arc.

3 Clocks and resets
===================

The chip must provide the clocks of the following table.

==========  ====================  ===============  ================================
Clock       Mode func             Mode shift       Relation
==========  ====================  ===============  ================================
clk         1.111 ns (900 MHz)    10 ns            none
ring_clk    10 ns (100 MHz)       10 ns            asynchronous to clk
==========  ====================  ===============  ================================

The block is constrained with 33 ps of setup uncertainty and 8 ps of hold
uncertainty on each clock. The port budgets of section 4 count from the mean
clock arrival at the block's registers. The chip's clock tree must therefore
balance the block's clock insertion delay, which its Liberty views give, with
the registers outside.

rst_n and ring_rst_n are asynchronous and active low. The block synchronizes
each one itself, and either can be asserted alone or with the other at any
time. Each must be held low for at least 8 ring_clk cycles (80 ns), with both
clocks running. After rst_n rises, the block initializes its memories, and
evt_ready and tl_req_ready rise within 272 clk cycles.

4 Port budgets
==============

The external logic may use the delays of the following table, counted from
the clock edge. An input delay is the latest arrival of the input after the
edge. An output delay is the time that the external path needs from the pin
to the capturing register, its setup included. Every minimum delay is 0 ps.

============  ==========  ========  ========  ===================  =======
Ports         Clock       Input     Output    Driver               Load
============  ==========  ========  ========  ===================  =======
evt\_         clk         600 ps    600 ps    BUFx4_ASAP7_75t_R    10 fF
tl\_          clk         450 ps    450 ps    BUFx4_ASAP7_75t_R    4 fF
ring_in\_     ring_clk    4 ns      none      BUFx4_ASAP7_75t_R    10 fF
ring_out\_    ring_clk    none      4 ns      BUFx4_ASAP7_75t_R    10 fF
============  ==========  ========  ========  ===================  =======

A driver must be at least as strong as the cell named, and a load must not
exceed the figure given. The evt\_ budget allows for queue engines across the
die. The tl\_ budget assumes the transaction layer beside the notch. The scan
ports are timed only in mode shift, against the 10 ns shift clock.

5 Ordering constraint on tl_req
===============================

tl_req carries posted writes and reads as one ordered stream. A read is
accepted only while one of the block's four completion slots is free, and a
completion waits until every older message has transferred at tl_msg. A read
can therefore wait at tl_req for as long as tl_msg_ready stays low, with every
later request behind it.

The transaction layer must keep its own posted and non-posted queues and keep
posted writes moving past a read that the block has not yet accepted, as the
PCIe ordering rules require. It can do so by offering a read only while fewer
than four of its reads are outstanding. It must also accept tl_msg and tl_cpl
without waiting for tl_req. The interface specification, section 8, gives the
rule in full.

6 Outline and pins
==================

The block is an L, because the transaction layer's replay-buffer block owns
the northeast corner. In the first floorplan the die's corners are (0,0),
(318,0), (318,187), (75,187), (75,259) and (0,259) in um, and the notch is the
rectangle from (75,187) to (318,259). The outline is recomputed from the
synthesized areas and frozen at RTL freeze, and the LEF of each revision gives
the final figures.

The pins lie on the edges of the following table.

====================  ==================================================
Ports                 Edge
====================  ==================================================
evt\_                 west edge of the west arm
tl_req\_              the notch's vertical edge
tl_msg\_, tl_cpl\_    the notch's horizontal edge, near the inner corner
clk, rst_n            south edge, in the ring column
ring\_                south edge, in the ring column
scan\_                south edge, in the ring column and the two bank channels
====================  ==================================================

The block routes signals on M1 to M7. The chip can route over it on M8 and
above only.

7 Power
=======

The supply pins (VDD and VSS) are the block's vertical M7 straps, which run
across the whole die. The chip's grid must connect to them from M8. The
block's static IR drop is held to 3% of the supply on each rail, counted from
its M7 pins, with 1.5% at the top and 1.5% in each partition. The chip's own
drop to the M7 pins comes on top of that.

The macros draw 52.2 mW at full load (eight SRAMs of 12.8 mW in all in each
bank, and 1.0 mW in the front end). The block's power at the sustained
workload is recorded in the run records.

8 Scan
======

The block has full scan in 24 chains, each within one partition and one clock
domain, as the following table shows. In mode shift, scan_en is high and both
clocks run at 10 ns. In mode func, scan_en must be held low.

==============  ========================  ==========
Chains          Level                     Clock
==============  ========================  ==========
[15:0]          u_bank0 to u_bank3, 4     clk
                each, in that order
[19:16]         u_frontend                clk
[22:20]         msix_top's own logic      clk
[23]            msix_top's own logic      ring_clk
==============  ========================  ==========

Each chain holds at most about 1,200 flops, and the longest is estimated at
925. scan_en is also the test enable of every clock gate, so that shift clocks
every flop. The order of each chain, and whether it inverts, can be read from
the netlist. The measured chain lengths are recorded in the run records.

9 ECO revision
==============

The ECO revision changes one outcome. When an unmask replay and a new event
for the same vector meet in the forwarding window, the bank sends one message
instead of two (the interface specification, section 11). Nothing that the
register ring reads differs, so software cannot tell the revisions apart
through the ring; the chip's own revision register must carry it.

The change is applied by a script on the routed bank databases. The outline, pins, supply
pins, macros, power grid and clock tree are those of the base revision, and
at most 300 cells are added or moved in each bank. The GDS, netlists,
parasitics and Liberty views differ, and the chip takes the whole set of one
revision. Both revisions are delivered because the change waits on a
customer's driver qualification.
