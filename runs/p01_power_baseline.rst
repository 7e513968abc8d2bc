P01: power baseline of release 1.1 at full rate
=================================================

The power-recovery build is measured in the steady full-rate span of each
locked workload case. ``make lp-power-window`` (``scripts/power_window.py``)
runs the case in the simulator with a probe on every engine's issue unit and
takes the longest span in which every engine issues an update in every cycle,
less 20 ns at each end, so that the loop of 17 cycles ahead of and behind the
issue is full too. The ends are rounded to 10 ns and fixed in the
configurations as ``power.from_ns`` and ``power.to_ns``::

   kf_engine_tb.dut.u_issue.probe: every cycle from 486.931 to 3183.097 ns, 3027 cycles
   PASS: full rate together from 486.931 to 3183.097 ns; window from_ns = 510, to_ns = 3160
   kf_tb.dut.u_engine2.u_issue.probe: every cycle from 7265.659 to 14452.465 ns, 8066 cycles
   PASS: full rate together from 7265.659 to 14449.792 ns; window from_ns = 7290, to_ns = 14430

The engine case holds seven events at full rate and then four in bursts, so
its window is the first part (2,650 ns of the 6,319 ns run). The top case runs
17 events at full rate, so its window is 7,140 ns of the 17,199 ns run. Asked
for two issue units on the engine case, the script fails (``FAIL: 1 issue units
issued, against 2``).

Baseline
--------

The power check (``signoff run --only power``) of the new configurations ran
on release 1.1's final databases (final DEFs 63e9a9d9 and 3bee4440) in the
clean clone of run L06, with the commands that ``make lp-power-baseline``
holds, and with the top's engines read from L06's engine run. The whole-run
figures are those of L06.

.. list-table::
   :header-rows: 1

   * - Level
     - Span
     - ``power_mw``
     - ``macro_power_mw``
     - Outside the macros (mW)
   * - kf_engine
     - window, 510 to 3,160 ns
     - 123.60
     - 61.27
     - 62.33
   * - kf_engine
     - whole run (L06)
     - 117.76
     - 61.24
     - 56.52
   * - kf_top
     - window, 7,290 to 14,430 ns
     - 570.16
     - 506.81
     - 63.34
   * - kf_top
     - whole run (L06)
     - 554.38
     - 506.80
     - 47.58

The top counts each engine with its own run's figure, 117.8 mW from L06 in
both rows, so its total holds the engines' whole-run power. The make target
points the top at the baseline engine run instead, which changes the total and
not the power outside the macros. The
target of the build is at most 85% of the window figures outside the macros:
52.98 mW for the engine and 53.84 mW for the top.

Split
-----

``make power-split-LEVEL SPLIT_RUN=... SPLIT_LAYOUT=...``
(``scripts/power_split.py``) reads the power check's ``power/instances.tsv``
and the final netlist. A cell without a hierarchical name goes to the unit
that its fan-out reaches, else its fan-in. Clock cells are those on the clock
ports' nets through buffers and clock gates, and a register counts as gated
when a clock gate lies on its clock path. Repair cells are those that the
synthesized netlist does not hold (by name), and cells whose master changed.
The script fails when the cells outside the macros do not add up to the run's
figure within 0.5%, which it did while it still counted the regfiles
(``FAIL: cells outside the macros add up to 99.60 mW against 62.33 mW in the
run``).

.. list-table:: Engine in the window, by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Combinational
     - 92,657
     - 12.37
     - 17.57
     - 0.41
     - 30.35
   * - Sequential
     - 18,454
     - 22.25
     - 2.37
     - 0.05
     - 24.67
   * - Clock (tree and gates)
     - 1,163
     - 2.38
     - 4.93
     - 0.01
     - 7.31
   * - Regfiles (Liberty, without the fixed 4 mW each)
     - 6
     - 36.23
     - 0.27
     - 0.77
     - 37.27

