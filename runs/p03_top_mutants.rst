P03: mutation survivors of the power-recovery top
=================================================

Run P02 left the mutation check of ``kf_top_lp`` at 25 of 30 caught in the
draw over all modules, against a bar of 26, and at 14 of 20 in control logic,
which meets its bar of 14. Each survivor was traced from the mutated line to
the top's ports. None of them changes ``res_valid``, ``res_data``, an
``s_axi_*`` output or ``scan_out`` under inputs that change once a clock
cycle, as far as the RTL shows, so no case can catch them. Sign-off's own
prover, which would replace such mutants, could not read this top::

   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

Five of the seven survivors were proved instead with the equivalence tool, a
unit at a time, the mutated unit's netlist against the original source. The
result buffer mutants, where that tool found no relation, were proved by a
model check of the result unit as the top reads it. Mutant 23 alone stays
open. The jobs and the excerpts of their logs are in ``tools/mutants``, and the
Tools page, section "Files", tells how to run them.

How the survivors reach the ports
---------------------------------

The distributor writes each engine's measurement words with bit 60 at 0
(``rtl/lp/kf_dist.sv``, the ``meas_data`` assignment), because an engine holds
at most 16 clusters of an event. That bit is the top bit of the five-bit slot
field that the engine's port takes. The queue stores the words as they come,
the issue unit builds ``read_address`` and ``update_address`` as the ring bit
and the slot field, and the state unit hands the address back as bit 4 of
``lookup_index``. From a start of zeros every copy of that bit stays 0, so the
top never writes or reads the engines' slots 16 to 31, their status entries or
their id table groups 2, 3, 6, 7, 10, 11, 14 and 15. Run R12 found the same
in release 1.1. The proofs below hold those address bits at 0 and say so.

An engine's ``res_data`` shows its buffer's read entry in every cycle. The top
registers it in the spine and in the collector's ``result_data``, and writes
it to a result bank only with ``write_result``, which needs ``result_valid``.
That valid is the spine's copy of ``res_valid && engine_ready``, so the top
reads an engine's word only while its ``res_valid`` is set.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the top
     - Answer
   * - 5 (all)
     - ``u_engine3.u_result.g_entry[10].u_gate.reset`` stuck at 0
     - Entry 10 keeps its old word through a reset instead of loading the staged
       word. Entries carry no reset and are read as valid only after a push has
       written them, so the difference shows on the engine's ``res_data`` while
       ``res_valid`` is low, which the top does not read.
     - Proved by the model check, with ``res_data`` masked while ``res_valid``
       is low (below)
   * - 10 (all)
     - Slot 57 of ``u_engine2.u_state.status``: the write of zero enabled on
       every gated edge
     - None. The write of ``status_new`` follows it and is enabled exactly when
       ``rst_n`` is high, so the slot takes the same value in every cycle.
     - Proved equal (``state_status_reset``)
   * - 11 (all)
     - ``u_engine1.u_issue.g_id[14].u_gate.enable`` stuck at 0
     - None. Group 14 holds tag 3, slots 16 to 23.
     - Proved equal with ``lookup_index[4]`` at 0 (``issue_id_group_shut``)
   * - 13 (all)
     - ``u_engine3.u_issue.g_id[12].u_gate`` held open
     - None. Each entry of the group is still written only with its own
       ``entry_write``.
     - Proved equal (``issue_id_gate_open``)
   * - 23 (all)
     - ``u_result_reset_sync.first_stage`` stuck at 1
     - The result valid's synchronizer releases one edge before the core's.
       Any reset that spans a rising edge of ``clk`` sets ``core_reset``, and
       the collector clears its ``res_valid`` before the early release. Only
       an ``rst_n`` pulse that falls and rises between two rising edges leaves
       the collector's valid standing for that one cycle, which the mutant
       shows on ``res_valid``.
     - Not equal in the proof, with that pulse as its trace (below). Open
   * - 93 (control)
     - ``u_engine3.u_state.g_status[56].u_gate.enable`` without ``valid[14]``
     - None. Slot 56 is ring 1, slot 24.
     - Proved equal with ``read_address[4]`` and ``update_address[4]`` at 0,
       after a reset of 16 cycles (``state_status_gate_valid``)
   * - 96 (control)
     - Stream 2's write condition of ``u_engine0.u_issue`` id entry 115
       inverted
     - None. Entry 115 is tag 3, slot 19.
     - Proved equal with ``lookup_index[4]`` at 0 (``issue_id_entry_value``)

The state unit's proof of mutant 93 starts after a reset, because the control
words that carry the address have no reset. Its 16 cycles fill the 14 stages
of the control pipeline with words whose bit 4 is 0, as a start of zeros does
at the top.

Mutants 101, 103, 104 and 105 of the control draw also survived. Mutant 105 is
mutant 5 on engine 2 and entry 4, and the same model check proves it. The
other three were not worked on here, because the control draw meets its bar.

Proofs
------

Each job names the unit, the edit that makes the mutant and the inputs that it
holds. The mutated copy is written to the build folder, synthesized, and
compared with a reference written from the original sources. ``scan_en`` is
held low. The script passes on the equivalence tool's exit 0 alone.

