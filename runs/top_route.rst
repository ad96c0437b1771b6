.. ===========================================================================
.. top_route.rst : routing of the top level
.. ===========================================================================

==================================
Run: routing of the top level
==================================

The top was routed on M2 to M7 after its clock tree (run ``top_cts``), with the partitions
as LEF abstracts written from their routed database. RTL: commit 0f61065; flow: fcfeed8.

Global routing, first try
=========================

The first abstracts blocked every layer that the partition occupies (``write_abstract_lef
-bloat_occupied_layers``), M1 to M6 over each partition. Every partition pin faces the spine and
the top's logic stands in the strip east of the partitions, so each net between a partition and
the strip must run east-west, and over a partition no horizontal layer was left. The router's
congestion report after five rounds held 10,000 horizontal and 10,000 vertical entries (the
report's cap), 14,043 of them at gcells of zero capacity over the south-east partition, and the
overflow fell only slowly.

The abstract now keeps the partition's merged shapes (``flow/write_views.tcl``). Over a partition
M6 is then 38% blocked, M5 26%, M4 66% and M3 78%, against 100% before, so the top can cross a
partition on M6 and M4.

Global routing, second try
==========================

With the merged abstract the overflow fell from 19,357 after five rounds to 11,236 after ten
and 5,634 after fifteen, and then slowed to over a minute a round. The flow was set to stop after
ten rounds and leave the rest to the detailed router (``GLOBAL_ROUTE_ARGS``). The final report of
that run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1234747        260357           21.09%             4 /  1 / 55
    M3             1720894        428872           24.92%             1 /  3 / 412
    M4             1535728        216948           14.13%             3 /  1 / 202
    M5             1828507        317953           17.39%             1 /  7 / 3514
    M6             1402559        140072            9.99%             2 /  1 / 176
    M7             1581643         97155            6.14%             1 /  5 / 4356
    Total          9304078       1461357           15.71%            12 / 18 / 8715

Usage is 16% of the resource, and no gcell is over by more than 18 tracks, so the overflow lies in
small gcells of zero capacity. Of the 5,535 entries of the final congestion report, 5,187 are
vertical, and they lie over the north partitions (about 60%) and the south ones alike, where the
downlink bus (bits 0 to 511 and the valid) and its repair buffers run north to south into the
channel and out to the south edge. That is
the congestion the plan names as a risk (the bus and the ingest fan-out on M7 over the partitions).
The cause at the source is not settled in this pass: the likely candidates are the M7 straps of the
top's grid (0.544 um wide, one pair every 10.8 um), which cover whole gcell columns, and the
partition's M5 shapes, which leave M7 as the only vertical layer over much of a partition.

The first tries stopped in the stock stage's later steps, each after its ten rounds: its
incremental rounds ended on the same overflow (GRT-0116), and then its antenna repair, which finds
nothing on ASAP7, dropped the global routes (EST-0005). ``flow/bse_top/global_route_allow.tcl``
now skips the incremental rounds of a stage that changes no cell, and antenna repair is off. Repair
on global-route parasitics is off as well, because it took five minutes for each thousand nets
once it reached the nets over the partitions.

Timing on global-route parasitics, func, without that repair:

==========================  ==============  ==============
Figure                      SS              FF
==========================  ==============  ==============
Worst setup                 -537.7 ps       -152.5 ps
Setup TNS                   -47,367 ps      -647 ps
Worst hold                  +18.0 ps        -46.9 ps
Hold TNS                    0               -3,020.8 ps
==========================  ==============  ==============

The worst paths are the ingest broadcast from the north row into the partitions. A BUFx3 drives
69 fF and an INVx4 30 fF with 377 ps of slew, so one net takes 676 ps::

     773.3 ^ u_core/u_ingest/ing_data[147]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     820.0 ^ place11370/Y (BUFx3_ASAP7_75t_L)
    1495.7 v u_core/u_ingest/_1471_/Y (INVx4_ASAP7_75t_R)
    1617.4 v place10660/Y (BUFx2_ASAP7_75t_L)
    1810.8 v u_panel1/ing_data[147] (bse_panel)
    -537.7   slack (VIOLATED)

The partition clock pins are fed from their multiplexers over nets that the tree builder skips
(one sink each), and on global-route parasitics their slew reaches 335 ps at SS. Both need
buffering that the skipped repair would have given, and they are the first work of the ECO on the
routed database.

Detailed routing
================

The detailed router ran from that global route on 8 threads, capped at three rounds
(``DETAILED_ROUTE_END_ITERATION``). Its first round took 42 minutes, peaked at 21.7 GB and left
15,495 violations, and its second round had brought them to 7,534 at 60% when the run was stopped
with the session's other processes. The flow now stops after rounds 0 and 1
(``-droute_end_iter 1``), so that the later stages and the sign-off run read a routed database,
however dirty. That run repeated round 0 exactly (15,495 violations) and was in round 1 (14,163
at 20%) when this record was written. Its GDS, the ECO and the whole sign-off run of the top
are the next work.

Second pass: straight crossings
===============================

Flow commit 6b9d48a and its successors, same RTL (0f61065) and partition views.

Cause of the vertical overflow
------------------------------

The congestion report of the first pass was read gcell by gcell, 20 um squares at a time. The
vertical overflow did not follow the M7 straps: it lay in two bands, over the panels' logic near
the spine, and the nets in it were the downlink bus and its repair buffers. The pin placer had
put the 1,026 downlink pins, and the 256 ``s_axis_tdata`` pins, over the middle 200 um of the die
(x 81 um to 282 um), and the placer had gathered the 1,026 bus registers on 13 um of the channel
(x 72 um to 85 um and 224 um to 242 um), so that about 500 nets converged on a few gcell columns
over each partition. The ingest broadcast added the same pattern: the placement buffers of each
ingest bit stood wherever the placer had left them, one of them in the channel driving pins at
both ends of a column.

Fixes (``flow/bse_top/pins.tcl``, ``flow/bse_top/bus_place.tcl``, ``flow/bse_top/floorplan.tcl``)
---------------------------------------------------------------------------------------------------

* Downlink pins bit by bit: bits 0 to 255 and the valid over the west column, 256 to 511 over the
  east column, 0.583 um apart, each bit at the same x on the north and south edges.
* Before repair in placement, each bit's input buffer, both registers, the inverters behind the
  scan flops' QN, its placement buffers and its output buffer are put at the x of its pins (the
  legalizer then moves them at most 1.7 um, mean 0.66 um).
