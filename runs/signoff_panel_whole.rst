.. ===========================================================================
.. signoff_panel_whole.rst : whole sign-off run of the partition
.. ===========================================================================

====================================
Run: whole sign-off of the partition
====================================

``signoff run signoff/bse_panel.toml --record -j 12`` was run on the routed database of run
``fine4_route`` with the RTL of commit 6b321a5 (the later commits change only documents, flow
settings after placement and one line of alignment). The tool's verdict::

    SIGNOFF FAIL bse_panel (not signed off): 27 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bse_panel:record: remove the row

Every check passed: function (design, bench, coverage, mutants, gate simulation), logic (size,
structure, equivalence, rtl, crossings), timing in every mode at SS, TT and FF, layout (placement,
macros, grid, routing, power, IR) and decks (DRC, LVS). The one failure was the pending row for
the figure record, which that run wrote. The row was removed and the run repeated without
``--record``; its verdict is entered below.

The notes that the tool attached are repeated here because they limit what the pass means: the
SRAM's timing view is typical only and its power is Liberty's, so slack at its pins, power and IR
are estimates; DRC ran on 45 of 225 windows, with 18,201 markers in 15 rules that stock blocks
break too; LVS traced metal to cell pins, since the kit has no LVS deck; ``rtl`` rests on random
cycles for 53 of 8,940 points; scan was compared only in functional mode.

The repeat at commit 729b186 gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Rebuilt partition, RTL be77441
------------------------------

The build folder was lost with its machine, and ``make -f flow.mk panel-views`` rebuilt the
partition from the committed files (synthesis to GDS and the three views, 70 minutes). The whole
run was repeated on that build at commit 55223d0, whose partition files equal those of RTL freeze
be77441, so that the top's ``levels`` check reads a partition report made after the change to
``rtl/bse_rank.v``: ``signoff run signoff/bse_panel.toml -j 6`` (27 minutes, beside the top's
placement). The tool's verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure lies within the recorded ones (``record`` passed without recording): 33,978 placed
cells, 4,339.3 um2 of cell area, 228,788 um of wire, no router or DRC violation, 19.89 mW,
0.659% static drop, setup slack +13.2 ps at SS and hold +5.4 ps at FF in ``func``. The notes are
those listed above.

Twelfth pass, a new machine
---------------------------

The machine was new and the build folder empty. ``make -f flow.mk panel-views`` rebuilt the
partition and its three views from the committed files (04:15 to 04:45, RTL of be77441 for the
partition), and ``signoff run signoff/bse_panel.toml -j 4`` at commit dc7fb3e (beside the top's
placement) gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bse_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal the recorded ones: 33,978 placed cells, 4,339.3 um2, 228,788 um of wire, no
router or DRC violation, 19.89 mW, 0.659% static drop, setup +13.2 ps at SS and hold +5.4 ps at
FF in ``func``, port skew 30.0 ps.
