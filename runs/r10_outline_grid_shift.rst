R10: engine outline, top grid and shift-mode repair
===================================================

R07 and R08 left five physical items open: the engine's utilization, the
top's drop at the engines, the GDS of the mirrored engines, the scan enable
slew and the shift-mode hold and removal misses. Each had its own cause.

- The engine outline came from a growth of 16% over the synthesized cell
  area, and the routed engine grew by 23%. With a growth of 1.23 the outline
  is 198.72 x 99.36 um, now frozen in the engine's settings.
- The top's analysis loads each engine's 87 mW at its centre. A static
  analysis of the grid alone, with only the engines and SRAMs drawing, gave
  18.1 mV at the engines with the old grid, 12.6 mV with M7 at 5.4 um over
  the engines, 12.2 mV with M8 and M9 at 10.8 um, and 7.5 mV with both. Both
  went in. M8 and M9 carry no signals, and M7 over the engines keeps 80% of
  its tracks.
- The GDS merge gave the reader the engine's abstract by a relative path,
  which the reader takes from the DEF's folder. It skipped the missing LEF
  with a warning and placed an empty cell without its size, so the mirrored
  engines stood one engine height too low. The merge now passes absolute
  paths and fails on a missing input.
- The flow read the functional constraints with ``scan_en`` and
  ``test_mode`` held at 0, so repair never saw the scan enable tree. The flow
  now leaves both free. The views keep the mode's constants.
- Shift mode times the two scan clocks against each other, and test mode
  routes the resets around their synchronizers. A new stage after the clock
  tree repairs hold under the shift constraints and keeps the cells it adds.
  In a first try, setup repair on the global routes took 1,697 buffers out
  again, the shift buffers and the ``axi_rst_n`` port buffer among them. The
  port buffers and the shift repair's cells are now kept.

The sign-off's slack, electrical, power and drop checks ran on the layout of
commit fbf0984 (the first try)::

   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: axi_rst_n
   OPEN  slack        hold/shift/SS: -0.23282 ns, u_axi_cdc.core_address[0] to u_regs.access_address[0];
                      4 of 41136 endpoints miss
                      removal/shift/SS: -0.051774 ns, axi_rst_n to u_axi_reset_sync.second_stage
   PASS  ir           2 of 3 items passed (1.20%, with no power for the engines, whose own run
                      was of an earlier layout)

The larger die cost the top setup slack: -12.1 ps at SS after routing. The
top's setup repair now aims 40 ps past the period, which gave +5.9 ps. The
flat timing check on that layout (commit 906f58b) gave:

==========================  ==============  ==============
Top, flat timing            R09 / R08       R10
==========================  ==============  ==============
Setup, func, SS             +25.1 ps        +5.9 ps
Hold, func, FF              +7.5 ps         +3.3 ps
Hold, shift, SS             -258 ps         +8.5 ps
Removal, shift, FF          -74 ps at SS    +14.8 ps
Scan enable slew, SS        0.354 ns        within limits
Die                         489.5 x 246.2   498.1 x 250.6
Engine utilization, final   69.5%           66.7%
==========================  ==============  ==============

The hold and removal figures of R08 and R09 are the sign-off's, the R10
figures the flat timing check's. The whole sign-off of this layout is R11.

.. image:: img/r10_top_route.png
   :width: 640
