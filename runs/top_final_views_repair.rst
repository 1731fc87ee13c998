==================================================
Top on the Final Views, Routed and Repaired in Place
==================================================

1 Starting Point
================

Run top-s10 is the flow of commit dac770d (repair margins of 50%, M6 at
its full global-route capacity) on the partition's final views (run
clean-6f15c75's partition, as port-i), in the build folder that `make`
uses, at eight threads. It reached global route with 0 overflow, -448.42
ps of setup and -151.25 ps of hold on global-route estimates (Top Global
Route Detours and Repair Margins, section 7). This record takes it through
detailed route, the final stage and a whole sign-off run, reads its misses
by class, and builds the top's repair on the routed database anew. Times
are wall-clock on this machine with other runs beside them, as each
section says.

2 Detailed Route and Final Stage of Run top-s10
===============================================

`make fdp_top-route`, then `make fdp_top-final` (commit a502704's flow,
eight threads). The detailed router converged as the trial top-t1a's did
and left the same one violation, at the same place:

.. code-block:: text

   violations after each iteration
   37,469  3,405  1,944  320  213  184  125  117  117  118  28  7  3  3  1  1
   left:   Metal Spacing on M3, net _19160_ against VSS at (411.825, 250.543) um
   time:   1 h 42 min, peak 19.4 GB (8 threads; a 4-thread trial beside it for 35 min)
   wire:   1,594,567 um (M2 247,186, M3 306,572, M4 347,788, M5 175,975,
           M6 439,243, M7 77,801), 864,928 vias

Fill, the final report and the GDS merge took 8 minutes. The layout
picture doc/images/fdp_top_routed_s10.png is of this database
(flow/scripts/save_image.tcl with FDP_IMAGE_PIXELS = 900, through the
scratch makefile, since `make fdp_top-image-routed` would now rebuild the
top for the strap fix of section 6).

.. image:: ../doc/images/fdp_top_routed_s10.png

3 Whole Sign-off of Run top-s10
===============================

`signoff run signoff/fdp_top.toml -j 4 --record --out
build/signoff/fdp_top.s10_whole` (signoff 1.6d, commit a502704's
configuration, 2 h 12 min beside the repair round and a trial) ends in
SIGNOFF FAIL with 22 checks passed; routing, DRC and LVS fail, and IR,
slack, clocks and electrical are open on their pending rows:

=================== ================================================================
Check               Figure (run top-s10-whole)
=================== ================================================================
slack               setup -454.15 ps at SS (2,521 of 26,962 endpoints, 231.3 ns in
                    all; u_port2/host_wd_data[164] to gather_beat[198]), -240.35 ps
                    at TT, -132.12 ps at FF; hold -153.22 ps at FF (1,208
                    endpoints, west_port[3].read_request[8] to the return bus's
                    west_beat[259]/SI), -128.28 ps at SS, -141.17 ps at TT; shift
                    mode's setup and the output budgets pass (top-s8a missed 4
                    scan outputs)
electrical          382 slew misses at SS (worst 1.157 ns at _48814_/A, an OR4 on a
                    write-gather input); capacitance passes (127 misses in top-s8a)
clocks              clock-pin slew 190.12 ps at TT on 10 of 11,719 pins
                    (u_wr_gather.east_start_delay[0]); port-register skew passes
routing             the router's one M3 spacing violation; two shorts of VDD to the
                    M2 obstructions of u_port0 and u_port1 (section 6)
lvs                 one short joining VDD to three signal nets at u_port0's
                    scan_out[2] pin (section 6)
drc                 61 markers of V1.M1.EN.1 at x = 97.33 um along the rows at the
                    top of the channel between u_port0 and u_port1 (section 6), on
                    493 of 2,465 windows
ir                  2.7211% (VDD) and 3.307% (VSS) at u_port4's own node: the
                    'tool:' row, tried again with signoff 1.6d, reads as before
=================== ================================================================

Equivalence, crossings, gate-level simulation, power (384.23 mW), the
bench, coverage and mutants pass. Against run top-s8a-whole (the old flow
before any repair) setup is 287 ps better with 4,078 fewer endpoints
missed, hold 67 ps better, the slew misses fall from 3,400 to 382 and the
capacitance misses from 127 to none. The run wrote its figures to
runs/signoff.csv.

4 The Misses at Global Route by Class
=====================================

