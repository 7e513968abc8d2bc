Arborvitae-KF specification
===========================

Arborvitae-KF fits a shower axis to every cluster of one endcap calorimeter
sector. Four streams of per-layer position sums enter on the west edge. Four
barycenter units turn each word into a measurement, a distributor assigns each
cluster to one of four identical Kalman engines, and the fitted axes leave on
one 128-bit stream on the east edge. The block runs at 1,122.2 MHz (891.1 ps),
28 times the 40.08 MHz bunch clock, and is signed off in ASAP7 at SS, 0.63 V,
100 C with 5% OCV, with hold also checked at FF.

The design has two levels. ``kf_engine`` is a hardened partition placed four
times in ``kf_top`` as ``u_engine0`` to ``u_engine3``. The ports and registers
are specified in the interface document (Arborvitae-KF interface). This
document gives the function, the number formats, the pipeline, the input
schedule with the buffer depths that follow from it, and the floorplan and
clocking of both levels.

Data flow
---------

An event is a set of up to 64 clusters, at full rate 56, each with one word
for every layer 0 to 35. An input word carries the event tag, the cluster id,
the layer, the layer energy and the energy-weighted x and y position sums.

1. ``u_bary0`` to ``u_bary3`` divide the sums by the energy and look up the
   measurement variance. Each takes one word a cycle.
2. ``u_dist`` keeps an assignment table for the two events in flight. A layer 0
   word opens its cluster on the next engine in turn and gives it the next
   slot there. Later words follow the entry.
3. ``u_layer`` reads the layer table once for each layer of each event and
   broadcasts the layer's parameters to all engines, tagged with the event
   parity.
4. Each engine queues the words, issues one update a cycle, runs the filter
   loop and writes the state back. A cluster's layer 35 update produces its
   result.
5. ``u_collect`` takes results from the engines, writes them into the
   ping-pong buffer, and reads each event out in cluster-id order once the
   event is complete.

Number formats
--------------

All values are two's complement (signed, ``s``) or unsigned (``u``) integers
with the widths given. ``a >>> n`` is an arithmetic shift right, which rounds
towards minus infinity. ``sat_sN(v)`` clamps ``v`` to the signed N-bit range,
``sat_uN(v)`` clamps it to 0 and 2^N - 1. Intermediate results are exact:
every product and sum is wide enough that nothing is lost before the shift or
clamp that the formula shows.

The position unit ``u`` is the unit of the input position sums. The spacing
unit ``du`` is the unit of the layer spacing.

=========================  ======  ========================================
Quantity                   Format  LSB
=========================  ======  ========================================
Layer energy ``E``         u16     one energy count
Position sum ``X``, ``Y``  s24     energy count x u
Measurement ``z``          s18     u/16
Measurement variance R     u14     (u/16)^2
Spacing ``D``              u16     du/256
Spacing squared ``D2``     u32     D x D
Process noise ``Q``        u32     (u/16)^2 / du^2, added to P11
Initial slope variance     u32     (u/16)^2 / du^2
Start threshold ``T``      u16     1/256 (chi-square, 8 fraction bits)
Position ``p``             s32     u/16
Slope ``s``                s32     2^-16 (u/16)/du
P00                        u32     (u/16)^2
P01                        s32     (u/16)^2 / du
P11                        u32     (u/16)^2 / du^2
Gains ``K0``               u17     2^-16, at most 65,536
Gain ``K1``                s32     2^-16 / du
=========================  ======  ========================================

Reciprocal
~~~~~~~~~~

The barycenter unit and the engine share one reciprocal. For an unsigned value
``v`` of W bits (W = 16 or 32) with ``v >= 1``:

1. ``m`` is the index of the highest set bit of ``v``.
2. ``n = (v << (W - 1 - m)) >> (W - 16)`` is the normalized mantissa, 16 bits
   with bit 15 set.
3. ``i = (n >> 9) & 63`` indexes the seed table
   ``T[i] = floor(2^31 / (32768 + 512 i + 256))``, 16-bit entries from 65,027
   down to 32,896.
4. One Newton step: ``e = n * T[i]`` (u32), ``t = 2^32 - e`` (u32),
   ``y = (T[i] * t) >> 31`` (u17, at most 65,536).

Then 1/v is approximated by ``y * 2^-(16 + m)``, within 2^-13 in relative
terms. ``y * n`` never exceeds 2^31. For W = 16 that means ``y`` never exceeds
the true value 2^(16 + m) / v. For W = 32 the mantissa drops the low bits of
``v``, and ``y`` can lie above the true value by less than 2^-15.

Barycenter
~~~~~~~~~~

A word carries a measurement when ``E != 0`` and ``E >= MIN_ENERGY``. For such
a word, with ``y`` and ``m`` the reciprocal of ``E`` (W = 16):

- ``zx = sat_s18((X * y) >>> (12 + m))`` and ``zy`` alike from ``Y``. This is
  16 X / E in LSBs of u/16.
- ``bin = 4 m + (((E << (15 - m)) >> 13) & 3)``, the position of the leading
  one and the two bits below it, so the bins are spaced logarithmically.
- ``R = VARIANCE[bin]``.

A word without a measurement gets ``zx = zy = 0``, ``R = 0`` and the
no-measurement flag.

Filter update
~~~~~~~~~~~~~

The x and y projections are filtered independently with the same formulas.
State: ``p, s, P00, P01, P11``. Layer parameters: ``D, D2, Q, T, P11init``.
Measurement: ``z, R``.

Prediction, for every update of an initialized cluster:

- ``p1 = sat_s32(p + ((s * D) >>> 24))``
- ``P01p = sat_s32(P01 + ((P11 * D) >> 8))``
- ``P00p = sat_u32(P00 + ((P01 * D) >>> 7) + ((P11 * D2) >> 16))``
- ``P11p = sat_u32(P11 + Q)``

The P00 term uses 2 D P01 + D^2 P11 with D in du/256, so both products come
straight from the stored state and the spacing.

Measurement update, for a measured layer of an initialized cluster:

- ``r = sat_s32(z - p1)``, the innovation
- ``S = min(max(P00p + R, 1), 2^32 - 1)``, clamped to one LSB
- ``y, m`` = reciprocal of ``S`` (W = 32)
- ``K0 = min((P00p * y) >> m, 65536)``
- ``K1 = sat_s32((P01p * y) >>> m)``
- ``w = sat_s32((r * y) >>> m)``, which is r/S with 16 fraction bits
- ``p2 = sat_s32(p1 + ((K0 * r) >>> 16))``
- ``s2 = sat_s32(s + K1 * r)``
- ``P00n = sat_u32(P00p - ((K0 * P00p) >> 16))``
- ``P01n = sat_s32(P01p - ((K0 * P01p) >>> 16))``
- ``P11n = sat_u32(P11p - ((K1 * P01p) >>> 16))``
- ``nis = min((r * w) >>> 8, 2^32 - 1)``, the normalized innovation squared
  with 8 fraction bits, never negative because ``w`` has the sign of ``r``

A layer without a measurement of an initialized cluster writes the prediction:
``p1, s, P00p, P01p, P11p``.

The first measured layer of a cluster initializes it instead: ``p = z``,
``s = 0``, ``P00 = R``, ``P01 = 0``, ``P11 = P11init`` of that layer. Layers
before it leave the state alone. No state is read for the initializing layer.

Shower start
~~~~~~~~~~~~

A measured layer of an initialized cluster (not the initializing layer)
crosses its threshold when ``nis >= T`` in x or in y. The first crossing sets
the start flag and records its layer. Later crossings change nothing.

Result
~~~~~~

A cluster's result is formed from the state written back by its layer 35
update. Positions are ``sat_s25(p)`` and slopes ``sat_s25(s >>> 8)``, so the
slope LSB is 2^-8 (u/16)/du. The saturated flag is set when any of these four
values was clamped. A cluster with no measured layer has zero positions and
slopes and the no-measurement flag. The measured count is the number of
measured layers, the initializing one included. The word layout is in the
interface document.

Engine
------

Loop schedule
~~~~~~~~~~~~~

The loop runs from the state read to the written-back state in 15 cycles, two
fewer than the bound of 17. Edge n is the n-th rising edge after the state
read address is sampled.

=========  ===============================================================
Edge       Work
=========  ===============================================================
1          state data out of the regfiles, operand selection
2 to 3     prediction products (s x D, P01 x D, P11 x D, P11 x D2)
4          prediction sums, innovation, S
5 to 9     reciprocal of S: leading one, normalization, seed, Newton step
10 to 11   K0, K1 and w
12 to 13   update products (K0 x r, K1 x r, K0 x P00p, K0 x P01p,
           K1 x P01p, r x w)
14         final sums, saturation, threshold compare, write data
15         state regfile write
=========  ===============================================================

A multiply that has two edges is split into partial products at the first edge
and summed at the second. The state written at edge 15 is read correctly by a
read address sampled at edge 16 or later. The regfile never reads and writes
one address in one cycle, because the slot stays busy until its write-back.

Status array
~~~~~~~~~~~~

Each of the 64 slots (event parity and slot number) has, in flip-flops, the
initialized bit, the start flag, the start layer and the measured count. They
are read and written at write-back, so with one lane the x and y passes of a
word both see the other's effect. A slot's layer 0 update clears them before
applying its own result.

The cluster id and the two high tag bits of each opened slot are kept in a
separate 128-entry table indexed by the low two tag bits and the slot, written
when the layer 0 word reaches the engine. Event n + 2 uses other entries than
event n, so an unfinished slot of event n keeps its id and tag while event
n + 2 opens the same slot number.

Lanes
~~~~~

``LANES`` sets the number of update lanes, 1 or 2. With two lanes the x and y
projections are updated in parallel, one word a cycle. With one lane each word
is issued twice, x then y, through one datapath, and the regfile write masks
select the half, so the engine updates half a word a cycle and the event
period becomes 1,008 cycles.

In release 1.0 ``LANES`` is 1. The first synthesis of the engine gave 91,611 cells with two
lanes and 60,476 with one, and one lane comes nearer the estimate of 75,000.

Queue and issue
~~~~~~~~~~~~~~~

A word reaches the engine on one of four input lanes, one for each stream, and
enters the staging FIFO, which accepts four words a cycle and holds 16 words
with one lane and 32 with two. The staging FIFO moves one word a cycle into
the queue regfile (128 x 64), which holds one ring of 64 words for each event
parity. A word takes at least three cycles from the
engine input to its first possible issue.

Each ring keeps its two oldest words in a head buffer. The issue stage looks
at the four head words and issues the oldest word of either ring that is
ready. A word is ready when its slot is not busy and the parameter cache holds
its layer for its event, and a layer 35 word also needs a result buffer entry
that no issued layer 35 word has taken. When both rings have a ready word, the
ring that did not issue last goes first. Words of one cluster never pass each other: they
are in one ring, and a younger word of a busy slot is not ready either.

A slot is busy from its issue to its write-back. Because the clusterer spaces
the words of one cluster 18 cycles apart, a word finds its slot busy only when
the queue has shortened by more than three words since the cluster's previous
word was queued.

Parameter cache
~~~~~~~~~~~~~~~

The cache has 16 entries, indexed by the event parity and the low three layer
bits. An entry holds the layer, the second tag bit of its event, and the
layer's parameters. A broadcast writes its entry. A word that finds another
layer in its entry waits. A head word that has waited 64 cycles sets the
sticky cache error and issues with the entry as it stands, so the engine never
stops.

Result buffer
~~~~~~~~~~~~~

Finished results wait in a buffer of 16 entries with one lane and 24 with two
until the collector takes them. The issue stage counts the entries taken by
issued layer 35 words, so the buffer never overflows, and ``STATUS`` bit 3 of
each engine stays 0.

Input schedule and depths
-------------------------

The design accepts any input that keeps these rules:

1. Every cluster sends one word for each layer 0 to 35, in layer order, and
   its words are at least 18 cycles apart.
