=======================================================
MSI-X Table and Pending-Bit Array: Design Specification
=======================================================

1 Design
========

The block holds the MSI-X tables and the pending-bit array (PBA) of a
SmartNIC's PCIe SR-IOV endpoint. It serves one physical function (PF) with 64
vectors and 2,016 virtual functions (VFs) with 2 vectors each, 4,096 vectors in
all. It is built in ASAP7 for a 900 MHz core clock at the SS corner (0.63 V,
100 C).

Sixteen queue engines raise events. For each event the block either sends the
vector's message as a posted write or sets the vector's pending bit, depending
on the vector's mask and on its function's Enable and Function Mask. The
transaction layer reads and writes the table entries, the PBA and the control
word of each function. A register ring gives access to error counters and
parity status. The block sustains one message per cycle.

The design is hardened at three levels, listed in the following table. The
level names are fixed, because the locked limits and the sign-off
configurations use them.

=============  ==========================  ==========================================================
Level          Instances at the top        Contents
=============  ==========================  ==========================================================
msix_bank      u_bank0, u_bank1,           1,024 table entries in eight SRAMs, 1,024 pending bits,
               u_bank2, u_bank3            read-modify-write pipeline, message queue
msix_frontend  u_frontend                  event buffers and arbiter, function state in a 64x64
                                           two-port SRAM, request path, replay sweeps, dispatch
msix_top       none                        reset synchronizers, message merge, completion buffer,
                                           error counters, register ring client
=============  ==========================  ==========================================================

Two revisions are delivered. The base revision is the design at netlist
freeze. The ECO revision changes the forwarding and send terms of each bank
(section 14) and nothing outside the banks. Both meet the same limits. The
ECO revision is signed off as msix_bank-eco and msix_top-eco.

The ports, operations and outcomes seen from outside are specified in the
interface specification, and the register ring in the register specification.
This document gives the structure, the sizes, the floorplan and the clocking.

The RTL is frozen. The partition outlines, the die of each level and the
top's L-shaped outline are fixed at the figures of section 8.1, from the
synthesized areas at 54% utilization. A later RTL change needs a reason from
a report, a review or a failing test, and is recorded with it.

The base revision's netlists are frozen at commit a89d5d0 (netlist freeze).
Its ``make`` rebuilds the routed bank database that revision B's patch
starts from; the database's MD5 sum is the same in runs R6, R8 and R10. From
then on, the base RTL, netlists and flow scripts change only for a reason
from a report, a review or a failing test, recorded with the change in the
design review.

2 Vector numbering and table layout
===================================

Every vector has a 12-bit index. Functions are numbered with 11 bits, the PF
being function 0 and the VFs functions 1 to 2,016. The index is formed as the
following table shows.

========  ===========  ===================
Function  Vector k     Index
========  ===========  ===================
PF (0)    0 to 63      k
VF n      0 or 1       64 + 2(n - 1) + k
========  ===========  ===================

The vectors are interleaved over the four banks by the low two index bits, so
that the vectors of one function spread over the banks. The index fields are
given in the following table.

===========  ==============  =============================================
Field        Index bits      Use
===========  ==============  =============================================
bank         [1:0]           one of u_bank0 to u_bank3
entry        [11:2]          one of the bank's 1,024 entries
pair         entry [9:8]     one 256x64 and one 256x34 SRAM (row q of both
                             macro columns)
row          entry [7:0]     word address in both SRAMs of the pair
group        entry [9:4]     16-entry PBA group read by a PBA read
===========  ==============  =============================================

For example, vector 0 of VF 5 has index 72, which lies in bank 0 at entry 18,
pair 0 and row 18. The host's view of the table (two qwords a vector), of the
PBA and of the control words is given in the interface specification,
section 4.

3 Memory word layouts
=====================

Each bank holds its entries in four 256x64 and four 256x34 single-port SRAMs,
and its pending bits in flops. The front end holds the function state in one
64x64 two-port SRAM. The words are laid out as the following table shows.
Every parity bit is even parity over its group, parity bit included.

==============  ==========  ======================================================
Memory          Bits        Contents
==============  ==========  ======================================================
256x64          [30:0]      message address [32:2]
256x64          [31]        parity of the low group, word [31:0]
256x64          [62:32]     message address [63:33]
256x64          [63]        parity of the high group, word [63:32]
256x34          [31:0]      message data
256x34          [32]        mask
256x34          [33]        parity of the data group, word [33:0]
PBA flops       1,024       pba[entry], one pending bit for each entry
64x64           64          32 functions a word, word address function [10:5],
                            bit 2 x function [4:0] Enable,
                            bit 2 x function [4:0] + 1 Function Mask
==============  ==========  ======================================================

The reset values are an all-zero 256x64 word, a 256x34 word with mask and
parity set and data zero, a clear pending bit and a zero 64x64 word. Every word
therefore starts with correct parity, masked, with Enable and Function Mask
clear.

After a core reset the banks write every row of their eight macros in
parallel, which takes 256 cycles (1,024 entries in four pairs). The front end
clears the 64 words of its 64x64 in the first 64 of the same 256 cycles. No
port is ready until this has finished.

A bank enables a macro only for an access to it. The accesses of each
operation are given in the following table, where pair q is entry [9:8] of
the operation and the edges are those of section 5, counted from the edge E4
at which the bank loads the operation from disp\_.

