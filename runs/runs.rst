.. ===========================================================================
.. runs.rst : table of flow runs that decided something
.. ===========================================================================

==========
Flow runs
==========

Each run below is described in its own record in this folder. The table gives the last stage
reached, slack at that stage (setup at SS, hold at FF, in ps, one corner a session), global-route
overflow, the router's violation count and the standard-cell area without SRAMs and taps. The
hold figure of a routed run is sign-off's, the others are the flow's.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 9 9 9 9 8 11

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
   * - ``panel_cts`` 1
     - f1386cb +
     - CTS
     - -21.7
     - -21.7
     - +10.0
     - n/a
     - n/a
     - 5,214
   * - ``panel_cts`` 2
     - f1386cb +
     - CTS
     - 0.0
     - 0.0
     - +10.0
     - n/a
     - n/a
     - 5,192
   * - ``panel_route`` 1
     - f1386cb +
     - global route
     - 0.0
     - 0.0
     - +10.0
     - 0
     - n/a
     - 5,199
   * - ``panel_route`` 2
     - f1386cb +
     - final, views
     - 0.0
     - 0.0
     - -3.7
     - 0
     - 0
     - 5,199
   * - ``fine4_place`` panel
     - f081890 +
     - placement
     - 0.0
     - 0.0
     - +8.5
     - n/a
     - n/a
     - 4,002
   * - ``fine4_place`` top
     - f081890 +
     - placement
     - -38.6
     - -328.8
     - +15.8
     - n/a
     - n/a
     - n/a
   * - ``fine4_route`` panel
     - f081890 +
     - final, GDS
     - 0.0
     - 0.0
     - +8.3
     - 0
     - 0
     - 4,339
   * - ``top_cts`` 1
     - ed9cad9
     - CTS, gates on leaves
     - -89.9
     - -4,276.6
     - -154.3
     - n/a
     - n/a
     - 6,476
   * - ``top_cts`` 2
     - 0f61065
     - CTS, gates lifted
     - -94.0
     - -1,316.8
     - +8.4
     - n/a
     - n/a
     - 6,393
   * - ``top_route``
     - 0f61065
     - global route
     - -537.7
     - -47,367
     - -46.9
     - 8,715
     - n/a
     - 6,393
   * - ``top_route`` 2
     - 0f61065
     - detailed route, round 35 (stopped)
     - -146.1
     - n/a
     - -133.5
     - 2,947
     - 113
     - n/a
   * - ``top_route`` 3
     - 0f61065
     - final, GDS (no ECO)
     - -128.6
     - -128.6
     - -110.0
     - 640
     - 11
     - 6,265
   * - ``top_route`` 4
     - be77441
     - final, GDS (no ECO)
     - -163.2
     - -12,770
     - -138.6
     - 481
     - 13
     - 6,139
   * - ``top_route`` 5
     - be77441
     - global route
     - -435.4
     - -41,755
     - -43.9
     - 445
     - n/a
     - 6,308
   * - ``top_route`` 6
     - be77441
     - global route
     - -102.6
     - -392.9
     - -9.4
     - 561
     - n/a
     - 6,251
   * - ``top_route`` 6 final
     - be77441
     - sign-off, no ECO
     - -102.6
     - -102.6
     - -21.2
     - 561
     - 10
     - 6,251
   * - ``top_route`` 8
     - be77441
     - global route
     - -179.5
     - -804.6
     - +1.4
     - 542
     - n/a
     - 6,581
   * - ``top_route`` 8 final
     - be77441
     - sign-off, no ECO
     - -5.5
     - -5.5
     - -21.8
     - 542
     - 28
     - 6,581
   * - ``top_route`` 9
     - be77441
     - global route
     - -17.8
     - -135.8
     - -9.3
     - 909
     - n/a
     - 6,703
   * - ``top_route`` 9 final
     - be77441
     - sign-off, no ECO
     - -37.9
     - -52.2
     - -9.5
     - 909
     - 21
     - 6,703
   * - ``top_route`` 10
     - be77441
     - global route
     - -78.1
     - -283.4
     - -12.4
     - 548
     - n/a
     - 6,657
   * - ``top_route`` 10, guard
     - be77441
     - global route
     - -21.8
     - -60.4
     - -13.2
     - 622
     - n/a
     - 6,655
   * - ``top_route`` 10 final
     - be77441
     - sign-off, no ECO
     - -58.6
     - -113.6
     - -11.8
     - 548
     - 32
     - 6,656
   * - ``top_route`` 11
     - be77441
     - global route
     - -105.0
     - -1,755.2
     - +11.3
     - 638
     - n/a
     - 6,679
   * - ``top_route`` 11 final
     - be77441
     - sign-off, no ECO
     - -85.2
     - -960.1
     - +7.6
     - 638
     - 31
     - 6,679
   * - ``top_route`` 11, order
     - be77441
     - global route
     - -109.5
     - -1,379.6
     - +12.0
     - 519
     - n/a
     - 6,647
   * - ``top_route`` 11, guard
     - be77441
     - global route
     - -123.7
     - -1,226.7
     - +12.0
     - 585
     - n/a
     - 6,650
   * - ``top_route`` 12
     - 59395c3
     - global route
     - -148.7
     - -798.9
     - +12.2
     - 578
     - n/a
     - 6,606
   * - ``top_route`` 12 final
     - 59395c3
     - sign-off, no ECO
     - -22.9
     - -69.4
     - -3.2
     - 578
     - 23
     - 6,606
   * - ``top_eco`` 2
     - 59395c3
     - sign-off, after ECO
     - -14.3
     - -47.0
     - +5.9
     - n/a
     - 23
     - 6,612
   * - ``top_eco2``
     - 59395c3
     - sign-off, after ECO2
     - -14.1
     - -45.7
     - +5.9
     - n/a
     - 23
     - 6,613

