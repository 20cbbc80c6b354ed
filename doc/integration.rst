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

Two revisions are delivered, the base revision and revision B (the ECO
revision), which differs in one outcome of the banks (section 9). Both have
the same outline, pins and supply pins, so either can be placed in the same
spot.

2 Hand-off views
================

Every view is built by make under ``build/`` from a clean checkout, and none
is committed. ``make handoff`` builds every level of both revisions and then
copies their views into ``build/handoff/base/<level>/`` and
``build/handoff/eco/<level>/``. It stops, and copies nothing, if any file is
missing or empty. It then times every level of both revisions from the
copied files alone in each mode and corner (section 2.7), and it fails
without writing the checksum lists if a worst slack differs from the flow's
own by more than 0.5 ps. Each revision's folder also holds
``manifest.sha256``, the SHA-256 checksum of every file in it, which
``sha256sum -c manifest.sha256`` checks from inside that folder. Every build
step, revision B's too, is a file target that runs again only when the
content of its inputs changes, so ``make handoff`` after ``make signoff`` in
the same build folder copies the databases that the sign-off run judged.

Each revision's folder also holds ``doc/`` with the register
specification (the ring's register map, the same in both revisions), the
interface specification and these notes.

The chip integrates msix_top alone. The views of msix_bank and msix_frontend
are delivered as well, because the top's netlist and SPEF hold only the top's
own logic, and a flat timing run needs every level.

2.1 Files
---------

The files of one level are listed in the following table, with the file
under ``build/`` that each is copied from and the target that builds it in
the base revision. ``make gds`` and ``make views`` build every level.

========  ======================  ===============================  =====================
View      File                    Copied from                      Target
========  ======================  ===============================  =====================
database  <level>.odb             <level>/6_final.odb              make <level>-final
GDS       <level>.gds             <level>/6_final.gds              make <level>-gds
LEF       <level>.lef             <level>/views/<level>.lef        make <level>-views
Liberty   <level>_SS.lib,         <level>/views/<level>_SS.lib,    make <level>-views
          <level>_TT.lib,         <level>_TT.lib, <level>_FF.lib
          <level>_FF.lib
netlist   <level>.v               <level>/views/6_final.v          make <level>-views
SPEF      <level>_SS.spef,        <level>/views/6_final.spef       make <level>-views
          <level>_TT.spef,        (one file for every corner)
          <level>_FF.spef
SDC       <level>_<mode>_         <level>/views/<level>_<mode>_    make <level>-views
          <corner>.sdc, for func  <corner>.sdc
          and shift at SS, TT
          and FF
========  ======================  ===============================  =====================

Revision B's files are copied from the folders of the following table. The
front end is the same in both revisions, so its files are the base front
end's.

=============  =================  ====================  ====================  ==================
Level          Database and GDS   LEF, Liberty, SDC     Netlist and SPEF      Target
=============  =================  ====================  ====================  ==================
msix_bank      msix_bank-eco      msix_bank-eco/views   msix_bank-eco/views   make eco-layout
msix_frontend  msix_frontend      msix_frontend/views   msix_frontend/views   as in the base
msix_top       msix_top-eco       msix_top-eco/views    msix_top-eco          make eco-top-layout
=============  =================  ====================  ====================  ==================

2.2 Database and GDS
--------------------

The database is the routed OpenROAD database after fill, which the sign-off
command reads. The GDS is streamed by KLayout from the final DEF with the
kit's cell layouts, and the top's GDS holds the partitions' GDS of the same
revision. The kit's SRAM models (fakeram_256x64, fakeram7_256x34 and
fakeregfile_64x64) ship no layout. They remain empty cells under those names
in every GDS, and the layout of the SRAMs must be merged in under the same
names.

2.3 LEF
-------

