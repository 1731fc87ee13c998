===========================================================
Top with its Clock Nets Routed First and Swaps on the Route
===========================================================

1 Starting Point
================

Run top-s12 is the top of the RTL of commit 3d7d67a (the units' reset
registers, split by partition and by half, Top on the Final Views, Routed
and Repaired in Place, section 7) and the strap step of commit 8a7e08c,
built by `make` in the build folder from synthesis at eight threads, on
the partition's final views (run port-i). It is the first top of that RTL
and strap step, and the first with two changes made in this pass: every
clock net is routed before the signal nets (section 2), and the final
database is that of threshold voltage swaps on the routed database
(section 5). Times are wall-clock on this machine; what ran beside a stage
is said where it matters.

2 Clock Nets Routed before the Signal Nets
==========================================

In run top-s10 only the trunk (core_clk, the trunk legs and repeaters and
the eight tap nets) was routed before the signal nets. The rest of the
tree, the branch trees, the gated nets and the delay chains, was routed
with the signal nets, and in the congested spine its nets took detours
(scratch query of run top-s10's final database, wire from the database,
half perimeter from the pins):

================================ ====== ================ ===================
Net (run top-s10)                Sinks  Wire             Where
================================ ====== ================ ===================
clknet_leaf_8_clknet_regs2       4      361.6 um         122 um of it on M2
clknet_leaf_22_clknet_regs3      4      309.4 um         205 um on M5; four
                                                         clock gates within
                                                         70 x 60 um
clknet_leaf_0_clknet_regs3       4      256.7 um
================================ ====== ================ ===================

The gated clock of u_rsp_bus.u_west_gate came 164 ps (wire and gate)
after its leaf buffer clknet_leaf_22 at FF. That is the capture side of
run top-s10-whole's worst hold path (-153.22 ps, west_port[3].read_request[8]
to the return bus's west_beat[259]/SI): the tree had been balanced on
placement estimates that the detour did not keep. On the launch side of
the repair round's worst setup path, u_host_arb.u_read_mask_gate was
clocked 269 ps after its leaf at SS.

flow/scripts/top_trunk_route.tcl now routes every net of the clock type
(the tree builder marks each net it makes; a clock pin on any other net is
an error, FLW-0995) in the stage that routed the trunk alone: all other
nets hidden, global and detailed route, every clock net checked for a
wire. The global route after it keeps those wires and their guides. In
run top-s12 the stage routed 26 trunk nets and 2,619 other clock nets in
13 minutes: 50,747 um of wire (run top-s10 had 50,478 um on its clock
nets), 0 violations, and no clock net longer than 189 um (run top-s10:
362 um).

3 Clock Tree and Global Route
=============================

=============================== ================= =================
Figure                          top-s10           top-s12
=============================== ================= =================
Setup after the tree            -153.08 ps        -17.95 ps
Hold after the tree             n/r               -8.39 ps
Top register arrival by branch  n/r               503.3 to 514.5 ps
                                                  (partitions' 507.4
                                                  to 509.7 ps)
Global-route overflow           0                 1 (M6)
Global-route wire               n/r               1,839,685 um
Global-route time               46 min            58 min
Setup at global route           -448.42 ps        -315.45 ps
Hold at global route            -151.25 ps        -13.36 ps
=============================== ================= =================

The setup gain comes from the split unit resets (trial top-rst2 reached
-280.9 ps at three threads); the hold gain from the clock nets' own route
(top-rst2, with the old clock route, had -60.6 ps).

The misses at global route by class (a scratch script around
find_timing_paths on the global-route database, its own incremental
global route and estimates, four threads; it reads -365.5 ps where the
stage read -315.45 ps): 1,306 setup endpoints and 4 hold endpoints
(worst -5.6 ps, a scan path in the write gather).