.. list-table::
   :header-rows: 1

   * - Job
     - Unit
     - Held
     - Verdict
     - Time (s)
   * - ``state_status_reset``
     - ``kf_state``
     - none
     - equal
     - 3
   * - ``issue_id_gate_open``
     - ``kf_issue``
     - none
     - equal
     - 13
   * - ``issue_id_group_shut``
     - ``kf_issue``
     - ``lookup_index[4]``
     - equal
     - 9
   * - ``issue_id_entry_value``
     - ``kf_issue``
     - ``lookup_index[4]``
     - equal
     - 8
   * - ``state_status_gate_valid``
     - ``kf_state``
     - ``read_address[4]``, ``update_address[4]``, reset of 16 cycles
     - equal
     - 30
   * - ``result_entry_reset``
     - ``kf_result`` seen through ``kf_result_view``
     - ``res_data`` masked where ``res_valid`` is low
     - no answer
     - 416, 1,224, 987
   * - ``top_result_reset_sync``
     - ``kf_top``, engines as boxes
     - ``test_mode``
     - not equal
     - 349
   * - ``top_result_reset_sync_at_edge``
     - ``kf_top``, engines as boxes
     - ``test_mode``, clears read at the edges
     - not equal
     - 230
   * - ``control_id_gate_shut``
     - ``kf_issue``
     - none
     - not equal, as it must be
     - 21

``control_id_gate_shut`` shuts the gate of id group 12 (tag 3, slots 0 to 7),
which the top uses, and shows that the script fails on a mutant that changes
an output. ``issue_id_entry_value`` without its held bit is not equal either
(36 s), so the proof rests on that bit.

The trace of ``top_result_reset_sync`` takes ``rst_n`` low at power-up and
high again before the first rising edge of ``clk``. The core synchronizer's
flops clear, the collector keeps its valid for one more cycle, and the mutant
shows it on ``res_valid`` where the original holds it low. Read with the
clears taken at the clock edges (``top_result_reset_sync_at_edge``), the two
differ as well, because that reading clears the core synchronizer one edge
late, which the flops of the design do not do. That job proves nothing either
way and is kept only to show why a synchronous reading cannot stand in for the
pulse. The bench drives ``rst_n`` from a case once a cycle, after the rising
edge, and its reset tests hold it for 32 cycles, so no run of the locked bench
can show mutant 23.

Result buffer entries
---------------------

For mutant 5 the view ``scripts/mutants/kf_result_view.sv`` shows the result unit
as the top reads it, with ``res_data`` at 0 while ``res_valid`` is low. The
equivalence tool found no relation between the two designs' registers in
three settings: from any power-up, after a reset of two cycles, and after that
reset with the registers that it leaves unset chosen afterwards (the three
times in the table, the last two at the budget). The relation that holds is a
disjunction over the buffer pointers (entry 10 equal in both, or outside the
span from ``buffer_read`` of ``buffer_count`` entries), which a pairing of
registers cannot state.

A model check with the open tools states it instead. ``result_entry_lemma.sh``
builds the original and the mutated view, joins them in a miter and proves it
by induction (SBY, depth 6, from a start of zeros, clock gates as a latch and
an AND). Beside the outputs, the miter asserts that the pointers, the count,
the staged word and the other 15 entries are equal, that ``buffer_write`` is
``buffer_read`` plus the count, and that entry 10 is equal or outside the span.
All hold:

.. list-table::
   :header-rows: 1

   * - Job
     - Entry
     - Result
     - Time (s)
   * - ``result_entry_reset`` (mutant 5)
     - 10
     - proved by induction
     - 49
   * - ``result_entry4_reset`` (mutant 105)
     - 4
     - proved by induction
     - 39
   * - ``control_result_entry_shut``
     - 0, never written
     - ``res_data`` differs in step 3, as it must
     - 6

The step from the view to the top's ports rests on the reading of the spine and
the collector above, which no tool checked.

Testbench and cases
-------------------

No case was added. Apart from the reasons above, the top's bench already has
12 runs, the most that sign-off allows, and sign-off counted 39.3 s of
simulation for them together in the run below (``rtl_simulation_s``), against
the 40 s that it asks for. A further case would have to replace one of them.
The slowest run is ``axi`` at 5.9 s, and ``lost_words`` the fastest at 0.9 s. With no new case there was nothing to run on release 1.1's sources.

Mutants
-------

Sign-off's check, ``signoff run signoff/kf_top_lp.toml --only
lock,design,bench,mutants``, in folder ``build/so/top_mut`` on commit 042b7e3:

===============  ===================  ===================  =====
Caught           P02 (20aa5e1)        P03 (042b7e3)        Bar
===============  ===================  ===================  =====
Top, all         25 of 30             25 of 30             26
Top, control     14 of 20             14 of 20             14
===============  ===================  ===================  =====

The draw and the survivors are the same in both runs, because the RTL is the
same. Lock, design and bench pass (16 of 16).

Still open
----------

The top's mutation bar in the draw over all modules stays at 25 of 30. Of its
five survivors, 10, 11 and 13 are proved to change no output, 5 is proved as
far as the result unit's masked view, and 23 shows only for a reset pulse
shorter than a clock period, which the locked bench cannot drive. Sign-off does not read the proofs of this run, and
its prover stops at a memory cell that it cannot model (``$mem_v2``), so the
check will keep failing on this draw until the prover reads the top or a case
can drive a pulse shorter than a clock period.

Draw after the shared modules and the adder tree
------------------------------------------------

The same check on the RTL of commit 110747b (the engine modules shared with
the releases, review row DR-32, and the reciprocal's adder tree, DR-34) drew
the same mutations under other numbers and caught 25 of 30 and 14 of 20 again.

=====================================================  ==============  ==========
Mutation                                               Number at       Number at
                                                       042b7e3         110747b
=====================================================  ==============  ==========
Result entry 10's gate reset held off                  5               5
Status slot reset value stuck at 1                     10              11
Id group 14's gate enable stuck at 0                   11              12
Id group 12's gate reset stuck at 1                    13              14
Result reset synchronizer's first stage stuck at 1     23              23
=====================================================  ==============  ==========

The answers above hold for each of them. The proof jobs in ``tools/mutants``
name the files and lines of commit 042b7e3, where the issue and queue units
were still the build's own copies, and were run there. The check is listed in
``signoff/pending``.