* The ingest data register stands under its ``s_axis_tdata`` pin in the north row; the pins take
  2 x 64 um over the spine.
* The placer's buffers on the ingest broadcast (770) are removed, and each of the 270 nets into
  the partitions' ingest pins gets one BUFx6f for each column, placed above that column's pins,
  which the two partitions of a column have at the same x (536 drivers, mean 0.82 um from the
  pin's x).
* The ingest control takes a region at the north end of the strip, next to the ``s_axis``
  control pins (it had stood in the middle of the strip, 220 um from ``s_axis_tlast``).
* The scan chains are cut and stitched again from the new locations.

A first try left the ingest register's inverters in the ingest control region (they belong to
its module), so that all 256 broadcast nets ran east to x 315 um and back through the north row;
CUGR read 14,404 tracks of overflow there, on M4 and M6. Cells behind a moved register now leave
their module's region. With that, CUGR on the placed database read 153 tracks of overflow
(M4 305, M5 125, M6 42, M7 none).

Global router
-------------

FastRoute, the stock global router, kept reporting vertical overflow over every partition on
this placement (14,911 after five rounds, in gcells it reads as of zero capacity), whether M2 to M5
were closed over the partitions by region adjustments or not, while on the same database the
gcell grid showed M7 with 9 tracks a gcell there and the crossing nets took about 3 of them. Its
rounds took about a minute each. CUGR (``global_route -use_cugr``) routes the same design in
9 seconds and leaves no overflow on M7; the flow now uses it. Repair on CUGR's routes stopped at
once (RSZ-0074, a route that reaches one of a net's two pins), so repair waits for the routed
database (``top-eco``).

Clock tree
----------

* The tree builder crashed (signal 11 in ``TritonCTS::findLongEdges``) while cloning a clock gate
  whose sinks now spread wider. The hub's multiplexers and every clock gate are fixed before the
  tree is built, so none is cloned (the flow had removed every clone afterwards anyway).
* The partition clock nets have one sink each, which the tree builder skips: a chain of six
  BUFx24 at the hub now drives each partition clock pin. With one buffer the pins came at 250 ps
  at SS; with six they come at 392 ps to 414 ps, so that the partitions' registers (285 ps
  inside) sit about 75 ps after the top's median register (614 ps; p10 569 ps, p90 662 ps).
* Tree-builder settings were tried in scratch sessions on the same placement (smaller clusters,
  buffer distance 40 um, no obstruction awareness, no sink clustering): each left 1,230 to 1,670
  hold misses at the flow's constraints, so none was taken. The top's tree is an H-tree over a die
  whose middle is the partitions: its level-5 buffers are legalized into the spine and channel and
  drive leaves up to 180 um away, which puts neighbouring registers 100 ps to 190 ps apart.
  Repair then inserted 6,686 hold buffers, mostly on scan links (``u_core/u_fine``, the bus).
* In a session with both corners loaded, OpenSTA took ``lite_clk``'s and ``s_axil_aclk``'s source
  latency from the fast corner against the slow one's targets, and hold on every path that starts or
  ends on them read -364 ps; repair ran out of buffers (RSZ-0060 at 9,060). The flow's constraints
  now leave hold on those clocks to one-corner sessions (the ECO), and take setup from the static
  ``scan_en`` and ``test_mode`` ports off (the shift and capture modes time them against
  ``scan_clk``).

Figures, func mode, one corner a session:

==========================  ==============  ==============  ==============  ==============
Stage                       SS setup        SS hold         FF setup        FF hold
==========================  ==============  ==============  ==============  ==============
Clock tree (placement RC)   -86.6 ps        -130.9 ps       +171.9 ps       -128.4 ps
Global route (CUGR RC)      -146.1 ps       -132.7 ps       +69.9 ps        -133.5 ps
==========================  ==============  ==============  ==============  ==============

The hold misses are the AXI4-Lite crossings that the flow leaves to the ECO; the setup misses
start at ``s_axis_tlast``, whose input hold repair put five buffers in front of the ingest count.
CUGR left 2,947 tracks of overflow after the clock tree's 6,686 hold buffers.

Detailed routing, second pass
-----------------------------

From the CUGR global route, on 8 threads, with the router's own limit of rounds (flow 1bfaf1f).
Round 0 took 51 minutes (peak 23.5 GB) and left 11,536 violations; round 1 brought them to 1,026,
round 2 to 686, round 3 to 212, and from round 4 (177) the count fell slowly. Round 34 left 113:
86 metal-spacing and 12 rect-only violations on M7, 10 end-of-line keep-outs on M5 and 5 shorts
on M5 and M6. The run was stopped by the end of its session in round 36 (113 violations since round 33), so the
second pass has no routed database. The first pass's router had left 15,495 violations after round 0 and 7,534 at 60%
of round 1.

