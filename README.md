# Hazel-DBC

Hazel-DBC is the command-to-data correlator of a DDR5 protocol analyzer. It watches eight DDR5 subchannels (four DIMM
channels), matches every data burst to the column command that caused it, signs the burst with a CRC-32, checks bus
turnaround timing, and streams one 128-bit record per burst to a 512-bit trace port. It is built in ASAP7 at 1.0 GHz
as one hardened partition, `dbc_part`, placed eight times, plus a top, `dbc_top`, that holds the trace merge, the
AXI4-Lite register file, cross-triggers, counters, timestamp sync, the TAP and the MBIST sequencer. Each partition
holds three SRAM macros, 24 in all.

![Placed partition](runs/dbc_part_place.png)

The picture is the placed partition of the second routed run (`runs/part_route_2.rst`, commit c0fe178): front-end
registers along the south edge, delay lines in the south-west, tracker and CRC in the east half, the record FIFO
macros in the north-east column and the violation log on the west edge.

![Placed top](runs/dbc_top_place.png)

The placed top of top route 3 (`runs/top_route_3.rst`): eight partitions (dark blocks) in two rows facing the spine, the
trace lanes (cyan) in the spine under the east half of their columns, the trace output stage at the east edge, and
the counters, AXI, TAP and reset logic in the west half of the spine.

**State.** The design is not signed off as a whole. RTL freeze is declared at commit 0d8c167: later RTL changes
need a reason from a report, a review or a failing test. The partition is routed to GDS and `signoff run` passes on
it whole (SIGNOFF PASS, 28 checks, `runs/part_route_4.rst`); its register clock skew, 64.2 ps, is over its 50 ps
share of the hierarchy's 100 ps, which the command does not judge. The top is routed to GDS on the signed-off
partition with no global-route overflow and no router violation, and `signoff run` ran on it whole
(`runs/top_route_3.rst`): 26 checks pass, DRC, LVS, IR (0.374%), setup, crossings and equivalence among them; it
fails on one hold endpoint (-1.7 ps at FF), clock pin slew on six counter registers (87.4 ps at TT), slew on 27
pins (up to 344.5 ps) and unbuffered scan outputs, and on levels, because the partition's GDS had been streamed
again after its sign-off. Flat timing of both final netlists meets insertion (468.0 ps) but misses setup on three
scan inputs (-25.0 ps at SS) and skew through the hierarchy (120.6 ps at SS). Shift simulation through all 36
chains and the MBIST simulation pass on the final netlists.
Every miss is listed in `signoff/pending`.

## Targets and measured results

| Target (specification) | Limit | Measured | Run or commit |
|---|---|---|---|
| Core clock, routed partition setup, every mode and corner | WNS >= 0 | +1.62 ps; `signoff run` passes whole (SIGNOFF PASS, 28 checks) | partition route 4, `runs/part_route_4.rst` |
| Hold, routed partition, every mode and corner | >= 0 | +4.33 ps | partition route 4 |
| Routed partition DRC, router violations, LVS | 0, 0, clean | 0, 0, clean | partition route 4 |
| Partition clock latency, skew, port skew | 290 ps, 50 ps share, ASAP7 port rule | 230.9 ps, 64.2 ps (over the share), 18.2 ps | partition route 4 |
| Clock pin slew at TT | <= 60 ps | partition 31.8 ps | partition route 4 |
| Static IR drop | top 1.9%, partition 0.5% | partition 0.394% VDD, 0.356% VSS; top 0.374% VDD, 0.326% VSS with the real bump map and the partitions' power | partition route 4; top route 3 |
| Partition power (sign-off workload, TT) | 30 mW planned | 42.3 mW (24.5 mW of it in macros at route 2) | partition route 4 |
| Top, routed | setup and hold >= 0, no overflow | routed to GDS on the signed-off partition, global-route overflow 0, 0 router violations; sign-off: setup met in every mode and corner, hold -1.7 ps at FF on one scan path; LVS clean | top route 3, `runs/top_route_3.rst` |
| clk insertion, top port to register, SS | <= 595 ps | 468.0 ps at SS, 322.6 ps at FF, flat (`make flat-timing`) | top route 3 |
| clk skew through the hierarchy | <= 100 ps | 120.6 ps at SS, 92.0 ps at FF, flat; partition registers 94.3 ps flat at SS (share 50 ps); top registers up to 80.7 ps before the partitions' mean (window 40 ps) | top route 3 |
| Throughput, partition | >= 500 bursts per 1000 cycles | 500 | partition route 4 (`bench`) |
| Benches, coverage and mutants | every run passes; 90% lines and branches | partition: 15 bench items pass, lines 97.8%, branches 95.6%, mutants 90% (27 of 30), control 100%; top: 16 bench items pass, lines 97.8%, branches 94.2%, mutants 26 of 30, control 17 of 20 (7 survivors without a test that kills them) | partition route 4; top route 3 |
| Throughput, trace port | >= 4000 records per 1000 cycles | 4000 | top bench workload, commit 6fda71d |
| Record latency, last beat to trace port | <= 12 cycles | 10 (worst over the tracking run) | top bench, commit 6fda71d |
| SLVT share | <= 25% of instances per level | partition 3.3% at global placement, top netlist 9.4% | `make check-vt`, commit of top route 3 |
| Scan chains | 36 chains, each level within 5%, none over 2,500 | partition 2,162 to 2,163, top 1,464 to 1,465; shift simulation passes through all 36 chains on the final netlists (2,227 cycles), and fails chain 1 alone with a cut scan input | `make shift-sim shift-sim-cut`, top route 3 |
| MBIST on the final netlists | all 24 macros pass; a planted fault fails its bit alone | fault-free: all 24 pass; fault in u_part5.u_viol_log fails bit 17 alone | `make mbist-sim`, top route 3 |
| Partition outline (RTL freeze) | near-square at 54% | 119.45 x 109.08 um, die_area_um2 13,029.6, 53.8% at placement | specification, *Outlines at RTL freeze* |
| Top outline (RTL freeze) | 2:1, channels <= 12 um | 543.89 x 272.16 um, die_area_um2 148,024.6, spine 46.0 um, east margin 24 um | specification, *Outlines at RTL freeze* |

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
| `doc/` | specification, interface, design review, model check |
| `runs/` | run table and one record per run that decided something |
| `tests/cases/` | inputs that the project writes for its tests |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off. The flow uses
OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog and KLayout, and reads the ASAP7 platform from
`$FLOW_HOME/platforms/asap7` at run time. `make model` needs the Debian package `rumur`.

## Use

    make test            # the test command: sign-off of RTL, benches and mutants at both levels
    make route-part      # partition: synthesis to GDS, timing in every mode at SS and FF
    make abstract-part   # the partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own
    make route-top       # top: floorplan with eight partitions to GDS, on the partition's views
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, SDC of every mode and pin order of both levels
    make signoff         # both levels from a clean checkout to GDS, sign-off of each, then the own checks
    make own-checks      # floorplan, SLVT share, reset, shift, MBIST and flat timing checks
    make model           # Murphi model check of the tracker (outside CI)

CI (`.ci/run`) runs `make test`, takes the partition through global placement, checks its floorplan, runs early
sign-off on both levels and checks the SLVT share. The flow's repair stages read `constraints/*/flow.sdc`, the
functional mode with scan_en left free; sign-off reads the four mode files.
