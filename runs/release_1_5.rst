Release 1.5: the tracker's G4 mend laid out and checked in one run
===================================================================

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once on a fresh clone of commit 9c19952 under /work, with
``build/`` a link to a folder under /var/cache. That folder started as a copy of the partition trial's build of the
same sources at THREADS=8 (``part_g4_trials.rst``, last row), whose stages hash the same inputs, so make took the
partition up at detailed routing; synthesis to global route are that trial's, which ran at 17:15 to 17:46. Both
sign-offs ran with ``--record`` and wrote runs/signoff.csv. The regenerated bump map was copied into
signoff/dbc_top_power.toml of the clone at 19:25, before the top's sign-off began.

================================ ====================== ==================================================================
Step                             Start (UTC)            Result
================================ ====================== ==================================================================
partition, to global route       17:15 (the trial)      42,198 cells; global route +4.0 ps (SS), no overflow
partition, detailed route to GDS 17:55                  routed at 18:21, ECO clean in its second attempt, filled at 18:42
top, synthesis                   17:55                  19,852 cells
partition sign-off, --record     18:48                  SIGNOFF PASS, 28 checks; runs/signoff.csv written at 19:06
top, floorplan to GDS            18:49                  routed at 20:03 and filled at 20:24; setup +39.2 ps (SS), hold +5.0 ps (FF) in the flow
top sign-off, --record           20:25                  SIGNOFF PASS, 30 checks; runs/signoff.csv written at 21:31
own checks                       20:25, beside the top  all pass but the RTL reset simulations, which Icarus could not elaborate;
                                 sign-off; 21:32 to     they pass on c33dd03 (see Own checks)
                                 22:25 the rest
================================ ====================== ==================================================================

Changes since release 1.4
-------------------------

- The tracker resolves failed searches as fast as their windows can end (1e30ac1). Behind each of the four slots a
  shadow holds the entry four places on; when every slot resolves MISSING, the shadows that fail resolve MISSING too,
  so eight commands can resolve in a cycle, and a slot whose own entry and shadow both resolve takes the entry eight
  places on, compared beside its next one. After MR0 latency changes had put the windows of eight failed searches in
  one cycle, the ninth command was evaluated two cycles late and its only preamble start reported MISSING (G4).
- The partition bench runs the G4 case in its window run, with the ninth in each slot, and 64 random episodes of the
  probe that found it at the end of its tracker run (1e30ac1). On the 1.4 RTL the window and tracker runs fail.
- Synthesis maps against the clock less 150 ps (9c19952), which the trials chose: against the whole clock the mend's
  window compare kept ripple-carry subtractors and placed at -182 ps.
- ``make late-search`` goes, since the case is in the sign-off bench, and ``make signoff`` takes ``SIGNOFF_FLAGS``.

Partition
---------

The partition placed on a die of 128.088 x 117.180 um (15,009 um2, goal 15,100) and routed at 59.7% utilization.
The worst setup path is a slot's P to a result time, and the worst hold a scan input to a queue register, which the
ECO's one buffer took from -11.5 ps in the flow to +1.0 ps at sign-off::

   Startpoint: u_burst_track/g_slot[3].p_reg[2]    Endpoint: u_burst_track/result_time_reg[37]    0.0085 slack (MET)
   Startpoint: scan_in[3] (input port)              Endpoint: u_burst_track/queue_dev_reg[53]      0.0010 slack (MET)
   ECO hold: u_burst_track/queue_dev_reg[53]/SI at -11.5 ps, setup 67.3 ps: BUFx2_ASAP7_75t_R
   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[1\].data_reg\[99\]/SE does not have access point
   ECO route: attempt 1 leaves 1 nets to route again

The ECO lines are quoted as read from build/dbc_part/eco.log at 18:33, during the run. At 18:55 a second make in the
same checkout, started with THREADS=2 to write the top's bump map early, found the ECO stage's inputs hashed with the
other thread count and ran that stage again into its scratch files (eco.spef, eco_edit.odb, the ECO logs) until it was
stopped at 19:24, before it wrote eco.odb. The sign-off had read final.odb, final.gds and the views, all written by
18:49 and untouched. The ECO stamp was written back for THREADS=8 with its old date, and the bump map was then
written from a copy of the top's grid in a folder of its own.

``SIGNOFF PASS dbc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

