=====================================
Deauville-FDP Implementation Runs
=====================================

1 Runs
======

Every run of the flow that decided something is listed below, failed ones
too. Timing is at the slow corner for setup and the fast corner for hold, on
estimated wires and ideal clocks, with the flow's constraints (scan flops and
clock gates in place, 5% OCV, 30 ps of setup uncertainty). Hold before the
clock tree shows what hold repair will have to mend. Congestion is global
placement's final weighted routing congestion (GPL-1005). Area is the
standard-cell area of the level itself, without taps, fill and macros, with
the utilization of the partition's free area beside it.

============== ======== ================== ======= ========= ====== ========== ===== ================== ====================================
Run            Level    Stage reached      WNS ps  TNS ps    Hold   Congestion DRC   Area um2           Settings
============== ======== ================== ======= ========= ====== ========== ===== ================== ====================================
port-trial-d4  fdp_port placement          -18.6   -27.6     -11.2  1.17       n/r   7,654.5 (48.3%)    DESC_DEPTH 4, 95.04 x 226.8 um on
                                                                                                        the command line
top-trial-d4   fdp_top  placement          -216.5  -4,881.7  +12.8  1.54       n/r   6,253.7            840.672 x 280.26 um on the command
                                                                                                        line, reset from the centre
port-synth-d2  fdp_port synthesis          n/a     n/a       n/a    n/a        n/r   7,772              DESC_DEPTH 2, RTL of 76e335f,
                                                                                                        56,650 cells
port-synth-d4  fdp_port synthesis          n/a     n/a       n/a    n/a        n/r   7,985              DESC_DEPTH 4, RTL of 76e335f,
                                                                                                        57,861 cells
port-plan-d2   fdp_port macro placement    n/a     n/a       n/a    n/a        n/r   n/a                74.088 x 177.12 um on the command
                        (MPL-0065)                                                                      line
port-53-a      fdp_port global placement   n/a     n/a       n/a    n/a        n/r   8,706.6 (52.7%)    95.04 x 233.82 um in config.mk,
                                                                                                        south band 70 rows
port-53-b      fdp_port placement          +0.9    0.0       -13.2  1.25       n/r   8,728.0 (52.9%)    as port-53-a, halo blockages, side
                                                                                                        pins 12 nm higher
top-reset      fdp_top  placement          -73.9   -110.9    +12.8  1.58       n/r   6,271.6            840.672 x 280.26 um in config.mk,
                                                                                                        branch reset registers, views of
                                                                                                        port-53-b
port-budgets   fdp_port placement          -12.2   -30.8     -20.4  1.25       n/r   8,728.0 (52.9%)    as port-53-b, link budgets with the
                                                                                                        20 ps neighbour clock mismatch
top-scan       fdp_top  placement          0.0     0.0       -7.2   1.60       n/r   6,297.5            as top-reset, scan pins 50 ps in
                                                                                                        func, 20 ps mismatch, views of
                                                                                                        port-budgets
============== ======== ================== ======= ========= ====== ========== ===== ================== ====================================

No run reached routing, so no DRC count exists yet (n/r). The trial runs
were made with the outline passed on make's command line, before the outline
was committed, and the first attempt of port-trial-d4 on the planned outline
stopped at GPL-0301 (104.5%). The run records are:

- Partition on the Planned Outline: port-plan-d2 and the synthesis runs.
- Partition Outline from the Placed Area: port-53-a and port-53-b.
- Port Budgets and Scan Pins: port-budgets and
  top-scan.
- Own Checks on the Placement: scan shift, SLVT share and
  four-state reset on port-budgets and top-scan.
- Transmit Drain and the Workload Rate: the bench's
  workload before and after the per-tag tail store.
- Partition Reset Registers in the Top: top-reset.

The pictures of the placed levels are doc/images/fdp_port_placed.png, from
port-53-b, and doc/images/fdp_top_placed.png, from top-scan and
port-budgets. The top's picture is made by make fdp_top-picture
(flow/scripts/layout_boxes.tcl and layout_picture.py), which draws each
partition's SRAMs and cells from the partition's own placement, since the
top's database holds the partitions as abstracts.

1.1 Clock Tree and Routing
--------------------------

The first full pass took both levels from placement through the clock tree
and into routing. Timing below is after each stage's own repair, on the
stage's parasitics (placement estimates at the clock tree, global-route
estimates after it), slow corner for setup and fast for hold. Overflow is
global route's total. Records: Partition Clock Tree and Detailed Route,
Top Clock Trunk, Partition Sign-off, First Pass, Partition Pins on Tracks,
Top Spine, Clock Gates and Second Pass, Host Grant Loop and Gate Enables,
Partition RTL Comparison, Flat Timing Across the Hierarchy, Top Trunk
Repeaters and Grant Loop Control, Top Trunk Routed First and Wider Loop
(runs top-s6a to top-s6c), Top Fourth Pass in Detail and Detours, Top
Fourth Pass Routed (runs top-s8a to top-s8c), Top Global Route Detours
and Repair Margins (runs top-t0 to top-t1c and top-s10), and Top on the
Final Views, Routed and Repaired in Place (top-s10 route, top-rst,
top-rst2), and Top with its Clock Nets Routed First and Swaps on the Route
(top-s12, top-s12-pl). TNS of top-s6a, top-s6b, the top-t runs, top-s10
route, top-rst, top-rst2, top-s12 and top-s12-pl is in ps, the
end points' total. DRC counts the router's violations. Slack of port-h,
port-h-eco, port-h-eco2, top-f and top-s10 route (SO) is sign-off's.

