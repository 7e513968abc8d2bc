R06: both levels routed
=======================

The first routing (commit 651844e) left 313 router violations in the engine
and stopped at the top with DRT-0073 on 3,653 macro pins that were off the
track grid. The causes and fixes:

- About 140 violations on M4 and M5 along the engine's pin edge, where pin
  access met the supply straps' via stacks. Pins are now placed clear of
  each strap pair.
- About 80 at the queue regfile, whose M4 supply pins start 0.024 um from
  its signal pins. The router dropped a via on a pin and then a minimum-area
  patch that touched the rail. M5 is blocked over the pin columns of the
  regfiles and the result SRAMs during routing and freed before saving.
- The engine's edge rows put rail vias 0.023 um outside the outline, so the
  abstract blocked M5 just beyond the pins and no top wire could leave them
  (about 8,500 of the top's first 9,360 violations). Those rows are removed.
- The top's macros now sit on the M4 and M5 grids. The 10 um channel is not a
  whole number of M5 pitches, so M5 tracks are laid in three runs, each in
  step with the engines beside it.

Figures of a clean rebuild (commit e7d571d):

==========================  ==============  ==============
Figure                      kf_engine       kf_top
==========================  ==============  ==============
Global overflow             0               0
Router violations           0               0
Setup WNS, SS (ps)          +15.7           -131.0
Setup TNS, SS (ns)          0.0             -15.6
Hold WNS, SS / FF (ps)      +11.3 / +3.5    +22.2 / +7.2
Utilization                 69.5%           75.4%
Cells with taps             75,741          93,458
==========================  ==============  ==============

The top lost 70 ps from placement to routing: its clock tree reaches the
registers between 268 and 513 ps, partly because the engines' views carry
their own clock latency.

.. image:: img/r06_top_route.png
   :width: 640

.. image:: img/r06_engine_route.png
   :width: 480