The LEF is an abstract with the level's signal and supply pins. Its
obstructions cover the whole die of the level on the implant layers and on
every routing layer that the level uses (M1 to M5 in a partition, M1 to M7
at the top), so that the views of the placed and the routed level agree. A
partition's die is its rectangle. The top's is the L: its LEF SIZE is the
bounding box, 310.068 x 268.65 um, and its obstructions are two rectangles
on each layer, (0, 0) to (310.068, 198.99) and (0, 198.99) to
(79.11, 268.65) um. The notch, from (79.11, 198.99) to (310.068, 268.65) um,
is free in the LEF on every layer, so a chip floorplan can place the replay
buffer there and reach the pins on the notch's two edges (section 6).
flow/scripts/views.tcl cuts the die polygon into these rectangles.

2.4 Liberty
-----------

Each Liberty view is a timing model of mode func at one corner, written in an
OpenROAD session of its own from the routed netlist, its extraction and
propagated clocks. The corners are those of the kit's cell libraries,
listed in the following table.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

The views are written without driving cells on the inputs, because
write_timing_model counts the clock port's driver into every arc. The kit's
SRAMs have a typical-only Liberty, which the constraints derate by 10% at
every corner, so every arc that passes through an SRAM is an estimate.

Every view carries the electrical limits of its level's ports, as the
following table shows. A parent that reads the view, such as the top's
repair and its sign-off, therefore judges the nets that it joins to the
level's pins (section 4).

=======  ===============  ======  ====================================
Ports    Limit            Value   Source
=======  ===============  ======  ====================================
inputs   max_transition   320 ps  the slew limit of the kit's cells
outputs  max_capacitance  4 fF    the load in the level's constraints
=======  ===============  ======  ====================================

Mode shift has a model of its own at each corner,
``<level>/views/<level>_shift_<corner>.lib``, with the same limits. The
hand-off carries the func models only, and mode shift is timed from the
netlist, the SPEF and the shift SDC.

2.5 Netlist
-----------

The netlist is the routed level in Verilog after scan insertion, without
fillers, decaps and taps. The top's netlist holds msix_top alone and
instantiates msix_bank (u_bank0 to u_bank3) and msix_frontend (u_frontend),
whose netlists are those of their own levels in the same revision.

2.6 SPEF
--------

Each level is extracted once by OpenRCX with the platform's rule file
(rcx_patterns.rules), which holds one process corner and no corner-specific
RC. The three SPEF files of a level are therefore the same extraction under
the name of each timing corner, and they are equal byte for byte. Timing at
every corner uses this extraction with the constraints' 5% derate on nets.
For flat timing, the top's SPEF is read at the top and each partition's with
the path of its instance (``read_spef -path u_bank2 msix_bank_SS.spef``).

2.7 SDC
-------

Each level has one SDC file for each mode and corner,
``<level>_<mode>_<corner>.sdc``. It is written by OpenSTA (write_sdc) from
the final database, after the flow's constraints of that mode have been
read there with the corner's Liberty, the extraction and propagated clocks.
It holds the clocks, their uncertainty, the derates, the mode's case
values, the input drivers and output loads, and every port budget as a
plain delay against a named register clock pin (``-reference_pin``), the
one nearest the mean clock arrival at that corner. The units (ps and fF)
are stated after ``current_design``. The file sources nothing and needs no
Tcl variable, so it loads in a bare OpenSTA session with the kit's Liberty,
the SRAMs' Liberty, the hand-off Liberty of the partitions (for msix_top),
the netlist and the SPEF. The reference pin can differ between corners, so
each file serves its own corner only.

``make handoff`` reads every copied file in such a session and compares its
worst setup and hold slack with the flow's final timing of the same level,
mode and corner. Any message while the views are read, or a difference
above 0.5 ps, fails it. In run R12 the two agreed to 0.0 ps at every
level, revision, mode and corner (72 comparisons).

The flow's own constraints (``constraints/<level>/func.sdc``, ``shift.sdc``
and ``common.sdc``) are not handed off. They source the sign-off command's
sdc.tcl to place the port budgets and load only where that command is
installed.

2.8 Status
----------

