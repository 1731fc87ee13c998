=========================================
Top Spine, Clock Gates and Second Pass
=========================================

1 Global Route Overflow
=======================

The first pass's top overflowed by 29,950 in global route (run top-route-c).
Routed straight from that run's placement, global route overflows by 10,173
over 41,458 nets, and the clock-tree stage then added 15,731 hold buffers,
85% of them between x = 280 and 560 um. The causes in the placement were
these:

- 65% of the top's cell area (4,088 of 6,297 um2) sat in x = 340 to 560 um,
  packed to the placement density of 0.55, while the rest of the spine was
  under 10% used.
- 1,857 to 1,974 nets cross the cut lines at x = 420 to 500 um, about 1,550
  of them longer than 40 um. The spine (41.04 um) offers 912 M2, 855 M4 and
  550 M6 tracks across a cut, 1,737 after the 25% derating. The plan had
  allowed for about 860 wires a cut. The write gather ORs six 290-bit beats
  into one register at the centre, so write data crosses the centre several
  times.
- Over the partitions only M6 runs horizontally. 3,863 of the 5,006
  overflow there lay in gcell rows holding M6 straps (5.4 um pitch, 14% of
  the tracks).
- The upper 9 um of each channel, where about 381 partition side pins climb
  to the spine, also held about 3,000 cells (vertical overflow 3,082).

The fixes are a placement density of 0.35, soft blockages over the channel
mouths from 2 um below the lowest side pin, M6 straps at 10.8 um (the M7
pitch), AXI4 pin halves of 140 um instead of 100 um, and global-route
adjustments of 0.10 on M6 and M7 (flow/scripts/top_route_prep.tcl). Each
trial was a global route from placement with ideal clocks, four threads and
seed 17.

============================= ===== ===== ===== ===== ====== ===== ======= ========
Trial                         M2    M3    M4    M5    M6     M7    Total   WNS ps
============================= ===== ===== ===== ===== ====== ===== ======= ========
First pass placement          963   976   1,607 1,252 4,580  795   10,173  -853.7
Density, blockages, M6 grid   719   4     763   21    799    22    2,328   -599.9
As above, M6 and M7 at 0.10   208   1     237   9     156    8     619     -592.9
As above, AXI4 halves 140 um  185   3     208   4     161    4     565     -490.8
============================= ===== ===== ===== ===== ====== ===== ======= ========

The legalizer first stopped (DPL-0036) on two BUFx24 buffers that placement
repair had left over a partition, so detailed placement may move a cell up
to 500 x 200 um. The IR drop with half the M6 straps was not measured.
Merging each partition's write beat in its own channel instead of at the
centre would remove about 300 crossings, but it is an RTL change.

2 Clock Gates
=============

Of the top's 76 clock gates, 40 drove registers spread over more than
60 um (the west half register of the write gather over 449 um). The trunk
script now clones each such gate (flow/scripts/top_gate_clone.tcl) so that
every clone drives registers within 60 um, with CLK, ENA and SE on the
original's nets. Making the clones showed that the tree builder had never
built the eight branch register nets in the first pass either:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_regs3" already has clock buffer clk_regs3. Skipping...

Each branch driver was a BUFx8 from the builder's own list, so the builder
skipped the net and every gate and ungated register hung on the bare
branch net. The driver is now a BUFx10, which is outside the list.

In run top-d the clones stayed on their original gate's branch. The builder
treats gate clock pins as macro sinks and clustered them over up to 468 um,
so branch 1's gates arrived 518 to 575 ps after the edge, and gated
registers were 52 to 109 ps later than the ungated ones of the same branch.
The delay chains matched each branch's mean, which the gated registers
dominate. In the fix that followed, each gate and clone is put on its
nearest tap's branch after cloning, and a chain of BUFx4 stages ahead of
each gate and ahead of each branch's ungated tree brings every group's mean
to the partitions' latency, with the branch chain matched at its 90th
percentile. The figures below are at the clock tree, from the same
placement (run top-d), on placement parasitics at the slow corner.

