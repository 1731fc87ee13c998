===================================
Deauville-FDP Sizing and Throughput
===================================

1 Basis
=======

Each port moves 3.2 GB/s of frames each way at line rate. A host read takes
500 ns from AR to the first R beat, and 505 ns from the request at the
partition's pins to its first beat in the return staging. Receive line rate
also depends on how soon write responses and R_RDYs return, which no interface
fixes. It is claimed at the latencies of the testbench's workload: each write
response 50 to 100 ns after its burst's last W beat, and each R_RDY counted at
the peer's credit at the next clock edge. With 100 ns for each, the
throughput model holds receive at 512 B to 3.02 GB/s (section 6). All sizes
below are derived from these figures and from the rules of the Deauville-FDP
Ports and Registers specification, and checked against two Python models and
two Rumur models.

The figures used throughout are listed below.

========================================== ============ =====================
Figure                                     Value        Source
========================================== ============ =====================
Line rate per port and direction           3.2 GB/s     link
Host read round trip at the partition      505 ns       500 ns read latency
Write response after the last W beat       50 to 100 ns testbench workload
R_RDY to the peer's credit (receive)       next edge    testbench workload
Peer's R_RDY after a sent frame (transmit) 100 ns       testbench workload
Descriptor prefetch depth (DESC_DEPTH)     2 to 8       4 as built
Read tags                                  32 per port  ARID {port, tag}
Return staging                             7 beats      per partition
Transmit buffer                            4 KB         tx0 and tx1
W FIFO                                     15 beats     top
Receive buffer                             3 frames     BB_credit 3
Host request                               128 B        one 128-byte block
========================================== ============ =====================

2 Descriptor Prefetch
=====================

2.1 Straight Chain
------------------

A prefetch slot is held from its fetch until the DMA takes the block, so a
queue of D slots delivers at most D blocks per round trip. With descriptors
of S bytes a port moves at most D x S / 505 ns. The line rate of 3.2 GB/s
needs D x S of at least 1,616 bytes, which holds for 512 B and up at depth 4
and for 1 KB and up at depth 2. Line rate at 512-byte descriptors is required
for all eight ports in both directions at once, with each transmit piece at
any byte offset of its buffer, at the read latency of 500 ns, and with the
host memory returning read beats in any order that AXI4 allows, interleaved or
each read's beats together in AR order (section 4), and for receive at the
latencies of section 1. The testbench's workload runs this case and misses
it: its goal run's lowest port moves 2.981 GB/s (section 4.1; run record
Read Return Order and Read Spacing).

S is the average block, not the block size. A transmit frame is split into
pieces of at most one descriptor's size, so the last piece of a frame is
short unless the frame length is a multiple of it. Frames of 1,024 to 2,136
bytes in 1 KB blocks carry 728 to 750 bytes a block, and depth 2 then moves
about 2.4 GB/s with a LINK every 8 blocks (run record Workload Rate at
DESC_DEPTH 2, section 1). The testbench's workload sends frames of 2,048 bytes
in four 512-byte pieces, which carry 512 bytes a block.

The rates on paper for a chain without LINK blocks are listed below, in GB/s
before the line rate limits them.

============== ====== ====== ======
Descriptor     D = 2  D = 4  D = 8
============== ====== ====== ======
256 B          1.01   2.03   4.06
512 B          2.03   4.06   8.11
1 KB           4.06   8.11   16.2
============== ====== ====== ======

2.2 Across a LINK
-----------------

A LINK takes effect eight positions after its own, so the pointer is back in
the queue before the position that needs it can be fetched at any depth up to
8. A LINK block therefore costs only its own slot for one round trip, and a
chain with a LINK after every N data blocks moves D x S x N / (N + 1) per
505 ns.

A plain LINK, which takes effect at the next position, leaves the fetches
behind it speculative. They are squashed when the LINK returns, and the next
group of blocks starts one round trip later. A group of N data blocks then
takes floor(N / D) + 1 round trips. At 512 B and depth 4 with a
LINK every 8 blocks this is 4 KB per 1,515 ns, or 2.7 GB/s, below line rate.
The delayed LINK moves the same chain at 3.6 GB/s on paper, above line rate.

The two rules are compared below at the two smallest descriptor sizes that
the specification claims, on paper and in the throughput model (section 6).
Rates are in GB/s, and the model's figures are link bytes of the slowest of
eight ports.

=========== ======== ================ ================ ================
Case        LINK     Delayed, paper   Delayed, model   Plain, model
            every                                      (paper)
