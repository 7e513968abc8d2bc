Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below gives the
failing case, its severity, the fix in the specification and the test or run
that covers it. Bench runs are named as ``+test=NAME`` of the top-level
testbench. A row whose test does not exist yet is listed in ``tb/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Four clusters of one engine send words on all four streams in one
       cycle. The queue regfile has one write port and the streams cannot be
       held, so three words are lost.
     - high
     - Staging FIFO with four write ports, 16 words deep, derived with the
       queue and cache depths from the input schedule in the specification.
       Sticky overflow bit.
     - ``+test=align`` (worst alignment that the schedule allows, error bits
       clear, results match the model) and ``+test=overload`` (schedule
       broken, overflow bit set).
   * - DR-02
     - Two events are always in flight, about 18 layers apart. A parameter
       cache indexed by layer alone is overwritten for one event while the
       other still needs it.
     - high
     - Broadcast once per layer of each event, tagged with the parity. Cache
       indexed by parity and the low three layer bits, each entry tagged
       with its layer.
     - ``+test=workload`` with tables that differ in every field from layer
       to layer.
   * - DR-03
     - A shower that starts deep has no measurement at layer 0, and energy 0
       gave a reciprocal of zero and S of zero.
     - high
     - Initialized bit per slot. Energy 0 never measures. The first measured
       layer initializes. S is clamped to one LSB. A cluster with no
       measurement is flagged.
     - ``+test=directed``: energy 0 at layer 0, leading empty layers, a
       cluster with no measurement, a variance of zero.
   * - DR-04
     - One domain's reset alone breaks the toggle parity of the AXI crossing,
       so the core replays or invents an access.
     - high
     - Each reset is synchronized into the other domain. Both halves of the
       crossing are cleared while either reset is asserted. AXI readies are
       low while the core is in reset.
     - ``+test=resets``: each reset alone in mid-traffic, in every cycle of
       a transfer, both release orders, an access in the first cycle after
       each reset.
   * - DR-05
     - A core reset mid-event, or a lost input word, leaves an event that
       never completes and stops ``res_valid`` for good.
     - high
     - Discard rule after a core reset. Assignment entries with valid bit and
       next layer, with mismatches dropped and counted. Event timeout with a
       missing flag.
     - ``+test=reset_mid`` and ``+test=drops``.
   * - DR-06
     - The table SRAM did not fit the south band, and about 780 east-west
       wires had to pass it. M7 is vertical, so no top wire crosses an
       engine from east to west.
     - high
     - 2 x 2 engine array around a horizontal spine, table SRAM in the west
       strip, spine width from a track count.
     - Floorplan check script on the placed top, and a global route of the
       top without overflow.
   * - DR-07
     - The result needs the event tag and cluster id, which never reached the
       engine, and fixed 32-bit values alone fill 128 bits.
     - medium
     - Id and tag kept per slot and event from slot opening. Result fields of
       25 bits.
     - ``+test=workload`` with shuffled cluster ids, every field compared.
   * - DR-08
     - The shower start flag and layer had no storage.
     - medium
     - Status array in flip-flops. Only a measured layer sets the flag, and
       only the first crossing is kept.
     - ``+test=directed``: two crossings, and a large innovation on a layer
       without measurement. Its second case puts the normalized innovation
       squared at most a few LSBs from the threshold on every layer up to the
       first crossing, just below it before and at or just above it there,
       for two layers of each cache entry in every engine.
   * - DR-09
     - Busy bits behind a clock gate never see the synchronous reset, so a
       slot stays busy after a reset.
     - medium
     - Every clock-gate wrapper adds the reset to its enable.
     - Four-state simulation after reset, and ``+test=reset_mid`` with words
       in the loop. ``+test=reset_state``: a core reset in mid-traffic, then
       an event of each parity whose layer 0 words are all lost in the
       staging FIFOs, so every slot starts from the status that the reset
       left. Also a broadcast lost after a reset, which every engine must
       wait for although its cache held that layer of the same tag before.
   * - DR-10
     - BVALID, RVALID and the readies change only two clock edges after the
       reset asserts, or never when the clock is stopped.
     - medium
     - Valid and ready outputs are forced low by the asynchronously asserted
       reset.
     - Assertion in ``+test=resets`` that every valid and ready output is 0
       while its domain's reset is asserted.
   * - DR-11
     - The engine outline was sized from synthesized area, and cell area
       grows 8 to 24% by routing.
     - medium
     - Outline sized from the expected routed area and re-derived after the
       first routed engine.
     - Utilization figure of the placed and routed engine and the floorplan
       check script.
   * - DR-12
     - x1 XOR and XNOR cells alone could pass the 8% ECO allowance.
     - medium
     - Every synthesis counts the banned families. If the count with an
       allowance for repairs passes 8%, x1 XOR and XNOR leave the cell list.
     - Banned-family count script on each synthesized netlist.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - A four-word window over one queue loses issue cycles when all four
       visible words belong to the 14 clusters of one event, because the
       loop takes 15 cycles. With no idle cycle the queue then grows.
     - high
     - Two rings in the queue regfile, one for each event parity, with head
       buffers. The issue stage takes a ready word from either. The input
       schedule that the design accepts is stated, with the depths derived
       from it.
     - ``+test=workload`` and ``+test=align`` at full rate, error bits clear.
       An order that breaks the stated schedule raises the overflow bit
       (``+test=overload``).
   * - DR-14
     - Event n + 2 opens the slot of an unfinished cluster of event n and
       overwrites its id and tag.
     - high
     - Id and tag table indexed by the low two tag bits and the slot. Each
       queued word carries both bits. Status fields are cleared when the
       layer 0 word is written back.
     - ``+test=workload`` (events n and n + 2 overlap in every engine).
   * - DR-15
     - A core reset during an AXI access loses the handshake, and the AXI
       master waits forever.
     - high
     - ``u_axi`` keeps the outstanding access outside the cleared crossing
       and answers it with SLVERR when the core reset is seen. New accesses
       wait until the crossing is released.
     - ``+test=resets``, core reset in every cycle of a write and of a read.
   * - DR-16
     - After a core reset a partly received event looks complete and is
       reported without its lost clusters.
     - medium
     - The event of the first layer 0 word seen after a reset is discarded
       whole. Processing starts with the next tag.
     - ``+test=reset_partial``.
   * - DR-17
     - In scan shift both clocks come from one tester source, and the AXI
       tree reached its registers 220 ps before the core tree. Every path
       from the AXI domain into the core domain then needed 220 ps of hold
       delay, and the buffers on the crossing registers' D pins stayed on
       their functional paths (setup 17 ps short at the top).
     - medium
     - The AXI tree is delayed at its root to the core tree's insertion.
       The domains stay asynchronous in operation.
     - Run R13 (flow setup, flat timing in both modes).

