M05: engines taken in turn across events
=========================================

The distributor gave each new cluster the engine with the fewest clusters of
its event, the lowest index on a tie. With 4k + 1 or 4k + 2 clusters engine 0
then took ``ceil(N / 4)`` clusters of every event, and at the shortest event
period of rule 2 one word a cycle, which is all that a two-lane engine's
staging FIFO passes and its lanes issue. No idle cycle took the excess of a
burst out again, so a clusterer that fell behind and caught up, or served the
two events in flight in a random order, overflowed engine 0's staging FIFO
(review row DR-42).

Mend
----

Each parity of the distributor now keeps the engine that takes its event's
next cluster, and a start copies it from the other parity (a39f419). Over
events that keep the input rules, the clusters opened since reset take the
engines 0, 1, 2, 3, 0 and so on, across event boundaries, so the extra
clusters of one event go to other engines in the next. Slots stay the
event's count divided by four. The change is in the tops' RTL of every
build, ``rtl/top/kf_dist.sv`` and ``rtl/lp/kf_dist.sv``. The model follows
the rule (00eb3c8), and every case was written again (a07fba2): the engine
field of the results changes wherever an event after the first has a cluster
count that is not a multiple of four. The fixed cases
``tests/cases/lanes2/workload`` and ``engine_workload`` came out
byte-identical, since the workload's events have 56 clusters.

Tests
-----

Two runs were added to the two-lane and power benches (91fa185), each paired
with an existing run: ``random_first`` (ten events of 49 clusters, 468 cycles
apart, each word as soon as rule 1 allows, the event served first drawn at
random in each cycle) and ``catch_up`` (sixteen events of 53 clusters, 504
cycles apart, 24 cycles between a cluster's words in the first eight events, then each word as
soon as rule 1 allows, the older event first). With the new model's
stimulus and expected results, on the RTL before a39f419:

==================  ===========================  =============================  ===========
Run                 Model, old rule              Old RTL, two lanes and power   New RTL
==================  ===========================  =============================  ===========
``random_first``    engine 0 at 32, 9 words      STATUS 0x00000001, TIMEOUTS 1  PASS
                    lost                         one result missing
``catch_up``        engine 0 at 32, 3 words      STATUS 0x00000001, TIMEOUTS 1  PASS
                    lost                         one result missing
==================  ===========================  =============================  ===========

Under the new rule the model's staging peaks are 14, 10, 10 and 10 words
for ``random_first`` and 16 at every engine for ``catch_up``. The event
served first in ``random_first`` is drawn with seed 2, which fills the FIFOs
deepest under the new rule among seeds 0 to 59. Of the slow spacings tried
for ``catch_up``, 24 and 27 cycles lose words under the old rule (3 and 6),
and 23, 25 and 26 do not.

Lines of the failing ``random_first`` run on the old RTL:

.. code-block:: text

   ERROR: 13724064 cycle 15403: TIMEOUTS is 1, expected 0
   ERROR: 13756158 cycle 15439: STATUS is 0x00000001, expected 0x00000000: bit 0 (engine 0 staging FIFO overflow) set
   ERROR: 13756158 cycle 15439: event with tag 14 left 49 results, 1 of them missing, expected 49 with 0 missing

Lines of the failing ``catch_up`` run on the old RTL:

.. code-block:: text

   TIMEOUTS 1, expected 0
   STATUS 0x00000001, expected 0x00000000: bit 0 (engine 0 staging FIFO overflow) set
   event with tag 11 left 53 results, 1 of them missing, expected 53 with 0 missing

Bench results on the new RTL: 11 of 11 runs of ``kf_top``, 12 of 12 of ``kf_top_lanes2`` and 12 of 12 of ``kf_top_lp``, the longest 7.8 s (``sustained,catch_up`` in the power bench). The engine benches pass 6 of 6
for each engine design. The sign-off command's function checks of
``kf_top_lanes2`` (``--only lock,design,bench,mutants,coverage``) passed at
49ae95c's tree: bench 16 of 16, mutants caught 90% of all and 85% of control
(27 of 30 and 17 of 20), coverage 3 of 3.

