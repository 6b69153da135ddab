Fifth route of the top: AXI output enable, slew and late-leaf repair in the ECO stage
=====================================================================================

The top was rebuilt from synthesis on the views of partition route 5 (``part_route_5.rst``), after an RTL change
in ``dbc_clock_reset`` and ``dbc_axi_slave``, and signed off whole (``signoff run signoff/dbc_top.toml``). The
partition was not rebuilt. Its ECO script (``flow/eco.tcl``) changed in this run, but every new step acts only at
the top or on slews over the limit, and the partition's sign-off passes its slews, so its route-5 database stands.
The partition's stages were kept out of make's rebuild by hand (``make -o build/dbc_part/eco.odb``). A clean
rebuild of the partition with this script has not been run.

Causes found on top route 4
---------------------------

- Power-up reset (``reset_sim_final``): the AXI registers take their reset only on an ``axi_clk`` edge. The reset
  synchronizers and the joint-reset shift register have no reset of their own, so at power-up the divider can be
  held from the first clk edge, and the AXI registers then keep their power-up state until the first edge after
  the restart. With both resets held from power-up no synchronous logic can give the divider a known edge in a
  four-state simulation, because every register input is constant, so the remedy cannot be in the divider.
- Electrical: two long nets that repair at global route had passed with its 20% margin came out far over after
  detailed routing (a scan input 464 um from its chain head behind one repeater, 695 ps; a partition output 245 um
  from its load with no buffer, 383 ps). The ECO stage repaired hold only.
- Top register window: the top's leaves were balanced to the partitions' mean on placement estimates, so the routed
  top registers reached 39.1 ps (SS) and 41.7 ps (FF) ahead of it.

Changes
-------

- RTL (``dbc_clock_reset``, ``dbc_axi_slave``, ``dbc_top``): the AXI ready, valid and response outputs pass an AND
  gate with ``axi_outputs_enable``, a clk register that the joint reset clears directly and that loads
  ``~axi_reset`` on the clk edges where ``axi_clk`` rises. In every other case it changes on the same edge as the AXI
  registers behind the gate, so the outputs do not change.
- ``constraints/dbc_top/axi.sdc``: a two-cycle setup multicycle from that register to the AXI outputs, counted in
  the launching clock, with hold kept on its own edge. The proof stands in the file. Timed at global route, the
  relation is 2 ns for setup and 0 for hold, as intended.
- ``flow/eco.tcl``, on the routed parasitics:

  - a leaf balance by threshold voltage, as the tree stage does it, for top leaves ahead of the partitions' mean,
    with a setup guard of 30 ps on the registers below each cell;
  - late leaves: registers more than 30 ps after the partitions' mean whose driver stands over 60 um away take a
    chain of delay stages from the lowest cell above them that is early enough;
  - slews over the limit less ``ECO_SLEW_MARGIN`` (10% at the top, 0 in the partition): repeaters every 150 um on
    the line from the driver, or a stronger driver where the net is under 60 um;
  - all edits are legalized with the other cells locked and routed incrementally with the hold cells.

Flow
----

Synthesis gave 19,790 cells. Detailed route: 0 violations. The first ECO (without the late-leaf step)::

   trunk balance round 1: partition clk pins 199.0 to 221.9 ps at SS (target 221.9 ps)
   trunk balance round 3: partition clk pins 218.3 to 223.9 ps at SS (target 221.9 ps)
   leaf balance round 1: 5704 top registers on clk 431.7 to 515.7 ps, mean 452.3 ps, at SS (target 458.3 ps)
   leaf balance round 1: 15 cells one threshold voltage slower, 0 left for setup
   leaf balance round 2: 5704 top registers on clk 431.9 to 515.7 ps, mean 453.2 ps, at SS (target 458.3 ps)
   ECO slew: 5 repeaters, 2 stronger drivers
   ECO route: 0 violations after attempt 1
   ECO hold: 10 delay cells

Its sign-off (``SIGNOFF FAIL``, 28 passed) found the electrical check clean, so the pending row failed as empty,
and a new miss in clocks::

   fail slew/func/TT: 116.69 ps (at most 60), u_sc_counters/g_counter[14].count_q_reg[12]/CLK; 4 of 5926 pins over

The same three registers set the top's latest clock arrival flat (515.7 ps, 55.2 ps after the partitions' mean at
SS). Counter 14's registers spread along the spine up to 140 um from their clock gate (the layout picture shows the
counters' cells strewn east of their cluster), and repair at global route drove the farthest from one repeater
(wire5995) 136 um away. The late-leaf step was added, and the second ECO moved them::

   late leaf: 3 registers on wire5995 take 2 stages from clkbuf_0_u_sc_counters\/g_counter\[14\].count_clk (397.3 ps)
   ECO route: 0 violations after attempt 1

A first version of the leaf balance read every register, the TAP's too, and the partition's ECO session took its
macros for partitions and stopped (STA-2200); both were fixed before the runs above.

Sign-off
--------

