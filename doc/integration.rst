Integration of Hazel-DBC
========================

Chip integration takes ``dbc_top`` as one hard block of 580.176 x 289.980 um. It holds eight instances of the hardened
partition ``dbc_part`` and the shared logic in the spine between them, and it is fed from bumps placed straight over
it. The chip sees it through its pins on the four die edges, its bumps, one core clock, an AXI4-Lite port on a
forwarded clock, a TAP and 36 scan chains. Ports and registers are specified in *Interface of Hazel-DBC*, and the
budgets are derived in the specification.

The figures below are those of the release 1.6 run, ``make -j2 route-part synth-top`` of commit c8dc1f9 and then
``make -j2 signoff`` of 8d7238a in the same build, unless another run is named (``runs/release_1_6.rst``). The
sign-off of each level on its databases ends SIGNOFF PASS, with the figures recorded from this run, the partition's
die at 15,060 um2 against its outline goal of 15,100 um2 and the top's at 168,239 um2 against 169,100 um2. Flat
timing of both final netlists passes setup and hold in every mode at SS and FF, and skew through the hierarchy
(41.1 ps at SS, 43.7 ps at FF). Figures that rest on the register files' single
typical model are marked as estimates.

Against release 1.0, release 1.1 orders the chains by clock leaf after the tree, places a lockup latch behind the
clock generators, adds spare cells, carries the register files to each corner by the kit's own ratios and needs far
fewer hold cells. The pins, outline, bump map and port budgets are those of release 1.0.

Release 1.6 lays out both levels from RTL that holds the record-drop cross-trigger and the revision fields of
release 1.2 (see Revision fields below) and the repairs of releases 1.3 to 1.6. Its partition outline is
128.52 x 117.18 um and its top 580.18 x 289.98 um, against 119.45 x 109.08 um and 543.89 x 272.16 um in release 1.1,
and the bump map has 36 bumps a net.

Outline and placement
---------------------

The partitions stand in two rows of four, the south row as drawn (R0) and the north row mirrored about the x axis
(MX), so that every partition faces the spine with its inner edge. Coordinates are the lower left corner of each
instance, in um from the block's origin.

=================== ================== ================================== ============
Object              Size (um)          Origin (um)                        Orientation
=================== ================== ================================== ============
``dbc_top`` die     580.176 x 289.980  0, 0                               R0
u_part0 to u_part3  128.520 x 117.180  x 12.096, 150.336, 289.008,        R0
                                       427.680; y 3.780
u_part4 to u_part7  128.520 x 117.180  same x; y 169.020                  MX
=================== ================== ================================== ============

The core is inset by 0.54 um on every side of each level for the end caps and pins.

The channel between the two west columns is 9.72 um wide and the other two channels 10.15 um, and none holds cells.
The spine is 48.06 um high, the west margin 12.1 um and the east margin 24.0 um, which holds the trace output stage.

Signals use M1 to M7 in the top and M1 to M6 in the partitions. Over the partitions the top routes on M7 alone, which
runs north and south, and the release 1.4 run put only 13 um of signal wire on it. M8 and M9 carry power only. The
block thus occupies every layer up to M9, and chip signals do not cross it.

Pins
^^^^

Every signal pin is 0.24 um deep on the die edge. The hand-off pin order lists each with its layer and position.

===== ====== ========= =====================================================================================
Edge  Pins   Layer     Contents, in order along the edge
===== ====== ========= =====================================================================================
south 1,605  M5        ``fe0_*`` to ``fe3_*``, each straight below its partition's fe pin, and ``clk`` at
                       x = 282.204 um, in the centre channel
north 1,604  M5        ``fe4_*`` to ``fe7_*``, each straight above its partition's fe pin
east  522    M4        from y = 106.668 to 181.692 um, south to north: ``trace_valid[k]`` and
                       ``trace_data`` of lane k for k = 0 to 3, then ``trace_ready``, ``trace_trig_in``,
                       ``trace_trig_out``, ``trace_ts_sync``
