.. ===========================================================================
.. top_eco.rst : timing ECO of the routed top
.. ===========================================================================

==================================
Run: timing ECO of the routed top
==================================

The twelfth pass's routed top (RTL 59395c3, built at commit dc7fb3e) missed hold in every mode
and slew on 17 pins at SS, where the eleventh pass had met hold and had 11 slew pins. The misses
were on paths that the RTL change did not touch: downlink inputs, AXI4-Lite inputs and the
AXI4-Lite bridge, two scan inputs into the south partitions, and in flat timing the sequencer's
weight bus into the south partitions. They came from the tree stage's one-corner sessions. Each
FF or SS hold session repaired the endpoints of its own corner and mode with the placement's or a
global route's estimate, and the sessions after it and the router moved them by a few ps.

The ECO (``eco/``, ``make top-eco-final``) starts from a copy of that routed database and
leaves the database and its scripts as they are.

Method
======

- The database is extracted with the platform's via resistances (the technology LEF has none)
  and timed in 20 sessions of one mode and one corner each (``eco/bse_top_timing.tcl``): the
  four modes at SS, TT and FF with the partition's view of that corner, as sign-off times them,
  and at SS and FF flat through the partition's netlist and SPEF, as the flat timing check does.
  The sequential libraries are read from copies without the clock gates' ``when`` conditions, so
  that registers behind a gate that a mode holds open stay timed.
- Each session lists every endpoint with less hold slack than its margin (4 ps in the views,
  3 ps flat) and, in the view sessions, every pin over 300 ps of slew. A flat endpoint inside a
  partition is mapped to the partition pin that its path enters by.
- ``eco/bse_top_eco.tcl`` puts one HB delay cell ahead of each short pin, on that pin's own
  branch, so that no other endpoint's path gets slower. The cell is the smallest whose delay at
  each corner covers that corner's shortfall and whose SS delay leaves 15 ps of the pin's SS setup
  slack. Setup is thus judged at SS for every cell, which the tree stage's FF sessions could not.
- A slew pin at the far end of a long route gets a BUFx6f repeater on the route itself, half way
  from its driver, at the nearest point outside the partitions. Where the route crosses a
  partition and no cell can stand near its middle, a driver below x12 is made three times larger.
  A driver over the limit is made twice as large. Partition pins are not treated, since sign-off
  judges slew at cell pins.
- Only new and resized cells move. The nets that they touch lose their wires, the incremental
  global router routes them, and the detailed router takes only those (the other nets drop
  their guides). Fill follows, then the flow's final report and GDS in a work folder of its own.

Findings on the twelfth pass's database
=======================================

The extraction matched sign-off's: func SS setup -22.87 ps (sign-off -22.868 ps), func FF hold
-3.23 ps (sign-off -3.233 ps), capture SS hold -9.38 ps (sign-off -10.167 ps), and the flat
sessions gave the flat timing check's figures (setup SS -190.27 ps, capture FF hold -10.85 ps).

=================  ==========  ===========  ===========================================
Session            Setup, ps   Hold, ps     Under margin
=================  ==========  ===========  ===========================================
view func SS       -22.87      -0.59        4 endpoints; 435 pins over 300 ps of slew
view func FF       +183.95     -3.23        18 endpoints
view capture SS    +164.46     -9.38        8 endpoints
view capture TT    +141.16     -4.28        5 endpoints
view capture FF    +140.00     -7.04        34 endpoints
view shift FF      +853.32     -2.23        7 endpoints
flat func FF       +118.49     -3.23        15 endpoints
flat capture FF    +111.96     -10.85       43 endpoints
flat shift FF      +853.32     -2.23        5 endpoints
=================  ==========  ===========  ===========================================

Of the 435 slew pins, 408 are partition pins, up to 1.30 ns on the ``fin_re`` broadcasts, which
sign-off does not judge and the ECO leaves alone. 82 short pins resolved to 63 cell and partition
pins. Three were output ports (``s_axil_rdata``, +0.7 to +2.9 ps, inside the margin), which a
delay cell on a load pin cannot serve, and were left.

