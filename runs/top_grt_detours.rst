=============================================
 Top Global Route Detours and Repair Margins
=============================================

1 Starting Point
================

The top closes nearly at the clock tree and loses most of a cycle in global
route: run top-s6a went from -61.03 ps at the tree to -743.68 ps at global
route, run top-s8c reached -1,112 ps there, and the routed run top-s8a
signed off at -740.7 ps with 3,400 slew misses (Top Fourth Pass Routed).
Timing is no longer repaired after global route, because the incremental
reroutes of that repair crowded M2 (same record, section 2). This record
reads what the global route does to the nets that miss, tries repair
margins before routing, and measures the global router's capacity over the
partitions.

2 Runs
======

All runs use the flow of commit 6f15c75 from synthesis in scratch build
folders (not committed), four threads, seed 17. The partition's views come
from the clock tree database of the clean run clean-6f15c75 (flow/scripts/
port_views.tcl with FDP_VIEW_TREE, one corner a session): mean register
latency 264.4 ps at the slow corner, against 257.9 ps on the routed and
repaired partition, so these are trial figures, not the flow's. Runs
top-t0 and top-t1 share one global placement and differ from the resize
step on: top-t1 sets SLEW_MARGIN = 50 and CAP_MARGIN = 50, which the
flow's repair_design at placement and the slew repair at the end of the
tree (flow/scripts/top_cts_post.tcl) read. Timing at global route is on
global-route parasitics, at the slow corner for setup and the fast corner
for hold; slew and capacitance misses, TNS and detours come from a scratch
analysis script (placement or global-route parasitics, report_check_types
-violators, report_wire_length -global_route) run on each stage's
database.

================================ ==================== ====================
Figure                           top-t0 (flow)        top-t1 (margins 50%)
================================ ==================== ====================
Placement repair                 632 buffers in 300   4,947 buffers in
                                 nets, 175 resized    2,351 nets, 895
                                                      resized
Tree, setup / hold               -29.56 / +3.41 ps    +0.83 / -8.62 ps
Hold buffers at the tree         6,428                6,694
Global route overflow            109                  67
Global route wire                1,928,821 um         1,984,535 um
Setup at global route            -1,033.03 ps         -957.58 ps
TNS at global route              -202,127 ps          -125,023 ps
Hold at global route             -184.22 ps           -151.61 ps
Slew / capacitance misses        3,061 / 32           798 / 5
Nets of those misses             1,525                580
================================ ==================== ====================

The margins take three quarters of the slew misses and two fifths of the
TNS away and leave less overflow, for 4,300 more buffers at placement; the
tree's last slew repair with the margin leaves hold at -8.62 ps there,
which the hold repair after routing has to take. The worst slack hardly
moves. The margins went into the flow (flow/fdp_top/config.mk).

3 Detours
=========

For each net with a slew or capacitance miss at global route, the ratio of
its global-route length to its half perimeter:

========== ====== ====== ====== ====== ====== ============ ============
Run        10%    25%    50%    75%    90%    over 2 times over 4 times
========== ====== ====== ====== ====== ====== ============ ============
top-t0     1.27   1.47   1.88   2.65   3.56   715 of 1,525 88
top-t1     2.12   2.49   3.02   3.71   4.57   536 of 580   113
========== ====== ====== ====== ====== ====== ============ ============

With the margins the nets that still miss are short ones (median half
perimeter 105 um) that the global route takes three times as far, up to
812 um for a net of 112 um. The margin cannot cover such detours; the nets
have to route straighter.

4 Worst Paths at Global Route (top-t1)
======================================

Of the 300 worst setup end points of core_clk, 132 start at the core reset
synchronizer (u_core_rst_sync.stage[1], the synchronous reset of the top's
registers), 66 at the host arbiter's read_mask, 62 at the write gather's
fifo_free, 12 at partition outputs and 11 at the register port's
east_command. Worst slack per start: the reset synchronizer -971.72 ps,
u_port5's outputs -834.02 ps, u_port0's -738.26 ps, read_mask -533.04 ps.
All are broadcasts across the spine. The worst path, the reset to the
write gather's west_beat[208]:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1   76.8   24.4   33.1 1293.4 v place18209/Y (BUFx6f_ASAP7_75t_L)
        1   23.4   82.7  646.5 1939.9 v place18208/Y (BUFx6f_ASAP7_75t_L)
        1   81.8  186.3   84.0 2023.9 v place18207/Y (BUFx3_ASAP7_75t_L)
              1176.2  394.7 2418.6 v u_wr_gather.west_beat[208]$_SDFF_PN0_/D
   net18208 global route wire length: 518.13um
   net18206 global route wire length: 552.90um

