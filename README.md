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

![Placed top level, run P1](runs/images/msix_top_placed.png)

## Targets and results

Each figure names the run and commit that made it (records in `runs/`).
Nothing is signed off yet. The bank is routed to GDS and passes every
timing, layout and logic check of the sign-off command but two slew misses
on one SRAM address net (340 ps against 320) and one hold endpoint at FF
(-0.3 ps); DRC, LVS and gate-level simulation were not run on it. The front
end stopped in global routing with -39.9 ps of setup, and the top is placed
only.

| Target | Goal | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns | placed, ideal clocks: WNS +32.3 ps bank, +10.5 ps front end, +185.0 ps top | P1, a41c6fc |
| Placed timing within 5% of the period | WNS >= -55 ps | met at every level | P1, a41c6fc |
| Flat boundary paths after placement | setup met, budgets 300/478/778 ps | setup +68.9 ps at func SS; hold -9.8 ps at FF on ports into the front end (not yet repaired) | F1, f81d2f7 |
| Scan chains | at most about 1,200 flops, within one partition and domain | 24 chains, longest 1,034, all shift | C1, 7e7e79a |
| Throughput | 1.0 message per cycle | 1.000 (`+test=workload`) | B1, 1789f51 |
| Uncontended latency | <= 13 cycles | 10 (`+test=latency`) | B1, 1789f51 |
| One message per cycle into one bank at depths 8 and 20 | 1.0 | 1.000 at both depths | B1, 1789f51 |
| Mutants caught (bars 26 of 30, 14 of 20 in control) | every level | top 27 and 20, bank 30 and 18, front end 27 and 19 | M1, 5807735 |
| Coverage (bar 90%) | lines and branches | 99.65% lines, 99.00% branches at the top | M1, 5807735 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints of every level and mode | early sign-off in CI |
| Port budgets | events 600 ps, transaction layer 450 ps, ring 4 ns | in the top's constraints | early sign-off in CI |
| SLVT share | <= 35% of cells | 0% | P1, a41c6fc |
| Partition utilization | 54% | bank 53.3%, front end 52.5% (outlines not yet frozen) | P1, a41c6fc |
| Channels between partitions | <= 10 um | 4.99, 9.98 and 4.99 um | P1, a41c6fc |
| Static IR drop | 1.5% per partition, 1.5% top | bank 0.31%, fed from every strap (feed points at the M6 crossings not yet set) | R1, 9a8bd38 |
| Routing layers | partitions M1-M5, top M1-M7 | bank routed on M1-M5, checked by the sign-off command | R1, 9a8bd38 |
| Routed bank | setup and hold met at SS, TT, FF in both modes | setup +7.0 ps at SS; hold -0.3 ps at FF (1 endpoint); shift hold +11.3 ps at SS; 2 slew misses | R2, 4d57d2d |
| Size (estimate) | about 110,000 cells, 33 SRAMs | 69,083 cells synthesized, 33 SRAMs; bank 13,005 at depth 20 | S1, 0345f0e |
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
sign-off command's lock, design, bench and mutants checks on every level, the
reference model's tests, the queue-depth and four-state tests, the bank's
flow through detailed placement with `flow/check_floorplan.py`, and the early
sign-off of every level.

| Command | What it does |
|---|---|
| `make check` | the continuous-integration checks above |
| `make model` | the Murphi models and their seeded faults (outside CI) |
| `make <level>-dplace` | synthesis through detailed placement of one level (`msix_bank`, `msix_frontend`, `msix_top`) |
| `make check-floorplan` | the floorplan and scan check on every placed level |
| `make views` | the partitions' abstracts and timing views for the top |
| `make scan` | scan shift through every chain of the flat netlist (`make scan-cut` must fail) |
| `make flat-timing` | flat timing of the top with every partition's netlist (stage set by `FLAT_STAGE`) |

Build outputs go to `build/`.
