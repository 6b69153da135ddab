Interface of Hazel-DBC
======================

Hazel-DBC watches eight DDR5 subchannels, matches every data burst to the column command that caused it, signs the
burst with a CRC-32 and streams one 128-bit record per burst to a 512-bit trace port. This page gives what is seen at
the ports and registers of the partition (``dbc_part``) and the top (``dbc_top``). It is written so that a testbench can
be built from it alone. Every clock edge below is a rising edge of ``clk`` unless another clock is named.

The page describes release 1.6.

Conventions
-----------

- A cycle is one period of ``clk`` (1.0 ns in the functional mode). "Cycle c at the pin" means the value sampled at
  the pin by the rising edge that ends cycle c.
- A unit interval (UI) is one eighth of a cycle. DDR5-8000 has a 4 GHz CK, so one cycle holds four CK and eight UI.
- Bus bit fields are written high to low. Register offsets are byte addresses of 32-bit words. Bits outside a
  register's fields read as zero and ignore writes.
- All resets are active low. Unless stated otherwise, a register resets to zero.

Partition ports
---------------

Every partition port is synchronous to ``clk``.

================== ===== ===== ==============================================================================
Port               Dir   Width Function
================== ===== ===== ==============================================================================
``clk``            in    1     Core clock
``rst_n``          in    1     Synchronous reset from the top, registered there
``fe_valid``       in    1     The front end delivers a captured cycle. When low, the cycle is taken as one
                               with no strobe driven and no chip select low. A burst that spans it is signed
                               over its DQ as driven
``fe_dq``          in    320   Eight UI of 40 DQ bits. UI u is ``fe_dq[40u+39:40u]``, u = 0 is the earliest
``fe_dqs``         in    16    Strobe flags, two per UI: ``fe_dqs[2u]`` is *driven* (the strobe is not
                               tri-stated in UI u) and ``fe_dqs[2u+1]`` is *edge* (a data edge in UI u)
``fe_ca``          in    56    Four CK slots of the 14-bit CA bus. Slot s is ``fe_ca[14s+13:14s]``, s = 0 is
                               the earliest
``fe_cs_n``        in    8     Chip selects. ``fe_cs_n[2s+r]`` is the chip select of rank r in slot s
``rec_valid``      out   1     A record is offered on ``rec_data``
``rec_ready``      in    1     The top accepts the record. A transfer takes place in a cycle in which
                               both are high
``rec_data``       out   128   Record, see `Record format`_
``cfg_req``        in    1     Configuration request, high for exactly one cycle
``cfg_we``         in    1     The request is a write
``cfg_addr``       in    12    Byte address inside the partition; bits 1:0 are ignored
``cfg_wdata``      in    32    Write data
``cfg_ack``        out   1     Acknowledge, high for exactly one cycle
``cfg_rdata``      out   32    Read data, valid in the ``cfg_ack`` cycle, zero for writes
``cfg_ready``      out   1     The partition accepts configuration requests
``evt_cmd``        out   3     Commands decoded in the cycle (0 to 4). A command is counted three cycles after
                               the cycle that holds its first slot
``evt_burst``      out   2     Records made in the cycle. The tracker lets out one record a cycle, so bit 1
                               is tied low
``evt_viol``       out   2     Offending column commands found in the cycle (0 to 2). An offending command is
                               counted within ten cycles of the cycle that holds its first slot
``evt_drop``       out   4     Records dropped in the cycle (0 to 11), see `Record FIFO`_
``evt_err``        out   1     A record with status MISSING or ORPHAN was made in the cycle
``trig_stop``      in    1     Cross-trigger stop: while high, the violation log is frozen
``ts_sync``        in    1     Timestamp restart, see `Local time`_
``mbist_en``       in    1     MBIST owns the macros, see `MBIST`_
``mbist_clear``    in    1     Clears the three sticky fail bits
``mbist_we``       in    1     MBIST write of ``{64{mbist_data}}`` at ``mbist_addr``
``mbist_re``       in    1     MBIST read at ``mbist_addr``, compared with ``{64{mbist_data}}``
``mbist_addr``     in    7     MBIST word address
``mbist_data``     in    1     Write data or expected read data, replicated over the word
``mbist_fail``     out   3     Sticky fail bits: 0 record FIFO low half, 1 record FIFO high half, 2 violation log
``scan_en``        in    1     Scan shift enable
``test_mode``      in    1     Test mode
``scan_in``        in    4     Scan chain inputs
``scan_out``       out   4     Scan chain outputs, low unless ``test_mode`` is high
================== ===== ===== ==============================================================================

Partition reset
^^^^^^^^^^^^^^^

