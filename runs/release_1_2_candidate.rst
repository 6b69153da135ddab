Release 1.2 candidate: make signoff from a clean checkout, continued after a fix
================================================================================

``make signoff THREADS=8`` started on a fresh clone of commit d3a8d2d with ``build/`` a link to an empty folder. It
rebuilt both release 1.1 levels from synthesis to GDS, found their final DEF, netlist and GDS equal to
``eco/release_1_1.sha256``, and then stopped at the ECO's first stage::

   build/dbc_top/final.gds: OK
   stamp: missing input build/eco1/synth.v
   make: *** [eco/stages.mk:20: build/eco1/eco_edit.stamp] Error 1

The ECO edit reads the patched top's netlist, and its stamp listed that file among its inputs without making it a
prerequisite. In the trials the netlist was already there from ``make synth-eco``, so only a clean run could show
it. Commit 434d593 makes the edit's stamp depend on ``build/eco1/synth.v``. The same commit also brings the ECO
bench's two-drop and exact-cycle meeting cases and the ``make eco-mutants`` probe (below).

The clone was then moved to 434d593 and ``make signoff THREADS=8`` was run again on the same build folder. Every
layout stage of both 1.1 levels is stamped by the content of its inputs, none of which differ between the two
commits, so nothing of release 1.1 was rebuilt. The run patched and synthesized the ECO's sources, made the ECO,
signed off both configurations and ran the own checks. Nothing else ran in that checkout or build while it did.

Because the run was continued, this is a candidate and not the release run, which must be one uninterrupted
``make signoff`` from a clean checkout.

============================ ====================== ======================================================
Step                         Start (UTC)            Result
============================ ====================== ======================================================
partition, synthesis to GDS  2026-12-25 07:31:41    ECO routed clean in attempt 2; views written at 08:20
top, synthesis to GDS        08:20                  ECO routed clean in attempt 1; GDS at 09:17
1.1 checksums                09:17                  all six files equal release 1.1's
ECO edit                     09:17                  stopped: build/eco1/synth.v not yet made
run continued on 434d593     09:22:00               patched sources and synthesis, nothing of 1.1 rebuilt
ECO, edit to GDS             09:22                  route clean in attempt 1, GDS at 09:42
partition sign-off           09:42                  SIGNOFF PASS dbc_part, 28 checks, at 09:50
ECO top sign-off             09:50                  SIGNOFF PASS dbc_top-eco1, 31 checks, at 10:30
own checks on the ECO top    10:30                  every check passes; make exits 0 at 11:41:57
============================ ====================== ======================================================

The rebuild of both 1.1 levels took 1 h 45 min here, against 2 h in the release 1.1 run. The partition's ECO met
the same DRT-1231 stop on u_record_fifo/g_prefetch[0].data_reg[22]/SE as in every build and routed clean in its
second attempt.

The lock check is not applicable in both sign-offs, because the clone stood outside the project's own folder and
had no ``../shared/lock`` beside it. ``signoff lock`` in the project's checkout, whose locked files are those of
434d593, gave ``LOCK PASS`` (0 of 41 locked files missing or changed).

ECO
---

The ECO's synthesized netlist, final DEF, final netlist and GDS are byte for byte those of the fourth trial
(``eco1_trials.rst``), for example the GDS at 30c9a4d7... and the DEF at 9183dec0.... Its 62 spare cells (32 NOR2,
18 inverters, 6 buffers, 4 NAND2, the AO22 and spare_03_flop) and 118 rerouted nets are the trial's.

::

   SIGNOFF PASS dbc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 202 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbc_top-eco1: 31 passed; not applicable: lock, antenna, faults

Sign-off figures
----------------

The partition is release 1.1's, and its sign-off figures equal those of the release 1.1 run.

=================================== =============== =============== =============== ==============
Figure                              Top             ECO top         Partition       Limit
                                    release 1.1     this run        this run
=================================== =============== =============== =============== ==============
setup slack, worst (SS)             +24.7 ps        +23.7 ps        +11.7 ps        0
hold slack, worst (FF)              +7.1 ps         +5.4 ps         +4.4 ps         0
clock latency                       409.9 ps        411.2 ps        237.6 ps        partition 290
clock pin slew (TT)                 15.8 ps         17.1 ps         29.0 ps         60 ps
port skew                           215.6 ps        215.8 ps        18.3 ps
power (TT, workload)                349.5 mW        349.5 mW        42.2 mW
static IR drop                      1.681%          1.681%          0.399%          0.5%, 1.9%
cell area, utilization              4,867 um2,      4,867 um2,      6,545 um2,
                                    74.3%           74.3%           57.8%