============ ======== ================== ======= ========= ======== ======== ====== ==================================
Run          Level    Stage reached      WNS ps  TNS ps    Hold ps  Overflow DRC    Settings
============ ======== ================== ======= ========= ======== ======== ====== ==================================
port-cts-a   fdp_port clock tree         n/a     n/a       -101.5   n/a      n/r    SRAM clocks on the nearest leaves,
                      (stopped)                                                     hold repair stalled
port-cts-b   fdp_port clock tree         -1.96   n/a       -29.94   n/a      n/r    20 ps hold margin, 10,848 hold
                                                                                    buffers
port-cts-c   fdp_port detailed route     +0.04   0.0       met      0        n/r    own buffer per SRAM, 8 ps margin;
                      (DRT-0255)                                                    DRT-0255 at the east SRAM pins
port-e       fdp_port detailed route     -56.43  -234.3    met      0        n/r    east column 8 sites in; DRT-0255
                      (DRT-0255)
port-dist,   fdp_port detailed route     n/a     n/a       n/a      n/a      n/r    east column 1.6 um west, and MX;
port-mx               (DRT-0255)                                                    DRT-0255 at the same pins
port-g       fdp_port GDS, whole         -231.9  n/a       -221.6   7,110    9,753  both columns MY, inner column at
                      sign-off run                                                  37.26 um; overflow allowed, two
                                                                                    router iterations, no repair after
                                                                                    global route; slack from sign-off
top-cts-a    fdp_top  clock tree         -35.62  -319.8    -393.16  n/a      n/r    trunk and eight branch register
                                                                                    nets, CTS-stage partition views
top-cts-b    fdp_top  clock tree         -332.48 -735,460  -456.46  n/a      n/r    one register net for the top
                                                                                    (reverted)
top-route-c  fdp_top  detailed route     -588.34 n/a       -698.07  29,950   26,450 as top-cts-a; overflow allowed,
                      (two iterations)   (GRT)             (global)                 no NDR on clock nets, 79,055
                                                                                    violations after iteration 0
port-h       fdp_port GDS, whole         -1.6    n/a       -7.6     0        0      banks on M4 tracks, east column
                      sign-off run                                                  R0, SLVT tree, repair after
                                                                                    global route (-1.05 ps there),
                                                                                    seven router iterations
port-h-eco   fdp_port GDS, sign-off of   -25.0   n/a       -6.6     n/a      0      one round of repair on the routed
                      six checks                                                    database (187 cells, 7,109 nets
                                                                                    routed again); slack from sign-off
top-d        fdp_top  global route       -174.74 n/a       -121.54  193      n/r    density 0.35, channel-mouth
                      (stopped,          (tree)            (tree)                   blockages, M6 straps 10.8 um,
                      GRT-0116)                                                     343 gates after cloning; stopped
                                                                                    in the final stage's reroute
port-h-eco2  fdp_port GDS, whole         +5.19   0.0       +1.16    n/a      0      second repair round: 204 cells
                      sign-off run                                                  swapped between R, L and SL, no
                                                                                    wire moved; slack from sign-off
top-f        fdp_top  GDS, whole         -1,228  -663,600  -223.7   162      288    as top-e, views of port-h-eco;
                      sign-off run                                                  tree -200.01 / +4.51 ps, 5,721
                                                                                    hold buffers; four router
                                                                                    iterations; slack from sign-off
h1-c         fdp_top  global route (5    -34.57  -391      +4.62    137,124  n/r    grant loop drawn to the centre
                      passes), trial                                                after global placement; at the
                                                                                    tree (Host Grant Loop and Gate
                                                                                    Enables)
port-i       fdp_port GDS, whole         +5.24   0.0       +3.26    0        0      RTL of 8fc8f0b, three repair
                      sign-off run                                                  rounds (the last swaps flavours
                                                                                    only); SIGNOFF PASS; slack from
                                                                                    sign-off
top-s5a      fdp_top  clock tree, trial  -191.64 n/a       +4.95    n/a      n/r    RTL of 8fc8f0b, repeated trunk,
                                                                                    enable repair after cloning,
                                                                                    views of port-h-eco2
top-s5b      fdp_top  detailed route     -589.45 n/a       -233.48  423      371    as top-s5a, grant loop control
                      (16 iterations)    (GRT)             (GRT)                    drawn to the centre; tree
                                                                                    -33.37 / +4.88 ps, 3,302 hold
                                                                                    buffers
top-s5c      fdp_top  global route,      -1,001  n/a       -370.93  432      n/r    as top-s5b, trunk as an H-tree
                      trial              (GRT)             (GRT)                    over the partitions with buffers
                                                                                    in the channels; views of port-i
