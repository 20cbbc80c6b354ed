===================================
Run B1: First Testbench Runs on RTL
===================================

The testbench, written from the interface specification, was first run on
the RTL of commit 0345f0e. All twelve runs failed. The RTL proved correct and
the causes lay in the testbench.

1 Causes and fixes
==================

Verilator 5.046 does not evaluate the design's continuous assignments again
after a module variable is written from a class's static function. The
testbench drove every input that way, so the design's logic saw the inputs a
cycle late while its flops sampled them fresh. A request's fields were taken
from the next cycle's idle bus, for example::

  BENCH FAIL [table] cycle 400 (445.000 ns): completion out of order: tag 2, expected tag 1

The class now computes the next input values and module code copies them to
the ports at the falling edge.

Three checks disagreed with the specification. Throughput was measured while
a sweep of every function was pending, after 61 enabling control writes had
overflowed the four-entry sweep queue (0.889 messages per cycle, the share
that a sweep leaves). The parity status model kept its bank and entry after a
clear. A completion bound of 100 cycles held only with tl_msg_ready high; the
bound under random ready is now derived from the queue depth.

A reset edge detector tested the wrong polarity, so outputs were judged at
cycle 0 and the reset-time checks never ran. It was found and fixed at the
same time.

2 Result
========

At commit 1789f51 all twelve runs pass in 9.7 s, as the following table
shows.

===========  ====================================================
Run          Figure
===========  ====================================================
workload     messages_per_cycle 1.000
latency      max_latency_cycles 10
single_bank  single_bank_messages_per_cycle 1.000
mixed        mixed_messages_per_cycle 0.967 at a request share of 0.033
===========  ====================================================

96 runs with eight seeds and 48 with random and all-ones initial values also
passed on the RTL. The queue-depth test gives 1.000 messages per cycle into
one bank at depths 8 and 20.
