=====================================
Run P1: First Placement of the Levels
=====================================

Run P1 took the three levels of commit a41c6fc from synthesis through
detailed placement with four threads. Clocks are ideal at this stage.

1 Outlines
==========

The first floorplan's outlines were recomputed from the synthesized areas
at 54% (cells, taps and macros over the core), as the floorplan log states::

  Sizing: cells and taps 2435.9 um2, macros 4309.2 um2, core 71.982 x 175.770 um (53.3%); 54% needs 12491 um2, 71.06 um wide at this height
  Sizing: cells and taps 2212.4 um2, macros 234.1 um2, core 67.986 x 67.770 um (53.1%); 54% needs 4530 um2, 66.85 um wide at this height

The bank became 72 x 176 um and the front end 68 x 68 um. The L-shaped top
follows them: (0,0) (310.068,0) (310.068,188.73) (70.092,188.73)
(70.092,258.39) (0,258.39).

2 Problems met
==============

The global placer diverged (GPL-0305) on the bank's decide fence while any
placement blockage existed, because it counts blockages as fixed area
inside the fence. The bank's keep-outs are therefore instance halos, set
after the rows are cut, so that rows under them remain for hold buffers.

With the partition core on the die edge, the outer rails lost their vias
(PDN-0195) and check_power_grid failed. Each partition core now stops one
row short of the die at its south and north edges.

``initialize_floorplan`` accepted the true L. It blocks the notch inside
the bounding box on every layer by itself.

3 Figures
=========

The placed figures are listed in the runs table. The worst paths were these:

* msix_bank, +32.3 ps: ``rst_n`` into the queue's empty flag after its 778 ps
  port budget; next ``msg_ready`` into the queue read index (+32.5 ps), the
  inner part of the one-cycle loop through the top's merge. Register to
  register the bank has +232 ps, and SRAM to read-data register +337 ps
  (estimate, typical-only SRAM view).
* msix_frontend, +10.5 ps: ``evt_function`` into an engine buffer's "function
  is 0" flag, 254 ps of the 300 ps that the partition keeps.
* msix_top, +185.0 ps: ``tl_cpl_ready`` to ``tl_cpl_valid``.

The top's strip was congested: the placer inflated its cells by 70% for
routability, and the trial global route needed 26 extra iterations to clear
overflow. Hold was not repaired in this run (-7.7 ps on partition inputs).

4 Pictures
==========

``images/msix_bank_placed.png``, ``images/msix_frontend_placed.png`` and
``images/msix_top_placed.png``. The red box in the bank is the decide fence,
at 40% for the ECO's cells.