The router's report after round 35 (``5_route_drc.rpt-35.rpt``) places 98 of the 113 at the die
edges: every M7 metal-spacing violation lies between a downlink pin (north at y = 332.1 um, south at
y = 0) and a pin of the pin placer on a neighbouring track (``s_axis_tdata`` north; ``scan_in``,
``scan_out``, ``scan_en`` and ``s_axil_wdata`` south), 16 nm apart, and the 12 rect-only markers
are the joins to four downlink pins. ``pins.tcl`` had drawn the downlink pins 64 nm wide (twice
the M7 width) at an x off the M7 track grid (a pitch of 64 nm from 16 nm); the pin placer, which
keeps its own pins on the tracks, treated the neighbouring tracks as free. No routing round can
move a pin, so those markers stayed from round to round. The other 15 are at the partitions'
north and south edges in the channel: 10 end-of-line keep-outs on M5 and 5 shorts on M5 and M6,
on five ``ingest_*`` broadcast nets where they meet a partition pin.

Third pass: pins on the track grid
----------------------------------

``pins.tcl`` now puts each downlink pin on the nearest M7 track at the layer's width (32 nm), so
the pin placer's pins keep at least one track away. The router stops after twenty rounds
(``DETAILED_ROUTE_END_ITERATION``; the second pass had fallen to 121 by round 15 and did not fall
further in twenty more), and the ECO stage takes every signal net that the router's last report
names, removes its wires and routes it again together with the nets its repairs changed
(``flow/bse_top/eco.tcl``, ``ECO_DRC``). The placement, tree and global route are rerun from the
changed pins.

The first run of the third pass (pins on the track grid only) ended global routing with 8,011
tracks of overflow (second pass: 2,947), the bottleneck on M4 at the north edge near x = 222 um,
and SS setup at -972.9 ps: the ingest broadcast buffer ``ingest_west_89`` reached
``u_panel2/ing_data[17]`` through 1,214 ps of wire, its guides 196 um on M6 and 137 um on M7 where
the straight drop is 163 um. The pin placer had packed the 256 ``s_axis_tdata`` pins into 36 um
(x = 184.7 to 220.8 um) of their 128 um region, with their registers beneath them, so that all
512 horizontal runs to the two columns started from one corner of the north edge. That run was
stopped in its round 0 of detailed routing.

``pins.tcl`` now places the stream data pins itself: spread evenly over the region (0.5 um
apart), in the x order of the partition's ``ing_data`` pins, one M7 track each and off the
downlink pins' tracks. From there (flow b0e462c):

============================  ==========================  ==========================
Stage                         SS (func)                   FF (func)
============================  ==========================  ==========================
placement (ideal clocks)      setup -11.0 ps, hold +10.3  --
clock tree                    setup 0.0, hold -120.8 ps   hold -114.3 ps
global route (CUGR)           setup -206.3 ps (TNS        setup +134.3, hold -129.2
                              -257.0), hold -136.8 ps
============================  ==========================  ==========================

Global routing left 640 tracks of overflow (bottleneck on M4). The tree step inserted 4,824 hold
buffers (second pass: 6,686). The worst setup path is one broadcast net,
``ingest_west_135`` to ``u_panel2/ing_data[220]``, with 317 ps of wire and 950 ps of slew at the
pin; the next paths miss by 16 ps. Hold misses at both corners are on the AXI4-Lite crossings
(left to one-corner sessions, ``constraints/bse_top.sdc``).

ECO stage on a routed database
------------------------------

``flow/bse_top/eco.tcl`` was tried on the partition's routed database (``5_2_route.odb``, clean
at the end of its own routing) with a router report naming six signal nets, fast corner, 4
threads:

- with the extraction (``extract_parasitics``) in the same session as the detailed router, round
  0 reached 361,470 violations at 30% and 777,975 at 80%, and in one run the router crashed; with
  the same steps and no extraction, 69 at 30% and 123 at the end. The extraction therefore runs
  in sessions of its own, which write the SPEF that the repair session reads.
- with every net's guides kept, the router's track assignment took all 204,277 wires of the
  partition; with the guides dropped from nets that keep their wires, 72 wires (the six nets).
- read back and routed again with one net removed, the partition showed 123 metal-spacing
  markers on M1 and M2 that its own routing run had not reported, each between a clock net (which
  carries the tree's double-spacing rule) and a supply rail or signal net beside a pin; four more
  rounds left all 123. Whether these stand in the layout or come only from reading the rule back
  was not judged; sign-off's DRC of the partition, whose GDS holds the same wires, passed on the
  windows it ran.
- a report naming a net that is not in the database stops the script (``FLW`` error), as seen.

A round over the whole die is a large part of each such run (8 minutes on the partition at 4
threads), so the slow session leaves its changed nets unrouted and the fast session routes the
changes of both. The top's second-pass ECO is not run in this pass: the third pass goes from its
detailed routing to fill and GDS with ``TOP_ECO=0``, to reach a whole sign-off run within the
session.

Detailed routing, third pass
----------------------------

From the CUGR global route of flow b0e462c, on 8 threads, twenty rounds after round 0 (2 h 53 min
in the router, peak 36.8 GB). Violations after each reported round: 6,980 (round 0, 51 minutes),
531, 264, 71, 12, 12, then 11 from round 6 to the end. The 11 left (``5_route_drc.rpt``):

- 10 end-of-line keep-outs on M5 at y = 157.06 um, the north edge of the south partitions, on
  five broadcast nets (``ingest_east_1``, ``_112``, ``_190``, ``ingest_west_1``, ``_190``) where
  each meets its partition pin; the same five nets held the same markers in the second pass, so
  they follow from those pins of the partition's abstract and not from the top's routes;
- 1 short on M6 between ``ingest_west_49_net`` and the obstruction of ``u_panel0``, 15 um inside
  its north-west quarter (x = 119.03 um, y = 184.13 um).

No metal-spacing or rect-only marker is left at the die edge: the 98 of the second pass are gone
with the pins on the track grid. The database goes on to fill and GDS unrepaired (``TOP_ECO=0``).

Clean checkout
--------------

A clone of commit 76ebc50 into an empty folder ran ``make -f flow.mk panel-final`` (55 minutes).
Its stage keys for the partition's tree, global route, detailed route and final stage equal
those of the working build, so the placed, routed and final databases it wrote are the same
files; the synthesized netlist differs only in the source paths that Yosys writes into its
attributes, and the GDS in its bytes (not compared further). The top was not rebuilt from the
clean checkout.

Fourth pass: rank registers, test-mode budgets and the phase counter's clock
----------------------------------------------------------------------------

The fourth pass (flow aa7de6a, RTL be77441) starts again from synthesis, for these changes:

- ``rtl/bse_rank.v`` holds the rank list as one register set per entry. Synthesis had mapped its
  three arrays as memories and named every flop by its word offset in ``beam[0]``, ``power[0]`` and
  ``subband[0]``, which sign-off's ``rtl`` check could not pair with the RTL (173 registers
  differing, 43 without a partner, whole top run).
