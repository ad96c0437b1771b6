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
side that faces the spine. The top after its clock tree (run `top_cts`, partitions drawn as their
abstracts, the strip with the top's SRAMs to the east) is in
[runs/bse_top_cts.png](runs/bse_top_cts.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed, 6 not applicable) at commit 0f61065, on the routed database of run
`fine4_route` and the RTL as frozen below. The top, and so the design, is not signed off. Its
second pass (flow commit 1bfaf1f, run record [top_route](runs/top_route.rst)) puts every crossing
of a partition on a straight track and routes globally with CUGR: M7 over the partitions is left
without overflow, and the detailed router went from 11,536 violations after its first round to
113 after round 34, where it was still running at the end of this session. Its fill, GDS, the
timing ECO on the routed database (`top-eco`) and the whole sign-off run are the open work. Every
open item is listed in [signoff/pending](signoff/pending) with its figure.

`FINE_MULTS` is 4, the size nearer the partition's 24,000-cell estimate at the first count
([runs/first_synthesis.rst](runs/first_synthesis.rst)).

### RTL freeze and outline

The RTL is frozen at commit 0f61065 (`rtl/` as of that commit). The last change made the result
stream take `m_axis_tready` only at a select register ([runs/top_cts.rst](runs/top_cts.rst)).
The outline is 398.52 um by 332.10 um (132,348 um2, 1.2:1) with the partition side P = 149.85 um,
an 11.88 um channel and an 11.988 um spine. The partition reads 54.07% routed, with its clock
tree and repair. The top's own area, the core less the four partitions, is 40,955 um2, and its
own cells, taps and SRAMs fill 21.6% of it after the clock tree against the specification's 52%
(doc/plan.rst, section 9.2, and review finding R17).

### Targets and measured figures

Each figure names its run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last ingest beat to last result beat | 2,400 cycles at `FINE_MULTS` = 4 (1,400 at 8) | 2,347 cycles | bench `test=workload`, 0f61065 |
| Ingest stall cycles, back-to-back workload | 0 at 8, throttled at 4 | 4,888 | bench `test=workload`, 0f61065 |
| Bench runs on RTL | all pass, under 40 s | 12 of 12, 26 s | `rtlfix_cov`, 0f61065 |
| Coverage, lines and branches | 90% | 100% and 100% (tail entry of the pass queue excluded, with its reason) | `rtlfix_cov`, 0f61065 |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `rtlfix_cov`, 0f61065 |
| Mutants, partition | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | whole partition run, 0f61065 |
| Partition, every mode, SS setup and FF hold (extracted) | 0 | +13.2 ps and +5.4 ps | whole partition run, 0f61065 |
| Partition static IR at workload power | 0.7% | 0.659% | whole partition run, 0f61065 |
| Partition utilization | 54% | 54.07% | whole partition run, 0f61065 |
| Partition power, sustained workload | none | 19.89 mW | whole partition run, 0f61065 |
| Partition SLVT share | 25% of cells | 0.23% | `check-slvt_share`, fcfeed8 |
| Partition hold buffers | under 8% of cell area | 6.80% | `check-hold_buffer_share`, fcfeed8 |
| Partition full-toggle shift IR | 0.7% | 0.25% (VDD), 0.24% (VSS) | `check-shift_ir`, fcfeed8 |
| Four-state reset, both resets and each alone | no unknown control output | none | `check-four_state_reset`, 0f61065 |
| Top, func, clock tree stage | setup 0 at SS, hold 0 | -94.0 ps SS setup, +27.1 ps SS and +8.4 ps FF hold | `top_cts`, fcfeed8 |
| Top own-area utilization | 52% | 21.6% after the clock tree (no floorplan can reach it) | `check-top_own_utilization` on `4_cts.odb`, fcfeed8 |
| Top SLVT share | 25% of cells | 0.51% after the clock tree | `check-slvt_share` on `4_cts.odb`, fcfeed8 |
| Outline and channels | 1.2:1, channels 12 um at most | 1.2000, channel 11.91 um, spine 11.988 um | `check-top_own_utilization` on `4_cts.odb`, fcfeed8 |
| Top, func, global route (no repair) | setup 0 at SS, hold 0 | -537.7 ps SS setup, -46.9 ps FF hold, overflow 8,715 | `top_route` first pass, 86cd3f6 |
| Top, func, clock tree stage, second pass | setup 0 at SS, hold 0 | -86.6 ps SS setup, -130.9 ps SS and -128.4 ps FF hold (AXI4-Lite crossings, left to the ECO) | `top_route` second pass, 1bfaf1f |
| Top, func, CUGR global route, second pass | setup 0 at SS, hold 0 | -146.1 ps SS setup, -133.5 ps FF hold, 2,947 tracks over, none on M7 | `top_route` second pass, 1bfaf1f |
| Top detailed routing, second pass | 0 violations | 113 after round 34, still running | `top_route` second pass, 1bfaf1f |
| Top routing, every mode at SS and FF, IR 1.7%, DRC, LVS | met | not run | |
| Flat timing, shift-phase spacing, scan shift and BIST gate simulation on the final netlists | met | not run on the final top | |

Figures at placement and at the tree stage use placement parasitics. The SRAM models have a typical
view only, which the constraints derate by 10%, and SRAM power comes from their Liberty
(3.1 mW per 256x128 at the workload, against the specification's 4 mW when accessed every cycle).

### IR drop and the 1.25 factor

The specification allows 3% of 0.7 V at 1.25 times the workload power. Static drop is linear in
the current, so the limit at the workload power is 3% / 1.25 = 2.4%, split 1.7% for the top and
0.7% for a partition, as the limit files state. Sign-off measures the drop at the workload power
against those figures. The own shift check solves the grid at 1.25 times the full-toggle shift
power and compares with the same 1.7% and 0.7%, so it carries the factor twice and errs on the
safe side.

### Closed

- Specification, reference model, full RTL of both levels and the testbench, with the partition
  tested where it stands (`dut.u_panel0` to `u_panel3`), coverage and mutants in CI.
- Constraints for `func`, `bist`, `shift` and `capture` at both levels.
- The partition: whole sign-off run passed, views written from its routed database one corner a
  session, without a driving cell on the clock.
- Own checks written and each seen failing on a spoiled input: four-state reset, SLVT and
  hold-buffer shares, utilization, outline and channels, full-toggle shift IR, flat timing,
  shift-phase spacing, scan shift through 40 chains and BIST of 23 SRAMs on gate netlists.

### Open

- The top's detailed routing: 113 violations after round 34 of the second pass (86 spacing and
  12 rect-only on M7, the rest on M5 and M6), still running at the end of the session. Then fill,
  GDS, the timing ECO on the routed database one corner a session (func at CUGR parasitics: SS
  setup -146.1 ps from `s_axis_tlast`, hold -132.7 ps SS and -133.5 ps FF on the AXI4-Lite
  crossings, which the flow leaves to the ECO) and the whole sign-off run in every mode.
- The top's clock tree is an H-tree whose branch buffers land in the spine and channel, up to
  180 um from their leaves; repair put 6,686 hold buffers on it, mostly on scan links, which may
  exceed the 8% hold-buffer share at the top (not yet measured on a final database).
- The own checks on the final top: they need its final database, netlist and SPEF, and each fails
  while they are missing. On the placed top the BIST gate simulation passed and the scan shift
  simulation found the top's chains on the partitions' ports, which the flow now fixes
  (`SCAN_PORT_OFFSET`).
- The top's own-area utilization (R17), which no floorplan with a 1.2:1 outline and 54% partitions
  can reach.
- The latency limit of the specification's locked file (1,400 cycles) is the figure for 8
  multiplies. At the built value of 4 the specification allows 2,400, so the item stands in
  `signoff/pending` with that reason.
- Mutant survivors that no test can reach at `FINE_MULTS` = 4: the pass queue's tail entry and
  the bank write-follow interlock, both used only at 8. Two more change no output: an SRAM bank's
  `ce` stuck at 1 while idle and the sector BIST engine's `done` stuck at 1, which the slower
  partition engines hide.
- `make signoff` from a clean checkout has not been run end to end.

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
lock,design,bench,coverage,mutants` on each level, the four-state reset check (and the check seen
failing on a spoiled copy), the partition's flow through placement with its floorplan check (and
that check seen failing), and `signoff run --early` on the placed partition and on the top's
synthesized netlist. From a clean clone with an empty `HOME` it took 17 minutes 16 seconds on 15
cores, beside a running flow (commit 86cd3f6).

## Building

    make panel-place          # partition through placement (flow.mk)
    make panel-final          # clock tree, routing, fill and GDS
    make panel-views          # LEF and Liberty views from the routed partition, one corner a session
    make top-place            # top through placement, on those views
    make top-final            # top clock tree, routing, fill and GDS
    make top-bumps            # signoff/bse_top.bumps.toml from the top's grid
    make panel-count          # cell count of the partition at both sizes
    make own-checks           # the own checks in checks/, each on the final databases
    make own-checks-bad       # each own check on its spoiled input, which must fail
    make signoff              # both levels from their sources, whole sign-off runs, own checks

Every flow stage saves its database and runs again only when the content of its inputs has
changed (`flow/stage.sh`). Detailed routing is pinned to 8 threads and the other stages to 4, so
runs repeat.

## Own checks

Sign-off does not measure these targets, so short scripts in `checks/` do, each with its spoiled
input:

| Check | Target | Reads |
|---|---|---|
| `four_state_reset` | no unknown control output after each reset (Icarus) | RTL |
| `scan_shift` | a pattern through all 40 chains | final netlists |
| `bist_gate` | BIST passing on all 23 SRAMs, and failing on a faulty SRAM model | final netlists |
| `flat_timing` | every mode at SS and FF across the hierarchy | sign-off's final netlists and SPEF |
| `shift_phase_spacing` | phase edges at least 0.8 ns apart at every flop, SS and FF | same |
| `slvt_share` | at most 25% of cells per level | final databases |
| `hold_buffer_share` | under 8% of cell area per level | final databases |
| `top_own_utilization` | partition 54%, top own area 52%, outline 1.2:1, channels 12 um | final databases |
| `shift_ir` | full-toggle shift IR at 1.7% (top) and 0.7% (partition) | final databases and SPEF |
