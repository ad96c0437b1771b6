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
side that faces the spine. The routed top of the fourth pass (partitions drawn as their abstracts,
the straight M7 crossings over both columns, the strip with the top's SRAMs to the east) is in
[runs/bse_top_final.png](runs/bse_top_final.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed, 6 not applicable), first at commit 0f61065 and again at commit 55223d0 on a
partition rebuilt from the committed files (RTL be77441, the rank list change included), with
every figure within the record ([runs/signoff_panel_whole.rst](runs/signoff_panel_whole.rst)).

The top, and so the design, is not signed off. Its latest whole sign-off run is the sixth pass's
(flow ca983bf, RTL be77441, partition 55223d0, no repair on the routed database,
[signoff_top_whole](runs/signoff_top_whole.rst)). The run itself was ended with the machine's
session before its last five checks, four of which were then run on the same database. Of the
28 checks that the run reported, 19 passed (lvs, gatesim, equiv, rtl, crossings, placement,
macros, grid, power, sdc, corners, parasitics, constrained, exceptions and the rest) and 3 were
not applicable, while `structure` and `ir` failed only on their stale pending rows. Of the four
run again, `drc` and `mutants` passed and `levels` failed only on its stale row. Those three rows
were removed. These are open, each listed in [signoff/pending](signoff/pending) with its figure:

- `slack`: func SS setup -102.6 ps on one endpoint (downlink bit 388, whose crossing over a
  partition was routed on M3), func FF hold -21.2 ps on 185 downlink inputs, shift hold -5.5 ps,
  capture hold about -25 ps;
- `electrical`: slew on 192 pins at SS;
- `clocks`: port skew 93.0 ps against 45.2 ps;
- `routing`: 10 M5 end-of-line keep-outs at the south partitions' ingest pins;
- `goals`: the locked latency limit is the figure for 8 fine multiplies (below).

No recording run has been completed since the third pass, whose figures
[runs/signoff.csv](runs/signoff.csv) still holds. The own checks on the sixth pass's final
databases pass except flat timing (func SS setup -131 ps, FF hold -12 ps) and the top's own-area
utilization (21.3%).

The seventh pass ([top_route](runs/top_route.rst)) is the ECO stage on the sixth pass's routed
database (flow 7d310cb and 741baa9). Its first session, `flow/bse_top/clock_balance.tcl`,
brings the port registers to the mean clock arrival: BUFx2 stages ahead of the downlink bus's
early leaves, the north ingest leaves moved off a repair buffer that stood on a clock net, and a
BUFx24 ahead of five far leaves. On its own extraction the port registers went from 477.0-638.4
ps to 547.8-601.1 ps around a mean of 553.8 ps at SS. The four repair sessions followed (shift
and capture hold, slew, setup and hold at SS, hold at FF), and the detailed router was routing
their 4,600 nets over the whole die at the time of writing. Fill, GDS, the recording run and the
own checks follow it in the same chain, so none of their figures is in this commit.

`FINE_MULTS` is 4, the size nearer the partition's 24,000-cell estimate at the first count
([runs/first_synthesis.rst](runs/first_synthesis.rst)).

### RTL freeze and outline

The RTL is frozen at commit be77441 (`rtl/` as of that commit). The last change holds the rank
list as one register set per entry, because synthesis had mapped its arrays as memories and named
their flops by word offset, which sign-off's `rtl` check could not pair (173 registers); the one
before made the result stream take `m_axis_tready` only at a select register
([runs/top_cts.rst](runs/top_cts.rst)).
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
| Top, func, CUGR global route, fourth pass | setup 0 at SS, hold 0 | -203.8 ps SS setup (one reset fanout net), -133.2 ps FF hold, 481 tracks over | `top_route` fourth pass, aa7de6a |
| Top detailed routing, fourth pass | 0 violations | 13 after 8 rounds (11 at partition pins, 2 at the `scan_clk` pin) | `top_route` fourth pass, aa7de6a |
| Top, every mode, SS setup and FF hold (extracted, no ECO), fourth pass | 0 | func -163.2 ps setup, -138.6 ps hold; shift hold -85.4 ps FF (-96.1 ps SS); capture setup -2,674 ps SS | whole top run, aa7de6a |
| Top static IR at workload power, fourth pass | 1.7% | 1.95% (VDD, clock hub), 1.46% (VSS) | whole top run, aa7de6a, bumps 937db73 |
| Top power, sustained workload, fourth pass | none | 114.18 mW | whole top run, aa7de6a |
| Top DRC, LVS (traced), `rtl` register pairing, fourth pass | clean | DRC passed (deck on 272 of 1,360 windows; 149,944 markers in 17 rules that stock blocks break too not judged); LVS and `rtl` passed | whole top run, aa7de6a |
| Top SLVT share, hold buffers, full-toggle shift IR, fourth pass | 25%, 8%, 1.7% | 0.342%, 4.628%, 0.909% | own checks on the final top, aa7de6a |
| Scan shift, BIST gate, shift-phase spacing, fourth pass | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.737 ns | own checks on the final top, aa7de6a |
| Flat timing, fourth pass | 0 | func SS setup -233 ps, hold -139 ps FF; shift hold -97 ps SS; capture setup -2,755 ps SS | `check-flat_timing`, aa7de6a |
| Top own-area utilization, fourth pass | 52% | 21.0% | `check-top_own_utilization`, aa7de6a |
| Partition, whole run on the rebuilt partition | SIGNOFF PASS | PASS, 28 checks, every figure within the record | whole partition run, 55223d0 |
| Top, func, clock tree stage and per-mode repair, fifth pass | setup 0 at SS, hold 0 | -42.0 ps SS setup (reset into `u_lite_bridge`), +20.7 ps SS and +10.0 ps FF hold; capture setup +50.1 ps, shift and capture hold +20.6 and +20.3 ps at SS | `top_route` fifth pass, 32aca62 |
| Top, func, CUGR global route, fifth pass | setup 0 at SS, hold 0 | -435.4 ps SS setup, -204.6 ps FF setup, -43.9 ps FF hold, 445 tracks over | `top_route` fifth pass, 32aca62 |
| Top, func, clock tree stage and per-mode repair, sixth pass | setup 0 at SS, hold 0 | -27.2 ps SS setup, +20.8 ps SS and +10.0 ps FF hold; capture setup +27.5 ps, shift and capture hold +20.0 ps at SS | `top_route` sixth pass, ca983bf |
| Top, func, CUGR global route, sixth pass | setup 0 at SS, hold 0 | -102.6 ps SS setup (TNS -392.9 ps), +51.0 ps FF setup, -9.4 ps FF hold, 561 tracks over | `top_route` sixth pass, ca983bf |
| Top detailed routing, sixth pass | 0 violations | 10 after 8 rounds (M5 end-of-line keep-outs at the south partitions' ingest pins) | `top_route` sixth pass, ca983bf |
| Top, func, final database, flow's report (not sign-off), sixth pass | setup 0 at SS, hold 0 | -116.1 ps SS setup (one endpoint), -4.1 ps SS and -16.3 ps FF hold (downlink inputs) | `top_route` sixth pass, ca983bf |
| Top, every mode, SS setup and FF hold (extracted, no ECO), sixth pass | 0 | func -102.6 ps setup (one endpoint), -21.2 ps FF hold (185 downlink inputs); shift hold -5.5 ps SS; capture hold about -25 ps | whole top run, ca983bf |
| Top port skew, sixth pass | 45.2 ps | 93.0 ps SS, 87.6 ps TT, 85.4 ps FF | whole top run, ca983bf |
| Top static IR, DRC, LVS (traced), sixth pass | 1.7%, clean | IR passed; DRC passed (deck on 272 of 1,360 windows, 146,479 markers in 18 rules that stock blocks break too not judged); LVS passed | whole top run and rest run, ca983bf |
| Top SLVT share, hold buffers, full-toggle shift IR, sixth pass | 25%, 8%, 1.7% | 0.363%, 5.380%, 0.909% | own checks on the final top, ca983bf |
| Scan shift, BIST gate, shift-phase spacing, sixth pass | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.767 ns | own checks on the final top, ca983bf |
| Flat timing, sixth pass | 0 | func SS setup -131 ps, FF hold -12 ps; shift hold -13 ps FF; capture hold -21 ps FF | `check-flat_timing`, ca983bf |
| Top own-area utilization, sixth pass | 52% | 21.3% | `check-top_own_utilization`, ca983bf |
| Top port registers after the clock balance (ECO's own extraction, new nets without wire), seventh pass | within 45.2 ps of the mean | 547.8-601.1 ps around 553.8 ps at SS (was 477.0-638.4 ps) | `top_route` seventh pass, 7d310cb |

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
- Constraints for `func`, `bist`, `shift` and `capture` at both levels; the top's test-mode port
  budgets count from the mean arrival of the registers that take them, which sign-off's `sdc`
  check passes (fourth pass).
- The partition: whole sign-off run passed, views written from its routed database one corner a
  session, without a driving cell on the clock; rebuilt from the committed files on a new machine
  and passed again (commit 55223d0).
- Own checks written and each seen failing on a spoiled input: four-state reset, SLVT and
  hold-buffer shares, utilization, outline and channels, full-toggle shift IR, flat timing,
  shift-phase spacing, scan shift through 40 chains and BIST of 23 SRAMs on gate netlists.
- The top to GDS (fourth pass) and its whole sign-off run, where gate simulation, equivalence,
  the `rtl` register pairing, placement, macros, grid, power, LVS (traced), DRC, crossings, SDC,
  corners and parasitics pass, with the design, size, bench, coverage, mutants, constrained and
  exceptions checks.
- Own checks passing on the sixth pass's final top: four-state reset, scan shift (40 of 40
  chains), BIST gate (23 SRAMs), SLVT share (0.363%), hold-buffer share (5.380%), full-toggle
  shift IR (0.909%) and shift-phase spacing (4.767 ns at SS).
- The top's static IR, `structure` and `levels` pass in the sixth pass's run, and DRC passes
  without the fourth pass's M7.W.3 markers.

### Open

- The seventh pass (ECO on the sixth pass's routed database) was in detailed routing at the time
  of writing (65 violations after rounds 4 and 5, from 5,145 after round 0); its fill, GDS, recording
  run and own checks follow in the same chain. Until then
  every sign-off figure of the top comes from the sixth pass.
- Downlink bits over the partitions (sixth pass, sign-off: SS setup -102.6 ps on
  `u_dl_bus/stage0_data[388]`): CUGR routes the 166 um crossing on M3, M4 and M6 instead of M7,
  and the BUFx2 port buffer's wire takes 300 ps. A layer range for the crossing nets is not in
  the flow; a stronger port buffer moved the miss to `s_axis_tlast` in a trial. The clock balance
  of the seventh pass clocks those registers about 60 ps later, which is in their favour.
- Hold at FF on the downlink inputs (sixth pass: -21.2 ps on 185 endpoints). The seventh pass's
  fast session added 1,057 hold buffers at a 10 ps margin.
- Clock port skew (sixth pass: 93.0 ps against 45.2 ps at SS, 85.4 ps at FF). The seventh
  pass's balance session answers it; on the sixth pass's extraction the estimate at FF still had
  15 registers up to 53 ps late (far leaves of `clkbuf_5_27_0` and of a repair buffer), whose
  fixes can only be judged on the routed result. The tree builder itself balances no port
  registers, so a rebuilt top needs the same session.
- Slew: 192 pins over 0.32 ns at SS on the sixth pass (worst
  `u_core/u_fine/u_sequencer/wgt_data[88]/D`); the seventh pass's slow session buffered 184.
- Flat timing (sixth pass): func SS setup -131 ps, FF hold -12 ps, shift and capture hold down
  to -21 ps at FF, the same places as sign-off's misses.
- A full top pass takes about 5 hours (3 h 37 min of it in detailed routing on 12 threads), and
  an ECO's detailed routing reruns the whole die (seventh pass: round 0 took 1 h 30 min).
- Routing: 10 end-of-line keep-outs on M5 on the same five ingest broadcast nets at the south
  partitions' pins in every pass. The fourth pass's M4 spacing at `u_panel3` and its two M7
  spacings beside the `scan_clk` pin are gone in the sixth pass's router report (the pin placer
  keeps 2 um from the clock pins).
- The top's own-area utilization (R17): 21.3% on the sixth pass's final database against 52%, which no
  floorplan with a 1.2:1 outline and 54% partitions can reach.
- The latency limit of the specification's locked file (1,400 cycles) is the figure for 8
  multiplies. At the built value of 4 the specification allows 2,400, so the item stands in
  `signoff/pending` with that reason.
- Mutant survivors that no test can reach at `FINE_MULTS` = 4: the pass queue's tail entry and
  the bank write-follow interlock, both used only at 8. Three more change no output: an SRAM
  bank's `ce` stuck at 1 while idle (the extra reads reach no result), and the sector BIST
  engine's `done` stuck at 1 or a partition BIST engine's `ending` raised early (its
  `last_address` test inverted). The core ends a memory test only when all six engines report
  done, and the other engines run the same 256 addresses from the same start, so the finish
  cycle and the fail flags are unchanged. A trial with that mutant and a stuck bit at address
  0x5A of a partition bank gave the same fail flags and finish cycle as the unmutated design.
- `make signoff` from a clean checkout has not been run end to end. On this session's new
  machine the partition was rebuilt from the committed files with `make -f flow.mk panel-views`
  and passed its whole run; the top was rebuilt by its stage targets, with the placement's tail
  (steps 3_4 and 3_5) rerun by hand on the stored global placement after each change of the
  pre-resize hook, and its stage key written after it. The sixth pass ran the floorplan and
  global placement through ORFS's step targets and the tail after the hook's commit, then wrote
  the key the same way. The seventh pass's routed fast session was rerun by hand after the
  legalizer change in `eco.tcl` (its placed branch is unchanged), and the keys of the tree and
  ECO stages were written after it in the same way.
- `runs/signoff.csv` holds the third pass's figures until the seventh pass's recording run.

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
synthesized netlist. From a clean clone with an empty `HOME` it took 20 minutes 21 seconds on 15
cores, beside a running flow (commit 937db73).

## Building

    make panel-place          # partition through placement (flow.mk)
    make panel-final          # clock tree, routing, fill and GDS
    make panel-views          # LEF and Liberty views from the routed partition, one corner a session
    make top-place            # top through placement, on those views
    make top-final            # top clock tree, routing, ECO on the routed database, fill and GDS
                              # (TOP_ECO=0 passes the routed database on unrepaired, as the
                              # third and fourth passes did)
    make top-bumps            # signoff/bse_top.bumps.toml from the top's grid
    make panel-count          # cell count of the partition at both sizes
    make own-checks           # the own checks in checks/, each on the final databases
    make own-checks-bad       # each own check on its spoiled input, which must fail
    make signoff              # both levels from their sources, whole sign-off runs, own checks

Every flow stage saves its database and runs again only when the content of its inputs has
changed (`flow/stage.sh`). Detailed routing is pinned to 8 threads on the partition and 12 on the
top, and the other stages to 4, so runs repeat. The top's router peaked at 23 GB on 12 threads in
its first round (fifth pass), so nothing else large runs beside it. `flat_timing` and
`shift_phase_spacing` read both levels from the whole sign-off runs' folders,
`build/signoff/bse_panel` and `build/signoff/bse_top`.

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
