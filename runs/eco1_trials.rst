Release 1.2 ECO trials on the release 1.1 top
==============================================

The metal-only ECO of release 1.2 (``eco/spare_eco.py``, ``eco/route.tcl``) was run four times on the rebuilt
release 1.1 top, whose final DEF, netlist and GDS at both levels matched ``eco/release_1_1.sha256`` before each run.
The partition was not rebuilt. Every run kept the cells, their places, the fill, the clock tree cells, the pins and
the M8 and M9 wires of release 1.1, and each detailed route converged in its first attempt, in a session of its own.
The flow's figures are from ``flow/eco_route.tcl`` on the ECO's parasitics with the flow's constraints (release 1.1
gave setup +24.7 ps and hold +3.4 ps there), the sign-off figures from ``signoff run signoff/dbc_top_eco1.toml``.

Trial 1: one enable gate for all partitions
-------------------------------------------

The first script gated the drop term with the core reset on one spare NOR2, which drove the OAI21 of all eight
partitions along 390 um of the spine. The route was clean, and the flow's timing showed why it could not stand::

   spare_21_oai/B                        320.00 1129.66 -809.66 (VIOLATED)
   spare_03_flop/QN                      320.00  495.05 -175.05 (VIOLATED)
   worst slack max -1155.30

The part_error registers stand in two groups (partitions 0 and 4 at x = 81 um, the other six at 301 to 316 um), and
the partitions' drop pins up to 190 um away from them. The next script gives each group its own enable gate, fed
through a spare buffer every 90 to 110 um, and places each gate near the cells it drives.

Trial 2: the core reset on spare gates
--------------------------------------

With the groups, every slew but one came under the limit, and setup still failed by 256 ps on the core reset::

   u_clock_reset/core_reset_q_reg/CLK (SDFHx1_ASAP7_75t_SL)       449.9
   _24832_/Y (BUFx3_ASAP7_75t_R)          6   40.6  225.9  144.3   905.4
   spare_12_inv2/Y (INVx1_ASAP7_75t_R)    1    8.9  166.6  194.4  1099.8
   spare_10_nor3/Y (NOR2x1_ASAP7_75t_R)   1    6.9  139.7  109.7  1209.5
   spare_12_buf/Y (BUFx2_ASAP7_75t_R)     6   29.2  235.7  144.2  1353.7
   u_xtrig/part_error_q_reg[1]/D                                  1559.9
   slack (VIOLATED)                                               -255.9

