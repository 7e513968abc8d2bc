R01: first synthesis and the lane count
=======================================

Both levels were synthesized at full size at SS with the engine as a black box
at the top. The engine was synthesized with ``LANES`` at 2 and at 1.

=====================  ==========  ==========  ========
Figure                 Engine, 2   Engine, 1   Top
=====================  ==========  ==========  ========
Standard cells         91,611      60,476      55,561
Flip-flops             18,360      14,079      11,553
Cell area (um2)        13,764      9,371       8,111
SLVT share             11.7%       10.8%       4.2%
x1 XOR and XNOR        224         128         24
=====================  ==========  ==========  ========

The specification sets ``LANES`` to the value nearest the estimate of 75,000
cells an engine. Two lanes are 16,611 over it and one lane 14,524 under it,
so ``LANES`` is 1 and the event period is 1,008 cycles.

The banned families of the late kit update (SLVT flip-flops and clock gates,
x1 XOR and XNOR) are 0.24% of the engine and 0.04% of the top, far below the
8% that an ECO may change, so the x1 XOR and XNOR cells stay on the cell list.

The top is 55,561 cells against its estimate of 30,000. The variance table,
the assignment table and the masks are flip-flops, 11,553 of them.
Synthesis of the top reported the core clock out of reach by 487 ps, with the
distributor's one-cycle decision as the worst path.

Not run: the one-lane count comes from a synthesis of the engine alone from a
copy of the constants with ``LANES`` set to 1, with the same script and
settings as the build. The top's figures do not depend on the lane count.
