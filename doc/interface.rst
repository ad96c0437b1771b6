.. ===========================================================================
.. interface.rst : ports, formats and register map of Tarwhine-BSE
.. ===========================================================================

==========================
Tarwhine-BSE interface
==========================

1 Data formats
==============

1.1 Samples
-----------
An ingest beat carries 16 antennas of one panel. Antenna ``a`` (0 to 15) of the beat occupies
``tdata[16a+15:16a]``, with the in-phase part in the upper byte and the quadrature part in the lower
byte, both two's complement. Antenna ``a`` sits in row ``a / 4`` and column ``a % 4`` of its panel.

A snapshot is 1,024 beats. Beat ``i`` carries resource element (RE) ``r = i / 4`` of panel
``k = i % 4``. REs 16b to 16b+15 form subband ``b``. The block exponent ``e`` of subband ``b``
(``s_axis_tuser[3:0]``, 0 to 15) is taken from beat 64b and ignored on every other beat. A sample
of mantissa ``x`` stands for ``x * 2^e``.

Sample bank words and weight words use one layout. Word half ``h`` holds antennas 8h to 8h+7, and
antenna ``8h+j`` occupies bits ``[16j+15:16j]`` (real or in-phase part in the upper byte). The bank
word of half ``h`` is therefore ``tdata[128h+127:128h]`` of the beat.

1.2 Power format
----------------
Every power is a 32-bit unsigned floating-point number ``F(V)`` of a non-negative integer ``V``.
With ``L`` the bit length of ``V`` (0 for zero):

=========  ===================  ==================================
Case       Exponent ``[31:26]`` Mantissa ``[25:0]``
=========  ===================  ==================================
L <= 26    0                    V
L > 26     L - 26               V >> (L - 26), truncated
=========  ===================  ==================================

The integer order of ``F`` is the numeric order of ``V`` (equal values of ``F`` can stand for
different ``V`` when bits are truncated). The value is ``mantissa << exponent``.

1.3 Coarse powers
-----------------
Each panel computes the 4x4 DFT of each RE,
``X[u][v] = sum over row m, column n of x[m][n] * (-j)^(u*m + v*n)``, exactly in integers (13-bit
parts). Sector ``s = 4u + v``. The panel power of sector ``s`` in subband ``b`` is the sum over the
16 REs of ``Re(X)^2 + Im(X)^2`` (28 bits unsigned). The top adds the four panels (30 bits) and stores
``F(sum * 2^(2e))`` in the sector table at address ``{b[3:0], s[3:0]}``.

1.4 Pick
--------
The best subband of a sector is the one with the greatest ``F``. Ties go to the lower subband. The
four picked sectors are those with the greatest best-subband ``F``. Ties go to the lower sector.
Each pick keeps its sector, its subband and that subband's exponent.

1.5 Fine powers
---------------
Beam ``n`` (0 to 127) of panel ``p`` has 16 complex 8-bit weights ``w`` held in its partition's
weight table at addresses ``{n, 0}`` and ``{n, 1}``. The fine beams of sector ``s`` are
``n = 8s + f`` for ``f`` = 0 to 7. For RE ``r``, the panel partial is
``y = sum over the 16 antennas of w * x`` (complex product, no conjugate), with 21-bit parts. The top
adds the four partials into ``Y`` and accumulates ``Re(Y)^2 + Im(Y)^2`` over the 16 REs of the
pick's subband (48 bits). The beam power is ``F(acc * 2^(2e))`` with the pick's exponent.

1.6 Ranking and results
-----------------------
The 32 beams of the four picks are ranked by beam power, highest first. Ties go to the lower beam
number. The best eight leave as eight beats, rank 0 first, with ``tlast`` on rank 7.

The result beat is laid out as follows.

===========  ==============================================
Bits         Content
===========  ==============================================
[31:0]       beam power ``F``
[38:32]      beam number ``n``
[43:40]      subband of the beam's sector
[55:48]      snapshot sequence number
[58:56]      rank
other        0
===========  ==============================================

The sequence number counts complete snapshots from 0 after core reset, modulo 256. A discarded
snapshot takes no number.

A history entry is 256 bits at entry ``seq % 64``. Word ``j`` (bits ``[32j+31:32j]``) holds the
result of rank ``j`` as ``{n[6:0], subband[3:0], F[31:11]}``.

2 Operation
===========

