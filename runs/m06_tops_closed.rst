M06: the tops with the engines taken in turn, signed off and closed
===================================================================

Release top's whole run
-----------------------

``signoff run signoff/kf_top.toml -j 4 --record`` ran on the main build at
270810e, after the engine's whole run had written its report there (run M05).
The top's database is the one of run M05, laid out with five threads a stage
up to the routed repair and four for the final stage. Every check passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2210 s
   PASS  rtl          7 of 7 items passed, 2584 s
   PASS  routing      6 of 6 items passed, 2662 s
   PASS  gatesim      22 of 22 items passed, 2882 s
   PASS  mutants      2 of 2 items passed, 5265 s
   PASS  drc          3 of 3 items passed, 5640 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============================  ===============================
Figure                      ``kf_top``, run M04 (f3807c9)    ``kf_top``, this run (270810e)
==========================  ===============================  ===============================
Setup at SS / hold at FF    +53.4 / +8.5 ps                  +38.8 / +7.8 ps
Power, workload at TT       472.28 mW                        471.90 mW
Drop, VDD / VSS             0.98% / 1.19%                    1.09% / 1.19% (limit 2%)
Synthesized cells           75,165                           75,417
Cell area                   16,452 um2                       16,295 um2
Mutants, all / control      90% / 85%                        90% / 85% (27 of 30, 17 of 20)
Lines / branches            99.7% / 97.0% (run M03)          99.7% / 97.0%
==========================  ===============================  ===============================

The figures went to ``runs/signoff.csv``. The mutants that survive are 6, 13
and 22 of the draw (a reset term of a result entry's gate, a state status
clear and the result reset synchronizer's first stage) and three of control.

Every own check of the release pair then passed on the same databases
(``make -k release-scan-check-engine release-scan-check-top release-xcheck
release-own-checks``, four threads):

.. code-block:: text

   func   ss     setup           19.3  u_engine3/u_lane0.weight_11[2]$_DFF_P_/QN -> u_engine3/u_lane0.nis_low_12[25]$_DFF_P_/D
   func   ff     hold             8.5  u_regs.g_variance[51].entry[7]$_SDFFE_PP0P_/QN -> u_regs.g_variance[15].entry[6]$_SDFFE_PP0P_/SI
   PASS: core_clk skew at the registers in func_ss is 57.1 ps (limit 89.1 ps)
   PASS: VDD drops 1.764 % in all, 0.784 % in the engine and 0.980 % at the top at u_engine3 (limit 3 %)
   PASS: VSS drops 2.150 % in all, 0.962 % in the engine and 1.188 % at the top at u_engine3 (limit 3 %)
   PASS: final utilization 65.3% against 66% within 1 point

Scan shift passed through all 36 chains of the top and 8 of the engine, and
the four-state check through 10 runs. Channels, banned cells and both
floorplans passed too.

Power top closed on routed wires
--------------------------------

The power top's routed repair had left the squarer's carry chain into
``u_layer.par_spacing_sq[28..31]`` at -1.5 to -6.5 ps of setup at SS (run
M05). The launching partial square (``u_layer.square_middle[0]``) is clocked
at 606.7 ps and the four capture registers at 556.5 ps, and the chain is all
SLVT full adders already. The four registers feed only the spine's registers,
with over 600 ps to spare at SS, and their inputs kept 23 to 41 ps of hold at
FF. Clocking all 32 bits two buffers late at the tree had scattered the
placement (run M05, -101.6 ps), so the routed repair now takes a list of
registers whose clocks it delays by whole buffers beside each clock pin,
ahead of its own repairs, and the power top lists those four bits (bebd88f).
The change of the backend settings reran the top from its tree, and the
stages up to the routed repair repeated their figures exactly (-11.9 ps setup
at SS, +5.6 ps hold at FF before the repair).

=====================  ==================  ==================
Routed repair          Before (run M05)    After (bebd88f)
=====================  ==================  ==================
Setup at SS            -6.5 ps (3 ends)    +11.4 ps
Setup TNS at SS        -11.4 ps            0.0
Hold at FF             +12.4 ps            +12.4 ps
Cells changed          -                   931
Router violations      0                   0
=====================  ==================  ==================

The shift-mode hold stage after it kept +12.4 ps at FF and +28.8 ps at SS.
Sign-off's slack check alone on the final DEF (``--only slack``) read +27.9
ps of setup and +12.2 ps of hold. The other levels list no register, and
their routed repairs came out the same: the two-lane engine's final DEF kept
its checksum, and the two-lane top kept its figures (+42.7 / +8.6 ps), though
its final DEF differs from the one that the main build held before, whose
origin was not traced.

The routed layout of the power top after the change:

.. image:: img/m06_top_lp_route.png
   :width: 640

The power pair's own checks on these databases, all but the drop, which
reads the engine's sign-off report:

.. code-block:: text

   func   ss     setup           -2.5  u_engine3/u_lane0.gain1_p01_high_12[3]$_DFF_P_/QN -> u_engine3/u_lane0.gain1_p01_13[47]$_DFF_P_/D
   setup in func at ss is listed as kf_top_lp_flat_timing down to -2.5 ps
   func   ff     hold             9.9  u_engine0/u_issue.g_cache[11].entry[191]$_DFF_P_/QN -> u_engine0/u_issue.g_cache[11].entry[177]$_DFF_P_/SI
   PASS: core_clk skew at the registers in func_ss is 88.9 ps (limit 89.1 ps)
   PASS: core_clk skew at the registers in func_ff is 47.2 ps (limit 89.1 ps)
   FAIL: build/signoff/kf_engine_lp/report.json is missing

Flat skew at SS rose to 88.9 ps, 0.2 ps inside the project's limit, since
the four delayed registers are now the die's latest (623.9 ps, 21 ps after
the next). Scan shift (36 chains of the top, 8 of the engine), the
four-state check, channels, cells, utilization and the floorplans passed.

