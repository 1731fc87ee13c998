===============================
Workload Rate at DESC_DEPTH 2
===============================

1 Measurement
=============

The workload run of the testbench (`test=workload`, 1 KB descriptors) takes
the lowest link rate of the sixteen port directions over a 3,000-cycle window
and fails at 1.95 GB/s (port 3 tx) against 3.2 GB/s. Counters were bound into
a scratch build of the testbench and the design, outside the repository, and
counted over the same window the R cycles, the cause of every
`m_axi_rready` stall and the state of each port's transmit and receive DMA.
The counters do not change the run, and the default seed gives the same
figures with and without them.

Every R cycle of the window falls into one of the classes below. A cycle with
`m_axi_rready` low and a beat waiting is charged to a missing credit when the
beat at the head of the return path has no credit for its port, and to
recovery in the cycle after such a beat leaves, because `m_axi_rready` is
registered and rises one cycle later. An idle cycle has no read due in the
memory, or a read due and a beat withheld by the memory.

==== ============= ======== ========== ========== =========== ==========
Seed min_port_gbps R beats  Held, no   Held,      Idle, no    Idle, read
                            credit     recovery   read due    due
==== ============= ======== ========== ========== =========== ==========
1    1.948         2,049    352        308        178         113
2    2.025         2,045    462        352        56          85
3    1.763         2,015    427        276        187         95
4    1.977         1,998    370        278        259         95
==== ============= ======== ========== ========== =========== ==========

The stalls are real, but they are not what bounds the ports. Each port's
transmit DMA waits with both prefetch slots in flight and the head block not
yet returned in 2,370 to 2,450 of the 3,000 cycles (the average over the
ports at each seed). At seed 1 the transmit link is idle for want of a
complete frame in about two thirds of the window. A transmit block is a frame piece of at most
1,024 bytes, and the frames of the workload are 1,024 to 2,136 bytes long, so
the last piece of almost every frame is short. The blocks carried 728 to
750 bytes on average, and a descriptor fetch took 548 to 552 ns from the
request at the partition's pins to its return. Two slots with a LINK every
8 blocks then move at most 2 x 740 x 8 / 9 bytes per 550 ns, or 2.4 GB/s,
and the ports averaged 2.36 to 2.53 GB/s on transmit. At seed 1 the receive
queue had both slots in flight in 2,860 to 2,990 cycles, and over the four
seeds the lowest receive rate was 2.71 to 2.98 GB/s.

2 Variants
==========

The changes below were tried in scratch copies of the RTL to find what each
bound is worth. None of them is in the design. The per-port return queues
are behavioural (eight queues of up to 12 beats in place of the credit check
at the head of R) and show what a holding buffer of any size could give. The
last variant counts 8,000 bytes of transmit space on 4,096 bytes of banks, so
its frame data is overwritten and only its rates mean anything.

====================================== ============================== ===========
Variant                                min_port_gbps, seeds 1 to 4    R beats a
                                                                      cycle
====================================== ============================== ===========
As built                               1.948, 2.025, 1.763, 1.977     0.67 to 0.68
8 return credits, 8 staging beats      2.105 (seed 1 only)            0.69
DESC_DEPTH 4                           2.407, 2.449, 2.510, 2.800     0.83 to 0.85
DESC_DEPTH 4, 8 credits and beats      2.270, 2.268, 2.896, 2.343     0.83 to 0.85
DESC_DEPTH 4, per-port return queues   2.202, 2.908, 2.771, 2.952     0.85 to 0.94
DESC_DEPTH 8, per-port return queues   2.783, 2.677, 2.843, 2.075     0.81 to 0.92
As above, 8,000 bytes transmit space   2.935, 3.029, 2.982, 2.854     0.97 to 0.98
====================================== ============================== ===========