2.1 Ingest
----------
The beat count restarts after every accepted ``tlast``. A snapshot is complete when ``tlast`` comes
with beat 1,023. A snapshot with ``tlast`` on an earlier beat is discarded without a result, and the
next beat starts a new snapshot. If beat 1,023 comes without ``tlast``, the snapshot is discarded
and every beat up to and including the next ``tlast`` is accepted and dropped. A discarded snapshot
counts in ``STATUS.discarded``.

Complete snapshots take slots 0 and 1 in turn. A discarded one frees its slot for the next.

``s_axis_tready`` is low in the following cases:

- while the core domain is in reset, and while BIST runs;
- on the first beat of a snapshot, while the fine passes still to run (the one running, any
  waiting and the one of a snapshot whose coarse stage has not finished) hold more than 1,300
  cycles of work in total (8192 / ``FINE_MULTS`` cycles a pass);
- on a beat whose RE would be written into the slot of a fine pass that is waiting, or that is
  running and has not yet moved past that RE;
- for three cycles after a write of 1 to ``BIST_CTRL`` reaches the core, also when the start is
  refused;
- after a discarded snapshot, until the coarse stage of the complete snapshot before it has
  finished.

The design is built with ``FINE_MULTS`` = 4, so a pass takes 2,048 cycles and back-to-back
snapshots are throttled to one a pass by the first rule. A snapshot's latency from its last beat to
its last result beat is then at most 2,400 cycles while the results stream is not held and no
weight is written. At ``FINE_MULTS`` = 8 none of these stalls occurs with back-to-back snapshots and
the results stream never held, and the latency is at most 1,400 cycles.

2.2 Fine pass
-------------
A pass visits the picked subbands in ascending order. Within a subband it takes the REs in ascending
order, and for each RE every beam of every sector that picked that subband, sectors ascending, beams
0 to 7, half 0 then half 1. A pass takes 8192 / ``FINE_MULTS`` cycles plus the cycles lent to weight
writes. A pass starts only when the results buffer is empty and no finished ranking is waiting
for it. A pass can therefore start while the previous pass issues its last reads, and the ranking
of a pass that ends while the buffer is full waits until the buffer is empty. At most two passes
are in flight.

2.3 Weight writes
-----------------
Software writes ``WGT_ADDR`` and the four ``WGT_LANE`` registers in any order, then ``WGT_COMMIT``.
The commit copies the staged word into the core domain, which writes it into the named partition's
weight table. A running pass lends one cycle for the write at the next beam boundary. The write
response of ``WGT_COMMIT`` is sent after the word is in the table. Every pass that starts after that
response uses the new word. A pass that is running at the commit may use either word for the beams
it reads around it. The staging registers keep their values, so a second commit writes the same
word again.

2.4 Results stream
------------------
``m_axis_tvalid`` and the data are held until ``m_axis_tready``. A pass does not start while the
results buffer holds results or a finished ranking waits (section 2.2), so backpressure delays
later passes and, through the ingest rule, stalls ingest, but never loses or reorders a result. The
history entry is written when the results enter the buffer.

2.5 Downlink bus
----------------
``dl_out_data`` and ``dl_out_valid`` equal ``dl_in_data`` and ``dl_in_valid`` two ``core_clk``
cycles earlier. The two stages have no reset and pass every word through either reset.

2.6 Resets
----------
Both reset pins are asserted asynchronously and synchronized in their own domain over two
registers, so a reset acts from the second rising edge after the pin falls and is released on the
second edge after it rises.

=================  =====================================================================
Reset alone        Effect
=================  =====================================================================
``core_rst_n``     Resets the whole ``core_clk`` domain and the partitions: ingest count,
                   slots, passes, results buffer, counters and BIST. The history and tables keep
                   their contents. ``s_axis_tready`` and ``m_axis_tvalid`` are low.
                   ``lite_clk`` keeps running. An AXI4-Lite access to a core target reaches the
                   core domain two ``lite_clk`` cycles after its handshake, or later while an
                   access of the other channel is served. One that reaches it during the reset,
                   or is unanswered there when the reset starts, is answered SLVERR and has no
                   effect, except that a commit can already have written its word. An access
                   that arrives in the last two ``lite_clk`` cycles of the reset is carried out
                   after it and answered OKAY. Staged weight lanes and address are kept.
``s_axil_aresetn`` Resets the AXI4-Lite slave and the staging registers. ``awready``, ``wready``
                   and ``arready`` are low, ``bvalid`` and ``rvalid`` fall. The core domain and
                   its traffic go on. A core write that was committed before the reset completes.
=================  =====================================================================

