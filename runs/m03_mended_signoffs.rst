M03: first whole sign-offs of the mended levels
===============================================

The mended levels of run M02 (release 1.0's design) and of run M01 (the two-lane
derivative) went to whole sign-off one level at a time, with ``--record``, each
in a clean clone with the level's databases copied in and found up to date by
their content hashes. This run also gives the power-recovery build's flat
timing and the tests that catch two mutation-check survivors.

Sign-off results
----------------

====================  =======  ===============  ==============  ==========  ============
Level                 Commit   Verdict          Setup SS /      Power (TT)  Drop VDD /
                                                hold FF (ps)                VSS
====================  =======  ===============  ==============  ==========  ============
``kf_engine_lanes2``  800ccd3  PASS, 28 checks  +37.9 / +7.7    120.33 mW   1.03 / 0.73%
``kf_engine``         2762de5  PASS, 28 checks  +29.3 / +9.1    95.34 mW    0.78 / 0.96%
``kf_top``            71851f2  PASS, 29 checks  +53.4 / +8.5    472.28 mW   1.09 / 1.19%
``kf_top_lanes2``     71851f2  PASS, 29 checks  +42.4 / +8.8    566.98 mW   see below
====================  =======  ===============  ==============  ==========  ============

The drop limits are 1.0% inside an engine and 2.0% at the top for release
1.0's design, and 1.2% inside an engine for the derivative. Mutants caught
(all / control) and coverage (lines / branches): ``kf_engine`` 93% / 100% and
99.5% / 95.7%, ``kf_top`` 90% / 85% and 99.7% / 97.0%, ``kf_engine_lanes2``
97% / 100% and 99.5% / 94.9%. The top's run at 71851f2 holds the two new
bench cases below. It counts 308,921 cells in all levels.

Lines of the top's report:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 174 s
   PASS  bench        15 of 15 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 721 s
   PASS  slack        45 of 45 items passed, 745 s
   PASS  power        4 of 4 items passed, 1631 s
   PASS  ir           2 of 2 items passed, 2264 s
   PASS  mutants      2 of 2 items passed, 4630 s
   PASS  drc          3 of 3 items passed, 4876 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two faults of the sign-off configurations showed first and were mended
before the runs above:

- The two-lane engine's first run (at fa34c90) failed ``structure`` on the
  constant output ``error[3]``. The mended engine ties its result-overflow
  bit to 0, since a layer 35 word issues only while its result has a free
  buffer entry. The engines' configurations now allow it as a constant
  output (800ccd3).
- Release 1.0's first top run (at 2762de5) failed ``crossings``: the engine's
  view gives ``error[3]`` no timing arc, so the check took it as an
  asynchronous input into ``u_regs.engine_error_sample``. The tops'
  configurations list it as a static crossing (71851f2). ``signoff run --only
  crossings`` then passed (10 of 10 items), and the top's whole run was
  started again.

The two-lane top's whole run was stopped after its engine passed, so that
release 1.0's pair could run first. It ran again afterwards in the clone of
71851f2, where both two-lane levels were first rebuilt from synthesis on the
moved settings to the same final DEFs (4aaf7351, 8f14f76e), and passed. The
derivative's own checks that read both sign-offs (the drop of both levels)
were still running when this record was written. ``kf_engine_lp`` and
``kf_top_lp`` have no whole sign-off yet.

Own checks
----------

Every own check of release 1.0's design passed on the signed-off pair, in the
clone of 71851f2 (``make release-scan-check-engine release-scan-check-top
release-xcheck release-own-checks``):

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Scan shift                            8 of 8 engine chains, 36 of 36 top chains
Four-state outputs after reset        10 of 10
Flat timing, func and shift           setup +19.3 ps at SS, hold +9.0 ps at FF
Flat skew, core clock                 48.9 ps at SS, 32.3 ps at FF (limit 89.1)
Channels                              10.000 um side by side, 47.520 um spine
Drop, VDD                             0.78% engine, 1.09% top, 1.76% in all
Drop, VSS                             0.96% engine, 1.19% top, 2.15% in all
SLVT share, banned cells              23.8% engine, 17.3% top, none banned
Utilization and floorplan             65.3% engine, floorplans pass
====================================  ==========================================

