Release 1.3 candidate: the repaired RTL laid out at both levels
===============================================================

``make -j2 signoff THREADS=8`` ran on a fresh clone of commit 6e2d440 under /work, with ``build/`` a link to an empty
folder. Its partition failed hold at sign-off, the flow's hold ECO was mended (b2dca18), and the same build was
continued from the partition's ECO stage with ``make -j2 signoff THREADS=8`` on b2dca18. Content stamps redid the
partition's ECO and every stage after it, and the whole top. This is a candidate run, not a release run: it was
stopped once and continued.

================================ ====================== ==================================================================
Step                             Start (UTC)            Result
================================ ====================== ==================================================================
both levels, synthesis           2026-12-25 21:25       partition 39,773 cells, 6,846 um2
partition, floorplan to GDS      21:26                  routed at 22:44: setup +16.2 ps (SS), hold -5.6 ps (FF) in the flow
partition sign-off, attempt 1    22:48                  slack fails: two chain heads miss hold in every mode; run stopped
partition, ECO to views          22:59 (b2dca18)        ECO routed clean in attempt 2; views written at 23:36
partition sign-off               23:36                  27 of 29 pass; goals (die area) and record fail
top, floorplan to GDS            23:35                  routed and filled at 02:01; setup +21.7 ps (SS), hold +4.3 ps (FF) in the flow
top sign-off and own checks      02:07                  partly ended when this record was written, see Top
================================ ====================== ==================================================================

Partition
---------

The first attempt routed with +16.2 ps of setup at SS in the flow's terms, but two chain heads missed hold at FF in
every mode. Sign-off read them the same::

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_burst_track/u_record/g_history[37].count_q_reg[1]
                                          -0.0056   slack (VIOLATED)
   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: u_part_regs/cfg_ack_reg
                                          -0.0021   slack (VIOLATED)

The first is a register of the new time history, behind its own clock gate, so its clock arrives 23 ps after the
registers' mean, against which the scan inputs are budgeted. Hold repair at global route and the ECO both left the
two alone, because a delay cell costs about 65 ps of setup at SS and their paths had 76 and 51 ps::

   ECO hold: u_burst_track/u_record/g_history[37].count_q_reg[1]/SI left alone (-5.4 ps), setup 75.9 ps leaves no room
   ECO hold: u_part_regs/cfg_ack_reg/SI left alone (-1.9 ps), setup 51.4 ps leaves no room

A BUFx2 placed beside the pin, timed on the routed partition with placement estimates, gave 12 to 19 ps of hold at FF
for 29 to 42 ps of setup at SS, and an HB1xp67 about the same. The ECO now takes a BUFx2 for an endpoint with 50 to
80 ps of setup room (b2dca18). Continued from the ECO stage::

   ECO hold: u_burst_track/u_record/g_history[37].count_q_reg[1]/SI at -5.4 ps, setup 75.9 ps: BUFx2_ASAP7_75t_R
   ECO hold: u_part_regs/cfg_ack_reg/SI at -1.9 ps, setup 51.4 ps: BUFx2_ASAP7_75t_R
   [ERROR DRT-1231] Pin u_burst_track\/dq_older_reg\[68\]/SE does not have access point
   ECO route: attempt 2 takes up the wires of 1 nets
   ECO hold: u_burst_track/u_record/g_history[37].count_q_reg[1]/SI now 11.0 ps at FF
   ECO hold: u_part_regs/cfg_ack_reg/SI now 10.1 ps at FF
   ECO route: routed in attempt 2

The router's DRT-1231 stop in the first ECO route came again, on another scan-enable pin that the ECO does not touch,
and the second attempt routed clean.

::

   FAIL  goals        1 of 2 items passed
   FAIL  record       8 of 15 items passed
   SIGNOFF FAIL dbc_part (not signed off): 27 passed; failed: goals, record

Every check of the layout, timing, power and function passes. The goal that fails is the outline: the floorplan sizes
the core from the synthesized cells at the 54% utilization of the requirements, and the repaired partition needs
14,534 um2 of die against the 13,030 um2 frozen with the RTL at commit 0d8c167. The repairs added a signature for each
of the 16 tracker places (512 registers), four evaluation slots and a time history of 64 cycles (384 registers and
64 clock gates), and the synthesized cell area rose from 6,131 to 6,846 um2. Held to the frozen outline, the same
cells would stand at about 60% utilization at placement, outside the floorplan check's 54 +/- 3%. The record check
failed because runs/signoff.csv held the figures of release 1.1; they were written again from this run with
``signoff run --record`` on the checks that give them.