``lite_clk`` runs through every reset. At power-up both pins must be asserted together for at least
16 ``core_clk`` cycles, because the divider and the request path between the domains start unknown.
They can then be released in either order. The divider takes a known phase when the first of them
is released, which can lengthen one ``lite_clk`` cycle to three ``core_clk`` cycles. Both pins
asserted together also reset the choice of sector table, so ``SECTOR`` reads are undefined after
them until a coarse stage finishes. After that, either reset can be asserted alone at any time.
Each later reset holds its pin low for at least two cycles of its own clock. After a core reset,
``s_axis_tready`` rises on the first edge after the release.

2.7 Memory BIST
---------------
A write of 1 to ``BIST_CTRL`` starts a March C- test of all 23 SRAMs at ``core_clk`` when the engine
is idle: no snapshot in ingest, no coarse stage, pass or results outstanding, and no BIST running.
Otherwise the start is refused and ``STATUS.bist_refused`` is set until the next accepted start.
Idleness is judged at the end of the three cycles in which the start holds ``s_axis_tready`` low, so
a beat taken before then refuses the start and a later one waits for the end of BIST. A
``WGT_COMMIT`` during BIST is written when BIST ends and is answered then.
The March elements are: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
with words of all zeros and all ones. ``s_axis_tready`` is low during BIST. Afterwards the SRAM
contents are undefined, so weights must be reloaded, and sector and history reads are undefined until
they are rewritten.

3 Top ports
===========

The top's ports are listed below. Every port is on ``core_clk`` unless the table says otherwise.

=====================  =====  =====  ====================================================
Port                   Dir    Width  Description
=====================  =====  =====  ====================================================
core_clk               in     1      core clock, 1,105.92 MHz
core_rst_n             in     1      core reset, active low
s_axis_tdata           in     256    ingest beat
s_axis_tuser           in     4      block exponent
s_axis_tlast           in     1      last beat of a snapshot
s_axis_tvalid          in     1      beat valid
s_axis_tready          out    1      beat accepted
m_axis_tdata           out    64     result beat
m_axis_tlast           out    1      rank 7
m_axis_tvalid          out    1      result valid
m_axis_tready          in     1      result accepted
dl_in_data             in     512    downlink bus from the precoder
dl_in_valid            in     1      downlink word valid
dl_out_data            out    512    downlink bus to the front end
dl_out_valid           out    1      downlink word valid
s_axil_aclk            out    1      AXI4-Lite clock, ``core_clk`` / 2
s_axil_aresetn         in     1      AXI4-Lite reset, active low
s_axil_awaddr          in     16     write address (``s_axil_aclk``)
s_axil_awvalid         in     1
s_axil_awready         out    1
s_axil_wdata           in     32     write data; every write is a whole word
s_axil_wvalid          in     1
s_axil_wready          out    1
s_axil_bresp           out    2      OKAY, SLVERR (core in reset) or DECERR (unmapped)
s_axil_bvalid          out    1
s_axil_bready          in     1
s_axil_araddr          in     16     read address
s_axil_arvalid         in     1
s_axil_arready         out    1
s_axil_rdata           out    32
s_axil_rresp           out    2
s_axil_rvalid          out    1
s_axil_rready          in     1
scan_clk               in     1      scan clock, 200 MHz
scan_en                in     1      scan shift enable
test_mode              in     1      test mode
scan_in                in     40     chains 8k to 8k+7 in ``u_panel<k>``, 32 to 39 at the top
scan_out               out    40     chain outputs, 0 outside test mode
=====================  =====  =====  ====================================================

The AXI4-Lite slave takes one write and one read at a time. Core-target accesses are carried out
one at a time, a waiting read and write in turn, so a read waits behind a commit that BIST holds.
Apart from a commit during BIST and the accesses behind it, every access is answered within 64
``s_axil_aclk`` cycles of its handshake. Address bits [1:0] are ignored.

4 Register map
==============

The registers are listed below. A core target is in the ``core_clk`` domain and is answered SLVERR
while the core is in reset.

=============  ======  ====  ===========  ==============================================
Address        Name    Acc   Domain       Content
=============  ======  ====  ===========  ==============================================
0x0000         ID      RO    lite         0x42534531
0x0004         STATUS  RO    core         see below
0x0008         BIST_CTRL WO  core         bit 0: start
0x000C         BIST_FAIL RO  core         one bit an SRAM, see below
0x0010         HIST_COUNT RO core         [15:0] history entries written since core reset
0x0020         WGT_ADDR RW   lite         [7:0] weight address ``{n, h}``, [9:8] partition
0x0024         WGT_COMMIT WO core         any write commits the staged word
0x0030-0x003C  WGT_LANE0-3 RW lite        lane ``i`` is bits ``[32i+31:32i]`` of the word
0x1000-0x13FC  SECTOR  RO    core         sector table of the latest finished coarse stage,
                                          entry ``{b, s}`` at ``0x1000 + 4 * (16b + s)``
