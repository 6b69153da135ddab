Release run 1.0: make signoff from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit d05beda with ``build/`` a link to an empty folder, at the default
``THREADS=8``. It rebuilt both levels from synthesis to GDS, the ECO stages included, signed each off whole
(``signoff run``, into ``build/signoff/dbc_part`` and ``build/signoff/dbc_top``) and then ran the own checks.

============================ ====================== ======================================================
Step                         Start (UTC)            Result
============================ ====================== ======================================================
partition, synthesis to GDS  2026-12-23 17:52:44    views written at 18:34
top, synthesis to GDS        18:34                  GDS and bump map at 19:36
partition sign-off           19:36                  SIGNOFF PASS dbc_part, 29 checks
top sign-off                 19:46                  SIGNOFF PASS dbc_top, 31 checks
own checks                   20:36                  every check passes; make exits 0 at 21:52:18
============================ ====================== ======================================================

The whole run took 3 h 59 min 34 s, from 17:52:44 to 21:52:18.

A first attempt on commit ed9ff7d stopped at the partition's clock tree after five minutes::

   Error: cts.tcl, 1 no files matched glob pattern "build/kit/FF/*.lib"

The layout stages waited only for the kit's slow Liberty, and every earlier build had the fast corner unpacked
already. Commit d05beda makes the layout stages and the timing reports wait for every corner. Global route now makes
its report folder itself, because in a fresh folder no stage before it does.

Sign-off
--------

::

   SIGNOFF PASS dbc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dbc_top: 31 passed; not applicable: frozen, antenna, faults

=================================== =============== =============== =============== =============== ==============
Figure                              Partition       Partition       Top route 5     Top, this run   Limit
                                    route 5         this run
=================================== =============== =============== =============== =============== ==============
setup slack, worst (SS)             +11.5 ps        +4.3 ps         +39.2 ps        +37.6 ps        0
hold slack, worst (FF)              +6.8 ps         +3.7 ps         +8.1 ps         +12.1 ps        0
clock latency                       244.1 ps        239.5 ps        421.3 ps        414.0 ps        partition 290
clock skew                          38.2 ps         41.4 ps                                         50 ps
clock pin slew (TT)                 30.6 ps         30.7 ps         44.9 ps         33.6 ps         60 ps
port skew                           20.2 ps         18.3 ps         55.5 ps         55.4 ps
power (TT, workload)                42.4 mW         42.3 mW         351.1 mW        351.0 mW
static IR drop                      0.395%          0.395%          1.687%          1.687%          0.5%, 1.9%
cell area                           6,944 um2       6,939 um2       5,204 um2       5,241 um2
utilization                         60.9%           60.9%           74.5%           74.5%
router violations, DRC              0, 0            0, 0            0, 0            0, 0            0
mutants, control                    27 of 30,       27 of 30,       27 of 30,       27 of 30,       85%, 70%
                                    20 of 20        20 of 20        19 of 20        19 of 20
=================================== =============== =============== =============== =============== ==============

The record check passes at both levels, so every main figure lies within 2% of ``runs/signoff.csv`` (a slack
within 20 ps).

The partition is not byte for byte partition route 5. Its synthesis, floorplan, grid, placement and scan stitching
give the same databases, but its clock tree differs: partition route 5 was built with a working copy of
``flow/balance.tcl`` from before its commit. Both leaf balances start from the same tree (means 217.2 to 276.1 ps,
13 buffers and 39 cells one threshold voltage slower in round 1). The committed script makes no more cells slower
after round 2 and ends at means of 249.0 to 279.7 ps, where route 5's had made seven more slower and ended at
256.5 to 282.3 ps. Sign-off gives 41.4 ps of skew against 38.2 ps, and setup +4.3 ps against +11.5 ps. The top was
built on this partition's views, and its ECO moved the same late leaves of counters 14 and 30 as on top route 5::

   trunk balance round 5: partition clk pins 213.8 to 218.9 ps at SS (target 217.5 ps)
   leaf balance round 1: 5704 top registers on clk 420.0 to 506.5 ps, mean 444.1 ps, at SS (target 448.6 ps)
   late leaf: 1 registers on clkleaf_twin_19 take 2 stages from clkbuf_0_u_sc_counters\/g_counter\[30\].count_clk (384.3 ps)
   late leaf: 3 registers on wire6007 take 2 stages from clkbuf_0_u_sc_counters\/g_counter\[14\].count_clk (389.8 ps)
   ECO slew: 9 repeaters, 6 stronger drivers
   ECO route: 0 violations after attempt 1
   ECO hold: 7 delay cells

