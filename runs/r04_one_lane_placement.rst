R04: one lane, both levels placed
=================================

``LANES`` is 1 from this run on (R01). The engine outline was derived from
the one-lane netlist, and the top was pipelined where R03 showed it: the
distributor decision takes three stages, the spacing square and the
barycenter multiplies are split into partial products.

=======================  ================  ================  ================
Figure                   Engine            Top, R03          Top, R04
=======================  ================  ================  ================
Outline (um)             193.5 x 97.2      562.5 x 281.9     489.0 x 245.2
Setup WNS (ps)           +30.5             -346.0            -126.2
Setup TNS (ns)           0.0               -577.0            -23.0
Cells with taps          66,282            69,092            72,662
Utilization              65.1%             75.1%             74.2%
=======================  ================  ================  ================

The worst top endpoints after placement::

   u_bary0.u_recip.error_3[31]              -126.2
   res_valid (output)                       -113.5
   u_dist.lane_valid[0][15]                 -102.5
   u_bary3.low_x_6[29]                      -102.1

The reciprocal's third stage multiplies a 9-bit fraction by the 16-bit seed
and subtracts it from a 32-bit base in one cycle. It meets in the engine
with 30 ps to spare and misses in the crowded west strip. ``res_valid`` is
gated by the core reset synchronizer at the south-west corner, so the path
crosses the whole die to the east pins against a 450 ps output budget.

All ten bench runs pass on this RTL with the one-lane cases (workload
``event_cycles`` 1008, ``update_lanes`` 1). The floorplan check passes at
both levels.

.. image:: img/r04_top_place.png
   :width: 640

Not checked: hold, clock trees, routing, and the shift mode's timing.
