R14: closing sign-off of the frozen build
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
10a53ca with an empty build folder and an empty home folder. It rebuilt both
levels to GDS and their views, ran the whole sign-off of the engine and then
of the top, and then the scan shift, four-state and own checks. It took 50
minutes. The rebuilt DEFs are identical to those of the working build
(checksums 3c78d06b for the engine and 0fc2119a for the top). This build is
the frozen build that the late kit update's ECO starts from.

Engine::

   PASS  lock, placement, size, design, structure, bench, grid, coverage, macros,
         crossings, mutants, equiv, parasitics, electrical, slack, corners, lvs,
         gatesim, routing, drc, power, ir, exceptions, clocks, constrained, sdc,
         rtl, goals
   mutants   all: 93.333 % (at least 85), 28 of 30 caught
             control: 100 % (at least 70), 20 of 20 caught
   ir        drop/VSS 0.96043 % (at most 1), 6.72 mV at sram_clkbuf4674
   SIGNOFF PASS kf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, parasitics,
         electrical, grid, slack, corners, placement, gatesim, power, lvs, rtl, macros,
         mutants, ir, exceptions, constrained, clocks, sdc, routing, drc, levels, goals
   mutants   all: 90 % (at least 85), 27 of 30 caught
             control: 80 % (at least 70), 16 of 20 caught
   ir        drop/VSS 1.174 % (at most 2), 8.22 mV at u_engine3
   SIGNOFF PASS kf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: scan shift through all 8 engine chains and the 36
chains of the top, four-state outputs after reset, flat timing, register skew,
channels, the drop of both levels, SLVT share and banned cells, and the final
floorplan of both levels.

=============================  ============  =================  =================
Figure                         Limit         R11 (149450c)      R14 (10a53ca)
=============================  ============  =================  =================
Engine setup, SS               0             +29.3 ps           +29.4 ps
Engine hold                    0             +7.3 ps            +7.7 ps
Top setup, SS                  0             +16.0 ps           +32.2 ps
Top hold                       0             +6.0 ps            +7.3 ps
Flat setup, func SS            0             +5.9 ps            +16.0 ps
Flat hold, func and shift FF   0             +3.3 ps            +7.7 ps
Flat removal, shift FF         0             +14.8 ps           +13.1 ps
Engine mutants, all / control  85% / 70%     63% / 55%          93% / 100%
Top mutants, all / control     85% / 70%     90% / 65%          90% / 80%
Engine coverage, lines / br.   90%           99.5% / 94.8%      99.5% / 95.3%
Top coverage, lines / br.      90%           99.7% / 96.6%      99.7% / 96.9%
Engine IR drop                 1.0%          0.92%              0.96%
Top IR drop                    2.0%          1.20%              1.17%
Drop of both levels, VDD/VSS   3%            1.75% / 1.73%      1.75% / 2.13%
Engine power                                 87.0 mW            94.2 mW
Top power                                    436.2 mW           464.3 mW
Engine die                     20,300 um2    19,745 um2         20,176 um2
Top die                        127,700 um2   124,803 um2        123,298 um2
Engine final utilization       66% +-1       67.3%              65.7%
Register skew, flat SS         89.1 ps       48.6 ps            45.6 ps
SLVT share, engine / top       35%           21.8% / 10.2%      19.0% / 11.6%
=============================  ============  =================  =================

The engine's power now comes from its own testbench's workload run, which
keeps more of the engine busy than the top's run did, and the top counts each
engine with that power.

Worst flat paths
----------------

Flat timing reads both levels' final netlists and the flow's SPEF, one
session a mode and corner:

=========  =======  =========  ======================================================  =====================
Mode       Check    Slack      Path                                                    Level
=========  =======  =========  ======================================================  =====================
func SS    setup    +16.0 ps   u_engine3/u_lane0.gain1_innovation_low_12[16] to        inside engine 3
                               u_engine3/u_lane0.gain1_innovation_13[63]
func FF    hold     +7.7 ps    u_dist.lane_valid[2][0] to u_dist.lane_valid[3][4]/SI   top
shift FF   hold     +7.7 ps    the same path                                           top
shift FF   removal  +13.1 ps   axi_rst_n to u_axi_reset_sync.first_stage/RESETN        top, from the port
=========  =======  =========  ======================================================  =====================

The setup path is the gain stage of the engine's loop (edges 10 and 11), the
engine's slowest stage. It is a path of the engine alone, which the flat run
times with the flow's extraction, 13 ps worse than the sign-off's own
extraction of the engine (+29.4 ps on the reciprocal's product stage). The
top's own paths keep +32.2 ps. The hold path is a scan connection between
neighbouring registers, repaired to the flow's 10 ps hold margin on estimated
wires. The removal path is the AXI reset port into its synchronizer, whose
input budget starts at 0 ps from the mean AXI clock arrival.

The layout pictures are ``runs/img/r14_engine_route.png`` (signal wires
hidden, so the five state regfiles along the north edge, the queue regfile at
the south pin edge, their keep-outs and the clock tree show) and
``runs/img/r14_top_route.png``.

Not run: none of the sign-off's checks was left out. The DRC deck ran on a
sample of windows, as the sign-off does at every run.