``rst_n`` is registered once more inside the partition. While that registered reset is asserted, every register of the
partition is cleared or set to its reset value, ``rec_valid``, ``cfg_ack``, ``cfg_ready``, every ``evt_*`` output and
``mbist_fail`` are low, and requests are not accepted. ``cfg_ready`` rises in the second cycle after the first cycle in
which ``rst_n`` is high at the pin. A request at the pin in any cycle from the first in which ``rst_n`` is low to the
first in which it is high again is dropped without an acknowledge. A request in the cycle after that is taken, one
cycle before ``cfg_ready`` rises. An acknowledge can still come in the first cycle in which ``rst_n`` is low at the
pin. A request not acknowledged by then never is. Data at the fe pins is taken from the cycle after the first one in
which ``rst_n`` is high. The record FIFO and the violation log are empty after reset. The macros keep their contents,
but nothing reads them before it has been written again.

Local time
^^^^^^^^^^

Each partition keeps a local time T, counted in cycles of its fe pins. The data present at the fe pins in cycle c is
stamped with T(c), and T(c+1) = 0 if ``rst_n`` is low or ``ts_sync`` is high at the pin in cycle c, else T(c) + 1
(modulo 2^29). The UI time of UI u of cycle c is 8 T(c) + u, and record timestamps are UI times modulo 2^32.

Command decoding
----------------

A command starts in slot s when the chip select of rank r is low there; if both ranks' chip selects are low, the
command is taken for rank 0. Let ``op`` be ``CA[4:0]`` of that slot. A two-cycle command takes the following slot as
its second half, whatever the chip selects there, including slot 0 of the next cycle. The CK index of a command is
4 T + s of its first slot, and its UI time is twice that.

================ ========================= ======= ============================================================
Command          ``op`` (CA4 to CA0)       Slots   Fields
================ ========================= ======= ============================================================
ACT              ``xxx00``                 2       none used
WR               ``01101``                 2       first slot: BA = CA[7:6], BG = CA[10:8]; second slot:
                                                   column C = CA[10:0]
RD               ``11101``                 2       as WR
MRW              ``00101``                 2       first slot: MRA = CA[12:5]; second slot: OP = CA[7:0]
MRR              ``10101``                 2       none used
other two-slot   ``xx001``                 2       none used
PRE              ``01011``                 1       none used
REF              ``00111``                 1       none used
NOP              ``11111``                 1       none used
other one-slot   any other with CA0 = 1    1       none used
reserved         ``xxx10``                 1       none used
================ ========================= ======= ============================================================

``evt_cmd`` counts the commands whose first slot lies in the cycle, NOP included. Column commands are RD and WR.
A two-slot command takes its second half even from a cycle with ``fe_valid`` low.

Mode-register snooping, when CTRL.snoop is set:

- MRW with MRA = 0 sets LATENCY.rl = 22 + 2 OP[6:2] and LATENCY.wl = 20 + 2 OP[6:2] (CK), each clamped on its own
  to the supported range (`Delay lines`_). The new values apply to column commands whose first slot comes after
  the second slot of the MRW.
- MRW with MRA = 2 sets write leveling of the addressed rank to OP[1]. The rank leaves write leveling at the first
  slot of an MRW that clears OP[1] while it is set.

Delay lines
-----------

Each RD is delayed by the read latency RL and each WR by the write latency WL, both in CK and both taken from the
LATENCY register as it stands when the command is decoded. The expected data start of a column command at CK index k
is E = 2 (k + L) in UI. A restart of local time does not move a command that is already in a delay line: its data is
expected the same number of cycles after its command as before, and E is counted in the new time. A record's time is
always the UI time of the cycle that holds that UI, however many restarts come between that cycle and the record, so
a MISSING record whose P, or a matched record whose S, falls before a restart carries the count of its own cycle.

Supported latencies run from 40 CK to 4 DELAY_DEPTH - 8 CK, which is 72 CK at the DELAY_DEPTH of 20 that the
partition is built with. A write to LATENCY, or a snooped MRW, outside that range stores the nearest supported value.

Burst tracking
--------------

The tracker keeps a signed offset O, in UI, between expected and seen data starts. O is zero after reset and
saturates at -16 and +15. The window half-width W (TRACK.window, 0 to 7 UI) and the short-gap limit G (TRACK.gap,
0 to 7 UI) are programmed. Column commands are taken in order of E, reads before writes at equal E. A burst is 16 UI
long and its data is the DQ of those 16 UI, whatever the strobe flags say.

A **preamble start** at UI t is a UI with *edge* set whose two preceding UI have *driven* set and *edge* clear.

The tracker keeps S_prev, the start of the burst of the last command that it matched or chained (cleared when a
command is reported MISSING), and B_end, the UI after the last burst that it captured (matched, chained or orphan).
For each column command, in order, with expected start E and P = E + O:

1. **Collision.** If P < B_end, the command is reported MISSING. The earlier burst is kept.
2. **Chained.** Otherwise, if S_prev is set and 0 <= P - (S_prev + 16) < G, the burst starts at S = P without a
   preamble search. This covers gapless trains (a distance of exactly zero) and gaps too short to hold a postamble
   and a preamble. The command is matched with status OK if UI S has *edge* set. Otherwise it is reported MISSING.
   Note that a burst that starts early inside a short gap also has *edge* set at S, so it is taken at P with a
   shifted signature. No preamble marks its real start, and the tracker does not look for one.
