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
side that faces the spine. The routed top of the third pass (partitions drawn as their abstracts, the
straight M7 crossings over both columns, the strip with the top's SRAMs to the east) is in
[runs/bse_top_final.png](runs/bse_top_final.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed, 6 not applicable) at commit 0f61065, on the routed database of run
`fine4_route` and the RTL as frozen below. The top, and so the design, is not signed off. Its
third pass (flow b0e462c, run records [top_route](runs/top_route.rst) and
[signoff_top_whole](runs/signoff_top_whole.rst)) reached GDS: the downlink pins on the M7 track
grid and the stream data pins spread in the partition's pin order took global routing to 640
tracks of overflow and detailed routing to 11 violations after twenty rounds, all at partition
pins. The first whole sign-off run of the top, on that GDS with no repair on the routed database,
gave SIGNOFF FAIL: 8 checks passed; gatesim, equiv, placement, macros, grid, antenna, power, LVS,
corners, parasitics and levels failed only on pending rows that no longer had a miss (removed
since); the misses are timing (func SS setup -128.6 ps on one net, func hold -113 ps on the
AXI4-Lite crossings, shift hold -616 ps), slew, clock port skew, the SDC's shift budgets, VSS drop
2.52% against 1.7%, four DRC markers on the clock pins, the 11 routing markers, unlisted
constant outputs and capture-mode crossings, and 173 registers whose next states differ from the
RTL. A repeat with those rows removed and `--record` (figures in
[runs/signoff.csv](runs/signoff.csv)) gave 18 checks passed and 11 open, each open item listed in
[signoff/pending](signoff/pending) with its figure.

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
| Top own-area utilization | 52% | 21.3% on the final database (no floorplan can reach it) | `check-top_own_utilization` on `6_final.odb`, b0e462c |
| Top SLVT share | 25% of cells | 0.51% after the clock tree | `check-slvt_share` on `4_cts.odb`, fcfeed8 |
| Outline and channels | 1.2:1, channels 12 um at most | 1.2000, channel 11.91 um, spine 11.988 um | `check-top_own_utilization` on `4_cts.odb`, fcfeed8 |
| Top, func, global route (no repair) | setup 0 at SS, hold 0 | -537.7 ps SS setup, -46.9 ps FF hold, overflow 8,715 | `top_route` first pass, 86cd3f6 |
| Top, func, clock tree stage, second pass | setup 0 at SS, hold 0 | -86.6 ps SS setup, -130.9 ps SS and -128.4 ps FF hold (AXI4-Lite crossings, left to the ECO) | `top_route` second pass, 1bfaf1f |
| Top, func, CUGR global route, second pass | setup 0 at SS, hold 0 | -146.1 ps SS setup, -133.5 ps FF hold, 2,947 tracks over, none on M7 | `top_route` second pass, 1bfaf1f |
| Top detailed routing, second pass | 0 violations | 113 after round 34, stopped by the session's end | `top_route` second pass, 1bfaf1f |
| Top, func, CUGR global route, third pass | setup 0 at SS, hold 0 | -206.3 ps SS setup (one net), -129.2 ps FF hold, 640 tracks over | `top_route` third pass, b0e462c |
| Top detailed routing, third pass | 0 violations | 11 after 20 rounds (at partition pins) | `top_route` third pass, b0e462c |
| Top, every mode, SS setup and FF hold (extracted, no ECO) | 0 | func -128.6 ps setup, -110.0 ps hold; shift hold -395 ps FF (-616 ps SS); capture setup -392 ps SS | whole top run, b0e462c |
| Top static IR at workload power | 1.7% | 2.52% (VSS), VDD within | whole top run, b0e462c |
| Top power, sustained workload | none | 114.63 mW | whole top run, b0e462c |
| Top DRC, LVS (traced) | clean | 4 M7.W.3 markers on the clock pins; LVS passed | whole top run, b0e462c |
| Top SLVT share, hold buffers, full-toggle shift IR | 25%, 8%, 1.7% | 0.394%, 5.613%, 0.904% | own checks on the final top, b0e462c |
| Scan shift (40 chains), BIST gate (23 SRAMs), shift-phase spacing on the final netlists | pass, 0.8 ns | 40 of 40, 23 of 23, 4.712 ns | own checks on the final top, b0e462c |
| Flat timing, final netlists and SPEF | 0 | func SS setup -229 ps, hold -113 ps; shift hold -616 ps SS | `check-flat_timing`, b0e462c |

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
- The top to GDS (third pass) and its first whole sign-off run: gate simulation, equivalence,
  placement, macros, grid, antenna, power, LVS (traced), corners, parasitics and levels pass
  there, with the design, size, bench, coverage, mutants, constrained and exceptions checks.
- Own checks passing on the final top: four-state reset, scan shift (40 of 40 chains), BIST gate
  (23 SRAMs), SLVT share (0.394%), hold-buffer share (5.613%), full-toggle shift IR (0.904%) and
  shift-phase spacing (4.712 ns at SS).

### Open

- Repair on the routed top: the ECO stage (`top-eco`, `flow/bse_top/eco.tcl`) is written and was
  tried on the partition, but the third pass went to GDS with `TOP_ECO=0`. The sign-off misses it
  is meant for: func SS setup -128.6 ps on one ingest broadcast net, func hold -113 ps SS and
  -110 ps FF on the AXI4-Lite crossings, shift hold -616 ps SS on 983 endpoints, capture setup
  -392 ps SS (`scan_en` to `u_shift_phase`), 125 pins over the slew limit at SS. Read back into a
  new session, the partition's clean routing showed 123 spacing markers at clock-net pins that
  four rounds did not clear ([top_route](runs/top_route.rst)); whether they stand in the layout
  was not judged.
- Clock port skew: func 55.5 ps against 45.2 ps at the ingest data registers; capture `scan_clk`
  442 ps against 250 ps at `u_shift_phase`.
- The SDC's shift-mode port budgets fall outside sign-off's window (inputs -0.121 to 1.879 ns,
  outputs 0.121 to 2.121 ns against the mean clock arrival).
- Top static IR: VSS 2.52% against 1.7% at the south-east strip SRAM.
- DRC: the `core_clk` and `scan_clk` pins were drawn 64 nm wide, which M7.W.3 forbids (4 markers).
  `pins.tcl` now draws them at the M7 width on a track (commit after the run, placement not yet
  rerun).
- Routing: 11 router markers at partition pins (10 end-of-line keep-outs on M5 at the south
  partitions' north edge, one M6 short over `u_panel0`), the same nets in two passes.
- Sign-off's `structure` wants the 10 constant result bits and the 4 unread address bits listed
  with reasons, and `crossings` an entry for the partitions' `scan_out` in capture mode.
- Sign-off's `rtl` check: 173 of 7,419 registers' next states differ from the RTL and 43 netlist
  registers have no partner (`u_core.u_fine.u_rank` first), while netlist-to-synthesis
  equivalence passed; not traced yet.
- Flat timing across the hierarchy fails with the same misses (func SS setup -229 ps).
- The top's own-area utilization (R17): 21.3% on the final database against 52%, which no
  floorplan with a 1.2:1 outline and 54% partitions can reach.
- The latency limit of the specification's locked file (1,400 cycles) is the figure for 8
  multiplies. At the built value of 4 the specification allows 2,400, so the item stands in
  `signoff/pending` with that reason.
- Mutant survivors that no test can reach at `FINE_MULTS` = 4: the pass queue's tail entry and
  the bank write-follow interlock, both used only at 8. Two more change no output: an SRAM bank's
  `ce` stuck at 1 while idle and the sector BIST engine's `done` stuck at 1, which the slower
  partition engines hide.
- `make signoff` from a clean checkout has not been run end to end. A clean clone of 76ebc50 ran
  `make -f flow.mk panel-final` with the same stage keys as the working build (the partition's
  databases identical); the top was not rebuilt from it.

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
    make top-final            # top clock tree, routing, ECO on the routed database, fill and GDS
                              # (TOP_ECO=0 passes the routed database on unrepaired, as the
                              # third pass did)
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
