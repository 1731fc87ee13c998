====================================
Host Grant Loop and Gate Enables
====================================

1 Cause
=======

At the top's clock tree of run top-e, setup read -232.68 ps at the slow
corner on placement parasitics, with 312 failing endpoints. 267 of them are D
pins of the AXI manager (260 of its AR and AW output and skid registers, 5 of
its write ID table, 2 of its write-done routing), and 19 are clock-gate
enables. All of these but the write-done pins and two enables driven from
`m_axi_arready` start at a request queue of `u_host_arb` and end at a
register or gate that takes the grant in the same cycle, as do the 5 misses
at the read tag table. Global placement had put each queue beside its own
partition and the round robin west of the centre, as the placed positions
below show (run top-e, spine at y = 238 to 279 um).

=================================== =========================================
Cells                               x in run top-e
=================================== =========================================
Queue 0 head register               41 to 93 um
Queue 7 head register               712 to 756 um, `head_valid` at 675.5 um
Round robin and grant               238 to 257 um
Arbiter masks and write schedule    234 to 281 um
AR output register                  254 to 680 um (mean 627 um)
AW output register                  262 to 329 um
AR and AW pins                      280 to 409 um
=================================== =========================================

The worst path runs from queue 7 across half the spine to the grant, through
the grant multiplexer out to x = 150 um beside queue 1's head, and back east
to the AR output register:

.. code-block:: text

   Cell and pin                              Arrival   Location (um)
   u_host_arb.queue[7].head_valid/QN          572.4 ps  675.5, 255.2
   place26388/A        BUFx12f                714.2     457.1, 257.9   219 um, 113.8 ps of wire
   _34399_/Y           OA22x2, round robin    906.0     256.5, 259.2
   _34444_/Y           OR3x4, grant          1041.6     237.9, 258.1
   _48451_/Y           OA222x2, multiplexer  1192.9     149.8, 248.1
   place19387/Y        BUFx16f               1330.8     269.9, 250.8
   _48454_/B           OA21x2                1490.4     541.1, 253.8   274 um, 159.5 ps of wire
   u_axi_mgr.ar_out[16]/D                    1691.8     665.7, 263.8   slack -232.7 ps

Its 1,166 ps of data delay are 407 ps of wire, 308 ps of buffers and 451 ps
of logic, so 61% is distance. The failing AR paths cover 1,015 to 1,120 um.
The gate enables fail the same way: queue 7's `head_valid` reaches the grant
at x = 255 um and the grant returns to queue 7's tail gate clone at x = 750
um (987 ps, of which 330 ps wire and 299 ps buffers, slack -162.6 ps). The AR
output register's gate had six clones from x = 254 to 677 um on the one
enable. Run top-f, the present flow from the floorplan on the present
partition views, read -200.01 ps and 354 failing endpoints at its tree, 260
of them on the queue-to-AXI paths, for the same reason.

2 One-Cycle Grant at 1 GHz
==========================

The loop's logic (clock to output, round robin, grant multiplexer and skid
select) takes 430 to 560 ps at the slow corner, and setup and uncertainty
take another 55 ps. Buffered wire costs 0.80 to 0.83 ps/um on these paths
(219 um in 174 ps, 274 um in 226 ps). A queue beside its partition, up to
400 um from the centre, sends its head state to the grant and takes the
grant back at its own head and tail gates, which is about 800 um or 650 ps
of wire. The loop then needs about 1,150 ps, and no position of the grant
logic meets 1 ns. With the queues at the centre the same logic meets with
28 ps to spare (run h1-c). The specification places the queue heads at the
centre (Deauville-FDP Specification, 3.4 Host Requests and Return), and the
distance from each partition then falls in the cycle from the quarter-point
register to the queue, whose logic is only the beat count and the head
select. That arrangement meets timing but not routing (section 5).

3 Placement Trials
==================