3. **Search.** Otherwise the tracker searches the UI from max(P - W, B_end) to P + W for the first preamble start S.
   If one is found, the command is matched, its deviation is D = S - P, its status is OK for D = 0, EARLY for D < 0
   and LATE for D > 0, and O becomes S - E (saturated). The next command uses the new O. If none is found, the
   command is reported MISSING with O unchanged.

A matched command gives a record whose timestamp is S. A MISSING one gives a record whose timestamp is P and whose
signature is zero. A command is *waiting* from the UI time of its first slot (inclusive) until it is resolved: at S
when matched, at P + W after a failed search, and at P for a failed chain or a collision.

W and G are read when a command comes up for resolution, so change TRACK only while no column command is waiting.
The tracker takes each column command from its delay line 4 cycles before the cycle that holds E, and holds it until
its record has been made, 16 commands at most. That covers one column command per cycle sustained (full bus use needs
one per two cycles). A command that comes up when all 16 places are taken gives no record and is counted as a dropped
record, and so does an orphan burst (see below) whose preamble start is found while they are taken. Such a burst is not
captured and leaves B_end unchanged.

**Orphans.** When CTRL.orphan is set, a preamble start at UI t with t >= B_end, while no column command is waiting,
begins an orphan burst of 16 UI at t. It gives a record with status ORPHAN and command fields zero, and sets B_end.
Orphans are therefore found only while the bus is otherwise idle. A burst that arrives while a command is waiting and
that no command matches gives no record.

If two commands of one direction get the same E (possible only after a latency change), the later one replaces the
earlier, which gives no record, is counted as a dropped record and stops waiting at once. Records of column commands
are made in the order of E. An orphan's record takes its place among them by its start, since no command waits then.
Records that become ready in one cycle leave one per cycle in that order. At most one record is made for each
column command and one for each orphan burst. Consecutive windows never overlap when column commands are at least
16 UI apart (W is at most 7).

Burst signature
^^^^^^^^^^^^^^^

The signature is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and a final XOR of
0xFFFFFFFF (the CRC-32/BZIP2 parameters; the check value of the ASCII string "123456789" is 0xFC891918). It is taken
over the 80 bytes of the burst vector {UI0, UI1, ..., UI15} (640 bits, UI0 in the high bits), most significant byte
first, so byte 0 is bits 39:32 of UI0.

Record format
-------------

============ ======= =================================================================================
Bits         Field   Meaning
============ ======= =================================================================================
31:0         crc     Burst signature; zero for MISSING
63:32        time    UI time of the burst start (S, or E + O for MISSING)
64           dir     0 read, 1 write; 0 for ORPHAN
65           rank    Rank of the command
68:66        bg      Bank group
70:69        ba      Bank
81:71        col     Column address C
84:82        status  0 OK, 1 EARLY, 2 LATE, 3 MISSING, 4 ORPHAN
89:85        dev     Deviation D, signed, in UI (zero unless EARLY or LATE)
95:90        offset  O after this record, signed, in UI
103:96       drops   Records dropped since the previous record entered the FIFO, saturating at 255
108:104      viol    Turnaround checks that the command failed, as in the violation log entry
126:109      zero    Zero
127          row     Zero at the partition; at the trace port, 0 for u_part0 to 3 and 1 for u_part4 to 7
============ ======= =================================================================================

Record FIFO
^^^^^^^^^^^

Records enter a FIFO of 128 entries and leave on ``rec_*`` in order. When the FIFO is empty, a record reaches
``rec_data`` at most 7 cycles after the cycle that holds UI time + 15 of the record at the fe pins, which for a burst is
its last UI. A MISSING record that is resolved in the same cycle as another record follows it one cycle later.

A record that finds the FIFO full is dropped and counted in DROPS, in ``evt_drop`` and in the drops field of the next
record that enters. Commands and orphan bursts that the tracker cannot hold, and commands replaced in a delay line, are
counted the same way. ``evt_drop`` gives the exact number dropped in the cycle, at most 11: eight commands that come up while all 16
places of the tracker are taken, two commands replaced in the delay lines and one record. While CTRL.capture is
clear, new records are discarded without being counted as dropped, and records already in the FIFO still leave.
``rec_valid`` is low during reset and in every cycle after one in which ``mbist_en`` is high at the pin, so a
record offered in the first cycle of ``mbist_en`` can still be transferred. A partition that always sees
``rec_ready`` high never drops a record at one burst every two cycles. Nothing in the partition waits for
``rec_ready`` other than the FIFO read side.

Turnaround checks
-----------------

