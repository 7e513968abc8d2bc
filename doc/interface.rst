Arborvitae-KF interface
=======================

This document specifies what is seen at the ports and registers of
``kf_top`` and ``kf_engine``, fully enough to verify the block from. The
function behind it is in the specification (Arborvitae-KF specification).

Top ports
---------

=========================  ====  =====  ========  ==============================
Port                       Dir   Width  Clock     Use
=========================  ====  =====  ========  ==============================
``clk``                    in    1                core clock, 891.1 ps
``rst_n``                  in    1                core reset, active low
``axi_clk``                in    1                AXI clock, 1,782.5 ps
``axi_rst_n``              in    1                AXI reset, active low
``in0_valid`` .. ``in3``   in    1      core      input word valid
``in0_data`` .. ``in3``    in    80     core      input word
``res_valid``              out   1      core      result word valid
``res_data``               out   128    core      result word
``s_axi_awvalid``          in    1      AXI       write address valid
``s_axi_awready``          out   1      AXI       write address ready
``s_axi_awaddr``           in    12     AXI       byte address
``s_axi_wvalid``           in    1      AXI       write data valid
``s_axi_wready``           out   1      AXI       write data ready
``s_axi_wdata``            in    32     AXI       write data
``s_axi_wstrb``            in    4      AXI       byte strobes
``s_axi_bvalid``           out   1      AXI       write response valid
``s_axi_bready``           in    1      AXI       write response ready
``s_axi_bresp``            out   2      AXI       OKAY (0) or SLVERR (2)
``s_axi_arvalid``          in    1      AXI       read address valid
``s_axi_arready``          out   1      AXI       read address ready
``s_axi_araddr``           in    12     AXI       byte address
``s_axi_rvalid``           out   1      AXI       read data valid
``s_axi_rready``           in    1      AXI       read data ready
``s_axi_rdata``            out   32     AXI       read data
``s_axi_rresp``            out   2      AXI       OKAY (0) or SLVERR (2)
``scan_en``                in    1                scan shift enable
``test_mode``              in    1                1 in shift mode, static
``scan_in``                in    36     shift     chain inputs
``scan_out``               out   36     shift     chain outputs
=========================  ====  =====  ========  ==============================

The streams are valid-only: a word is taken in every cycle in which its valid
is 1, and ``res_data`` is taken in every cycle in which ``res_valid`` is 1.
Nothing can hold either stream.

Input word
~~~~~~~~~~

=======  ================  ===================================
Bits     Field             Format
=======  ================  ===================================
79:76    event tag         u4
75:70    cluster id        u6
69:64    layer             u6, 0 to 35
63:48    layer energy E    u16
47:24    x position sum X  s24
23:0     y position sum Y  s24
=======  ================  ===================================

Result word
~~~~~~~~~~~

=======  ===================  ===================================
Bits     Field                Format
=======  ===================  ===================================
24:0     x position           s25, LSB u/16
49:25    x slope              s25, LSB 2^-8 (u/16)/du
74:50    y position           s25
99:75    y slope              s25
105:100  start layer          u6
106      start flag           1 when a layer crossed its threshold
107      no measurement       1 when no layer had a measurement
108      missing              1 when the cluster did not finish in time
109      saturated            1 when a position or slope was clamped
115:110  measured count       u6, measured layers
121:116  cluster id           u6
125:122  event tag            u4
127:126  engine               u2, the engine that fitted the cluster
=======  ===================  ===================================

A missing word has zeros in all fields but the missing flag, the cluster id
and the event tag.

Results of one event leave in ascending cluster-id order, one a cycle, and
events leave in the order in which they started. An event is read out once its
cluster set is closed and every opened cluster has finished, ``TIMEOUT``
cycles after its first accepted word, or when the next event whose tag has the
same two low bits starts, whichever comes first. With consecutive tags that is
the fourth event after it, so with every ``TIMEOUT`` value an event leaves at
the latest four events after its start. The set closes
when the first layer 0 word of the next event is accepted, so the last event of
a run leaves at its timeout, complete if all its clusters have finished. At
full rate and with no timeout involved, the last result of an event leaves at
most 1,200 cycles after the event's last input word.

Registers
---------

