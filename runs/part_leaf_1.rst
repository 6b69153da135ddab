Partition, first rebuild with chains stitched by clock leaf
===========================================================

The first rebuild of the partition for release 1.1 took release 1.0's placement and clock tree unchanged and added
the stitch stage: the chains were taken apart on the database with the tree and stitched again by clock leaf, with
the scan stage's lengths. Hold repair after the tree kept release 1.0's margin of 15 ps, global route its 10 ps. The
register files carried the derates from the kit (1.68 late and 0.63 early on delay, 1.59 and 1.63 on their setup and
hold checks) from the tree on. The run went from the tree to the final database at eight and six threads, and was
judged by the flow's own extraction and by ``flow/hold_cells.py``. It was not signed off.

The stitch stage found 674 leaf nets. Each chain crosses between leaves only at the end of a leaf's run, 669
crossings in all against 5,746 connections between leaves in release 1.0. The placed length of the chains rose from
10.9 to 23.4 mm. Before hold repair, on placement parasitics at FF::

   same   7977 connections, hold slack min 14.4 ps, median 17.3 ps, 68 under 15 ps, none under 10 ps
   cross   670 connections, hold slack min -13.2 ps, median 13.7 ps, 380 under 15 ps, 224 under 10 ps, 8 under 0 ps

So nearly every hold cell that the chains still needed came from the 15 ps margin, not from sign-off's 8 ps
uncertainty: the connections within a leaf all had 14 ps or more.

================================ ==================== ======================
Figure                           Release 1.0          This run
================================ ==================== ======================
hold cells                       5,771                1,600
on SI pins alone                 4,849                457
SI with logic or D pins          164                  27
D pins                           487                  487
logic                            204                  527
register-file inputs             62                   96
hold cells' area                 587.1 um2            161.4 um2
placed instances                 42,942               38,772
cell area (macros aside)         6,938.7 um2          6,513.1 um2
scan connections with hold cells 5,010 of 8,651       481 of 8,651
worst setup, flow extraction     +4.3 ps (sign-off)   +2.6 ps
================================ ==================== ======================

The hold cells on the register files' paths grew from 266 to 623 (logic and register-file inputs), nearly all on
the record data into the FIFO macros and on the violation log's write data. These follow from the new derates: the
macros' hold check of 50 ps became 81.5 ps, and their clock pins arrive 12 to 17 ps after the registers that launch
into them, so each such input takes two HB4xp67 cells. The partition's target of 1,440 was missed by 160.

The leaf balance of this tree stopped in its third round at means of 249.0 to 279.7 ps: the earliest leaves sit
below clock gates, which a balance stage cannot slow and whose remainder under a whole stage went nowhere. That is
the 0.9 ps margin of release 1.0's flat skew. The next run (``part_leaf_2.rst``) carries such remainders down the
tree and balances once more on the legal placement, adds the spare cells, and repairs hold after the tree to 10 ps.
