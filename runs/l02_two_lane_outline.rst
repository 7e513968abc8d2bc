L02: two-lane engine outline and routed repair
==============================================

With the fixed outline of 235.44 x 117.72 um (27,716 um2) and a setup margin
of 15 ps in the clock tree and routing stages, the engine routed clean at
+7.8 ps of setup. Hold at FF read 6.6 ps short on extracted wires, on two
write-data pins of a state regfile::

   Startpoint: u_lane0.position[2]$_DFF_P_
   Endpoint: u_state.u_ram_position.u_regfile
      ... rebuffer2366/Y (INVx3_ASAP7_75t_R)  28.2 fF
      u_state.u_ram_position.u_regfile/wdata_in[2] (fakeregfile_64x64)
                       50.0  207.3   library hold time
                              -6.6   slack (VIOLATED)

A hold margin of 20 ps in the clock tree and routing repairs closed it, but
took 11,600 more cells and 69.2% utilization. A repair stage on the routed
layout was added instead (``flow/route_repair.tcl``): it times the extracted
wires, repairs hold to 5 ps and setup to 0 with unchanged cells locked, and
routes the nets of changed cells again.

=====================================  ===============  ===============
Figure                                 Routed           Routed repair
=====================================  ===============  ===============
Setup, SS                              +7.8 ps          +7.8 ps
Hold, FF                               -6.6 ps          +7.8 ps
Cells with taps                        113,815          115,141
Utilization                            66.2%            66.6%
Router violations                      0                0
=====================================  ===============  ===============

The repair added 1,326 hold buffers and resized 280 cells, and 3,151 nets were
routed again with no violation. A sign-off of the engine's timing alone
(commit 3d04706) passed every timing check with +15.2 ps of setup at SS and
+8.5 ps of hold at FF. Its power and drop alone, from the engine bench's
``engine_workload`` run, gave 117.8 mW and 0.97% on VSS (0.79% on VDD) within
the engine's 1.2%, on the release's engine grid, which was kept.
