Release 1.1 candidate: both levels from a clean clone, finished in parallel
===========================================================================

This run built both levels of the release 1.1 flow from a clean clone to GDS and signed each off, but it was not one
uninterrupted ``make signoff``, so it names no release. Its databases are those of commit ce4fb86.

============== =========== ===============================================================================================
Time (UTC)     Commit      Step
============== =========== ===============================================================================================
16:54:18       27fb7a3     ``make signoff`` at ``THREADS=8`` in a fresh clone, ``build/`` a link to an empty folder
17:57          27fb7a3     partition ECO routed clean in attempt 2, after DRT-1231 on the known pin in attempt 1
18:07          27fb7a3     stopped: the partition's shift report failed on 196 STA-1521 warnings (``flow/timing.tcl``)
18:30:15       ce4fb86     same clone pulled to the fix and ``make signoff`` started again; every layout stage was kept by
                           its content stamp and only the timing reports were made again
18:38 to 19:53 ce4fb86     partition GDS and views, then the top from synthesis through its ECO and func and shift reports
19:53          ce4fb86     ``make signoff`` stopped, to run the rest side by side: ``make -j2 route-top THREADS=8``
                           (capture and mbist reports, GDS, power configuration) ended at 19:55
18:50 to 19:18 ce4fb86     partition sign-off, ``signoff run signoff/dbc_part.toml -j 4`` into a folder of its own, then
                           copied to ``build/signoff/dbc_part``
19:57 to 20:55 ce4fb86     top sign-off, ``signoff run signoff/dbc_top.toml --out build/signoff/dbc_top``
19:54 to 20:56 ce4fb86     own checks in three ``make -k`` groups, each at ``CHECK_THREADS`` of 2 or 3
============== =========== ===============================================================================================

The commands are those of ``make signoff``, and every stage is content-stamped, so these are the databases and
figures that an uninterrupted run of ce4fb86 gives. The release itself still needs that run.

The shift report's failure
--------------------------

``flow/timing.tcl`` sets a case of 0 on the SE pins of clock gates that shift mode holds open, so that OpenSTA times
their registers. Since the port budgets are read again on the parasitics (``read_port_budgets``), the constraints
were read a second time over that case, and shift.sdc's scan_en of 1 met it on every gate::

   Error: timing.tcl, 46 constraints/dbc_part/shift.sdc: 196 warnings while reading, first: [WARNING STA-1521]
   propagated logic value 1 differs from constraint value of 0 on pin u_read_delay/g_slot[39].u_gate/u_icg/SE.

No routed partition had been timed in shift since that change. The case is now set after the last read, and the same
report on the same database passed (setup +191.7 ps, hold +17.2 ps).

Partition
---------

Global route repaired slews a second time after timing repair (3 nets, 6 buffers). The route stage ended clean, and
one pin came out of it over the limit, which the ECO mended::

   ECO slew: _42549_/A2 at 322.5 ps, driver place2846 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   ECO slew: 2 repeaters, 0 stronger drivers
   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[0\].data_reg\[22\]/SE does not have access point
   ECO route: attempt 1 leaves 1 nets to route again
   ECO route: attempt 2 takes up the wires of 1 nets
   ECO route: 0 violations after attempt 2

The ECO found no hold endpoint under its margin. Sign-off::

   SIGNOFF PASS dbc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================== ====================== ====================== ======================
Figure                              Release 1.0            Trial (part_leaf_2)    This run
=================================== ====================== ====================== ======================
setup slack, worst (SS)             +4.3 ps                +13.9 ps               +11.7 ps
hold slack, worst (FF)              +3.7 ps                +2.9 ps                +4.4 ps
clock latency, skew                 239.5 ps, 41.4 ps      237.3 ps, 28.6 ps      237.6 ps, 27.4 ps
port skew, clock pin slew (TT)      18.3 ps, 30.7 ps       19.2 ps, 31.1 ps       18.3 ps, 29.0 ps
power (TT, workload)                42.3 mW                42.2 mW                42.2 mW
static IR drop                      0.395%                 0.397%                 0.399%
placed cells (sign-off)             not recorded           39,111                 39,108
cell area, utilization              6,939 um2, 60.9%       6,544 um2, 57.8%       6,545 um2, 57.8%
wire length                         238.5 mm               244.0 mm               243.7 mm
router violations, DRC              0, 0                   0, 0                   0, 0
mutants, control                    27 of 30, 20 of 20     27 of 30, 20 of 20     27 of 30, 20 of 20
=================================== ====================== ====================== ======================

The record check passed, every main figure within 2% of ``runs/signoff.csv``.

Hold cells, ``flow/hold_cells.py`` on the final database (the command of ``make hold-report``, run into a folder of
its own):

