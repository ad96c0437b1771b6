.. ===========================================================================
.. plan.rst : Tarwhine-BSE datasheet, floorplan and clocking
.. ===========================================================================

=======================
Tarwhine-BSE datasheet
=======================

1 Design
========

Tarwhine-BSE is the beam search engine of a 64-antenna massive-MIMO radio unit whose 8x8 array is
split into four 4x4 panels. For every sounding snapshot of 256 resource elements (REs) it forms 16
coarse sectors per panel with a 4x4 spatial DFT, picks the four strongest sectors with the best
16-RE subband of each, evaluates the eight fine beams of each picked sector on that subband over
all 64 antennas, and reports the best eight of those 32 beams. Results leave on a 64-bit
AXI4-Stream and are kept in a history of the last 64 snapshots. A 32-bit AXI4-Lite slave loads the
beam weights, reads the history and the sector table, and runs memory BIST.

The engine is built in ASAP7 at 1,105.92 MHz, nine times the 122.88 MHz sample clock, as one top
level (``bse_top``) holding four instances (``u_panel0`` to ``u_panel3``) of one hardened
partition (``bse_panel``). Each partition serves one panel. The ports, formats and register map are
specified in ``interface.rst``.

2 Levels and sizing
===================

The levels are listed below.

============  =========================  ==========================  ==============================
Level         Instances                  Cell estimate               SRAMs
============  =========================  ==========================  ==============================
bse_panel     u_panel0 to u_panel3       24,000 each                 5 x fakeram_256x128
bse_top       1                          14,000 of its own           2 x fakeram7_256x32,
                                                                     1 x fakeram7_64x256
============  =========================  ==========================  ==============================

The sizing parameter ``FINE_MULTS`` is the number of complex multiplies per cycle in each
partition. Only 4 and 8 divide the eight antennas of a bank word evenly, so no other value is
built. A fine pass takes 8,192 / ``FINE_MULTS`` cycles. The value is set in the RTL as the default
of the parameter in ``bse_panel``, ``bse_core`` and ``bse_fine`` and is never overridden at an
instance, so the hardened partition and the top always agree. The choice made at the first
synthesis is recorded in section 2.1.

2.1 Choice of FINE_MULTS
------------------------
The value is chosen at the first synthesis as the one that brings the partition nearer 24,000
cells, without padding or cutting the function. The flow's synthesis of the partition gave the
counts below (logic cells without buffers and ties, ``make panel-count``).

============  ============  ==========================
FINE_MULTS    Logic cells   Distance from 24,000
============  ============  ==========================
4             24,464        464
8             31,965        7,965
============  ============  ==========================

``FINE_MULTS`` is therefore 4. A fine pass takes 2,048 cycles, the latency limit is 2,400 cycles,
and back-to-back snapshots are throttled by the admission rule of section 5.

3 Clocks and modes
==================

The clocks are given in the following table. The names are used in every SDC.

=============  ==============================================  ==========  ==================
Clock          Source                                          Period      Modes
=============  ==============================================  ==========  ==================
core_clk       port ``core_clk`` (partition: port ``clk``)     0.9042 ns   func, bist
lite_clk       output of ``u_lite_clk_gate``                   1.8084 ns   func, bist
s_axil_aclk    generated on the output port from lite_clk      1.8084 ns   func, bist
scan_clk       port ``scan_clk`` (partition: port ``clk``)     5.0 ns      every mode
scan_ph0..4    outputs of ``u_scan_ph_gate0`` to ``4``         25.0 ns     shift
=============  ==============================================  ==========  ==================

Uncertainty is 27 ps for setup and 8 ps for hold on every clock, with 5% OCV. Timing is closed at
SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V, 0 C) for hold. Power and IR are computed at
TT (0.7 V, 25 C).

The four modes are:

- ``func``: ``test_mode`` and ``scan_en`` at 0, BIST idle, the search workload.
- ``bist``: March C- BIST at ``core_clk``, SRAM inputs driven by the BIST engines.
- ``shift``: ``test_mode`` and ``scan_en`` at 1. Each of the five domains (the top's own logic and
  the four partitions) shifts once every five ``scan_clk`` cycles, on its own cycle.