Distances are counted in CK elapsed between the first slots of column commands, so a restart of local time does not
change them. A check compares the distance from an earlier command with a programmed limit in TURN_RW or TURN_ODT; an
earlier access more than 255 CK back never fails a check. Two column commands in one cycle are checked in slot order,
so the second sees the first.

======= ===== ==================================================================================================
Check   Bit   Fails when
======= ===== ==================================================================================================
r2r     0     the previous column command went to the other rank and is less than tR2R CK back
rtw     1     the command is WR and a RD to any rank is less than tRTW CK back
wtr     2     the command is RD and a WR to the same rank and bank group is less than tWTR_L CK back, or a WR to
                the same rank and another bank group is less than tWTR_S CK back
odt     3     the previous column command went to the other rank and the gap between the end of its expected
                burst and the start of this one's is less than tODT UI (negative gaps count as less). The gap
                is E - (E_prev + 16) UI, so back-to-back bursts have gap 0
wlvl    4     the rank is in write leveling, or left it less than tWLEXIT CK back
======= ===== ==================================================================================================

A command that fails one or more checks is an **offending command**. It is counted in ``evt_viol`` and gets one
violation log entry with a bit for each failed check. Its record carries the same bits.

Violation log
^^^^^^^^^^^^^

The log holds the 64 most recent offending commands in a circular buffer of 64-bit entries. Entries are written in
command order through a queue of four entries ahead of the macro. The queue writes one entry a cycle into the macro.
An entry that finds the queue full, or that comes while the log is frozen (CTRL.freeze set or ``trig_stop`` high), is
not written and increments VLOG_MISSED.

========= ======== ==========================================================================================
Bits      Field    Meaning
========= ======== ==========================================================================================
31:0      time     Local time T of the cycle that held the command's first slot
32        dir      0 read, 1 write
33        rank     Rank
36:34     bg       Bank group
38:37     ba       Bank
43:39     checks   Failed checks, bits as in the table above
51:44     gap      Distance in CK from the earlier command of the lowest failed check, saturating at 255
                   (for wtr, the nearer failing write; for wlvl, from the MRW that ended leveling, or zero
                   while in write leveling)
63:52     seq      Sequence number of the offending command, counting every offending command from reset
                   (modulo 4096), logged or not. The first offending command after reset has seq 0
========= ======== ==========================================================================================

A read of VLOG_LO[i] returns the low word of entry i and latches the entry's high word, which the next read of
VLOG_HI returns. A read of an entry in the same cycle as the checker writes it returns the old entry, which is zero
while the log has not yet wrapped onto that entry. An entry that has not been written since reset or MBIST reads as
zero, and so does the high word latched from it. VLOG_HI reads zero after reset and after MBIST.

Partition registers
-------------------

Offsets are bytes. Unmapped offsets read as zero and ignore writes. Every request is acknowledged with ``cfg_ack``
between 2 and 6 cycles after its ``cfg_req`` cycle. The requester issues no new request before the acknowledge, and
a request that comes before it anyway is ignored. A request in the cycle of the acknowledge is taken.

=========== ============ ====== ======================================================================== ============
Offset      Name         Access Fields                                                                   Reset
=========== ============ ====== ======================================================================== ============
0x000       ID           RO     0xDBC0_0100                                                              
0x004       CTRL         RW     [0] capture, [1] freeze, [2] snoop, [3] orphan                           0x0000_000D
0x008       STATUS       RO     [7:0] FIFO level, [8] log frozen, [9] ``trig_stop``, [10] ``mbist_en``,
                                [12:11] write leveling of rank 1 and 0 (bit 12 is rank 1)
0x00C       LATENCY      RW     [6:0] rl (CK), [14:8] wl (CK)                                            rl 64, wl 62
0x010       TRACK        RW     [2:0] window W (UI), [10:8] gap G (UI)                                   W 4, G 5
0x014       TURN_RW      RW     [7:0] tR2R, [15:8] tRTW, [23:16] tWTR_L, [31:24] tWTR_S (CK)             0x0C28_1008
0x018       TURN_ODT     RW     [7:0] tODT (UI), [15:8] tWLEXIT (CK)                                     0x0000_2002
0x01C       DROPS        RO     Records dropped since reset, saturating
0x020       VLOG_MISSED  RC     Offending commands not logged since the last read, saturating;
                                cleared by the read
0x024       VLOG_PTR     RO     [5:0] index of the next entry to be written, [6] the log has wrapped
0x028       TIME         RO     Local time T of the request cycle
0x02C       OFFSET       RO     [5:0] tracked offset O, signed
0x800+8i    VLOG_LO[i]   RO     Low word of entry i (i = 0 to 63); latches the high word
0x804+8i    VLOG_HI      RO     High word latched by the last VLOG_LO read, whatever i
=========== ============ ====== ======================================================================== ============