The first whole run, on the first ECO::

   SIGNOFF FAIL dbc_top (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen,
   antenna, faults

- electrical: no pin over the limit, so the pending row failed as empty and was removed.
- clocks: four pins of counter 14 over the clock slew limit (116.7 ps at TT), the late leaf above.
- record: the AXI output enable brought two exceptions and 36 excepted endpoints (22 and 874, recorded as 20 and
  838). The next run recorded them.

The second whole run, on the second ECO, with ``--record`` (runs/signoff.csv)::

   SIGNOFF FAIL dbc_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record
   fail slew/func/TT: 61.995 ps (at most 60), u_sc_counters/g_counter[30].count_q_reg[14]/CLK; 1 of 5926 pins over

One pin of counter 30 is 2.0 ps over the clock slew limit. Its register stood 29.8 ps after the target at SS, just
inside the late-leaf step's 30 ps, so the step left it. Every other check passes, electrical, crossings,
exceptions, IR, DRC, LVS and levels among them.

=================================== ======================= ======================= ===============================
Figure                              Top route 4             Top route 5             Limit or note
=================================== ======================= ======================= ===============================
setup slack, worst (SS)             +26.1 ps                +39.2 ps                0
hold slack, worst (FF)              +7.6 ps                 +8.2 ps                 0
slew pins over 320 ps               6, up to 695 ps         0                       0
clock pin slew at TT                34.5 ps                 62.0 ps, 1 pin over     60 ps
static IR drop                      1.688%                  1.687%                  1.9%
top clock latency, skew             424.0, 278.7 ps         421.3, 279.3 ps         dividers included
port skew                                                   55.5 ps
power                               351.5 mW                351.1 mW                with the eight partitions
cell area                           5,239.8 um2             5,204.3 um2
mutants, control                    27 of 30, 19 of 20      27 of 30, 19 of 20      85%, 70%
coverage, lines and branches        97.8%, 94.2%            97.8%, 94.3%            90%
=================================== ======================= ======================= ===============================

The mutant draw did not change with the RTL: the same four survivors remain (top 7, 10, 22 and 99).

Third ECO and sign-off
----------------------

With the late-leaf threshold at 20 ps (the committed script), the third ECO moved counter 30's register too::

   late leaf: 1 registers on clkleaf_twin_19 take 2 stages from clkbuf_0_u_sc_counters\/g_counter\[30\].count_clk (391.3 ps)
   late leaf: 3 registers on wire5995 take 2 stages from clkbuf_0_u_sc_counters\/g_counter\[14\].count_clk (397.3 ps)
   ECO route: 0 violations after attempt 1

Its first whole run (``--record``) failed on clocks alone, and only because the pending row ``dbc_top:clocks`` had
nothing under it: the clock pin slew is now 44.9 ps at TT. With the row removed, a second whole run (``--out
build/signoff/dbc_top_pass``) gave::

   SIGNOFF PASS dbc_top: 31 passed; not applicable: frozen, antenna, faults

Setup +39.2 ps (SS), hold +8.1 ps (FF), IR 1.687%, power 351.1 mW, clock latency 421.3 ps, port skew 55.5 ps.
Flat timing on these netlists passes all eight sessions: insertion 479.1 ps (SS) and 329.3 ps (FF), partition
registers 40.2 and 40.6 ps, top registers within 28.6 and 26.1 ps of the partitions' mean, skew through the
hierarchy 47.1 and 45.9 ps, func setup +11.5 ps (SS), hold +8.1 ps (FF). Shift simulation passes through 36 of 36
chains, and the cut probe fails chain 1 alone. The figures in the README come from this ECO.

Own checks on the final netlists
--------------------------------

All on the netlists and SPEF of the second sign-off.

- Flat timing, every mode at SS and FF (``make flat-timing``): all eight sessions pass. Func setup +11.5 ps at SS,
  hold +8.2 ps at FF.

  ============================================ ============= ============= ============= =============
  Figure                                       Route 4 SS    Route 5 SS    Route 5 FF    Limit
  ============================================ ============= ============= ============= =============
  clk insertion                                472.5 ps      488.3 ps      334.5 ps      595 ps
  partition register skew                      37.8 ps       40.2 ps       40.6 ps       50 ps
  top registers against the partitions' mean   39.1 ps       28.6 ps       26.1 ps       40 ps
  axi_clk registers against that mean          7.5 ps        26.1 ps       23.6 ps       40 ps
  skew through the hierarchy                   56.9 ps       56.3 ps       51.0 ps       100 ps
  ============================================ ============= ============= ============= =============

  On the first ECO the top's registers reached 515.7 ps at SS (55.2 ps after the partitions' mean, 49.3 ps at FF)
  and flat timing failed on that window alone.
- ``make reset-sim-final``: all six cases pass, the top's power-up case among them (``final_netlist_tests.rst``).
- ``make shift-sim shift-sim-cut``: 36 of 36 chains shift, and the cut probe fails chain 1 alone.
- ``make mbist-sim``: all 24 macros pass, and the two planted faults fail bits 17 and 7 alone.
- ``make check-floorplan-top check-floorplan-faults check-vt reset-sim-broken``: pass (SLVT 9.4% of the top's
  19,782 cells).

Open
----

- The partition's stages were not rebuilt with this ECO script, and no ``make signoff`` from a clean checkout has
  run on these scripts.
- The counters' registers spread along the spine far from their clock gates. Placement that keeps each counter
  near its gate would remove the long leaves at their cause, and was not tried.
- The scan input after each clock generator register still carries about 250 ps of hold buffers.
