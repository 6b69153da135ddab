Release run 1.1, first attempt: stopped at the partition's ECO
==============================================================

``make signoff`` ran on a fresh clone of commit 2d96ab7 with ``build/`` a link to an empty folder, at the default
``THREADS=8``, from 10:53:12 UTC. It stopped at the partition's ECO stage at 11:44:06 and never reached the top.
The same build was then taken on three times, each time on a later commit that changed ``flow/eco.tcl`` alone, so
that make redid the ECO stage and kept every earlier stage by its content stamps. Each of those stopped in the same
stage. No release figure comes from this run.

============= =========== ================================================================= ===================
Start (UTC)   Commit      What the ECO did                                                  End
============= =========== ================================================================= ===================
10:53:12      2d96ab7     one slew pin at 359.6 ps: its driver, BUFx6f, made a BUFx8         18 violations
11:51:26      a22ea3c     as before, then the nets that the violation report names ripped   stopped
                          up and routed again
12:20:19      ddfbeca     as before, then the whole block routed again, global route first   18 violations
13:06:58      eb3f5af     the driver's SLVT twin first (339.8 ps), then BUFx8 as before      stopped
13:18:30      003603f     the SLVT twin, then a repeater on each of the 28 pins still over   67 violations
                          the limit, then the whole block routed again
============= =========== ================================================================= ===================

Every attempt started its detailed route the same way. The first pass stopped on a pin of a net that the ECO had
not touched::

   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[0\].data_reg\[22\]/SE does not have access point
   ECO route: DRT-1231 on net4615, its wires are taken up

and the second pass ended with violations that none of the router's 64 iterations changed. With the BUFx8 they were
14 shorts, 3 end-of-line and 1 spacing violation, all on the two nets of that driver (net4440 and net4432) against
their neighbours::

   srcs: net:_00319_ net:net4440
   bbox = (27.8460, 40.6080) - (27.9420, 40.6320) on Layer M4

Ripping up every net that the report names gave the same 18 at the same places. So did routing the whole partition
again from a new global route, which takes 16 minutes and routed the same placement clean in the route stage
before the ECO. The route stage itself had ended with no violation, and the partition's trial builds had routed
their ECOs clean in the first pass (``part_leaf_2.rst``).

Cause
-----

First narrowed to the router, then found (*Why the router kept its violations*, below). What the attempts show:

- The violations survive a complete new route in the ECO session, so they do not come from the wires that the ECO
  keeps.