top-s6a      fdp_top  global route and   -252.68 -54,100   +1.84    48       n/r    loop stretch 20 um, trunk routed
                      its repair         (GRT)   (GRT)     (GRT)                    first (taps within 0.5 ps), views
                                                                                    of port-i, eight threads; tree
                                                                                    -61.03 / +0.26 ps; before the
                                                                                    repair -743.68 / -163.68 ps
top-s6b      fdp_top  placement          -253.5  -24,269   n/a      n/a      n/r    as top-s6a, reset synchronizer
                      (stopped)                                                     moved after global placement
top-s6c      fdp_top  global route       -1,570  n/a       -387.77  74       n/r    as top-s6a, reset synchronizer
                      (repair not        (GRT)             (GRT)                    held at the middle in global
                      ended)                                                        placement, slew repair at the end
                                                                                    of the tree; +1.38 ps at placement,
                                                                                    -18.33 / -0.87 ps at the tree
top-s6a      fdp_top  detailed route     -252.68 -54,100   +1.84    48       17,889 top-s6a's repaired global route;
route                 (stopped in its    (GRT)   (GRT)     (GRT)             (iter. stopped after 2 h 11 min, 98,654
                      fourth iteration)                                      3)     violations after iteration 0
top-s7-crit  fdp_top  global route,      -726.60 n/a       -161.42  48       n/r    top-s6a's trunk database, the worst
                      trial              (GRT)             (GRT)                    10% of nets by slack first in the
                                                                                    congestion passes
top-s7-      fdp_top  global route,      -2,820  n/a       -853.52  16,889   n/r    as top-s7-crit, the spine's middle
region                trial              (GRT)             (GRT)                    derated (M2, M4 50%, M6 35%)
top-s7-bus   fdp_top  global route,      -2,291  n/a       -31.35   2,664    n/r    as top-s7-crit, 3,796 nets over
                      trial              (GRT)             (GRT)                    100 um routed first with the spine
                                                                                    closed to them
top-s8b      fdp_top  global route,      -780.82 n/a       -74.33   30       n/r    top-s6a's repaired database routed
                      trial              (GRT)             (GRT)                    globally again from scratch, four
                                                                                    threads (Top Fourth Pass Routed)
top-s8a      fdp_top  GDS, whole         -740.7  -844,700  -219.9   48       0      top-s6a's global route without the
                      sign-off run                                                  repair after it, routed in 1 h 48
                                                                                    min (10 iterations); slack from
                                                                                    sign-off
top-s8c      fdp_top  global route       -1,112  n/a       -98.16   87       n/r    flow of commit 515630a from
                                         (GRT)             (GRT)                    synthesis: channel straps at
                                                                                    2.7 um, no repair after global
                                                                                    route; in build/flow/fdp_top
top-t0       fdp_top  global route,      -1,033  -202,127  -184.22  109      n/r    flow of commit 6f15c75, views of
                      trial              (GRT)   (GRT)     (GRT)                    the partition's tree (264.4 ps),
                                                                                    four threads; tree -29.56 /
                                                                                    +3.41 ps; 3,061 slew misses
top-t1       fdp_top  global route,      -957.58 -125,023  -151.61  67       n/r    as top-t0, SLEW_MARGIN and
                      trial              (GRT)   (GRT)     (GRT)                    CAP_MARGIN 50 from the resize
                                                                                    step; tree +0.83 / -8.62 ps; 798
                                                                                    slew misses
top-t1a      fdp_top  global route,      -360.98 -43,201   -109.62  0        n/r    top-t1's trunk database, M6 kept
                      trial              (GRT)   (GRT)     (GRT)                    at 0% in the global route (M7
                                                                                    10%), three threads; 231 slew
                                                                                    misses
top-t1a      fdp_top  detailed route     -360.98 -43,201   -109.62  0        1      top-t1a's global route, the flow's
route                 (16 iterations)    (GRT)   (GRT)     (GRT)                    router settings, eight threads,
                                                                                    1 h 29 min; one M3 spacing
                                                                                    violation left; no fill or sign-off
top-t1b      fdp_top  global route,      -361.04 n/r       -105.61  694      n/r    top-t1's trunk database, 10
                      trial              (GRT)             (GRT)                    congestion passes in place of 30;
                                                                                    its detailed route was stopped in
                                                                                    iteration 0 for top-t1a's
top-s10      fdp_top  global route       -448.42 -111,350  -151.25  0        n/r    flow of commit dac770d (margins,
                                         (GRT)   (GRT)     (GRT)                    M6 at 0%) on clean-6f15c75's
                                                                                    partition (views as port-i), eight
                                                                                    threads; tree -153.08 / -0.96 ps;
                                                                                    238 slew misses; in build/flow
top-t1c      fdp_top  global route,      -394.12 -47,622   -82.54   0        n/r    top-t1's trunk database, the
                      trial              (GRT)   (GRT)     (GRT)                    broadcast trees (376 nets) routed
                                                                                    first, M6 at 0%; not taken
top-s10      fdp_top  detailed route     -454.15 -238,828  -153.22  0        1      top-s10's global route, eight
route                 and final (16      (SO)    (SO)      (SO)                     threads, 1 h 42 min, 19.4 GB; one
                      iterations)                                                   M3 spacing violation left, where
                                                                                    top-t1a left it; slack from
                                                                                    sign-off's extraction
