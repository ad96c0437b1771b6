.. ===========================================================================
.. signoff_top_whole.rst : whole sign-off runs of the top
.. ===========================================================================

===========================================================
Run: whole sign-off of the top, third and fourth passes
===========================================================

``signoff run signoff/bse_top.toml --out build/signoff/bse_top -j 10`` was run on the top's final
database, netlist, SPEF and GDS of the third pass (flow b0e462c, RTL 0f61065, detailed routing
of twenty rounds, fill and GDS with ``TOP_ECO=0``, so with no repair on the routed database),
with the partition's views of its signed-off run. It took 27 minutes. The tool's verdict::

    SIGNOFF FAIL bse_top (not signed off): 8 passed; failed: gatesim, equiv, placement, macros,
      grid, antenna, power, lvs, corners, parasitics, sdc, levels; open: rtl, structure,
      crossings, routing, ir, drc, slack, clocks, electrical, goals, record; not applicable:
      frozen, rebuilt, faults

Check by check, as the tool printed them (cut at 90 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 14 s
    FAIL  placement    4 of 5 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    OPEN  structure    4 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 53 s
    FAIL  grid         7 of 8 items passed, 58 s
    FAIL  equiv        6 of 7 items passed, 71 s
    FAIL  parasitics   3 of 4 items passed, 137 s
    OPEN  electrical   12 of 25 items passed, 138 s
    OPEN  slack        55 of 72 items passed, 251 s
    FAIL  corners      17 of 18 items passed, 268 s
    OPEN  crossings    6 of 7 items passed, 326 s
    PASS  bench        16 of 16 items passed, 343 s
    FAIL  power        4 of 5 items passed, 354 s
    FAIL  macros       15 of 16 items passed, 357 s
    PASS  coverage     5 of 5 items passed, 421 s
    FAIL  gatesim      24 of 25 items passed, 534 s
    OPEN  ir           1 of 2 items passed, 552 s
    FAIL  lvs          7 of 8 items passed, 557 s
    PASS  exceptions   3 of 3 items passed, 570 s
    OPEN  clocks       17 of 26 items passed, 570 s
    PASS  constrained  33 of 33 items passed, 571 s
    FAIL  sdc          41 of 43 items passed, 572 s
    OPEN  routing      5 of 7 items passed, 648 s
    OPEN  rtl          5 of 6 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 1241 s
    OPEN  drc          3 of 4 items passed, 1636 s
    FAIL  levels       1 of 2 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

Reading the failures
--------------------

Ten of the twelve failed checks (gatesim, equiv, placement, macros, grid, antenna, power, lvs,
corners, parasitics) and ``levels`` failed on one item only: "nothing fails under the pending
row ... remove the row". Every measured item of those checks passed on the top's final
database; their rows were removed from ``signoff/pending``. The tool's notes limit what they
mean: LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck) and did
not look inside ``bse_panel``; the two strip SRAM types are black boxes taken as their LEF pins;
power counts each partition with the 19.89 mW of its own run, the strip SRAMs by Liberty.

The misses, each with its row in ``signoff/pending``:

- ``sdc`` (failed): in shift mode the port budgets fall outside the tool's window: input delays
  from -0.121 to 1.879 ns and output delays from 0.121 to 2.121 ns against the mean clock arrival
  at SS, where min must be at most 0 and max at least 2.
- ``slack`` (open): func SS setup -128.6 ps on one endpoint (the ingest broadcast to
  ``u_panel2/ing_data[220]``, the net that global routing had already shown with 317 ps of
  wire); func hold -113 ps at SS and -110 ps at FF on 204 to 321 endpoints of the AXI4-Lite
  crossings; shift hold -616 ps at SS on 983 endpoints (``scan_in[33]`` to ``u_axil``); capture
  setup -392 ps at SS (``scan_en`` to ``u_shift_phase``). The ECO stage that would repair them
  was not run in this pass.
- ``electrical`` (open): 125 pins over the 0.32 ns slew limit at SS, 54 at TT, 43 at FF, worst
  ``u_axil/_2349_/A2`` at 0.600 ns.
- ``clocks`` (open): port skew in func 55.5 ps at SS against 45.2 ps (151 of 1,431 port
  registers, the ingest data registers); in capture, ``scan_clk`` port skew 442 ps against
  250 ps at 8 registers of ``u_shift_phase``.
- ``ir`` (open): static VSS drop 2.52% (17.6 mV) against 1.7%, at ``u_core/u_sector0/u_mem`` in
  the south-east corner of the strip; VDD passed.
- ``drc`` (open): four M7.W.3 markers ("M7 horizontal width may not be an even integer multiple
  of its minimum width") at (155.92, 0.32), (157.90, 0.32), (157.90, 0.00) and one more: the
  ``core_clk`` and ``scan_clk`` pins, which ``pins.tcl`` draws 64 nm wide. The deck ran on 272 of
  1,360 windows; 142,781 markers in 17 rules that stock blocks break too were not judged.
- ``routing`` (open): the router's 11 violations (10 end-of-line keep-outs on M5, 1 short on M6,
  runs/top_route.rst).
- ``structure`` (open): 10 constant outputs (``m_axis_tdata[39]``, ``[44]`` to ``[47]`` and 5 more)
  and 4 unread inputs (the low two bits of both AXI4-Lite addresses) are not listed under
  ``[[allow]]``.