==========  =====  ========  ========  ============  ======================================
Access      Edge   256x64    256x34    Write enable  Operations
==========  =====  ========  ========  ============  ======================================
read        E5     pair q    pair q    low           OP_EVENT, OP_REPLAY, OP_TWRITE,
                                                     OP_TREAD
write-back  E8     pair q    none      high          OP_TWRITE of qword 0
write-back  E8     none      pair q    high          OP_TWRITE of qword 1
none                                                 OP_PBA
==========  =====  ========  ========  ============  ======================================

A table write is written back whatever its byte enables, because the bank
writes the whole word of its qword with the merged bytes and their parity. The
slot rule (section 4.4) keeps a read and a write-back of one bank off the same
edge. Initialization enables all eight macros for writing at every edge after
the first one at which the bank samples rst_n low, up to and including the
256th edge at which it samples rst_n high. The macros therefore also write
row 0 at every further edge of a reset. At every other edge no macro is
enabled. Write enable has no effect while a macro's enable is low.

4 Operations and ordering
=========================

4.1 Operations
--------------

The front end sends one operation a cycle to the banks on the disp\_ bus. The
operations are listed in the following table. Only events and replays take a
message credit (section 6).

============  =====  ==================================================  ======
Operation     Code   Meaning                                             Credit
============  =====  ==================================================  ======
OP_EVENT      1      event for an entry                                  yes
OP_REPLAY     2      replay of an entry, from a Function Mask or         yes
                     Enable sweep
OP_TWRITE     3      table write of one qword with byte enables          no
OP_TREAD      4      table read of one qword                             no
OP_PBA        5      PBA read of one 16-entry group, sent to all four    no
                     banks in the same slot
============  =====  ==================================================  ======

The bank decides each operation at E7 (section 5) from the entry, its
pending bit and the function state carried on disp\_. An entry's parity is
correct when all three of its groups are. The decisions are the following:

- An event with a parity error sends nothing and is counted. Otherwise it sets
  the pending bit if the vector or the function is masked, and else sends the
  message and clears the pending bit.
- A replay sends the message and clears the pending bit only if the bit is
  set, the vector's mask is clear, Enable is set and Function Mask is clear.
  A replay that would send but finds a parity error sends nothing, leaves the
  bit set and is counted. A replay that would not send checks no parity.
- A table write merges its bytes into the entry and stores new parity under
  the partial-write rule. If it changes the mask from 1 to 0 while the bit is
  set, Enable is set and Function Mask is clear, it replays the vector without
  a credit. The replay is deferred if the queue has no spare entry, and it is
  counted instead of sent if the new entry has a parity error.
- A table read returns one qword, flagged if a group of that qword has a
  parity error.
- A PBA read samples the 16 pending bits of its group in its own decide
  cycle.

The partial-write rule keeps a parity error visible. A write that replaces
every bit of a group stores fresh parity. A write that replaces only part of a
group stores fresh parity if the old parity was correct, and inverted fresh
parity if it was not. A table write armed for injection stores inverted parity
in every group that it touches. The byte coverage of each group is given in
the interface specification, section 6.

4.2 Front-end sources and arbitration
-------------------------------------

The front end has 18 sources: the 16 engines' 8-entry event buffers, the
transaction-layer request path and the replay sweep engine. The grant at E1 is
a 17-way round robin, in which the request path and the sweep engine share
the 17th place. A transaction-layer operation therefore waits at most one
round. The same engine can be granted in consecutive cycles.

No stage of the front end stalls. An event or a replay that finds no message
credit for its bank at E3 is squashed. Its source rewinds to it, and every
younger operation of the same source in E1 or E2 is squashed too, so that
events of one engine stay in order. Transaction-layer operations take no
message credit and are never squashed, so a grant at cycle g always
dispatches at g + 2.

Transaction-layer requests execute in arrival order. A read is accepted at
tl_req only while one of the top's four completion slots is free, and the
requests behind it wait. A read holds its slot from its transfer at tl_req
until credit_cpl returns it after its completion has transferred; a write
takes none and is accepted while every slot is held. Events from a disabled
function, from a function above 2,016 or with a vector out of range, and
unsupported requests, are not dispatched. They are counted at E3.

4.3 Function state
------------------

Every operation, table accesses and replays included, reads its function's
word at E2 and carries Enable and Function Mask to the bank. A control write
writes its two bits into the 64x64 at its E3 edge. The operation granted one
cycle after it reads the same word at that same edge, and the 64x64 wrapper
returns the new bits when a read and a write of one word meet in one cycle.
Operations granted after the control write therefore see the new state, and
those granted before it see the old state.

A control write that makes (Enable set and Function Mask clear) change from
false to true queues a sweep of its function. The sweep queue holds four
functions, and an overflow turns into a full sweep of every function. A
deferred table-write replay in any bank also requests a full sweep. A sweep
sends one replay for each vector of the function (64 for the PF, 2 for a VF)
through the 17th place of the arbiter, after every operation that read the
old word. Replays are squashed and retried like events, and they never delay
a transaction-layer request.

4.4 Ordering in a bank
----------------------

Every bank executes its operations as if one at a time, in dispatch order.
Because a table write reaches the SRAM at E8, three cycles after the read of
the same operation, the decide stage forwards the whole entry (address, data,
mask, parity state and pending bit) of the operations decided one cycle
before (stage 1) and two cycles before (stage 2). Each forwarding stage has a
valid bit, an empty slot is invalid, and a stage forwards only on an equal
entry, stage 1 before stage 2. The window is counted in cycles, never in
operations.