Every endpoint that misses on run top-s10's global-route database (its
global-route estimates, slow corner for setup, fast for hold; a scratch
script around find_timing_paths, three threads, not committed) was sorted
by the unit of its start and end point:

======================================= ========== =================
Start to end                            Endpoints  Worse than -200 ps
======================================= ========== =================
core reset synchronizer to u_host_arb   514        4
core reset synchronizer to u_wr_gather  512        19
u_host_arb to u_host_arb                233        16
u_wr_gather to u_wr_gather              203        0
core reset synchronizer to u_rsp_bus    173        0
u_rsp_bus to u_rsp_bus                  167        0
u_wr_gather to u_host_arb               143        0
u_axi_mgr to u_axi_mgr                  92         0
other pairs (21)                        211        6
all                                     1,548      45
======================================= ========== =================

The core reset's synchronous fan-out holds 1,216 of the 1,548 setup
misses and -79,148 ps of the -111,351 ps TNS. Its paths start at
u_core_rst_sync.stage[1] in the middle of the spine, pass the test-mode
multiplexer behind it and fan out to some 6,000 registers with a
synchronous reset in the host arbiter, the write gather and the return
bus, along the whole strip. The worst (-463.5 ps) spends 1,164 ps in 15
cells, 12 of them buffers, and its launching register sits on a branch
94 ps later than the one of its capture. The write gather's partition
inputs (u_port2's host_wd_data to gather_beat) are few but the worst
after it. The 938 hold misses are scan paths for the most part (564
end at a scan input), within the write gather and the return bus and
between them.

5 Repair on the Routed Database
===============================

The repair round of commit 515630a (eco_repair.tcl, the partition's round)
freed 35,169 nets at the top and did not converge (Top Fourth Pass Routed,
section 5). The top now has a round of its own,
flow/scripts/top_eco_repair.tcl, built in these steps on run top-s10
(sign-off's extraction of its final database, `signoff run --only
parasitics`, 466 s):

============== =============================================================
Run            What it showed
============== =============================================================
top-eco-inc    Trial on top-t1a's routed database (four threads, no
               extraction, hold repair only: 396 cells). With
               `global_route -start_incremental` before the repair the
               router follows it: it rerouted 148 and then 1,153 nets
               (overflow 53 after 10 passes) and kept every other guide.
               Keeping the other nets' wires as well, the detailed router
               stopped in iteration 0 (40%, 2,352 violations, 13 min) on
               DRT-1231 at u_wr_gather.entry[3].beat[248]/SE, a register
               whose nets had all kept their wires. The router's
               incremental mode takes up a net created after it has read
               the guides, and not a net without guides made before it, nor
               a cell moved and moved back; a net destroyed and made anew
               on the same pins is routed (133 of 133 in a probe).
top-s10-eco-a  The round with sign-off's extraction alone (commit 0f1a4c2):
               setup -454.15 ps before, -373.25 ps after the setup repair,
               all by sizing (3,641 cells resized, 116 cloned, no buffer:
               every buffering move failed, RSZ-0075, with no estimate on
               the new nets, EST-0027); hold -143.31 to -68.73 ps with
               3,657 hold buffers, when the repair stopped at its buffer
               limit (RSZ-0060) and the round with it.
top-eco-est    Trial on run top-s10's final database (two threads):
               placement estimates on every net, then the extraction read
               over them. The extraction's figures stand (-454.15 ps), the
               estimates alone read -153.08 ps, and 200 passes of the setup
               repair reach -185.29 ps with 30 buffers, 1,049 resized and 5
               cloned cells.
top-s10-eco-b  The round of commit 9a307c5 (estimates under the
               extraction, nets of changed cells made anew): repaired to
               -164.79 ps of setup (TNS -7,996.5 ps, 71 endpoints) and
               +3.00 ps of hold at the fast corner with 225 hold buffers,
               slew misses 382 to 218; 4,269 cells new, resized or moved
               and 660 swapped in place. It stopped before the detailed
               route on its own check: 728 nets had no guides, and 764 nets
               with a port of the top had kept stale ones.
top-s10-eco    The round of commit a43f026 (ports disconnected and
               connected again, further rounds for nets without guides):
               8,310 nets routed again globally in one round, 0 without
               guides, 54,552 nets to route in detail.
============== =============================================================

Run top-s10-eco then routed every net again in detail on those guides and
converged to no violation, faster than the base's own route:

.. code-block:: text

   violations after each iteration
   52,350  8,123  6,051  251  102  71  68  66  66  7  2  2  0
   time:   about 1 h 38 min for the detailed route, 2 h 14 min for the round
           with fill, the final report and the GDS (eight threads, beside a
           sign-off run, a trial and CI); peak about 21.5 GB
   wire:   1,658,137 um (M2 252,461, M3 313,096, M4 345,406, M5 189,097,
           M6 440,268, M7 117,807), 968,023 vias; 192,784 fillers

The repair's figures are its own, with placement estimates on every net
that it made or changed. Sign-off on the routed round (`signoff run
signoff/fdp_top.toml -D stage=eco --only
parasitics,slack,electrical,clocks,routing -j 6 --out
build/signoff/fdp_top.s10_eco`, run top-s10-eco-so) reads far worse than
the repair's estimate and than the base it started from (its clocks and
routing checks were stopped unfinished at the end of the working session,
so only parasitics, slack and electrical are read):

=================== ======================== ========================
Figure              top-s10 (base)           top-s10-eco (routed)
=================== ======================== ========================
Setup, SS           -454.15 ps, 2,521        -1,445.9 ps, 4,442
                    endpoints                endpoints (1,297 ns in all),
                                             u_host_arb.read_mask[3] to
                                             east_read_payload[7]
Output setup, SS    passes                   -333.8 ps on 84 of 1,076
                                             (m_axi_wdata from out_beat)
Hold, FF            -153.22 ps, 1,208        -155.93 ps, 907 endpoints
                    endpoints                (return-bus scan paths)
Slew, SS            382 pins, worst 1.157 ns 716 pins, worst 1.962 ns
Capacitance, SS     passes                   51 pins, worst 73.87 fF at
                                             hold37714/Y against 23.04
=================== ======================== ========================

The round's new and changed nets were routed on guides from an
incremental global route of 10 congestion passes in the congested spine,
and its hold buffers drive up to 74 fF, so their wires are far longer than
the placement estimates that the repair used; the causes were not read
path by path in this pass. The round is not taken: the top's final
database stays the base's (`make fdp_top-final`), as the flow already
has it. What the round showed is that the incremental route of 8,310 nets
and a detailed route of every net converge (0 violations), not that its
timing holds.

6 Channel Strap Vias over the Partitions
========================================

Run top-s10 is the first routed top with the channel straps of commit
6b95c9d (flow/scripts/top_channel_straps.tcl). Its whole sign-off finds
two shorts of VDD to the M2 obstructions of u_port0 and u_port1 (routing,
at (98.121, 237.870) and (110.103, 237.870) um) and one short in LVS that
joins VDD to signal nets, one of which ends at u_port0's scan_out[2] pin
(98.428, 236.784 um) under the same via array. The step copies each channel
strap 2.7 um to either side with every via whose centre lies under the
strap, and the M1-to-M2 via array of a channel row (via1_2_8208, 8.208 um
wide) spans the whole row: shifted by 2.7 um it reached 1.6 um into the
partition beside the channel. A scratch count of supply shapes on M1, M2
and their vias that overlap a partition found 866 in run top-s10's
floorplan. The step now leaves out a via whose copy would leave the
channel's rows (commit 8a7e08c); the rows' own arrays already join the
rails, and the copy's stack lands on the rail's M2. On the same netlist
the fixed step copies 25,784 vias, leaves out 874, and the count of
supply shapes over the partitions is 0 (floorplan stage alone, run
top-fp-straps). No routed top has the fix yet.

7 Unit Reset Registers (Trials top-rst and top-rst2)
====================================================

Section 4 puts most of the top's setup misses on the core reset's
synchronous fan-out. The partitions already take their reset from a
register of their own beside them, cleared by the pin and released one
cycle after the central synchronizer (Partition Reset Registers in the
Top). Trial top-rst gives the three broad units the same: three one-stage
fdp_rst_sync instances in fdp_top, loading the central reset, drive the
rst_n of u_host_arb, u_rsp_bus and u_wr_gather, which then leave reset in
the same cycle as the partitions. The bench passes on it (design and bench
checks, 13 of 13 runs). It ran from synthesis to global route with the
flow of commit a502704 at three threads, on the partition views of run
top-s10, in a scratch worktree (not committed); run top-s10's figures are
at eight threads, so the two differ in more than the RTL.

============================ ============== ==============
Figure (global-route         top-s10        top-rst
estimates)
============================ ============== ==============
Setup after the tree         -153.08 ps     -83.93 ps
Setup repair after the tree  1,185 s        308 s
Overflow                     0              0
Setup                        -463.5 ps      -354.7 ps
Setup TNS                    -111,351 ps    -104,036 ps
Setup endpoints missed       1,548          1,429
Hold                         -153.1 ps      -48.4 ps
Hold TNS                     -22,328 ps     -7,118 ps
============================ ============== ==============

By class, the return bus's reset misses are gone and the host arbiter's
fall from -28,368 to -11,474 ps, but the write gather's grow from
-39,020 ps (512 endpoints) to -51,221 ps (559), and its worst paths
(-354.7 ps) end at west_beat. In the trial's placement the write gather's
register stands at x = 585 um, while west_beat's 290 registers spread from
x = 60 to 630 um (median 405) and east_beat's from 557 to 767 um (median
660); the central synchronizer stands at x = 420 um (scratch query of the
placed database). A unit's single register does not serve a unit that spans the
strip.

Trial top-rst2 splits those resets where their loads are: the host
arbiter's per-port input stages (west_port and east_port) take the reset
register of their own partition (port_rst_n), and the write gather's west
and east halves (their clock gates and beat registers) take two registers
of their own; every one of these is released in the same cycle as before.
In the same scratch worktree, three threads:

============================ ============== ============== ==============
Figure (global-route         top-s10        top-rst        top-rst2
estimates)
============================ ============== ============== ==============
Setup after the tree         -153.08 ps     -83.93 ps      -5.54 ps
Overflow                     0              0              0
Setup                        -463.5 ps      -354.7 ps      -280.9 ps
Setup TNS                    -111,351 ps    -104,036 ps    -66,149 ps
Setup endpoints missed       1,548          1,429          1,098
Reset paths' TNS             -79,148 ps     -62,752 ps     -20,934 ps
Hold                         -153.1 ps      -48.4 ps       -60.6 ps
Hold TNS                     -22,328 ps     -7,118 ps      -5,498 ps
============================ ============== ============== ==============

The reset's share of TNS falls from -79.1 to -20.9 ns. What is left of it
is mostly the write gather's centre register (-9,252 ps on 345 endpoints)
and the west half's (-2,131 ps, with the worst path, -280.9 ps at
west_beat[208]); the largest classes are now the host arbiter's own logic
(-16,661 ps) and the write gather into the host arbiter (-19,997 ps, the
free count and the read mask). With the split the bench, coverage and
mutants pass (scratch worktree, `signoff run --only
lock,design,bench,coverage,mutants`: design 14 of 14, bench 13 of 13,
coverage 3 of 3, mutants 2 of 2). The split is taken into the RTL by the commit that adds this table
(Deauville-FDP Specification, section 7.1, lists it among the changes
after the freeze); no top has been built on it in the flow yet.

8 Result
========

- The present flow routes the top on the final views with one router
  violation left (run top-s10), and its whole sign-off run finishes:
  SIGNOFF FAIL with 22 checks passed. Against the fourth pass (top-s8a)
  setup is 287 ps better, hold 67 ps, slew misses fall from 3,400 to 382
  and capacitance misses to none.
- Routing, DRC and LVS fail only on the channel straps' copied via arrays
  over u_port0 and u_port1, besides the router's one spacing violation;
  the strap step is mended (commit 8a7e08c) and needs a routed top.
- The core reset's synchronous fan-out is the largest class of setup
  misses. Reset registers per unit halve the host arbiter's share but not
  the write gather's, whose registers spread over most of the strip; split
  by partition and by half (trial top-rst2), the reset's TNS falls from
  -79.1 to -20.9 ns and setup at global route from -463.5 to -280.9 ps.
  The split is in the RTL; the bench, coverage and mutants pass on it.
- The top's repair on the routed database now buffers as well as sizes,
  with placement estimates under sign-off's extraction, and routes again
  only the nets it changed; its routing converges (0 violations in 13
  iterations), but sign-off on the result reads -1,445.9 ps of setup
  against -454.15 ps before it, with 716 slew and 51 capacitance misses:
  the repair's estimates do not hold on the rerouted wires, and the round
  is not taken.
