L04: sign-off of the two-lane levels
====================================

``make signoff-lanes2 SIGNOFF_FLAGS=--record`` ran in the working tree at
commit b0d79c7, with the two-lane cases of commit 341872e. It rebuilt the
views of both levels, whose final DEFs kept the checksums of the flow runs
(63e9a9d9 engine, 7b7a7052 top; the engine's also from a clean clone in CI),
and ran the two sign-offs one after the other on four cores.

The engine's run took about 40 minutes::

   PASS  slack        36 of 36 items passed, 815 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS kf_engine_lanes2: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   figures: bench_event_cycles=504 bench_update_lanes=2 synth_cells=91706
     die_area_um2=27716 power_mw=117.76 setup_slack_ns=0.015186
     hold_slack_ns=0.008502

The top's run took about 105 minutes, most of it in its DRC deck (331 of the
die's 1,653 windows) and its mutants::

   PASS  slack        45 of 45 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 2097 s
   PASS  mutants      2 of 2 items passed, 4888 s
   SIGNOFF PASS kf_top_lanes2: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   figures: bench_event_cycles=504 synth_cells=69951 die_area_um2=1.6001e+05
     power_mw=554.46 setup_slack_ns=0.024325 hold_slack_ns=0.00776
     lane_event_cycles=1008

Its goals read 434,720 cells in all levels and 113,860 um2 of macros, and its
levels check found the engine's run PASS. Its drop is 1.34% on VDD and 1.12%
on VSS against 1.8%.

An earlier pass of the same runs without ``--record`` was stopped: the
engine's run failed only its record check, which needs a row in
``runs/signoff.csv``, and the top's run then could not pass its levels check.

Own checks
----------

The derivative's own checks ran on the same databases, first by hand while
the top's sign-off was running and then as the end of ``make signoff-lanes2``,
with the same results:

=====================================  ===================================
Check                                  Result
=====================================  ===================================
Scan shift, engine                     8 of 8 chains
Scan shift, top with the engines       36 of 36 chains
Four-state after reset                 10 of 10
Flat timing, func SS setup             +7.8 ps
Flat timing, func FF hold              +6.5 ps
Flat timing, shift SS hold             -3.6 ps, listed
Flat timing, shift FF hold             +1.5 ps
Flat register skew, SS / FF            91.4 ps, listed / 56.4 ps
Engine channels                        10.0 um
SLVT share                             33.2% engine, 14.2% top
Banned cells                           0 engine, 0 top
Final utilization, engine              66.9%
Drop of both levels together           2.13% VDD, 2.04% VSS
=====================================  ===================================

Two misses are listed in ``signoff/pending``. Flat hold in shift mode at SS
is -3.6 ps from ``rst_n`` to ``u_core_reset_to_axi.first_stage``, the
test-mode path into the AXI domain's reset synchronizer, which the top's own
sign-off meets; its cause was not traced. Flat register skew at SS is
91.4 ps against the project's rule of 89.1 ps, and its latest sink is the
collector's finish flag, whose clock takes two delay buffers (L03).

CI
--

``.ci/run`` on a clean clone of f52728b, with an empty HOME and the top's
sign-off running beside it, took 31 minutes (1,858 s) and passed. Both chains
ran side by side: the release's function checks, flow, slack, scan, early and
equivalence checks, and the same for the derivative. Two earlier CI runs
failed and were fixed: the derivative's function checks ran before the kit
was written, and its floorplan check ran before its placement in the parallel
make.
