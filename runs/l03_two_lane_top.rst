L03: two-lane top
=================

The top was floorplanned around the two-lane engine's abstract with the
release's script: a die of 565.488 x 282.96 um (160,010 um2), a 47.52 um west
strip, a 36.882 um east strip and a 47.52 um spine.

The first placement missed setup by 164 ps, and by 185 ps with the engine's
price of speed, in the barycenter units' reciprocal rows::

   Startpoint: u_bary0.u_recip.seed_2[11]$_DFF_P_
   Endpoint: u_bary0.u_recip.error_sum_3[12]$_DFF_P_
     ... 14 full adders (FAx1) in a row ...
                            -184.8   slack (VIOLATED)

Synthesis had estimated the clock as met with 1 ps to spare. The source adds
these rows one after the other, and synthesis keeps that form as a chain of
full adders. The same top synthesized from release 1.0's package on the updated kit gave
-86 ps at synthesis, so the miss follows the draw of cells rather than the two-lane RTL,
which leaves the top's logic as it is. Synthesis of the derivative's top was
tried four ways, each placed from the same floorplan:

=====================================  ==================
Top synthesis                          First placement
=====================================  ==================
Release settings                       -184.8 ps
Rebuilt adders                         -157.7 ps
Another seed                           -69.0 ps
Aimed at 90% of the period             -48.6 ps
Aimed at 85% of the period             -7.8 ps
=====================================  ==================

The aim of 85% costs no area (13,816 against 13,820 um2 estimated) and was
taken (``AIM_kf_top_lanes2``).

Routed, the top missed by 13.6 ps on one path, into the collector's finish
flag::

   Startpoint: u_collect.remaining[61]$_SDFFE_PP0P_
                      523.8  523.8   clock network delay (propagated)
   Endpoint: u_collect.out_finished$_DFF_P_
                      450.5 1341.6   clock network delay (propagated)
                             -13.6   slack (VIOLATED)

The path has 24 cells and its capture clock comes 73 ps before its launch
clock. Neither the repair on extracted wires (-13.2 ps) nor freed pin swaps
(-11.0 ps) closed it. The paths that the flag launches kept 210 ps of setup
and its hold 70 ps, so its clock pin is now delayed by two buffers after the
tree is built (``late_clock_registers`` in the top's back-end settings).

=====================================  ===============  ===============
Figure, flow reports                   Routed (L03a)    Final (3a0e572)
=====================================  ===============  ===============
Setup, SS                              -13.6 ps         +15.1 ps
Hold, FF                               +8.7 ps          +7.6 ps
Cells with taps                        101,738          101,463
Global overflow, router violations     0, 0             0, 0
=====================================  ===============  ===============
