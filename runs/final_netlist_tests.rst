Tests on the final netlists
===========================

The MBIST, reset and scan shift simulations ran on the final netlists of partition route 4 (*Fourth routed
partition: signed off*) and top route 3 (*Third route of the top: on the signed-off partition*). They were taken
from a copy of the sign-off outputs (``build/snap_r4r3``) that is byte for byte the same as
``build/signoff/*/layout/final.v``, with the chain definitions and the partition LEF of the same runs. The top
netlist holds its eight partitions as instances of ``dbc_part``, so every run reads both files. The simulator is
Icarus Verilog 13.0. Standard cells use the kit's Verilog models, which exist only for RVT, so the LVT and SLVT cells
take renamed copies, and every flop and latch output gets 10 ps so that a register behind a clock gate does not take
the new value of a register on the ungated clock. The macros use our behavioural models from ``tb/models``. Each
check used at most three simulator processes.

MBIST through the TAP
---------------------

``scripts/mbist_sim.sh`` (``make mbist-sim``) runs one fault-free run and one run for each planted fault, side by
side. A planted fault makes bit 0 of word 5 of one macro read as 1. There is now one fault for each macro type: the
violation log of u_part5 (64x64) and the high half of the record FIFO of u_part2 (128x64).

The harness drives the TAP at 50 MHz, starting off the clk grid, with all three resets held for 40 clk cycles at
power-up:

============================ ======== ========= ==================================================================
Step                         IR code  DR bits   Data
============================ ======== ========= ==================================================================
Test-Logic-Reset, then idle                     ``trst_n`` with the other resets, then 5 TCK with TMS high, 1 low
MBIST_CTRL                   0b1000   1         1 (run), and Update-DR starts the March
IDCODE                       0b0001   32        read during the March, expected 0x1DBC_0001
wait                                            400 ns
MBIST_STATUS                 0b1001   26        polled until done, at most 8 times
============================ ======== ========= ==================================================================

An IR scan takes 10 TCK from Run-Test/Idle to Run-Test/Idle, and a DR scan of n bits takes n + 5. The codes, the
register lengths and the IDCODE value are those of *Interface of Hazel-DBC*, section Test access port. The
specification itself gives only the March and the 24 pass/fail bits, not the codes.

The sequencer counts 8 setup cycles, 10 operations for each of 128 addresses (1,280 cycles, 1.28 us at 1.0 GHz)
and 16 drain cycles. The harness counts the broadcast at the pins of u_part0 and fails unless it sees 640 writes
and 640 reads:

========================== ========== ============
Figure at u_part0          Expected   Simulated
========================== ========== ============
``mbist_en`` high          1,304      1,304
``mbist_we`` cycles        640        640
``mbist_re`` cycles        640        640
========================== ========== ============

MBIST_STATUS holds done in bit 0, busy in bit 1 and the fail bit of macro 3p + m in bit 2 + 3p + m, where m is 0 for
the low half of the record FIFO, 1 for the high half and 2 for the violation log. In the final partition netlist
these are the macro instances ``u_record_fifo/u_rf_low/u_macro``, ``u_record_fifo/u_rf_high/u_macro`` and
``u_viol_log/u_rf/u_macro``.

========= ======================= ======================= =======================
Partition Record FIFO low (m 0)   Record FIFO high (m 1)  Violation log (m 2)
========= ======================= ======================= =======================
u_part0   2                       3                       4
u_part1   5                       6                       7
u_part2   8                       9                       10
u_part3   11                      12                      13
u_part4   14                      15                      16
u_part5   17                      18                      19
u_part6   20                      21                      22
u_part7   23                      24                      25
========= ======================= ======================= =======================

The harness reads the 24 fail bits as MBIST_STATUS[25:2] and expects exactly the bit 3p + m of the planted macro,
which is the same layout.

========================================= ============== =========== ==============================================
Run                                       MBIST_STATUS   Fail bits   Result
========================================= ============== =========== ==============================================
fault-free                                0x0000001      0x000000    pass, all 24 macros pass
u_part5.u_viol_log (64x64)                0x0080001      0x020000    pass, bit 17 alone
u_part2.u_record_fifo/u_rf_high (128x64)  0x0000201      0x000080    pass, bit 7 alone
========================================= ============== =========== ==============================================

::

   fault-free: MBIST_MARCH at u_part0: mbist_en high 1304 cycles, 640 writes, 640 reads
   fault in u_part2.u_record_fifo/u_rf_high: MBIST_STATUS 0000201 at 2633.3 ns: done 1 busy 0 fail 000080
   MBIST SIM PASS: all 24 macros pass, a fault in u_part5.u_viol_log fails bit 17 alone, a fault in
   u_part2.u_record_fifo/u_rf_high fails bit 7 alone

The run was started at 473.3 ns and done was set at the first poll (2,633.3 ns). Compilation took 38 s and the
three runs 281 s. A copy of the harness that expects 641 writes failed as it should::

   MBIST FAIL: 640 writes and 640 reads at u_part0, expected 641 and 640 at 2633.3 ns

Scan shift
----------

``make shift-sim shift-sim-cut`` ran with ``PART_FINAL``, ``TOP_FINAL``, ``PART_CHAINS``, ``TOP_CHAINS`` and
``PART_LEF`` pointing at the same copy. Each chain gets random bits at scan_in for its length plus 64 cycles at the
10 ns shift clock, and the 64 bits that come out must be the bits sent, complemented where the chain holds an odd
number of flops.

======== ========= ======================== ============ =================================================== =========
Level    Chains    Flops per chain          Inverted     Lockup latches                                      Cycles
======== ========= ======================== ============ =================================================== =========
dbc_part 0 to 3    2,163, 2,163, 2,162,     0, 1, 3      one at the end of every chain, before scan_out      2,227
                   2,163
dbc_top  32 to 35  1,466, 1,465, 1,465,     33, 34       one in chain 32 after flop 157, from the axi_clk    2,227
                   1,466                                 registers to the clk registers
======== ========= ======================== ============ =================================================== =========

Top chains 0 to 31 run through the partitions (chain 4p + k through chain k of u_partp), so they carry the
partition's lengths, inversions and end latches.

========================================= ===================================================================
Run                                       Result
========================================= ===================================================================
``shift-sim-part``                        4 of 4 chains shift, 2,227 cycles, 49 s
``shift-sim-top``, partitions flat        36 of 36 chains shift, 2,227 cycles, 549 s
``shift-sim-cut``, SI of flop 1,500 of    chain 1 fails alone (64 of 64 bits wrong, seen x), 3 of 4 chains shift
chain 1 left open
========================================= ===================================================================

The top chains hold 1,465 or 1,466 flops (5,862 scan flops in the top netlist), one more than the 1,464 or 1,465
that the specification gives in section Test architecture.

Reset
-----

``scripts/reset_sim.sh`` now takes ``PART_NETLIST`` and ``TOP_NETLIST`` and then compiles the same harnesses on
the netlists instead of the RTL (``make reset-sim-final``). ``make reset-sim`` runs on the RTL as before. Every
case checks every 100 ps that no control output is unknown, from the release of the power-up reset in ``power_up``
and ``part``, and from 100 cycles before the reset under test in the other cases. Front-end traffic is
random at every partition, the AXI host and the TAP run throughout, and each reset is held for 40 clk cycles.

We added the first access after each release to the harnesses:

- The partition harness sends its first configuration read in the first cycle in which ``cfg_ready`` is high, two
  cycles after the release, and every read that no reset cuts off must be acknowledged.
- In the top harness the host finishes its transfer and waits over the second half of the reset. At the first
  rising edge of ``axi_clk_out`` after the release it starts a read of partition 0's ID, unless it still holds a
  request that the reset kept waiting. That access must be valid in the first ``axi_clk_out`` cycle and must end
  OKAY within 200 cycles.

======== ======================= =========================================== ===========================================
Case     Reset                   RTL                                         Final netlists
======== ======================= =========================================== ===========================================
part     partition ``rst_n``     pass, 128 records, first read two cycles    pass, the same figures
                                 after the release
power_up all three, at power-up  pass, 1,077 records, 83 transfers, first    fail, AXI outputs unknown from the release
                                 a write, OKAY after 12 cycles               to the first ``axi_clk_out`` edge (below)
joint    ``rst_n`` and           pass, 1,381 records, 106 transfers, first   pass, the same figures
         ``s_axi_aresetn``       a read, OKAY after 20 cycles
core     ``rst_n``               pass, 1,379 records, 108 transfers, first   pass, the same figures
                                 a write that the reset held, OKAY after 14
axi      ``s_axi_aresetn``       pass, 1,445 records, 106 transfers, first   pass, the same figures
                                 a read, OKAY after 14 cycles
tap      ``trst_n``              pass, 1,445 records, 110 transfers, first   pass, the same figures
                                 a read, OKAY after 12 cycles
======== ======================= =========================================== ===========================================

The RTL run takes under two minutes. On the netlists the partition case alone takes 50 s, and the whole run with
the five top cases 1,446 s on three processes, about 17 minutes for each top case, so ``reset-sim-final`` allows
2,400 s for one case.

Both modes were seen to fail on a bad input (``reset_sim.sh broken``). On the RTL, the record FIFO loses the reset of
its write pointer. On the netlist, the D pin of ``u_record_fifo/write_ptr_reg[0]`` is left open, so that the flop
holds X as an unreset flop would. Both fail with ``rec_valid is X at 43.6 ns``. The new checks were also seen to
fail once on copies of the harnesses: a limit of 5 cycles for the first access, a host held after the release, and
a read timeout of one cycle at the partition.

Power-up at gate level
^^^^^^^^^^^^^^^^^^^^^^

::

   top power_up   RESET FAIL: s_axi_awready is 0000000000000000000000000000000X at 40.1 ns, case power_up

Every AXI output (the three readies, BVALID, BRESP, RVALID and RRESP) is unknown from the release at 40.0 ns until
43.5 ns. A trace of the case shows the cause. The divider ``u_clock_reset/axi_div_q`` is unknown until the hold
sets it at 6.51 ns, and it stays high until the release. The AXI registers therefore see one clock transition
during the reset, from X to 1. In the RTL that transition counts as a rising edge, and they take the reset that the
joint reset set two cycles before. The kit's flop primitive (``altos_dff``) does not take an X-to-1 transition as an
edge unless it has seen the clock come from 0, so the registers keep X until the first rising edge of ``axi_clk``
after the restart at 43.51 ns, which is also the first rising edge of ``axi_clk_out``. ``s_axi_awready`` is 0 from
43.52 ns on. A diagnostic run that reports without stopping saw no other unknown output to 1,043 ns, and it gave
the same 1,077 records and 83 transfers as the RTL.

The model is pessimistic, but the state it stands for can occur. The joint reset shift register and both reset
synchronizers have no reset of their own, so at power-up they can already read as asserted. The divider is then
held from the first clk edge, in the same edge in which ``axi_reset`` is set, and the AXI registers may get no
rising edge of ``axi_clk`` while ``axi_reset`` is high. They then keep their power-up state until the first
``axi_clk_out`` edge after the release, and a host that has left its own reset by that edge can sample a power-up
RVALID, BVALID or ready there. The window is a single host edge, and the AXI rules let the host raise a valid only
after that edge, so no transfer can be accepted. A fix belongs in ``dbc_clock_reset`` and must give the AXI
registers a rising edge of ``axi_clk`` with ``axi_reset`` set from every power-up state. That is an RTL change
after the freeze, which this run does not make, so the case stays a failing test of ``reset-sim-final``.

Final netlists of partition route 5 and top route 4
---------------------------------------------------

The same three checks ran again on the netlists that sign-off wrote from partition route 5 and top route 4
(``build/signoff/*/layout/final.v``), with the same harnesses and results:

- ``make shift-sim shift-sim-cut``: 4 of 4 partition chains and 36 of 36 top chains shift in 2,227 cycles (693 s for
  the top); the cut probe fails chain 1 alone (3 of 4 chains shift).
- ``make mbist-sim``: all 24 macros pass fault-free; the fault in u_part5.u_viol_log fails bit 17 alone and the one
  in u_part2.u_record_fifo/u_rf_high fails bit 7 alone (MBIST_STATUS 0x0000201).
- ``make reset-sim-final``: the partition case and the top's joint, core, AXI and TAP cases pass, each with its first
  access after the release answered OKAY; the top's power-up case fails as before (``s_axi_awready`` unknown at
  40.1 ns), and the broken-netlist probe fails as it must. ``make reset-sim`` on the RTL passes all six cases.

Final netlists of partition route 5 and top route 5
---------------------------------------------------

Top route 5 (``top_route_5.rst``) carries the AXI output enable. The checks ran on copies of the netlists that
sign-off wrote (``build/snap_r5b``, the same bytes as ``build/signoff/*/layout/final.v`` of the second sign-off of top
route 5), with ``make ... PART_FINAL=... TOP_FINAL=...``:

- ``make reset-sim-final``: all six cases pass, the top's power-up case among them::

     top power_up   RESET PASS: case power_up, 1077 records and 83 AXI transfers, first access after the release
                    write with response 00 after 12 cycles, every control output known to 1043.0 ns

  The broken-netlist probe still fails as it must (``rec_valid is X at 43.6 ns``). The run took 21 min 21 s at 3
  threads. The netlists of the first ECO of top route 5 gave the same results.
- ``make shift-sim shift-sim-cut``: 4 of 4 partition chains and 36 of 36 top chains shift in 2,227 cycles (572 s for
  the top); the cut probe fails chain 1 alone.
- ``make mbist-sim``: all 24 macros pass fault-free; the fault in u_part5.u_viol_log fails bit 17 alone and the one
  in u_part2.u_record_fifo/u_rf_high fails bit 7 alone.

What failed or was not run
--------------------------

- On the netlists of top route 4 and earlier, ``make reset-sim-final`` failed on the ``power_up`` case of the top,
  as described above. It passes from top route 5 on.
- The MBIST layout was checked by planted faults at two of the 24 bit positions (7 and 17). The other 22 rest on
  the fault-free run and on the same collar and sequencer paths.
- The four-state TAP case resets the TAP while it reads MBIST_STATUS, not during a March, so the stop at the end of
  an element is left to the top bench.
- The harness does not check the 0b0001 that the instruction register captures.
- All simulations are without timing. The macro models are behavioural, and the kit's models are the TT RVT ones.