2. Consecutive events start at least 36 x ceil(N / 4) cycles apart with two
   lanes and 72 x ceil(N / 4) with one, where N is the larger cluster count of
   the two events (504 and 1,008 cycles for 56 clusters). Every layer 0 word
   of an event comes before any word of the next event. Event n + 2 starts
   only after the last word of event n.
3. Every word of layer L of an event comes before any word of its layer L + 1,
   and the words of each layer come in the order of the event's layer 0 words.

With one lane the schedule is the same stretched in time by two: words of a
cluster are at least 36 cycles apart, events start at least 1,008 cycles
apart, and the streams together carry at most 72 words in any 36 cycles. Every
figure below then holds with each cycle count doubled.

A clusterer that sends an event layer by layer and scans its clusters in a
fixed order keeps rule 3. The distributor gives the clusters to the engines in
turn across events, so the k-th cluster opened after a reset goes to engine
``k mod 4``, and rule 3 keeps each event's order in every layer. Four
consecutive words of one layer therefore reach four different engines, and an
engine receives ``floor(N / 4)`` or ``ceil(N / 4)`` of the N words of a layer.
The engines that receive ``ceil(N / 4)`` change from event to event, so over
a run of events no engine takes more than a quarter of the words, plus at
most one cluster's words.

With one lane the staging FIFO moves one word a cycle, about twice what an
engine takes on average, and the streams carry at most 72 words in any 36
cycles, so no word stays in it from one window to the next. Its 16 words
cover a burst of four words in each of four cycles.

With two lanes the staging FIFO passes one word a cycle, as many as the engine
issues, so the excess of the engine's share over one word a cycle stays in
it. Take the interval of L cycles that ends at a given cycle and begins at the
last cycle in which the FIFO was empty. The FIFO passed a word in every cycle
of the interval but the first, so it holds at most ``A - L + 1`` words, where
A is the number of the engine's words in the interval. The streams carry at
most ``W = 4L`` words in it.

For each cluster let w be the number of its words in the interval, and list
the clusters in the order in which they were opened, with w = 0 beyond either
end. Summed by parts, the engine receives

   ``A = W / 4 + sum over k of (w(k) - w(k + 1)) x s(k)``

where ``s(k)`` is the number of the engine's clusters among the first k, less
``k / 4``. With the clusters taken in turn, ``s(k)`` stays within a range of
3/4 for every engine, so ``A <= W / 4 + 3F / 4``, where F is the sum of the
falls of w from one cluster to the next. The fill is therefore at most
``3F / 4 + 1`` words.

A cluster has at most 36 words in the interval. An event's words come in the
event's own order (rule 3), so within an event w changes only at the ends of
the interval, by one word each, and at most two events are in flight at
either end (rule 2). If the younger of the two events in flight at the start
has at least as many words left as the older one, and the older of the two at
the end has sent at least as many as the younger one, w rises and falls once
over the events, F is at most 44 (36, and two words at each of the four
events that the ends cut) and the fill at most 34 words. Rules 1 to 3 also let
the younger event run ahead of the older one at either end, which adds a fall
of up to 36 words at that end. In general F is at most 116, and the fill at
most 88 words.

With one lane the engine issues half a word a cycle, the staging FIFO passes
its words on, and they wait in the rings. The same sum, with at most 72 words
on the streams in any 36 cycles, bounds the words waiting at one engine at 52
in the first case and 106 in general, against rings of 64 words for each
event parity.

The two-lane staging FIFO has 32 words, which covers neither bound. At the
full-rate schedule, in which every word is sent as soon as rule 1 and the four
streams allow it, with either event's words first and every cluster count from
33 to 64, the fill reaches at most 18 words (53, 57 and 61 clusters), and
with one lane at most 17 words wait at an engine. An input in which the
younger event runs ahead while the older one holds back its layer 2 words,
and the older one then sends its remaining layers at full rate, fills one
engine's staging FIFO to 43 words, and 11 words are lost
(``model/probe_staging.py``, review row DR-42).

The two rings keep the 14 clusters of each event apart. At full rate both
rings hold words, and issuing from them in turn puts at least 28 cycles
between two issues of one cluster. A ring alone issues a cluster every 14
cycles and waits up to two cycles for its busy bit, but it only runs alone
when the other event sends nothing, and then the 14 words that arrive in 18
cycles drain faster than they come.

The cache holds eight layers of each event. A word's layer L entry is
overwritten by the broadcast of layer L + 8 of the same event, which by rules
1 and 3 comes at least 7 x 18 = 126 cycles after the last layer L word
entered, or by event n + 2's broadcast of the layer with the same three low
bits. Event n + 2 starts after event n's last word, which comes at least
(35 - L) x 18 cycles after the last layer L word, and its layer ``L mod 8``
at least ``(L mod 8) x 18`` cycles after its start, so the entry stays for at
least 54 cycles (108 with one lane).

A cluster's result is formed at its layer 35 write-back, and with rule 2 at
most two events have results at an engine, at most 32. The collector takes
one of an engine's results at least every four cycles, and the first result
of a burst can be taken about 19 cycles after its word issued. With two lanes
an engine issues one layer 35 word a cycle, so its 24 entries are all
reserved after about 26 words of a burst of 32, and the last word waits about
18 cycles for an entry. Behind the 18 words that the staging FIFO holds at
most at the full-rate schedule, it issues within 37 cycles of its arrival,
inside the 54 of its cache entry. With one lane an engine issues a layer 35
word at most every two cycles, the last of 32 waits about 20 cycles for one of
the 16 entries, and behind at most 17 queued words (34 cycles) it issues within
54 cycles, inside the 108 of its cache entry. Near the staging bound of the
rules, a word of the last layers could wait longer than its cache entry lasts
(review row DR-42).

Any word beyond these depths is lost and sets a sticky error bit: staging FIFO
overflow, queue ring overflow and cache wait, all readable at ``STATUS``. The
top clears the engines' own sticky bits in every cycle, so an engine bit is
high for one cycle after each loss, and every loss sets its ``STATUS`` bit,
also while an earlier one is being cleared.

Top
---

