P05: released builds unchanged, and CI's three chains
=====================================================

Released builds
---------------

The shared flow gained options for the power-recovery build (a held reset,
tree-stage repair options, the grouped scan stitch and a repair of slew after
the routed repair), and the engine modules took the build's differences as a
package constant (review row DR-32). All are off, or 0, for the released
levels. Both releases were rebuilt in a clean clone of commit 110747b, with
``build/`` empty: ``make kit``, then ``make top-final`` and ``make
lanes2-top-final`` side by side on three threads each, which redid every
stage of the four levels from synthesis.

==================  ==========================  ============
Level               Final DEF checksum (MD5)    Release
==================  ==========================  ============
kf_engine           3c78d06b                    1.0 (R14)
kf_top              0fc2119a                    1.0 (R14)
kf_engine_lanes2    63e9a9d9                    1.1 (L06)
kf_top_lanes2       3bee4440                    1.1 (L06)
==================  ==========================  ============

Every checksum is the release's. ``make equiv`` and ``make equiv-lanes2``
then proved each routed netlist equal to its source (``PASS: kf_engine
equals its source``, ``PASS: kf_top equals its source`` for both). The
rebuild and both proofs took 1,228 s. The later commits change only the
power-recovery build's settings, records, CI, and two flow options of the
routed repair that are off for the releases (a repair of slew after it, and an
SLVT share limit). CI's run below, at e50a350, rebuilt the released levels with
the first of them.

CI
--

``.ci/run`` ran on a clean clone of commit e50a350, which adds the third chain,
with an empty HOME and the sign-off of ``kf_engine_lp`` (four jobs) running
beside it for most of the time. It passed in 3,011 s (50 minutes), against
the limit of 180 minutes and the 43 minutes of two chains in run L06.

``make ci`` runs ``ci-release``, ``ci-lanes2`` and ``ci-lp`` with ``make
-j3``, each stage on five threads. No layout stage took more than 3.1 GB
(the top's global and detailed routing), and 35 GB of the 48 GB stayed free
while the three chains and the sign-off ran together. The flow's results do
not depend on the thread count: the released levels' routed DEFs in this run,
on five threads, equal those of the rebuild above on three.

===================  ==================================  =======================
Chain                Function checks                     Routed levels
===================  ==================================  =======================
ci-release           pass                                equal to their source
ci-lanes2            pass                                equal to their source
ci-lp                pass, the top's mutants open        equal to their source,
                     (listed in ``signoff/pending``)     top +17.7 ps at SS
===================  ==================================  =======================

The build's chain also ran ``make lp-copy-check``, the scan shift of all 36
chains and the four-state check. This run's engine is that of commit e50a350,
without the SLVT limit that came after it.

A second run on a clean clone of commit e86d425 (the SLVT limit, the slew
repair and the pending rows of run P06 in), with nothing beside it, passed in
2,577 s. The top's mutation check is open there, as listed.
