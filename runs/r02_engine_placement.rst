R02: engine placement
=====================

The engine (two lanes) was placed at 63.5% of a 229.8 x 115.6 um core, with
the five state regfiles along the north edge and the queue regfile at the
south pin edge. The first placement only repaired slew and load, and left
setup at -251.8 ps::

   u_lane0.carry[11][167] -> u_lane0.gain1_innovation_low_12[14]   -251.8
   u_lane0.spacing_1[2]   -> u_lane0.p01_spacing_2[35]             -209.2

Both are multiply stages of the lane. The first path starts with a fan-out of
22 on an unbuffered x1 inverter, so most of the miss was drive strength, not
logic depth. Timing repair after placement (``repair_timing -setup``) was
added to the placement stage.

========================  ==========  ==========
Figure                    Before      After
========================  ==========  ==========
Setup WNS (ps)            -251.8      +17.1
Setup TNS (ns)            -131.0      0.0
Cells with taps           96,682      99,800
Utilization               63.5%       64.4%
========================  ==========  ==========

.. image:: img/r02_engine_place.png
   :width: 480

Not checked: hold, clock tree and routing. Placement uses ideal clocks.