- ``crossings`` (open): in capture mode 32 crossings from ``u_panel*.scan_out`` (read as
  asynchronous) to the top's ``scan_out`` ports have no entry.
- ``rtl`` (open): 173 of 7,419 registers' next states differ from the RTL, first
  ``u_core.u_fine.u_rank.beam[1][*]``, and 43 registers of the final netlist have no partner,
  while ``equiv`` (netlist against synthesis) passed. Not traced yet.
- ``goals`` (open): ``bench_cycles`` 2,347 against the locked 1,400, the specification's figure
  for 8 fine multiplies (2,400 at the built 4).
- ``record`` (open): the top had no row in ``runs/signoff.csv``.

``mutants`` passed, with four survivors noted by the tool (the pass queue's tail entry, a
partition ingest read-valid term, the sector BIST engine's ``done`` and one bank's ``ce``),
the same kinds as listed in the README.

Figures line of the run::

    bench_cycles=2347 bench_stall_cycles=4888 synth_cells=36934 die_area_um2=1.3235e+05
    core_area_um2=1.3078e+05 cell_area_um2=6265.2 wire_length_um=7.1826e+05 power_mw=114.63
    period_ns=0.9042 setup_slack_ns=-0.39197 hold_slack_ns=-0.61601 timed_endpoints=76184

Recording run
-------------

With the stale rows removed from ``signoff/pending``, ``signoff run signoff/bse_top.toml --record
--out build/signoff/bse_top_record -j 12`` ran on the same databases (29 minutes) and wrote the
top's 15 figures to ``runs/signoff.csv``. Its verdict::

    SIGNOFF FAIL bse_top (not signed off): 18 passed; failed: record; open: rtl, structure,
      crossings, routing, ir, drc, slack, clocks, electrical, sdc, goals; not applicable: frozen,
      antenna, rebuilt, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bse_top:record: remove the row

The ``record`` row was removed after it. Every open check holds the misses listed above, with
the same figures; the ``sdc`` miss is now under its own row.

Own checks on the same final databases
--------------------------------------

Run with ``make check-NAME`` after the sign-off run, whose export the timing checks read:

=======================  ===================================================  ======
Check                    Figure                                               Result
=======================  ===================================================  ======
four_state_reset         no unknown control output after either reset         pass
scan_shift               40 of 40 chains shifted (7,260 top scan flops)       pass
bist_gate                23 of 23 SRAMs exercised, no error                   pass
slvt_share               top 0.394% of 42,900 cells                           pass
hold_buffer_share        top 5.613% of cell area (4,824 hold buffers)         pass
shift_ir                 top worst 0.904% against 1.7%                        pass
shift_phase_spacing      phases 4.712 ns apart at SS, 4.800 ns at FF          pass
flat_timing              func SS setup -229 ps, hold -113 ps; shift hold      miss
                         -616 ps SS; capture setup -468 ps SS
top_own_utilization      21.3% against 52%                                    miss
=======================  ===================================================  ======

``scan_shift`` first stopped at compilation: the final top netlist holds three
``ICGx5_ASAP7_75t_R`` clock gates, sized up by repair, which its cell models lacked. The other
drive strengths of the clock gate were added to ``checks/scan_shift_cells.v`` and the check was
run again.

Fourth pass
-----------

The same command ran on the fourth pass's final database (flow aa7de6a, RTL be77441, eight
rounds of detailed routing, fill and GDS with ``TOP_ECO=0``; ``runs/top_route.rst``), with the
bump map of commit 937db73 and the configuration's new ``[[allow]]`` and ``[[crossing]]``
entries. It took 32 minutes. The verdict::

    SIGNOFF FAIL bse_top (not signed off): 17 passed; failed: rtl, crossings, ir, drc, sdc,
      levels, record; open: structure, routing, slack, clocks, electrical, goals; not
      applicable: frozen, antenna, rebuilt, faults

``rtl``, ``crossings``, ``drc`` and ``sdc`` failed only on their pending rows ("nothing fails
under the pending row"): every measured item passed, and the rows were removed. So the rank
list change cleared the register pairing (7,417 of 7,419 next states proved, which the check
passes, with all 622 outputs and the clocks and resets of 7,295 registers), the test-mode
budgets meet sign-off's window, the capture crossing entry and the ``[[allow]]`` entries hold,
and the clock pins at the M7 width left no judged DRC marker (the deck ran on 272 of 1,360
windows, and 149,944 markers in 17 rules that stock blocks break too were not judged). The phase counter's delayed clock reaches
its registers at 0.80 ns at SS in capture (0.12 ns on the root before), which cleared the
capture port skew of ``scan_clk`` (442 ps before) and left the counter's setup at +422 ps
(-392 ps before).

The misses, each with its row in ``signoff/pending``:

- ``slack`` (open): func SS setup -163.2 ps on 154 endpoints, all from ``u_core_reset_sync`` to
  the write stage of ``u_lite_bridge`` (the net seen at global route); func hold -135.6 ps SS and
  -138.6 ps FF on the AXI4-Lite crossings; shift hold -96.1 ps SS (-616 ps on the third pass);
  capture setup -2.674 ns SS on 5,409 endpoints, where ``scan_en`` reaches the scan enables
  through a chain of about 25 placement buffers in series (``place13677`` to ``place13655`` and
  on), each BUFx5 driving about 50 loads and the next buffer; capture hold -118.1 ps SS.
- ``electrical`` (open): 192 pins over the slew limit at SS (worst ``u_axil/_2498_/A2`` at
  0.861 ns), and 12 scan ports that meet logic without a buffer.
- ``clocks`` (open): func port skew 47.9 ps at SS against 45.2 ps (55 registers, the ingest data
  registers at up to 0.561 ns against a mean of 0.513 ns).
- ``ir`` (failed): VSS 1.46% passes with the centred bump columns; VDD reads 1.95% (13.7 mV)
  against 1.7% at the clock hub (``clkbuf_1_0_0_domain_clk[0]``), where the third pass read
  1.667% at ``u_panel1``. The VDD bumps did not move, so the change is in the layout under the
  hub; not traced.
- ``structure`` (open): four placement buffers with undriven inputs (``place12835`` and three
  more), new in this pass, not traced.
- ``routing`` (open): 10 end-of-line keep-outs on M5 on the same five ingest broadcast nets and
  one M4 spacing at ``u_panel3``.
- ``levels`` (failed): the partition's report predates the change to ``rtl/bse_rank.v``, which
  the partition's design list names although the file is not in its netlist.
- ``record`` (failed): the recorded figures are the third pass's (cell area, wire length and both
  slacks moved beyond their tolerances); no recording run was made.