top-rst      fdp_top  global route,      -354.7  -104,036  -48.4    0        n/r    flow of a502704 with three unit
                      trial              (GRT)   (GRT)     (GRT)                    reset registers in the RTL, three
                                                                                    threads; tree -83.93 ps; write
                                                                                    gather's reset worse (Top on the
                                                                                    Final Views, section 7)
top-rst2     fdp_top  global route,      -280.9  -66,149   -60.6    0        n/r    as top-rst with the arbiter's
                      trial              (GRT)   (GRT)     (GRT)                    per-port stages on port_rst_n and
                                                                                    two write-gather half registers
                                                                                    (the RTL that was then committed);
                                                                                    tree -5.54 ps; GRT log -265.60 ps
top-s12      fdp_top  global route       -315.45 -81,169   -13.36   1        n/r    RTL of 3d7d67a, flow of 9eb1896
                                         (GRT)   (GRT)     (GRT)                    (every clock net routed first:
                                                                                    2,645 nets, 0 violations), eight
                                                                                    threads; tree -17.95 / -8.39 ps;
                                                                                    TNS and endpoints (1,306) from the
                                                                                    class script
top-s12-pl   fdp_top  global route,      -274.53 -41,524   -11.08   0        n/r    as top-s12 with the queues on
                      trial              (GRT)   (GRT)     (GRT)                    their partitions' reset registers
                                                                                    and the unit reset registers moved
                                                                                    to their loads' median after global
                                                                                    placement; four threads; 608
                                                                                    endpoints; not committed
top-s12      fdp_top  detailed route     see     see       see      1        28     top-s12's global route, eight
route                 (16 iterations)    top-s12 top-s12   top-s12                  threads, 2 h 6 min, 19.7 GB; 28
                                         -whole  -whole    -whole                   violations left in one spot at the
                                                                                    grant loop's control
top-s13      fdp_top  global route       -274.53 -41,524   -11.08   0        n/r    RTL of dcba0ce (top-s12-pl's
                                         (GRT)   (GRT)     (GRT)                    changes), flow of 9eb1896, eight
                                                                                    threads; the same figures as
                                                                                    top-s12-pl at four
top-s13      fdp_top  detailed route     see     see       see      0        87     top-s13's global route, eight
route                                    top-s13 top-s13   top-s13                  threads, 2 h 35 min, 18.3 GB
                                         -swap   -swap     -swap                    peak; 1,663,973 um of wire
top-s13-qp   fdp_top  global route,      -487.30 -144,899  -11.30   4        n/r    as top-s13 with the quarter-point
                      trial, failed      (GRT)   (GRT)     (GRT)                    registers moved to their partition
                                                                                    pins and the W FIFO's free count in
                                                                                    the grant loop; four threads; 1,340
                                                                                    endpoints; not committed (Top on
                                                                                    the Present RTL, section 4)
============ ======== ================== ======= ========= ======== ======== ====== ==================================

The sign-off runs on these layouts are listed below.

================= ======== ========================================================
Run               Level    Verdict and record
================= ======== ========================================================
port-g sign-off   fdp_port FAIL (stale pending rows) with slack, clocks, electrical,
                           routing, LVS, DRC and RTL comparison open; Partition
                           Sign-off, First Pass
top-route-c       fdp_top  killed by the out-of-memory killer after 16 minutes;
sign-off                   Top Sign-off, First Pass
top-signoff-rest  fdp_top  clocks, constraints, routing, LVS and levels alone, three
                           jobs; LVS 912 shorts
flat-first-pass   both     FLAT TIMING FAIL, 14 limits missed
port-h sign-off   fdp_port FAIL only on stale pending rows (routing, LVS, DRC pass);
                           slack, clocks, electrical and the RTL comparison open
                           (Partition Pins on Tracks)
port-h-eco        fdp_port slack, electrical, clocks, routing, LVS, equivalence:
sign-off                   all pass but slack (Partition Pins on Tracks)
clean-3edd7c4     fdp_port SIGNOFF OPEN from a clean checkout in 1 h 42 min; the
                           top's step was stopped (Sign-off from a Clean
                           Checkout)
port-h-eco-       fdp_port FAIL only on a stale pending row; slack, RTL comparison
signoff                    and the workload-bound checks open (Partition Pins on
                           Tracks, section 6)
port-h-eco2-      fdp_port SIGNOFF OPEN, 20 passed; RTL comparison and the
signoff                    workload-bound checks open (Partition Pins on Tracks,
                           section 7)
top-f-signoff     fdp_top  FAIL on four stale pending rows (equiv, RTL comparison,
                           parasitics, record now pass); slack, clocks, electrical,
                           routing, LVS, DRC open (Top Spine, Clock Gates and Second
                           Pass, section 7)
flat-top-f        both     FLAT TIMING FAIL, 14 limits missed, 5 errors (Flat
                           Timing Across the Hierarchy, section 8)
eco-trial-f       fdp_top  2,857 buffers against 1,500; -87.2 ps at placement (W
                           and R Channel Move Trial, section 6)
func-top,         both     bench, coverage and mutants pass their bars for the first
func-port                  time (Coverage and Surviving Mutants)
func-top-2        fdp_top  bench, coverage and mutants pass on the bench with the new
                           checks: 29 of 30 and 19 of 20 caught (same record)
