=====================================
Top on the Present RTL
=====================================

1 Starting Point
================

Run top-s13 is the top of the RTL of commit dcba0ce (the host arbiter's
queues on their partitions' reset registers, each unit reset register moved
to its loads after global placement), built by `make fdp_top-grt`,
`make fdp_top-route` and `make fdp_top-final` in the build folder at eight
threads on the partition's views of run port-i. Its flow is that of run
top-s12 (Top with its Clock Nets Routed First and Swaps on the Route).

2 Partition Sign-off on the Present RTL
=======================================

The levels check of run top-s12-whole failed because the partition's
sign-off run was older than the top's RTL changes. The partition's own RTL
and layout did not change, and its whole run was repeated on the present
checkout (run port-i-s13): SIGNOFF PASS with 27 checks, and the 14 figures
written to runs/signoff.csv are those of run port-i-signoff (setup
+5.24 ps, hold +3.26 ps, power 45.096 mW).

3 Global Route, Detailed Route and Swaps
========================================

Global route reached exactly the figures of trial top-s12-pl, which ran the
same changes at four threads:

=============================== ================= =================
Figure                          top-s12           top-s13
=============================== ================= =================
Setup after the tree (log)      -17.95 ps         -26.74 ps
Global-route overflow           1                 0
Setup at global route           -315.45 ps        -274.53 ps
Hold at global route            -13.36 ps         -11.08 ps
Detailed route                  2 h 6 min, 28     2 h 35 min, 87
                                violations        violations
Wire after detailed route       1,684,511 um      1,663,973 um
Setup before the swaps          -445.33 ps        -319.46 ps
Setup after the swaps           -275.29 ps        -233.97 ps
TNS after the swaps             -32.8 ns          -13.7 ns
Hold at FF after the swaps      -8.79 ps          -4.78 ps
Cells swapped, SL share         3,583, 17.0%      3,236, 16.3%
=============================== ================= =================

The swap figures are the swap step's own (FLW-0962), read on sign-off's
extraction of the base's final database:

.. code-block:: text

   [INFO FLW-0962] before   setup -319.46 ps (TNS -82710.3), hold 12.49 ps at slow, -5.01 ps at fast, slew misses 370
   [INFO FLW-0962] swapped  setup -233.97 ps (TNS -13710.7), hold 12.49 ps at slow, -4.78 ps at fast, slew misses 352

The detailed router stopped with 87 violations, more than the 28 of run
top-s12; where they lie was not read in this pass.

4 Quarter-Point Registers (trial top-s13-qp, failed)
====================================================

Two placement steps were tried after global placement in a scratch copy of
flow/scripts/top_groups.tcl. The write gather's outer beat registers
(west_beat, east_beat) and the register port's command registers
(west_command, east_command) were moved in x to the middle of the partition
pins that they take from or drive, with the inverters, buffers and
single-load logic that only they use, and the buffers on those nets were
removed for repair to insert again. The W FIFO's free count was added to
the grant loop's registers. A first attempt moved the registers alone: the
output inverter of east_command[38] stayed at the old place, and the net
went back to it through 11 repeaters with a 656 ps slew at u_port7. A
second attempt passed a malformed list to remove_buffers, which then took
out every buffer of the design (27,344); the step now checks the count.

=============================== ================= =================
Figure                          top-s13           top-s13-qp
=============================== ================= =================
Buffers from repair at          6,714             12,829
placement
Setup after the tree (log)      -26.74 ps         -113.74 ps
Global-route overflow           0                 4
Setup at global route           -274.53 ps        -487.30 ps
Failing endpoints, TNS          608, -41.5 ns     1,340, -144.9 ns
=============================== ================= =================

The free count's class (fifo_free to the write payload registers) fell from
-13.0 ns to -1.8 ns, but the moves made new misses: the beat registers to
the centre register (-410.8 and -384.1 ps), the core reset synchronizer to
the moved command registers (-494.0 ps), and the return bus's input beat to
the read ID table (-32.0 ns over 256 endpoints), which the two changes
together displaced. The steps are not committed. The free count in the
loop should be tried alone, and the command registers need their reset
from a register at the quarter point before they can move.

5 Slew and Hold Repair at Global Route (scratch, not committed)
===============================================================

top-s13's global-route database was loaded again in a scratch script and
repaired with repair_design (50% slew and capacitance margins) and
repair_timing -hold (5 ps), each with an incremental reroute. Slew
violators went from 238 to 1 with 4,675 new cells, and hold repair added
446 cells. The reloaded database has no estimate for the clock nets that
the trunk stage routed in detail (EST-0026), so its slack (-245.14 ps
before, -216.58 ps after) is not comparable with the flow's, and the
detailed route of such a database was not tried. The top's slew misses
come from nets that global route lengthens after placement's repair; one
is the flat run's worst path (section 6).

6 Flat Timing's Worst Path
==========================

Run flat-s12's worst setup path (-475.3 ps, scan_in[17] to u_port4's
g_stage[3].data[177]/SI in func mode) was reported in a scratch sta session
with the flat script's settings:

.. code-block:: text

   1  129.2  105.8   64.6  817.8 ^ place23403/Y (BUFx4_ASAP7_75t_SL)
            2140.9  717.6 1535.4 ^ u_port4/hold14707/A (BUFx2_ASAP7_75t_R)

