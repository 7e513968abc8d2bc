P07: both levels closed with the RTL check's fix, and their sign-offs
=====================================================================

Commit 34e68f0 puts back the packed delay rows and status slots and the
queue's own gated input registers (review row DR-36), which run P06 had taken
back. This run closes the engine and the top on them, signs both off in the
working tree, and runs every own check on the final pair.

Function and released netlists
------------------------------

With the change, synthesis of the released levels in a scratch build gives
netlists bit-identical to release 1.0's and 1.1's (MD5 8f54c718
``kf_engine``, 9ae8352e ``kf_top``, 21871bac ``kf_engine_lanes2``, e2ac894f
``kf_top_lanes2``). ``signoff run --only lock,design,bench,rtl`` passed the
build's benches cycle-exact (engine 9 of 9, 7,091 cycles; top 16 of 16,
11,714 cycles), and ``rtl`` passed at both levels but for the pending rows
that still named it, which were then taken out (commit a6325f3). The RTL
check notes that 1,499 of 56,470 compare points of the engine, and 7 of
61,278 of the top, rest on 20,000 random cycles rather than a full proof.

Engine
------

The engine took the settings of P06's third row, its repairs aimed 30 ps past
the period and its routed repair 10 ps (commit 2b12051). The layout is that
of P06's trial, final DEF 7ef86b66, and meets every bar in the flow at the
first try:

=============================  ==============  ==================
Engine, commit 2b12051         Bar             Result
=============================  ==============  ==================
Setup at SS in the flow        at least +5.7   +10.3 ps
Hold at FF in the flow         at least +5.9   +10.0 ps
Utilization (own check)        66% within 1    65.1%
SLVT share (own check)         at most 35%     25.2%
Outside the regfiles, window   at most 52.98   51.92 mW (83.3%)
=============================  ==============  ==================

The power is that of the engine's whole sign-off below, split with ``make
power-split-kf_engine_lp``: 113.30 mW in the window, 37.38 mW of it in the
regfiles. Registers draw 15.10 mW, the tree 6.37 mW in 1,214 buffers, repair
buffers 6.16 mW in 7,178 and hold buffers 1.53 mW in 3,824.

Top
---

The top laid out on the new engine missed setup at SS. Each try below was
read at its worst paths and placement, and its cause fixed for the next.

.. list-table::
   :header-rows: 1

   * - Top in the flow
     - After placement
     - After the tree
     - Global routes
     - Final setup at SS
     - Final hold at FF
     - Worst path
   * - 1: as P04, on the new engine
     - -586.4
     - -118.1
     - -32.4
     - -17.6
     - +12.7
     - ``u_layer.row_word0`` to ``square_middle``
   * - 2: squarer region, lost in the scan swap
     - -703.0
     - -142.8
     - -139.9
     - -118.4
     - +13.0
     - the same
   * - 3: squarer region kept through the swap
     - -54.2
     - -68.5
     - -14.8
     - -8.9
     - +12.2
     - ``u_collect.timeout_held`` to ``remaining``
   * - 4: 3 and a region for the timeout copy
     - -142.7
     - -111.0
     - -166.0
     - -166.0
     - +10.8
     - ``u_collect.remaining`` to ``out_finished``
   * - 5: 3 and the timeout copy at its loads
     - -57.9
     - +16.9
     - -12.8
     - -5.5
     - +13.1
     - ``u_layer.row_word0`` to ``square_middle``
   * - 6: 5 and the row register at its loads
     - -70.2
     - +17.2
     - -8.1
     - -6.1
     - +11.5
     - ``u_layer.square_low`` to ``par_spacing_sq``
   * - 7: 6 and the squared spacing one buffer late (kept)
     - -70.2
     - +16.4
     - +27.8
     - +27.4
     - +11.5
     - ``u_layer.square_low`` to ``par_spacing_sq``

Slacks are in ps, setup at SS but for the last but one column.

Try 1
   The layer unit squares the table's spacing field, and the spine carries
   the square to the spacing pins of all four engines. The west and the east
   engines' pins lie 245 um apart, and between them the spine's wire is as
   long wherever its registers sit. In P04's layout the squarer sat under the
   west engines' pins (x 172 to 199 um); here under the east engines' (x 418
   to 437 um), 400 um from the table's output registers in the west strip, so
   that its input wire took seven buffers. The same placement cut the core
   reset's wire into 38 buffers, which missed its recovery check by 586 ps
   after placement; the routed layout met it.
Try 2
   A placement region over the spine channel under the west engines' spacing
   pins (``flow/kf_top_lp/macros_pins.tcl``) held the squarer's registers and
   the spine's spacing bits, but the scan swap makes each scan flop a new
   instance, and the region was empty from then on. The swap now keeps each
   flop in its group (commit a339834); no released level groups a swapped
   flop.
