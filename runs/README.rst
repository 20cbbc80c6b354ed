====
Runs
====

Each run that decided something has a record in this folder. The table
lists the figures of every run of the physical flow. Timing is at the SS
corner in func mode with the constraints' derates; before the clock tree
clocks are ideal. Figures that rest on the SRAMs' typical-only Liberty are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - P1
     - a41c6fc
     - msix_bank
     - detailed placement
     - +32.3
     - 0
     - -7.6
     - 0
     - not routed
     - 2,434.5
     - 53.3%
   * - P1
     - a41c6fc
     - msix_frontend
     - detailed placement
     - +10.5
     - 0
     - -7.7
     - 0
     - not routed
     - 2,186.8
     - 52.5%
   * - P1
     - a41c6fc
     - msix_top
     - detailed placement
     - +185.0
     - 0
     - +17.5
     - 0
     - not routed
     - 905.4
     - 13.6% of own rows
   * - R1
     - 9a8bd38, by hand
     - msix_bank
     - routed, GDS
     - +8.2
     - 0
     - -63.7 shift, +3.5 func
     - 0
     - 0 router violations; KLayout DRC not run
     - 2,881.2
     - 57.2%
   * - R1
     - 9a8bd38
     - msix_frontend
     - global route, stopped
     - -39.9
     - n/a
     - +8.1 after the tree
     - 0
     - not routed
     - n/a
     - n/a
   * - R2
     - 4d57d2d
     - msix_bank
     - routed, GDS
     - +7.0
     - 0
     - -0.3 func FF, +11.3 shift SS
     - 0
     - 0 router violations; KLayout DRC not run
     - 2,868.1
     - n/a
   * - R3
     - 738084a
     - msix_frontend
     - global route
     - +4.6
     - 0
     - +8.3
     - 0
     - not routed
     - n/a
     - 52.7% placed
   * - R3
     - 17a7922, trial copies
     - msix_top
     - global route
     - -53.0 (trial views)
     - n/a
     - n/a
     - 21,646, then 0 with the 20 um strip
     - not routed
     - n/a
     - n/a
   * - R4
     - 7466b1b
     - msix_bank
     - signed off (SIGNOFF PASS)
     - +2.0
     - 0
     - +4.7 func FF
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,868.3
     - n/a
   * - R4
     - 14ca569
     - msix_frontend
     - detailed route, not finished
     - +4.6 at global route
     - 0
     - +8.3 at global route
     - 0
     - 1 router violation after 16 rounds
     - n/a
     - n/a
   * - R4
     - 14ca569, proxy views
     - msix_top
     - routed, post-route repair
     - -499.4 (flow); -399.7 (sign-off command)
     - -17,261.4 (flow)
     - -52.7 func FF (sign-off command)
     - 0
     - 0 router violations; KLayout DRC not run
     - 11,737 cells
     - n/a
   * - R5
     - 0090694
     - msix_frontend
     - routed, sign-off command: all but setup
     - -10.6 (sign-off command)
     - -40.9
     - +3.8 func FF
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,699.97
     - n/a
   * - R5
     - 0090694
     - msix_top
     - routed, sign-off command: 19 checks pass
     - +45.8 (sign-off command)
     - 0
     - -16.6 shift SS, one path (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,160.54 (own cells)
     - n/a
   * - R6
     - 25f781d
     - msix_bank
     - routed, SIGNOFF PASS
     - +1.8 (sign-off command)
     - 0
     - +3.9 shift FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,874.32
     - 57.2% (cells and macros over the core, routed)
   * - R6
     - 25f781d
     - msix_frontend
     - routed, sign-off command: all but setup
     - -5.0 (sign-off command)
     - -5.0
     - +4.9 func FF
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,769.91
     - 65.8% (cells and macros over the core, routed)
   * - R6
     - 25f781d
     - msix_top
     - routed, sign-off command: all but slack and the tool item
     - +59.3 (sign-off command)
     - 0
     - -1.1 func and shift FF, one endpoint (sign-off command)
     - 0
     - 0 router violations
     - n/a
     - n/a
   * - R7
     - 07aa88d
     - msix_frontend
     - routed, SIGNOFF PASS
     - +8.6 (sign-off command)
     - 0
     - +3.5 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,640.1
     - n/a
   * - R7
     - 07aa88d
     - msix_top
     - routed, sign-off command: all but the IR tool item
     - +43.7 (sign-off command)
     - 0
     - +5.8 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,280.3 (own cells)
     - n/a
   * - R8
     - 49be197, make signoff from a clean checkout
     - msix_bank
     - routed, SIGNOFF PASS (same database as R6)
     - +1.8 (sign-off command)
     - 0
     - +3.9 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,874.3
     - 57.2%
   * - R8
     - 49be197, make signoff from a clean checkout
     - msix_frontend
     - routed, SIGNOFF PASS (same netlist as R7)
     - +8.6 (sign-off command)
     - 0
     - +3.5 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,640.1
     - 63.0%
   * - R8
     - 49be197, make signoff from a clean checkout
     - msix_top
     - routed, SIGNOFF FAIL: hold (one scan hop), IR tool item
     - +34.5 (sign-off command)
     - 0
     - -0.448 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,277.0 (own cells)
     - 15.3% of own rows

   * - E4
     - f577a2c
     - msix_bank-eco
     - patched and routed along the base's guides, SIGNOFF PASS
     - +4.1 (sign-off command)
     - 0
     - +3.7 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,875.9
     - n/a
   * - R9
     - f577a2c, on run R8's partitions
     - msix_top
     - routed, sign-off command: all but the IR tool item
     - +16.9 (sign-off command)
     - 0
     - +11.6 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,363.1 (own cells)
     - n/a
   * - R10
     - a89d5d0, make signoff from a clean checkout
     - msix_bank
     - routed, SIGNOFF PASS (same database as runs R6 and R8)
     - +1.8 (sign-off command)
     - 0
     - +3.9 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,874.3
     - n/a
   * - R10
     - a89d5d0, make signoff from a clean checkout
     - msix_frontend
     - routed, SIGNOFF PASS
     - +8.6 (sign-off command)
     - 0
     - +3.5 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,640.1
     - n/a
   * - R10
     - a89d5d0, make signoff from a clean checkout
     - msix_top
     - routed, SIGNOFF OPEN: IR tool item only
     - +16.9 (sign-off command)
     - 0
     - +11.6 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,363.1 (own cells)
     - n/a
   * - R10
     - a89d5d0, make signoff from a clean checkout
     - msix_bank-eco
     - patched and routed along the base's guides, SIGNOFF PASS
     - +4.1 (sign-off command)
     - 0
     - +3.7 func FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,875.9
     - n/a
   * - R10
     - a89d5d0, make signoff from a clean checkout
     - msix_top-eco
     - the base top with revision B's bank, SIGNOFF OPEN: IR tool item only
     - +16.9 (sign-off command)
     - 0
     - +11.6 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,363.1 (own cells)
     - n/a

   * - T1
     - be2869c, top only, on run R10's partitions
     - msix_top
     - routed; ECO stage stopped on its placement check (57 func, 19 shift hold misses)
     - +23.5 (flow, extraction)
     - 0
     - -5.7 func FF (flow, extraction)
     - 0
     - 0
     - n/a
     - n/a
   * - T2
     - T1 with the partition tree's 50 um cap
     - msix_top
     - final; flat hold -1.7 ps at FF
     - +28.1 (sign-off command, timing group)
     - 0
     - +1.6 func FF (sign-off command, timing group)
     - 0
     - 0
     - n/a
     - n/a
   * - T3
     - 8a3b39c, top only, on run R10's partitions
     - msix_top
     - final; flat timing passes
     - +25.1 (sign-off command, timing group)
     - 0
     - +7.7 func FF (sign-off command, timing group)
     - 0
     - 0
     - n/a
     - n/a

   * - R11
     - 9fe0a29 to 378e942, make signoff from a clean checkout
     - msix_bank
     - routed, SIGNOFF PASS (same database as runs R6, R8 and R10)
     - +1.8 (sign-off command)
     - 0
     - +3.9 shift FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,874.3
     - n/a
   * - R11
     - 9fe0a29 to 378e942, make signoff from a clean checkout
     - msix_frontend
     - routed, SIGNOFF PASS; one Vt swap in the ECO stage
     - +8.2 (sign-off command)
     - 0
     - +6.4 func FF; shift +9.5 TT (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,678.0
     - n/a
   * - R11
     - 9fe0a29 to 378e942, make signoff from a clean checkout
     - msix_top
     - routed, SIGNOFF OPEN: IR tool item only; flat setup -0.9 ps at SS
     - +49.1 (sign-off command)
     - 0
     - +14.5 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,546.0 (own cells)
     - n/a
   * - R11
     - 9fe0a29 to 378e942, make signoff from a clean checkout
     - msix_bank-eco
     - patched and routed along the base's guides, SIGNOFF PASS
     - +4.1 (sign-off command)
     - 0
     - +3.7 shift FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,875.9
     - n/a
   * - R11
     - 9fe0a29 to 378e942, make signoff from a clean checkout
     - msix_top-eco
     - the base top with revision B's bank, SIGNOFF OPEN: IR tool item only; flat setup -1.4 ps at SS
     - +48.4 (sign-off command)
     - 0
     - +14.5 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,546.0 (own cells)
     - n/a
   * - R12
     - f9c7706 (checks at 36d3184), make signoff on run R11's build folder
     - msix_bank
     - routed, SIGNOFF PASS (run R11's database, the same as runs R6, R8 and R10)
     - +1.8 (sign-off command)
     - 0
     - +3.9 shift FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,874.3
     - n/a
   * - R12
     - f9c7706 (checks at 36d3184), make signoff on run R11's build folder
     - msix_frontend
     - routed, SIGNOFF PASS (run R11's database)
     - +8.2 (sign-off command)
     - 0
     - +6.4 func FF; shift +9.5 TT (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,678.0
     - n/a
   * - R12
     - f9c7706 (checks at 36d3184), make signoff on run R11's build folder
     - msix_top
     - routed again from the floorplan with 60 ps more setup uncertainty at the partitions' clock pins, SIGNOFF OPEN: IR tool item only; flat timing PASS (setup +7.8 ps at SS)
     - +31.0 (sign-off command, with the margin)
     - 0
     - +10.6 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,631.5 (own cells)
     - n/a
   * - R12
     - f9c7706 (checks at 36d3184), make signoff on run R11's build folder
     - msix_bank-eco
     - run R11's patched and routed database, SIGNOFF PASS
     - +4.1 (sign-off command)
     - 0
     - +3.7 shift FF (sign-off command)
     - 0
     - 0 (the command's DRC and LVS clean)
     - 2,875.9
     - n/a
   * - R12
     - f9c7706 (checks at 36d3184), make signoff on run R11's build folder
     - msix_top-eco
     - the base top with revision B's bank, SIGNOFF OPEN: IR tool item only; flat timing PASS (setup +7.8 ps at SS)
     - +31.0 (sign-off command, with the margin)
     - 0
     - +10.6 func and shift FF (sign-off command)
     - 0
     - 0 (the command's DRC on 173 of 864 windows, LVS clean)
     - 1,631.5 (own cells)
     - n/a

Records:

* ``synthesis_s1.rst``: trial synthesis and the choice of queue depth.
* ``placement_p1.rst``: first placement of the three levels.
* ``bench_b1.rst``: first runs of the testbench on the RTL.
* ``mutants_m1.rst``: mutants caught before and after sharper tests, and coverage.
* ``flat_f1.rst``: flat timing across the levels after placement.
* ``scan_c1.rst``: scan shift through every chain of the placed levels.
* ``route_r1.rst``: first routed bank and its sign-off run; the front end's first global route.
* ``route_r2.rst``: the bank rebuilt with port buffers.
* ``route_r3.rst``: the front end's clock-gate enables and input hold budget; the top's clock trees and strip height.
* ``route_r4.rst``: the first routed front end and top, and the bank's post-route repair.
* ``route_r5.rst``: the front end's placement density, reset-port setup and useful skew; the top's clock balance, floorplan grids and IR share; the sign-off runs of the front end and the top.
* ``mutants_m2.rst``: the macro-enable check and the mutants caught with it.
* ``route_r6.rst``: every level rebuilt after the review of the first pass; the bank signed off, the front end's reset budget, the top's leaf drivers and balance, and the post-route ECO on a database read from disk.
* ``eco_e1.rst``: revision B's RTL patch, its synthesis, models and function checks on both revisions.
* ``eco_e2.rst``: the functional patch of revision B on the routed bank database, and why its route did not come clean.
* ``route_r7.rst``: the front end and the top rebuilt from their trees after the review of run R6; the front end signed off, the top open only on the IR tool item, flat timing passing, and the post-route ECO's route judged by new router markers.
* ``eco_e3.rst``: revision B's bank routed whole and run through the sign-off command: routing, DRC, LVS and the 300-cell goal pass, equivalence and timing fail.
* ``route_r8.rst``: every level from a clean checkout in one ``make signoff``; the partitions repeat exactly, the top misses one scan hop's hold by 0.448 ps and flat timing misses by 2.0 ps.
* ``eco_e4.rst``: revision B's patch derived by proof at one shared net, its route attempts and its sign-off.
* ``route_r9.rst``: the top rebuilt with scan-input and setup margins; its sign-off run and flat timing, and revision B's top.
* ``route_r10.rst``: both revisions of every level from a clean checkout in one ``make signoff``, release 1.0; the hand-off, and the ECO stage on run R8's top.
* ``top_t1.rst``: the top rebuilt with the partitions' port limits and its boundary buffers on run R10's partitions, the front end's clock branch and input hold.
* ``route_r11.rst``: both revisions of every level after the read-acceptance fix and the front end's 22 ps shift minimum, release 1.1; the scan_en order in the constraints, the ECO stage's Vt swaps, and flat timing's setup miss at SS.
* ``route_r12.rst``: the top laid out again with 60 ps of setup margin at the partitions' clock pins, release 1.2; flat timing's hold-delayed crossings, the sign-off command on both revisions of every level.
