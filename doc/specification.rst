Hazel-DBC specification
=======================

Hazel-DBC is the command-to-data correlator of a DDR5 protocol analyzer. It watches four DIMM channels, which are
eight subchannels, and matches every data burst on a subchannel to the column command that caused it. Each burst is
signed with a CRC-32, its timing against the command and against the bus turnaround rules is checked, and one
128-bit record per burst is streamed to a 512-bit trace port. The PHY capture front ends and the capture memory
controller are neighbours outside this block.

We build it in ASAP7 at 1.0 GHz as one hardened partition, ``dbc_part``, placed eight times, plus a top, ``dbc_top``,
that holds the shared logic. Ports, registers, the record format and the exact behaviour seen at the pins are given in
*Interface of Hazel-DBC*. This page gives the structure, clocking, test architecture, floorplan and budgets, and
derives the main sizes.

The page describes release 1.6, in which both levels are laid out whole from RTL that holds the record-drop
cross-trigger and the revision fields of release 1.2 (section Release 1.2) and the repairs listed in *Design
review*, sections Repairs of release 1.3 and Repairs of release 1.4 (G4 is mended in release 1.5 and G5 in release
1.6).

Levels and units
----------------

========== ========== ======== ================================ ======================================
Level      Module     Placed   Planned size                     Macros
========== ========== ======== ================================ ======================================
partition  dbc_part   8        37,000 instances (first plan     2 x fakeregfile_128x64, 1 x fakeregfile_64x64
                               26,000)
top        dbc_top    1        19,000 instances of its own      none of its own
                               (first plan 18,000)
========== ========== ======== ================================ ======================================

The first plan counted 7,500 scan flip-flops and 18,500 other cells per partition. At the first synthesis the
partition had 33,556 cells at DELAY_DEPTH 24, 32,087 at 20 and 36,503 at 32 (*Partition size against DELAY_DEPTH*).
The delay lines and the tracker's half-burst registers hold more state than estimated, so no depth in the accepted
range of 20 to 32 comes near 26,000. We build with DELAY_DEPTH 20, the nearest, and correct the planned size instead
of cutting function. With the tracker's 16-entry command queue and the repairs of releases 1.3 to 1.6, the
partition synthesizes to 42,389 cells besides its three macros and is routed as 47,768 placed instances, macros
included. The whole design is routed as 8 x 47,768 + 32,443 = 414,587 placed instances.

Partition i serves subchannel i, and DIMM channel k owns partitions 2k and 2k+1. The south row holds u_part0 to
u_part3 from west to east, the north row u_part4 to u_part7.

Partition units, in data-flow order:

===================== =================================================================================
Module                Function
===================== =================================================================================
dbc_fe_capture        Registers every fe_* input at the outer edge and stamps it with the local time
dbc_cmd_decode        Decodes the four CK slots of a cycle, including two-slot commands that straddle a
                      cycle, and snoops MRW for read and write latency and write leveling
dbc_turn_check        Keeps per-rank, per-bank-group access ages and checks rank-to-rank, read-to-write
                      and write-to-read gaps, ODT and write-leveling windows
dbc_delay_line        Read and write instances; carry each column command to its expected data slot
dbc_burst_track       Finds preambles after a gap, follows gapless trains, aligns each burst to its
                      command inside the tracking window, flags MISSING, EARLY, LATE and ORPHAN
dbc_track_offset      The expected-offset register and the window compare of the alignment loop
dbc_crc32             CRC-32 of the 640-bit burst, 320 bits per cycle, pipelined
dbc_record_fifo       Record FIFO of 128 entries in two macros, with a bypass when empty
dbc_viol_log          The 64 most recent offending commands in one macro
dbc_part_regs         Configuration and status registers, the configuration bus protocol
dbc_mbist_collar      One per macro: port mux, compare, sticky fail bit, depth blocking
dbc_rf_128x64,        Wrappers of the SRAM macros
dbc_rf_64x64
===================== =================================================================================

Top units:

===================== =================================================================================
Module                Function
===================== =================================================================================
dbc_clock_reset       axi_clk divider, test clock mux, forwarded clock, reset synchronizers
dbc_axi_slave         AXI4-Lite slave, AXI-domain register file, bridge to the core clock
dbc_cfg_fabric        Pipelined configuration buses to the partitions, read return, core registers
dbc_trace_merge       Eight record streams into four 128-bit lanes, one lane per column
dbc_xtrig             Cross-trigger matrix from partition errors, record drops (while enabled) and the
                      trigger inputs to the trigger outputs and the stop latch
dbc_sc_counters       Per-subchannel counters of commands, bursts, violations and drops
dbc_ts_sync           Global time base and the timestamp restart broadcast
dbc_tap               IEEE 1149.1 TAP with IDCODE (version 2), BYPASS and the MBIST registers
dbc_mbist_seq         March C- sequencer for all 24 macros
===================== =================================================================================

SRAMs, clock gates and synchronizers are always instantiated through wrappers (dbc_rf_128x64, dbc_rf_64x64,
dbc_clock_gate, dbc_sync).

Clocks and modes
----------------

=============== ====================================================== ======== =========================================
Clock           Source                                                 Period   Domain
=============== ====================================================== ======== =========================================
``clk``         top port ``clk``                                       1.0 ns   every partition register and the top's
                                                                       (10 ns   core logic
                                                                       in shift
                                                                       and
                                                                       capture)
``axi_clk``     divide-by-2 of clk in dbc_clock_reset, defined on the  2.0 ns   AXI slave, AXI-domain registers, the
                buffer after the divider register                               AXI side of the bridge