- ``capture``: ``test_mode`` at 1 and ``scan_en`` at 0. All five domains take the same pulse.

4 Data flow and latency
=======================

The top registers each ingest beat once and broadcasts it to the four partitions with a valid for
each, so partition k takes beat k of an RE. A partition writes the RE as two 128-bit words into
the two banks of its snapshot slot, computes the exact 4x4 DFT, squares the 16 outputs over the
four cycles that the RE occupies, and accumulates 16 sector powers per subband. At the end of a
subband it moves the powers to a holding set and raises ``crs_ready``. The top takes all four
partitions with one ``fin_take`` once every ``crs_ready`` is high, so a gap in ``s_axis_tvalid``
cannot misalign them. The four serial streams are added, scaled by the subband exponent, converted
to the 32-bit power format and written into the sector table of the snapshot, while the best
subband of every sector is tracked. After subband 15 the pick finds the four sectors with the
greatest best-subband power and queues a fine pass holding their sectors, subbands and exponents.

The fine sequencer broadcasts one bank address and one weight address to the four partitions each
cycle. Each partition multiplies eight samples by eight weights in a cycle (four at
``FINE_MULTS`` = 4), adds the two halves of a beam and returns the panel partial exactly seven
cycles after the read of the second half, so the four partials reach the combiner in the same
cycle. The combiner adds them, squares the sum and accumulates it for the beam over the 16 REs.
At the end of the pass the 32 beam powers are scaled by the pick's exponent, ranked, and the best
eight are copied into the results buffer, written into the history and sent as eight beats.
Two beat registers take turns at the port, so that ``m_axis_tready``, which arrives 450 ps into
the cycle, reaches only the select, the beat count and the valid and last registers. A register
whose beat has been sent is refilled on the next edge, so beats can leave in every cycle.

The latency budget is given below for both sizes. It counts from the last ingest beat of a
snapshot to its last result beat, with ``m_axis_tready`` high and no weight write. A pass starts
when the snapshot's coarse stage and pick are done (50 cycles) and the pass ahead has finished.
Under back-to-back traffic at 4 multiplies the admission rule lets at most 1,300 cycles of work
ahead of a snapshot's first beat, so its pass starts at most 277 cycles after its last beat.

==============================================  ==========  ==========
Step                                            8 mults     4 mults
==============================================  ==========  ==========
Coarse stage, pick, or the pass ahead           50          277
Fine pass (32 beams x 16 REs x 16 antennas)     1,024       2,048
Partition pipeline and combiner                 14          14
Ranking and eight result beats                  13          13
Total                                           1,101       2,352
Limit                                           1,400       2,400
==============================================  ==========  ==========

The bench's workload run gives the measured figure.

The measured figure comes from the testbench's workload run (``FIGURE cycles``) and is entered in
the README with its run.

5 Slots, interlock and admission
================================

Complete snapshots take slots 0 and 1 in turn. Snapshot n+2 is written into the slot that the fine
pass of snapshot n may still be reading, so its writes follow that pass through the slot in
ascending RE order. A half-word is written in a cycle in which the pass reads the other bank of
the slot, and the interlock stalls ingest only when a beat would be written into an RE that the
pass has not yet left. The exponents of a pass travel with its pick, so a later snapshot in the
same slot cannot change the scaling of a running pass.

At ``FINE_MULTS`` = 8 the worst case is every pick on subband 0. The pass of snapshot n then reads
REs 0 to 15 from about cycle 50 to 1,074 after n's last beat. The first beat of n+2 arrives at
cycle 1,025 and its RE 15 at about cycle 1,085, after the pass has left RE 15, so the interlock
never stalls back-to-back traffic.

The admission rule holds the first beat of a snapshot while the fine work still to be done
(the running pass, waiting passes and snapshots whose coarse stage has not finished, at 8,192 /
``FINE_MULTS`` cycles each) exceeds 1,300 cycles. At 8 multiplies it never acts on back-to-back
traffic, since at most one full pass and part of another are outstanding. At 4 multiplies it
throttles back-to-back traffic to one snapshot per pass and holds a snapshot's latency to about
2,352 cycles against 2,400. The same
rule at both sizes also bounds the latency when the results stream is held.

