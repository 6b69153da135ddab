Top, second build by clock leaf: ECO with port budgets on parasitics
=====================================================================

The routed database of ``top_leaf_1.rst`` (its ``route.odb``, on the partition of ``part_leaf_2.rst``) was taken
through the ECO and final stages again with the flow of commit e7c5e14, at four threads, and signed off in the
groups slack, clocks and electrical. Nothing before the ECO was rebuilt.

Cause
-----

The three front-end inputs that missed hold in ``top_leaf_1.rst`` were traced to the register that the port budgets
count from. The constraints choose it with ``at_mean_arrival`` as they are read, and every stage after the tree read
them before its wires had parasitics. On the routed top that chose
``u_trace_merge/g_lane[0].u_lane/g_stage[0].skid_q_reg[78]``, 3.9 ps later at FF than the register that sign-off
chooses on its own parasitics, and the flow's hold on input paths read that much better. The same path timed three
ways on the final database of ``top_leaf_1.rst``, with the flow's 10 ps of hold uncertainty:

=========================================================== ====================== ==============
Session                                                     Reference register     fe2_dq[302]
=========================================================== ====================== ==============
both corners, constraints read before the parasitics        skid_q_reg[78], 243.9  -8.4 ps
FF alone, constraints read before the parasitics            count_q_reg[10], 240.1 -12.3 ps
both corners, constraints read after the parasitics         element_q_reg[0]       -2.4 ps
sign-off (FF, 8 ps), with 2 ps more uncertainty             stop_q_reg, 250.2      -2.2 ps
=========================================================== ====================== ==============

The 10.7 ps that ``top_leaf_1.rst`` put down to both corners being loaded is the same effect: the reference register
changes with the parasitics that are present when the constraints are read, not with the corners. Read after the
parasitics, the flow agrees with sign-off within 0.2 ps on this path.

Fix
---

- Each stage after the tree (hold repair, global route, ECO, the flow's timing reports and the hold-cell report)
  reads its constraints with the budgets at the clock edge, makes its parasitics, and reads them again with the tree
  built (``read_port_budgets`` in ``flow/checks.tcl``).
- The ECO takes the partitions' front-end pins like any other cell input. Twelve rows lie between those pins and the
  die edge, with 7% of their area in cells under u_part2.
- The ECO's 15 ps of extra margin on input paths, which stood for the offset, is gone, and its search is one search
  of up to 2,000 endpoints.

Result
------

The ECO placed 665 delay cells (650 on front-end pins, most of them on u_part2 and u_part6), where the first run
placed 85::

   ECO hold: u_part2/fe_dq[302] at -1.0 ps, setup 340.8 ps
   ECO hold: 665 delay cells

::

   PASS  electrical   25 of 25 items passed
   FAIL  slack        72 of 74 items passed
         fail pending/hold/shift/FF: nothing fails under the pending row dbc_top:slack:hold/shift/FF: remove the row
         fail pending/hold/capture/FF: nothing fails under the pending row dbc_top:slack:hold/capture/FF: remove the row
   PASS  clocks       38 of 38 items passed
   figures: period_ns=1 setup_slack_ns=0.02681 hold_slack_ns=0.005881

The two failing items are the pending rows of the first run, which nothing fails under any more, and they were
removed. Hold at FF in shift and capture went from -0.16 ps to +5.9 ps, and setup stayed at +26.8 ps.

======================================== ================ ================
Figure                                   top_leaf_1       this run
======================================== ================ ================
hold slack, worst (FF)                   -0.16 ps         +5.9 ps
setup slack, worst (SS)                  +26.8 ps         +26.8 ps
all hold cells                           1,932            2,512
on front-end pins                        532              1,182
reaching SI pins (alone, with others)    42 + 6           42 + 6
placed instances                         30,171           30,751
cell area (macros aside)                 4,798.2 um2      4,840.5 um2
flat capture hold at FF                  -1.5 ps          +3.6 ps
======================================== ================ ================

Flat timing was run in capture at FF alone, on this run's sign-off netlist and parasitics with the partition's from
``part_leaf_2.rst``: hold +3.6 ps and setup +498.7 ps, FLAT TIMING PASS. The other seven sessions, the rest of the
sign-off groups and the own checks were not run on this database. The clean release run of the next commit covers
them.