``axi_clk_out`` a second divide-by-2 register in step with the         2.0 ns   the external AXI4-Lite host
                divider, gated by test_mode, at the top port
``tck``         top port ``tck``, asynchronous                         20 ns    TAP controller and its data registers
=============== ====================================================== ======== =========================================

The partition has the single clock ``clk``, and every partition port is synchronous to it. axi_clk and clk are
synchronous, so crossings between them are timed paths. Only tck crosses asynchronously. MBIST run and the two-bit
MBIST status code cross through synchronizers, and the fail bits as a word held in clk that the TAP captures only
while the synchronized code reads done.

The status code is 00 idle, 01 busy and 11 done, with 10 for one cycle when a core reset clears done. A start goes
from 00 or 11 to 01, a complete run from 01 to 11, an abort or a core reset during a run from 01 to 00, and a core
reset at done from 11 through 10 to 00. Every step flips one bit, so the TAP always takes a code that the sequencer
held. The two steps of a core reset at done come one cycle apart, and the constraints bound each clk-to-tck path to
one core cycle, so they reach the TAP's synchronizers in order. The 24 fail bits have no reset and load only at the
end of a complete run, one cycle before the code goes to done, so they never change while the TAP can see done.

The divider register and the axi_clk_out register are clocked from a tap near the root of the clk trunk, early enough
that the registers behind the divider, its buffer and the test clock mux land within 40 ps of the partitions' mean
register arrival at SS and FF. The AXI outputs leave axi_clk registers, and the ready, valid and response outputs then
pass an AND gate with the clk-domain output enable (see Resets). That enable loads only on the clk edges where
axi_clk rises, so every AXI output is timed against axi_clk_out over the whole axi_clk cycle. The joint reset clears
it on any edge.
The divider is a clock generator and is exempt from the register skew rule.

In shift and capture the test clock mux replaces axi_clk with clk, so the whole scan array runs on one clock, and
axi_clk_out is held low. The SDC of those modes defines no axi_clk or axi_clk_out.

======== ====================================== ========= ===============================================
Mode     Case analysis                          clk       Purpose
======== ====================================== ========= ===============================================
func     test_mode = 0, scan_en = 0             1.0 ns    normal operation; the MBIST enable is timed
shift    test_mode = 1, scan_en = 1             10 ns     scan shift
capture  test_mode = 1, scan_en = 0             10 ns     scan capture
mbist    test_mode = 0, scan_en = 0,            1.0 ns    March C- at speed
         MBIST enable = 1
======== ====================================== ========= ===============================================

In func the MBIST enable carries no case value at either level. It changes on the running clock, crosses the spine
to eight partitions and releases their FIFO and log state, so every path from it is timed at 1.0 ns. In mbist the
case value is set on the output pin of the sequencer's enable register, because case analysis does not pass through
the synchronizer in front of it.

Resets
------

Each clock domain has its own reset. ``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are asynchronous inputs, each
synchronized on clk by two registers and then used as synchronous resets. ``trst_n`` resets the TAP, which is the only
logic with an asynchronous reset, because ASAP7 has no scan flip-flop with one. The partition sees a registered,
synchronous ``rst_n`` from the top and registers it once more.

What each reset does alone is stated in *Interface of Hazel-DBC*, section Clocks and resets at the top. In short:

- Core reset alone ends every outstanding AXI transfer to a core address with SLVERR and refuses new ones until every
  partition reports ``cfg_ready``. The trace port goes idle and the AXI-domain registers keep their contents. The
  MBIST sequencer keeps the last run's fail bits, so a capture that still sees done after the reset reads that run's
  result.
- AXI reset alone leaves the partitions and the trace port running. The bridge drops any acknowledge that returns
  after the reset, so it never completes a new transfer.
- Both resets together hold the divider high and axi_clk_out low, so both clocks stop. Because the AXI registers have
  synchronous resets, the AXI reset is set before the hold, and a counter on clk keeps the AXI domain in reset for at
  least four axi_clk edges after the divider restarts, so the AXI valid and ready outputs are low until then. A
  power-up can leave the divider held from the first clk edge, before the AXI registers have seen an axi_clk edge in
  reset, so their control outputs are also gated by an enable register on clk that the joint reset clears directly.
  It loads on the clk edges where axi_clk rises, and its path to the ports is timed over two clk cycles.
- TAP reset returns the TAP to Test-Logic-Reset. A running MBIST stops at the end of its current March element and
  reports not done.

No port accepts a transfer while the logic behind it is in reset.

Data flow and record latency
----------------------------

Each cycle a partition receives eight UI of 40 DQ bits with two strobe flags per UI, four CK slots of the 14-bit CA
bus and the chip selects of two ranks. DDR5-8000 has a 4 GHz CK, so one core cycle is four CK and eight UI, and a BL16
burst fills two cycles. The decoder places each column command into a delay line at its CK index plus the latency,
and the tracker matches the expected slots that come out against the preambles and data edges that come in.

Record latency is counted from the cycle in which a burst's last UI is on the top's fe pins. The fe pins of the top
connect straight to the partition's, so that cycle is the same at both levels.

====== ========== ==================================================================================
Stage  Level      Work
====== ========== ==================================================================================
1      partition  front-end register
2      partition  UI alignment of the last half burst
3, 4   partition  CRC data term, then combination with the first half and finalization
5      partition  record assembly
6      partition  FIFO write, or the bypass register when the FIFO is empty
7      partition  rec_* output register at the inner edge
8      top        column merge register in the column's spine segment
9      top        lane register in the column's spine segment
10     top        transit along the spine into the trace output register at the east edge
====== ========== ==================================================================================