0x2000-0x27FC  HISTORY RO    core         entry ``t``, word ``j`` at ``0x2000 + 32t + 4j``
=============  ======  ====  ===========  ==============================================

Any other address, and a read of ``BIST_CTRL`` or ``WGT_COMMIT``, is answered DECERR. A write to a
read-only register is answered DECERR, also while the core is in reset. Bits that the tables do not
list read 0, and ``WGT_ADDR`` and ``WGT_LANE0-3`` read 0 after the AXI4-Lite reset.

The bits of ``STATUS`` are given below.

======  ==============  ====================================================
Bits    Name            Meaning
======  ==============  ====================================================
0       busy            a snapshot in ingest (beats being dropped included), or
                        a coarse stage, pass or results outstanding
1       bist_busy       BIST running
2       bist_done       BIST finished since the last start
3       bist_fail       any bit of ``BIST_FAIL`` set
4       bist_refused    the last start was refused
5       wgt_pending     a committed weight word is not yet written
[15:8]  completed       complete snapshots, modulo 256
[23:16] discarded       discarded snapshots, counted at the early ``tlast`` or at
                        beat 1,023, modulo 256
======  ==============  ====================================================

``BIST_FAIL`` bits 5k to 5k+4 are banks 0 to 3 and the weight table of ``u_panel<k>``, bit 20 and
21 the sector tables, bit 22 the history.

5 Where requests meet
=====================

=========================  ======================================================================
Resource                   Outcome
=========================  ======================================================================
Sample bank                An ingest half-word write takes a cycle in which the pass reads the
                           other bank of the slot, or no bank. The ingest rule in 2.1 keeps writes
                           behind the pass.
Weight table               A commit takes one cycle at a beam boundary of the running pass.
Sector table               Reads see the finished table, which is never the one being written.
History                    A write in the same cycle as a read goes first. The read waits one
                           cycle.
BIST against traffic       Refused, see 2.7.
Results backpressure       See 2.4.
=========================  ======================================================================

6 Partition ports
=================

The ports of ``bse_panel`` are listed below. Every port is synchronous to ``clk``.

=================  =====  =====  ===============================================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================================
clk                in     1      domain clock from the top's clock hub
rst_n              in     1      synchronous reset, active low
ing_valid          in     1      this partition's beat, at most one every four cycles
ing_clear          in     1      drops the coarse sums in progress and any held powers; a beat
                                 in the same cycle starts the new sums
ing_slot           in     1      snapshot slot
ing_re             in     8      RE of the beat (subband = ``ing_re[7:4]``)
ing_data           in     256    16 antennas, layout of section 1.1
crs_ready          out    1      a finished subband's 16 powers are held, from nine cycles
                                 after the ``ing_valid`` cycle of its last beat until the cycle
                                 after ``fin_take`` or ``ing_clear``
fin_take           in     1      take strobe for the held powers
crs_valid          out    1      high for 16 cycles from the second cycle after ``fin_take``
crs_power          out    28     sector 0 to 15, one a cycle
fin_valid          in     1      fine read in this cycle
fin_slot           in     1      slot of the read
fin_re             in     8      bank address
fin_waddr          in     8      weight address ``{n, h}``
fin_part           in     1      antennas 0-3 or 4-7 of the half at ``FINE_MULTS`` = 4, else 0
par_valid          out    1      panel partial valid, seven cycles after a beam's last read
par_re             out    21     real part of ``y``
par_im             out    21     imaginary part of ``y``
wgt_en             in     1      weight table write, only while ``fin_valid`` is low; reads
                                 from the next cycle see the new word
wgt_addr           in     8      weight address
wgt_data           in     128    weight word
bist_start         in     1      starts March C- on the five SRAMs
bist_done          out    1      test finished, until the next start
bist_fail          out    5      banks 0 to 3 and the weight table, until the next start
scan_en            in     1      scan shift enable
test_mode          in     1      test mode
scan_in            in     8      chain inputs
scan_out           out    8      chain outputs, 0 outside test mode
=================  =====  =====  ===============================================================

A beam's reads come in consecutive cycles, half 0 then half 1 (at ``FINE_MULTS`` = 4 each half
takes two cycles, ``fin_part`` 0 then 1). An ingest half-word takes a cycle in which no fine read
addresses its bank.