flow/scripts/top_groups.tcl runs after global placement, in place of the
stitching hook, and sources flow/scripts/scan_stitch.tcl at its end, so that
the chains are stitched after the move. It finds the loop by query: the
arbiter's registers without the quarter-point registers, the AXI manager's
AR and AW registers, the registers and gates of `u_host_arb`, `u_axi_mgr`
and `u_rd_tags` in their output cone, and the logic between these (6,466
cells, 1,162 um2). Each cell's distance in x from the middle of the core is
scaled so that the loop fills a quarter of the spine over 113 um, and its
row is kept. Legalization, repair and the tree follow unchanged.

.. code-block:: text

   [INFO FLW-0973] Grant loop: 6466 cells (1162.2 um2) within 365.9 um of x = 420.3 um, now within 56.6 um.

The script now prints this as FLW-0981, since FLW-0973 belongs to the repair
on the routed partition. Legalization after the move displaced
cells by 0.7 um on average (0.3 um in run top-f), and at most 48.7 um, the
same buffer as in top-f.

A fence was tried first (run h1-a): an exclusive region over the AR and AW
pins, removed again before repair. Global placement counts the seven
channel-mouth blockages (2,332 um2) against every region, so it raised the
fence's density to 0.54, and the fenced centre pushed the W FIFO, the return
bus and the read tag table out along the spine (the tag table to x = 32 um).
The loop itself met (+3.1 ps before repair), but placement read -1,114 ps
with 6,607 failing endpoints, and the run was stopped in placement repair.
Run h1-b moved the loop to the middle of the AR and AW pins (x = 344.6 um)
and was taken to placement only. Run h1-c centres it on the core, as the
specification's placement table has it. The trials at placement are compared
below, after the placement stage's repair of slew and load and before its
setup repair, on ideal clocks, with the result of that repair in the last
row. The worst paths of h1-b and h1-c before it run from the core reset
synchronizer.

================================== ========== ========== ========== ==========
Figure                             top-f      h1-a       h1-b       h1-c
================================== ========== ========== ========== ==========
Setup, worst                       -294.78 ps -1,114 ps  -484.24 ps -301.86 ps
Failing endpoints                  504        6,607      866        888
Queue to AXI registers, worst      -294.8 ps  +3.1 ps    +160.2 ps  +165.3 ps
Quarter point to queue, worst      +208.8 ps  -1,114 ps  +160.2 ps  +220.4 ps
Partition pins to quarter point    +212.6 ps  -110.9 ps  +212.6 ps  +212.6 ps
Most nets across one cut           2,097      n/r        2,637      2,665
After the setup repair             -149.08 ps n/r        n/r        +2.41 ps
================================== ========== ========== ========== ==========

4 Results at the Clock Tree
===========================

The figures below are at the clock tree, on placement parasitics, slow
corner for setup and fast for hold. Runs top-f and h1-c start from the same
floorplan and partition views, with seed 17. Path groups are read in a
separate session from each tree's database. Congestion is global
placement's final weighted figure, which the move after global placement
does not change, the count of signal nets whose pins span a cut of the
spine, and global route on each tree's database with the flow's layer
adjustments and four threads, once without rip-up and once with five rip-up
passes (the flow runs 30).

======================================== ============ ============ ============
Figure                                   top-e        top-f        h1-c
======================================== ============ ============ ============
Setup, worst                             -232.68 ps   -200.01 ps   -34.57 ps
Setup, total                             -38,076 ps   -27,595 ps   -391 ps
Failing endpoints                        312          354          67
Queue to AXI registers, worst            -232.7 ps    -200.0 ps    +27.6 ps
Failing clock-gate enables               19           26           8
Queue to queue, worst                    -162.6 ps    -80.9 ps     +61.7 ps
Partition pins to quarter point, worst   +133.3 ps    +129.6 ps    +93.6 ps
Quarter point to queue, worst            +184.9 ps    +143.5 ps    +143.6 ps
Top to partition pins, worst             +94.9 ps     -55.5 ps     +0.8 ps
Partition pins to top, worst             +15.8 ps     +8.0 ps      +11.6 ps
Hold, worst (tree step)                  +4.88 ps     +4.51 ps     +4.62 ps
Hold buffers                             5,077        5,721        5,506
Clock gates after cloning                343          327          311
Weighted congestion, global placement    n/r          1.5862       1.5862
Nets across x = 345 um                   1,763        1,744        2,696
Nets across x = 420 um                   2,080        2,129        2,133
Nets across x = 490 um                   2,056        2,059        2,499
Global route demand, first pass          n/r          2,325,847    2,810,512
Global route wirelength, first pass      n/r          1,442,146 um 1,739,478 um
Global route overflow, first pass        n/r          222,645      413,101
Global route wirelength, five passes     n/r          1,673,007 um 2,159,866 um
Global route overflow, five passes       n/r          3,754        137,124
======================================== ============ ============ ============