================================= ====================== =====================
Figure                            top-d                  with group chains
================================= ====================== =====================
Top register arrival, slow        395.3 to 640.2 ps      485.1 to 521.0 ps
Top register arrival, fast        271.9 to 462.8 ps      324.9 to 354.4 ps
Hold after repair                 -121.54 ps (RSZ-0064)  +4.88 ps
Hold buffers in the database      10,570                 5,077
Setup after repair                -174.74 ps             -232.68 ps
================================= ====================== =====================

Setup is worse, because the launching arbiter registers lost about 30 ps
of accidental early clock. 267 of the 312 failing endpoints are AXI manager
D pins, fed from `u_host_arb.queue[7].head_valid` through 1,166 ps with
wire-dominated stages of 174 and 226 ps, and 19 gate enables miss (worst
-163 ps), one enable fanning out to clones across the spine. The top's
registers are also 23 ps earlier than the partitions' at the fast corner,
since the chains are matched at the slow corner. The routed top of this
pass (run top-d) was built before the group chains.

3 Reset Release Through the Partitions
======================================

The worst setup path at the clock tree (-303.8 ps) ran from a partition
reset register in the top through the partition's `core_rst_n` to its
`host_wr_valid` pin (543 ps inside the partition view) and on to a gate
enable. Each forced output of the partition is the AND of a register and
`core_rst_n`, and the register is still clear in the cycle after a release
(the partition's RTL assertions), so the top's constraints take the setup
path from the reset registers through those pins as false, as the
partition's own constraints do. With it the worst setup at the same tree
read -39.1 ps.

4 Run top-d
===========

Run top-d rebuilt the top from synthesis with the spine and clock-gate
changes of sections 1 and 2 (before the group chains), on the routed
partition views of run port-h, with eight threads. The tree step cloned the
76 gates into 343 and ended at setup -174.74 ps and hold -121.54 ps (hold
repair gave up, RSZ-0064). Global route with the tree's hold buffers took
1 h 42 min, most of it in 30 extra rip-up passes, and ended with 193
overflow (M2 30, M4 82, M6 80, M7 1) against 29,950 in the first pass:

.. code-block:: text

   Total          14307107       3158002           22.07%             6 /  0 / 193

The run stopped there. A first-pass routed database still lay in the
results folder without a checksum beside it, so the route target took the
top as routed and went on to the final stage, which ran the flow's own
global route again and stopped on the overflow in its incremental reroute:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Nothing of that global route was saved. The stage check now treats a result
without a checksum as stale. Detailed routing, GDS and sign-off of the
second-pass top were not reached, so the top's sign-off figures below stay
those of the first pass (runs top-route-c and top-signoff-rest).

5 Run top-e
===========

Run top-e rebuilt the top from the floorplan with the group chains, eight
threads. Its tree step gave exactly the figures of section 2 (setup -232.68
ps, hold +4.88 ps, 5,077 hold buffers), and its global route was still in
its rip-up passes when the work of that session ended, so it has no routing
figure.

6 Run top-f
===========

Run top-f rebuilt the top from the floorplan with the flow of commit
4ad48e0 (`make fdp_top-final FLOW_THREADS=8`, seed 17) on the views of the
repaired partition (run port-h-eco, mean register latency 252.1 ps at SS
against 265.6 ps before the repair's clock buffer sizing). It is the first
second-pass top that reached GDS. The partition's second repair round
(run port-h-eco2) changed only cell flavours and left the views' LEF and
latencies as they were, so its GDS was merged into this top and its views
were read by the top's final report and sign-off.

The stages are summarized below (slow corner for setup, fast for hold).

===================== ======================================================
Stage                 Result
===================== ======================================================
Clock tree            76 gates cloned into 327, 5,721 hold buffers, setup
                      -200.01 ps, hold +4.51 ps (placement parasitics)
Global route          1 h 39 min, 30 rip-up passes, overflow 162 (M2 44,
                      M4 58, M6 59, M7 1); setup -1,104.02 ps and hold
                      -263.75 ps on global-route estimates
Detailed route        1 h 20 min, 19.9 GB; violations 53,507, 8,496, 6,365
                      and 288 after iterations 0 to 3
Final report and GDS  6 minutes
===================== ======================================================

The 288 violations left are 74 metal spacing, 60 end-of-line keep-out, 58
shorts, 17 cut spacing, 15 end-of-line spacing and 64 to recheck. The
picture below shows the routed top (doc/images/fdp_top_routed.png, from
this run): M6 and M7 wires cover the inner partitions where the return and
write buses leave the spine, and the channel at x = 420 um is the densest.

.. image:: ../doc/images/fdp_top_routed.png

Setup at the tree still misses on the host grant loop (run record Host Grant
Loop and Gate Enables), and global-route estimates make it worse by about
900 ps, since the loop's wires detour around the congested centre.


7 Sign-off of Run top-f
=======================

The whole run (`signoff run signoff/fdp_top.toml -j 8 --record`, run
top-f-signoff, 55 minutes, DRC on 493 of 2,465 windows) ended as below.

.. code-block:: text

   SIGNOFF FAIL fdp_top (not signed off): 10 passed; failed: equiv, rtl, parasitics, record; open: bench,
   coverage, mutants, gatesim, structure, crossings, routing, power, ir, drc, lvs, slack, clocks,
   electrical, levels, goals

Equivalence, the RTL comparison and parasitics now pass. They failed only
because their pending rows from the first pass, where Yosys refused the
netlist, were stale, and those rows are removed, as is the record row, which
this run wrote. Structure and crossings were judged for the first time. The
32 constant AXI4 outputs (burst type, size, low address and length bits) and
four unread inputs are now listed with their reasons, and the register port's
request and done synchronizers and the data they qualify are listed as
crossings. A run of those two checks alone then passed. The results are
listed below.

============ ================================================================
Check        Result
============ ================================================================
slack        setup -1,228 ps at SS (3,354 of 24,329 endpoints) on the host
             grant loop, hold -223.7 ps at FF (2,348 endpoints)
clocks       port registers 142.5 ps from the mean at SS (525 of 725 over
             50 ps), clock pin slew 194.4 ps at TT on 8 pins
electrical   4,198 slew and 93 capacitance misses at SS
routing      19 of 22 rule items fail at the router's 288 violations
LVS          24 shorts
DRC          6 rules, 79 markers in the windows run, all in the spine
levels       the partition's whole run is OPEN, not PASS
============ ================================================================

The hold misses are cross-half paths, most of them scan paths from a
register on the west half of the trunk to one on the east half. On the worst
(`u_wr_gather.west_beat[193]` to `gather_beat[172]/SI`, -223.7 ps at FF) the
east half's branch buffer `clk_regs4` switches at 579 ps and the west half's
`clk_regs3` at 368 ps, although the trunk was balanced at the tree. The
extracted trunk nets show the cause: `clknet_trunk_root` carries 133 fF for a
span of 210 um, and `clknet_trunk_pair2` 52 fF against 31 fF for its west
twin `clknet_trunk_pair1`, so the trunk's wires took detours through the
congested centre. The trunk has to be routed before the signal nets (or
given guides of its own) in the next pass. The worst slew misses are the SE
pins of the write gather's clock-gate clones (4.6 ns). The clones share one
scan-enable net of 212 pins driven by a single BUFx6f from placement repair,
because the gates were cloned at the tree, after that repair, and the top's
flow repairs no slew after the tree (SKIP_INCREMENTAL_REPAIR).

Flat timing across the levels is in the run record Flat Timing Across the
Hierarchy.