Two-lane derivative
-------------------

These findings concern the two-lane derivative and the flow changes that it
needed beside release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The pending list would accept any row, so a flow change for the
       derivative could leave release 1.0's ``kf_top`` failing setup while
       CI still exits 0.
     - high
     - The locked pending list admits only rows of the derivative
       (``kf_engine_lanes2:*``, ``kf_top_lanes2:*``, and own keys that begin
       with ``kf_engine_lanes2_``, ``kf_top_lanes2_`` or ``lanes2_``).
     - CI with release 1.0's flow, slack and lock checks. Release 1.0
       rebuilt from a clean folder to the DEF checksums of run R14
       (3c78d06b engine, 0fc2119a top).
   * - DR-19
     - The top's limits did not require two-lane engines, so a top that
       names release 1.0's engine views would pass.
     - medium
     - The top's limits require ``all_levels_cells`` of at least 380,000 and
       ``macro_area_um2`` of at least 100,000 um2. The top's engine macro
       names the derivative's own views, GDS and sign-off report.
     - Goals and levels checks of the ``kf_top_lanes2`` sign-off.
   * - DR-20
     - Sign-off on the stock corners would hide the 6 to 13 ps that the kit
       update takes.
     - medium
     - The derivative's configurations take the updated kit's corners,
       Liberty and extraction rules.
     - Both derivative sign-offs, and the banned-cell own check on both
       netlists (``make lanes2-own-cells``).
   * - DR-21
     - The grids were sized for an estimated 140 mW, while 140 to 190 mW
       was expected.
     - medium
     - Drop shared as 1.2% in the engine and 1.8% at the top. The grids are
       checked against the power measured from the two-lane workload on the
       final netlist.
     - The ir checks of both derivative sign-offs, and
       ``make lanes2-own-ir``.
   * - DR-22
     - Running the derivative's CI after the release's would add 25 to 30
       minutes.
     - medium
     - The two products' chains run side by side in ``make ci``
       (``make -j2`` with pinned threads), aiming at 30 minutes and staying
       under 60.
     - The measured CI time in the run records.
   * - DR-23
     - The plan gave no cell count by unit, so the top's 70,623 synthesized
       cells against its estimate of 30,000, and the two-lane engine's
       91,706 against 75,000, were not explained.
     - low
     - The plan gives each level's synthesized cells by unit with the units
       that exceed their share, their reasons and a corrected planned size
       (Floorplan, and the two-lane Engine floorplan and Top floorplan). The
       function is unchanged.
     - ``make unit-cells``, whose totals equal the synthesis reports.
   * - DR-24
     - The engine testbench's event figure is the period that its case
       offers, so read alone it would show a throughput that was not
       measured.
     - low
     - The README says so, and names the case generator's assertion that no
       word waits for its slot and the cycle-exact comparison with the
       model, which together show the pace. The top testbench times the
       results against a 1,200-cycle bound.
     - The engine testbench's ``engine_workload`` case and the top
       testbench's ``workload`` run.
   * - DR-25
     - Flat hold in shift mode at SS missed by 3.6 ps from ``rst_n`` into
       ``u_core_reset_to_axi.first_stage`` (run L04), while the top's own
       sign-off gave the path 27.8 ps. The ports are timed against the
       register nearest the mean clock arrival, and the top's tree left the
       engines' registers 14 to 28 ps ahead of the top's, so the flat
       reference lay 34 ps earlier.
     - high
     - Each engine's clock pin is delayed by one buffer after the tree, which
       brings the engines' registers to the top's mean (run L05). The path
       has 33.1 ps in flat timing at SS.
     - ``make lanes2-own-flat-timing``, with the five worst hold paths of
       each mode and corner, in run L06.
   * - DR-26
     - Flat register skew at SS was 91.4 ps against the project's 89.1 ps
       (run L04). The collector's finish flag, clocked two buffers late to
       meet setup, was the die's latest register by 29 ps.
     - medium
     - The flag's clock takes one buffer, and with the engines' delay the
       skew is 41.1 ps at SS (run L05). The flag's path keeps 5.7 ps of flat
       setup.
     - ``make lanes2-own-skew`` in run L06.
   * - DR-27
     - The workload runs are not at full rate throughout (about a quarter of
       each run is idle), so a whole-run figure rewards gating idle logic,
       which saves nothing at the full rate that sets the cooling. Release
       1.1's power outside the macros was never recorded.
     - high
     - The power window is the steady full-rate span of each case, found by
       ``make lp-power-window`` and fixed in the configurations (510 to
       3,160 ns for the engine, 7,290 to 14,430 ns for the top). Release
       1.1's databases were measured again in that window (run P01: 62.33
       and 63.34 mW outside the macros) with the whole-run figures beside
       them.
     - Run P01, and the new levels' power figures in run P02.
   * - DR-28
     - The released builds share every RTL file but the package, so a power
       change to a shared module would change the released netlists.
     - medium
     - The power-recovery build has its own package and its own copies of
       the modules that it rewrites, in ``rtl/lp/`` (a file of the same name
       replaces the release's in place), plus its added files
       (``ADDED_SOURCES_LEVEL``). The barycenter unit is rewritten as
       ``kf_bary_gated``, so the unchanged multiplier, row and adder modules
       are read from the release's file and not copied. No released file
       changed. Release 1.1's netlists rebuilt bit-identical after the make
       rules became one template.
     - The release rebuild with its final DEF checksums and ``make equiv``,
       still to be run for release 1.2.
   * - DR-29
     - A third CI chain of the same size would take about 59 minutes by
       thread count, before memory.
     - medium
     - ``make ci`` runs ``ci-release``, ``ci-lanes2`` and ``ci-lp`` side by
       side, each stage on five threads, so the three chains fill the 15
       cores. The flow's results do not depend on the thread count (release
       1.1's routed DEFs were the same from CI's six threads and the
       release's eight).
     - A measured three-chain run of ``.ci/run`` (run P05).
   * - DR-30
     - The engine's 66% band leaves only +28 um2 or -524 um2 of cells at
       release 1.1's outline, and the top's floors bound the engine die at
       24,251 um2 or more.
     - medium
     - The gated delay rows took release 1.1's outline to 68.2%, and the
       engine took a larger outline for attempts 1 and 2. Stitching the scan
       chains by gated group (DR-35) then took 11,581 hold buffers out, so
       the engine keeps release 1.1's outline of 235.44 x 117.72 um at 65.3%
       by the own check, and the top keeps release 1.1's die.
     - ``make lp-own-utilization`` (run P04), and the top's goals at
       sign-off.
   * - DR-31
     - The plan promised unchanged margins while listing hold-repair cells
       as a saving, and flat hold is +5.9 ps at FF.
     - medium
     - The lp flat check fails below +5.7 ps of setup or +5.9 ps of hold
       (``FLAT_FLOORS_lp``). The top's routed repair pads hold to 9 ps,
       because flat timing read its AXI input paths 1.3 ps worse than the
       flow (5.8 ps at FF before the padding).
     - ``make lp-own-flat-timing`` (run P04: +17.7 ps of setup, +10.2 ps of
       hold at FF), and the new levels' sign-off and SLVT check.
   * - DR-32
     - The power-recovery build's copies of ``kf_top``, ``kf_engine``,
       ``kf_issue`` and ``kf_queue`` differed from the release's in 5 to 16
       lines, so a later functional change to one of them would have to be
       made twice, and nothing checked that it was.
     - medium
     - The package constant ``GATED_INPUTS`` (0 in both releases' packages,
       1 in the build's) selects the gated clock of the issue unit's
       broadcast register and of the queue's input words. In the releases
       both gates are left without loads and synthesis removes them. The
       engine connects the lanes' and state unit's ``reset`` and
       ``scan_en`` by name (``.*``), which only the build's own units have.
       The build's copies of ``kf_engine``, ``kf_issue`` and ``kf_queue``
       are deleted. ``kf_top`` stays the build's own, because a generate
       block that chose the barycenter module puts the four units into a
       scope whose name enters every cell name of the flat netlist (release
       1.0's top named its registers ``genblk1.u_bary0.*``). The build also
       keeps ``kf_lane``, ``kf_state``, ``kf_dist``, ``kf_bary_gated`` and
       ``kf_delay``, which rewrite the released units with clock-gated
       delay rows. All six synthesized netlists are bit-identical to those
       of commit 042b7e3 (MD5 8f54c718 ``kf_engine``, 9ae8352e ``kf_top``,
       21871bac ``kf_engine_lanes2``, e2ac894f ``kf_top_lanes2``, 41afefbf
       ``kf_engine_lp`` and 7e0e290f ``kf_top_lp``).
     - Synthesis of the six levels against 042b7e3's netlists, the design
       check of all six, and the build's bench runs (every run passes, with
       release 1.1's 7,091 and 11,714 cycles).
   * - DR-33
     - The core reset's 700 um wire to the result synchronizer was cut
       again on the tree and on global routes by the repair of slew and
       load, against crosstalk that no limit asks for. Its recovery path
       then missed by 550 and 474 ps, and the setup repair sized every cell
       of the die for it, which cost the top the reciprocal's path and
       power (run P04).
     - high
     - The flow can hold the buffering of listed reset ports through both
       repairs (``held_reset_ports``, off for the released levels). The
       build's top holds ``rst_n``.
     - Flat recovery at SS +322 ps (run P04), and the top's sign-off.
   * - DR-34
     - The barycenter reciprocal forms its Newton error in a chain of nine
       carry-save adders, which met by 18.1 ps in release 1.1's top and
       missed by 24 to 34 ps in the build's.
     - medium
     - The build's own ``kf_bary_gated_recip`` reduces the rows in a tree
       of carry-save adders, five deep from the fraction. Sum plus carry is
       the same modulo 2^25, which the adder after it keeps. The released
       ``kf_bary`` is unchanged.
     - The top's bench (cycle-exact), the equivalence of the routed top
       with its source, and the top's sign-off.
   * - DR-35
     - A scan link from a free register into a gated row is captured late
       and takes hold buffers. Stitched by place alone, the build's engine
       held 14,959 hold buffers (11,949 on scan inputs) and its top 10,946
       (8,538), against 4,243 in release 1.1's top.
     - medium
     - The stitch can keep each gated clock's flops together, each group in
       the chain's order at its centre (``scan_gate_groups``, off for the
       released levels). The build's engine holds 3,200 hold buffers and its
       top 3,283.
     - The scan shift check through all 36 chains, and run P04.
   * - DR-36
     - The build writes its delay rows, the state unit's status slots and the
       queue's gated input words one array element per gated clock. The
       sign-off's RTL check and its mutant prover read each array as a
       memory with several write clocks, which they cannot map, so ``rtl``
       fails at both levels and no top survivor is tried.
     - high
     - Packed vectors for the rows and slots, and a register of its own
       for each gated input word (the releases keep their arrays and their
       netlists stay bit-identical). The engine's repairs aim 30 ps past the
       period and its routed repair 10 ps, since the engine with the renamed
       registers ended at +0.4 ps in the flow with the earlier margins.
     - ``signoff run --only rtl`` on both levels, the top's mutation check,
       and run P07.
   * - DR-37
     - Registers that carry data across the build's top were placed at the
       wrong end of their wires: the layer unit's squarer and the
       spine's spacing bits under the east engines' spacing pins, 400 um from
       the table (-118 ps on the tree at SS), and the collector's copy of the
       timeout and the table's row register beside their sources (-8.9 and
       -5.5 ps in the flow). The squared spacing's carry chain then met
       103 ps of local clock skew (-6.1 ps).
     - high
     - A placement region holds the squarer and the spine's spacing bits
       under the west engines' spacing pins. The flow can move listed
       registers to the middle of their loads after placement
       (``load_centred_registers``, none for the released levels), and the
       build's top moves the timeout copy and the row register. The squared
       spacing is clocked one buffer late; it feeds only the spine.
     - The top in the flow (+27.4 ps at SS), flat timing and the top's
       sign-off (run P07).

Defects at the ports
--------------------

These findings were made at the block's ports after the releases, and their
fixes apply to every build. The released databases keep the defects.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-38
     - An event waits for its ``TIMEOUT`` (3,072 cycles after reset, more
       than four event periods with two lanes). The collector kept four
       contexts by the low tag bits, so the fourth event after it took its
       context and start-order place: the event never left, and the events
       behind it left out of start order.
     - high
     - A context for each of the 16 tags. The start of an event whose tag
       has the same two low bits times the older event out, because the two
       share a bank half. The specification derives that the readouts end
       before the newer event's first result and before the tag comes round.
     - ``+test=timeout_order`` with one and two lanes.
   * - DR-39
     - Two events' 128 layer 35 words sent in 32 cycles. Each engine
       finished 32 clusters in 32 cycles, the collector took one result from
       each engine every four cycles, and the 16-entry result buffers
       overflowed (``STATUS`` 0x00008888, 34 clusters missing).
     - high
     - A layer 35 word issues only while a result entry is free that no
       issued layer 35 word has taken, so the buffer cannot overflow and
       ``STATUS`` bit 3 of each engine reads 0. Two lanes take 24 entries, so
       that the wait stays inside the life of the word's cache entry.
     - ``+test=result_burst`` with one and two lanes.
   * - DR-40
     - Events of 53 clusters at the 504-cycle period. Engine 0 takes one
       word a cycle, as many as the staging FIFO passes, so the fill did not
       fall back between events and overflowed in the third (``STATUS``
       0x00000001, a layer 5 update lost).
     - high
     - A 32-word staging FIFO with two lanes, and the engines taken in turn
       across events (DR-42). At the full-rate schedule the fill stays at
       18 words or fewer for every cluster count from 33 to 64.
     - ``+test=sustained`` (53, 37 and 38 clusters, two lanes).
   * - DR-41
     - A ``STATUS`` write during an overflow cleared the engines' sticky bits
       a cycle later, and ``STATUS`` took only a rising edge of them, so
       words lost while a bit stayed 1 set nothing.
     - medium
     - The top clears the engines' sticky bits in every cycle, so each bit
       reports one cycle's losses, and every sampled bit sets its ``STATUS``
       bit, also over a clearing write.
     - ``+test=status_clear``.
   * - DR-42
     - Rules 1 to 3 let a clusterer fall behind and catch up, or serve
       either event first in any cycle. With 4k + 1 or 4k + 2 clusters the
       distributor gave engine 0 ``ceil(N / 4)`` clusters of every event, one
       word a cycle at the shortest period, so no idle cycle took the excess
       of a burst out again. Events of 53 clusters after eight at a 25-cycle
       spacing, and events of 49 clusters with the first event chosen at
       random in each cycle, lost words at engine 0 (``STATUS`` 0x00000001).
     - high
     - The engines take the clusters in turn across events, so the extra
       clusters of an event go to other engines in the next. The
       specification bounds the two-lane staging fill by the rules: 34 words
       while neither event in flight runs ahead of the other at the ends of
       a burst, 88 in general. The 32-word FIFO covers neither bound, and an
       input whose younger event runs ahead of the older one fills one
       engine to 43 words (``model/probe_staging.py``). Open: a staging
       FIFO that holds the bound, and parameter cache entries that outlast
       the wait behind it.
     - ``+test=catch_up`` and ``+test=random_first`` (two lanes), and
       ``+test=start_streams`` for the start of each parity on each stream.
       Open.