west  196    M4        from y = 106.764 to 181.644 um, south to north: ``s_axi_aresetn``, ``axi_clk_out``,
                       the AW, W, B, AR and R channels, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,
                       ``trst_n``, ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
===== ====== ========= =====================================================================================

The partition's own 652 pins are on M5: its 401 fe pins on the outer edge and the other 251 on the inner edge.

Supply
------

The block's supply pins are VDD and VSS on M9. Its grid has M1/M2 rails, M5 and M6 straps in the spine and margins
(5.4 um pitch), M7 straps of 0.544 um every 2.7 um across the whole die, and a mesh of 1.6 um straps on M8
(horizontal) and M9 (vertical). Each partition carries its own grid up to M6, where the M7 straps land on its 22 pins
of each net.

The mesh is laid out for bumps on a 50 um grid centred on the die, 12 columns by 6 rows:

- Bump centres stand at x = 13.360 + 50 i um (i = 0 to 11) and y = 19.180 + 50 j um (j = 0 to 5).
- VDD and VSS alternate along rows and columns, with VDD at i + j even (the south-west corner), so each net has 36
  bumps. Pads are 16 um and lie wholly on the die.
- The M8 and M9 pair pitch is 6.25 um, an eighth of the bump pitch. A VDD strap runs 1.5625 um below or left of
  every bump centre and a VSS strap as far above or right, so three straps of the pad's own net run under each pad.

The chip's bump plan must keep this map: a bump of the wrong net lands on no strap of its own. flow/bumps.py reads
the map off the built grid and writes sign-off's feed points, 12 a bump along its three M9 straps (432 a net), into
signoff/dbc_top_power.toml.

Power and static drop are given in the specification (Power grid, Budgets). In short, the whole block draws 362.2 mW
on the workload at TT, with 43.8 mW in each partition (an estimate, because 24.5 mW of the partition's power is in the
register files). The top's sign-off drop is 1.589%, read with the partitions' current, against the top's share of
1.9%. The partition drops 0.355% against its 0.5%.

Clock
-----

``clk`` enters on the south edge in the centre channel. Its driver is taken as BUFx4_ASAP7_75t_R in every mode. A
scripted trunk along the spine taps each partition's clk pin and the top's own sinks. The divider for ``axi_clk``
and ``axi_clk_out`` hangs on a branch of its own off the trunk root.

The partition's tree is balanced by delay at every leaf net. Behind its clk pin the registers are clocked at a mean
of 255.0 ps at SS and 164.0 ps at FF, as the partition's views give them from the read-back SPEF. The top's
leaves were balanced to the partitions' pins plus 1.05 times that mean at SS. After routing, the ECO stage balances
the trunk again by threshold voltage, so the eight clk pins stand within 3.4 ps of each other at SS (198.1 to
201.5 ps). It then moves the top's early leaves later by threshold voltage, and gives registers that stand far behind
a long leaf a short chain of delay stages of their own.

=================================== =============== =============== =============== ==============================
Figure                              dbc_part        dbc_top         Limit           Run
=================================== =============== =============== =============== ==============================
clock latency                       275.0 ps                        290 ps          partition sign-off
clock skew                          31.9 ps                         50 ps           partition sign-off
clock latency, skew                                 431.0, 304.3 ps                 top sign-off, dividers included
clock pin slew                      30.1 ps         18.7 ps (TT)    60 ps           sign-off of both levels
=================================== =============== =============== =============== ==============================

Flat timing over both final netlists, functional mode (``make flat-timing``):

================================================= ============= ============= ===============
Figure                                            SS            FF            Limit
================================================= ============= ============= ===============
latest register (insertion)                       486.1 ps      332.0 ps      595 ps
partition registers                               458.0 to      301.4 to
                                                  486.1 ps      332.0 ps
mean of the partition registers                   470.9 ps      317.9 ps
top registers on clk                              444.9 to      288.3 to
                                                  484.3 ps      316.1 ps