The registers are 32 bits wide, at byte addresses aligned to four. A write
changes only the bytes whose strobe is 1. An address not listed returns
SLVERR, reads 0 and changes nothing. Bits not listed read 0.

=======  ===========  ====  ===========  =========================================
Offset   Name         Kind  Reset        Fields
=======  ===========  ====  ===========  =========================================
0x000    VERSION      RO    0x4B460100   block identity and version
0x004    CONFIG       RO    see fields   1:0 update lanes (``LANES``),
                                         7:4 engines (4)
0x008    MIN_ENERGY   RW    0x0001       15:0 lowest energy with a measurement
0x00C    TIMEOUT      RW    0x0C00       15:0 cycles from an event's first word
                                         to its forced readout
0x010    STATUS       W1C   0            sticky errors, 3:0 engine 0, 7:4
                                         engine 1, 11:8 engine 2, 15:12
                                         engine 3; in each engine bit 0 staging
                                         FIFO overflow, 1 queue overflow, 2
                                         cache wait, 3 reads 0.
                                         16 broadcast request overflow
0x014    DROPPED      RC    0            15:0 dropped input words, saturating;
                                         any write clears it
0x018    TIMEOUTS     RC    0            15:0 events read out with a missing
                                         cluster, saturating; any write clears it
0x01C    EVENTS       RO    0            15:0 events read out, wrapping
0x100    VARIANCE[i]  RW    0            13:0 measurement variance of energy
+ 4i                                     bin i, i = 0 to 63
0x800    LAYER[r][w]  RW    undefined    word w = 0 to 7 of layer row r = 0 to
+ 32r                                    63; see the specification for fields
+ 4w
=======  ===========  ====  ===========  =========================================

``CONFIG`` reads 0x00000042 with two lanes and 0x00000041 with one. A write to
an RO register is accepted with OKAY and changes nothing.

A write to ``TIMEOUT`` applies at once, also to events that are already
waiting for their timeout, and is in effect before the write's response. The
collector compares each waiting event's cycle count with the current value, so
an event that has already waited as long as the new value is read out in its
turn.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

- Layer table SRAM, AXI against broadcast: a broadcast read goes first. The
  AXI access waits for a cycle with no broadcast, so its latency varies but it
  always completes. A table write is a read, a merge and a write. A broadcast
  read that comes before the write uses the old row, one that comes after it
  the new row.
- AXI write to the layer table while events run: the layers already
  broadcast for an event keep the old values in the engines. A row that is
  changed word by word can be broadcast between two of the writes, with some
  old and some new words. Change the table between runs to avoid this.
- Queue and state regfiles (1R1W): a read and a write of one address never
  fall in one cycle. The queue reads only words written in an earlier cycle,
  and a state slot stays busy until its write-back.
- Collector bank, write against readout: the write goes first and the readout
  pauses that cycle, so ``res_valid`` can have a gap inside an event.
- One AXI access at a time: AW and W are taken together, and no AR is taken
  until the B response has been accepted, nor AW while a read is open. The
  next access is chosen in an idle cycle, a cycle before its ready rises. A
  read that is valid in that cycle goes first, even when AW and W are valid
  too. A read that becomes valid after a write was chosen waits for that
  write.
- Register write and hardware update in one cycle: for ``STATUS`` a new error
  is kept over a clearing write. For ``DROPPED`` and ``TIMEOUTS`` the clear
  wins and the count of that cycle is lost.

Resets
------

=============  ======================================================
Event          What is seen
=============  ======================================================
``rst_n`` low  ``res_valid`` is 0 from the assertion on. Input words
               are ignored. The AXI ready outputs are 0 once the
               reset has been seen in the AXI domain, within two
               ``axi_clk`` cycles. An AXI access that has not been
               answered by then gets SLVERR (BVALID or RVALID with
               resp 2), and a read returns 0. An access answered
               before then gets OKAY, even one accepted just before
               ``rst_n`` fell, and if it is a write it has reached
               the core. A layer table write answered with SLVERR
               may have changed the row, because the table is kept
               through the reset.
``rst_n`` end  Registers hold their reset values. Input words at the
               first three rising edges of ``clk`` after ``rst_n``
               rises are ignored, and those at the fourth may be,
               because a synchronizer can add a cycle. Every word
               from the fifth edge on is taken. The distributor
               discards input until the second event it sees (see the
               specification), so the first word taken decides which
               event is discarded. AXI accesses are taken again.
