M04: the power-recovery build's top closed again, and the sign-offs that were left
==================================================================================

This run closes the power-recovery build's top on its two flat timing
misses of run M03, lists the one that the layout tool makes, and gives the
whole sign-offs and own checks that run M03 left open.

Release 1.0's design from a clean checkout
------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
f3807c9, with an empty build folder. It rebuilt both levels from synthesis
and gave:

=============  =======  ===============  ==============  ==========  ============
Level          Commit   Verdict          Setup SS /      Power (TT)  Drop VDD /
                                         hold FF (ps)                VSS
=============  =======  ===============  ==============  ==========  ============
``kf_engine``  f3807c9  PASS, 28 checks  +29.3 / +9.1    95.34 mW    0.78 / 0.96%
``kf_top``     f3807c9  PASS, 29 checks  +53.4 / +8.5    472.28 mW   0.98 / 1.19%
=============  =======  ===============  ==============  ==========  ============

Every recorded figure equals that of run M03, so ``runs/signoff.csv`` did
not change. The rebuilt DEFs' checksums were not taken before the clone was
deleted. Mutants caught (all / control): 93% / 100% at the engine and
90% / 85% at the top. The top counts 308,921 cells in all levels. Lines of
the top's report:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1556 s
   PASS  routing      6 of 6 items passed, 2953 s
   PASS  gatesim      22 of 22 items passed, 3052 s
   PASS  mutants      2 of 2 items passed, 6097 s
   PASS  drc          3 of 3 items passed, 6717 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same target then ran the scan, four-state and own checks, and all passed:
scan shift 8 of 8 and 36 of 36 chains, four-state 10 of 10, flat timing +19.3
ps setup at SS and +9.0 ps hold at FF, flat skew 48.9 ps, channels, the drop
of both levels (1.76% VDD and 2.15% VSS in all, limit 3%), SLVT 23.8% and 17.3%
with no banned cell, and utilization 65.3%.

The power-recovery top
----------------------

Run M03's clean build of ``kf_top_lp`` missed both floors of the build's
flat timing (+5.7 ps of setup, +5.9 ps of hold): -2.5 ps of setup inside
``u_engine3``, +3.5 ps of setup at the top, and +2.5 ps of shift-mode hold at
FF. Two changes of the top mend the last two (19eaf8f):

- The distributor's counts of opened clusters (``u_dist.opened_count``,
  12 registers) are clocked one buffer late. Their next value comes from a
  compare of the stored layer word through 29 cells, whose capture clock
  read 40 ps before its launch clock on routed wires (early and late tree
  delays). The counts feed only their own next values, with 166 ps to spare.
- A new routed stage, ``10_shift`` (b8abbaa), repairs hold in shift mode
  after the functional routed repair, with a margin of 9 ps. Shift mode
  times the paths from the AXI domain into the core domain, since both
  shift clocks come from one tester source. The shift stage pads them on
  placement estimates, and the functional repairs never see them. With the
  counts clocked late, flat timing read the address path into
  ``u_regs.access_address[8]`` at -12.4 ps there. The stage added 49 hold
  buffers and resized 2 cells, and routed them with no violation.

The routed repair's code that legalizes and routes changed cells moved into
``flow/eco_route.tcl``, which both routed stages use. Release 1.0's and the
two-lane build's routed repairs gave the same DEFs after the move
(fb76bed1, 138cf4d6, eb5071a2, 5ef477c3), and the power-recovery engine's
the same 10_repair and final DEFs as run M01 (c5fe9d0a, 4f860d39).

Flow figures of the top at 2e677c0 (final DEF 07e4335a):

======================  ==========  ==========  ==========================
Stage                   Setup, SS   Hold, FF    Changed
======================  ==========  ==========  ==========================
routed repair           +13.1 ps    +10.3 ps    858 cells, 1,683 nets
shift repair (shift)    -           +10.3 ps    51 cells, 98 nets
final                   +13.1 ps    +10.3 ps    104,969 cells with taps
======================  ==========  ==========  ==========================

