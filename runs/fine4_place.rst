.. ===========================================================================
.. fine4_place.rst : both levels placed at FINE_MULTS = 4
.. ===========================================================================

=================================================
Run: both levels placed at FINE_MULTS = 4
=================================================

After the first count set ``FINE_MULTS`` to 4, the partition was taken through synthesis,
floorplan, scan swap, placement and stitching twice: first at the old side of 145.8 um, which
placed at 55.1%, then at the side derived from that placement (149.85 um, see
``flow/bse_panel/config.mk``). Views of the placed partition (placement estimates, no clock tree)
were written one corner a session, and the top was synthesized, floorplanned at 398.844 um by
332.37 um and placed against them. RTL: commit f081890 with the working copies of 18:50, later
committed in 6b321a5.

The figures are given below. Slack is func at SS with 5% OCV and 27 ps setup uncertainty, ideal
clocks, placement parasitics. Hold is at SS before the clock tree and is not meaningful yet.

===========================  ==============  ==============
Figure                       bse_panel       bse_top
===========================  ==============  ==============
Logic cells (synthesis)      24,679          33,601
Buffers and ties             1,229           3,081
Placed cells                 32,592          36,719
Utilization                  52.1%           about 12% own
Worst setup slack            +3.2 ps         -38.6 ps
Setup TNS                    0.0 ps          -328.8 ps
Scan chains                  8 x 336-337     8
===========================  ==============  ==============

The partition's worst path runs from the read data of ``u_bank0`` (240 ps after the 10% SRAM
derate) into the 128-bit compare of its BIST engine. The floorplan check passes every rule.

The top's worst paths all start at ``m_axis_tready``, which arrives 450 ps into the cycle at the
north edge and crosses the strip to the results buffer, where it selects the next beat in front of
the ``m_axis_tdata`` registers::

    450.0  456.0 v m_axis_tready (in)
    155.5  637.9 v u_core/u_fine/u_results/place12618/Y (BUFx24_ASAP7_75t_SL)
     74.1  821.1 v clone13947/Y (BUFx4_ASAP7_75t_R)
     43.7  891.2 v u_core/u_fine/u_results/_2085_/Y (OR3x2_ASAP7_75t_L)
    -38.6         slack (VIOLATED)

The top is within the -45 ps target. The fix at the cause is an output stage in which
``m_axis_tready`` only enables the beat register (a two-entry skid buffer), so that the port
budget no longer meets the beat selection. It is not made yet.

The top's own logic is 33,601 cells against the estimate of 14,000, within the specification's
ceiling of 28,000 with the 1.5 allowance for synthesis. Its largest parts are the fine pass
(about 11,400 cells), the two downlink stages (1,026 registers) and the ingest register and
broadcast. Not checked in this run: hold, the clock tree, routing and any mode other than func.