The reset value of TURN_RW gives tR2R 8, tRTW 16, tWTR_L 40 and tWTR_S 12 CK; that of TURN_ODT gives tODT 2 UI and
tWLEXIT 32 CK. A write to CTRL.freeze, and a change of ``trig_stop``, takes effect within 8 cycles of the write's
``cfg_req`` cycle, or of the cycle in which ``trig_stop`` changes at the pin. An offending command whose first slot
is at the fe pins from 8 cycles before to 8 cycles after it may or may not be logged, and every offending command
that is not logged is counted in VLOG_MISSED, so the logged entries plus the missed count always equal the offending
commands. A command that is missed in the cycle in which a VLOG_MISSED read clears the count is not in the value read
and is counted in the next one.

A LATENCY write and a snooped MRW can land in the same cycle. The write then wins, and the MRW's latencies apply
only to the column commands decoded up to that cycle.

MBIST
^^^^^

While ``mbist_en`` is high, the three macros are driven from the ``mbist_*`` inputs, the record FIFO and the
violation log are emptied (both are empty when ``mbist_en`` falls), ``rec_valid`` is low from the second cycle on,
new records and log entries are discarded without being counted as dropped or missed, and reads of the VLOG window
return zero. MBIST also sets VLOG_PTR to zero. Decoding, tracking, the turnaround checks and the ``evt_*`` outputs
keep running. Configuration requests are still acknowledged.

``mbist_we`` writes ``{64{mbist_data}}`` at ``mbist_addr`` into all three macros; ``mbist_re`` reads there and, three
cycles later, compares each macro's word with ``{64{mbist_data}}`` as it was in the read cycle. A mismatch sets that
macro's sticky bit in ``mbist_fail``. The violation log holds 64 words, so accesses and compares with
``mbist_addr[6]`` set are blocked for it. ``mbist_clear`` clears the sticky bits. ``mbist_we`` and ``mbist_re`` are
never high together, and they act from the first cycle in which ``mbist_en`` is high.

Top ports
---------

==================== ===== ====== ===================================================================================
Port                 Dir   Width  Function
==================== ===== ====== ===================================================================================
``clk``              in    1      Core clock
``rst_n``            in    1      Core reset, asynchronous assertion, synchronized inside
``feN_valid``        in    1      Front end of subchannel N (N = 0 to 7). Each ``feN_*`` port is passed straight to
``feN_dq``           in    320    the same fe pin of u_partN, so fe cycles at the top pins are those of the partition
``feN_dqs``          in    16
``feN_ca``           in    56
``feN_cs_n``         in    8
``trace_data``       out   512    Lane k is ``trace_data[128k+127:128k]``
``trace_valid``      out   4      Lane k holds a record
``trace_ready``      in    1      The capture side accepts every lane whose valid is high
``trace_trig_in``    in    2      Trigger inputs from the capture side
``trace_trig_out``   out   2      Trigger outputs to the capture side
``trace_ts_sync``    in    1      A rising edge restarts every partition's local time
``s_axi_awaddr``     in    16     Write address; bits 1:0 are ignored
``s_axi_awvalid``    in    1      Write address valid
``s_axi_awready``    out   1      Write address ready
``s_axi_wdata``      in    32     Write data
``s_axi_wstrb``      in    4      Byte strobes of the write data
``s_axi_wvalid``     in    1      Write data valid
``s_axi_wready``     out   1      Write data ready
``s_axi_bresp``      out   2      Write response: OKAY 0, SLVERR 2, DECERR 3
``s_axi_bvalid``     out   1      Write response valid
``s_axi_bready``     in    1      Write response ready
``s_axi_araddr``     in    16     Read address; bits 1:0 are ignored
``s_axi_arvalid``    in    1      Read address valid
``s_axi_arready``    out   1      Read address ready
``s_axi_rdata``      out   32     Read data
``s_axi_rresp``      out   2      Read response, coded as ``s_axi_bresp``
``s_axi_rvalid``     out   1      Read data valid
``s_axi_rready``     in    1      Read data ready
``s_axi_aresetn``    in    1      AXI reset, asynchronous assertion, synchronized inside
``axi_clk_out``      out   1      AXI clock (``clk`` divided by two), the host's clock. Every s_axi_* signal is timed
                                  against its rising edge. Low while ``test_mode`` is high
``tck``              in    1      TAP clock, asynchronous to ``clk``
``tms``              in    1      TAP mode select
``tdi``              in    1      TAP data in
``tdo``              out   1      TAP data out
``trst_n``           in    1      TAP reset, asynchronous
``scan_en``          in    1      Scan shift enable
``test_mode``        in    1      Test mode
``scan_in``          in    36     Chain inputs. Chains 4p to 4p+3 run through u_partp, chains 32 to 35 through the top
``scan_out``         out   36     Chain outputs, low unless ``test_mode`` is high
==================== ===== ====== ===================================================================================

Clocks and resets at the top
----------------------------