The shift stage's own summary gives the shift mode's hold, +28.5 ps at SS
and +10.3 ps at FF after the repair, against -12.4 ps at FF before it.

.. image:: img/m04_top_lp_route.png
   :width: 640

Flat timing (``make lp-own-flat-timing``):

======  ======  =====  ==========  ==========================================
Mode    Corner  Check  Slack (ps)  Worst path
======  ======  =====  ==========  ==========================================
func    SS      setup  -2.5        ``u_engine3/u_lane0.gain1_p01_high_12[3]``
                                   to ``u_engine3/u_lane0.gain1_p01_13[47]``
func    SS      hold   +22.0       ``in3_data[56]`` to ``u_bary3.word_0[56]``
func    FF      hold   +9.9        inside ``u_engine3``'s issue cache
shift   FF      hold   +9.9        the same
======  ======  =====  ==========  ==========================================

The setup miss is listed as ``kf_top_lp_flat_timing``, a tool row, and the
check passes with it.

The engines' setup miss in flat timing
--------------------------------------

The four engines are one netlist with one set of parasitics, and in the
flat session the arrival times at the adders' inputs of the missing path
differ only by each engine's clock latency. Yet the path reads differently
in each, and the difference comes and goes with the layout tool's model of
inputs that switch together and with the engine's instance name:

==========================================  ========  ========  ========  ========
Path into ``u_lane0.gain1_p01_13[47]``, ps  engine 0  engine 1  engine 2  engine 3
==========================================  ========  ========  ========  ========
flat, as the check times it                 +55.8     +41.4     +24.9     -2.5
flat, ``u_engine3`` renamed ``u_engine7``   +55.8     +41.4     +24.9     +55.8
flat, without that model                    +85.9     +85.9     +85.9     +85.9
==========================================  ========  ========  ========  ========

The engine timed alone reads +55.8 ps on the path. The model slows the
carry outputs of some of the chain's full adders by 14 to 16 ps each, and in
different adders in each engine. Without the model the worst flat setup is
+13.1 ps, in ``u_bary2``'s reciprocal, over the floor. Since the result
follows the instance's name, and no property of the layout, it is listed as
a tool row (2e677c0). The two-lane build's flat setup (+5.1 ps, floor 0 ps)
is on the same kind of path in ``u_engine3``.

Two tries to give the engine margin there did not converge, and were taken
back before the commits above. Clocking the gain's top bit two buffers late
took that path to +7.7 to +85.7 ps, but the normalized innovation's top bit
(``u_lane0.nis_13[55]``, +69.9 ps in all four engines without the model)
then read 19.3, 5.2, 35.3 and 25.8 ps. Clocking that bit late too gave
-9.0 ps on it in ``u_engine1``, and +12.0 ps with ``u_engine1`` renamed
``u_engine5``; the engine's own setup fell to +9.0 ps and the top's to +0.4
ps.

Power-recovery build's sign-off
-------------------------------

One ``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean
clone of 2e677c0, with both levels' build folders copied in from the tree
that built them. The flow found every layout stage up to date by its content
hashes; synthesis and the views ran again, and both final DEFs stayed the
same (4f860d39, 07e4335a).

==================  =======  ===============  ==============  ==========  ==========
Level               Commit   Verdict          Setup SS /      Power (TT)  Drop
                                              hold FF (ps)
==================  =======  ===============  ==============  ==========  ==========
``kf_engine_lp``    2e677c0  PASS, 28 checks  +21.6 / +9.7    118.63 mW   0.96%
``kf_top_lp``       2e677c0  PASS, 29 checks  +22.7 / +7.1    564.35 mW   1.10%
==================  =======  ===============  ==============  ==========  ==========

