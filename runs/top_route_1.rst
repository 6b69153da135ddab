First route of the top
======================

The top was taken from synthesis through the clock tree on the routed partition's views (partition route 2) and
into global routing, in three floorplans. Global routing was judged with five congestion iterations on the clock
tree database before the stage was run in full.

Legalization and clock tree
---------------------------

Placement no longer stops in legalization. The lane and trace-output regions steer global placement only, which also
put other cells inside them (231 scan flops in lane 3 and 470 cells in the east margin on provisional views), and the legalizer kept every
cell outside a region's group out of it, with no free row in reach. The regions are now removed before repair, and
every cell that no row holds is moved to the nearest row in the spine, a margin or an edge strip (1,537 cells), then
legalized. The stage takes about 3 minutes.

The scripted trunk (``flow/top_cts.tcl``) balances the top's sinks to the partitions' mean register arrival in four
rounds of delay stages. ``flow/top_clock_report.tcl`` on the clock tree database, placement wiring estimate:

=============================================== ==================== ====================
Figure                                          SS                   FF
=============================================== ==================== ====================
partition clk pins                              229.3 to 234.5 ps    166.2 to 171.5 ps
partitions' mean register arrival (from view)   390.5 ps             268.7 ps
top registers                                   377.5 to 450.1 ps    260.3 to 307.5 ps
top registers outside 40 ps of that mean        2,769 of 5,861       0 of 5,861
insertion, latest register                      450.1 ps             307.5 ps
setup, hold (flow constraints)                  +11.4 ps, +30.9 ps   +141.6 ps, +9.1 ps
=============================================== ==================== ====================

The trunk was balanced at the slow corner against a target of about 390 ps, but the top's registers arrive up to
59.6 ps late at SS while they sit within 40 ps at FF. This is not resolved and flat timing was not run.

Congestion
----------

=============================================== ============ ===========================================
Floorplan                                       Overflow     Where
=============================================== ============ ===========================================
trace pins at 0.384 um over 200 um, 12 um       80,184       column 3: spine east end, the east margin and
east margin, output stage over the whole margin              over partitions u_part3 and u_part7
trace pins at 0.096 um beside the spine, output 42,725       the east margin beside the pins and the
stage within 35 um of the spine centre                       spine's east end
trace pins at 0.144 um, output stage within     2,787        a strip at x 457 to 465 um, the west edge of
45 um, 24 um east margin                                     lane 3's region, through the spine and into
                                                             the partitions' inner rows
=============================================== ============ ===========================================

Over the partitions the top has only M7, which runs north and south, so a net that crosses a partition east and
west has no layer there. With the output stage spread over the whole east edge, the lanes fanned out from the
spine's east end up and down the margin and across the east partitions. The east margin is now 24 um and the die
543.89 x 272.16 um. Global placement at a density of 0.62 diverged on this floorplan (GPL-0307, the lane regions'
overflow rising from 0.34 to 0.56), and converged at 0.55 and at 0.70; the top is placed at 0.55.

The last floorplan first put the clk pin at the die centre, which the wider east margin had moved out of the centre
channel, and the floorplan check failed it. The pin now sits in the middle of the centre channel, and the figures
above are from that placement. The floorplan check passes all items on it.

The remaining overflow is horizontal and lies in a strip 8 um wide at the west edge of lane 3's region, across the
spine and into the partitions' inner rows. The nets there are lane 2's and lane 3's data and the partitions' event
outputs (part_evt_cmd, part_evt_burst, part_evt_drop). Cell area along the spine on the clock-tree database shows
the cause: lane 3's cells are piled against the west edge of their region, where the other lanes' data arrives,
at 60 to 80% of the spine's area in x 460 to 468 um, against under 15% a few um away on either side. Lane regions
widened to start a quarter of the way into each column made global placement diverge (GPL-0307, lane 1's overflow
stuck at 0.63), so that change was dropped. The region or its density is the next change.

Global route
------------

The full stage (``flow/grt.tcl``, 50 congestion iterations) on the earlier clk pin was still in its extra
iterations after 60 minutes and was stopped. Detailed routing, GDS and the top's sign-off run have not been done.
