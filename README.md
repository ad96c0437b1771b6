# Tarwhine-BSE

Tarwhine-BSE is the beam search engine of a 64-antenna massive-MIMO radio unit. For each sounding
snapshot it forms 16 coarse sectors on each 4x4 panel of the 8x8 array, picks the four strongest
sectors with their best subband, evaluates 32 fine beams over all 64 antennas and reports the best
eight on a 64-bit AXI4-Stream, with a history of the last 64 snapshots behind a 32-bit AXI4-Lite
slave. It is built in ASAP7 at 1,105.92 MHz as one top level, `bse_top`, holding four instances of
one hardened partition, `bse_panel`, with 23 SRAMs.

![Routed top, twelfth pass](runs/bse_top_route12.png)

The picture is the top's final database of the twelfth pass, drawn by `flow/layout_png.py` with
the partitions as their abstracts and the strip with the top's SRAMs to the east. The placed
partition is in [runs/bse_panel_place.png](runs/bse_panel_place.png).

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

Figures below come from the twelfth pass: the partition rebuilt from the committed files on a new
machine with an empty build folder (`make -f flow.mk panel-views`), the top built by `make -f
flow.mk top-final` at commit dc7fb3e (RTL of commit 59395c3, flow of commit aa045aa), and the
whole runs at commit b713421 and the own checks at commit b2b1e4c ([top_route](runs/top_route.rst),
[signoff_top_whole](runs/signoff_top_whole.rst), [signoff_panel_whole](runs/signoff_panel_whole.rst)).

The partition `bse_panel` is signed off: `signoff run signoff/bse_panel.toml` gave SIGNOFF PASS
(28 checks passed, 6 not applicable), with every figure equal to the record.

The top, and so the design, is not signed off. Its whole run gave SIGNOFF OPEN (26 passed; open:
routing, lvs, slack, electrical), with one row in [signoff/pending](signoff/pending) for each of
the 28 failed items, so that a miss of any other item fails the run. Open, with their figures:

- `slack`: setup -22.9 ps at SS in func and bist on 8 endpoints (69.4 ps in all): the core
  reset's fan-out into the BIST's partition fail flags (three endpoints) and `m_axis_tready` into
  the result stream's registers. Hold misses by a few ps: -1.5 ps at SS in func and bist (one
  downlink input), -3.2 ps at FF in func and bist (three AXI4-Lite endpoints), -2.2 ps at FF in
  shift, and in capture -10.2 ps at SS, -4.6 ps at TT and -7.4 ps at FF (downlink inputs, two scan
  inputs). TT and FF setup are met;
- `electrical`: slew on 17 pins at SS and 7 at TT and FF, worst 0.493 ns against 0.32 ns;
- `routing`: 23 router violations: 10 end-of-line keep-outs at the south partitions' ingest pins
  and 13 markers on three nets that the router took into the partitions' abstracts, two of them
  shorted onto the partitions' M6 supply straps;
- `lvs`: the router's two shorts.

## RTL

