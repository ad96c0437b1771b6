.. ===========================================================================
.. top_eco2.rst : second round of the timing ECO on the routed top
.. ===========================================================================

==================================================
Run: second round of the timing ECO on the routed top
==================================================

After the first round (``top_eco``, commit eeed40c), the flat timing check still read setup
-58 ps at SS in capture on 8 endpoints, where the eleventh pass had met it. The views' capture
sessions gave +163.7 ps, so the paths run through the partitions' netlists, which only the flat
check times.

Findings on the first round's database
======================================

The first round's own flat session (``flat_capture_SS``) and a flat session on sign-off's
netlists and SPEF (``build/signoff/bse_top_eco``) gave the same -58.07 ps. Every path under
30 ps starts at ``test_mode`` and ends at a ``scan_out`` port, through the partitions' output
gates (``scan_out_gate_*``, an AND with ``test_mode``) and then one of the top's 32 AND gates
that pass the partitions' chain outputs (``panel_scan_out``) to the ports. In capture each port has 2000 ps of budget on either side
of the 5000 ps scan_clk period, so such a path has 1000 ps less the 27 ps of uncertainty.

The worst path (``scan_out[12]``, capture, SS, flat)::

    Fanout    Cap   Slew  Delay   Time   Description
         2    6.3   34.3   13.1 2662.6 ^ test_mode (in)
         1    5.9   19.4   41.3 2703.9 ^ input980/Y (BUFx12_ASAP7_75t_R)
         9   35.7  121.4   34.5 2743.4 ^ wire15674/Y (BUFx4f_ASAP7_75t_L)
                     199.3   56.3 2799.7 ^ place13518/A (BUFx2_ASAP7_75t_L)
        16   30.7  201.2  112.1 2911.8 ^ place13518/Y (BUFx2_ASAP7_75t_L)
        23   30.5  202.5  111.0 3045.0 ^ place13517/Y (BUFx2_ASAP7_75t_L)
         2   23.4  159.1   73.4 3140.2 ^ place13516/Y (BUFx2_ASAP7_75t_L)
                     259.0   73.5 3213.7 ^ u_panel1/input3721/A (BUFx2_ASAP7_75t_L)
         9    9.2   67.8   68.5 3282.3 ^ u_panel1/input3721/Y (BUFx2_ASAP7_75t_L)
         1    0.6   15.5   45.3 3336.9 ^ u_panel1/scan_out_gate_4/Y (AND2x2_ASAP7_75t_R)
         1   15.6  106.7   41.4 3378.3 ^ u_panel1/output3942/Y (BUFx2_ASAP7_75t_L)
         1   27.5  126.3   57.6 3474.7 ^ place13949/Y (BUFx3_ASAP7_75t_L)
         1   16.2   64.2   48.9 3585.0 ^ _38_/Y (AND2x4_ASAP7_75t_L)
         1   10.2   22.7   59.2 3679.1 ^ wire5304/Y (BUFx16f_ASAP7_75t_R)
                             3680.5   data arrival time
                             3622.4   data required time
                              -58.1   slack (VIOLATED)

The common cause is the ``test_mode`` tree at the top: three BUFx2 cells in a row
(``place13518``, ``place13517``, ``place13516``) carry ``test_mode`` to the four partitions,
31 of the top's 32 chain-output gates and two clock multiplexers' selects, with 30 fF and 16 to 23 loads each,
and take 300 ps with their wires. The flow's constraints leave setup from ``test_mode`` and
``scan_en`` untimed (``constraints/bse_top.sdc``, mode ``flow``: at the core period these
ports read up to -341 ps to places that no mode times them against), so the flow's repair sized
their trees for slew and load only. All 16 ``scan_out`` paths share that tree; 8 missed, and
5 more were under 30 ps. The partition pins behind it see 259 ps of slew, not the 1.30 ns of the
``fin_re`` broadcasts, which are func paths. ``scan_en``'s tree was built by the tree stage's
BUFx6f to BUFx16f cells, and shift setup had +802 ps.

Method
======

The second round (``eco/bse_top_eco2.mk``, ``make top-eco2-final``) starts from a copy of the
first round's final database and leaves that database as it is.

- The copy is extracted as in the first round. A flat session of each of capture and shift at
  SS (``eco/bse_top_eco2_sizing.tcl``, the first round's Liberty copies, the partition's
  netlist and SPEF) takes every setup path under 30 ps and each top-level buffer on those paths,
  from the paths' start outward. Each buffer is tried at every larger size of its own Vt, and
  keeps the smallest size whose worst slack over those endpoints is within 1 ps of the best its
  sizes give.
- ``eco/bse_top_eco2.tcl`` gives each buffer its size, legalizes with every other cell locked,
  takes the wires off the changed cells' nets, gives them guides by a global route of the whole
  design, and routes them with the detailed router (the other nets keep their wires and lose
  their guides). Fill follows, then the first round's extraction and its 20 timing sessions
  (four modes at SS, TT and FF with the views, at SS and FF flat), and the flow's final report
  and GDS in ``build/eco/bse_top_eco2/flow``.
- Hold was judged before the run in flat sessions on sign-off's netlists and SPEF with the same
  sizes put in by ``replace_cell``: capture FF stayed at -2.65 ps (the ``weight_data[29]``
  endpoint of the first round, untouched), shift FF at +8.33 ps, and capture SS setup went from
  -58.07 to +115.74 ps.

Sizes (capture at SS; the shift session found no path under 30 ps, worst +801.81 ps)::

    resize  input980    BUFx12_ASAP7_75t_R  BUFx12f_ASAP7_75t_R   7.34 ps
    resize  wire15674   BUFx4f_ASAP7_75t_L  BUFx12f_ASAP7_75t_L  20.40 ps
    resize  place13518  BUFx2_ASAP7_75t_L   BUFx12f_ASAP7_75t_L  74.16 ps
    resize  place13517  BUFx2_ASAP7_75t_L   BUFx12f_ASAP7_75t_L  61.29 ps
    resize  place13516  BUFx2_ASAP7_75t_L   BUFx12f_ASAP7_75t_L  35.41 ps
    resize  place13949  BUFx3_ASAP7_75t_L   BUFx4f_ASAP7_75t_L    5.94 ps
    resize  place13960  BUFx3_ASAP7_75t_L   BUFx4f_ASAP7_75t_L    1.32 ps
    worst   setup after  +115.74 ps (all capture endpoints), +147.80 ps (the 13 taken)

First runs
==========

The first two runs (commits 5f92b2e and its successor) stopped before the detailed router, as
the script's guide check requires: the incremental global router, started before the edits and
ended after them, left 8 of the 10 changed nets without guides, with or without each pin taken
off its net and put back. A scratch session on the same database found the same with each cell
moved and legalized, and a whole global route gave all 10 nets guides in 6 s, which the script
now runs.