``make release-own-bad-inputs`` showed each of these checks failing on a bad
input (11 of 11).

Flat timing of the other builds (``make lanes2-own-flat-timing`` and ``make
lp-own-flat-timing`` on the tree of 2762de5):

===================  ===============  ===============  ==========================
Build                Setup SS         Hold FF          Floors
===================  ===============  ===============  ==========================
two-lane             +5.1 ps          +8.9 ps          0 ps (passes)
power-recovery       -2.5 ps          +2.5 ps (shift)  +5.7 / +5.9 ps (fails both)
===================  ===============  ===============  ==========================

The two-lane flat skew is 67.2 ps at SS (limit 89.1 ps). In both builds the
worst setup path is the same carry chain inside ``u_engine3``
(``u_lane0.gain1_p01_high_12`` to ``u_lane0.gain1_p01_13[47]``). Timed alone,
the power build's engine gives that path +58.0 ps, and its flat reading is
-2.5 ps. The clock paths account for none of the difference: the effective
skew after reconvergence credit is 31 ps in both. The data path reads 751.5
ps alone and 812.2 ps flat, and the extra 60 ps sit on four full-adder carry
outputs, whose table delays (24.5 ps on ``_130279_``'s A to CON arc) are the
same in both sessions. The extra delay comes from the timer's model of
inputs that carry one signal and switch together: with that model turned off
in the flat session, the path reads +85.9 ps and the worst setup +3.5 ps. The
three inputs of ``_130279_`` arrive with the same slews and the same relative
times in both sessions (all 303.7 ps later in the flat one), so why the model
adds delay on these carries in the flat design and not in the engine timed
alone was not found.

The power build's shift-mode hold miss at FF is on
``u_axi_cdc.core_address[8]`` to ``u_regs.access_address[8]``, a path that
scan shift times between the AXI and core trees. The shift stage repairs it
on placement estimates, and the routed repair works in functional mode only.

In a clean build (CI on 2762de5) the power build's top reads +3.5 ps of setup
in the flow, not the +0.7 ps of run M01: that top had been placed against an
earlier write of the engine's views.

Surviving mutants
-----------------

Two survivors of the top's mutation check now fail a bench run, each applied
by hand to a copy of the RTL:

- The timer of tag 15 in ``kf_collect`` never counting (``kf_top`` and
  ``kf_top_lanes2``). No case had an event of tag 15 that only its timer
  could read out. The new case ``timeout_tags``, run with ``timeout_order``,
  sends 17 short events over every tag, each read out by its own timer, and
  fails on the mutant with "event with tag 15 (first word at cycle 31319)
  left at cycle 33343, 1024 cycles after its latest readout at 32319".
- Bit 28 of row 2 of engine 2's state delay stuck at 0 (``kf_top_lp``). No
  case carried a predicted slope variance above 2^16 often. The new case
  ``large_noise``, run with ``directed,drops``, draws process noise and
  initial slope variances from 2^16 to 2^30, and fails on the mutant with
  "result 6 at cycle 1133 differs (field expected/actual): y_slope
  1764/1759".

With both, ``signoff run --only lock,design,bench,mutants`` caught 27 of 30
mutants (90%) at ``kf_top`` and at ``kf_top_lp``, against 26 of 30 in CI
before. The survivors left have no legal test at the top:

- the reset term of a result entry's clock gate: entries have no reset value,
  and an entry is read only after a push has written it;
- status slots 16 to 31 of each ring and id table entries of slot 19: the
  top drives bit 4 of the slot as 0, so it never reaches them (the engine
  bench does);
- the result reset synchronizer's first stage stuck at 1: it differs only
  for a core reset shorter than two cycles during a readout, and the
  interface asks for at least 32;
- the AXI write address taken one edge early: a compliant master holds
  ``AWADDR`` until the handshake.

Not run here: the whole sign-off of ``kf_engine_lp`` and ``kf_top_lp``, the
drop of both levels of the two-lane and power-recovery builds, and
``--release`` on any mended level.
