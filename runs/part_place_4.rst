Partition placement after the repairs of release 1.3
====================================================

The five repairs of release 1.3 grew the partition's tracker and record assembly: a signature for each of the 16
tracker places, four evaluation slots in place of two, a per-cycle history of local time and a four-bit
``evt_drop``. The first placement of the repaired RTL (commit 4a00b98, ``make place-part``) missed setup by 27.9 ps,
where the RTL of release 1.2 had placed at +6.4 ps on the same machine and flow (clean clone of 3fbbe7e).

Failing paths
-------------

The worst endpoints of 4a00b98 at SS, func mode, ideal clocks:

::

   u_burst_track/eval_reg[0] -> u_burst_track/eval_reg[4]                      -27.9 ps
   u_viol_log/mbist_hold_reg -> u_record_fifo/drop_count_reg[31]               -22.0 ps
   u_burst_track/eval_reg[1] -> u_burst_track/g_slot[2].p_time_reg[9]          -21.1 ps
   u_fe_capture/cap_time_reg[6] -> u_burst_track/u_record/era_time_reg[27]     -20.8 ps
   u_burst_track/head_reg[3] -> u_burst_track/u_record/stamp_q_reg[31]         -18.5 ps

The four slots were indexed as eval plus the slot number, so the count of commands resolved in a cycle went through
an add on eval, then a queue read, then the window compare of the next entry. The record's time went from the
queue's head through a 16-to-1 read, the distance back to its cycle and a 32-bit add. DROPS added the cycle's drop
sum, itself behind the MBIST hold, in one 32-bit carry chain. The running count of the time history shared one
incrementer with the local time behind the saturation compare.

Fixes
-----

- The tracker keeps a one-hot lead slot and a register per slot for the queue entry that it takes next, so no add
  on eval stands before the queue read. Record fields are registered one cycle ahead of the head, reading the head
  and the entry behind it and taking this cycle's result directly. P is kept one-hot in each slot and the deviation
  comes from the one-hot start.
- The running count of the time history restarts from a constant at the first saturated cycle, and keeps its high
  part plus one in a register of its own, so only a 7-bit add follows the record's time. An earlier form that
  selected between the high part and its increment in logic was folded back by synthesis into one carry chain.
- DROPS adds the registered ``evt_drop``, so a drop shows in DROPS one cycle after it shows on ``evt_drop``. The
  interface gives no cycle for DROPS, and no read clears it.

Each form passed the partition bench (12 of 12 runs). The tracker was also compared with the earlier tracker in
random traffic over three seeds, and the record assembly with the earlier one in three random runs of 300,000
cycles with restarts, with no difference.

Results
-------

========================= ===================== ===================== =====================
Figure                    3fbbe7e (1.2 RTL)     4a00b98 (repaired)    6e2d440 (release run)
========================= ===================== ===================== =====================
Synthesized cell area     6,131 um2             6,715 um2             6,846 um2
Placed instances          37,430                42,078                41,697
Placed cell area          6,038 um2             6,887 um2             6,812 um2
Utilization               53.8%                 55.3%                 53.7%
SLVT share of cells       3.7%                  5.5%                  4.2%
func setup WNS, TNS       +6.4 ps, 0            -27.9 ps, -817 ps     +8.7 ps, 0
Hold WNS (ideal clocks)   +17.0 ps              +17.1 ps              +17.1 ps
========================= ===================== ===================== =====================

The 6e2d440 figures are read from the release run's placed database with the flow's timing script. The floorplan
sizes the core from the synthesized area, so the partition's outline grows with the cells and the utilization stays
near 54%. The worst path of 6e2d440 is still in the tracker, from ``u_burst_track/lead_reg[1]`` to
``u_burst_track/g_slot[1].p_hot_reg[1]`` at +8.7 ps, followed by the slot E registers into the offset register at
+9.8 ps.

A further form, which registered the next load entry and kept B_end and S_prev + 16 ready in registers, placed at
-15.3 ps with 3% more tracker area and was not taken.

Not checked
-----------

The placement slack of the same RTL moved by tens of picoseconds between runs whenever synthesis restructured
another unit, so the figures above are single runs. The routed slack comes from the release run.
