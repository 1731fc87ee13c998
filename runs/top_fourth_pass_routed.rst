==========================
Top Fourth Pass Routed
==========================

1 Starting Point
================

The fourth pass's detailed route (run top-s6a route) was stopped after
four iterations with 17,889 violations, most of them shorts on M2 (Top
Fourth Pass in Detail and Detours, section 3). Its global route had less
overflow than that of run top-s5b, which routed (48 against 423), and
nearly the same demand on every layer. The one step between the two that
run top-s5b did not have was the repair on global-route parasitics
(flow/scripts/top_grt_repair.tcl of commit 0fab15f), which added 2,003
buffers for slew, 105 for setup and 2,609 hold buffers and resized 1,399
cells, each repair followed by detailed placement inside an incremental
global route. This record reads what that repair did to the routes,
routes the same global route without it, and signs the result off. All
runs use the RTL of commit 8fc8f0b, the partition views of run port-i,
eight threads and seed 17 unless a row says otherwise.

2 The Repair's Incremental Routes
=================================

The guides of the three databases, summed per layer (scratch script over
every signal net's guides, run on each database in a session of its own),
show where the repair's reroutes put their wire:

=========================== ============== ============== ==============
Figure                      top-s6a global top-s6a after  top-s8b, global
                            route          the repair     route again
=========================== ============== ============== ==============
M2 guides                   317,348 um     358,877 um     319,907 um
M5 guides                   212,598 um     159,856 um     210,905 um
M6 guides                   393,630 um     358,007 um     394,632 um
M7 guides                   103,802 um     53,007 um      113,928 um
Nets over 100 um longer     2,561          1,360          1,904
than their half perimeter
Overflow                    48             not reported   30
Setup, slow corner          -743.68 ps     -252.68 ps     -780.82 ps
Hold, fast corner           -163.68 ps     +1.84 ps       -74.33 ps
=========================== ============== ============== ==============

The incremental reroutes after each repair took 41,500 um more wire onto
M2 and 139,000 um less on M5 to M7. In the spine the cut at x = 525 um
crosses 931 M2 guides after the repair against 822 before it. The
incremental route reports no overflow of its own, and run top-s6a route's
first iteration then left 15,601 shorts on M2 against 4,121 in run
top-s5b. The repair's timing came from routes that did not fit.

Run top-s8b routed the repaired placement again from scratch (the stage's
global route, flow/scripts/top_global_route.tcl with FDP_GRT_INPUT on
run top-s6a's repaired database, four threads, 1 h 26 min). Its layers and
overflow are those of a normal route again (30), but the repair's gain is
gone with the reroutes: -780.82 ps of setup. It was not routed in detail.

The repair on global-route parasitics was therefore dropped from the flow
(commit 515630a). The detailed router takes the stage's global route as it
is, and timing is repaired on the routed database against sign-off's
extraction (section 5).

3 Detailed Route of Run top-s8a
===============================

Run top-s8a is run top-s6a's global route (5_1_1_groute.odb: trunk routed
first, overflow 48, no repair after it) given to the detailed router
under the name of the stage's result (`make -f flow/flow.mk
fdp_top-do-5_2_route FDP_TOP_WORK=build/s8a`, router settings unchanged
since commit 0fab15f, eight threads). It routed clean in 1 h 48 min at a
peak of 19.6 GB:

========== ================ ================ ==============================
Iteration  top-s5b          top-s6a route    top-s8a
========== ================ ================ ==============================
0          52,835           98,654           52,602 (34 min)
1          10,282           29,261           3,772 (39 min)
2          8,533            20,511           1,996 (16 min)
3          2,613            17,889 at 90%    318 (6 min)
4          not recorded     stopped          98
5 to 8                                       80, 20, 8, 8
9          not recorded                      0 (5 min)
End        371 after 16                      0 after 10
========== ================ ================ ==============================

Its wire per layer is close to run top-s5b's (M2 277,529 um against
279,867, M6 391,149 against 391,591, M7 98,154 against 74,654 um), with
917,712 vias. Fill, the final report and the GDS merge followed through
the flow's own steps (`fdp_top-do-5_3_fillcell`, `do-5_route`,
`do-finish`, `do-gds`, 8 minutes). The layout picture
doc/images/fdp_top_routed_s8a.png is of this database
(`flow/scripts/save_image.tcl` with FDP_IMAGE_PIXELS = 900).

.. image:: ../doc/images/fdp_top_routed_s8a.png

4 Whole Sign-off of Run top-s8a
===============================

`signoff run signoff/fdp_top.toml -D work=build/s8a -j 6 --record --out
build/signoff/fdp_top.s8a_whole` (signoff 1.6d, 109 minutes, commit
515630a's configuration) ends in SIGNOFF FAIL with 22 checks passed.
Routing, DRC and LVS fail only on their pending rows, which the run finds
with nothing under them: the routed top has no router violation, the deck
finds no marker in a judged rule on the 493 windows it ran, and the GDS's
metal traces to the cells' pins with no short or open. The clock check's
port-register skew passes too, so the trunk that was routed first holds
through extraction. What stays open:

=================== ================================================================
Check               Figure (run top-s8a-whole)
=================== ================================================================
slack               setup -740.7 ps at SS (6,599 of 26,978 endpoints, u_port2's
                    host_wd_data[174] to the write gather's gather_beat[208], through
                    a BUFx3 into 96 fF and then 935 ps in an OR4x1); hold -219.9 ps
                    at FF (1,598 endpoints, gather_beat[175] to west_beat[171]/SI: a
                    scan path between the write gather's halves); output setup
                    -138.4 ps on 4 scan outputs
clocks              clock-pin slew 158.5 ps at TT on 4 of 11,719 pins
                    (u_wr_gather.east_start_delay[0]); port registers pass
electrical          3,400 slew and 127 capacitance misses at SS, worst 1.647 ns
                    against 0.32 ns
ir                  2.72% (VDD) and 3.31% (VSS) at u_port4's own node, where the
                    analysis puts each partition's current at one point ('tool:'
                    row; the own check top-ir stands in)
=================== ================================================================

Gate-level simulation, power (384.26 mW), equivalence, crossings, the
bench, coverage and mutants pass as before. The run wrote its figures to
runs/signoff.csv.

5 Repair on the Routed Database (Run top-s8a-eco)
=================================================

The top's final stage is now the partition's first repair round on the
routed database (flow/scripts/eco_repair.tcl, flow variant eco of
flow/flow.mk): sign-off's own extraction of the base database
(`signoff run --only parasitics`, 8 minutes), each corner's SPEF read with
`read_spef -corner`, repair_design, repair_timing for setup at no margin
and for hold at 3 ps, legalization of the new, resized and moved cells
only, then global and detailed route of their nets and their neighbours'.
On run top-s8a (eight threads, commit 10bb688's stage, in flow variant
ecob of build/s8a):

.. code-block:: text

   before    setup -740.70 ps (TNS -844.8 ns), hold -219.87 ps at fast, -191.94 ps at slow, slew misses 3411
   design    2,134 slew and 7 capacitance misses found; 995 buffers in 1,710 nets, 591 cells resized
   setup     5,369 endpoints; 1,519 cells resized (1,025 of them to another flavour), 29 cloned, 132 pin swaps, no buffer
   hold      2,020 endpoints; 95 hold buffers
   repaired  setup -318.70 ps (TNS -224.5 ns), hold -15.91 ps at fast, 13.52 ps at slow, slew misses 1058
   routing   4,729 cells new, resized or moved; 35,169 nets routed again

Three weaknesses of the round show in its log. The repairs ran with the
SPEF's parasitics on the nets it covers and none on the new ones
(EST-0027: "no estimated parasitics. Using wire load models"), so the
figures after the repair are optimistic for every net that it made. The
setup repair's buffer moves all failed (RSZ-0075, more than 1,000 times),
so setup was repaired by sizing, flavour swaps and cloning alone. And the
hold repair stopped at -15.91 ps with 95 buffers (RSZ-0064).

The round's global route of the 35,169 nets first ran with the router's
default congestion passes (run top-s8a-eco, flow variant eco). It printed
nothing for about 2 h 30 min and was stopped; a stack sample showed it in the
maze router's overflow passes. The stage now bounds that route to 10
passes and reports them (flow/scripts/top_eco_repair.tcl around
eco_repair.tcl, commit 10bb688). Bounded, it took 17 min 38 s and left
overflow 1,188 (M4 433, M6 378, M2 361) for the detailed router.

The detailed route of the round (flow variant ecob) then began far worse
than the base's own route: 94,990 violations after iteration 0 (44 min,
22.2 GB at its peak) against 52,602, with shorts on every layer from M2 to
M6 (M2 8,498, M3 6,126, M4 8,775, M6 5,042). Its wire left M7 for the lower
layers: M7 43,863 um against 98,154 in the base, M2 295,828 um against
277,529. It still held 91,830 at 10% of iteration 1 and was stopped there,
so that the canonical top's detailed route could have the machine. The round's global route sources the platform's FASTROUTE_TCL,
which derates M6 and M7 by 25% where the top's stage takes 10%
(top_route_prep.tcl), and it rerouted 35,169 of the top's nets, since
eco_repair.tcl also frees the nets of every neighbour of a changed cell.
The stage now sets the top's own layers and capacity for that route
(flow/scripts/top_eco_route.tcl, commit bb2d3da); this has not been run
yet. The neighbour rule was written for the partition, whose round
changed 92 cells; at the top it frees most of the spine's nets, and a
round that frees only the changed cells' own nets is the next thing to
try.

6 Own Checks and IR Drop on Run top-s8a
=======================================

The own checks ran on port-i's final database and run top-s8a's (run
own-s8a, the commands of runs/README.rst): scan shift returns the pattern
through the partition's 4 chains (3,498 to 3,499 flops) and the top's 3
(5,809, 5,810 and 83 flops); the SLVT share is 7.2% of 70,129 cells in the
partition and 11.2% of 49,097 in the top, against 28%; the four-state run
finds all 47 control outputs of the top known after reset; and the top's
floorplan checker passes all 8 of its items on the routed database.

The own IR check (run top-ir-s8a, on the whole sign-off run's database and
workload power) fails:

.. code-block:: text

   VDD  7.415    1.059   (367.470, 239.490) M1  clkbuf_leaf_26_clknet_regs3
   VSS  5.959    0.851   (424.008, 200.880) M1  clkbuf_leaf_23_clknet_regs4
   TOP IR FAIL (VDD 1.059%, limit 1%); partition pins at most 0.129%

Run top-s8a's grid is that of commit 0fab15f, without the channel straps
of commit 6b95c9d. Its worst VDD drop is not at a channel mouth, as in run
top-s5b, but in the spine's lowest row over u_port3, where a clock leaf
buffer and repair buffers (place21094, place21129, place21137 and more)
stand between x = 367 and 371 um. That row's VDD rail (y = 239.49 um) is
the lowest one that the spine's M5 straps reach; the partition lies below
it. The channel straps, 50 um away, do not help there, so the channel
straps alone do not close the check.

A scratch grid measured the cure (run top-ir-s8a-stubs: a few lines of
Python on the check's grid file, not committed). Each of the spine's 285
M5 straps that start at the partitions' top got a copy 2.7 um to the east
over its lowest 2 um, with its 3,705 vias there, where the copy keeps
clear of every other M5 strap. The check then passes on VDD, and the worst
place moves to the channel between u_port3 and u_port4, which the channel
straps feed:

.. code-block:: text

   VDD  5.211    0.744   (424.008, 201.150) M1
   VSS  5.959    0.851   (424.008, 200.880) M1
   TOP IR PASS: worst VSS 0.851% (5.959 mV), limit 1%

Such copies are not in the flow. They would stand in the lowest 2 um of
the spine, where the partitions' 430 north pin shapes on M5 climb into the
spine, so they have to keep out of those pins' columns, and the route
then has to be judged again.

A trial step made those copies in the layout itself (run top-stubs-fp: a
Tcl step after the channel straps, run on the top floorplan of run
clean-2e516e6, not committed). It found the 283 spine straps that start
within 2 um above the partitions (0.9 to 1.3 um above their top edge at
238.14 um) and copied each, with its via stacks, 2.7 um to the east over
its lowest 2 um, where the copy keeps the strap spacing from every other
M5 strap and stays out of every north M5 signal pin's column:

.. code-block:: text

   pin columns widened by two M5 tracks:  8 copies (104 vias), 267 kept out of 3,440 pin columns
   pin columns widened by one M5 track:   9 copies (117 vias), 266 kept out

The 430 north pins of each partition take about 430 of the 1,980 M5
tracks over its 95.04 um width, spread along the whole edge, so nearly no
2.7 um copy falls between them. Copies of the spine's straps are
therefore not a cure for the spine's lowest row; the step was left out of
the flow, and the row stays open (row top_ir). What is left to try is to
spread the current there rather than to feed it: the hot place holds a
clock leaf buffer and a cluster of repair buffers side by side.

7 Flat Timing on Run top-s8a
============================

`python3 scripts/flat_timing.py --port-dir build/signoff/fdp_port
--top-dir build/signoff/fdp_top.s8a_whole --jobs 1 --build build/flat_s8a`
times port-i's netlist and SPEF in each of the eight instances under run
top-s8a's (run flat-s8a). Its first attempt at two sessions side by side
was stopped after 14 minutes, when it and the top's repair round held 36
of the machine's 47 GB; run again at one session a time, its five
sessions took 1 h 40 min. It ends in FLAT TIMING FAIL with 14 limits
missed and no error. The functional mode's slow and fast sessions read:

================================ ================== ============ ==================
Figure (func mode)               Slow corner        Fast corner  top-s5b, slow
================================ ================== ============ ==================
Setup slack                      -894.1 ps          -433.6 ps    -715.9 ps
Hold slack                       -192.3 ps          -220.0 ps    -234.5 ps (FF)
Hold across the levels           -21.2 ps           -73.5 ps
Insertion, max                   822.3 ps                        994.9 ps
Trunk to the partitions' pins    301.0 to 312.6 ps               329.3 to 492.6 ps
Branch spread                    11.7 ps                         163.6 ps
Nominal skew                     305.6 ps                        449.7 ps
Derated skew                     393.7 ps                        547.9 ps
Unannotated drivers with a load  0
================================ ================== ============ ==================

The worst setup path at both corners runs from u_rsp_bus.west_beat[246]
to u_port0's u_host_if.rsp_data[244]. The routed trunk now reaches the
eight partitions within 11.6 ps, against 163.6 ps in the third pass.
Setup across the levels is worse than the top's own (-740.7 ps), because
the worst path ends inside u_port0, past the partition view's pin. At the
typical corner setup reads -606.0 ps and hold -209.8 ps. In shift mode
setup passes (+4,714.5 ps at SS) and hold misses as in the functional mode
(-192.3 ps at SS, -220.0 ps at FF), on the same scan paths between the
write gather's halves.

8 The Canonical Top Build (Run top-s8c)
=======================================

Run top-s8c is the flow of commit 515630a from synthesis in the build
folder that `make` uses (build/flow/fdp_top): the channel straps are in its
grid, and no repair follows its global route. Placement and the tree took
about 25 minutes, the trunk's own route 7 minutes and global route
1 h 49 min, which ended with overflow 87 (M4 49, M6 20, M2 16) and, before
any repair, setup -1,111.99 ps and hold -98.16 ps on global-route
estimates. Its worst start against run top-s6a's -743.68 ps comes with
the core reset synchronizer held at the middle of the spine, as in run
top-s6c (-1,570 ps); that path was not read for this record. Its detailed
route (`make fdp_top-route`) was started once the repair round's reroute
had been stopped, since the two routes together would have needed more
than the machine's memory. It converged as run top-s8a's did: 53,426
violations after iteration 0 (41 min, while a partition sign-off run
shared the machine) and 3,864 after iteration 1, against 52,602 and
3,772. It had not ended when this record was last written.

9 Result
========

- The fourth pass's global route routes clean once the repair after it is
  left out (run top-s8a, 0 violations). The repair had crowded M2 in the
  spine through its incremental reroutes; it is dropped from the flow.
- The routed top passes routing, DRC and LVS in its whole sign-off run for
  the first time, and the trunk that was routed first passes the port
  skew check and reaches the partitions within 11.7 ps across the
  hierarchy. Setup, hold, slew and the IR drop stay open.
- The repair on the routed database, now the top's final stage, takes
  setup from -740.7 to -318.7 ps and hold from -219.9 to -15.9 ps on its
  own estimate, but its reroute of 35,169 nets did not converge. Its
  global route now uses the top's own layer capacity; freeing fewer nets
  and buffering for setup on estimated wires are the next changes.
- The own IR check fails at 1.059% in the spine's lowest row over u_port3.
  The channel straps do not reach it; copies of the spine's M5 straps over
  its lowest 2 um pass on a scratch grid but would block the partitions'
  north pins.