port-i-eco2-      fdp_port FAIL: hold -0.58 ps at FF on two paths, the rest passing or
signoff                    failing only on stale pending rows (Partition Third Pass on
                           the Rate RTL, section 3)
port-i-signoff    fdp_port SIGNOFF PASS, 27 passed (Partition Third Pass on the
                           Rate RTL, section 4)
top-s5b-signoff   fdp_top  slack, clocks, electrical, routing and LVS only: all open;
                           setup -680.2 ps, hold -234.1 ps, 42 shorts (Top Trunk
                           Repeaters and Grant Loop Control, section 9)
top-s5b-whole     fdp_top  SIGNOFF FAIL, 20 passed; gate-level simulation and power
                           pass but fail on their stale pending rows; DRC 6 rules,
                           IR 2.72% and 3.31%, and the checks of top-s5b-signoff open
                           (Top Trunk Routed First and Wider Loop, section 7)
flat-top-s5b      both     FLAT TIMING FAIL, 14 limits missed, no error: setup
                           -715.9 ps, hold -234.5 ps, insertion 994.9 ps (same
                           record, section 8)
own-s5b           both     scan shift (4 and 3 chains), SLVT share (7.2% and 11.5%),
                           four-state reset and the top's floorplan checker pass on
                           the final databases of port-i and top-s5b (Own Checks on
                           the Placement, section 3)
top-ir-s5b        fdp_top  TOP IR FAIL: 1.177% on VDD and 1.070% on VSS at the
                           spine's lowest row over the channel between u_port4 and
                           u_port5; partition pins at most 0.129% (Top Fourth Pass in
                           Detail and Detours, section 4)
top-ir-s5b-       fdp_top  TOP IR PASS at 0.857% and 0.756% with the channels' M5
channels                   straps at 2.7 um in a scratch copy of the grid (same
                           record, section 4)
clean-1dd0195     both     make signoff from a clean clone: the partition's sign-off
                           step ended with exit 2 when the out-of-memory killer
                           stopped its first repair round; still running at the end
                           of the pass (Sign-off from a Clean Checkout, section 3)
top-s8a-whole     fdp_top  SIGNOFF FAIL, 22 passed; routing, DRC and LVS fail only on
                           their stale pending rows; slack, clocks (clock-pin slew
                           only), electrical and IR open (Top Fourth Pass Routed,
                           section 4)
own-s8a           both     scan shift (4 and 3 chains), SLVT share (7.2% and 11.2%),
                           four-state reset and the top's floorplan checker pass on
                           port-i and top-s8a (Top Fourth Pass Routed, section 6)
top-ir-s8a        fdp_top  TOP IR FAIL: 1.059% on VDD at the spine's lowest row over
                           u_port3, VSS 0.851%; partition pins at most 0.129% (same
                           record, section 6)
flat-s8a          both     FLAT TIMING FAIL, 14 limits missed, no error: setup
                           -894.1 ps at SS, hold -220.0 ps at FF, insertion 822.3
                           ps, derated skew 393.7 ps, branches within 11.7 ps (Top
                           Fourth Pass Routed, section 7)
top-s8a-eco       fdp_top  repair on the routed database: setup -318.70 ps, hold
                           -15.91 ps before its reroute; global route with the
                           default passes stopped after about 2 h 30 min; again
                           with 10 passes (flow variant ecob), overflow 1,188; its
                           detailed route, 94,990 violations after iteration 0,
                           was stopped in iteration 1 (same record, section 5)
top-ir-s8a-stubs  fdp_top  TOP IR PASS at 0.744% (VDD) and 0.851% (VSS) with copies of
                           the spine's M5 straps over their lowest 2 um in a scratch
                           grid (Top Fourth Pass Routed, section 6)
top-stubs-fp      fdp_top  the same copies made in the layout clear of the partitions'
                           north M5 pin columns: 8 of 283 fit (104 vias), so not a
                           cure; not in the flow (same record, section 6)
top-s10-whole     fdp_top  FAIL, 22 passed: routing, DRC and LVS fail on the channel
                           straps' copied via arrays over u_port0 and u_port1 (and the
                           router's one spacing violation); setup -454.15 ps, hold
                           -153.22 ps, 382 slew misses, clock-pin slew 190.12 ps, IR
                           the 'tool:' row (Top on the Final Views, section 3)
top-eco-inc       fdp_top  trial: the incremental global route follows a repair; kept
                           wires stop the detailed router on DRT-1231 (same record,
                           section 5)
top-s10-eco-a     fdp_top  repair with the extraction alone: setup -373.25 ps by
                           sizing only (RSZ-0075), stopped at the hold buffer limit
                           (RSZ-0060) (section 5)
top-eco-est       fdp_top  trial: estimates under the extraction, setup -185.29 ps in
                           200 passes (section 5)
top-s10-eco-b     fdp_top  repair to -164.79 ps and +3.00 ps (its own estimates),
                           stopped on 728 nets without guides (section 5)
