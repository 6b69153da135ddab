Design review
=============

The plan was read against the requirements before design work, in three independent passes: ordinary operation;
limits, errors and mode changes; and the budgets. A second reading of the plan and the requirements added the cases
S1 to S5. Every finding below was worked through with a concrete case, and the plan was changed.

Later work found more faults in the architecture, the floorplan and the budgets. They are listed as L1 to L17, each
with the run that showed it. The revision after release 1.0 was reviewed as V1 to V5, the metal-only ECO of
release 1.2 as E1 to E5, the repairs of release 1.3 as F1 to F5, and those of release 1.4 as G1 to G5, of which G4
is mended in release 1.5 and G5 in release 1.6.

The last column names the run or check that covers each finding. Bench runs are written as ``part:NAME`` and
``top:NAME`` (the benches' own test names), the project's own checks by their make target, and flow runs by their name
in the run table.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At full bus use (tCCD of 8 CK) the strobe toggles from one burst into the next without a preamble. A tracker
       that waits for a preamble flags every burst after the first as missing and its data as orphan, which doubles
       the records and overflows the FIFOs.
     - Inside a train, burst k+1 starts 16 UI after burst k and takes the next expected slot. The preamble is searched
       for only after a gap.
     - part:workload, part:gaps, part:tracker, top:workload, top:tracking, ``make model`` (message and pipeline
       models)
   * - R2
     - high
     - An AXI read of a partition register is in the fabric when rst_n asserts. Its acknowledge never comes and the
       host hangs. After an AXI-only reset a late acknowledge completes the host's next read with old data. The first
       access after reset can reach a partition that is still in its registered reset.
     - Core reset ends outstanding core transfers with SLVERR. Requests are tagged and stale acknowledges dropped. New
       core accesses wait for every partition's cfg_ready.
     - top:reset_core, top:reset_axi, part:reset (reset mid-access, first access after it), ``make reset-sim``
       (core and axi cases)
   * - R3
     - high
     - The axi_clk divider has no legal reset. On rst_n it would stop the host's clock, and without any reset the
       four-state simulation leaves axi_clk unknown.
     - The divider is reset only while both resets are asserted, each synchronized on clk.
     - top:reset_core, top:reset_both, ``make reset-sim`` (power_up and joint cases)
   * - R4
     - medium
     - At the 2:1 clock ratio a request launched from an axi_clk register is high for two clk cycles, which issues a
       read-to-clear twice. A one-cycle acknowledge can fall between two axi_clk edges and hang the access, depending
       on the parity of the round trip.
     - The bridge makes cfg_req exactly one clk cycle long from the divider phase and holds the acknowledge and its
       data until the next axi_clk edge.
     - top:axi (both parities, read-to-clear read twice)
   * - R5
     - medium
     - Page-miss traffic puts ACT, RD and PREpb, or four one-slot commands, in one core cycle. One event pulse per cycle
       undercounts the commands.
     - The partition reports per-cycle counts on evt_*.
     - top:counters
   * - R6
     - medium
     - A broadcast March C- over 128 addresses wraps on the 64-word macro. Address 64 reads word 0, already written
       with the other value, so all eight violation-log macros fail on a good die.
     - Collars block accesses and compares beyond their macro's depth.
     - part:mbist, top:mbist, ``make mbist-sim`` on the final netlists of top route 3 (all 24 pass, a fault in
       u_part5.u_viol_log fails bit 17 alone)
   * - R7
     - medium
     - With the MBIST enable as a raw tck register bit, a trst_n in mid-run tears macro writes at 1 GHz, and MBIST
       during traffic lets records carry March data with rec_valid high.
     - The start is synchronized into clk, the sequencer owns the enable and changes it between elements only, and
       the partitions flush FIFO and log and hold rec_valid low while it is set.
     - top:mbist (traffic before and during the run, a second run stopped by trst_n), part:mbist
   * - R8
     - medium
     - A 64-bit log entry is read as two 32-bit words while the log wraps every 256 cycles, so the halves can come
       from different violations. A read and a checker write of one entry in one cycle have no defined outcome.
     - The high word is latched on the low-word read, a freeze bit stops logging, and a read during a write returns
       the old entry.
     - part:vlog
   * - R9
     - high
     - One lane-assignment point at the east end brings all eight 130-bit streams through the spine: about 990 wires
       cross the cut between columns 2 and 3, 118% of the M4 and M6 tracks of a 23 um spine.
     - One lane per column, merged in that column's spine segment. A partition aspect of 1.1 gives a 37 um spine.
     - top route 2 and top route 3 (global route without overflow), ``make picture-top``
   * - R10
     - high
     - At about 2.4 W/mm2 with VDD and VSS bumps alternating on 50 um, the top's drop is near 4% against a 1.6% share,
       while the partition's own drop is near 0.2%.
     - The split is top 1.9% and partition 0.5% (2.4% at peak). The M8/M9 mesh is sized from a static IR run of the
       top alone with the real bump map.
     - top IR run (*Static IR drop of the top*), sign-off ir at partition route 5 (0.395%) and top route 4 (1.688%
       with the partitions' current)
   * - R11
     - medium
     - With the divider register as an ordinary sink at the mean arrival, the AXI registers come 240 ps later
       (clock-to-output, buffer, mux and tree), outside the skew window and near the insertion cap.
     - The divider is clocked from a tap near the trunk root and is exempt from the register skew rule. The axi_clk
       branch has its own insertion row.
     - ``make flat-timing`` on top route 3: the axi_clk registers lie 33.9 ps (SS) and 34.4 ps (FF) from the
       partitions' mean, within 40 ps
   * - R12
     - medium
     - Three macros in one column are 95.2 um tall in a 94 to 97 um core, which leaves under 2 um for halos and margins.
     - The FIFO pair alone forms the column (67.2 um), and the 64x64 stands apart.
     - ``make check-floorplan`` in CI, ``make check-floorplan-top`` (83 of 83 items on top route 3)
   * - S1
     - high
     - Both resets stop axi_clk. The AXI registers have synchronous resets, so they see no edge during the reset, and
       a waiting RVALID survives it. When both resets end together the host sees a stale response, and at power-up
       the slave starts in a random state.
     - The AXI reset is set two cycles into the joint reset, and the divider is held two cycles later. It is held
       high, so the AXI registers take the reset on an axi_clk edge, while axi_clk_out comes from a second register in
       step with it and stops low. A clk counter, set during the joint reset, holds the AXI domain in reset for at
       least four axi_clk edges after the divider restarts.
     - top:reset_both, ``make reset-sim`` (power_up and joint cases)
   * - S2
     - medium
     - Two partitions share a lane. The trace port has one valid bit per lane, so the lane narrows a record's source
       only to two subchannels, and the hardened partition has no identity input.
     - Bit 127 of the record is zero at the partition, and the trace merge sets it to the source row (south 0,
       north 1). Lane and row identify the subchannel.
     - top:workload (row bit checked on every record)
   * - S3
     - high
     - Two writes 9 CK apart leave a 1 CK gap, which cannot hold a postamble and a preamble. A tracker that stays in
       the train starts the second burst 2 UI early, and one that searches for a preamble reports a good burst
       missing.
     - A burst whose expected start is less than G UI (TRACK.gap, reset 5) after the end of the previous one is
       started at its expected slot plus the tracked offset, without a preamble search.
     - part:gaps, ``make model`` (message model)
   * - S4
     - medium
     - Case analysis on the MBIST enable in func removes every path from it at 1 GHz. The enable still switches on the
       running clock and releases the FIFO state in eight partitions, and a slow path leaves the FIFO count wrong by
       one entry while sign-off stays clean.
     - No case value on the MBIST enable in func at either level, so all its paths are timed at 1.0 ns. The mbist
       mode keeps its case value on the sequencer's enable register.
     - func SDC of both levels, sign-off setup at partition route 5 (+11.5 ps) and top route 4 (+26.1 ps)
   * - S5
     - medium
     - One read can break the rank-to-rank, write-to-read and ODT checks in one cycle, and two offending commands can
       fall in one core cycle. The log writes one entry per cycle, and the plan did not say whether violations are
       merged or lost.
     - One log entry per offending command, with a bit for each failed check, queued in command order in four
       entries ahead of the macro. Entries that find the queue full or the log frozen are counted in VLOG_MISSED.
     - part:turn, part:vlog

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - The partition synthesized to 32,087 cells at DELAY_DEPTH 20 and 36,503 at 32, so no depth in the accepted
       range comes near the planned 26,000 instances (about 33,500 placed even at 20).
     - DELAY_DEPTH 20, the nearest, and the planned size corrected to 37,000 instances instead of cutting function.
     - partition sizing (``make size-part``)
   * - L2
     - high
     - trig_stop selected the violation log's missed count into a 33-bit add and saturation in the same cycle, -168.6
       ps against its 400 ps port budget. mbist_en gated rec_valid after its register, a port-to-port path with 70 ps
       left between the two budgets (-56.1 ps).
     - trig_stop is registered at the partition input, and rec_valid leaves its register directly.
     - partition placement 1 and 2, sign-off setup at partition route 4
   * - L3
     - high
     - The mbist_en port, with its 400 ps budget, enabled the 32-bit drop and missed counters in the same cycle:
       -192.5 ps and -149.8 ps.
     - The record FIFO and the violation log follow mbist_en one cycle late through a register of their own, and
       that register also masks rec_valid.
     - partition placement 3 (+6.1 ps), sign-off setup at partition route 4
   * - L4
     - high
     - The AXI outputs were gated by a clk register, so their paths started at a clk edge in the middle of the axi_clk
       cycle and had 1,000 - 900 - 30 ps: -57.2 to -87.4 ps.
     - Every AXI output comes straight from an axi_clk register.
     - top placement 1, sign-off setup at top route 3 (+54.9 ps in every mode and corner)
   * - L5
     - high
     - With the trace pins spread along the east edge and a 12 um east margin, the output stage filled the margin and
       the lanes fanned out over the east partitions, where the top has only M7: global route overflowed by 80,184,
       then 42,725 and 2,787 as the pins were packed.
     - Trace pins packed at 0.144 um beside the spine, the output stage within 45 um of the spine's centre, a 24 um
       east margin, and each lane's region holding the fan-in cone of its registers.
     - top route 1, top route 2 and top route 3 (global route without overflow)
   * - L6
     - high
     - The routed partition dropped 1.14% and then 0.742% against its 0.5% share, at the violation-log macro. Its
       current enters through the macro's M4 pins, which the M5 straps met only every 5.4 um and then 2.7 um.
     - M5 straps at 2.7 um, and a macro grid of M5 straps at 0.9 um over each register file, joined to its M4
       stripes.
     - sign-off ir at partition route 4 (0.394% VDD, 0.356% VSS) and partition route 5 (0.395%)
   * - L7
     - high
     - With 42.3 mW in every partition and M7 straps at 5.4 um, the top dropped 2.13% on VDD and 1.99% on VSS at the
       middle of a partition, over its 1.9% share (top route 2).
     - M7 straps at 2.7 um. Top route 3 had read 0.374% with no partition power, because its levels check failed.
     - sign-off ir at top route 4, the first with the partitions' current: 1.688% against 1.9%
   * - L8
     - high
     - The top's trunk was balanced to the midpoint of the partition view's clock paths (390.5 ps at SS), while the
       partition registers arrive at a flat mean of 432.9 ps, and they spread 85.4 ps flat against their 50 ps share
       (top route 2).
     - The partition's view sessions write the registers' own mean arrival from read-back SPEF (L13), the trunk and
       the top's leaves are balanced to it, and the dividers are left out of the skew. The partition's tree is
       balanced by delay (skew 38.2 ps on partition route 5). After routing, the ECO stage balances the trunk and
       the top's leaves again on the routed parasitics and gives far registers behind a long leaf a chain of their
       own. Skew through the hierarchy went from 120.6 ps (top route 3) to 47.1 ps at SS and 45.9 ps at FF (top
       route 5), and the top's registers lie within 28.6 ps of the partitions' mean.
     - ``make flat-timing`` (top route 2, top route 3, top route 5), sign-off clocks at partition route 5 and top
       route 5
   * - L9
     - medium
     - The core reset register stood beside its synchronizer in the west margin, and its reset reached the east end
       of the spine through over 1 ns of buffered wire: -140.5 ps at the clock tree.
     - core_reset and part_rst_n stand in a 10 um region at the spine's centre.
     - top route 2 (+12.8 ps at the clock tree), sign-off setup at top route 3
   * - L10
     - medium
     - Scan inputs on the west edge reach chain heads in u_part7, in the north-east corner, at speed in the functional
       mode. Each level meets its own budget (400 ps at the top, 750 ps at the partition), yet flat setup of
       scan_in[29:31] is -25.0, -9.7 and -3.8 ps at SS, so the split does not cover that distance.
     - The path carries no data in func and mbist (L17), so its setup is a two-cycle multicycle path there.
     - ``make flat-timing`` (top route 3: +1.6 ps at SS with the scan_in setup lifted), func and mbist SDC
   * - L11
     - medium
     - Case analysis in the flow's constraints held scan_en and test_mode constant, so repair never buffered them:
       8,848 scan-enable pins over the slew limit in the partition (partition route 1) and test_mode at 1.27 ns in
       the top (top route 2).
     - The flow reads constraints of its own, the functional mode with scan_en free, and the top's first electrical
       repair runs with test_mode free.
     - sign-off electrical at partition route 5 and top route 5. The top's scan outputs have port buffers, and
       its last slews over the limit (27 pins on top route 3, 6 on top route 4, up to 695 ps on two long nets) are
       repaired on routed parasitics in the ECO stage.
   * - L12
     - medium
     - The test modes take every input at clk's mean arrival with no minimum delay and put the AXI registers on clk,
       which the functional constraints of the flow never showed to repair: hold missed on 174 endpoints in shift and
       capture at FF, by up to 16.7 ps (top route 2).
     - The flow gives the front-end and trace inputs the test modes' minimum delay of zero and the AXI inputs 40 ps
       less than the functional minimum, and keeps 7 ps more hold uncertainty than sign-off.
     - sign-off hold at top route 4 (+7.6 ps at FF in every mode) and top route 5 (+8.1 ps)

   * - L13
     - high
     - The views were written right after an extraction held in memory, which does not annotate the timer, so every
       net had no wire capacitance. The partition's registers came out 45 ps early behind the clk pin (179.6 against
       224.9 ps at SS), the top's trunk was balanced that much short, and the views' boundary arcs disagreed with
       flat timing by up to 80 ps (scan_in[29], top route 3).
     - Every session that extracts (views, ECO, timing reports, hand-off) writes the SPEF and reads it back
       (flow/extract.tcl).
     - partition route 5 (views from the SPEF: 224.9 ps at SS, 144.8 ps at FF), ``make flat-timing`` (top route 3)
   * - L14
     - high
     - The trunk was balanced on placement estimates, where the partition clk pins stood within 5 ps. Routed, the
       west half came out slower (153 to 160 ps against 137 to 139 ps at FF), and the fe pins of u_part0, u_part1,
       u_part4 and u_part5 missed hold in shift and capture at FF (-10.7 ps flat).
     - The hold ECO stage after routing balances the trunk again on the routed parasitics, by threshold voltage
       alone on the trunk cells over early pins.
     - top route 4 (clk pins 214.9 to 218.0 ps at SS, hold +7.6 ps at FF), top route 5
   * - L15
     - medium
     - The clock generator registers u_clock_reset/axi_div_q_reg and axi_out_q_reg are clocked about 250 ps ahead of
       the other registers by design, yet stand in a top scan chain. The SI pin after each of them needs about 250 ps
       of hold delay (252.7 ps at axi_hold_count_q_reg[3]/SI), which hold repair supplies as a long buffer chain.
     - The generators end chain 32, the later one first, behind a lockup latch clocked from their branch, which
       holds their launch until that clock falls. In shift at FF the three connections keep +184.8, +49.4 and
       +17.7 ps with no hold cell (release 1.1, top leaf order 1).
     - top route 4 (hold repair), top leaf order 1, ``make check-chains``
   * - L16
     - high
     - In the four-state power-up case on the final netlists the divider can be held high from the first clk edge,
       before the AXI registers have taken their reset, so they keep their power-up state until the first
       axi_clk_out edge. s_axi_awready is unknown at 40.1 ns, and every AXI output from the release at 40.0 ns to
       43.5 ns. The RTL run passes, because the RTL model counts the divider's X-to-1 change as an edge.
     - No run of synchronous logic can show a divider edge in a reset held from power-up, so the AXI control
       outputs are gated by an enable register on clk that the joint reset clears directly (RTL change after freeze,
       for this failing test). It loads on the clk edges where axi_clk rises, and its path to the ports has a
       two-cycle multicycle path for setup with its proof in the constraints.
     - ``make reset-sim`` and ``make reset-sim-final`` (power_up case), top route 5
   * - L17
     - low
     - scan_in was timed for setup at 1 GHz in func and mbist, because the kit's SDFH checks SI whatever SE holds.
       With scan_en at 0 the flop's next state is D alone, so the path cannot change a register. A setup false path
       then left the ports unbounded, and sign-off took the 32 partition chain heads for unlisted asynchronous inputs
       (crossings, top route 4).
     - A two-cycle multicycle path for setup from scan_in, counted in the capturing clock, with hold kept at its own
       edge. The proof stands in the func and mbist SDC.
     - func and mbist SDC of the top, ``make flat-timing`` (top route 4, top route 5), sign-off crossings on top
       routes 4 and 5

Review of the first revision's plan
-----------------------------------

The plan of release 1.1 (scan order by clock leaf, hold-cell recovery, a lockup latch after the clock generator
registers, register-file derates from the kit, spare cells) was read once against the released design.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - A lockup latch after axi_div_q_reg and axi_out_q_reg, clocked like its neighbours at the partitions' mean, is
       still transparent when the generators launch about 250 ps early, so the next scan input needs the same buffer
       chain. A latch on the generators' branch is then a top register outside the 40 ps window in flat timing.
     - The generators end their chain behind a latch clocked from their branch. The latch is held with them in the
       ECO's leaf balance and exempt with them from the register skew rule in flat timing.
     - top sign-off (shift and capture hold at FF), ``make flat-timing``, ``make hold-report``
   * - V2
     - high
     - The tree builder takes no sink groups, and leaves change after it (the partition's leaf balance; the top's
       twins, tap chains, leaf balance and the ECO's late leaves), so an order read off the builder's leaves is stale
       at sign-off, while the chain files and checks read the scan stage's order.
     - The stitch stage stitches again after the last leaf move and before hold repair, and every reader takes its
       chain files. The counters stand near their clock gates, so the ECO has no late leaves to add. The chain
       check holds the final databases to the leaf order.
     - ``make check-chains``, ``make check-floorplan-faults`` (leaf_return), ``make shift-sim``, hand-off chain files
   * - V3
     - high
     - Most of the top's hold cells do not sit on SI pins (front-end pins 2,702, AXI outputs, D pins, logic), so a
       quarter of the total cannot be reached by the order alone.
     - The targets are split: the top's cells on SI pins at most a quarter, its total at most half, the partition's
       total at most a quarter. The front-end cells come from the flow's hold uncertainty and repair margin (25 ps
       against sign-off's 8 ps), which the top now takes down to 15 ps.
     - ``make hold-report`` in each run record
   * - V4
     - medium
     - Scaling the macros' hold checks by the early delay factor makes them smaller (50 ps to 34 ps), which is
       optimistic, and the first trial timed only func at SS.
     - Each check is scaled in its pessimistic direction at every corner, the hold check by an early cell_check factor
       above 1 (50 to 81.5 ps). FF hold is timed in every mode at both levels with the new derates.
     - sign-off of both levels (hold at FF in every mode), ``make flat-timing``
   * - V5
     - medium
     - The partition registers' flat spread was 49.1 ps against their 50 ps share in release 1.0, and any rebuild of
       the partition tree (spare cells, new stitching) can cross it and fail the release.
     - The share and the top's 40 ps window are release bars. The partition's tree ends with a second leaf balance on
       the legal placement, which carries what a clock gate or an RVT buffer cannot take to the cells below it.
     - ``make flat-timing``
   * - V6
     - high
     - The port budgets count from the register nearest the clock's mean arrival, which the constraints choose as they
       are read. Every stage after the tree read them before its wires had parasitics and chose a register up to
       10 ps off the mean at FF, so the flow's hold on input paths read better than sign-off's. Three front-end
       inputs of the first 1.1 trial top missed hold by 0.16 ps, and the ECO, which left front-end pins alone, could
       not reach them.
     - Each stage after the tree reads its constraints again once its wires have parasitics. The ECO puts delay cells
       on the front-end pins too, on the twelve rows between them and the die edge.
     - top sign-off (hold at FF in shift and capture, ``runs/top_leaf_2.rst``), ``make flat-timing`` (capture at FF)
   * - V7
     - high
     - The partition's ECO stage of the first 1.1 release attempts ended with routing violations (18, then 67, then 7)
       that the router's iterations, a rip-up of the named nets and a whole new route did not clear. Each route had
       first stopped on DRT-1231 at u_record_fifo/g_prefetch[0].data_reg[22]/SE, on a net that the ECO did not touch,
       and had gone on in the same session, which kept the stopped pass's violations to the end. The ECO had a net to
       rebuild at all because setup repair at global route removed a scan-enable buffer and left its driver at 339 ps.
     - Global route repairs slews again after its timing repair. The ECO routes each attempt in a session of its own,
       after taking up the wires of every net that the attempts before it named; on the first attempt's partition the
       second attempt routed clean. Why the pin has no access point after the route stage is not known.
     - ``runs/release_1_1_attempt_1.rst``, ``runs/release_1_1_candidate.rst`` and ``runs/release_1_1.rst``
       (partition ECO clean in attempt 2, top ECO in attempt 1)

The misses of top route 4 that were faults of the implementation, not of the design (six pins over the slew limit
on two long nets, and the top registers' 41.7 ps from the partitions' mean at FF in flat timing), were repaired in
the ECO stage of top route 5. The sign-off pending list holds only the surviving mutants.

Review of the metal-only ECO plan
---------------------------------

The plan of release 1.2 (record drops as a cross-trigger source behind an enable, and new revision fields, made at
the top on the spare cells of release 1.1) was read once against the released design and the sign-off command's
rules. The ECO's bench, sign-off configuration and make targets named below run at commit 670455c.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A frozen table that keeps only base_layers, ports, pins, pin_order and outline holds no check in which a spare
       cell changes, so ``except = ["spare*"]`` matches nothing and the frozen check fails on it. The record check
       finds no row for the new configuration, and a goal on the spare cells used names no figure of the run.
     - The frozen table keeps placement and clock_tree as well, where ``spare*`` covers the spare flip-flop as the
       clock tree's one new sink. Goals stand only on cells_added, cells_removed, cells_resized, cells_moved,
       nets_rerouted and slack. The configuration is run whole once with ``--record`` before the release.
     - sign-off of the ECO top (configuration dbc_top-eco1)
   * - E2
     - high
     - The scan stitch, the chain definitions and the floorplan check leave every spare flip-flop out of scan and stop
       when one stands in a chain. The ECO top would get no chain files, and the chain check would count one
       flip-flop too many.
     - The ECO writes its own chain data with the used flip-flop as a scan register, and the chain readers take that
       data for the ECO top.
     - chain check and shift simulation on the ECO netlist, hand-off chain files of the ECO top
   * - E3
     - medium
     - The core reset clears part_error, but the partitions take it one cycle later (two registers after the
       synchronizer against one), so ``evt_drop`` can be nonzero in its first cycle. A drop term ORed in after the
       reset gating sets part_error during the reset, and equivalence with the patched RTL fails.
     - The drop term enters before the reset gating, or is gated by the core reset itself (a NOR2 of the enable's QN
       and the reset). The ECO takes the first: the second missed setup by 256 ps on the reset's long net in its
       second trial (``runs/eco1_trials.rst``).
     - equivalence of the ECO top (dbc_top-eco1), the ECO bench's core-reset run with the enable set and drops in
       and just after the reset, and the planted fault drop_after_reset_gating, which that run catches
       (``make eco-mutants``)
   * - E4
     - medium
     - The rebuilt 1.1 top database is where the frozen check starts, but no committed file held release 1.1's
       checksums. A rebuild that moved one cell would pass every check while its metal no longer fits the 1.1 base
       masks.
     - eco/ holds the SHA-256 of release 1.1's final DEF, final netlist and GDS at both levels, and make stops on a
       difference before the ECO reads the databases.
     - the release run's checksum comparison before the ECO
   * - E5
     - low
     - The plan said that with the enable clear every register behaves as in release 1.1, while TOP_ID and the IDCODE
       change in any case.
     - The interface states the revision fields as changed whatever the enable.
     - the ECO bench's TOP_ID read through AXI4-Lite and IDCODE read through the TAP, and the planted faults
       top_id_old and idcode_old (``make eco-mutants``)

Repairs of release 1.3
----------------------

Release 1.2 showed five faults at its ports, four in the partition and one at the top. Release 1.3 mends them in the
RTL of both levels, which are laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - ts_sync is high at the partition in two cycles a few apart, or held high, while a read whose P or matched S lies
       before the first restart is still in the tracker. Its record reads 0xFFFFFFF8 instead of 0x00000128, because
       the record assembly remembered one restart only, and the second overwrote it. At the top, two rising edges of
       trace_ts_sync 2 to 6 cycles apart do the same.
     - The record assembly keeps the local time of each of the last 64 cycles, as far back as the tracker's UI time
       reaches, and stamps every record with the count of the cycle that holds its UI.
     - part:config (two restarts 1 to 5 cycles apart and one held for 4 cycles, with P and matched starts up to 3
       cycles before them), top:tracking (two restarts 2 to 6 cycles apart)
   * - F2
     - high
     - Overrun traffic (rl 64, wl 62, W 3, G 2, 28 commands in 84 CK on rank 0, some with bursts) delays burst records
       behind MISSING ones, and a third signature that arrives while two are held is lost. Every later burst record
       then carries the next burst's signature, one command gives neither a record nor a drop, and held records
       leave after newer ones. After 16 such records the partition makes no record until a reset.
     - The signature hold has a place for each of the tracker's 16, so a signature waits as long as its record does.
     - part:tracker (40 overrun rounds from reset, then ten reads on time: every command a record or a counted drop,
       records in order of E with their own signatures)
   * - F3
     - medium
     - The tracker resolved at most two commands a cycle, so its resolution fell behind the UI that decide it. Behind
       an early burst and four colliding commands (rl 118, wl 49, W 6, G 3), a write whose preamble starts 2 UI
       before its P was reported MISSING instead of EARLY. Behind three failed searches with E two UI apart (W 2), an
       orphan burst one UI after the last window gave no record, in 36 of 384 placements.
     - The tracker resolves up to four commands a cycle in rank order, and up to eight when all of them end MISSING
       (G4). Release 1.4 adds the resolution of every colliding command in the cycle after a capture (G1), which is
       what keeps the search in view behind any number of collisions, and lets commands that end MISSING in the cycle
       of an orphan's check block only the UI up to their own end (G3).
     - part:window (a search behind four collisions from reset in every slot, an orphan behind two to four misses of
       both orders at every W from 2 to 7 and every slot)
   * - F4
     - low
     - Reads in CK slots 0 and 2 of ten cycles, each with a write whose E falls between theirs (rl 72, wl 40), fill the
       tracker so that three commands are dropped in one cycle. evt_drop saturated at 2, so CNT_DROP[5] read 36 while
       u_part5's DROPS read 42.
     - evt_drop is 4 bits and carries the exact count of a cycle, 0 to 11 (eight commands with the tracker full, two
       replaced in the delay lines, one record). The counters and the cross-triggers take all four bits.
     - part:fifo_full and top:counters (three and four drops in one cycle, CNT_DROP against DROPS and the drops
       fields)
   * - F5
     - high
     - At the end of a run busy fell and done rose on one clk edge, each through its own synchronizer, so a
       Capture-DR between their arrivals read busy with done, or neither. A core reset one tck cycle before a capture
       cleared the fail bits in clk while the synchronized done was still high, so a die with a stuck bit in
       u_part2's record FIFO read as a pass.
     - Busy and done cross as one two-bit code whose every step flips one bit (00 idle, 01 busy, 11 done, and 10 for
       one cycle while a core reset clears done). The fail bits have no reset, load only at the end of a complete run
       and are captured only while the synchronized code reads done.
     - ``make mbist-status-sim`` (a random crossing delay in every synchronizer, captures in six tck phases around the
       end of each run), top:mbist (rst_n 8 to 36 ns before a capture at done, with and without a planted fault),
       sign-off crossings of the top

Repairs of release 1.4
----------------------

Release 1.3 still broke the burst tracking rules in two cases, both in the tracker (G1, G2). The mend of G2 was
read against the orphan rule and gave a third (G3). Release 1.4 mends all three and is laid out again at both
levels. A randomized probe of the mended tracker then found a fourth (G4), which release 1.5 mends, and the orphan
check of release 1.5 lost a burst with the tracker full (G5), which release 1.6 mends.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - W 4, O saturated at +15, a read A LATE by 4 and eight commands of both directions with E 2 UI apart behind it,
       all colliding, then a read V whose preamble starts 2 UI after B_end (rl 72, wl 40). The slots emptied after the
       capture and resolved four collisions a cycle, so V reached a slot four cycles after the capture, with its
       window five UI behind the view, and was reported MISSING instead of EARLY.
     - A capture also records its collision bound B_end - O (E + 16 of the captured command, S + 1 or S + 32 where O
       saturates). In the next cycle every waiting command below it resolves MISSING at once, each slot skips its own
       colliding entries, and the first command that searches is evaluated two cycles after the capture, as it is
       without collisions. A MISSING record keeps E in the queue and gets P = E + O at the head.
     - part:window (seven to fifteen collisions behind a LATE capture at O +15, eight in every CK slot, and nine
       behind an EARLY capture at O 0)
   * - G2
     - medium
     - After a latency change (rl 72, wl 68, then rl 45, wl 41), two reads and two writes of each setting have their E
       in one cycle. The tracker inserted at most four commands a cycle and counted the other four as dropped, with
       its places free.
     - Eight insertion lanes, one for each command that can come up in a cycle; only commands beyond the free places
       are dropped.
     - part:window (four to eight commands due in one cycle around a LATENCY write, with DROPS and the evt_drop
       total)
   * - G3
     - medium
     - With eight lanes, eight failed searches whose windows end in one cycle (W 4, O +4), and an orphan burst one UI
       after the last window. The slots resolve four a cycle, so four commands are still unresolved when the orphan's
       preamble is checked, and the burst gives no record.
     - The orphan check also passes when every waiting command resolves MISSING in that cycle, and then blocks only
       the UI up to each one's end. The orphan takes the entry after them.
     - part:window (eight commands due in one cycle, then an orphan, from O 0 and from O +4 at W 4; bursts of no
       command 24 to 40 UI before a lone read's E over every tracker place)
   * - G4
     - medium
     - After two MR0 latency changes (rl 71, wl 72, then 58 and 56, then 42 and 40, W 6, O 0), eight commands without
       data have their E at 602 to 608 UI, so their windows all end in one cycle, at 608 to 614 UI. A ninth with E
       614 has the only preamble start, at 615, in its window. The slots resolve the eight four a cycle, so the ninth is first
       evaluated two cycles after the windows end, when UI 615 has left the view, and it is reported MISSING instead
       of LATE.
     - Failed searches resolve as fast as windows can end: at most eight commands have their E in one cycle (four E,
       each at most one read and one write), and eight can now resolve in a cycle. Behind each slot a shadow holds the
       entry four places on, with its window, whether the window has ended, and P < B_end. When all four slots resolve
       MISSING, the shadows that fail resolve MISSING too, in rank order. Each slot compares the entry eight places on
       beside the one four places on, and takes it when its own entry and its shadow both resolve, so the first
       command that searches after them is evaluated in the next cycle, also behind a capture.
     - part:window (the case shifted by 96 UI, the ninth in each of the four slots, with the start after the eight
       windows and one UI later, and the eight alone), part:tracker
       (random episodes: eight misses that end in one cycle, from a quiet tracker and behind a capture, and fifteen
       misses that end in two cycles, each followed by a search whose only start lies after them)
   * - G5
     - medium
     - A read matched 16 UI ahead of fifteen reads and writes without data whose E fill the 16 UI behind its burst
       (two latency changes pack them), then a burst of no command one to three UI after the last window. The read's
       record waits at the head for its signature, so all 16 places are still held when the orphan's preamble is
       checked. The orphan check required a free place, and the burst gave neither a record nor a drop count.
     - An orphan found while all 16 places are held is not captured, leaves B_end unchanged and is counted as one
       dropped record (DROPS, evt_drop and the drops field of the next record). No command comes up in that cycle, so
       the count stays within eight.
     - part:tracker (48 cases over W 0 to 7, O 0, +5 and -6, D 0, +2 and -4, every CK slot and orphans one to three UI
       after the last window, each giving its record or one counted drop, and nine without the leading read, which
       must give the record)