The RTL is frozen at commit be77441, with the top's reset repairs of commit 59395c3, which the
twelfth pass took through a new run of the top (the partition's RTL is unchanged):

- `lite_clk` runs through every reset. The AXI4-Lite slave's reset marker, which had no reset
  and could stop the divider before the slave's synchronizer had sampled its reset, is removed;
  the divider takes a known phase when the first of two resets asserted together is released.
- The pointer to the finished sector table keeps its value through a core reset alone, as the
  tables keep their contents; both resets together clear it.

The outline is 398.52 um by 332.10 um (132,348 um2, 1.2:1) with the partition side P = 149.85 um,
an 11.88 um channel and an 11.988 um spine (doc/plan.rst, section 9).

## Targets and measured figures

Each figure names its run; "twelfth pass" is the build above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last ingest beat to last result beat | 2,400 cycles at `FINE_MULTS` = 4 | 2,347 cycles | bench `test=workload`, both whole runs, twelfth pass |
| Ingest stall cycles, back-to-back workload | 0 at 8, throttled at 4 | 4,888 | bench `test=workload`, twelfth pass |
| Bench runs on RTL | all pass, under 40 s | 12 of 12, 6.3 s | whole top run, twelfth pass |
| Coverage, lines and branches | 90% | 100% and 100% (tail entry of the pass queue excluded, with its reason) | whole top run, twelfth pass |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | whole top run, twelfth pass |
| Mutants, partition | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | whole partition run, twelfth pass |
| Power-up from random states, each release order | no response without a request | 0 of 300 runs fail | `make bench-power-up`, 3879f4f |
| Four-state reset, both resets and each alone | no unknown control output or reset register | none | `check-four_state_reset`, twelfth pass |
| Partition, every mode, SS setup and FF hold | 0 | +13.2 ps and +5.4 ps | whole partition run, twelfth pass |
| Partition static IR at workload power | 0.7% | 0.659% | whole partition run, twelfth pass |
| Partition utilization | 54% | 54.07% | whole partition run, twelfth pass |
| Partition power, sustained workload | none | 19.89 mW | whole partition run, twelfth pass |
| Top, every mode and corner, setup and hold (extracted) | 0 | setup -22.9 ps at SS in func and bist (8 endpoints), TT and FF met; hold -1.5 ps SS and -3.2 ps FF in func and bist, -2.2 ps FF in shift, -10.2 / -4.6 / -7.4 ps SS / TT / FF in capture | whole top run, twelfth pass |
| Top port skew, `core_clk` | 45.2 ps | 37.0 ps SS, 37.4 ps TT, 37.9 ps FF | whole top run, twelfth pass |
| Top slew | 0.32 ns | 17 pins over at SS, 7 at TT and FF (worst 0.493 ns) | whole top run, twelfth pass |
| Top routing, LVS (traced) | clean | 23 router violations; LVS 2 shorts | whole top run, twelfth pass |
| Top static IR at workload power | 1.7% | 1.675% (VDD), 1.462% (VSS) | whole top run, twelfth pass |
| Top DRC | clean | passed | whole top run, twelfth pass |
| Top power, sustained workload | none | 115.58 mW | whole top run, twelfth pass |
| Top cells, cell area, signal wire | none | 43,999 placed cells, 6,606.1 um2, 711,420 um | whole top run, twelfth pass |
| Top, func, CUGR global route | setup 0 at SS, hold 0 | -148.7 ps SS setup (TNS -798.9 ps, one broadcast), +12.2 ps FF hold, 578 tracks over | `top_route` twelfth pass |
| Top detailed routing | 0 violations | 23 after six rounds | `top_route` twelfth pass |
| Top SLVT share, hold buffers, full-toggle shift IR | 25%, 8%, 1.7% | 0.495%, 7.778% (5,045 buffers, 513.8 um2), 0.909% | own checks on the final top, twelfth pass |
| Scan shift (40 chains), BIST gate (23 SRAMs), shift-phase spacing | pass, 0.8 ns | 40 of 40 chains, 23 of 23 SRAMs, 4.748 ns at SS | own checks on the final top, twelfth pass |
| Flat timing, final netlists and SPEF | 0 | setup SS -190 ps in func and bist (45 endpoints, the `fin_re[6]` broadcast into `u_panel2`), capture SS -58 ps; hold FF -3 ps func, -2 ps shift, -11 ps capture | `check-flat_timing`, twelfth pass |
| Top own-area utilization | 52% | 22.129% (no floorplan can reach it) | `check-top_own_utilization`, twelfth pass |
| Outline and channels | 1.2:1, channels 12 um at most | 1.2000, channel 11.91 um, spine 11.988 um | `check-top_own_utilization`, twelfth pass |
| Partition SLVT share, hold buffers, full-toggle shift IR | 25%, 8%, 0.7% | 0.230%, 6.801%, 0.246% | own checks, twelfth pass |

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
- The top's two reset defects (doc/design_review.rst, F10 and F11), each with a test seen
  failing on the RTL before the mend: `tb:power_up` from 100 random power-up states for each
  release order (`make bench-power-up`, 4 of 100 failed in each order before, 0 of 300 now),
  SECTOR reads after a core reset in `tb:core_reset`, `lite_clk` edges with both resets asserted
  in `tb:lite_reset`, and the four-state check's joint group.
- Constraints for `func`, `bist`, `shift` and `capture` at both levels.
- The partition: whole sign-off run passed, rebuilt from the committed files on a new machine and
  passed again with every figure equal to the record.
- The top to GDS from an empty build folder, and its whole run: SIGNOFF OPEN with each failed
  item on a row of its own. Design, bench, coverage, mutants, gate simulation, equivalence,
  `rtl`, structure, crossings, placement, macros, grid, power, IR, DRC, clocks (port skew 37.0 ps
  at SS), corners, parasitics, SDC, constrained, exceptions, levels and goals (latency 2,347
  cycles against 2,400) pass.
- Own checks passing on the twelfth pass's final databases: four-state reset, BIST gate,
  SLVT share, hold-buffer share (7.778% on the top, 6.801% on the partition), full-toggle shift
  IR, shift-phase spacing and scan shift (40 of 40 chains).

### Open

Figures are the twelfth pass's ([top_route](runs/top_route.rst),
[signoff_top_whole](runs/signoff_top_whole.rst)), each failed item of the top's run with its row
in [signoff/pending](signoff/pending).

