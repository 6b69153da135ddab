Model checking of the burst tracker
===================================

The burst tracker decides which data burst belongs to which column command. Commands reach it through the read and
write delay lines in order of their expected start E, bursts reach it on the strobe flags, and it keeps an offset O,
a chain start S_prev and a capture end B_end between them (*Interface of Hazel-DBC*, Burst tracking). Ordering
mistakes here give records that look valid and are wrong, so we checked the rules in Murphi before the tracker's RTL
was written. Two models live in model/murphi and run with ``make model``, which calls model/run_murphi.sh. That
script builds each model with rumur and ``cc -O2 -mcx16``, runs it on two threads, and fails on any error or when a
model does not finish within 300 s.

Both models run the tracker at the register reset values (TRACK.window W = 4, TRACK.gap G = 5, CTRL.orphan set).
Each model carries switches that reproduce the findings below, by putting back a rule as the specification words it,
by asking for a stronger property, or by taking a weaker design. With all switches at their defaults the models pass,
and ``model/run_murphi.sh --findings`` sets each switch in turn and requires its counterexample to be found again.

Message model
-------------

model/murphi/messages.m follows the tracker one UI at a time. The bus sends two kinds of message: a column command,
and the strobe flags of one UI. A command starts on a CK edge, 4, 16, 18, 20, 22 or 24 and more UI after the one
before it, so gapless trains, gaps of 1 to 3 CK and pairs closer than a burst all occur. Each command brings a burst
that is on time, 2 UI early, 5 UI late (outside the window) or missing. The bus can also start a burst that no command
asked for, which is an orphan if it arrives while nothing waits.

The tracker state is O, S_prev, B_end, the waiting commands in order of E, and the preamble starts of the last
G - 1 UI. A message that the state does not expect is an error: a command whose E lies behind one already waiting,
two commands of one direction with the same E, a chain check for a UI already passed, and a search that needs strobe
history older than G - 1 UI.

The checked properties are:

- Ownership. A burst is claimed by at most one record, and every command leaves the queue with exactly one record.
- Data. A matched or orphan record starts on the first UI of a burst, so its signature covers that burst alone.
- Order. Records of commands come in order of E with reads first, and no record is resolved earlier than the one
  before it.
- Deadlock. No waiting command is still unresolved after UI P + W, and the model has no stuttering state.

To keep the state space small, times are stored relative to the UI being processed, fields of empty queue and burst
entries are undefined, and B_end, S_prev + 16 and the last resolution time are dropped once they can no longer
change a decision. At most two commands wait and three bursts are in flight, which is the smallest size at which two
commands and a stray burst compete for one window.

It leaves out:

- The real latency. E lies 24 UI (RD) and 20 UI (WR) after the first slot instead of 80 to 144, which still opens
  every window after its command is decoded.
- Latency changes, so two commands of one direction never share E.
- Ranks, which the tracker does not read.
- In-window late bursts (the 2 UI early case covers a deviation inside the window) and odd deviations other than the
  5 UI one.
- Strobe glitches shorter than a burst. A lone edge after two driven UI is a preamble start by definition, and its
  orphan record then signs noise, so the data property cannot hold for it.

Pipeline model
--------------

model/murphi/pipeline.m follows the partition one clk cycle at a time. Each step decodes the four CK slots at the fe
pins, writes column commands into the read and write slot arrays at their first slot plus latency, runs the tracker
over the eight UI of the cycle before, and moves records through the record FIFO while rec_ready is chosen freely.

- Decoder. A cycle holds nothing, a column command in slot 0 or in slot 3 (straddling into the next cycle), an MRW in
  slots 0 and 1 followed by a column command in slot 2, or a column command in slot 0 followed by an MRW. An MRW swaps
  RL between 12 and 8 CK, with WL = RL - 2. Each column command's burst is on time, 2 UI early or missing, and an
  orphan burst can start at UI 6 of a cycle.
- Delay lines. The slot arrays are 20 CK long, the deepest latency plus 8 CK as in the specification. A command with
  the E and direction of one already waiting replaces it and counts as a dropped record, and a command one array
  length away from one still in the array is an error. A command leaves the array for the tracker when its window
  opens.
- Tracker. As in the message model. It uses a new offset at once, which is what the bypass gives when the window
  bounds of a cycle are prepared in the cycle before. OFFSET_BYPASS = false makes the bounds use the offset as it
  stood at the start of the previous cycle.
- Record FIFO. It holds 2 records, the one on rec_data included, and each record carries a sequence number and its
  drops field. A record that finds it full is dropped and counted. At rec_data the sequence number must equal the
  last one plus the drops field, which checks order and drop accounting together. A record made in a cycle in
  which one leaves can take its place.

