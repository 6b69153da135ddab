Top, first build by clock leaf
==============================

The top of release 1.1 was built from its floorplan to GDS at eight to twelve threads on the partition of
``part_leaf_2.rst`` (its views at SS, TT and FF and its sign-off run), and signed off whole. Against release 1.0 it
adds:

- the counters drawn to their clock gates before legalization (2,275 cells moved to within 5 um of their counter's
  mean place);
- 25 groups of spare cells along the middle of the spine (450 cells, 43.0 um2, 1.02% of the cell area);
- the stitch stage, which stitches the top's four chains again by clock leaf after the tree and puts the two clock
  generators at the end of chain 32 behind a lockup latch on their branch;
- hold uncertainty in the flow's constraints of 10 ps (15 in 1.0) and repair margins of 5 ps (10 in 1.0);
- in the ECO, delay cells on the partitions' pins that face the spine, and 15 ps more on paths from input ports.

Before the run, the tree and the stitch stage were tried on release 1.0's partition views. That trial found three
faults, each fixed before this run: the tree builder took the spare flip-flops' tied clock nets for clock roots and
crashed (their clock pins are now left out of the leaf trees), the generators' latch could not join a clock net that
the tree holds dont_touch (ODB-0373), and the scan outputs' port buffers hid the partitions' chain ends from the
stitch stage.

Runs that stopped
-----------------

- The first start stopped at the leaf balance::

     Error: top_cts.tcl, 376 integer value too large to represent

  The partition's views gave its registers' mean clock arrival as -inf, because the spare flip-flops' tied clock
  pins counted among the registers. The views now leave out constant clock pins and fail on any other register
  without an arrival.
- The first routed database had hold at -5.6, -2.9 and -1.0 ps at FF in func on three paths from scan_in ports to
  partition scan inputs. The flow's repair had them at +5.1 ps. Timed with both corners loaded, the reference
  register's clock arrival that the input delay counts from came out 10.7 ps later at FF than with the fast corner
  alone, as sign-off times it (250.8 against 240.1 ps)::

     both corners   250.81  250.81   clock network delay (propagated)      5.10   slack (MET)
     FF alone       240.1   240.1    clock network delay (propagated)     -5.6    slack (VIOLATED)

  A later look found the cause elsewhere: the reference register is chosen as the constraints are read, and the
  flow read them before the wires had parasitics (``top_leaf_2.rst``). The ECO stage now keeps 15 ps more on paths from input ports and puts delay cells on the partition pins that face
  the spine. A second ECO run still left u_part4/scan_in[0] at -0.6 ps: the front-end inputs alone filled the
  search's thousand paths, so the input search now leaves them out (they face the die edge and take no cell). The
  third ECO run placed 85 delay cells, and the flow's own reports then read hold of +7.1 ps (func), +5.3 ps (shift)
  and +0.5 ps (capture) at FF.

Clock tree and chains
---------------------

The leaf balance of the tree ended at means of 454.6 to 488.0 ps at SS. After routing, the ECO's trunk balance took
the partitions' clk pins from 202.4 to 215.3 ps to 213.9 to 215.2 ps, and its leaf balance slowed 18 cells. The late
leaf step found nothing to move::

   late leaf: 0 delay stages

so the leaves after the stitch stage are the final ones, and the chain check on the final databases passes the leaf
order at both levels (674 runs on 674 leaf nets in the partition, 761 on 761 in the top).

The generators now end chain 32 (``u_clock_reset/axi_out_q_reg``, then ``axi_div_q_reg``, then
``scan_chain32_lockup_end``), with no hold cell on any of the three connections. At FF in shift:

============================================ ========== ============== ============== ========
Connection                                   Slack      Launch clock   Capture clock  Cells
============================================ ========== ============== ============== ========
u_mbist_seq/fail_q_reg[21] to axi_out_q_reg  +184.8 ps  255.6 ps       154.1 ps       0
axi_out_q_reg to axi_div_q_reg SI            +49.4 ps   133.8 ps       138.1 ps       0
axi_div_q_reg to the latch's D               +17.7 ps   119.4 ps       138.0 ps       0
============================================ ========== ============== ============== ========

In release 1.0 the SI after each generator carried about 250 ps of hold buffers (15 cells on the worst).

Hold cells
----------

``flow/hold_cells.py`` on the final databases:

========================================= ============== ==============
Class                                     Release 1.0    This run
========================================= ============== ==============
all hold cells                            7,885          1,932
reaching SI pins (alone, with others)     3,228 + 384    42 + 6
partition front-end pins                  2,702          532
AXI4-Lite outputs                         316            346
D pins                                    425            239
logic                                     816            737
partition scan_in, scan_en, scan-enable   14             30
masters                                   6,237 BUFx2,   1,684 BUFx2,
                                          1,647 HB       248 HB