6 Resets
========

Both resets are asserted asynchronously at their pins, synchronized in their own domain over two
registers and used as synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
The partitions receive the core reset through one more register. What each reset alone does is
given in ``interface.rst`` section 2.6. The ``lite_clk`` divider has no reset, so the AXI4-Lite
clock runs through every reset and the slave's synchronizer always sees its pin. It takes a known
phase when the first of two resets asserted together is released. The pointer to the finished
sector table keeps its value through a core reset alone, as the tables keep their contents, and
only both resets together clear it. The two downlink
bus stages have no reset and pass every word through either reset.

7 Memories
==========

The SRAMs are listed below. Every SRAM sits behind a wrapper that holds its BIST multiplexer, and
is placed in R0 or MY.

===================  ================  ===================================  ===========================
Instance             Macro             Content                              Access
===================  ================  ===================================  ===========================
u_panel<k>.u_bank<i> fakeram_256x128   bank 2s+h: slot s, antennas 8h-8h+7  ingest write, fine read
u_panel<k>.u_weight  fakeram_256x128   weights, address {beam, half}        commit write, fine read
u_core.u_sector<t>   fakeram7_256x32   sector table t, address {b, s}       coarse write, register read
u_core.u_history     fakeram7_64x256   history, entry seq % 64              results write, register read
===================  ================  ===================================  ===========================

The kit's simulation model of ``fakeram7_64x256`` is an empty stub, and its model of the other
macros ORs each write into the old word. The testbench therefore uses the behavioural models in
``tb/models``.

8 Partition
===========

The partition ports are listed in ``interface.rst`` section 6. The contract between the top and a
partition is as follows.

- ``par_valid`` rises exactly seven cycles after the ``fin_valid`` cycle of a beam's last read.
- ``crs_valid`` is high for exactly 16 cycles from the second cycle after ``fin_take``.
- ``wgt_en`` is given only in a cycle with ``fin_valid`` low.

9 Floorplan
===========

9.1 Partition
-------------
The partition is a square. Its five SRAMs (16.72 um by 84 um each) stand side by side against the
south edge, starting at the edge away from the spine, as two facing pairs (MY and R0) and one
single. Each pair shares a channel of about 9 um for its pins, so the block is about 110 um by
84 um and leaves the north band and the side near the spine for logic. The ingest pins are on the
north edge, and every other pin is on the edge that faces the spine, with ``clk`` at its middle.
The partition routes on M1 to M6, with its power grid up to M6.

The side ``P`` is derived from the placed content at 54% utilization. The figures below come
from the placement of the 4-multiply partition (run ``fine4_place``).

==========================================  ==============
Item                                        Figure
==========================================  ==============
SRAM area, 5 x 16.72 um x 84 um             7,022 um2
Placed cells with scan flops and taps       4,001 um2
Clock tree, hold buffers and repair, 10%    400 um2
Core area at 54%                            21,154 um2
Core side, 539 rows                         145.53 um
Side P, with 2.16 um margins                149.85 um
==========================================  ==============

The routed partition reads 54.07% (run ``fine4_route``), so the 10% left for growth held.

9.2 Top
-------
The outline is 1.2 times as wide as it is tall. The partitions stand 2x2 against the west edge,
the west column in R0 and the east column in MY, with a 12 um vertical channel (the spine) and a
12 um horizontal channel between them. A 12 um row along the north edge carries the ingest
register and its broadcast, and a 6 um row runs along the south edge. The strip east of the
partitions holds the top's own logic: fine sequencer, sector tables, pick, ranking, history,
AXI4-Lite slave, BIST and the clock hub.

The outline follows from the partition side, with the core 1.08 um inside the die. The channels
are whole rows and sites within the 12 um that the specification allows. The core height is the
south row (6.21 um), two partitions, the channel and a north row of at least 12 um, rounded up to
whole rows.

