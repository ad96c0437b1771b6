# Tarwhine-BSE

Tarwhine-BSE is the beam search engine of a 64-antenna massive-MIMO radio unit. For each sounding
snapshot it forms 16 coarse sectors on each 4x4 panel of the 8x8 array, picks the four strongest
sectors with their best subband, evaluates 32 fine beams over all 64 antennas and reports the best
eight on a 64-bit AXI4-Stream, with a history of the last 64 snapshots behind a 32-bit AXI4-Lite
slave. It is built in ASAP7 at 1,105.92 MHz as one top level, `bse_top`, holding four instances of
one hardened partition, `bse_panel`, with 23 SRAMs.

![Routed top after the second round of its timing ECO](runs/bse_top_eco2.png)

The picture is the top's final database after the second round of its timing ECO, drawn by
`flow/layout_png.py` with
the partitions as their abstracts and the strip with the top's SRAMs to the east. The placed
partition is in [runs/bse_panel_place.png](runs/bse_panel_place.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed, 6 not applicable) on the twelfth pass's build
([signoff_panel_whole](runs/signoff_panel_whole.rst)).

The top, and so the design, is not signed off. The hand-off database is the top after two
rounds of a timing ECO on the twelfth pass's routed top, which was built by `make -f flow.mk
top-final` at commit dc7fb3e. The first round (`eco/bse_top_eco.mk`, `make top-eco-final`, run
at commit eeed40c, [top_eco](runs/top_eco.rst)) added delay cells and repeaters for hold and
slew. The second (`eco/bse_top_eco2.mk`, `make top-eco2-final`, run at commit a002a28,
[top_eco2](runs/top_eco2.rst)) resized seven buffers of the `test_mode` tree and the `scan_out`
paths for flat setup in capture. Its whole run, `signoff run signoff/bse_top_eco2.toml` (`make
signoff-top`), gave SIGNOFF OPEN at commit 312ca7e (27 passed, `record` among them; open:
routing, lvs, slack, electrical), with one row in [signoff/pending](signoff/pending) for each
failed item. Hold is met in every mode and
corner. Open, with their figures:

- `slack`: setup -14.1 ps at SS in func and bist on 6 input-port endpoints (45.7 ps in all):
  `m_axis_tready` into the result stream's registers, `dl_in_data[406]` into the downlink bus and
  `s_axis_tvalid` into the ingest counter. TT and FF setup are met;
- `electrical`: slew on 6 pins at SS and 4 at TT and FF, worst 0.405 ns against 0.32 ns, at the
  ends of routes across a partition;
- `routing`: 23 router violations: 10 end-of-line keep-outs at the south partitions' ingest pins
  and 13 markers on three nets that the router took into the partitions' abstracts, two of them
  shorted onto the partitions' M6 supply straps;
- `lvs`: the router's two shorts.

## RTL

The RTL in `rtl/` is Verilog, one module per file, with the SRAMs, clock gates and synchronizers
behind wrappers. The partition's RTL is that of commit be77441 and the top's that of commit
59395c3, and the layouts are built from them. Reset behaviour of each clock domain, alone and
together, is specified in doc/interface.rst and tested by the testbench (`power_up`,
`core_reset`, `lite_reset`) and the four-state check.

The outline is 398.52 um by 332.10 um (132,348 um2, 1.2:1) with the partition side P = 149.85 um,
an 11.88 um channel and an 11.988 um spine (doc/plan.rst, section 9).

## Targets and measured figures

Each figure names its run. "Twelfth pass" is the build of the partition and of the routed top
(top RTL 59395c3, built at commit dc7fb3e); "ECO" is the timing ECO of commit eeed40c on that
routed top (runs/top_eco.rst); "ECO2" is its second round (commit a002a28) on the first round's
result, with its whole run and own checks (runs/top_eco2.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last ingest beat to last result beat | 2,400 cycles at `FINE_MULTS` = 4 | 2,347 cycles | bench `test=workload`, ECO2 whole run |
| Ingest stall cycles, back-to-back workload | 0 at 8, throttled at 4 | 4,888 | bench `test=workload`, ECO2 whole run |
| Bench runs on RTL | all pass, under 40 s | 12 of 12 | ECO2 whole run |
| Coverage, lines and branches | 90% | 100% and 100% (tail entry of the pass queue excluded, with its reason) | ECO2 whole run |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | ECO2 whole run |
| Mutants, partition | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | whole partition run, twelfth pass |
| Power-up from random states, each release order | no response without a request | 0 of 300 runs fail | `make bench-power-up`, 3879f4f |
| Four-state reset, both resets and each alone | no unknown control output or reset register | none | `check-four_state_reset`, ECO2 |
| Partition, every mode, SS setup and FF hold | 0 | +13.2 ps and +5.4 ps | whole partition run, twelfth pass |
| Partition static IR at workload power | 0.7% | 0.659% | whole partition run, twelfth pass |
| Partition utilization | 54% | 54.07% | whole partition run, twelfth pass |
| Partition power, sustained workload | none | 19.89 mW | whole partition run, twelfth pass |
| Top, every mode and corner, setup and hold (extracted) | 0 | setup -14.1 ps at SS in func and bist (6 endpoints), TT and FF met; hold met everywhere, least +2.2 ps (capture, FF) | ECO2 whole run |
| Top port skew, `core_clk` | 45.2 ps | 37.7 ps SS, 38.0 ps TT, 38.5 ps FF | ECO2 whole run |
| Top slew | 0.32 ns | 6 pins over at SS, 4 at TT and FF (worst 0.405 ns) | ECO2 whole run |
| Top routing, LVS (traced) | clean | 23 router violations; LVS 2 shorts | ECO2 whole run |
| Top static IR at workload power | 1.7% | 1.675% (VDD), 1.462% (VSS) | ECO2 whole run |
| Top DRC | clean | passed | ECO2 whole run |
| Top power, sustained workload | none | 115.57 mW | ECO2 whole run |
| Top cells, cell area, signal wire | none | 44,071 placed cells, 6,613.1 um2, 711,570 um | ECO2 whole run |
| ECO size against the routed top | 100 cells added, 20 resized, none removed | 72, 9, 0; ports, logic, clock tree, pins and outline unchanged | ECO whole run (`frozen`, `goals`) |
| ECO2 size against the first round's result | none added, 12 resized, none removed | 0, 7, 0; ports, logic, clock tree, pins and outline unchanged | ECO2 whole run (`frozen`, `goals`) |
| Top, func, CUGR global route | setup 0 at SS, hold 0 | -148.7 ps SS setup (TNS -798.9 ps, one broadcast), +12.2 ps FF hold, 578 tracks over | `top_route` twelfth pass |
| Top detailed routing | 0 violations | 23 after six rounds (the router of each ECO round: 70, of which 47 clock-to-rail markers that sign-off does not find) | `top_route` twelfth pass, `top_eco`, `top_eco2` |
| Top SLVT share, hold buffers, full-toggle shift IR | 25%, 8%, 1.7% | 0.495%, 7.823% (5,105 buffers, 517.3 um2), 0.909% | own checks, ECO2 |
| Scan shift (40 chains), BIST gate (23 SRAMs), shift-phase spacing | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.749 ns at SS | own checks, ECO2 |
| Flat timing, final netlists and SPEF | 0 | setup SS -179 ps in func and bist (40 endpoints, the `fin_re[6]` broadcast into `u_panel2`), met in shift and capture (+117 ps in capture); hold FF met in func, bist and shift, -3 ps in capture (1 endpoint) | `check-flat_timing`, ECO2 |
| Top own-area utilization | 52% | 22.146% (no floorplan can reach it) | `check-top_own_utilization`, ECO2 |
| Outline and channels | 1.2:1, channels 12 um at most | 1.2000, channel 11.91 um, spine 11.988 um | `check-top_own_utilization`, ECO2 |
| Partition SLVT share, hold buffers, full-toggle shift IR | 25%, 8%, 0.7% | 0.230%, 6.801%, 0.246% | own checks, ECO2 |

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
- Reset behaviour of each domain alone and of both together, tested by `tb:power_up` from random
  power-up states in each release order (`make bench-power-up`), `tb:core_reset`,
  `tb:lite_reset` and the four-state check.
- Constraints for `func`, `bist`, `shift` and `capture` at both levels.
- The partition: whole sign-off run passed, rebuilt from the committed files on a new machine and
  passed again with every figure equal to the record.
- The top to GDS from an empty build folder, and its timing ECO in two rounds: hold met in
  every mode and corner, and a whole run of SIGNOFF OPEN with each failed item on a row of its
  own. Design, bench, coverage, mutants, gate simulation, equivalence, `rtl`, `frozen`,
  structure, crossings, placement, macros, grid, power, IR, DRC, clocks (port skew 37.7 ps at
  SS), corners, parasitics, SDC, constrained, exceptions, levels and goals pass.
- Own checks passing on the final databases: four-state reset, scan shift (40 of 40 chains),
  BIST gate, SLVT share, hold-buffer share (7.823% on the top, 6.801% on the partition),
  full-toggle shift IR and shift-phase spacing.
- Flat timing, setup in shift and capture at SS and FF, hold at SS in every mode and at FF in
  func, bist and shift. Capture SS setup reads +117 ps, on a `scan_en` path; the `test_mode`
  paths to the `scan_out` ports, which missed it by 58 ps after the first round, are no longer
  the worst.

### Open

Figures are the second round's ([top_eco2](runs/top_eco2.rst)), each failed item of the top's
run with its row in [signoff/pending](signoff/pending).

- Setup (sign-off): -14.1 ps at SS in func and bist on 6 input-port endpoints (`m_axis_tready`
  into the result stream, `dl_in_data[406]`, `s_axis_tvalid`), whose budgets count from the mean
  clock arrival. Flat timing, which times through the partitions' netlists, reads -179 ps on the
  `fin_re[6]` broadcast into `u_panel2` (one BUFx6f for all four partitions), where sign-off's
  partition view does not show it; the partition pins of such broadcasts see up to 1.30 ns of
  slew, which sign-off does not judge at macro pins, and no buffer tree has been built for them.
- Slew: 6 pins over 0.32 ns at SS and 4 at TT and FF (worst `place13502/A`, 0.405 ns), each at
  the end of a route of 155 to 165 um across a partition, where no repeater can stand, behind a
  BUFx10 to BUFx16f driver.
- Routing and LVS: 23 router violations. 10 are M5 end-of-line keep-outs at ingest pins of the
  south partitions: the top's wire ends inside the pin and its keep-out lies on the partition's
  metal below; keeping M5 free under those pins inside the partition is not tried. 13 lie on
  three nets that the router took down from M7 into the partitions' abstracts, where M5 is
  blocked and M4 and M6 are free only in pockets; two end on the partitions' M6 supply straps,
  which LVS reports as two shorts. Filling the abstract's pockets would break `macros`, which
  compares the LEF with sign-off's own abstract; top-level blockages over the pockets are untried.
- Flat timing: setup SS -179 ps in func and bist (40 endpoints), the `fin_re` broadcasts of
  the setup item above; hold FF -3 ps in capture on one endpoint (`wgt_data[29]` into
  `u_panel2`, +2.2 ps in the views).
- The top's own-area utilization (R17): 22.146% against 52%, which no floorplan with a 1.2:1
  outline and 54% partitions can reach.
- The ECO's detailed router sweeps the whole die in each of its passes, however few nets
  change: 1 h 24 min on 12 threads and a peak of 39.2 GB in each ECO round, on a machine of
  47 GB. Its own report holds 47 metal-spacing markers between clock nets and the supply rails
  that sign-off's routing check does not find.
- The incremental global router gave no guides to 8 of the 10 nets of the second round's
  resized cells, so that round routes them after a global route of the whole design.
- `make signoff` as one call from an empty build folder has not been run with the recipe as it
  now stands. The first round ran as `make -o top-final top-eco-final` on the twelfth pass's
  build and the second as `make -o top-final top-eco2-final` on the first round's, their whole
  runs by `make signoff-top` and `signoff run` itself, and the own checks one target at a
  time.
- Mutant survivors (top draw, 28 of 30 and 16 of 20 caught): the pass queue's tail entry and the
  bank write-follow interlock, both used only at `FINE_MULTS` = 8; an SRAM bank's `ce` stuck at
  1 while idle (the extra reads reach no result); the sector BIST engine's `done` stuck at 1 and a
  partition BIST engine's `ending` raised early, which change no output (the core ends a memory
  test only when all six engines report done, and they run the same 256 addresses); and the
  joint reset of the sector table pointer lost, which changes SECTOR reads only between a joint
  reset and the next finished coarse stage, where the specification leaves them undefined.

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
lock,design,bench,coverage,mutants` on each level, the power-up test from random states (and
the test seen failing on a spoiled copy), the four-state reset check (and the check seen failing
on a spoiled copy), the partition's flow through placement with its floorplan check (and that
check seen failing), and `signoff run --early` on the placed partition and on the top's
synthesized netlist. From a clean clone with an empty `HOME` it passed in 849 seconds at
commit b1e558d, and in 1,148 seconds at commit a002a28 beside the second ECO round's detailed
router.

