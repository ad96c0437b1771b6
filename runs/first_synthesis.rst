.. ===========================================================================
.. first_synthesis.rst : first cell count and the choice of FINE_MULTS
.. ===========================================================================

=====================================
Run: first count of the partition
=====================================

The partition was synthesized by the flow's own synthesis step (``make panel-count``) once with
``FINE_MULTS`` = 4 and once with 8, from the RTL of commit f1386cb with the working changes of
that hour in ``bse_coarse_power``, ``bse_fine_mac`` and the core. SLVT cells were excluded, as in
the flow. The count is of logic cells without buffers and ties (``flow/count_cells.sh``).

The counts are given below.

=============  ============  ================  ======  ==============
FINE_MULTS     Logic cells   Buffers and ties  SRAMs   Cell area um2
=============  ============  ================  ======  ==============
4              24,464        1,216             5       10,391
8              31,965        1,471             5       11,460
=============  ============  ================  ======  ==============

The estimate is 24,000 cells a partition. At 4 the partition is 464 cells from it and at 8 it is
7,965 cells from it, so ``FINE_MULTS`` is set to 4. The difference between the two builds lies
almost wholly in ``bse_fine_mac`` (eight complex multipliers and their adder tree against four).
The coarse datapath, the DFT and the BIST are the same in both.

At 4 a fine pass takes 2,048 cycles, and the specification accepts a latency of 2,400 cycles. The
specification's limit for the sustained workload is stated as 1,400 cycles, which is the figure
for 8 multiplies. That item is listed in ``signoff/pending`` with this reason.

The top was not counted in this run. Its count at the first top synthesis (37,154 cells with
buffers, of the RTL before this run) is superseded by the figures in ``runs.rst``.
