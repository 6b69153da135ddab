First placement of the partition
================================

The partition was synthesized at ``DELAY_DEPTH`` 24, floorplanned at 54% and placed with timing-driven global
placement, electrical and setup repair and legalization (``make place-part``). Timing is at the slow corner with
5% derates and ideal clocks, from placement estimates of the wiring.

Floorplan
---------

The netlist has 5,859 um2 of cells after the scan swap and 796 um2 of macros. At 54% and 1.1 to 1 this gives a core
of 116.64 x 106.92 um and an outline of 117.72 x 108.00 um, about 14% wider and taller than the plan's 103 x 94 um.
The FIFO pair stands at the east core edge from the north edge down, and the violation log on the west edge with its
pins facing east. The placed design holds 33,386 cells, 1,535 taps and 3 macros at 53.4% of the core.

Timing
------

========== ============ ============ ============
Mode       Setup WNS    Setup TNS    Hold WNS
========== ============ ============ ============
func       -168.6 ps    -5,131 ps    -7.6 ps
mbist      +6.2 ps      0            -7.6 ps
shift      +843.9 ps    0            -7.7 ps
capture    +843.9 ps    0            -7.7 ps
========== ============ ============ ============

After global placement alone func stood at -431.4 ps (TNS -14,590 ps) and mbist at -93.0 ps. Hold is left to the
clock tree stage.

Only 33 endpoints fail in func, in two groups:

- ``trig_stop`` to ``u_viol_log/missed_count_reg[*]``, -168.6 ps, 22 cells. The port feeds ``frozen``, which selects
  ``missed_now``, which enters a 33-bit add and saturation in the same cycle. From the port's 400 ps this cannot
  close. ``trig_stop`` (or ``missed_now``) must be registered before the counter.
- ``mbist_en`` to ``rec_valid``, -56.1 ps, 3 cells. ``rec_valid`` is gated after its register, so an input goes
  straight to an output and has 70 ps between the two budgets. The gating must move in front of the register.

Both need an RTL change, and neither is in mbist, where the log is idle and ``rec_valid`` is held low by its case
analysis.

The early sign-off run on this database (``signoff run signoff/dbc_part.toml --early build/dbc_part/place.odb``)
passed lock, taps, sdc, constrained and exceptions in all four modes.

Shift mode
----------

The first shift report stopped on 488 unconstrained endpoints, all behind clock gates::

    Warning: There are 488 unconstrained endpoints.
      u_burst_track/dq_h2_reg[0]/D
      rec_data[0]

OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so in shift the registers behind every clock
gate are unclocked. The flow's timing session now sets those SE pins to 0 and times the registers through the
functional enable. Sign-off times them without this, so the change is in the flow alone.

Not checked
-----------

Hold, clock skew and the insertion budget wait for the clock tree. A trial global route of this database (M2 to M6,
0.25 adjustment) found no overflow, at 23.8% of the routing resource and 276,823 um of wire, but it is not part of the
flow yet.
