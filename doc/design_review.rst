.. ===========================================================================
.. design_review.rst : findings against the plan and their cover
.. ===========================================================================

====================
Design review table
====================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it. Each finding is
listed below with the case that fails, its severity, the change made to the plan, and the test or
run that covers it. A test named ``tb:NAME`` is the run ``+test=NAME`` of the top-level testbench.
Whether each test or run has been made, and its result, is stated in the README and in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With exclusive slots, snapshot n+2 waits for the fine pass of n every second snapshot, so a
       source at one RE every four cycles falls behind without bound.
     - serious
     - The pass reads in ascending RE order and n+2's writes follow it through the same slot, each
       half-word in a cycle in which the pass reads the other bank. Ingest stalls only when a write
       would overtake the pass.
     - tb:workload (back-to-back snapshots with picks on subband 0; no stall is allowed at 8
       multiplies, and at the built value of 4 the latency bound of 2,400 cycles is checked)
   * - R2
     - At 4 multiplies a second back-to-back snapshot completes about 3,164 cycles after its last
       beat, against 2,400.
     - serious
     - Only 4 and 8 are built. A snapshot's first beat waits while more than 1,300 cycles of fine
       work are outstanding.
     - tb:workload and tb:recovery, since 4 is the built value
   * - R3
     - Sample words carry no exponent, so REs of different scale are ranked as equals, and an
       applied exponent needs 60 bits in a 32-bit table.
     - serious
     - One exponent per 16-RE subband, 16 kept per slot and carried with each pick. Powers are
       32-bit unsigned floating point, ordered as integers.
     - tb:exponent against the model
   * - R4
     - A late ``s_axis_tvalid`` inside a subband's last RE makes a fixed realignment add panels of
       different subbands.
     - serious
     - Partitions hold their subband powers until the top takes all four in one cycle.
     - tb:tvalid_gaps against the model
   * - R5
     - The weight SRAM has no write mask, so a 32-bit write would clear the rest of the word.
     - minor
     - Four lanes are staged and written as one 128-bit word by a commit.
     - tb:weights (lanes written out of order)
   * - R6
     - With the phase gates' test enable on ``test_mode``, every domain shifts on every
       ``scan_clk`` edge, and OpenSTA passes no edge through the held gate.
     - serious
     - Phase gates sit on the ``scan_clk`` side of the test multiplexers with test enable tied low
       and enable (not ``scan_en``) or phase. Timing scripts apply case analysis to the
       multiplexer selects.
     - scan shift simulation and the shift-phase spacing script
   * - R7
     - ``m_axis_tready`` low at the end of a pass overwrites or loses the previous results.
     - serious
     - Results move to an output buffer, the history is written from it, and a pass starts only
       when the buffer is empty.
     - tb:backpressure
   * - R8
     - Back-to-back passes leave no idle cycle, so a weight write that waits for one never
       completes.
     - serious
     - A commit takes one cycle from the running pass at a beam boundary. Passes that start after
       the write response use the new word.
     - tb:weights (writes during the workload)
   * - R9
     - With ``scan_clk`` defined only in test modes, the phase counter is unconstrained in func.
     - serious
     - ``scan_clk`` is defined in every mode at the top.
     - CI placement check and ``signoff run --early`` in func
   * - R10
     - A core reset alone stops or speeds up ``lite_clk``, so an AXI4-Lite access never completes.
     - serious
     - The divider has no reset and runs through every reset; it takes a known phase when the
       first of two resets asserted together is released. Core targets answer SLVERR when an
       access reaches the core domain in reset or is unanswered when the reset starts.
     - tb:core_reset and tb:lite_reset, tb:power_up (``make bench-power-up``), four-state reset
       simulation
   * - R11
     - BIST started during traffic corrupts data silently.
     - minor
     - A start is accepted only when idle, ingest is held off during BIST, and the refusal is
       reported in ``STATUS``.
     - tb:bist
   * - R12
     - The forwarded AXI4-Lite clock was missing from the clock table.
     - minor
     - ``s_axil_aclk`` is a generated clock on its port in the SDC and the limits.
     - ``signoff run --early`` on the top
   * - R13
     - Five 84 um tall SRAMs cannot stand along one 145 um edge.
     - serious
     - They stand side by side on the south edge as two facing pairs and a single, about 110 um
       by 84 um.
     - first partition floorplan and its layout picture (``runs/bse_panel_place.png``)
   * - R14
     - A 6 um north row has about 270 tracks for about 271 broadcast nets.
     - serious
     - The north row is 12 um.
     - global route of the top with no overflow in the north row
   * - R15
     - Sizing the partition from synthesis area lifts a 54% floorplan to 56% to 62% after scan
       and repair.
     - serious
     - The side is set from the scan-inserted placed area with room for growth, and utilization is
       measured on the final database.
     - floorplan check on the final partition: 54.07% routed (run ``fine4_route``)
   * - R16
     - A one-hot phase ring on the rising edge of ``scan_clk`` has an edge on every phase and can
       hold two bits.
     - minor
     - A mod-5 counter and decoder on the falling edge.
     - scan shift simulation and the shift-phase spacing script
   * - R17
     - The top's own area is at least 0.8 P^2 plus channels, about 40,000 um2, for about
       5,500 um2 of content, so it reads about 14% against 52%.
     - serious
     - None: no floorplan meets the outline ratio, the partition utilization and the top's
       utilization together. The top is placed at the density its logic needs and the miss stays
       listed with its derivation.
     - floorplan check, figure in ``signoff/pending``