- ``flow/bse_top/post_cts.tcl`` puts the phase counter's clock behind six HB4 delay cells and a
  BUFx4 (``FLW-0993``), to meet the mean arrival of ``scan_clk`` in capture (0.121 ns against
  0.563 ns at SS on the third pass).
- ``constraints/bse_top.sdc`` counts the shift budgets from the mean arrival of phase 0 and the
  other test budgets from that of ``scan_clk``. Read on the third pass's database, shift hold went
  from -616 ps on 983 endpoints to -71 ps on 123 (``signoff run --only sdc,slack``), the rest on
  the AXI4-Lite registers, whose tree is about 50 ps later than the mean.
- The ECO stage gains hold sessions in shift and capture at the slow corner (20 ps margin), ahead
  of the functional ones, and repeats a hold repair while it gains. Tried on the third pass's
  routed database in shift: 226 buffers took hold from -61.3 ps to -33.1 ps in one repair, and a
  second repair with 58 more reached +20.1 ps.
- Detailed routing stops after eight rounds (the third pass stood at 11 from round 6 to 20).

The first placement of the new netlist did not converge. The placer's routability loop, which
restores every region from its snapshot after each round, ran 25 rounds with its congestion
estimate between 1.126 and 1.187 (third pass: 8 rounds), and the main region then diverged at
iteration 8,700 (``GPL-0305``). The top is 14.6% utilized and its congestion is set by its pins
and buses, so the loop was turned off (``GPL_ROUTABILITY_DRIVEN = 0``), and global placement ended
at iteration 386.

============================  ==========================  ==========================
Stage                         SS (func)                   FF (func)
============================  ==========================  ==========================
placement (ideal clocks)      setup 0.0, hold +10.5 ps    --
clock tree                    setup +13.4, hold -119.7    hold -125.5 ps
global route (CUGR)           setup -203.8 ps (TNS        setup +53.8, hold -133.2
                              -25,290), hold -129.6 ps
============================  ==========================  ==========================

The tree step inserted 3,897 hold buffers. Global routing left 481 tracks of overflow (third pass:
640). The worst setup paths in the stage report are all on one control net, from
``u_core_reset_sync`` through two placement buffers to the write stage of ``u_lite_bridge``, where
a BUFx3 drives 38 loads in 296 ps and an INVx2 at the end of a long wire takes 248 ps. The
endpoints behind the TNS were not counted. The net goes to the ECO stage's repair.

ECO stage on the third pass's routed database
---------------------------------------------

The four ECO sessions were tried on the third pass's routed database (copied from
``5_2_route_drt.odb``, with its router report of 11 violations on 6 nets), 6 threads, while the
fourth pass was routing. Each session's slack is the ECO's own extraction of its input and its
repair's own figure (``FLW-1130``, ``RSZ``), not sign-off's:

=========================  ==================================  ===============================
Session                    Before repair                       Repair
=========================  ==================================  ===============================
shift, SS, hold            hold -61.3 ps (TNS -1,666.6)        284 buffers in two passes,
                                                               +20.1 ps
capture, SS, hold          setup -406.2 ps (``scan_en`` to     283 buffers, +20.1 ps
                           the counter), hold -22.2 ps
flow constraints, SS       setup -128.8 ps, hold -60.0 ps,     77 buffers and 7 resized for
                           98 slew violations                  slew, 14 resized for setup
                                                               (+17.7 ps), 184 hold buffers
flow constraints, FF       setup +94.5, hold -59.8 ps          672 hold buffers, +5.0 ps
=========================  ==================================  ===============================