Distributor
~~~~~~~~~~~

The assignment table holds, for each event parity and cluster id, a valid bit,
the next expected layer, the engine and the slot. For each parity the
distributor also keeps the tag of the open event, the number of opened
clusters, the engine that takes the next one, and the mask of opened cluster
ids, which goes to the collector.

A layer 0 word whose tag differs from the open tag of its parity starts a new
event: the parity's table, counts and mask are cleared, the tag becomes open,
and the previous event of the other parity is closed (its cluster set is
final). A layer 0 word of the open tag opens its cluster if it is not yet
valid. It takes its parity's next engine, which then advances by one, modulo
4, and its slot is the event's count of opened clusters before the word,
divided by four. A start sets the parity's next engine to that of the other
parity (engine 0 after a reset), so the clusters take the engines in turn
across events, and the extra clusters of an event whose count is not a
multiple of four go to other engines in the next one. Words that arrive in one
cycle are assigned in stream order, 0 first.

Any other word is accepted when its parity's entry is valid, its tag is the
open tag and its layer is the next expected one. The next expected layer then
advances. Every other word is dropped and counted in ``DROPPED``: an unknown
cluster, a wrong layer, a second layer 0 word of an open cluster, or a tag
that is not open.

After a core reset the distributor discards every word until it has seen a
layer 0 word and then a layer 0 word with the next tag (the first one's plus
one, modulo 16). That second event is the first one processed. The event of
the first layer 0 word is discarded whole, because the reset may have hidden
some of its layer 0 words. Discarded words are not counted.

Layer broadcast
~~~~~~~~~~~~~~~

When the distributor accepts the first word of a layer of an event, it asks
``u_layer`` to broadcast that layer with the event's parity and second tag
bit. ``u_layer`` reads the row from the table SRAM, computes ``D2 = D x D``,
and sends the parameters to all four engines. A broadcast takes fewer cycles
from the accepted word than the word takes to reach the engine. Requests wait
in a queue of four. An AXI access to the table takes a cycle in which no
broadcast reads.

Layer table row: word 0 holds D in bits 15:0 and T in bits 31:16, word 1 Qx,
word 2 Qy, word 3 P11init for x, word 4 P11init for y. Words 5 to 7 are
stored and read back and have no other use.

Collector
~~~~~~~~~

The four ``fakeram7_128x64`` form two banks of 128 words of 128 bits, one for
each event parity. A result of an event with tag ``t`` is written to bank
``t[0]`` at address ``{t[1], cluster id}``, so events n and n + 2 use
different halves of one bank. The collector takes one result a cycle from the
engines in turn, and marks the cluster finished.

The collector keeps a context for each of the 16 tags: the opened and
finished masks, a cycle count and the event's flags. Events whose tags have
the same two low bits share a bank half, so the start of such an event marks
the older one as timed out.

An event is complete when its cluster set is closed and every opened cluster
has finished. A complete event, or one that is timed out because ``TIMEOUT``
cycles have passed since its first accepted word or because a newer event
takes its bank half, is read out: each opened cluster id in ascending order
gives one word on ``res_data``, one a cycle. A cluster that has not finished
gives a word with the missing flag, its id and the tag, and zeros elsewhere.
Events leave in the order in which they started. A result that arrives after
its event's readout has begun is dropped, and its cluster reads as missing. A
write to a bank has priority over its readout, which then pauses for that
cycle.

The readout of an event of N clusters takes N cycles, three more to begin and
end, and one for each result of the event two after it that is written to its
bank meanwhile, at most N + 67 cycles. Rule 2 puts at least 576 cycles after an event of 64
clusters, which is more than its readout, so readouts can only pile up where
large events are followed by small ones. When event n + 4 starts, events n - 3
to n can still be waiting, and their readouts end within 4 x (64 + 3) + 2 x 64
= 396 cycles of event n + 1's start. Event n + 4's first result comes at least
35 x 18 = 630 cycles after its start (1,260 with one lane), and tag n is taken
again by event n + 16, at least 15 x 36 = 540 cycles after event n + 1's start.
So no result overwrites an unread one and no event loses its context.

AXI access
~~~~~~~~~~

``u_axi`` accepts one access at a time in the AXI domain and passes it to the
core domain by a toggle handshake in ``u_axi_cdc``. The core side executes it
on ``u_regs`` or on the layer table and returns the read data and response by
a second toggle. A table write is a read, a merge of the strobed bytes, and a
write of the row.

Clocks and resets
-----------------

=========  ============  ============  ===============================
Clock      Port          Period        Mode
=========  ============  ============  ===============================
core_clk   ``clk``       891.1 ps      func
axi_clk    ``axi_clk``   1,782.5 ps    func, asynchronous to core_clk
scan_clk   ``clk``       10 ns         shift
scan_axi   ``axi_clk``   10 ns         shift
=========  ============  ============  ===============================

Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, then distributed as a registered synchronous
reset. Each reset is also synchronized into the other domain. Both halves of
``u_axi_cdc`` are cleared while either reset is asserted. The valid and ready
outputs of a domain are forced low by its own asynchronously asserted reset.
In test mode the synchronizers of the logic are bypassed, but not the one that
forces ``res_valid`` low. Every clock-gate wrapper adds
the synchronized reset to its enable.

The minimum lengths are in the interface document.

Floorplan
---------

Engine
~~~~~~

A first estimate takes 0.11 um2 a cell and 16% growth from the synthesized to
the routed netlist: 75,000 cells give about 9,570 um2 of cells. The five
``fakeregfile_64x64`` (8.36 x 28.0 um) and one ``fakeregfile_128x64``
(8.36 x 33.6 um) add 1,451 um2. At 66% that is 16,700 um2, about 190 x 88 um
at 2:1.

The synthesized one-lane engine of release 1.0 has 60,805 cells (run R14). A
synthesis of the release's sources and flow for this table gives the same
count. The requirements give the estimate of 75,000 cells for an engine with
two lanes and do not split it by unit. In run R01 the second lane added 31,135
cells, about half of the one-lane engine, so each lane is taken as a third of
the estimate (25,000 cells) and the other units together as the last third. A
one-lane engine was therefore planned at 50,000 cells.

