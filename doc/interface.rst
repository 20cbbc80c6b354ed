==========================================================
MSI-X Table and Pending-Bit Array: Interface Specification
==========================================================

1 Design
========

The block holds the MSI-X tables and the pending-bit array (PBA) of one
physical function (PF, 64 vectors) and 2,016 virtual functions (VFs, 2 vectors
each), 4,096 vectors in all. Sixteen queue engines raise events on their own
valid/ready links. For each event the block sends the vector's message on one
posted-write channel (tl_msg) or sets the vector's pending bit. The
transaction layer reads and writes the table, the PBA and each function's
control word over one request channel (tl_req), and it receives read
completions on tl_cpl. A register ring, clocked apart from the core, reads the
error counters and the parity status, as the register specification
describes.

This document gives everything that can be observed at the ports. It holds
for both revisions, except where section 11 says otherwise.

2 Port conventions
==================

Every port except the clocks, the resets, the register ring and scan belongs
to the clk domain. The
block drives every output from a flop.

The event, request, completion and message channels use a valid/ready
handshake with the following rules:

- A transfer happens at a rising clk edge at which valid and ready are both
  high.
- Once valid is raised, it stays high until the transfer, and the data stay
  stable.
- Ready may rise and fall at any time, and valid must not wait for ready.

The block keeps these rules on tl_msg and tl_cpl, and it relies on them at the
evt and tl_req ports. No port accepts a transfer while the logic behind it is
in reset or initializing (section 9).

3 Top ports
===========

The block has 742 signal ports. They are listed below by interface. The pin
edges are given in the design specification, section 8.2.

3.1 Clocks and resets
---------------------

The clocks and resets are listed in the following table.

==========  ===  =====  ==========================================================
Port        Dir  Width  Description
==========  ===  =====  ==========================================================
clk         in   1      core clock, 900 MHz
rst_n       in   1      core reset, asynchronous, active low
ring_clk    in   1      register ring clock, 100 MHz, asynchronous to clk
ring_rst_n  in   1      register ring reset, asynchronous, active low
==========  ===  =====  ==========================================================

3.2 Event sources
-----------------

Each of the 16 engines has its own link, and engine i uses bit i of the
handshake ports and the slices given in the following table.

============  ===  =====  ========================================================
Port          Dir  Width  Description
============  ===  =====  ========================================================
evt_valid     in   16     engine i offers an event
evt_ready     out  16     engine i's 8-entry buffer can accept an event
evt_function  in   176    engine i's function, bits [11i+10:11i]
evt_vector    in   96     engine i's vector within the function, bits [6i+5:6i]
============  ===  =====  ========================================================

3.3 Transaction-layer requests
------------------------------

The request channel is listed in the following table.

===============  ===  =====  ======================================================
Port             Dir  Width  Description
===============  ===  =====  ======================================================
tl_req_valid     in   1      a request is offered
tl_req_ready     out  1      the block can accept a request
tl_req_write     in   1      1 for a write, 0 for a read
tl_req_space     in   2      0 table, 1 PBA, 2 control word, 3 reserved
tl_req_function  in   11     function (0 for the PF, 1 to 2,016 for a VF)
tl_req_offset    in   7      qword offset within the space
tl_req_be        in   8      byte enables of a write, one for each byte of data
tl_req_data      in   64     write data
tl_req_tag       in   8      tag of a read, returned with its completion
===============  ===  =====  ======================================================

The byte enables and data of a read and the tag of a write are ignored.

3.4 Completions
---------------

The completion channel is listed in the following table.

==============  ===  =====  ======================================================
Port            Dir  Width  Description
==============  ===  =====  ======================================================
tl_cpl_valid    out  1      a completion is offered
tl_cpl_ready    in   1      the transaction layer accepts it
tl_cpl_data     out  64     read data
tl_cpl_tag      out  8      tag of the read
tl_cpl_status   out  1      0 successful, 1 unsupported request or parity error
==============  ===  =====  ======================================================

3.5 Posted writes
-----------------

Each message leaves as one posted write, with the fields of the following
table.

================  ===  =====  ====================================================
Port              Dir  Width  Description
================  ===  =====  ====================================================
tl_msg_valid      out  1      a message is offered
tl_msg_ready      in   1      the transaction layer accepts it
tl_msg_addr       out  64     message address, bits [1:0] always 0
tl_msg_data       out  32     message data
tl_msg_function   out  11     function that owns the vector
================  ===  =====  ====================================================

