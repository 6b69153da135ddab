Second route of the top: first detailed route, GDS and sign-off
===============================================================

The top was taken from its floorplan to GDS on the views of partition route 2 and signed off whole as a trial
(``signoff run signoff/dbc_top.toml``, output in its own folder). Two floorplan changes made it routable and met
setup at the clock tree.

Lane regions
------------

Synthesis flattens the trace lanes, so a lane's combinational cells had lost the lane's name and were not members
of its region. The global placer keeps every non-member out of a region, so each lane's logic piled up just outside
the region edge nearest the partitions' record pins and its registers piled up just inside (lane 3: 60 to 80% of
the spine's area in x 456 to 468 um, against under 15% a few um away; ``runs/top_route_1.rst``). Each region now
also takes the fan-in cone of its registers' data pins, traced back through combinational cells to the next register,
port or partition, where the cone belongs to that region alone: 1,162 cells for each lane and 1,678 for the output
stage. After global placement each lane's stages lie spread under its partitions' record pins (lane 3 at x 472 to
520 um), and global routing on the clock-tree database converged in its first pass:

======================================= ===================== =====================
Global route, five congestion passes    Top route 1           Top route 2
======================================= ===================== =====================
overflow                                2,787                 0
wirelength                              593,918 um            466,922 um
runtime                                 85 s                  10 s
======================================= ===================== =====================

Reset root
----------

With that placement, setup at the clock tree was -140.5 ps: ``u_clock_reset/core_reset_q_reg`` stood beside its
synchronizer in the west margin (x = 71 um) and its reset reached u_sc_counters, u_xtrig and the east lanes through
a buffered wire of over 1 ns. core_reset and part_rst_n now stand in a 10 um region at the spine's centre, in the
centre channel. Flow timing at the clock tree then read +12.8 ps setup and +20.1 ps hold (func, SS, placement
estimate).

Route and GDS
-------------

Global route: no overflow, 463,274 um. Repair added 521 hold buffers and stopped at ``RSZ-0064`` (-3.6 ps left).
Detailed route: 13 minutes at 7 threads, 0 violations. The GDS was streamed with the partition's GDS.

Trial sign-off
--------------

On the views of partition route 2. Setup passed in every mode and corner; size, design, equivalence, bench (16 of
16), gate simulation (24 of 24), placement, coverage, grid, power, macros, parasitics, corners and routing passed.
Failed:

- structure: s_axi_araddr[1:0] and s_axi_awaddr[1:0] are unread. The registers are 32-bit words at byte offsets, as
  the interface states; they are now listed under ``[[allow]]``.
- crossings: each partition's evt_burst[1], which the partition ties low, has no clock arc in its view and reads as
  an asynchronous input to u_sc_counters. Listed as a static crossing with that reason.
- lvs: the four mirrored partitions stood a partition height away from their place in the GDS. KLayout looks for a
  LEF path from the DEF's folder, so the partition's LEF, named relative, was not read, and the mirror was taken
  about a dummy cell. ``flow/gds.py`` now names it in full.
- electrical: test_mode's net reached the partitions and the test muxes with up to 1.27 ns of slew (limit 320 ps),
  because repair leaves a net alone while case analysis holds it constant. 46 other pins were up to 30 ps over.
  The first electrical repair of placement now runs with test_mode free, and repair at global route keeps a 10%
  slew margin.
- slack: hold in shift and capture at FF on 174 endpoints, by up to 16.7 ps (s_axi_wdata and the partitions'
  fe_dqs pins). The test modes take every input at clk's mean arrival with no minimum delay and put the AXI
  registers on clk, which the flow's functional constraints never showed to repair. The flow now takes the smaller
  minimum of the modes, and keeps 7 ps more hold uncertainty than sign-off (func at FF missed by 1.8 ps on a scan
  input after repair to 10 ps).
- ir: 2.13% on VDD and 1.99% on VSS (limit 1.9%), at the middle of a partition. The M7 straps that join the
  partitions' M6 pins now stand every 2.7 um instead of 5.4 um; global route put no signal on M7.

Flat timing
-----------

``scripts/flat_timing.tcl`` at SS on the trial's netlist and SPEF with the partition's netlist and SPEF:

=========================================== ============ ==============
Figure                                      Value        Limit
=========================================== ============ ==============
setup WNS (func)                            -10.5 ps     0
hold WNS (func)                             +17.0 ps     0
clk insertion                               467.2 ps     595 ps
partition registers                         381.7 to 467.2 ps, mean 432.9 ps
top registers on clk                        339.8 to 449.1 ps, and the two divider registers at 185.5 and 211.3 ps
partition register skew                     85.4 ps      50 ps
skew through the hierarchy                  255.8 ps     100 ps
=========================================== ============ ==============

The setup miss is scan_in[31], on the west edge, to the head of a chain in u_part7 in the north-east corner. The
skew figure counted the register that drives axi_clk_out, a divider register that runs in step with the first and
is clocked early on purpose; the script now leaves out both dividers, as the specification does (Clocks and modes).
The trunk was balanced to a partition mean of 390.5 ps taken from the midpoint of the view's clock tree paths (120
and 182 ps at SS), while the partitions' registers arrive at a mean of 432.9 ps flat. The partition's view sessions
now also write the mean of the registers' own clock arrivals, and the trunk is balanced to that.

The trial sign-off was stopped in its DRC check, after 236 of 308 windows in 50 minutes, to free the cores for the
run on the signed-off partition; antenna is not applicable (the kit has no antenna rules), and rtl, sdc,
constrained and mutants passed. The MBIST simulation passed on the trial's netlist with partition route 2's
(``scripts/mbist_sim.sh``: all 24 macros pass; a planted fault in u_part5.u_viol_log fails bit 17 alone; 695 s).
