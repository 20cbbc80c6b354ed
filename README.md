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

![Routed top level, run R4](runs/images/msix_top_routed.png)

## Status

The RTL is frozen (specification, section 1). The partition outlines are
72 x 176.54 um for the bank and 68 x 68.54 um for the front end, and the top
is an L of 310.068 x 268.65 um with the notch corner at (79.11, 198.99).

The bank partition is signed off: its run of the sign-off command gave
SIGNOFF PASS (run R4, figures recorded in `runs/signoff.csv`). The design as
a whole is not. The front end's detailed route had not converged after more
than three hours (one violation left), so it has no final database, and the
top, routed against proxy views of the partitions, misses setup by 400 ps
and more, because its clock trees are balanced at the slow corner only. The
open items stand in `signoff/pending` with their figures.

## Targets and results

Each figure names the run and commit that made it (records in `runs/`).
Figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Goal | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns | bank +2.0 ps, signed off; front end +4.6 ps after global route; top -399.7 ps (sign-off command, front-end placement view) | R4, 7466b1b |
| Hold in both modes | met at FF | bank +4.7 ps, signed off; top -52.7 ps at FF into the front end, with 5,578 hold buffers | R4, 7466b1b |
| Flat boundary paths after placement | setup met, budgets 300/478/778 ps | setup +68.9 ps at func SS; hold -9.8 ps at FF before hold repair | F1, f81d2f7 |
| Scan chains | at most about 1,200 flops, within one partition and domain | 24 chains, longest 1,034, all shift | C1, 7e7e79a |
| Throughput | 1.0 message per cycle | 1.000 (`+test=workload`) | B1, 1789f51 |
| Uncontended latency | <= 13 cycles | 10 (`+test=latency`) | B1, 1789f51 |
| One message per cycle into one bank at depths 8 and 20 | 1.0 | 1.000 at both depths | B1, 1789f51 |
| Mutants caught (bars 26 of 30, 14 of 20 in control) | every level | top 27 and 20, bank 30 and 18, front end 27 and 19 | M1, 5807735 |
| Coverage (bar 90%) | lines and branches, in CI | bank and front end 100%; top 99.65% lines, 99.00% branches | CI, f1c67b2 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints of every level and mode | early sign-off in CI |
| Port budgets | events 600 ps, transaction layer 450 ps, ring 4 ns | in the top's constraints | early sign-off in CI |
| SLVT share | <= 35% of cells | bank 0.1% routed; front end and top 0% placed | `make targets`, R4 |
| Partition utilization at RTL freeze | 54% | bank 53.3%, front end 52.7% | P1 and R3, 0388c7e |
| Channels between partitions | <= 10 um | 4.99, 9.98 and 4.99 um; the strip (21.4 um) holds top logic | R3, 17a7922 |
| Static IR drop | 1.5% per partition, 1.5% top | bank 0.366%, fed at the top's M6 crossings (estimate on the SRAMs' given powers); front end and top not run | R4, 7466b1b |
| Routing layers | partitions M1-M5, top M1-M7 | bank and top routed within them; the front end's route unfinished | R4, 7466b1b |
| Size (estimate) | about 110,000 cells, 33 SRAMs | 69,189 cells synthesized, 33 SRAMs; bank 13,005 at depth 20, front end 12,277, top 4,892 | S1 and R3 |
| Power, sustained workload | reported | bank 35.07 mW at TT (estimate on the SRAMs' given powers) | R4, 7466b1b |
| DRC and LVS | clean | bank clean | R4, 7466b1b |
| ECO revision | one message when a replay and an event meet | not started | open |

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
| `make signoff` | every level to GDS and views, the sign-off command on each, then the scan flush, flat timing, targets and four-state run |

The sign-off command does not trace scan chains, time the hierarchy flat or
measure utilization, channels and the SLVT share; the project's own scripts
above do. The stage `eco` repairs the last misses on the routed database;
any change there routes the block again, so the front end, whose detailed
route takes about two hours, lists its misses instead.

Build outputs go to `build/`.