The last three placement-repair buffers drive nets that the global route
laid 518 and 553 um long; 600 ps of the path is the wire into place18208.

5 The Global Router's M6 over the Partitions
============================================

M6 is the only horizontal layer over the partitions, where the buses are
meant to run beside the spine. In every top global route its resources
are far below M7's although both have a 64 nm pitch (routing resources
analysis of run top-t1): M6 3,449,371, M7 5,716,840. Scratch global
routes of the trunk database with all but 50 signal nets removed read:

======================================== ==============
Database                                 M6 resources
======================================== ==============
as built                                 3,449,371
without the M6 supply straps             3,709,620
without the eight partitions             6,050,563
======================================== ==============

An empty die of the top's size with the eight partitions placed from the
partition's abstract (scratch script with read_lef, link_design,
initialize_floorplan and the platform's tracks) gives 3,763,571 with the
abstract as written, the same without its supply pins or without its
signal pins, and 6,450,267 without its obstructions (M1 to M5 over the
whole partition). So the global router gives M6 over a partition about 45%
of its tracks as soon as every layer below it is obstructed, before any
derating; the congestion report of top-t1's fifth pass lists 878 gcells
over the partitions with a horizontal capacity of 3. This matches the
router's own model of gcells where only a large via can reach a layer,
whose resources it halves. The detailed router is not bound by it: run
top-s8a used about 300 of some 3,400 M6 tracks over each partition. The
global route therefore crowds the spine and detours its nets while M6
over the partitions stays mostly empty; this was not changed here.

6 M6 at Its Full Global-Route Capacity
======================================

The top's route preparation (flow/scripts/top_route_prep.tcl) kept 10% of
M6 and M7 for the detailed router, on top of the halving above. Two global
routes of run top-t1's trunk database (three threads each) tried the two
ways out: run top-t1a with M6 kept at 0% (M7 still 10%, the stage's 30
congestion passes), run top-t1b with the flow's capacity and 10 congestion
passes in place of 30.

=============================== ============ ============ ============
Figure at global route          top-t1       top-t1a      top-t1b
                                             (M6 0%)      (10 passes)
=============================== ============ ============ ============
Overflow                        67           0            694
Wire                            1,984,535 um 1,772,884 um 1,832,274 um
M6 / M7 usage                   24.7% / 4.5% 22.9% / 2.6% 24.4% / 1.7%
Setup, slow corner              -957.58 ps   -360.98 ps   -361.04 ps
Hold, fast corner               -151.61 ps   -109.62 ps   -105.61 ps
TNS (analysis script)           -125,023 ps  -43,201 ps   not read
Slew misses (analysis script)   798          231          not read
=============================== ============ ============ ============

The passes that remove the last overflow are what detour the nets: run
top-t1b keeps 694 overflow and gains 600 ps. With M6 at its full capacity
(run top-t1a) the global route needs no detour to reach zero overflow, and
gains the same 600 ps with 210,000 um less wire. The nets that still miss
slew in top-t1a (218 nets, median half perimeter 108 um) are routed 2.6
times their half perimeter at the median. The worst path is still the core
reset to the write gather (-375.4 ps in the analysis session): from
u_core_rst_sync.stage[1]'s output to the D pin it takes 1,164 ps through
fifteen cells, twelve of them buffers, with 385 ps in the last wire but
one (into place18184), and the synchronizer is clocked 80 ps after the
capturing register. Run top-t1b's detailed route was
stopped in its first iteration (21,398 violations at 60%) when top-t1a's
result came, and top-t1a was given to the detailed router instead.

M6 at 0% went into the flow (flow/scripts/top_route_prep.tcl).

Run top-t1a's detailed route (the flow's router settings, eight threads,
beside other runs) converges as run top-s8a's did from its 48 overflow:
38,205 violations after iteration 0 (top-s8a 52,602) and 3,782 after
iteration 1 (top-s8a 3,772). After iteration 2 it had 2,042 (top-s8a 1,996), and the
router's sixteen iterations (0 to 15) ended with one violation, an M3
spacing to VSS at (411.83, 250.54) um, in 1 h 29 min at a peak of 19.2 GB:

.. code-block:: text

   38,205  3,782  2,042  412  179  124  104  90  90  20  20  3  3  2  1  1

Its wire is 1,586,668 um (M2 244,377, M3 302,416, M4 350,590, M5 175,310,
M6 441,506, M7 72,467 um; top-s8a had M6 391,149 and M7 98,154 um). The
picture (doc/images/fdp_top_routed_t1a.png, from its routed database with
flow/scripts/save_image.tcl at 900 pixels) shows M6 as a dense band over
the upper part of every partition, more even than in run top-s8a
(doc/images/fdp_top_routed_s8a.png), whose M6 and M7 reached deeper over
u_port3 and u_port4. The trial was not taken further (no fill, extraction
or sign-off), since its partition views are not the final ones.

.. image:: ../doc/images/fdp_top_routed_t1a.png


A third trial, run top-t1c, routed the broadcast trees first, after the
trunk and before every other net, as the trunk is (a scratch step: the
output nets of u_core_rst_sync.stage[1], read_mask, fifo_free and
east_command and every net behind a buffer or inverter of their trees,
376 nets, globally and in detail on the otherwise empty die, all routed),
and then the stage's global route with M6 at 0%. It ended at 0 overflow,
-394.12 ps and -82.54 ps (analysis script: -410.32 ps, TNS -47,622 ps, 236
slew misses), against top-t1a's -360.98 ps and -109.62 ps. The worst path
is then a partition output (u_port2's host_wd_data[129], 521 ps from the
partition's clock pin) through eight buffers and an OR4x1 to the write
gather's gather_beat[163], and the reset comes second at -362.1 ps. The
broadcasts' straight wires do not shorten their paths, which are long in
cells: the step was not taken into the flow.

7 The Flow's Top on the Final Views (run top-s10)
=================================================

The flow of commit dac770d (both changes in, the partition's route inputs
mended) built the top in the project's build folder on the partition of run
clean-6f15c75, whose views equal run port-i's (`make -f flow/flow.mk
fdp_top-grt`, eight threads, beside the trial detailed route and CI):

=============================== ================== ==================
Figure                          clean-6f15c75      top-s10
                                (flow of 6f15c75)  (flow of dac770d)
=============================== ================== ==================
Tree, setup / hold              -74.58 / +0.38 ps  -153.08 / -0.96 ps
Hold buffers at the tree        not read           6,408
Global route overflow           87                 0
Global route wire               not read           1,780,620 um
Setup at global route           -1,111.99 ps       -448.42 ps
Hold at global route            -98.16 ps          -151.25 ps
TNS (analysis script)           not read           -111,350 ps
Slew misses (analysis script)   not read           238
=============================== ================== ==================

On the final views the gain at global route is 664 ps of setup, with zero
overflow, for 53 ps more hold miss, which the repair after routing is to
take. The tree starts 79 ps worse than the old flow's on the same views,
and the trials' tree (+0.83 ps on the tree-stage views) did not show it;
this was not analysed. The worst paths are again the core reset
(-463.5 ps, analysis session) and u_port2's outputs (-433.1 ps), and the
nets that still miss slew are routed 2.9 times their half perimeter at the
median. Its detailed route was not started in this pass: at about 90
minutes it would not have ended before the pass did; `make fdp_top-route`
starts it from 5_1_grt.odb.

8 Conclusion
============

The repair margins are kept: fewer slew misses, less TNS and overflow at
no cost in routing. M6 at its full global-route capacity is kept: it takes
the trial's global route to zero overflow and setup from -957.58 to
-360.98 ps, the trial still routes in detail, and the flow's own top on the
final views reaches global route at -448.42 ps against -1,111.99 ps. Neither
closes the top. The misses that remain are broadcasts across the spine
(the core reset's synchronous fan-out, read mask, write-gather free count)
and partition outputs to the write gather, long in cells as well as in
wire. What is left to try: repair timing on the routed database with the
round that the flow has (make fdp_top-eco) now that the start is 650 ps
better; build the reset's fan-out as a tree of registers or buffers placed
along the spine rather than by the placement repair; or register the
broadcasts where they leave the middle, which is an RTL change and needs
this record as its reason. The tree's 79 ps loss against the old flow on
the final views is to be read first.