Power build's whole runs
------------------------

The power engine's whole run (``signoff run signoff/kf_engine_lp.toml -j 4
--record``, main build, at bebd88f, beside CI) gave SIGNOFF PASS
``kf_engine_lp`` with 28 checks. Its database is that of run M04, and every
recorded figure came out as before, so ``runs/signoff.csv`` did not change:
+21.6 ps of setup at SS, +9.7 ps of hold at FF, 118.63 mW, a drop of 0.79% on
VDD and 0.96% on VSS (limit 1.2%), mutants 93% of all and 100% of control,
and coverage of 99.5% of lines and 95.0% of branches.

CI
--

``.ci/run`` on a clean clone of 11012ba, with three threads a stage and an
empty home folder, passed in 2,814 s beside the power engine's whole run. The
power top's routed repair there read +11.4 ps of setup and +12.4 ps of hold,
and the routed repair's DEF of each of the six levels equals the main
build's, whose stages ran with three to eight threads:

.. code-block:: text

   PASS: kf_top_lp route_repair hold 12.4
   PASS: kf_top_lp route_repair setup 11.4
   PASS: kf_top_lp route_shift hold 12.4
   ci 2814.23 s 5651920 KB

Power top's whole run
---------------------

``signoff run signoff/kf_top_lp.toml -j 4 --record`` on the main build, at
af88381's tree (the flow of bebd88f), after the engine's run:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1674 s
   PASS  power        4 of 4 items passed, 1677 s
   PASS  routing      6 of 6 items passed, 4264 s
   PASS  gatesim      24 of 24 items passed, 4298 s
   PASS  mutants      2 of 2 items passed, 7659 s
   PASS  drc          3 of 3 items passed, 8431 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kf_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============================  ===============================
Figure                      Run M04, 2e677c0                 This run, af88381
==========================  ===============================  ===============================
Setup at SS / hold at FF    +22.7 / +7.1 ps                  +27.9 / +12.2 ps
Power, workload at TT       564.35 mW                        565.39 mW
Drop, VDD / VSS             1.10%                            1.09% / 1.10% (limit 1.8%)
Synthesized cells           71,708                           72,496
Cell area                   16,114 um2                       16,265 um2
Mutants, all / control      90% / 80%                        90% / 80% (27 of 30, 16 of 20)
Lines / branches            99.7% / 96.9%                    99.7% / 96.9%
==========================  ===============================  ===============================

The figures went to ``runs/signoff.csv``. The power pair's drop check, which
reads both reports, then passed too (``make lp-own-ir``):

.. code-block:: text

   PASS: VDD drops 1.880 % in all, 0.792 % in the engine and 1.088 % at the top at u_engine3 (limit 3 %)
   PASS: VSS drops 1.876 % in all, 0.956 % in the engine and 0.920 % at the top at u_engine0 (limit 3 %)

With it, every own check of the power pair has passed on these databases,
flat timing with the tool row ``kf_top_lp_flat_timing`` (-2.5 ps on the same
path in ``u_engine3`` as in run M04, with the layout tool still at the same
version).

Not run
-------

The two-lane pair has no whole run with the engines in turn, and no own
check of it ran. No release run (``signoff run --release``) was made of any
mended level. The power figures of the window and whole-run targets were not
measured again.