==========================  ======  =====  ==========  ============
Unit                         Cells  Share  Flip-flops  Estimate
==========================  ======  =====  ==========  ============
``u_lane0``                 33,397  54.9%       4,316  25,000 (50%)
``u_issue``                 12,528  20.6%       4,802
``u_queue``                  5,590   9.2%       1,618
``u_result``                 4,821   7.9%       2,213
``u_state``                  4,074   6.7%       1,177
Shared by units                387   0.6%           0
Engine level                     8   0.0%           0
Units other than the lane   27,408  45.1%       9,810  25,000 (50%)
Total                       60,805   100%      14,126  50,000
==========================  ======  =====  ==========  ============

``make unit-cells`` writes the tables of both products from the flat
synthesized netlists with ``scripts/unit_cells.py``. It counts standard cells as the flow's cell report
(``scripts/cell_report.py``) does and leaves out the regfiles, the SRAMs and
the engines. A flip-flop or clock gate belongs to the unit in its instance
name. A gate belongs to the unit whose registers or macros it drives, and a
gate that drives registers of several units belongs to the unit that drives
it. Gates that neither rule settles are shared, and most of the engine's
shared gates form the head handshake between ``u_queue`` and ``u_issue``. You
give the script the netlist, the top module and the Liberty files that
synthesis read, and it fails on a netlist that it cannot read or a cell that
it cannot place. A synthesis that keeps every module apart
(``tools/unit_report.tcl``), run for the release top and both two-lane
levels, puts every unit within 2% of the script's counts for those levels,
except ``u_axi_cdc``, ``u_collect`` and ``u_dist``, which differ by 5 to 8%,
and ``u_result``, which differs by 10%.

The lane exceeds its third by 34%. It holds 17 products of a 32-bit operand
by a 16-bit one, the halves of the split 32 x 32 products included, and each
takes 1,100 to 1,300 cells with its register, about 20,400 in all. It carries
the state, the innovation, the threshold and the update flag (209 bits) from
edge 4 to edge 13 in 2,058 flip-flops, and its reciprocal takes another 2,300
cells.

The other units exceed their third by 10%, mostly through tables that are
kept in flip-flops. ``u_issue`` holds the 128-entry id table, which is written
from the four input lanes (1,024 flip-flops and 6,400 cells), and the 16-entry
parameter cache (3,200 flip-flops). ``u_result`` holds its 16 results of 126
bits, and ``u_state`` its status array of 64 slots.

The corrected planned size of the one-lane engine is 61,000 cells, 33,500 in
the lane and 27,500 in the other units, each count rounded up to the next 500.
The outline below does not change, because it is derived from the routed
engine.

The outline is derived from the routed engine of run R11 instead. Its cells
grew from 9,415 um2 synthesized to 11,768 um2 routed, a growth of 1.25, and
the taps add 68 um2. With the regfiles that is 13,288 um2, which needs
20,133 um2 of core at 66%. At 2:1, on the 2.16 um grid that the top's
placement uses, the outline is 200.88 x 100.44 um (20,176 um2), which is
frozen. The earlier outline of 198.72 x 99.36 um, sized with a growth of
1.23, ended at 67.3% in run R11.

All signal pins are on the long south edge. The queue regfile sits at that
edge beside the input lanes. The five state regfiles stand side by side with
their pins facing the lanes, and each regfile pin face keeps a placement
keep-out so that multipliers do not crowd the pins. Signals use M1 to M6, and
the supply pins are on M6.

Top
~~~

The top is a 2:1 rectangle. The engines form a 2 x 2 array around a
horizontal spine that runs from the west strip to the east strip. The north
engines are placed R0 with their pin edge facing south onto the spine, the
south engines MX with it facing north. The vertical channel between the west
and east engines is 10 um wide.

ASAP7's M7 runs vertically, so no top wire runs east to west over an engine,
and every such wire runs in the spine. The west strip holds the input pins,
the barycenter units, the distributor, the AXI unit with its pins at the
south-west corner and the layer table SRAM at R0. The east strip holds the
collector, its four SRAMs and the result pins. The distributor outputs, the
broadcast and the result paths of the far engines get a pipeline register in
the middle of the spine.

The spine's height follows from the east-west wires that it carries. At its
west end it carries the measurement lanes of all four engines (4 x 292 wires)
and the broadcast (201 wires), about 1,370 in all, and the result buses of
the engines (4 x 130) join it on their way east. M2, M4 and M6 run east-west
at pitches of 0.036, 0.048 and 0.064 um, which gives 64.2 tracks a micron,
and the global router keeps 70%, 80% and 80% of them after its adjustments,
48.6 a micron. The bus may take 60% of those tracks, so that the spine's
registers, repeaters and the breakouts to the engine pins keep the rest. The
spine must therefore be at least 1,370 / (0.6 x 48.6) = 47.0 um high. The
routed top of run R11 had a 51.84 um spine with 1,303 nets across its worst
cut, 52% of its tracks, and no overflow.

The side strips are at least 35 um wide, and the west strip also holds the
layer table SRAM (33.25 um) with its 10 um channel. The die width is the two
strips, two engines and the 10 um channel, and its height is half of that on
the 2.16 um grid. Where the spine that remains is under 47.0 um, both strips
are widened until it fits. With the frozen engine the die is 496.368 x
248.4 um (123,298 um2), with a 47.52 um west strip, a 36.882 um east strip
and a 47.52 um spine. Signals use M1 to M7. M8 and M9 carry power and reach
the engines through M7.

The AXI clock tree is delayed at its root to the insertion of the core tree.
The two clocks are asynchronous in operation, but in scan shift the tester
drives both from one source. Without the delay, every path between the
domains is timed in shift with the 220 ps between the two trees, and hold
repair placed 15 buffers in front of each crossing register, which then
stood on its functional paths (802 cells in all, and a setup miss of 17 ps).

