P06: the engine's first sign-off, and the RTL check
====================================================

``signoff run signoff/kf_engine_lp.toml -j 4`` ran on the engine of commit
eed160f (final DEF 62e2d35e, SLVT share 34.0%) in 63 minutes, beside the top's
layout runs, and ended in SIGNOFF FAIL with 27 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    ERROR rtl          0 of 1 items passed
    ERROR record       0 of 1 items passed
    figures: ... power_mw=113.92 period_ns=0.8911 setup_slack_ns=0.03686 hold_slack_ns=0.009876

Setup is +36.9 ps at SS and hold +9.9 ps at FF, and the engine draws 52.53 mW
outside its regfiles in the full-rate window (84.3% of release 1.1's 62.33 mW),
113.92 mW in all. Over the whole workload run it draws 108.25 mW, 46.92 mW
outside the regfiles (release 1.1: 117.76 and 56.52 mW), from a power check of
the same layout with the window left out. An earlier run of the layout before
the slew repair failed ``electrical`` on four hold buffers at up to 0.349 ns
of slew against 0.32 ns, which the routed repair now mends (commit 0391be5).

``record`` fails because ``runs/signoff.csv`` has no row for the build yet,
which the release's recorded run writes.

Final layouts of eed160f
------------------------

The top was laid out again on this engine (final DEF 2de6f5b4): +16.3 ps of
setup at SS and +12.8 ps of hold at FF in the flow. Every own check that does
not read a sign-off run passes on the pair:

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift                      8 engine chains and 36 top chains pass
Four-state outputs after reset  10 passed
Flat timing, func SS setup      +16.3 ps
Flat timing, FF hold            +10.2 ps in both modes
Flat register skew              62.2 ps at SS, 33.3 ps at FF (limit 89.1)
Engine channels                 10.0 um side by side, 47.52 um one above the
                                other
SLVT share                      34.0% engine, 13.3% top (limit 35%)
Banned cells                    none
Engine utilization              65.3% (66% within 1 point)
Copy of the top                 differs only by its barycenter units
==============================  =============================================

RTL check
---------

``rtl`` reads the RTL with the open synthesis tool and maps its memories. The
build writes three arrays one element per gated clock: the delay rows
(``kf_delay``), the state unit's status slots and, through ``GATED_INPUTS``,
the queue's input words. Each reads as a memory with several write clocks,
which the mapping leaves as ``$mem_v2``, so the check cannot compare. The same
cell keeps the sign-off's mutant prover from modelling the top (run P03).

Commit c206a87 keeps these registers out of arrays: packed vectors for the
rows and the status slots, and a register of its own for each gated input
word in the build, while the release keeps its array. Both releases' engine
netlists stay bit-identical (MD5 8f54c718 and 21871bac), and the build's
benches pass (engine 9 of 9, top 16 of 16). With it, ``signoff run --only
rtl`` passes on the engine (7 of 7) and on the top (7 of 7, with the packed
rows alone).

With the change the top's mutation check passes (``signoff run --only
mutants``, 1,560 s): the sign-off's prover now models the top and settles all
but four survivors of the draw over all modules.

The change renames the engine's registers, and the engine laid out again came
out differently. The worst paths run through the lanes' gain stages
(``gain_carry[11]`` to ``gain1_innovation_low_12``). Power is that outside
the regfiles in the full-rate window.

.. list-table::
   :header-rows: 1

   * - Engine with c206a87
     - Setup at SS in the flow
     - Hold at FF in the flow
     - Utilization
     - SLVT share
     - Power
   * - As attempt 3 (tree repair on failing paths only)
     - +0.4 ps
     - +9.8 ps
     - 64.6% (flow)
     - 23.4%
     - 51.56 mW
   * - Every cell sized on the tree
     - +1.3 ps
     - +10.2 ps
     - 64.6% (flow)
     - 34.0%
     -
   * - Tree repair on failing paths, repairs aimed 30 ps past the period and
       the routed repair 10 ps
     - +10.3 ps
     - +10.0 ps
     - 65.1% (own check)
     - 25.2%
     - 51.92 mW
   * - Every cell sized on the tree, repairs aimed 30 ps past
     - +16.5 ps
     - +9.9 ps
     - 64.9% (own check, under the band)
     - 28.4%
     - 52.06 mW
   * - Attempt 3 at 068f434, for comparison
     - +28.0 ps
     - +10.2 ps
     - 65.3% (own check)
     - 34.0%
     - 52.53 mW (sign-off)

The first two miss the margin and the band. The third keeps both in the flow,
and draws 51.92 mW (83.3% of P01), but its top, its sign-off and its own
checks were not run before the session's end, so commit 6955880 takes the
change back, and the measured layouts stay those of commit 068f434. The
engine settings of the third row (``setup_margin`` 30 and
``routed_setup_margin`` 10 in ``flow/kf_engine_lp/backend.tcl``) are the
candidate for the change's closure. Both ``rtl`` items and the top's mutants
are listed in ``signoff/pending`` until then.

Not run
-------

The top's whole sign-off did not start, because the engine's report that it
reads had failed and both runs would not fit after the RTL check's fix.
