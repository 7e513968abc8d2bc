M02: release 1.0's design laid out on the updated kit
=====================================================

Release 1.0 was signed off as a frozen build on the original kit and an ECO
that took both routed levels to the late kit update (runs R14 and R15). Its
mended RTL needs a new layout, so the mended ``kf_engine`` and ``kf_top`` are
now laid out on the updated kit from synthesis on, as the derivatives are, and
the kit update's ECO is no longer needed. In run M01 the mended levels were
laid out on the original kit, where the top missed by 7.6 ps at one endpoint
of ``u_bary1``'s reciprocal. The layouts below were made from the tree of
commit 1441cb5.

Changes
-------

- Release 1.0's design is the build ``release`` of the rules that the
  derivatives use, so its levels take the updated kit's Liberty, layer RC
  values and extraction rules, bar the banned cells, and repair the routed
  layout in a stage of its own (``10_repair``). Its sign-off configurations
  take the updated kit's corners from ``signoff/updated_kit/``, which the
  derivatives' configurations include as well.
- The top's settings that closed the two-lane top on the updated kit moved
  from ``flow/kf_top_lanes2/`` into ``flow/kf_top/``, which the derivative
  tops source: the placement repair's price of speed (20), the routed repair
  (setup 10 ps past the period), the collector's finish flag and the engines
  clocked one buffer late. The engine's routed repair (hold 5 ps) moved into
  ``flow/kf_engine/`` in the same way. The derivatives' settings are
  unchanged by the move: the two-lane levels, laid out again on the moved
  settings, gave the same final DEFs as in run M01 (4aaf7351 engine,
  8f14f76e top).
- The ECO's make rules, configurations and checks leave the build and CI and
  run at commit 2f66d9f. ``signoff/pending`` is empty again.
- The engines' configurations allow the constant ``error[3]`` output. Since
  a layer 35 word issues only while its result has a free buffer entry, the
  result-overflow bit is always 0, and the structure check of the mended
  two-lane engine's first whole sign-off failed on it.

Results
-------

Every stage of both levels ran again, in about six minutes with six threads.
The figures are the flow's, after the routed repair:

=====================  ==============  ==============  ==============
Level                  M01, old kit    M02, new kit    Limit
=====================  ==============  ==============  ==============
``kf_engine`` setup    +22.9 ps        +19.3 ps        0 ps
``kf_engine`` hold FF  +8.1 ps         +7.6 ps         0 ps
``kf_top`` setup       -7.6 ps         +45.3 ps        0 ps
``kf_top`` hold FF     +9.2 ps         +9.0 ps         0 ps
Engine die             20,176 um2      20,176 um2      20,300 um2
Top die                123,298 um2     123,298 um2     127,700 um2
Engine utilization     64.9%           65.3%           66% within 1
SLVT engine / top      -               23.8% / 17.3%   35%
=====================  ==============  ==============  ==============

The utilization figure of M02 is the own check's (cells without fill over the
core), the flow's is 64.9%. The own checks that need no sign-off run passed on
the pair:

- flat timing in both modes: setup +19.3 ps at SS (an engine's gain path) and
  hold +9.0 ps at FF (a scan connection in the distributor),
- clock skew over all 77,835 registers: 48.9 ps at SS and 32.3 ps at FF
  (limit 89.1 ps),
- channels of 10.000 um between the engines, banned cells none,
- scan shift through all 8 engine chains and all 36 chains of the top,
  four-state outputs after reset (10 of 10),
- the routed netlists of both levels proved equal to their RTL,
- ``signoff run --early`` on both placed DEFs.

The drop of both levels together needs the sign-off runs, which are still to
come. Every level routed with no overflow, no router violation and no wiring
fault.

.. image:: img/m02_engine_route.png
   :width: 480

.. image:: img/m02_top_route.png
   :width: 640

Not run here: the whole sign-off of either level, and the drop.
