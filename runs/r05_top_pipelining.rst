R05: reciprocal stages and the result valid at the top
======================================================

R04 left the top at -126.2 ps after placement. The adders that synthesis
builds at the top are ripple chains of full-adder and majority cells, and
synthesis itself reported -149 ps, so the failing stages were logic depth
more than wire length.

The reciprocal now forms its Newton error as 2^31 - n x seed in 25 bits from
small partial products, and cuts the seed product into three pieces, at the
same five-cycle latency. ``res_valid`` is gated by a second core reset
synchronizer that a placement region holds beside the ``res_valid`` pin.
Then the layer table's word select was rewritten with constant part-selects
(commit 403f888), which changed the top netlist again.

=======================  ===========  ===========  ===========
Figure                   R04          221c01f      403f888
=======================  ===========  ===========  ===========
Top setup WNS (ps)       -126.2       -76.6        -61.1
Top setup TNS (ns)       -23.0        -10.7        -10.5
Engine setup WNS (ps)    +30.5        +37.8        +37.8
=======================  ===========  ===========  ===========

Place density was tried at 0.55 (-116.1 ps) and 0.75 (-82.7 ps) and left at
0.65. Placement results move by about 40 ps between netlists, so small
changes cannot be judged from one run. The worst remaining paths are the
barycenter's partial-product sums, the reciprocal inside the barycenter units,
the distributor's drop and open counters, and ``res_valid`` at -47 ps.