The ``axi`` run's sticky-error burst was aimed at engine 0 by cluster number,
which the new assignment moves to engine 1; it now uses clusters 3, 7, 11 and
15 (b60627c). ``align`` had put both events' layer wraps onto one engine
in the same cycle, four words; under the new rule the younger event's wrap
falls on the engine after the older one's, so an input that keeps the rules
puts at most three words onto one engine in a cycle. ``align`` now sends
events of 57 clusters at their shortest period, two words a cycle each,
which gives 90 cycles with three words onto one engine and staging peaks of
4 words with one lane and 12 with two (f95cf59). Four words a cycle onto one
engine still come from the ``overload`` run, which breaks the schedule.

CI (``.ci/run`` with three threads a stage, an empty home folder and a clean
clone of b9738f3, beside the sign-off below) passed in 2,779 s. Its function
checks gave, per level:

==================  ==========  =============  =========================
Level               Lines /     Mutants, all   Mutants, control
                    branches
==================  ==========  =============  =========================
``kf_top``          99.7/97.0%  26 of 30, 87%  17 of 20, 85%
``kf_top_lanes2``   99.7/96.9%  27 of 30, 90%  17 of 20, 85%
``kf_top_lp``       99.7/96.9%  27 of 30, 90%  16 of 20, 80%
==================  ==========  =============  =========================