## Building

    make panel-place          # partition through placement (flow.mk)
    make panel-final          # clock tree, routing, fill and GDS
    make panel-views          # LEF and Liberty views from the routed partition, one corner a session
    make top-place            # top through placement, on those views
    make top-final            # top clock tree with the clock balance and the repair sessions,
                              # routing, fill and GDS
    make top-eco-final        # timing ECO on a copy of the routed top (eco/), its final report
                              # and GDS in build/eco/bse_top/flow
    make top-eco2-final       # its second round on a copy of the first round's result, final
                              # report and GDS in build/eco/bse_top_eco2/flow (the hand-off)
    make top-bumps            # signoff/bse_top.bumps.toml from the top's grid
    make panel-count          # cell count of the partition at both sizes
    make bench-power-up       # bse_tb's power_up test from 100 random power-up states an order
    make own-checks           # the own checks in checks/, each on the final databases
    make own-checks-bad       # each own check on its spoiled input, which must fail
    make signoff              # both levels from their sources, both ECO rounds, whole sign-off
                              # runs of the partition and of the top after the second round,
                              # own checks
                              # (SIGNOFF_ARGS=--record writes runs/signoff.csv, SIGNOFF_CORES
                              # sets the runs' cores, 12 by default)
    make signoff-top-eco1     # whole run of the top after the first round only
                              # (signoff/bse_top_eco.toml)
    make signoff-top-routed   # whole run of the routed top before the ECO (signoff/bse_top.toml);
                              # these two configurations have no pending rows, so their runs
                              # end in SIGNOFF FAIL; their misses are recorded in
                              # runs/top_eco.rst and runs/signoff_top_whole.rst