3.6 Register ring
-----------------

The ring ports belong to the ring_clk domain and are listed in the following
table. Their frames are specified in the register specification, section 2.

==============  ===  =====  ======================================================
Port            Dir  Width  Description
==============  ===  =====  ======================================================
ring_in_valid   in   1      a frame arrives, valid for one ring_clk cycle
ring_in_data    in   48     the arriving frame
ring_out_valid  out  1      a frame leaves, valid for one ring_clk cycle
ring_out_data   out  48     the leaving frame
==============  ===  =====  ======================================================

3.7 Scan
--------

The scan ports are listed in the following table. Their chains are assigned
in the design specification, section 13.

==========  ===  =====  ==========================================================
Port        Dir  Width  Description
==========  ===  =====  ==========================================================
scan_en     in   1      shift enable and test enable of every clock gate,
                        held low in functional mode
scan_in     in   24     chain inputs
scan_out    out  24     chain outputs
==========  ===  =====  ==========================================================

4 Vector numbering and layout
=============================

4.1 Vector numbering
--------------------

A vector is named by a function and a vector number within the function.
Every vector has a 12-bit index, as the following table shows.

============  ===========  ===================
Function      Vector k     Index
============  ===========  ===================
PF, 0         0 to 63      k
VF n          0 or 1       64 + 2(n - 1) + k
============  ===========  ===================

The index selects the bank (bits [1:0]) and the entry in the bank
(bits [11:2]). The bank and entry appear in the parity status.

4.2 Table
---------

Each vector has two qwords in its function's table, at qword offsets 2k and
2k + 1. The PF's table therefore has offsets 0 to 127 and a VF's offsets 0
to 3. The qwords hold the fields of the following table.

=========  ========  ==========================================================
Offset     Bits      Field
=========  ========  ==========================================================
2k         [63:2]    message address [63:2]
2k         [1:0]     read as 0, writes ignored
2k + 1     [31:0]    message data
2k + 1     [32]      mask (vector control bit 0)
2k + 1     [63:33]   read as 0, writes ignored
=========  ========  ==========================================================

4.3 PBA
-------

Each function's PBA is one qword at offset 0. For the PF, bit k is the pending
bit of vector k. For a VF, bits 0 and 1 are the pending bits of its vectors 0
and 1, and bits [63:2] read as 0. The PBA is read-only.

4.4 Control word
----------------

Each function's control word is one qword at offset 0, with the fields of the
following table. It follows the MSI-X Message Control register.

======  ====================  =============================================
Bits    Field                 Access
======  ====================  =============================================
[15]    Enable                read and write
[14]    Function Mask         read and write
[10:0]  table size - 1        read only, 63 for the PF and 1 for a VF
other   zero                  read as 0, writes ignored
======  ====================  =============================================

A write with tl_req_be[1] set updates Enable and Function Mask from
tl_req_data[15] and tl_req_data[14]. A write with tl_req_be[1] clear changes
nothing.

5 Operations
============

5.1 Events
----------

An event names a function and a vector. Its outcome is the first row of the
following table whose condition holds.

========================================  =============================================
Condition                                 Outcome
========================================  =============================================
function above 2,016                      dropped, EVT_DROP counts it
Enable of the function clear              dropped, EVT_DROP counts it
vector 2 or above for a VF                dropped, EVT_DROP counts it
parity error in the vector's entry        no message, pending bit unchanged, parity
                                          error counted (section 6.2)
vector masked or Function Mask set        pending bit set, no message
otherwise                                 one message, pending bit cleared
========================================  =============================================

A message carries the entry's address and data and the event's function.

5.2 Table writes
----------------

A table write replaces the bytes of its qword whose byte enables are set. In
qword 2k, tl_req_be[j] writes address bits [8j+7:8j], except bits [1:0]. In
qword 2k + 1, tl_req_be[3:0] write the data bytes, tl_req_be[4] writes the
mask from tl_req_data[32], and tl_req_be[7:5] write nothing. A write with no
byte enable set changes nothing.

A write unmasks a vector when tl_req_be[4] is set, tl_req_data[32] is 0 and
the old mask is 1. If the vector's pending bit is set, Enable is set and
Function Mask is clear, the write also replays the vector. The replay sends
one message from the new entry and clears the pending bit, with the following
exceptions:

