P08: release 1.2
================

Release 1.2 is commit cf28d8a, the power-recovery build of run P07 with an
empty pending list. A clean clone of it, with an empty build folder, ran
``make kit`` and ``make signoff-lp SIGNOFF_FLAGS=--record THREADS=10``, which
built both levels with their views and GDS, ran the sign-off of
``kf_engine_lp`` and then of ``kf_top_lp`` on four cores each, and then every
own check of the build. Both levels ended as in run P07: final DEFs 7ef86b66
(engine) and 44b7d072 (top). The run took from 14:44 to 18:07 UTC: the
engine's sign-off 47 minutes and the top's 2 hours 23 minutes, with other
work beside them::

   SIGNOFF PASS kf_engine_lp: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   figures: bench_event_cycles=504 synth_cells=89895 die_area_um2=27716
     cell_area_um2=16434 power_mw=113.3 setup_slack_ns=0.014507
     hold_slack_ns=0.009685

   PASS  mutants      2 of 2 items passed, 7559 s
   PASS  drc          3 of 3 items passed, 8588 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kf_top_lp: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   figures: bench_event_cycles=504 synth_cells=67534 die_area_um2=1.6001e+05
     cell_area_um2=14920 power_mw=542.02 setup_slack_ns=0.037642
     hold_slack_ns=0.011499 lane_event_cycles=1008

The engine caught 28 of 30 mutants (20 of 20 control) and covered 99.5% of
its lines and 94.5% of its branches; the top caught 26 of 30 (15 of 20
control) and covered 99.7% and 96.2%. The drop reads 0.79% on VDD and 0.96%
on VSS in the engine against 1.2%, and 1.29% and 1.12% at the top against
1.8%. The goals read 424,820 cells in all levels and a top die of 160,010
um2. The recorded figures are the build's first rows in ``runs/signoff.csv``.

Own checks
----------

=====================================  ===================================
Check                                  Result
=====================================  ===================================
Scan shift, engine                     8 of 8 chains
Scan shift, top with the engines       36 of 36 chains
Four-state after reset                 10 of 10
Flat timing, func SS setup             +10.3 ps (floor +5.7)
Flat timing, func FF hold              +10.0 ps (floor +5.9)
Flat timing, func SS recovery          +214.2 ps
Flat register skew, SS / FF            74.2 / 49.7 ps (limit 89.1)
Engine channels                        pass
SLVT share                             25.2% engine, 12.9% top
Banned cells                           0 engine, 0 top
Final utilization, engine              65.1%
Drop of both levels together           2.08% VDD, 1.99% VSS
Top's copy of the release top          pass
=====================================  ===================================

Every own check passes, with the figures of run P07.

Release runs
------------

``signoff run --release`` runs for each level in the same clone, one at a
time, each with its own output folder. The engine's ran from 18:12 to 18:59
UTC, after the recorded run, and compared its figures with the rows that the
recorded run had written::

   PASS  mutants      2 of 2 items passed, 2809 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kf_engine_lp: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The top's release run has not run yet, so release 1.2 is not made. It needs
the clone of cf28d8a with these rows of ``runs/signoff.csv``, rebuilt with
``make handoff-lp``, which gives the same databases.

Pictures
--------

The final DEFs are those of run P07, whose pictures show them
(``runs/img/p07_engine_route.png`` and ``runs/img/p07_top_route.png``).