=========== ======== ================ ================ ================
512 B, D 4  2        2.70             2.51             1.33 (2.03)
512 B, D 4  4        3.24             3.08             1.85 (2.03)
512 B, D 4  8        3.60             3.18 (line)      2.36 (2.70)
512 B, D 4  16       3.82             3.18 (line)      2.87 (3.24)
512 B, D 4  none     4.06             3.18 (line)      3.18 (line)
1 KB, D 2   2        2.70             2.62             1.95 (2.03)
1 KB, D 2   4        3.24             2.92             2.41 (2.70)
1 KB, D 2   8        3.60             3.18 (line)      2.51 (3.24)
1 KB, D 2   16       3.82             3.18 (line)      2.51 (3.60)
1 KB, D 2   none     4.06             3.18 (line)      3.18 (line)
=========== ======== ================ ================ ================

The model reaches 3.18 GB/s at line rate because its link loses one cycle
per frame. Line rate holds across LINKs when a LINK follows every 8 or more
data blocks. A LINK every 4 blocks is above line rate on paper (3.24 GB/s) but
below it in the model (3.08 and 2.92 GB/s), because the loop from a return
to the next fetch and the queueing in the arbiter add to every round trip.
A LINK every 2 blocks never holds line rate at these sizes. The transmit
buffer cannot hide a shortfall of the average rate, because a frame is
started only when all its words are in the buffer.

3 Read Tags
===========

Every read holds its tag for one round trip and its beats. At line rate a
port issues 3.2 / 128 = 0.025 payload reads a ns, one transmit and one
receive descriptor read per 512 B, and one more position per LINK. The read
rates at 512 B with a LINK every 8 blocks are listed below.

========================== ============== =============
Reads                      Per port, /ns  Eight ports
========================== ============== =============
Transmit payload (128 B)   0.0250         0.200
Transmit descriptors       0.0070         0.056
Receive descriptors        0.0070         0.056
Total                      0.0390         0.312
Tags held at 505 ns        19.7           158
========================== ============== =============

A payload that starts off a 128-byte boundary needs one more read per piece,
which raises the total to about 183 tags. At 256 B and depth 8, the smallest
descriptor that holds line rate for transmit, the port needs 26.9 tags and
eight ports 215. The 32 tags of each port and the 256 of the top cover every
case, and the 256 read IDs of the top equal eight ports of 32, so a port can
never be refused an ID while it holds a free tag.

A port keeps 8 tags for descriptor reads, as many as its two queues hold at
depth 4: it issues a payload read only while more than 8 tags are free, so
with k descriptor reads outstanding the payload has 24 - k tags, 16 to 24. At
line rate the payload holds about 15 tags for 505 ns, so 16 to 24 tags cover a
round trip of about 540 to 800 ns. While R is saturated the testbench memory
serves its due reads in random order, and each port's share of R follows the
number of reads it has outstanding. Every busy port then stands at 23.6 to
24.0 payload reads, and the shares are even (run record Workload Rate at
DESC_DEPTH 2, section 6).

4 Return Staging and Credits
============================

A beat accepted on R reaches the partition's staging 3 cycles later, starts
to drain after 0 to 2 cycles, and its credit takes 3 cycles back to the top.
The credit loop is therefore 7 to 9 cycles. The staging drains a payload
beat in 2 cycles (128 bits a cycle into tx0 and tx1) and a descriptor beat
in 1 cycle.

The top sends a beat only with a credit for its port. With C credits, at
most C beats go to one port in any loop of 7 to 9 cycles. The R utilization
when every beat goes to one port is listed below.

========= =================== ================================
Credits   R beats per cycle   Note
========= =================== ================================
3         0.33 to 0.43        below the 0.9 needed
4         0.44 to 0.57        one 4-beat read per loop
6         0.67 to 0.86        two reads back to back, one stall
7         0.78 to 1.0         two reads back to back
========= =================== ================================

Eight ports at line rate need about 0.9 R beats a cycle in total, and a
single port needs 0.11. Six credits let two 4-beat reads to one port go back
to back with at most one stall cycle, and seven without one. The port itself
cannot take more than the drain rate of 0.5 beats a cycle (16 GB/s).

Before the hold entries, `m_axi_rready` fell while the beat at the head of R
had no credit, so one port short of credits stalled every port. That happened
while the beats spread over all ports, since under the workload's merges and
link reads a beat takes 3.4 to 3.9 cycles in the frame buffer (run record
Transmit Drain and the Workload Rate, section 1), and more so when one port's
reads returned back to back, which AXI4 allows: a 512-byte piece is four or
five reads of up to 128 bytes of one port, 16 or 17 beats issued close
together, and returned whole in AR order they took R for about 7 + 2 x 10 =
27 cycles, or 0.63 beats a cycle, against the 0.9 that eight ports at line
rate need.

