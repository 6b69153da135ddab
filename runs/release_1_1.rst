Release run 1.1: make signoff from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit 5f27da6 with ``build/`` a link to an empty folder, at ``THREADS=8``.
It rebuilt both levels from synthesis to GDS, the ECO stages included, signed each off whole (``signoff run``, into
``build/signoff/dbc_part`` and ``build/signoff/dbc_top``) and then ran the own checks. Nothing was stopped, resumed
or run beside it.

============================ ====================== ======================================================
Step                         Start (UTC)            Result
============================ ====================== ======================================================
partition, synthesis to GDS  2026-12-24 21:16:56    ECO routed clean in attempt 2; views written at 22:16
top, synthesis to GDS        22:16                  ECO routed clean in attempt 1; GDS and bump map at 23:16
partition sign-off           23:16                  SIGNOFF PASS dbc_part, 29 checks, at 23:25
top sign-off                 23:25                  SIGNOFF PASS dbc_top, 31 checks, at 00:12
own checks                   00:12                  every check passes; make exits 0 at 01:30:21
============================ ====================== ======================================================

The whole run took 4 h 13 min 25 s, from 21:16:56 to 01:30:21. Its ``make`` exited 0.

Commit 5f27da6 differs from the candidate's commit ce4fb86 only in documents and the routed top picture, and every
layout stage is content-stamped, so the run was expected to repeat the candidate (``release_1_1_candidate.rst``). It
did exactly: the synthesized netlists, the final netlists and DEF files, the chain files of both levels and the top's
GDS are byte for byte those of the candidate run.

Partition
---------

The ECO met the same slew pin and the same stop in its first route as the candidate::

   ECO slew: _42549_/A2 at 322.5 ps, driver place2846 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   ECO slew: 2 repeaters, 0 stronger drivers
   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[0\].data_reg\[22\]/SE does not have access point
   ECO route: attempt 1 leaves 1 nets to route again
   ECO route: attempt 2 takes up the wires of 1 nets
   ECO route: 0 violations after attempt 2

The stopped attempt cost 4 minutes. The pin's net (net4615, 46 scan-enable loads) is not one that the ECO edits:
the two repeaters stand 17 um away. Pin access run alone (``pin_access``) on the global-routed and on the routed
database of the candidate run gives this SE pin one preferred access point on M1 in both, so the pin has its access
point when pin access runs. Why the router's pass then finds none was not found.

::

   SIGNOFF PASS dbc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The ECO balanced the trunk (partition clk pins 214.9 to 217.2 ps at SS), moved no late leaf, placed 1,008 delay
cells and routed clean in its first attempt.

::

   SIGNOFF PASS dbc_top: 31 passed; not applicable: frozen, antenna, faults

Sign-off figures
----------------

=================================== =============== =============== =============== =============== ==============
Figure                              Partition       Partition       Top             Top             Limit
                                    release 1.0     this run        release 1.0     this run
=================================== =============== =============== =============== =============== ==============
setup slack, worst (SS)             +4.3 ps         +11.7 ps        +37.6 ps        +24.7 ps        0
hold slack, worst (FF)              +3.7 ps         +4.4 ps         +12.1 ps        +7.1 ps         0
clock latency                       239.5 ps        237.6 ps        414.0 ps        409.9 ps        partition 290
clock skew                          41.4 ps         27.4 ps                                         50 ps
clock pin slew (TT)                 30.7 ps         29.0 ps         33.6 ps         15.8 ps         60 ps
port skew                           18.3 ps         18.3 ps         55.4 ps         215.6 ps
power (TT, workload)                42.3 mW         42.2 mW         351.0 mW        349.5 mW
static IR drop                      0.395%          0.399%          1.687%          1.681%          0.5%, 1.9%
cell area                           6,939 um2       6,545 um2       5,241 um2       4,867 um2
utilization                         60.9%           57.8%           74.5%           74.3%
router violations, DRC              0, 0            0, 0            0, 0            0, 0            0
mutants, control                    27 of 30,       27 of 30,       27 of 30,       27 of 30,       85%, 70%
                                    20 of 20        20 of 20        19 of 20        19 of 20
=================================== =============== =============== =============== =============== ==============