- If the new entry has a parity error, no message is sent, the pending bit
  stays set and the error is counted.
- If the vector's bank already holds two table-write replays that have not
  left, the replay is deferred. The pending bit stays set, REPLAY_DEFER counts
  it, and a sweep of every function later sends the message (section 5.5).

Table writes never wait for tl_msg. Their parity is stored under the rules of
section 6.2.

5.3 Table reads
---------------

A table read returns its qword, laid out as in section 4.2, with status 0. If
a parity group of that qword has an error (section 6.2), the completion has
status 1, its data are not defined, and the error is counted.

5.4 PBA reads
-------------

A PBA read returns the function's PBA qword (section 4.3) with status 0. Bit k
of the PF's qword is the pending bit of vector k, and bit k of a VF's qword is
that of its vector k, for k below the function's vector count. Every higher
bit is 0. The qword reflects every operation ordered before the read
(section 7) and no operation ordered after it.

A PBA write to offset 0 is ignored without an error.

5.5 Control words and sweeps
----------------------------

A control read returns the control word (section 4.4) with status 0. A
control write updates Enable and Function Mask as section 4.4 says.

A control write that makes (Enable set and Function Mask clear) change from
false to true starts a sweep of its function. A write that leaves that
condition unchanged, or makes it false, starts none. A sweep replays every
vector of the function, and each replay sends one message and clears the
pending bit only if, at that time, the bit is set, the vector's mask is clear,
Enable is set and Function Mask is clear. A replay that would send but finds a
parity error sends nothing, leaves the bit set and is counted. A replay that
would not send checks no parity.

Up to four sweeps wait in order behind the one that runs, and a sweep starts
as soon as no other runs. A fifth waiting sweep, or a deferred table-write
replay (section 5.2), turns them into one sweep of every function. Sweeps
take the dispatch slots that transaction-layer requests leave free, so their
duration is not bounded while events and requests keep arriving. When traffic
stops, a sweep completes.

5.6 Latency and throughput
--------------------------

An event that transfers at evt at edge E0 transfers as a message at tl_msg at
edge E0 + 10 when nothing contends. That is, its engine's buffer was empty, no
other operation is granted ahead of it, its bank has a message credit, no
table write holds its bank's slot, and tl_msg_ready is high. The specification's bound for this case is 13 cycles.

The block sustains one message per cycle while tl_msg_ready stays high and no
transaction-layer operation or replay is pending. This holds for any mix of
engines and banks, one engine or one bank alone included. Each
transaction-layer operation and each replay takes one dispatch slot from the
events. A table write also takes the third slot after it from its own bank.
While tl_msg_ready is low, the banks and the top hold 4 x QUEUE_DEPTH + 2
messages (66 at the planned depth of 16) before the engine buffers start to
fill.

tl_req accepts at most one request every two clk cycles.

6 Errors
========

6.1 Dropped and unsupported requests
------------------------------------

The error cases of events and requests are listed in the following table. The
counters are the registers of the register specification, section 3.

==================================================  =============  ===========
Case                                                Outcome        Counter
==================================================  =============  ===========
event for a function above 2,016                    dropped        EVT_DROP
event for a function whose Enable is clear          dropped        EVT_DROP
event for vector 2 or above of a VF                 dropped        EVT_DROP
request for a function above 2,016                  unsupported    REQ_UNSUP
request to space 3                                  unsupported    REQ_UNSUP
table request beyond a VF's offset 3                unsupported    REQ_UNSUP
PBA or control request to an offset other than 0    unsupported    REQ_UNSUP
PBA write to offset 0                               ignored        none
==================================================  =============  ===========

An unsupported write changes nothing. An unsupported read is completed with
status 1 and data 0. Every PF table offset (0 to 127) is supported.

6.2 Parity
----------

Every entry has three parity groups, each covering the bits of the following
table. A write replaces a group in full only with the byte enables given
there, and it touches a group when any of them is set.

=============  ===========================  ===========  ========================
Group          Bits                         Qword        Byte enables
=============  ===========================  ===========  ========================
low address    message address [32:2]       2k           tl_req_be[4:0]
high address   message address [63:33]      2k           tl_req_be[7:4]
data           message data and mask        2k + 1       tl_req_be[4:0]
=============  ===========================  ===========  ========================