axi_clk registers from the partitions' mean       13.0 ps       16.8 ps       40 ps
top registers from the partitions' mean, worst    26.0 ps       29.5 ps       40 ps
skew through the hierarchy                        41.1 ps       43.7 ps       100 ps
================================================= ============= ============= ===============

On top route 3 the trunk had been balanced to a partition register mean of 169.4 ps at SS. That figure came from
views written from an extraction held in memory, which left every net without wire capacitance, and it was 42 ps
short of the partition's registers with parasitics. Top route 4 balanced to the read-back figure and its own leaves
to the partitions' mean, but on placement estimates, so its earliest registers reached 41.7 ps before that mean at
FF. Since top route 5 the ECO stage balances them again on the routed parasitics.

The partition registers spread 28.0 ps flat at SS and 30.6 ps at FF, against their 50 ps share and against 31.9 ps
inside one partition in its own sign-off. The eight clk pins arrive up to 3.4 ps apart at SS. Why the flat spread at
SS is smaller than the partition's own skew was not analysed. In release 1.0 the spread was 49.1 ps at SS.

Port budgets
------------

Each budget is an outside delay against the clock named, counted from the clock pin of the register nearest the mean
arrival of that clock among the top's own registers. The hand-off SDC of each mode names that pin (for ``clk`` a
register of trace lane 0). Every output carries a 5 fF load, every input other than ``clk`` and ``tck`` is driven by
BUFx2_ASAP7_75t_R, and ``clk`` and ``tck`` by BUFx4_ASAP7_75t_R. Uncertainty is 30 ps for setup and 8 ps for hold.
Figures are max and min in ps.

Sign-off of the top meets setup with at least 39.2 ps and hold at FF with at least 4.7 ps in every mode and
corner.

Front end
^^^^^^^^^

=============================== ===== ========= ======================= =======================
Ports                           Dir   Clock     func, mbist             shift, capture
=============================== ===== ========= ======================= =======================
``feN_valid``, ``feN_dq``,      in    clk       400, 50                 4000, 0
``feN_dqs``, ``feN_ca``,
``feN_cs_n`` (N = 0 to 7)
=============================== ===== ========= ======================= =======================

Trace port
^^^^^^^^^^

=============================== ===== ========= ======================= =======================
Ports                           Dir   Clock     func, mbist             shift, capture
=============================== ===== ========= ======================= =======================
``trace_ready``,                in    clk       500, 50                 4000, 0
``trace_trig_in``,
``trace_ts_sync``
``trace_data``,                 out   clk       500, 0                  4000, 0
``trace_valid``,
``trace_trig_out``
=============================== ===== ========= ======================= =======================

The trace port runs on ``clk``. Every output leaves a register of the output stage in the east margin, and
``trace_ready`` reaches only the load enables of the four output stages. ``trace_trig_in`` and ``trace_ts_sync`` are
registered on entry and are not synchronized, so the capture side must drive them on ``clk`` within the budget.

AXI4-Lite
^^^^^^^^^

=============================== ===== ============= =================== =======================
Ports                           Dir   Clock         func, mbist         shift, capture
=============================== ===== ============= =================== =======================
``s_axi_*`` inputs              in    axi_clk_out   900, 100            4000, 0 (clk)
``s_axi_*`` outputs             out   axi_clk_out   900, 0              4000, 0 (clk)
``axi_clk_out``                 out   generated     clk / 2             4000, 0 (clk), held low
=============================== ===== ============= =================== =======================

``axi_clk_out`` is ``clk`` divided by two, from a register that runs in step with the ``axi_clk`` divider and then
an AND gate with ``test_mode``. The host launches and captures every s_axi_* signal on its rising edge at the pin,
2.0 ns apart. An input may change from 100 ps after that edge and must be stable 900 ps after it. An output is
valid 1,100 ps after the edge at the latest and holds until the next edge. The outputs come straight from ``axi_clk``
registers. The ready, valid and response outputs then pass an AND gate with an enable register on ``clk``
(u_clock_reset/axi_outputs_enable_q_reg), which changes only on the ``clk`` edges where ``axi_clk`` rises, so its
path to the ports is timed as a two-cycle setup multicycle path against the 2 ns host period. In shift and capture
the test clock mux puts the AXI registers on ``clk``, and ``axi_clk_out`` is low.

