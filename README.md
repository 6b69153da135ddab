# Hazel-DBC

Hazel-DBC is the command-to-data correlator of a DDR5 protocol analyzer. It watches eight DDR5 subchannels (four DIMM
channels), matches every data burst to the column command that caused it, signs the burst with a CRC-32, checks bus
turnaround timing, and streams one 128-bit record per burst to a 512-bit trace port. It is built in ASAP7 at 1.0 GHz
as one hardened partition, `dbc_part`, placed eight times, plus a top, `dbc_top`, that holds the trace merge, the
AXI4-Lite register file, cross-triggers, counters, timestamp sync, the TAP and the MBIST sequencer. Each partition
holds three SRAM macros, 24 in all.

![Routed top](runs/dbc_top_final.png)

The routed top of release 1.1, top leaf order 1 (`runs/top_leaf_1.rst`, `make picture-top`): eight partitions (dark
blocks) in two rows facing the spine, the trace lanes (cyan) in the spine under the east half of their columns, the
trace output stage at the east edge, and the counters (grey), AXI, TAP and reset logic in the west half of the spine.

**State.** Release 1.0 is signed off; release 1.1 is built and measured but not yet released.

| Release | Commit | State | Figures |
|---|---|---|---|
| 1.0 | 2cd1b7c | both levels signed off: one `make signoff` from a clean checkout of d05beda gave SIGNOFF PASS on the partition (29 checks) and the top (31 checks), and every own check passed | `runs/release_1_0.rst` |
| 1.1 | not yet named | chains stitched again by clock leaf after the tree, hold margins brought down to what the later stages can mend, port budgets chosen on parasitics as sign-off chooses them, a lockup latch behind the clock generators, counters drawn to their clock gates, register-file derates from the kit, spare cells at both levels | trial runs `runs/part_leaf_2.rst`, `runs/top_leaf_1.rst` and `runs/top_leaf_2.rst`, built with earlier flows as their records say; release attempt `runs/release_1_1_attempt_1.rst` |

Release 1.1 is named by the commit whose README says so, once one `make signoff` from a clean checkout of it gives
SIGNOFF PASS at both levels and every own check passes. That run has not been made yet. The first starts stopped at
the partition's ECO stage: the router stopped on DRT-1231 at a scan-enable pin of a net that the ECO never touched,
and the ECO's next route in the same session kept the stopped pass's violations to the end. The ECO now routes each
attempt in a session of its own, and on the first start's partition its second attempt routed clean. Global route
also repairs slews again after its timing repair, since setup repair there had hung 33 scan-enable loads on one
buffer (`runs/release_1_1_attempt_1.rst`).

The 1.1 figures below come from the trial runs. The partition passes sign-off and meets its hold-cell target. The top
of the first trial missed sign-off hold by 0.16 ps on three front-end pins, because every stage after the tree chose
the register that the port budgets count from before its wires had parasitics. With the budgets read again on the
parasitics, the same routed top went through the ECO again, which put 650 delay cells on the front-end pins, and it
then passed hold at FF in every mode (+5.9 ps) and flat capture timing at FF (+3.6 ps) (`runs/top_leaf_2.rst`). Only
the slack, clocks and electrical groups and one flat session were run on that database.
`signoff/pending` lists the seven surviving mutants with their reasons, under a key of the project's own. The
register files' timing and power rest on their single typical model and are estimates.

## Targets and measured results

The 1.0 figures come from the release run (`runs/release_1_0.rst`). The 1.1 figures come from the sign-off of the
trial runs (`runs/part_leaf_2.rst`, `runs/top_leaf_1.rst`, with the top's hold, hold cells and flat capture figures
from `runs/top_leaf_2.rst` where marked) and from the own checks run on them, which are named in
those records.