The SRAMs are single-port, so a table write needs a second access. A table
write dispatched to bank b at cycle c writes the SRAM at c + 5, which is the
read edge of an operation dispatched at c + 3. The arbiter therefore grants no
operation for bank b into that slot. An operation for another bank can use
it.

A PBA read samples its group at its own decide edge, after every older
operation has updated the pending bits.

4.5 Messages and completions at the top
---------------------------------------

The top merges the four message queues by round robin into a two-entry buffer
that drives tl_msg. The grant (msg_ready) returns to the bank within the E8
cycle. It depends on the banks' msg_valid and on the registered occupancy of
that buffer, never on tl_msg_ready. Messages of one bank leave in decide order, so the messages of
one vector stay in order.

A read's data arrives at E7 from the bank or banks (cpl\_) together with the
front end's descriptor. The top assembles PBA reads, holds up to four
completions, and releases each one at tl_cpl only after every message pushed
into any bank queue at a decide edge before the read's own has transferred at
tl_msg. It counts, for each completion and bank, the messages still ahead of
it. A completion credit returns to the front end when tl_cpl transfers.

4.6 Protocol models
-------------------

The ordering and replay rules of this section are model-checked by two Murphi
models, which ``make model`` runs outside CI. One model covers the messages
between engines, transaction layer, front end, banks and top, and treats a
message that a state does not expect as an error. The other covers one bank's
pipeline cycle by cycle, with its memories, pending bits, forwarding stages,
slot rule and credit squash, and no other stall or bypass. Both check
ownership, data, order and deadlock at the smallest size at which requests
collide. What each model leaves out, and the result of each run, are recorded
with its run record. Each counterexample becomes a testbench case.

5 Pipeline and latency
======================

The path of an event is shown in the following table. Edge E0 is the clock
edge at which the event handshake completes, and every later edge is one
clk cycle after the one before.

=====  ==========  ===================================================================
Edge   Level       Action
=====  ==========  ===================================================================
E0     front end   event written into its engine's 8-entry buffer
E1     front end   grant register, slot rule checked
E2     front end   64x64 read port samples function [10:5], range checks
E3     front end   dispatch register (disp\_), message credit taken or operation
                   squashed, control write lands in the 64x64
E4     bank        operation register, PBA read path starts
E5     bank        read of one 256x64 and one 256x34 of pair entry [9:8]
E6     bank        98-bit read-data register after the 4:1 select, with the
                   pending bit
E7     bank        decide register: pending bit written, message pushed,
                   completion data out, credit returned for an operation that
                   sends nothing
E8     bank        table-write SRAM write-back, queue head on msg\_, merge grant
                   within the cycle
E9     top         message popped into the tl_msg buffer, bank's credit flop set
E10    top         transfer at tl_msg with tl_msg_ready high, front end's credit
                   counter updated
=====  ==========  ===================================================================

An event thus leaves 10 cycles after it is accepted when nothing contends,
against the bound of 13. The three spare cycles may be spent only inside the
front end ahead of E3 or at the tl_msg port, because any other register would
lengthen the credit loop.

6 Credit loop
=============

The front end holds one credit for each entry of a bank's message queue
(QUEUE_DEPTH). A credit travels the following loop:

- It is checked and taken when the operation is loaded into the dispatch
  register at E3.
- The bank sets its credit flop when the message leaves the bank queue at E9.
- The front end's counter adds it at E10.
- It can be taken again by an operation loaded at E11.

Each credit is therefore busy for 11 - 3 = 8 cycles, and a bank that receives
an operation every cycle needs 8 credits in circulation. A queue of 8 entries
still gives one message per cycle into one bank, with no margin, and the
chosen 20 entries leave 12 credits to absorb a stall of tl_msg. The loop holds
only if no register slice is added on the disp\_, msg\_ or credit\_ paths, the
merge grant returns within the E8 cycle and the credit is checked at E3, not
at the grant. One more cycle anywhere in it would give 8/9 = 0.89 message per
cycle at a depth of 8.

An operation that takes a credit and sends nothing (a masked event, a replay
that finds nothing pending) returns it from the decide register at E7. A pop
and such a return can fall in the same cycle, so each bank returns a 2-bit
count (credit_return, 0 to 2).

The queue has QUEUE_DEPTH + 2 entries. Credited messages never fill more than
QUEUE_DEPTH of them, and the two spare entries take the credit-free replays of
table writes. A table-write replay that finds both spare entries in use is
deferred (section 4.1).

The depth sets only the burst that is absorbed while tl_msg_ready is low. With
tl_msg stopped, 4 x QUEUE_DEPTH + 2 messages wait in the bank queues and the
top's buffer (82 at depth 20), after which events wait in the engine buffers,
and evt_ready falls once a buffer is full.

7 Sizes
=======

The sizes below are estimates made before synthesis. Area assumes 0.36 um2 for
a scan flop and 0.08 um2 for an average logic cell. The macro areas are those
of the kit's Liberty views (687.97 um2 for a 256x64, 365.48 um2 for a 256x34,
229.32 um2 for the 64x64). Utilization counts cells and macros over the core.

==============  ======  =====  ==========  ===========  ===========
Level           Cells   Flops  Cell area   Macro area   Core at 54%
==============  ======  =====  ==========  ===========  ===========
msix_bank       20,000  3,700  2,636 um2   4,213.8 um2  12,685 um2
msix_frontend   20,000  3,200  2,496 um2   229.3 um2    5,047 um2
msix_top (own)  10,000  1,500  1,220 um2   none         2,259 um2
==============  ======  =====  ==========  ===========  ===========

