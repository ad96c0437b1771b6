.. ===========================================================================
.. top_eco2.rst : second round of the timing ECO on the routed top
.. ===========================================================================

=====================================================
Run: second round of the timing ECO on the routed top
=====================================================

After the first round (``top_eco``, commit eeed40c), the flat timing check still read setup
-58 ps at SS in capture on 8 endpoints, where the eleventh pass had met it. The views' capture
sessions gave +163.7 ps, so the paths run through the partitions' netlists, which only the flat
check times.

Findings on the first round's database
======================================

The first round's own flat session (``flat_capture_SS``) and a scratch flat session on
sign-off's netlists and SPEF (``build/signoff/bse_top_eco``, the flat timing check's loading
with more reports) gave the same -58.07 ps. Each of the 13 endpoints under 30 ps is a
``scan_out`` port on a path from ``test_mode``, through a partition's output gate
(``scan_out_gate_*``, an AND with ``test_mode``) and then one of the top's 32 AND gates that pass
the partitions' chain outputs (``panel_scan_out``) to the ports. In capture each port has
2000 ps of budget on either side of the 5000 ps scan_clk period, so such a path has 1000 ps
less the 27 ps of uncertainty.

The worst path (``scan_out[12]``, capture, SS, flat)::

    Fanout    Cap   Slew  Delay   Time   Description
         2    6.3   34.3   13.1 2662.6 ^ test_mode (in)
         1    5.9   19.4   41.3 2703.9 ^ input980/Y (BUFx12_ASAP7_75t_R)
         9   35.7  121.4   34.5 2743.4 ^ wire15674/Y (BUFx4f_ASAP7_75t_L)
                     199.3   56.3 2799.7 ^ place13518/A (BUFx2_ASAP7_75t_L)
        16   30.7  201.2  112.1 2911.8 ^ place13518/Y (BUFx2_ASAP7_75t_L)
        23   30.5  202.5  111.0 3045.0 ^ place13517/Y (BUFx2_ASAP7_75t_L)
         2   23.4  159.1   73.4 3140.2 ^ place13516/Y (BUFx2_ASAP7_75t_L)
                     259.0   73.5 3213.7 ^ u_panel1/input3721/A (BUFx2_ASAP7_75t_L)
         9    9.2   67.8   68.5 3282.3 ^ u_panel1/input3721/Y (BUFx2_ASAP7_75t_L)
         1    0.6   15.5   45.3 3336.9 ^ u_panel1/scan_out_gate_4/Y (AND2x2_ASAP7_75t_R)
         1   15.6  106.7   41.4 3378.3 ^ u_panel1/output3942/Y (BUFx2_ASAP7_75t_L)
         1   27.5  126.3   57.6 3474.7 ^ place13949/Y (BUFx3_ASAP7_75t_L)
         1   16.2   64.2   48.9 3585.0 ^ _38_/Y (AND2x4_ASAP7_75t_L)
         1   10.2   22.7   59.2 3679.1 ^ wire5304/Y (BUFx16f_ASAP7_75t_R)
                             3680.5   data arrival time
                             3622.4   data required time
                              -58.1   slack (VIOLATED)

The common cause is the ``test_mode`` tree at the top: three BUFx2 cells in a row
(``place13518``, ``place13517``, ``place13516``) carry ``test_mode`` to the four partitions,
31 of the top's 32 chain-output gates and the selects of two clock multiplexers. The first two
drive about 30 fF and 16 and 23 loads, the third 23 fF to the two west partitions' pins, and
from ``wire15674``'s output to a partition pin they take 470 ps with their wires. The flow's
constraints leave setup from ``test_mode`` and ``scan_en`` untimed (``constraints/bse_top.sdc``,
mode ``flow``: at the core period these ports read up to -341 ps to places that no mode times
them against), so the flow's repair sized their trees for slew and load only. The partition
pins behind the tree see 259 ps of slew, not the 1.30 ns of the ``fin_re`` broadcasts, which
are func paths. ``scan_en`` reaches its loads through BUFx6f to BUFx16f cells, and shift setup
had +802 ps.

Method
======

The second round (``eco/bse_top_eco2.mk``, ``make top-eco2-final``) starts from a copy of the
first round's final database and leaves that database as it is.

- The copy is extracted as in the first round. A flat session of each of capture and shift at
  SS (``eco/bse_top_eco2_sizing.tcl``, the first round's Liberty copies, the partition's
  netlist and SPEF) takes every setup path under 30 ps and each top-level buffer on those paths,
  from the paths' start outward. Each buffer is tried at every larger size of its own Vt, and
  keeps the smallest size whose worst slack over those endpoints is within 1 ps of the best its
  sizes give.