The last top net before the partition carries 129.2 fF with a 2.14 ns slew
and 717.6 ps of wire delay, from a buffer near the scan pins at x = 122 um
to u_port4's pin at x = 520 um. The path is a slew miss of the top, not a
budget between the levels. The other scan inputs into u_port4 and u_port3
miss by 155.9 and 120.3 ps.

7 Whole Sign-off
================

The whole run on top-s13's final database (run top-s13-whole, signoff
1.6d, eight jobs, 66 min) ends in SIGNOFF FAIL with 21 checks passed:

=============================== ================= =================
Check                           top-s12-whole     top-s13-whole
=============================== ================= =================
Setup at SS                     -275.29 ps, 591   -233.97 ps, 243
                                endpoints         endpoints
Setup at TT                     -80.66 ps         -12.95 ps
Hold at FF                      -8.79 ps, 138     -4.78 ps, 114
Slew misses at SS               645               352
Clock-pin slew at TT            105.94 ps         62.38 ps
Router violations               28                87
LVS shorts                      6                 11
DRC markers                     2                 14
Levels                          fails (older      passes (only its
                                partition record) pending row fails)
Power                           384.16 mW         384.48 mW
=============================== ================= =================

The worst setup path is now the grant loop's free count
(u_wr_gather.fifo_free[1] to a clone of the east write payload's clock
gate enable). Every router violation, LVS short and DRC marker lies in
411 to 414 um by 249 to 257 um among the grant loop's control cells. IR is
the 'tool:' row, read again with the same figures (2.7211% and 3.307%).

8 Own Checks, IR and Flat Timing on top-s13
===========================================

On the final databases of port-i and top-s13 (swap variant), and on the
extraction and power of run top-s13-whole:

================================ ==================================================
Check (run)                      Result
================================ ==================================================
Scan shift (own-s13)             SCAN SHIFT PASS: fdp_port's 4 chains (3,498 to
                                 3,499 flops) and fdp_top's 3 (5,813, 5,814 and
                                 83) return the pattern; 11,710 top scan flops,
                                 all on the traced chains
Four-state reset (own-s13)       FOURSTATE PASS: 47 control outputs known in 2,000
                                 samples after reset (the RTL, with 10 lines
                                 rewritten for Icarus)
SLVT share (own-s13)             7.2% of 70,129 cells (fdp_port), 16.2% of 56,388
                                 (fdp_top), limit 28%
Floorplan and scan targets       both placed levels pass (11 and 8 checks), and the
(own-s13)                        top's final database passes its 8
Top IR (top-ir-s13)              TOP IR PASS: 0.612% (VDD) and 0.650% (VSS) at
                                 the spine's north rows near x = 528 to 538 um
                                 (clock buffers of the return bus's input
                                 registers); partition pins 0.119 to 0.129%;
                                 0.720% and 0.719% in run top-ir-s12
Flat timing (flat-s13)           FLAT TIMING FAIL, 7 limits missed, 0 errors, in
                                 48 min at two jobs: setup -368.7 ps at SS in
                                 func mode on 564 endpoints (390 of them
                                 crossings), the worst from
                                 u_csr_if.east_command[25] to u_port7's
                                 u_port_regs.wdata[25]; -149.5 ps at TT (29
                                 endpoints), -3.8 ps at FF (2); hold -4.5 ps at
                                 FF in func and shift on 100 endpoints
                                 (u_host_arb.queue[1].head[9] to
                                 queue[2].head[10]/SI, the top's own hold miss;
                                 crossings +1.2 ps); derated skew 151.5 ps at SS,
                                 115.1 ps at FF and 121.6 ps at TT against 100 ps,
                                 nominal 75.1 ps at SS; insertion 593.5 ps at SS
                                 within the 595 ps limit; shift-mode setup passes
================================ ==================================================

Against run flat-s12 the worst setup moved from a scan input into u_port4
(-475.3 ps, a slew miss of the top) to the register port's east command
register, which global placement leaves at the west end of the spine, some
400 um from u_port7 (trial top-s13-qp, section 4). The top's own sign-off,
with the partition's view, reads at most -233.97 ps on any path, so this
crossing reads worse flat than against the view; the path was not compared
point by point with the view in this pass. The flat run also reports the
partition's insertion from pin to register at 280.9 ps against its 230 ps
budget. Hold and skew improved (-8.5 to -4.5 ps, 156.0 to
151.5 ps derated).

The routed picture is doc/images/fdp_top_routed_s13.png (make
fdp_top-image-routed, every second pixel kept by a scratch klayout script).

9 Grant Loop Spread Evenly (trial top-s14-spread, failed)
=========================================================

All 87 router violations of run top-s13 lay at 411 to 414 um by 249 to
257 um. Cell and pin counts on top-s13's global-route database in bins of
2 um by 4.32 um (a scratch script) showed the cause: at 408 to 418 um by
246 to 255 um the cells fill 86 to 103% of the area, with 2 to 3 times the
signal pins of the bins around (up to 238 pins in a bin against 40 to 90),
and 59 of the cells there are the grant loop's registers. The loop step
scaled each loop cell's distance from the middle by 20/359, so cells that
global placement had left 40 to 220 um west of the middle landed within
10 um of one another.

