Flat timing of top route 3 in every mode
========================================

Flat timing reads both final netlists of top route 3, on the partition of partition route 4, with the partition's
netlist and SPEF in each of the eight instances. Each mode is timed with its own sign-off SDC in an sta session of
its own, at SS and at FF, and ``make flat-timing`` fails when any of the eight sessions fails setup or hold. Insertion
and skew are judged in func alone, since the tree is the same in every mode and the test modes define no axi_clk.
The runs below read a copy of the final netlists and SPEF taken after top route 3, at 3 threads, one session at a
time, about three minutes each.

Results
-------

These runs used the constraints of top route 3, before the setup false path from scan_in described below. The
columns on the views are OpenSTA on the top netlist with the partition's Liberty views, the top SPEF and the same SDC.
They give +55.2 ps for func setup at SS, against +54.9 ps from sign-off, which extracts the top afresh.

======= ====== ================ ================ ================ ================
Mode    Corner Flat setup       Flat hold        Views setup      Views hold
======= ====== ================ ================ ================ ================
func    SS     -25.0 ps         +16.0 ps         +55.2 ps         +32.8 ps
shift   SS     +267.1 ps        +30.1 ps         +361.5 ps        +35.6 ps
capture SS     +263.9 ps        +16.0 ps         +376.6 ps        +32.8 ps
mbist   SS     -25.0 ps         +16.0 ps         +55.2 ps         +32.8 ps
func    FF     +179.4 ps        -1.7 ps          +212.9 ps        -1.7 ps
shift   FF     +511.8 ps        -3.3 ps          +577.7 ps        +7.6 ps
capture FF     +502.8 ps        -10.7 ps         +581.4 ps        -1.7 ps
mbist   FF     +179.4 ps        -1.7 ps          +212.9 ps        -1.7 ps
======= ====== ================ ================ ================ ================

Only shift and capture at SS pass. The setup miss in func and mbist is the one already listed, scan_in[29:31] on the
west edge to chain heads in u_part7 (-25.0, -9.7 and -3.8 ps). The hold miss of -1.7 ps is the counter's scan path
that sign-off also reports. The test modes at FF miss hold on front-end pins that the views pass::

   Startpoint: fe5_dq[314] (input port clocked by clk)
   Endpoint: u_part5/u_fe_capture/cap_dq_reg[314]
        -10.7   slack (VIOLATED)

In capture 887 pins of u_part0, u_part1, u_part4 and u_part5 miss hold at FF (fe_dq and fe_ca), and in shift 95
fe_dq pins of u_part1 and u_part5. Insertion (468.0 ps), skew (120.6 ps) and annotation at SS are as in the record
of top route 3.

Cause of the 80 ps on scan_in[29]
---------------------------------

The flat path and the path on the views share every cell up to ``wire5762``, the last repeater in front of
``u_part7/scan_in[1]``, and the same capture clock up to the partition's clk pin. The 80.2 ps come from five terms.

=============================================================== ==========
Term                                                            Slack (ps)
=============================================================== ==========
input delay reference, 426.7 ps flat against 395.7 ps on views  -31.0
input slew at the partition pin, 107.4 ps, ignored by the view  -33.7
5% derates inside the partition, absent from the view's check   -16.0
view arc written without wire parasitics                        -3.4
clock slew at the partition's clk pin                           +3.9
total                                                           -80.2
=============================================================== ==========

- The input delays are set at the mean clock arrival of the registers that the session can see. Flat, that mean is
  dominated by the 69,264 partition registers (428.1 ps at SS). On the views only the top's own registers are seen
  (395.0 ps), so every input of the top launches 31 ps earlier there.
- The view's setup and hold arcs are scalar. They hold for an ideal edge at the pin, while the repeater chain from the
  west edge delivers 107.4 ps. The partition's input buffer and hold delay cell then take 33.7 ps longer.
- The top's derates reach the view's delay arcs but not its checks, so the 5% on the partition's own data and clock
  paths is missing on the views.
- The views of partition route 4 were written in ``flow/abstract.tcl`` right after ``extract_parasitics``, which does
  not annotate the timer. Every net there has zero wire capacitance (``report_net clk`` gives 0.000 fF of wire, and
  5.547 fF once the same extraction is read back as SPEF). That extraction of the final database equals the SPEF that
  flat timing reads, apart from its date. The registers' mean clock arrival behind the clk pin was 169.4 ps at SS and
  106.5 ps at FF in that session, against 211.9 and 139.4 ps with parasitics. For this pin the error is small,
  because the data path and the capture clock lose about the same.

The partition alone reproduces each term. With the sign-off SPEF, no derate and an ideal edge, the setup at
scan_in[1] is -57.6 ps, where the view says -61.0 ps. Derates and the 107.4 ps edge raise it by 16.0 and 33.7 ps. The
last 3.9 ps is the capture clock, which in the top reaches the clk pin with a 10.5 ps edge.

The same fault of the views is the likely cause of most of the top registers' early offset (``flat_clock_skew``). The
top's trunk was balanced to the views' 169.4 ps, and the partition registers sit about 42 ps later than that.