The synthesized top of release 1.0 has 70,623 cells (run R14), and a
synthesis of the release's sources and flow for this table gives the same
count. The requirements give 30,000 cells for the top as a whole, with no
split by unit.

=============================  ======  =====  ==========
Unit                            Cells  Share  Flip-flops
=============================  ======  =====  ==========
``u_bary0`` to ``u_bary3``     36,133  51.2%      10,696
``u_dist``                     20,994  29.7%       4,844
``u_collect``                   4,473   6.3%         980
``u_regs``                      4,195   5.9%       1,113
``u_layer``                     2,148   3.0%         670
Spine registers                 2,031   2.9%       1,013
``u_axi``                         293   0.4%          87
``u_axi_cdc``                     288   0.4%          90
Reset synchronizers                20   0.0%          10
Top level                          35   0.0%          10
Shared by units                    13   0.0%           0
Total                          70,623   100%      19,513
=============================  ======  =====  ==========

The spine registers are ``u_meas_spine``, ``u_par_spine`` and the four
``g_result_spine`` registers. The top level holds the reset registers, the
engines' reset and ready registers and the gate on ``res_valid``.

The four barycenter units alone hold more than the whole estimate. Each has
about 9,000 cells and 2,674 flip-flops. Its reciprocal (2,900 cells) sums its
products in carry-save form over several stages. Each of its two multiplies
sums 17 rows over four cycles with held sums and carries (1,500 cells each).
The word and its variance travel beside them for up to 15 stages in about 950
flip-flops.

``u_dist`` takes 70% of the estimate by itself. Its assignment table keeps the
next layer, engine and slot of 128 entries in 1,536 flip-flops, each entry
behind its own clock gate and written from four streams, which takes 7,400
cells. The four lookups of that table take 4,300 cells, and the eight stages
that hold four words on their way to the engines take 2,048 flip-flops. Tables
in flip-flops also fill ``u_regs``, whose 64-entry variance table has 896
flip-flops (2,900 cells), and ``u_collect``, whose opened and finished masks
of four events have 512.

The corrected planned size of the top is 71,000 cells, 36,500 of them in the
barycenter units, 21,000 in ``u_dist`` and 13,500 in the other units, each
count rounded up to the next 500. The die does not change, because it follows
from the engines and the spine.

Power and IR drop
-----------------

The 3% static drop is shared as 1.0% in the engine and 2.0% at the top, with
4 mW for each SRAM macro. Each engine draws about 90 mW, which the top's
analysis takes at the engine's centre. The top's M8 and M9 straps stand
10.8 um apart for each net, and its M7 straps over the engines 5.4 um apart,
twice the density of the core's.

Scan and clock gating
---------------------