cells added, removed, resized,      none            0, 0, 0, 0                      0 each (goals)
moved
nets rerouted                       none            118                             130 (goal)
router violations, DRC              0, 0            0, 0            0, 0            0
bench items, mutants, control       16, 27 of 30,   16, 27 of 30,   15, 27 of 30,   85%, 70%
                                    19 of 20        19 of 20        20 of 20
lines, branches                     97.8%, 94.3%    97.9%, 94.3%    97.8%, 95.6%    90%
=================================== =============== =============== =============== ==============

The ECO top reads 1.3 ps later at the clock than release 1.1 although no clock cell moved. Coupling from two ECO
nets to the clock trunk causes it (``eco1_trials.rst``, trial 4). The worst hold, on ``fe6_dq[9]`` into u_part6 in
the test modes at FF, is 1.7 ps smaller than release 1.1's worst.

Own checks
----------

``make own-checks-eco`` ran inside ``make signoff`` on the ECO's database, its chain data and both sign-offs'
netlists and parasitics (71 min, ``build/checks_eco``). Every result equals the fourth trial's.

=================================== ====================================================================================
Check                               Result
=================================== ====================================================================================
floorplan and chains                63 of 63; chain 32 holds 1,467 flops with the ECO register as flop 148, and 24 spare
                                    flops stay out of scan
planted faults                      the leaf-order fault is caught; each chain reader stops on spare_03_flop once the
                                    chain data no longer lists it
SLVT share                          3.3% of the partition's 35,598 cells, 9.2% of the patched synthesis (19,786), 7.3%
                                    of the ECO top's placed cells
reset, RTL and final netlists       all six cases pass on the patched RTL and on the final netlists, and the missing
                                    FIFO pointer reset is caught in both
shift                               4 of 4 partition chains and 36 of 36 top chains, 2,227 cycles; the cut probes fail
                                    chain 1 of the partition and chain 32 of the top alone
MBIST through the TAP               all 24 macros pass with the IDCODE 0x2DBC_0001; bits 17 and 7 alone fail on their
                                    planted faults
flat timing                         all eight sessions pass (four modes at SS and FF)
=================================== ====================================================================================

=================================== ====================== ====================== ==========
Flat timing                         Release 1.1, SS / FF   This run, SS / FF      Limit
=================================== ====================== ====================== ==========
clk insertion                       470.6 / 320.7 ps       472.1 / 322.0 ps       595 ps
partition register skew             32.5 / 35.2 ps         32.9 / 35.6 ps         50 ps
top registers against the mean      23.4 / 29.0 ps         23.5 / 29.1 ps         40 ps
axi_clk registers against the mean  14.1 / 16.7 ps         14.4 / 16.9 ps         40 ps
skew through the hierarchy          44.8 / 46.8 ps         45.2 / 47.2 ps         100 ps
func setup, worst                   +11.7 ps (SS)          +11.7 ps (SS)          0
hold, worst                         +6.0 ps (capture, FF)  +5.3 ps (capture, FF)  0
=================================== ====================== ====================== ==========

Hand-off, picture and probe
---------------------------

After the run, in the same checkout and build:

- ``make handoff`` (now the release 1.2 hand-off) wrote the ECO top's 13 views beside the 1.1 partition's 13 in
  ``build/handoff_eco1`` and listed all 26 with their SHA-256. The top's GDS there equals ``build/eco1/final.gds``
  (30c9a4d7...), its netlist the sign-off's (67fbb00f...), and its chain file names spare_03_flop as the ECO
  register in chain 32.
- ``make picture-part`` drew ``runs/dbc_part_place.png`` from this build's placed partition. The file is byte for
  byte the one committed since the 1.1 trial builds, whose partition placement this build repeats.
- ``make -j4 eco-mutants`` (7 min) ran the ECO bench on the unplanted copy, which passed 12 of 12 runs, and on the
  eleven planted faults, all caught::

     drop_bit0_only: caught by test=xtrig (fail)
     drop_after_reset_gating: caught by test=reset_core (fail)
     ECO MUTANTS PASS: 11 of 11 mutants caught

  The same probe on the bench of d3a8d2d, which never made two drops in one cycle, let one through::

     unmutated: 12 of 12 runs pass
     drop_bit0_only: SURVIVED, every run passes
     ECO MUTANTS FAIL: 10 of 11 mutants caught, see build/eco1_mutants

What was not done
-----------------

- The release run itself: one uninterrupted ``make signoff`` from a clean checkout of the release commit.
- The lock check inside the two sign-offs (see above).
- ``make hold-report`` was not run on the ECO top, which adds no cell to release 1.1's 2,904 hold cells.
- The ECO bench places a drop in the exact cycle of a stop-latch clear by taking a core write to act as many cycles
  after its AW handshake as a read after its AR handshake (3 cycles, measured on TIME reads). The interface does not
  state that lag for writes. The latch's one cycle low after a drop in the clear's own cycle is not visible at the
  ports, so the bench checks only the state that the next read shows.
