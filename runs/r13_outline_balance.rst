R13: engine outline, spine and AXI tree balance
===============================================

The routed engine of R11 ended at 67.3% utilization against 66% within one
point. Its cells had grown by 1.25 from synthesis, not the 1.23 that sized
the outline. The outline was derived again from that growth (doc/plan.rst,
Floorplan) and is now 200.88 x 100.44 um (20,176 um2, goal 20,300 um2). The
top was floorplanned around it, with the spine derived from its east-west
wires (47.0 um at least), which gave a die of 496.368 x 248.4 um
(123,298 um2, goal 127,700 um2) with a 47.52 um spine.

The first top on the new floorplan missed setup by 17.0 ps in the flow::

   Startpoint: core_reset$_DFF_P_
   Endpoint: u_regs.access_address[1]$_DFFE_PP_
     ... hold12148/Y (BUFx4_ASAP7_75t_R) ... hold12393/Y (BUFx2_ASAP7_75t_R)
                             -17.0   slack (VIOLATED)

The 15 buffers in front of the register came from the shift hold repair. In
shift mode both clocks come from one tester source, and the AXI tree reached
its registers 220 ps before the core tree (70 against 288 ps at FF), so every
path from the AXI domain into the core domain needed that much delay. The
repair placed 802 cells at the top, and those on the crossing registers'
D pins stayed on their functional paths. The clock tree stage now delays the
AXI tree at its root to 90% of the core tree's estimated insertion, since the
core tree reads about 10% faster once routed. Thirteen buffers gave 444.8 ps
against 446.0 ps on placement estimates, and 486.8 against 447.0 ps routed
at SS. The shift repair then placed 212 cells.

================================  ==============  ==============
Figure                            R11 (149450c)   R13 (ec50aac)
================================  ==============  ==============
Engine outline (um)               198.72 x 99.36  200.88 x 100.44
Engine final utilization          67.3%           65.7%
Top die (um)                      498.1 x 250.6   496.4 x 248.4
Spine (um)                        51.84           47.52
Shift repair cells at the top     802             212
Engine setup, flow final, SS      +23.7 ps        +22.9 ps
Top setup, flow final, SS         +5.9 ps         +22.2 ps
Flat setup, func SS               +5.9 ps         +16.0 ps
Flat hold, func FF                +3.3 ps         +7.7 ps
Flat removal, shift FF            +14.8 ps        +13.1 ps
Register skew, flat SS            48.6 ps         45.6 ps
================================  ==============  ==============

A whole sign-off of the new engine ran with a testbench that was still being
written, so its function checks are not figures of this run. Its layout and
timing checks passed: slack (36 items), electrical, clocks, routing, drc, lvs,
equiv, rtl, grid and macros.

Late kit update margin
----------------------

``make kit-margin`` times both routed levels and the flat top before and after
the update, with nothing repaired. Every extracted capacitance is scaled by
1.1 (all signal wires lie on M2 to M7), and each banned cell is replaced by
the one that the ECO swaps in. The only banned cells in use are x1 XOR and
XNOR cells (421 in the engine, 194 at the top), because the flow keeps every
flip-flop and clock gate LVT.

===========  =====  ======  ===========  ==========  =========
Design       Mode   Corner  Before (ps)  After (ps)  Taken (ps)
===========  =====  ======  ===========  ==========  =========
kf_engine    func   SS      +22.9        +9.8        13.1
kf_engine    func   FF      +300.4       +294.6      5.8
kf_top       func   SS      +22.2        +10.3       11.9
kf_top       func   FF      +267.3       +261.3      6.0
flat         func   SS      +16.0        +9.9        6.1
flat         shift  SS      +3714.6      +3710.8     3.8
===========  =====  ======  ===========  ==========  =========

Setup is the worst slack of each session and hold is not taken (the larger
capacitance makes it up to 1.5 ps better). Both levels and the flat top keep
positive setup after the update, so the ECO needs the swaps (0.6% of the
engine's cells, 0.2% of the top's) and little repair, well inside half of its
8% budget. The repair margins were therefore left as they are.

Not run here: the update's effect on the sign-off's own extraction, which the
ECO's sign-off measures.