=============================================== ========= ========== =========
Start to end (register groups)                  Endpoints TNS ps     Worst ps
=============================================== ========= ========== =========
u_host_arb.queue[].head_valid to u_host_arb     147       -18,540    -313.6
(the read payload registers and queue gates)
u_wr_rst (write gather's centre reset) to       447       -16,107    -170.8
u_wr_gather (W FIFO entries and their clock
gates, gather, output and skid registers)
u_wr_gather.fifo_free to u_host_arb (the write  130       -14,293    -167.8
payload registers and gates)
u_arb_rst (host arbiter's reset) to u_host_arb  184       -12,970    -221.5
(the queues' write slots, heads, tails, gates)
u_port0 to u_wr_gather (west_beat)              55        -4,428     -286.2
u_csr_if.east_command to u_port5, u_port6,      59        -5,538     -365.5
u_port7 (configuration data)
u_rsp_bus.input_beat to u_rd_tags               127       -2,055     -46.0
all                                             1,306     -81,169    -365.5
=============================================== ========= ========== =========

The remaining reset paths are those of units whose reset register drives
registers along much of the strip (the W FIFO's 15 entries of 289 bits,
the queues beside each partition), and could take the registers of their
partitions as the input stages do. The host arbiter's grant loop (queue
heads and the W FIFO's free count to the payload registers at the quarter
points) is the other large class. The register port's east command
register feeds u_port6 and u_port7 across the strip. None of these was
changed in this pass.

Where the registers of those classes were placed (scratch query of the
global-route database; x along the strip, whose middle is at 420 um;
loads are the registers, clock gates and partitions that a register's
output reaches through combinational cells and buffers):

=============================== ================ ===========================
Register (run top-s12)          Placed at x      Its loads
=============================== ================ ===========================
u_arb_rst                       264 um           1,915, x = 2 to 803 um,
                                                 median 316 um
u_wr_rst                        263 um           5,425, x = 101 to 789 um,
                                                 median 445 um
u_wr_west_rst                   228 um           315, x = 60 to 616 um,
                                                 median 419 um
u_wr_east_rst                   727 um           303, x = 560 to 764 um,
                                                 median 630 um
u_rsp_rst                       473 um           1,399, median 497 um
u_csr_if.east_command (41)      124 to 228 um    u_port4 to u_port7, whose
                                                 outlines start at x = 426,
                                                 531, 636 and 742 um
u_wr_gather.west_beat (290)     60 to 616 um,    the west half's gather
                                median 419 um    register
u_wr_gather.entry[] (4,527)     322 to 665 um    the W FIFO
=============================== ================ ===========================

The unit reset registers stand some 200 um from the middle of their loads,
and the register port's east command register stands at the west end
beside the register port, 400 to 700 um from the partitions it feeds,
where the partitions' budget for configuration inputs counts on a top
register up to 170 um away (Deauville-FDP Specification, sections 5.5 and
7.1). Both are placement; the next pass's candidates are a
placement step after global placement that puts each unit reset register
at the median of its loads and draws the quarter-point configuration
registers to their partitions, and, in the RTL, the queues' reset from
their partitions' registers (as their input stages have it) and reset
registers of their own for the W FIFO's entries.

4 Trial top-s12-pl: Queue Resets and Reset Registers at their Loads
====================================================================

Two changes from section 3, tried together in a scratch worktree on the
flow of commit 9eb1896 (synthesis to global route, four threads, beside
run top-s12's detailed route):

- RTL: each of the host arbiter's eight queues (read head and tail, write
  slot and their valid bits and clock gates) takes its reset from its
  partition's reset register (port_rst_n), as the queue's input stage
  already does; every one is released in the same cycle as before. The
  bench passes on it (`signoff run --only lock,design,bench`: design 14
  of 14, bench 13 of 13, slowest port 3.262 GB/s).
- Placement: after global placement (flow/scripts/top_groups.tcl), each of
  the five unit reset registers is moved to the median of its loads (the
  registers, clock gates and partitions that its output reaches through
  combinational cells): u_wr_rst from x = 278.5 to 450.6 um (5,253 loads),
  u_wr_west_rst from 220.2 to 414.8 um, u_wr_east_rst from 705.7 to 627.2
  um, u_arb_rst from 270.6 to 314.0 um (376 loads without the queues),
  u_rsp_rst from 527.1 to 500.5 um.

================================ ============== ==============
Figure (global route)            top-s12        top-s12-pl
                                 (8 threads)    (4 threads)
================================ ============== ==============
Setup after the tree             -17.95 ps      -26.74 ps
Hold after the tree              -8.39 ps       -0.87 ps
Overflow                         1              0
Wire                             1,839,685 um   1,795,602 um
Setup                            -315.45 ps     -274.53 ps
Hold                             -13.36 ps      -11.08 ps
Setup endpoints (class script)   1,306          608
Setup TNS (class script)         -81,169 ps     -41,524 ps
================================ ============== ==============

The write gather's centre reset and the queues' resets leave the list of
classes; the largest left are the W FIFO's free count into the host
arbiter (-13,331 ps, 130 endpoints, worst -202.4 ps), the write gather's
west half reset (-8,394 ps: west_beat's 290 registers still spread from
x = 60 to 616 um), the queue heads (-4,537 ps) and the register port's
east command (-3,279 ps to u_port6 and u_port7). The two runs differ in
thread count as well, so the table compares more than the two changes.
Run top-s12 was already in detailed route, so neither is in its layout.
Both are taken into the RTL and the flow by the commit that follows this
record's section (the RTL change is listed in Deauville-FDP Specification,
section 7.1); with them the bench, coverage and mutants pass (scratch
worktree, `signoff run --only lock,design,bench,coverage,mutants -j 4`:
design 14 of 14, bench 13 of 13, coverage 3 of 3, mutants 2 of 2), and no
top of the flow is built on them yet.

5 Detailed Route of Run top-s12
===============================

`make fdp_top-route` (eight threads; the trial of section 4 and its class
script ran beside it for most of the time):

.. code-block:: text

   violations after each iteration
   50,239  5,265  2,993  672  392  323  266  254  218  217  132  114  56  51  51  28
   left:   28 (10 shorts, 7 metal spacing, 6 end-of-line keep-out, 2 cut
           spacing, 2 end-of-line spacing, 1 cut short), 26 of them within
           410.4 to 412.8 um by 252.4 to 255.5 um and two at x = 417.2 um
   time:   2 h 6 min, peak 19.7 GB
   wire:   1,684,511 um (M2 280,443, M3 326,689, M4 369,586, M5 185,241,
           M6 403,847, M7 118,702), 918,111 vias

Against run top-s10 (37,469 after iteration 0, one violation left after
1 h 42 min) the router started from more violations and left more. The
28 sit in one spot of about 2.5 by 3 um at the middle of the spine, among
some 40 small cells of the grant loop's control (OR4, AND4, OA22 and
inverters at 0.27 um row pitch), the stretch into which the loop is drawn
after global placement: the router cannot reach all of their pins there.
Run top-s10's one violation was at (411.8, 250.5) um, the same stretch.