- Two plain sessions on the routed partition of this build, with no extraction and nothing else loaded but both
  corners' Liberty, took up the wires of net4440 and net4432 and routed them again incrementally. With the BUFx8
  edit, the router stopped on the same DRT-1231 pin after reaching 18 violations. With no edit at all it stopped on
  the same pin after reaching 27::

     Completing 60% with 27 violations.
     [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[0\].data_reg\[22\]/SE does not have access point

  So neither the edit nor the ECO session's state is the cause. Any detailed route on this routed partition after
  its route stage, incremental or whole, fails in this way, although the route stage routed the same placement
  clean. A third plain session that ran ``pin_access`` again before the route, with no edit, ended the same way
  (27 violations, the same DRT-1231).
- The same no-edit reroute of the same two nets (place4432's input and output) on the trial partition of
  ``part_leaf_2.rst`` met no DRT-1231 and converged to 0 violations (62, 16, 3, 0 in its last iterations). So the
  fault seemed to belong to this build's routed partition, where the pin u_record_fifo/g_prefetch[0].data_reg[22]/SE
  has no access point in any session after the route stage. The third start below met the same pin on a new build,
  so it is the flow's partition, not one build. Why the pin has no access point after the route stage is not known;
  what made it fatal is.

The ECO changes that these attempts made stand in the flow, except the whole new route: drivers are first made
faster by threshold voltage, which keeps footprint and wires, and a cell input still over the limit takes a
repeater.

Why the ECO had a net to rebuild
--------------------------------

The one slew pin came from global route, not from detailed routing. Sessions on this build's databases
(``flow/corners.tcl``, the partition's flow constraints, both corners loaded) read place4432's net:

================================================ ======= ================
Database and parasitics                          Loads   Worst SE slew
================================================ ======= ================
tree stage (``cts.odb``)                         51      not timed
global route stage (``grt.odb``), global routes  83      338.8 ps
route stage (``route.odb``), extracted           83      359.6 ps
================================================ ======= ================

``repair_design`` at global route reported two slew violations and mended them; the setup repair after it then
removed seven buffers::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0059] Removed 7 buffers.

One of them was place4428, a BUFx3 in the scan-enable tree that place4432 drove (read in both databases: the only
load of the net that is gone, and 33 new loads in its place). place4432 took those 33 loads and crossed the 320 ps
limit on the global routes already. Nothing after it repaired slews, so the net left global route over
the limit. Commit 7b44685 repairs slews once more at the end of global route, after the setup and hold repair.

Second and third starts
-----------------------

Two more clean clones were started with ``make signoff`` at ``THREADS=8`` once global route repaired slews again:

============= =========== =================================================================== ===================
Start (UTC)   Commit      What happened                                                        End
============= =========== =================================================================== ===================
15:30         7b44685     global route's second slew repair, placed after the delay cells,     stopped in grt
                          stopped on ``[ERROR EST-0104] inconsistent parasitics state``
16:01:19      a3f5411     the repair moved to just after timing repair: 3 nets, 6 buffers.      stopped at
                          One pin came out of the route at 322.5 ps; the ECO took its           16:53
                          driver's SLVT twin (320.4 ps) and 2 repeaters, then stopped on the
                          same DRT-1231 pin, and
                          the same session's next route kept 7 violations from iteration 2 on
============= =========== =================================================================== ===================

Before the third start, the grt stage of the second start's clone was run again with the moved repair, and passed.
The third start was a new clone of a3f5411. Its logs show the stale violations of the same session once more::

   [ERROR DRT-1231] Pin u_record_fifo\/g_prefetch\[0\].data_reg\[22\]/SE does not have access point
   ECO route: DRT-1231 on net4615, its wires are taken up
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 7.

Why the router kept its violations
----------------------------------

A stopped ``detailed_route`` leaves the router's state in the session half-built. Every attempt above went on in
the session where DRT-1231 had stopped the first pass, and the next pass began with violations already counted::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 18 violations.

This was the whole new route: every signal wire had been taken up and track assignment had laid them all again, so
those 18 could only be what the stopped pass had left in the router. Its 64 iterations then took no time on them
(``elapsed time = 00:00:00`` from the 58th on), and the same 18 were reported at the end.

A plain session in place of the ECO's continuation settles it. On this build's routed partition, with the wires of
place4432's two nets taken up and those of net4615 too (the net of the pin that DRT-1231 named), one
``detailed_route`` in a fresh session met no DRT-1231 and converged::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage now runs each route attempt in a session of its own (``flow/eco_route.tcl``) on the edited database,
after taking up the wires of every net that the attempts before it named: the nets of pins without an access point,
and the signal nets of any violation left. Run on this build's routed partition with the ECO's edits of commit
003603f (the SLVT twin for place4432, then 28 repeaters), attempt 1 stopped on the same pin and attempt 2 routed
clean in 7 minutes::

   ECO route: DRT-1231 on net4615
   ECO route: attempt 1 leaves 1 nets to route again
   ECO route: attempt 2 takes up the wires of 1 nets
   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 0 violations after attempt 2

No slew was left over the limit on the routed parasitics. The flow's own reports read hold +8.4 ps at FF and
setup -0.9 ps at SS, the latter from the scan_en port through a new repeater to
u_read_delay/g_slot[51].payload_reg[7]/SE: the flow's constraints leave scan_en free and time it at 1 GHz, and
sign-off's modes hold it constant in func and shift it at 100 MHz. That database was not signed off.

The top takes the same path. The new stage on the routed top of ``top_leaf_1.rst`` (the database that
``top_leaf_2.rst`` took through the ECO again) placed the same 665 delay cells, routed clean in attempt 1 (126, 4, 2
and 0 violations) and read hold +4.4 ps and setup +26.8 ps in the flow's terms. That database was not signed off
either.

Earlier stages of this build
----------------------------

The partition's stages up to the route were built once, at 10:53 to 11:30, with the port budgets read on parasitics
(commit e7c5e14). Global route and the route were clean::

   route of build/dbc_part      [INFO DRT-0199]   Number of violations = 0.

Its ECO found no hold endpoint under the 5 ps margin, where the trial partition's had found some, and one slew
violation at SS on the routed parasitics.

Open
----

- Why u_record_fifo/g_prefetch[0].data_reg[22]/SE has no access point in a session after the route stage. The ECO
  now routes past it in a fresh session, at the cost of one stopped attempt (about 5 minutes on the partition).