Every level of both revisions was run through the sign-off command in run
R12 (release 1.2, commit 36d3184): ``make signoff`` in a clone whose build
folder held run R11's databases, with the top laid out again for its
setup margin at the partitions' clock pins (``runs/route_r12.rst``); the
bank, revision B's bank and the front end are run R11's layouts. The
sign-off state of each level is given in the following table, with the
worst setup slack at SS and hold slack at FF in the sign-off command.

=============  ========  ======================================================  =====================
Level          Revision  Sign-off command                                        Run
=============  ========  ======================================================  =====================
msix_bank      base      SIGNOFF PASS, setup +1.8 ps, hold +3.9 ps               R12 (route_r12.rst)
msix_frontend  both      SIGNOFF PASS, setup +8.2 ps, hold +6.4 ps               R12 (route_r12.rst)
msix_top       base      SIGNOFF OPEN on the IR drop alone, a tool item, with    R12 (route_r12.rst)
                         setup +31.0 ps (with 60 ps more uncertainty at the
                         partitions' clock pins) and hold +10.6 ps. The top's
                         own share stands in for the IR drop (0.783% against
                         1.5%, ``make top-ir``).
msix_bank      B         SIGNOFF PASS, setup +4.1 ps, hold +3.7 ps,              R12 (route_r12.rst)
                         equivalence with revision B's RTL included
msix_top       B         SIGNOFF OPEN on the IR drop alone, the same tool        R12 (route_r12.rst)
                         item, with setup +31.0 ps and hold +10.6 ps. Its
                         share is 0.783% (``make eco-checks``).
=============  ========  ======================================================  =====================

Flat timing across the levels passes in func and shift mode at SS and FF in
both revisions (run R12). The worst setup slack is +7.8 ps at SS in func
mode in both, on a path from the top's port tl_cpl_ready into a clock gate's
enable in the top; the 374 partition inputs that have hold buffers of the
top on their worst setup path pass setup by at least 59.0 ps. The worst
hold slack is +5.6 ps at FF (revision B +4.8 ps), and the skew between the
partitions' boundary registers 13.7 ps at SS against 30 ps. No pin of the
1,756 nets that cross a level boundary is over a slew, capacitance or
fanout limit at SS or FF.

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
uncertainty on each clock. Inside the top, setup checks at the partitions'
clock pins take 93 ps (design specification, section 11), which the top's
SDC of the hand-off carries. The port budgets of section 4 count from the mean
clock arrival at the block's registers. The chip's clock tree must therefore
balance the block's clock insertion delay, which its Liberty views give, with
the registers outside.

rst_n and ring_rst_n are asynchronous and active low. The block synchronizes
each one itself, and either can be asserted alone or with the other at any
time. Each must be held low for at least 8 ring_clk cycles (80 ns), with both
clocks running, so that the ring client's handshake with the core returns to
idle. After rst_n rises, the block initializes its memories, and evt_ready
and tl_req_ready rise within 272 clk cycles. The reset length is derived in
the design specification, section 12, and the ports' behaviour in reset is
given in the interface specification, section 9.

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
ports are timed only in mode shift, with 7 ns outside the block (70% of the
10 ns shift clock), against clk for chains 0 to 22 and ring_clk for chain 23.

The partitions' constraints budget their ports at 70% of the period outside
the partition, and their reset input at 40% (design specification,
section 11). The front end's inputs arrive at least 22 ps after its
registers' mean clock arrival in both modes, the delay of the top's buffer
and its wire, which does not follow the shift clock's period. They also
assume a BUFx4_ASAP7_75t_R driving every input and
4 fF on every output, and the partitions' Liberty views carry the matching
limits (section 2.4). These budgets serve the top's own flat timing. The
chip never drives a partition port.

The top drives every partition input except the clock from a
BUFx4_ASAP7_75t_R of its own just outside the pin, the driver that the
partition's constraints assume. A net whose only load is the pin and whose
driver stands within 10 um keeps that driver, which is the case of the top's
port buffers beside the front end. The net between the buffer and the pin
is dont_touch, and the top's repair builds the repeater tree of each disp\_
bit in the strip above the banks.

5 Transaction-layer ordering
============================

The transaction layer can rely on the order rules of the following table,
which the interface specification, section 7, gives in full.

=========================  ====================================================
Case                       Rule
=========================  ====================================================
requests at tl_req         executed in the order in which they transferred
completions                transfer at tl_cpl in the order of their reads
completion and messages    a completion transfers only after every message of
                           an operation granted before its read has
                           transferred at tl_msg
messages of one vector     transfer in grant order
messages of two banks      no order among them
events and requests        the order between an engine's events and tl_req is
                           free
table writes               never wait for tl_msg
=========================  ====================================================

tl_req carries posted writes and reads as one ordered stream. A read is
accepted only while one of the block's four completion slots is free, and a
completion waits until every older message has transferred at tl_msg. A read
can therefore wait at tl_req for as long as tl_msg_ready stays low, with
every later request behind it.

The transaction layer must keep its own posted and non-posted queues and keep
posted writes moving past a read that the block has not yet accepted, as the
PCIe ordering rules require. It can do so by offering a read only while fewer
than four of its reads are outstanding. It must also accept tl_msg and tl_cpl
without waiting for tl_req. The interface specification, section 8, gives the
rule in full.

6 Outline and pins
==================

The block is an L, because the transaction layer's replay-buffer block owns
the northeast corner. The outline was frozen at RTL freeze, with the die's
corners given in the following table, counterclockwise from the origin.

======  ========  ========
Corner  x (um)    y (um)
======  ========  ========
1       0         0
2       310.068   0
3       310.068   198.99
4       79.11     198.99
5       79.11     268.65
6       0         268.65
======  ========  ========

The die covers 67,211 um2 within a bounding box of 310.068 x 268.65 um. The
notch is the rectangle from (79.11, 198.99) to (310.068, 268.65). The LEF
blocks the L and leaves the notch free (section 2.3).

The pins lie on the edges of the following table (design specification,
section 8.2).

====================  ============================================  =====
Ports                 Edge                                          Layer
====================  ============================================  =====
evt\_                 west edge of the west arm (x = 0)             M4
tl_req\_              the notch's vertical edge (x = 79.11)         M4
tl_msg\_, tl_cpl\_    the notch's horizontal edge (y = 198.99),     M5
                      from the inner corner
clk, rst_n            south edge, in the ring column                M5
ring\_                south edge, in the ring column                M5
scan\_                south edge, in the ring column and the two    M5
                      bank channels
====================  ============================================  =====

The block routes signals on M1 to M7. The chip can route over it on M8 and
above only.

7 Power
=======

The supply pins (VDD and VSS) are the block's vertical M7 straps, 0.544 um
wide at a pitch of 21.6 um for each net, which run across the whole die. The
chip's grid must connect to them from M8. The block's static IR drop is held
to 3% of the supply on each rail, counted from its M7 pins, with 1.5% at the
top and 1.5% in each partition. The chip's own drop to the M7 pins comes on
top of that.

The macros draw 52.2 mW at full load (eight SRAMs of 12.8 mW in all in each
bank, and 1.0 mW in the front end). The block draws 154.6 mW at TT in the
sustained workload of its testbench in the sign-off command (run R12). The
figure is an estimate that errs high, because the command adds the
specification's full-load SRAM powers to the power that the SRAMs' own
typical-only Liberty gives them. The SRAMs account for 138.8 mW of it,
and the logic and clock networks of every level for 15.8 mW.

8 Scan
======

The block has full scan in 24 chains, each within one partition and one clock
domain, as the following table shows with the lengths of the base revision
(runs R11 and R12). In mode shift, scan_en is high and both clocks run at 10 ns. In
mode func, scan_en must be held low.

==============  ========================  ==========  ==============
Chains          Level                     Clock       Flops a chain
==============  ========================  ==========  ==============
[15:0]          u_bank0 to u_bank3, 4     clk         1,033 or 1,034
                each, in that order
[19:16]         u_frontend                clk         926 or 927
[22:20]         msix_top's own logic      clk         288 or 289
[23]            msix_top's own logic      ring_clk    100
==============  ========================  ==========  ==============

The chains hold 21,208 flops, and the longest holds 1,034, within the 1,200
planned. In revision B, chain 2 of each bank (chains 2, 6, 10 and 14) holds
two more flops (section 9.2). scan_en is also the test enable of every clock
gate, so that shift clocks every flop. The order of each chain, and whether
it inverts, can be read from the netlist.

9 ECO revision
==============

9.1 Function
------------

Revision B changes one outcome of the banks. When an event would send a
message one or two dispatch slots of its bank after an unmask replay of the
same vector that sent one, the event sends nothing and leaves the pending bit
unchanged. The base revision sends both messages. The outcome at each
distance is given in the interface specification, section 11.2.

Everything else that can be seen at the ports is the same in both revisions
(interface specification, section 11.3), including the timing and latency of
every message, the throughput, the resets and the register map. Nothing that
the register ring reads differs, the ID register included (register
specification, section 3.1). Software therefore cannot tell the revisions
apart through the ring, and the chip's own revision register must carry the
difference. Both revisions are delivered because the change waits on a
customer's driver qualification.

9.2 Layout
----------

Revision B's bank is made by a script (``flow/scripts/eco_patch.tcl``) on the
base bank's routed database, before fill, with the RTL change as a patch in
``eco/``. The patch drives one net of the decide stage with the revised send
term, and is proven equal to revision B's netlist on every register input.
It adds 15 cells (two flops, nine logic cells and four hold buffers),
removes one and moves none, against the goal of at most 300 cells added and
moved in each bank (runs E4 and R11). The two new flops
(u_decide.e7_replay_near and u_decide.e8_replay_sent) take existing clock
leaves and join chain 2 of the bank, which grows from 1,033 to 1,035 flops
with its polarity unchanged. The clock tree's cells, the macros, the pins,
the outline and the supply wires are those of the base revision
(section 9.4). Every signal net of the bank is routed again along the base's
guides, with the untouched clock nets kept, because a route of the changed
nets alone has not come clean (runs E3 and E4). The sign-off command counts
12,246 nets rerouted (run R11).

Revision B's top is the base top's layout, unchanged, streamed again with
revision B's bank GDS. Its timing views are written again against revision
B's bank views.

9.3 Views
---------

The files of revision B compare with the base revision's as the following
table shows. The two manifests give the checksums by which this can be
checked.

=============  ========================================  ======================================
Level          Different from the base                   Same as the base
=============  ========================================  ======================================
msix_bank      database, GDS, Liberty, netlist, SPEF,    LEF
               SDC (reference pins)
msix_frontend  none                                      every file
msix_top       GDS, Liberty                              database, LEF, netlist, SPEF, SDC
=============  ========================================  ======================================

The module and cell names are the same in both revisions, so a tool that
reads a base file in place of a revision B file reports no error. The chip
must take every file of one revision from that revision's folder.

9.4 Status
----------

Revision B's bank is signed off: SIGNOFF PASS, equivalence with revision
B's RTL included. Revision B's top passes every check of the sign-off
command but the IR drop, which stands as the same tool item as the base
top's. Of the project's own checks on revision B, the scan flush, the
targets, the top's IR share, the four-state run and flat timing pass
(section 2.8). Both revisions were run through the sign-off command in run
R12, the run of release 1.2 (section 2.8).

The sign-off command's frozen table keeps the clock tree, the placement
(macros included), the pins, the pin order, the ports and the outline of
revision B's bank as in the base bank. It has no key for the supply grid.
The grid is covered by the project's frozen compare in the ECO stage, which
compares every supply wire and via of revision B's bank with the base bank
by layer and box and fails on any difference. ``make eco-grid-bad`` shows
it failing on a copy of the base bank with one VDD strap on M5 moved by
0.048 um. In run R11, which made revision B's bank that run R12 signed off
again, the compare found every supply wire and via of revision B's bank
unchanged.