- ``eco/bse_top_eco2.tcl`` gives each buffer its size, legalizes with every other cell locked,
  takes the wires off the changed cells' nets, gives them guides by a global route of the whole
  design, and routes them with the detailed router (the other nets keep their wires and lose
  their guides). Fill follows, then the first round's extraction and its 20 timing sessions
  (four modes at SS, TT and FF with the views, at SS and FF flat), and the flow's final report
  and GDS in ``build/eco/bse_top_eco2/flow``.
- Hold was judged before the run in flat sessions on sign-off's netlists and SPEF with the same
  sizes put in by ``replace_cell``: capture FF stayed at -2.65 ps (the ``weight_data[29]``
  endpoint of the first round, untouched), shift FF at +8.33 ps, and capture SS setup went from
  -58.07 to +115.74 ps.

Sizes (capture at SS; the shift session found no path under 30 ps, worst +801.81 ps)::

    resize  input980    BUFx12_ASAP7_75t_R  BUFx12f_ASAP7_75t_R   7.34 ps
    resize  wire15674   BUFx4f_ASAP7_75t_L  BUFx12f_ASAP7_75t_L  20.40 ps
    resize  place13518  BUFx2_ASAP7_75t_L   BUFx12f_ASAP7_75t_L  74.16 ps
    resize  place13517  BUFx2_ASAP7_75t_L   BUFx12f_ASAP7_75t_L  61.29 ps
    resize  place13516  BUFx2_ASAP7_75t_L   BUFx12f_ASAP7_75t_L  35.41 ps
    resize  place13949  BUFx3_ASAP7_75t_L   BUFx4f_ASAP7_75t_L    5.94 ps
    resize  place13960  BUFx3_ASAP7_75t_L   BUFx4f_ASAP7_75t_L    1.32 ps
    worst   setup after  +115.74 ps (all capture endpoints), +147.80 ps (the 13 taken)

First runs
==========

The runs at commits 5f92b2e and 785ac27 stopped before the detailed router, at the script's
check that every net without wires has guides: the incremental global router, started before
the edits and ended after them, left 8 of the 10 changed nets without guides, with or without
each pin taken off its net and put back. A scratch session on the same database found the same
with each cell moved and legalized, and a whole global route gave all 10 nets guides in 6 s,
which the script now runs.

Run
===

``make -o top-final top-eco2-final`` at commit a002a28, 15:58 to 17:38, 12 threads for the
router and 4 for the sizing sessions::

    [INFO FLW-1401] start, func SS: setup -14.3 ps, hold 14.1 ps, 184437 cells
    [INFO FLW-1402] 2 sizes files, 7 buffers to resize
    [INFO FLW-1401] resized, func SS (wires of the old sizes): setup -14.2 ps, hold 14.1 ps, 50891 cells
    [INFO FLW-1405] 7 cells resized, 0 moved; 10 nets to route again: net13507 net13508 net13509
                    net13940 net13951 net15665 net979 panel_scan_out[0] panel_scan_out[12] test_mode
    [INFO FLW-1406] 45222 routed nets kept as they are

(The cell count of the second FLW-1401 line leaves out the fillers, which had been taken out.)
The detailed router took 1 h 24 min, peak 39.2 GB, as in the first round: it sweeps the whole
die in each round. Its counts were 318 after round 0, then 72, 71, 70, 70 and 70: 48
metal-spacing markers (13 on M1, 34 on M2, 1 on M4), 12 shorts (2 on M5, 10 on M6) and 10 M5
end-of-line keep-outs, the first round's kinds and number. Every net had wires.

The 20 sessions on the result (own extraction)::

    view func SS      worst setup -13.83   worst hold 14.29   hold_short 0
    view func FF      worst setup 152.70   worst hold 5.86    hold_short 0
    view capture FF   worst setup 141.59   worst hold 2.15    hold_short 1
    view capture SS   worst setup 165.01   worst hold 5.21    hold_short 0
    flat func SS      worst setup -178.68  worst hold 24.25   hold_short 0
    flat func FF      worst setup 126.47   worst hold 5.86    hold_short 0
    flat capture SS   worst setup 117.02   worst hold 24.25   hold_short 0
    flat capture FF   worst setup 113.56   worst hold -2.52   hold_short 4
    flat shift FF     worst setup 853.31   worst hold 8.33    hold_short 0

Sign-off
========

