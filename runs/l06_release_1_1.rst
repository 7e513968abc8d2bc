L06: release 1.1
================

Release 1.1 is commit da0c505. A clean clone of it, with an empty build
folder, ran ``make signoff-lanes2 SIGNOFF_FLAGS=--record THREADS=8``, which
built both derivative levels with their views and GDS, ran the sign-off of
``kf_engine_lanes2`` and then of ``kf_top_lanes2`` on four cores each, and
then every own check of the derivative. Both levels ended as in the flow runs:
final DEFs 63e9a9d9 (engine, as in L04) and 3bee4440 (top, as in L05).

The engine's sign-off took 67 minutes and the top's 158 minutes, longer than
in L04, because the release's rebuild, CI and the engine's release run ran
beside them in turn::

   SIGNOFF PASS kf_engine_lanes2: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   figures: bench_event_cycles=504 synth_cells=91706 die_area_um2=27716
     cell_area_um2=16927 power_mw=117.76 setup_slack_ns=0.015186
     hold_slack_ns=0.008502

   PASS  slack        45 of 45 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 3457 s
   PASS  mutants      2 of 2 items passed, 7292 s
   PASS  drc          3 of 3 items passed, 9526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kf_top_lanes2: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   figures: bench_event_cycles=504 synth_cells=69951 die_area_um2=1.6001e+05
     cell_area_um2=14494 power_mw=554.38 setup_slack_ns=0.017082
     hold_slack_ns=0.008221 lane_event_cycles=1008

The top's worst setup path is the collector's finish flag
(``u_collect.remaining[61]`` to ``u_collect.out_finished``, +17.1 ps at SS),
which two buffers had left at +39.0 ps in L04. Its worst hold is +8.2 ps at FF
(``s_axi_wstrb[3]`` to ``u_axi.request_strobe[3]``). The goals read 434,720
cells in all levels, 113,860 um2 of macros and a die of 160,010 um2, and the
top's drop is 1.34% on VDD and 1.12% on VSS against 1.8%. The recorded figures
replace those of L04 in ``runs/signoff.csv``.

Own checks
----------

=====================================  ===================================
Check                                  Result
=====================================  ===================================
Scan shift, engine                     8 of 8 chains
Scan shift, top with the engines       36 of 36 chains
Four-state after reset                 10 of 10
Flat timing, func SS setup             +5.7 ps
Flat timing, func FF hold              +5.9 ps
Flat timing, shift SS hold             +16.6 ps
Flat timing, shift FF hold             +5.9 ps
Flat register skew, SS / FF            41.1 / 32.0 ps
Engine channels                        10.0 um
SLVT share                             33.2% engine, 12.4% top
Banned cells                           0 engine, 0 top
Final utilization, engine              66.9%
Drop of both levels together           2.13% VDD, 2.04% VSS
=====================================  ===================================

Every own check passes, and ``signoff/pending`` is empty. The five worst flat
hold paths of each mode and corner are those of run L05.

Release 1.0 unchanged
---------------------

The release's levels were rebuilt with the shared clock tree script and
settings of commit a59f661, which redid every stage from the floorplan. Their
final DEFs keep
R14's checksums (3c78d06b engine, 0fc2119a top), ``make equiv`` proves both
routed netlists equal to their source, and ``make own-flat-timing`` passes
with the release's worst shift removal of +13.1 ps at FF.

CI
--

``.ci/run`` on a clean clone of 6c0372a, with an empty HOME and the top's
sign-off running beside it, passed in 43 minutes (2,562 s), against 31 in L04
with the same load. The release's build inputs are those of da0c505.

Release runs
------------

``signoff run --release`` runs for each configuration in the same clone, one
at a time, each with its own output folder. The engine's took 60 minutes::

   SIGNOFF PASS kf_engine_lanes2: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Its record check passed against the figures that this run wrote to
``runs/signoff.csv``. The top's first release run started at the engine's
end, at 05:08 UTC, and was stopped by the end of the session at 07:10 with
every check up to ``routing`` passed and ``mutants`` and ``drc`` still
running, so it gave no verdict.

The top's release run was then started again alone on the machine, in the
same clone with the same build (final DEFs 63e9a9d9 and 3bee4440, checked
before the start), on four cores, from 08:14 to 10:45 UTC (2 hours 31
minutes). Its record check compared against the figures that the recorded
sign-off of this clone wrote to ``runs/signoff.csv``::

   PASS  mutants      2 of 2 items passed, 7280 s
   PASS  drc          3 of 3 items passed, 9043 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=554.38 period_ns=0.8911 setup_slack_ns=0.017082
     hold_slack_ns=0.008221 ...
   SIGNOFF PASS kf_top_lanes2: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults

Both release runs of release 1.1 therefore pass.

Pictures
--------

.. image:: img/l06_engine_route.png
   :width: 480

.. image:: img/l06_top_route.png
   :width: 640

The final layouts of both levels, drawn from the clone's final DEFs by
``make pictures-lanes2``.