================================ ====================== ======================
Figure                           Release 1.4            This run
================================ ====================== ======================
Synthesized cells                40,947                 42,198
Placed cell area                 7,654 um2              7,951 um2
Placed instances                 45,629                 47,563
Die                              127.656 x 116.100 um   128.088 x 117.180 um
Utilization after routing        58.4%                  59.7%
Setup, SS                        +12.7 ps               +8.5 ps
Hold, FF                         +2.1 ps (capture and   +1.0 ps (every mode, scan input)
                                 shift), +5.5 ps (func)
Clock latency, skew, port skew   268.6, 39.9, 26.7 ps   276.3, 37.2, 29.5 ps
Clock pin slew, TT               29.4 ps                31.4 ps
Power, TT                        43.9 mW                43.7 mW
IR drop                          0.444%                 0.355%
Mutants, control mutants         28 of 30, 17 of 20     28 of 30, 17 of 20
Lines, branches                  99.6%, 98.9%           99.6%, 98.7%
================================ ====================== ======================

The same five mutants survive as in release 1.4 (7, 9, 94, 101, 110). The first draw on the mended RTL in a scratch
run left one more, the entry-eight compare's E of slot 3 stuck at 0 in bit 2, which the window run's ninth command in
each slot now catches.

Top
---

The die is 578.448 x 289.440 um (167,426 um2) against the goal of 169,100 um2, with the partitions at x 12.096,
149.904, 288.144 and 426.384 um, y 3.780 (south row, R0) and 168.480 um (north row, MX). The channels keep their
widths (9.72 and 10.15 um) and the spine is 47.52 um high. The flow routed the top at 20:03 and filled it at 20:24
with setup +39.2 ps (SS) and hold +5.0 ps (FF). Its ECO took 156 delay cells for hold and moved no late leaf::

   ECO hold: 156 delay cells
   late leaf: 0 delay stages
   ECO route: 0 violations after attempt 1

``signoff/dbc_top_power.toml`` was regenerated by flow/bumps.py from a copy of the top's grid (pdn.odb of 18:54) and
copied into the clone before the top's sign-off; make's own copy of the bump map equals it. The sign-off ended::

   PASS  ir           2 of 2 items passed, 3593 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbc_top: 30 passed; not applicable: frozen, antenna, faults, record

================================ ====================== ======================
Figure                           Release 1.4            This run
================================ ====================== ======================
Synthesized cells                19,852                 19,852
Placed cell area                 4,921 um2              4,914 um2
Placed instances                 31,678                 31,471
Die                              576.72 x 288.36 um     578.448 x 289.440 um
Utilization                      74.8%                  75.2%
Setup, SS                        +21.9 ps               +39.2 ps
Hold, FF                         +2.9 ps (func, mbist), +5.0 ps (func, mbist), +4.7 ps (capture, shift)
                                 +3.5 ps (capture,
                                 shift)
Clock latency, skew              453.4, 295.2 ps        443.8, 294.2 ps
Clock pin slew, TT               16.7 ps                18.3 ps
Power, TT, whole design          362.6 mW               361.9 mW
IR drop                          1.488%                 1.588%
Mutants, control mutants         26 of 30, 18 of 20     26 of 30, 18 of 20
Lines, branches                  98.9%, 95.8%           98.0%, 94.7%
================================ ====================== ======================

Every check passes: slack 72 of 72, electrical 25 of 25, clocks 38 of 38, drc, lvs, routing, grid, rtl, bench and
coverage among them. The same four mutants survive in the top's draw as in release 1.4 (4, 8, 12, 22). In the control
draw the register bridge's log_wait term survives again (104, 102 in release 1.4's numbering), and the tracker's
present bit of the entry after a slot's next one, inverted (99): the top bench puts no eight failed searches in one
cycle. The partition bench's tracker run catches that mutant (built into a copy of the RTL, it fails at record 2699,
where the 1.4 RTL fails too); the window and late_search runs pass it.

Own checks
----------

``make signoff`` ran every own check. All passed but two, which failed on the RTL and not on the design:

