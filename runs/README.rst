Runs
====

Each row is one run of the flow that decided something, with its record beside this file. Placement rows are at the
slow corner with 5% derates, with ideal clocks and placement estimates of the wiring, so their hold is not yet
meaningful. Routed rows are from sign-off, with hold at FF. The top's clock-tree row is from the flow's constraints
on the partitions' views, hold at FF. Area is the placed cell area without taps and macros, and for the sizing run
the synthesized cell area at ``DELAY_DEPTH`` 24. Utilization counts cells, taps and macros over the core.

======================== ============= ==================== ============ ========= ========= ===== ====== ========== ======================
Run                      Stage         Setup WNS func/mbist TNS func     Hold      Overflow  DRC   Util   Area (um2) Record
======================== ============= ==================== ============ ========= ========= ===== ====== ========== ======================
partition sizing         synthesis     not timed            not timed    none      none      none  none   5,176      ``part_sizing.rst``
partition placement 1    placement     -168.6 / +6.2 ps     -5,131 ps    -7.6 ps   0 (trial) none  53.4%  5,816      ``part_place_1.rst``
partition placement 2    placement     -192.5 / +5.1 ps     -10,532 ps   -7.5 ps   none      none  53.4%  5,987      ``part_place_2.rst``
partition placement 3    placement     +6.1 / +6.1 ps       0            +17.0 ps  none      none  53.8%  6,031      ``part_place_3.rst``
top placement 1          placement     -377.4 / not timed   -888 ps      +46.0 ps  0.098 gpl none  76.9%  3,549      ``top_place_1.rst``
top placement 2          placement     -191.5 / -191.5 ps   -2,788 ps    +43.5 ps  none      none  77.2%  4,024      ``top_place_1.rst``
partition route 1        routed, GDS   +1.5 / +1.5 ps       0            -17.6 ps  0 grt     0     60.7%  6,923      ``part_route_1.rst``
partition route 2        routed, GDS   -0.2 / -0.2 ps       -0.3 ps      -11.7 ps  0 grt     0     60.6%  6,912      ``part_route_2.rst``
top route 1              clock tree    +11.4 / not timed    0            +9.1 ps   2,787 grt none  73.8%  4,150      ``top_route_1.rst``
partition route 3        routed, GDS   +1.4 / +1.4 ps       0            -5.3 ps   0 grt     0     60.6%  6,912      ``part_route_3.rst``
top route 2 (trial)      routed, GDS   met / met            0            -16.7 ps  0 grt     none  n/a    n/a        ``top_route_2.rst``
partition route 4        routed, GDS   +1.6 / +1.6 ps       0            +4.3 ps   0 grt     0     60.7%  6,915      ``part_route_4.rst``
top route 3              routed, GDS   +54.9 all modes      0            -1.7 ps   0 grt     0     74.4%  5,105      ``top_route_3.rst``
partition route 5        routed, GDS   +11.5 / +11.5 ps     0            +6.8 ps   0 grt     0     60.9%  6,944      ``part_route_5.rst``
top route 4              routed, GDS   +26.1 / +26.1 ps     0            +7.6 ps   0 grt     0     74.5%  5,240      ``top_route_4.rst``
top route 5              routed, GDS   +39.2 / +39.2 ps     0            +8.1 ps   0 grt     0     74.5%  5,204      ``top_route_5.rst``
partition, release 1.0   routed, GDS   +4.3 / +4.3 ps       0            +3.7 ps   0 grt     0     60.9%  6,939      ``release_1_0.rst``
top, release 1.0         routed, GDS   +37.6 / +37.6 ps     0            +12.1 ps  0 grt     0     74.5%  5,241      ``release_1_0.rst``
partition leaf order 1   routed, flow  +2.6 ps (flow)       0            +10.0 ps  0 grt     none  57.5%  6,513      ``part_leaf_1.rst``
partition leaf order 2   routed, GDS   +13.9 / +13.9 ps     0            +2.9 ps   0 grt     0     57.8%  6,544      ``part_leaf_2.rst``
top leaf order 1         routed, GDS   +26.8 / +26.8 ps     0            -0.2 ps   0 grt     0     74.2%  4,798      ``top_leaf_1.rst``
top leaf order 2 (ECO)   routed, ECO   +26.8 / +26.8 ps     0            +5.9 ps   0 grt     none  n/a    4,841      ``top_leaf_2.rst``
release 1.1, attempt 1   partition ECO not reached          none         none      0 grt     none  n/a    n/a        ``release_1_1_attempt_1.rst``
release 1.1, attempt 2   partition grt not reached          none         none      none      none  n/a    n/a        ``release_1_1_attempt_1.rst``
release 1.1, attempt 3   partition ECO not reached          none         none      0 grt     none  n/a    n/a        ``release_1_1_attempt_1.rst``
partition, 1.1 candidate routed, GDS   +11.7 / +11.7 ps     0            +4.4 ps   0 grt     0     57.8%  6,545      ``release_1_1_candidate.rst``
top, 1.1 candidate       routed, GDS   +24.7 / +24.7 ps     0            +7.1 ps   0 grt     0     74.3%  4,867      ``release_1_1_candidate.rst``
partition, release 1.1   routed, GDS   +11.7 / +11.7 ps     0            +4.4 ps   0 grt     0     57.8%  6,545      ``release_1_1.rst``
top, release 1.1         routed, GDS   +24.7 / +24.7 ps     0            +7.1 ps   0 grt     0     74.3%  4,867      ``release_1_1.rst``
top ECO trial 1          ECO, flow     -1,155.3 ps (flow)   not read     +4.0 ps   not read  none  n/a    4,867      ``eco1_trials.rst``
top ECO trial 2          ECO, flow     -255.9 ps (flow)     not read     not read  not read  none  n/a    4,867      ``eco1_trials.rst``
top ECO trial 3          ECO, GDS      +24.1 / +24.1 ps     0            +6.5 ps   not read  0     74.3%  4,867      ``eco1_trials.rst``
top ECO trial 4          ECO, GDS      +23.7 / +23.7 ps     0            +5.4 ps   not read  0     74.3%  4,867      ``eco1_trials.rst``
release 1.2, attempt 1   ECO edit      not reached          none         none      none      none  n/a    n/a        ``release_1_2_candidate.rst``
partition, 1.2 candidate routed, GDS   +11.7 / +11.7 ps     0            +4.4 ps   0 grt     0     57.8%  6,545      ``release_1_2_candidate.rst``
ECO top, 1.2 candidate   ECO, GDS      +23.7 / +23.7 ps     0            +5.4 ps   not read  0     74.3%  4,867      ``release_1_2_candidate.rst``
partition placement 4    placement     -27.9 / not read     -817 ps      +17.1 ps  none      none  55.3%  6,887      ``part_place_4.rst``
partition, 1.3 run place placement     +8.7 / not read      0            +17.1 ps  none      none  53.7%  6,812      ``part_place_4.rst``
partition, 1.3 attempt 1 routed, GDS   +16.2 ps (flow)      0            -5.6 ps   0 grt     0     n/a    n/a        ``release_1_3_candidate.rst``
partition, 1.3 candidate routed, GDS   +15.9 / +15.9 ps     0            +6.2 ps   0 grt     0     58.2%  7,465      ``release_1_3_candidate.rst``
top, 1.3 candidate       routed, GDS   +21.7 ps (flow)      0            +4.3 ps   0 grt     none  n/a    n/a        ``release_1_3_candidate.rst``
partition, release 1.3   routed, GDS   +9.9 / +9.9 ps       0            +2.3 ps   0 grt     0     59.3%  7,621      ``release_1_3.rst``
top, release 1.3         routed, GDS   +17.5 / +17.5 ps     0            +7.0 ps   0 grt     0     74.8%  4,945      ``release_1_3.rst``
partition, 1.4 trial     placement     +4.8 / not read      0            +17.2 ps  none      none  54.1%  7,025      ``release_1_4.rst``
partition, release 1.4   routed, GDS   +12.7 / +12.7 ps     0            +2.1 ps   0 grt     0     58.4%  7,654      ``release_1_4.rst``
top, release 1.4         routed, GDS   +21.9 / +21.9 ps     0            +2.9 ps   0 grt     0     74.8%  4,921      ``release_1_4.rst``
partition, G4 trial 1    placement     -182.2 / not read    -34,990 ps   +17.3 ps  none      none  55.7%  7,360      ``part_g4_trials.rst``
partition, G4 trial 2    placement     -73.2 / not read     -10,667 ps   +17.1 ps  none      none  55.3%  7,307      ``part_g4_trials.rst``
partition, G4 trial 2    global route  +4.0 / not read      0            +13.2 ps  0 grt     none  59.7%  7,951      ``part_g4_trials.rst``
partition, release 1.5   routed, GDS   +8.5 / +8.5 ps       0            +1.0 ps   0 grt     0     59.7%  7,951      ``release_1_5.rst``
top, release 1.5         routed, GDS   +39.2 / +39.2 ps     0            +4.7 ps   0 grt     0     75.2%  4,914      ``release_1_5.rst``
partition, release 1.6   routed, GDS   +20.1 / +20.1 ps     0            +5.5 ps   0 grt     0     59.4%  7,943      ``release_1_6.rst``
top, release 1.6         routed, GDS   +5.8 / +5.8 ps       0            +7.1 ps   0 grt     0     75.1%  4,979      ``release_1_6.rst``
======================== ============= ==================== ============ ========= ========= ===== ====== ========== ======================

The partition budgets that the constraints use are derived in ``budgets.rst``.
