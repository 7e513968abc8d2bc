R03: top placement
==================

The top was placed with the placed engine's abstract at 75.1% of its core,
with the four engines as macros around the spine. Setup is -346.0 ps::

   u_dist.g_opened[0].u_gate.u_icg/ENA       -346.0
   u_layer.square_high[22]                   -337.4
   u_bary0.product_y_7[40]                   -320.3

The distributor decides a word in one cycle (table lookup, the four-stream
chain and the table write), the layer unit squares the spacing in one cycle,
and the barycenter multiplies are 24 x 17 bits in one cycle. Each needs more
pipeline stages in the RTL.

Not checked: hold, clock tree and routing.