The worst path of h1-c runs from the core reset synchronizer at x = 114 um
to a write-gather gate clone east of the centre (834.7 ps, 83% wire and
buffers). The other misses are also reset paths, `m_axi_wready` and
`m_axi_arready` to gate enables (-13.4 and -3.7 ps) and one W FIFO room path
(-10.6 ps). The same reset paths failed in top-f (-87.9 ps at a queue gate).

5 Routing and a Payload Stage
=============================

The move costs more wire than the spine holds. In top-e the grant
multiplexer was a chain of AND-OR cells along the spine (x = 150, 240, 541
and 639 um on the worst path), so about 69 wires a channel carried every
queue's head to the centre. With the queues at the centre, each partition's
76-bit read and write requests run from its quarter-point register to the
centre instead. 2,696 nets then cross x = 345 um against 1,744 in top-f, and
after five rip-up passes global route needs 29% more wire and overflows by
137,124 against 3,754. Global placement gave the same figures for both
(weighted congestion 1.5862), since the loop is moved after it. The fence of
h1-a read 1.2827 outside the fence and 1.0854 inside, with 75.9% cell
inflation against 38.7%. The hook is therefore not taken into
flow/fdp_top/config.mk, and a placement that keeps the queues beside their
partitions cannot meet the loop (section 2).

The loop that must close in one cycle is the control: the head, tail and
write valid bits, the round robin, the masks and the AR and AW valid and
skid state, a few dozen wires to the partitions' sides. The 66-bit payloads
need not reach the centre in the grant cycle. A pipeline stage on the
payload path is proposed, which would change the RTL and the register list
of the specification (3.4 Host Requests and Return):

- The control stays at the centre. The queue payloads (`head`, `tail`,
  `write_slot`) sit at the quarter point of their half, and each quarter
  point gets a payload register that takes the granted head of its four
  queues (a 4:1 AND-OR) in the grant cycle.
- In the next cycle the two payload registers meet at the centre in a 2:1
  select ahead of the AR and AW output registers, whose valid is delayed by
  the same cycle and whose skid accounts for the request in flight.

The grant's path would then be 210 um one way from the centre (about 170 ps
of wire) plus the round robin and a 4:1 select, against about 800 um in
top-e, and the enables of the payload gates are as far. The centre would be
crossed by about 69 payload wires a channel from each half instead of four
partitions' requests. AR and AW issue one cycle later, and the grant stays
one cycle from registered requests.

Run h1-d tested the placement half of this on the present RTL: a scratch
copy of the hook moved only the control loop (463 cells, 76 um2) to the
centre and left the payloads and their multiplexer where global placement
put them. Its figures at the tree are compared with top-f and h1-c below.

==================================== ============ ============ ============
Figure                               top-f        h1-c         h1-d
==================================== ============ ============ ============
Setup, worst                         -200.01 ps   -34.57 ps    -210.40 ps
Failing endpoints                    354          67           358
Queue to AXI registers, worst        -200.0 ps    +27.6 ps     -124.7 ps
Queue to queue and its gates, worst  -80.9 ps     +61.7 ps     -20.3 ps
Quarter point to queue, worst        +143.5 ps    +143.6 ps    +27.0 ps
Hold buffers                         5,721        5,506        10,973
Most nets across one cut             2,129        2,696        2,253
Global route overflow, five passes   3,754        137,124      11,286
Global route wirelength, five passes 1,673,007 um 2,159,866 um 1,744,755 um
==================================== ============ ============ ============

