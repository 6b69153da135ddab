Release 1.3: the repaired RTL laid out and checked in one run
=============================================================

``make -j2 signoff THREADS=8`` ran once, uninterrupted, on a fresh clone of commit d8125a8 under /work, with
``build/`` a link to an empty folder. The clone took commit 979588b (a fix of the leaf-order check, which is no input
of any layout stage) before the own checks ran. Neither level is signed off. Every check passes at both levels but the
outline goal, which ``signoff/pending`` lists, the top's levels check, which is open because the partition is, and
record, which held the figures of earlier runs. The figures were written again from this run, after which the
partition's whole sign-off ended SIGNOFF OPEN. The top's whole sign-off was not run again.

================================ ====================== ==================================================================
Step                             Start (UTC)            Result
================================ ====================== ==================================================================
both levels, synthesis           2026-12-26 03:19       partition 39,744 cells, top 19,852 cells
partition, floorplan to GDS      03:20                  routed and filled at 04:21; setup +9.9 ps (SS), hold +6.5 ps (FF) in the flow
partition sign-off               04:22                  27 checks pass; goals open (outline); record failed on the candidate's figures
partition sign-off, --record     04:43                  27 checks pass, goals open: SIGNOFF OPEN; runs/signoff.csv written
top, floorplan to GDS            04:28                  routed and filled at 05:52; setup +17.5 ps (SS), hold +7.0 ps (FF) in the flow
top sign-off                     05:57                  28 checks pass; levels and goals open; record failed on release 1.1's figures
top figures, --record --only     07:05                  the 8 checks that give figures pass; runs/signoff.csv written at 08:03
own checks                       beside the top's sign-off and after it, see Own checks
================================ ====================== ==================================================================

Changes since the candidate run
-------------------------------

- The tracker's loops over evaluation slots whose selects take two loop indices are written as generate blocks
  (d8125a8), so that Icarus elaborates the RTL and the four-state reset simulation runs. Yosys's equiv_simple proved
  dbc_burst_track with dbc_track_offset equal to the candidate's RTL, 10,544 of 10,544 equivalences. Synthesis gave
  29 cells fewer.
- The leaf-order check read the synchronizer list from the per-chain table of the chain file, which has none, so a
  synchronizer's second stage that stands on another clock leaf counted as a return (979588b). The top's stitch of
  this run failed it in chain 32, at the run synchronizer of the MBIST sequencer::

     FAIL  dbc_top   leaf order             761 runs on 759 leaf nets, 2 returns to a leaf already left (target 0)
       (chain 32 at flop 1372 back on clknet_3_6__leaf_clk_tap_registers_net5971, chain 32 at flop 1373 back on
       clknet_1_0__leaf_clk_tap_registers_net5973)

  Chain 32 holds u_mbist_seq/u_run_sync/meta_reg at flop 1371 on net5973, its second stage at 1372 on net5971, and
  goes on at 1373 on net5973. The chain had already run over net5971 at flops 1040 to 1115, so the second stage
  counted as a return to it, and flop 1373 as a return to net5973. The stitch keeps each second stage behind its
  first, as the crossing rules ask, and the check means to pass over it. Read with the chain file's own list, the
  stitch, tree and final databases give 759 runs on 759 leaf nets and no return. The planted leaf return in ``make check-floorplan-faults`` is still caught.

Partition
---------

The ECO took BUFx2 cells on two scan inputs with 59 and 65 ps of setup room and routed clean in its third attempt,
after the router stopped twice on DRT-1231 at scan-enable pins that the ECO does not touch::

   ECO hold: u_part_regs/wdata_q_reg[1]/SI at 2.6 ps, setup 58.7 ps: BUFx2_ASAP7_75t_R
   ECO hold: u_burst_track/u_record/g_history[8].count_q_reg[5]/SI at 4.3 ps, setup 64.9 ps: BUFx2_ASAP7_75t_R
   [ERROR DRT-1231] Pin u_burst_track\/g_crc\[1\].crc_q_reg\[1\]/SE does not have access point
   [ERROR DRT-1231] Pin u_burst_track\/g_entry\[3\].info_q_reg\[16\]/SE does not have access point
   ECO route: 0 violations after attempt 3