- ``goals`` (open): ``bench_cycles`` 2,347 against the locked 1,400.

Figures line of the run::

    bench_cycles=2347 bench_stall_cycles=4888 synth_cells=36939 die_area_um2=1.3235e+05
    core_area_um2=1.3078e+05 cell_area_um2=6138.5 wire_length_um=6.7169e+05 power_mw=114.18
    period_ns=0.9042 setup_slack_ns=-2.6738 hold_slack_ns=-0.13858 timed_endpoints=76184

Own checks on the fourth pass's final databases, by the same targets:

=======================  ===================================================  ======
Check                    Figure                                               Result
=======================  ===================================================  ======
four_state_reset         no unknown control output after either reset         pass
scan_shift               40 of 40 chains shifted (7,260 top scan flops)       pass
bist_gate                23 of 23 SRAMs exercised, no error                   pass
slvt_share               top 0.342% of 41,544 cells                           pass
hold_buffer_share        top 4.628% of cell area (3,897 hold buffers)         pass
shift_ir                 top worst 0.909% against 1.7%                        pass
shift_phase_spacing      phases 4.737 ns apart at SS, 4.827 ns at FF          pass
flat_timing              func SS setup -233 ps, hold -136 ps SS, -139 ps FF;  miss
                         shift hold -97 ps SS; capture setup -2,755 ps SS
top_own_utilization      21.0% against 52%                                    miss
=======================  ===================================================  ======

Layout
------

.. image:: bse_top_final.png

The routed top of the fourth pass from its final DEF (partitions as their abstracts): the
downlink and ingest crossings run straight down over both columns on M7, the spine and channel
cross in the middle, and the strip with the top's SRAMs and logic lies to the east.

===========================================================
Run: whole sign-off of the top, sixth pass
===========================================================

``signoff run signoff/bse_top.toml --record --out build/signoff/bse_top -j 12`` started at 15:21
on the sixth pass's final database (flow ca983bf, RTL be77441, eight rounds of detailed routing,
fill and GDS with ``TOP_ECO=0``), with the partition of 55223d0 and its whole run (PASS). The
check lines below are the tool's as printed up to 27 minutes into the run. The run was ended
with the machine's session while ``drc``, ``mutants``, ``levels``, ``goals`` and ``record`` were
still running, so it has no verdict and wrote no row to ``runs/signoff.csv``. Those checks were
run again on the same databases afterwards (next section)::

    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 76 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  design       14 of 14 items passed, 86 s
    FAIL  structure    7 of 8 items passed, 118 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  crossings    8 of 8 items passed, 342 s
    PASS  parasitics   3 of 3 items passed, 418 s
    OPEN  electrical   13 of 25 items passed, 421 s
    PASS  bench        16 of 16 items passed, 429 s
    OPEN  slack        56 of 72 items passed, 432 s
    PASS  corners      17 of 17 items passed, 433 s
    PASS  coverage     5 of 5 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 801 s
    PASS  macros       15 of 15 items passed, 824 s
    PASS  power        4 of 4 items passed, 913 s
    PASS  rtl          7 of 7 items passed, 1043 s
    FAIL  ir           2 of 3 items passed, 1309 s
    PASS  lvs          7 of 7 items passed, 1347 s
    PASS  exceptions   3 of 3 items passed, 1442 s
    OPEN  clocks       20 of 26 items passed, 1444 s
    PASS  constrained  33 of 33 items passed, 1444 s
    PASS  sdc          43 of 43 items passed, 1458 s
    OPEN  routing      5 of 6 items passed, 1654 s

