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
(`msix_top`). Two revisions are delivered: the base revision, and revision B
(the ECO of requirements section 7: one message, not two, when an unmask
replay and a new event for the same vector meet in the forwarding window),
made as a patch on the routed bank database.

![Routed top level, run R12](runs/images/msix_top_routed.png)

## Release 1.2

Release 1.2 is commit 36d3184. Its figures come from run R12
(`runs/route_r12.rst`): `make -j3 signoff` of both revisions of every level
in a clone at commit f9c7706, whose build folder was a copy of run R11's,
then `make handoff`. Only the top's stages had changed inputs, so only the
top was laid out again, from its floorplan; the bank, revision B's bank and
the front end are run R11's databases (the bank's is the same as in runs
R6, R8, R10 and R11). Commit 36d3184 changes the flat timing script and the
README only, and the run's own checks ran with it. The sign-off command's
runs of the top and revision B's top that renewed `runs/signoff.csv`
(`--record`) were made by hand beside the run, before `make signoff` ran the
command on every level.

| Level | Base revision | Revision B |
|---|---|---|
| msix_bank | SIGNOFF PASS | SIGNOFF PASS (`msix_bank-eco`) |
| msix_frontend | SIGNOFF PASS | the base front end |
| msix_top | SIGNOFF OPEN: IR, a tool item | SIGNOFF OPEN (`msix_top-eco`): IR, a tool item |
| Scan flush, flat timing, targets, top IR share, four-state run | all pass | all pass |

The design as a whole is therefore not signed off, for one reason: the
sign-off command's IR-drop analysis of the top cannot serve a hierarchy.
It draws each partition's whole power from one node of its supply pin and
reads 5.34% on VDD and 5.68% on VSS there (tried again in this run with
signoff 1.6d). The project's own check, `make top-ir`, solves the top's
share as the specification splits it: 0.783% on VDD and 0.782% on VSS
against 1.5% in both revisions. Every other check of every level passes,
and `signoff run --release` was not run, since items are open.

Changes since release 1.1 (commit 378e942, run R11), each with its row of
the design review:

- Every setup check at a partition's clock pin in the top keeps 60 ps of
  margin on top of the clock's 33 ps of uncertainty (row 47). Release 1.1's
  flat timing missed setup by 0.9 ps at SS (1.4 ps in revision B) from the
  top's port evt_function[85] into the front end, behind five hold buffers
  that the top's hold repair had placed against a setup slack that the
  front end's view read 52 ps better than the flat netlist; in run R12 the
  374 crossings into a partition behind hold buffers of the top carry one
  to four of them (run R11: 389, up to five, five on 68), and the worst
  has +59.0 ps flat.
- Flat timing lists every partition input with hold buffers of the top on
  its worst setup path and fails by name on one that misses setup.

| Figure | Release 1.1 (run R11) | Release 1.2 (run R12) |
|---|---|---|
| Setup at SS, sign-off command | bank +1.8, front end +8.2, top +49.1 ps | bank +1.8, front end +8.2, top +31.0 ps (with the 60 ps margin) |
| Hold at FF, sign-off command | bank +3.9, front end +6.4, top +14.5 ps | bank +3.9, front end +6.4, top +10.6 ps |
| Flat timing, base revision | FAIL: setup -0.9 ps at SS in func, hold +5.6 ps, skew 20.7 ps | PASS: setup +7.8 ps at SS in func, hold +5.6 ps, skew 13.7 ps |
| Flat timing, revision B | FAIL: setup -1.4 ps at SS in func | PASS: setup +7.8 ps at SS in func |
| Worst crossing into a partition behind hold buffers of the top (flat, SS) | -0.9 ps, five buffers, 142.9 ps | +59.0 ps, two buffers, 62.7 ps |
| Top's hold buffers, cell area | 3,498; 1,546.0 um2 | 3,229; 1,631.5 um2 |
| Cells in the final databases | 98,224 | 98,350 |
| Block power at TT (estimate) | 153.7 mW | 154.6 mW |
| Top's IR share | 0.783% VDD, 0.782% VSS | 0.783% VDD, 0.782% VSS |

Open items (`signoff/pending`):

