.. ===========================================================================
.. panel_route.rst : global and detailed route, final database and views
.. ===========================================================================

==============================================
Run: routing, final database and partition views
==============================================

The partition was taken from the clock tree of ``panel_cts`` run 2 through ``make panel-grt``,
``make panel-route``, ``make panel-final`` and ``make panel-views``. The RTL is that of the
database named in ``runs.rst``. Signals are routed on M2 to M6, clocks on M4 to M6, and the
detailed router runs on 8 threads.

1 Global route
==============

Global routing ended without overflow, so no fix for congestion was needed. The usage of each
layer is given below (``5_1_grt.log``).

======  ============  ==========
Layer   Usage         Overflow
======  ============  ==========
M2      27.5%         0
M3      29.8%         0
M4      11.8%         0
M5      9.5%          0
M6      10.1%         0
======  ============  ==========

The repair after global routing inserted 2 buffers for one slew miss and 98 hold buffers.
Setup at SS then had +1.0 ps of slack and hold at FF +10.0 ps, the flow's margin.

2 Detailed route and final database
===================================

The router converged in five iterations (6,997, 750, then 2 and 0 violations) in 18 minutes. The
routed wire is 258,938 um with 345,618 vias, mostly on M2 (65 mm) and M3 (105 mm). The chain
ran twice, because a floorplan edit to ``flow/bse_panel/config.mk`` changed the key of every
stage after placement. The second route gave the same wire length and via count as the first.

Timing of the final database with the flow's own extraction (``reports/6_final_func_CORNER.rpt``)
is compared below with global route.

=============================  ===============  ===============
Figure                         Global route     Final
=============================  ===============  ===============
SS worst setup slack, ps       +1.0             +1.1
SS setup TNS, ps               0.0              0.0
FF worst hold slack, ps        +10.0            +0.8
Router violations              n/a              0
Cells                          39,886           39,886
Cell area, um2                 5,199            5,199
=============================  ===============  ===============

3 Views
=======

The abstract LEF and the three Liberty views were written from ``6_final.odb`` and its SPEF,
one corner in each session, with the clock propagated and no driving cell on the clock. The
clock-to-output of ``crs_valid`` (smallest load) is 394 ps in the slow view, 296 ps in the
typical view and 240 ps in the fast view, so the fast view does not carry slow delays.

4 Sign-off preview
==================

A copy of the first routed database was finished in a scratch folder and read by ``signoff``
(timing and layout, ``build/signoff/panel_timing_early``) while the second route ran. Setup was
met in every mode and corner. Hold missed at FF by 3.7 ps at one endpoint, in every mode:

.. code-block:: text

   fail hold/func/FF: -0.003652 ns (at least 0), fin_take to u_coarse/crs_ready$_SDFFE_PP0P_/D; 1 of 6522 endpoints miss

The input delay of ``fin_take`` counts from ``u_coarse/power_carry[74]`` (172.7 ps at FF), while
``crs_ready`` sits on the ungated register branch at 206.2 ps. The flow's own extraction leaves
0.8 ps on this path, so the flow's 10 ps hold margin was spent by the difference between its
estimates and the final parasitics, and the rest by the difference between the two
extractions. The next run must either raise ``HOLD_SLACK_MARGIN`` to about 15 ps for port
paths or add one hold buffer on ``fin_take`` by an ECO on the routed database.

5 Sign-off of the final database
================================

``signoff run signoff/bse_panel.toml --only timing,layout -j 8 --out build/signoff/panel_timing``
read the final database and gave the same hold miss as the preview. The worst slack of each
mode and corner is given below in ps (``timing/MODE/CORNER``).

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       SS setup    TT setup    FF setup    SS hold     TT hold     FF hold
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +1.1        +199.2      +258.0      +19.6       +6.4        -3.7
bist       +1.1        +199.2      +258.0      +19.6       +6.4        -3.7
shift      +19.1       +66.0       +91.7       +19.6       +6.4        -3.7
capture    +19.1       +66.0       +91.7       +19.6       +6.4        -3.7
=========  ==========  ==========  ==========  ==========  ==========  ==========

Apart from that miss and the workload, every failing item is a row of ``signoff/pending`` under
which nothing fails any more (antenna, placement, grid, macros, parasitics, electrical, corners
routing and clocks), which the run asks to remove. The groups clocks (slew, latency and port
skew), sdc, constrained and exceptions pass otherwise, and the router's checker found no
violation.

6 Not checked
=============

No ECO was run, so the hold miss above stands in the final database. The workload bench fails
on the final netlist (``set 0 rank 0: result 00000034a37b4d23, expected 00000b00a27ac986``),
which leaves power and IR drop open. The netlist comes from RTL older than the bench and the
reference cases in the working tree (``bse_fine_mac.v`` has changed since the synthesis), and
this was not confirmed by simulating the synthesis netlist against the same bench.
