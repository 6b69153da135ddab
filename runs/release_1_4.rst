Release 1.4: the mended tracker laid out and checked in one run
================================================================

``make -j2 signoff THREADS=8`` ran once, uninterrupted, on a fresh clone of commit c8233b3 under /work, with
``build/`` a link to an empty folder. Before the partition's sign-off began, the clone took the bench commits 7b9adef
and 828d0f2, which change no input of any layout stage, so the benches, coverage and mutants of both levels are those
of 828d0f2. The partition's sign-off in ``make signoff`` failed record alone, on the figures of release 1.3, and the
top's failed rebuilt and ir, because signoff/dbc_top_power.toml still held release 1.3's bump map. A whole sign-off of
each level with ``--record``, on the same databases and after the bump map was copied in, gave SIGNOFF PASS.

================================ ====================== ==================================================================
Step                             Start (UTC)            Result
================================ ====================== ==================================================================
both levels, synthesis           2026-12-26 10:43       partition 40,947 cells, top 19,852 cells
partition, floorplan to GDS      10:44                  routed and filled at 11:46; setup +12.7 ps (SS), hold +2.1 ps (FF) in the flow
partition sign-off               11:50                  28 checks pass; record failed on release 1.3's figures
partition sign-off, --record     12:11                  SIGNOFF PASS, 28 checks; runs/signoff.csv written at 12:24
top, floorplan to GDS            11:52                  routed and filled at 13:11; setup +21.9 ps (SS), hold +2.9 ps (FF) in the flow
top sign-off                     13:15                  29 checks pass; rebuilt and ir failed on release 1.3's bump map
top sign-off, --record           13:47                  SIGNOFF PASS, 30 checks; runs/signoff.csv written at 14:50
own checks                       13:11 to 13:24 and     every one passes
                                 14:16 to 15:05
================================ ====================== ==================================================================

Changes since release 1.3
-------------------------

- The tracker resolves, in the cycle after any capture, every waiting command below the capture's collision bound
  B_end - O, and each evaluation slot skips its own colliding entries (9009886). Behind eight or more collisions the
  search had fallen up to three cycles behind the view and reported an EARLY read MISSING. The capture's bound is
  picked beside O, and a MISSING entry keeps E in the queue and gets P = E + O at the head.
- Eight insertion lanes take every command that can come up in one cycle (9009886). Four had been taken and the rest
  dropped with places free.
- The orphan check passes when every waiting command resolves MISSING in its cycle and then blocks only the UI up to
  each one's end (9009886), since eight windows can now end in one cycle while the slots resolve four.
- The locked outline goals are 15,100 um2 for the partition and 169,100 um2 for the top (c8233b3).
- The partition bench tests the three cases (7b9adef) and bursts of no command just before a lone read's E over every
  tracker place (828d0f2), which catches the one new mutant that the first draw left.

Synthesis gave the partition 40,947 cells and 6,988 um2 (release 1.3: 39,744 and 6,842). Before the run, a trial
placement of 9009886 at THREADS=8 read +4.8 ps of setup at SS in func mode (54.1% utilization, 7,025 um2 of cells);
release 1.3's placement had read +8.7 ps and the first placement of its repairs -27.9 ps. The worst path of the
routed partition is the new one, from the collision bound through the slot load to a window register::

   Startpoint: u_burst_track/bound_reg[2]    Endpoint: u_burst_track/g_slot[1].window_reg[1]    12.7 slack (MET)

Partition
---------

The partition placed at 54.1% on a die of 127.656 x 116.100 um (14,821 um2) and routed and filled by 11:46. Global
route's port-path fill took 64 delay cells (131 in release 1.3), none on a scan-enable pin. The ECO took one BUFx2 on
a scan input and routed clean in its third attempt, after the router stopped twice on DRT-1231 at scan-enable pins of
record FIFO registers that the ECO does not touch::

   ECO hold: u_part_regs/wdata_q_reg[9]/SI at 3.4 ps, setup 52.6 ps: BUFx2_ASAP7_75t_R
   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[0\].data_reg\[74\]/SE does not have access point
   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[1\].data_reg\[98\]/SE does not have access point
   ECO route: 0 violations after attempt 3