Boundary paths flat against the views
-------------------------------------

For each mode and corner we took the 20 worst boundary paths (the worst path through each partition pin) by flat
slack, for setup and for hold, and timed the same pins on the views. Every difference splits into four terms: the
input or output delay reference, the boundary net on the top's side, the view's arc against an arc written with
parasitics (the same partition in OpenSTA on the sign-off SPEF), and the rest.

Into the partition the rest is what the scalar arcs leave out, the pin's edge and the derates. Where the edge is under
40 ps it is 2 to 23 ps, the derates alone. A slow edge costs setup and helps hold, from +6 ps of hold at an 89 ps edge
to -116 ps of setup at u_part7/scan_in[0], whose single repeater delivers 308 ps. On seven pins rebuilt alone (four
scan inputs, fe_valid, cfg_addr[7] and fe_dq[118]) the rest matched within 4.3 ps. Out of the partition the rest is 7
to 18 ps, which we did not split further.

============ ====== ===================== ====== ====== ================ ========== ============ ==============
Mode, corner Check  Worst pin             Flat   Views  Differences      Reference  View arcs    Rest
============ ====== ===================== ====== ====== ================ ========== ============ ==============
func SS      setup  u_part7/scan_in[1]    -25.0  +55.2  -117.4 to -9.9   -31.0      -46.5 to +35 -116 to -23
func SS      hold   u_part0/scan_in[3]    +54.1  +46.0  -33.1 to +21.0   +27.5      -44 to +14   -21 to -7
shift SS     setup  u_part3/scan_out[3]   +267.1 +361.5 -120.5 to -77.3  +46.3      -147 to -113 -18 to -11
shift SS     hold   u_part5/fe_dq[118]    +45.4  +69.1  -24.3 to -21.6   +36.3      -44 to -40   -18 to -17
capture SS   setup  u_part3/scan_out[3]   +263.9 +376.6 -138.7 to -95.5  +28.6      -147 to -113 -18 to -12
capture SS   hold   u_part5/fe_dq[118]    +43.0  +73.6  -31.1 to -28.5   +29.4      -44 to -40   -18 to -17
func FF      setup  u_part7/scan_in[3]    +179.4 +227.8 -85.8 to -31.2   -26.7      -11 to +26   -85 to -13
func FF      hold   u_part4/scan_in[0]    +7.9   +22.4  -37.4 to +24.2   +25.1      -39 to -7    -12 to +6
shift FF     setup  u_part7/scan_out[3]   +511.8 +577.7 -66.0 to -39.3   +38.4      -96 to -71   -9 to -7
shift FF     hold   u_part5/fe_dq[223]    -3.3   +12.8  -16.1 to -14.9   +34.1      -39 to -37   -12 to -11
capture FF   setup  u_part7/scan_out[3]   +502.8 +581.4 -78.7 to -52.0   +25.9      -96 to -71   -9 to -7
capture FF   hold   u_part5/fe_dq[223]    -10.7  +13.7  -24.4 to -23.2   +25.8      -39 to -37   -12 to -11
============ ====== ===================== ====== ====== ================ ========== ============ ==============

mbist gives the same figures as func. All figures are in ps, and a negative term is slack that the views claim and
flat timing does not. The reference term is zero on paths launched by a top register (cfg_addr, cfg_wdata). The
boundary net on the top's side stays within 2.8 ps except at two scan inputs, u_part5/scan_in[0] (-20.2 ps, with a
280 ps edge) and u_part6/scan_in[2] (+5.4 ps), where the top's last driver sees the partition's input net instead of
the view's pin capacitance.

- On setup into the partition the view arcs are wrong in both directions. Where the capture clock dominates (fe_dq,
  fe_ca, cfg_addr) the views are pessimistic by 13 to 42 ps, and where the data path does (fe_valid, rec_ready) they
  are optimistic by up to 86 ps.
- On hold into the partition the views are optimistic by up to 44 ps at the front-end pins (34 ps at the median of
  fe_dq at SS). That is the cause of the hold misses in shift and capture at FF, which the top's repair never saw.
- The views' clock-to-output arcs are 45 to 151 ps short at SS. Setup out of the partition has margin in every mode,
  so no miss hides there yet.

Scan ports in func and mbist
----------------------------

scan_in is timed at 1 GHz in func and mbist only because the kit's SDFH carries an unconditional setup and hold check
on SI beside the checks conditioned on SE. The path cannot be selected in these modes, and flat timing of func shows
it:

- Each of the 36 scan_in ports reaches exactly one endpoint, the SI pin of its chain head, an SDFHx1.
- With scan_en held at 0, the SE pin of all 75,070 scan flip-flops is constant 0.
- The SDFH's next state is ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for QN, which with SE at 0 is ``!D`` alone, so SI
  cannot change any register.

The scan_out ports are already untimed there. Each is driven by its test_mode gate, which case analysis holds at 0.
A false path for setup from scan_in in func and mbist is therefore a true statement. Hold stays timed, since
sign-off keeps the hold check of every clocked port. Flat timing on the same netlists, before and after the false
path:

