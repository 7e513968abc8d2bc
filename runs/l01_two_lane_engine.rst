L01: first two-lane engine on the updated kit
=============================================

The first synthesis of ``kf_engine_lanes2`` on the updated kit (commit
cbeff9d) gave 91,706 cells against the estimate of 75,000, with 18,454
flip-flops, 13,772 um2 of cells, 12.7% SLVT and no cell of the banned
families. Its worst path missed the period by 228 ps before any repair.

With the release's settings the placement's setup repair stopped early::

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol
      0 |       0 |       0 |        0 | ... | -288.926 |  -212457.9 | 2140
     1s |       0 |   31439 |        0 | ... | -347.034 |  -271673.3 | 1543
   ...
  final |     928 |   31439 |     4255 | ... | -271.537 |  -165662.3 | 1219
   [WARNING RSZ-0062] Unable to repair all setup violations.

The misses sat in both lanes (the normalized innovation and gain products of
cycles 10 to 12). The repair takes a target over 10% of the period to be out of
reach and then takes fewer steps. Three placements of the same netlist were
compared, each from the same checkpoint:

=====================================  ==============  ===========
Placement repair                       Setup, SS       Cell area
=====================================  ==============  ===========
Release settings                       -271.5 ps       15,654 um2
Price of 20% area for 1% of period     -1.7 ps         15,693 um2
Pin swaps and rebuilt logic freed      +7.3 ps         15,710 um2
Higher effort                          -148.8 ps       15,677 um2
=====================================  ==============  ===========

The price of 20% keeps the logic as synthesized, which the equivalence check
and the sign-off's register pairing rely on, so it was taken for the
derivative (``opt_config`` in the engine's settings).

The engine was then taken to its final database with the outline derived from
the synthesized area and a growth of 1.25 (28,535 um2 of core). It routed with
no overflow and no router violation, at -1.8 ps of setup at SS and +7.9 ps of
hold at FF, and its utilization ended at 64.1%. Its cells grew by 7.3% from
placement (15,692.5 um2) to the final database (16,843.6 um2), which gave the
fixed outline of L02 (doc/plan.rst, Two-lane derivative).
