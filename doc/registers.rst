=========================================================
MSI-X Table and Pending-Bit Array: Register Specification
=========================================================

1 Design
========

The block is node 1 of a register ring that runs on ring_clk (100 MHz),
asynchronous to the core clock clk. The ring client in the top takes requests
for node 1 off the ring, carries each one into the core through a four-phase
handshake, and puts a response back on the ring. Every other frame passes
through. The registers give the error counters, the parity status and the
parity injection.

2 Ring protocol
===============

2.1 Frames
----------

A frame is 48 bits wide and is valid for one ring_clk cycle on ring_in_valid
and ring_in_data, or on ring_out_valid and ring_out_data. Frames may arrive in
consecutive cycles. Their fields are given in the following table.

=========  ==========  ==================================================================
Bits       Field       Values
=========  ==========  ==================================================================
[47:46]    kind        0 read request, 1 write request, 2 response OK, 3 response error
[45:40]    node        target node of a request, or node of a response (this client is 1)
[39:32]    address     register address (section 3)
[31:0]     data        write data in a write request, ignored in a read request, read
                       data or the echoed write data in a response
=========  ==========  ==================================================================

2.2 Pass-through
----------------

A frame that is not a request for node 1 leaves unchanged on ring_out one
ring_clk cycle after it arrives. This covers requests for other nodes and
every response, whatever its node.

2.3 Requests and responses
--------------------------

A request for node 1 is taken off the ring and is not passed on. The client
executes it in the core (section 4) and then sends one response with node 1
and the request's address. The response leaves in the first cycle after the
access completes in which no frame is passing through, so pass-through frames
take precedence. While no frame passes through and neither domain is in
reset, the response leaves at most 16 ring_clk cycles after the request
arrived. The handshake itself takes about 7 cycles (the request register, well
under one cycle in the core, 3 cycles for the acknowledge to return, the
response register and the output register).

The kinds of response are the following:

- Kind 2 (OK) reports an executed access. Its data are the read data of a
  read, or the write data of a write.
- Kind 3 (error) reports an access that was refused or disturbed by a reset.
  Its data carry no meaning.

2.4 One outstanding access
--------------------------

One request for node 1 is in progress at a time, from its arrival until its
response leaves. A request that arrives in the cycle in which the response
leaves, or later, is executed; it starts once the crossing into the core is
idle (section 4). A master must
wait for the response before it sends the next request to node 1. A request
for node 1 that arrives while another is in progress is answered with kind 3
and is not executed. The order of its response and that of the access in
progress is free.

2.5 Error responses
-------------------

A request for node 1 is answered with kind 3 in the following cases:

- It arrives while another request for node 1 is in progress. It is then not
  executed.
- It arrives while the core is in reset, as seen in the ring domain.
- The core reset is seen at any time while it is in progress.

In the last case a write may have been executed at most once, before the reset
or after it. A core reset clears every register of section 3, so software
repeats the access after the reset.

3 Register map
==============

The registers are 32 bits wide, with word addresses. They are listed in the
following table, with their values after a core reset.

=======  ==============  ==================  ============  ==============================
Address  Name            Access              Reset         Contents
=======  ==============  ==================  ============  ==============================
0x00     ID              read only           0x4D580001    block identifier
0x01     EVT_DROP        read, write clears  0             dropped events in [15:0]
0x02     REQ_UNSUP       read, write clears  0             unsupported requests in [15:0]
0x03     PARITY_ERR      read, write clears  0             parity errors in [15:0]
0x04     PARITY_STATUS   read, write clears  0             first parity error since clear
0x05     PARITY_INJECT   read and write      0             parity injection
0x06     REPLAY_DEFER    read, write clears  0             deferred replays in [15:0]
=======  ==============  ==================  ============  ==============================

Every other address reads as 0 and ignores writes, with a response of kind 2.
Bits not named below read as 0. A write to a read-only register is ignored
and answered with kind 2.

3.1 ID
------