The record check passes at both levels, so every main figure lies within 2% of ``runs/signoff.csv`` (a slack
within 20 ps). The top's port skew includes scan_out[32], which leaves the generators' latch on their early branch.

Hold cells
----------

``make hold-report`` on this run's final databases:

============================================= ============== ==============
Class                                         Release 1.0    This run
============================================= ============== ==============
partition: all hold cells (target 1,440)      5,771          1,280
partition: SI pins alone                      4,849          237
partition: D pins, logic                      487, 204       483, 462
partition: register-file inputs               62             93
partition: area, placed instances             587.1 um2,     128.8 um2,
                                              42,942         39,111
top: all hold cells (target 3,900)            7,885          2,904
top: reaching SI pins (target 900)            3,228 + 384    42 + 6
top: partition front-end pins                 2,702          1,556
top: AXI4-Lite outputs                        316            346
top: D pins, logic                            425, 816       208, 738
top: area, placed instances                   622.6 um2,     214.7 um2,
                                              35,660         31,138
top: same-leaf scan connections with cells    1,175 of 2,938 0 of 5,104
top: cross-leaf scan connections with cells   1,979 of 2,922 30 of 757
============================================= ============== ==============

Both levels meet their targets. Of the top's 2,904 cells, 1,008 are the ECO's delay cells (HB2xp67). The figures
equal the candidate's.

Own checks
----------

=================================== ====================================================================================
Check                               Result
=================================== ====================================================================================
``check-floorplan-top``             83 of 83 items pass
``check-floorplan-faults``          10 of 10 planted floorplan and chain faults caught, and the leaf-order fault
``check-chains``                    27 of 27 on the final databases, the leaf order included
``check-vt``                        SLVT 3.3% of the partition's 35,598 cells at global placement, 9.4% of the top's
                                    19,782 synthesized cells
``reset-sim``, ``reset-sim-broken`` all six cases pass on the RTL, and the missing FIFO pointer reset is caught
``reset-sim-final``                 all six cases pass on the final netlists, and the broken netlist is caught; 1,550 s
``shift-sim``                       4 of 4 partition chains and 36 of 36 top chains shift, 2,227 cycles
``shift-sim-cut``                   a flop of chain 1 with its scan input open fails chain 1 alone
``mbist-sim``                       all 24 macros pass; a fault in u_part5.u_viol_log fails bit 17 alone, one in
                                    u_part2.u_record_fifo/u_rf_high fails bit 7 alone
``flat-timing``                     all eight sessions pass (four modes at SS and FF)
=================================== ====================================================================================

Flat timing on both levels' sign-off netlists and parasitics:

=================================== ====================== ====================== ==========
Figure                              Release 1.0, SS / FF   This run, SS / FF      Limit
=================================== ====================== ====================== ==========
clk insertion                       474.2 / 326.1 ps       470.6 / 320.7 ps       595 ps
partition register skew             49.1 / 45.5 ps         32.5 / 35.2 ps         50 ps
top registers against the mean      29.2 / 27.1 ps         23.4 / 29.0 ps         40 ps
axi_clk registers against the mean  19.6 / 20.5 ps         14.1 / 16.7 ps         40 ps
skew through the hierarchy          52.4 / 49.5 ps         44.8 / 46.8 ps         100 ps
func setup, worst                   +4.3 ps (SS)           +11.7 ps (SS)          0
hold, worst                         +9.9 ps (capture, FF)  +6.0 ps (capture, FF)  0
=================================== ====================== ====================== ==========

The other modes: shift setup +261.1 ps and hold +26.5 ps at SS, +7.3 ps hold at FF; capture setup +262.0 ps at SS;
mbist as func. The partition registers keep 17.5 ps of their 50 ps share at SS.

``make picture-top`` drew both top pictures again from this run's databases. The routed one
(``runs/dbc_top_final.png``) came out byte for byte the same as the candidate's, and the placed one
(``runs/dbc_top_place.png``) was brought to this run; it had last been drawn from a 1.1 trial top.

Open
----

- Why the partition's first ECO route stops on DRT-1231 at u_record_fifo/g_prefetch[0].data_reg[22]/SE. It costs
  one attempt of about 4 minutes in every build.
- Seven mutants survive with reasons (``signoff/pending``).
- The register files' timing and power rest on their single typical model and are estimates.