Test access port
^^^^^^^^^^^^^^^^

=============================== ===== ========= ================================================
Ports                           Dir   Clock     every mode
=============================== ===== ========= ================================================
``tms``, ``tdi``                in    tck       8000, 0 (40% of the 20 ns period)
``tdo``                         out   tck       8000, 0
=============================== ===== ========= ================================================

``tck`` is asynchronous to ``clk``. ``tdo`` changes on the falling edge of ``tck``.

Scan
^^^^

=============================== ===== ========= ======================= =======================
Ports                           Dir   Clock     func, mbist             shift, capture
=============================== ===== ========= ======================= =======================
``scan_in[35:0]``               in    clk       400, 0                  4000, 0
``scan_out[35:0]``              out   clk       400, 0                  4000, 0
``scan_en``, ``test_mode``      in    none      constant                constant
=============================== ===== ========= ======================= =======================

``scan_en`` and ``test_mode`` are held by case analysis in every mode (see the specification, Clocks and modes), so
they carry no budget. ``scan_en`` changes only between shift and capture, with a whole 10 ns test cycle before the
next capturing edge.

In func and mbist ``scan_in`` reaches only the SI pins of the chain heads, which cannot change a register while
``scan_en`` is 0. Its setup there is a multicycle path of two cycles, counted in the capturing clock, and its hold
stays at the same edge, so the 400 ps budget above binds hold alone in these modes. A false path would leave the
ports without a bound, and sign-off would take them for asynchronous inputs. Flat timing of top route 3 had missed
setup from ``scan_in[29:31]`` to chain heads in u_part7 at speed (-25.0, -9.7 and -3.8 ps at SS). With the setup
check from scan_in lifted, its worst func and mbist setup at SS is +1.6 ps, inside the partitions.

Every ``scan_out`` port has its own port buffer after the ``test_mode`` gate, 36 in all, kept out of repair.

Resets
------

``rst_n``, ``s_axi_aresetn`` and ``trst_n`` are asynchronous. Each path from these pins is bounded at 1.0 ns with no
hold check, so the board may drive them from any clock. ``rst_n`` and ``s_axi_aresetn`` are each synchronized on
``clk`` by two registers, and ``trst_n`` clears the TAP directly.

=================== ===================================================================================================
Reset alone         What it does
=================== ===================================================================================================
``rst_n``           Resets the partitions, trace merge, counters, cross-triggers, timestamp and MBIST sequencer. The
                    sequencer keeps the last run's fail bits, which MBIST_STATUS shows only with done. Core AXI
                    transfers end with SLVERR, and new ones wait for every partition's ``cfg_ready``. The AXI-domain
                    registers keep their contents.
``s_axi_aresetn``   Resets the AXI slave and its registers. The partitions and the trace port keep running, and a late
                    core acknowledge is dropped.
``trst_n``          Returns the TAP to Test-Logic-Reset with IDCODE selected. A running MBIST stops at the end of its
                    March element and reports not done.
=================== ===================================================================================================

The exact timing of each is in *Interface of Hazel-DBC*, Clocks and resets at the top. Two points matter to the
chip:

- While ``rst_n`` and ``s_axi_aresetn`` are both asserted, the dividers stop after four cycles and ``axi_clk_out``
  stays low, so the AXI host loses its clock. When either reset ends the clock restarts, and the AXI domain stays
  in reset for at least four more ``axi_clk`` edges.
- ``clk`` must run while the resets are asserted, because every reset outside the TAP is synchronous.

