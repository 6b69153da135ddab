Third placement of the partition
================================

The RTL took the fix for the last two failing groups: the record FIFO and the violation log now follow
``mbist_en`` one cycle late through a register of their own, so the pin no longer reaches the 32-bit drop and
missed counters. ``DELAY_DEPTH`` is 20. The flow now also buffers every port before repair, which sign-off asks
for at each port that switches (``make place-part``).

Results
-------

========================= ===================== =====================
Figure                    Second run            Third run
========================= ===================== =====================
Synthesized cells         35,412                35,426
Placed instances          37,127                37,743
Utilization               53.4%                 53.8%
SLVT share of cells       4.1%                  3.8%
func setup WNS, TNS       -192.5 ps, -10,532 ps +6.1 ps, 0
mbist setup WNS           +5.1 ps               +6.1 ps
shift, capture setup WNS  +4,709.5 ps           +4,916.8 ps
Hold WNS (ideal clocks)   -7.5 ps               +17.0 ps
========================= ===================== =====================

Every mode now meets setup after placement, which clears the milestone of -50 ps with 56 ps to spare. The worst
path lies inside the tracker, from ``u_burst_track/a_p_reg[1]`` to ``u_burst_track/fill_reg[2]``, at +6.1 ps.
The placed instances (37,743, of which 633 are port buffers) stay 45% over the planned 26,000.

``dbc_part_place.png`` now shows this database. The units sit as in the second run.

Not checked
-----------

No global route was run on this database. Hold, skew and insertion wait for the clock tree, and the margin of
6 ps will shrink once the clock has a real latency and skew.
