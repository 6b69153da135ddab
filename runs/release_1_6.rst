Release 1.6: an orphan that finds the tracker full is counted, laid out and checked in one run
=============================================================================================

Release 1.5 passed over an orphan burst without a record or a count when its preamble start came while all 16
tracker places held records not yet made. The orphan check required a free place. A matched read's record waits at
the head for its signature, so after fifteen failed searches behind it, packed into 16 UI by latency changes, every
place was still held when an orphan burst began one to three UI after the last window. The burst was neither
recorded nor counted as dropped.

c8dc1f9 splits the check. An orphan found with a free place is captured as before. One found while all 16 places
are held is not captured, leaves B_end unchanged, and adds one to the tracker's lost count, which reaches DROPS,
``evt_drop`` and the drops field of the next record that enters the FIFO. No command comes up in such a cycle, so the
lost count stays within eight. The interface states it in the sentence on commands that find all 16 places taken
(3de1db9).

The partition bench's tracker run ends with 48 cases of this shape from reset (8d7238a): a read matched 16 UI ahead
of fifteen reads and writes without data, then a burst of no command one to three UI after the last window, over W
0 to 7, O at 0, +5 and -6, D at 0, +2 and -4, and every CK slot. The orphan must give either its ORPHAN record or
exactly one dropped record. The interface gives no exact cycle in which a record is made, so the bench cannot tell
which is due. Nine controls without the leading read must give the record. At seed 10 the mended RTL records 21 of
the 39 and drops 18, and release 1.5's RTL fails the run at the first orphan that gives neither::

   ERROR run tracker, cycle 40012, T 61, 40012000: orphan burst at UI time 316 gave neither its ORPHAN record nor a
   dropped record, the next record has drops 0: crc 8e6803e6 time 432 dir 0 rank 0 bg 1 ba 1 col 633 ...

The bench builds the partition at DELAY_DEPTH 20, where latencies stop at 72 CK, so the cases pack the fifteen
commands with two MR0 writes (RL 72 to 54 to 46) instead of one LATENCY write from RL 120 to 81. The set of E is the
same. The drop reaches the drops field of the third record of a case, the first to enter the FIFO after the count,
so the bench takes it on any record from the orphan's cycle on.

The run
-------

The run is two ``make`` commands, one after the other, in a fresh clone under /work with ``build/`` a link to an
empty folder under /var/cache, both at THREADS=8:

- ``make -j2 route-part synth-top`` of c8dc1f9, 23:52 to 01:06. It built the partition from synthesis to GDS.
- ``make -j2 signoff SIGNOFF_FLAGS=--record`` after the clone was brought to 8d7238a, 01:06 to 05:26. It found every
  partition stage current, since those two commits change only the bench and the interface, and went on with the
  views, both sign-offs and every own check.

make wrote the top's bump map from its new grid at 01:14 and reported that ``signoff/dbc_top_power.toml`` differed
from it. The built map was copied over the committed one in the clone at 01:16, before the top's sign-off began.

Partition
---------

The partition synthesized to 42,389 cells (42,198 in release 1.5) and placed on a die of 128.520 x 117.180 um
(15,060 um2, goal 15,100), 0.432 um wider than in release 1.5. Placement ended at -79.2 ps with a scan-enable pin as
its worst endpoint, the tree's repair at -9.3 ps and global route at -2.9 ps with no overflow. The router ended with 0
violations, and the ECO added no hold cell and changed one driver for slew::

   ECO slew: _55110_/B at 320.9 ps, driver place4961 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   ECO hold: 0 delay cells

``SIGNOFF PASS dbc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

The worst setup path runs from the collision bound to a slot's window mask, and the worst hold from a front-end
input to its capture register::

   Startpoint: u_burst_track/bound_reg[2]    Endpoint: u_burst_track/g_slot[3].window_reg[6]    0.0201 slack (MET)
   Startpoint: fe_ca[31] (input port)        Endpoint: u_fe_capture/cap_ca_reg[31]              0.0055 slack (MET)

