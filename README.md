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

![Routed top level, run R6](runs/images/msix_top_routed.png)

## Status

The RTL is frozen (specification, section 1), with the interface changes of
the review of the first full pass (design review, rows 19 to 23). The
partition outlines are 72 x 176.54 um for the bank and 68 x 68.54 um for the
front end, and the top is an L of 310.068 x 268.65 um with the notch corner at
(79.11, 198.99). The netlist is not frozen yet.

Run R6 rebuilt every level from synthesis after that review. The design as a
whole is not signed off:

- The bank partition is signed off: SIGNOFF PASS, the outline goal included
  (run R6).
- The front end passes every check of the sign-off command but setup: it
  misses by 5.0 ps at the slow corner on one clock-gate enable (run R6). The
  reset path that missed in run R5 now meets with its 40% budget.
- The top (run R6) meets setup at every corner and misses hold by 1.1 ps at
  FF on one endpoint. Its slew and clock-slew misses of run R5 are gone
  (clock pin slew 17.3 ps at TT, against 89.7 ps). The post-route repair
  that would mend the hold miss, and the front end's setup miss, does not yet
  route its changes cleanly on a database read from disk (runs/route_r6.rst).
- The sign-off command's IR-drop analysis of the top cannot serve a
  hierarchy: it draws each partition's whole power from one node of its
  supply pin, and reads 5.3% there. That item stays open as a tool item. The
  project's own check, `make top-ir`, stands in for it: it solves the top's
  share as the specification splits it, 0.78% against 1.5% (run R6).
- Flat timing across the hierarchy (run R6) meets its 30 ps skew budget
  between partitions (5.2 ps at SS) and the reset budget; it misses setup by
  0.4 ps on the front end's path above and hold by 4.1 ps at FF on one reset
  path into a bank, and its shift-mode runs fail to find clock arrivals.
- The scan flush, the targets, the top's IR share and the four-state run
  pass on run R6's final databases.
- Revision B (the ECO of requirements section 7) is specified, modelled and
  tested in RTL on both revisions (runs/eco_e1.rst). Its script on the routed
  bank database makes the functional patch (213 cells added, 203 removed,
  none moved), but the route of the changed nets does not come clean yet
  (runs/eco_e2.rst).

Every open item stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run and commit that made it (records in `runs/`).
Figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Goal | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns | bank +1.8 ps, signed off; front end -5.0 ps on one clock-gate enable; top +59.3 ps (sign-off command) | R6, 25f781d |
| Hold in both modes | met at FF | bank +3.9 ps, signed off; front end +4.9 ps; top -1.1 ps at FF on one endpoint, func and shift (sign-off command); the top's tree took 1,756 hold buffers | R6, 25f781d |
| Flat timing across the hierarchy, final netlists | setup and hold met; 30 ps of skew between partitions | skew between the partitions' boundary registers 5.2 ps at SS; setup -0.4 ps at func SS, hold -4.1 ps at FF; shift runs fail to find clock arrivals | R6, 25f781d (`make flat-timing FLAT_STAGE=6_final`) |
| Scan chains | at most about 1,200 flops, within one partition and domain | 24 chains, 21,209 flops, all shift on the final netlists | R6, 25f781d (`make scan SCAN_STAGE=6_final`) |
| Throughput | 1.0 message per cycle | 1.000 (`+test=workload`) | B1, 1789f51 |
| Uncontended latency | <= 13 cycles | 10 (`+test=latency`) | B1, 1789f51 |
| One message per cycle into one bank at depths 8 and 20 | 1.0 | 1.000 at both depths | B1, 1789f51 |
| Mutants caught (bars 26 of 30, 14 of 20 in control) | every level | top 27 and 20, bank 30 and 20 (with the macro-enable check of its extra bench), front end 27 and 19 | M2, b580567 |
| Coverage (bar 90%) | lines and branches, in CI | bank and front end 100%; top 99.65% lines, 99.00% branches | CI, f1c67b2 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints of every level and mode | early sign-off in CI |
| Port budgets | events 600 ps, transaction layer 450 ps, ring 4 ns | in the top's constraints | early sign-off in CI |
| SLVT share | <= 35% of cells | bank 0.0%, front end 4.0%, top 6.3%, whole block 1.3% (final databases) | R6, 25f781d (`make targets`) |
| Partition utilization at RTL freeze | 54% | bank 53.3%, front end 52.9% (cells after the scan swap, taps and macros over the core rows) | R6, 25f781d |
| Outline (die area goal) | bank 12,711 um2, front end 4,661 um2, top 83,300 um2 | bank 12,710.9, front end 4,660.7, top 83,299.8 um2; every goal passes (sign-off command) | R6, 25f781d |
| Channels between partitions | <= 10 um | 4.896, 9.648 and 4.896 um; the strip (20.3 um) holds top logic | R6, 25f781d (`make targets`) |
| Static IR drop | 1.5% per partition, 1.5% top | bank 0.381%, front end 1.235% at their M6 crossings (sign-off command); top 0.782% by `make top-ir` (the command reads 5.34% at one node of a bank's pin, a tool item); estimates on the SRAMs' given powers | R6, 25f781d |
| Routing layers | partitions M1-M5, top M1-M7 | every level routed within them, no router violation | R6 |
| Size (estimate) | about 110,000 cells, 33 SRAMs | 68,810 cells synthesized, 33 SRAMs; bank 13,004 at depth 20, front end 12,107, top 4,687 | R6, 25f781d |
| Power, sustained workload | reported | bank 35.10 mW, front end 10.69 mW at TT; 154.0 mW for the block (the top's run) (estimates on the SRAMs' given powers) | R6, 25f781d |
| DRC and LVS | clean | every level clean in the sign-off command (its deck on sampled windows at the top) | R6, 25f781d |
| ECO revision | one message when a replay and an event meet | specified; one message at distances 1 and 2 in every bank in the testbench; models checked; bank of revision B 13,017 cells, 4,136 flops; the script on the routed database is not finished | E1, 076b21e |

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
| `make signoff` | every level to GDS and views, the sign-off command on each, then the scan flush, flat timing, targets, the top's IR share and the four-state run |

The sign-off command does not trace scan chains, time the hierarchy flat or
measure utilization, channels and the SLVT share; the project's own scripts
above do. Its IR-drop analysis of the top puts each partition's power on one
node (a tool item in `signoff/pending`), so `make top-ir` stands in for the
top's share. The stage `eco` repairs the last true misses on the routed
database. Its route of the changed nets alone has not come clean on a
database read from disk (run R6), so it falls back to routing the whole
block.

Build outputs go to `build/`.
