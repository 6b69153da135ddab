Fourth routed partition: signed off
===================================

The partition was rebuilt from global route to GDS with the two changes that the third run called for
(``part_route_3.rst``) and signed off whole with ``signoff run signoff/dbc_part.toml --record``:

- Repair at global route keeps a 10% slew margin (``repair_design -slew_margin 10``).
- The hold endpoints that repair leaves under its 10 ps margin at FF, and every endpoint of a path from an input port
  under 25 ps, get delay cells until they reach 15 ps and 25 ps. A cell is placed only where setup at SS has 45 ps,
  and is swapped for a faster one (HB1, then BUFx2) while setup is left under 10 ps.

A first try without the swap put an HB2 cell in front of u_burst_track/u_record/restart_cycle_reg[5]/SI, whose path
from scan_in[2] had 50.2 ps of setup: setup at global route fell to -15.1 ps there, and that run was stopped before
sign-off. With the swap, 44 delay cells went in for 46 endpoints, the one on that path became HB1, and global route
read +5.07 ps setup and +11.4 ps hold. Detailed routing took 18 minutes at 6 threads and ended with 0 violations.

Sign-off
--------

::

   SIGNOFF PASS dbc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================= ======================= ===============================
Figure                              Route 3                 Route 4                 Limit or note
=================================== ======================= ======================= ===============================
setup slack, worst                  +1.35 ps                +1.62 ps                0
hold slack, worst                   -5.3 ps                 +4.33 ps                0
electrical                          24 SE pins over         passes
static IR drop                      0.394%, 0.356%          0.394% VDD, 0.356% VSS  0.5%
clock latency, skew, port skew      230.9, 66.1, 17.9 ps    230.9, 64.2, 18.2 ps    skew share 50 ps
clock pin slew                      30.8 ps                 31.8 ps                 60 ps
utilization, power, cell area       60.6%, 42.3 mW          60.7%, 42.3 mW, 6,915.4 um2
coverage, mutants                                           lines 97.8%, branches 95.6%; mutants 90% (27 of 30), control 100%
=================================== ======================= ======================= ===============================

Open at the partition: the registers' clock arrivals spread 64.2 ps against the 50 ps share of the hierarchy's
100 ps, which the command does not judge (``part_clock_skew`` in signoff/pending).

The view sessions of this run also wrote the registers' own clock arrivals (dbc_part_SS.clock): 131.3 to 182.2 ps
behind the clk pin at SS, mean 169.4 ps, against a midpoint of 151.0 ps for the view's clock tree paths (119.8 and
182.2 ps). The top's trunk is balanced to that mean.