``axi_clk`` is ``clk`` divided by two, and its rising edges fall on rising edges of ``clk``. ``axi_clk_out`` comes
from a second divider register that runs in step with the first, so it rises with ``axi_clk``. The AXI host samples
and drives the s_axi_* signals on rising edges of ``axi_clk_out``. Every s_axi_* output comes from a register on
``axi_clk``. The ready, valid and response outputs also pass an AND gate with an enable register on ``clk`` that is
low while the AXI domain is in reset (below).

``rst_n`` and ``s_axi_aresetn`` are each synchronized on ``clk`` by two registers. The synchronized core reset
drives each partition's ``rst_n`` through one more register. The reset that acts in each domain:

- **Core reset alone** (``rst_n`` low). Partitions, trace merge, counters, cross-trigger logic, timestamp and MBIST
  sequencer are reset. The sequencer keeps the last run's fail bits, which MBIST_STATUS shows only with done.
  ``trace_valid`` is low. The AXI slave ends every outstanding transfer to a core address (see `Top address map`_)
  with SLVERR and holds AWREADY and ARREADY low for core addresses until every partition reports
  ``cfg_ready``; AXI-domain registers keep their contents and are still served.
- **AXI reset alone** (``s_axi_aresetn`` low). The AXI slave and the AXI-domain registers are reset. An acknowledge
  from the core that returns after the reset is dropped and never completes a later transfer. Partitions keep
  running and the trace port keeps draining. ``axi_clk`` keeps running. The drop enable (XTRIG_STOP bit 16) clears
  with the other AXI-domain registers, so drops stop counting as partition errors.
- **Both resets.** Once both synchronized resets have been asserted together for four cycles, the dividers are held,
  ``axi_clk`` high and ``axi_clk_out`` low. When either reset ends, the dividers restart, and the AXI domain stays in
  reset for at least four ``axi_clk`` edges after the restart. From three cycles after both synchronized resets are
  asserted, the output enable holds s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
  s_axi_bresp and s_axi_rresp low, whether or not the AXI registers have seen an ``axi_clk`` edge. At power-up they
  may not have, since the divider can be held from the first ``clk`` edge.
- **TAP reset** (``trst_n`` low, or the Test-Logic-Reset state). The TAP returns to Test-Logic-Reset with IDCODE
  selected and clears MBIST_CTRL. A running MBIST stops at the end of its current March element and reports not done.

A low pulse of one ``clk`` cycle or more on ``s_axi_aresetn`` resets the AXI domain. The AXI registers take their
reset on ``axi_clk`` edges. When ``s_axi_aresetn`` falls at the pin, the reset reaches them at the third rising edge
of ``axi_clk_out`` after the fall at the latest. s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
s_axi_rvalid are low after that edge until the AXI domain leaves reset. The output enable loads on the same ``clk``
edges as the AXI registers, those on which ``axi_clk`` rises; the joint reset clears it on any edge.

While a domain is in reset, no port in front of it accepts a transfer.

Top address map
---------------

The AXI4-Lite slave serves one transfer at a time. When a write (AW and W) and a read (AR) are both waiting in the
same cycle, the write is served first, so a read of the register that the write targets returns the new value. AW and
W are accepted together. While AW and W wait for the core to accept them, no read is served, even of an AXI-domain
register. After an AXI reset, core addresses also wait until the acknowledge of the transfer that the reset cut off
has come back, or until a core reset has ended that transfer. Writes to AXI-domain registers honour ``s_axi_wstrb``.
A write to a core address with a strobe other than 0xF is answered SLVERR and not performed. Unmapped addresses are
answered DECERR, read data zero, whatever the strobes. Writes to read-only registers are answered OKAY and ignored,
and write-only registers read as zero.

AXI-domain registers (served on ``axi_clk``, kept through a core reset):

======== =============== ====== ======================================================================= ===========
Address  Name            Access Fields                                                                  Reset
======== =============== ====== ======================================================================= ===========
0x0000   TOP_ID          RO     0xDBC0_0701 (0xDBC0_0700 in release 1.1)
0x0004   SCRATCH         RW     Free for software
0x0008   CORE_STATUS     RO     [7:0] ``cfg_ready`` of partitions 7 to 0, [8] core reset active
0x0010   XTRIG_OUT0      RW     [9:0] sources of ``trace_trig_out[0]``: bit p is partition p's error,
                                bits 8 and 9 are ``trace_trig_in[0]`` and ``[1]``
0x0014   XTRIG_OUT1      RW     Sources of ``trace_trig_out[1]``, as above
0x0018   XTRIG_STOP      RW     [9:0] sources of the stop latch, as above; [16] drop enable
                                (`Cross-triggers`_)
0x001C   TS_CTRL         RW     [0] ``trace_ts_sync`` enable                                            0x1
======== =============== ====== ======================================================================= ===========

Core registers (served through the configuration bridge on ``clk``):