First run
=========

``eco/bse_top_eco.tcl`` of commit eeed40c's parent, started at 09:36 on 12 threads:

::

    [INFO FLW-1314] 12 repeaters, 9 drivers upsized, 6 slew pins left, 408 partition pins not treated; 60 delay cells, 3 hold pins left
    [INFO FLW-1315] 72 cells new, 9 resized, 0 moved; 148 nets to route again
    [INFO FLW-1316] 45084 routed nets kept as they are

The detailed router took 1 h 24 min (peak 39.2 GB): round 0 over the whole die 38 minutes with
1,388 violations, then 113, 91, 70, 70 and 70. Of the 70, 47 are metal-spacing markers between
clock nets, which carry the tree's double-spacing rule, and the supply rails (the partition had
shown the same kind when its routed database was read back and routed again), 10 are the M5
end-of-line keep-outs at the south partitions' ingest pins and 13 are the shorts and the one
spacing marker on the three nets in the partitions' abstracts, as before the ECO.

Six repeaters' output nets had no wires. The script had started the incremental global router
after its edits, and the router takes only nets that change after its start: the six repeaters
that the legalizer left where they were kept their new output nets unrouted, without guides, so
the detailed router skipped them. The session also stopped after fill, because the script file
was edited while it ran and OpenROAD reads its script as it goes. The global router now starts
ahead of every edit, and the script stops before the detailed router when a net without wires
has no guides, and after it when a net is left without wires.

Second run
==========

``make -o top-final top-eco-final`` at commit eeed40c, 11:13 to 12:52, 12 threads. The findings
and the edits were those of the first run: 60 HB1xp67 delay cells (every shortfall was covered by
the smallest cell, the least setup slack at a delay cell was 238 ps), 12 BUFx6f repeaters and 9
larger drivers (``ingest_west_*`` routes along the north strip got repeaters near the spine; the
routes of ``wire2259``, ``wire1898``, ``wire2110``, ``wire8914``, ``wire2321`` and
``wire19472`` cross a partition, and their drivers went from BUFx2 to BUFx6f, BUFx3 to BUFx10 and
BUFx5 to BUFx16f). Six slew pins had no remedy: ``place13502``, ``place13417``, ``place13510``
and ``wire14151`` sit at the end of 155 to 165 um routes across a partition behind BUFx12f and
BUFx16f drivers, and two are ``scan_out`` ports. 72 cells were new, 9 resized, 148 nets routed
again and 45,084 kept. The detailed router took 1 h 24 min (peak 39.2 GB): 1,307 violations
after round 0, then 102, 86, 70, 70 and 70, of the same three kinds as in the first run. Every
net had wires. Extraction, the 20 sessions on the result, the flow's final report and GDS took
the rest.

The sessions on the result (own extraction)::

    view func SS     worst setup -14.05   worst hold 14.07   hold_short 0
    view func FF     worst setup 152.61   worst hold 5.86    hold_short 0
    view capture FF  worst setup 140.63   worst hold 2.00    hold_short 1
    view capture SS  worst setup 163.71   worst hold 4.99    hold_short 0
    flat func FF     worst setup 126.38   worst hold 5.75    hold_short 0
    flat capture FF  worst setup 112.08   worst hold -2.68   hold_short 3
    flat func SS     worst setup -178.79  worst hold 24.25   hold_short 0

Sign-off
========

