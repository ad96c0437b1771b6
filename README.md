# Tarwhine-BSE

Tarwhine-BSE is the beam search engine of a 64-antenna massive-MIMO radio unit. For each sounding
snapshot it forms 16 coarse sectors on each 4x4 panel of the 8x8 array, picks the four strongest
sectors with their best subband, evaluates 32 fine beams over all 64 antennas and reports the best
eight. It is built in ASAP7 at 1,105.92 MHz as one top level, `bse_top`, holding four instances of
one hardened partition, `bse_panel`, with 23 SRAMs.

The datasheet is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review findings with their cover are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, the testbench and the flow through placement are being
brought up; the table below gives each target with its measured figure once a run has made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last ingest beat to last result beat | 1,400 cycles | not yet run | |
| Partition placed WNS, func, SS | -45 ps | not yet run | |
| Top placed WNS, func, SS | -45 ps | not yet run | |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and the ASAP7 platform as installed.

## Test command

    .ci/run

It runs `make ci`: the model's test inputs are regenerated and compared, `signoff run --only
lock,design,bench,mutants` on each level, the partition's flow through placement with its
floorplan check, and `signoff run --early` on each level.