=================== =============== ====== =================================================================
Address             Name            Access Fields
=================== =============== ====== =================================================================
0x1000+0x10p        CNT_CMD[p]      RO     Commands of subchannel p (sum of ``evt_cmd``)
0x1004+0x10p        CNT_BURST[p]    RO     Records made (sum of ``evt_burst``)
0x1008+0x10p        CNT_VIOL[p]     RO     Offending commands (sum of ``evt_viol``)
0x100C+0x10p        CNT_DROP[p]     RO     Dropped records (sum of ``evt_drop``)
0x1080              CNT_CLEAR       WO     Writing 1 to bit 0 clears every counter
0x1084              TIME            RO     Global time, cycles since the last timestamp restart. A core reset
                                           also restarts TIME
0x1088              XTRIG_STATUS    RC     [9:0] sources seen since the last read, [16] stop latch;
                                           the read clears bits 9:0
0x108C              XTRIG_CTRL      WO     Writing 1 to bit 0 clears the stop latch; bit 1 restarts time
0x8000+0x1000p+off  partition p     as     Partition p's register at offset off (0x000 to 0xFFF)
=================== =============== ====== =================================================================

Every counter counts modulo 2^32. A read of a counter returns its value before the events that land in the same
cycle, and those events are in the next read, so a read never loses an event. A CNT_CLEAR write zeroes every
counter, and the events that land in the cycle in which it takes effect are not counted.

Cross-triggers
^^^^^^^^^^^^^^

The cross-triggers have ten sources: partition p's error as source p and ``trace_trig_in[0]`` and ``[1]`` as sources
8 and 9. Partition p's error is ``evt_err``, a nonzero ``evt_viol`` or, while the drop enable is set, a nonzero
``evt_drop`` of u_partp. The drop enable serves the two trigger outputs, the stop latch and XTRIG_STATUS alike.
A trace that has lost records can then stop capture from the first loss on. With the enable clear, the sources are
those of release 1.1.

A partition error or a ``trace_trig_in`` bit in cycle c at the pins is a source in cycle c+1. Each trigger output is
the registered OR of its enabled sources, so it is high in cycle c+2. The stop latch is set by any enabled source
from cycle c+2 on and drives every partition's ``trig_stop`` until cleared, and XTRIG_STATUS shows the source from
cycle c+2 on. A source that lands in the same cycle as an XTRIG_STATUS read is not in the value read and stays set
for the next read, and one that lands in the same cycle as a clear of the stop latch keeps the latch set. These rules
hold for a drop as for any other source. Note that a drop lands one cycle after it is reported. A drop in the cycle
of an XTRIG_STATUS read is therefore in the next read, and after a drop in the cycle of a clear the latch and
``trig_stop`` are low for one cycle before they are set again.

The drop enable is XTRIG_STOP bit 16. It resets to 0 with the AXI reset, keeps its value through a core reset, and a
write changes it only when ``s_axi_wstrb[2]`` is set. It acts from the cycle after the write is accepted: when
AWVALID, AWREADY, WVALID and WREADY are high at the rising edge of ``axi_clk_out`` that ends cycle a, a drop in cycle
a+1 or later follows the new value and a drop in cycle a or earlier the old one.

A core reset clears the sources, both outputs, the stop latch and the seen bits, as in release 1.1. When ``rst_n`` is
first low at the pin in cycle r, the cross-trigger logic is in reset from cycle r+3. The partitions take the reset
through one register more and hold their ``evt_*`` outputs low from cycle r+4, so a partition can still report a drop
in the first cycle of the core reset. A drop in cycle r+2 or r+3 raises nothing. When ``rst_n`` is high again from
cycle e, the cross-trigger logic leaves reset in cycle e+3 and the partitions in cycle e+4, so they report no drop in
the first cycle after the core reset ends.

A restart of time (a rising edge of ``trace_ts_sync`` while TS_CTRL enables it, or XTRIG_CTRL bit 1) reaches every
partition's ``ts_sync`` in the same cycle. Either restart sets TIME to zero in the cycle in which every partition's T
is zero. A rising edge of ``trace_ts_sync`` at the pin in cycle c (low in c-1, high in c) gives T(c+4) = 0 in every
partition. After a core reset with ``rst_n`` high from cycle e, an edge of ``trace_ts_sync`` counts from cycle e+2 on.

Trace port
----------

Lane k carries the records of u_partk and u_part(k+4), with the ``row`` bit set for the second. Within a lane the two
partitions are served alternately when both have records, so each gets half the lane. A lane transfers a record in a
cycle in which its ``trace_valid`` bit and ``trace_ready`` are high. When ``trace_ready`` is low every lane holds its
record, and the partitions' FIFOs fill. Up to four records that the lane took before ``trace_ready`` rose leave
first. The alternation then resumes. Records of one partition leave in the order the partition made them. Without
contention a record reaches the trace port at most 12 cycles after the cycle that holds the last UI of its burst at
the fe pins.

Test access port
----------------

The instruction register is four bits long and captures 0b0001.