The figures are derived as follows:

- Bank cell area: 3,700 x 0.36 + 16,300 x 0.08 = 2,636 um2. The flops are the
  1,024 pending bits, 16 queue entries of 105 bits (address 62, data 32,
  function 11) = 1,680, and about 1,000 in the pipeline and forwarding stages.
- Bank macro area: 4 x 687.97 + 4 x 365.48 um2 = 4,213.8 um2. The LEF
  outlines are slightly larger (16.72 x 42 um and 8.93 x 42 um, 4,309.2 um2 in
  all).
- Bank core at 54%: (2,636 + 4,213.8) / 0.54 = 12,685 um2.
- Front end: 3,200 x 0.36 + 16,800 x 0.08 = 2,496 um2, of which the event
  buffers (16 x 8 x 17 bits = 2,176 flops) are most. Core (2,496 + 229.3) /
  0.54 = 5,047 um2.
- Top: 1,500 x 0.36 + 8,500 x 0.08 = 1,220 um2, placed in the strip and the
  ring column (section 8).

The queue depth moves the bank's size most, by 105 flops (38 um2) for each
entry. The bank's core at 54% is 12,125 um2 at depth 8 and 12,965 um2 at
depth 20. The depth is set after trial synthesis within 8 to 20, planned at
16, so that the bank comes nearest 20,000 cells. At the first synthesis the
bank came to 10,690 cells at depth 8, 12,143 at depth 16 and 13,005 at depth
20, so the depth is 20 (run S1).

The synthesized sizes at depth 20 are given in the following table (run R6).
Cells exclude the SRAMs and, at the top, the partitions. Cell areas are those
of the Liberty views before the scan swap. The block counts each bank four
times.

==============  ======  ======  ===========  ===============  =====
Level           Cells   Flops   Clock gates  Cell area (um2)  SRAMs
==============  ======  ======  ===========  ===============  =====
msix_bank       13,004  4,134   97           2,085.8          8
msix_frontend   12,107  3,708   143          1,907.0          1
msix_top (own)  4,687   965     14           629.1            none
block           68,810  21,209  545          10,879.3         33
==============  ======  ======  ===========  ===============  =====

The design is smaller than estimated, 68,810 cells against 110,000. The flops
are near their estimates and the logic cells are fewer. No cell is added to
reach the estimate. The outlines of section 8.1 were sized from the
synthesized areas at RTL freeze and hold the netlists of run R6 below 54%,
as section 8.1 counts utilization.

8 Floorplan
===========

8.1 Die and partitions
----------------------

The outlines and the die were recomputed from the synthesized areas at the
chosen queue depth (run P1) and are frozen at RTL freeze. The floorplan script
places every object by query from these rules.

The top is an L, because the transaction layer's replay-buffer block owns the
northeast corner. The die's corners are given in the following table, in um,
counterclockwise from the origin.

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

The die covers 310.068 x 198.99 + 79.11 x 69.66 = 67,211 um2. The partitions
stand as the following table shows. Coordinates are lower-left corners in um,
and every partition is placed unrotated. Each origin lies on the top's site
grid (0.054 um) and on its M4 and M5 tracks (0.048 um) in x, and on its row
grid (0.27 um) and the tracks in y. The rows, wells and pins of a partition
thus continue those of the top, and the origins are multiples of 0.432 um in x
and 2.16 um in y.

===========  =================  ==============  ========================================
Instance     Origin             Size (um)       Position
===========  =================  ==============  ========================================
u_bank0      (1.296, 2.160)     72 x 176.54     south row, west end
u_bank1      (78.192, 2.160)    72 x 176.54     south row, after a 4.896 um channel
u_bank2      (159.840, 2.160)   72 x 176.54     south row, after the 9.648 um ring column
u_bank3      (236.736, 2.160)   72 x 176.54     south row, after a 4.896 um channel
u_frontend   (5.616, 198.720)   68 x 68.54      west arm, above the strip
===========  =================  ==============  ========================================

The partitions take 4 x 12,710.9 + 4,660.7 = 55,504 um2 and leave 11,707 um2
to the top. The channels between u_bank0 and u_bank1 and between u_bank2 and
u_bank3 are plain, and no channel is wider than 10 um. The front end stands
5.616 um from the west edge and 5.494 um from the notch's west edge. Rows
4.374 um wide on its west side and 4.212 um wide on its east side hold the
port buffers of the event ports and of the request ports.

Utilization at RTL freeze is the area of the cells of the synthesized
netlist, before the scan swap and without taps and end caps, plus the area
of the macros, over the frozen core, which the uncut rows fill exactly.
Cell and macro areas are those of the LEF views. This is the figure that
``make targets`` holds to the specification's 54% in each partition. The
outlines were sized on a wider count, the placed cells at the floorplan,
which include the scan flops that replace the plain ones, the taps and the
end caps. Both counts are given in the following table for the netlists
of run R6.

=============  ===============  =====================  ===========  ============  ===========
Level          Core (um)        Count                  Cells (um2)  Macros (um2)  Utilization
=============  ===============  =====================  ===========  ============  ===========
msix_bank      71.982 x 175.77  at RTL freeze          2,085.8      4,309.2       50.5%
msix_bank      71.982 x 175.77  floorplan, for sizing  2,434.9      4,309.2       53.3%
msix_frontend  67.986 x 67.77   at RTL freeze          1,907.0      234.1         46.5%
msix_frontend  67.986 x 67.77   floorplan, for sizing  2,204.0      234.1         52.9%
=============  ===============  =====================  ===========  ============  ===========

