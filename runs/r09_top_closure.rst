R09: top setup after routing
============================

R06 left the top at -131.0 ps after routing. The clock tree was not the
cause: the top's registers see the clock between 452 and 482 ps, and the
engines' registers about 462 to 496 ps once their views' own latency is
added. The wide skew figures of the stage reports only count the engines'
pins as sinks. The cause was logic depth:

- ``rst_n`` to ``res_valid`` (-131 ps) ran through the test-mode bypass of the
  result synchronizer, which synthesis had folded into a gate that the case
  analysis of ``test_mode`` does not block. That synchronizer no longer takes
  the bypass.
- The barycenter's reciprocal and multiplies were ripple chains in one stage.
  The barycenter now has its own reciprocal in more stages, bit-exact with the
  shared one, and a carry-save multiplier, for seven cycles more latency.
- The distributor's first lane-valid stage now comes from the registered
  decision, its drop count lags by a cycle, and the collector keeps its own
  registered copy of ``TIMEOUT``.

==============================  ==========  ==========
Routed top (commit 9f9d3de)     R06         R09
==============================  ==========  ==========
Setup WNS, SS (ps)              -131.0      +25.1
Setup TNS, SS (ns)              -15.6       0.0
Hold WNS, SS / FF (ps)          22.2 / 7.2  24.0 / 7.5
Setup WNS after placement (ps)  -85.8       +15.2
Router violations, overflow     0, 0        0, 0
Registers                       13,569      19,513
Utilization                     75.4%       77.7%
==============================  ==========  ==========

A setup margin of 30 ps in the clock-tree repair made the routed setup worse
(-57.9 ps) and was dropped. All eleven bench runs pass on this RTL. A run of
the sign-off's slack, electrical and exceptions checks on this layout gave
setup +35.9 ps and hold +7.8 ps in functional mode, and showed the shift
mode's removal from ``rst_n`` to the core reset synchronizer at -74 ps and the
hold misses of R08 still there. The whole sign-off has not been run again.
