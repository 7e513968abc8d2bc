Integration notes
=================

These notes are for placing ``kf_top`` in the trigger ASIC. The function and
the ports are given in the specification (Arborvitae-KF specification) and the
interface document (Arborvitae-KF interface).

Placement and pins
------------------

The block is a 2:1 rectangle with its signal pins on three edges:

========  ============================================================
Edge      Pins
========  ============================================================
west      ``in0_*`` to ``in3_*``, facing the clusterer
east      ``res_valid`` and ``res_data``, towards the serializers
south     ``s_axi_*``, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n`` at
          the south-west corner, then ``scan_en``, ``test_mode``,
          ``scan_in`` and ``scan_out``
========  ============================================================

Signals use M1 to M7. M8 and M9 carry power only, and the block is fed from a
bump array on M9. Place no wiring of your own on M8 or M9 over the block.

Clocks
------

``clk`` must be the core clock at 891.1 ps, 28 times the bunch clock.
``axi_clk`` runs at 1,782.5 ps and needs no phase relation to ``clk``. In
scan shift both run at 10 ns. The block's own clock trees start at the two
clock pins, so give each a single driver.

Budgets at the ports, from the mean clock arrival at the block's registers:

============  ==================  ========================================
Ports         Budget              Why
============  ==================  ========================================
``in*``       400 ps input        the clusterer is adjacent
``res_*``     450 ps output       the serializers are across the die
``s_axi_*``   890 ps each way     the AXI4-Lite master is at the corner
============  ==================  ========================================

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block, so you can drive ``rst_n`` and ``axi_rst_n`` from any source. Hold each
low for at least 32 cycles of ``clk`` and 8 of ``axi_clk``, with both clocks
running. After a core reset the registers take their reset values and must be
written again. The layer table keeps its contents, and the first event seen
after the reset is discarded.

Test
----

``test_mode`` is 0 in functional operation and 1 in scan shift, where it
bypasses the reset synchronizers of the logic. The synchronizer that forces
``res_valid`` low is not bypassed, so that ``rst_n`` never reaches the result
port through a path across the die. ``scan_en`` is 0 in functional operation.
The block has 36 chains: bits 3 to 0 of ``scan_in`` and ``scan_out`` are the
top's own chains and bits 4 + 8k to 11 + 8k are those of engine k.

Engine abstract
---------------

The engine is a hardened block of 200.88 x 100.44 um (``kf_engine.lef``) with
every signal pin on its south edge, on M5, and its supply pins on M6.
It routes on M1 to M6, so the top crosses it on M7 and above only. Place it R0
with its pin edge facing south, or MX with the pin edge facing north, and
with its origin on the 0.432 um grid in x and the 2.16 um grid in y, which
keeps its pins on the top's tracks and its rows on the top's rows. The top's
M7 straps over each engine stand 5.4 um apart for each net and reach its M6
supply pins. Other orientations are not timed or checked.

Port budgets by mode
--------------------

Budgets count from the mean clock arrival at the block's own registers.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output sees 3 fF.

==========================  ==================  ==================  ===============
Ports                       Functional          Scan shift          Reference clock
==========================  ==================  ==================  ===============
``in*``                     400 ps input        3.0 ns              ``clk``
``res_*``                   450 ps output       3.0 ns              ``clk``
``s_axi_*``                 890 ps each way     3.0 ns              ``axi_clk``
``scan_in``, ``scan_out``   100 ps each way     3.0 ns              ``clk``
``scan_en``, ``test_mode``  held at 0, untimed  held at 1, untimed  none
==========================  ==================  ==================  ===============

``scan_en`` and ``test_mode`` are static controls. The constraints of each
mode hold them by case analysis, so no path from them is timed.

The engine's ports have 312 ps on each side in functional mode (35% of the
period, since the top's spine registers face every port) and 3.5 ns in scan
shift.

Scan chains
-----------

The scan flops are stitched by location after placement, so the order of each
chain follows the layout and is given by the netlist (``kf_top.v``), from
``scan_in[k]`` through the chain's flops to ``scan_out[k]``. The kit's scan
flop has only an inverting output, so each flop inverts the data once. A chain
with an odd number of flops delivers its data inverted at ``scan_out``, and a
chain with an even number delivers it unchanged.

=========  ============  ======  ==========================================
Chains     Ports         Flops   Clocks
=========  ============  ======  ==========================================
top 0, 1   bits 0, 1     4,876   ``clk``
           and 4,877
