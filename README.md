# Hazel-DBC

Hazel-DBC is the command-to-data correlator of a DDR5 protocol analyzer. It watches eight DDR5 subchannels (four DIMM
channels), matches every data burst to the column command that caused it, signs the burst with a CRC-32, checks bus
turnaround timing, and streams one 128-bit record per burst to a 512-bit trace port. It is built in ASAP7 at 1.0 GHz
as one hardened partition, `dbc_part`, placed eight times, plus a top, `dbc_top`, that holds the trace merge, the
AXI4-Lite register file, cross-triggers, counters, timestamp sync, the TAP and the MBIST sequencer. Each partition
holds three SRAM macros, 24 in all.

![Routed top](runs/dbc_top_final.png)

The routed top of release 1.6 (`runs/release_1_6.rst`, `make picture-top`): eight partitions (dark blocks) in two
rows facing the spine, the trace lanes (cyan) in the spine under the east half of their columns, the trace output
stage at the east edge, and the counters (grey), AXI, TAP and reset logic in the west half of the spine.

**State.** The sources hold release 1.6. Release 1.3 repaired five faults of release 1.2: record times after restarts
a few cycles apart, the tracker's loss of burst signatures in overrun, its search and orphan check falling behind when
many commands resolve at once, `evt_drop` saturating at 2 (it is now 4 bits with the exact count), and MBIST_STATUS
crossing into `tck` as two unrelated bits. Release 1.4 mends three more tracker cases: every command that collides
with a capture now resolves in the next cycle, so the search keeps up behind up to 15 collisions, all eight commands
that can come up in one cycle after a latency change are taken, and the orphan check passes commands that end MISSING
in its own cycle. Release 1.5 mends a fourth (G4 in the design review): when latency changes put the windows of eight
failed searches in one cycle, the next command is still searched while its window is in view, since a shadow and a
second window compare in each of the tracker's four evaluation slots let eight commands resolve MISSING in a cycle.
Synthesis maps against the clock less 150 ps. Release 1.6 mends a fifth (G5): an orphan burst whose preamble start
is found while all 16 tracker places are held is now counted as a dropped record instead of being passed over. The
RTL also holds release 1.2's drop trigger and revision fields, which release 1.2 made by a metal-only ECO on the 1.1
top. That ECO's scripts and patches (`eco/`, `signoff/dbc_top_eco1.toml`, `designs/dbc_top_eco1.json`) stay in the
tree outside the build and CI, and run at commit 670455c.

Release 1.6 was laid out and checked in one run (`runs/release_1_6.rst`) in a fresh clone with an empty build folder,
as two make commands at THREADS=8: `make -j2 route-part synth-top` of c8dc1f9, then `make -j2 signoff
SIGNOFF_FLAGS=--record` of 8d7238a, which changes only the bench and the interface, so every partition stage was
current. The sign-off of each level gave SIGNOFF PASS, the partition with 28 checks and the top with 30, with the
figures written to `runs/signoff.csv` and the bump map that make wrote from the new top grid copied in before the
top's sign-off. Every own check passed, the four-state reset simulation of the RTL included. The top's hold cells
(4,194) miss the project's own target of 3,900, which `signoff/pending` lists with its cause.