The engines' figures are those of earlier runs (93%, 97% and 93% of all,
100% of control). At ``kf_top`` a new mutant of the distributor survived:
the start's copy of the other parity's next engine read as 0 for a word of
even tag on stream 1 (number 26 of the draw), which no one-lane run sees,
since none starts an even event on stream 1 while the odd parity's next
engine is not 0. A new case, ``start_streams``, starts nine short events so
that both parities start on every stream while the other parity's next
engine is 1, 2 or 3 (56c8f17), paired into the ``result_burst`` run of all
three top benches. With the mutant applied by hand to a copy of the RTL it
fails (18 of 48 results match, the engine field wrong from the even event
that starts on stream 1 on), and it passes on the RTL as it is. With it, the
mutation check of ``kf_top`` (``--only``, at 56c8f17's tree) catches 27 of 30
(90%) and 17 of 20 of control (85%). The one-lane cases' size limit of the
generator rose from 6 to 7 MB for it, since rules 1 and 2 make nine events
take 6,351 one-lane cycles. The stimulus never starts an event in the cycle
of the other parity's last layer 0 word, which rule 2 allows.

Staging bound
-------------

The specification now bounds the two-lane staging fill by the input rules
(Arborvitae-KF specification, Input schedule and depths): at most
``3F / 4 + 1`` words, where F is the sum of the falls of the clusters' word
counts in the interval, in opening order. That gives 34 words when neither
event in flight runs ahead of the other at the ends of a burst and 88 in
general, and with one lane 52 and 106 words waiting in the rings. The
32-word FIFO covers neither two-lane bound. ``model/probe_staging.py``
measures the model:

.. code-block:: text

   full rate: 10 events of each size, every word as early as rule 1 and the streams allow
     2 lanes: staging FIFO peak at most 18 words (53, 57, 61 clusters), against 32
     1 lane: words waiting at most 17 words (53, 57, 61 clusters), against 64
   run ahead: events of 61, 63, 61, 63, 62, 61, 63, 64, 61 clusters
     2 lanes: staging FIFO peak [32, 6, 8, 5], words waiting [42, 5, 7, 4], lost [11, 0, 0, 0], STATUS 0x00000001
     2 lanes, staging FIFO unbounded: staging FIFO peak [43, 6, 8, 5], words waiting [42, 5, 7, 4], lost [0, 0, 0, 0], STATUS 0x00000000
     1 lane: staging FIFO peak [2, 2, 3, 2], words waiting [42, 5, 7, 4], lost [0, 0, 0, 0], STATUS 0x00000000

DR-42 stays open for inputs in which the younger event runs ahead. Two
changes of the engine would close it: a staging capacity of at least 88
words with two lanes, and parameter cache entries that outlast the wait
behind it (a word of layers 32 to 35 must now issue within 54 cycles of its
arrival, before the event two later broadcasts its first layers). Synthesized
in the present structure, a 128-word staging FIFO took the two-lane engine
from 14,614 to 18,653 um2 of cells (+28%), which at the required 66% would
need a die well over the limit of 30,800 um2. Neither was made.

Power-recovery top
------------------

The change of ``u_dist`` moved the power top's placement, and its routed
repair ended at -84.7 ps of setup at SS, on the layer unit's squarer carry
chain (``u_layer.square_low[8]`` to ``u_layer.par_spacing_sq[31]``) and on
the squarer's inputs (-59.1 ps). The repairs on global routes had buffered
the register block's wires to the barycenter units through the squarer's
channel under the west engines' spacing pins. After routing, 1,043
slew and load buffers of drive 2 stood there, against 354 at 2e677c0, and
the global route put 618 of its 644 congestion marks there, against 301 of
785. Trials from the same placement, each a
complete top flow:

=========================================================  ===========  =====
Change                                                     Routed       Kept
                                                           repair, SS
=========================================================  ===========  =====
none                                                       -84.7 ps     -
placement density 0.60                                     -49.9 ps     yes
squarer's registers in a region 20 um wider                -68.0 ps at  no
                                                           the tree
density 0.60, next engines clocked one buffer late         -6.5 ps      yes
density 0.58, next engines late                            -70.7 ps     no
density 0.60, next engines late, squared spacing two late  -101.6 ps    no
=========================================================  ===========  =====

The wider region was stopped after its tree. At a density of 0.60 the
channel holds 119 of 357 congestion marks. The next-engine registers
(``u_dist.turn``) advance on the same compare as the counts, and read -26.4
ps at the first trial, so they are clocked one buffer late as the counts
are (d7c26e7). The results scatter widely with small changes, so no further
trial was made. The routed repair ends at -6.5 ps (three endpoints into
``u_layer.par_spacing_sq``), TNS -11.4 ps, +12.4 ps of hold at FF in both
modes, and the miss is listed as ``kf_top_lp_route_repair_setup``. The
main build, placed again from d7c26e7, gave the same figures as the trial,
and a clean clone of a39f419 the -84.7 ps of the first row.

.. image:: img/m05_top_lp_route.png
   :width: 640

Flow figures of the tops with the mend (the engines are unchanged):

==================  ==========  ==========  ======  ==========
Level               Setup, SS   Hold, FF    Util.   Cell area
==================  ==========  ==========  ======  ==========
``kf_top``          +28.1 ps    +8.5 ps     81.2%   16,444 um2
``kf_top_lanes2``   +42.7 ps    +8.6 ps     80.8%   15,694 um2
``kf_top_lp``       -6.5 ps     +12.4 ps    81.1%   16,448 um2
==================  ==========  ==========  ======  ==========

Release top's whole run
-----------------------

``make handoff-release`` and one ``signoff run signoff/kf_top.toml -j 4
--record`` ran on the main build at b9738f3, beside CI. The build folder held
no sign-off report of the engine, whose last whole run was in a clean clone
(run M04), so the three checks that read it stopped with an error, and the
top is not signed off:

.. code-block:: text

   ERROR power        0 of 1 items passed, 2145 s
           error run: macro.report: there is no file build/signoff/kf_engine/report.json
   PASS  slack        45 of 45 items passed, 1599 s
   PASS  routing      6 of 6 items passed, 3000 s
   PASS  rtl          7 of 7 items passed, 3232 s
   PASS  gatesim      22 of 22 items passed, 3396 s
   PASS  mutants      2 of 2 items passed, 5996 s
   PASS  drc          3 of 3 items passed, 6360 s
   SIGNOFF FAIL kf_top (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, with +38.8 ps of setup at SS and +7.8 ps of hold
at FF, 75,417 synthesized cells and mutants of 26 of 30 (87%) and 85% of
control (the tree before ``start_streams``). The figures that the run wrote
to ``runs/signoff.csv`` were taken back, since the run failed. A whole run of
the engine must come first in the same build folder. One then ran there at
a11ee9c, without ``--record``, and gave SIGNOFF PASS ``kf_engine`` (29
checks, +29.3 / +9.1 ps, 95.34 mW, the figures of run M04), so the top can
be run again on that folder.

CI passed again on a clean clone of a11ee9c, with ``start_streams``, in
2,578 s (three threads a stage, beside the engine's run).

Not run
-------

No whole sign-off passed, and no release or own check ran, on the mended
tops. The two-lane and power tops had no whole run. Their signed-off
databases are those of runs M03 and M04, before the change. The one-lane
bench has no run of the two new inputs, since one lane fills its staging FIFO
to 3 words of 16 with them. The engine benches were not run again after the
cases of ``align`` and ``catch_up`` changed, since no engine case changed.

Found by reading and not simulated, outside the input rules: a layer 0 word
of the event discarded after a reset that arrives after the first kept event
has started starts an event in ``kf_dist``, while the model discards it, and
the model opens clusters of an event that the other parity's start has
closed, which the RTL drops.