``make targets`` read the same 50.5% and 46.5% on the final databases of run
R10. The floorplan check (``make check-floorplan``, in CI for the bank)
holds the placed level's cells, taps and macros within 54% as well.

The top's own logic has two main regions. A strip runs along the banks' north
edges, from y = 178.70 um to the notch at y = 198.99 um, and holds the merge,
the completion buffer and the repeaters of the long buses. Every bank's
message, completion and dispatch buses run along it to the west end. At
11.1 um the strip overflowed in global routing by 21,646 on M2, M4 and M6
along the banks' pin edges and did not converge. At 20.29 um it holds about
560 tracks on M2, 420 on M4 and 320 on M6. The ring column between u_bank1
and u_bank2 (x 150.192 to 159.840 um) holds the ring client at its south end,
the reset synchronizers and the clock roots. The top's rows are listed by
region in the following table (run R6).

=================================  ==========  ==============================================
Region                             Rows (um2)  Contents
=================================  ==========  ==============================================
strip                              5,580.0     merge, completion buffer, repeaters
ring column                        1,630.9     ring client, reset synchronizers, clock roots
two plain channels                 1,573.4     repeaters only, under soft blockages
columns beside the front end       591.1       port buffers of evt\_ and tl_req\_
total                              9,375.4
=================================  ==========  ==============================================

The top's own cells and taps take 861.5 um2 of these rows at the floorplan
(9.2%).

The front end has its event ports on its west side, its request port on its
east side facing the notch, and its disp\_, credit\_ and cpl\_ ports on its
south side. Its 64x64 stands unrotated at the north edge of its core, at
(37.392, 40.032) um, with its pins facing west toward the logic. The merge and
completion logic sit in the strip under the tl_msg and tl_cpl ports, east of
the notch's inner corner. The banks' message and completion buses leave their
north edges and run west along the strip to the merge on M6 over the banks.

8.2 Pins
--------

The pin edges of the top are given in the following table. The spans run from
the first to the last pin centre, measured in run R6.

=====================  ================================================  =====  =================
Ports                  Edge                                              Layer  Span (um)
=====================  ================================================  =====  =================
evt\_                  west (x = 0), facing u_frontend                   M4     y 200.2 to 265.8
tl_req\_               notch's vertical edge (x = 79.11), facing         M4     y 205.8 to 246.5
                       u_frontend
tl_msg\_               notch's horizontal edge (y = 198.99), from the    M5     x 81.6 to 141.2
                       inner corner
tl_cpl\_               notch's horizontal edge, after tl_msg\_           M5     x 141.7 to 182.8
clk, rst_n, scan_en    south, in the ring column                         M5     x 150.2 to 150.4
scan chains [23:16]    south, in the ring column                         M5     x 150.4 to 151.5
ring\_                 south, in the ring column                         M5     x 151.5 to 159.8
scan chains [7:0]      south, channel between u_bank0 and u_bank1        M5     x 73.5 to 77.8
scan chains [15:8]     south, channel between u_bank2 and u_bank3        M5     x 231.9 to 236.6
=====================  ================================================  =====  =================

The event pins (304 signals) and the request pins (103 signals) are placed on
the tracks nearest the front end's pins of the same nets. They face them at
the same heights, across 5.616 um on the west side and 5.494 um on the east
side. The ring column takes 119 pins in its 9.648 um, all on M5, and the
notch's horizontal edge takes the 184 pins of tl_msg\_ and tl_cpl\_.

The partitions' own pins are given in the following table, in um within the
partition (run R6).

=============  =====  =====  ==============================================  ================
Partition      Edge   Layer  Ports                                           Span (um)
=============  =====  =====  ==============================================  ================
msix_bank      north  M5     disp\_                                          x 19.5 to 35.9
msix_bank      north  M5     clk, rst_n, scan\_, msg_ready, credit\_         x 36.1 to 40.2
msix_bank      north  M5     msg\_ outputs, cpl\_, err\_                     x 40.4 to 60.4
msix_frontend  west   M4     evt\_                                           y 1.5 to 67.1
msix_frontend  east   M4     tl_req\_                                        y 7.1 to 47.8
msix_frontend  east   M4     err_inject_req, err_inject_armed                y 49.7 to 53.1
msix_frontend  south  M5     disp\_                                          x 3.5 to 30.5
msix_frontend  south  M5     clk, rst_n, scan\_, credit\_, err_evt_drop,     x 30.8 to 40.6
                             err_req_unsupported
msix_frontend  south  M5     cpl\_                                           x 41.3 to 64.1
=============  =====  =====  ==============================================  ================

Every bank has its 299 signal pins in 40.9 um of its north edge, an average
pitch of 0.14 um. The disp\_ inputs lie toward the west, and the msg\_ and
cpl\_ outputs east of the middle.

8.3 Bank
--------

Each bank has a core of 71.982 x 175.77 um within its 72 x 176.54 um outline.
The core starts 0.27 um above the south edge and ends 0.5 um below the north
edge, so that the rails of the first and last rows lie inside the outline, and
it holds 651 rows of 1,333 sites. The macros stand in two columns, one for
each macro type, as the following table shows. Coordinates are in um within
the bank (run R6).