The reset's net is long and heavily loaded, and release 1.1 had only 177 to 437 ps of slack from it to the
part_error registers, while the partitions' error outputs had 388 to 561 ps. The core reset already clears
part_error in the 1.1 logic (an AO21 of the reset's complement and the OR of ``evt_err`` and ``evt_viol[1]``), so
the next script ORs the drop term into that OR, ahead of the reset gating, as the specification allows. The OR is
found by its function and must reach no register but its part_error register: the first pin of ``evt_viol[0]`` is
shared with the violation counters, and the script stopped on it.

Trial 3: equivalence in states that never occur
-----------------------------------------------

The third database met the flow's timing (setup +24.1 ps, hold +3.7 ps) and the sign-off command's layout and
timing checks, and failed equivalence on two registers::

   FAIL  equiv        5 of 6 items passed
         fail registers: 2 of 5927 registers' next states differ from the synthesised netlist:
         u_axi_slave.rdata_q_reg[0], u_axi_slave.rdata_q_reg[16]
   FAIL  rtl          3 of 6 items passed
   SIGNOFF FAIL dbc_top-eco1 (not signed off): 29 passed; failed: equiv, rtl

The read terms of TOP_ID bit 0 and XTRIG_STOP bit 16 were gated by the address state alone. A simulation of both
netlists with the four one-hot state flops free, every combination of the address bits, the AXI reset and the enable
(2^20 patterns), found them equal in every legal state and different in 8 and 4 patterns in which the address and
core state flops are both set: synthesis decodes the state with the core state first. The rtl check, which pairs
registers by their behaviour, paired none of the three recoded state machines and failed on 107 registers behind
them. The fourth script takes the core flop low in the read term too, and checks both changed read-data inputs
against the patched RTL's netlist over all 2^20 patterns before and after the edit.

Sign-off figures of trial 3 (``build/signoff/dbc_top-eco1``, 52 min): cells_added, cells_removed, cells_resized
and cells_moved 0, nets_rerouted 114, setup +24.1 ps (SS), hold +6.5 ps (FF), power 349.5 mW, IR drop 1.681%,
frozen 10 of 10, DRC and LVS clean, the bench 16 of 16 on RTL and 24 of 24 on the netlist, mutants 27 of 30 and 19 of
20.

Trial 4
-------

The fourth script uses 62 spare cells and takes up the wires of 118 nets. Its route was clean in the first attempt
(0 violations after the fourth pass, 6 min), and the flow's timing gave setup +23.7 ps and hold +3.5 ps; the only
slews over the limit are the seven partition scan outputs at the top's ports that release 1.1 shows too::

   ECO route: 0 violations after attempt 1
   scan_out[22]                          320.00  438.20 -118.20 (VIOLATED)
   worst slack min 3.54
   worst slack max 23.67

Spare cells used by function: 32 NOR2, 18 inverters, 6 buffers, 4 NAND2, the AO22 and the scan flip-flop
(spare_03_flop). The enable register joins chain 32 after u_axi_slave/xtrig_stop_q_reg[0], which grows from 1,466 to
1,467 flip-flops and becomes inverting. Its clock leaf (clknet_3_7__leaf_u_axi_slave/register_clk) goes from 12 to
13 sinks, and at SS on the flow's constraints its latest arrival moves from 449.4 to 453.2 ps (3.8 ps) and its worst
clock-pin slew from 16.4 to 21.4 ps.

Its sign-off (``signoff run signoff/dbc_top_eco1.toml --record``, 48 min, in ``build/signoff/dbc_top-eco1``) passed
every check, and wrote the configuration's row of ``runs/signoff.csv``::

   PASS  frozen       10 of 10 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS dbc_top-eco1: 31 passed; not applicable: antenna, faults, record

`make own-checks-eco` on this database and the sign-off's netlist and parasitics (68 min, ``build/checks_eco_t4``)
passed every check: floorplan and chains 63 of 63 with the ECO register and the leaf order, the planted leaf-order
fault caught, each chain reader stopping on an unlisted spare flip-flop, SLVT 3.3%, 9.2% and 7.3%, the reset cases
six of six on the patched RTL and on the final netlists with the broken case caught, shift through all 36 chains
with the cut probes failing chain 1 and chain 32 alone, MBIST 24 of 24 with bits 17 and 7 failing on their planted
faults, and flat timing in all eight sessions.

============================================= ===================== =====================
Flat timing, SS / FF                          Release 1.1           Trial 4
============================================= ===================== =====================
clk insertion                                 470.6 / 320.7 ps      472.1 / 322.0 ps
partition register skew (50 ps share)         32.5 / 35.2 ps        32.9 / 35.6 ps
top registers against the partition mean      23.4 / 29.0 ps        23.5 / 29.1 ps
axi_clk registers against the partition mean  14.1 / 16.7 ps        14.4 / 16.9 ps
skew through the hierarchy                    44.8 / 46.8 ps        45.2 / 47.2 ps
func setup (SS), worst hold                   +11.7, +6.0 (capture) +11.7, +5.3 (capture)
============================================= ===================== =====================

`make handoff-eco` then wrote the ECO top's 13 views beside the 1.1 partition's 13 in ``build/handoff_eco1`` (4 min),
listed with their SHA-256. The top's GDS there equals ``build/eco1/final.gds`` (30c9a4d7...), its netlist the
sign-off's (67fbb00f...), and its chain file names spare_03_flop as the ECO register in chain 32.

The whole clock tree reads about 1.3 ps later than in release 1.1 (mean clk register arrival 411.2 ps at SS against
409.9 ps), although no clock cell changed. The cause is coupling from the ECO's new wires to the clock trunk. In the
two sign-offs' SS parasitics, the root trunk net clk_trunk_root_net6007 gains 1.7 fF of coupling to eco1_drop_1_n
(22.0 to 23.3 fF in all), the region net clk_trunk_region_net5983 gains 1.8 fF to eco1_errors_5, and the enable
register's own leaf gains 1.9 fF. No other clock net moves by more than 0.4 fF. Timed in OpenROAD on the same
parasitics (func, SS), the root net's loads arrive 0.7 ps later, the region driver 1.7 ps later and the eight
partition clk pins 1.2 ps later on average. The worst hold, on ``fe6_dq[9]`` into u_part6 in
the test modes at FF, is 1.7 ps smaller than release 1.1's worst.

========================== ============ ============== ================= ================ ============
Figure                     Release 1.1  Trial 1        Trial 2           Trial 3          Trial 4
========================== ============ ============== ================= ================ ============
Spare cells used           none         47             52                59               62
Nets rerouted              none         99             105               114              118
Flow setup / hold (ps)     +24.7 / +3.4 -1155.3 / +4.0 -255.9 / not read +24.1 / +3.7     +23.7 / +3.5
Worst slew, flow (ps)      438.2 (port) 1129.7         394.3             438.2 (port)     438.2 (port)
Sign-off setup / hold (ps) +24.7 / +7.1 not run        not run           +24.1 / +6.5     +23.7 / +5.4
Sign-off verdict           PASS, 31     not run        not run           FAIL: equiv, rtl PASS, 31
========================== ============ ============== ================= ================ ============
