# Tarwhine-BSE

Tarwhine-BSE is the beam search engine of a 64-antenna massive-MIMO radio unit. For each sounding
snapshot it forms 16 coarse sectors on each 4x4 panel of the 8x8 array, picks the four strongest
sectors with their best subband, evaluates 32 fine beams over all 64 antennas and reports the best
eight on a 64-bit AXI4-Stream, with a history of the last 64 snapshots behind a 32-bit AXI4-Lite
slave. It is built in ASAP7 at 1,105.92 MHz as one top level, `bse_top`, holding four instances of
one hardened partition, `bse_panel`, with 23 SRAMs.

![Placed partition](runs/bse_panel_place.png)

The picture shows `bse_panel` after placement (run `fine4_place`): the five 256x128 SRAMs stand as
two facing pairs and a single against the south edge, and the logic fills the north band and the
side that faces the spine. The placed top is in [runs/bse_top_place.png](runs/bse_top_place.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed) at commit 729b186 on the routed database of run `fine4_route`
([runs/signoff_panel_whole.rst](runs/signoff_panel_whole.rst)). The top, and so the design, is not
signed off. The RTL, the reference model and the testbench are complete at full
size, both levels are placed on their designed floorplans, and the partition is routed to GDS with its
sign-off timing and layout groups met in every mode at SS, TT and FF
([runs/signoff_panel4.rst](runs/signoff_panel4.rst)). No level has had a whole `signoff run`, and every open item is listed in
[signoff/pending](signoff/pending). `FINE_MULTS` is 4, the size nearer the partition's
24,000-cell estimate at the first count ([runs/first_synthesis.rst](runs/first_synthesis.rst)).

The targets and the measured figures are given below. Each figure names its run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last ingest beat to last result beat | 2,400 cycles at `FINE_MULTS` = 4 (1,400 at 8) | 2,347 cycles | bench `test=workload`, 6b321a5 |
| Ingest stall cycles, back-to-back workload | 0 at 8; throttled at 4 | 4,888 | bench `test=workload`, 6b321a5 |
| Bench runs on RTL | all pass, under 40 s | 12 of 12, 25 s | CI, 6b321a5 |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | CI, 6b321a5 |
| Mutants, partition | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | CI, 6b321a5 |
| Partition placed WNS, func, SS | -45 ps | +3.2 ps | `fine4_place`, f081890 + |
| Top placed WNS, func, SS | -45 ps | -38.6 ps | `fine4_place`, f081890 + |
| Partition setup, every mode, SS (extracted) | 0 | +13.2 ps | `signoff_panel4`, f081890 + |
| Partition hold, every mode, FF (extracted) | 0 | +5.4 ps | `signoff_panel4`, f081890 + |
| Partition static IR at workload power | 0.7% | 0.659% (estimate, Liberty SRAM power) | `signoff_panel4`, f081890 + |
| Partition utilization | 54% final | 54.07% routed | `signoff_panel4` |
| Top own-area utilization | 52% | about 12% (no floorplan can reach it) | `fine4_place` |
| Outline | 1.2:1 | 398.844 x 332.37 um | `flow/bse_top/config.mk` |
| Routing, partition | no violations, no overflow | 0 and 0 | `fine4_route`, f081890 + |
| Top, every mode, routing, IR 1.7% | met | not run | |
| SLVT share, hold-buffer share, shift-phase spacing, scan and BIST gate simulation | met | no own script yet | |

`f081890 +` is commit f081890 with the RTL working copies of 18:50, committed unchanged in
6b321a5. Figures at placement use views and parasitics estimated before the clock tree, and the
SRAM models have a typical view only, so they are estimates.

### Closed

- Specification, reference model, full RTL of both levels and the testbench, with the partition
  tested where it stands (`dut.u_panel0` to `u_panel3`).
- Mutants of both levels in CI above their bars.
- Constraints for `func`, `bist`, `shift` and `capture` at both levels, `signoff run --early` on
  both levels in CI.
- Both levels placed on their designed floorplans, with the floorplan and scan rules of
  `flow/check_floorplan.tcl` met on the partition.
- The partition routed to GDS at 54.07% with the sign-off groups timing and layout met
  (`signoff run --only timing,layout`, run `signoff_panel4`), and gate simulation, structure,
  crossings, DRC and LVS passing on the same database.

### Open

- The partition's views from its routed database, and the top's clock tree, routing, GDS and
  whole sign-off run.
- Whole `signoff run` of each level in every mode at SS and FF, and the own scripts (flat timing,
  shift-phase spacing, scan shift and BIST gate simulation, four-state reset, SLVT and hold-buffer
  shares, shift IR).
- The latency limit of the specification's locked file (1,400 cycles) is the figure for 8
  multiplies. The built value of 4 has 2,400 by the specification, so the item stands in
  `signoff/pending` with that reason.
- The top's `m_axis_tready` path (-38.6 ps at placement), to be fixed with an output skid stage.
- Mutant survivors that the bench does not yet reach: the pass queue's tail entry, the bank
  interlock (never needed at 4 multiplies, because the admission rule keeps a snapshot out of a
  slot until the pass that reads it has ended), `fine_busy`, and the lite divider's hold during a
  core reset.
- Coverage joins CI at RTL freeze.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 platform as
installed.

The mutant check simulates the RTL after Yosys has read it. A part-select write with a variable
base is turned by the reader into a select with a negative offset, which Verilator 5.046
evaluates wrongly, so `rtl/bse_fine_sequencer.v` writes its pick tables with constant bases.

## Test command

    .ci/run

It runs `make ci`: the model's test inputs are regenerated and compared, `signoff run --only
lock,design,bench,mutants` on each level, the partition's flow through placement with its
floorplan check (and the check seen failing on a spoiled copy), `signoff run --early` on the placed
partition and on the top's synthesized netlist. It took 13 minutes on 15 cores.

## Building

    make panel-place          # partition through placement (flow.mk)
    make panel-final          # clock tree, routing, fill and GDS
    make panel-views          # LEF and Liberty views, one corner a session
    make top-place            # top through placement
    make panel-count          # cell count of the partition at both sizes
    make signoff              # whole sign-off runs of both levels