A scratch copy of flow/scripts/top_groups.tcl kept the loop cells' order in
x and their rows, gave each a share of the 40 um stretch in proportion to
its area, and added the W FIFO's free count to the loop's registers (706
cells, 96.4 um2, against 643 and 88.2 um2). From placement at four threads,
with top-s13's synthesis and floorplan:

=============================== ================= =================
Figure                          top-s13           top-s14-spread
=============================== ================= =================
Setup after the tree (log)      -26.74 ps         -31.30 ps
Global-route overflow           0 (23 extra       0 (27 extra
                                iterations)       iterations)
Global-route wire               1,795,602 um      1,811,453 um
Setup at global route           -274.53 ps        -456.14 ps
Hold at global route            -11.08 ps         -13.31 ps
Failing endpoints, TNS          608, -41.5 ns     690, -58.4 ns
=============================== ================= =================

By class (start and end register groups, the class script on each global
route): the free count to the write payloads went from -13.0 ns (128
endpoints, worst -202.4 ps) to -0.09 ns (6 endpoints, worst -45.4 ps), but
the west write gather's reset to the west beat registers went from -8.4 ns
(123 endpoints, worst -196.8 ps) to -29.2 ns (200 endpoints, worst
-456.7 ps), and the arbiter's reset to the read and write payloads rose to
-2.2 and -2.0 ns. The worst path (a scratch sta report at global route)
runs from the reset register at x = 413.5 um, where the reset step puts
it at its loads' median, through seven repeaters west to its gate at
x = 204 um, and then 400 um east through three placement buffers with
slews of 178 to 251 ps to west_beat[234] at x = 604 um: global placement
put this west beat register in the east half. The spread changes the
timing-driven placement's input and so where the beat registers land; the
beat registers' spread along the spine is the cause of the class in both
runs. The step is not committed; router congestion at the loop was not
judged, since the trial was not routed in detail.