top-s10-eco       fdp_top  the round routed: 0 violations after 13 iterations
top-s10-eco-so    fdp_top  partial sign-off of it: setup -1,445.9 ps (4,442
                           endpoints), hold -155.93 ps, 716 slew and 51
                           capacitance misses; clocks and routing stopped
                           unfinished; the round is not taken (section 5)
top-fp-straps     fdp_top  floorplan with the strap fix: 0 supply shapes over the
                           partitions, 866 before (section 6)
top-s12-swap      fdp_top  threshold voltage swaps on top-s12's routed database with
                           sign-off's extraction: setup -445.33 to -275.29 ps, TNS
                           -212.5 to -32.8 ns, hold -8.79 ps, 3,583 cells swapped (Top
                           with its Clock Nets Routed First and Swaps on the Route,
                           section 6)
top-s12-whole     fdp_top  SIGNOFF FAIL with 21 checks passed: setup -275.29 ps, hold -8.79 ps,
                           645 slew misses, clock-pin slew 105.94 ps on 5 pins,
                           routing and LVS on the router's 28 violations (6 shorts),
                           2 DRC markers (M4.S.1), levels fails on the partition's older sign-off record, IR the 'tool:' row (same record, section 7)
port-i-s13        fdp_port SIGNOFF PASS, 27 passed, on the present RTL: the same 14
                           figures as port-i-signoff (Top on the Present RTL,
                           section 2)
top-s13-swap      fdp_top  threshold voltage swaps on top-s13's routed database with
                           sign-off's extraction: setup -319.46 to -233.97 ps, TNS
                           -82.7 to -13.7 ns, hold -5.01 to -4.78 ps at FF, 3,236
                           cells swapped, SL 16.3% (same record, section 3)
top-ir-s12        fdp_top  TOP IR PASS at 0.720% (VDD) and 0.719% (VSS), partition
                           pins at most 0.129% (same record, section 8)
own-s12           both     scan shift (4 and 3 chains), four-state reset, SLVT share
                           (7.2%, 17.0%) and the floorplan checker on both placed
                           levels and the final top pass (same record, section 8)
flat-s12          both     FLAT TIMING FAIL, 9 limits missed, no error: setup -475.3
                           ps at SS (a scan input timed in func mode), hold -8.5 ps
                           at FF, derated skew 156.0 ps; insertion 591.5 ps passes
                           (Top with its Clock Nets Routed First and Swaps on the
                           Route, section 8)
clean-2e516e6     both     make signoff from a clean clone: the partition's step
                           (fdp_port-abstract) exit 0 in 200 min, repeating port-i at
                           every stage compared; its sign-off run and the top's
                           global route were running when the machine was shut down
                           (Sign-off from a Clean Checkout, section 4)
================= ======== ========================================================

2 Commands
==========

The flow is run through make with seed 17 (FLOW_SEED in flow/flow.mk), the
partition with four threads unless a row says otherwise (FLOW_THREADS) and
the top with eight from run top-s6a on (FDP_TOP_THREADS). The commands behind the runs are listed below.

================ ==============================================================
Run              Commands
================ ==============================================================
port-synth-d2    make fdp_port-synth
port-synth-d4    ORFS synthesis with VERILOG_TOP_PARAMS="DESC_DEPTH 4" in a
                 scratch work folder
port-plan-d2     ORFS 3_3_place_gp with DIE_AREA and CORE_AREA of the plan
port-53-a        make ci-flow, make check-floorplan (668 s for ci-flow,
                 synthesis included)
port-53-b        make ci-flow (571 s, synthesis reused), make check-floorplan,
                 make fdp_port-abstract fdp_port-report fdp_port-image
top-reset        make fdp_top-synth fdp_top-place fdp_top-report
                 fdp_top-image
port-budgets     make fdp_top-place (re-placed the partition after the
                 budget change), make fdp_port-report
top-scan         make fdp_top-place fdp_top-report fdp_top-picture
port-h           make fdp_port-abstract FLOW_THREADS=4, then signoff run
                 signoff/fdp_port.toml -j 4 --out build/signoff/port-h
port-h-eco       make -f flow/flow.mk build/flow/fdp_port/results/asap7/fdp_port/eco/6_final.odb
                 FLOW_THREADS=6, then signoff run signoff/fdp_port.toml --only
                 slack,electrical,clocks,routing,lvs,equiv -j 8
top-d            make fdp_top-final FLOW_THREADS=8 (eight threads, seed 17)
port-h-eco2      make build/flow/fdp_port/results/asap7/fdp_port/eco/6_final.odb
                 FLOW_THREADS=4 (round one seeded from port-h-eco), make
                 fdp_port-abstract, then signoff run signoff/fdp_port.toml -j 4
                 --record
top-f            make fdp_top-final FLOW_THREADS=8, then signoff run
                 signoff/fdp_top.toml -j 8 --record, and python3
                 scripts/flat_timing.py --jobs 1
eco-trial-f      make -j2 fdp_top-eco-trial FLOW_THREADS=2
h1-c             flow/scripts/top_groups.tcl in place of the stitching hook, four
                 threads, in a scratch build folder
port-i           make fdp_port-abstract FLOW_THREADS=8 (commits 8c847c6 to
                 4dbc227), then signoff run signoff/fdp_port.toml -j 8 --record