==========================================  ==============
Item                                        Figure
==========================================  ==============
Horizontal channel, 44 rows                 11.88 um
Spine, 222 sites                            11.988 um
Core height, 1,222 rows                     329.94 um
Die height                                  332.10 um
Die width, 1.2 x height                     398.52 um
Die area                                    132,348 um2
Strip width                                 85.752 um
Top own area, core - 4 P^2                  40,955 um2
==========================================  ==============

The top's own-area utilization cannot reach 52% with a 1.2:1 outline and square partitions at 54%.
The strip alone is about 0.2 H by H, at least 0.8 P^2, while the top's content is about
5,500 um2, so the top reads about 14%. It is placed at the density that its logic needs, and the
miss is listed with this derivation and the measured figure.

The downlink bus enters on the north edge, runs on M7 over the partitions and is registered twice
in the horizontal channel, bits 0 to 255 under the west column and 256 to 511 under the east
column, before it leaves on the south edge. The combiner's four-panel adders sit at the channel
crossing, where the partial buses meet. Over a north partition M7 carries the power straps (about
15% of its tracks), the bus (256) and the ingest broadcast (about 270) out of about 2,260 tracks.

Each crossing is a straight track. The downlink pins stand bit by bit over their column, 0.583 um
apart, on M7 tracks at the layer's width and at the same x on both edges, and each bit's port
buffers, both stages and the inverters behind the scan flops stand at that x. The 256
``s_axis_tdata`` pins spread 0.5 um apart over the 128 um above the spine, in the x order of the
partitions' ``ing_data`` pins, off the downlink pins' tracks. The ingest register stands under its
``s_axis_tdata`` pin in the north row over the spine, and each net into the partitions' ingest pins has one driver for
each column, right above that column's pins, which both partitions of a column have at the same
x. The ingest control stands at the north end of the strip, beside the ``s_axis`` control pins.
Left to the placer, the bus gathered on 13 um of the channel and the first global route
overflowed 8,715 gcells over the partitions (``runs/top_route.rst``).

The AXI4-Lite slave and its bridge to ``core_clk`` stand in a 70 by 60 um region at the south end
of the strip, which also holds the register file they write, with the ``s_axil_*`` pins on the
south edge below it. This is the flow after the fifth pass, which placed them freely: the bridge
then stood in two groups 165 um apart, at the spine and in the strip, and the synchronized reset's
path into its write stage crossed between them four times (``runs/top_route.rst``).

10 Clock structure
==================

``core_clk`` and ``scan_clk`` enter on the south edge under the spine and run up it to a clock hub
at the channel crossing. For each of the five domains the hub holds a phase gate on ``scan_clk``
(``u_scan_ph_gate<k>``) and a test multiplexer (``u_clk_mux<k>``) that selects the gated
``scan_clk`` when ``test_mode`` is 1 and ``core_clk`` otherwise. Domain 0 is the top's own logic
and domains 1 to 4 are ``u_panel0`` to ``u_panel3``. The phase gates have their test enable tied
low and are enabled by (not ``scan_en``) or their phase, so they pass every pulse in capture and
only their own pulse in shift. The four partition clock pins are equidistant from the hub. The
``lite_clk`` divider is a clock gate on the domain-0 branch, enabled every second cycle, so both
domains come from one tree and their crossing is synchronous.

Each partition clock pin is driven from its multiplexer through a chain of six BUFx24, since the
tree builder skips a net with one sink, and the top's own tree is built without latency balancing.
From the fifth pass the six stand evenly along the way from the multiplexer to the pin rather than
stacked at the hub, where their current had made the worst VDD drop of the fourth pass. The chain brings the pins to about 400 ps at SS, so that the partitions' registers
(285 ps inside) sit about 75 ps after the top's median register (614 ps). The three
clock gates of domain 0 (``lite_clk``, the combiner ring and the result buffer) are moved up the
built tree until their registers end level with the ungated ones, and the top's SRAMs are clocked
from three levels above their nearest leaf, about 50 ps ahead of the registers. The measured
arrivals are recorded in ``runs/top_cts.rst``.