The limit is 12 cycles, so two cycles are spare. The cross-trigger path depends on this, because the capture side
must stop while the triggering record is still in flight.

Throughput
^^^^^^^^^^

At full bus use a subchannel carries one BL16 burst every two cycles (tCCD of 8 CK), so each partition makes 500
records per 1000 cycles and the trace port must carry exactly four records every cycle (4000 per 1000 cycles). Two
partitions of one column together fill one 128-bit lane. Each lane is merged in its own column's spine segment, so no
record crosses the spine outside its lane and the widest cut carries three lanes.

Records that find the partition FIFO full are dropped and counted, and the next record carries the count. The
analyzer never stalls the bus that it watches.

Memories
--------

============== ========================= ====== =====================================================================
Memory         Macro                     Count  Use
============== ========================= ====== =====================================================================
record FIFO    fakeregfile_128x64        2      128 records of 128 bits, low and high halves side by side, both
                                                ports on clk
violation log  fakeregfile_64x64         1      64 entries of 64 bits, written by the checker, read over the
                                                configuration bus and by MBIST
============== ========================= ====== =====================================================================

The kit's simulation models of these macros have the wrong ports, so we use our own behavioural models, which have
the LEF's pins. A read and a write of one address in the same cycle return the old word.

The Liberty of both macros is a single typical view, with a read delay of 218 ps and setup and hold checks of 50 ps
on every input. We carry it to the slow and fast corners by the kit's own cells, and every timing figure on a macro
path is still an estimate. The ratios come from the kit's SS, TT and FF Liberty of DFFHQNx1, SDFHx1, BUFx2 and BUFx4,
each in LVT, RVT and SLVT. They are read at the slews (9 to 227 ps) and loads (5 to 500 fF) that the macros' own
tables span. Each axis is read at both ends of that range and at every kit point inside it (slews 10 to 160 ps, loads
from 5.76 fF up to the end of each kit table, which is 46 fF for the flip-flops and 92 and 184 fF for the buffers).
The tables are bilinear between their points, so the extremes over the range lie on these points.

============ ==================== ====== ======= ===============================================================
Factor       Kit ratio            OCV    In SDC  Worst point
============ ==================== ====== ======= ===============================================================
late delay   SS/TT 1.596 at most  1.05   1.68    BUFx2 RVT, rising, slew 9 ps, load 92 fF
early delay  FF/TT 0.673 at least 0.95   0.63    BUFx2 RVT, rising, slew 227 ps, load 92 fF
setup check  SS/TT 1.509          1.05   1.59    DFFHQNx1 RVT, rising D, D slew 227 ps, clock slew 9 ps
hold check   SS/TT 1.550          1.05   1.63    DFFHQNx1 LVT, falling D, D slew 227 ps, clock slew 227 ps
============ ==================== ====== ======= ===============================================================

- Delays are compared point by point on the flip-flops' clock-to-output arcs and the buffers' arcs, both edges.
  Across these cells SS/TT runs from 1.22 to 1.60 and FF/TT from 0.67 to 0.84.
- The flip-flops' setup and hold tables change sign across their points, so each check is compared by its largest
  requirement over the points at each corner.
- Both checks are made larger at every corner. Setup takes the late cell_check factor. OpenSTA scales a hold check by
  the early cell_check factor, so that factor is set above 1, and the macros' 50 ps hold check becomes 81.5 ps.
- One SDC serves every corner, so each factor also applies at the corner that it was not taken from, where it is
  pessimistic. The hold factor, for one, comes from SS and is also applied at FF, where the kit's flip-flops need
  0.66 to 0.91 times their TT hold.
- The delay factors stay outside the 10% that sign-off asks of an instance with only a typical view.
- flow/macro_derates.py writes constraints/macro_derates.sdc from the kit, and its ``--check`` option fails when the
  committed file differs from what the kit gives.

Test architecture
-----------------

- Full scan with clock gating. Clock gates are instances of dbc_clock_gate, an ICG cell whose SE pin is driven by
  scan_en.
- 36 chains: four per partition and four in the top, each from its own scan_in to its own scan_out. Chains are
  ordered by placement within clock-leaf groups. Within each level every chain is within 5% of that level's longest,
  and none holds more than 2,500 flip-flops, which is the tester's vector memory.
- A lockup latch stands at every clock-domain crossing of a chain, at the end of every partition chain before
  scan_out, and behind the top's two clock generator registers.
- The TAP and its data registers (62 flip-flops) are left out of scan, because they control the test. The spare
  flip-flops (see Spare cells) are left out too. No other register is left out.
- The scan stage stitches the chains after global placement, in the order of a path through the placed flip-flops
  of each chain's region. Each partition chain holds 2,434 flip-flops and ends on a lockup latch (DLLx1),
  and the top's chains hold 1,470 or 1,471. ASAP7's scan flip-flop has only an inverted output, so a chain with an
  odd number of flip-flops returns its data complemented.
- The clock tree then puts neighbours on different leaves, and hold repair filled each crossing between leaves with
  delay cells: release 1.0 carried 4,849 of the partition's 5,771 hold cells on scan inputs alone. The stitch stage
  therefore takes the chains apart on the database with the tree, after the last move of a leaf and before hold
  repair, and stitches them again with the same lengths and scan ports. The flip-flops of one leaf net stand together,
  so a chain crosses to another leaf only at the end of a leaf's run. The leaves of each chain are ordered so that
  each crossing needs little hold delay at FF: what the capturing leaf's late clock gains on the launching leaf's
  early clock below the point where their paths part, with the length of the hop as a lesser cost. The chains'
  regions are cut from a path through the leaves' centres, so each chain still covers one compact region.
