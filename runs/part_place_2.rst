Second placement of the partition
=================================

The RTL changed after the first run: ``trig_stop`` is registered at the partition input, ``rec_valid`` leaves its
register directly, the tracker holds a 16-entry command queue and ``DELAY_DEPTH`` is 20. The flow was unchanged
(``make place-part``).

Results
-------

========================= ===================== =====================
Figure                    First run             Second run
========================= ===================== =====================
DELAY_DEPTH               24                    20
Synthesized cells         33,556                35,412
Outline (um)              117.72 x 108.00       119.45 x 109.08
Placed instances          34,924                37,127
Utilization               53.4%                 53.4%
SLVT share of cells       3.5%                  4.1%
func setup WNS, TNS       -168.6 ps, -5,131 ps  -192.5 ps, -10,532 ps
mbist setup WNS           +6.2 ps               +5.1 ps
shift, capture setup WNS  +843.9 ps             +4,709.5 ps
Hold WNS (ideal clocks)   -7.6 ps               -7.5 ps
========================= ===================== =====================

The two first-run paths are gone. The 64 endpoints that fail now share one cause: the ``mbist_en`` port, with its
400 ps budget, enables two 32-bit saturating counters in the same cycle.

============ ======== ======= ============================================================
Slack (ps)   Bits     Cells   Path
============ ======== ======= ============================================================
-192.5       32       25      ``mbist_en`` to ``u_record_fifo/drop_count_reg[*]``
-149.8       32       24      ``mbist_en`` to ``u_viol_log/missed_count_reg[*]``
============ ======== ======= ============================================================

ABC maps both increments with saturation as OR chains, because it sees every input arrive at time zero, and
repair after placement cannot restructure them. The counters need ``mbist_en`` (or their increment) from a register
inside the partition. In mbist mode both paths are constant and the mode passes.

Picture
-------

``dbc_part_place.png`` is drawn by ``make picture-part`` from the placed database (the third run's, whose units
sit the same way). Macros are dark grey, and cells that
synthesis named without hierarchy are light grey. The units are coloured as follows:

================== ========== ================== ==========
Unit               Colour     Unit               Colour
================== ========== ================== ==========
u_fe_capture       pink       u_burst_track      purple
u_cmd_decode       brown      u_record_fifo      green
u_read_delay       olive      u_viol_log         red
u_write_delay      dark red   u_turn_check       navy
u_part_regs        grey
================== ========== ================== ==========

The front-end registers lie along the south edge, the delay lines fill the south-west, the tracker and its CRC the
east half, the turnaround checker sits beside the violation log on the west edge, and the record FIFO logic runs
along the west face of the FIFO column.

Not checked
-----------

No global route was run on this database. Hold, skew and insertion wait for the clock tree.