``axi_rst_n``  BVALID, RVALID and the AXI readies are 0 from the
low            assertion on. An access under way is abandoned, and
               its core side finishes without a response. The core
               keeps processing events and results.
=============  ======================================================

Minimum reset length: each reset must be held low for at least 32 cycles of
``clk`` and 8 cycles of ``axi_clk``, with both clocks running. That covers the
two-stage synchronizers of both domains, the registered distribution of the
core reset to the engines, and the clearing of both halves of the crossing.

``kf_engine`` ports
-------------------

=====================  ====  =====  ======================================
Port                   Dir   Width  Use
=====================  ====  =====  ======================================
``clk``                in    1      core clock
``rst_n``              in    1      synchronous reset, active low
``scan_en``            in    1      scan shift enable
``scan_in``            in    8      chain inputs
``scan_out``           out   8      chain outputs
``meas_valid``         in    4      one valid for each input lane
``meas_data``          in    256    four 64-bit measurements
``meas_id``            in    24     four cluster ids (layer 0 words)
``meas_tag``           in    8      four high tag bit pairs (tag 3:2)
``par_valid``          in    1      broadcast valid
``par_parity``         in    1      event tag bit 0
``par_tag1``           in    1      event tag bit 1
``par_layer``          in    6      layer
``par_spacing``        in    16     D
``par_spacing_sq``     in    32     D2
``par_threshold``      in    16     T
``par_noise_x``        in    32     Qx
``par_noise_y``        in    32     Qy
``par_init_x``         in    32     P11init for x
``par_init_y``         in    32     P11init for y
``res_valid``          out   1      result valid
``res_ready``          in    1      result taken when both are 1
``res_data``           out   126    result word bits 125:0
``err_clear``          in    1      clears the sticky errors
``error``              out   4      sticky errors, as in ``STATUS``
=====================  ====  =====  ======================================

The engine's ``rst_n`` is sampled at the rising edge of ``clk``. One cycle
low is enough, because every register with a reset value takes it at one
edge and every clock gate of the engine opens while ``rst_n`` is low. Words
offered in a reset cycle are dropped. The id table keeps its contents through
a reset, and a slot's entry is written again by its next layer 0 word.

Lane k of ``meas_data`` is bits 64k + 63 to 64k. Measurement word:

=======  ================  ==============================
Bits     Field             Format
=======  ================  ==============================
17:0     zx                s18
35:18    zy                s18
49:36    R                 u14
55:50    layer             u6
60:56    slot              u5
62:61    event tag 1:0     u2
63       no measurement    1
=======  ================  ==============================

Two-lane derivative
-------------------

The two-lane derivative (release 1.1) has the ports, registers, word layouts
and resets described above. Each of its engines updates one word a cycle with
both projections, so the block takes an event at full rate twice as often.
Your input must keep the two-lane schedule of the specification (Arborvitae-KF
specification, Input schedule and depths), in which the words of a cluster
come at least 18 cycles apart and consecutive events of 56 clusters start at
least 504 cycles apart.

=============================  ===================  ========================
Item                           Release 1.0          Two-lane derivative
=============================  ===================  ========================
``CONFIG``                     0x00000041           0x00000042 (lanes 2)
``VERSION``                    0x4B460100           0x4B460100
Event period at full rate      1,008 cycles         504 cycles
Updates per engine and cycle   one projection of    one word, both
                               half a word          projections
=============================  ===================  ========================

The staging FIFO holds 16 words with one lane and 32 with two, and the result
buffer 16 entries with one lane and 24 with two. The queue regfile (a ring of
64 words for each event parity) and the parameter cache (16 entries) are the
same in both. The engines take the clusters in turn across events, so the
engine field of a result depends on the clusters opened before it since the
last core reset.

With two lanes, an input that keeps the schedule but lets the younger of the
two events in flight run many layers ahead of the older one can fill one
engine's staging FIFO past its 32 words, and words are then lost and counted
in ``STATUS`` (Arborvitae-KF specification, Input schedule and depths). At the full-rate
schedule the fill stays at 18 words or fewer.
