.. ===========================================================================
.. signoff_panel4.rst : timing and layout groups on the routed partition
.. ===========================================================================

==================================================
Run: sign-off timing and layout of the partition
==================================================

``signoff run signoff/bse_panel.toml --only timing,layout -j 8`` was run on the routed database of
run ``fine4_route`` (RTL f081890 with the working copies of 18:50, committed in 6b321a5). The
command extracted its own parasitics and timed every mode at SS, TT and FF, each in its own
session. The tool's lines::

    PASS  exceptions   3 of 3 items passed, 344 s
    PASS  constrained  33 of 33 items passed, 344 s
    PASS  sdc          42 of 42 items passed, 345 s
    FAIL  slack        72 of 73 items passed, 97 s
            fail pending/*: nothing fails under the pending row bse_panel:slack: remove the row

Every other failing item of the run was of that kind: a row of ``signoff/pending`` under which
nothing failed (antenna, placement, grid, macros, parasitics, electrical, slack, corners, power,
routing, ir, clocks). Those rows have been removed. The main figures are given below.

=================================  ===================  ==================
Figure                             Value                Limit
=================================  ===================  ==================
Setup slack, worst mode, SS        +13.2 ps (func)      0
Setup slack, shift and capture     +25.2 ps (SS)        0
Hold slack, every mode, FF         +5.4 ps              0
Clock skew                         45.8 ps
Clock latency                      292 ps
Port skew                          30.0 ps
Utilization                        54.07%               54% (plan)
Power, workload                    19.89 mW
Of which SRAMs                     15.64 mW
Static IR drop                     0.659% (4.6 mV)      0.7%
=================================  ===================  ==================

The tool notes that paths touching ``fakeram_256x128`` rest on a typical-only timing view and that
the SRAM power is Liberty's, so the slack at the SRAM pins, the power and the IR drop are
estimates. The IR drop is at the workload power, against the partition's share of the 3% limit
at 1.25 times that power (0.7%). The SRAM power is the macro's Liberty figure, not the
specification's 4 mW per macro. Not run in this run: the function, logic and deck groups
(gate simulation, equivalence, crossings, DRC, LVS).

A second run, ``signoff run signoff/bse_panel.toml --only structure,crossings,gatesim,drc,lvs``,
on the same database found nothing beyond rows of ``signoff/pending`` under which nothing failed,
which have been removed. Gate simulation passed every bench run on the synthesized and the final
netlist from random and all-ones starts. The tool notes that the DRC deck ran on 45 of the die's
225 windows, that 18,201 markers lie in 15 rules that stock blocks break too and are not judged,
that the SRAM is a black box taken as its LEF pins in DRC and LVS, and that ASAP7 has no LVS deck,
so the metal was traced to the cells' pins and no device was extracted. A third run,
``--only equiv,rtl,size``, passed too. Both comparisons hold ``scan_en`` and ``test_mode`` at 0
and leave the scan outputs out, and in ``rtl`` 53 of 8,940 compare points (carry-save bits of the
coarse powers) rest on 20,000 random cycles rather than a proof.