With the prefetch deep enough, the transmit DMA waits for transmit buffer
space (about 1,650 of 3,000 cycles at DESC_DEPTH 4 and 8) and for read tags
(530 to 670) at seed 1, and a payload read takes 660 to 700 ns at the
partition, because the memory then holds 29 to 42 due reads and serves their
beats in random order. In the last variant R carries about 0.97 beats a
cycle, which is all that the testbench memory offers (it withholds a beat in
one cycle of 32 at random), the ports average 3.34 to 3.54 GB/s on transmit, and the lowest
transmit port still reaches only 2.85 to 3.03 GB/s. The lowest receive rate
stays below 3.2 GB/s in every run of every variant (2.77 to 3.19 GB/s). At
seed 1 the receive DMA waits for the previous frame's writes in 1,150 to
1,600 cycles as built and 1,870 to 2,230 with the deepest variant.

3 Result
========

The miss is not closed, and the RTL is unchanged. The changes made since are
given in section 6. The workload drives all eight links beyond line rate in
both directions, so the ports share R and W.
At 3.2 GB/s on every port, R must carry about 0.90 beats a cycle and W about
0.85, which is derived in Deauville-FDP Sizing and Throughput, section 4.1.
Because the eight rates spread by 0.5 to 1.0 GB/s even when R is full, the
lowest port reaches 3.2 GB/s only if the average is well above what a fully
used R can carry. More credits, deeper staging and a holding buffer in the top
remove most of the R stalls, but no combination of them with a deeper prefetch
reaches the figure. Bank arbitration in the partition was not tried, because
it can only drain the partition faster, and the per-port queues already hold
the beats that the partition cannot take at once. The limit lies in the specification
(the transmit buffer, the prefetch depth and the bus width against eight
overdriven links) and is kept open as design review point O2.

4 Runs and Checks
=================

The sign-off bench runs of both levels were made on the unchanged RTL. The
workload run fails as before, the other eight runs pass, and the runs took
32.4 s together for `fdp_top` and 30.1 s for `fdp_port`, each with four jobs.

The points below were not checked:

- Coverage and mutants were not run, because the workload run fails.
- No synthesis was run, because no RTL changed. The cost of DESC_DEPTH 4 is
  known from the synthesis runs in the run list (57,861 against 56,650 cells
  a partition).
- The variants ran at seeds 1 to 4 only, and the one with 8 credits at
  DESC_DEPTH 2 at seed 1 only.
- Bank arbitration in the partition was not tried (section 3).
- The receive side was counted but not analysed beyond the counts above.

5 Line-Rate Probe
=================

A second probe asked whether the design holds line rate when each link is
offered exactly 3.2 GB/s, the line rate of Deauville-FDP Specification,
section 1.1. It ran in a scratch copy (run workload-line-rate,
RTL and testbench of commit f240624, seeds 1 to 4, a 10 us window after
3 us). The MAC models were paced by a byte token bucket of 3.2 bytes a cycle
in both directions, and bound counters recorded when the transmit link waited
with a frame queued and where each DMA waited. Two frame sets ran: the
workload's frames of 1,024 to 2,136 bytes, and frames of 2,048 bytes, whose
blocks are exactly one descriptor long.

The lowest direction at each condition is listed below, for seeds 1 to 4.

====================== ========================== =====================================
Condition              As built                   Space returned row by row
====================== ========================== =====================================
DESC_DEPTH 2, 1 KB     2.04 to 2.23 (tx)          2.06 to 2.27 (tx)
DESC_DEPTH 2, 1 KB,    2.40 to 2.46 (tx)          3.10 to 3.12 (rx)
2,048-byte frames
DESC_DEPTH 4, 512 B    2.29 to 2.42 (tx)          2.60 to 2.69 (tx)
DESC_DEPTH 4, 1 KB     2.30 to 2.46 (tx)          3.199 (every direction)
====================== ========================== =====================================