- `msix_top:ir`: tool item, 5.34% VDD and 5.68% VSS at one node of
  u_bank1's supply pin; the top's share 0.783% on VDD and 0.782% on VSS (`make top-ir`).
- `msix_top-eco:ir`: the same tool item on revision B's top; its share
  0.783% on VDD and 0.782% on VSS (`make eco-checks`).

Other open work, not on the pending list: every signal net of revision B's
bank is routed again along the base's guides with its untouched clock nets
kept (12,246 nets rerouted in the sign-off command, run R11), since
three ways of routing the changed nets alone did not come clean
(`runs/eco_e4.rst`); the top's post-route ECO stage likewise routed all
13,366 of the top's signal nets again for two hold buffers in run R12. The
bank's constraints still hold scan_en before the port budgets take the
mean clock arrival (its inputs have a minimum of 0 ps, and sign-off passes
its shift hold); they were left as they are so that the bank's routed
database, which revision B is patched on, stays the same. Paths from the
top's ports into the top's own registers keep no margin for flat timing's
later mean clock arrival (design review row 48); the worst, from
tl_cpl_ready, reads +31.0 ps in the top and +7.8 ps flat. No script or
patch of an ECO or metal change was written for this release.

Netlist freeze: the bank's netlist and routed database are frozen at commit
a89d5d0 and unchanged since (the same MD5 sum in runs R6, R8, R10, R11 and
R12). The front end's RTL changed after it for the read-acceptance fault of
row 42, and its netlist and the top's with it; their constraints changed for
row 43. The front end's routed database is run R11's. For release 1.2 only
the top's constraints changed (row 47), and the top's layout with them; its
synthesized netlist is release 1.1's. The RTL, netlists and flow scripts
change only for a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run and commit that made it (records in `runs/`).
Figures that rest on the SRAMs' typical-only Liberty are estimates. Run R12
is at commit 36d3184 (layout inputs of f9c7706); its bank, revision B's bank
and front end are run R11's databases (commit 378e942). B is revision B.