RTL ``f1386cb +`` is the partition database synthesized at 16:42, before the partition RTL was
first committed (55b5598, unchanged up to f1386cb). It holds the uncommitted ``bse_coarse_power.v``
of the working tree. ``bse_fine_mac.v`` has changed since (17:03 commit, 17:24 working copy), and
those changes are not in it.

RTL ``f081890 +`` is the first commit at ``FINE_MULTS`` = 4 with the working copies of
``bse_coarse_power.v``, ``bse_dft4x4.v`` and ``bse_ingest.v`` as of 18:50, which were committed in
6b321a5. The top row is timed from views of that placed partition (placement estimates, no clock
tree), so its slack leaves out paths inside the partitions.

``top_route`` 2 gives the global-route slack (CUGR parasitics). ``top_route`` 3 gives sign-off's
func slack on the final database (whole top run, ``signoff_top_whole.rst``), its overflow at
global route, the router's count after twenty rounds and the flow's final cell area.
``top_route`` 4 gives the same for the fourth pass (eight rounds of detailed routing).
``top_route`` 5 is the fifth pass (flow 32aca62) at global route, with CUGR's parasitics and the
cell area of the tree stage's report. ``top_route`` 6 is the sixth pass (flow ca983bf) read the same way;
``top_route`` 6 final gives its sign-off func slack on the final database (``signoff_top_whole.rst``), the
router's count after eight rounds and the top's own cell area from ``check-top_own_utilization``.
``top_route`` 8 is the eighth pass (flow 102f755), rebuilt on a new machine, with the clock
balance and the repair sessions before routing: at global route with CUGR's parasitics and the
tree stage's cell area, and final with sign-off's func slack at SS and FF hold, the router's count
after six rounds and the flow's final cell area. ``top_route`` 9 is the ninth pass (flow c00a8ca:
feed buffers ahead of the lifted clock gates, the balance in one-stage sessions, a last slew
session), at global route read as ``top_route`` 8 was; ``top_route`` 9 final gives sign-off's worst
setup at SS (an output budget) and its sum over the two endpoints that miss (-14.3 and -37.9 ps),
sign-off's func FF hold, the router's count after six rounds and the flow's final cell area.
``top_route`` 10 is the tenth pass, ``make signoff`` of commit 7bace9c in a fresh clone (detour
sessions, setup-only tree repair, HB hold cells, margins), at global route read as ``top_route`` 9
was; ``top_route`` 10, guard is the same run's database before its second detour session, with
that session run again at commit 54417fc and globally routed in the main build (not routed
further); ``top_route`` 10 final gives sign-off's func SS setup and its sum over the 4 endpoints
that miss, sign-off's func FF hold, the router's count after six rounds and sign-off's cell area.
``top_route`` 11 is the eleventh pass, ``make signoff`` at commits 5d300d5 and 7488bc2 in a fresh
clone (last hold sessions on a global route of the tree stage's result), at global route read as
``top_route`` 10 was, with the stage report's constraints read before its parasitics (flow
7488bc2). ``top_route`` 11 final gives sign-off's func SS setup and its sum over the 34 endpoints that
miss, sign-off's func FF hold, the router's count after six rounds and sign-off's cell area.
``top_route`` 11, order is the tree stage and global route of flow aa045aa (constraints read after
the parasitics in the sessions and the report) from the same placement, in a scratch clone. ``top_route`` 11, guard is flow 05977f9 (the same with guard sessions at 120 ps) read the same
way.
``top_route`` 12 is the twelfth pass, the top's reset repairs (RTL 59395c3) built at commit
dc7fb3e from an empty build folder on a new machine (flow aa045aa, guard off), at global route
read as ``top_route`` 11, order was; ``top_route`` 12 final gives sign-off's func SS setup and
its sum over the 8 endpoints that miss, sign-off's func FF hold, the router's count after six
rounds and sign-off's cell area.
``top_eco`` 2 is the timing ECO on the twelfth pass's routed database (eco/, commit eeed40c):
sign-off's func SS setup and its sum over the 6 endpoints that miss, sign-off's func FF hold
(+2.0 ps in capture at FF, the least of all modes), sign-off's router count and cell area. Its
first run routed six repeater nets not at all and is not in the table (runs/top_eco.rst).
``top_eco2`` is the ECO's second round on the first round's result (eco/bse_top_eco2.mk, commit
a002a28): seven buffers of the ``test_mode`` tree and the ``scan_out`` paths resized, read as
``top_eco`` 2 was (runs/top_eco2.rst). Its two earlier runs stopped before routing and are not in
the table.
