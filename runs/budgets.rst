Partition port budgets
======================

Every partition port is timed against ``clk`` at the partition's own mean register arrival. The top times its ports
against its own mean arrival, and the top's registers land within 40 ps of the partitions' mean. A partition budget is
therefore the top's budget plus the top's share of the path, plus those 40 ps where the top's mean may be the later
one. The top is not placed yet, so its shares below are estimates from the floorplan. They will be measured on the
placed top and the budgets corrected once.

Shares of the top
-----------------

We count these delays at the slow corner:

- a port buffer and the few microns of wire from a front-end pin on the die edge to the partition pin below it, 50 ps
- a spine register's clock-to-output, 60 ps, and the spine wiring with its buffers to a partition pin, 160 ps
- one register fanned out to all eight partitions, about 100 ps more than a single load
- the logic in front of the top's capturing register (column merge, read return, counters) with its setup, 200 ps
- a scan port on the west edge to the farthest partition, 300 ps

Budgets
-------

========================================================== ============= ============= ==========================================
Ports                                                      Input (ps)    Output (ps)   Derivation
========================================================== ============= ============= ==========================================
``fe_*``                                                   20 to 490                   400 at the top, plus 50 and 40
``rec_ready``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,      0 to 300                    60 and 160 from a spine register, plus 40,
``cfg_wdata``                                                                          rounded up
``rst_n``, ``ts_sync``, ``trig_stop``, ``mbist_en`` and    0 to 400                    as above, plus 100 for the broadcast
the other ``mbist_*`` inputs
``rec_valid``, ``rec_data``, ``cfg_ack``, ``cfg_rdata``,                 0 to 500      160 of wiring, 200 of logic and setup,
``cfg_ready``, ``evt_*``, ``mbist_fail``                                               plus 40, rounded up
``scan_in``, ``scan_out`` (func and mbist)                 0 to 750      0 to 750      400 at the top, plus 300 and 40
every port (shift and capture)                             0 to 4500     0 to 4500     4000 at the top, plus 300 and 40, rounded
========================================================== ============= ============= ==========================================

The lower figure is the ``-min`` delay. Inputs from the spine have a minimum of zero, since a spine register can
stand right at the partition edge at the fast corner. The front-end minimum keeps 10 ps of the top's buffer at the
fast corner and gives up the 40 ps of mean offset. The outputs have a minimum of zero, and the top repairs hold on
its side of the boundary.

Drivers and loads are the top's: ``BUFx4_ASAP7_75t_R`` on ``clk``, ``BUFx2_ASAP7_75t_R`` on every other input and
5 fF on every output.

These values are in ``constraints/dbc_part/ports.sdc`` and ``test_ports.sdc``, and the partition's sign-off
configuration holds the constraints to them.
