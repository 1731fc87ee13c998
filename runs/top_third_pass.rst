==========================================
Top Trunk Repeaters and Grant Loop Control
==========================================

1 Trunk After Routing
=====================

In the second pass (run top-f) the clock trunk was balanced at the tree to
within 2.5 ps on placement estimates, with the partition pins reached at
about 233 ps at the slow corner. After routing, flat timing read 411.6 ps to
`u_port0` and 618.0 ps to `u_port4`. Sign-off's extraction of the trunk nets
shows where the time went. The lines below are from its SS parasitics (run
top-f-signoff), with the nets' half perimeters from the final database.

.. code-block:: text

   Net                      Pins  HPWL um   C fF   R ohm (sum of segments)
   clknet_trunk_root           3    216.8    133     12,428
   clknet_trunk_half_west      3    218.9     50      4,553
   clknet_trunk_half_east      3    218.9     50      5,461
   clknet_trunk_pair1          3    114.3     30      3,225
   clknet_trunk_pair2          3    114.6     50      5,112

A wire of 217 um on M4 to M7 carries about 40 fF, so the root net ran about
three times its length, and the east pair net nearly twice. Both sit in the
middle of the spine, under the AXI4 pins and the grant logic, where global
route had its overflow. Every leg of the trunk was one net of 105 to 217 um,
which left the router free to take a long detour on any of them.

2 Repeated Trunk
================

flow/scripts/top_cts_trunk.tcl now puts repeaters at equal steps of at most
55 um along every leg: three on each half leg, one on each pair leg, the
taps as before. Every partition is still reached through the same number of
stages and the same length of wire, mirrored about the clock pin, and no
trunk net spans more than about 105 um. At the tree the partition registers
then stand at 501.2 to 506.3 ps at the slow corner on placement estimates
(484.3 to 486.8 ps in run top-f), 17 ps later for the four added stages, and
the branches' top registers are matched to them as before (run top-s5b).

3 Enables After Gate Cloning
============================

The clock gates are cloned at the tree, after placement repair, and each
clone takes the enable and test enable nets of its original. In run top-f
the test enable of the write gather's gates reached 212 pins through a
single buffer (4.6 ns of slew at sign-off). flow/scripts/top_gate_clone.tcl
now ends with a repair of slew and load on placement estimates, which
leaves the clock nets alone. It inserted 197 buffers on 153 nets in run
top-s5a and 282 on 164 nets in run top-s5b.

4 Grant Loop with the Payload Stage
===================================

The RTL of commit 8fc8f0b registers each half's granted head at a payload
register and issues AR and AW a cycle later. Placed as before (run top-s5a),
the loop still missed: the queues' valid bits stood beside their partitions,
so the grant crossed the spine twice on its way to the payload registers.
flow/scripts/top_groups.tcl now moves only the loop's control state after
global placement: the queues' valid bits and write lengths, the arbiter's
masks and issue state, and the AXI valid and skid bits, with the logic
between them (637 cells, 86.8 um2). Payload registers, queue heads and
tails, write slots and clock gates keep their places, so no payload bus is
drawn to the centre.

.. code-block:: text

   [INFO FLW-0981] Grant loop: 637 cells (86.8 um2) within 352.8 um of x = 420.3 um, now within 4.2 um.

Both trials ran on the RTL of commit 8fc8f0b with the partition views of run
port-h-eco2, four threads for placement and eight for the tree, seed 17.
Figures are at the slow corner for setup and the fast corner for hold, on
placement estimates.

======================================== ============ ============ ============
Figure                                   top-f        top-s5a      top-s5b
======================================== ============ ============ ============
Setup after placement repair             -149.08 ps   -158.15 ps   +0.57 ps
Setup at the tree                        -200.01 ps   -191.64 ps   -33.37 ps
Failing endpoints at the tree            354          159          4
Worst endpoint at the tree               AR register  east payload queue 6 write
                                                      register     gate clone
Hold at the tree                         +4.51 ps     +4.95 ps     +4.88 ps
Hold buffers                             5,721        5,821        3,302
Clock gates after cloning                327          371          397
======================================== ============ ============ ============

The four endpoints left in run top-s5b are enables of queue 6's write-slot
gate clones, which take the grant from the centre.

5 Global Route of Run top-s5b
=============================

Run top-s5b was taken on to global route with the flow's settings (30
congestion passes, four threads, 77 minutes). Overflow ended at 423 (M6 222,
M4 123, M2 74) against 162 in run top-f, on 4% less wire (1,902,666 um). The
overflowing gcells lie at x = 300 to 500 um, in the spine and on M6 over the
middle partitions, where the loop's control now sits in one column.

The repeaters did not keep the trunk straight. The taps' inputs, read at the
slow corner on global-route estimates, spread over 164 ps, east against
west, where the tree had them within 3 ps:

.. code-block:: text

   tap      0      1      2      3      4      5      6      7
   A, ps  274.2  273.6  298.5  312.4  438.6  392.6  358.3  355.3

The trunk nets' guides show the detours. The root net's guides cover 310 um
for a half perimeter of 112 um, the first east repeater's 237 um for 52 um,
and the pair nets of the middle partitions 290 and 323 um for 114 um, while
the outer pairs stay within 162 um. The branch driver of tap 2 had also been
moved 66 um from its tap by a later legalization. On these estimates setup
read -589.45 ps (write gather and east payload registers, whose launch and
capture branches now differ by up to 200 ps) and hold -233.48 ps.

6 Trunk Over the Partitions
===========================