6 Threshold Voltage Swaps on the Routed Database
================================================

The top's repair with buffers and an incremental reroute read -164.79 ps
on its own estimates and -1,445.9 ps at sign-off (Top on the Final Views,
Routed and Repaired in Place, section 5). The top's final stage is now a
round that moves no wire: flow/scripts/top_eco_swap.tcl, flow variant
swap, reads sign-off's extraction of the base's final database (`signoff
run --only parasitics`, slow and fast corners) and swaps flavours only. The
R, L and SL flavours of a cell share footprint and pin shapes, so the
extraction holds for the swapped database and sign-off reads the slack
that the round read. In each of three passes every L and R combinational
cell on the worst path to each failing setup endpoint goes to SL at once;
hold is then timed at both corners and every swapped cell on a path whose
hold fell below 3 ps and below its slack before the pass is put back and
not swapped again. A last step swaps cells towards R on the worst path to
each endpoint that still misses hold, where 10 ps of setup stay around the
cell. Flops and clock cells keep their flavour.

On run top-s10's routed database the round took setup from -454.15 to
-418.63 ps and TNS from -238.8 to -76.1 ns (the 1,208 hold misses there
are of the clock detours of section 2, and stayed). On run top-s12, with
`make fdp_top-final` (commit 6b982fc's flow):

=========================== ===================== =====================
Figure (sign-off's          top-s12 base          top-s12 swapped
extraction, the round's
own timing)
=========================== ===================== =====================
Setup, SS                   -445.33 ps            -275.29 ps
Setup TNS, SS               -212,534.6 ps         -32,837.2 ps
Failing setup endpoints     2,742                 593 (before pass 3)
Hold, FF                    -8.79 ps              -8.79 ps
Hold, SS                    +15.21 ps             +15.21 ps
Slew misses, SS             672                   648
Cells swapped               -                     3,583 (3,554 to SL in
                                                  pass 1, 127 put back)
SL cells of the top         -                     9,440 of 55,575 core
                                                  cells (17.0%)
=========================== ===================== =====================

The hold step tried 346 endpoints and swapped 5 cells: the paths that miss
hold are mostly hold buffers and scan connections, already R or without
setup room. Setup at the routed base (-445.33 ps) is 130 ps worse than at
global route (-315.45 ps), and the slew misses (672) are more than run
top-s10's (382); these were not read path by path in this pass.

7 Whole Sign-off of Run top-s12
===============================

`signoff run signoff/fdp_top.toml -j 8 --record --out
build/signoff/fdp_top.s12_whole` (signoff 1.6d, configuration of commit
78b1c3e, the swap variant's database and GDS; flat timing, the own checks
and the IR check ran beside it) ends in SIGNOFF FAIL with 21 checks passed:

=================== ================================================================
Check               Figure (run top-s12-whole)
=================== ================================================================
slack               setup -275.29 ps at SS (591 of 27,023 endpoints, 32.63 ns in
                    all; u_csr_if.east_command[17] to u_port7/cfg_wdata[17]),
                    -80.66 ps at TT (9 endpoints); output setup -102.51 ps on 2 of
                    1,076 outputs (u_port5/scan_out[2] to scan_out[22]); hold
                    -8.79 ps at FF on 138 endpoints (west_beat[106] to
                    gather_beat[69]/SI), in func and shift
electrical          645 slew misses at SS (worst 0.944 ns at _49668_/B), 382 at TT,
                    322 at FF; capacitance passes
clocks              clock-pin slew 105.94 ps at TT on 5 of 11,732 pins
                    (u_host_arb.queue[7].head_valid); port-register skew passes
routing             the router's violations of section 5 and an M4 spacing of VDD
                    to net25870 at (552.3, 251.9) um
lvs                 6 shorts, all in the router's spot
drc                 2 markers of M4.S.1 (vertical M4 spacing) at (552.32, 251.88) and (552.32, 251.90) um, the place of routing's M4 spacing of VDD to net25870; 493 of 2,465 windows; 224,048 markers in the 16 rules that stock blocks break too are not judged
ir                  2.7211% (VDD) and 3.307% (VSS) at u_port4's own node: the
                    'tool:' row, the same as on run top-s10
=================== ================================================================

Equivalence, the RTL comparison, structure, crossings, gate-level
simulation (18 of 18), power (384.16 mW), placement, macros, the grid, the
corners, the constraint checks, the bench, coverage and mutants pass.
Against run top-s10-whole, setup is 179 ps better with 1,930 fewer
endpoints missed, hold 144 ps better, the clock-pin slew misses fall from
10 pins at 190.12 ps to 5 at 105.94 ps, and the channel straps' shorts
and DRC markers over u_port0 and u_port1 are gone; the slew misses rise
from 382 to 645.

8 Own Checks, IR and Flat Timing
================================

On the final databases of port-i and top-s12 (swap variant), beside the
sign-off run:

================================ ==================================================
Check (run)                      Result
================================ ==================================================
Scan shift (own-s12)             SCAN SHIFT PASS: fdp_port's 4 chains (3,498 to
                                 3,499 flops) and fdp_top's 3 (5,813, 5,814 and 83)
                                 return the pattern
