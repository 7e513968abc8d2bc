R11: whole sign-off of both levels
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
149450c with an empty build folder. It rebuilt both levels to GDS and their
views, ran the whole sign-off of the engine and then of the top, and then the
project's scan shift, four-state and own checks. It took 47 minutes. The
rebuilt layouts were identical to those of the working build (same DEF
checksums), and the figures are in ``runs/signoff.csv``.

Engine::

   PASS  lock, placement, size, structure, grid, design, bench, macros, crossings,
         coverage, equiv, parasitics, electrical, slack, corners, lvs, routing,
         gatesim, drc, rtl, exceptions, constrained, clocks, sdc, power, ir
   OPEN  mutants      all: 19 of 30 caught (bar 85%), control: 11 of 20 (bar 70%)
   SIGNOFF OPEN kf_engine (not signed off): 26 passed; open: mutants

Top::

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, gatesim,
         placement, grid, macros, parasitics, electrical, corners, slack, power, rtl,
         lvs, ir, exceptions, clocks, constrained, sdc, routing, drc, goals
   OPEN  mutants      all: 27 of 30 caught (pass), control: 13 of 20 (bar 70%)
   OPEN  levels       kf_engine: build/signoff/kf_engine/report.json says OPEN
   SIGNOFF OPEN kf_top (not signed off): 27 passed; open: mutants, levels

Own checks: scan shift through all 8 engine chains and all 36 chains of the
top, four-state outputs after reset at both levels, flat timing, skew at the
registers, channels, the drop of both levels, cells and the top's floorplan
pass. The engine's final utilization (67.3% against 66% within 1 point)
fails and is listed.

========================  ==============  ==============  ==============
Figure                    Limit           kf_engine       kf_top
========================  ==============  ==============  ==============
Setup slack, SS           0               +29.3 ps        +16.0 ps
Hold slack                0               +7.3 ps         +6.0 ps
Static IR drop            1.0% / 2.0%     0.92% (VSS)     1.20% (VSS)
Drop of both levels       3%              1.75% (VDD), 1.73% (VSS)
Flat timing, func SS/FF   0               setup +5.9 ps, hold +3.3 ps
Flat timing, shift        0               hold +3.3 ps, removal +14.8 ps
Register skew, flat SS    89.1 ps         48.6 ps
Engine channels           10 um           10.0 um
SLVT share                35%             21.8%           10.2%
Banned families           8% of cells     0.97%           0.19%
Power, workload                           87.0 mW         436.2 mW
Wire length                               411,288 um      775,802 um
Coverage, lines/branches  90% / 90%       99.5% / 94.8%   99.7% / 96.6%
========================  ==============  ==============  ==============

The top's power includes the engines' 87 mW each from the engine's own run.
Paths through the SRAMs and regfiles, the power and the drop are estimates,
because the kit gives those macros typical views only and the specification
gives their 4 mW.

Still open: the mutation bars of both levels (and so the levels check of the
top), and the engine's utilization. The layout picture is that of R10, whose
layout this run rebuilt unchanged.