The partitions route only up to M5, so a trial (run top-s5c) drew the trunk
as an H-tree below the spine instead: the root dropped to y = 188 um in the
centre channel, and the centre, half, repeater and pair buffers stood in the
channels between partitions, fixed after their first legalization, with the
legs over the partitions. It started from the placement of run top-s5b with
the partition views of run port-i, and went to global route with the flow's
settings (88 minutes). At the tree the partition registers stood at 544.9 to
547.2 ps at the slow corner, 40 ps later than with the repeated trunk, as the
legs are longer. After global route it was worse than run top-s5b in every
figure.

.. code-block:: text

   tap      0      1      2      3      4      5      6      7
   A, ps  783.6  782.9  822.6  857.1  851.5  851.5  537.3  530.3

   Net                      HPWL um  Guides um  by layer
   clknet_trunk_centre        214.9      566.0  M5 277, M6 210, M7 62
   clknet_trunk_west          110.3      685.1  M4 93, M5 249, M6 51, M7 169
   clknet_trunk_pair2         162.6      790.0  M5 183, M6 109, M7 471

Setup read -1,001.37 ps and hold -370.93 ps on global-route estimates, with
an overflow of 432. The legs left the channels on M5 and climbed to M6 and M7
wherever global route found room, so the trunk was no straighter over the
partitions than in the spine. The trial was not taken into the flow, and
flow/scripts/top_cts_trunk.tcl keeps the repeated trunk of section 2.

7 Result
========

Neither trunk held its balance through global route. Global route treats the
trunk nets like any other net and reroutes them round its overflow, and the
only difference between the trials is where the detours fall. The trunk
needs routes that are fixed before the signal nets are routed: a global and
detailed route of the trunk nets alone, kept as fixed wires, or guides of
their own. This is the next change to the top's flow.

The points below were not checked:

- Run top-s5b was taken on into detailed route (section 8) but its figures
  after global route already miss setup and hold by the trunk's spread.
- No trial changed the width of the loop's stretch at the centre, which
  raised the overflow from 162 to 423.
- The trunk and branch drivers are now fixed after their first
  legalization (flow/scripts/top_cts_trunk.tcl), as in run top-s5c, because
  tap 2's branch driver had moved 66 um in run top-s5b. No run has used this
  with the repeated trunk yet.

8 Detailed Route of Run top-s5b
===============================

Run top-s5b went on through the detailed router with sixteen iterations and
eight threads. The first attempt was stopped by the out-of-memory killer in
its second iteration (19.4 GB), while the partition's sign-off compiled its
gate-level benches beside it, and the stage was run again from its start.
The violations fell as below and ended at 371 (288 after four iterations in
run top-f, on a global route with 162 overflow against 423 here).

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7
   violations  52,835 10,282 8,533  2,613  1,881  1,705  1,504  1,402
   iteration   8      9      10     11     12     13     14     15
   violations  1,225  1,132  1,020  588    574    550    416    371

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6
   CutSpcTbl            0      0      0      0     19      0      8      0      0      2
   EOL                  0     16      0      9      0      8      0      2      1      0
   Metal Spacing        2     13      0     26      0      3      0      2      1      0
   Recheck              0      2      0      3      0      0      0      0      0      0
   Short                0     38      2     16      0     26      0      4      2      0
   eolKeepOut           0     57      0     27      0     64      0     12      6      0

The wire is 1,668,902 um, 12% less than global route's estimate, with
about 970,000 vias. Each iteration after the fourth took 3 to 12 minutes.
Where the violations lie was not read.

9 Sign-off of Run top-s5b
=========================

The final database of run top-s5b, with its GDS merged again with the final
partition GDS of run port-i, was moved into the flow's folder and read by
`signoff run signoff/fdp_top.toml --only slack,clocks,electrical,routing,lvs
-j 8` (run top-s5b-signoff, its own output folder). The whole run, with DRC,
gate-level simulation, power and IR drop, was not started for want of time
in this stop. The top was placed and its tree built on the partition views of
run port-h-eco2, whose mean register latency is 6 ps below that of port-i,
while sign-off reads the views of port-i. The results are below.

============ ================================================================
Check        Result
============ ================================================================
slack        setup -680.2 ps at SS (3,968 of 26,969 endpoints, queue 7's
             `head_valid` to the east payload register), -443.9 ps at TT,
             -339.0 ps at FF; hold -234.1 ps at FF (2,360 endpoints, east
             half to west half scan paths in the write gather), output hold
             -46.8 ps at FF on 189 outputs
electrical   3,401 slew misses at SS, worst 1.154 ns (4.6 ns in run top-f),
             85 capacitance misses
clocks       port registers up to 118.2 ps from the mean at SS (162 of 727
             over 50 ps; 142.5 ps and 525 in run top-f), clock pin slew
             203.6 ps at TT on 17 of 11,719 pins
routing      26 of 29 items fail, on the router's 371 violations
lvs          42 shorts (24 in run top-f)
============ ================================================================

All 366 violations that sign-off lists lie between x = 408 and 428 um in
the spine, 363 of them between 410 and 425 um: around the column into which
the grant loop's control was drawn (within 4.2 um of x = 420.3 um, section
4). The loop needs a wider stretch of the spine.

The setup and hold misses are the trunk's spread of section 5: the grant
loop meets at the tree and misses once its launch and capture branches
differ by up to 200 ps, and the cross-half scan paths miss hold by about the
same amount. The slew misses are no longer on the clock-gate clones' test
enables.