The phase comes from a mod-5 counter and decoder on the falling edge of ``scan_clk``, so at most
one phase is enabled at a time and the counter's own edges lie 2.5 ns from every phase edge. The
counter's clock passes six delay cells after the tree is built, which bring it level with the
mean arrival of ``scan_clk`` at the other registers in capture (about 0.56 ns at SS). On the root
it sat 0.44 ns ahead of them, and ``scan_en``, whose budget counts from that mean, reached it too
late for its falling edge.
Shift edges of different domains are therefore at least one scan period (5 ns) apart at every
flop, against the 0.8 ns required, and each domain shifts at 40 MHz. Scan chains never cross a
domain, so no lock-up latch is needed. Timing scripts apply case analysis to the multiplexer
selects rather than to a clock gate's test enable, because OpenSTA passes no edge through a gate
whose enable is held at 1.

Port budgets in the test modes count from the mean clock arrival at the registers that take the
ports. In shift these are clocked by the phase clocks, which pass a phase gate and a multiplexer
and arrive about 0.12 ns later than ``core_clk`` does in the functional modes, so the shift
budgets count from phase 0, the top's own domain. Ports that reach the other phases then have 5 to
20 ns more in setup and no same-edge hold check.

11 Power
========

VDD and VSS bumps each lie on a 50 um grid over the outline, the two grids offset by 25 um, with
the columns of both centred across the die, so that each net has eight columns of 16 um pads
(VDD seven rows, VSS six). They feed M9 and M8 straps, which reach the partitions' M6 grid
through M7 straps. Static drops add
across the levels, and the target is 3% of 0.7 V at 1.25 times the workload power, so the drop at
the workload power is held to 1.7% at the top and 0.7% in a partition. Sign-off takes the SRAM
power from the SRAM views under the workload, which gives 3.1 mW per 256x128 in the partition. The
specification's figures (4 mW per 256x128, 1.5 mW per 256x32 and 3 mW per 64x256 when accessed
every cycle, 0.3 mW idle) bound them, and the full-toggle shift check uses the idle figure, since
no SRAM is accessed in shift. Full-toggle shift drives one domain at a time at 40 MHz and is
checked against the same split.

12 Test
=======

Each partition has 8 scan chains and the top has 8, each with its own ``scan_in`` and ``scan_out``
pin. Flops are swapped to scan flops after the floorplan and stitched by location after placement.
No chain ends on a synchronizer's first stage, the shift-phase counter is in no chain, and scan
outputs are 0 outside test mode. Each partition has a March C- engine for its five SRAMs and the
top one for its three, started and read through AXI4-Lite.

At the top, ``scan_en`` reaches about 5,400 scan enables through a buffer tree built after global
placement: groups of at most 32 loads by recursive bisection of their places, a buffer at each
group, and those buffers grouped by eight until the port buffer drives no more than eight. Every
other signal net of more than 200 loads gets the same tree, and each top-level scan port has a
buffer at its pin (``flow/bse_top/test_nets.tcl``).

13 RTL freeze and outline
=========================

The RTL is frozen at commit be77441. Its last change holds the rank list of ``bse_rank`` as one
register set per entry instead of arrays, because synthesis mapped the arrays as memories and
named their flops by word offset (``beam[0][13:7]`` for entry 1), so that sign-off's ``rtl`` check
found 173 registers whose next states differ from the RTL and 43 without a partner. The change
before it gave the result stream two beat registers, because ``m_axis_tready`` missed its 450 ps
budget at the top's clock tree stage by 109 ps. The outline that the first full pass fixes is
given below.

==========================================  ==============
Item                                        Figure
==========================================  ==============
Partition side P                            149.85 um
Partition utilization, routed               54.07%
Die width x height                          398.52 x 332.10 um
Die area                                    132,348 um2
Outline ratio                               1.2000
Horizontal channel, spine                   11.88 um, 11.988 um
Top own area                                40,955 um2
Top own content after the clock tree        8,849 um2 (21.6%)
==========================================  ==============

The top's own content is its cells (6,393 um2 after the clock tree), taps and three SRAMs. With
square partitions at 54% and a 1.2:1 outline the top's own area cannot shrink below about
0.8 P^2 plus the channels, so the top stays far below 52% (finding R17).
