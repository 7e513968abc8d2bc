M07: the two-lane top with the engines in turn, signed off
==========================================================

Every run below is of commit 5c3995e, whose tree the main build folder
rebuilt from an empty folder on a new machine: ``make kit``, then ``make
handoff-lanes2 THREADS=8``, ``make handoff-lp THREADS=4`` and ``make
handoff-release THREADS=3`` side by side. All six levels reached GDS and
their views within 14 minutes. The two-lane engine's synthesis gave 94,906
cells, as in run M03, and the two-lane top's routed repair read +42.7 ps of
setup at SS and +8.6 ps of hold at FF, as in run M05.

Two-lane engine's release run
-----------------------------

``signoff run signoff/kf_engine_lanes2.toml -j 4 --release`` on the main
build, 47 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 960 s
   PASS  power        3 of 3 items passed, 1794 s
   PASS  ir           2 of 2 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2746 s
   PASS  mutants      2 of 2 items passed, 2826 s
           note: survivor 27 (all): rtl/engine/kf_result.sv:126: u_issue.rst_n stuck at 1 in '!rst_n', in the logic of u_result.g_entry[1].u_gate.reset
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_event_cycles=504 bench_update_lanes=2 bench_cycles=7091 synth_cells=94906 die_area_um2=30158 core_area_um2=30025 cell_area_um2=18420 wire_length_um=6.8127e+05 power_mw=120.33 period_ns=0.8911 setup_slack_ns=0.037916 hold_slack_ns=0.007682 timed_endpoints=83370 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kf_engine_lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report is a release report (``release`` true), and every figure equals
run M03's row of ``runs/signoff.csv``: +37.9 ps of setup at SS, +7.7 ps of
hold at FF, 120.33 mW, a drop of 1.03% (limit 1.2%), utilization 66.5%,
mutants 96.7% of all and 100% of control, and 99.5% of lines and 94.9% of
branches. The engines are taken in turn by the top's RTL, so the engine's
database does not change with it.

Two-lane top's whole run
------------------------

``signoff run signoff/kf_top_lanes2.toml -j 4 --record`` on the main build,
after the engine's release run had written its report there, 98 minutes.
Every check passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1164 s
   PASS  power        4 of 4 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 2347 s
   PASS  routing      6 of 6 items passed, 2903 s
   PASS  mutants      2 of 2 items passed, 5104 s
   PASS  drc          3 of 3 items passed, 5834 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_event_cycles=504 bench_update_lanes=2 bench_cycles=11714 synth_cells=75478 die_area_um2=1.7246e+05 core_area_um2=1.7215e+05 cell_area_um2=15513 wire_length_um=8.5649e+05 power_mw=564.35 period_ns=0.8911 setup_slack_ns=0.05111 hold_slack_ns=0.008531 timed_endpoints=90536 exceptions=11 excepted_endpoints=202 max_delays_ns=2.6736 lane_event_cycles=1008
   SIGNOFF PASS kf_top_lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============================  ===============================
Figure                      Run M03 (71851f2)                This run (5c3995e)
==========================  ===============================  ===============================
Setup at SS / hold at FF    +42.4 / +8.8 ps                  +51.1 / +8.5 ps
Power, workload at TT       566.98 mW                        564.35 mW
Drop at the top             -                                1.29% (limit 1.8%)
Synthesized cells           75,192                           75,478
Cell area                   15,723.7 um2                     15,513.1 um2
Utilization                 -                                80.9%
Mutants, all / control      -                                90% / 85% (27 of 30, 17 of 20)
Lines / branches            -                                99.7% / 96.9%
==========================  ===============================  ===============================