Both levels have full scan. Each engine has eight chains and the top four,
all on top ports (``scan_in``, ``scan_out``: bits 3 to 0 are the top's, bits
4 + 8k to 11 + 8k are engine k's). Clock gates are the kit's integrated clock
gate, with the test enable on ``scan_en``. No chain ends on a synchronizer's
first stage.

Two-lane derivative
-------------------

Release 1.1 is a derivative with two update lanes in every engine.
``kf_engine_lanes2`` is the module ``kf_engine`` built with ``LANES`` = 2 from
the derivative's own package and design descriptions, and ``kf_top_lanes2`` is
the module ``kf_top`` with four placements of it. Each engine updates the x and
y projections of a word in parallel, one whole word a cycle, and the four
engines take the 2,016 updates of an event in 504 cycles. The clocks, modes,
ports and port prefixes, scan chains (eight an engine and four at the top) and
memories are those of release 1.0.

Updated kit
~~~~~~~~~~~

The derivative is built on the late kit update from synthesis on, not by ECO.
The updated Liberty marks the banned SLVT flip-flops and clock gates and the x1
XOR and XNOR cells dont_use, and the layer RC values and extraction rules raise
the capacitance of M1 to M7 by 10%. The sign-off configurations of both
derivative levels take the updated kit's SS, TT and FF corners. Release 1.0's
design took the update by ECO on its routed levels, and with the mends at the
ports it is laid out on the updated kit in the same way as the derivative,
with the outlines above.

Loop latency
~~~~~~~~~~~~

With two lanes the loop still takes 15 cycles from the state read to the
written-back state, against the limit of 17. The schedule in the table of Loop
schedule is unchanged, and each lane does one projection. The engine
testbench's ``engine_workload`` run shows the latency. In that run 2,646 reads
of one slot each come exactly 18 cycles after the slot's previous read and no
word waits for its slot, which the case generator asserts.

Engine floorplan
~~~~~~~~~~~~~~~~

The first synthesis on the updated kit gave 91,706 cells against the estimate
of 75,000, with 18,454 flip-flops, 13,772 um2 of cells, an SLVT share of 12.7%
and no banned cell.

The table splits the 91,706 cells of run L01 by unit, counted as for release
1.0 (Floorplan, Engine). The estimate is split as there, with 25,000 cells for
each lane and 25,000 for the other units.

==========================  ======  =====  ==========  ============
Unit                         Cells  Share  Flip-flops  Estimate
==========================  ======  =====  ==========  ============
``u_lane0``                 31,891  34.8%       4,316  25,000 (33%)
``g_lane1.u_lane1``         31,922  34.8%       4,316  25,000 (33%)
``u_issue``                 12,707  13.9%       4,884
``u_queue``                  5,675   6.2%       1,618
``u_result``                 4,876   5.3%       2,157
``u_state``                  4,168   4.5%       1,163
Shared by units                459   0.5%           0
Engine level                     8   0.0%           0
Units other than the lanes  27,893  30.4%       9,822  25,000 (33%)
Total                       91,706   100%      18,454  75,000
==========================  ======  =====  ==========  ============

Each lane exceeds its third by 28%, for the reasons given for release 1.0.
Its 17 products take 19,000 of its 31,900 cells, and the state carried from
edge 4 to edge 13 takes 2,058 flip-flops. The other units exceed their third
by 12%. Together they are within 2% of release 1.0's, because the second lane
adds no table, and the same tables in flip-flops account for their excess.

The corrected planned size of the two-lane engine is 92,000 cells, 32,000 in
each lane and 28,000 in the other units. The outline is derived from the
placed engine and does not change.

The outline is derived from the first placement of the two-lane engine (run
L01), which held 15,692.5 um2 of cells and 1,451.3 um2 of regfiles. From that
placement to the final database of the run the cells grew by 7.3% to
16,843.6 um2. Cells and regfiles then take 18,295 um2, which needs a core of
27,720 um2 at 66%. At 2:1 on the 0.432 um site and 1.08 um row grid the outline
is 235.44 x 117.72 um (27,716 um2, limit 30,800 um2), and it was fixed before
routing. The routed engine ends at 66.6% utilization in the flow report of run
L02.

The regfiles are placed by the release's script, which scales with the
outline. The five state regfiles stand side by side along the north edge with
3 um keep-outs on their pin faces, and the queue regfile sits at the south pin
edge at 30% of the width. The router's congestion report of the two-lane engine
lists three local hot spots and no overflow.

Timing repair
~~~~~~~~~~~~~

After synthesis on the updated kit the two-lane datapaths missed the period by
228 ps, about a quarter of it. At the default price of speed the repair of the first placement
stopped at -272 ps. With a price of 20% of area for 1% of period it reached
-1.7 ps for 0.2% more area.

The routed engine is repaired once more on extracted wires, because two
write-data pins of a state regfile read 6.6 ps short of hold there. A larger
hold margin in the earlier repairs would have cost 11,600 more cells.

Top floorplan
~~~~~~~~~~~~~

The top keeps the plan of release 1.0. The die is 2:1, the four engines stand
around the horizontal spine, the input streams enter on the west edge, the
results leave on the east edge, AXI is on the south edge and the channel
between the west and east engines is 10 um wide.

The two-lane engine has the same 645 port bits as the one-lane engine, so the
spine carries the same 1,370 east-west wires and must again be at least
1,370 / (0.6 x 48.6) = 47.0 um high. With the two-lane engine the die is
565.488 x 282.96 um (160,010 um2, limit 177,000 um2), with a 47.52 um west
strip, a 36.882 um east strip and a 47.52 um spine.

The two-lane top has 69,951 cells in the synthesis of run L03, the figure
that the L04 sign-off records.

=============================  ======  =====  ==========
Unit                            Cells  Share  Flip-flops
=============================  ======  =====  ==========
``u_bary0`` to ``u_bary3``     35,922  51.4%      10,696
``u_dist``                     20,870  29.8%       4,844
``u_regs``                      4,161   5.9%       1,113
``u_collect``                   4,055   5.8%         980
``u_layer``                     2,141   3.1%         670
Spine registers                 2,031   2.9%       1,013
``u_axi``                         291   0.4%          87
``u_axi_cdc``                     286   0.4%          90
Reset synchronizers                20   0.0%          10
Top level                          38   0.1%          10
Shared by units                   136   0.2%           0
Total                          69,951   100%      19,513
=============================  ======  =====  ==========

The top's units are those of release 1.0 within 1%, except ``u_collect``,
which has 9% fewer cells. Synthesis on the updated kit and at 85% of the
period draws the gates differently, and 124 gates that serve both ``u_dist``
and ``u_collect`` count as shared here. The reasons why the top exceeds its
estimate are those of release 1.0 (Floorplan, Top).

The corrected planned size of the two-lane top is 70,500 cells, 36,000 of
them in the barycenter units, 21,000 in ``u_dist`` and 13,500 in the other
units. With four engines of 92,000 cells the derivative is planned at 438,500
cells in all levels, above the minimum of 380,000 in the top's limits.

Top timing
~~~~~~~~~~

On the updated kit the top's synthesis estimate met the clock with 1 ps to
spare, but the first placement missed it by 185 ps in the reciprocal and
multiplier rows of the barycenter units, which the source adds up row by row
as chains of full adders. Synthesis of the
derivative's top therefore aims at 85% of the period, and the first placement
then missed by 7.8 ps, for no more area. The top's repair takes the engine's
price of speed.

The collector's finish flag (``u_collect.out_finished``) captures a path of 24
cells, and its clock arrived 73 ps before that of its launch registers. On
routed wires the path missed by 13.6 ps. The flag's clock pin is therefore
delayed by one buffer after the clock tree is built. Two buffers met the path
with 39 ps to spare, but made the flag the die's latest register and took the
flat register skew to 91.4 ps. Like the engine, the routed top is repaired
once more on extracted wires.

The tree balances each engine's clock pin by the late insertion that the
engine's view gives, that of its latest register, so the engines' registers
ran 14 to 28 ps ahead of the top's at SS. The ports are timed against the
register nearest the mean clock arrival, and the die's mean then lay 17 ps
before that of the top's own registers. The top's sign-off, which sees only
the top's registers, gave the shift-mode path from ``rst_n`` into
``u_core_reset_to_axi.first_stage`` 27.8 ps of hold, while flat timing missed
it by 3.6 ps. Each engine's clock pin is therefore also delayed by one buffer
after the tree. The engines' means at SS are then 489.1 and 502.9 ps against
the top's 488.7 ps, and the path has 33.1 ps in flat timing (run L05).

The flow reports of the routed top give +5.7 ps of setup slack at SS, on the
finish flag's path, and +6.8 ps of hold slack at FF.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3% static drop is shared as 1.2% in the engine and 1.8% at the top. Two
lanes raise the engine's current density, and the engine's grid shares M1 to M6
with signals, while the top's M8 and M9 carry supply alone.

The sign-off measures the two-lane engine's power from its own
``engine_workload`` run on the final netlist at 117.8 mW. Release 1.0's engine
draws about 94 mW, and the design review expected 140 to 190 mW for two lanes.
The regfiles' share comes from their typical Liberty, so the figure is an
estimate.

On the release's engine grid (M5 straps 4.32 um apart, M6 straps 0.288 um wide
at a 4.32 um pitch) the two-lane engine drops 0.97% on VSS and 0.79% on VDD,
within its 1.2%. The engine grid and the top's straps over the engines are
therefore kept. The top's drop and the sum of both levels are given in the run
records.