Four-state reset (own-s12)       FOURSTATE PASS: 47 control outputs known in 2,000
                                 samples after reset
SLVT share (own-s12)             7.2% of 70,129 cells (fdp_port), 17.0% of 55,669
                                 (fdp_top), limit 28%
Floorplan and scan targets       both placed levels pass (11 and 8 checks), and the
(own-s12)                        top's final database passes its 8; the target
                                 `make check-floorplan-final` stops on the
                                 partition's final database, whose cells with the
                                 tree and hold buffers fill 63.7% of the free area,
                                 against the check's band of 50 to 56%, which
                                 holds the specification's figure at placement
Top IR (top-ir-s12)              TOP IR PASS: 0.720% (VDD) and 0.719% (VSS) at the
                                 spine's north rows near x = 545 um; partition pins
                                 0.119 to 0.129%; 1.059% in run top-s8a, before the
                                 channels' M5 straps were in a routed top
Flat timing (flat-s12)           FLAT TIMING FAIL, 9 limits missed, 0 errors
                                 (func and shift, SS, TT and FF): setup -475.3
                                 ps at SS in func mode on 821 endpoints, the
                                 worst from scan_in[17] into u_port4's
                                 g_stage[3].data[177]/SI (a scan input, timed
                                 in func mode; not read further), -318.8 ps at
                                 TT, -206.6 ps at FF; hold -8.5 ps at FF in func
                                 and shift (crossings -2.3 ps); derated skew
                                 156.0 ps at SS (125.6 FF, 134.6 TT) against
                                 100 ps, nominal 87.0 ps; insertion 591.5 ps at
                                 SS, within the 595 ps limit (822.3 ps in run
                                 flat-s8a): trunk 310.6 ps, partition pin to
                                 register up to 280.9 ps, the eight branches
                                 within 8.7 ps; shift-mode setup passes
