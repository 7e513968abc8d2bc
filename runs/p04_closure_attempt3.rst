P04: the top's closure and the last power attempts
===================================================

The top of run P02 missed setup in the flow by 24.0 ps at SS, and both levels
stood above 85% of release 1.1's power in the full-rate window. Three causes
were found in the logs, each against release 1.1's routed top of run L06, and
each was fixed where it arose. The engine took its third attempt and the top
its second, both measured with ``signoff run --only power`` in the window and
split with ``make power-split-LEVEL``.

Top, before
-----------

=====================================  ===============  ===============
Tree-stage repair of the top           Release 1.1 L06  P02 top
=====================================  ===============  ===============
First miss of the setup repair         -30.5 ps         -550.0 ps
Worst end at that point                collector        result reset sync
Cells resized by the repair            0                12,421
Hold buffers added after it            2,637            8,210
Setup at SS after global routing       +4.4 ps          -57.3 ps
=====================================  ===============  ===============

Reset chain
   The core reset runs 700 um from its pin to the result synchronizer. After
   placement it took 22 buffers and met its recovery check with 129 ps. On the
   tree, the repair of slew and load cut it again against crosstalk from the
   clock wires beside it, into 41 buffers (26 added), and the recovery path
   missed by 550 ps. The setup repair then sized every cell of the die
   together (12,421 changed, 8,446 of them to another threshold voltage), and
   did the same on global routes, where the path missed by 474 ps again
   (10,005 resized). Release 1.1's reset took 16 buffers on the tree. The
   build now holds the buffering of ``rst_n`` through both repairs
   (``held_reset_ports``), and the recovery path keeps 322 ps in flat timing
   at SS.

Barycenter reciprocal
   ``fraction_2`` to ``error_sum_3`` and ``error_carry_3`` in ``u_bary3``: a
   chain of nine carry-save adders, 842 ps from clock to D against 801 ps in
   L06's ``u_bary1``, with the later full adders left in RVT and LVT by the
   sizing above, and 33 ps of net skew against 16 ps (CRPR 38.5 against 53.6
   ps). The path read -34.2 ps after the reset fix. The build's own
   ``kf_bary_gated_recip`` now reduces the error rows in a tree of carry-save
   adders, five deep from the fraction (review row DR-34). Sum plus carry is
   unchanged modulo 2^25, and the bench passes cycle-exact. No reciprocal path is
   among the final report's worst paths of its group.