The first limit is the transmit buffer. `fdp_link_tx` returns a frame's
space in one pulse when the link reads the frame's last row, so the 4 KB of
transmit banks hold only the frame on the wire and the next one, and the
next frame's reads start only after the release. At DESC_DEPTH 4 with 1 KB
descriptors the transmit DMA then waits for space in 7,567 to 8,140 of
10,000 cycles. The throughput model returns 8 bytes a word as the link sends
it, which is why its 3.18 GB/s does not match the RTL. With space returned
row by row (a scratch change of two lines), every direction holds 3.199 GB/s
at DESC_DEPTH 4 with 1 KB descriptors, R carries 0.88 to 0.90 beats a cycle
and W 0.85, and the nine bench runs still pass at their default seeds.

The second limit is the transmit prefetch at DESC_DEPTH 2. Short last pieces
(730 to 775 bytes a block on average), one LINK in eight positions and a
measured round trip of 540 to 550 ns give about 2.4 GB/s, which the sizing
rule of Deauville-FDP Sizing and Throughput, section 2.1, does not count.
Receive at 512 B stays near 3.0 GB/s even at DESC_DEPTH 8, held by the
receive buffer's turnaround, as the sizing document's own model shows.

Under the committed workload, which offers more than line rate, the space
change at DESC_DEPTH 4 raises the lowest direction only to 2.70 to 2.94 GB/s,
because the eight ports share R and W and their rates spread. The scratch
copy used the project's behavioural clock-gate and SRAM models, not
sign-off's, and no synthesis or layout was made from it. None of these
changes is in the design yet.

6 Space Release, W FIFO and Read Cap
====================================

The space change of section 5 and `DESC_DEPTH` 4 are now in the RTL. Its
abort case is unchanged, because an aborted frame is never read and returns
all its space at its accept, which never falls in the same cycle as a read
(an assertion in `fdp_link_tx` checks this). A returned row is written again
only by a host read issued after the return, so a merge of the next frame
never reaches a row whose read is still in flight. Under the committed
workload these two changes give a lowest direction of 2.70 to 2.94 GB/s at
seeds 1 to 4, often a receive direction.

Counters bound into the arbiter then showed W short of grants. The W FIFO
refused a grant for room in 448 of 3,000 cycles, and W carried 0.85 beats a
cycle while every partition's receive DMA waited for a write grant in about
2,900 cycles. Room is reserved for a whole burst, so a 4-beat write waits
while 3 beats stand free, and 12 beats left no margin for WREADY
(Deauville-FDP Sizing and Throughput, section 5). At 15 beats W carries 0.96
to 0.97 beats a cycle and every receive direction is above 3.2 GB/s.

R is then the limit. Its head beat lacked a return credit in 67 to 132
cycles, so the return staging holds 7 beats and the top gives 7 credits. The
memory serves its due reads in random order, so a port's share of R follows
its number of reads outstanding, which the transmit space and the read tags
set differently for each port. A partition now keeps 8 tags for descriptor
reads and so holds at most 24 payload reads outstanding. Every port then
stands at 23.6 to 24.0 reads at seeds 1 and 4, and the payload reads wait on
that cap in 2,230 to 2,790 of 3,000 cycles.

The lowest direction at each step is listed below for seeds 1 to 4, with the
beats that R and W carried at seed 1.

===================================== ============================== ======== ========
Variant                               min_port_gbps, seeds 1 to 4    R beats  W beats
===================================== ============================== ======== ========
Space by row, DESC_DEPTH 4            2.766, 2.809, 2.695, 2.944     2,753    2,550
As above, W FIFO of 15 beats          2.845, 3.072, 3.046, 2.911     2,796    2,922
As above, 7 return credits            2.990, 2.991, 2.772, 2.923     2,889    2,904
As above, 24 payload reads (built)    3.062, 3.152, 3.228, 3.149     2,792    2,890
Built, without the seventh credit     2.840, 2.947, 3.009, 2.844     2,734    2,885
===================================== ============================== ======== ========

