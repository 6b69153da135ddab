Third routed partition
======================

The partition was rebuilt from the power grid to GDS and signed off whole with
``signoff run signoff/dbc_part.toml --record``. Three changes were aimed at the misses of the second routed partition
(``part_route_2.rst``):

- Macro grid: over each register file the grid puts its own M5 straps at 0.9 um, a third of the core's 2.7 um,
  joined to the macro's M4 stripes and to the core's M6 straps. A first try that also put M6 straps in the macro grid
  left the macro grid as an island, because the core's M6 straps are cut over it (``PSM-0069``).
- Port buffers: ``buffer_ports`` leaves out the outputs that case analysis makes constant, so scan_out[0:3], whose
  test_mode gates give 0 in the flow's functional mode, had never had a buffer. They now get one by
  ``insert_buffer``, and every output port's buffer is kept from repair (do-not-touch, with its supplies connected
  first, because ``global_connect`` skips a do-not-touch instance, ``ODB-0383``).
- Hold endpoints that repair leaves (``RSZ-0064``) get a delay cell in front of their pin at global route, up to a
  5 ps margin at FF. It took u_read_delay/g_slot[41].payload_reg[18]/SI from -9.5 ps to above the margin.

Before the grid was changed, the drop was estimated in OpenROAD's ``analyze_power_grid`` on the grid alone, with the
three macros' sign-off power and every other instance at zero. That estimate read far larger drops than sign-off
does (192 mV at the violation-log macro against sign-off's 5.19 mV on the routed partition), so only its ratios were
used: M5 straps at 1.35 um over the macros took it to 61% and at 0.9 um to 45%.

Global routing had no overflow. Detailed routing took 16 minutes and ended with 0 violations.

Sign-off
--------

::

   SIGNOFF FAIL dbc_part (not signed off): 26 passed; failed: slack, electrical

=================================== ======================= ======================= ===============================
Figure                              Route 2 (c0fe178)       Route 3                 Note
=================================== ======================= ======================= ===============================
setup slack, worst                  -0.17 ps                +1.35 ps
hold slack, worst                   -11.7 ps                -5.3 ps                 FF, scan_in[2] to a scan input
static IR drop                      0.742%                  0.394% VDD, 0.356% VSS  limit 0.5%; now at a clock buffer
electrical                          port_buffers            slew on 24 SE pins      335 ps against 320 ps
clock latency, skew, port skew      230.9, 65.2, 18.9 ps    230.9, 66.1, 17.9 ps    skew share 50 ps
clock pin slew                      29.4 ps                 30.8 ps                 limit 60 ps
utilization, power                  60.6%, 42.3 mW          60.6%, 42.3 mW
=================================== ======================= ======================= ===============================

What is left:

- Hold: scan_in[2] to u_burst_track/u_record/restart_cycle_reg[5]/SI misses by 5.3 ps at FF in every mode. It was
  above the 5 ps margin at global route and lost over 10 ps by sign-off: a path from an input port counts from the
  clock's absolute latency.
- Slew: the scan-enable pins of u_record_fifo/g_prefetch[0:2].data_reg[93:111] reach 335 ps at SS (limit 320 ps),
  after global route had them within the limit.
- Clock skew 66.1 ps against the 50 ps share.

Both misses went into the next run: repair at global route keeps a 10% slew margin, and the delay cells fill paths
from input ports to 25 ps and the others that repair left to 15 ps.