Each run has at most three column commands and one orphan burst, and then idles until the tracker and the FIFO are
empty. The idle state repeats itself, so this model is checked for stuck states only, and the waiting-command
invariant stands in for deadlock. Commands may follow each other in every cycle, so the pairs include spacings
below tCCD. The model leaves out the CRC and record assembly stages, which add a fixed delay, and the turnaround
checks, which do not feed the tracker.

Results
-------

Both models were run on two threads with the default switches.

============ ============ ============= ======== ========
Model        States       Rules fired   Time     Result
============ ============ ============= ======== ========
messages     12,631,092   15,536,178    63 s     pass
pipeline     1,727,422    6,480,556     123 s    pass
============ ============ ============= ======== ========

Under load from other jobs the same runs took up to 86 s and 173 s. With four column commands per run
the pipeline model had not finished after 300 s and 3.6 million states, so the run was cut to three.

Each switch below reproduces one finding. The number of states explored before the first error changes from run to
run with two threads, and none of these runs takes more than 70 s.

============================== ========== ====================================================
Switch                         Model      Assertion
============================== ========== ====================================================
CHAIN_AS_WRITTEN = true        messages   record signs data that does not start a burst
COLLISION_AT_P = true          messages   records leave out of resolution order
EVERY_BURST_REPORTED = true    messages   burst left without a record
LOOKBACK = 1                   messages   new head searches behind the strobe history
RECORDS_PER_CYCLE = 2          pipeline   more records in one cycle than evt_burst can count
OFFSET_BYPASS = false          pipeline   offset a cycle old turns a match into a collision
STRADDLE_LATE = true           pipeline   orphan recorded while a command was waiting
RELEASE_AT_RESOLUTION = true   pipeline   slot array overwrites a waiting command
CHAIN_AS_WRITTEN = true        pipeline   record signs data that does not start a burst
============================== ========== ====================================================

Findings
--------

Every test case below is given at the register reset values (RL 64, WL 62, W 4, G 5) unless it says otherwise. A
command "at cycle c slot s" has CK index 4c + s, and a burst "at t" has its first edge at UI t, two driven UI without
edges before it and one after it. The expected records were computed with model/dbc_model.py.

**1. A chained command can take a burst that started earlier.** Step 2 of the tracker matches a chained command if
UI P has an edge. When the burst started before P, for example after a 1 or 2 CK gap in which the data came 2 UI
early, the record is OK and its signature covers two UI of the next gap instead of the first two beats. The pipeline
counterexample is a WR on time, then a RD 7 CK later whose burst is 2 UI early. We propose that for a distance
P - (S_prev + 16) above zero, UI P - 1 must also have no edge, and that the command is otherwise searched for as in
step 3. Both models check this rule. For a 1 CK gap the early burst then follows the previous one without a gap, the
search finds no preamble and the command is reported MISSING, which keeps a false signature out of the trace.

- Test: RD at cycle 10 slot 0 (E = 208) with its burst at 208, RD at cycle 12 slot 2 (E = 228, a 2 CK gap) with its
  burst at 226. As written: OK at 208, OK at 228 with the signature of UI 228 to 243. With the change: OK at 208,
  EARLY at 226 with deviation -2 and offset -2.

**2. Collision timing and record order.** Step 1 reports a collision "at once", and the waiting rule says it is
resolved "at P". Once O has saturated, a colliding command's P can lie before the start S of the burst matched just
ahead of it, so its record follows one that was resolved later, and the record times go backwards. The lone edge of
finding 4 has the same effect. We propose: a collision is reported when the tracker reaches UI P, or at once if P has
passed, and records of column commands are made in order of E with reads first, an orphan's record at its start.
Record times are then not monotonic, and the top bench must not assume they are.

- Test: four RDs at cycles 10, 16, 22 and 28 slot 0, with bursts 4, 8, 12 and 16 UI after their E, bring O to 15.
  Then RD at cycle 40 slot 0 (E = 448) and WR at cycle 40 slot 2 (E = 448, a tRTW violation), with one burst at 466.
  Expected: LATE 212, LATE 264, LATE 316, LATE 368 (offsets 4, 8, 12, 15), then LATE at 466 with deviation 3 and
  offset 15, then MISSING for the WR with time 463.

**3. Orphans are found only on an idle bus.** A command waits from its first slot, which is 80 to 144 UI before its
window, so a burst that arrives while any command waits and outside every window gets no record and is not counted.
Under sustained traffic some command is always waiting, and orphan detection is off. We left the rule as it is and
ask that the specification says so. Narrowing the wait to start at P - W - 2 would report such bursts, at the cost
of a tracker that compares every preamble start against the next window.