With the control at the centre, the grant reaches the payload gates of
queues up to 350 um away within 20.3 ps of the limit, and global route needs
4% more wire than in top-f, though it still overflows three times as much
after five passes. The payload paths to the AR and AW registers, which the
proposed stage would split, fail by up to 124.7 ps. The worst path of h1-d
runs from the core reset synchronizer to queue 7's tail gate (-210.4 ps).
Its doubled hold buffer count was not traced. The stage itself was not
tried.

6 Not Checked
=============

Routing beyond five passes of global route, sign-off and flat timing across
the levels were not run on h1-c, and setup at the fast corner, scan shift
timing and seeds other than 17 were not checked. Runs top-f and h1-c used
eight and four threads, and their global placements gave the same figures.
The hold figures of the tree step are quoted; a fresh session reads hold 3
to 6 ps lower on top-e and top-f and the same on h1-c, and -20.06 ps on h1-d
against +3.18 ps in its tree step, which was not traced.
The flow's stage check does not list top_groups.tcl among the placement
hooks. The reset paths from the core reset synchronizer, the worst of h1-c,
were not looked into.

7 Payload Stage in the RTL
==========================

The stage of section 5 is now in the RTL (`fdp_host_arb`, `fdp_axi_mgr`,
`fdp_top`). The control stays one loop: the queues' valid bits, a 2-bit beat
count of each queued write, the round robin, the masks, the write schedule
and the AR and AW skid state. The queue entries (`head`, `tail`,
`write_slot`) and a payload register for each half and channel
(`u_host_arb.west_read_payload`, `east_read_payload`, `west_write_payload`,
`east_write_payload`) take the granted head in the grant cycle, and the
issue registers at the centre (`read_issue*`, `write_issue*`) feed the AR and
AW output registers one cycle later. The W FIFO is still reserved at the
grant (`reserve_valid`, `reserve_len` from the arbiter to the write gather).
AR, AW, the read tag set and the write ID set move one cycle later, and AW
order stays the grant order.

A request now reaches the AXI manager one cycle after its grant, and the
ready that the grant reads is built from registers only, so each address
channel has an output register and two skid entries. An assertion in each
channel checks that a request never meets a full skid. The stage adds about
270 flops in the arbiter and 140 in the AXI manager, and six clock gates.

The nine bench runs at seeds 1 to 4 give the results of the tree without the
stage: the workload run fails at seeds 1, 2 and 4 and passes at seed 3, and
the other eight pass. The lowest rate moved from 3.062, 3.152, 3.228 and
3.149 GB/s to 3.016, 3.015, 3.209 and 3.068 GB/s. Over seeds 5 to 24 the mean
lowest rate is 3.051 against 3.035 GB/s, and the mean transmit rate of a port
over 24 seeds differs by -0.024 +/- 0.018 GB/s, which is within the spread.

The timing gain is an estimate at 0.80 to 0.83 ps/um, not a measurement. With
the control at the centre and the payloads at the quarter points, the grant
travels about 210 um one way to the payload registers and the queue gates,
and the payload stage another 210 um to the centre, against 800 to 1,120 um
in one cycle before. About 130 payload wires a half cross to the centre,
against 608 when the whole loop was drawn there (run h1-c).

The points below were not checked or are weak:

- The bench's nine runs first never filled the second skid entry, so a
  mutant there would have survived. The memory model now holds
  `m_axi_arready`, `m_axi_awready` and `m_axi_wready` low for stretches of 1
  to 16 cycles (`+ready_pause_max=16`) in the `link`, `reset_core` and
  `reset_reg` runs. A probe in a scratch build counted 16 to 68 fills of the
  AR second entry and 14 to 37 of the AW one in those runs, and four scratch
  mutants of the skid (ready without the second entry's valid, an address
  bit of the second entry, on AR and on AW) each failed all three. The
  workload run has no such pauses and its traffic is unchanged.
- Synthesis, placement, timing, routing, equivalence and gate-level
  simulation were not run on the stage.
- The throughput model still counts one cycle from grant to AR
  (`GRANT_TO_AR`), now two.
- flow/scripts/top_groups.tcl would now also move the queue entries and the
  payload registers to the centre, and needs a narrower query before use.