Collector's finish flag
   ``u_collect.remaining`` to ``out_finished`` is release 1.1's thinnest
   path (+5.7 ps in L06's flow), 24 cells of released logic on a capture
   clock 48 ps earlier than its launch. After the two fixes above it read
   +0.7 ps. It now takes two delay buffers on its clock, as DR-26 had ruled
   out while the engines ran early; with the engines' clock pins delayed the
   flat skew stays in hand (see below).

Scan links into gated rows
   A scan link from a free register into a gated row is captured late and
   takes hold buffers. Stitched by place alone, the P02 top held 10,946 hold
   buffers, 8,538 of them on scan inputs (release 1.1: 4,243 and 1,572), and
   the engine 14,959 (11,949 on scan inputs). With each gated clock's flops
   kept together in the chain (``scan_gate_groups``, review row DR-35), the
   engine holds 3,200 and the top 3,283 (644 on scan inputs).

Top, after
----------

With the attempt 3 engine below, which keeps release 1.1's outline, the top's
die is release 1.1's again (565.488 x 282.96 um).

======================================  =========  ===========  ============  ==========
Top in the flow, at SS / FF             P02        Reset held   Adder tree,   All fixes
                                                   on the tree  reset held
                                                                throughout
======================================  =========  ===========  ============  ==========
Build inputs of commit                  20aa5e1    (note)       57087cf       77b045c
Setup at SS after global routing        -57.3 ps   -68.0 ps     -6.9 ps       +17.7 ps
Final setup at SS                       -24.0 ps   -34.2 ps     +0.7 ps       +17.7 ps
Final hold at FF                        +9.0 ps    +9.2 ps      +9.3 ps       +7.1 ps
Utilization                             80.7%      80.7%        80.7%         80.5%
======================================  =========  ===========  ============  ==========

The first two fixes ran on the attempt 2 engine. The reset held on the tree
alone was a working state between 042b7e3 and 081242c, never committed. With the reset held on the
tree alone, global routing cut it again and missed by 474 ps. The column "all
fixes" adds the grouped stitch, the flag's second buffer and the attempt 3
engine. Its worst setup path is the distributor's ``word_layer`` to
``opened_count`` (+17.7 ps), then the flag (+20.7 ps). Flat timing
(``make lp-own-flat-timing``) read it at +17.7 ps of setup and +5.8 ps of
hold at FF, on ``s_axi_wdata[7]`` to ``u_axi.request_data[7]``, under the
build's floor of 5.9 ps. The routed repair now pads hold to 9 ps at the top
(commit 0391be5), which gives +12.9 ps at FF in the flow.

Engine, attempt 3
-----------------

=======================================  ===========  ======  ===============  ===========
Engine                                   Outside the  Of P01  Setup / hold in  Utilization
                                         regfiles             the flow (ps)    in the flow
=======================================  ===========  ======  ===============  ===========
Release 1.1 (P01)                        62.33 mW     100%    +7.8 / +7.8      66.6%
Attempt 2 (P02)                          53.57 mW     85.9%   +26.7 / +9.5     66.2%
Tree repair on failing paths only        54.04 mW     86.7%   +33.1 / +9.7     66.2%
Same, stitched by gated group            53.65 mW     86.1%   +24.6 / +10.2    63.0%
Same, on release 1.1's outline (kept)    52.57 mW     84.3%   +28.0 / +10.2    65.0%
Kept, with every cell sized on the tree  53.79 mW     86.3%   +30.0 / +9.9     65.3%
=======================================  ===========  ======  ===============  ===========

The kept layout totals 113.96 mW in the window, with 61.39 mW in the
regfiles. The grouped stitch took out 11,581 hold buffers (1.74 mW to 1.35 mW
in the split) and 1,000 um2 of cells, so the engine fits release 1.1's
outline of 235.44 x 117.72 um at 65.3% by the own check (``make
lp-own-utilization``). On that outline the tree stage's setup repair on the
failing paths alone (``-few_cells``, which the repair's own message proposes)
left 29,144 cells of another threshold voltage against 33,236 with every cell
sized together, 9.32 mW against 11.44 mW. On the larger outline the same
setting gave no gain (first and second rows), so the saving is that of the
smaller die and its shorter wires as much as of the repair. A power recovery
on global routes (``repair_timing -recover_power 100``) was also tried on the
kept settings, and the repair took it back as saving no area, so it was not
measured and not kept.

The kept engine splits as registers 15.10 mW, tree buffers 5.84 mW, clock
gates 0.18 mW, repair buffers 6.89 mW in 8,446 cells and hold buffers
1.35 mW in 3,200. Registers clocked in every cycle draw 14.24 mW in 6,890
flip-flops, the lanes' pipeline.

Top, attempt 2
--------------

The top with all fixes, on the kept engine, draws 52.60 mW outside its macros
in the window (83.0% of P01's 63.34 mW, target 53.84 mW), with the engines
counted from the kept engine's power check. Sequential 22.92 mW, combinational
19.93 mW and clock 9.76 mW (P02: 22.97, 20.61 and 10.47). Its repair buffers
draw 9.74 mW in 18,110 cells, the cells of another threshold voltage 2.14 mW
in 11,047 (P02: 2.28 mW in 11,101) and the hold buffers 0.92 mW in 3,283
(1.54 mW in 11,994). The figure was taken before the routed hold padding,
which changes a few dozen cells; the sign-off's power check of the final
layout gives the figure that counts.

Final layouts and own checks
----------------------------

After the routed hold padding at the top and a repair of slew after the
engine's routed repair (four of its hold buffers drove up to 0.349 ns against
0.32 ns, and four cells were resized), both levels were built again at commit
0391be5: final DEFs e11a4104 (engine) and 48344210 (top). The engine's views
are unchanged, and so is its timing (+28.0 / +10.2 ps). The own checks that do
not read a sign-off run pass on them:

==============================  =============================================
Check                           Result
==============================  =============================================
Scan shift, engine              8 chains of up to 2,312 flops pass
Scan shift, top                 36 chains pass
Four-state outputs after reset  10 passed
Flat timing, func SS setup      +17.7 ps
Flat timing, func FF hold       +10.2 ps
Flat timing, shift FF hold      +10.2 ps
Flat register skew              61.6 ps at SS, 33.5 ps at FF (limit 89.1)
Engine utilization              65.3% (66% within 1 point)
Copy of the top                 differs only by its barycenter units
==============================  =============================================

.. image:: img/p04_engine_route.png
   :width: 45%

.. image:: img/p04_top_route.png
   :width: 90%

What was not run here
---------------------

The whole-run figures of the new layouts, the sign-off of either level and
the own checks that read it (drop, channels, SLVT share, banned cells) are in
later records. The power split counts each cell's whole power in its class, so
"threshold changed" is the power of those cells, not the change.