| Target | Goal | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.111 ns | bank +1.8 ps, front end +8.2 ps, top +31.0 ps with 60 ps more uncertainty at the partitions' clock pins; B: bank +4.1 ps, top +31.0 ps (sign-off command) | R12 |
| Hold in both modes | met at FF | bank +3.9 ps, front end +6.4 ps, top +10.6 ps; B: bank +3.7 ps, top +10.6 ps (sign-off command) | R12 |
| Flat timing across the hierarchy, final netlists | setup and hold met; 30 ps of skew between partitions | FLAT TIMING PASS in func and shift at SS and FF in both revisions: setup +7.8 ps (B +7.8 ps) at SS in func, hold +5.6 ps (B +4.8 ps) at FF, skew between the partitions' boundary registers 13.7 ps at SS (B 14.5 ps); 374 partition inputs behind hold buffers of the top, the worst at +59.0 ps; no pin over a limit on the 1,756 nets between levels | R12 (`make signoff`) |
| Scan chains | at most about 1,200 flops, within one partition and domain | 24 chains, 21,208 flops, all shift on the final netlists (SCAN PASS); B: 21,216 flops, the two new flops of each bank in chain 2 (1,035 flops) | R12 |
| Throughput | 1.0 message per cycle | 1.000 in both revisions (sign-off command's bench) | R12 |
| Uncontended latency | <= 13 cycles | 10 in both revisions (sign-off command's bench) | R12 |
| One message per cycle into one bank at depths 8 and 20 | 1.0 | 1.000 at both depths | B1, 1789f51 |
| Read acceptance | a read only while one of four completion slots is free | four of eight reads accepted with tl_cpl_ready low, then one for each completion; writes accepted with four reads outstanding (+test=credits); every read transfer checked in every run | R12 |
| Mutants caught (bars 85%, 70% in control) | every level | bank 30 of 30 and 20 of 20, front end 27 of 30 and 20 of 20, top 27 of 30 and 20 of 20; B: bank 30 and 20, top 27 and 20 | R12 |
| Coverage (bar 90%) | lines and branches | bank and front end 100%; top 99.65% lines, 99.00% branches; B: bank 100%, top 99.65% lines, 99.00% branches | R12 |
| Uncertainty | 33 ps setup, 8 ps hold | in the constraints of every level and mode; the top's setup checks at the partitions' clock pins take 93 ps | early sign-off in CI |
| Port budgets | events 600 ps, transaction layer 450 ps, ring 4 ns; front end's inputs at least 22 ps | in the top's and the front end's constraints, in both modes | early sign-off in CI |
| SLVT share | <= 35% of cells | bank 0.0%, front end 2.3%, top 9.7%, whole block 1.7% (final databases) | R12 (`make targets`) |
| Partition utilization at RTL freeze | 54% | bank 50.5%, front end 47.3% (synthesized cells and macros over the frozen core, as the design specification, section 8.1, defines it) | R12 (`make targets`) |
| Outline (die area goal) | bank 12,711 um2, front end 4,661 um2, top 83,300 um2 | bank 12,710.9, front end 4,660.7, top 83,300 um2; every goal passes in both revisions (sign-off command) | R12 |
| Channels between partitions | <= 10 um | 4.896, 9.648 and 4.896 um; the strip (20.0 um) holds top logic | R12 (`make targets`) |
| Static IR drop | 1.5% per partition, 1.5% top | bank 0.381% (B 0.383%), front end 1.236% at their M6 crossings (sign-off command); top 0.783% in both revisions by `make top-ir` (the command reads 5.34% at one node of a bank's pin, a tool item); estimates on the SRAMs' given powers | R12 |
| Routing layers | partitions M1-M5, top M1-M7 | every level routed within them, no router violation | R12 |
| Size (estimate) | about 110,000 placed cells, 33 SRAMs | 98,350 cells in the final databases (banks counted four times), 33 SRAMs; 69,212 cells synthesized: bank 13,004 at depth 20, front end 12,509, top 4,687 | R12 |
| Power, sustained workload | reported | bank 35.10 mW, front end 10.08 mW at TT; 154.6 mW for the block; B the same to 0.01 mW (estimates that err high, split below) | R12 |
| DRC and LVS | clean | every level of both revisions clean in the sign-off command (its deck on 173 of 864 windows at the top, 36 windows in each partition) | R12 |
| ECO revision | one message when a replay and an event meet; at most 300 cells added or moved a bank | specified; one message at distances 1 and 2 in every bank in the testbench; models checked; in layout 15 cells added, one removed, none of the others moved (goal 300), equivalence with revision B's RTL and frozen clock tree, placement, pins and outline in the sign-off command; supply grid unchanged in the ECO stage's own frozen compare | E1, 076b21e; R11, R12 |

The design comes out at 89% of the placed-cell estimate (98,350 of about
110,000) with the queue depth at 20, the largest accepted depth; the flops
are near their estimates and the logic cells are fewer. No cell was added to
reach a size.

The sign-off command computes each level's power at TT with the testbench's
sustained workload, and then adds the specification's full-load power of
each SRAM (`power.macro_mw` in the locked limits: 2.0 mW a 256x64, 1.2 mW a
256x34, 1.0 mW for the 64x64) to the power that the SRAMs' own Liberty
already gives them. The SRAM part is therefore counted twice, and the SRAM
views are typical-only abstract models, so the SRAM parts and the totals
below are estimates that err high. The split of run R12 is given in the
following table (sign-off command, power groups). Logic is the sequential
and combinational cells, and clock the clock network's cells. The top's
whole-block figure holds the four banks and the front end at their own
totals.

| Level | SRAM (Liberty + specification) | Logic | Clock | Total |
|---|---|---|---|---|
| msix_bank | 33.20 mW (20.40 + 12.80), estimate | 0.90 mW | 1.00 mW | 35.10 mW, estimate |
| msix_frontend | 5.97 mW (4.97 + 1.00), estimate | 2.22 mW | 1.89 mW | 10.08 mW, estimate |
| msix_top, own cells | none | 1.15 mW | 2.95 mW | 4.10 mW |
| msix_top, whole block | 138.78 mW, estimate | 6.97 mW | 8.83 mW | 154.57 mW, estimate |
| msix_bank-eco | 33.20 mW (20.40 + 12.80), estimate | 0.90 mW | 1.00 mW | 35.10 mW, estimate |
| msix_top-eco, whole block | 138.77 mW, estimate | 6.96 mW | 8.83 mW | 154.56 mW, estimate |

A bank's eight SRAMs thus count 33.20 mW against the specification's
12.8 mW at full load. The top's own clock power rose from 2.04 mW in run R11
to 2.95 mW in run R12 with the new layout of the top; its cause was not
separated.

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
sign-off command's lock, design, bench, mutants and coverage checks on every level of both revisions (`make bench` and `make eco-bench`, side by side), the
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
| `make views` | hand-off views of every routed level: LEF, Liberty of each mode and corner with the ports' slew and load limits, netlist, SPEF, and an SDC of each mode and corner written from the final database |
| `make scan` | scan shift through every chain of the flat netlist (`make scan-cut` must fail) |
| `make flat-timing` | flat timing of the top with every partition's netlist (stage set by `FLAT_STAGE`); fails on a slew, capacitance or fanout miss at any pin of a net that crosses a level boundary, and lists every partition input that has hold buffers of the top on its worst setup path, failing by name on one whose setup misses |
| `make targets` | utilization, channel and SLVT targets on every level (`make targets-bad` must fail on each) |
| `make top-ir` | the top's share of the static IR drop, from its M7 pins to the partitions' V5 vias (`make top-ir-bad` must fail) |
| `make eco-rtl`, `make eco-synth`, `make eco-bench` | revision B's RTL (the patches of `eco/` on a copy), its synthesized bank, and its function checks |
| `make eco-layout`, `make eco-top-layout` | revision B's bank patched on the base routed bank, routed whole, to GDS and views; the base top streamed again with it, and its timing views written against it |
| `make eco-checks` | the scan flush, flat timing, targets, the top's IR share and the four-state run on revision B's final databases |
| `make eco-grid-bad` | the ECO stage's frozen compare on a copy of the base bank with one VDD strap on M5 moved by 0.048 um, which it must fail |
| `make handoff` | every level of both revisions built, then its database, GDS, LEF, Liberty, netlist, SPEF and SDC collected in `build/handoff/base` and `build/handoff/eco` with the register, interface and integration documents; each level's copied SDC then read with its Liberty, netlist and SPEF in a bare OpenSTA session at each mode and corner, failing if the worst setup or hold differs from the flow's final timing by more than 0.5 ps; then a checksum list for each revision (integration notes, section 2); after `make signoff` it builds nothing |
| `make signoff` | every level of both revisions to GDS and views, the sign-off command on each, then the scan flush, flat timing, targets, the top's IR share and the four-state run on each revision |

The sign-off command does not trace scan chains, time the hierarchy flat or
measure utilization, channels and the SLVT share; the project's own scripts
above do. Its IR-drop analysis of the top puts each partition's power on one
node (a tool item in `signoff/pending`), so `make top-ir` stands in for the
top's share. Its `[frozen]` table for revision B's bank keeps the clock
tree, placement, pins, pin order, ports and outline, and has no key for the
supply grid. The grid is checked by the project's frozen compare in the ECO
stage (`flow/scripts/eco_patch.py`), which compares every supply wire and
via of revision B's bank with the base bank by layer and box and fails on
any difference. `make eco-grid-bad` shows it failing. In run R11 it found
every supply wire and via of revision B's bank unchanged.

The stage `eco` lists the true misses of each mode on the routed database's
extraction, repairs each hold miss with the level's margin plus the amount
by which the repair's own parasitic estimate reads it better than the
extraction, routes the level again along its guides with the untouched clock
nets kept, and drops a repair whose route leaves a marker, so that sign-off
sees the miss. A repair of Vt swaps alone is made again on the routed
database as read from disk, with every wire kept.

The partitions' timing views carry their ports' limits, 320 ps of slew on
every input (the cells' limit) and 4 fF on every output (the load of the
partitions' constraints), so the top's repair and sign-off judge the nets
between levels. Before its repair the top drives every partition input but
the clock from a BUFx4_ASAP7_75t_R of its own just outside the pin, the
driver that the partitions' constraints assume. A net whose only load is
that pin and whose driver stands within 10 um keeps that driver (the port
buffers beside the front end). The net between buffer and pin is
dont_touch, and repair builds the repeater tree of the disp_ bus in the
strip above the banks. Flat timing fails on any slew, capacitance or
fanout miss at a pin of a net that crosses a level boundary.

Build outputs go to `build/`.
