# Portalegre-MSIX

The MSI-X table and pending-bit array of a SmartNIC's PCIe SR-IOV endpoint:
one physical function with 64 vectors and 2,016 virtual functions with 2
vectors each, 4,096 vectors in all. Sixteen queue engines raise events; for
each event the block sends the vector's message as a posted write or sets its
pending bit, and it replays pending vectors when they are unmasked. The
transaction layer reads and writes the table, the pending-bit array and each
function's control word, and a register ring reads error counters and parity
status. The block sustains one message per cycle at 900 MHz.

It is built in ASAP7 as four bank partitions (`msix_bank`, eight SRAMs each),
an event front end (`msix_frontend`, one two-port SRAM) and an L-shaped top
(`msix_top`).

![Routed top level, run R8](runs/images/msix_top_routed.png)

## Status

The RTL is frozen (specification, section 1), with the interface changes of
the review of the first full pass (design review, rows 19 to 23). The
partition outlines are 72 x 176.54 um for the bank and 68 x 68.54 um for the
front end, and the top is an L of 310.068 x 268.65 um with the notch corner at
(79.11, 198.99). The netlist is not frozen yet.

Run R8 is the first `make signoff` of every level from a clean checkout
(commit 49be197, 2 h 48 min with `make -j3`). The design as a whole is not
signed off:

- The bank partition is signed off: SIGNOFF PASS, the outline goal included.
  Its routed database is the same file as run R6's, bit for bit.
- The front end is signed off: SIGNOFF PASS, the outline goal included; its
  final netlist is run R7's.
- The top fails on one scan hop's hold, by 0.448 ps at FF
  (u_error_counters into a gated register of u_completion), and its IR
  drop is a tool item; setup (+34.5 ps), DRC (on 173 of 864 windows), LVS,
  equivalence and levels pass. The command's IR-drop analysis of the top
  cannot serve a hierarchy: it draws each partition's whole power from one
  node of its supply pin, and reads 5.3% there (tried again with signoff
  1.6d in run R8). The project's own check, `make top-ir`, stands in for it:
  it solves the top's share as the specification splits it, 0.78% against
  1.5%.
- Flat timing misses: setup by 2.0 ps at SS from evt_function[101] into
  the front end, and hold by 0.4 ps at FF on the top's scan hop. The skew
  between partitions is 28.4 ps at SS against 30.
- The scan flush, the targets, the top's IR share and the four-state run
  pass on run R8's final databases.
- The post-route ECO stage judges its route by the router markers that the
  starting database does not have and drops a repair that does not route
  clean. In run R8 its hold repair of the top reported the scan hop mended
  without a change, so the stage kept the routed database.
- Run R9 rebuilt the top against run R8's partitions with two changes: the
  shift repair gives the scan inputs 30 ps of hold of their own, and the
  top's repair keeps 24 ps of setup in hand. The top's sign-off run then
  passes every check but the IR tool item (setup +16.9 ps, hold +11.6 ps at
  FF), and flat timing passes in both modes at SS and FF (setup +1.9 ps,
  hold +4.1 ps, skew 14.0 ps). A `make signoff` from a clean checkout with
  these changes is still to be run; until then the netlist is not frozen.
- Revision B (the ECO of requirements section 7) is specified, modelled and
  tested in RTL on both revisions (runs/eco_e1.rst). Its patch on the routed
  bank is derived by proof: 1,028 register inputs differ, all mended by
  driving one decide-stage net with the revised function, 15 cells added
  and one removed, and the patched database proven equal to revision B's
  netlist. Revision B's bank is signed off: SIGNOFF PASS (run E4), routed
  along the base's guides, since a route of the changed nets alone did not
  come clean. Revision B's top (run R9's top with revision B's bank) passes
  every check of the sign-off command but the same IR tool item, and the
  scan flush, flat timing, targets, the top's IR share and the four-state
  run pass on revision B (run R9).