The sign-off in ``make signoff`` failed record alone::

   FAIL  record       13 of 15 items passed, 0 s
           fail synth_cells: 40947, recorded as 39744 (within 795)
           fail wire_length_um: 2.9648e+05, recorded as 2.8115e+05 (within 5.62e+03)
   SIGNOFF FAIL dbc_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, faults

``signoff run signoff/dbc_part.toml --record`` on the same databases wrote runs/signoff.csv and ended::

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ====================== ======================
Figure                           Release 1.3            This run
================================ ====================== ======================
Synthesized cells                39,744                 40,947
Placed cell area                 7,621 um2              7,654 um2
Placed instances                 44,371                 45,629
Die                              126.36 x 115.02 um     127.656 x 116.100 um
Utilization at placement         54.9%                  54.1%
Utilization after routing        59.3%                  58.4%
Setup, SS                        +9.9 ps                +12.7 ps
Hold, FF                         +2.3 ps (capture and   +2.1 ps (capture and shift), +5.5 ps (func)
                                 shift), +6.5 ps (func)
Clock latency, skew, port skew   265.0, 28.4, 17.5 ps   268.6, 39.9, 26.7 ps
Clock pin slew, TT               36.8 ps                29.4 ps
Power, TT                        43.5 mW                43.9 mW
IR drop                          0.337%                 0.444%
Mutants, control mutants         28 of 30, 17 of 20     28 of 30, 17 of 20
Lines, branches                  99.4%, 98.2%           99.6%, 98.9%
================================ ====================== ======================

The worst hold is again a front-end input against its budget at FF in capture and shift. The flow's constraints give
the front-end inputs a 20 ps minimum delay where the capture and shift modes give 0, so no repair stage sees these
checks, and their slack follows the tree. Five mutants survive: a reset constant of the turnaround checker's
level_exit_age (7), an inverted clock on a delay-line clock gate (9), the tracker window's saturation at its floor
(94, 101) and bit 2 of last_missing (110).

Top
---

The die is 576.720 x 288.360 um (166,303 um2) against the goal of 169,100 um2, with the partitions at x 12.096,
149.472, 287.280 and 425.088 um. The flow routed and filled the top at 13:11 with setup +21.9 ps (SS) and hold
+2.9 ps (FF). Its ECO took 120 delay cells for hold (970 in release 1.3), moved no late leaf and left six scan
outputs' slews to their ports, where sign-off's electrical check passes them::

   ECO hold: 120 delay cells
   ECO slew: port scan_out[27] at 516.0 ps left alone
   late leaf: 0 delay stages
   ECO route: 0 violations after attempt 1

The sign-off in ``make signoff`` found the bump map of release 1.3 in signoff/dbc_top_power.toml, which flow/bumps.py
writes from the top's grid and which the larger die moved, so rebuilt failed, and ir failed on its feed points::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail signoff/dbc_top_power.toml: differs from build/dbc_top/dbc_top_power.toml
   ERROR ir           0 of 2 items passed, 1066 s
           error drop/VDD: power.sources: ['M9', 15.455, 11.83] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 18.58, 61.83] lies on no wire of VSS
   SIGNOFF FAIL dbc_top (not signed off): 29 passed; failed: ir, rebuilt; not applicable: frozen, antenna, faults

Record passed there, within 2% of the figures that the release 1.3 run had recorded with ``--only``. With the
regenerated bump map copied in, ``signoff run signoff/dbc_top.toml --record`` on the same databases ended::

   PASS  ir           2 of 2 items passed, 2605 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbc_top: 30 passed; not applicable: frozen, antenna, faults, record

A first start of that run, beside the sign-off in ``make signoff``, was stopped by the kernel's out-of-memory killer
after 5 minutes (a 12 GB process); the second start, 30 minutes later, ran to the end.

