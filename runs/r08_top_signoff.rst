R08: first whole sign-off of the top
====================================

The routed top of R06 (commit e7d571d, clean clone and build) was run through
the whole sign-off after the engine's own run (R07). It took 54 minutes::

   PASS  size, bench, design, equiv, coverage, gatesim, grid, placement,
         macros, parasitics, corners, power, rtl, exceptions, clocks,
         constrained, sdc, routing, goals
   FAIL  structure    constant_output: s_axi_bresp[0], s_axi_rresp[0]
   FAIL  crossings    94 crossings with no [[crossing]] entry
   FAIL  lvs          u_engine2 (kf_engine) is not at its place in the GDS
   FAIL  electrical   slew/func/SS: 309 pins over; worst .../SE 0.3544 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.092963 ns, u_bary1.u_recip.seed_3[4] to
                      u_bary1.u_recip.product_low_4[22]
                      output_setup/func/SS: -0.13304 ns, rst_n to res_valid
                      hold/shift/SS: -0.26749 ns, u_axi_cdc.core_data[23] to
                      u_regs.access_data[23]
   FAIL  ir           drop/VDD: 2.5861 % (at most 2), 18.1 mV at u_engine2
                      drop/VSS: 2.3956 % (at most 2), 16.8 mV at u_engine0
   FAIL  drc          gds/cells: 4 cells differ between the GDS and the database
   OPEN  mutants, levels
   SIGNOFF FAIL kf_top (not signed off): 20 passed

What followed from each:

- The constant response bits are the function (OKAY or SLVERR only). They are
  listed under ``[[allow]]`` with that reason (commit c50e6fe).
- The crossings are the AXI toggles, the held payloads, the reset
  synchronizers and the test-mode bypass of the AXI reset. Each has a
  ``[[crossing]]`` entry now (commit c50e6fe). They have not been run again.
- Setup and the ``res_valid`` path were closed in R09.
- The merged GDS places the two mirrored south engines at their DEF origin,
  so DRC and LVS compare the wrong cells. The GDS merge must be mended.
- The shift-mode hold misses are on the functional data pins of the AXI
  crossing, which the two scan clocks time against each other. The drop and
  the scan enable slew have not been worked on.

Figures: power 423 mW on the workload, wire length 752,740 um, 60,022
synthesized cells of the top's own logic.