The beat registers' places on top-s13's placed database (a scratch
script, x of each register's left edge):

============ ========= ======= ======= ======= ======= ======= ===============
Registers    Count     min um  10% um  median  90% um  max um  east of the
                                       um                      middle (420 um)
============ ========= ======= ======= ======= ======= ======= ===============
west_beat    290       11.4    170.9   416.4   602.1   627.1   117
east_beat    290       502.4   568.6   627.8   699.4   769.0   290
gather_beat  290       313.9   343.0   435.2   623.2   647.5   176
============ ========= ======= ======= ======= ======= ======= ===============

The west beat registers, which take the beats of u_port0 to u_port3
(x = 3.9 to 415 um), spread over the whole west half and 117 of them lie
east of the middle, as far as 627 um, beside the east beat registers; the
west reset's paths to them cross the middle twice. Holding each half's
beat registers in their half, without moving them to their partitions'
pins as trial top-s13-qp did, is the next placement step to try.

10 Repair of the Last Misses on the Routed Top (run top-s13-fix, stopped)
=========================================================================

The swaps leave misses that no swap can take: slew on nets that global
route made longer than placement's repair saw, hold on scan paths from one
register's output straight to the next register's scan input (flops keep
their flavour), and clock-pin slew at a few leaf buffers. A new stage,
flow/scripts/top_eco_fix.tcl (`make fdp_top-fix`, flow variant fix),
repairs them on the swapped database against the same extraction that
the swaps read, and routes again only the nets of changed cells and of
the cells beside them; every other wire, the clock trunk's among them, is
kept. The repair round that routed every net again (run top-s10-eco) lost
the trunk's routes and read -1,445.9 ps at sign-off.

On run top-s13's final database, eight threads, the repair's own figures
(sign-off's extraction on kept nets, placement estimates on new ones):

.. code-block:: text

   [INFO FLW-0992] before   setup -233.97 ps (TNS -13710.7), hold -4.78 ps at fast, 12.49 ps at slow, slew misses 352, capacitance misses 0
   [INFO FLW-0993] Clock leaf buffers sized up: 9
   [INFO RSZ-0038] Inserted 584 buffers in 935 nets.
   [INFO FLW-0992] slew     setup -233.21 ps (TNS -10879.7), hold -11.27 ps at fast, -6.37 ps at slow, slew misses 74, capacitance misses 0
   [INFO RSZ-0032] Inserted 510 hold buffers.
   [INFO FLW-0992] hold     setup -233.21 ps (TNS -11663.9), hold -1.72 ps at fast, 14.11 ps at slow, slew misses 74, capacitance misses 0

The slew repair took the slew misses from 352 to 74 and, by making the
long nets faster, opened 530 hold misses, which the hold repair took back
to -1.72 ps (RSZ-0064: not all within the 3 ps margin). With the
partition's reach for the nets routed again (2 um and one row around each
of the 1,184 changed cells) 17,559 nets were to be routed again, and the
incremental global route had not ended after 100 minutes; with only the
cells that abut a changed cell in its row or overlap it in the rows above
and below, 8,082 nets (44 of them clock nets), and it had not ended after
50 minutes, still in its maze route (a stack read with gdb:
FastRouteCore::mazeRouteMSMD under GlobalRouter::endIncremental). Both
attempts were stopped; the stage has not reached its detailed route, and
no sign-off figure exists for it. The global route of the whole top takes
36 to 54 minutes in the flow, so a full global route on the kept wires,
as the partition's round does, was tried next (run top-s13-fix2): the
touched nets lose their wires, and the whole top is routed globally with
the flow's settings, which leaves every net with wires as it is. The
repair read the same figures as above; then:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 8082
   [INFO GRT-0303] Global routing runtime = 00:21:53
   Total overflow 0, wire 454,256 um
   [INFO FLW-0996] Global route of the whole top: 54000 nets kept their wires, 0 got their guides again
       Completing 60% with 44989 violations.
       elapsed time = 00:21:43, memory = 20920.79 (MB).
   [ERROR DRT-1231] Pin u_wr_gather.entry\[14\].beat\[60\]$_DFF_P_/D does not have access point

The global route of the 8,082 nets ended with no overflow in 22 minutes,
but the detailed router stopped in its first iteration, 22 minutes in, on
a pin without an access point on a net that the stage had kept, with
44,989 violations at 60% of that iteration (the base's whole first
iteration had about 52,000 for every net). The stage ran for 57 minutes
and wrote no routed database. The register lies at 406.7 to 408.0 um by
256.2 um (its place in the stage's global-route database, read in a
scratch script), beside the spot where the base's own route left its 87
violations and where the grant loop's cells fill up to 103% of the area
(section 9): the kept wires there leave its pin no access, so the loop's
density stands in the way of this stage as well. The kit's advice for DRT-1231 is to destroy
those nets' wires too and route again; the count of violations beside the
kept wires was not read, and no further attempt fitted in this pass. The
stage stays a target of its own (`make fdp_top-fix`, global route mode
full), outside the flow's chain; the top's final database is the swaps'.

11 Placement Steps and Quarter-Point Register Port (trials top-s15-half and top-s15-qp, in progress)
====================================================================================================

Two trials from synthesis, each in a scratch worktree at eight threads on
the partition views of run clean-41d828b, were started at 01:12.

Trial top-s15-half changes only flow/scripts/top_groups.tcl: the grant
loop's cells spread evenly by area over the 40 um stretch, keeping their
order in x and their rows (section 9); the W FIFO's free count among the
loop's registers; and the write gather's outer beat registers that lie
less than 25 um from the middle on their side, or beyond it, moved into a
band 25 to 55 um from the middle on their side, in their order in x, with
the cells that feed only them. Its log:

.. code-block:: text

   [INFO FLW-0981] Grant loop: 706 cells (96.4 um2) within 359.0 um of x = 420.3 um, now spread over 20.0 um either side.
   [INFO FLW-0977] Outer beat registers: 170 moved into their half, with 652 cells that feed only them.
   [INFO FLW-0978] Unit reset register u_wr_west_rst.stage$_DFF_PN0_: 291 loads, moved from (220.2, 247.4) to (367.9, 246.1) um.
   [INFO FLW-0978] Unit reset register u_wr_east_rst.stage$_DFF_PN0_: 291 loads, moved from (705.7, 269.6) to (627.2, 247.6) um.

The west reset register now lies 368 um from the west end, against 394.6
and 413.5 um in the earlier trials. The trial was in its clock tree stage
when this record was written; its global route was not reached in this
pass, so it decides nothing yet.

Trial top-s15-qp adds an RTL change and one more placement step. In the
RTL, each half of the register port's quarter-point registers (command,
request, acknowledge and read data, and the command and read data clock
gates' reset term) takes its reset from a unit reset register of its own
(u_cfg_west_rst, u_cfg_east_rst in fdp_top, fdp_rst_sync with one stage,
released one cycle after the central synchronizer, as the partitions'
registers are, and so before the synchronized ready state lets the first
access issue). With that RTL the top's bench, coverage and mutants pass
(the same two survivors as before, 3.262 GB/s), the early check on its
synthesized netlist passes, and the four-state reset check passes (47
control outputs known). The placement step moves each half's registers
and clock gates to the middle of the partition pins that its command
registers drive, with the cells that feed only them. It moved the west
half (78 registers, 41 of them command bits, to x = 214.0 um, the middle
of 164 partition pins) and then stopped the flow:

.. code-block:: text

   [ERROR FLW-0976] The east command registers drive no partition pin.

The step looks for partition pins on the command registers' output nets
and one cell beyond; the east registers' outputs reach the partitions
through more cells than that, which was not read further in this pass.
Neither the RTL change nor the step is committed, and flat timing's worst
path (section 8) stays open.

12 Read Spacing RTL on Port-j's Views (run top-s16)
=====================================================

Run top-s16 builds the top on the RTL of commit 7875711 (the read spacing)
and the views of run port-j, with the flow as committed (`make
fdp_top-grt`, eight threads, commit dd3a30e). Synthesis gave 34,222 cells.
The read spacing adds a count and a pause flag to each port's queue, and
the placement step now draws 921 cells (129.7 um2) of the grant loop's
control to the centre:

::

   [INFO FLW-0981] Grant loop: 921 cells (129.7 um2) within 343.7 um of x = 420.3 um, now within 20.0 um.

Global placement ended at a weighted congestion of 1.573. After the clock
tree the flow reads setup -15.28 ps and hold +4.79 ps on placement
estimates, with 6,547 hold buffers. The trunk was routed, and the global
route of the other nets, stopped in its extra iterations at the end of one
session, was run again from the kept trunk database in the next (61
minutes). It ended with overflow on M2 (total 1) and, on its own estimate,
setup -693.81 ps and hold -12.72 ps; top-s13 had ended with no overflow at
-274.53 ps. A report of the global route's database (estimated wires,
propagated clocks) reads -657.45 ps and 530.0 ns of TNS, led by the write
gather:

::

   u_port2/host_wd_data[144] (fdp_port)     484.3  766.0 v
   wire28189/Y (BUFx6f_ASAP7_75t_L)          32.8  907.2 v   105.7 fF
   _50708_/Y (OR4x1_ASAP7_75t_SL)           892.1 1799.3 v
   u_wr_gather.gather_beat[178]/D                   2098.6   slack -657.5

The write gather's OR4 takes 892 ps behind a 105.7 fF wire, and the next
twelve endpoints are all in the write gather (its west beat registers and
skid clock gate clones, -376 to -512 ps). Hold misses by 8.3 ps at most, on
scan inputs in the write gather and the host arbiter. The run was not taken
further: the return bus's hold entries changed the top's RTL (run record
Read Return Order and Read Spacing, section 6), and the top is laid out
again on that RTL (section 13).

13 Hold Entry RTL on Port-j's Views (run top-s17)
=================================================

Run top-s17 builds the top on the RTL of commit cf0151e (the read spacing
and two hold entries on the return bus) and the views of run port-j, with
the flow as committed (`make fdp_top-grt`, eight threads). A first start on
commit eb3f633 stopped in synthesis: four hold entries written as one array
became a memory cell (`check -assert`, $mem_v2). With the entries in
registers of their own, four entries gave 41,030 cells (34,222 in top-s16),
and the run was stopped in global placement for the choice of two entries.
Synthesis with two entries gave 36,620 cells.

Global placement drew 1,001 cells of the grant loop's control to the centre
and ended at a weighted congestion of 1.642 (1.573 in top-s16). After the
clock tree the flow read -138.81 ps and +4.19 ps, with 6,464 hold buffers,
and -92.78 ps and -18.05 ps after the tree's slew repair. Global route took
67 minutes and ended with overflow 3 (2 on M2, 1 on M4) at -510.28 ps and
hold -9.86 ps on its own estimate. The report of its database (estimated
wires, propagated clocks) reads -502.98 ps and 440.6 ns of TNS; the write
gather's beat registers lead again (west_beat, gather_beat, -375 to -503
ps), then the register port's write data into u_port7 and u_port6
(cfg_wdata[2], -409 and -390 ps) and the east write payload gate's enable
(-402 ps). No endpoint of the return bus is among the worst; hold misses by
23.5 ps at most, on scan inputs in the write gather. The run was stopped at
global route: with overflow and half a nanosecond of setup left, it is not
ready for the detailed router. Its worst path is the write gather's west
reset register to a west beat register's synchronous reset, through ten
wire buffers (about 370 ps), a fan-out tree, and a last BUFx3 that drives
81 fF, so that the beat register's D pin sees a 941 ps slew:

::

   u_wr_west_rst.stage$_DFF_PN0_/QN          59.8   582.0 v
   wire37352 ... wire28438 (10 buffers)              948.7 v
   wire26541/Y (BUFx16f_ASAP7_75t_R)  43     51.3  1148.9 ^
   place19881/Y (BUFx3_ASAP7_75t_L)    81.0 fF  121.1  1555.6 ^
   u_wr_gather.west_beat[213]/D   slew 940.9 310.9  1866.4 ^   slack -503.0

In top-s16 the worst path was the write gather's OR chain from a
partition's pin to its gather register. Both are the write gather's beat
registers, spread along the spine far from their reset register and from
the partitions' pins, and are the class to read first in the next pass.


14 The 16-Entry Return Bus on Port-j's Views (run top-s20)
==========================================================

Run top-s20 builds the top on the RTL of commit 673e426 (the read spacing,
16 hold entries with registered pick and flags, the transmit credit at the
frame start) and the views of run port-j, with the flow as committed
(`make fdp_top-grt`, then `make fdp_top-route` and `make fdp_top-final`,
eight threads). This is the one layout of the top on the RTL that mends the
transmit credit and the read return stall.

Synthesis gave 43,986 cells and 7,471 um2 (36,620 cells and 5,885 um2 in
top-s17). Global placement drew 1,147 cells of the grant loop's control to
the centre and ended at a weighted congestion of 1.400 (1.642 in top-s17):

::

   [INFO FLW-0981] Grant loop: 1147 cells (153.8 um2) within 406.1 um of x = 420.3 um, now within 20.0 um.

The placement's timing repair ended at -638.3 ps (4,833 endpoints) at the
east write payload register of the host arbiter. After the clock tree the
flow's own balancing of the eight branches left three of them late: their
top sinks average 565 to 590 ps, with 10% beyond 626 to 659 ps, against
the partitions' registers at about 506 ps and 407 to 465 ps on the other
five branches (log of the tree stage):

::

   Round 1 branch 1: 2112 top sinks, mean 565.1 ps, 90% by 654.1 ps, partition registers at 506.7 ps, +0 stages
   Round 1 branch 5: 2212 top sinks, mean 582.2 ps, 90% by 626.1 ps, partition registers at 505.8 ps, +0 stages
   Round 1 branch 6: 2224 top sinks, mean 589.5 ps, 90% by 658.7 ps, partition registers at 505.3 ps, +0 stages
   Round 1 branch 7: 2034 top sinks, mean 431.9 ps, 90% by 436.4 ps, partition registers at 504.9 ps, +3 stages