================================== ============== ============= =============
Class                              Release        1.0           Trial
================================== ============== ============= =============
all hold cells                     5,771          1,283         1,280
SI pins alone                      4,849          240           237
SI with logic or D pins            164            4             2
D pins                             487            485           483
logic                              204            454           462
register-file inputs               62             96            93
D pins and logic, scan enable      5              4             3
area                               587.1 um2      129.0 um2     128.8 um2
placed instances                   42,942         39,114        39,111
same-leaf connections with cells   50 of 2,905    4 of 7,981    3 of 7,981
cross-leaf connections with cells  4,960 of 5,746 237 of 670    231 of 670
================================== ============== ============= =============

The target of at most 1,440 is met.

Top
---

The top was built on this partition's views. Its ECO balanced the trunk (partition clk pins 214.9 to 217.2 ps at
SS), moved no late leaf, placed 1,008 delay cells and routed clean in its first attempt::

   late leaf: 0 delay stages
   [INFO DRT-0199]   Number of violations = 211.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: routed in attempt 1
   ECO hold: 1008 delay cells

Sign-off::

   SIGNOFF PASS dbc_top: 31 passed; not applicable: frozen, antenna, faults

=================================== ====================== ====================== ======================
Figure                              Release 1.0            Trial (top_leaf_1/2)   This run
=================================== ====================== ====================== ======================
setup slack, worst (SS)             +37.6 ps               +26.8 ps               +24.7 ps
hold slack, worst (FF)              +12.1 ps               -0.16 ps, then +5.9 ps +7.1 ps
clock latency                       414.0 ps               409.3 ps               409.9 ps
clock pin slew (TT)                 33.6 ps                15.3 ps                15.8 ps
port skew                           55.4 ps                221.1 ps               215.6 ps
power (TT, workload)                351.0 mW               349.4 mW               349.5 mW
static IR drop                      1.687%                 1.682%                 1.681%
cell area, utilization              5,241 um2, 74.5%       4,798 um2, 74.2%       4,867 um2, 74.3%
router violations, DRC              0, 0                   0, 0                   0, 0
mutants, control                    27 of 30, 19 of 20     27 of 30, 19 of 20     27 of 30, 19 of 20
=================================== ====================== ====================== ======================

The record check passed. The trial's +5.9 ps comes from its ECO run again (``top_leaf_2.rst``), where only the
slack, clocks and electrical groups were run. The port skew includes scan_out[32], which leaves the generators'
latch on their early branch.

Hold cells, ``flow/hold_cells.py`` on the final database:

========================================= ============== ============== ==============
Class                                     Release 1.0    Trial (leaf 2) This run
========================================= ============== ============== ==============
all hold cells                            7,885          2,512          2,904
reaching SI pins (alone, with others)     3,228 + 384    42 + 6         42 + 6
partition front-end pins                  2,702          not recorded   1,556
AXI4-Lite outputs                         316            not recorded   346
D pins                                    425            not recorded   208
logic                                     816            not recorded   738
partition scan_in, scan_en, scan-enable   14             not recorded   8
masters                                   6,237 BUFx2,   not recorded   1,794 BUFx2,
                                          1,647 HB                      1,110 HB
area                                      622.6 um2      not recorded   214.7 um2
placed instances                          35,660         30,751         31,138
cell area (macros aside)                  5,240.6 um2    4,840.5 um2    4,866.8 um2
same-leaf connections with cells          1,175 of 2,938 not recorded   0 of 5,104
cross-leaf connections with cells         1,979 of 2,922 not recorded   30 of 757
========================================= ============== ============== ==============

Both targets are met: 48 cells reach SI pins (at most 900) and the top has 2,904 in all (at most 3,900). Of them
1,008 are the ECO's delay cells, 1,556 sit on the partitions' front-end pins (fe_dq 1,350, fe_ca 129, fe_dqs 77),
whose minimum input delay counts from the partitions' mean register arrival and is now read on the parasitics.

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
``reset-sim-final``                 all six cases pass on the final netlists, and the broken netlist is caught; 1,672 s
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

The routed top picture (``runs/dbc_top_final.png``) was drawn again from this run's final database. The partition
picture (``runs/dbc_part_place.png``, from the placed database) came out byte for byte the same as before, since the
flow changed nothing up to placement.

Open
----

- One uninterrupted ``make signoff`` from a clean checkout of the commit to be named release 1.1.
- Why u_record_fifo/g_prefetch[0].data_reg[22]/SE has no access point in a session after the route stage.
- Seven mutants survive with reasons (``signoff/pending``).
- The register files' timing and power rest on their single typical model and are estimates.