=================  ================  ===========  =========  ==================
Column             x                 Orientation  Pins face  Rows q
=================  ================  ===========  =========  ==================
4 x 256x64         0 to 16.72        MY           east       0 to 3, from south
4 x 256x34         63.052 to 71.982  R0           west       0 to 3, from south
=================  ================  ===========  =========  ==================

The kit's macros have all their pins on their west edge (M4), so the 256x64
column is mirrored. Each macro is 42 um high. Row q starts at
y = 0.288 + 42.96q um, on the 0.048 um track grid, so the macros of a column
stand 0.96 um apart and use 4 x 42 + 3 x 0.96 = 170.88 um of the height, up
to y = 171.168 um. SRAM pair q lies in row q of both columns, so one access
reads two macros on one line.

The rows are cut 1.08 um above and below each macro, which leaves none in the
gaps of a column, and run up to the macros' pin edges for the hold buffers of
the macro inputs. The bank keeps 564,571 sites (8,231 um2) of rows, with 1,302
end caps and 335 taps. The channel between the columns is
71.982 - 16.72 - 8.93 = 46.33 um wide. A placement halo of 3 um on each
macro's pin edge leaves 40.33 um for the logic and room for pin escape and
about five hold buffers on each macro input.

The decide logic (u_decide, 1,166 cells and 180.7 um2 in run R6) is placed in
an exclusive fence of 21.276 x 21.33 um at (29.214, 77.49), centred in the
channel at the core's mid-height (y = 88.155 um). It fills the fence to 39.8%,
below the partition's 54%, so that the ECO's cells fit beside it
(section 14). The fence centre is at most 67 um from the centre of any macro
row. The placer puts the message queue around the fence (y 53 to 123 um in
run R6), and the pending-bit flops (y 122 to 170 um) and the pipeline
registers above it, toward the pins.

9 Power grid
============

The grid is built by level, as the following table shows. Widths and pitches
are in um, and a pitch is that of one net.

=====  ==========  ==========  =====  =====  ================================================
Layer  Level       Direction   Width  Pitch  Use
=====  ==========  ==========  =====  =====  ================================================
M1     all         along rows  0.018  0.54   follow-pin rails
M2     all         along rows  0.018  0.54   follow-pin rails
M5     partitions  vertical    0.12   5.4    straps crossing the macros' M4 supply pins, and
                                             the partitions' supply pins
M5     top         vertical    0.12   5.4    straps over the top's own rows
M6     top         horizontal  0.288  10.8   straps across the whole die, dropping onto the
                                             partitions' M5
M7     top         vertical    0.544  21.6   straps, and the top's supply pins
=====  ==========  ==========  =====  =====  ================================================

The VDD and VSS straps run in pairs, 0.072 um apart on M5, 0.096 um on M6 and
0.16 um on M7.

The static IR-drop limit of 3% for each rail is split as 1.5% at the top and
1.5% in each partition, because the two drops add. The boundary is the V5 via
where a top M6 strap meets a partition's M5 strap. The top's M6 straps cross
each partition at a fixed pitch of 10.8 um, within the 20 um that the estimate
below allows, and each partition's IR check has its sources at those crossing
points. The drop along the M5 straps over a macro column is thus counted in
the partition's share.

The macro power at full load is 2.0 mW for each 256x64, 1.2 mW for each
256x34 and 1.0 mW for the 64x64. A bank's macros draw 4 x 2.0 + 4 x 1.2 =
12.8 mW, and the four banks and the front end 52.2 mW.

The drop along the M5 straps over a 256x64 column is estimated as follows:

- The column draws 4 x 2.0 = 8.0 mW, which is 8.0 / 0.63 = 12.7 mA at the SS
  supply, spread over its 168 um of macros, or 75.6 uA/um.
- The estimate takes two VDD straps of 0.12 um over the column. M5 has
  0.463 ohm a square (19.3 ohm/um at its 0.024 um minimum width), so each
  strap has 3.86 ohm/um and the pair 1.93 ohm/um.
- Fed from both ends at M6 crossings p apart, the worst point lies midway, and
  its drop is J x R x p^2 / 8.
- With p = 20 um: 75.6 uA/um x 1.93 ohm/um x 50 um2 = 7.3 mV, or 1.16% of
  0.63 V.
- With p = 40 um the drop would be four times as large, 29.2 mV or 4.6%.

A pitch of 20 um therefore leaves about 0.34% of the partition's share for the
macros' M4 pins, the vias and the rails of the logic. The 256x34 column draws
4.8 mW and its drop is 0.7% with the same straps. The grid script must put at
least this much M5 metal over each column. The bank's grid has three VDD
straps over the 256x64 column and two over the 256x34 column (run R6). With
the top's pitch of 10.8 um the same estimate gives 1.4 mV (0.22%) and 1.3 mV
(0.20%). The measured drop of each level is recorded in the run records.

10 Clocks and modes
===================

The clocks are listed in the following table. The SDC clock names equal the
port names.

==========  ===========================  ===========  ============================
Clock       Mode func                    Mode shift   Uncertainty (setup, hold)
==========  ===========================  ===========  ============================
clk         1.111 ns (900 MHz)           10 ns        33 ps, 8 ps
ring_clk    10 ns, asynchronous to clk   10 ns        33 ps, 8 ps
==========  ===========================  ===========  ============================

In mode shift, scan_en is high and both clocks run at 100 MHz. Scan chains
never mix the two clocks, so no shift path crosses between them.