- The top's clock generators (u_clock_reset/axi_div_q_reg and axi_out_q_reg) are clocked about 250 ps ahead of
  the other registers from a branch of their own. They end the top chain that holds them, latest first, behind a
  lockup latch clocked from that branch, which holds their launch until the branch's clock falls. The latch is
  held with the generators in the ECO's leaf balance and exempt with them from the register skew rule.
- The scan stage keeps its chains as ``scan_chains_place.json`` beside each level's database, and the stitch stage
  keeps the final chains as ``scan_chains.json`` and a DEF SCANCHAINS section, which are also read back into the
  database. Every later reader takes the stitch stage's files: the chain definitions of the hand-off (order, length,
  lockup positions, inversion), ``dbc_part.chains`` and ``dbc_top.chains``, written by flow/chain_defs.py, which
  traces each chain through the hand-off netlist and stops on any difference; the shift simulation; and the chain
  check on the final databases, which also holds each chain to its clock leaves. The floorplan check judges the
  scan stage's order on the placed databases. The format is given in *Integration of Hazel-DBC*, section Scan
  chains.
- Scan outputs are gated by test_mode, so they are constant in func and mbist.
- MBIST is started through the TAP. The sequencer runs March C- on all 24 macros at 1.0 GHz, broadcasting commands to
  the collars. Each collar compares in its partition, so only commands go out and sticky fail bits come back. The
  64-word macros block accesses and compares at addresses 64 to 127. While MBIST is enabled the partitions flush
  their FIFOs and logs and hold rec_valid low.

Floorplan
---------

Partition
^^^^^^^^^

The partition area follows from the planned cell mix: 7,500 scan flip-flops at 0.36 um2 and 18,500 other cells at
0.085 um2 give 4,270 um2, about 4,400 um2 with taps. The macros add 2 x 8.36 x 33.6 + 8.36 x 28.0 = 796 um2. At 54%
utilization (cells, taps and macros over the core) the core is 9,630 um2, which at an aspect of 1.1 to 1 is about
103 x 94 um.

- Data flows from south to north: front-end registers along the south (outer) edge, decoder and delay lines, tracker
  and CRC in the middle, record assembly below the FIFO, rec_* pins above it on the north (inner) edge.
- The two 128x64 macros form one column of 2 x 33.6 = 67.2 um, flush with the east edge of the core from the north
  edge down, pins facing west into the logic.
- The 64x64 stands apart near the turnaround checker, flush with a core edge, pins facing the logic. The three
  macros together would be 95.2 um tall, more than the 94 um core, so they never share a column.
- Signals use M1 to M6. The grid has M1/M2 rails and M5/M6 straps, with its pins on M6.

Top
^^^

The top is a 2:1 rectangle with two rows of four partitions. The north row is mirrored about the x axis, so both rows
face the spine with their inner edge and the die edge with their outer edge. With partitions of w x h, channels of
10 um between columns, a west margin of 12 um, an east margin of 24 um for the trace output stage, and margins of
4 um north and south:

- die width = 4 w + 3 x 10 + 12 + 24 = 4 w + 66 um, and die height = width / 2;
- spine height = width / 2 - 2 h - 8 = 2 (w - h) + 25 um.

For the planned 103 x 94 um this gives a die of 478 x 239 um and a spine of 43 um. The east margin was first 12 um,
and the trace output stage there did not route (see *First route of the top*). The partition's aspect therefore sets the
spine. The spine carries at most three 130-bit lanes at its widest cut, the shared configuration write bus, the read
returns of the partitions east of the cut, scan and MBIST: about 520 wires. A spine of 37 um holds 770 M4 tracks
(48 nm pitch) and 578 M6 tracks (64 nm pitch), so the cut uses under 40% of them. Plain channels stay at 12 um or less.

- The spine holds the shared logic. Lane k is merged in the spine segment of column k.
- The east margin holds the trace output registers, the west margin the AXI, TAP and scan interface registers.
- Front-end pins sit on the die edge straight over their partition's fe_* pins. The clk port enters at the south
  edge in the centre channel.
- Top signals use M1 to M7, and M7 crosses the partitions. M8 and M9 carry only power.
- Bumps stand on a 50 um grid over the die, VDD and VSS alternating, and are the power sources in sign-off.

Outlines at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^

The outlines were derived again from the frozen RTL (commit 0d8c167), from its synthesized netlist and its placement
with scan stitched, ports buffered and setup repaired. Utilization counts cells, taps and macros over the core.

========================= ============================== ==============================
Figure                    dbc_part                       dbc_top
========================= ============================== ==============================
Synthesized cells, area   35,426, 6,131 um2              19,779, 2,950 um2
Placed cells, area        35,878, 6,039 um2              25,371, 4,150 um2
Taps, macros              45 um2, 796 um2                163 um2, 104,235 um2
Core                      118.37 x 108.00 um, 12,784 um2 542.81 x 271.08 um, 147,144 um2
Utilization at placement  53.8%                          73.8%
Die                       119.45 x 109.08 um             543.89 x 272.16 um
die_area_um2              13,029.6                       148,024.6
========================= ============================== ==============================

- The partition's placed area of 6,880 um2 (cells, taps and macros) needs 12,741 um2 of core at 54%. The core is the
  nearest fit on the row and site grid at an aspect of 1.1 to 1, and the die adds a 0.54 um ring for the end caps
  and pins.
- The top's die follows from the partition outline by the rule above (4 w + 54 um wide, half as tall, snapped to row
  pairs), with the east margin at 24 um and the west at 12 um, so the width is 4 w + 66 um. The top's own logic
  (4,313 um2 with taps) does not set the outline. The macros counted for the top are the eight partitions.