| Target (specification) | Limit | Release 1.0 | 1.1 trial runs | Check |
|---|---|---|---|---|
| Routed partition: every `signoff run` check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks (record recorded) | `signoff run signoff/dbc_part.toml` |
| Partition setup and hold, every mode and corner | >= 0 | setup +4.3 ps (SS), hold +3.7 ps (FF) | setup +13.9 ps, hold +2.9 ps | partition sign-off |
| Partition clock latency, register skew, port skew | 290 ps budget, 50 ps share | 239.5, 41.4, 18.3 ps | 237.3, 28.6, 19.2 ps | partition sign-off |
| Partition hold cells (placed instances, cell area) | at most 1,440 | 5,771 (42,942, 6,939 um2) | 1,283 (39,114, 6,544 um2) | `make hold-report` |
| Routed top: every `signoff run` check | SIGNOFF PASS | SIGNOFF PASS, 31 checks | first trial **SIGNOFF FAIL**, 29 checks pass, slack failing hold in shift and capture at FF by 0.16 ps on three front-end pins of u_part2; after its ECO again, slack, clocks and electrical pass (`top_leaf_2`), the other groups not run | `signoff run signoff/dbc_top.toml` |
| Top setup and hold, every mode and corner | >= 0 | setup +37.6 ps (SS), hold +12.1 ps (FF) | setup +26.8 ps (SS); hold -0.16 ps in the first trial, +5.9 ps (FF, shift and capture) after its ECO again (`top_leaf_2`) | top sign-off |
| Top hold cells on SI pins, all top hold cells (placed instances, cell area) | at most 900, at most 3,900 | 3,605, 7,878 (35,660, 5,241 um2) | 48, 2,512 (30,751, 4,841 um2) after the ECO again (`top_leaf_2`); 48, 1,932 in the first trial | `make hold-report` |
| Slew at every pin | <= 320 ps | both levels pass | both levels pass | sign-off of both levels |
| Clock pin slew at TT | <= 60 ps | partition 30.7 ps, top 33.6 ps | partition 31.1 ps, top 15.3 ps | sign-off of both levels |
| DRC, router violations, LVS | 0, 0, clean | 0, 0, clean at both levels | 0, 0, clean at both levels | sign-off of both levels |
| Static IR drop at peak power | top 1.9%, partition 0.5% | partition 0.395%; top 1.687% | partition 0.397%; top 1.682% | sign-off of both levels |
| Power (sign-off workload, TT) | 30 mW a partition planned | 42.3 mW a partition, 351.0 mW in all | 42.2 mW a partition, 349.4 mW in all | sign-off of both levels |
| clk insertion, top port to register, flat | <= 595 ps at SS | 474.2 ps at SS, 326.1 ps at FF | 470.0 ps at SS, 319.5 ps at FF | `make flat-timing` |
| clk skew through the hierarchy, flat | <= 100 ps; partition registers 50 ps; top registers within 40 ps | 52.4 ps at SS, 49.5 ps at FF; partition registers 49.1 and 45.5 ps; top registers within 29.2 and 27.1 ps | 46.7 ps at SS, 46.0 ps at FF; partition registers 34.0 and 34.5 ps; top registers within 24.5 and 28.3 ps | `make flat-timing` |
| Flat setup and hold, four modes, SS and FF | >= 0 | every mode passes at both corners: func and mbist setup +4.3 ps (SS), worst hold +9.9 ps (capture, FF) | first trial: seven of eight sessions pass (func setup +13.9 ps at SS), capture at FF fails at -1.5 ps on u_part2's front-end inputs; after the ECO again, capture at FF passes at +3.6 ps (`top_leaf_2`, the other sessions not run) | `make flat-timing` |
| Throughput, partition | >= 500 bursts per 1000 cycles | 500 | 500 | partition sign-off (`bench`) |
| Throughput, trace port | >= 4000 records per 1000 cycles | 4000 | 4000 | top sign-off (`bench`) |
| Record latency, last beat to trace port | <= 12 cycles | 10 | 10 | top sign-off (`bench`) |
| Benches, coverage and mutants | every run passes; 90% lines and branches; 85% and 70% mutants | partition: lines 97.8%, branches 95.6%, mutants 27 of 30, control 20 of 20; top: lines 97.8%, branches 94.3%, mutants 27 of 30, control 19 of 20 | partition as in 1.0; top: lines 97.8%, branches 94.3%, mutants 27 of 30, control 19 of 20 | sign-off of both levels |
| SLVT share | <= 25% of instances per level | partition 3.3%, top 9.4% of its synthesized cells | partition 3.3%, top 9.4% | `make check-vt` |
| Scan chains | 36 chains, each level within 5%, none over 2,500 | partition 2,162 to 2,163, top 1,465 to 1,466; shift simulation passes all 36 chains (2,227 cycles) | same lengths, stitched by clock leaf; shift simulation passes all 36 chains (2,227 cycles) and the cut-chain probe fails chain 1 alone; leaf order holds at both levels | `make check-chains shift-sim shift-sim-cut` |
| MBIST through the TAP at 1.0 GHz on the final netlists | all 24 pass; a planted fault fails its bit alone | all 24 pass; bits 17 and 7 alone fail on their planted faults | all 24 pass; bits 17 and 7 alone fail on their planted faults | `make mbist-sim` |
| Four-state reset simulation | no control output unknown after reset | all six cases pass on the RTL and on the final netlists | RTL: all six pass; final netlists: all six cases pass | `make reset-sim reset-sim-final` |
| Spare cells | about 1% of cell area, both levels | none | partition 36 groups, 648 cells, 61.9 um2 (1.03%); top 25 groups, 450 cells, 43.0 um2 (1.02%) | flow spares stage |
| Partition outline (RTL freeze) | die_area_um2 <= 13,030 | 119.45 x 109.08 um, 60.9% utilization | same outline, 57.8% utilization | partition sign-off |
| Top outline (RTL freeze) | die_area_um2 <= 148,025 | 543.89 x 272.16 um, 74.5% utilization | same outline, 74.2% utilization | top sign-off |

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
| `tests/cases/` | inputs that the project writes for its tests |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off. The flow uses
OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog and KLayout, and reads the ASAP7 platform from
`$FLOW_HOME/platforms/asap7` at run time. `make model` needs the Debian package `rumur`.

## Use

    make test            # the test command: sign-off of RTL, benches and mutants at both levels
    make route-part      # partition: synthesis to GDS (hold ECO stage included), timing in every mode at SS and FF
    make abstract-part   # the partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own
    make route-top       # top: floorplan with eight partitions to GDS, on the partition's views, trunk and hold ECO
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, mode SDC, pin order and chain files of both levels,
                         # listed with their SHA-256 in build/handoff/handoff.list
    make picture-top     # the placed and the routed top, drawn by unit
    make signoff         # both levels from a clean checkout to GDS, sign-off of each, then the own checks
    make own-checks      # floorplan, SLVT share, reset (RTL and final netlists), shift, MBIST and flat timing in
                         # every mode at SS and FF
    make model           # Murphi model check of the tracker (outside CI)

CI (`.ci/run`) runs `make test`, takes the partition through global placement, checks its floorplan, runs early
sign-off on both levels and checks the SLVT share. The flow's repair stages read `constraints/*/flow.sdc`, the
functional mode with scan_en left free; sign-off reads the four mode files.
