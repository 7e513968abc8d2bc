R15: late kit update, top ECO
=============================

``make eco-top`` works on the frozen top of run R14 (commit 10a53ca) once the
engine's ECO has written its views, in the same four steps as the engine's,
each saved under ``build/kf_top_eco``. The top reads the engine ECO's Liberty
at SS, TT and FF with the frozen abstract, and merges the engine ECO's GDS.

The top's own logic had 194 x1 XOR and XNOR cells and no SLVT flip-flop or
clock gate::

   banned cells before          194
   XOR2x1 L swapped             50
   XOR2x1 R swapped             52
   XOR2x1 SL swapped            9
   XNOR2x1 L swapped            35
   XNOR2x1 R swapped            33
   XNOR2x1 SL swapped           15
   banned cells left            0

The swapped top kept +10.8 ps of setup at SS on its extracted wires, so setup
needed no repair. Hold repair added 9 buffers in functional mode and 11 in
shift mode, and the router routed 582 nets again with no violation.

The whole sign-off (``signoff run signoff/kf_top_eco.toml --record``, in the
clone of run R15, commit 2f66d9f) passed::

   PASS  frozen       ports, logic, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
   PASS  levels       kf_engine: build/signoff/kf_engine_eco/report.json says PASS
   PASS  goals        eco_changed_pct 0.20745 (at most 8), die_area_um2 1.233e+05 (at most 1.277e+05)
   PASS  ir           drop/VSS 1.1791 % (at most 2), 8.25 mV at u_engine3
   SIGNOFF PASS kf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks passed on the ECO of both levels: flat timing in both modes at
SS and FF, register skew, channels, the drop of both levels together, SLVT
share and banned cells, the final floorplans, and the ECO checks (macros and
supply wiring as in the frozen DEFs, no banned instance among the top's
108,290).

==============================  ===========  ================  ================
Figure                          Limit        Frozen (R14)      ECO (R15)
==============================  ===========  ================  ================
Banned instances                0            194               0
Cells added / resized           8% in all    -                 20 / 194
Cells removed / moved                        -                 0 / 0
Changed share of 103,158 cells  8%           -                 0.21%
Nets rerouted (sign-off)                     -                 576
Setup, func SS / FF             0            +32.2 / +263.0    +19.7 / +256.6
Hold, func SS / FF              0            +24.8 / +7.3      +25.1 / +7.4
Setup, shift SS / FF            0            +3,773 / +3,873   +3,770 / +3,872
Hold, shift SS / FF             0            +24.8 / +7.3      +25.1 / +7.4
TNS, every mode and corner      0            0                 0
Flat setup, func SS             0            +16.0             +8.8
Flat hold, func and shift FF    0            +7.7              +7.8
Flat removal, shift FF          0            +13.1             +13.1
DRC violations                  0            0                 0
Static IR drop (VSS)            2.0%         1.174%            1.179%
Drop of both levels, VDD/VSS    3%           1.75% / 2.13%     1.76% / 2.14%
Register skew, flat SS          89.1 ps      45.6 ps           46.7 ps
Cell area                                    15,114 um2        15,113 um2
Power, TT                                    464.3 mW          466.6 mW
==============================  ===========  ================  ================

The flat setup path moved to engine 2's gain stage
(``u_lane0.carry[11][162]`` to ``u_lane0.gain1_innovation_low_12[36]``), the
engine's slowest stage, which the flat run times with the flow's extraction.
The top's own paths kept +19.7 ps.

The first pass of the ECO sign-offs was stopped by the system for memory,
because a release run had been started beside the engine's. Both were run
again alone with the same commands in the same clone, and the own checks of
the ECO after them. Not checked: the DRC deck ran on a sample of the die's
windows, as at every sign-off, and no flat timing at TT was run.

Release runs
------------

After the recorded sign-offs, ``signoff run --release`` ran for each
configuration in the same clone, one at a time, each with its own output
folder::

   SIGNOFF PASS kf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kf_engine_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each release run also passed its record check against the figures that run
R15 wrote to ``runs/signoff.csv``.