Release 1.6 keeps these rules with the repaired RTL, whose partition synthesizes to 42,389 cells besides its three
macros. At 54% its core is 127.44 x 116.10 um (55.2% at placement), its die 128.52 x 117.18 um (15,060 um2), and
the top's die 580.18 x 289.98 um (168,239 um2). Both dies are larger than the
frozen outlines above and within the sign-off goals of 15,100 um2 and 169,100 um2.

Spare cells
^^^^^^^^^^^

Both levels carry groups of spare cells, so that a later logic fix can be made in the metal layers alone. The spares
stage (flow/spares.py) places them on the legalized placement, before the clock tree, and fixes them there. Every
spare cell is named ``spare_NN_ROLE`` (``spare_07_nand2``, ``spare_07_flop``) and each group's tie net
``spare_NN_low``, so the spare cells and their area are counted by the prefix ``spare_``.

Each group holds the same 18 cells. Each function takes the master that the level already uses most, among those
that the layout stages allow, so the spares bring no new cell type into a level.

=============== ===== ======================= =======================
Function        Count dbc_part                dbc_top
=============== ===== ======================= =======================
scan flip-flop  1     SDFHx1_ASAP7_75t_L      SDFHx1_ASAP7_75t_L
AO22            1     AO22x1_ASAP7_75t_R      AO22x1_ASAP7_75t_R
AOI21           1     AOI21x1_ASAP7_75t_R     AOI21x1_ASAP7_75t_R
OAI21           1     OAI21x1_ASAP7_75t_R     OAI21x1_ASAP7_75t_R
NAND2           4     NAND2x1_ASAP7_75t_R     NAND2x1_ASAP7_75t_R
NOR2            4     NOR2x1_ASAP7_75t_R      NOR2x1_ASAP7_75t_R
buffer          1     BUFx2_ASAP7_75t_L       BUFx2_ASAP7_75t_R
inverter        4     INVx1_ASAP7_75t_R       INVx1_ASAP7_75t_R
tie low         1     TIELOx1_ASAP7_75t_L     TIELOx1_ASAP7_75t_L
=============== ===== ======================= =======================

- The kit has no MUX2 cell. A multiplexer is made from the group's AO22 and one of its inverters on the select.
- Every input of the group is tied low by the group's own TIELO, the flip-flop's D, SI, SE and CLK included. The
  outputs are left open.
- The gates and the tie are dont_touch, so repair neither resizes nor buffers them. The flip-flop is not, because the
  clock tree builder stops on a dont_touch register (ODB-0370). Its clock is tied, so no tree reaches it.
- The spare flip-flops are left out of the scan chains, and the chain lengths above do not count them. A metal-only
  change that uses one as a register joins it to a chain by metal and lists it in the chain data as an ECO register,
  after the flip-flop that precedes it. The chain definitions, the chain check and the shift simulation take a spare
  flip-flop in a chain only where it is so listed, and stop on any other.

The number of groups is 1% of the level's cell area (taps, fill and macros aside) over the area of one group,
rounded up. The groups stand on a regular grid whose cells are close to square. In the partition the grid covers
the core. In the top it covers the spine between the two rows of partitions, where the top's own rows are, so there
it is a single row along the middle of the spine.

- The cells of a group go on the free sites nearest its grid point, the largest first. A site is free where no
  placed cell, macro, partition, halo or blockage stands, and each cell takes the orientation of its row, so its
  supply pins lie on the rails.
- Every cell must stand within a third of the smaller grid pitch of its point, measured to the cell's centre. A
  group that does not fit stops the stage with an error.
- A grid point that falls on a macro moves off the macro's nearest free side by that distance.
- The cells are FIXED, so the legalization of later stages places other cells around them.

========= ====== ======= ================ ===== ========== ========== ======
Level     Groups Grid    Pitch (um)       Cells Area (um2) Cell area  Share
========= ====== ======= ================ ===== ========== ========== ======
dbc_part  48     8 x 6   15.93 x 19.35    864   82.6       7,312 um2  1.13%
dbc_top   25     25 x 1  23.16 x 48.06    450   43.0       4,260 um2  1.01%
========= ====== ======= ================ ===== ========== ========== ======

The figures are those of the spares stage of the release 1.6 run, and the cell area is that of the placed cells
without the spares. The cells lie on average 1.1 um (partition) and 0.7 um (top) from their grid point, and at most
3.5 um.

The spares need no entry in either sign-off configuration. Their inputs are driven by tie cells, their open outputs
are on no net, and a flip-flop whose clock pin is held constant is not an unclocked register. The spare flip-flop has
no partner in the synthesized netlist, but it reaches no compared output or register.

Power grid
^^^^^^^^^^

Each partition carries its own grid of M1/M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um, with its supply pins
on M6. With M5 at 5.4 um the routed partition dropped 1.14% against its 0.5% share. The M5 pitch was halved, which
halves the run of M1 and M2 rail between taps and doubles the vias onto the register files' M4 pins. The top
adds rails and M5/M6 straps in the spine and margins, M7 straps across the whole die, and a mesh on M8 and M9 that
carries only power and is fed by the bumps.

========= ============ ============================== ===================================================
Layer     Width (um)   VDD and VSS pair pitch (um)    Share of the layer for each net
========= ============ ============================== ===================================================
M7        0.544        2.7                            20%
M8, M9    1.6          6.25                           26%
========= ============ ============================== ===================================================