| Release | Commit | State | Figures |
|---|---|---|---|
| 1.0 | 2cd1b7c | both levels signed off: one `make signoff` from a clean checkout of d05beda gave SIGNOFF PASS on the partition (29 checks) and the top (31 checks), and every own check passed | `runs/release_1_0.rst` |
| 1.1 | d52c3bd | both levels signed off: one `make signoff` from a clean checkout of 5f27da6 gave SIGNOFF PASS on the partition (29 checks) and the top (31 checks), and every own check passed. Chains stitched again by clock leaf after the tree, hold margins brought down to what the later stages can mend, port budgets chosen on parasitics as sign-off chooses them, a lockup latch behind the clock generators, counters drawn to their clock gates, register-file derates from the kit, spare cells at both levels, slews repaired again after timing repair, ECO routes in sessions of their own | `runs/release_1_1.rst`; the candidate run `runs/release_1_1_candidate.rst`, earlier starts `runs/release_1_1_attempt_1.rst`, trial runs `runs/part_leaf_2.rst`, `runs/top_leaf_1.rst`, `runs/top_leaf_2.rst` |
| 1.2 | not released | candidate: the continued `make signoff` of 434d593 gave SIGNOFF PASS on the partition (28 checks) and on the ECO top dbc_top-eco1 (31 checks), with the lock check not applicable in that clone, and every own check passed; the ECO's GDS equals the fourth trial's | `runs/release_1_2_candidate.rst`; the trials `runs/eco1_trials.rst` |
| 1.3 | not signed off | the `make -j2 signoff` of d8125a8: every check passes at both levels but the outline goals (pending), the top's levels check, which follows the partition, and record, which held earlier figures and was written again (the partition then ends SIGNOFF OPEN); every own check passes but the partition's hold-cell count (pending) | `runs/release_1_3.rst`; the candidate run `runs/release_1_3_candidate.rst`, placement after the repairs `runs/part_place_4.rst` |
| 1.4 | 828d0f2 (the run) | SIGNOFF PASS at both levels, not signed off: a tracker case found after the run (G4) breaks the burst tracking rules on its RTL. The `make -j2 signoff` of 828d0f2 laid out both levels, every own check passed, and a whole sign-off of each level on its databases with `--record` gave SIGNOFF PASS on the partition (28 checks) and the top (30 checks); in the make run record failed at the partition and the stale bump map failed rebuilt and ir at the top | `runs/release_1_4.rst`, with the placement trial of the mended tracker |
| 1.5 | c33dd03 (the run: 9c19952) | SIGNOFF PASS at both levels, not signed off: a tracker case found after the run (G5) breaks the orphan rule on its RTL. The `make -j2 signoff SIGNOFF_FLAGS=--record` of 9c19952, continued from a trial's build of the same sources at detailed routing, gave SIGNOFF PASS on the partition (28 checks) and the top (30 checks), with the regenerated bump map; every own check passed, the RTL reset simulation after c33dd03, whose netlists equal the run's | `runs/release_1_5.rst`; the trials `runs/part_g4_trials.rst` |
| 1.6 | 8d7238a (the run: c8dc1f9 for the partition's layout, 8d7238a for the rest) | both levels signed off: one run of two make commands in a fresh clone gave SIGNOFF PASS on the partition (28 checks) and the top (30 checks), with the bump map that make wrote; every own check passed; the top's hold cells miss the project's own target (pending) | `runs/release_1_6.rst` |

The partition's ECO stage can stop once or twice on DRT-1231 at a scan-enable pin of a net that the ECO never
touches, and routes clean in a later attempt, each in a session of its own (in the release 1.6 run it added no hold
cell and did not stop). A stop costs about 4 minutes, and its
cause in the router is not known. `signoff/pending` lists the surviving mutants with their reasons, and the top's hold-cell count, under keys of
the project's own. The partition bench's reference model has five known weaknesses. It keeps every decoded command until it is resolved, so outside its
overrun mode it cannot predict a command dropped by a full tracker, and the fifteen-collision case leaves out the read
that would be dropped. For an orphan burst behind sixteen held places it accepts either the ORPHAN record or exactly one
dropped record, because the interface gives no cycle in which a record is made and a place frees. It takes that drop on
any record from the orphan's cycle on, so an unrelated drop there would stand in for it, and at W 6 and 7 few of its
cases find the tracker full (4 of 60 over six seeds). The tracker run now uses about 50,000 of its 60,000-cycle
watchdog. Outside the config run, which reads the real limit, it clamps latencies at 88 CK instead of the
72 CK that the partition supports at DELAY_DEPTH 20, so a latency between 72 and 88 CK written in another run would be
predicted wrongly. It compares the event totals only at the end of a run, except in the cases that call the check
themselves. It counts a command replaced in a delay line when the replacing command is decoded, while the RTL counts
it about five cycles later, as it leaves the delay line, so with other drops near it the two can give a record's drops
field differently. The interface does not say which record takes such a drop. The register files' timing and power
rest on their single typical model and are estimates.

## Targets and measured results

The 1.0, 1.3 and 1.4 figures stand in `runs/release_1_0.rst`, `runs/release_1_3.rst` and `runs/release_1_4.rst`,
and the 1.2 candidate's, an ECO on the 1.1 top, in `runs/release_1_2_candidate.rst`. The 1.1 figures come from the
release 1.1 run of 5f27da6 (`runs/release_1_1.rst`): the sign-off of each level, the own checks that `make signoff`
ran after them, and `make hold-report` on its final databases. The 1.5 figures come from the `make -j2 signoff` of
9c19952 (`runs/release_1_5.rst`) and the 1.6 figures from the run of c8dc1f9 and 8d7238a (`runs/release_1_6.rst`):
the sign-off of each level with its figures recorded, every own check that the run made, and flow/hold_cells.py, the
script of `make hold-report`, on its final databases. The G5 case was run on the 1.5 RTL with the 1.6 bench.

| Target (specification) | Limit | Release 1.1 | 1.5 (9c19952) | 1.6 (8d7238a) | Check |
|---|---|---|---|---|---|
| Routed partition: every `signoff run` check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks, in `make signoff` with `--record` | SIGNOFF PASS, 28 checks, in `make signoff` with `--record` | `signoff run signoff/dbc_part.toml` |
| Partition setup and hold, every mode and corner | >= 0 | setup +11.7 ps (SS), hold +4.4 ps (FF) | setup +8.5 ps (SS), hold +1.0 ps (every mode, FF: a scan input) | setup +20.1 ps (SS), hold +5.5 ps (capture and shift, FF: a front-end input), +7.8 ps (func and mbist, FF) | partition sign-off |
| Partition clock latency, register skew, port skew | 290 ps budget, 50 ps share | 237.6, 27.4, 18.3 ps | 276.3, 37.2, 29.5 ps | 275.0, 31.9, 21.3 ps | partition sign-off |
| Partition hold cells (placed instances, cell area) | at most 1,440 | 1,280 (39,111, 6,545 um2) | 1,334 (47,566, 7,951 um2) | 1,338 (47,771, 7,943 um2) | `make hold-report` |
| Routed top: every `signoff run` check | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks, in `make signoff` with `--record` and the regenerated bump map | SIGNOFF PASS, 30 checks, in `make signoff` with `--record` and the bump map that make wrote | `signoff run signoff/dbc_top.toml`; for 1.2 `signoff/dbc_top_eco1.toml` |
| Top setup and hold, every mode and corner | >= 0 | setup +24.7 ps (SS), hold +7.1 ps (FF) | setup +39.2 ps (SS), hold +4.7 ps (FF) | setup +5.8 ps (SS), hold +7.1 ps (capture and shift, FF), +7.3 ps (func and mbist, FF) | top sign-off |
| Top hold cells on SI pins, all top hold cells (placed instances, cell area) | at most 900, at most 3,900 | 48, 2,904 (31,138, 4,867 um2) | 45 (and 5 with logic or D pins), 3,172 (31,479, 4,914 um2) | 46 (and 1 with logic or D pins), 4,194 (32,451, 4,979 um2): misses 3,900 (pending) | `make hold-report` |
| Slew at every pin | <= 320 ps | both levels pass | both levels pass (electrical, 25 of 25 at each) | both levels pass (electrical, 25 of 25 at each) | sign-off of both levels |
| Clock pin slew at TT | <= 60 ps | partition 29.0 ps, top 15.8 ps | partition 31.4 ps, top 18.3 ps | partition 30.1 ps, top 18.7 ps | sign-off of both levels |
| DRC, router violations, LVS | 0, 0, clean | 0, 0, clean at both levels | 0, 0, clean at both levels | 0, 0, clean at both levels | sign-off of both levels |
| Static IR drop at peak power | top 1.9%, partition 0.5% | partition 0.399%; top 1.681% | partition 0.355%; top 1.588% | partition 0.355%; top 1.589% | sign-off of both levels |
| Power (sign-off workload, TT) | 30 mW a partition planned | 42.2 mW a partition, 349.5 mW in all | 43.7 mW a partition, 361.9 mW in all | 43.8 mW a partition, 362.2 mW in all | sign-off of both levels |
| clk insertion, top port to register, flat | <= 595 ps at SS | 470.6 ps at SS, 320.7 ps at FF | 499.7 ps at SS, 342.5 ps at FF | 486.1 ps at SS, 332.0 ps at FF | `make flat-timing` |
| clk skew through the hierarchy, flat | <= 100 ps; partition registers 50 ps; top registers within 40 ps | 44.8 ps at SS, 46.8 ps at FF; partition registers 32.5 and 35.2 ps; top registers within 23.4 and 29.0 ps | 35.4 ps at SS, 43.9 ps at FF; partition registers 29.2 and 33.6 ps; top registers within 16.4 and 25.6 ps | 41.1 ps at SS, 43.7 ps at FF; partition registers 28.0 and 30.6 ps; top registers within 26.0 and 29.5 ps | `make flat-timing` |
| Flat setup and hold, four modes, SS and FF | >= 0 | every mode passes at both corners: func and mbist setup +11.7 ps (SS), worst hold +6.0 ps (capture, FF) | every mode passes at both corners: func and mbist setup +8.5 ps (SS), worst hold +2.4 ps (capture, FF) | every mode passes at both corners: func and mbist setup +5.8 ps (SS), worst hold +6.4 ps (capture, FF) | `make flat-timing` |
| Throughput, partition | >= 500 bursts per 1000 cycles | 500 | 500 | 500 | partition sign-off (`bench`) |
| Throughput, trace port | >= 4000 records per 1000 cycles | 4000 | 4000 | 4000 | top sign-off (`bench`) |
| Record latency, last beat to trace port | <= 12 cycles | 10 | 10 | 10 | top sign-off (`bench`) |
| Benches, coverage and mutants | every run passes; 90% lines and branches; 85% and 70% mutants | partition: lines 97.8%, branches 95.6%, mutants 27 of 30, control 20 of 20; top: lines 97.8%, branches 94.3%, mutants 27 of 30, control 19 of 20 | partition: lines 99.6%, branches 98.7%, mutants 28 of 30, control 17 of 20; top: lines 98.0%, branches 94.7%, mutants 26 of 30, control 18 of 20 | partition: lines 99.6%, branches 98.7%, mutants 28 of 30, control 17 of 20; top: lines 98.0%, branches 94.7%, mutants 26 of 30, control 18 of 20 | sign-off of both levels |
| SLVT share | <= 25% of instances per level | partition 3.3%, top 9.4% | partition 4.9% at global placement, top 9.5% of its synthesized cells | partition 4.8% at global placement, top 9.5% of its synthesized cells | `make check-vt` |
| Scan chains | 36 chains, each level within 5%, none over 2,500 | same lengths, stitched by clock leaf; shift simulation passes all 36 chains (2,227 cycles) and the cut-chain probe fails chain 1 alone; leaf order holds at both levels | partition 2,434 in each of its four chains, top 1,470 to 1,471, stitched by clock leaf; shift simulation passes all 36 chains (2,498 cycles) and the cut-chain probe fails chain 1 alone; leaf order holds at both levels | partition 2,434 in each of its four chains, top 1,470 to 1,471, stitched by clock leaf; shift simulation passes all 36 chains (2,498 cycles) and the cut-chain probe fails chain 1 alone; leaf order holds at both levels | `make check-chains shift-sim shift-sim-cut` |
| MBIST through the TAP at 1.0 GHz on the final netlists | all 24 pass; a planted fault fails its bit alone | all 24 pass; bits 17 and 7 alone fail on their planted faults | all 24 pass; bits 17 and 7 alone fail on their planted faults; MBIST_STATUS with random crossing delays passes on the RTL (3 seeds, 60 runs each) | all 24 pass; bits 17 and 7 alone fail on their planted faults; MBIST_STATUS with random crossing delays passes on the RTL (3 seeds, 60 runs each) | `make mbist-sim` |
| Four-state reset simulation | no control output unknown after reset | all six cases pass on the RTL and on the final netlists | all six cases pass on the final netlists, and on the RTL at c33dd03 (in the run Icarus could not elaborate 9c19952's tracker; see State) | all six cases pass on the RTL and on the final netlists | `make reset-sim reset-sim-final` |
| Burst tracking rules, a search after eight failed searches whose windows end in one cycle | the rule holds | not tested | holds: the partition bench's window run (the ninth in each slot) and tracker run (64 random episodes) pass | holds: the partition bench's window and tracker runs pass | partition bench (`window`, `tracker`) |
| Burst tracking rules, an orphan burst whose preamble start comes while all 16 tracker places are held | its record, or one counted drop | not tested | fails: neither a record nor a count in 18 of the tracker run's 39 cases (bench of 8d7238a on the 1.5 RTL) | holds: 21 recorded and 18 counted as dropped, and the 9 controls recorded | partition bench (`tracker`) |
| Spare cells | about 1% of cell area, both levels | partition 36 groups, 648 cells, 61.9 um2 (1.03%); top 25 groups, 450 cells, 43.0 um2 (1.02%) | partition 48 groups, 864 cells, 82.6 um2 (1.13%); top 25 groups, 450 cells, 43.0 um2 (1.01%) | partition 48 groups, 864 cells, 82.6 um2 (1.13%); top 25 groups, 450 cells, 43.0 um2 (1.01%) | flow spares stage |
| Partition outline (RTL freeze) | die_area_um2 <= 15,100 (13,030 until release 1.3) | same outline, 57.8% utilization | 128.088 x 117.180 um (15,009 um2), 55.3% utilization at placement, 59.7% routed | 128.520 x 117.180 um (15,060 um2), 55.2% utilization at placement, 59.4% routed | partition sign-off |
| Top outline (RTL freeze) | die_area_um2 <= 169,100 (148,025 until release 1.3) | same outline, 74.3% utilization | 578.448 x 289.440 um (167,426 um2), 75.2% utilization | 580.176 x 289.980 um (168,239 um2), 75.1% utilization | top sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the two self-checking testbenches and our behavioural models of the SRAM macros and the clock gate |
| `model/` | Python reference model and the Murphi models of the tracker (`make model`) |
| `constraints/` | SDC of each level, by mode (func, shift, capture, mbist) |
| `flow/` | OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins, scan and pictures |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | own checks: floorplan, SLVT share, reset simulation, MBIST simulation, scan shift, flat timing |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | run table and one record per run that decided something |
| `eco/` | the metal-only ECO of release 1.2 (patches, spare-cell edit, route stage, release 1.1 checksums), outside the build and CI; it runs at commit 670455c |
| `tests/cases/` | inputs that the project writes for its tests |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off. The flow uses
OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog and KLayout, and reads the ASAP7 platform from
`$FLOW_HOME/platforms/asap7` at run time. The make rules read design files with `jq`, and `make model` needs the
Debian package `rumur`.

## Use

    make test            # the test command: sign-off of RTL, benches and mutants at both levels
    make route-part      # partition: synthesis to GDS (hold ECO stage included), timing in every mode at SS and FF
    make abstract-part   # the partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own
    make route-top       # top: floorplan with eight partitions to GDS, on the partition's views, trunk and hold ECO
    make -j2 signoff     # both levels from a clean checkout to GDS, sign-off of each, then every own check
    make own-checks      # floorplan and chains, SLVT share, reset (RTL and final netlists), shift, MBIST through
                         # the TAP (final netlists, and MBIST_STATUS with random crossing delays on the RTL) and
                         # flat timing in every mode at SS and FF
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, mode SDC, pin order and chain files of both levels,
                         # listed with their SHA-256 in build/handoff/handoff.list
    make picture-top     # the placed and the routed top, drawn by unit
    make model           # Murphi model check of the tracker (outside CI)

CI (`.ci/run`) runs `make test`, takes the partition through global placement, checks its floorplan, runs early
sign-off on both levels, and checks the SLVT share and the register-file derates. The flow's repair stages read `constraints/*/flow.sdc`, the
functional mode with scan_en left free; sign-off reads the four mode files.
