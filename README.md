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
side that faces the spine. The routed top of the tenth pass (partitions drawn as their
abstracts, the strip with the top's SRAMs to the east) is in [runs/bse_top_route10.png](runs/bse_top_route10.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed, 6 not applicable), first at commit 0f61065 and again at commit 55223d0 on a
partition rebuilt from the committed files (RTL be77441, the rank list change included), with
every figure within the record ([runs/signoff_panel_whole.rst](runs/signoff_panel_whole.rst)).

The top, and so the design, is not signed off. Its latest figures come from the eleventh pass,
built in a fresh clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=11` (RTL be77441; [top_route](runs/top_route.rst),
[signoff_top_whole](runs/signoff_top_whole.rst)). The first call, at commit 5d300d5, built the
partition and passed its whole run (SIGNOFF PASS, 26 checks; `lock` is not applicable in a clone
outside the project's folder), then stopped at the top's synthesis because the partition's views
had no rule of their own. Commit 7488bc2 makes the top's synthesis depend on them, and the same
command in the same clone, its stage keys holding for the partition, built the views and the top
to GDS and ran both whole runs and the own checks.

The top's run gave SIGNOFF FAIL with 21 checks passed, but its two failed checks, `macros` and
`clocks`, fail only because the pending file still held the tenth pass's rows for them: every
other item of both passes, port skew included (35.4 ps at SS against 45.2 ps). Those rows are
removed, and a second whole run on the same database with the pending file as it now stands
gave SIGNOFF OPEN (24 passed; open: routing, lvs, slack, electrical, goals), the top's first: every
failed item is listed in [signoff/pending](signoff/pending). Hold is met in every mode and
corner for the first time (least +0.4 ps, capture at FF), after three last hold sessions on a
global route of the tree stage's result. Open, with their figures:

- `slack`: setup -85.2 ps at SS in func and bist on 34 endpoints (0.960 ns in all). 33 of them
  are paths from input ports (23 from `s_axis_tvalid`, 5 from `m_axis_tready`, 3 downlink
  inputs), through hold cells that the repair sessions put in against a port reference chosen
  before the parasitics (below); the worst is one ingest crossing: a buffer at the north edge drives the
  pins of the north and the south partition, and the wire to the south one (163 um) gives
  0.300 ns and 0.90 ns of slew at the partition's pin. TT and FF met;
- `electrical`: slew on 11 pins at SS, worst 0.582 ns;
- `routing`: 31 router violations, 10 end-of-line keep-outs at the south partitions' ingest pins
  and 21 on five nets that the router took into the partitions' abstracts, shorting to their M6
  supply straps, three at the tenth pass's spots;
- `lvs`: the router's two shorts;
- `goals`: the locked latency limit is the figure for 8 fine multiplies (below).

The pass found that the flow's sessions and stage reports chose the port budgets' reference
register before the parasitics were read, so that at FF they asked about 20 ps more hold of the
core clock's inputs than sign-off does; commit aa045aa reads the constraints after the
parasitics, as sign-off does. That flow has not been routed; its tree stage and global route
(scratch, from this pass's placement) read FF hold +12.0 ps and SS setup -109.5 ps, still on
`s_axis_tvalid`.

The tenth pass's whole run (flow 7bace9c) left open `slack` (setup -58.6 ps at SS, FF hold
-11.8 ps, capture FF hold -8.8 ps), `clocks` (port skew 45.9 ps at SS), `electrical` (12 pins),
`routing` (32), `lvs` (3 shorts) and `goals`, and failed `macros` on an abstract change that is
taken back. Its own checks missed the top's hold-buffer share (8.349%), flat timing and the top's
own-area utilization (22.3%).

The ninth pass's whole run (flow c00a8ca) left open `slack` (setup -14.3 ps and output setup
-37.9 ps, FF hold -9.5 ps, capture FF hold -10.4 ps), `electrical` (125 pins), `routing` (21),
`lvs` (3 shorts) and `goals`, with every `clocks` item passed (port skew 33.5 ps at SS). Its own
checks missed the top's hold-buffer share (9.159%), flat timing and the top's own-area
utilization (22.4%).

The eighth pass's whole run (flow 102f755) left open `slack` (setup -5.5 ps, hold -54.0 ps at SS
on the downlink inputs), `clocks` (port skew 76.5 ps at SS), `electrical` (128 pins), `routing`
(28), `goals`, and failed `lvs` on two shorts; its own checks missed the same three.

The sixth pass's whole run (flow ca983bf, [signoff_top_whole](runs/signoff_top_whole.rst)) left
open `slack` (func SS setup -102.6 ps on downlink bit 388, FF hold -21.2 ps on 185 downlink
inputs, shift hold -5.5 ps, capture hold about -25 ps), `electrical` (slew on 192 pins at SS),
`clocks` (port skew 93.0 ps against 45.2 ps), `routing` (10 M5 end-of-line keep-outs at the south
partitions' ingest pins) and `goals` (the locked latency limit is the figure for 8 fine
multiplies, below); its own checks passed except flat timing and the top's own-area utilization.
The seventh pass (ECO on the sixth pass's routed database) ended with its machine during detailed
routing and has no result.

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
| Partition, whole run on a new machine | SIGNOFF PASS | PASS, 28 checks, the recorded figures again | whole partition run, 852151c |
| Top, func, tree stage with balance and sessions (placement estimate), eighth pass | setup 0 at SS, hold 0 | -45.1 ps SS setup, +22.4 ps SS and +6.5 ps FF hold | `top_route` eighth pass, 102f755 |
| Top, func, CUGR global route, eighth pass | setup 0 at SS, hold 0 | -179.5 ps SS setup (TNS -804.6 ps, one broadcast net), +1.4 ps FF hold, 542 tracks over | `top_route` eighth pass, 102f755 |
| Top detailed routing, eighth pass | 0 violations | 28 after six rounds (12 at the south partitions' ingest pins, 16 on two nets over `u_panel3`) | `top_route` eighth pass, 102f755 |
| Top, every mode, SS setup and FF hold (extracted, no ECO), eighth pass | 0 | func -5.5 ps setup (one endpoint); hold -54.0 ps SS, -21.8 ps FF (downlink inputs); shift hold -40.5 ps SS; capture hold -59.5 ps SS | whole top run, 102f755 |
| Top port skew, eighth pass | 45.2 ps | 76.5 ps SS, 52.5 ps TT, within at FF | whole top run, 102f755 |
| Top static IR, DRC, LVS (traced), eighth pass | 1.7%, clean | IR passed; DRC passed (deck on 272 of 1,360 windows); LVS 2 shorts (VDD, VSS to two repair nets over `u_panel3`) | whole top run, 102f755 |
| Top power, sustained workload, eighth pass | none | 115.14 mW | whole top run, 102f755 |
| Top SLVT share, hold buffers, full-toggle shift IR, eighth pass | 25%, 8%, 1.7% | 0.883%, 9.247% (miss), 0.909% | own checks on the final top, 102f755 |
| Top own-area utilization, eighth pass | 52% | 22.1% | `check-top_own_utilization`, 102f755 |
| Scan shift, BIST gate, shift-phase spacing, eighth pass | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.765 ns | own checks on the final top, 102f755 |
| Flat timing, eighth pass | 0 | func SS setup -98 ps (north ingest crossing), hold -36 ps SS and -14 ps FF; shift hold -41 ps SS; capture hold -39 ps SS | `check-flat_timing`, 102f755 |
| Top port registers on the global route's estimate, ninth pass | within 45.2 ps of the mean | 556.4-628.5 ps around 590.7 ps at SS, none over (eighth pass 221 late) | `top_route` ninth pass, c00a8ca |
| Top, func, CUGR global route, ninth pass | setup 0 at SS, hold 0 | -17.8 ps SS setup (TNS -135.8 ps), -9.3 ps FF hold, 909 tracks over | `top_route` ninth pass, c00a8ca |
| Top detailed routing, ninth pass | 0 violations | 21 after six rounds (10 at the south partitions' ingest pins, 11 on four nets, three inside partitions' abstract gaps) | `top_route` ninth pass, c00a8ca |
| Top, every mode, SS setup and FF hold (extracted, no ECO), ninth pass | 0 | setup -14.3 ps (one input), output setup -37.9 ps (one output); hold -9.5 ps FF (10 endpoints); capture hold -4.7 ps SS, -10.4 ps FF | whole top run, c00a8ca |
| Top port skew, ninth pass | 45.2 ps | 33.5 ps SS, 38.8 ps TT, 42.9 ps FF (passed) | whole top run, c00a8ca |
| Top slew, ninth pass | 0.32 ns | 125 pins over at SS (worst 0.856 ns) | whole top run, c00a8ca |
| Top static IR, DRC, LVS (traced), ninth pass | 1.7%, clean | IR passed; DRC passed (deck on 272 of 1,360 windows); LVS 3 shorts (router's, inside partitions' abstract gaps and in the east column) | whole top run, c00a8ca |
| Top power, sustained workload, ninth pass | none | 116.31 mW | whole top run, c00a8ca |
| Top SLVT share, hold buffers, full-toggle shift IR, ninth pass | 25%, 8%, 1.7% | 0.866%, 9.159% (miss), 0.910% | own checks on the final top, c00a8ca |
| Top own-area utilization, ninth pass | 52% | 22.4% | `check-top_own_utilization`, c00a8ca |
| Scan shift, BIST gate, shift-phase spacing, ninth pass | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.766 ns | own checks on the final top, c00a8ca |
| Flat timing, ninth pass | 0 | func SS setup -57 ps (85 endpoints), FF hold -13 ps; shift FF hold -10 ps; capture FF hold -24 ps; SS hold met | `check-flat_timing`, c00a8ca |
| Partition, whole run in a fresh clone, tenth pass | SIGNOFF PASS | PASS, 26 checks (`lock` not applicable outside the project's folder), figures unchanged | `make signoff`, 7bace9c |
| Top, func, CUGR global route, tenth pass | setup 0 at SS, hold 0 | -78.1 ps SS setup (TNS -283.4 ps), -12.4 ps FF hold, 548 tracks over | `top_route` tenth pass, 7bace9c |
| Top, func, CUGR global route, second detour session with the slack guard | setup 0 at SS, hold 0 | -21.8 ps SS setup (TNS -60.4 ps), -13.2 ps FF hold, 622 tracks over (not routed) | `top_route` tenth pass, 54417fc |
| Top detailed routing, tenth pass | 0 violations | 32 after six rounds (12 at the south partitions' ingest pins, 20 on four nets in the abstracts' gaps) | `top_route` tenth pass, 7bace9c |
| Top, every mode, SS setup and FF hold (extracted, no ECO), tenth pass | 0 | setup -58.6 ps (4 downlink inputs); hold -11.8 ps FF (11 endpoints); capture hold -8.5 ps SS, -8.8 ps FF | whole top run, 7bace9c |
| Top port skew, tenth pass | 45.2 ps | 45.9 ps SS (9 registers over), TT and FF within | whole top run, 7bace9c |
| Top slew, tenth pass | 0.32 ns | 12 pins over at SS (worst 0.425 ns) | whole top run, 7bace9c |
| Top static IR, DRC, LVS (traced), tenth pass | 1.7%, clean | IR passed; DRC passed; LVS 3 shorts (router's, in the abstracts' gaps) | whole top run, 7bace9c |
| Top power, sustained workload, tenth pass | none | 115.82 mW | whole top run, 7bace9c |
| Top SLVT share, hold buffers, full-toggle shift IR, tenth pass | 25%, 8%, 1.7% | 0.643%, 8.349% (miss), 0.909% | own checks on the final top, 7bace9c |
| Top own-area utilization, tenth pass | 52% | 22.3% | `check-top_own_utilization`, 7bace9c |
| Scan shift, BIST gate, shift-phase spacing, tenth pass | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.764 ns | own checks on the final top, 7bace9c |
| Flat timing, tenth pass | 0 | func SS setup -95 ps (34 endpoints), FF hold -12 ps; capture FF hold -11 ps; shift and SS hold met | `check-flat_timing`, 7bace9c |
| Partition, whole run from an empty build folder, eleventh pass | SIGNOFF PASS | PASS, 26 checks (`lock` not applicable outside the project's folder), twice | `make signoff`, 5d300d5 and 7488bc2 |
| Top, func, CUGR global route, eleventh pass | setup 0 at SS, hold 0 | -105.0 ps SS setup (TNS -1,755.2 ps; report's port reference chosen before the parasitics), +11.3 ps FF hold, 638 tracks over | `top_route` eleventh pass, 7488bc2 |
| Top detailed routing, eleventh pass | 0 violations | 31 after six rounds (10 at the south partitions' ingest pins, 21 on five nets on the partitions' M6 straps) | `top_route` eleventh pass, 7488bc2 |
| Top, every mode, SS setup and hold (extracted, no ECO), eleventh pass | 0 | setup -85.2 ps SS func (34 endpoints, 33 from input ports); hold met in every mode and corner (least +0.4 ps, capture FF) | whole top run, 7488bc2 |
| Top port skew, eleventh pass | 45.2 ps | 35.4 ps SS, 40.2 ps TT, 43.9 ps FF | whole top run, 7488bc2 |
| Top slew, eleventh pass | 0.32 ns | 11 pins over at SS (worst 0.582 ns) | whole top run, 7488bc2 |
| Top static IR, DRC, LVS (traced), eleventh pass | 1.7%, clean | IR 1.675%; DRC passed; LVS 2 shorts (router's, on the partitions' straps) | whole top run, 7488bc2 |
| Top power, sustained workload, eleventh pass | none | 115.80 mW | whole top run, 7488bc2 |
| Top whole run, pending rows as they stand, eleventh pass | SIGNOFF PASS | SIGNOFF OPEN, 24 passed | whole top run, 7488bc2 database, pending of ea5ece3 |
| Top SLVT share, hold buffers, full-toggle shift IR, eleventh pass | 25%, 8%, 1.7% | 0.640%, 8.671% (miss), 0.909% | own checks on the final top, 7488bc2 |
| Top own-area utilization, eleventh pass | 52% | 22.3% | `check-top_own_utilization`, 7488bc2 |
| Scan shift, BIST gate, shift-phase spacing, eleventh pass | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.765 ns | own checks on the final top, 7488bc2 |
| Flat timing, eleventh pass | 0 | func SS setup -233 ps (135 endpoints, worst the ingest crossing into `u_panel2`), FF hold -1 ps; capture FF hold -11 ps; shift, SS hold and capture SS met | `check-flat_timing`, 7488bc2 |
| Top, func, CUGR global route, constraints after parasitics | setup 0 at SS, hold 0 | -109.5 ps SS setup (TNS -1,379.6 ps), +12.0 ps FF hold, 519 tracks over (not routed) | `top_route` eleventh pass, aa045aa |
| Top, func, CUGR global route, with guard sessions | setup 0 at SS, hold 0 | -123.7 ps SS setup (TNS -1,226.7 ps), +12.0 ps FF hold, 585 tracks over (not routed; the guard is off since) | `top_route` eleventh pass, 05977f9 |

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
- Own checks passing on the eleventh pass's final top: four-state reset, scan shift (40 of 40
  chains), BIST gate (23 SRAMs), SLVT share (0.640%), full-toggle shift IR (0.909%) and
  shift-phase spacing (4.765 ns at SS).
- Hold in every mode and corner and the clock checks (port skew 35.4 ps at SS) in the eleventh
  pass's whole top run.
- The top's static IR, DRC, `structure` and `levels` pass in the sixth and eighth to eleventh
  passes' runs.
- Both levels built to GDS by the make targets in a fresh clone with an empty build folder, and
  both whole runs made by `make signoff` (tenth pass, commits 4df3f76, 75d4734 and 7bace9c in
  turn, see Status); the partition came out byte for byte as before and passed again.
  Eleventh pass: the same from an empty build folder with `make signoff` alone, in two calls
  (see Status).
- Both levels rebuilt from the committed files on a new machine with an empty build folder; the
  partition gave its recorded figures and passed its whole run again.

### Open

Figures below are the eleventh pass's (`make signoff` in a clean clone at commits 5d300d5 and
7488bc2, [top_route](runs/top_route.rst) and [signoff_top_whole](runs/signoff_top_whole.rst))
unless another pass is named.

- Setup (sign-off): -85.2 ps at SS in func and bist on 34 endpoints. 33 are paths from input
  ports (23 from `s_axis_tvalid`) through hold cells put in for FF, where one input net feeds
  both a short branch that needs hold delay and long branches short of setup; the one-corner FF
  sessions see no SS setup, and the HB cells give about 110 ps each at SS there. The port
  reference is now chosen after the parasitics (commit aa045aa; global route of that flow: SS
  -109.5 ps on the same input, FF hold +12.0 ps; not routed). Guard sessions at SS that keep the
  FF sessions off nets of paths with under 120 ps of setup (commit 05977f9) helped one session
  in scratch but not the whole tree stage (global route SS -123.7 ps, now on `m_axis_tready`),
  so they are off; the inputs' window between FF hold and SS setup is where to look next. The worst endpoint is an ingest crossing: one
  buffer at the north edge drives the pins of a north and a south partition, 163 um apart
  (0.300 ns of wire, 0.90 ns of slew at the south pin).
- Hold is met in every mode and corner; TT and FF setup are met; port skew is within (35.4 ps at
  SS against 45.2 ps).
- Slew: 11 pins over 0.32 ns at SS (worst `u_core/u_bist/wire20334/A`, 0.582 ns).
- Routing and LVS: 31 router violations after six rounds. 10 are M5 end-of-line keep-outs at
  ingest pins of the south partitions: the top's wire ends inside the pin and its keep-out lies on
  the partition's metal below; keeping M5 free under those pins inside the partition is not
  tried. 21 lie on five nets that the router took down from M7 into the partitions' abstracts,
  where M5 is blocked and M4 and M6 are free only in pockets, and left on the partitions' M6
  supply straps, three of them at the tenth pass's spots; LVS reports those as two shorts.
  Blocking M1 to M5 over the partitions overflowed at global route (4,907 tracks on the eighth
  pass's tree database, against 542); filling the abstract's pockets would break `macros`, which
  compares the LEF with sign-off's own abstract; blockages over the pockets at the top are
  untried.
- Flat timing: func SS setup -233 ps on 135 endpoints, the worst the same ingest crossing, whose
  partition input sees the 0.90 ns slew; FF hold -1 ps in func (2 endpoints) and -11 ps in capture
  (11); shift, SS hold and capture SS met.
- Hold buffers on the top: 8.671% of cell area against 8% (5,684 buffers, 579.1 um2; tenth pass
  8.349%). In the flow of commit aa045aa the hold sessions put in 5,254 cells against this pass's
  5,655 (global route, not routed).
- A routed ECO costs about as much as routing the top again: one FF hold session on the tenth
  pass's routed database (388 cells, 1,202 nets) took 60 minutes for the router's round 0 over
  the whole die, and round 1 was at 90% after another hour when it was stopped. The repair stays
  before routing.
- A full top pass takes about 2 h 45 min on this machine from the placement (tree stage with the
  balance and the sessions about 55 minutes, global route 2, detailed routing 1 h 32 min on 12
  threads, fill and GDS 4; eleventh pass), plus about 25 minutes for the top's whole run and 25
  for the own checks.
- The top's own-area utilization (R17): 22.3% on the tenth pass's final database against 52%, which no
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
- `make signoff` from an empty build folder has run to its end as two calls in one clone: the
  first stopped at the top's synthesis on a missing rule, fixed at commit 7488bc2, and the second
  continued from the stage keys. One call of the recipe as it now stands, from an empty folder,
  has not been run.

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
synthesized netlist. From a clean clone with an empty `HOME` it passed in 12 minutes 36 seconds
on 15 cores (commit 4bf2870, beside no other run), in 20 minutes 19 seconds at commit 7bace9c
beside the tenth pass's `make signoff`, which held 11 of the 15 cores, and in 14 minutes
19 seconds at commit e9a30a7 beside a 4-thread flow run; in 18 minutes 29 seconds at commit 7488bc2
13 minutes 8 seconds at commit 2cbf49a, each beside flow runs of the eleventh pass, and 12 minutes
57 seconds at commit 596606c.

## Building

    make panel-place          # partition through placement (flow.mk)
    make panel-final          # clock tree, routing, fill and GDS
    make panel-views          # LEF and Liberty views from the routed partition, one corner a session
    make top-place            # top through placement, on those views
    make top-final            # top clock tree with the clock balance and the repair sessions,
                              # routing, fill and GDS (TOP_ECO=1 adds the ECO on the routed
                              # database, which routes the whole die again)
    make top-bumps            # signoff/bse_top.bumps.toml from the top's grid
    make panel-count          # cell count of the partition at both sizes
    make own-checks           # the own checks in checks/, each on the final databases
    make own-checks-bad       # each own check on its spoiled input, which must fail
    make signoff              # both levels from their sources, whole sign-off runs, own checks
                              # (SIGNOFF_ARGS=--record writes runs/signoff.csv, SIGNOFF_CORES
                              # sets the runs' cores, 12 by default)

Every flow stage saves its database and runs again only when the content of its inputs has
changed (`flow/stage.sh`). Detailed routing is pinned to 8 threads on the partition and 12 on the
top, and the other stages to 4, so runs repeat. The top's router peaked at 40.5 GB on 12 threads
(eighth pass), so nothing else large runs beside it. `flat_timing` and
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