The extraction and repair of each session took one to two minutes. The fast session left 2,666
nets without wires (1,332 from the sessions before it and 1,334 of its own) for the detailed
router. Its round 0 went over the whole die: after 25 minutes it was at 30% with 994 violations
(the top's own round 0 took 51 minutes at 8 threads). The run was stopped there so that the
fourth pass could reach sign-off within the session, and no routed result of the ECO exists yet.
The four sessions' 1,500 cells were placed and legalized without a placement failure. The setup
repair could not buffer ``ingest_west_135`` (``RSZ-0075``, makeBufferedNet failed) and met the
path by resizing instead.

Fifth pass: rebuilt from synthesis, trees for high-fanout nets, repair before global route
------------------------------------------------------------------------------------------

The build folder was lost with its machine, so the fifth pass (flow 32aca62) rebuilt both levels
from the committed files: the partition to its views with ``make -f flow.mk panel-views`` (70
minutes, unchanged partition files; its whole sign-off run passed again,
``signoff_panel_whole.rst``), and the top from synthesis. The flow of the top changed in these
points, each against a miss of the fourth pass's whole run:

- ``flow/bse_top/test_nets.tcl``, sourced before ``repair_design`` (``PRE_RESIZE_TCL``, after
  ``bus_place.tcl``). Timing-driven global placement keeps its ``repair_design`` buffers, and on
  ``scan_en`` they formed the serial chain behind the capture setup miss (-2.674 ns): at the hook
  the port drove one buffer and that 19 loads, with 163 placement buffers in the cone. The hook
  takes those buffers off and builds a tree over the 7,276 loads from the port: groups of at most
  32 loads within 40 um by recursive bisection of their places, a BUFx6f at the load nearest each
  group's centre, and BUFx12f above them in groups of eight (three levels, five buffers on the
  port). Every other signal net of more than ``HIGH_FANOUT`` loads, counted through the placer's
  buffers and without a clock pin in its cone, is rebuilt the same way. Each top-level scan port
  gets a BUFx4 at its pin, since ``bus_place.tcl`` stitches the chains again after port
  buffering (sign-off found 12 of 16 meeting logic directly).
- ``bus_place.tcl`` removes the buffers left with neither driver nor load once the chains are
  stitched again. Where the placer had put three buffers between a scan-out gate and its port,
  the middle one was left without a driver (3 on this pass, the four undriven inputs of the
  fourth pass's ``structure`` check). A trial of both hooks on the globally placed database left
  no undriven net.
- ``clock_hub.tcl`` puts the six BUFx24 of each partition clock chain evenly along the way from
  the multiplexer to the partition's clock pin (the pins lie at y = 82.2 um and 244.0 um, 1.5 um
  off the spine's centre line) instead of stacking them at the hub, where the fourth pass read its
  worst VDD drop.
- After the tree, four sessions of ``flow/bse_top/eco.tcl`` with ``ECO_STEP = placed`` repair the
  placed design with the placement's parasitics, one mode and corner each: hold in shift and in
  capture at SS (20 ps margin), then the flow constraints at SS (slew, capacitance, setup, hold,
  10 ps) and at FF (hold, 10 ps). Hold on the AXI4-Lite clocks, which the flow's two-corner
  sessions leave out, is repaired here, ahead of global routing, so that the router routes the
  repaired design once.
- The pin placer keeps 2 um either side of the clock pins free (``PLACE_PINS_ARGS``), where it had
  put ``s_axil_wdata[3]`` and ``[6]`` beside ``scan_clk`` (two M7 spacing markers).
- Detailed routing of the top runs on 12 threads (``TOP_ROUTE_CORES``).

Three placements were made from the same global placement (``3_3_place_gp.odb``; the repeated
steps are ``3_4`` and on):

- Trees from 200 loads. The first hook built its tree over the 19 loads behind the placer's
  buffers (stopped in detailed placement); the next crashed on a net taken off during its loop
  over all nets (fixed by collecting the nets first); the next was stopped in the tree stage when
  the three orphan buffers above were found on its placed database. The fourth, with seven nets
  besides ``scan_en`` (``core_reset_n`` with 201 loads, BIST, history and coarse nets of 257 to
  542), reached global route with 473 tracks of overflow and SS setup -174.4 ps (FF +95.6 ps,
  hold -12.3 ps), on the AXI4-Lite bridge's write enable (156 loads), which the placer had
  buffered as a BUFx3 into a BUFx12f driving 83 loads over 330 ps. It was stopped before
  detailed routing.
- Trees from 128 loads with leaves within 40 um (20 nets besides ``scan_en``; a trial from 64
  gave 80, most of them datapath selects). This is the pass that went on to routing.

Its stages, the flow's own reports (placement parasitics before global route, CUGR's after):

============================  =================================  ===========================
Stage                         SS (func)                          FF (func)
============================  =================================  ===========================
placement (ideal clocks)      setup -299.2 ps, hold +10.6 ps     --
clock tree, before repair     setup -320.0, hold -146.0 ps       --
clock tree and four sessions  setup -42.0 ps (TNS -551.9),       setup +148.6, hold +10.0 ps
                              hold +20.7 ps
global route (CUGR)           setup -435.4 ps (TNS -41,754.5),   setup -204.6, hold -43.9 ps
                              hold -19.9 ps                      (TNS -1,921.1)
============================  =================================  ===========================