Power recovery of the two-lane derivative
-----------------------------------------

The power-recovery build (``kf_engine_lp`` placed four times in ``kf_top_lp``)
has release 1.1's function, limits and margins, and draws less in steady
full-rate operation. Its RTL is release 1.1's with its own package and its own
versions of the modules that it rewrites, in ``rtl/lp/``.

Window
~~~~~~

Power is measured at TT by the sign-off's power check in the span in which
every engine issues an update in every cycle, less 20 ns at each end
(``make lp-power-window``): 510 to 3,160 ns of the engine's workload case and
7,290 to 14,430 ns of the top's. Release 1.1 draws 62.33 mW outside the
engine's regfiles in that window and 63.34 mW outside the top's macros (run
P01). The build must draw at most 85% of these, 52.98 and 53.84 mW.

Split
~~~~~

In release 1.1 the registers take 24.67 mW of the engine's 62.33 mW and
32.84 mW of the top's 63.34 mW, and most of them shift data in every cycle.
The lanes' state carried from edge 4 to edge 13 (2,058 flip-flops a lane)
draws 8.45 mW, and the barycenter units' and distributor's delay chains about
12 mW. A register that shifts draws about 2 uW, a gated register whose inputs
toggle 0.3 uW and a quiet one almost nothing. The parameter cache and the id
table are gated already. Their 1.04 mW comes from the broadcast register,
which loads the port in every cycle.

Changes
~~~~~~~

Words that only wait are held in clock-gated delay rows (``kf_delay``), which
write one row a cycle and read the oldest, so they delay exactly as a chain of
registers. Registers that load data nothing reads load only when it is valid,
and the state unit's status slots are clocked only when written. In layout,
the scan chains are stitched gated group by gated group, so that few scan links
run from a free register into a gated one, which would need hold buffers. The
engine's tree-stage setup repair sizes only the cells of failing paths.

=========================  ================================  =====================
Level                      Outside the macros in the window  Run
=========================  ================================  =====================
kf_engine, release 1.1     62.33 mW                          P01
kf_engine_lp, attempt 2    53.57 mW (85.9%)                  P02
kf_engine_lp, attempt 3    52.57 mW (84.3%)                  P04
kf_top, release 1.1        63.34 mW                          P01
kf_top_lp, attempt 1       54.05 mW (85.3%)                  P02
kf_top_lp, attempt 2       52.60 mW (83.0%)                  P04
=========================  ================================  =====================

The figures of the final layouts are those of their sign-off runs.

Outline
~~~~~~~

The delay rows' multiplexers took the engine to 68.2% of release 1.1's core,
and attempts 1 and 2 used a larger outline. The grouped stitch took 11,581
hold buffers out of the engine, which then fits release 1.1's outline of
235.44 x 117.72 um at 65.3% utilization, so the top keeps release 1.1's die of
565.488 x 282.96 um.

Timing closure
~~~~~~~~~~~~~~

The build's top missed setup by 24 ps in the flow on the barycenter
reciprocal and the collector's finish flag. The core reset's long wire was cut
against crosstalk on the tree and on global routes, its recovery path missed by
550 ps, and the repair then sized every cell of the die. The flow now holds the
reset's buffering through those repairs. The reciprocal's Newton error is
reduced in a tree of carry-save adders five deep instead of a chain of nine,
and the finish flag is clocked two buffers late. The top ends at +17.7 ps of
setup at SS in the flow and in flat timing, and its routed repair pads hold to
9 ps, which gives +10.2 ps of flat hold at FF (run P04).

Registers out of arrays
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's RTL check maps memories with the open synthesis tool, and an
unpacked array written one element per gated clock reads as a memory with
several write clocks, which it cannot map. The build therefore keeps its delay
rows and the state unit's status slots in packed vectors, and gives each gated
input word of the queue a register of its own; the release keeps its array.
The function is unchanged (the build's benches pass cycle-exact), and both
releases' synthesized netlists stay bit-identical. The same change lets the
sign-off's mutant prover model the top (review row DR-36).

Closure with the packed registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packed registers rename the engine's cells, and placement came out
differently at both levels. The engine's repairs now aim 30 ps past the
period and its routed repair 10 ps, which brings the lanes' gain stages from
+0.4 ps to +10.3 ps of setup at SS at 65.1% utilization. At the top, registers
that carry data across the die had been placed at the wrong end of their
wires:

- the layer unit's squarer and the spine's spacing bits, which can sit under
  the spacing pins of either engine column at the same wire length, went to
  the east column, 400 um from the table. A placement region holds them under
  the west column, nearest the table.
- the collector's copy of the timeout and the table's row register stayed
  beside their sources. Both are moved to the middle of their loads after
  placement, so that the long wire ends on the register.
- the squared spacing's carry chain then met 103 ps of local clock skew, and
  its registers are clocked one buffer late; they feed only the spine's
  registers.

The top ends at +27.4 ps of setup at SS and +11.5 ps of hold at FF in the
flow (run P07).

Closure with the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mends at the ports the top's flow ended at +3.5 ps of setup at SS, on
the distributor's count of opened clusters, whose next value comes from a
compare of the stored layer word through 29 cells. The counts are clocked one
buffer late; they feed only their own next values. Shift mode times the paths
from the AXI domain into the core domain, since both shift clocks come from one
tester source, and the functional repairs on routed wires never see them. The
top therefore repairs shift-mode hold once more after its routed repair, with a
margin of 9 ps, in a routed stage of its own. The top ends at +13.1 ps of setup
at SS and +10.3 ps of hold at FF in the flow, in both modes (run M04).

Flat timing reads one carry chain of lane 0's gain at -2.5 ps of setup in
``u_engine3`` and at +24.9 to +55.8 ps in the other engines, with one netlist
and one set of parasitics. The layout tool's model of inputs that switch
together slows different full adders in each engine, by the instance's name;
without that model all four read +85.9 ps, and the worst flat setup is +13.1
ps. The miss is listed as a tool row, and the engine is unchanged (run M04).