- Test: RD at cycle 10 slot 0 (E = 208) with its burst at 208, and a second burst at 120. Expected: one record, OK at
  208. The directed vectors hold the boundary case of this rule (see below).

**4. After a failed chain the next window can open behind the tracker.** A failed chain is resolved at P, and the next
command's window starts at max(P' - W, B_end), which can be up to G - 1 UI earlier. A real 16 UI burst cannot start
there, since it would cover P, but a lone edge can, and the specification defines the result. The tracker therefore
keeps the preamble starts of the last G - 1 UI (6 at G = 7). The model checks that no search needs more.

- Test: RD at cycle 10 slot 0 with its burst at 208, RD at cycle 12 slot 2 (E = 228), WR at cycle 13 slot 0
  (E = 228, a tRTW violation). The strobe is driven without an edge at UI 224 and 225 and has a single edge at UI
  226. Expected: OK at 208, MISSING (failed chain) at 228, EARLY at 226 for the WR with deviation -2 and offset -2.

**5. One cycle can make three records.** evt_burst counts 0 to 2 records a cycle, and the FIFO is written once a
cycle. After an MRW shortens the latency, a RD and a WR 25 CK apart can be expected 2 UI apart. If neither has a burst
and an orphan follows, all three records are made in one cycle. With commands closer than tCCD more are possible. The
rule that a MISSING record resolved in the same cycle as another follows it one cycle later does not say how many
can wait, nor whether a MISSING record resolved first still leaves first. We propose that records keep the order in
which they are resolved, that evt_burst is widened to three bits, and that a queue of four records stands ahead of
the FIFO, a record that finds it full being dropped and counted like one that finds the FIFO full. The pipeline model
checks three records a cycle.

- Test: in the directed vectors (cycles 196 to 212). RD at cycle 196 slot 0 (E = 1696), MRW MR0 with OP[6:2] = 5 at
  cycle 197 slot 0, WR at cycle 202 slot 1 (WL 40, E = 1698), MRW MR0 with OP[6:2] = 21 at cycle 203 slot 0, and an
  orphan burst at 1703. Expected, in this order: MISSING 1696, MISSING 1698, ORPHAN 1703, all resolved in cycle 212.

**6. The slot array must be left before it comes round.** At the deepest latency a slot is written again 8 CK after
its command's E. A command can be resolved as late as E + O + W (E + 22 UI), and the tracker runs behind the decoder,
so a slot array that frees a slot only on resolution overwrites a command still waiting. The models take a command
out of its slot when its window opens. That holds while O - W plus the decoder-to-tracker delay stays under 16 UI,
so with W = 4 and the tracker one cycle behind the decoder it fails for O of 12 UI or more. The specification should
state the deepest latency as 4 DELAY_DEPTH - 16 CK, or the RTL should move commands to the tracker ahead of E.

