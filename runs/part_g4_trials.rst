Partition trials of the G4 mend: area and timing before the release run
========================================================================

The tracker mend of G4 (design review) adds four shadows and a second window compare for each slot. These trials
took the partition from synthesis to placement, and the chosen one to global route, each with
``make place-part THREADS=8`` or ``make grt-part THREADS=8`` in a scratch worktree of 36987b7 with the mend applied.
Outline figures are the floorplan's, from the synthesized cell area at 54% utilization; the outline goal is at most
15,100 um2. Timing is the flow's own report at SS for the functional mode.

Area
----

=========================================================== ============= =============== ==========================
RTL                                                         Tracker alone Partition cells Partition outline
                                                            (synthesis)   at floorplan
=========================================================== ============= =============== ==========================
release 1.4                                                 3,213 um2     6,957 um2       127.656 x 116.100 (14,821)
shadows, second compare, window and P view masks from       3,459 um2     7,167 um2       128.952 x 117.720 (15,180)
comparisons
masks decoded from the low four bits of each bound, the     3,386 um2     7,110 um2       128.952 x 117.180 (15,111)
shadow's P + W taken from its mask, P's view position
decoded from P instead of registered
slot E taken as the view start plus the slot's relative E,  3,360 um2     7,071 to        128.088 x 117.180 (15,009)
and a MISSING result keeps the queue's E instead of                       7,079 um2
rewriting it (the RTL that is committed)
=========================================================== ============= =============== ==========================

The two window compares of each slot take the offset unit from 232 to 283 um2. The three economies change no
result: the masks and view positions are the same functions written for a cheaper decode, and a slot's E, which it
only needs for the collision bound of a capture, is exact for every slot that can capture (a capture needs P within
the view, so E is never older than the floor of the relative times).

Timing
------

========================================== ============ ========================================================= ===================================
Trial                                      Stage        Func setup WNS / TNS (SS)                                 Worst path
========================================== ============ ========================================================= ===================================
masks and views economies, ABC at 1,000 ps placement    +4.7 ps / 0; die 15,111 um2 (over)                        slot P to last_missing
all economies, ABC at 1,000 ps             placement    -187.6 ps / -38,559 ps                                    bound to slot window
all economies, ABC at 850 ps               placement    -99.2 ps / -10,239 ps                                     preamble start to last_missing
the committed RTL, ABC at 1,000 ps         placement    -182.2 ps / -34,990 ps                                    bound to slot window
the committed RTL, ABC at 850 ps           placement    -73.2 ps / -10,667 ps                                     bound to slot window
the committed RTL, ABC at 850 ps           tree         -11.1 ps / -138 ps; hold -6.4 ps                          queue E to slot P
the committed RTL, ABC at 850 ps           global route +4.0 ps / 0; hold +13.2 ps; no overflow; 59.7%, 7,951 um2 scan_in[0] budget; tracker +21.5 ps
========================================== ============ ========================================================= ===================================

The committed RTL differs from the trial above it in the table only in how the shadows' resolve test is written
(every slot valid and MISSING, which implies that every slot is clear, in place of the rank chain).

What decided the synthesis target
---------------------------------

- With ABC's delay target at the whole clock, the window compare's subtractors mapped to a ripple of MAJ cells on
  the path from the collision bound through the slot's load selection to the window register: -187.6 ps at
  placement, where release 1.4's trial had +4.8 ps.
- Timing the synthesized netlists alone in OpenSTA (SS, 1,000 ps, 30 ps uncertainty, no wires) put the committed
  RTL at -70.2 ps with 242 endpoints under 100 ps of slack at a 1,000 ps target, against no negative slack and 84
  endpoints at 850 ps, and 154 at 900 ps. Release 1.4's netlist read -71.2 ps and 335 endpoints on the same script,
  so the figure ranks netlists of one RTL and predicts nothing by itself.
- At 850 ps the partition synthesized to 7,119 um2 against 7,120 um2 at 1,000 ps, and the top to exactly the same
  2,970 um2. ABC's model leaves out the register's clock-to-output (about 110 ps at SS), its setup, the uncertainty
  and the wires, which is what the 150 ps stand for. ``flow/synth.tcl`` now maps against the clock less 150 ps.
- The committed RTL then went from -73.2 ps at placement to -11.1 ps after the tree's repair and +4.0 ps at global
  route, while the same RTL at the full clock stayed at -50 ps after the tree's repair (stopped there).

A fault of the flow seen in these trials
-----------------------------------------

In every trial of the mend, global placement's buffering left seven scan-enable pins (the register file collar's
test registers) on the scan_en port net beside its buffer, where release 1.4's placement had one buffer. Repair after
placement then built the scan-enable net as a chain of 36 buffers, so that the flow's own constraints, which time
scan_en in one cycle with 400 ps of input delay, read -2,329 ps at placement and made scan-enable pins the worst
endpoints of every repair stage. Sign-off holds scan_en at 0 in the functional mode and gives shift 10 ns, so the
chain costs nothing there; it does cost repair iterations that the functional paths then lack. Release 1.3's
placement had built the same kind of chain (44 buffers, ``release_1_4.rst``, Hold cells). It is not mended.