The workload run still fails at seeds 1, 2 and 4 and passes at seed 3, and
at seeds 5 to 8 it gives 3.181, 2.886, 2.827 and 3.171 GB/s. R is full. In the
window at seed 1 it carried 2,792 beats, was held by `m_axi_rready` in 95
cycles and was paused by the memory in about one cycle of 32. Descriptor
reads took 215 to 224 of the beats at seeds 1 to 4, and the payload averaged
3.3 to 3.4 GB/s a port. The ports received 313 to 364 beats each at seed 1,
but their transmit rates in the window spread from 3.06 to 3.67 GB/s,
because a frame is sent only once complete and each port's 4 KB of banks
fills and drains around the window's edges. The lowest port therefore needs
an average that a fully used R does not give. The other eight runs of the
testbench pass at seeds 1 to 4.

With the payload stage of run record Host Grant Loop and Gate Enables,
section 7, which issues AR and AW one cycle later, the lowest rate at seeds 1
to 4 is 3.016, 3.015, 3.209 and 3.068 GB/s, within the spread over seeds.

The points below were not checked:

- Coverage, mutants and gate-level simulation were not run, because the
  workload run fails.
- The floorplan, timing and power were not redone. A plain synthesis of the
  partition grows from 46,583 to 48,893 cells and of the top from 30,116 to
  32,878 cells. The figures are not comparable with the flow's synthesis.
- The W FIFO room path misses by 10.6 ps in run h1-c (run record Host Grant
  Loop and Gate Enables, section 4). Its timing with 15 entries was not
  checked.
- A read of two descriptors in one beat could return up to about 110 R
  beats in 3,000 cycles to the payload. It needs a queue that waits for two
  free slots, against the fixed descriptor loop, and was not tried.

7 Measurement Window
====================

The workload's transmit links take up to 7.5 GB/s, and a port sends a frame
only once the whole frame stands in its banks. A link therefore moves its
frames in bursts, and the bytes that a port sends in a window follow the
number of frames that end in it. Frames are 1,024 to 2,136 bytes long, so
one frame more or less is 0.34 to 0.71 GB/s of a 3 us window. This is the
spread of 0.3 to 0.6 GB/s noted in section 6, and the lowest of sixteen
directions read over 3 us is the unluckiest frame count, not the sustained
rate.

The window was made a plusarg (`+window_ns`) and the workload was run at
seeds 1 to 8 on the RTL of commit 8fc8f0b (run workload-window, scratch
build of the bench, nothing else changed).

============= ================================= =======================
Window        min_port_gbps, seeds 1 to 8       Runs that fail
============= ================================= =======================
3 us          3.016, 3.015, 3.209, 3.068,        7 of 8
              3.146, 3.134, 2.978, 3.134
10 us         3.239, 3.216, 3.325, 3.318,        0 of 8
              3.220, 3.309, 3.263, 3.285
20 us         3.262, 3.261, 3.334, 3.311,        0 of 8
              3.281, 3.298, 3.321, 3.341
============= ================================= =======================

Over 20 us (about 40 frames a port and direction) one frame is at most
0.11 GB/s. The 128 port rates of the eight 20 us runs lie between 3.261 and
3.753 GB/s, with a mean of 3.50. At seed 1, R carried 18,747 beats in 20,000
cycles (0.94 a cycle), with 634 cycles held by `m_axi_rready`, and W carried
19,392.

The window of the workload run is now 20 us, after the same 1.5 us of
warm-up. The run takes about 7.3 s in place of 4.9 s, and the nine runs stay
within the bench's time allowance. The stimulus, the traffic checks and the
bar of 3.2 GB/s are unchanged. With the workload passing, the mutants,
coverage, gate-level and power checks can run again.

The points below were not checked:

- Windows between 10 and 20 us other than 15 us at the default seed
  (3.235 GB/s) were not run.
- At 10 us the lowest run is only 0.016 GB/s over the bar (3.216 GB/s at
  seed 2), so a shorter window is not recommended.
