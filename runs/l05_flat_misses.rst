L05: the two-lane top's flat misses
===================================

Run L04 left two own checks of ``kf_top_lanes2`` failing: flat hold in shift
mode at SS (-3.6 ps) and flat register skew at SS (91.4 ps against the
project's 89.1 ps). Both were traced on the databases of L04, rebuilt from
commit 7b89fdd in an empty build folder (final DEFs 63e9a9d9 engine and
7b7a7052 top, as in L04), and both closed with the first change, commit
a59f661.

Flat hold in shift mode
-----------------------

The path runs from ``rst_n`` to ``u_core_reset_to_axi.first_stage``, the
test-mode path into the AXI domain's copy of the core reset. The flat check
(``make lanes2-own-flat-timing``) and the top's own sign-off
(``signoff run --only slack`` on the same databases) give it as follows at SS:

=================================  ===============================  ===============================
Term                               Flat check                       Top sign-off
=================================  ===============================  ===============================
Launch reference                   ``u_engine2/u_state.status``     ``u_bary0.u_multiply_y.u_rows``
                                   ``[22][1]``, 431.9 ps            ``...held_carry[40]``, 465.9 ps
Input delay of ``rst_n``, shift    0 ps (min)                       0 ps (min)
Port to D (``input326``, 3 gates)  95.1 ps                          93.7 ps
Capture clock at ``first_stage``   517.6 ps                         519.0 ps
Check                              hold, 4.9 ps, 8 ps uncertainty   hold, 4.8 ps, 8 ps uncertainty
Slack                              -3.6 ps                          +27.8 ps
=================================  ===============================  ===============================

The launch reference makes the miss. Both runs read the same shift SDC, which
times every port against the register nearest the mean clock arrival. The
top's sign-off takes the engines as macros, so its mean is that of the top's
own registers. The flat check also counts the engines' 73,816 registers, and
at SS these ran 14 to 28 ps ahead of the top's (means of 471.8 ps in engines
0 and 2 and 457.4 ps in engines 1 and 3, against 485.6 ps). The die's mean
was 469.0 ps, and the register chosen in an engine had an early arrival
34.0 ps before that of the top's reference. The wire and load of ``rst_n``, the
capture clock and the check differ by 1.5 ps or less.

The engines run ahead because the top's tree balances each engine's clock pin
by the late insertion that the engine's view gives, 221 ps at SS, which is
that of its latest register. The engine's registers lie about 192 ps behind
the pin on average.

Release 1.0 has the same offset: its engines ran 23 to 25 ps ahead of the top
(422 to 425 ps against 447.2 ps at SS), and its flat reference was an engine
register at 397.0 ps. The same path has +175.2 ps there at SS and +85.1 ps at
FF, because release 1.0's hold repair put five buffers (144 ps) on the
``rst_n`` port net ahead of its port buffer, which every load of the port
shares. In the derivative the hold repair put its eight buffers behind the
port buffer, on the branch to ``u_core_reset_sync.second_stage`` alone, so the
path into ``first_stage`` kept 27.8 ps at the top's sign-off, which the lower
flat reference took. The release's worst flat removal in shift mode at FF is
still +13.1 ps (``axi_rst_n`` into ``u_axi_reset_sync.first_stage``), as in
R14, from the rebuild of release 1.0 in this run.

The fix is in the layout. After the tree is built, each engine's clock pin is
delayed by one buffer (``late_clock_pins`` in the top's back-end settings, the
same step that delays listed registers). At SS the engines' means are then
489.1 and 502.9 ps against the top's 488.7 ps, and the die's mean is 494.3 ps.
The flat reference is a top register
(``u_dist.g_entry[102].stored_next[4]``, 459.1 ps), and the path has +33.1 ps
at SS and +19.5 ps at FF, where it had +1.5 ps. The constraints are unchanged.

The five worst flat hold paths after the fix, from the flat check's new list
(``hold_paths.tsv`` of each session):

======  ======  ========  =============================================================================
Mode    Corner  Slack     Path
======  ======  ========  =============================================================================
func    SS      16.6 ps   ``u_engine{0,1,2,3}/u_issue.broadcast[166]`` to ``g_cache[13].entry[162]``
                          (four paths, into the scan input)
                16.7 ps   ``u_engine2/u_issue.broadcast[86]`` to ``g_cache[11].entry[183]``
func    FF      5.9 ps    ``s_axi_wdata[29]`` to ``u_axi.request_data[29]``
                7.8 ps    ``u_engine{0,1,2,3}/u_issue.broadcast[86]`` to ``g_cache[11].entry[183]``
                          (four paths, into the scan input)
shift   SS      16.6 ps   as func at SS
                16.7 ps
shift   FF      5.9 ps    as func at FF
                7.8 ps
======  ======  ========  =============================================================================

Flat register skew
------------------

The latest sink was the collector's finish flag at 537.1 ps, 29 ps after the
next (the layer table SRAM at 508.1 ps), and the earliest were the registers
of engines 1 and 3 at 445.7 ps. The flag's clock took two buffers after the
tree, because its capture path of 24 cells from ``u_collect.remaining[61]``
missed by 13.6 ps (run L03). Two buffers met the path with 39.0 ps to spare at
the top's sign-off, so one buffer is enough. With one buffer, and the engines
one buffer later, the flat skew is 41.1 ps at SS (476.6 to 517.7 ps) and
32.0 ps at FF. The flag's path is now the die's worst flat setup path::

   Startpoint: u_collect.remaining[61]$_SDFFE_PP0P_
    527.3  527.3   clock network delay (propagated)
   Endpoint: u_collect.out_finished$_DFF_P_
    479.8 1370.9   clock network delay (propagated)
              5.7   slack (MET)

Figures
-------

==================================  ====================  ====================
Figure                              L04 (7b89fdd)         L05 (a59f661)
==================================  ====================  ====================
Flat setup, func SS                 +7.8 ps               +5.7 ps
Flat hold, func FF                  +6.5 ps               +5.9 ps
Flat hold, shift SS                 -3.6 ps               +16.6 ps
Flat hold, shift FF                 +1.5 ps               +5.9 ps
``rst_n`` to ``first_stage``, SS    -3.6 ps               +33.1 ps
Flat register skew, SS / FF         91.4 / 56.4 ps        41.1 / 32.0 ps
Flow setup, SS                      +15.1 ps              +5.7 ps
Flow hold, FF                       +7.6 ps               +6.8 ps
Top cells with taps                 101,463               100,123
SLVT share, top                     14.2%                 12.4%
Engine channels                     10.0 um               10.0 um
==================================  ====================  ====================

The engine is unchanged (final DEF 63e9a9d9). The top's drop and its own
sign-off were not run on this build. They are in the release run, L06. The
flat check now fails a session that writes no list of its worst hold paths,
which was seen once with a session whose list was removed after it ran::

   FAIL: shift at ss wrote no list of its worst hold paths
   FAIL: flat timing, 1 failed