The ID register reads 0x4D580001, with 0x4D58 (ASCII "MX") in bits [31:16].
Nothing that the ring reads differs between the base revision and the ECO
revision, the ID register included, because the ECO changes only the banks'
forwarding and send terms (interface specification, section 11).

3.2 Counters
------------

EVT_DROP, REQ_UNSUP, PARITY_ERR and REPLAY_DEFER are 16-bit counters in bits
[15:0]. Each counts every occurrence of its case and stops at 0xFFFF. A write of
any data clears the counter. If a clear and an increment fall in the same
cycle, the order is free. The cases that each counter counts are listed in the
following table and defined in the interface specification, section 6.

=============  ===============================================================
Counter        Counts
=============  ===============================================================
EVT_DROP       events dropped (function out of range, Enable clear, vector out
               of range)
REQ_UNSUP      unsupported transaction-layer requests, reads and writes
PARITY_ERR     operations (events, replays and table reads) that find a
               parity error
REPLAY_DEFER   table-write replays deferred for lack of a spare queue entry
=============  ===============================================================

3.3 PARITY_STATUS
-----------------

PARITY_STATUS records the first parity error after it was last cleared or
reset, in the fields of the following table. Later errors leave it unchanged
until a write of any data clears it.

=======  =======  ==========================================================
Bits     Field    Meaning
=======  =======  ==========================================================
[31]     valid    an error is recorded
[13:12]  bank     bank of the entry (vector index [1:0])
[9:0]    entry    entry within the bank (vector index [11:2])
=======  =======  ==========================================================

3.4 PARITY_INJECT
-----------------

A write with data bit 0 set arms one parity error. A write with bit 0 clear
has no effect. Bit 0 reads as 1 while an error is armed and not yet used. The
next table write dispatched after the arming uses it, as the interface
specification, section 6.2, describes.

4 Crossing into the core
========================

The client carries each access into the clk domain through a four-phase
handshake with held data. Only the request and the acknowledge cross, each
through a two-flop synchronizer. The phases are given in the following
table.

=====  ===========  =================================================================
Phase  Side         Action
=====  ===========  =================================================================
1      ring_clk     holds kind, address and data in a register and raises the request
2      clk          sees the request, executes the access in one cycle, holds the
                    read data and raises the acknowledge
3      ring_clk     sees the acknowledge, takes the held data and drops the request
4      clk          sees the request low and drops the acknowledge. The ring side sees
                    the acknowledge low, and the crossing is idle.
=====  ===========  =================================================================

The held data are stable for at least two cycles of the receiving clock
before the request or the acknowledge is seen. The core's reset is also
synchronized into the ring domain. The core drops its acknowledge and its held
data only through phase 4, never on its own reset, so that a core reset in
the middle of an access neither repeats it nor answers it with stale data.

5 Resets
========

Each domain has its own asynchronous, active-low reset, and a reset of one
domain alone leaves the other domain's state intact. The behaviour of the
ring ports is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Ring behaviour
   * - rst_n alone
     - Every register of section 3 is reset. Frames for other nodes and
       responses keep passing through. A request for node 1 is answered with
       kind 3 while the core reset is seen in the ring domain, which lasts up
       to 4 ring_clk cycles after rst_n rises. A request that arrives in those
       4 cycles may be answered with kind 3 or executed.
   * - ring_rst_n alone
     - ring_out_valid falls at the third ring_clk edge after ring_rst_n
       falls. Frames taken in at the first two edges can still pass
       through. Later frames are dropped, neither passed on nor answered,
       while ring_rst_n is low and for up to 4 ring_clk cycles after it
       rises. From the fifth ring_clk edge after it rises every
       frame is handled. An access in progress is abandoned without a
       response, and a write in progress may have been executed at most
       once. The registers keep their values and keep counting.
   * - both
     - Both of the above.

Both rst_n and ring_rst_n must be held low for at least 8 ring_clk cycles
(80 ns), with both clocks running. This lets the handshake of section 4 return
to idle before the ring side leaves reset, so that the client never takes an
old acknowledge for the answer to a new request. The length is derived in the
design specification, section 12.