================================ ==================================================

The levels check fails: it finds that the partition's sign-off record
(port-i-signoff, build/signoff/fdp_port/report.json) is older than changes
to rtl/fdp_top.sv, rtl/fdp_wr_gather.sv (both of commit 3d7d67a, the split
unit resets) and rtl/fdp_host_arb.sv (commit dcba0ce, committed while this
run was in its DRC step, after its RTL checks had passed on the RTL of
78b1c3e). The partition's own RTL did not change; its sign-off run has to
be repeated on the present RTL for the check to pass, which was not done in
this pass. The run wrote its figures to runs/signoff.csv.

9 Result
========

- Every clock net of the top is now routed before the signal nets, and
  the tree holds its balance through routing: hold at sign-off is -8.79 ps
  (-153.22 ps in run top-s10), insertion across the hierarchy 591.5 ps
  (822.3 ps), derated skew 156.0 ps (393.7 ps).
- Threshold voltage swaps on the routed database against sign-off's own
  extraction are the top's final stage; they move no wire, and sign-off
  reads exactly what they read: setup -445.33 to -275.29 ps, TNS -212.5 to
  -32.8 ns.
- The whole sign-off of run top-s12 ends in SIGNOFF FAIL with 21 checks
  passed. Open: setup (-275.29 ps), hold (-8.79 ps), 645 slew misses, 5
  clock pins over their slew limit, the router's 28 violations in one spot
  among the grant loop's control cells with 6 LVS shorts there, 2 DRC
  markers, and IR on its 'tool:' row (the own check passes at 0.720%);
  levels fails on the partition's older sign-off record.
- Next: a top on the RTL and flow of commit dcba0ce (queues on their
  partitions' resets, unit reset registers at their loads: half the TNS at
  global route in trial top-s12-pl); the register port's east command
  register drawn to its partitions, or a pipeline stage; room for the
  grant loop's control cells where the router leaves its violations; and
  the partition's sign-off run again on the present RTL.