top 2      bit 2         4,877   ``clk``
top 3      bit 3         4,877   ``clk`` and ``axi_clk``
engine k   bits 4 + 8k   1,765   ``clk``, 8 chains an engine
           to 11 + 8k    or
                         1,766
=========  ============  ======  ==========================================

Chain 3 passes from the core domain into the AXI domain. In scan shift both
clocks come from one tester source, and the AXI tree is delayed at its root to
the core tree's insertion (445 against 446 ps at SS on placement estimates),
so the chain shifts with ordinary hold margins.

Power and IR drop
-----------------

The 3% static drop is shared as 1.0% inside each engine and 2.0% at the top.
In run R14 the engine drops 0.96% (VSS) on its own and the top 1.17% (VSS) at
``u_engine3``, 2.13% in all. The block draws 464.3 mW at TT on the testbench's
workload, of which each engine draws 94.2 mW. The drop was taken with the
block fed at its 46 supply pin shapes on M9 for each net, so place a bump
over each of them.

Late kit update
---------------

The kit release that bans SLVT flip-flops and clock gates and the x1 XOR and
XNOR cells, and raises the capacitance of M1 to M7 by 10%, was taken into
release 1.0 by ECO on its frozen build. The block with the mends at its ports
is laid out on the updated kit from synthesis on, like the derivatives, so no
ECO is involved. ``make kit`` writes the updated kit's Liberty, layer RC values
and extraction rules to ``build/kit``, and every level is synthesized, laid
out and timed with them.

Hand-off views
--------------

``make handoff`` builds the views under ``build/kf_engine`` and
``build/kf_top``:

==================================  ==========================================
File                                Contents
==================================  ==========================================
``11_final.gds``                    layout, with the engines' layouts merged
``views/LEVEL.lef``                 abstract
``views/LEVEL_ss.lib``, ``_tt``,    timing model at each corner
``_ff``
``views/LEVEL.v``                   netlist without fill
``views/LEVEL.spef``                parasitics
``views/LEVEL.sdc``                 functional constraints as timed
``views/LEVEL.shift.sdc``           scan shift constraints as timed
==================================  ==========================================

Each Liberty view is written with one corner loaded and without port drivers,
so that hold at the fast corner is not hidden. The kit has one set of
extraction rules for every corner, so one SPEF, extracted with the updated
rules, serves SS, TT and FF.

Estimates
---------

The SRAMs and regfiles have typical Liberty only. Paths through them, the
block's power and its IR drop are therefore estimates, timed with a 10% derate
on those macros, and their power is the 4 mW each that the specification
gives. The timing models of both levels carry those estimates into your own
analysis.

Two-lane derivative
-------------------

The two-lane derivative (release 1.1) is integrated like release 1.0. Its top
has the same ports, pin edges, clocks, resets and scan chains.

Outline and pins
~~~~~~~~~~~~~~~~

==================  ======================  ==================================
Level               Outline                 Pins and layers
==================  ======================  ==================================
``kf_engine``       244.944 x 123.12 um     every signal pin on the south
(two lanes)                                 edge, supply pins on M6, routes
                                            on M1 to M6
``kf_top``          587.088 x 293.76 um     pins as in release 1.0, signals
(two lanes)                                 on M1 to M7, power on M8 and M9
==================  ======================  ==================================

Budgets by mode
~~~~~~~~~~~~~~~

Both levels are timed with the constraint files of the release
(``constraints/kf_engine.func.sdc``, ``constraints/kf_engine.shift.sdc``,
``constraints/kf_top.func.sdc`` and ``constraints/kf_top.shift.sdc``), so the
top's budgets in Port budgets by mode apply unchanged. The engine's ports have
35% of the period on each side in functional mode (312 ps) and 3.5 ns in scan
shift.

Views and kit
~~~~~~~~~~~~~

``make handoff-lanes2`` writes the views of the engine under
``build/kf_engine_lanes2`` and those of the top under ``build/kf_top_lanes2``,
with the file names of the table in Hand-off views. The engine's views keep
the module name ``kf_engine`` (``views/kf_engine.lef``,
``views/kf_engine_ss.lib`` and so on), so take care not to mix them with the
views of release 1.0's engine.

Both levels are built and timed on the updated kit, as release 1.0's design
is.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3% static drop is shared as 1.2% inside each engine and 1.8% at the top.
Each two-lane engine draws an estimated 117.8 mW on the engine testbench's
workload. The measured drops are given in the specification (Arborvitae-KF
specification, Two-lane derivative) and in the run records.

As in release 1.0, the paths through the SRAMs and regfiles, the power and the
IR drop are estimates, because those macros have typical-only views.