============ ========= =============================================================================================
Instruction  Code      Data register
============ ========= =============================================================================================
IDCODE       0b0001    32 bits, 0x2DBC_0001 (version 2, part 0xDBC0, manufacturer field zero, set at integration);
                       0x1DBC_0001 (version 1) in release 1.1
MBIST_CTRL   0b1000    1 bit, run. Capture-DR loads run, Update-DR loads it and Test-Logic-Reset clears it
MBIST_STATUS 0b1001    26 bits, captured: [0] done, [1] busy, [25:2] fail bit of macro 3p+m at bit 2+3p+m, m as in
                       ``mbist_fail``
BYPASS       0b1111    1 bit; every other code selects it too
============ ========= =============================================================================================

``tdo`` changes on the falling edge of ``tck``. The kit has no three-state cell, so ``tdo`` is low outside Shift-IR and
Shift-DR, and a board that chains several devices needs its own buffer.

A rising edge of MBIST_CTRL.run starts a run: the sequencer clears every sticky fail bit, raises ``mbist_en`` at every
partition, runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over addresses 0 to 127, lowers
``mbist_en`` between elements only, and then sets done with the 24 fail bits. Clearing run during a run stops it at the
end of the current element, with done low. Done stays set until the next start or a core reset. MBIST_STATUS shows
fail bits only while done is set; a fail bit is 1 for a failing macro. A core reset leaves the fail bits of the last
complete run in place, hidden while done is low.

MBIST_STATUS follows the sequencer two to three ``tck`` cycles late, and every capture shows a state that the
sequencer held: idle, busy, or done with the fail bits of its run. Busy and done are never both set, and no capture
between busy and done shows both clear. A capture that soon after a start or a core reset can therefore still
read done with the last run's fail bits.

The sequencer samples run at the end of each March element, so clearing run and setting it again within one element
does not stop the run. A core reset ends a run at once, with done low. A run bit that is set during a core reset, or
is still set when the core reset ends, starts nothing until it has been cleared and set again.

MBIST may run during traffic. The trace port then carries only the records that left the partitions before MBIST
started, and the AXI slave serves every register, the VLOG windows reading zero. CNT_CMD, CNT_BURST and CNT_VIOL keep
counting (CNT_BURST also counts the records that the partitions discard), CNT_DROP counts nothing, and partition
errors still reach the cross-triggers. A partition reports no drop from the third cycle in which its ``mbist_en`` is
high, so from then on the drop enable adds no source.

Requests that meet
------------------

Every place where two requests can meet on one address or resource is listed here with its outcome in short. The
section named gives the rule in full.

=============================================================== ================================== =====================
Requests                                                        Outcome                            Section
=============================================================== ================================== =====================
VLOG_LO read and checker write of the same entry in one cycle   the read returns the old entry     Violation log
VLOG_MISSED read and a missed command in one cycle              the miss goes to the next read     Partition registers
LATENCY write and a snooped MRW in one cycle                    the write wins                     Partition registers
CTRL.freeze or ``trig_stop`` change and an offending command    logged or counted missed, never    Partition registers
                                                                both or neither
TRACK write while a column command waits                        not allowed                        Burst tracking
Two commands of one direction with the same E                   the later one replaces the earlier Burst tracking
Records resolved in one cycle                                   one per cycle, in order of E       Burst tracking
Record and full FIFO                                            dropped and counted                Record FIFO
``cfg_req`` while the partition's registered reset is asserted  dropped, no acknowledge            Partition reset
``cfg_req`` before the previous acknowledge                     ignored                            Partition registers
MBIST and functional use of the macros                          MBIST owns them, FIFO and log      MBIST
                                                                flushed
MBIST and traffic at the top                                    records discarded, registers       Test access port
                                                                served
MBIST start while a run is going                                no effect                          Test access port
TAP reset or cleared run during a run                           stops at the end of the element    Test access port
Core reset during a run                                         stops at once                      Test access port
Start or core reset and a capture of MBIST_STATUS               the state before or after          Test access port
AXI write and read waiting together                             the write first                    Top address map
AXI write to a core address waiting and a read                  the read waits                     Top address map
AXI access to a core address in core reset                      SLVERR, or not accepted            Clocks and resets at
                                                                                                   the top
Core acknowledge after an AXI reset                             dropped                            Clocks and resets at
                                                                                                   the top
Counter read or clear and events in one cycle                   read before the events, clear      Top address map
                                                                drops them
XTRIG_STATUS read or stop-latch clear and a source in one cycle the source wins                    Cross-triggers
Drop enable write accepted in the cycle of a drop               the drop follows the old value     Cross-triggers
Drop and XTRIG_STATUS read in one cycle                         the drop is in the next read       Cross-triggers
Drop and stop-latch clear in one cycle                          the latch is set again after one   Cross-triggers
                                                                cycle low
Both partitions of a lane with a record                         served alternately                 Trace port
=============================================================== ================================== =====================