The sign-off in ``make signoff`` failed record alone, because runs/signoff.csv held the candidate's figures (cell
area 7,465 um2, 2.1% under this run's). A second run with ``signoff run signoff/dbc_part.toml --record`` wrote the
file and ended::

   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 14534 (at most 13030)
   SIGNOFF OPEN dbc_part (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

================================ ====================== ======================
Figure                           1.3 candidate          This run
================================ ====================== ======================
Synthesized cells                39,773                 39,744
Placed cell area                 7,465 um2              7,621 um2
Die                              126.36 x 115.02 um     126.36 x 115.02 um
Utilization at placement         not read               54.9%
Utilization after routing        58.2%                  59.3%
Setup, SS                        +15.9 ps               +9.9 ps
Hold, FF                         +6.2 ps                +2.3 ps (capture and shift), +6.5 ps (func)
Clock latency, skew, port skew   280.5, 28.5, 18.3 ps   265.0, 28.4, 17.5 ps
Clock pin slew, TT               31.4 ps                36.8 ps
Power, TT                        43.4 mW                43.5 mW
IR drop                          0.337%                 0.337%
Mutants, control mutants         28 of 30, 17 of 20     28 of 30, 17 of 20
Lines, branches                  99.4%, 98.2%           99.4%, 98.2%
================================ ====================== ======================

The worst hold is fe_dqs[4] to u_fe_capture/cap_drv_reg[2]/D at FF in capture and shift, a front-end input against
its budget. Five mutants survive, as in the candidate's draw under new numbers: a reset constant of the turnaround
checker's level_exit_age (7), an inverted clock on a delay-line clock gate (9), the tracker window's saturation at
its floor (93, 100) and bit 2 of last_missing (107).

Top
---

The die is 571.54 x 285.66 um (163,265 um2), as in the candidate, against the 148,025 um2 frozen before the repairs.
The ECO moved no late leaf and left the scan outputs' slews to their ports, where sign-off's electrical check passes
them::

   ECO slew: port scan_out[23] at 541.6 ps left alone
   ECO slew: port scan_out[22] at 537.1 ps left alone
   late leaf: 0 delay stages
   ECO slew: 2 repeaters, 2 stronger drivers

::

   OPEN  levels       0 of 1 items passed, 0 s
           fail dbc_part: build/signoff/dbc_part_record/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.6326e+05 (at most 1.4802e+05)
   FAIL  record       12 of 18 items passed, 0 s
   SIGNOFF FAIL dbc_top (not signed off): 28 passed; failed: record; open: levels, goals; not applicable: frozen,
   antenna, faults

Record failed on the figures of release 1.1 (die, core and cell area, power, wire length, excepted endpoints). They
were written again with ``signoff run signoff/dbc_top.toml --only bench,size,placement,exceptions,slack,power,
constrained,routing --record``. No whole sign-off of the top has been run against the new figures.

================================ ====================== ======================
Figure                           Release 1.1            This run
================================ ====================== ======================
Synthesized cells                19,782                 19,852
Placed cell area                 4,798 um2              4,945 um2
Die                              543.89 x 272.16 um     571.54 x 285.66 um
Setup, SS                        +24.7 ps               +17.5 ps
Hold, FF                         +7.1 ps                +7.0 ps
Clock pin slew, TT               15.8 ps                16.6 ps
Power, TT, whole design          349.5 mW               359.9 mW
IR drop                          1.681%                 1.621%
Mutants, control mutants         27 of 30, 19 of 20     26 of 30, 18 of 20
Lines, branches                  97.8%, 94.3%           98.8%, 95.6%
================================ ====================== ======================

Every other check passes: slack 72 of 72, electrical 25 of 25, clocks 38 of 38, crossings 12 of 12, drc, lvs,
routing, ir, grid, equiv, gatesim, bench 16 of 16, coverage and mutants. Four mutants survive in the top's draw:
record assembly's time for a UI in or after the current cycle (4), skid bit 57 of lane 0 (8), an inverted clock on
a delay-line clock gate (12), the violation log's write clock of u_part4 (22); in the control draw the log_wait term
of the register bridge (102) and the result index compare of tracker entry 9 (108).

Own checks
----------

- Floorplan and chains: ``make check-floorplan-top`` 83 of 83, ``make check-floorplan-faults`` catches every planted
  fault, the leaf return among them, and ``make check-chains`` passes at both levels with the leaf order (partition
  876 runs on 876 leaf nets, top 759 on 759). Chains: partition 2,438 to 2,439 flops, top 1,470 to 1,471.
- SLVT: 4.0% of the partition's cells at global placement, 9.5% of the top's synthesized cells.
- Reset simulation on the RTL: passes, the partition and the five top cases, and the planted missing reset is caught.
- ``make mbist-status-sim``: passes, seeds 1 to 3, 60 runs each.
- Shift simulation on the sign-off netlists: the partition's 4 chains and all 36 of the top in 2,503 cycles, with
  the partition's chain 2 (so the top's chains 4p + 2) and the top's chain 34 inverted; the cut chain 1 alone fails.