================================ ====================== ======================
Figure                           Release 1.3            This run
================================ ====================== ======================
Synthesized cells                19,852                 19,852
Placed cell area                 4,945 um2              4,921 um2
Die                              571.54 x 285.66 um     576.72 x 288.36 um
Utilization                      74.8%                  74.8%
Setup, SS                        +17.5 ps               +21.9 ps
Hold, FF                         +7.0 ps                +2.9 ps (func, mbist), +3.5 ps (capture, shift)
Clock latency, skew              450.4, 294.4 ps        453.4, 295.2 ps
Clock pin slew, TT               16.6 ps                16.7 ps
Power, TT, whole design          359.9 mW               362.6 mW
IR drop                          1.621%                 1.488%
Mutants, control mutants         26 of 30, 18 of 20     26 of 30, 18 of 20
Lines, branches                  98.8%, 95.6%           98.9%, 95.8%
================================ ====================== ======================

Every other check passes: slack 72 of 72, electrical 25 of 25, clocks 38 of 38, crossings 12 of 12, drc, lvs,
routing, grid, equiv, gatesim, bench 16 of 16 and coverage. The top's latency and skew count the clock dividers. Four
mutants survive in the top's draw, the same as in release 1.3: record assembly's time for a UI in or after the
current cycle (4), skid bit 57 of lane 0 (8), an inverted clock on a delay-line clock gate (12) and the violation
log's write clock of u_part4 (22); in the control draw, the log_wait term of the register bridge (102) and the
result index compare of tracker entry 9 (108).


Own checks
----------

``make signoff`` ran every own check, and all passed (build/signoff/status: own_checks_layout 0, own_checks_final 0).

- Floorplan and chains: ``make check-floorplan-top`` 83 of 83, ``make check-floorplan-faults`` catches all 10 planted
  faults and the leaf return, and ``make check-chains`` passes at both levels with the leaf order (partition 878 runs
  on 878 leaf nets, top 750 on 750). Chains: partition 2,448 to 2,449 flops, top 1,470 to 1,471.
- SLVT: 3.8% of the partition's cells at global placement, 9.5% of the top's synthesized cells.
- Reset simulation on the RTL and on the sign-off netlists: the partition and the five top cases pass, and the planted
  missing reset is caught.
- ``make mbist-status-sim``: passes, seeds 1 to 3, 60 runs each.
- Shift simulation on the sign-off netlists: all 36 chains in 2,513 cycles; the cut chain 1 alone fails.
- MBIST through the TAP on the sign-off netlists: all 24 macros pass (``mbist_en`` high for 1,304 cycles), and the
  planted faults in u_part5.u_viol_log and u_part2.u_record_fifo/u_rf_high fail bits 17 and 7 alone.
- Flat timing over both sign-off netlists, every mode at SS and FF:

  ================================================= ============= =============
  Figure (func)                                     SS            FF
  ================================================= ============= =============
  setup WNS, hold WNS                               +12.7, +18.9  +240.2, +1.1
  latest register (insertion, limit 595 ps)         495.3 ps      340.0 ps
  partition register skew (50 ps)                   31.8 ps       40.5 ps
  top registers against the partitions' mean (40)   23.6 ps       25.7 ps
  skew through the hierarchy (100 ps)               43.9 ps       45.5 ps
  ================================================= ============= =============

  All eight runs pass. Over the other modes the worst setup is +12.7 ps (mbist, SS) and the worst hold +0.8 ps
  (capture, FF), against +6.5 ps in release 1.3. Inside the partition alone sign-off read +2.1 ps of hold in capture
  and shift, on the front-end inputs, which no flow stage repairs (see Partition).

``make late-search`` came after the run (24a81cf) and is no part of it. Run on the same RTL in /work/main it fails,
as it is meant to until the tracker is mended::

   ERROR run late_search, cycle 359, T 89, 359000: record 27 differs in crc time status dev offset
   LATE SEARCH FAIL: the search after eight misses that end in one cycle (BENCH FAIL)


Hold cells
----------

``make hold-report`` on this run's final databases, after the run. The partition is back under the project's own
target of 1,440, so ``signoff/pending`` drops that row.

