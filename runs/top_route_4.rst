Fourth route of the top: trunk and leaves balanced on read-back parasitics
==========================================================================

The top was rebuilt from its floorplan on the views of partition route 5 (``part_route_5.rst``), which were written
from the partition's SPEF read back, and signed off whole (``signoff run signoff/dbc_top.toml``).

Causes found on top route 3
---------------------------

- The partition's views had been written from an extraction held in memory, which does not annotate the timer: every
  net carried no wire capacitance, and the registers' mean clock arrival read 169.4 ps behind the clk pin where the
  SPEF gives 211.9 ps (route 4) and 224.9 ps (route 5). The trunk was balanced to that short figure, so the top's
  registers came out early of the partitions' flat mean, and the views' arcs disagreed with flat timing by up to 80 ps
  at the partition pins (``flat_timing_modes.rst``).
- The top's own leaves were set only by whole 30 ps stages in front of each tap, and the builder's trees behind one
  tap differ by a buffer level, so the registers spread 347.5 to 447.1 ps flat at SS.
- The trunk was balanced on placement estimates. Routed, the west half came out slower: 153 to 160 ps at the west
  partitions' clk pins against 137 to 139 ps in the east at FF, where placement had put them within 5 ps. The fe pins
  of u_part0, u_part1, u_part4 and u_part5 then missed hold in the test modes (-10.7 ps flat in capture at FF).
- A counter's leaf buffer, moved from over a partition to the spine, drove registers up to 87 um away (87.4 ps clock
  pin slew at TT).
- The 6,510 hold buffers of the top's repair sit mostly on top scan paths (3,144 at SI pins) and top data paths
  (1,705 at D pins); 80 sit on partition pins (fe_dqs and fe_valid) and none on fe_dq. The front-end capture
  registers of the partition arrive within 4 ps of its mean (244.2 to 252.6 ps against 250.0 ps on partition route
  4), so no partition register clock causes them. The largest single need is at the scan input after each clock
  generator register: u_clock_reset/axi_div_q_reg and axi_out_q_reg are clocked about 250 ps ahead of the rest by
  design and stand in a top chain (u_clock_reset/axi_hold_count_q_reg[3]/SI needed 252.7 ps).

Changes
-------

- Views and every extraction session read their parasitics back as SPEF (``flow/extract.tcl``).
- ``flow/top_cts.tcl``: sinks more than 30 um from their leaf buffer go to a twin of it at their centre (21 twins,
  mostly on the counters and the clock gate taps); the leaf balance of the partition (``flow/balance.tcl``) runs after
  the tap chains, with the partitions' pins and the two clock generators held; hold repair may add up to 40% buffers
  (6,664 were the default cap, with -177 ps left).
- ``flow/top_place.tcl``: scan_out[0:35] get port buffers, kept from repair (36 inserted).
- ``flow/grt.tcl``: the top keeps a 20% slew margin.
- ``flow/eco.tcl`` (the new hold ECO stage after routing): on the routed parasitics, the trunk cells over early
  partition pins are made slower by threshold voltage alone, which keeps their footprint and their wires; hold
  endpoints at partition pins are left to it, because there is no row beside them at the die edge.
- ``constraints/dbc_top/func.sdc`` and ``mbist.sdc``: scan_in gets two cycles of setup, with the proof in the file.

Flow
----

The tap chains took 232 and then 89 stages to the target of 472.8 ps at SS (the partitions' pins and 1.05 times
their register mean of 224.9 ps), and the leaf balance left the leaves at 460.8 to 499.3 ps on placement estimates.
Hold repair after the tree added 6,968 buffers (worst -252.7 ps to +8.9 ps). Global route: no overflow, 466,905 um.
Detailed route: 12 minutes at 6 threads, 0 violations. The ECO stage::

   trunk balance round 1: partition clk pins 191.6 to 218.1 ps at SS (target 218.1 ps)
   trunk balance round 1: 5 cells one threshold voltage slower
   trunk balance round 3: partition clk pins 214.9 to 218.0 ps at SS (target 218.1 ps)
   ECO hold: 5 delay cells
   ECO route: 0 violations after attempt 1

Two first tries of the trunk balance, with the target chased each round and about 4 ps taken per step, drove every
pin later by 33 ps, and were stopped before the hold ECO. A first try of the long-wire repair with
``repair_clock_nets -max_wire_length 40`` also buffered the trunk and the forwarded clock, which put the host's clock
260 ps behind the AXI outputs; hold repair then stopped on the port buffers (RSZ-3009), and the tool stopped on a held
net when the trunk was held (RSZ-3006). The twins replaced it.