======= ====== ================ ================ ================
Mode    Corner Setup before     Setup after      Hold after
======= ====== ================ ================ ================
func    SS     -25.0 ps         +1.6 ps          +16.0 ps
mbist   SS     -25.0 ps         +1.6 ps          +16.0 ps
func    FF     +179.4 ps        +186.2 ps        -1.7 ps
mbist   FF     +179.4 ps        +186.2 ps        -1.7 ps
======= ====== ================ ================ ================

The worst setup path at SS is then inside the partitions (u_burst_track/fill_reg[0] to a_window_reg[6], +1.6 ps),
and func and mbist at SS pass.

Meeting 400 ps at speed instead would need at least 25 ps on the u_part7 chains. A repeater next to the partition's
scan_in pins would cut the 107 to 146 ps edges and win most of the slew term. Dropping the partition's hold delay cell
on each chain head (86 ps on scan_in[1]) would need a scan_in hold budget that counts the top's wire, and so a new
partition. Both buy time on a path that carries no data in these modes.

The false path did not stand at sign-off: it removed the ports' bound, and the command's crossing check then took
the 32 partition chain heads for unlisted asynchronous inputs (top route 4). The SDC now gives scan_in two cycles of
setup instead, with hold at its own edge, both counted in the capturing clock (``-end``). With the hold counted in
the launching clock, the default, the hold of scan_in[32], whose chain head is on axi_clk, was checked a whole
axi_clk edge out (-746.9 ps flat), and that version was replaced before sign-off read it.

Top route 4
-----------

The same script on the final netlists of top route 4 and partition route 5, with the multicycle above, the sign-off
SPEF of each level and 3 threads (``make flat-timing``):

======= ====== ================ ================
Mode    Corner Setup            Hold
======= ====== ================ ================
func    SS     +11.5 ps         +14.6 ps
shift   SS     +218.9 ps        +28.4 ps
capture SS     +222.2 ps        +14.6 ps
mbist   SS     +11.5 ps         +14.6 ps
func    FF     +209.9 ps        +7.6 ps
shift   FF     +547.2 ps        +10.0 ps
capture FF     +543.5 ps        +7.6 ps
mbist   FF     +209.9 ps        +7.6 ps
======= ====== ================ ================

The test modes' hold misses at the west partitions' fe pins are gone with the trunk balanced on routed parasitics
(``top_route_4.rst``). Clock figures, func mode::

   group                     sinks    min ps   mean ps    max ps   skew ps      (SS)
   partition registers       69264     434.7     454.7     472.5      37.8
   top registers on clk       5703     415.6     443.7     467.7      52.1
   axi_clk registers           158     451.0     457.5     462.2      11.3
   partition registers       69264     281.9     304.7     325.5      43.6     (FF)
   top registers on clk       5703     263.0     290.2     319.0      56.0
   axi_clk registers           158     296.7     300.8     304.2       7.5

=========================================== ============= ============= ============= =============
Figure                                      Route 3 SS    Route 4 SS    Route 4 FF    Limit
=========================================== ============= ============= ============= =============
clk insertion                               468.0 ps      472.5 ps      325.5 ps      595 ps
partition register skew                     94.3 ps       37.8 ps       43.6 ps       50 ps
top registers against the partitions' mean  80.7 ps       39.1 ps       41.7 ps       40 ps
axi_clk registers against that mean         33.9 ps       7.5 ps        8.0 ps        40 ps
skew through the hierarchy                  120.6 ps      56.9 ps       62.5 ps       100 ps
=========================================== ============= ============= ============= =============

Seven of the eight sessions pass. func at FF fails on the top registers' window alone, 1.7 ps over: the top's leaves
were balanced at SS on placement estimates, and the earliest reach 263.0 ps against the partitions' 304.7 ps mean
(``flat_clock_skew`` in signoff/pending). Skew through the hierarchy, the specification's figure, passes at both
corners.

Checks of the script
--------------------

The script must fail on a bad input, and it did, in a scratch copy of the constraints:

============================================== ==========================================================================
Input                                          Result
============================================== ==========================================================================
shift at SS with the clk period at 4300 ps     setup WNS -2582.9 ps, ``FLAT TIMING FAIL: 1 of the figures above``
shift at SS with every path made false         ``FLAT TIMING FAIL: no path is timed in shift mode``
capture.sdc sourcing a missing clocks file     ``FLAT TIMING FAIL: constraints/dbc_top/capture.sdc: couldn't read file``
MODE=funk                                      ``FLAT TIMING FAIL: MODE is funk, not func, shift, capture or mbist``
============================================== ==========================================================================

The same shift session passes with the committed SDC (+267.1 ps). Before this change an SDC that timed no path would
have passed with an infinite worst slack.

Not checked
-----------

- Views written from the read-back SPEF were not timed at the top, so the corrected hierarchical figures are
  predictions from the partition alone.
- TT was not timed flat. The partition's TT view comes from the same session and has the same fault.
- The boundary comparison covers the 20 worst paths of each check. The median differences over all partition pins
  follow the same pattern. At SS each kind of output is 61 to 165 ps worse for setup flat, at the median.
