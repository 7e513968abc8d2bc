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
top's own chains and bits 4 + 8k to 11 + 8k are those of engine k. A chain
output inverts its input, because the kit's scan flop has only an inverting
output.

Hand-off views
--------------

``make`` builds the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
of each level under ``build/``. Each Liberty view is written with one corner
loaded and without port drivers, so that hold at the fast corner is not hidden.
