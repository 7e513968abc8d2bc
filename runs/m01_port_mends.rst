M01: mends at the ports, laid out through routing
==================================================

Four defects were found at the block's ports after the power-recovery build
closed. They sit in RTL files that every build shares, so the mends change the
RTL of release 1.0's design, the two-lane derivative and the power-recovery
build. This run adds a bench run for each defect, mends the RTL, and lays out
the mended levels of all three builds through routing. No mended level is
signed off yet, and no released database carries the mends. The RTL, flow and
document changes are commit c37fe4f, and the layouts below were made from
that tree.

Defects and mends
-----------------

Each bench run below failed on the RTL as it stood (commit af04046) with the
symptom that the defect report gave, and passes on the mended RTL.

=================  ==============================================  ==========
Bench run          Failure before the mend                         Review row
=================  ==============================================  ==========
``timeout_order``  tag 7 left ahead of tags 3 to 6, tag 3 never    DR-38
                   left, ``EVENTS`` 6 of 10
``result_burst``   ``STATUS`` 0x00008888, tag 1 left with 34 of    DR-39
                   64 clusters missing
``sustained``      ``STATUS`` 0x00000011, a result with 33         DR-40
                   measured layers instead of 34
``status_clear``   ``STATUS`` 0x00000006 after the flood, bit 0    DR-41
                   clear while engine 0 lost words
=================  ==============================================  ==========

The collector keeps a context for each of the 16 tags, and the start of an
event whose tag has the same two low bits times the older one out, since
both use one bank half. The top clears the engines' sticky error bits in
every cycle and ORs each sampled bit into ``STATUS``. In the engine a layer 35
word issues only while a result entry is free that no issued layer 35 word
has taken, so the result buffer cannot overflow and ``STATUS`` bit 3 of each
engine reads 0. With two lanes the staging FIFO holds 32 words and the result
buffer 24 entries. The specification derives these depths (Input schedule and
depths) and the collector's readout bound (Collector).

Review row DR-42 stays open: rules 1 to 3 of the input schedule also allow
inputs that hold one event's words back and then keep the streams full for
many event periods, and no depth covers those at engine 0.

Layout
------

The two-lane engines grew by about 1,435 um2 of cells with the deeper FIFO
and buffer, so their outlines grew to keep 66% utilization (244.944 x 122.58
um for the derivative, 242.352 x 121.23 um for the power build), and the tops
follow the engines' size. Release 1.0's engine keeps its outline, because its
depths did not change.

The power build's engine first ended at -30.9 ps. Its routed repair had left
43.5% SLVT cells, and the step that takes SLVT cells back to LVT down to 34%
read every candidate's slack once, before any swap, so that 10,640 swaps on
shared paths added up. The step now reads a candidate's slack again just
before its swap: 10,439 swaps, 34.2% SLVT and +15.1 ps.

========================  ===========  ======  ==========  ==========
Level, in the flow        Die (um2)    Util.   Setup, SS   Hold, FF
========================  ===========  ======  ==========  ==========
``kf_engine``             20,176       64.9%   +22.9 ps    +8.1 ps
``kf_top``                123,298      81.3%   -7.6 ps     +9.2 ps
``kf_engine_lanes2``      30,158       66.2%   +30.9 ps    +10.0 ps
``kf_top_lanes2``         172,463      80.9%   +28.0 ps    +8.9 ps
``kf_engine_lp``          29,577       66.1%   +15.1 ps    +9.9 ps
``kf_top_lp``             169,935      80.9%   +0.7 ps     +11.9 ps
========================  ===========  ======  ==========  ==========

Utilization is the flow's figure over the die. Release 1.0's levels are from
the route stage, the others from the routed repair. ``kf_top`` misses by
7.6 ps at one endpoint of ``u_bary1``'s reciprocal, with 66 ps of clock skew
against it; the top's collector grew by about 4,200 cells with its 16
contexts, and the placement moved. Every level routed with no overflow, no
router violation and no wiring fault.

.. image:: img/m01_engine_lp_route.png
   :width: 480

.. image:: img/m01_top_lp_route.png
   :width: 640

The power build's mended engine (final DEF) and top (routed repair), drawn
with the flow's picture script from the layouts of this run. The engines now
stand 242.352 um wide, and the top's spine carries the same wiring as in run
P07.

CI
--

``.ci/run`` on a clean clone of 92e638c, with an empty HOME, failed after 20
minutes: the release-1.0 top's mutation check caught 25 of 30 mutants,
against its bar of 85%. Two survivors were in the collector, a timer that
never counts and bit 36 of the finished mask stuck at 1. The bench run
``timeout_order`` now stops cluster 36 of tag 3 and lets the last event leave
at its ``TIMEOUT`` (commit 31a30fb), and both faults, applied by hand to a
copy of the RTL, fail it. On a clean clone of 31a30fb CI passed in 2,196 s,
with the top's mutation check at 26 of 30::

   PASS  mutants      2 of 2 items passed, 645 s
         note: survivor 29 (all): rtl/top/kf_collect.sv:140: 'timer[c] !=
         16'hFFFF' inverted in 'if (reset) begin', in the logic of
         u_collect.timer

The timer survivor stays: the check applies that fault in a form that the
hand-applied one does not match, and the bench still lets it through. CI's
sign-off runs of the mended benches read:

====================  ==================  ===============  =======  ========
Configuration         Mutants, all        Control          Lines    Branches
====================  ==================  ===============  =======  ========
``kf_engine``         28 of 30 (93%)      20 of 20         99.5%    95.7%
``kf_top``            26 of 30 (87%)      17 of 20 (85%)   99.7%    97.0%
``kf_engine_lanes2``  29 of 30 (97%)      20 of 20         99.5%    94.9%
``kf_top_lanes2``     26 of 30 (87%)      17 of 20 (85%)   99.7%    96.9%
``kf_engine_lp``      28 of 30 (93%)      20 of 20         99.5%    95.0%
``kf_top_lp``         26 of 30 (87%)      16 of 20 (80%)   99.7%    96.9%
====================  ==================  ===============  =======  ========

The tops pass the mutation bar of 85% by one mutant.

Not done
--------

The mended levels have no whole sign-off, no flat timing, power, drop or
skew figures, and their scan shift, four-state and equivalence checks run
only in CI. Release 1.0's design is still laid out on the original kit and
taken to the updated kit by the ECO of run R15; whether that ECO is kept for
the mended design or replaced by a layout on the updated kit is open.