A group has an error when its stored parity does not match its bits. Parity is
checked by every event and table read, by every replay that would send, and
by the replay of a table write. An event or replay checks all three groups,
and a table read the groups of its own qword. Every operation that finds an
error increments PARITY_ERR once, however many of its groups are in error,
and the first since PARITY_STATUS was cleared is recorded there with its bank
and entry.

A table write stores parity for each group as follows:

- A group that the write replaces in full gets correct parity.
- A group that the write touches in part keeps an error if it had one.
  Otherwise it gets correct parity.
- A group that the write does not touch keeps its parity.

A write of only the mask (tl_req_be = 8'h10 on qword 2k + 1) therefore keeps
an error in the data group visible.

Writing 1 to bit 0 of PARITY_INJECT arms one error. The next table write
dispatched after that stores wrong parity in every group that it touches and
disarms the injection. A write that touches no group uses the injection
without effect. Unsupported writes do not use it.

7 Collisions and ordering
=========================

All operations are ordered once, at the grant in the front end. Events of one
engine are granted in the order in which they transferred. Transaction-layer
requests are granted in the order in which they transferred. The order
between different engines, and between an engine and the request channel, is
free. Every operation behaves as if the operations before it in that order had
completed.

The outcome wherever requests can meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two operations on one vector within two dispatch slots (the forwarding
       window)
     - As if executed one at a time in grant order. In the base revision an
       event that follows a replay of the same vector sends its own message,
       so the two send two messages. The ECO revision differs (section 11).
   * - Table write, then a read of the same qword
     - The read returns the qword as the write left it.
   * - Table read, then a write of the same qword
     - The read returns the old value.
   * - Table write that unmasks a vector, then a PBA read
     - The PBA read shows the bit cleared if the write's replay sent the
       message.
   * - Control write against events of the same function
     - Events granted before the write use the old Enable and Function Mask,
       and events granted after it use the new ones. An event that was pended
       under the old state is replayed by the sweep that the write starts.
       For a write that clears Function Mask while Enable is set, an event for
       an unmasked vector near the write therefore gives exactly one message
       in either order.
   * - Sweep replay against an event for the same vector
     - Ordered at the grant. A replay after the event sends the pending
       message once. In the base revision an event after a replay that sent
       sends a second message.
   * - Control write and a read of the same control word in one cycle (the
       two ports of the 64x64)
     - The read returns the new Enable and Function Mask.
   * - Ring access during a core reset
     - Answered with an error response. A write may have taken effect at most
       once, and every core register is reset in any case
       (register specification, section 5).
   * - Completion against older messages
     - A completion transfers at tl_cpl only after every message sent by an
       operation granted before the read, in every bank, has transferred at
       tl_msg. Messages of operations granted after the read may transfer
       before or after it. It never waits for a message of an operation
       granted after the read.
   * - Two completions
     - Completions transfer in the order of their reads.
   * - Two messages of one vector
     - They transfer in grant order. Messages of different banks have no
       order among them.
   * - Table writes while tl_msg_ready is low
     - They complete without waiting for tl_msg. An unmask replay that finds
       no spare queue entry is deferred and sent later by a full sweep
       (section 5.2).
   * - Reads while tl_msg_ready is low
     - Up to four reads are accepted and executed. Their completions wait
       for the older messages. A fifth read waits at tl_req, with
       tl_req_ready low, until a completion has transferred, and later
       requests wait behind it.
   * - An event or replay that finds no message credit
     - It is retried later, without loss and without reordering its engine's
       events. No operation waits for it.
   * - Two message credits returned by one bank in one cycle
     - Both are counted (partition ports, section 10).
   * - Counter cleared by the ring in the cycle of an increment
     - The order is free. The counter holds 0 or 1 afterwards.
   * - Injection armed while a table write is in flight
     - The write granted first after the arming takes effect in the core is
       injected. The order against a write that transfers at tl_req near the
       ring write is free.

8 Ordering constraint on tl_req
===============================

The request channel carries posted writes and reads as one ordered stream. A
read is accepted only while one of the four completion slots is free, and the
requests behind it wait until it is. A slot is freed when its completion
transfers at tl_cpl, and a completion transfers only after every older message
has transferred at tl_msg. A read can therefore wait at tl_req for as long as
tl_msg_ready stays low.

The transaction layer must keep its own posted and non-posted request queues
and keep posted writes moving past a read that the block has not yet
accepted, as the PCIe ordering rules require. It can do so by offering a read
on tl_req only while fewer than four of its reads are outstanding (transferred
at tl_req, completion not yet transferred at tl_cpl). It must also accept
messages at tl_msg and completions at tl_cpl without waiting for tl_req.

9 Reset and initialization
==========================

rst_n reaches the core through a two-flop synchronizer and a distribution
register (design specification, section 12). evt_ready, tl_req_ready,
tl_msg_valid and tl_cpl_valid therefore fall at the fourth clk edge after
rst_n falls, so transfers can still happen at the first four edges. Events
and requests transferred there are lost with the reset. The signals stay low
until the initialization that follows the reset has finished. The
initialization takes 256 cycles. evt_ready and tl_req_ready rise at
most 272 clk cycles after rst_n rises.

A core reset sets every table entry to address 0, data 0 and mask set, with
correct parity. It clears every pending bit, Enable and Function Mask, the
error counters, the parity status and the injection. Messages and completions
not yet transferred are lost, and reads outstanding at the reset are never
completed. The register ring keeps working, and its requests are answered with
an error response while the core is in reset.

A ring reset leaves every core state and port intact. Its effect on the ring
ports is specified in the register specification, section 5.

Each reset must be held for the minimum length of the design specification,
section 12 (8 ring_clk cycles, with both clocks running). Either reset can be
asserted alone or with the other, at any time.

10 Partition ports
==================

This section is for integrators and for verification at the partition
boundary. The top wires u_frontend to the four banks and itself. Each
partition receives clk, rst_n (already synchronized to clk by the top, active
low, used synchronously), scan_en, scan_in[3:0] and scan_out[3:0]. Every
output is driven by a flop, except that msg_ready is combinational in the top
within the cycle.

10.1 Bank
---------

The ports of msix_bank, besides clock, reset and scan, are listed in the
following table. The top wires disp_valid[b] of the front end to u_bank b,
and every other disp\_ input to all four banks.

================  ===  =====  =====================================================
Port              Dir  Width  Description
================  ===  =====  =====================================================
disp_valid        in   1      an operation for this bank in this cycle
disp_op           in   3      operation code (design specification, section 4.1)
disp_entry        in   10     entry, or for a PBA read its group in [9:4]
disp_function     in   11     function of the vector, carried into the message
disp_enable       in   1      Enable of the function, read at E2
disp_fmask        in   1      Function Mask of the function, read at E2
disp_qword        in   1      qword of a table read or write
disp_be           in   8      byte enables of a table write
disp_data         in   64     data of a table write
disp_inject       in   1      store this table write with wrong parity
credit_return     out  2      message credits returned this cycle, 0 to 2
credit_defer      out  1      a table-write replay was deferred
msg_valid         out  1      queue head valid
msg_ready         in   1      merge grant, combinational within the cycle
msg_addr          out  62     head message address [63:2]
msg_data          out  32     head message data
msg_function      out  11     head message function
msg_push          out  1      a message entered the queue at this decide edge
cpl_data          out  64     table-read qword, or PBA bits in [15:0], at the
                              decide edge E7
cpl_error         out  1      parity error in a table read
err_parity        out  1      parity error pulse
err_parity_entry  out  10     entry of that error
================  ===  =====  =====================================================

A credit is returned when a credited message leaves the queue
(msg_valid and msg_ready), and at decide for a credited operation that sends
nothing. Both can happen in one cycle. A credit-free message (a table-write
replay) returns nothing when it leaves. For a PBA read, bit j of cpl_data is
the pending bit of entry {disp_entry[9:4], j}, sampled at the read's own
decide edge.

10.2 Front end
--------------

The ports of msix_frontend, besides clock, reset and scan, are listed in the
following table. The evt\_ and tl_req\_ ports are those of the top.

===================  ======  =====  ==================================================
Port                 Dir     Width  Description
===================  ======  =====  ==================================================
evt\_ ports          in/out         as at the top (section 3.2)
tl_req\_ ports       in/out         as at the top (section 3.3)
disp_valid           out     4      operation for bank b at bit b
disp_op, ...         out            the bank's other disp\_ inputs, one bus to all
                                    four banks
credit_return        in      8      bank b at [2b+1:2b]
credit_defer         in      4      bank b at [b]
credit_cpl           in      1      one completion slot freed (tl_cpl transferred)
cpl_valid            out     1      read descriptor, at the same edge (E7) as the
                                    banks' cpl_data for the same read
cpl_tag              out     8      tag of the read
cpl_kind             out     2      0 table read, 1 PBA read, 2 local data,
                                    3 unsupported
cpl_bank             out     2      bank of a table read
cpl_pair_shift       out     5      PBA read: base index [5:1], whose bit 0 is
                                    always 0
cpl_is_pf            out     1      PBA or control-word read of the PF (64 vectors)
                                    rather than a VF (2 vectors)
cpl_enable           out     1      control-word read: Enable
cpl_fmask            out     1      control-word read: Function Mask
err_evt_drop         out     1      event dropped
err_req_unsupported  out     1      unsupported request
err_inject_req       in      1      arm one parity error on the next table write
err_inject_armed     out     1      an injection is armed and not yet used
===================  ======  =====  ==================================================

A PBA read is sent to all four banks in one slot (disp_valid = 4'hF). The top
builds the control word of a control-word read (section 4.4) from cpl_enable,
cpl_fmask and the table size that cpl_is_pf selects.

10.3 PBA assembly in the top
----------------------------

The top builds a PBA completion from the four banks' 16 bits. Bit 4j + b of a
64-bit word comes from bit j of bank b. The word is shifted right by twice
cpl_pair_shift. For a VF (cpl_is_pf low) every bit above bit 1 is then
cleared, so a VF's qword holds its two bits at bits 0 and 1.

11 ECO revision
===============

11.1 Merged events
------------------

The ECO revision, also called revision B, changes one outcome. When an unmask
replay and a new event for the same vector meet in the forwarding window, the
bank sends one message instead of two. A replay here is either the replay of a
table write that unmasks the vector (section 5.2) or a sweep replay
(section 5.5). The window is counted in dispatch slots of the vector's bank,
and an idle slot counts as a slot.

In revision B an event is merged when both of the following hold:

- A replay of the same vector that sent a message was dispatched to the bank
  one or two slots before the event.
- The event would otherwise send, because the vector's mask and its
  function's Function Mask are clear and the entry has correct parity.

A merged event sends nothing, leaves the pending bit unchanged and returns its
message credit at decide, as a masked event does. No register counts it. A
merged event opens no window of its own. After a replay in slot s, events in
slots s + 1 and s + 2 are both merged, and an event in slot s + 3 sends its
message. An event that would not send (masked, under Function Mask, or with a
parity error) has its base outcome, and a replay that sent nothing merges no
event.

11.2 Outcome by distance
------------------------

The outcomes of a replay that sends and an event for the same vector that
would send are given in the following table. The distance d counts the
dispatch slots of the vector's bank from the replay to the event, so a
negative distance means that the event came first. The PBA reads the vector's
bit clear after every case, in both revisions.

=====  ================================  ================================  ================
d      Base revision                     Revision B                        Pending bit
=====  ================================  ================================  ================
-1     one message (note 1)              one message (note 1)              clear
0      cannot occur, because a bank      cannot occur                      none
       takes one operation a slot
1      two messages, replay first        one message, the replay's         clear
2      two messages, replay first        one message, the replay's         clear
3      two messages (note 2)             two messages (note 2)             clear
4      two messages, replay first        two messages, replay first        clear
=====  ================================  ================================  ================

Notes:

1. An event granted before the replay finds the vector masked, or its function
   under Function Mask, and sets the pending bit, and the replay sends that
   message. An event granted after the control write that starts a sweep, but
   ahead of the sweep's replay, sends and clears the bit, and the replay then
   finds nothing pending. Every distance below -1 has the same outcome.
2. After a sweep replay. A table write takes the third slot after it from its
   own bank (section 5.6), so an event cannot follow a table-write replay at
   d = 3, and the first distance beyond the window is then 4.

Both messages carry the same address and data unless a table write changes
the entry between the two. The messages of one vector leave in grant order in
both revisions.

11.3 What stays the same
------------------------

Everything else is the same in both revisions: the ports, the timing and
latency of every message and completion, the throughput (a merged event still
takes its dispatch slot), the reset behaviour, the table and PBA contents, the
error counters, the parity status and the ID register. The register map is
the same in both revisions (register specification, section 3).