Hold then missed by up to 161.2 ps on 6,453 endpoints, and the repair added
16,618 hold buffers (6,464 in top-s17) and stopped at -78.1 ps
(RSZ-0064), at the return bus's issue register. Setup read -643.2 ps,
led by the return bus's age matrix (u_rsp_bus.hold_entry[0].age[15]),
behind the head beat's lookup and park decision. A report of the tree's
database with the platform's wire values (propagated clocks, placement
estimates) shows the cause of the hold misses: the clock gate clones of
one hold entry hang on two branches, so that the entry's registers are
clocked at 375 ps on branch 7 and at 745 ps on branch 6, where a leaf
buffer behind two wire buffers takes 203 ps; a register of one gate clone
then feeds the scan input of a register of the other.

A walk of each branch's buffer tree on the same database (a scratch Tcl
script, not in the flow) reads where the late branches' sinks lie. Each
branch spans one partition's width of the spine, and every branch but the
outer two reaches from the spine's tap at y = 243 um down the channels to
y = 2 um, where the return bus's age matrix flops, credit flags and hold
entry clock gate clones were placed: 236 sinks of branch 3 and 166 of
branch 4 stand below y = 200 um. Branches 1, 5 and 6 carry 5, 7 and 8 wire
buffers on such runs. The return bus does not fit in the spine's middle,
so its sinks are spread over the channels and its entries' gate clones over
branches of different delay.

The own checks on the placed databases of port-j and top-s20 (run own-s20)
pass: four-state reset on the RTL (47 control outputs known), scan shift
through the partition's 4 chains and the top's 3 (8,130, 8,130 and 83
flops), SLVT share 4.6% and 9.5% at placement, and the floorplan checker on
both levels.

The trunk was routed, and the global route of the other nets was run again
from the kept trunk database at the start of the next session. Its extra
iterations ran at five to ten minutes each, against about one a minute in
top-s17. The congestion reports that global route writes every five
iterations (capped at 20,000 edges) list 20,000 edges over capacity at
iterations 5, 10 and 15, with 90,320, 75,339 and 67,242 tracks of overflow
on them. At iteration 15 they lie over the north 35 um of the middle
partitions and the spine's south edge (y = 200 to 240 um, x = 350 to 600
um), on edges of 4 and 8 tracks: the partitions' north halves, where the
top has only M6 and M7. The run was stopped in iteration 17 of 30, after 1
h 50 min, in favour of run top-s21 (section 15).

15 Channels Kept Free in Global Placement (trial top-s21-chan, run top-s21)
===========================================================================

The top's flow now puts a soft placement blockage over each channel
between partitions, from the partitions' south edge to 40 um below their
north edge, before global placement (flow/scripts/top_channel_place.tcl).
A trial of the same blockages from top-s20's floorplan, at four threads in
a scratch clone (top-s21-chan), gave:

=============================== ================= =================
Figure                          top-s20           top-s21-chan
=============================== ================= =================
Placement congestion (weighted) 1.400             1.657
Setup after placement repair    -638.3 ps         -371.4 ps
Branch means after the tree     407 to 590 ps     396 to 459 ps
Hold misses before repair       -161.2 ps         not read
Hold buffers                    16,618            7,651
Hold after the tree's repair    -78.1 ps          +4.8 ps
Setup after the tree            -643.2 ps         -378.1 ps
Setup after the slew repair     -641.2 ps         -320.4 ps
=============================== ================= =================

Every branch now reaches the partitions' 506 ps from below and gets one to
four delay stages, so the top's sinks are balanced to the partitions'
registers again. The placement is more crowded: the spine takes the cells
that stood in the channels.

Run top-s21 builds the same flow (commit f24c1bf) in the project's build
folder at eight threads, from top-s20's floorplan.

Run top-s21's global route in the project's build folder, at eight
threads, wrote a database byte-identical to the trial's at four (as were
the tree and trunk databases before it). It ran all 30 extra iterations in
2 h 21 min. The tracks of overflow on the reported edges went from 7,292 at
iteration 5 to 2,148, 858, 1,272 and 475 at iterations 10 to 25; at
iteration 20 they lay in the spine at x = 250 to 600 um. It ended with
congestion:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1451491        586982           40.44%             2 /  0 / 60
   M4             1484445        719633           48.48%             2 /  0 / 87
   M5             1413433        450857           31.90%             0 /  1 /  1
   M6             3449338        937740           27.19%             2 /  0 / 146
   Total         14728384       3865117           26.24%             6 /  1 / 294
   [INFO GRT-0018] Total wirelength: 2507903 um
   worst slack max -1714.60
   worst slack min -29.87

Overflow 294 and 2,507,903 um of global wire (top-s13's detailed route
laid 1,663,973 um) with setup at -1,714.6 ps on the global route's
estimate: the detours that remove the overflow in the crowded spine cost
more than a nanosecond. Keeping the channels free mends the clock tree and
hold; with this placement the spine does not take the present RTL's top
without those detours. Its database is kept as build/flow/fdp_top's 5_1_grt.odb. Neither run
was taken to the detailed router, since the rule is
to start it only with no overflow and timing nearly met.

A report of the global route's database (estimated wires, propagated
clocks; scratch script, four threads) reads -1,824.4 ps and 2,259 ns of
TNS. The worst endpoints are the response data pins of u_port0 and u_port1
(host_rsp_data, -1,268 to -1,824 ps). Their path starts at the return
bus's west beat register and ends on a BUFx5 that drives 205.1 fF of
detoured wire to both partitions' pins, so the pin sees a slew of 6.5 ns:

::

   u_rsp_bus.west_beat[245]$_DFF_P_/QN            79.5   631.7 v
   place25200/Y (BUFx5_ASAP7_75t_L)  205.1 fF     89.8   968.6 ^
   u_port1/host_rsp_data[243] (fdp_port)  slew 6506.1  2174.2  3142.8 ^
   slack -1824.4

The flow has no buffering after global route, so such a wire stays as
global route left it. Hold misses by at most 8.2 ps, at the return bus's
input register.

16 Beat Stores in Bit Slices (trials top-s22-r to top-s22-d30, failed)
======================================================================

The build folder was lost with its machine, so the partition was built
again from the present flow in an empty folder (run port-s22, `make -f
flow/flow.mk fdp_port-abstract`, eight threads, 2 h 51 min). Every step
repeated run port-m: the first repair round stopped on the same pin
without an access point and ran again, the clock stage moved the same leaf
buffer from (63.34, 168.48) to (64.10, 227.47) um, and the views give a
mean register latency of 254.5 ps at SS, as port-j's did. Sign-off was not
run again on it.

The return bus's 16 hold entries and the W FIFO's 15 entries are the two
largest register arrays of the top (19 and 18 registers for each bit of
266 and 289). Each bit of the incoming beat fans out to every entry and
the outgoing register selects among them, so their nets are short only
where each bit's registers stand together. A trial step,
flow/scripts/top_datapath_place.tcl, gives each bit a slot of its own in a
block of columns under the store's AXI pins, packs into it the bit's
registers and the gates whose loads lie only within the bit (4,500 and
4,054 gates), and holds them there during global placement. It is off in
the flow (`FDP_TOP_STORE_PLACE`, default 0).

The trials ran in scratch clones at three and four threads, with the top's
synthesis of this session (43,986 cells, as top-s20) and partition views
written from port-s22's clock tree database (mean latency 260.8 ps at SS,
against 254.5 ps on the final views). A short global route of each placed
database, with the clock nets left out and five extra iterations
compared the placements in about 5 minutes each. It was a scratch script
with the steps of flow/scripts/top_grt_probe.tcl (`make
fdp_top-grt-probe`), which was committed after these trials:

=================== ================ ========== ========= ========== =========
Run                 Stores           Placement  Setup at  Probe      Probe
                                     congestion placement overflow   setup
=================== ================ ========== ========= ========== =========
top-s22-base        none (the flow)  1.609      -273.4 ps 1,370      -451.7 ps
top-s22-rw          both, full       1.443      +1.6 ps   6,775      -160.7 ps
                    spine height,
                    55% of a slot
top-s22-upper       both, upper 60%  1.519      +4.0 ps   5,786      -320.8 ps
                    of the spine,
                    75%
top-s22-spread      both, full       1.519      -279.9 ps 11,822     -387.9 ps
                    height, 25%
top-s22-d30         none, placement  1.770      -993.9 ps 3,115      -1,042.5
                    density 0.30                                     ps
=================== ================ ========== ========= ========== =========

Every overflow is horizontal, on M2, M4 and M6 alike (top-s22-rw: 2,562,
1,907 and 2,295), and lies over the stores and the partitions' north edges
below them (x = 350 to 600 um, y = 220 to 280 um). Two trials went through
the clock tree and into the flow's global route:

=============================== ================= =================
Figure                          top-s22-r         top-s22-rw
                                (return bus only) (both stores)
=============================== ================= =================
Placement congestion            1.517             1.443
Setup after placement repair    -33.9 ps          +1.6 ps
Hold buffers                    7,425             3,119
Setup / hold after the tree     -86.5 / +4.86 ps  -44.3 / +4.77 ps
Overflow on reported edges,     21,235            18,506
iteration 5                     (10,082 edges)    (10,047 edges)
Overflow, iteration 10          17,212            not reached
=============================== ================= =================

Run top-s21, on the flow's own placement, reported 7,292 at iteration 5
and 2,148 at iteration 10. Both global routes were stopped. Packed slots
keep each bit's nets short, and timing and the tree's hold repair gain
from it. The likely cause of the overflow, which was not measured net by
net, is that the stores' own pins take the spine's horizontal tracks
where the buses that cross the middle (the write chains from the
partitions to the W FIFO, the return beats to both halves, the arbiter's
requests to the AR and AW pins) must pass, so those detour over the
partitions. A wider,
emptier store (top-s22-spread) overflowed most, and a lower placement
density without stores overflowed more than the flow's 0.35. No placement
tried in this pass gives the spine's middle the horizontal tracks that the
present RTL needs, so the top's layout stays open; the probe is kept in
the flow to judge the next placement in minutes.