Try 3
   With the region kept, the squarer sat at x 192 to 195 um and the reset met
   its check after placement (+216.6 ps). The worst path then ran from the
   collector's copy of the timeout, which the placer had left beside the
   register block 370 um from the timers that it feeds, through seven
   buffers into the compare.
Try 4
   A second region at the channel's east end for the copy moved the whole
   collector: the remaining masks spread into the east strip and the finish
   flag missed by 166 ps, and the result spine of ``u_engine0`` by 90 ps. Not
   kept.
Try 5
   The flow now moves listed registers to the middle of their data loads after
   placement, with the inverters and buffers that they drive, ahead of the
   repairs (``load_centred_registers``, commit 0ab70a2; none for the
   released levels). The copy moved from x 107 to x 468 um. The worst path
   then ran from the table's row register, beside the table in the corner
   whose clock arrives 76 ps after the squarer's, over 150 um into the
   squarer.
Try 6
   The row register moved to its loads as well (x 18 to x 198 um). The worst
   path was then the squarer's 24-bit carry chain, from a partial square
   clocked at 580 ps to the squared spacing 14 um away at 477 ps (103 ps of
   local skew, 34 ps of it common).
Try 7
   The squared spacing's 32 registers are clocked one buffer late. They feed
   only the spine's registers, with no logic between. The top then kept
   +27.4 ps of setup at SS and +11.5 ps of hold at FF, at 80.6% utilization
   (commit fe52179, final DEF 44b7d072).

Own checks on the final pair
----------------------------

Run on the layouts of commit fe52179 (engine DEF 7ef86b66, top DEF
44b7d072):

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift, engine              8 of 8 chains pass, up to 2,312 flops
Scan shift, top                 36 of 36 chains pass, up to 4,877 flops
Four-state outputs after reset  10 passed, 0 failed
Flat timing, func SS setup      +10.3 ps (inside ``u_engine2``'s lane 0)
Flat timing, FF hold            +10.0 ps in both modes
Flat recovery, SS               +214.2 ps (``rst_n`` to the result reset
                                synchronizer)
Flat register skew              74.2 ps at SS, 49.7 ps at FF (limit 89.1)
Engine channels                 10.0 um side by side, 47.52 um one above the
                                other
SLVT share                      25.2% engine, 12.9% top (limit 35%)
Banned cells                    none at either level
Engine utilization              65.1% (66% within 1 point)
Copy of the top                 differs only by its barycenter units
==============================  =============================================

The final layouts, without supply nets (``make pictures-lp``); the top's
squarer region shows in the spine channel under ``u_engine0``:

.. image:: img/p07_engine_route.png
   :width: 45%

.. image:: img/p07_top_route.png
   :width: 90%

Released builds
---------------

The flow changes above touch stages that the releases run, so both releases
were rebuilt in a clean clone of commit a6325f3, which holds the last change
to the flow and to the shared RTL, with ``build/`` empty: ``make kit``, then
``make top-final`` and ``make lanes2-top-final`` side by side on three
threads each. The four final DEFs are the releases' (MD5 3c78d06b
``kf_engine``, 0fc2119a ``kf_top``, 63e9a9d9 ``kf_engine_lanes2``, 3bee4440
``kf_top_lanes2``), and ``make equiv`` and ``make equiv-lanes2`` pass
(``PASS: kf_engine equals its source``, ``PASS: kf_top equals its source``
for both), in 1,058 s in all.

CI
--

``.ci/run`` ran on a clean clone of commit 8acf46a with an empty HOME, at the
lowest scheduling priority beside the top's sign-off (four jobs), and passed
in 3,228 s (54 minutes; limit 180). Its build chain now runs the top's
mutation check in full, since the prover models the top (``PASS  mutants 2 of
2 items passed, 899 s``), and read the routed levels at +10.3 / +10.0 ps
(engine) and +27.4 / +11.5 ps (top) with no router violations, the figures of the
layouts above.

Engine sign-off
---------------

``signoff run signoff/kf_engine_lp.toml -j 4`` on the engine of commit
2b12051 (final DEF 7ef86b66), in 3,617 s::

    PASS  lvs          7 of 7 items passed, 591 s
    PASS  bench        9 of 9 items passed, 981 s
    PASS  equiv        6 of 6 items passed, 1146 s
    PASS  electrical   13 of 13 items passed, 1931 s
    PASS  slack        36 of 36 items passed, 1938 s
    PASS  power        3 of 3 items passed, 2092 s
    PASS  rtl          7 of 7 items passed, 2151 s
    PASS  drc          3 of 3 items passed, 3454 s
    PASS  mutants      2 of 2 items passed, 3617 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... power_mw=113.3 period_ns=0.8911 setup_slack_ns=0.014507 hold_slack_ns=0.009685
    SIGNOFF OPEN kf_engine_lp (not signed off): 28 passed; open: record