.. list-table:: Engine in the window, by unit (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Total
   * - Lane 1 (``g_lane1``)
     - 1.23
     - 8.86
     - 12.03
     - 22.12
   * - Lane 0 (``u_lane0``)
     - 0.97
     - 8.86
     - 11.63
     - 21.46
   * - Issue
     - 0.11
     - 2.50
     - 2.60
     - 5.21
   * - Queue
     - 0.29
     - 1.78
     - 2.09
     - 4.16
   * - State
     - 0.43
     - 1.75
     - 1.25
     - 3.42
   * - Result
     - 0.01
     - 0.92
     - 0.52
     - 1.45
   * - Tree cells that reach several units
     - 4.27
     - 0
     - 0.24
     - 4.51

In the engine the clock tree takes 7.27 mW in 1,099 buffers and the 64 clock
gates 0.04 mW. No delay buffer follows the tree. Of the 18,454 registers,
11,190 are clocked in every cycle (22.61 mW) and 7,264 sit behind gates
(2.06 mW). The registers' internal power, clock pins and data together, is
22.25 mW. The power check gives no figure for the clock pins alone, but a
gated register whose D input is quiet draws 0.005 uW (the id table,
``u_issue.g_id``), one whose D input toggles draws 0.3 uW (the parameter cache),
and one that shifts data every cycle about 2 uW. The repair's cells draw
18.9 mW: 6.55 mW in 7,449 buffers, 2.89 mW in 3,355 resized cells, 1.53 mW in
11,895 hold buffers and 0.78 mW in 644 port buffers. Cells whose threshold
changed draw 10.79 mW, but their own share of it is not separated.

The largest register groups of the engine (mean per flip-flop):

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - mW
     - uW each
     - Note
   * - ``carry`` of each lane, edges 4 to 13
     - 2 x 2,058
     - 8.45
     - 2.05
     - copied unchanged through 9 registers
   * - ``u_state.status``
     - 896
     - 1.25
     - 1.40
     - one of 64 slots written a cycle, all clocked
   * - ``u_issue.g_cache``
     - 3,200
     - 1.04
     - 0.33
     - gated, D toggled by the broadcast register
   * - ``u_issue.broadcast``
     - 192
     - 0.48
     - 2.49
     - loads the port in every cycle, valid or not
   * - ``u_queue.input_word``
     - 256
     - 0.63
     - 2.44
     - loads idle input lanes too
   * - ``u_queue.g_stage``
     - 1,024
     - 0.43
     - 0.42
     - gated, D toggled by the input words
   * - ``u_issue.g_id``
     - 1,024
     - 0.005
     - 0.005
     - gated, already quiet

The parameter cache and the id table are clock-gated already in release 1.1,
so gating them saves nothing. The cache's 1.04 mW comes from its D inputs,
which the broadcast register drives with the port's data in every cycle. The
testbench drives changing data on ports that carry nothing, as any upstream
logic may.

.. list-table:: Top in the window, by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Sequential
     - 19,513
     - 29.88
     - 2.91
     - 0.05
     - 32.84
   * - Combinational
     - 73,503
     - 6.65
     - 11.46
     - 0.17
     - 18.27
   * - Clock (tree, gates, delay buffers)
     - 1,202
     - 4.62
     - 7.61
     - 0.004
     - 12.23
   * - SRAMs (Liberty, without the fixed 4 mW each)
     - 9
     - 15.10
     - 0.02
     - 0.64
     - 15.77

.. list-table:: Top in the window, by unit (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Total
   * - Barycenter units (four)
     - 3.00
     - 22.60
     - 12.00
     - 37.60
   * - Distributor
     - 0.67
     - 6.51
     - 2.73
     - 9.91
   * - Spine registers
     - 0.01
     - 1.60
     - 3.16
     - 4.77
   * - Collector
     - 0.32
     - 0.71
     - 0.23
     - 1.25
   * - Layer table
     - 0.21
     - 0.93
     - 0.10
     - 1.24
   * - Registers and AXI
     - 0.20
     - 0.46
     - 0.03
     - 0.68
   * - Tree cells that reach several units
     - 7.76
     - 0
     - 0.01
     - 7.77

At the top the tree takes 12.07 mW in 995 buffers, the five delay buffers
after it (the engines' clock pins and the finish flag) 0.03 mW and 202 clock
gates 0.13 mW. Of 19,513 registers, 16,441 are clocked in every cycle
(32.69 mW). The repair's buffers draw 8.18 mW (17,756 cells), hold buffers
1.11 mW and resized cells 0.52 mW. In the four barycenter units the delay
chains ``sums_1`` (1,920 flip-flops, 4.46 mW), ``fields_1`` (960, 1.66 mW) and
``variance_2`` (784, 1.60 mW) copy words unchanged, and the multiplier and
reciprocal rows hold 3,168 flip-flops (6.32 mW). The distributor's
``lane_word`` holds 2,048 flip-flops (4.23 mW).

Not measured
------------

Glitch power is left out by the power check, which takes activity from a run
without cell delays. The regfiles' and SRAMs' power is their Liberty figure and
the configuration's fixed 4 mW each. The split of the clock pins from the
registers' data power is the estimate above, not a figure of the check.