Paths between clk and ring_clk exist only through the reset synchronizers and
the ring client's four-phase handshake (the register specification,
section 4). Each such path is bounded by a maximum delay of one clk period
(1.111 ns) with no hold check. The bound is safe, because every synchronizer
input needs to arrive within one receiving cycle, and the held request and
response data are stable for at least two receiving cycles before the request
or acknowledge is seen.

clk enters at the south end of the ring column (x = 150.2 um). The top has two
trees from that port. The registers' tree is built by the tree builder over
the top's own flops and clock gates, from LVT buffers (BUFx4 to BUFx16f) with
a BUFx16f at its root. Its wires are repeated every 50 um, and a leaf whose
registers spread over more than 24 um is split in two. The partitions' tree
starts at a root buffer (partclk_root, a BUFx16f) beside the port and ends at
one BUFx16f beside each partition's clock pin, with repeaters on its long
wires. The tree builder is not given the partitions as sinks, because it meets
their views' insertion delay with a long chain of delay buffers ahead of the
registers.

The two trees are balanced over the slow and fast corners together. A
partition's latency is the arrival at its clock pin plus the mean insertion
delay of its boundary registers in its timing view, and the registers' latency
is their mean arrival. The partitions' tree is mostly long repeated wires and
the registers' tree mostly cells, so their delays scale differently with the
corner, and each side is weighed by the sum of its slow and fast latencies.
Delay buffers (lightly loaded SLVT BUFx16f, whose delay scales least with the
corner) go in one at a time ahead of the earliest side, at a partition's clock
pin or at the root of the registers' tree, until every side is within half a
buffer of the latest. The flat timing script measures the skew left between
the partitions' boundary registers against the 30 ps that section 11 sets
aside. The front end and the top also balance their own leaves with the same
delay buffers after the tree: the top raises early leaves to its latest leaf,
the front end to the mean arrival of its registers, from which its port
budgets count. Raised to the latest, the front end's registers stood about
110 ps after the clock gates whose enables they launch (run R6). Each
partition builds its own tree, with its SRAM clock pins hung on the register
tree's leaves.

Clock gates and synchronizers are wrapper modules (clock_gate, sync_2ff)
around kit cells. Every clock gate's test enable is scan_en.

11 Timing budgets
=================

Timing is signed off at SS and FF with extracted parasitics and 5% OCV on
cells and nets. The SRAMs' Liberty is typical-only, so they are derated by
10%, and every figure that rests on an SRAM arc is an estimate.

The partition ports use input and output delays of 70% of the period. The
budget of a flat path between two partitions follows from that, as the
following table shows.

=====================================  ==========================  ==========
Quantity                               Arithmetic                  Value
=====================================  ==========================  ==========
period                                                             1,111 ps
setup uncertainty                                                  33 ps
partition port delay (outside)         0.70 x 1,111                778 ps
path inside a partition                1,111 - 778 - 33            300 ps
flat path at the top                   1,111 - 33 - 300 - 300      478 ps
skew between partition clock pins                                  30 ps
wire and OCV at the top                478 - 30                    448 ps
=====================================  ==========================  ==========

The partitions' insertion delays differ (about 190 ps in a bank and 230 ps in
the front end at SS in the views of run R5), so the top aligns their boundary
registers rather than their clock pins, and the 30 ps of skew is measured
where a flat path sees it: the flat timing script takes the spread of the mean
clock arrivals at each partition's boundary registers.

The reset input of a partition is the exception. The top drives it from a
register of its own for each partition (section 12), so the path outside is
one flop and a buffered wire, and the reset takes 40% of the period outside
(444 ps). The reset tree inside then has 1,111 - 444 - 33 = 634 ps to reach
every flop. At 70%, the front end's 3,720 flops were reached through seven
buffer stages within 300 ps, and setup missed by 10.6 ps (run R5), while the
top's side of the same path took 174 to 251 ps. The flat timing script holds
the top's share of each reset path, from the launch edge to the partition's
first cell and counted from the mean clock arrival at the partition's
boundary registers, to the 444 ps.

The only combinational path through the top is the merge grant, from a bank's
msg_valid to the msg_ready of every bank. It must fit in the same 448 ps with
the round robin included. Every other partition output is driven by a flop.

The top's own ports have the budgets of the following table. A port that
enters a partition leaves 300 ps to it.

===================  ========  ===================================  ==============================
Ports                Outside   Inside the block                     Top's share
===================  ========  ===================================  ==============================
evt\_                600 ps    1,111 - 600 - 33 = 478 ps            178 ps of wire to u_frontend
tl_req\_             450 ps    1,111 - 450 - 33 = 628 ps            328 ps of wire to u_frontend
tl_msg\_, tl_cpl\_    450 ps    1,111 - 450 - 33 = 628 ps            all, from the top's flops
ring\_               4 ns      10,000 - 4,000 - 33 = 5,967 ps       all
===================  ========  ===================================  ==============================

Hold uses 8 ps of uncertainty. The top's own ports and the bank's ports
have minimum external delays of 0 ps. The front end's inputs have a minimum
of 22 ps (2% of the functional period) in both modes, because every one of
them is driven through a buffer of the top, whose delay does not follow the
shift clock's period. Its event-buffer flops sit behind gated clocks up to
30 ps after the mean, and the hold delay that they need is then added in the
top's port columns rather than among the front end's crowded event ports.