At power-up we assert all three together with ``clk`` running and hold them for 40 ``clk`` cycles, as the four-state
reset simulation and the MBIST simulation do, and then release them in any order. After ``rst_n`` rises, core
accesses are held off until CORE_STATUS (0x0008) reads 0xFF in bits 7:0 and 0 in bit 8, so the host may simply issue
them.

At power-up the divider can be held from the first ``clk`` edge, before the AXI registers have taken their reset,
so those registers keep their power-up state until the first ``axi_clk`` edge after the release. The output enable,
which the joint reset clears directly, holds the ready, valid and response outputs low meanwhile. The AXI data
outputs (s_axi_rdata) may be unknown until that edge, which the protocol allows while s_axi_rvalid is low. The
four-state reset simulation passes in every case on the final netlists.

MBIST
-----

The TAP's instruction register is four bits long, shifted in least significant bit first, and captures 0b0001.

============ ======= ========== =======================================================================
Instruction  IR      DR length  Data register
============ ======= ========== =======================================================================
IDCODE       0b0001  32         0x2DBC_0001 (0x1DBC_0001 in release 1.1), selected after Test-Logic-Reset
MBIST_CTRL   0b1000  1          run; loaded at Update-DR, cleared in Test-Logic-Reset
MBIST_STATUS 0b1001  26         captured: [0] done, [1] busy, [25:2] fail bits
BYPASS       0b1111  1          every other code too
============ ======= ========== =======================================================================

A run, as the MBIST simulation drives it:

#. Reset the TAP (``trst_n`` low, or five ``tck`` cycles with TMS high) and go to Run-Test/Idle.
#. Shift IR = MBIST_CTRL and DR = 1. The rising edge of run starts the sequencer, so a run bit that is still set
   from an earlier run must be cleared first.
#. The sequencer synchronizes run into ``clk``, clears the partitions' sticky fail bits, raises ``mbist_en`` and
   waits 8 cycles. It then runs March C- on all 24 macros at once: up w0; up r0 w1; up r1 w0; down r0 w1; down r1
   w0; up r0, over addresses 0 to 127, one operation per ``clk`` cycle. That is 1,280 cycles (640 writes and 640
   reads), and the 64-word violation-log macros ignore addresses 64 to 127. A drain of 16 cycles lets the last
   compares reach the fail registers, so ``mbist_en`` is high for 1,304 cycles (1.3 us at 1.0 GHz).
#. Shift IR = MBIST_STATUS and shift 26-bit DRs until bit 0 (done) reads 1. Busy (bit 1) is then 0, and bits 25:2
   hold the fail bits, 1 for a failing macro. The fail bits read zero while done is low.

The IDCODE may be read while the March runs. Clearing run stops the March at the end of its element with done low,
and a core reset stops it at once.

The fail bit of macro m in partition p is bit 2 + 3p + m of MBIST_STATUS, where m is 0 for the low half of the record
FIFO, 1 for its high half and 2 for the violation log:

=========== ============================ ============================ ============================
Partition   u_record_fifo/u_rf_low       u_record_fifo/u_rf_high      u_viol_log/u_rf
            (fakeregfile_128x64)         (fakeregfile_128x64)         (fakeregfile_64x64)
=========== ============================ ============================ ============================
u_part0     2                            3                            4
u_part1     5                            6                            7
u_part2     8                            9                            10
u_part3     11                           12                           13
u_part4     14                           15                           16
u_part5     17                           18                           19
u_part6     20                           21                           22
u_part7     23                           24                           25
=========== ============================ ============================ ============================

On the final netlists (``make mbist-sim``) all 24 macros pass. A stuck bit planted in
u_part5.u_viol_log fails its bit alone (MBIST_STATUS bit 19, fail bit 17), and one in u_part2.u_record_fifo/u_rf_high
fails its bit alone (MBIST_STATUS bit 9, fail bit 7). The March runs in the mbist mode at 1.0 ns, whose paths through
the register files are estimates.

Scan chains
-----------