Two measures bound this (Deauville-FDP Specification, section 3.4). The top
grants a port's next read no sooner than five cycles per beat of its last
one, so that the reads of other ports lie between one port's reads in AR
order; a port can still issue 6.4 GB/s of beats, twice what line rate needs
with unaligned pieces and descriptors. And a beat whose port has no credit
moves into one of 16 hold entries, so that R goes on with the beats behind
it for other ports.

The entries are sized for a memory that returns one port's reads back to
back, which AXI4 allows. R then carries that port's beats at one a cycle
while its credits and the entries last. With 7 credits, H entries and a
drain of r beats a cycle, about (7 + H) / (1 - r) beats of one port pass
before R falls to r. With 16 entries that is 31 beats at r = 0.26 (merges
and link reads) and 46 at r = 0.5. With too few entries, once R has fallen to one port's
drain rate the memory's other ready reads wait, so a memory that keeps to
one port while it has ready reads of it then finds longer runs at every
port, and in the runs below with 2 to 12 entries the rate did not recover.
The workload's run of that order (`port_runs`,
with MACs that take and offer up to 257 words back to back) measures the
entries needed, as listed below (run record Read Return Order and Read
Spacing, section 7).

============ ==================== ================= =====================
Hold entries Lowest port, GB/s    R beats per cycle `m_axi_rready` low
============ ==================== ================= =====================
2            0.923                0.29              71% of cycles
8            1.129                0.34              66% of cycles
12           1.156                0.36              64% of cycles
16, 24, 32   3.294                0.96              0.0% of cycles
============ ==================== ================= =====================

Sixteen entries are built. With them the run moves 3.291 to 3.294 GB/s at
four seeds, and in the workload's other orders `m_axi_rready` is low under a
waiting beat in under 0.05% of cycles.

A memory that picks whole reads at random among the due ones keeps some
reads up to 600 ns beyond their 500 ns, and the lowest port then moves
3.167 GB/s, short of line rate, while `m_axi_rready` is low in under 0.05% of
cycles. With every read ready at exactly 500 ns the same order gives 3.266
GB/s, so that miss comes from the read latency (section 4.1).

4.1 Bus Load in the Workload
----------------------------

The testbench's workload offers every link more than line rate in both
directions, so the ports share R and W. Its descriptors are 512 bytes in
both directions. Transmit frames are 2,048 bytes in four 512-byte pieces,
each at a random byte of its buffer, with a LINK after every 8 blocks, and
each receive frame of 512 bytes with its CRC fills one 512-byte descriptor.
The beats that eight ports need at 3.2 GB/s are derived below for this
traffic. A 512-byte piece at a random byte offset spans 17 beats in 31 cases
of 32, a descriptor read takes one beat a block, and a received frame takes
16 W beats and one for its completion.

========================================= ============ ============
Per 3,000 cycles, eight ports at 3.2 GB/s R beats      W beats
========================================= ============ ============
Transmit payload (76.8 KB)                2,550        0
Transmit descriptors (512 B a block)      169          0
Receive descriptors (512 B a block)       169          0
Receive data and completions (76.8 KB)    0            2,550
Total                                     2,888        2,550
Beats a cycle                             0.96         0.85
========================================= ============ ============

With interleaved beats the testbench memory withholds R in one cycle of 32 at
random and adds 0 to 47 ns to each read's latency, so R carries at most about
0.97 beats a cycle, and line rate leaves under 1% of R in hand. In the
goal run, with interleaved beats and MACs that take and offer a word in
every cycle, the lowest port moves 2.981 GB/s, with R at 0.91 beats a
cycle. This is a miss of the requirement. The other orders of return, seeds
and link pacings of the same workload are listed in the run record Read
Return Order and Read Spacing, section 8, each with its lowest port. A trial that let
payload reads use the tags kept for descriptors down to 4 raised transmit,
but R then carried 0.965 beats a cycle and the lowest receive port fell to
3.14 to 3.18 GB/s, so at 512 bytes in both directions the ports are bound
by R and by the read tags together.

With receive frames of 2,136 bytes in 2,200-byte buffers, R needs 0.92
beats a cycle, and the lowest port moves 3.226 GB/s with interleaved beats
and 3.283 GB/s with whole reads in AR order. Transmit is then bound by the
read latency rather than by R. How the transmit buffer and the spacing's
340 or so cycles to grant a frame's reads share that latency budget has not
been derived here.