``make -o top-final -o top-eco2-final signoff-top SIGNOFF_CORES=11 SIGNOFF_ARGS=--record``
(``signoff run signoff/bse_top_eco2.toml -j 11 --record --out build/signoff/bse_top_eco2``),
17:37 to 18:03, with the rows of ``signoff/pending`` renamed from the first round's
configuration to ``bse_top_eco2``::

    PASS  frozen       5 of 5 items passed, 191 s
    OPEN  electrical   13 of 25 items passed, 174 s
    OPEN  slack        70 of 72 items passed, 182 s
    OPEN  lvs          6 of 7 items passed, 689 s
    OPEN  routing      4 of 9 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1570 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bse_top_eco2 (not signed off): 26 passed; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

``frozen`` found no change to ports, logic, the clock tree, pins or the outline, with 0 cells
added, 0 removed, 7 resized, 3 moved (resized cells that the legalizer shifted) and 9 nets
rerouted. Every failed item is on its row.

The same database again at commit 312ca7e, with the rows committed (``signoff run
signoff/bse_top_eco2.toml -j 11 --out build/signoff/bse_top_eco2_items``, 18:04 to 18:28,
beside the flat timing check)::

    OPEN  electrical   13 of 25 items passed
    OPEN  slack        70 of 72 items passed
    OPEN  lvs          6 of 7 items passed
    OPEN  routing      4 of 9 items passed
    PASS  mutants      2 of 2 items passed, 1139 s
    PASS  drc          3 of 3 items passed, 1426 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bse_top_eco2 (not signed off): 27 passed; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults

``record`` found the figures of the first run again, and no row is left without a failed item
under it.

=====================================  =======================  =======================
Item (sign-off)                        First round              Second round
=====================================  =======================  =======================
Setup, SS, func and bist               -14.3 ps, 6 endpoints,   -14.1 ps, 6 endpoints,
                                       47.0 ps in all           45.7 ps in all
Setup, capture SS                      +163.5 ps                +164.8 ps
Hold, least of all modes and corners   +2.0 ps (capture FF)     +2.2 ps (capture FF)
Slew over 0.32 ns, SS / TT / FF        6 / 4 / 4 pins           6 / 4 / 4 pins
Router violations                      23                       23
LVS                                    2 shorts                 2 shorts
Port skew, ``core_clk``, SS            37.7 ps                  37.7 ps
Static IR, VDD                         1.675%                   1.675%
Cells, cell area                       44,071, 6,612.3 um2      44,071, 6,613.1 um2
Power, sustained workload              115.57 mW                115.57 mW
=====================================  =======================  =======================

The setup misses are the first round's input ports: ``m_axis_tready`` into ``rank[1]``
(-14.1 ps), ``m_axis_tlast`` (-6.2 ps) and ``select`` (-4.9 ps), ``dl_in_data[406]`` (-13.3 ps),
``s_axis_tvalid`` into ``outstanding[1]`` (-5.4 ps) and one more.

Own checks on the second round's result (each check's target in turn, 17:38 to 18:16, beside the
whole run; ``make own-checks`` as one call was not run): pass ``four_state_reset``,
``scan_shift`` (40 of 40 chains), ``bist_gate`` (23 SRAMs), ``hold_buffer_share`` (top 7.823%,
5,105 buffers and 517.3 um2; partition 6.801%), ``slvt_share`` (0.495%), ``shift_ir`` (0.909%)
and ``shift_phase_spacing`` (4.749 ns at SS, 4.836 ns at FF); miss ``flat_timing`` and
``top_own_utilization`` (22.146%).

=====================================  =======================  =======================
Flat timing                            First round              Second round
=====================================  =======================  =======================
Setup SS, func and bist                -179 ps, 41 endpoints    -179 ps, 40 endpoints
Setup SS, capture                      -58 ps, 8                +117 ps
Setup SS, shift                        +802 ps                  +802 ps
Hold FF, func and bist                 met (+6 ps)              met (+6 ps)
Hold FF, shift                         met (+8 ps)              met (+8 ps)
Hold FF, capture                       -3 ps, 1                 -3 ps, 1
=====================================  =======================  =======================

The capture SS worst path is now ``scan_en`` into the shift-phase counter (+117 ps). The flat
capture FF miss is still ``wgt_data[29]`` into ``u_panel2`` (-2.52 ps flat, +2.2 ps in the
views), which neither round touched. The flat func and bist setup miss is the ``fin_re[6]``
broadcast, whose partition pins see up to 1.30 ns of slew; it wants a buffer tree, which this
round, limited to sizes on the test modes' paths, does not build.

Not done: a buffer tree for the ``fin_re`` broadcasts, any change for the six slew pins on routes
across a partition, and any routing change for the 23 router violations.