The tester has 36 channels. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``: chains 4p to 4p+3 pass through
u_partp as its chains 0 to 3, and chains 32 to 35 are the top's own. Shift and capture run at 100 MHz with
``test_mode`` high; ``scan_en`` is high in shift and low in capture. The TAP and its data registers (62 flip-flops)
are left out of scan. All 36 chains below shift on the final netlists.

=========== ============================ =========== ================================= ==============
Chains      Through                      Flip-flops  Lockup latch (DLLx1)              scan_out
=========== ============================ =========== ================================= ==============
4p          u_partp chain 0              2,434       after flop 2,434, before scan_out in phase
4p + 1      u_partp chain 1              2,434       after flop 2,434                  in phase
4p + 2      u_partp chain 2              2,434       after flop 2,434                  in phase
4p + 3      u_partp chain 3              2,434       after flop 2,434                  in phase
32          top                          1,470       after flop 158, axi_clk to clk;   in phase
                                                     after flop 1,470, before scan_out
33          top                          1,470       none                              in phase
34          top                          1,471       none                              inverted
35          top                          1,470       none                              in phase
=========== ============================ =========== ================================= ==============

- A load takes 2,434 shift cycles, 24.3 us. The shift simulation on the final netlists passes all 36
  chains in 2,498 cycles (``make shift-sim-top``).
- ASAP7's scan flip-flop has only an inverted output, so a chain of odd length returns the complement of the bit
  shifted in. The lockup latches do not invert.
- Every scan output passes an AND gate with ``test_mode``, so it is low in func and mbist.
- In chain 32 the first 158 flip-flops are the AXI slave's, on ``axi_clk``, which the test clock mux puts on ``clk``
  in shift and capture. Its last two are the clock generators (u_clock_reset/axi_out_q_reg, then axi_div_q_reg),
  clocked about 250 ps ahead of the rest, and its last latch is clocked from their branch.
- The chains are ordered by clock leaf after the tree (specification, Test architecture). The lengths are those of
  the release 1.6 run's chain files.

Chain definitions
^^^^^^^^^^^^^^^^^

The hand-off writes ``dbc_part.chains`` and ``dbc_top.chains`` with flow/chain_defs.py. The script reads the stitch
stage's chain file, which holds the chains as they stand after the clock tree, and traces each chain through the hand-off netlist, from every scan input pin back through
buffers and inverters to the cell before it. It stops with an error if a flop stands in the netlist's chain and not in
the file or the reverse, if a lockup cell is not a DLL latch, if an excluded register stands in a chain, if a scan
output does not come from its ``test_mode`` gate, or if a length or a phase differs. The top's file lists the
partition chains flat, with their cells under the instance name.

