=========================
Run M1: Mutants and Tests
=========================

Run M1 was the sign-off command's mutants check on the three levels, with
the testbench of commit 1789f51, then again after sharper tests. Coverage
was measured at the top once.

1 Caught mutants
================

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
counts before and after the new tests are given in the following table.

=============  ============  ==========  ===========  =========
Level          Before (all)  Before      After (all)  After
                             (control)                (control)
=============  ============  ==========  ===========  =========
msix_top       22 of 30      19 of 20    27 of 30     20 of 20
msix_bank      26 of 30      17 of 20    30 of 30     18 of 20
msix_frontend  24 of 30      18 of 20    27 of 30     19 of 20
=============  ============  ==========  ===========  =========

The survivors of the first top run showed that no test set and read back
pending bits across every PBA group, that ring accesses during a core reset
were not held to the error kind, and that no completion waited behind a full
bank of older messages. The table run now pends every vector, reads all
2,017 PBAs, and clears them by unmask replays. The reset_core run sends ring
accesses throughout core resets of 80 to 260 ns. The stall run holds
completions behind 15 or 16 messages of each bank in turn and squashes every
engine. The errors and mixed runs gained byte-enable and slot-rule cases.
The twelve runs take 13.7 s, against 8.6 s before.

2 Survivors
===========

Each remaining survivor was read, and no port-level test reaches it:

* ``msix_bank_memory.sv``: bit 7 of the initialization row inverted only
  reorders the sweep, which ends at the same edge while no port is open.
* ``msix_event_buffer.sv``: a squashed event retried one cycle later. No
  outcome or stated bound changes.
* ``msix_ring_client.sv``: the request drops one ring_clk cycle later. The
  access still answers within the specification's bound.
* ``msix_bank_decide.sv``: the bank's cpl_valid stuck at 0. The top uses
  the front end's descriptor and leaves this output open, so only a bench at
  the bank's own ports would see it.
* ``msix_bank_memory.sv``: pair 1's SRAMs read on every access. Their data
  is never selected, so only power changes.
* ``msix_completion_delay.sv``: cpl_kind without its reset. It is reloaded
  with every descriptor and read only with cpl_valid, which keeps its reset.
* ``msix_regfile_64x64.sv``: one bit of the write-bypass mask stuck. An
  event granted in the cycle after a Function Mask clear of one function
  pends, and the sweep that the clear starts sends it, so the messages are
  the same. Only a PBA read between the two would show it, and the order of
  engines against requests is free.
* ``msix_dispatch.sv`` and ``msix_sweep.sv``: a load enable and a reset
  value that give the same values in every reachable state.

3 Coverage
==========

At the top, the runs cover 99.65% of the lines (861 of 864) and 99.00% of
the branches (298 of 301). Not reached: the saturation of the error counters
at 65,535 and the idle arm of one ring client branch.