The tree step inserted 3,984 hold buffers. The four sessions, each reported by its own timing
(``FLW-1130``): shift at SS, hold -70.3 ps to +20.6 ps with 334 buffers; capture at SS, setup
+50.1 ps (the fourth pass's ``scan_en`` chain is gone), hold +4.7 ps to +20.3 ps with 48 buffers;
flow at SS, setup -54.6 ps to -42.0 ps and hold -51.8 ps to +10.4 ps with 201 new and 34 resized
cells; flow at FF, hold -63.8 ps to +10.0 ps with 703 buffers. Global routing left 445 tracks of
overflow (fourth pass: 481) and 751,866 um of wire.

Every setup path at the top of both global-route reports runs from ``u_core_reset_sync`` into
``u_lite_bridge``'s address and write-data stage registers, and crosses the die four times: the
bridge's 740 cells stand in two groups, at the spine (x = 158 um) and in the strip (x = 324 um),
with the south-east partition between them, and the reset, the OR4 that decodes it, the enable's
inverter and the enable's loads alternate between the two groups. The trees made each crossing a
wire of 100 to 300 ps at global route (two trees in series on the path), where the placer's own
buffering had made one long wire. Trees from 128 loads were therefore worse on this path than from
200 (-435.4 ps against -174.4 ps at SS); the rest of the design met setup at the tree stage. The
cause is the bridge's placement, which no buffering cures; a region for ``u_lite_bridge`` and its
register file, and trees from 200 loads again, are left to the next pass. The pass went on to
detailed routing, so that every other change reaches sign-off within the session.

Detailed routing of the fifth pass started at 05:47 on 12 threads (``TOP_ROUTE_CORES``). Its round
0 took 1 h 18 min and left 8,534 violations (peak 23.1 GB), round 1 took 1 h 13 min and left
701, round 2 (3.5 minutes) 390 and round 3 (2.2 minutes) 66. Round 4 stood at 22 violations at
90% when the session's machine time ended and the run with it, so the fifth pass has no routed
database, GDS or sign-off figure; the sixth pass replaced it.
Round 0 over the whole die took longer than the third pass's on 8 threads (51 minutes), with about
1,200 more cells from the repair sessions and 445 tracks of overflow.

Trial: the AXI4-Lite interface in a region of the strip
--------------------------------------------------------

Beside the fifth pass's detailed routing, on three threads and outside the flow as committed
then (a separate work tree on the same commit, with the partition's build shared and the top's synthesis
copied), the AXI4-Lite slave and its bridge (2,325 cells with their placement buffers) were put
in a placement region at the south end of the strip, their ``s_axil_*`` pins on the south edge
below it (a pin constraint over the region's width plus 20 um), and trees again from 200 loads (two runs of global placement at three threads, 14 and 22
minutes):

- A region of 40 by 34 um: global placement diverged (``GPL-0307``), the region's overflow
  standing at 0.62 from iteration 60 of the timing-driven round.
- 70 by 60 um: global placement converged, and detailed placement failed on eight cells that
  belong to no group but stood inside the region (``DPL-0036``: four input and two output port
  buffers of the AXI4-Lite pins, one ``scan_en`` tree buffer, one placer buffer of ``u_axil``),
  beyond the legalizer's default reach of 500 sites and 100 rows.
- The same with ``DETAIL_PLACEMENT_ARGS = -max_displacement {60 40}``: placed (largest move
  75.5 um), setup at placement 0.0 ps with ideal clocks (fifth pass: -299.2 ps). After the tree,
  setup -141.9 ps and hold -173.3 ps before repair, 3,595 hold buffers; the sessions gave shift
  hold -65.1 to +20.1 ps (219 buffers), capture setup +96.9 ps and hold -3.4 to +20.1 ps, and
  at SS setup -38.1 to +2.8 ps and hold -9.3 to +11.0 ps (19 new, 3 resized), where the fifth
  pass stayed at -42.0 ps. The session at FF could not legalize 13 of its hold buffers
  (``DPL-0036``), which belong to no group while their loads or neighbours stand in the region;
  with each new cell joined to the group of a cell it drives (466 joined), the same 13 still
  failed.
- That session again with both the group rule and the legalizer's reach of ``{60 40}`` in the
  session's own ``detailed_placement``: 638 hold buffers placed, hold +10.0 ps at FF. The tree
  stage's reports then read SS setup -1.1 ps and hold +20.1 ps, FF hold +10.0 ps (fifth pass:
  -42.0 ps at SS), with 42,638 cells.
- Global route (CUGR) of that database: 551 tracks of overflow, 758,881 um of wire, SS setup
  -162.2 ps with TNS -929.3 ps (fifth pass: -435.4 ps, TNS -41,754.5 ps), FF setup +75.0 ps and
  hold -15.2 ps (TNS -1,413.2 ps). The worst paths now run from ``u_core_reset_sync`` through the
  tree of ``core_reset_n`` to ``u_core/u_fine/u_sequencer``, where a branch wire of the tree takes
  270 ps: the bridge's path is gone from the top of the report, and the reset tree's branch
  groups, which have no span limit, are the next cause.

The region takes the bridge's path out of the misses. It needs the group rule and the reach in
every legalization of the flow and the ECO, and a span limit on the reset tree's branches. The
trial's changes (about 60 lines in ``floorplan.tcl``, ``pins.tcl``, ``config.mk`` and
``eco.tcl``) were committed after the fifth pass as the flow of the next one; the trial was not
routed in detail, and the group rule and reach are not yet in the other legalizations.

Sixth pass: the AXI4-Lite region, tree branches within a span
-------------------------------------------------------------

