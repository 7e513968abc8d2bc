R07: first whole sign-off of the engine
=======================================

The routed engine of R06 was run through the whole sign-off twice: first on
the working build of commit 8b596c6, then with ``--record`` on a clean clone
and a fresh build of commit e7d571d, which gave the same figures to the last
digit. Every check passed or had nothing to judge, except the mutation check.
The first run also failed the record of figures, because ``runs/signoff.csv``
had no row yet. The second wrote that row and ended with ``SIGNOFF OPEN``,
with the mutation check listed in ``signoff/pending``. The lines of the
first run::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed   (60522 of the 150000 cells planned)
   PASS  structure    6 of 6 items passed
   PASS  bench        13 of 13 items passed (tested through kf_top, all four engines)
   PASS  coverage     3 of 3 items passed   (lines 99.5%, branches 94.8%)
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  mutants      19 of 30 caught (bar 26), 11 of 20 in control logic (bar 14)
   PASS  power        3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for kf_engine
   SIGNOFF FAIL kf_engine (not signed off): 26 passed; failed: mutants, record

and the last line of the second::

   SIGNOFF OPEN kf_engine (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ==========================
Figure                      Limit             Measured
==========================  ================  ==========================
Setup slack, SS             0                 +25.8 ps
Hold slack, FF              0                 +2.6 ps
Clock skew                                    34.7 ps
Clock latency, SS                             203 ps
Static IR drop              1.0%              0.92%
Utilization                 66%               69.8%
Power, workload                               86.9 mW (61.1 mW macros)
Wire length                                   417,681 um
==========================  ================  ==========================

The surviving mutants sit mostly in the id table's index compares and in the
resets of the status array and the gated register arrays. Several of these
resets clear registers that a layer 0 update always writes before use, and
the rest need directed tests. The engine's utilization is 3.8 points over its
target, because the outline still comes from the synthesized area with a
growth of 16%, and routing added 20% (hold buffers above all). The outline
must be derived again from this run before the RTL freeze.

The drop figure is an estimate, because the regfiles' power comes from the
specification's 4 mW each and not from their Liberty. The regfiles have
typical views only, so paths through them are estimates too.

Not run here: the shift-mode crossings search, which the command does not make
for a mode that only shifts.