5 W FIFO
========

A write is granted only when the FIFO has room for all its beats. Its first
beat reaches the FIFO 8 to 9 cycles after the grant (start to the partition,
the fixed 5 cycles to its first beat, and the gather chain). To keep W busy at
one beat a cycle, the FIFO must hold the beats granted within one such loop,
which is 9 beats. Because room is reserved for a whole burst, a 4-beat write
also waits while up to 3 beats stand free, which brings the need to 12 beats.
The remaining 3 beats absorb a WREADY pause of 3 cycles without losing a
grant slot. With 12 beats the grant was refused for room in 448 of 3,000
cycles of the workload, and W carried 0.85 beats a cycle. With 15 it carries
0.96 to 0.97, all that the testbench memory accepts. Eight ports at line rate
need 0.8 W beats a cycle. The throughput model holds receive line rate from
1 KB up with WREADY low for 3 cycles in every 32.

5.1 Dropped Frames
------------------

A received frame is checked when its EOF word goes from the ingress FIFO into
the receive banks, and a dropped frame then frees its space, requests its
R_RDY and counts. With the banks free this is 3 cycles after the EOF handshake
at the pins (ingress register, FIFO, bank write register). Host writes take
the banks first (Deauville-FDP Specification, section 3.2): a write of n beats
reads them for n + 1 cycles, and the link's words wait in the FIFO meanwhile.
Only the other two frames of the buffer can be written then, because a frame's
space is freed only after its writes. A frame writes at most 2,136 bytes,
which from a host address of 127 modulo 128 are 18 writes of 68 beats in all,
or 86 cycles, and 172 cycles for the two. Each of the two whose EOF word is
checked ahead of it holds the FIFO one more cycle. The words ahead of the EOF
in the FIFO (at most 7) stand there only because these writes and checks held
it, so they add no cycle. A dropped frame is therefore checked at most
3 + 172 + 2 = 177 cycles after its EOF handshake, and a frame cut by a new SOF
no later after that SOF's handshake. Its counter and its R_RDY request follow
the check by one or two cycles, the R_RDY by one more for each other R_RDY
owed in the same cycle.

6 Throughput Model
==================

The throughput model runs eight ports in both directions, cycle by cycle at
1 GHz, with the prefetch queues, the read and write request credits, the
round-robin grants, the 32 tags of each port, the return staging and its
credit loop, the transmit buffer, the W FIFO and WREADY low for 3 cycles in
every 32. Transmit frames are 2,048 bytes of pieces, and receive frames are
one descriptor long, at most 2,136 bytes. Memory returns reads in the order
that they become ready. The figures that the model assumes are a write
response 100 ns after the last W beat, R_RDY reaching the peer's credit 100 ns
after it is requested (slower than the receive claim of section 1), and a
transmit peer with a BB_credit of 8.

The runs below made the figures in this document. Run times are for two
worker processes.

================================================================= =========
Command                                                           Run time
================================================================= =========
python3.11 model/fdp_throughput.py --jobs 2                       28 s
python3.11 model/fdp_throughput.py --jobs 2 --plain --depths 2,4  9 s
--sizes 512,1024
python3.11 model/fdp_throughput.py --jobs 2 --link-rate 8         2 s
--depths 4 --sizes 512,2048 --links 8,none
================================================================= =========

The sustained rates at line rate for a chain without LINKs are listed
below in GB/s (transmit / receive). Transmit pieces are at most 2,136 bytes,
so the transmit column has no 4 KB figure.

=========== ================ ================ ================
Descriptor  D = 2            D = 4            D = 8
=========== ================ ================ ================
256 B       1.03 / 1.03      2.00 / 1.84      3.18 / 1.84
512 B       2.00 / 2.04      3.18 / 3.02      3.18 / 3.02
1 KB        3.18 / 3.19      3.18 / 3.19      3.18 / 3.19
2 KB        3.18 / 3.18      3.18 / 3.18      3.18 / 3.18
4 KB        n/a / 3.21       n/a / 3.21       n/a / 3.21
=========== ================ ================ ================

The same runs with a LINK after every 8 data blocks are listed below.