================================ ====================== ======================
Figure                           Release 1.5            This run
================================ ====================== ======================
Synthesized cells                42,198                 42,389
Placed cell area                 7,951 um2              7,943 um2
Placed instances                 47,563                 47,768
Die                              128.088 x 117.180 um   128.520 x 117.180 um
Utilization after routing        59.7%                  59.4%
Setup, SS                        +8.5 ps                +20.1 ps
Hold, FF                         +1.0 ps (every mode,   +5.5 ps (capture and shift, front-end input),
                                 scan input)            +7.8 ps (func, mbist)
Clock latency, skew, port skew   276.3, 37.2, 29.5 ps   275.0, 31.9, 21.3 ps
Clock pin slew, TT               31.4 ps                30.1 ps
Power, TT                        43.7 mW                43.8 mW
IR drop                          0.355%                 0.355%
Mutants, control mutants         28 of 30, 17 of 20     28 of 30, 17 of 20
Lines, branches                  99.6%, 98.7%           99.6%, 98.7%
================================ ====================== ======================

The same five mutants survive as in release 1.5: 7, 9, 94, 110 and the floor compare of a slot's P, now numbered
102 (101 in release 1.5).

Hold cells, read after the partition's layout on its final database with flow/hold_cells.py, the script that
``make hold-report`` calls, run directly so that no make started in the run's checkout:

============================================= ============== ==============
Class                                         Release 1.5    This run
============================================= ============== ==============
partition: all hold cells (target 1,440)      1,334          1,338
partition: SI pins alone                      254            256
partition: D pins, logic                      540, 436       505, 481
partition: register-file inputs               82             70
partition: scan-enable pins                   18             22
partition: area, placed instances             132.4 um2,     133.6 um2,
                                              47,566         47,771
============================================= ============== ==============

Top
---

The die is 580.176 x 289.980 um (168,239 um2) against the goal of 169,100 um2, with the partitions at x 12.096,
150.336, 289.008 and 427.680 um, y 3.780 (south row, R0) and 169.020 um (north row, MX), and a spine 47.62 um high.
The top synthesized to the same netlist as in release 1.5 (SHA-256 454164d8...). The flow routed it at 02:23 and
wrote its GDS at 02:50, with setup +5.8 ps (SS) and hold +7.1 ps (FF). Its ECO took 457 delay cells for hold (156 in
release 1.5) and moved no late leaf::

   ECO hold: 457 delay cells
   late leaf: 0 delay stages
   ECO route: 0 violations after attempt 1

``rebuilt`` passed on the bump map that make wrote, copied in before the sign-off. The sign-off ran from 02:51 to
04:20::

   PASS  ir           2 of 2 items passed, 3796 s
   PASS  routing      6 of 6 items passed, 4950 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbc_top: 30 passed; not applicable: frozen, antenna, faults, record

The worst setup path is the carry of a per-subchannel counter, and the worst hold a front-end input of u_part7::

   Startpoint: u_sc_counters/increment_q_reg[63]   Endpoint: u_sc_counters/g_counter[15].count_q_reg[30]   0.0058 slack (MET)
   Startpoint: fe7_dq[28] (input port)              Endpoint: u_part7                                       0.0071 slack (MET)

================================ ====================== ======================
Figure                           Release 1.5            This run
================================ ====================== ======================
Synthesized cells                19,852                 19,852
Placed cell area                 4,914 um2              4,979 um2
Placed instances                 31,471                 32,443
Die                              578.448 x 289.440 um   580.176 x 289.980 um
Utilization                      75.2%                  75.1%
Setup, SS                        +39.2 ps               +5.8 ps
Hold, FF                         +5.0 ps (func, mbist), +7.3 ps (func, mbist),
                                 +4.7 ps (capture,      +7.1 ps (capture, shift)
                                 shift)
Clock latency, skew              443.8, 294.2 ps        431.0, 304.3 ps
Clock pin slew, TT               18.3 ps                18.7 ps
Power, TT, whole design          361.9 mW               362.2 mW
IR drop                          1.588%                 1.589%
Mutants, control mutants         26 of 30, 18 of 20     26 of 30, 18 of 20
Lines, branches                  98.0%, 94.7%           98.0%, 94.7%
================================ ====================== ======================