``signoff run signoff/bse_top_eco.toml -j 11 --record --out build/signoff/bse_top_eco`` (commit
eeed40c with the ECO's goals, 12:52 to 13:20), before the pending file had rows for the ECO's
name::

    PASS  frozen       5 of 5 items passed, 174 s
    FAIL  electrical   13 of 25 items passed, 152 s
    FAIL  slack        70 of 72 items passed, 159 s
    FAIL  lvs          6 of 7 items passed, 652 s
    FAIL  routing      4 of 9 items passed, 753 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bse_top_eco (not signed off): 26 passed; failed: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

``frozen`` found no change to ports, logic (beyond buffers and sizes), the clock tree, pins or the
outline; its figures are 72 cells added, 0 removed, 9 resized, 7 moved (resized cells that the
legalizer shifted) and 160 nets rerouted. The 47 clock-to-rail spacing markers of the ECO's router
are not among sign-off's routing findings, which are the twelfth pass's 23 at the same places.

=====================================  =======================  =======================
Item (sign-off)                        Twelfth pass, routed     After the ECO
=====================================  =======================  =======================
Setup, SS, func and bist               -22.9 ps, 8 endpoints    -14.3 ps, 6 endpoints
Hold, func and bist, SS / FF           -1.5 / -3.2 ps           met (least +2.0 ps, all
                                                                modes and corners)
Hold, shift FF                         -2.2 ps                  met
Hold, capture SS / TT / FF             -10.2 / -4.6 / -7.4 ps   met (+5.0 / +8.0 / +2.0)
Slew over 0.32 ns, SS / TT / FF        17 / 7 / 7 pins          6 / 4 / 4 pins
Router violations                      23                       23
LVS                                    2 shorts                 2 shorts
Port skew, ``core_clk``, SS            37.0 ps                  37.7 ps
Static IR, VDD                         1.675%                   1.675%
Cells, cell area                       43,999, 6,606.1 um2      44,071, 6,612.3 um2
Power, sustained workload              115.58 mW                115.57 mW
=====================================  =======================  =======================

With the pending file's rows for the ECO's name, the same database at commit 4067bc8
(``signoff run signoff/bse_top_eco.toml -j 11 --out build/signoff/bse_top_eco_items``, 13:24 to
13:52, beside a CI run)::

    OPEN  electrical   13 of 25 items passed, 174 s
    OPEN  slack        70 of 72 items passed, 186 s
    OPEN  lvs          6 of 7 items passed, 724 s
    OPEN  routing      4 of 9 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bse_top_eco (not signed off): 27 passed; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults

Every failed item is on its row, no row is left with nothing failing under it, and ``record``
found the figures of the first run again.

The setup misses left are input ports into the result stream, the downlink bus and the ingest
counter, whose budgets count from the mean clock arrival. ``dl_in_data[406]`` was not touched by
the ECO and went from a pass to -13.5 ps: the router's later rounds reroute wires beside their
markers, clock wires among them, and the port reference moved with them.

Own checks on the ECO's result (each check's target in turn, 12:53 to 13:22; ``make own-checks``
as one call was not run): pass ``four_state_reset``, ``scan_shift`` (40 of 40 chains),
``bist_gate`` (23 SRAMs), ``hold_buffer_share`` (top 7.824%, 5,105 buffers and 517.3 um2;
partition 6.801%), ``slvt_share`` (0.495%), ``shift_ir`` (0.909%) and ``shift_phase_spacing``
(4.749 ns at SS, 4.836 ns at FF); miss ``flat_timing`` and ``top_own_utilization`` (22.145%).

=====================================  =======================  =======================
Flat timing                            Twelfth pass, routed     After the ECO
=====================================  =======================  =======================
Setup SS, func and bist                -190 ps, 45 endpoints    -179 ps, 41 endpoints
Setup SS, capture                      -58 ps, 9                -58 ps, 8
Hold FF, func and bist                 -3 ps, 5                 met (+6 ps)
Hold FF, shift                         -2 ps, 1                 met (+8 ps)
Hold FF, capture                       -11 ps, 30               -3 ps, 1
=====================================  =======================  =======================

The flat capture miss is ``wgt_data[29]`` into ``u_panel2``, which the views give +2.0 ps, inside
the ECO's 4 ps margin; the flat session had it at -2.68 ps only after the ECO's routing. The
worst flat setup path is still the ``fin_re[6]`` broadcast, whose partition pins see up to
1.30 ns of slew; sign-off judges slew at cell pins only, so these pins are in no figure of its
run, and the ECO did not treat them.

Not done: a second ECO round (each costs a whole detailed-routing run of about 1 h 25 min), a
buffer tree for the partition-pin broadcasts, and any change for the six slew pins on routes
across a partition.
