Second routed partition
=======================

The partition was rebuilt from synthesis to GDS with the flow of commit c0fe178 and signed off whole with
``signoff run signoff/dbc_part.toml --record``. Three changes were aimed at the first routed partition's misses
(``part_route_1.rst``):

- The flow reads constraints/dbc_part/flow.sdc, the functional mode with scan_en left free. Repair now builds the
  scan-enable tree, and the shift paths get hold repair at the tree (5,507 hold buffers, +7.8% of cell area).
- Each register file clock pin has its own leaf buffer, a copy of the nearest free leaf's buffer driven from the
  same net, instead of hanging on the leaf net.
- The M5 straps are at 2.7 um instead of 5.4 um.

Global routing had no overflow (27.0% of the resources, 316,464 um). Detailed routing ended with 0 violations. The
first attempt of this run stopped after 45 minutes of detailed routing because the route stage wrote its marker
file into a reports folder that no earlier stage had made (``ODB-0269``); the stage now makes it.

Sign-off
--------

::

   SIGNOFF FAIL dbc_part (not signed off): 25 passed; failed: ir, slack, electrical

=================================== ======================= ======================= ===============================
Figure                              Route 1 (0d8c167)       Route 2 (c0fe178)       Note
=================================== ======================= ======================= ===============================
setup slack, worst                  +1.5 ps                 -0.17 ps                func and mbist at SS, 2 endpoints
hold slack, worst                   -17.6 ps                -11.7 ps                FF, scan_in[1] to a scan input
clock pin slew at TT                104 ps                  29.4 ps                 limit 60 ps
scan-enable slew                    338 ns                  within limits           electrical passes it
clock latency, skew, port skew      224, 83, 22.5 ps        230.9, 65.2, 18.9 ps    skew share 50 ps
static IR drop                      1.14%                   0.742%                  limit 0.5%
router violations, DRC              0, 0                    0, 0
utilization                         60.7%                   60.6%
power                               42.4 mW                 42.3 mW
=================================== ======================= ======================= ===============================

What is left:

- The drop is now at the violation-log register file alone (5.19 mV). Standard cells drop about 1 mV. The macro's
  current enters through its M4 pins, which the M5 straps meet only every 2.7 um.
- With scan_en free, the scan outputs are timed at speed and setup repair took out their port buffers, so
  ``electrical`` fails ``port_buffers`` on scan_out[0:3].
- The hold miss is one chain head fed from a scan input. Repair before routing stopped at ``RSZ-0064``. A scripted
  ECO stage that puts a delay cell in front of the pin found the endpoint at -10.5 ps on the extracted layout,
  inserted the cell, and then crashed in detailed routing (segmentation fault after ``DRT-0169``), so it is not in
  the flow yet.

The scan shift simulation passes on the signed-off netlist (``make shift-sim-part``, 4 of 4 chains in 2,227 cycles),
and fails chain 1 alone when a scan input is cut (``make shift-sim-cut``).