Flow ca983bf (RTL be77441), from the top's floorplan on the partition of 55223d0, with the
trial's changes (the AXI4-Lite slave and bridge in their region of the strip, pins below it,
trees from 200 loads, new cells of the placed repair joining their load's group, legalizer reach
60 by 40 um) and one more: a branch group of a buffer tree spans at most the leaf span
(``TREE_LEAF_SPAN``, 40 um) times two to the power of its level (``flow/bse_top/test_nets.tcl``).
On the trial's global placement, run through the same pre-resize hook beside the flow, the
longest level-1 branch wire of the ``core_reset_n`` tree fell from 220 to 283 um (half-perimeter)
to at most 105 um, and the ``scan_en`` tree's level-1 wires to 105 um or less; the tree gains a
level (``scan_en`` 4, ``core_reset_n`` 3). Floorplan and global placement (3_3) ran through
ORFS's own step targets on 4 threads (22 minutes), the placement's tail with the committed hook
after the commit, and the stage key was then written as before (see *Clean checkout* in the
README's open items).

============================  =================================  ===========================
Stage                         SS (func)                          FF (func)
============================  =================================  ===========================
placement (ideal clocks)      setup 0.0 ps, hold +10.3 ps        --
clock tree and four sessions  setup -27.2 ps (TNS -106.9),       setup +203.6, hold +10.0 ps
                              hold +20.8 ps
global route (CUGR)           setup -102.6 ps (TNS -392.9),      setup +51.0, hold -9.4 ps
                              hold +13.8 ps                      (TNS -76.0)
============================  =================================  ===========================

The tree step inserted 3,443 hold buffers. The four sessions, each by its own timing
(``FLW-1130``): shift at SS, hold -66.2 ps to +20.0 ps with 154 buffers; capture at SS, setup
+27.5 ps, hold +9.0 ps to +20.0 ps with 8 buffers; flow at SS, setup -27.9 ps to +1.0 ps and hold
-7.0 ps to +10.1 ps with 19 new and 3 resized cells; flow at FF, hold -28.9 ps to +10.0 ps with
709 buffers (506 of them joined a group). The fast session's buffers took SS setup back to
-27.2 ps in the stage report, which reads the database after all four sessions. Global routing
left 561 tracks of overflow and 760,148 um of wire. From the floorplan to the end of global
routing the pass took 52 minutes (floorplan and global placement 23, the placement's tail 9,
the tree and its sessions 9, global routing 11).

The worst setup paths at global route, set against the same endpoints with the placement's
estimate on the same database (a session of its own, slow corner):

==================================================  ===============  ==================
Endpoint                                            global route     placement estimate
==================================================  ===============  ==================
``u_dl_bus/stage0_data[388]``                       -102.6 ps        +83.8 ps
``u_core/u_fine/u_sequencer/wgt_en[1]``             -51.1 ps         +6.4 ps
``u_core/u_fine/u_sequencer/wgt_en[0]``             -44.7 ps         +20.2 ps
``u_dl_bus/stage0_data[352]``                       -40.4 ps         +78.5 ps
``u_dl_bus/stage0_data[134]``                       -39.0 ps         +127.3 ps
``u_core/u_ingest/dropping``                        -21.9 ps         -27.2 ps
==================================================  ===============  ==================

The reset's path into ``u_lite_bridge`` is gone from the report, and the reset tree's path into
``u_core/u_fine/u_sequencer`` went from -162.2 ps (trial) to -51.1 ps. The new worst paths are
downlink bits, which lose 120 to 185 ps between the estimate and global routing: bit 388 runs
from its pin on the north edge (x = 240.8 um) 166 um south over the north-east partition to its
first register in the channel, and CUGR's guides give that net 168 um on M3, 86 um on M4 and
75 um on M6, none on M7, which ``bus_place.tcl`` meant the straight crossing for. On M3
(36 ohm/um) the BUFx2 port buffer's wire takes 300 ps at 55.7 fF. A layer range for the crossing
nets (M6 and M7), or a stronger port buffer there, is the cause's fix and is left to the next
pass. Global routing of the same tree-stage database with ``ENABLE_RESISTANCE_AWARE = 1``
(``global_route -resistance_aware``, in a separate work tree, 2 threads) gave the same 561 tracks
of overflow, the same 760,148 um of wire and the same -102.6 ps: CUGR does not act on that flag
here. The pass went on to detailed routing at 11:25, 12 threads.

Detailed routing of the sixth pass on 12 threads: pin access 5 minutes, round 0 1 h 11 min with
7,922 violations (peak 22.7 GB), round 1 1 h 01 min with 512, rounds 2 and 3 (3 and 1.5 minutes)
280 and 65, round 4 (20 minutes, peak 37.9 GB) 12, and rounds 5 to 7 left 10; 3 h 37 min in all,
ending at 15:08. The 10 markers (``5_route_drc.rpt``, kept as ``5_route_drc_drt.rpt``) are all
end-of-line keep-outs on M5 at y = 157.06 um, two each on five ingest broadcast nets at the pins
of ``u_panel2`` and ``u_panel3`` (``ingest_east_1``, ``_112``, ``_190``, ``ingest_west_1``,
``_190``), the same place as in every pass. The fourth pass's M4 spacing at ``u_panel3`` and its
two M7 spacings beside the ``scan_clk`` pin are gone. The database then went on to fill and GDS
with ``TOP_ECO=0`` (fill, extraction and GDS done at 15:20) and to a whole sign-off run with
``--record`` and the own checks, which were running at the time of this record and have no
figure here.

The flow's own final report (``6_final_func_*.rpt``: the final database with the flow's SPEF,
func constraints, one corner a session) reads:

=========  ==================================  ======================================
Corner     Setup                               Hold
=========  ==================================  ======================================
SS         -116.1 ps, TNS -116.1 ps: one       -4.1 ps, TNS -10.3 ps
           endpoint, ``dl_in_data[388]`` to
           ``u_dl_bus/stage0_data[388]``
FF         +23.5 ps                            -16.3 ps, TNS -334.1 ps: downlink inputs
                                               (``dl_in_data[51]``, ``[52]``, ``[62]``,
                                               ``[44]``, ``[10]`` and more) to their
                                               stage-0 registers
=========  ==================================  ======================================

Every func miss of the flow's report is now on the downlink's input crossing: one bit too slow
(the M3 route above) and others too fast at FF, where the placed session's 10 ps of margin did
not cover the routed wires. These are the flow's figures, not sign-off's.

.. image:: bse_top_route6.png

The sixth pass's final database (``6_final.odb`` written as DEF, drawn by
``flow/layout_png.py`` with the partitions as their abstracts): the two partition columns with
the straight M7 crossings, the horizontal spine with the clock hub at its centre, and the strip
with the top's SRAMs to the east.


