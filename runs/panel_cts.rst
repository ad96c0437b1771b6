.. ===========================================================================
.. panel_cts.rst : clock tree of bse_panel and its SRAM clock pins
.. ===========================================================================

==================================
Run: clock tree of the partition
==================================

The clock tree of ``bse_panel`` was built by ``make panel-cts`` from the placed database
(``3_place.odb``, 39,915 cells, SS setup met with ideal clocks). The RTL is that of the database
named in ``runs.rst`` (f1386cb with the uncommitted ``bse_coarse_power.v``). The tree is driven
from the ``clk`` pin at the middle of the east (spine) edge, and the constraints are read again
on the built tree before setup repair at SS and hold repair at FF with a 10 ps margin.

1 Cause and fix
===============

The five SRAM clock pins are taken off the ``clk`` net before the tree is built
(``flow/sram_clock_detach.tcl``), so that the tree builder gives them no macro tree of their own.
After the tree is built each pin gets its own buffer, a copy of the nearest leaf buffer, placed at
the pin (``flow/post_cts.tcl``).

In the first run the nearest leaf was taken from any tree. Bank 0 and bank 1 were hung on the
gated ``u_ingest/beat_clk`` and bank 2 and bank 3 likewise, which would have stopped the SRAMs
whenever the ingest gate was closed. The log showed it:

.. code-block:: text

   [INFO FLW-0973] u_bank0/u_mem/clk on clkbuf_sram_u_bank0_u_mem (BUFx24_ASAP7_75t_L), fed like clkbuf_leaf_18_u_ingest\/beat_clk 50.3 um away

The SRAMs were also clocked late (377 ps at SS against a register mean of about 330 ps), so the
read path into ``u_bist/fail`` missed setup by 21.7 ps and 3,024 hold buffers were added. The
run was discarded.

In the second run a leaf counts only if its tree reaches the net from which the pin was taken
(``clk``), and the SRAM buffer is fed two stages above that leaf (``SRAM_CLOCK_LEVELS`` = 3).
The SRAMs are then clocked 40 to 65 ps ahead of the registers at SS. The register to SRAM paths
are short, while the SRAM read paths gain the same time, and the hold delay needed at the SRAM
inputs falls by as much. ``make check-sram-clock`` follows every SRAM clock pin to the ``clk``
port through buffers only. It fails, as it must, on a copy with bank 0 moved onto the ingest gate
(``make check-sram-clock-bad``).

.. code-block:: text

   [INFO FLW-0973] u_bank3/u_mem/clk on clkbuf_sram_u_bank3_u_mem (BUFx24_ASAP7_75t_L) from clk_regs, 3 levels above clkbuf_4_0_0_clk_regs 21.6 um away
   [INFO FLW-0974] before repair: setup WNS -16.2 ps, hold WNS -55.8 ps
   [INFO RSZ-0032] Inserted 2720 hold buffers.

2 Results
=========

The two runs are compared below, each corner in a session of its own with placement parasitics
(``reports/4_cts_func_CORNER.rpt``).

=============================  ===========  ===========
Figure                         Run 1        Run 2
=============================  ===========  ===========
SS worst setup slack, ps       -21.7        +16.6
SS setup TNS, ps               -21.7        0.0
SS worst hold slack, ps        n/a          +26.8
FF worst hold slack, ps        +10.0        +10.0
FF worst setup slack, ps       n/a          +219.3
Hold buffers                   3,024        2,720
Cells                          40,089       39,786
Cell area, um2                 5,214        5,192
=============================  ===========  ===========

The clock latency of the second run is given below as the midpoint of the early and late
arrival at each register clock pin (5% derates), grouped by the clock gate above it.

=====================================  ========  =============  =============
Branch                                 Pins      SS, ps         FF, ps
=====================================  ========  =============  =============
``clk``, ungated registers             123       332 to 355     198 to 218
SRAM clock pins                        5         273 to 299     159 to 184
``u_ingest`` beat gate                 265       306 to 334     181 to 209
``u_fine`` MAC gate                    1,064     333 to 346     201 to 211
``u_coarse`` pipeline gate             480       342 to 352     204 to 213
``u_coarse`` group gates (8)           896       326 to 353     192 to 211
``u_weight_gate``                      128       330 to 335     197 to 202
=====================================  ========  =============  =============

Register latency thus spans 306 to 355 ps at SS (49 ps) and 181 to 218 ps at FF. The tree is
built of BUFx24 only (one characterized type), with 14 delay buffers that hold the ungated
registers level with the gated branches. ``report_clock_skew`` gives 234 ps of setup skew at SS,
which is the clock-gating check of ``u_fine/u_mac_gate`` (clock pin at 152 ps), not a register
pair.

3 Not checked
=============

The netlist after the SRAM clock edits was not compared with the synthesis netlist by an
equivalence check. Only the clock connectivity was checked. Clock power of the all-BUFx24 tree
and clock slew at TT against the 60 ps limit were not examined at this stage.