- The bumps stand on a 50 um grid centred on the die, 12 columns by 6 rows, with VDD and VSS alternating along rows
  and columns and VDD in the south-west corner, so each net has 36 bumps. The edge rows stand 19.18 um and the edge
  columns 13.36 um from the die edge, so every 16 um pad lies wholly on the die.
- The M8 and M9 pitch is an eighth of the bump pitch. A VDD strap runs a quarter of that pitch below or left of
  every bump centre and a VSS strap a quarter above or right, so three straps of each net run under every pad,
  whichever net the pad carries.
- The M7 straps land on every partition supply pin every 2.7 um, half the partitions' own M6 pitch. The analysis
  joins each partition's current to the middle of each of its 0.288 um M6 pins, so the run of pin between two M7
  straps adds to the drop. At 10.8 um that stretch alone read 6 mV, and at 5.4 um the top missed its share (top
  route 2).
- In sign-off each net is fed at points every 4 um along its own M9 straps under its pads. flow/bumps.py writes
  them from the grid into signoff/dbc_top_power.toml.

We sized the mesh at the planned 265 mW, with every partition at 30 mW and the top at 25 mW. At 0.63 V that is
421 mA a net, 12.8 mA a bump, and the top alone dropped 8.7 mV (1.38%) on its grid and 10.5 mV (1.67%) at the
partition instances, both on VSS at SS (*Static IR drop of the top*). The measured power is higher (see Budgets): at
362.2 mW and 0.70 V each net carries 517 mA, 14.4 mA a bump.

Sign-off reads the static drop of each level at TT (0.70 V), with the power of the sign-off workload and ideal
supplies at the level's own sources: the partition's M6 pins, and the top's bumps. The top's run counts each
partition's power once the levels check ties that partition to its own sign-off run.

========== ============= ======= ============================================================
Level      Worst drop    Share   Run
========== ============= ======= ============================================================
partition  0.355%        0.5%    release 1.6 run, partition sign-off, 43.8 mW
top        1.589% (VSS)  1.9%    release 1.6 run, top sign-off, with the partitions' current (362.2 mW)
========== ============= ======= ============================================================

- The partition keeps 0.145 points of its 0.5% share, so its power can grow by about two fifths (0.5 / 0.355)
  before its drop reaches the share. On partition route 4 its worst VDD point was a macro clock buffer in the
  north-east corner, beside the FIFO column, and its worst VSS point the violation-log macro. The macros' power is an
  estimate (see Budgets), so this headroom is one too.
- The top keeps 0.31 points of its 1.9% share with M7 straps at 2.7 um. Its worst point is VSS in u_part3, and VDD
  reads 1.40% in u_part2. At 5.4 um, with 42.3 mW in every partition, the trial sign-off of top route 2 had read
  2.13% on VDD and 1.99% on VSS at the middle of a partition. Top route 3 read 0.374% only because its levels check
  failed and the partitions carried no power.
- Both levels together drop 1.94% at peak (1.589 + 0.355) against 2.4%, so 2.4% at 1.25 times peak against the 3%
  limit.

Clock tree
^^^^^^^^^^

The clk port feeds a balanced trunk built by script along the spine, with one tap at each partition's clk pin and
taps for the top's own sinks. The only test clock mux is at the root of the axi_clk branch, and lockup latches sit at
chain ends, not in the tree.

Inside the partition the tree starts at the clk pin on the inner edge and is built of SLVT buffers (BUFx16f at the
root, BUFx4 to BUFx12f below), with the clock wires estimated on M5. The register files' clock pins are taken off the
clock net before the tree is built, because the tree builder would otherwise give them a macro tree of their own
that arrives well ahead of the registers they exchange data with. After the tree each macro clock pin gets a buffer
of its own, a copy of the leaf buffer of the nearest register that no clock gate follows and driven from the same
net, so the macro is clocked with that leaf. Hung on the leaf net itself, the macro pins slowed the leaf's edge past
the 60 ps clock slew limit.

The tree builder balances buffer levels, not delays, and the clock gate groups of the partition came out up to 47 ps
apart at SS. The tree therefore ends with a leaf balance (flow/balance.tcl). Every leaf net is brought to the latest
leaf's mean arrival by BUFx4 SLVT stages in front of the highest tree cell whose leaves all need the delay, and a
need under one stage is made up by a slower threshold voltage on one cell. The stage delay is measured on the stages
already placed, and the rounds stop when nothing is added. On partition route 5 this brought the register skew from
64.2 to 38.2 ps.

Legalization after the balance moves its stages and the cells around them, and the arrivals move with them. The
earliest leaves also sit below clock gates, which a stage cannot slow, and in release 1.0 the part of their need that
was under a whole stage went nowhere, so the leaves' means stopped at 249.0 to 279.7 ps. The partition's tree therefore
ends with a second balance to the same target on the legal placement. In it the cells are visited from the root down,
and what a clock gate or a buffer already at RVT cannot take is carried to the cells below it. A cell whose leaves
are all past the target by 8 ps or more is made one threshold voltage faster. On the first 1.1 partition the means
came to 264.1 to 284.9 ps (*Partition, second rebuild by clock leaf*).

In the top, every group of sinks gets a delay chain in front of its tap, and the same leaf balance then runs over
the top's leaves with the partitions' clk pins and the two clock generators held. The target is the partitions' pin
arrival plus their registers' mean behind the pin, as the partition's views give it, so the top's registers land on
the partitions' mean. The views are written from the extraction read back as SPEF, because the extraction in memory
leaves the timer without wire capacitance and clocks the partition's registers 45 ps early. Sinks more than 30 um
from their leaf buffer are moved to a twin of that buffer, placed at their centre and driven from the same net, so
they keep their level and their edge stays under the slew limit.