============================================= ============== ==============
Class                                         Release 1.3    This run
============================================= ============== ==============
partition: all hold cells (target 1,440)      1,495          1,246
partition: SI pins alone                      250            302
partition: D pins, logic                      506, 606       491, 371
partition: register-file inputs               80             77
partition: scan-enable pins                   48             0
partition: area, placed instances             148.7 um2,     125.3 um2,
                                              44,371         45,632
top: all hold cells (target 3,900)            3,552          3,422
top: reaching SI pins (target 900)            50 + 3         46
top: partition front-end pins                 1,909          1,657
top: AXI4-Lite outputs                        356            354
top: D pins, logic                            222, 997       307, 1,025
============================================= ============== ==============

The rise of release 1.3 was read on its databases, against a rebuild of release 1.1 through global route that gave
its 1,280 cells again. At the tree stage both releases had about 655 hold endpoints below 0 ps, but release 1.3 had
417 between 0 and 10 ps against 223, and 62 scan-enable pins under 25 ps against 2:

- Scan-enable pins. Global placement had buffered scan_en as a chain of 44 buffers (2.3 ns to the far end at SS),
  and because the flow times scan_en in one cycle, the setup repair of placement and of the tree spent itself on
  the SE pins, which made the near end SLVT and fast. Global route's port-path fill, which raises every input port
  path to 25 ps, then put 46 delay cells on SE pins that had 15.7 to 24.8 ps. Every sign-off mode holds scan_en
  constant, so none of them was needed at sign-off. This run's global placement left no SE pin for the fill.
- Logic. 159 of the cells sat between u_fe_capture/cap_dq_reg and u_burst_track/dq_prev_reg, whose RTL is that of
  release 1.1. At FF the capturing leaf arrived 19.3 ps after the launching one (5.8 ps in release 1.1), so their
  slack fell from 18.1 to 5.0 ps, inside the 10 ps repair margin. The tree of this run does not do that.

A change that leaves scan_en out of the port-path fill, and gives it the top's six-cycle multicycle in the flow's
constraints with the same proof, took a trial of release 1.3's netlist to 1,386 cells, but that trial's tree moved
a front-end input path in capture to -0.1 ps at FF. Neither change is in the flow, since this run met the target
without them.


A probe of the mended tracker
-----------------------------

While the run went on, a randomized probe drove the partition bench with dense collisions behind captures at every O,
W and G, chains, orphans behind collisions and failed searches, latency changes with eight E in one cycle, and
back-to-back trains, from 600 seeds of 100 episodes and further sweeps of 250 seeds a family, with at most 15 commands
in the tracker. Collisions, skips, chains, the bound and the orphan check gave no difference from the bench's model.
One family did: after MR0 latency changes put the windows of eight failed searches in one cycle, a ninth command with
its only preamble start in the last UI of that cycle is reported MISSING::

   expected crc 2742f150 time 615 dir 1 rank 0 bg 1 ba 1 col 9 status 2 dev 1 offset 1 drops 0 ...
   seen     crc 00000000 time 614 dir 1 rank 0 bg 1 ba 1 col 9 status 3 dev 0 offset 0 drops 0 ...

The slots resolve the eight four a cycle, so the ninth is first evaluated two cycles after the windows end, when UI
615 has left the view. The case is kept as ``make late-search`` (24a81cf), which fails on this release, and
``signoff/pending`` and the design review (G4) list it. Its mend needs another layout of both levels. The probe also
saw the drops field of two records split differently from the model after unplanned replacements in a delay line,
because the model counts a replacement when the replacing command is decoded and the RTL about five cycles later; the
interface does not say which record takes such a drop, and the README lists it with the model's other weaknesses.

Hand-off and margins
--------------------

``make handoff`` ran in the same checkout after the run (15:14 to 15:28) and listed 26 files, the views of both
levels, in build/handoff/handoff.list. The chain files count 9,794 flops in the partition and 84,233 in the whole
block over 36 chains.

The flow's constraints still give the front-end inputs a 20 ps minimum delay where capture and shift give 0, so no
stage repairs those hold checks. This run passes them by 2.1 ps inside the partition and 0.8 ps flat.