Trial: a stronger input buffer at the downlink crossing
-------------------------------------------------------

In a separate work tree on ca983bf, beside the sign-off run, ``bus_place.tcl`` swapped each
downlink bit's input buffer at the north pins to BUFx12f, and the placement's tail, the tree
stage with its four sessions and global routing were run from the sixth pass's global placement
on 3 threads (15:10 to 15:43). At global route: SS setup -79.9 ps (sixth pass -102.6 ps) but TNS
-760.6 ps (-392.9 ps), the worst paths now from ``s_axis_tlast``; FF hold -14.0 ps (TNS
-93.1 ps); 375 tracks of overflow (561) and 764,164 um of wire. The tree stage's SS setup read
-51.8 ps (-27.2 ps). The change is not committed: it moves the miss rather than removing it, and
the crossing's hold at FF needs the placed session's margin as well.


Seventh pass: clock balance and repair on the routed sixth pass
---------------------------------------------------------------

The sixth pass's sign-off left port skew as its largest miss (93.0 ps at SS against 45.2 ps).
Its sink arrivals (``timing/func/SS``) show the cause. The port registers sit on a few groups of
leaves, each with its own latency, and the tree builder balances none of them against the
mean arrival of all 7,274 registers (0.546 ns at SS), from which the port budgets count:

=======================================  ==========  ================  ==================
Port registers                           Registers   Arrival at SS     Cause
=======================================  ==========  ================  ==================
``u_dl_bus`` stage 0 and output          1,025       0.477-0.529 ns    short leaves in
                                                                       the channel
``u_core/u_ingest/ing_data`` (north)     44          0.635-0.638 ns    behind a BUFx16f
``u_core/u_fine/u_results`` beats        23          0.586-0.594 ns    long leaf wires
=======================================  ==========  ================  ==================

The BUFx16f (``max_length14394``) had been put on a level-5 clock net for wire length. This
record first named the placed repair's ``repair_design`` as its source; the eighth pass found it
already in the tree stage's own database (``4_1_cts_tree.odb``), before any placed session. It sits beside two leaves at (318, 297) um and drove three
more leaves 100 to 150 um away at the north edge, adding 54 ps ahead of them.

``flow/bse_top/clock_balance.tcl`` is a new first session of the ECO stage, on the routed
database with its own extraction at SS. It moves the leaves behind a repair buffer to the
nearest level-5 net, adds BUFx2 stages ahead of every leaf whose port registers arrive over
25 ps early (until they are within 10 ps of the mean), and puts a BUFx24 halfway along the wire
to far leaves that are over 30 ps late. Its own figures (the input's SPEF, so new and moved nets
count without wire):

=====================================  ==========  =====================  ==================
Step                                   Mean        Port registers         Over 45.2 ps
=====================================  ==========  =====================  ==================
sixth pass, routed                     544.1 ps    477.0-638.4 ps         773 early, 73 late
three north leaves moved to            543.2 ps    477.0-601.1 ps         813 early, 32 late
``clkbuf_5_14_0``
256 BUFx2 stages on 90 leaves          554.5 ps    547.8-601.1 ps         10 late
one BUFx24 ahead of five far leaves    553.8 ps    547.8-601.1 ps         10 late
=====================================  ==========  =====================  ==================

The estimate at FF on the same database read 15 registers late by up to 53 ps (leaves of
``clkbuf_5_27_0`` and ``max_length14394``), since the wire delay ahead of a far leaf does not
shrink with the cells' at the fast corner. That is what the BUFx24 is for. Its effect, and that
of the moved leaves, can only be judged from the routed result.

The four repair sessions then ran on the balanced database (``eco.tcl``, hold margins 20 ps in
shift and capture, 10 ps in the flow constraints):

==================  ===================================  ==================================
Session             Input (own extraction)               Repair
==================  ===================================  ==================================
shift, SS, hold     hold -46.5 ps (TNS -1,324.7 ps)      413 buffers, +20.0 ps
capture, SS, hold   hold -20.4 ps (TNS -53.9 ps)         387 buffers, +20.0 ps
flow, SS            setup -76.0 ps (TNS -2,612.1 ps),    153 buffers and 6 resized for 184
                    hold -6.9 ps, 184 slew violations    slew, 241 resized for setup (229
                                                         Vt swaps), 78 hold buffers
flow, FF            setup +143.6 ps, hold -21.1 ps       1,057 hold buffers on 945 endpoints,
                    (TNS -888.6 ps)                      +10.0 ps
==================  ===================================  ==================================

The later stage of the downlink registers' clock costs hold on their inputs at FF, hence the
fast session's buffers. The detailed router then took every net without wires (balance,
sessions and the five nets of the router's markers) in one run, 12 threads.

The first run of the fast session stopped in its legalization: nine hold buffers at the downlink
inputs found no site at the default reach (``DPL-0036``). The routed sessions now legalize with
the placed sessions' reach of 60 by 40 um (``eco.tcl``), and the fast session was run again by
hand on the slow session's database; its placed branch is unchanged. It added the same
1,057 hold buffers, and the detailed router took 2,508 nets left by the earlier sessions and
2,106 of its own, keeping 41,636 routed nets as they were. On 12 threads its round 0 took
1 h 30 min and ended with 5,145 violations (peak about 25 GB), round 1 took about as long and left
151, and rounds 2 to 5 left 123, 68, 65 and 65. Round 6 was running at the time of this record, so
the pass has no routed result, sign-off run or own checks here; the chain (extraction, fill,
GDS, the recording run and the own checks) goes on behind it.