The top times each partition by its timing view, and a view reads the setup
of a path into the partition better than the flat netlist does: the port
budgets of the flat design count from the mean clock arrival of all its
registers, later than the mean of the top's own, and a partition's
registers take their clock earlier than its view tells. On the crossings
from the top's event ports into the front end the difference was up to
54.7 ps at SS (run R11), and the top's hold repair spent it on hold delay
for the front end's input hold. Every setup check at a partition's clock
pin in the top therefore keeps 60 ps more uncertainty than the clock's
33 ps, so the top's repair and its sign-off keep that much in hand on every
crossing into a partition; the hold uncertainty there stays 8 ps. The flat
timing script lists every partition input with hold buffers of the top on
its worst setup path and fails by name on one that misses setup.

The decide stage (E6 to E7) is the critical path. It takes the 98 bits of read
data, compares the entry with both forwarding stages, selects the entry,
decides send, pend or drop, and drives the pending-bit write enable and the
queue push. It is fixed in the RTL, not in the flow. The read path before it
(E5 to E6) starts with the SRAM's clock-to-output of 218 ps in the typical
view (an estimate), which leaves about 800 ps for 67 um of wire and the 4:1
select. The flat paths across levels are timed with every level's netlist and
parasitics. The measured slacks are recorded in the run records.

12 Resets
=========

Both resets are asynchronous, active-low inputs. Each passes a two-flop
synchronizer in its own domain and is then distributed as a registered
synchronous reset, because the kit's scan flops have no asynchronous reset.
The core reset is distributed to u_bank0 to u_bank3, u_frontend and the top's
own logic through the same number of register stages, so that every level
leaves reset on the same edge. It is also synchronized into the ring domain.

Each reset alone leaves the other domain's state intact, as the following
table shows.

============  ===================================  ======================================
Reset         Clears                               Keeps
============  ===================================  ======================================
rst_n         table (initialized again), pending   ring client, frames passing on the
              bits, function state, queues,        ring
              buffers, completions, counters,
              parity status, injection flag
ring_rst_n    ring client, access in progress      every core state, counters included
============  ===================================  ======================================

While the core is in reset, requests to the ring client are answered with an
error. The port behaviour in reset is specified in the interface
specification, section 9, and the ring's in the register specification,
section 5.

Both rst_n and ring_rst_n must be held low for at least 8 ring_clk cycles
(80 ns), with both clocks running. The length is set by the ring client's
handshake with the core. A ring reset must outlast the return of that
handshake to idle, or the client leaves reset while the core still holds an
acknowledge and takes it as the answer to its next request. The steps are
counted in ring_clk cycles in the following table.

============================================================  ======
Step                                                          Cycles
============================================================  ======
sampling the asynchronous reset edge                          1
two-flop synchronizer                                         2
synchronous reset takes effect, request cleared               1
request low seen in the core, acknowledge dropped (3.3 ns)    1
sampling and synchronizing the acknowledge back               3
total                                                         8
============================================================  ======

The same length covers the core reset. It is seen in the ring domain after at
most 4 ring_clk cycles (through the core's synchronizer and then the ring's), and it lasts 72 clk cycles, far more than the core's
synchronizer and distribution stages and its pipeline need. Both clocks must
run, because every synchronizer in either direction needs its clock. The
initialization of section 3 (256 cycles) follows the release of the core
reset. The ports therefore open at most 272 clk cycles after rst_n rises,
which leaves 16 cycles for the synchronizer and the distribution stages.

13 Test provisions
==================

The design has full scan. Every chain lies within one partition and one clock
domain and holds at most about 1,200 flops. The chains are stitched by
placement. There are 24 chains, assigned as the following table shows with
the lengths stitched in run R6.

=========  ============  =========  ==========  ==============
Chains     Level         Clock      Count       Flops a chain
=========  ============  =========  ==========  ==============
[3:0]      u_bank0       clk        4           1,033 or 1,034
[7:4]      u_bank1       clk        4           1,033 or 1,034
[11:8]     u_bank2       clk        4           1,033 or 1,034
[15:12]    u_bank3       clk        4           1,033 or 1,034
[19:16]    u_frontend    clk        4           927
[22:20]    top           clk        3           288 or 289
[23]       top           ring_clk   1           100
=========  ============  =========  ==========  ==============

The chains hold 21,209 flops. At 10 ns a shift of the longest chain takes
10.34 us. The RTL declares the scan ports and ties every scan_out to 0. The
flow swaps the flops for scan flops and stitches them. No chain ends on the
first stage of a synchronizer. Every clock gate takes scan_en as its test
enable, so that shift clocks every flop.

14 ECO provisions
=================

The ECO revision changes one outcome. When an unmask replay and a new event
for the same vector meet in the forwarding window, the bank sends one message,
not two. If an event finds, in forwarding stage 1 or 2, a replay of the same
entry that sent a message, the event sends nothing, leaves the pending bit
unchanged and returns its credit (the interface specification, section 11).
The change alters the forwarding and send terms beside the macros and needs
about 60 gates and two flops (one for each forwarding stage) in each bank.
Nothing that the register ring reads differs between the revisions: the ID
register is in the top's logic, which the ECO leaves as it is.

The decide logic is placed as a group in a fence in the channel at 40%
density, below the partition's 54%, so that the new cells fit beside the cells
that they connect to without moving others. They need about 60 x 0.08 +
2 x 0.36 = 5.5 um2. The new flops join the nearest clock leaf and the nearest
scan chain.

The clock tree, the macros, the pins and the power grid stay frozen, and at
most 300 cells are added or moved in each bank. The frozen RTL and scripts
stay as they are. The change is a script on the routed bank database, with the
RTL change as a patch, and it is proved equivalent to the changed RTL.