Sign-off reads +14.5 ps of setup and +9.7 ps of hold. ``record`` stays open
under its pending row until the release's recorded run. A first run started
while ``signoff/pending`` still held the engine's ``rtl`` row, which fails a
check that passes ("nothing fails under the pending row"), so it was stopped
and started again once the row was out.

Top sign-off
------------

``signoff run signoff/kf_top_lp.toml -j 4`` on the top of commit fe52179
(final DEF 44b7d072) with the engine's run above, in 10,291 s, the mutation
check and the drawn DRC windows taking most of it::

    PASS  bench        16 of 16 items passed, 969 s
    PASS  lvs          7 of 7 items passed, 1647 s
    PASS  power        4 of 4 items passed, 2094 s
    PASS  rtl          7 of 7 items passed, 2458 s
    PASS  electrical   13 of 13 items passed, 2544 s
    PASS  slack        45 of 45 items passed, 2550 s
    PASS  ir           2 of 2 items passed, 2724 s
    PASS  gatesim      24 of 24 items passed, 3402 s
    PASS  clocks       16 of 16 items passed, 4467 s
    PASS  routing      6 of 6 items passed, 5012 s
    PASS  mutants      2 of 2 items passed, 8180 s
    PASS  drc          3 of 3 items passed, 10291 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail kf_engine: build/signoff/kf_engine_lp/report.json says OPEN [open: listed at the block's level]
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... power_mw=542.02 period_ns=0.8911 setup_slack_ns=0.037642 hold_slack_ns=0.011499
    SIGNOFF OPEN kf_top_lp (not signed off): 28 passed; open: levels, record

Sign-off reads +37.6 ps of setup and +11.5 ps of hold at the top, with the
engines timed by their views. ``levels`` is open only because the engine's
run is open on ``record``; both close with the release's recorded run. The
mutation check, which P03 could not run, passes (with the fix of DR-36). The
drawn DRC windows cover 331 of the die's 1,653.

The core reset (review row DR-33)
   The top holds the reset's buffering through the tree and global-route
   repairs. In the final layout ``rst_n`` runs through eight hold buffers
   and its port buffer, then 15 buffers to the result synchronizer.
   Sign-off's recovery check reads +200.1 ps at SS to the result
   synchronizer and +682.7 ps to the core synchronizer. ``electrical``
   passes at every corner; it reports only each limit's worst pin, and the
   worst slew on the reset's 28 buffer inputs and reset pins, read from the
   sign-off's SS parasitics with the flow's timer, is 52.6 ps against the
   limit of 320 ps. The sign-off's timing checks, as ``signoff help timing``
   lists them, have no crosstalk item, so crosstalk on the reset's wire is
   not judged.

Power against P01
-----------------

Power outside the macros, split with ``make power-split-LEVEL`` from each
sign-off run (window) or from a power check of the same layout with the
window left out (whole run). The whole-run checks first ran from copies of
the two configurations without their ``[power]`` window, outside the
repository. ``make lp-power-whole`` (commit 84e3c9d) writes the same
configurations into the build folder and runs both checks; run again with it,
they gave the same figures (engine 107.80 mW, 46.47 mW outside the regfiles;
top 73.92 mW, 38.16 mW outside the macros):

=======================  =====================  ===========  ===========  ======
Level and span           Release 1.1 (P01)      Target       Build        Of P01
=======================  =====================  ===========  ===========  ======
Engine, window           62.33 mW               52.98 mW     51.92 mW     83.3%
Top, window              63.34 mW               53.84 mW     53.04 mW     83.7%
Engine, whole run        56.52 mW               -            46.47 mW     82.2%
Top, whole run           47.58 mW               -            38.16 mW     80.2%
=======================  =====================  ===========  ===========  ======

In all, the engine draws 113.30 mW in the window and 107.80 mW over the whole
run (release 1.1: 123.60 and 117.76). The top's run counts each engine with
its own run's 113.3 mW and reads 542.02 mW in the window (release 1.1:
570.16). The top's whole-run power check counted no engine power (its engines
read 0 mW), so its whole-run total is given as 73.92 mW for its own cells and
SRAMs plus four times the engine's 107.80 mW, 505.12 mW (release 1.1:
554.38). At the top, registers draw 20.84 mW, the tree 9.56 mW in 1,413
buffers, repair buffers 9.93 mW in 19,253 and hold buffers 1.15 mW in 4,140.

Drop of both levels
-------------------

``make lp-own-ir`` on both sign-off runs: VDD drops 2.082% in all (limit 3%),
0.792% in the engine (share 1.2%) and 1.289% at the top (share 1.8%); VSS
drops 1.986% in all, 0.959% in the engine and 1.117% at the top. ``PASS: IR
drop of both levels``.

Still open
----------

``record`` at both levels and with it the top's ``levels``, which the
release's recorded run in a clean clone closes, and the two ``--release``
runs.