2 Second review of the plan
===========================

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With two exponent sets per slot, snapshot n+2's first beat replaces the subband 0 exponent
       while pass n still reads RE 15 of subband 0, so its last powers are scaled wrongly.
     - serious
     - Each pick carries its own exponent to the fine pass, and the slot's exponent store is not
       read after the pick.
     - tb:exponent (slot reuse with different exponents on the picked subband). At the built
       value of 4 a pass is longer than the admission limit, so n+2 cannot enter n's slot before
       pass n ends, and the run checks that order instead.
   * - S2
     - Cycles lent to weight writes or lost to a held results stream are never recovered at 8
       multiplies, so later snapshots stay above 1,400 cycles.
     - serious
     - A first beat waits while the running pass, waiting passes and snapshots whose coarse stage
       has not finished hold more than 1,300 cycles of work, at both sizes.
     - tb:weights (many writes during traffic, latency of later snapshots)
   * - S3
     - A core reset in mid-snapshot restarts the beat count while the source continues, so every
       later snapshot is offset.
     - serious
     - The beat count restarts after every accepted ``tlast``. A snapshot whose ``tlast`` is not on
       beat 1,023 is discarded without a result.
     - tb:core_reset and tb:discard
   * - S4
     - Resetting the core drops downlink words, although the bus has no ready and neither
       neighbour is in reset.
     - serious
     - The two bus stages have no reset and pass every word through either reset.
     - tb:core_reset (downlink checked during reset)

3 Findings of the first full pass
=================================

