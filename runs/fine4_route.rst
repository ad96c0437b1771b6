.. ===========================================================================
.. fine4_route.rst : partition at FINE_MULTS = 4 to GDS
.. ===========================================================================

==============================================
Run: partition at FINE_MULTS = 4 to GDS
==============================================

The placed partition of run ``fine4_place`` (side 149.85 um, RTL f081890 with the working copies of
18:50, committed in 6b321a5) was taken through the clock tree, global and detailed routing, fill
and GDS with ``make panel-final`` at 8 routing threads. The only change from the routed trial on
the 8-multiply netlist (``panel_route``) was the hold margin. That trial missed hold at FF by
3.7 ps at sign-off (``fin_take`` into ``u_coarse``), because extraction after routing took
13.7 ps from the 10 ps that the repair had left, so the repair now keeps 15 ps in hand.

The figures are given below. Slack is func from the final database with the flow's own
extraction (``6_final.spef``), each corner in its own session.

=================================  ==============  ==============
Figure                             Trial at 8      This run at 4
=================================  ==============  ==============
Worst setup slack, SS              +1.1 ps         +13.2 ps
Worst hold slack, FF               +0.8 ps         +8.3 ps
Hold buffers inserted              2,720           3,774
Global-route overflow              0               0
Detailed-route violations          0               0
Wire length                        258,938 um      228,788 um
Standard-cell area                 5,199 um2       4,339 um2
Utilization, final                 (not measured)  54.1%
=================================  ==============  ==============

The final utilization of 54.1% (cells 4,429 um2 with taps, SRAMs 7,022 um2, core 21,179 um2) meets
the 54% of the plan, so the side derived from the placed area with 10% left for growth holds
(finding R15). The busiest routing layers at global route are M3 (29.0%) and M2 (27.1%). The
worst setup path at SS runs from the BIST engine's write-data register into ``u_weight``, whose
setup time of the SRAM model is 50 ps.

The hold buffers are 3,774 cells, many of them at SRAM inputs whose clocks arrive later than
those of the registers that feed them. Their share of cell area is not yet measured by a script of
the project's own. The whole sign-off timing and layout groups of this database are recorded in
``signoff_panel4.rst`` when they have run.
