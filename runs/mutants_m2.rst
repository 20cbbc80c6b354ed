==========================
Run M2: Macro Enable Check
==========================

Run M2 was the sign-off command's lock, design, bench, mutants and coverage
checks on the three levels after the testbench gained a check of the bank's
macro enables. It ran on the RTL that follows commit e1e4392, in which the
bank no longer has a cpl_valid output.

1 Cause and fix
===============

The last bank survivor of run M1 reads pair 1's SRAMs on every access. Their
data is never selected, so no port shows it, and the specification said
nothing about which macros an access enables. It now gives the macros of each
access, the edge at which they are enabled, and that no macro is enabled at
any other edge (design specification, section 3).

The testbench holds every bank to that rule at every edge. A check bound into
each msix_bank takes the operations from its disp\_ inputs, and a probe bound
into each 256x64 and 256x34 macro reads ce_in and we_in. Bank and pair come
from the instance path (u_bank1, g_pair[1]), which the RTL, the flattened
mutants and the netlists keep, so the same check runs on netlists.

The sign-off bench must not reach inside the design. With the binds in the
main bench the design check failed:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design:
        tb/msix_tb.sv:3848 bind msix_bank, tb/msix_tb.sv:3857 bind fakeram_256x64,
        tb/msix_tb.sv:3864 bind fakeram7_256x34

The binds are therefore built only when MSIX_MACRO_CHECK is defined, by an
extra bench of the bank's configuration (top msix_tb, the main bench's files,
runs workload and mixed). The command counts an extra bench for mutants and
coverage, but not at a release.

2 Results
=========

The counts of run M1 and of this run are given in the following table. The
bank's figures in brackets are those of the main bench alone.

=============  ===========  ===========  ===========  =====================
Level          M1 (all)     M1           M2 (all)     M2 (control)
                            (control)
=============  ===========  ===========  ===========  =====================
msix_top       27 of 30     20 of 20     27 of 30     20 of 20
msix_bank      30 of 30     18 of 20     30 of 30     20 of 20 (19 of 20)
msix_frontend  27 of 30     19 of 20     27 of 30     19 of 20
=============  ===========  ===========  ===========  =====================

The bank's run with the extra bench reported the following lines:

.. code-block:: text

   pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: control: 95.0% by the design's own bench alone, which is what binds at a release
   106,control,caught,msix_tb.test=workload,"rtl/bank/msix_bank_memory.sv:127:
       'read_pair == 2'(pair)' stuck at 1 in 'read_request && read_pair == 2'(pair)'"

The cpl_valid survivor of run M1 is no longer drawn, because the output is
gone. Coverage is unchanged: 100% of lines and branches in the bank and the
front end, and 99.65% of lines and 99.00% of branches at the top.

The check was seen to fail on bad inputs. The pair 1 mutant, written by hand
into a copy of the RTL, failed all twelve runs with
``bank 0 macro pins: 256x64 pair 1 enable 1 write 0 (expected 0 0)``. A copy
that also enabled the 256x64 for write-backs of qword 1 failed all twelve.
On the bank's final netlist of run R4, with ce_in of one 256x64 of pair 1
tied high, the workload run failed in all four banks at cycle 347, and the
unchanged netlist passed the workload, mixed, table and reset_core runs from
three random starts.

3 Survivors
===========

Each remaining survivor is one of run M1, with the same reason:

* ``msix_bank_memory.sv`` (drawn at the top): bit 7 of the initialization
  row inverted only reorders the sweep, which ends at the same edge.
* ``msix_event_buffer.sv`` (top): a squashed event is retried one cycle
  later.
* ``msix_ring_client.sv`` (top): the request drops one ring_clk cycle later.
* ``msix_completion_delay.sv`` (front end): cpl_kind without its reset.
* ``msix_regfile_64x64.sv`` (front end): one bit of the write-bypass mask
  stuck.
* ``msix_dispatch.sv`` and ``msix_sweep.sv`` (front end): a load enable and a
  reset value that give the same values in every reachable state.

The macro check is not part of the main bench, so gate-level simulation by
the command does not run it, and bank mutants drawn at the top and front-end
levels are judged without it. It ran on a netlist only by hand, as above.