Mutants caught (all / control) are 93% / 100% at the engine and 90% / 80% at
the top, and coverage is 99.5% of lines and 95.0% of branches at the engine
and 99.7% and 96.9% at the top. The top counts 442,065 cells in all levels.
Both levels' figures went to ``runs/signoff.csv``. Lines of the engine's
report:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 463 s
   PASS  slack        36 of 36 items passed, 1440 s
   PASS  power        3 of 3 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 2962 s
   PASS  ir           2 of 2 items passed, 2968 s
   PASS  mutants      2 of 2 items passed, 3099 s
   SIGNOFF PASS kf_engine_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the top's report:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 1568 s
   PASS  slack        45 of 45 items passed, 2560 s
   PASS  power        4 of 4 items passed, 2570 s
   PASS  ir           2 of 2 items passed, 3184 s
   PASS  mutants      2 of 2 items passed, 7243 s
   PASS  drc          3 of 3 items passed, 8532 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kf_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same target then ran the scan, four-state and own checks, and all passed:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Scan shift                            8 of 8 engine chains, 36 of 36 top chains
Four-state outputs after reset        10 of 10
Copy of the top                       equal to the release's but for the
                                      barycenter units
Flat timing, func and shift           setup -2.5 ps at SS, listed as
                                      ``kf_top_lp_flat_timing``; hold +9.9 ps
                                      at FF
Flat skew, core clock                 78.3 ps at SS, 74.3 ps at FF (limit 89.1)
Channels                              10.000 um side by side, 47.520 um spine
Drop, VDD                             0.79% engine, 1.09% top, 1.88% in all
Drop, VSS                             0.96% engine, 0.92% top, 1.88% in all
SLVT share, banned cells              34.2% engine, 15.4% top, none banned
Utilization and floorplan             66.4% engine, floorplans pass
====================================  ==========================================

Power against the build's aim
-----------------------------

The build aims at 85% of the two-lane build's power outside the macros in
its full-rate window. ``signoff run --only power`` measured the mended
two-lane engine's final layout in the power build's engine window (``make
lp-power-baseline``'s engine step), and ``make power-split-LEVEL`` split both
runs:

==========================================  =========  ==========  =======
Engine, full-rate window                    Two-lane   Power       Share
==========================================  =========  ==========  =======
In all                                      126.29 mW  118.63 mW   93.9%
Outside the regfiles                        64.91 mW   57.27 mW    88.2%
==========================================  =========  ==========  =======

The top, measured in the same way in its window (``make
lp-power-baseline``'s top step on the mended two-lane top), draws 54.04 mW
outside the macros against 65.55 mW, 82.4%, within the aim. The mended
engine misses the aim of 85% (55.17 mW) by 2.10 mW. Before the mends it drew
51.92 mW outside the regfiles, 83.3% of release 1.1's 62.33 mW (run P08).
Where the mended engine's extra power lies was not analysed, and no change
for power was made under the mends.

Two-lane build's own checks
---------------------------

The own checks that read the two-lane sign-offs ran in the clone of 71851f2
that holds both of run M03's two-lane sign-off folders (``make
lanes2-own-checks``). All passed:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Flat timing, func and shift           setup +5.1 ps at SS, hold +8.9 ps at FF
Flat skew, core clock                 67.2 ps at SS, 43.0 ps at FF (limit 89.1)
Channels                              10.000 um side by side, 47.520 um spine
Drop, VDD                             1.03% engine, 1.14% top, 2.16% in all
Drop, VSS                             0.73% engine, 1.29% top, 2.02% in all
SLVT share, banned cells              32.9% engine, 15.4% top, none banned
Utilization and floorplan             66.5% engine, floorplans pass
====================================  ==========================================

The drop limits of the derivative are 1.2% inside an engine, 1.8% at the
top and 3% in all.

CI
--

``.ci/run`` passed on a clean clone of 2e677c0 with an empty HOME, in 3,033 s
with three threads a stage (``CI_THREADS=3``), beside release 1.0's top
sign-off. The power build's chain now builds its top through the shift stage
and judges that stage's summary.

``make lp-own-bad-inputs`` in the same clone showed each of the power
build's own checks failing on a bad input (12 of 12), among them the shift
stage's summary without its hold line.

Not run here: ``signoff run --release`` on any mended level, and ``make
lanes2-own-bad-inputs``.