Every flow stage saves its database and runs again only when the content of its inputs has
changed (`flow/stage.sh`). Detailed routing is pinned to 8 threads on the partition and 12 on the
top and in the ECO, and the other stages to 4, so runs repeat. The top's router and the ECO's
peaked at about 37 to 42 GB on 12 threads, so nothing else large runs beside them. OpenROAD reads
a script as it runs it, so a script must not be edited while a session uses it. The routed-ECO
sessions of `flow/bse_top/eco.tcl` (`TOP_ECO=1`) are not used by this layout; they last ran on the
tenth pass's routed database with the flow of commit 7bace9c (runs/top_route.rst).
`flat_timing` and `shift_phase_spacing` read both levels from the whole sign-off runs' folders,
`build/signoff/bse_panel` and `build/signoff/bse_top_eco2`.

## Own checks

Sign-off does not measure these targets, so short scripts in `checks/` do, each with its spoiled
input:

| Check | Target | Reads |
|---|---|---|
| `four_state_reset` | no unknown control output or reset register after each reset, and after both together (Icarus) | RTL |
| `scan_shift` | a pattern through all 40 chains | final netlists (the top after the ECO's second round) |
| `bist_gate` | BIST passing on all 23 SRAMs, and failing on a faulty SRAM model | final netlists |
| `flat_timing` | every mode at SS and FF across the hierarchy | sign-off's final netlists and SPEF |
| `shift_phase_spacing` | phase edges at least 0.8 ns apart at every flop, SS and FF | same |
| `slvt_share` | at most 25% of cells per level | final databases |
| `hold_buffer_share` | under 8% of cell area per level | final databases |
| `top_own_utilization` | partition 54%, top own area 52%, outline 1.2:1, channels 12 um | final databases |
| `shift_ir` | full-toggle shift IR at 1.7% (top) and 0.7% (partition) | final databases and SPEF |