- Setup (sign-off): -22.9 ps at SS in func and bist on 8 endpoints: the core reset's fan-out into
  the BIST's partition fail flags, and `m_axis_tready` into the result stream's registers.
  Global route had read -148.7 ps on the `fin_re[6]` broadcast, whose cells are one hold cell of
  the first FF session at the register's output and one BUFx6f for all four partitions; flat
  timing, which times through the partitions' netlists, reads that crossing at -190 ps into
  `u_panel2` (636 ps from the BUFx6f to the first cell inside), where sign-off's partition view
  does not show it. One-corner FF hold sessions put hold cells on nets shared with SS-critical
  branches; the guard sessions (off) and a late data derate as a stand-in for SS setup (scratch)
  did not keep them off.
- Hold: -1.5 ps at SS (one downlink input) and -3.2 ps at FF (three AXI4-Lite endpoints) in func
  and bist, -2.2 ps at FF in shift, and in capture -10.2 ps at SS, -4.6 ps at TT and -7.4 ps at
  FF (downlink inputs, two scan inputs). The last hold sessions left +16 ps on the global route of
  their input, and the final global route read +12.2 ps at FF.
- Slew: 17 pins over 0.32 ns at SS and 7 at TT and FF (worst `wire19219/A`, 0.493 ns).
- Routing and LVS: 23 router violations after six rounds. 10 are M5 end-of-line keep-outs at
  ingest pins of the south partitions: the top's wire ends inside the pin and its keep-out lies on
  the partition's metal below; keeping M5 free under those pins inside the partition is not
  tried. 13 lie on three nets that the router took down from M7 into the partitions' abstracts,
  where M5 is blocked and M4 and M6 are free only in pockets; two end on the partitions' M6
  supply straps, which LVS reports as two shorts. Filling the abstract's pockets would break
  `macros`, which compares the LEF with sign-off's own abstract; top-level blockages over the
  pockets are untried.
- Flat timing: setup SS -190 ps in func and bist (45 endpoints) and -58 ps in capture (9); hold
  FF -3 ps in func and bist, -2 ps in shift, -11 ps in capture (30).
- The top's own-area utilization (R17): 22.129% against 52%, which no floorplan with a 1.2:1
  outline and 54% partitions can reach.