Run M03's top came before the engines were taken in turn, and a dash marks
a figure that its record does not give. The figures went
to ``runs/signoff.csv``. The surviving mutants are 6, 11 and 22 of the draw
(a reset term of a result entry's gate, a state status clear and the result
reset synchronizer's first stage) and 94, 103 and 104 of control.

The routed top, without its supply straps:

.. image:: img/m07_top_lanes2_route.png
   :width: 640

Own checks of the two-lane pair
-------------------------------

On the same databases, ``make -k lanes2-scan-check-engine
lanes2-scan-check-top lanes2-xcheck`` and ``make -k lanes2-own-flat-timing
lanes2-own-skew lanes2-own-channels lanes2-own-cells
lanes2-own-utilization``, four threads, all passed:

.. code-block:: text

   func   ss     setup            5.1  u_engine3/u_lane0.gain1_p01_high_12[0]$_DFF_P_/QN -> u_engine3/u_lane0.gain1_p01_13[47]$_DFF_P_/D
   func   ff     hold             8.6  u_bary0.sums_1[6][32]$_DFF_P_/QN -> u_bary0.sums_1[6][35]$_DFF_P_/SI
   shift  ss     hold            23.5  g_result_spine[0].u_result_spine.data_out[114]$_DFF_P_/QN -> u_collect.g_context[11].finished_mask[2]$_SDFFE_PP0P_/SI
   shift  ff     hold             8.6  u_bary0.sums_1[6][32]$_DFF_P_/QN -> u_bary0.sums_1[6][35]$_DFF_P_/SI
   PASS: flat timing
   PASS: core_clk skew at the registers in func_ss is 53.3 ps (limit 89.1 ps)
   PASS: core_clk skew at the registers in func_ff is 38.2 ps (limit 89.1 ps)
   PASS: SLVT share 32.9% against 35%
   PASS: SLVT share 12.2% against 35%
   PASS: final utilization 66.5% against 66% within 1 point

Scan shift passed through all 36 chains of the top and 8 of the engine, and
the four-state check through 10 runs. Channels (10.0 um side by side, 47.5
um one above the other), banned cells and both floorplans passed too.

The drop of both levels together, which reads both sign-off reports, passed
after the top's run (``make lanes2-own-ir``):

.. code-block:: text

   PASS: VDD drops 2.162 % in all, 1.027 % in the engine and 1.135 % at the top at u_engine3 (limit 3 %)
   PASS: VSS drops 2.017 % in all, 0.731 % in the engine and 1.286 % at the top at u_engine0 (limit 3 %)
   PASS: IR drop of both levels

With it, every own check of the two-lane pair has passed on these
databases. ``make lanes2-own-bad-inputs`` then showed each of them failing on
a bad input (11 of 11), among them flat timing with a 450 ps core clock and
the drop without the top's report.

Tool row tried again
--------------------

``make lp-own-flat-timing CHECK_THREADS=4`` on the rebuilt power pair, with
the layout tool at version 0.25.0:

.. code-block:: text

   kf_top_lp_flat_timing is listed, so setup slacks down to -2.5 ps pass
   func   ss     setup           -2.5  u_engine3/u_lane0.gain1_p01_high_12[3]$_DFF_P_/QN -> u_engine3/u_lane0.gain1_p01_13[47]$_DFF_P_/D
   func   ff     hold             9.9  u_engine0/u_issue.g_cache[11].entry[191]$_DFF_P_/QN -> u_engine0/u_issue.g_cache[11].entry[177]$_DFF_P_/SI
   shift  ss     hold            27.8  u_engine0/u_result.g_entry[9].entry[113]$_DFF_P_/QN -> u_engine0/u_result.g_entry[9].entry[103]$_DFF_P_/SI
   PASS: flat timing

The same -2.5 ps on the same path in ``u_engine3`` as in runs M04 and M06,
so the row ``kf_top_lp_flat_timing`` stands.

Release pair's own checks and release runs
------------------------------------------

On the same rebuilt databases, the scan, four-state and own checks of the
release and power pairs but the drop (which reads the sign-off reports, and
the power pair's flat timing above) passed with run M06's figures: scan
shift through 8 and 36 chains and the four-state check through 10 runs in
both builds, release flat timing of +19.3 ps setup at SS and +8.5 ps hold at
FF with a flat skew of 57.1 ps, the power pair's flat skew of 88.9 ps, and
channels, cells and utilization.

``signoff run signoff/kf_engine.toml -j 4 --release`` on the main build, 25
minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 506 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1515 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_event_cycles=1008 bench_update_lanes=1 bench_cycles=13624 synth_cells=58847 die_area_um2=20176 core_area_um2=20068 cell_area_um2=11582 wire_length_um=4.1433e+05 power_mw=95.335 period_ns=0.8911 setup_slack_ns=0.029267 hold_slack_ns=0.009098 timed_endpoints=58500 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run M03's recorded row: +29.3 ps of setup, +9.1 ps of
hold, 95.34 mW, a drop of 0.96%, mutants 93.3% / 100% and coverage 99.5% /
95.7%.

``signoff run signoff/kf_top.toml -j 4 --release`` on the main build, after
the engine's release run, 76 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  slack        45 of 45 items passed, 1567 s
   PASS  mutants      2 of 2 items passed, 4464 s
   PASS  drc          3 of 3 items passed, 4551 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_event_cycles=1008 bench_update_lanes=1 bench_cycles=21057 synth_cells=75417 die_area_um2=1.233e+05 core_area_um2=1.2303e+05 cell_area_um2=16295 wire_length_um=8.1579e+05 power_mw=471.9 period_ns=0.8911 setup_slack_ns=0.038831 hold_slack_ns=0.007841 timed_endpoints=90536 exceptions=11 excepted_endpoints=202 max_delays_ns=2.6736 lane_event_cycles=1008
   SIGNOFF PASS kf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal run M06's recorded row (+38.8 / +7.8 ps, 471.90 mW, 75,417
cells), with the same surviving mutants. The release pair's drop then passed
again (``make release-own-ir``):

.. code-block:: text

   PASS: VDD drops 1.764 % in all, 0.784 % in the engine and 0.980 % at the top at u_engine3 (limit 3 %)
   PASS: VSS drops 2.150 % in all, 0.962 % in the engine and 1.188 % at the top at u_engine3 (limit 3 %)

``signoff run signoff/kf_engine_lp.toml -j 4 --release`` on the main build,
40 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 740 s
   PASS  ir           2 of 2 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  mutants      2 of 2 items passed, 2386 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_event_cycles=504 bench_update_lanes=2 bench_cycles=7091 synth_cells=93279 die_area_um2=29577 core_area_um2=29446 cell_area_um2=18019 wire_length_um=7.0981e+05 power_mw=118.63 period_ns=0.8911 setup_slack_ns=0.021635 hold_slack_ns=0.009742 timed_endpoints=83730 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kf_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run M04's recorded row (+21.6 / +9.7 ps, 118.63 mW).

Not run
-------

No release run (``signoff run --release``) of the two-lane top, whose
recorded figures this run wrote, nor of the power top: at 98 and about 150
minutes, neither fitted after the other runs. The power pair's drop check,
which reads the power top's report, did not run again on the rebuilt
databases.
