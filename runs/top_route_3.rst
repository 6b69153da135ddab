Third route of the top: on the signed-off partition
====================================================

The top was rebuilt from its floorplan on the views of partition route 4 (``part_route_4.rst``), with the flow
changes that the trial sign-off of top route 2 called for (``top_route_2.rst``).

Clock tree
----------

The partition's view sessions now give the registers' mean clock arrival, 169.4 ps behind the clk pin at SS, and the
trunk was balanced to 411.4 ps (391.7 ps on top route 2, from the midpoint of the view's clock tree paths). Repair
after the tree added 6,510 hold buffers (3,206 on top route 2): the front-end and trace inputs now carry the test
modes' minimum input delay of 0, the AXI inputs 40 ps less than before, and the flow keeps 15 ps of hold
uncertainty. Setup after the tree: +1.2 ps (flow constraints, placement estimate).

A first placement with the AXI inputs also timed against clk, as a stand-in for the test modes, met hold misses of
100 ps at the AXI registers, which sit behind the divider in the functional mode, and repair stopped at its buffer
limit (``RSZ-0060``). That constraint was dropped.

Global route
------------

The delay cells for the hold endpoints that repair leaves (``flow/grt.tcl``) took 1,065 endpoints at the top in
their first round, nearly all front-end pins of the partitions under the 25 ps that paths from input ports get.
insert_buffer rerouted the dirty nets after every cell, and the round had not ended after 30 minutes, so that run
was stopped. With the insertions timed on placement parasitics instead, they took minutes, but the detailed
placement after them crashed in the global router's update of dirty nets (signal 11 in
``grt::GlobalRouter::addDirtyNet``). The top's global route now leaves the delay cells out (``HOLD_DELAY_CELLS=0``)
and takes its hold margin from its flow constraints, as on top route 2. The partition was rebuilt from global route
with that switch in flow/grt.tcl at its default.

The rebuilt partition came out identical: its LEF, its three Liberty views, the register clock figures, its netlist
and its DEF equal those of partition route 4 byte for byte (same scripts at 6 threads), so that sign-off stands.

Global route: no overflow, 474,830 um; repair left setup at -6.2 ps (u_trace_merge/g_lane[3].u_lane/g_stage[1].
skid_valid_q_reg/D) and hold at +1.2 ps with the flow's 15 ps uncertainty. Detailed route: 11 minutes at 8 threads,
0 violations, 425,132 um. The GDS holds every partition in its place (208 cells).

Layout
------

.. image:: dbc_top_place.png

The placed top (``make picture-top``): the trace lanes (cyan) lie in the spine under the east half of their column,
next to the partitions' record pins, and their output stage at the east edge beside the trace port; the counters
(grey) and the AXI, TAP and reset logic (colours on the west) sit in the west half of the spine. Against the spine
plan of the specification, every lane is merged in its own column's segment and the transit to the east edge is a
stage of its own; the west margin holds little, because the AXI, TAP and scan logic were placed by wirelength in
the spine's first segment, next to the west pins.

Own checks on the final netlists
--------------------------------

Flat timing (``make flat-timing``), func mode, both netlists with their sign-off SPEF, the partition's in each of the
eight instances:

=========================================== ==================== ==================== ==============
Figure                                      SS                   FF                   Limit
=========================================== ==================== ==================== ==============
setup WNS                                   -25.0 ps             +179.4 ps            0
hold WNS                                    +16.0 ps             -1.7 ps              0
clk insertion                               468.0 ps             322.6 ps             595 ps
partition registers                         373.7 to 468.0 ps    253.9 to 322.6 ps
partition register skew                     94.3 ps              68.7 ps              50 ps
top registers on clk                        347.5 to 447.1 ps    230.6 to 308.7 ps
top registers against partition mean        80.7 ps              63.9 ps              40 ps
axi_clk registers against partition mean    33.9 ps              34.4 ps              40 ps
skew through the hierarchy                  120.6 ps             92.0 ps              100 ps
=========================================== ==================== ==================== ==============

The setup misses at SS are three scan inputs on the west edge (scan_in[29:31]) to chain heads in u_part7, in the
north-east corner, timed at speed in the functional mode: -25.0, -9.7 and -3.8 ps. The hold miss at FF is the scan
path from u_sc_counters/g_counter[29].count_q_reg[30] to g_counter[8].count_q_reg[31]/SI, the same endpoint that
sign-off reports. The partitions' registers spread 94.3 ps flat at SS against 64.2 ps in the partition's own
sign-off, and the top's registers still arrive up to 80.7 ps before the partitions' flat mean (428.1 ps), although
the trunk was balanced to 411.4 ps.

Scan shift simulation through all 36 chains on the final netlists (``make shift-sim-top``): 36 of 36 chains shift
in 2,227 cycles.

MBIST simulation on the final netlists (``make mbist-sim``): all 24 macros pass fault-free, and a fault planted in
u_part5.u_viol_log fails bit 17 alone. The floorplan check on the placed top passes 83 of 83 items, the SLVT share is
9.4% of the top's synthesized cells, and the reset simulation passes.

Sign-off
--------

``signoff run signoff/dbc_top.toml --record``, whole::

   SIGNOFF FAIL dbc_top (not signed off): 26 passed; failed: slack, clocks, electrical, levels

Passed: lock, rebuilt, size, structure, design, bench (16), gatesim (24), equiv, coverage (lines 97.8%, branches
94.2%), power, crossings, placement, grid, parasitics, corners, macros, lvs, rtl, ir, routing, mutants (26 of 30,
and 17 of 20 on control), exceptions, constrained, sdc, drc (308 of 1,540 windows, no class beyond a stock block's),
goals.

=================================== ======================= =======================================================
Figure                              Value                   Note
=================================== ======================= =======================================================
setup slack, worst                  +54.9 ps                every mode and corner
hold slack, worst                   -1.7 ps                 FF, a counter's scan path, 1 endpoint
static IR drop                      0.374% VDD, 0.326% VSS  limit 1.9%; 2.13% on top route 2 with M7 at 5.4 um
clock pin slew at TT                87.4 ps                 limit 60 ps, 6 of 5,925 pins, u_sc_counters
clock latency, skew                 371.2 ps, 248.0 ps      the top's own registers, the dividers included
slew                                27 pins, up to 344.5 ps limit 320 ps
port_buffers                        scan_out[0:35]          driven by their test_mode gates
utilization, power, cell area       74.4%, 11.4 mW, 5,104.7 um2
=================================== ======================= =======================================================

levels failed because the partition's GDS in the build had been streamed again when the partition was rebuilt from
global route: the layout is the same, but the GDS header carries the date of writing, so the file differs from the
one that the partition's own run judged. The partition was signed off again on that file.
``signoff run signoff/dbc_part.toml --record`` on that file: SIGNOFF PASS, 28 checks, the same figures as partition
route 4. ``signoff run signoff/dbc_top.toml --only levels`` then passed (1 of 1), which is no whole run.