Every check passes: slack 72 of 72, electrical 25 of 25, clocks 38 of 38, drc, lvs, routing, grid, rtl, bench and
coverage among them. The same mutants survive as in release 1.5: 4, 8, 12 and 22, and in the control draw 99 and 104.

The top's hold cells, read after its layout with flow/hold_cells.py run directly, miss the project's own target of
3,900 (design review V3). Cells on front-end pins of the partitions rose from 1,271 to 2,316. The new partition
asks more hold at those pins in its FF view: the largest value of each pin's hold table, averaged over fe_dq and
fe_dqs, is 117.7 ps against 115.4 ps in release 1.5. More pins then fall inside the flow's hold margin and the
ECO's 5 ps. Whether sign-off, with its 8 ps hold uncertainty, needs every one of these cells was not measured. The
miss is listed in signoff/pending.

============================================= ============== ==============
Class                                         Release 1.5    This run
============================================= ============== ==============
top: all hold cells (target 3,900)            3,172          4,194
top: reaching SI pins (target 900)            45 + 5         46 + 1
top: partition front-end pins (fe_dq, fe_ca,  1,591          2,722
fe_dqs)
top: AXI4-Lite outputs                        354            350
top: D pins, logic                            235, 936       228, 824
top: area, placed instances                   232.0 um2,     306.2 um2,
                                              31,479         32,451
============================================= ============== ==============

Own checks
----------

``make signoff`` ran every own check after the layouts and the sign-offs.

- Floorplan and chains: ``make check-floorplan-top`` 83 of 83, ``make check-floorplan-faults`` 27 of 27 (every
  planted fault caught, the leaf return included), and ``make check-chains`` passes at both levels with the leaf order
  (partition 875 runs on 875 leaf nets, top 745 on 745). Chains: partition 2,434 flops each, top 1,470 to 1,471.
- SLVT: 4.8% of the partition's 43,562 cells at global placement, 9.5% of the top's 19,852 synthesized cells.
- Reset simulation on the RTL, which Icarus now elaborates, and on the sign-off netlists: the partition and the five
  top cases (axi, core, joint, power_up, tap) pass, and the planted missing reset is caught::

     RESET PASS: case part, 128 records, first read 2 cycles after the release, every control output known to 980.0 ns
     record FIFO write pointer without reset: RESET FAIL: rec_valid is 0000000000000000000000000000000X at 43.6 ns

- ``make mbist-status-sim``: passes, seeds 1 to 3, 60 runs each.
- Shift simulation on the sign-off netlists: the partition's 4 chains in 2,498 cycles and all 36 of the top in 2,498
  cycles; the cut chain 1 alone fails.
- MBIST through the TAP on the sign-off netlists: all 24 macros pass (``mbist_en`` high for 1,304 cycles), and the
  planted faults in u_part5.u_viol_log and u_part2.u_record_fifo/u_rf_high fail bits 17 and 7 alone.
- Flat timing over both sign-off netlists, every mode at SS and FF:

  ================================================= ============= =============
  Figure (func)                                     SS            FF
  ================================================= ============= =============
  setup WNS, hold WNS                               +5.8, +20.5   +240.4, +7.3
  latest register (insertion, limit 595 ps)         486.1 ps      332.0 ps
  partition register skew (50 ps)                   28.0 ps       30.6 ps
  top registers against the partitions' mean (40)   26.0 ps       29.5 ps
  skew through the hierarchy (100 ps)               41.1 ps       43.7 ps
  ================================================= ============= =============

  All eight runs pass. Over the other modes the worst setup is +5.8 ps (mbist, SS) and the worst hold +6.4 ps
  (capture, FF). Inside the partition alone sign-off read +5.5 ps of hold, on a front-end input (see Partition).

build/signoff/status after the run: dbc_part 0, dbc_top 0, own_checks_layout 0, own_checks_final 0. make ended at
05:26 without an error.

Hand-off and margins
--------------------

``make handoff`` did not run in this session. The top's setup margin fell from +39.2 ps to +5.8 ps, on a counter
carry whose logic is unchanged, so the difference is placement. The flow's constraints still give the front-end
inputs a 20 ps minimum delay where capture and shift give 0. The partition's fe inputs are its worst hold at sign-off
(+5.5 ps in capture and shift), and they carry the top's extra hold cells (see Top).