The trunk is balanced on placement estimates, and routing can leave one half slower (on top route 4 the west
partitions' clk pins came out 14 to 23 ps late at FF). The ECO stage after routing (flow/eco.tcl) balances the trunk
again on the routed parasitics. Each trunk cell over early partition pins is made slower by its threshold voltage
alone, one step a round, which keeps its footprint and its wires. On top route 5 the eight pins ended within 5.6 ps
of each other at SS (218.3 to 223.9 ps).

The same stage then balances the top's own leaves on the routed parasitics. Leaf cells over registers ahead of the
partitions' mean are made slower by threshold voltage, as long as the registers below keep 30 ps of setup slack.
Registers more than 20 ps after the mean whose leaf driver stands over 60 um away get a chain of BUFx4 SLVT stages of
their own, from the lowest tree cell above them that is early enough, placed beside them. In release 1.0 the counter
registers spread far from their clock gates along the spine, and on top route 5 this step moved four of them that
had stood up to 55 ps late with a clock slew of 117 ps. Since release 1.1 the top's placement stage draws each
counter's gate, registers and the cells that feed their data pins alone to within 5 um of the mean place that global
placement gave them, before legalization, so the tree reaches them from the gate's own leaf. A move of a leaf here
would leave the chains' leaf order stale, which the chain check on the final databases would show.

Slew misses on the routed parasitics are mended in the same stage. The driver of a cell input over the limit first
takes the SLVT cell of its own size, which keeps its footprint and wires. A pin still over the limit takes repeaters
on the line from its driver, at least one and one every 150 um, and only a driver's own output pin takes a larger
cell. Global route repairs slews a second time after its timing repair, since setup repair removes buffers without
a slew check: on the first 1.1 release attempt it hung 33 scan-enable loads on one BUFx6f.

The ECO's detailed route runs in sessions of its own (flow/eco_route.tcl), each on the edited database, up to four
attempts. On both partition builds of the 1.1 release attempts, the router stopped in every session after the route
stage with DRT-1231 on u_record_fifo/g_prefetch[0].data_reg[22]/SE, a pin of a net that the ECO does not touch, and a
second route in the same session keeps the stopped pass's violations to the end. Each attempt therefore starts fresh
and first takes up the wires of every net that the attempts before it named: the nets of pins without an access point
and the signal nets of any violation left (*Release run 1.1, first attempt*).

Budgets
-------

================================= ==================================================================================
Budget                            Value and split
================================= ==================================================================================
clk insertion, top port to every  at most 595 ps at SS: top trunk 260 ps, partition pin to register 290 ps, 45 ps
register                          spare; the axi_clk branch has its own row and lands with the rest
clk skew through the hierarchy    100 ps: partition 50 ps, top sinks within 40 ps of the partitions' mean
static IR drop                    3% at 1.25 times peak power, so 2.4% at peak: top 1.9%, partition 0.5%, because the
                                  drops of the levels add
record latency                    12 cycles: partition 7, top 3, spare 2
throughput                        one burst per subchannel every two cycles
SLVT share                        at most 25% of the instances of each level
macro power                       3 mW per 128x64, 2 mW per 64x64
uncertainty                       setup 30 ps, hold 8 ps, in every mode
================================= ==================================================================================

Peak power was planned at 30 mW per partition (8 mW of it in macros) and 25 mW in the top, about 265 mW. Sign-off
measures it on each level's workload run (back-to-back reads and writes of random data on every subchannel while
the records drain), in the functional mode at TT. The activity comes from a simulation without cell delays, so glitch
power is left out.

===================== ============ ============ ==============================================
Power                 Planned      Measured     Run
===================== ============ ============ ==============================================
partition             30 mW        43.8 mW      release 1.6 run, partition sign-off
of it in macros       8 mW         24.5 mW      release 1.6 run, estimate
top, its own logic    25 mW        12.1 mW      release 1.6 run, whole less 8 x 43.76
whole design          265 mW       362.2 mW     release 1.6 run, top sign-off
===================== ============ ============ ==============================================

The run is recorded in *Release 1.6: an orphan that finds the tracker full is counted, laid out and checked in one
run*.

- The partition is 46% over its plan because of its register files, which drew 16.5 mW more than planned. The rest
  of the partition drew 19.2 mW (clock 4.7 mW, registers 8.3 mW, logic 6.2 mW) against 22 mW planned. The macros'
  figure rests on their single typical Liberty view, so it and everything derived from it are estimates.
- The top's own logic draws less than half of its plan, and its clock tree takes 4.8 mW of the 12.1 mW.
- On the die of 580.18 x 289.98 um the whole design is 2.2 W/mm2, and each of the 36 VDD bumps feeds about
  4,670 um2.

Hold repair
^^^^^^^^^^^

Sign-off asks 8 ps of hold uncertainty. The flow repairs above it, because hold moves between the stage that repairs
and the routed database that sign-off reads. How far above is set by what the later stages can still mend.

========= =============================== =========================== ======================================
Level     Flow constraints                Repair after the tree       Repair at global route
========= =============================== =========================== ======================================
partition 8 ps                            10 ps above (15 in 1.0)     10 ps above, and delay cells on what
                                                                      repair leaves, to 15 ps (25 ps from
                                                                      input ports)
top       10 ps (15 in 1.0)               5 ps above (10 in 1.0)      5 ps above (10 in 1.0)
========= =============================== =========================== ======================================

- The ECO stage of each level repairs every cell input still under 5 ps above the constraints on the routed
  parasitics, and the top's ECO balances the trunk again. The partitions' front-end pins take their cells on the
  twelve rows between them and the die edge.