=========== ================ ================ ================
Descriptor  D = 2            D = 4            D = 8
=========== ================ ================ ================
256 B       0.87 / 0.92      1.80 / 1.71      3.18 / 1.84
512 B       1.80 / 1.82      3.18 / 2.97      3.18 / 3.02
1 KB        3.18 / 3.11      3.18 / 3.19      3.18 / 3.19
2 KB        3.18 / 3.18      3.18 / 3.18      3.18 / 3.18
4 KB        n/a / 3.21       n/a / 3.21       n/a / 3.21
=========== ================ ================ ================

Receive at 256 B and 512 B stays at the same rate at every depth. The limit
is the receive buffer, not the prefetch. Three frames of 516 bytes cover
484 ns of line rate, and one frame's turnaround (arrival, data writes, their
responses, the completion write and its response, and R_RDY to the peer)
takes about 505 ns with the assumed latencies. On this estimate receive at
512 B holds line rate with R_RDY at 100 ns only if a write response returns
within about 90 ns, and at the latencies of section 1 the turnaround is about
405 ns, inside the 484 ns. The 4 KB receive figure exceeds 3.2 GB/s by the
frames in flight at the edges of the window.

With every link offered a word a cycle, as in the testbench's workload, the
eight ports share R and W beyond line rate. At 512 B and depth 4 with a LINK
every 8 blocks the slowest port then moves 3.18 GB/s transmit and 2.94 GB/s
receive, and at 2 KB 3.85 and 3.54 GB/s.

7 Rumur Models
==============

The host ordering model runs one port against an AXI subordinate that
returns reads in any order with beats interleaved and applies writes of
different IDs in any order. It holds 2 read tags, 2 write tags, a
prefetch depth of 2, 3 receive frames (each good or dropped) with 2 data
writes each, a receive buffer of 2 frames with R_RDY, one transmit frame of
two 2-beat reads, and every 5-position chain with up to two LINKs. It checks
that no tag is reused while outstanding, that a beat or response arrives
only for an outstanding tag, that memory never holds a completion ahead of
its data or of an earlier frame's completion, that a descriptor is read only
from its chain address, the R_RDY count, and deadlock.

The prefetch model runs the queue cycle by cycle with its slots, outstanding
and returned bits, the 8-entry LINK redirect table and the posted count.
Each cycle any outstanding fetch may return, the read port may refuse the
fetch, the DMA may stall and software may post a data or LINK block. The
model has no bypass from a return to a fetch in the same cycle. It checks
that only posted positions are fetched, each once, from the address that the
chain gives, that the DMA receives the chain in order, that position i has
returned before position i + 8 is fetched, and that the DMA can always take
another block (liveness), at depths 2, 4 and 8.

Each model also runs in faulty variants, which must fail. Every
counterexample is written as a testbench case in tests/cases, generated by
model/rumur_case.py from the trace. The results of `make model` are listed
below.

================================ ================================= =========== ======
Run                              Result                            States      Time
================================ ================================= =========== ======
prefetch, depth 2                no error                          22,240      1 s
prefetch, depth 4                no error                          102,304     5 s
prefetch, depth 8                no error                          1,703,584   186 s
host order                       no error                          11,500,656  78 s
prefetch, plain LINK, depth 4    sequential fetch past a LINK      41          0 s
prefetch, LINK delay 4, depth 8  sequential fetch past a LINK      4,324       0 s
prefetch, one redirect register  LINK pointer overwritten          262         0 s
host order, completion before B  completion ahead of its data      204,877     2 s
host order, completions not      completion ahead of an earlier    5,316,189   62 s
waiting for each other           frame's
host order, tag freed at first   beat for a tag with no read       982         0 s
beat
================================ ================================= =========== ======

The whole `make model` run took 395 s, of which the throughput model took
36 s.

The second host ordering variant shows that completions issued in frame
order can still reach memory out of order, because the subordinate may
complete writes of different IDs in any order. A completion is therefore
issued only after the previous completion's response.

7.1 Limits of the Models
------------------------

The host ordering model scales the LINK delay down to its prefetch depth of
2, because a delay of eight needs ten chain positions and nine frames. The
prefetch model checks the delay of eight. The host ordering model leaves out
a second port (its IDs differ in bits 7:5), error responses, truncation,
write data beats and the W FIFO, and the transmit descriptors.

The prefetch model keeps software at most 2 blocks ahead of the fetch
pointer and at most 2 LINKs among the live positions, which holds the depth
8 run under five minutes. It therefore does not check three LINKs in a row or
the modulo-65,536 compare beyond a ring of 16 positions. It leaves out the
timing of the read request port (abstracted as a grant that may be refused
in any cycle) and descriptor read errors.

The throughput model returns reads in ready order only, has no error
responses and does not count the FC delimiters and idles between frames.
