R12: mutation survivors
=======================

R11 left the mutation check open at both levels. Each survivor was traced
to the input that would show it, and the bench got three new tests:

- ``+test=reset_state`` resets the core in mid-traffic and then sends an
  event of each parity whose layer 0 words are all lost in the staging FIFOs
  (cases ``reset_slots_even`` and ``reset_slots_odd``), so every slot starts
  from the status that the reset left. It also loses a broadcast after a
  reset, which every engine must wait for although its cache held that layer
  of the same tag before.
- ``+test=directed`` also runs the case ``thresholds``, which puts the
  normalized innovation squared within a few LSBs of the threshold on every
  layer up to the first crossing.
- The model now moves a staging word on only after the cycle in which it
  arrived, as the RTL does. The new cases' status needs it, and the earlier
  cases' results are unchanged.

Each level's mutation check ran alone (``--only mutants``) on commit
bc16cf6:

===============  ===============  ===============  =====
Caught           R11              R12              Bar
===============  ===============  ===============  =====
Engine, all      19 of 30         21 of 30         26
Engine, control  11 of 20         17 of 20         14
Top, all         27 of 30         27 of 30         26
Top, control     13 of 20         16 of 20         14
===============  ===============  ===============  =====

A further try drove every engine's slots 16 to 31 by forcing the slot's top
bit on the engines' ports from the bench, which left the results of the reset
cases unchanged. The engine's check then caught 26 of 30 and 20 of 20, but
the sign-off's design check failed the bench for reaching inside the design
in 48 places (commit 250731e), so the change was taken back.

The engine survivors left are id table, busy and status entries of slots 16
to 31, which the engine's port takes but the distributor never assigns (at
most 16 clusters an engine), a same-cycle write of two tags into the id table
that a new event rules out, a saturation of the innovation that positions in
range never reach, a regfile read enable that only changes unused reads, and
the reset of a result buffer entry that is read only while valid. Reaching
the high slots needs a bench of the engine's own. The top's survivors are the
same kinds, a reset synchronizer whose effect the collector's own reset
covers, and an address change while AWVALID is held, which AXI forbids.
