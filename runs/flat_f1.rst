==================================
Run F1: Flat Timing After Placement
==================================

Run F1 timed the top linked flat with every partition's placed netlist and
placement-estimated parasitics (``make flat-timing``, stage 5_dplace), in
one session for each mode and corner. Clocks are ideal, so skew is not yet
judged. The SRAMs carry the 10% derate.

1 Results
=========

Setup passes in every mode and corner. Hold fails only where the top's
ports enter the front end, which has had no hold repair yet.

=============  =========  =========  ========  =========
Mode, corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS
=============  =========  =========  ========  =========
func, SS       +68.9 ps   0          -7.3 ps   -526.7 ps
func, FF       +333.7 ps  0          -9.8 ps   -3,441.7 ps
shift, SS      +671.4 ps  0          -7.3 ps   -7.3 ps
shift, FF      +874.4 ps  0          -9.3 ps   -14.8 ps
=============  =========  =========  ========  =========

The worst setup path of each crossing at func, SS is listed below with the
time spent in each level, against 300 ps inside a partition and 478 ps at
the top between two partitions (778 ps between a partition and a port).

==============  ======================================  =======  ======  =====  =======
Crossing        Path                                    Slack    Launch  Top    Capture
==============  ======================================  =======  ======  =====  =======
msg_ready loop  u_bank3 msg_valid, merge, u_bank0       +243.1   135.4   438.2  261.3
disp\_          u_frontend to u_bank3 operation reg.    +498.8   169.6   286.8  122.8
credit\_        u_bank2 to the front end's counter      +526.4   309.6   94.4   147.6
banks to top    u_bank3 to tl_msg_data                  +237.5   141.7   698.9  --
ports to FE     evt\_ to an engine buffer               +187.8   --      612.9  277.3
==============  ======================================  =======  ======  =====  =======

The msg_ready loop leaves 40 ps at the top before the clock tree, against the
30 ps set aside for skew between partition clock pins. It is the tightest
crossing.

2 Faults found
==============

The flat run shows faults that neither level shows alone, and each is open:

* The bank drives credit_return from an INVx1 straight into 31.9 fF of
  top wire and front-end pins (504 to 563 ps slew, 309.6 ps inside the
  bank). The partitions' outputs need port buffers.
* The front end drives each disp\_ bit to four banks from a BUFx2 (60 fF,
  883 ps slew at u_bank3).
* scan_en reaches 21,779 scan-enable pins unbuffered.
* Twenty BUFx16f buffers in the top drive nothing.
* The top's scan chains begin on a synchronizer's first stage
  (scan_in[21] and scan_in[22]), which shows as a shift-mode hold miss.

The script fails on a missing SPEF, on a cut period (a 700 ps clock gives
"FAIL setup: WNS -342.1 ps") and on a crossing with no timed path.