- The top's detailed router peaked at 42.1 GB on 12 threads (1 h 34 min), with a CI run beside it
  for 16 minutes; the machine has 47 GB.
- `make signoff` as one call from an empty build folder has not been run with the recipe as it
  now stands. The twelfth pass ran `make -f flow.mk panel-views`, `make -f flow.mk top-final`,
  the whole runs by `signoff run` itself and `make own-checks`, in turn.
- Mutant survivors (top draw, 28 of 30 and 16 of 20 caught): the pass queue's tail entry and the
  bank write-follow interlock, both used only at `FINE_MULTS` = 8; an SRAM bank's `ce` stuck at
  1 while idle (the extra reads reach no result); the sector BIST engine's `done` stuck at 1 and a
  partition BIST engine's `ending` raised early, which change no output (the core ends a memory
  test only when all six engines report done, and they run the same 256 addresses); and the
  joint reset of the sector table
  pointer lost, which changes SECTOR reads only between a joint reset and the next finished
  coarse stage, where the specification leaves them undefined.
- The routed ECO stage (`TOP_ECO=1`) is not used by the twelfth pass: a routed ECO of the top
  costs about as much as routing it again.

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
synthesized netlist. From a clean clone with an empty `HOME` it passed in 845 seconds at commit
7e88fdf (beside no other run), in 974 seconds at commit b713421 (beside the top's detailed router)
and in 973 seconds at commit dc7fb3e (beside the top's placement).

## Building

    make panel-place          # partition through placement (flow.mk)
    make panel-final          # clock tree, routing, fill and GDS
    make panel-views          # LEF and Liberty views from the routed partition, one corner a session
    make top-place            # top through placement, on those views
    make top-final            # top clock tree with the clock balance and the repair sessions,
                              # routing, fill and GDS (TOP_ECO=1 adds an ECO on the routed
                              # database, which routes the whole die again; not used since
                              # the sixth pass)
    make top-bumps            # signoff/bse_top.bumps.toml from the top's grid
    make panel-count          # cell count of the partition at both sizes
    make bench-power-up       # bse_tb's power_up test from 100 random power-up states an order
    make own-checks           # the own checks in checks/, each on the final databases
    make own-checks-bad       # each own check on its spoiled input, which must fail
    make signoff              # both levels from their sources, whole sign-off runs, own checks
                              # (SIGNOFF_ARGS=--record writes runs/signoff.csv, SIGNOFF_CORES
                              # sets the runs' cores, 12 by default)

Every flow stage saves its database and runs again only when the content of its inputs has
changed (`flow/stage.sh`). Detailed routing is pinned to 8 threads on the partition and 12 on the
top, and the other stages to 4, so runs repeat. The top's router peaked at about 37 to 40 GB on 12
threads, so nothing else large runs beside it. `flat_timing` and `shift_phase_spacing` read both
levels from the whole sign-off runs' folders, `build/signoff/bse_panel` and
`build/signoff/bse_top`.

## Own checks

Sign-off does not measure these targets, so short scripts in `checks/` do, each with its spoiled
input:

| Check | Target | Reads |
|---|---|---|
| `four_state_reset` | no unknown control output or reset register after each reset, and after both together (Icarus) | RTL |
| `scan_shift` | a pattern through all 40 chains | final netlists |
| `bist_gate` | BIST passing on all 23 SRAMs, and failing on a faulty SRAM model | final netlists |
| `flat_timing` | every mode at SS and FF across the hierarchy | sign-off's final netlists and SPEF |
| `shift_phase_spacing` | phase edges at least 0.8 ns apart at every flop, SS and FF | same |
| `slvt_share` | at most 25% of cells per level | final databases |
| `hold_buffer_share` | under 8% of cell area per level | final databases |
| `top_own_utilization` | partition 54%, top own area 52%, outline 1.2:1, channels 12 um | final databases |
| `shift_ir` | full-toggle shift IR at 1.7% (top) and 0.7% (partition) | final databases and SPEF |