Every open item stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run and commit that made it (records in `runs/`).
Figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Goal | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns | bank +1.8 ps, front end +8.6 ps (R8); top +16.9 ps (R9) (sign-off command) | R8, 49be197; R9, f577a2c |
| Hold in both modes | met at FF | bank +3.9 ps, front end +3.5 ps (R8); top +11.6 ps at FF (R9; R8 missed by 0.448 ps on one scan hop) (sign-off command) | R8, 49be197; R9, f577a2c |
| Flat timing across the hierarchy, final netlists | setup and hold met; 30 ps of skew between partitions | FLAT TIMING PASS in func and shift at SS and FF: setup +1.9 ps, hold +4.1 ps, skew between the partitions' boundary registers 14.0 ps at SS (R9); run R8 failed (setup -2.0 ps, hold -0.4 ps) | R9, f577a2c (`make flat-timing FLAT_STAGE=6_final`); R8, 49be197 |
| Scan chains | at most about 1,200 flops, within one partition and domain | 24 chains, 21,209 flops, all shift on the final netlists (SCAN PASS) | R8, 49be197 (`make signoff`) |
| Throughput | 1.0 message per cycle | 1.000 (`+test=workload`) | B1, 1789f51 |
| Uncontended latency | <= 13 cycles | 10 (`+test=latency`) | B1, 1789f51 |
| One message per cycle into one bank at depths 8 and 20 | 1.0 | 1.000 at both depths | B1, 1789f51 |
| Mutants caught (bars 26 of 30, 14 of 20 in control) | every level | top 27 and 20, bank 30 and 20 (with the macro-enable check of its extra bench), front end 27 and 19 | M2, b580567 |
| Coverage (bar 90%) | lines and branches, in CI | bank and front end 100%; top 99.65% lines, 99.00% branches | CI, f1c67b2 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints of every level and mode | early sign-off in CI |
| Port budgets | events 600 ps, transaction layer 450 ps, ring 4 ns | in the top's constraints | early sign-off in CI |
| SLVT share | <= 35% of cells | bank 0.0%, front end 2.1%, top 5.9%, whole block 1.0% (final databases) | R8, 49be197 (`make signoff`) |
| Partition utilization at RTL freeze | 54% | bank 53.3%, front end 52.9% (cells after the scan swap, taps and macros over the core rows) | R6, 25f781d |
| Outline (die area goal) | bank 12,711 um2, front end 4,661 um2, top 83,300 um2 | bank 12,710.9, front end 4,660.7, top 83,300 um2; every goal passes (sign-off command) | R8, 49be197 |
| Channels between partitions | <= 10 um | 4.896, 9.648 and 4.896 um; the strip (20.3 um) holds top logic | R6, 25f781d (`make targets`) |
| Static IR drop | 1.5% per partition, 1.5% top | bank 0.381%, front end 1.235% at their M6 crossings (sign-off command); top 0.783% by `make top-ir` (the command reads 5.34% at one node of a bank's pin, a tool item); estimates on the SRAMs' given powers | R8, 49be197 |
| Routing layers | partitions M1-M5, top M1-M7 | every level routed within them, no router violation | R8, 49be197 |
| Size (estimate) | about 110,000 cells, 33 SRAMs | 68,810 cells synthesized, 33 SRAMs; bank 13,004 at depth 20, front end 12,107, top 4,687 | R6, 25f781d |
| Power, sustained workload | reported | bank 35.10 mW, front end 10.29 mW at TT; 153.6 mW for the block (estimates on the SRAMs' given powers) | R8, 49be197 |
| DRC and LVS | clean | every level clean in the sign-off command (its deck on 173 of 864 windows at the top) | R8, 49be197 |
| ECO revision | one message when a replay and an event meet | specified; one message at distances 1 and 2 in every bank in the testbench; models checked; bank of revision B 13,017 cells, 4,136 flops in synthesis; in layout 15 cells added, one removed (goal 300); revision B's bank SIGNOFF PASS (setup +4.1 ps, hold +3.7 ps); revision B's top passes all but the IR tool item, and its own checks pass | E1, 076b21e; E4, f577a2c; R9, f577a2c |

The design comes out at 63% of the cell estimate with the queue depth at 20,
the largest accepted depth; the flops are near their estimates and the logic
cells are fewer. No cell was added to reach a size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, shared wrappers, SRAM models |
| `tb/`, `tests/` | top-level testbench; own tests (queue depths, four-state run) |
| `model/` | Python reference model and Murphi models of the replay rules and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys synthesis, OpenROAD stages and OpenDB scripts, floorplan check |
| `designs/`, `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, registers, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur for the
Murphi models (`apt-get install rumur`).

## Commands

The test command is `make check`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, mutants and coverage checks on every level, the
reference model's tests, the queue-depth and four-state tests, the bank's
flow through detailed placement with `flow/check_floorplan.py`, and the early
sign-off of every level.

| Command | What it does |
|---|---|
| `make check` | the continuous-integration checks above |
| `make model` | the Murphi models and their seeded faults (outside CI) |
| `make <level>-<stage>` | one level through one stage: `synth`, `floorplan`, `pdn`, `gplace`, `dplace`, `cts`, `grt`, `drt`, `eco`, `final`, `gds`, `views` |
| `make check-floorplan` | the floorplan and scan check on every placed level |
| `make abstract` | the partitions' abstracts from placement, which the top is placed against |
| `make views` | hand-off views of every routed level: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan` | scan shift through every chain of the flat netlist (`make scan-cut` must fail) |
| `make flat-timing` | flat timing of the top with every partition's netlist (stage set by `FLAT_STAGE`) |
| `make targets` | utilization, channel and SLVT targets on every level (`make targets-bad` must fail on each) |
| `make top-ir` | the top's share of the static IR drop, from its M7 pins to the partitions' V5 vias (`make top-ir-bad` must fail) |
| `make eco-rtl`, `make eco-synth`, `make eco-bench` | revision B's RTL (the patches of `eco/` on a copy), its synthesized bank, and its function checks |
| `make eco-layout`, `make eco-top-layout` | revision B's bank patched on the base routed bank, routed whole, to GDS and views; the base top streamed again with it, and its timing views written against it |
| `make eco-checks` | the scan flush, flat timing, targets, the top's IR share and the four-state run on revision B's final databases |
| `make handoff` | every level of both revisions built, then its database, GDS, LEF, Liberty, netlist, SPEF and SDC collected in `build/handoff/base` and `build/handoff/eco`, each with a checksum list (integration notes, section 2) |
| `make signoff` | every level of both revisions to GDS and views, the sign-off command on each, then the scan flush, flat timing, targets, the top's IR share and the four-state run on each revision |

The sign-off command does not trace scan chains, time the hierarchy flat or
measure utilization, channels and the SLVT share; the project's own scripts
above do. Its IR-drop analysis of the top puts each partition's power on one
node (a tool item in `signoff/pending`), so `make top-ir` stands in for the
top's share. The stage `eco` repairs the last true misses on the routed
database, routes the changed nets and drops a repair whose route does not
come clean, so that sign-off sees the miss.

Build outputs go to `build/`.