Own checks
----------

=================================== ====================================================================================
Check                               Result
=================================== ====================================================================================
``check-floorplan-top``             83 of 83 items pass
``check-floorplan-faults``          10 of 10 planted floorplan and chain faults caught
``check-vt``                        SLVT 3.3% of the partition's 35,602 cells at global placement, 9.4% of the top's
                                    19,782 synthesized cells
``reset-sim``, ``reset-sim-broken`` all six cases pass on the RTL, and the check catches the missing FIFO pointer reset
``reset-sim-final``                 all six cases pass on the final netlists (part, power_up, joint, core, axi, tap), and
                                    the broken netlist is caught; 1,673 s of simulation
``shift-sim``                       4 of 4 partition chains and 36 of 36 top chains shift, 2,227 cycles
``shift-sim-cut``                   a flop of chain 1 with its scan input open fails chain 1 alone
``mbist-sim``                       all 24 macros pass; a fault in u_part5.u_viol_log fails bit 17 alone, one in
                                    u_part2.u_record_fifo/u_rf_high fails bit 7 alone
``flat-timing``                     all eight sessions pass (four modes at SS and FF)
=================================== ====================================================================================

Flat timing, func mode, on the final netlists and sign-off's SPEF of this run:

============================================ ============= ============= ============= ============= =============
Figure                                       Route 5 SS    This run SS   Route 5 FF    This run FF   Limit
============================================ ============= ============= ============= ============= =============
clk insertion                                479.1 ps      474.2 ps      329.3 ps      326.1 ps      595 ps
partition register skew                      40.2 ps       49.1 ps       40.6 ps       45.5 ps       50 ps
top registers against the partitions' mean   28.6 ps       29.2 ps       26.1 ps       27.1 ps       40 ps
axi_clk registers against that mean          26.1 ps       19.6 ps       23.6 ps       20.5 ps       40 ps
skew through the hierarchy                   47.1 ps       52.4 ps       45.9 ps       49.5 ps       100 ps
setup WNS                                    +11.5 ps      +4.3 ps       +234.8 ps     +226.7 ps     0
hold WNS                                     +14.6 ps      +15.4 ps      +8.1 ps       +11.4 ps      0
============================================ ============= ============= ============= ============= =============

The worst setup and hold in the other modes: shift +199.7 ps and +12.0 ps, capture +203.8 ps and +9.9 ps, mbist
as func. The partition registers' own spread flat, 49.1 ps at SS, leaves 0.9 ps of the partition's 50 ps share. It
is wider than sign-off's 41.4 ps inside one partition. The eight instances stand at clk pin arrivals 5.1 ps apart
(213.8 to 218.9 ps at SS after the trunk balance), which explains part of the difference. The rest was not
analysed, and the margin is listed under Open.

Hand-off and release bars
-------------------------

After the run, ``make handoff THREADS=6`` in the same checkout built all 26 views and wrote
``build/handoff/handoff.list``. The hand-off GDS of each level has the same SHA-256 as the GDS that its sign-off
judged (partition 09dad255..., top 452625b3...), so streaming is reproducible.

The release bars (``signoff run --release``, under which nothing may be open) were then run on the same databases,
into folders of their own (``build/signoff/release_part`` and ``build/signoff/release_top``)::

   SIGNOFF PASS dbc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dbc_top: 31 passed; not applicable: frozen, antenna, faults

A clean clone of commit 35b20ac (the release run's scripts with documents only changed after them) ran ``.ci/run``
with an empty ``HOME`` to CI PASS in 404 s.

Open
----

- The SI pin after each clock generator register still carries hold buffers, because those registers are clocked
  about 250 ps ahead of the others (design review L15).
- The counters' registers spread along the spine far from their clock gates. The ECO stage gives the farthest a
  chain of their own, and placement that keeps each counter near its gate would remove the cause.
- The partition registers' flat spread, 49.1 ps at SS, is 0.9 ps inside the partition's 50 ps share. A partition
  rebuilt with a tighter leaf balance (route 5's tree gave 40.2 ps flat) would restore the margin.
- Seven mutants survive with reasons (``signoff/pending``).
- The register files' timing and power rest on their single typical model and are estimates.