- ``make reset-sim`` and ``make reset-sim-broken`` stopped in Icarus's elaboration of the tracker::

     rtl/dbc_burst_track.sv:527: error: A reference to a net or variable (`s') is not allowed in a constant expression.
     RESET SIM FAIL: compilation of part

  rank_last indexed its packed two-dimensional argument with a loop variable, which Verilator and Yosys take and
  Icarus 13 does not. c33dd03 writes the index into one vector on the same lines. From it the partition and the top
  synthesize to byte-identical netlists (partition synth.v sha256 8224de96..., both compared with cmp), so every
  layout stage of this run hashes the same inputs. The two checks then ran on c33dd03's sources (a clean clone with
  its change, 21:44 to 21:47): the partition and the five top cases pass, and the planted missing reset is caught::

     RESET SIM PASS
     record FIFO write pointer without reset: RESET FAIL: rec_valid is 0000000000000000000000000000000X at 43.6 ns
     RESET SIM PASS: the check caught the missing reset in 3 s

- Floorplan and chains: ``make check-floorplan-top`` 83 of 83, ``make check-floorplan-faults`` catches every planted
  fault and the leaf return, and ``make check-chains`` passes at both levels with the leaf order (partition 874 runs on
  874 leaf nets, top 758 on 758). Chains: partition 2,434 flops each, top 1,470 to 1,471.
- SLVT: 4.9% of the partition's cells at global placement, 9.5% of the top's synthesized cells.
- ``make mbist-status-sim``: passes, seeds 1 to 3, 60 runs each.
- Reset simulation on the sign-off netlists: the partition and the five top cases pass, and the planted missing
  reset is caught.
- Shift simulation on the sign-off netlists: the partition's 4 chains in 2,498 cycles and all 36 of the top in 2,498
  cycles; the cut chain 1 alone fails.
- MBIST through the TAP on the sign-off netlists: all 24 macros pass (``mbist_en`` high for 1,304 cycles), and the
  planted faults in u_part5.u_viol_log and u_part2.u_record_fifo/u_rf_high fail bits 17 and 7 alone.
- Flat timing over both sign-off netlists, every mode at SS and FF:

  ================================================= ============= =============
  Figure (func)                                     SS            FF
  ================================================= ============= =============
  setup WNS, hold WNS                               +8.5, +15.1   +244.5, +7.1
  latest register (insertion, limit 595 ps)         499.7 ps      342.5 ps
  partition register skew (50 ps)                   29.2 ps       33.6 ps
  top registers against the partitions' mean (40)   16.4 ps       25.6 ps
  skew through the hierarchy (100 ps)               35.4 ps       43.9 ps
  ================================================= ============= =============

  All eight runs pass. Over the other modes the worst setup is +8.5 ps (mbist, SS) and the worst hold +2.4 ps
  (capture, FF). Inside the partition alone sign-off read +1.0 ps of hold, on a scan input (see Partition).

build/signoff/status after the run: dbc_part 0, dbc_top 0, own_checks_final 0, own_checks_layout 2 (the two reset
simulations above), so ``make signoff`` ended with ``make signoff: own_checks_layout failed (2)``.

Hold cells
----------

Read after the run on its final databases with flow/hold_cells.py, the script that ``make hold-report`` calls, run
directly so that no make started in the run's checkout with its own stamps. The partition stays under the project's
own target of 1,440.

============================================= ============== ==============
Class                                         Release 1.4    This run
============================================= ============== ==============
partition: all hold cells (target 1,440)      1,246          1,334
partition: SI pins alone                      302            254
partition: D pins, logic                      491, 371       540, 436
partition: register-file inputs               77             82
partition: scan-enable pins                   0              18
partition: area, placed instances             125.3 um2,     132.4 um2,
                                              45,632         47,566
top: all hold cells (target 3,900)            3,422          3,172
top: reaching SI pins (target 900)            46             45 + 5
top: partition front-end pins                 1,657          1,591
top: AXI4-Lite outputs                        354            354
top: D pins, logic                            307, 1,025     235, 936
============================================= ============== ==============

The 18 scan-enable pins follow the scan-enable buffer chain that global placement's buffering now leaves
(``part_g4_trials.rst``); every sign-off mode holds scan_en constant, so sign-off needs none of them.

Hand-off and margins
--------------------

``make handoff`` did not run in this session. The flow's constraints still give the front-end inputs a 20 ps minimum
delay where capture and shift give 0; this run's worst partition hold is a scan input at +1.0 ps, and flat timing's
worst hold +2.4 ps in capture at FF.
