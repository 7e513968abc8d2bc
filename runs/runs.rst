Runs
====

Every run that decided something, newest last. Slack is setup at SS with 5%
OCV and 27 ps uncertainty, with ideal clocks until the clock tree is built.
Area is standard-cell area without macros. Overflow and DRC count stay empty
until routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - d732437
     - kf_engine, LANES 2
     - synthesis
     - -215.5
     - -161.8
     -
     -
     -
     - 13,764
     - `r01_first_synthesis.rst`
   * - R01
     - d732437
     - kf_engine, LANES 1
     - synthesis
     -
     -
     -
     -
     -
     - 9,371
     - `r01_first_synthesis.rst`
   * - R01
     - d732437
     - kf_top
     - synthesis
     -
     -
     -
     -
     -
     - 8,111
     - `r01_first_synthesis.rst`
   * - R02
     - 9975912
     - kf_engine, LANES 2
     - placement
     - +17.1
     - 0.0
     -
     -
     -
     - 15,643
     - `r02_engine_placement.rst`
   * - R03
     - 470dc3d
     - kf_top
     - placement
     - -346.0
     - -577.0
     -
     -
     -
     - 9,875
     - `r03_top_placement.rst`
   * - R04
     - 6881a9e
     - kf_engine, LANES 1
     - placement
     - +30.5
     - 0.0
     -
     -
     -
     - 10,791
     - `r04_one_lane_placement.rst`
   * - R04
     - 6881a9e
     - kf_top
     - placement
     - -126.2
     - -23.0
     -
     -
     -
     - 10,754
     - `r04_one_lane_placement.rst`
   * - R05
     - 403f888
     - kf_top
     - placement
     - -61.1
     - -10.5
     -
     -
     -
     - 10,799
     - `r05_top_pipelining.rst`
   * - R06
     - e7d571d
     - kf_engine
     - routing
     - +15.7
     - 0.0
     - +3.5
     - 0
     - 0
     - 11,643
     - `r06_routing.rst`
   * - R06
     - e7d571d
     - kf_top
     - routing
     - -131.0
     - -15.6
     - +7.2
     - 0
     - 0
     - 12,507
     - `r06_routing.rst`
   * - R07
     - 8b596c6
     - kf_engine
     - sign-off
     - +25.8
     - 0.0
     - +2.6
     - 0
     - 0
     - 11,584
     - `r07_engine_signoff.rst`
   * - R08
     - e7d571d
     - kf_top
     - sign-off
     - -133.0
     -
     - -267.5
     - 0
     - 0
     - 12,358
     - `r08_top_signoff.rst`
   * - R09
     - 9f9d3de
     - kf_top
     - routing
     - +25.1
     - 0.0
     - +7.5
     - 0
     - 0
     - 15,291
     - `r09_top_closure.rst`
   * - R10
     - fbf0984
     - kf_top
     - partial sign-off
     - +14.4
     - 0.0
     - -232.8
     - 0
     - 0
     - 15,310
     - `r10_outline_grid_shift.rst`
   * - R10
     - 906f58b
     - kf_top
     - routing
     - +5.9
     - 0.0
     - +5.9
     - 0
     - 0
     - 15,362
     - `r10_outline_grid_shift.rst`
   * - R11
     - 149450c
     - kf_engine
     - sign-off
     - +29.3
     - 0.0
     - +7.3
     - 0
     - 0
     - 11,706
     - `r11_signoff.rst`
   * - R11
     - 149450c
     - kf_top
     - sign-off
     - +16.0
     - 0.0
     - +6.0
     - 0
     - 0
     - 15,208
     - `r11_signoff.rst`
   * - R12
     - bc16cf6
     - both levels
     - mutation check
     -
     -
     -
     -
     -
     -
     - `r12_mutants.rst`
   * - R13
     - ec50aac
     - kf_engine
     - final (flow)
     - +22.9
     - 0.0
     - +8.0
     - 0
     - 0
     - 11,733
     - `r13_outline_balance.rst`
   * - R13
     - ec50aac
     - kf_top
     - final (flow)
     - +22.2
     - 0.0
     - +7.7
     - 0
     - 0
     - 15,218
     - `r13_outline_balance.rst`
   * - R14
     - 10a53ca
     - kf_engine
     - sign-off
     - +29.4
     - 0.0
     - +7.7
     - 0
     - 0
     - 11,668
     - `r14_closing.rst`
   * - R14
     - 10a53ca
     - kf_top
     - sign-off
     - +32.2
     - 0.0
     - +7.3
     - 0
     - 0
     - 15,114
     - `r14_closing.rst`
   * - R15
     - 2f66d9f
     - kf_engine
     - sign-off
     - +29.4
     - 0.0
     - +7.7
     - 0
     - 0
     - 11,668
     - `r15_eco_engine.rst`
   * - R15
     - 2f66d9f
     - kf_top
     - sign-off
     - +32.2
     - 0.0
     - +7.3
     - 0
     - 0
     - 15,114
     - `r15_eco_top.rst`
   * - R15
     - 2f66d9f
     - kf_engine ECO
     - sign-off
     - +19.3
     - 0.0
     - +7.8
     - 0
     - 0
     - 11,667
     - `r15_eco_engine.rst`
   * - R15
     - 2f66d9f
     - kf_top ECO
     - sign-off
     - +19.7
     - 0.0
     - +7.4
     - 0
     - 0
     - 15,113
     - `r15_eco_top.rst`
   * - L01
     - cbeff9d
     - kf_engine_lanes2
     - final
     - -1.8
     - -0.002
     - +7.9
     - 0
     - 0
     - 16,844
     - `l01_two_lane_engine.rst`
   * - L02
     - 3d04706
     - kf_engine_lanes2
     - sign-off timing
     - +15.2
     - 0.0
     - +8.5
     - 0
     - 0
     - 17,011
     - `l02_two_lane_outline.rst`
   * - L03
     - 3a0e572
     - kf_top_lanes2
     - final
     - +15.1
     - 0.0
     - +7.6
     - 0
     - 0
     - 14,791
     - `l03_two_lane_top.rst`
   * - L04
     - b0d79c7
     - kf_engine_lanes2
     - sign-off, PASS
     - +15.2
     - 0.0
     - +8.5
     - 0
     - 0
     - 16,927
     - `l04_two_lane_signoff.rst`
   * - L04
     - b0d79c7
     - kf_top_lanes2
     - sign-off, PASS
     - +24.3
     - 0.0
     - +7.8
     - 0
     - 0
     - 14,791
     - `l04_two_lane_signoff.rst`
   * - L05
     - a59f661
     - kf_top_lanes2
     - final
     - +5.7
     - 0.0
     - +6.8
     - 0
     - 0
     - 14,666
     - `l05_flat_misses.rst`
   * - L06
     - da0c505
     - kf_engine_lanes2
     - sign-off, PASS
     - +15.2
     - 0.0
     - +8.5
     - 0
     - 0
     - 16,927
     - `l06_release_1_1.rst`
   * - L06
     - da0c505
     - kf_top_lanes2
     - sign-off, PASS
     - +17.1
     - 0.0
     - +8.2
     - 0
     - 0
     - 14,494
     - `l06_release_1_1.rst`
   * - P01
     - da0c505
     - kf_engine_lanes2, kf_top_lanes2
     - power in the full-rate window
     -
     -
     -
     -
     -
     -
     - `p01_power_baseline.rst`
   * - P02
     - 20aa5e1
     - kf_engine_lp
     - final, power 53.57 mW outside the macros
     - +26.7
     - 0.0
     - +9.5
     - 0
     -
     - 17,519
     - `p02_attempt1.rst`
   * - P02
     - 20aa5e1
     - kf_top_lp
     - final, power 54.05 mW outside the macros
     - -24.0
     - -0.2
     - +9.0
     - 0
     -
     - 15,575
     - `p02_attempt1.rst`
   * - P03
     - 042b7e3
     - kf_top_lp
     - mutants 25 of 30 and 14 of 20; survivors proved with the equivalence tool or a model check, one open
     -
     -
     -
     -
     -
     -
     - `p03_top_mutants.rst`
   * - P04
     - 2b266eb
     - kf_engine_lp
     - final, power 52.57 mW outside the macros
     - +28.0
     - 0.0
     - +10.2
     - 0
     -
     - 16,565
     - `p04_closure_attempt3.rst`
   * - P04
     - 0391be5
     - kf_top_lp
     - final, power 52.60 mW outside the macros (77b045c, before the hold padding)
     - +17.7
     - 0.0
     - +12.9
     - 0
     -
     - 15,003
     - `p04_closure_attempt3.rst`
   * - P06
     - eed160f
     - kf_engine_lp
     - sign-off, 27 passed, rtl and record failed; power 52.53 mW outside the macros
     - +36.9
     - 0.0
     - +9.9
     - 0
     - 0
     - 16,482
     - `p06_engine_signoff.rst`
   * - P06
     - c206a87
     - kf_engine_lp
     - final, arrays out of the gated registers
     - +0.4
     - 0.0
     - +9.8
     - 0
     -
     - 16,444
     - `p06_engine_signoff.rst`
   * - P07
     - 2b12051
     - kf_engine_lp
     - sign-off, 28 passed, record open; power 51.92 mW outside the macros
     - +14.5
     - 0.0
     - +9.7
     - 0
     - 0
     - 16,434
     - `p07_closure_signoff.rst`
   * - P07
     - fe52179
     - kf_top_lp
     - final, squarer region, registers at their loads, late squared spacing
     - +27.4
     - 0.0
     - +11.5
     - 0
     - 0
     - 15,093
     - `p07_closure_signoff.rst`
   * - P07
     - fe52179
     - kf_top_lp
     - sign-off, 28 passed, levels and record open; power 53.04 mW outside the macros
     - +37.6
     - 0.0
     - +11.5
     - 0
     - 0
     - 14,920
     - `p07_closure_signoff.rst`
   * - P08
     - cf28d8a
     - kf_engine_lp
     - recorded sign-off from a clean clone, SIGNOFF PASS, 28 checks
     - +14.5
     - 0.0
     - +9.7
     - 0
     - 0
     - 16,434
     - `p08_release_1_2.rst`
   * - P08
     - cf28d8a
     - kf_top_lp
     - recorded sign-off from a clean clone, SIGNOFF PASS, 29 checks
     - +37.6
     - 0.0
     - +11.5
     - 0
     - 0
     - 14,920
     - `p08_release_1_2.rst`
   * - P08
     - cf28d8a
     - kf_engine_lp
     - release run, SIGNOFF PASS, 29 checks with record
     - +14.5
     - 0.0
     - +9.7
     - 0
     - 0
     - 16,434
     - `p08_release_1_2.rst`
   * - M01
     - c37fe4f
     - kf_engine
     - routed, one lane, mended RTL
     - +22.9
     - 0.0
     - +8.1
     - 0
     - 0
     - 11,638
     - `m01_port_mends.rst`
   * - M01
     - c37fe4f
     - kf_top
     - routed, one lane, mended RTL, one endpoint missed
     - -7.6
     - -0.008
     - +9.2
     - 0
     - 0
     - 16,586
     - `m01_port_mends.rst`
   * - M01
     - c37fe4f
     - kf_engine_lanes2
     - routed repair, outline for 32 staging words and 24 result entries
     - +30.9
     - 0.0
     - +10.0
     - 0
     - 0
     - 18,507
     - `m01_port_mends.rst`
   * - M01
     - c37fe4f
     - kf_top_lanes2
     - routed repair, mended RTL
     - +28.0
     - 0.0
     - +8.9
     - 0
     - 0
     - 15,904
     - `m01_port_mends.rst`
   * - M01
     - c37fe4f
     - kf_engine_lp
     - routed repair, slack read again before each SLVT swap
     - +15.1
     - 0.0
     - +9.9
     - 0
     - 0
     - 18,106
     - `m01_port_mends.rst`
   * - M01
     - c37fe4f
     - kf_top_lp
     - routed repair, mended RTL
     - +0.7
     - 0.0
     - +11.9
     - 0
     - 0
     - 16,219
     - `m01_port_mends.rst`
   * - M02
     - 1441cb5
     - kf_engine
     - routed repair, updated kit from synthesis on
     - +19.3
     - 0.0
     - +7.6
     - 0
     - 0
     - 11,646
     - `m02_release_on_kit.rst`
   * - M02
     - 1441cb5
     - kf_top
     - routed repair, updated kit from synthesis on
     - +45.3
     - 0.0
     - +9.0
     - 0
     - 0
     - 16,601
     - `m02_release_on_kit.rst`
   * - M03
     - 800ccd3
     - kf_engine_lanes2
     - whole sign-off, PASS
     - +37.9
     - 0.0
     - +7.7
     - 0
     - 0
     - 18,420
     - `m03_mended_signoffs.rst`
   * - M03
     - 2762de5
     - kf_engine
     - whole sign-off, PASS
     - +29.3
     - 0.0
     - +9.1
     - 0
     - 0
     - 11,582
     - `m03_mended_signoffs.rst`
   * - M03
     - 71851f2
     - kf_top
     - whole sign-off, PASS
     - +53.4
     - 0.0
     - +8.5
     - 0
     - 0
     - 16,452
     - `m03_mended_signoffs.rst`
   * - M03
     - 71851f2
     - kf_top_lanes2
     - whole sign-off, PASS
     - +42.4
     - 0.0
     - +8.8
     - 0
     - 0
     - 15,724
     - `m03_mended_signoffs.rst`
   * - M04
     - 19eaf8f
     - kf_top_lp
     - routed shift-mode hold repair, opened counts clocked late
     - +13.1
     - 0.0
     - +10.3
     - 0
     - 0
     - 16,294
     - `m04_power_build_closing.rst`
   * - M04
     - f3807c9
     - kf_engine
     - make signoff from a clean checkout, PASS
     - +29.3
     - 0.0
     - +9.1
     - 0
     - 0
     - 11,582
     - `m04_power_build_closing.rst`
   * - M04
     - f3807c9
     - kf_top
     - make signoff from a clean checkout, PASS
     - +53.4
     - 0.0
     - +8.5
     - 0
     - 0
     - 16,452
     - `m04_power_build_closing.rst`
   * - M04
     - 2e677c0
     - kf_engine_lp
     - whole sign-off, PASS
     - +21.6
     - 0.0
     - +9.7
     - 0
     - 0
     - 18,019
     - `m04_power_build_closing.rst`
   * - M04
     - 2e677c0
     - kf_top_lp
     - whole sign-off, PASS
     - +22.7
     - 0.0
     - +7.1
     - 0
     - 0
     - 16,114
     - `m04_power_build_closing.rst`
   * - M05
     - a39f419
     - kf_top_lp
     - routed repair, engines taken in turn
     - -84.7
     - -0.740
     - +10.5
     - 0
     - 0
     - 16,483
     - `m05_engines_in_turn.rst`
   * - M05
     - a39f419
     - kf_top
     - routed repair, engines taken in turn
     - +28.1
     - 0.0
     - +8.5
     - 0
     - 0
     - 16,444
     - `m05_engines_in_turn.rst`
   * - M05
     - a39f419
     - kf_top_lanes2
     - routed repair, engines taken in turn
     - +42.7
     - 0.0
     - +8.6
     - 0
     - 0
     - 15,694
     - `m05_engines_in_turn.rst`
   * - M05
     - d7c26e7
     - kf_top_lp
     - routed repair, density 0.60, next engines late
     - -6.5
     - -0.011
     - +12.4
     - 0
     - 0
     - 16,448
     - `m05_engines_in_turn.rst`
   * - M06
     - 270810e
     - kf_top
     - whole sign-off, PASS
     - +38.8
     - 0.0
     - +7.8
     - 0
     - 0
     - 16,295
     - `m06_tops_closed.rst`
   * - M06
     - bebd88f
     - kf_top_lp
     - routed repair, squared spacing's top bits one more buffer late
     - +11.4
     - 0.0
     - +12.4
     - 0
     - 0
     - 16,436
     - `m06_tops_closed.rst`
   * - M06
     - af88381
     - kf_top_lp
     - whole sign-off, PASS
     - +27.9
     - 0.0
     - +12.2
     - 0
     - 0
     - 16,265
     - `m06_tops_closed.rst`
   * - M07
     - 5c3995e
     - kf_engine_lanes2
     - release sign-off run, PASS
     - +37.9
     - 0.0
     - +7.7
     - 0
     - 0
     - 18,420
     - `m07_lanes2_top_signoff.rst`
   * - M07
     - 5c3995e
     - kf_top_lanes2
     - whole sign-off, PASS
     - +51.1
     - 0.0
     - +8.5
     - 0
     - 0
     - 15,513
     - `m07_lanes2_top_signoff.rst`
   * - M07
     - 5c3995e
     - kf_engine
     - release sign-off run, PASS
     - +29.3
     - 0.0
     - +9.1
     - 0
     - 0
     - 11,582
     - `m07_lanes2_top_signoff.rst`
   * - M07
     - 5c3995e
     - kf_top
     - release sign-off run, PASS
     - +38.8
     - 0.0
     - +7.8
     - 0
     - 0
     - 16,295
     - `m07_lanes2_top_signoff.rst`
   * - M07
     - 5c3995e
     - kf_engine_lp
     - release sign-off run, PASS
     - +21.6
     - 0.0
     - +9.7
     - 0
     - 0
     - 18,019
     - `m07_lanes2_top_signoff.rst`