The file starts with four comment lines (``#``): the design, the number of chains and the netlist traced, then the
meaning of the columns. Each chain then has one line::

   chain 32 scan_in scan_in[32] scan_out scan_out[32] length 1470 clocks axi_clk,clk lockups_after 158,1470 scan_out_phase in_phase

followed by one line for each cell in shift order from ``scan_in``::

   1 flop u_axi_slave/rdata_q_reg[20] SDFHx1_ASAP7_75t_L axi_clk in_phase

================= ==================================================================================================
Field             Meaning
================= ==================================================================================================
chain line        index, scan input and output ports, flip-flop count, clock domains, positions of lockup latches
                  (``none`` if there is none), ``inverted`` or ``in_phase`` at ``scan_out``, and for a chain through a
                  partition ``partition u_partP partition_chain K``
index             flip-flops counted from ``scan_in`` from 1; a lockup latch takes the index of the flop before it
kind              ``flop`` or ``lockup``
instance, cell    instance path and library cell
clock             clock domain of the cell (``clk`` or ``axi_clk``)
phase             ``in_phase`` if the cell holds the bit applied at ``scan_in``, ``inverted`` if it holds its
                  complement
================= ==================================================================================================

Hand-off views
--------------

``make handoff`` gives the views of both levels from the final databases as they stand, in ``build/handoff/dbc_part``
and ``build/handoff/dbc_top`` (``HANDOFF=`` names another folder). ``make signoff`` (or ``make route-part
abstract-part route-top``) comes first, and the hand-off never rebuilds a database.

===================== ===================================================================================================
File                  Content
===================== ===================================================================================================
LEVEL.gds             Layout in GDSII. The top's includes the partition's. The register files are LEF abstracts in the
                      kit, so they stand as empty cells that the chip fills with the macros' own layout.
LEVEL.lef             Abstract with pins, obstructions and supply pins (M6 for the partition, M9 for the top)
LEVEL_SS.lib,         Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a
LEVEL_TT.lib,         session with that corner alone, on the extraction written as SPEF and read back. Timed from the
LEVEL_FF.lib          extraction in memory, the timer sees no wire capacitance and clocked the partition's registers
                      45 ps early. The partition's views come from its clock alone with no case analysis, so they hold
                      the arcs of every mode. The top's come from the
                      functional mode: they carry the clock port's driving cell in every arc, have no scan arcs, and
                      give the AXI4-Lite ports no arcs at all. Chip timing of the top should use its netlist and SPEF.
LEVEL.v               Netlist without taps, fillers and decaps. The top's instantiates ``dbc_part`` eight times.
LEVEL.spef            Parasitics of one extraction, which serves SS, TT and FF, because the kit has one set of
                      extraction rules
LEVEL.MODE.sdc        Constraints of func, shift, capture and mbist, read on the extracted layout and written out whole,
                      with the reference pins of the port budgets fixed and nothing sourced
LEVEL.pins            Pin order: a header with the die size and the supply layers, then one line per pin with edge,
                      index along the edge, name, direction, layer and centre in um. North and south run west to east,
                      east and west south to north.
LEVEL.chains          Chain definitions, as above
handoff.list          One line per file above: SHA-256, size in bytes, path relative to the hand-off folder and the
                      view. It is written only when every file is present and not empty.
===================== ===================================================================================================

Timing through the register files in every view rests on their single typical Liberty view, carried to each
corner by the kit's own corner ratios (specification, Memories), so it is an estimate at every corner.

Spare cells
-----------

Both levels carry groups of spare cells for a later fix in the metal layers alone, named ``spare_NN_ROLE`` with the
group's tie net ``spare_NN_low``. Each group holds a scan flip-flop (SDFHx1), an AO22, an AOI21, an OAI21, four NAND2,
four NOR2, a buffer, four inverters and the TIELO that ties every one of their inputs low, the flip-flop's clock
included. Their outputs are open. The kit has no MUX2, so a multiplexer is the AO22 with an inverter on its select.
The partition holds 42 groups on a 7 x 6 grid over its core, and the top 25 groups in one row along the middle of
the spine, about 1% of each level's cell area. The cells are fixed, the gates and ties are dont_touch, and the
spare flip-flops stand in no chain. The specification gives the placement rule and the masters (Floorplan, Spare
cells). A metal-only change connects spares by rerouting their nets, and is checked by sign-off's frozen check
against the released database.

Revision fields
---------------

=============== =========================== ============
Field           Read through                Value
=============== =========================== ============
IDCODE          TAP, instruction 0b0001     0x2DBC_0001
TOP_ID          AXI4-Lite, address 0x0000   0xDBC0_0701
partition ID    AXI4-Lite, 0x8000+0x1000p   0xDBC0_0100
=============== =========================== ============

Release 1.1 reads 0x1DBC_0001 and 0xDBC0_0700, so a tester tells it from later releases by the version field of the
IDCODE (bits 31:28), and software by TOP_ID. Releases 1.2, 1.3, 1.4, 1.5 and 1.6 read the values in the table.

Open at hand-off
----------------

- The register files' timing and power are estimates, and their layout is not in the GDS.
- The top's Liberty views leave out the AXI4-Lite and scan arcs.
- The IDCODE carries a manufacturer field of zero (0x2DBC_0001). It is a constant of the TAP's RTL, left for
  integration to set.