top-s5a, top-s5b ORFS from synthesis with the flow of commits 8c847c6 and ff6ea40,
                 the views of port-h-eco2, four threads to placement and global
                 route and eight for the tree, in scratch build folders
top-s5c          as top-s5b from its placement, with the trunk script of the
                 trial (not committed), four threads
top-s5b-signoff  the final database and GDS of top-s5b copied into
                 build/flow/fdp_top, then signoff run signoff/fdp_top.toml --only
                 slack,clocks,electrical,routing,lvs -j 8 --out
                 build/signoff/fdp_top.s5b
top-s5b-whole    signoff run signoff/fdp_top.toml -j 6 --record --out
                 build/signoff/fdp_top.s5b_whole, on the same database
top-s6a          make -f flow/flow.mk fdp_top-cts FDP_TOP_WORK=build/s6top, then
                 fdp_top-grt (commit 0fab15f; the global route was written under
                 the name 5_1_grt.odb and renamed to the repair's input), then the
                 repair stage again through fdp_top-run after its two failed
                 attempts; eight threads (FDP_TOP_THREADS)
top-s6b          as top-s6a with the synchronizer's move in top_groups.tcl, in
                 build/s6top_b; stopped after placement
flat-top-s5b     scripts/flat_timing.py --port-dir build/signoff/fdp_port --top-dir
                 build/signoff/fdp_top.s5b_whole --jobs 3 --build build/flat_s5b
                 (commit b29a81a)
top-s6c          make -f flow/flow.mk fdp_top-cts, then fdp_top-grt,
                 FDP_TOP_WORK=build/s6top_c, with the flow of this pass's last
                 commit
own-s5b          make -f scripts/checks.mk scan-shift slvt-share fourstate with
                 CHECK_PORT_ODB and CHECK_TOP_ODB on the final databases, and
                 scripts/check_floorplan.py --level fdp_top on the top's (commit
                 1dd0195)
top-ir-s5b       make -f scripts/checks.mk top-ir with TOP_IR_ODB and TOP_IR_POWER
                 from build/signoff/fdp_top.s5b_whole (29 s, one thread)
top-ir-s5b-      scripts/top_ir.py --grid on copies of top-ir-s5b's grid file with
straps,          the extra straps written in by a few lines of Python (not
top-ir-s5b-      committed)
channels
top-s6a route    make -f flow/flow.mk fdp_top-do-5_2_route FDP_TOP_WORK=build/s6top
                 (commit 1dd0195, eight threads); stopped
top-s7-crit      flow/scripts/top_global_route.tcl with placement parasitics and
                 -critical_nets_percentage 10, through fdp_top-run on a copy of
                 top-s6a's 4_2_trunk.odb, two threads (not committed)
top-s7-region,   as top-s7-crit, with set_global_routing_region_adjustment before
top-s7-bus       global route (region), or with a trial script that routes the
                 long nets alone first at eight threads and then the stage's own
                 global route at two (bus); not committed
clean-1dd0195    make signoff on a fresh clone of commit 1dd0195 with an empty
                 build folder
top-s8b          flow/scripts/top_global_route.tcl through fdp_top-run with
                 FDP_GRT_INPUT on a copy of top-s6a's 5_1_grt.odb, FDP_TOP_THREADS=4
                 (commit 6b95c9d)
top-s8a          top-s6a's 5_1_1_groute.odb copied as 5_1_grt.odb into build/s8a,
                 then make -f flow/flow.mk fdp_top-do-5_2_route, fdp_top-do-5_3_fillcell,
                 do-5_route, do-5_route.sdc, do-finish and do-gds with
                 FDP_TOP_WORK=build/s8a (eight threads)
top-s8a-whole    signoff run signoff/fdp_top.toml -D work=build/s8a -D stage=base -j 6
                 --record --out build/signoff/fdp_top.s8a_whole (the stage variable
                 came in after the run; base was its only layout)
own-s8a          make -f scripts/checks.mk scan-shift slvt-share fourstate with
                 CHECK_PORT_ODB on port-i's final database and CHECK_TOP_ODB on
                 top-s8a's, and scripts/check_floorplan.py --level fdp_top on it
top-ir-s8a       make -f scripts/checks.mk top-ir with TOP_IR_ODB and TOP_IR_POWER
                 from build/signoff/fdp_top.s8a_whole (50 s, one thread)
top-s8c          make fdp_top-grt (commit 515630a, eight threads)
flat-s8a         python3 scripts/flat_timing.py --port-dir build/signoff/fdp_port
                 --top-dir build/signoff/fdp_top.s8a_whole --jobs 1 --build
                 build/flat_s8a (commit d4db244)
top-s8a-eco      make -f flow/flow.mk build/s8a/results/asap7/fdp_top/eco/6_final.odb
                 FDP_TOP_WORK=build/s8a (commit d4db244), stopped in its global
                 route; then the same stage through fdp_top-run with
                 FLOW_VARIANT=ecob, RUN_SCRIPT=flow/scripts/top_eco_repair.tcl and
                 the rule's variables (commit 10bb688)
top-ir-s8a-stubs scripts/top_ir.py --grid on a copy of top-ir-s8a's grid file with
                 the copies written in by a few lines of Python (not committed)
