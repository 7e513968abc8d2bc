P02: power recovery, attempts 1 and 2
=====================================

Each change answers a line of run P01. Every register group that copies a
word unchanged through several stages, or loads data that nothing reads, now
holds it in clock-gated rows (``rtl/lp/kf_delay.sv``). A line of DEPTH rows
writes one row a cycle round a one-hot ring and reads the oldest row, so it
delays exactly as a chain of DEPTH registers does, and every gate is open in
reset so that the rows leave it with known values.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Line of P01
   * - Lanes
     - The predicted state and threshold wait for edge 14 in 9 gated rows, and
       the gains' operands cross edges 5 to 8 in 4 gated rows
     - ``carry``, 2 x 2,058 flip-flops, 8.45 mW
   * - Issue
     - The broadcast register loads only when ``par_valid`` is set
     - ``broadcast`` 0.48 mW and the cache's D inputs 1.04 mW
   * - Queue
     - Each input word loads only when its lane is valid
     - ``input_word`` 0.63 mW and the staging rows' D inputs 0.43 mW
   * - State
     - Each of the 64 status slots is clocked only when written
     - ``u_state.status``, 1.25 mW
   * - Barycenter units
     - ``fields_1``, ``measured_1``, ``variance_2`` and the valid bits in one
       line of 14 rows, ``sums_1`` with the exponent in 9 rows, the
       reciprocal's seed in 3 rows (``kf_bary_gated``)
     - 3,664 chain flip-flops, 7.7 mW
   * - Distributor
     - The lane decisions in 6 rows and the measurement fields in 8 rows
     - ``lane_word``, ``lane_id``, 4.7 mW

Every line ends in a plain register where its output starts a timed datapath.
The engine testbench passes all six runs and the top testbench all twelve,
cycle-exact, in the simulator. In the sign-off's function checks (``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants,coverage``, commit 20aa5e1) the engine passes lock,
design, bench (9 of 9), coverage and mutants. The top passes lock, design,
bench (16 of 16) and coverage, and fails mutants: 25 of 30 drawn mutants are
caught against the 26 that the bar asks. The draw changed with the new
modules. Among the survivors are a status slot's reset value stuck at 1
(``rtl/lp/kf_state.sv:251``), a status gate's enable with ``valid[14]`` stuck
at 1, and release 1.1's own survivors in the id table and result gates. The
testbench is locked, so these need a bench of the project's own beside it.

Engine
------

The first routed engine (release 1.1's outline, without the status gates)
reached 68.2% utilization, outside the 66% band, so the engine takes a new
outline of 238.896 x 119.88 um (flow/kf_engine_lp/settings.tcl). Figures of
the power check in the window (``signoff run --only power``):

.. list-table::
   :header-rows: 1

   * - Engine
     - Outside the macros (mW)
     - Of P01
     - Setup / hold in the flow (ps)
     - Utilization
   * - Release 1.1 (P01)
     - 62.33
     - 100%
     - +7.8 / +7.8
     - 66.6%
   * - Lanes, issue and queue, release 1.1's outline
     - 55.69
     - 89.3%
     - +30.2 / +9.2
     - 68.2%
   * - Attempt 1: with the status gates, new outline (20aa5e1 without the
       state unit's control rows)
     - 54.00
     - 86.6%
     - +33.8 / +9.6
     - 66.1%
   * - Attempt 2: with the state unit's control rows (20aa5e1)
     - 53.57
     - 85.9%
     - +26.7 / +9.5
     - 66.2%
   * - Attempt 2 with repairs aimed 5 ps past the period
     - 54.20
     - 87.0%
     - +14.0 / +9.8
     - 66.4%

Attempt 1 splits as 17.28 mW sequential (24.67 in P01), 6.14 mW clock tree
and gates (7.31) and 30.58 mW combinational (30.35). Of its 18,480 registers
11,403 sit behind gates. Attempt 2 adds the state unit's control rows
(252 shifting flip-flops, 0.47 mW in attempt 1) and reaches 53.57 mW, 0.59 mW
over the target of 52.98 mW. A lower repair margin (5 ps past the period
against release 1.1's 15 ps) bought 47 um2 more cells and 0.63 mW more, so
it was not kept. The remaining lines are the lanes' combinational logic
(24.5 mW, the 17 products), the repair's buffers (7.35 mW in 8,173 cells) and
the gain operands carried through edges 9 to 13 (1.81 mW), which every stage
reads.

Top
---

.. list-table::
   :header-rows: 1

   * - Top
     - Outside the macros (mW)
     - Of P01
     - Sequential
     - Clock tree and gates
     - Combinational
   * - Release 1.1 (P01)
     - 63.34
     - 100%
     - 32.84
     - 12.23
     - 18.27
   * - Attempt 1
     - 54.05
     - 85.3%
     - 22.97
     - 10.47
     - 20.61

The target is 53.84 mW, so attempt 1 misses it by 0.21 mW. The barycenter
units fall from 37.60 to 32.69 mW and the distributor from 9.91 to 7.75 mW.
The combinational part rises by 2.34 mW, in the rows' multiplexers and in the
repair of the paths below. The top's power check counted the engines by their
Liberty, because the engine run that it read was a power check alone, so its
total (89.81 mW) is not comparable with P01's; the power outside the macros
is.

The first routed top with the attempt 1 engine misses setup in the flow by
24.0 ps at SS, on the barycenter reciprocal (``u_bary3.u_recip.fraction_2`` to
``error_sum_3``) and on the collector's paths (``u_collect.remaining`` to
``out_finished``, -20.8 ps). Release 1.1's top closed at +5.7 ps in the flow.
The die grew with the engine's outline, and the reciprocal's seed line moved
its rows' loads.

Still open
----------

The target at the top, the top's timing closure, both sign-offs, the own
checks on the new levels, the release rebuild checks and the three-chain CI
run.