Sign-off
--------

The first whole run::

   SIGNOFF FAIL dbc_top (not signed off): 28 passed; failed: crossings, electrical, record; not applicable: frozen,
   antenna, faults

- crossings: the setup false path from scan_in in func and mbist removed the ports' bound, so the command took the 32
  partition chain heads for unlisted asynchronous inputs. The exception is now a multicycle path (two cycles of
  setup, hold at its own edge, both counted in the capturing clock), which keeps the ports synchronous. A first
  multicycle with the hold counted in the launching clock (-start, the default) put the hold of scan_in[32], whose
  chain head is on axi_clk, a whole axi_clk edge out (-746.9 ps flat), and was replaced before sign-off read it.
- electrical: 6 pins over 320 ps at SS (27 on top route 3). Two long nets cause them:
  u_trace_merge/g_lane[3].u_lane/g_stage[1].main_q_reg[90]/SI (695 ps) hangs on the repeater wire5788 464 um away
  on its scan net, and _17623_/B (383 ps) on u_part2/mbist_fail[8], a partition output that reaches a top cell 245
  um away with no buffer. The other four are within 19 ps. Listed as ``dbc_top:electrical`` in signoff/pending.
- record: the figures moved from those recorded for top route 3 (power now counts the partitions, cell area, setup,
  exceptions). The next run records them.

=================================== ======================= ======================= ===============================
Figure                              Top route 3             Top route 4             Limit or note
=================================== ======================= ======================= ===============================
setup slack, worst                  +54.9 ps                +26.1 ps                0
hold slack, worst (FF)              -1.7 ps                 +7.6 ps                 0
clock pin slew at TT                87.4 ps                 34.5 ps                 60 ps
slew pins over 320 ps               27, up to 344.5 ps      6, up to 695 ps         0
scan_out port buffers               none                    36, kept                every switching port
static IR drop                      0.374% (top alone)      1.688% (350 mW)         1.9%
levels                              failed (GDS date)       passes
top clock latency, skew             371.2, 248.0 ps         424.0, 278.7 ps         dividers included
power                               11.4 mW (top alone)     351.5 mW                with the eight partitions
utilization, cell area              74.4%, 5,104.7 um2      74.5%, 5,239.8 um2
mutants, control                    26 of 30, 17 of 20      27 of 30, 19 of 20      85%, 70%
=================================== ======================= ======================= ===============================

Top route 3's IR figure had been taken with no partition current, because the command counts a partition's power
only once the level check passes, and that run's level check had failed. Top route 4 is the first top IR run with
the partitions' 42.4 mW each.

The second whole run, with the multicycle and ``--record`` (runs/signoff.csv)::

   SIGNOFF OPEN dbc_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

Crossings pass (13 of 13), and electrical is the only failing check, on the row listed in signoff/pending. The other
figures are those of the first run: setup +26.1 ps, hold +7.6 ps, IR 1.688%, lines 97.8% and branches 94.2%,
mutants 27 of 30 and 19 of 20.

Own checks on the final netlists
--------------------------------

- Flat timing, every mode at SS and FF (``flat_timing_modes.rst``): setup and hold pass in all eight sessions
  (func +11.5 ps setup at SS, +7.6 ps hold at FF); insertion 472.5 ps; skew through the hierarchy 56.9 ps at SS and
  62.5 ps at FF, from 120.6 and 92.0 ps; the top's own registers 39.1 ps and 41.7 ps from the partitions' mean,
  1.7 ps over the 40 ps window at FF.
- Shift, MBIST and reset simulation (``final_netlist_tests.rst``): 36 of 36 chains shift, MBIST passes with a fault
  in each macro type failing its own bit, the reset simulation fails its power-up case as before.
- ``make handoff`` built every view of both levels in 8 min 54 s at 2 threads (27 files in
  build/handoff/handoff.list); the streamed GDS of each level equals the level's own final.gds byte for byte.

Open
----

- Electrical: six pins on two long nets, which the ECO stage does not repair yet. A buffer beside the driver of
  each net, placed and routed as the hold cells are, is the next step.
- The top's registers 1.7 ps outside their window at FF.
- The scan input after each clock generator register carries about 250 ps of hold buffers. A lockup latch after
  those two registers would remove the need.

Not rerun
---------

The layout stages of the top were taken from the flow's constraints alone after this build (the mode files are not
their inputs), and their stamps were brought to the narrower list by hand, with the same databases; no stage reads
func.sdc, shift.sdc, capture.sdc or mbist.sdc.