area                                      622.6 um2      145.6 um2
placed instances                          35,660         30,171
cell area (macros aside)                  5,240.6 um2    4,798.2 um2
same-leaf connections with cells          1,175 of 2,938 0 of 5,104
cross-leaf connections with cells         1,979 of 2,922 30 of 757
========================================= ============== ==============

Both targets are met: 48 cells reach SI pins (at most 900) and the top has 1,932 in all (at most 3,900). The chain
head of chain 32 still takes 10 cells after the scan_in[32] port, whose minimum input delay of 0 counts from the
partitions' mean arrival. The front-end cells fell with the flow's margins. The AXI4-Lite outputs keep theirs:
their data leaves axi_clk registers and axi_clk_out leaves with the same clock, so with a minimum output delay of 0
each output takes about 70 ps of delay (five BUFx2). The logic class is mostly the AXI output and response paths
and the AXI slave's registers.

Flat timing
-----------

``make flat-timing`` on both levels' sign-off netlists and parasitics, each mode in a session of its own:

=================================== ====================== ======================== ==========
Figure                              Release 1.0, SS / FF   This run, SS / FF        Limit
=================================== ====================== ======================== ==========
clk insertion                       474.2 / 326.1 ps       470.0 / 319.5 ps         595 ps
partition register skew             49.1 / 45.5 ps         34.0 / 34.5 ps           50 ps
top registers against the mean      29.2 / 27.1 ps         24.5 / 28.3 ps           40 ps
skew through the hierarchy          52.4 / 49.5 ps         46.7 / 46.0 ps           100 ps
func setup, worst                   +4.3 ps (SS)           +13.9 ps (SS)            0
hold, worst of func, shift, mbist   +9.9 ps (FF)           +6.5 ps (shift, FF)      0
capture hold at FF                  passes                 -1.5 ps, FAIL            0
=================================== ====================== ======================== ==========

Flat timing fails in capture at FF on the same front-end inputs of u_part2 that sign-off of the top misses
(fe2_dq[302] to u_part2/u_fe_capture/cap_dq_reg[302], -1.5 ps; fe2_dq[120], [315], [209] and [84] follow). The other
seven sessions pass. The generators' latch, on their branch, is exempt with them, and the top's registers stay
within the window.

Sign-off
--------

::

   SIGNOFF FAIL dbc_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record
   fail hold/shift/FF: -0.000156 ns (at least 0), fe2_dq[302] to u_part2/fe_dq[302]; 3 of 15541 endpoints miss, by 0.000226 ns in all
   fail hold/capture/FF: -0.000156 ns (at least 0), fe2_dq[302] to u_part2/fe_dq[302]; 3 of 15541 endpoints miss, by 0.000226 ns in all

=================================== ====================== ======================
Figure                              Release 1.0            This run
=================================== ====================== ======================
setup slack, worst (SS)             +37.6 ps               +26.8 ps
hold slack, worst (FF)              +12.1 ps               -0.16 ps (3 endpoints)
clock latency                       414.0 ps               409.3 ps
clock pin slew (TT)                 33.6 ps                15.3 ps
port skew                           55.4 ps                221.1 ps
power (TT, workload)                351.0 mW               349.4 mW
static IR drop                      1.687%                 1.682%
cell area, utilization              5,241 um2, 74.5%       4,798 um2, 74.2%
router violations, DRC              0, 0                   0, 0
mutants, control                    27 of 30, 19 of 20     27 of 30, 19 of 20
=================================== ====================== ======================

The three misses are front-end inputs of u_part2. At global route the flow repaired them to its 5 ps above 10 ps of
uncertainty, and the ECO leaves front-end pins alone, because no row stands beside them at the die edge. They lost
about 3 ps more than that margin by sign-off, within the 10.7 ps that input-port paths read optimistic at FF with
both corners loaded. The next run gives the front-end inputs a margin of their own before routing. The port skew
now includes scan_out[32], which leaves the generators' latch on their early branch; the clocks check passes. The
figures of this run are recorded in ``runs/signoff.csv``, so the record check of the release run compares with them.

Own checks on this build: the floorplan check (83 of 83), the planted faults (10 of 10, and the leaf-order fault), the
chain check with the leaf order (27 of 27), SLVT share (3.3% and 9.4%), shift simulation (36 of 36 chains, 2,227
cycles) and the cut-chain probe, and MBIST (all 24 pass; bits 17 and 7 alone fail on their faults) pass. Flat timing
fails capture at FF as above. The four-state reset simulation on the final netlists passes all six cases, and its planted missing reset is caught.