- Test: write TRACK.window = 7, then RDs at cycles 10, 16 and 22 slot 0 with bursts 7, 14 and 21 UI after their E
  (O becomes 15). MRW MR0 with OP[6:2] = 9 (RL 40) at cycle 40, RD at cycle 41 slot 0 without a burst (E = 408), MRW
  MR0 with OP[6:2] = 25 (RL 72) at cycle 42, RD at cycle 53 slot 0 (E = 568, one array length later at
  DELAY_DEPTH 20) with its burst at 583. Expected: LATE 215, 270 and 325, MISSING 423 (resolved at UI 430, after
  the second RD's first slot at UI 424), OK 583.

**7. A straddling command waits from its first slot.** A command that starts in slot 3 is decoded only with its second
slot in the next cycle, yet it waits from UI 6 of the first cycle. A tracker that decides orphans for a cycle before
the straddling command is decoded records an orphan that the specification forbids. The specification is clear, and
the tracker must see the strobe of a cycle together with the commands that straddle out of it.

- Test: in the directed vectors (cycle 160). RD at cycle 160 slot 3 without a burst, and a burst at UI 1286, the
  first UI of that slot. Expected: no ORPHAN, and MISSING 1414 for the RD.

**8. The offset bypass is needed.** If the window bounds for a cycle are prepared in the cycle before from the
registered offset, a match in that cycle is not seen. An on-time burst at UI 0 of a cycle that is LATE by 2 against
O = -2 sets O back to 0, and a gapless command behind it is then taken as a collision. A bypass around the offset
register removes this, and the pipeline model checks it.

- Test: in the directed vectors (cycles 216 to 240). RD at cycle 216 slot 0 with its burst 2 UI early at 1854, WR at
  cycle 222 slot 2 with its burst at 1904 (UI 0 of cycle 238), RD at cycle 224 slot 0 with its burst gapless at 1920.
  Expected: EARLY 1854 (offset -2), LATE 1904 (offset 0), OK 1920 (a wtr violation).

Decisions where the specification is open
-----------------------------------------

We took these choices in the models and the directed vectors. Each should be written into the specification or
changed there.

- fe_valid low clears the chip selects and strobe flags only, so DQ in such a cycle is still burst data. The
  specification says the same of CA for the second half of a straddling command.
- An MRW to MR0 computes rl = 22 + 2 OP[6:2] and wl = rl - 2 and clamps each on its own. At the DELAY_DEPTH of 20
  this differs from wl = clamped rl - 2 for OP[6:2] of 26 and above (wl 72 against 70). The vectors stay inside 40
  to 64 CK.
- Write leveling takes effect for commands after the MRW's second slot, as latency does.
- The odt gap is E - (E_prev + 16), the number of UI between the two expected bursts, so a gapless pair has gap 0. The
  r2r case of the vectors sits on this boundary (gap 2, tODT 2, no odt bit).
- A replaced column command is still checked and logged. The drop it causes, and one for a command that finds all 16
  tracker places taken, is carried by the next record the tracker makes.
- The record FIFO holds 128 records including the one on rec_data, and a record made in a cycle in which one leaves
  takes its place.
- Violation log entries join the queue in the cycle that holds the command's last slot, and the macro takes one each
  cycle.
- In the trace merge, each lane serves the partition it did not serve last, starting with u_part k after reset.
- The vectors drive no traffic before cycle 8, since the specification does not say from which cycle after reset the
  front-end registers take data.

Reference model and directed vectors
------------------------------------

model/dbc_model.py models the partition from *Interface of Hazel-DBC* with the rules as written, at the DELAY_DEPTH
of 20, using only the Python library. It does not model local time restarts. ``python3 model/dbc_model.py
--self-test`` checks the CRC-32/BZIP2 check value 0xFC891918, the burst byte order, the signature against zlib's
reflected CRC-32 on bit-reversed bytes, ten hand-worked tracker cases, a wtr and an r2r case, a command replaced after
a latency change, and the trace merge (model/trace_merge.py). With ``--init 0`` it fails on the check value, the zlib
comparison and the matched-burst signature.

model/gen_vectors.py writes tests/cases/part_vectors.hex and tests/cases/part_expect.hex, 600 cycles and 102 records,
and fails if any case below is missing from the model's output. The registers stay at their reset values.

===================================== ==========================================================================
Case                                  Stimulus
===================================== ==========================================================================
single commands                       RD and WR on time, two ranks
gapless train                         four RDs 8 CK apart
gaps of 1, 2 and 3 CK                 four WRs, the third straddling
early and late                        EARLY by 3, on time against O = -3, LATE by 4, EARLY by 1 back to O = 0
MISSING by search                     a RD without a burst
MISSING by a failed chain             a RD 9 CK behind another, its burst 3 UI late, which becomes an ORPHAN
MRW to MR0                            RL clamped to 40 for a straddling RD right after the MRW, a RD before and
                                      after a straddling MRW back to RL 64
wtr and r2r                           RD 20 CK after a WR on one rank and bank group, RD on rank 1 (straddling)
                                      7 CK after a WR on rank 0
read and write at one E               RD and WR in one cycle, the WR collides
decoder                               a straddling ACT with a chip select low in its second half, PRE and REF
orphan                                a burst with nothing waiting, and one in the first slot of a straddling RD
fe_valid low                          a cycle showing a RD and strobe edges
write leveling                        a WR during write leveling and one 24 CK after it ends
findings 5 and 8                      three records in one cycle, a chain behind a LATE match at UI 0
sustained traffic                     64 commands in trains of one direction with gaps of 0 to 3 CK
===================================== ==========================================================================

What is not checked
-------------------

- No model was run at W = 7 or G = 7, or at any other register value.
- The message model has no latency change, and the pipeline model has at most three commands per run.
- The reference model does not model the FIFO filling up, its timing, or the cycle in which each record reaches
  rec_data, so the vectors expect no drops with rec_ready held high. The trace merge model keeps the order in each
  lane but has none of the top's pipeline timing.
- Findings 1, 2, 4 and 6 change or question the specification, so their tests are not in the directed vectors.
- The models and the vectors were written from the specification alone and have not been run against the RTL. The
  violation log timing in the reference model (queue entry and macro write cycles) is our assumption and is not used
  by the vectors.