``structure`` and ``ir`` failed only on their pending rows ("nothing fails under the pending row
... remove the row"): the fourth pass's undriven buffer inputs are gone, and the static VDD drop
now passes 1.7% with the partition clock stages spread from the hub. Both rows were removed from
``signoff/pending``. The open items, with the tool's figures:

- ``slack``: setup func SS -102.6 ps on one endpoint of 16,572 (``dl_in_data[388]`` to
  ``u_dl_bus/stage0_data[388]``); hold func -18.5 ps SS (14 endpoints), -18.0 ps TT (32),
  -21.2 ps FF (185, 0.798 ns in all), all downlink inputs to their stage-0 registers; hold shift
  -5.5 ps SS, -8.1 ps TT; capture hold about -25 ps at each corner (the tool's hold reports).
  Fourth pass: -163.2 ps setup, -138.6 ps hold, capture setup -2.674 ns.
- ``electrical``: slew, 192 pins over 0.32 ns at SS, 134 at TT, 126 at FF in every mode (worst
  ``u_core/u_fine/u_sequencer/wgt_data[88]/D`` 0.928 ns, ``place14103/A`` 0.866 ns on the
  downlink crossing). The scan ports' buffer item passes.
- ``clocks``: port skew 93.0 ps at SS against 45.2 ps, 860 of 1,431 port registers over (latest
  ``u_core/u_ingest/ing_data[34]`` at 0.638 ns against a mean of 0.546 ns); worse than the fourth
  pass (47.9 ps).
- ``routing``: the 10 M5 end-of-line keep-outs at the south partitions' ingest pins.

The remaining checks were run on the same final database with ``signoff run signoff/bse_top.toml
--only drc,mutants,levels,goals --out build/signoff/top6_rest -j 8``::

    PASS  mutants      2 of 2 items passed, 693 s
    PASS  drc          3 of 3 items passed, 3438 s
            note: the deck ran on 272 of the die's 1360 windows; --seed draws others
            note: 146479 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row bse_top:levels: remove the row
    OPEN  goals        0 of 1 items passed, 0 s
            error bench_cycles: this run measured no figure bench_cycles; ...

``drc`` passes (the fourth pass's four M7.W.3 markers at the clock pins are gone), and ``levels``
now reads the rebuilt partition's whole run and fails only on its stale row, which was removed.
``goals`` has no bench figure in a run without ``bench``; the whole run's ``bench`` measured
2,347 cycles as before. ``mutants`` passes with five survivors noted by the tool, the four of
the fourth pass and a partition BIST engine's ``ending`` raised early (README, open items).

Own checks on the sixth pass's final databases (``make own-checks``, run once the rest above had
finished, with the sign-off folder of the sixth pass's run as the flat timing's parasitics):

=======================  ===================================================  ======
Check                    Figure                                               Result
=======================  ===================================================  ======
four_state_reset         no unknown control output after either reset         pass
scan_shift               40 of 40 chains shifted (7,260 top scan flops)       pass
bist_gate                23 of 23 SRAMs exercised, no error                   pass
slvt_share               top 0.363% of 42,477 cells                           pass
hold_buffer_share        top 5.380% of cell area (4,613 hold buffers)         pass
shift_ir                 top worst 0.909% against 1.7%                        pass
shift_phase_spacing      phases 4.767 ns apart at SS, 4.853 ns at FF          pass
flat_timing              func SS setup -131 ps (24 endpoints), func FF hold   miss
                         -12 ps (42); shift hold -5 ps SS, -13 ps FF;
                         capture hold -1 ps SS, -21 ps FF
top_own_utilization      21.3% against 52%                                    miss
=======================  ===================================================  ======

Flat timing improved on every figure from the fourth pass (func setup -233 ps, hold -139 ps,
capture setup -2,755 ps), and its misses are those of sign-off's top run: the downlink crossing
in setup at SS and the downlink and scan inputs in hold at FF.


Eighth pass: one detailed route after balance and repair on global-route estimates
------------------------------------------------------------------------------------

Flow 102f755 (RTL be77441), rebuilt from the committed files on a new machine with both levels'
databases made in the same session (``runs/top_route.rst``, eighth pass): the partition's views
of its rebuilt run (which passed its own whole run again), the top's clock balance and its five
repair sessions before routing, six rounds of detailed routing and no routed ECO
(``TOP_ECO=0``). ``signoff run signoff/bse_top.toml --record --out build/signoff/bse_top -j 12``
took 24 minutes (02:57 to 03:21), the own checks running beside it. The tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  coverage     5 of 5 items passed, 140 s
    PASS  crossings    8 of 8 items passed, 155 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 283 s
    OPEN  electrical   13 of 25 items passed, 295 s
    OPEN  slack        58 of 72 items passed, 297 s
    PASS  corners      17 of 17 items passed, 297 s
    PASS  macros       15 of 15 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 316 s
    PASS  power        4 of 4 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 376 s
    PASS  ir           2 of 2 items passed, 505 s
    FAIL  lvs          6 of 7 items passed, 587 s
    OPEN  routing      4 of 10 items passed, 719 s
    PASS  exceptions   3 of 3 items passed, 738 s
    OPEN  clocks       22 of 26 items passed, 738 s
    PASS  constrained  33 of 33 items passed, 738 s
    PASS  sdc          43 of 43 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1433 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bse_top (not signed off): 23 passed; failed: lvs; open: routing, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is FAIL because ``lvs`` failed with no pending row at the time of the run: its two
shorts (VDD to ``net19514``, VSS to ``net19526``) are the router's shorts over ``u_panel3``,
where two wire buffers of the second SS session drive from the east channel to the south row
across the partition. The row ``bse_top:lvs`` now lists them. The open items, with the tool's
figures:

- ``slack``: setup func SS -5.5 ps on one endpoint of 16,572 (``u_core/u_ingest/ing_data[168]``
  to ``u_panel2``; sixth pass -102.6 ps). Hold on the downlink inputs to their stage-0 registers:
  func -54.0 ps SS (351 endpoints, 6.924 ns in all), -30.8 ps TT (252), -21.8 ps FF (270); shift
  -40.5 ps SS, -19.7 ps TT, -13.4 ps FF; capture -59.5 ps SS (387). The sixth pass read -18.5,
  -18.0 and -21.2 ps in func. The balance's stages made those registers later than the repair
  sessions' estimates (``runs/top_route.rst``).
- ``clocks``: port skew func and bist 76.5 ps at SS (221 of 1,431 port registers over; latest
  ``u_core/u_ingest/ing_data[32]`` at 0.632 ns against a mean of 0.555 ns) and 52.5 ps at TT (55
  over), against 45.2 ps; within at FF. Sixth pass: 93.0, 87.6 and 85.4 ps.
- ``electrical``: slew, 128 pins over 0.32 ns at SS, 84 at TT, 83 at FF in every mode (worst
  ``u_core/u_fine/u_sequencer/wgt_addr[7]/D`` 0.963 ns; sixth pass 192, 134, 126).
- ``routing``: 12 M5 end-of-line keep-outs at the south partitions' ingest pins and 16 markers
  (13 shorts) over ``u_panel3`` on the two repair nets above.
- ``goals``: ``bench_cycles`` 2,347 against the locked 1,400, the figure for 8 fine multiplies.

``drc`` passes (deck on 272 of 1,360 windows, 146,578 markers in 17 rules that stock blocks
break too not judged), as do ``ir`` (static, at the 280 VDD and 240 VSS bump points),
``levels``, ``gatesim``, ``equiv``, ``rtl``, ``crossings``, ``sdc`` and ``mutants`` (the same five
survivors as the sixth pass, README). ``--record`` wrote the top's 15 figures to
``runs/signoff.csv`` (the third pass's before): setup -5.5 ps, hold -59.5 ps, 6,581.5 um2 of cell
area, 693,578 um of wire and 115.14 mW.

Own checks on the eighth pass's final databases, beside and after the run above (each through
its ``make check-NAME`` target; flat timing and shift-phase spacing read the run's folder):

=======================  ===================================================  ======
Check                    Figure                                               Result
=======================  ===================================================  ======
four_state_reset         no unknown control output after either reset         pass
scan_shift               40 of 40 chains shifted                              pass
bist_gate                23 of 23 SRAMs exercised, no error                   pass
slvt_share               top 0.883% of 46,974 cells, partition 0.230%         pass
hold_buffer_share        top 9.247% of cell area (8,345 hold buffers),        miss
                         partition 6.801%
shift_ir                 top worst 0.909% against 1.7%, partition 0.246%      pass
shift_phase_spacing      phases 4.765 ns apart at SS, 4.854 ns at FF          pass
flat_timing              func SS setup -98 ps (29 endpoints), func hold       miss
                         -36 ps SS (171) and -14 ps FF (87); shift hold
                         -41 ps SS, -11 ps FF; capture hold -39 ps SS,
                         -18 ps FF
top_own_utilization      22.1% against 52%                                    miss
=======================  ===================================================  ======

Flat timing's setup miss is a crossing from the top's north ingest registers
(``u_core/u_ingest/ing_data[43]``) into ``u_panel2``'s ingest registers: those top registers are
the late port registers of ``clocks`` (0.632 ns against a mean of 0.555 ns at SS), so the launch
comes later than the views' budget assumes, which sign-off's run of the top on the views reads as
-5.5 ps. The hold misses are the downlink inputs of ``slack``. The hold buffer share is new: the
FF session before routing added 3,345 buffers at a 15 ps margin (``runs/top_route.rst``).

Ninth pass: feed buffers ahead of the lifted clock gates, balance in one-stage sessions
------------------------------------------------------------------------------------------

Flow c00a8ca (RTL be77441) on the eighth pass's placement and partition views
(``runs/top_route.rst``, ninth pass): the tree stage with the new balance and six repair
sessions, six rounds of detailed routing, no routed ECO. ``signoff run signoff/bse_top.toml
--record --out build/signoff/bse_top -j 12`` took 23 minutes (07:34 to 07:57), the own checks
running beside it. The tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    8 of 8 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 146 s
    OPEN  electrical   13 of 25 items passed, 147 s
    OPEN  slack        62 of 72 items passed, 150 s
    PASS  corners      17 of 17 items passed, 150 s
    PASS  coverage     5 of 5 items passed, 152 s
    PASS  bench        16 of 16 items passed, 185 s
    PASS  macros       15 of 15 items passed, 276 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 356 s
    PASS  rtl          7 of 7 items passed, 456 s
    PASS  ir           2 of 2 items passed, 499 s
    OPEN  lvs          6 of 7 items passed, 586 s
    FAIL  clocks       26 of 27 items passed, 635 s
    PASS  exceptions   3 of 3 items passed, 635 s
    PASS  constrained  33 of 33 items passed, 636 s
    PASS  sdc          43 of 43 items passed, 637 s
    OPEN  routing      4 of 10 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bse_top (not signed off): 23 passed; failed: clocks; open: routing, lvs, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` fails only on its pending item: ``fail pending/*: nothing fails under the pending row
bse_top:clocks: remove the row``. Every clock item passed, the port skew of ``core_clk`` among
them, for the first time on the top: 33.5 ps at SS, 38.8 ps at TT and 42.9 ps at FF against
45.2 ps, no port register of 1,431 over (latest ``u_core/u_ingest/pick_pending[0]``, 0.5619 ns
against a mean of 0.5283 ns at SS). The eighth pass read 76.5, 52.5 and within. The row is gone
from ``signoff/pending``. The open items, with the tool's figures:

- ``slack``: setup func and bist SS -14.3 ps on one endpoint (``dl_in_data[67]`` to
  ``u_dl_bus/stage0_data[67]``) and output setup -37.9 ps on one
  (``u_dl_bus/out_data[408]`` to ``dl_out_data[408]``); hold func, bist and shift FF -9.5 ps
  on 10 endpoints (``u_lite_bridge/wgt_stage_data[105]`` to ``u_core/u_coarse/best[11][27]/SI``);
  capture hold -4.7 ps SS and -3.3 ps TT on one downlink input, -10.4 ps FF on 26
  (``u_core/u_fine/u_sequencer/wgt_addr[7]`` to ``u_panel2``). The eighth pass read hold -54.0 ps
  at SS on 351 downlink inputs and -21.8 ps at FF: the downlink inputs' registers are no longer
  clocked late.
- ``electrical``: slew, 125 pins over 0.32 ns at SS, 78 at TT, 76 at FF in every mode (worst
  ``u_core/u_fine/u_sequencer/wgt_data[62]/D`` 0.856 ns; eighth pass 128). The last slew session
  found 292 nets over on the placement's estimate and buffered them (562 buffers), but the nets
  from ``u_lite_bridge`` to the sequencer cross a partition: the buffers that the resizer meant
  for the crossing were legalized out of the partition next to their drivers, so a BUFx2
  (``wire23257``) still drives 61.2 fF across it (sign-off's SS extraction).
- ``routing``: 21 router violations: 10 M5 end-of-line keep-outs at the south partitions' ingest
  pins (y = 157.08 um) and 11 markers on four nets: ``net23781`` inside ``u_panel1`` and
  ``net5784`` and ``ingest_west_174_net`` inside ``u_panel0`` (M4 to M6, in the gaps of the
  partition's abstract, at its VDD and VSS straps), and ``net17150`` on M3 at (347.1, 237.3) um in
  the east column.
- ``lvs``: 3 shorts, VDD to ``net17150``, VSS to ``net23781`` and ``net5784``, and
  ``ingest_west_174_net`` to the inside of ``u_panel0``: the router's shorts above.
- ``goals``: ``bench_cycles`` 2,347 against the locked 1,400, the figure for 8 fine multiplies.

``drc`` passes (deck on 272 of 1,360 windows, 146,544 markers in 17 rules that stock blocks
break too not judged), as do ``ir``, ``levels``, ``gatesim``, ``equiv``, ``rtl``, ``crossings``,
``sdc`` and ``mutants`` (the same five survivors). ``--record`` wrote the top's 15 figures to
``runs/signoff.csv`` (the eighth pass's before): setup -37.9 ps, hold -10.4 ps, 6,703 um2 of cell
area, 710,160 um of wire and 116.31 mW.

Own checks on the ninth pass's final databases, beside and after the run above (each through
its ``make check-NAME`` target; flat timing and shift-phase spacing read the run's folder):

=======================  ===================================================  ======
Check                    Figure                                               Result
=======================  ===================================================  ======
four_state_reset         no unknown control output after either reset         pass
scan_shift               40 of 40 chains shifted                              pass
bist_gate                23 of 23 SRAMs exercised, no error                   pass
slvt_share               top 0.866% (410 cells), partition 0.230%             pass
hold_buffer_share        top 9.159% of cell area (8,418 hold buffers,         miss
                         613.9 um2), partition 6.801%
shift_ir                 top worst 0.910% against 1.7%, partition 0.246%      pass
shift_phase_spacing      phases 4.766 ns apart at SS, 4.852 ns at FF          pass
flat_timing              func and bist SS setup -57 ps (85 endpoints), FF     miss
                         hold -13 ps (20); shift FF hold -10 ps (10);
                         capture FF hold -24 ps (42); SS hold met in every
                         mode
top_own_utilization      22.4% against 52%                                    miss
=======================  ===================================================  ======

Flat timing's worst setup path is the same downlink input as ``slack``'s (``dl_in_data[67]``),
read 42 ps worse across the hierarchy; the crossing from the north ingest registers into
``u_panel2``, the eighth pass's -98 ps, now reads -25 ps, since those registers are no longer
clocked late. The hold misses are at FF on paths from the sequencer into the partitions. The
hold buffer share stays over 8%: the tree stage's own repair put in 3,443 buffers before the
balance and the FF session 3,355 (``runs/top_route.rst``).

Tenth pass: make signoff from a clean clone
--------------------------------------------

A new clone with an empty build folder, built in three steps: ``make -f flow.mk panel-views`` at
commit 4df3f76 (09:49 to 10:30, the partition to its views); ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=11`` at 75d4734 (the partition's whole run, its views again with the abstract
change, the top's synthesis and placement), stopped at 11:08 in the top's tree stage to take a
fix of the detour session's names; and the same command at 7bace9c (RTL be77441; 11:08 to
14:31), which found the stage keys of the steps before unchanged and ran the partition's whole
run, the top's tree stage, routing and GDS, and the top's whole run. The clone
stands outside the project's folder, so ``lock`` is not applicable in both runs. The partition's
views and final database came out byte for byte as the main build's, and its whole run gave
``SIGNOFF PASS bse_panel: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
goals, faults, record`` with the recorded figures unchanged. The top's run failed, and make
stopped there (since changed: ``make signoff`` now runs every part and fails at the end); the own
checks were then run in the same clone with ``make own-checks``. The top's tool lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  crossings    8 of 8 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 146 s
    OPEN  electrical   13 of 25 items passed, 148 s
    OPEN  slack        63 of 72 items passed, 150 s
    PASS  corners      17 of 17 items passed, 151 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  coverage     5 of 5 items passed, 280 s
    FAIL  macros       14 of 15 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 316 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  rtl          7 of 7 items passed, 496 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 555 s
    FAIL  clocks       24 of 26 items passed, 556 s
    PASS  constrained  33 of 33 items passed, 556 s
    PASS  sdc          43 of 43 items passed, 559 s
    OPEN  lvs          6 of 7 items passed, 588 s
    OPEN  routing      4 of 9 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bse_top (not signed off): 21 passed; failed: macros, clocks; open: routing, lvs, slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The failed and open items, with the tool's figures:

- ``macros``: ``lef/bse_panel``: ``9 differences from the LEF that the layout was made with: the
  obstructions on M4, the obstructions on M5, pin bist_fail[3], pin clk, pin ing_data[0] and 4
  more``. These are the rectangles that ``flow/pin_metal.tcl`` moved from OBS into seven pins:
  sign-off compares the views' LEF with its own abstract of the partition's layout. The change is
  taken back (commit 09e20e2), and the item passed on every pass before it.
- ``clocks``: port skew of ``core_clk`` at SS (func and bist) 45.9 ps against 45.2 ps, 9 of 1,431
  port registers over, latest ``u_core/u_ingest/ing_data[24]`` at 0.5824 ns against a mean of
  0.5365 ns; TT and FF within.
- ``slack``: setup func and bist SS -58.6 ps, 4 endpoints missing by 113.6 ps in all (worst
  ``dl_in_data[170]`` into ``u_dl_bus/stage0_data[170]``, through the second detour session's
  buffers; the guard of commit 54417fc leaves such nets alone); hold func and bist FF -11.8 ps on
  11 endpoints and TT -5.1 ps on 2 (``s_axil_wdata[27]`` into ``u_axil/request_wdata[27]``);
  capture hold -8.5 ps SS (``dl_in_data[224]``), -7.0 ps TT and -8.8 ps FF. Shift passes.
- ``electrical``: slew, 12 pins over 0.32 ns at SS and 5 at TT and FF, in every mode (worst
  ``place13706/A`` 0.425 ns, then ``place13581/A`` 0.399 ns), against 125, 78 and 76 on the ninth
  pass: the detour sessions took the sequencer's nets through the gaps.
- ``routing``: 32 router violations: the 12 M5 end-of-line keep-outs at the south partitions'
  ingest pins (six nets, see ``runs/top_route.rst``), and 20 on four nets inside the partitions'
  abstract gaps: ``net20417`` and ``net20425`` in ``u_panel1`` at (249 to 251, 198 to 205) um,
  the spot of the ninth pass's ``net23781``, ``ingest_west_51_net`` in ``u_panel0`` at (124.8 to
  126.6, 175.5) um, the spot of the ninth pass's ``ingest_west_174_net``, and
  ``u_core/u_bist/net16186`` in ``u_panel3`` at (206.5, 64.5) um, on M4 to M6.
- ``lvs``: 3 shorts, VDD to ``net20417`` and ``u_core/u_bist/net16186``, VSS to ``net20425``, and
  ``ingest_west_51_net`` to the inside of ``u_panel0``: the router's shorts above.
- ``goals``: ``bench_cycles`` 2,347 against the locked 1,400, the figure for 8 fine multiplies.

``drc``, ``ir``, ``levels``, ``gatesim``, ``equiv``, ``rtl``, ``crossings``, ``sdc``, ``power``
and ``mutants`` pass. ``--record`` wrote the top's 15 figures to ``runs/signoff.csv`` (the ninth
pass's before): setup -58.6 ps, hold -11.8 ps, 6,656 um2 of cell area, 708,745 um of wire and
115.82 mW.


Eleventh pass: make signoff from an empty build folder
-------------------------------------------------------

A new clone with an empty build folder. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=11`` at
commit 5d300d5 (RTL be77441; from 15:31) built the partition to GDS and ran its whole run, which
gave ``SIGNOFF PASS bse_panel: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
goals, faults, record``, and then stopped at the top's synthesis: the partition's views had no rule
of their own (the tenth pass had built them with ``make -f flow.mk panel-views`` first). Having
run every part, make failed at the end, and the own checks failed for want of the top's
databases. Commit 7488bc2 makes ``top-synth`` depend on ``panel-views``. The same command in the
same clone (from 16:21) found every partition stage's key unchanged, ran the partition's whole run
again (SIGNOFF PASS, 26 checks), built the views, the top to GDS (detailed routing 17:38 to 19:11,
1 h 32 min on 12 threads, peak 37.0 GB) and ran the top's whole run and the own checks. ``lock`` is not applicable outside the
project's folder. The top's tool lines::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 211 s
    OPEN  electrical   13 of 25 items passed, 246 s
    OPEN  slack        70 of 72 items passed, 250 s
    PASS  corners      17 of 17 items passed, 255 s
    PASS  coverage     5 of 5 items passed, 258 s
    PASS  crossings    8 of 8 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 264 s
    FAIL  macros       15 of 16 items passed, 283 s
    PASS  power        4 of 4 items passed, 297 s
    PASS  rtl          7 of 7 items passed, 390 s
    PASS  ir           2 of 2 items passed, 451 s
    OPEN  lvs          6 of 7 items passed, 537 s
    PASS  exceptions   3 of 3 items passed, 620 s
    FAIL  clocks       26 of 27 items passed, 620 s
    PASS  constrained  33 of 33 items passed, 620 s
    PASS  sdc          43 of 43 items passed, 622 s
    OPEN  routing      4 of 9 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bse_top (not signed off): 21 passed; failed: macros, clocks; open: routing, lvs, slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The pending file that the run read still held the tenth pass's rows. The two failed checks fail
only on those rows: ``macros`` (``pending/*: nothing fails under the pending row bse_top:macros:
remove the row``) and ``clocks`` (the same for ``bse_top:clocks``); their other items all pass,
port skew included (``core_clk`` 35.4 ps at SS, 40.2 ps at TT and 43.9 ps at FF against
45.2 ps). The rows are removed. The open items, each in ``signoff/pending``:

- ``slack``: setup func and bist SS -85.2 ps, 34 endpoints missing by 0.960 ns in all. 33 start
  at input ports: 23 at ``s_axis_tvalid`` (-79.0 ps on ``u_core/u_ingest/dropping``), 5 at
  ``m_axis_tready``, 3 at downlink inputs, one each at ``s_axis_tdata[163]`` and
  ``s_axis_tlast``, through hold cells that the repair sessions put in against a port
  reference chosen before the parasitics (``runs/top_route.rst``). The worst is the one other (worst
  ``u_core/u_ingest/ing_data[156]`` into ``u_panel2/ing_data[156]``: ``ingest_west_63`` at the
  north edge, (64.0, 320.4) um, drives that pin of ``u_panel0`` beside it and the one of
  ``u_panel2`` at (62.6, 157.1) um, 0.300 ns of wire at SS and 0.90 ns of slew at the partition's
  pin). TT and FF setup met. Hold met in every mode and corner for the first time: func FF
  +7.6 ps, capture FF +0.4 ps, shift FF +7.6 ps (tenth pass: -11.8 ps func FF, -8.8 ps capture
  FF).
- ``electrical``: slew, 11 pins over 0.32 ns at SS and 6 at TT and FF, in every mode (worst
  ``u_core/u_bist/wire20334/A`` 0.582 ns, then ``u_dl_bus/stage0_data[380]/D`` 0.443 ns).
- ``routing``: 31 router violations: 10 M5 end-of-line keep-outs at the south partitions' ingest
  pins (five nets), and 21 on five nets in the partitions' abstracts on M4 to M6, the shorts lying
  on the partitions' M6 supply straps: ``net20417`` and ``net20425`` in ``u_panel1`` and
  ``u_core/u_bist/net16186`` in ``u_panel3`` at the tenth pass's spots, ``ingest_west_10_net`` and
  ``net5784`` in ``u_panel0`` (see ``runs/top_route.rst``).
- ``lvs``: 2 shorts, VDD to ``net20417`` and ``u_core/u_bist/net16186``, VSS to ``net20425`` and
  ``net5784``: the router's shorts above.
- ``goals``: ``bench_cycles`` 2,347 against the locked 1,400, the figure for 8 fine multiplies.

Power 115.80 mW (SRAMs 88.88 mW), static IR 1.675% against 1.7%, cell area 6,678.6 um2, 44,701
placed cells, 707,342 um of signal wire; the 15 figures are in ``runs/signoff.csv``.

The same database with the pending file as it now stands (this commit's ``signoff/pending``
copied into the clone, ``signoff run signoff/bse_top.toml -j 8 --out
build/signoff/bse_top_open``, 20:04 to about 20:35, no ``--record``)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  crossings    8 of 8 items passed, 239 s
    PASS  coverage     5 of 5 items passed, 241 s
    PASS  parasitics   3 of 3 items passed, 269 s
    OPEN  electrical   13 of 25 items passed, 273 s
    OPEN  slack        70 of 72 items passed, 276 s
    PASS  corners      17 of 17 items passed, 278 s
    PASS  power        4 of 4 items passed, 298 s
    PASS  macros       15 of 15 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 400 s
    OPEN  lvs          6 of 7 items passed, 505 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  rtl          7 of 7 items passed, 652 s
    OPEN  routing      4 of 9 items passed, 887 s
    PASS  exceptions   3 of 3 items passed, 1013 s
    PASS  clocks       26 of 26 items passed, 1014 s
    PASS  constrained  33 of 33 items passed, 1014 s
    PASS  sdc          43 of 43 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bse_top (not signed off): 24 passed; open: routing, lvs, slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Every failed item is on the pending list, so the verdict is SIGNOFF OPEN, the top's first;
``record`` compared the run's figures with ``runs/signoff.csv`` and passed.