- Each stage after the tree reads its constraints again once its wires have parasitics, because the register that
  the port budgets count from is chosen as the constraints are read. Chosen on bare wires, it was up to 10 ps off
  the mean at FF, and the flow's hold on input paths was that much better than sign-off's (fe2_dq[302] into u_part2
  on the 1.1 trial top: -8.4 ps in the flow's terms against -2.2 ps at sign-off under the same uncertainty, and
  -2.4 ps with the constraints read after the parasitics). The ECO's 15 ps of extra margin on input paths, which
  stood for this, is gone.
- The margins are proven by sign-off of a routed top at FF in shift and capture.
- The partition keeps more, because flat timing reads hold inside a block a few ps worse than the block alone.
- At the top the 25 ps of release 1.0 put hold cells on 2,702 front-end pins of the partitions and on 40% of the
  scan connections within one clock leaf. At the partition the 15 ps after the tree put cells on 68 scan connections
  within a leaf, all of which had 14 ps or more.

Port budgets
^^^^^^^^^^^^

At the top, the outside delay of each port is: front end 400 ps, trace port 500 ps, AXI4-Lite 900 ps of its 2 ns
(against axi_clk_out at its pin), TAP and scan 40% of their period. In shift and capture every port is held to 40% of
the 10 ns period. The partition's own budgets are the top's plus the top's share of each path, plus 40 ps where the
top's mean arrival may be the later one. The derivation and its table are in *Partition port budgets*.

=========================================== ============= ============= ================================================
Partition ports                             Input (ps)    Output (ps)   Derivation
=========================================== ============= ============= ================================================
``fe_*``                                    20 to 490                   400 at the top, 50 of buffer and wire, 40
``rec_ready``, ``cfg_*`` inputs             0 to 300                    spine register 60, spine wire 160, 40
``rst_n``, ``ts_sync``, ``trig_stop``,      0 to 400                    as above, plus 100 for the eight-way broadcast
``mbist_*`` inputs
``rec_*``, ``cfg_*`` outputs, ``evt_*``,                  0 to 500      wire 160, top logic and setup 200, 40
``mbist_fail``
``scan_*`` in func and mbist                0 to 750      0 to 750      400 at the top, 300 of spine, 40
every port in shift and capture             0 to 4500     0 to 4500     4000 at the top, 300 of spine, 40
=========================================== ============= ============= ================================================

Release 1.2
-----------

Release 1.2 was a metal-only change of the release 1.1 top (commit d52c3bd) on its spare cells, with the release 1.1
partition. It made record drops a cross-trigger source behind XTRIG_STOP bit 16 and changed the revision fields to
TOP_ID 0xDBC0_0701 and IDCODE 0x2DBC_0001. Those changes are part of the RTL, the reference model and the benches,
and release 1.6 synthesizes them with the rest.

The ECO's scripts and patches in eco/, its sign-off configuration dbc_top-eco1 (signoff/dbc_top_eco1.toml with
designs/dbc_top_eco1.json) and its make targets run at commit 670455c and are outside the build and CI. Two rules
that it relied on stay in the flow: each detailed-route attempt of the ECO stage runs in a session of its own after
DRT-1231 (see Clock tree), and a spare flip-flop stands in a chain only where the chain data lists it (see Spare
cells). What a later metal-only change must keep is listed in *Design review*, section Review of the metal-only ECO
plan.

Verification
------------

- Each level has a self-checking testbench written from *Interface of Hazel-DBC* apart from the RTL:
  tb/dbc_part_tb.sv and tb/dbc_top_tb.sv, at most twelve runs each, under 40 seconds together.
- The partition workload runs back-to-back reads and writes with random data while rec_ready stays high and prints
  the figure bursts_per_kcycle. The top workload runs all eight subchannels so and prints records_per_kcycle. A top
  run with one active subchannel prints record_latency_cycles, the worst latency seen.
- MBIST runs include a fault-free run, in which all 24 bits pass, and a run with one planted macro fault, in which
  only that bit fails.
- A Python reference model in model/ gives the expected records, signatures and violations for a directed run of the
  partition bench, and the cross-trigger sources, outputs, stop latch and status with the drop enable, cycle by
  cycle. The cross-trigger part has a self-test of its own, and no kept test compares it with dbc_xtrig. The
  command-to-data ordering and the alignment loop are model-checked in Murphi (make model);
  the results are in *Model checking of the burst tracker*.
- Own scripts cover what the sign-off command does not: flat timing across the hierarchy with insertion and skew,
  chain lengths and a shift simulation of every chain, the MBIST simulation on the final netlists, a four-state reset
  simulation in Icarus, the SLVT share, and a floorplan check that runs in CI.
- The MBIST status simulation (``make mbist-status-sim``) runs MBIST through the TAP on the RTL of the top with a
  model of dbc_sync that passes each new value on two or three destination edges later, at random, and captures
  MBIST_STATUS in six ``tck`` phases around the end of fault-free runs. No capture may show busy with done, or both
  clear once the run has been seen busy. A zero-delay simulation takes both status bits on the same ``tck`` edge, so
  it never captures between their arrivals. The top bench's MBIST runs, one of them with a planted fault, lower
  ``rst_n`` 8 to 36 ns before a capture of MBIST_STATUS at done, and the capture must show either done with the
  run's fail bits or all zero.
- The top bench's cross-trigger run makes a partition report two drops in one cycle (``evt_drop`` = 2, bit 0 clear)
  and places single drops in each cycle from three before to two after a stop-latch clear and an XTRIG_STATUS read.
  The top bench's counter run and the partition bench's FIFO run make three and four drops in one cycle.