top-stubs-fp     a Tcl step after the channel straps on clean-2e516e6's top
                 floorplan, through fdp_top-run (not committed)
clean-2e516e6    make signoff on a fresh clone of commit 2e516e6 with an empty build
                 folder and an empty HOME
top-t0, top-t1   the views of clean-6f15c75's 4_cts.odb written by port_views.tcl
                 (FDP_VIEW_TREE=1, one corner a session), then ORFS through a
                 scratch makefile that includes flow/flow.mk: synthesis to global
                 placement once, then place, cts and fdp_top-grt-congested in two
                 copies, the second with SLEW_MARGIN=50 CAP_MARGIN=50 in the
                 environment; FDP_TOP_THREADS=4 (commit 6f15c75)
top-t1a, top-t1b flow/scripts/top_global_route.tcl through the same makefile on a
                 copy of top-t1's 4_2_trunk.odb, with PRE_GLOBAL_ROUTE_TCL naming a
                 scratch copy of top_route_prep.tcl that ends with
                 set_global_routing_layer_adjustment M6 0.0 (a), or with
                 GLOBAL_ROUTE_ARGS at -congestion_iterations 10 (b); three threads
top-s10          the partition's build and sign-off folders of clean-6f15c75 copied
                 into the project's build folder (the route stage's input checksum
                 written for the mended input list), then make -f flow/flow.mk
                 fdp_top-grt (commit dac770d, eight threads)
top-t1a route    ORFS do-5_2_route through the same makefile on top-t1a's global
                 route, FDP_TOP_THREADS=8
top-s10 route    make fdp_top-route, then make fdp_top-final (commit a502704, eight
                 threads)
top-s10-whole    signoff run signoff/fdp_top.toml -j 4 --record --out
                 build/signoff/fdp_top.s10_whole (commit a502704)
top-eco-inc      scratch scripts through a makefile that includes flow/flow.mk, on
                 top-t1a's 5_2_route.odb, four threads (not committed)
top-s10-eco-a    make -f flow/flow.mk build/flow/fdp_top/results/asap7/fdp_top/eco/
                 6_final.odb (commit 0f1a4c2, eight threads)
top-eco-est      a scratch script on top-s10's final database and extraction, two
                 threads (not committed)
top-s10-eco-b    the same target (commit 9a307c5)
top-s10-eco      the same target (commit a43f026, eight threads)
top-s10-eco-so   signoff run signoff/fdp_top.toml -D stage=eco --only
                 parasitics,slack,electrical,clocks,routing -j 6 --out
                 build/signoff/fdp_top.s10_eco (commit 3cb5bdf's configuration)
top-fp-straps    ORFS floorplan on a copy of top-s10's synthesis results through the
                 same scratch makefile (commit 8a7e08c), and a scratch count of
                 M1/M2-level supply shapes over the partitions
top-s12          make fdp_top-grt, make fdp_top-route (RTL of 3d7d67a, flow of
                 9eb1896, eight threads), from synthesis in the project's build
                 folder on port-i's views
top-s12-pl       a scratch worktree of 9eb1896 with the queue reset and the reset
                 register step, through a scratch makefile that includes
                 flow/flow.mk: synthesis to fdp_top-grt-congested,
                 FDP_TOP_THREADS=4
top-s12-swap     make fdp_top-final (commit 6b982fc, eight threads), whose swap
                 variant reads signoff run --only parasitics of the base
top-s12-whole    signoff run signoff/fdp_top.toml -j 8 --record --out
                 build/signoff/fdp_top.s12_whole (commit 78b1c3e)
top-ir-s12       make top-ir TOP_IR_ODB and TOP_IR_POWER on top-s12-whole's layout
                 and power (commit 78b1c3e)
own-s12          make signoff-check-scan-shift, -slvt-share, -fourstate and
                 -check-floorplan-placed, and scripts/check_floorplan.py on the
                 top's final database (commit 78b1c3e)
flat-s12         make flat-timing FLAT_TOP_DIR=build/signoff/fdp_top.s12_whole
                 with port-i-signoff's partition (commit 78b1c3e)
port-i-s13       signoff run signoff/fdp_port.toml -j 6 --record --out
                 build/signoff/fdp_port (commit 7d51eab)
top-s13          make fdp_top-grt, make fdp_top-route, make fdp_top-final (commit
                 7d51eab, eight threads) in the project's build folder
top-s13-swap     the swap step of make fdp_top-final above
top-s13-qp       a scratch worktree of 7d51eab with the two placement steps in
                 flow/scripts/top_groups.tcl, through the scratch makefile of
                 top-s12-pl from placement, FDP_TOP_THREADS=4
top-rst          a scratch worktree of a502704 with the unit reset registers, ORFS
                 synthesis to fdp_top-grt-congested at three threads on top-s10's
                 partition views (not committed)
top-rst2         as top-rst, with the split of the resets, in the same worktree
                 (three threads)
top-t1c          a scratch Tcl step (the broadcast trees routed alone after the
                 trunk, as top_trunk_route.tcl does) and then
                 flow/scripts/top_global_route.tcl with FDP_GRT_INPUT on its
                 result and M6 at 0%, three threads (not committed)
================ ==============================================================