- MBIST through the TAP on the sign-off netlists: all 24 macros pass (``mbist_en`` high for 1,304 cycles), and the
  planted faults in u_part5.u_viol_log and u_part2.u_record_fifo/u_rf_high fail bits 17 and 7 alone.
- Reset simulation on the sign-off netlists: the partition and the five top cases pass, and the planted missing
  reset is caught.
- Flat timing over both sign-off netlists (386,882 cells), every mode at SS and FF:

  ================================================= ============= =============
  Figure (func)                                     SS            FF
  ================================================= ============= =============
  setup WNS, hold WNS                               +13.9, +15.6  +249.8, +6.5
  latest register (insertion, limit 595 ps)         500.6 ps      348.9 ps
  partition register skew (50 ps)                   28.9 ps       34.9 ps
  top registers against the partitions' mean (40)   19.4 ps       27.5 ps
  skew through the hierarchy (100 ps)               36.4 ps       47.1 ps
  ================================================= ============= =============

  All eight runs pass. Over the other modes the worst setup is +13.9 ps (mbist, SS) and the worst hold +6.5 ps (every
  mode at FF). Inside the partition alone sign-off read +2.3 ps of hold in capture and shift (fe_dqs[4] against its
  budget); driven by the top, that path is no longer the worst.

Hold cells
----------

``make hold-report`` on this run's final databases. The partition misses the project's own target of 1,440, which
``signoff/pending`` lists; the cause of the rise on logic and scan-enable pins has not been analysed.

============================================= ============== ==============
Class                                         Release 1.1    This run
============================================= ============== ==============
partition: all hold cells (target 1,440)      1,280          1,495
partition: SI pins alone                      237            250
partition: D pins, logic                      483, 462       506, 606
partition: register-file inputs               93             80
partition: scan-enable pins                   3              48
partition: area, placed instances             128.8 um2,     148.7 um2,
                                              39,111         44,371
top: all hold cells (target 3,900)            2,904          3,552
top: reaching SI pins (target 900)            42 + 6         50 + 3
top: partition front-end pins                 1,556          1,909
top: AXI4-Lite outputs                        346            356
top: D pins, logic                            208, 738       222, 997
============================================= ============== ==============

Not run
-------

The top's full sign-off was not run again after its figures were recorded, so no single top run has ended on the
recorded figures. ``make handoff`` ran in the same checkout after the run (08:04 to 08:20) and listed 26 files, the
views of both levels, in build/handoff/handoff.list.