The first pass of the top through its flow showed the cases below in the plan's floorplan and
clocking.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Every partition pin faces the spine and the top's logic stands in the strip, so each net
       between them crosses an east partition. With the partition abstract blocking M1 to M6
       whole, no horizontal track was left over a partition and global routing overflowed.
     - serious
     - The abstract keeps the partition's merged shapes, which leaves 62% of M6 free over a
       partition. Vertical overflow of 8,715 tracks remains over the partitions.
     - run ``top_route``
   * - F2
     - The channel and spine were 12.15 um and 12.042 um wide, over the 12 um allowed.
     - minor
     - 44 rows (11.88 um) and 222 sites (11.988 um); the outline follows.
     - ``check-top_own_utilization``
   * - F3
     - The clock gates of domain 0 hang on leaves of the top's tree, so their registers come a
       whole subtree late (up to 400 ps for ``lite_clk``), and the tree builder balances every
       sink to the partitions' insertion delay with chains of delay buffers.
     - serious
     - The tree is built without latency balancing, the gates are moved up the tree and sized to
       ICGx5, and the forwarded clock's buffer stays off the net while the tree is built.
     - run ``top_cts``
   * - F4
     - The top's scan chains were stitched to ``scan_in[0..7]`` and ``scan_out[0..7]``, which
       belong to ``u_panel0``, and removed its output gates.
     - serious
     - Chains take ports 32 to 39 (``SCAN_PORT_OFFSET``).
     - ``check-scan_shift`` (found on the placed top)
   * - F5
     - A net between the strip and the spine is routed around the partition between them, about
       300 um of M3 and M4 along a channel, since the abstract leaves few horizontal tracks over
       a partition; the resizer's buffers for it are legalized beside the driver, and 125 pins
       broke the slew limit (ninth pass, up to 0.856 ns; 0.663 ns behind a BUFx24).
     - serious
     - Detour sessions put buffers at the corners of a path through one gap between the
       partitions (``flow/bse_top/eco.tcl``), the second one only on nets with 150 ps of setup
       slack.
     - run ``top_route`` tenth pass; ``signoff`` electrical
   * - F6
     - The abstract held a pin's own wire below the pin as an obstruction, so the top's wire
       ending on the pin had its end-of-line keep-out on it: 10 router violations at three
       ingest pins of the south partitions in every pass.
     - minor
     - Open. Moving those rectangles into the pin's port (tenth pass) left the keep-outs, now
       against the pin's own metal (12 on six nets), and was taken back; the top's wire ends
       inside the pin. Keeping M5 free under the pins inside the partition is not tried.
     - run ``top_route`` tenth pass; ``signoff`` routing
   * - F7
     - The flow's repair sessions and stage reports read the constraints before the parasitics,
       so ``at_mean_arrival`` chose the port budgets' reference register on timing without
       wires: at FF the core clock's input ports read about 20 ps worse in hold than sign-off
       reads them, and the sessions put hold cells on them.
     - serious
     - Constraints read after the parasitics in ``flow/bse_top/eco.tcl`` and
       ``flow/report_stage.tcl`` (commit aa045aa); ``flow/post_cts.tcl`` is left, being shared
       with the signed-off partition.
     - scratch sessions on the eleventh pass's fast2 input (``runs/top_route.rst``); not routed
   * - F8
     - One-corner FF hold sessions see no SS setup: on an input net shared by a short branch
       that needs hold delay and long branches short of setup, they put HB4xp67 cells (about
       110 ps each at SS), and 33 input-port paths missed setup at SS (eleventh pass, up to
       -79.0 ps).
     - serious
     - Open. Guard sessions at SS that list the nets of paths under 120 ps of setup for the FF
       sessions to leave alone (commit 05977f9) moved the misses to other inputs at global
       route, and are off.
     - scratch session on fast2's input and a tree stage with the guard at global route
       (``runs/top_route.rst``); not routed
   * - F9
     - From an empty build folder ``make signoff`` stopped at the top's synthesis: the
       partition's views had no rule of their own.
     - minor
     - ``top-synth`` depends on ``panel-views`` (commit 7488bc2).
     - ``make signoff`` in a fresh clone, eleventh pass (``runs/signoff_top_whole.rst``)
   * - F10
     - The AXI4-Lite slave's reset marker had no reset, and the ``lite_clk`` divider stopped on
       it while both resets were asserted. From a power-up state with the marker set, the clock
       stopped before the slave's synchronizer had sampled its reset, and after a joint release
       the slave presented ``bvalid`` or ``rvalid`` with no request (4 in 100 random power-up
       states, each release order).
     - serious
     - The marker is removed: ``lite_clk`` runs through every reset, and the divider takes a
       known phase when the first of two joint resets is released. Of the other registers
       without a reset on a clock or reset path, the partitions' reset register follows the
       core reset each cycle, the clock gates' latches follow their enables, and the scan
       phase counter is cleared while ``scan_en`` is low.
     - tb:power_up from 100 random power-up states for each release order (``make
       bench-power-up``); tb:lite_reset counts ``lite_clk`` edges with both resets asserted
   * - F11
     - A core reset cleared the pointer to the finished sector table, while the tables keep
       their contents: after a core reset SECTOR read the other table, and the next coarse stage
       overwrote the latest results.
     - serious
     - The pointer keeps its value through a core reset alone; both resets together, as at
       power-up, clear it (four-state reset simulation checks it in the joint case). The other
       registers that a core reset clears (the four-state check's list) were read by name:
       the rest hold work in progress, counts that the specification restarts (sequence
       number, ``HIST_COUNT``, ``STATUS`` counts) or BIST state.
     - tb:core_reset reads 16 SECTOR entries after a core reset of eight cycles with the engine
       idle