================================ ====================== ======================
Figure                           Release 1.1            This run
================================ ====================== ======================
Synthesized cells                35,423                 39,773
Placed cell area                 6,544 um2              7,465 um2
Die                              119.45 x 109.08 um     126.36 x 115.02 um
Utilization after routing        57.8%                  58.2%
Setup, SS                        +11.7 ps               +15.9 ps
Hold, FF                         +4.4 ps                +6.2 ps
Clock latency, skew, port skew   237.6, 27.4, 18.3 ps   280.5, 28.5, 18.3 ps
Clock pin slew, TT               29.0 ps                31.4 ps
Power, TT                        42.2 mW                43.4 mW
IR drop                          0.399%                 0.337%
Mutants, control mutants         27 of 30, 20 of 20     28 of 30, 17 of 20
Lines, branches                  97.8%, 95.6%           99.4%, 98.2%
================================ ====================== ======================

Five mutants survive in the partition's draw: a reset constant of the turnaround checker's level_exit_age (8), an
inverted clock on a delay-line clock gate of the kind listed before (10), two in the saturation of the tracker's
window at its floor (93, 100) and bit 2 of last_missing (107). No test has been written for them yet.

Top
---

The top's floorplan follows the partition's outline, so the die grew to 571.54 x 285.66 um (163,265 um2) against
the 148,025 um2 frozen before the repairs. The flow's final reports gave setup +21.7 ps at SS (func) and hold +5.3 ps
(func) and +4.3 ps (capture) at FF. The ECO left two output ports over the slew limit, which its rule leaves to the
port's own driver::

   ECO slew: port scan_out[29] at 381.8 ps left alone
   ECO slew: port scan_out[22] at 341.8 ps left alone

When this record was written the top's sign-off had passed lock, size, design, structure, equiv, bench (16 of 16),
gatesim, coverage, placement, power, grid, crossings (12 of 12, the new MBIST status code included), rtl, macros,
parasitics, electrical (25 of 25, so the two port slews above stand within the limit at sign-off), corners, slack
(72 of 72) and lvs. It failed rebuilt: the committed bump map (signoff/dbc_top_power.toml, written by flow/bumps.py)
still held the 33 bump pairs of the smaller die, and the run's build has 36. The file was written again from the
run. Its mutants check ran the run's bench, which caught 24 of 30; the bench of fb417a3 adds collisions between two
captures on every partition and catches 26 of 30 and 18 of 20 in a run of ``signoff run --only mutants`` on its own.
The die area goal fails as the partition's does. drc, ir, routing, clocks, sdc, constrained, exceptions, levels,
goals and record had not ended.

Own checks
----------

These ran beside the top's sign-off (``own-checks-layout``); the checks on the sign-off netlists had not started.

- Floorplan and chains: every partition and top chain is complete and balanced (partition 2,438 to 2,439 flops,
  top 1,470 to 1,471, longest 2,439 against 2,500). Leaf order holds in the partition and fails in the top: chain 32
  returns twice to a clock leaf it had left, at flops 1,441 and 1,442.
- SLVT: 4.1% of the partition's cells at global placement, 9.5% of the top's synthesized cells.
- ``make mbist-status-sim``: passes, seeds 1 to 3, 60 runs each, busy and done never seen together or both clear.
- Reset simulation on the RTL: fails to compile. Icarus rejects the reworked tracker's loops over slots, which index
  arrays with loop variables where it wants constants (18 elaboration errors, for example
  ``rtl/dbc_track_offset.sv:53: error: Array index expressions must be constant here``). Verilator and Yosys accept the
  same code. The RTL must be written so that Icarus elaborates it, or the check cannot run.

Not run
-------

Shift simulation, MBIST through the TAP and the reset simulation on the final netlists, and flat timing, which wait
for the top's sign-off netlist, had not run when the session ended. ``make hold-report`` and the pictures were not
made on these databases.