Run top-s22 builds the committed flow (stores off) on port-s22's final
views in the project's build folder at eight threads (`make -f
flow/flow.mk fdp_top-cts`). It repeats top-s21 on the new machine:
placement congestion 1.657, 7,651 hold buffers, -378.05 ps and +4.80 ps
after the tree and -320.37 ps after its slew repair. It was stopped after
the tree. The committed probe on its placement (`make -f flow/flow.mk
fdp_top-run RUN_SCRIPT=flow/scripts/top_grt_probe.tcl`, four threads,
6 minutes beside the tree) reads overflow 1,711 (1,370 on the early views
of top-s22-base) and -525.8 ps, and counts the nets whose guides cross
vertical cuts, by horizontal layer, against the raw tracks there (the
spine is 42 um high):

::

   Cut x = 420 um, nets across of tracks: M2 spine 443 of 1140 ... M4 spine 541 of 855 M4 north 137 of 833 M6 spine 539 of 641 M6 north 131 of 625
   Cut x = 315 um, nets across of tracks: M2 spine 553 of 1140 ... M4 spine 553 of 855 M4 north 183 of 833 M6 spine 549 of 641 M6 north 225 of 625

About 1,800 nets cross the middle, against some 2,000 horizontal tracks in
the spine after the layers' 25% derating, plus M6 over the partitions. The
probe traces each net across x = 420 um back through buffers and
inverters to its source:

=========================================== =====
Source                                      Nets
=========================================== =====
Partition write data and strobes            555
(host_wd_data, host_wd_strb)
u_rsp_bus.west_beat                         200
u_wr_gather.east_beat                       187
u_wr_gather.out_beat                        159
u_wr_gather.west_beat                       100
u_host_arb east read and write payloads     130
u_csr_if east command and read data         73
Other gates                                 192
Other                                       170
=========================================== =====

The write path takes more than half of the middle. Its partitions' data
should cross it only as the west chain (one 290-bit bus, already ORed with
u_port2 and u_port3), yet 555 partition data nets cross it on their own,
and the outputs of both halves' outer beat registers cross it too (287
nets). The return bus crosses it mostly as its west beat.

A scratch step (trial top-s22-chain, not committed) moved each outer write
beat register, and each gate of the centre register's input cone, to the
median x of the partition pins and registers that its cone starts from,
after global placement. With the final views at eight threads it moved
580 registers and 4,598 gates, and the probe read overflow 59,014 and
-540.4 ps, with 2,535 nets across the middle and still 555 partition data
nets among them. The synthesized cone shows why (bit 100 of the centre
register, from the top's 1_synth.odb):

::

   D <- _63817_ (OA21x2)
     A1 <- _63815_ (NAND2x1)   west_beat[100], east_beat[100]
     A2 <- _63816_ (OR4x1)     u_port2, u_port3, u_port4, u_port5 host_wd_data[66]

Synthesis re-associates the RTL's two chains into one OR of the four inner
partitions and one NAND of both outer registers, so each gate takes data
from both halves, and every bit of both halves must reach the middle on
its own. Keeping each half's chain (west_chain and east_chain) as a
synthesis boundary, so that only the west chain's 290 bits cross the
middle, is the next step. A first attempt in a scratch clone added
`setattr -set keep 1 fdp_wr_gather/w:west_chain fdp_wr_gather/w:east_chain`
to the top's canonicalization script (flow/scripts/top_blackbox.tcl); the
netlist came out byte-identical to the flow's, so the attribute did not
reach the mapped logic, and the step is still to be made.

17 Write Chains Kept Whole in Synthesis (run top-s23-keep)
==========================================================

The keep attempt of section 16 selected `fdp_wr_gather/w:west_chain`, but
the SystemVerilog reader names each instance's module after its place
(`fdp_wr_gather$fdp_top.u_wr_gather`), so the selection matched no wire.
flow/scripts/top_blackbox.tcl now selects `fdp_wr_gather*/w:west_chain`
and `fdp_wr_gather*/w:east_chain`, asserts that both match, and sets
`keep` on them. A kept wire is a cut for the technology mapper, so each
bit of the west chain is one OR3 of the west beat register's inverted
output and the data of u_port2 and u_port3, the east chain the same with
u_port4 and u_port5, and the centre register's input is an OA21 of the
two chains and the reset. The top's synthesis also runs again now when
that script or the top's config.mk changes (`TOP_SYNTH_INPUTS` in
flow/flow.mk). The function is unchanged; the netlist has 45,208 cells
against 43,978, mostly one inverter a bit on each outer register's QN.

Run top-s23-keep placed this netlist with the flow (eight partitions on
views written from the clock tree database of run port-s23, mean register
latency 260.8 ps at SS, the same as the early views of top-s22-base) and
ran the global route probe (`make -f flow/flow.mk fdp_top-grt-probe`,
six threads):

=============================== ================= =================
Figure                          top-s22-base      top-s23-keep
=============================== ================= =================
Cells after synthesis           43,978            45,208
Placement congestion            1.609             1.555
Setup after placement repair    -273.4 ps         -301.9 ps
Probe overflow                  1,370             208
Probe setup                     -451.7 ps         -428.4 ps
Nets across x = 420 um          about 1,800       1,280
Partition write data among them 555               2
=============================== ================= =================

::

   Cut x = 420 um, nets across of tracks: M2 spine 312 of 1140 ... M4 spine 466 of 855 ... M6 spine 502 of 641
   Total         14894372       2756006           18.50%             6 /  0 / 208

Of the 1,280 nets across the middle, 589 trace back to gates (the west
chain's OR3s among them), 188 to the return bus's west beat, 161 to the W
output register and 131 to the arbiter's east payloads. The remaining
overflow lies on M2 and M4 (80 and 103). The change goes into the flow,
and the top is laid out with it on the partition's final views.

