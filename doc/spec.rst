===========================
Deauville-FDP Specification
===========================

1 Design
========

Deauville-FDP is the frame-to-host data path of an eight-port 32G Fibre Channel
adapter, built in ASAP7 for a 1.0 GHz core clock. It is a strip between the
Fibre Channel MACs and SerDes on its south side and the PCIe Gen5 x8 controller
on its north side. The plan estimated eight partitions of about 22,000 cells
and six SRAM macros each and a top of about 15,000 cells, 191,000 cells in
all. As built, a partition has 56,650 cells and the top 30,613 after
synthesis, about 484,000 in all, with 48 macros.

Each link port has a separate channel, hardened once as the partition
`fdp_port` and placed eight times. A partition checks and parses received
frames, holds them in its frame buffer and writes them to host memory, and it
reads transmit frames from host memory and sends them with their CRC. Both
directions follow chains of descriptor blocks in host memory. The top level
`fdp_top` holds what the ports share: request arbitration, the read ID table,
the return and write-gather buses, the AXI4 manager and the register port. The
ports, registers and host memory structures are specified in Deauville-FDP
Ports and Registers. Tag count, staging, W FIFO depth and line rate across a
LINK are derived in Deauville-FDP Sizing and Throughput.

The names below are used by the RTL, the constraints, the flow scripts and the
sign-off configuration.

==================== ========================================================
Item                 Name
==================== ========================================================
Levels               `fdp_port` (partition), `fdp_top` (top), ECO revision
                     `fdp_top_eco`
Partition instances  `u_port0` to `u_port7`, all in R0
Clocks               `core_clk` (1.0 GHz), `reg_clk` (100 MHz, asynchronous
                     to `core_clk`)
Modes                `func`, and `shift` (scan shift with both clocks at
                     100 MHz)
Resets               `core_rst_n`, `reg_rst_n`, active low, asserted
                     asynchronously
Sizing parameter     `DESC_DEPTH`, descriptor prefetch depth per direction, 2
                     to 8, set to 4
==================== ========================================================

1.1 Data Flow
-------------

A received frame arrives from the MAC at up to one 64-bit word a cycle.
`fdp_link_rx` checks its CRC, parses its header and writes its words into the
receive banks. At the end of the frame it is either dropped, which frees its
space and requests one R_RDY, or handed to `fdp_rx_dma`. The receive DMA takes
the next receive data block and splits the frame into host writes of at most
128 bytes that never cross a 128-byte boundary. When the top starts a write,
the partition reads the words from the banks, rotates them to host alignment
and sends the beats on the write-gather bus to the W FIFO. Once every data
write of the frame has its response, the completion is written over the
descriptor block.

For transmit, `fdp_tx_dma` reads the pieces of a frame with host reads of at
most 128 bytes. The top returns the R beats over the return bus to the
partition's staging, which drains them into the two transmit banks.
`fdp_link_tx` starts the frame once all its words are in the banks and the peer
has credit, and appends the CRC.

`fdp_desc_queue` fetches the descriptor blocks of each direction ahead of use
(section 4). Its reads take the read credit that is kept for them and go ahead
of payload reads. Software reaches the port registers through the register port
on `reg_clk` and the configuration bus on `core_clk`.

Each channel moves one 64-bit word a cycle in each direction, which is 8 GB/s
against a line rate of 3.2 GB/s, and the top moves one 256-bit beat a cycle in
each direction. Eight ports at line rate carry 25.6 GB/s, or 0.8 beats a cycle.
Frame headers, descriptors and partly filled beats raise this to about 0.9
beats a cycle on R, and writes need about 0.8 beats a cycle on W.

2 Units
=======

2.1 Partition
-------------

The partition contains the units below, listed along the data flow.

================ ============================================================
Unit             Function
================ ============================================================
fdp_link_rx      Ingress register, CRC-32 check, header parser (D_ID match
                 against NPORT_ID, R_CTL and TYPE class, OX_ID, relative
                 offset), frame write into the receive banks, frame checks,
                 R_RDY requests
fdp_crc32_d64    CRC-32 of one 64-bit word a cycle, used by receive and
                 transmit
fdp_fbuf         Six banks, bank crossbar and arbiter (section 3.2)
fdp_rotate       256-bit byte rotation between frame position and host
                 alignment
fdp_merge        Read-modify-write of a partly filled transmit word
fdp_rx_dma       Takes a receive data block for each good frame, issues the
                 frame's host writes, writes the completion after the last
                 write response
fdp_tx_dma       Reads the pieces of each frame into the transmit banks,
                 checks piece and frame lengths
fdp_desc_queue   Prefetch queue of `DESC_DEPTH` blocks per direction in
                 flops, with the delayed LINK (section 4)
fdp_host_if      Read and write request ports with their credits, return
                 staging of 7 beats, context of each of the 32 local read
                 tags (descriptor slot, or bank address, rotation and merge
                 flags), write data sequencing
fdp_link_tx      Reads complete frames from the transmit banks and returns
                 their space row by row, CRC-32 generation, egress register,
                 BB_credit counter
fdp_port_regs    Port registers and counters on the configuration bus
================ ============================================================

2.2 Top
-------

The top units are listed below, from the partitions to the AXI4 pins.

================ ============================================================
Unit             Function
================ ============================================================
fdp_host_arb     Read queue of 2 (one entry for descriptor fetches) and write
                 queue of 1 per port, fed by credits. Round robin over the
                 registered queue heads, one read and one write grant a
                 cycle, a port's reads at least five cycles per beat apart. A write is granted only when the W FIFO has room for
                 its whole burst. Read and write payload registers in each
                 half at its quarter point, and the half select that issues
                 AR and AW one cycle after the grant
fdp_rd_tags      Outstanding bit for each of the 256 read IDs, set when the
                 read is issued and cleared by RLAST. Drives TAGS_IN_USE,
                 TAGS_PEAK and the unknown-ID flag
fdp_rsp_bus      R input register with skid, head register with the
                 registered ID check, 16 hold entries for beats whose port
                 has no return credit, one pipeline register in each half at
                 its quarter point,
                 broadcast to the four partitions of each half. Return
                 credits (7 per port) and the hold entries drive
                 `m_axi_rready`
fdp_wr_gather    AND-OR chain of the partitions' write beats along the spine,
                 one register in each half, start delay for the inner
                 partitions, W FIFO of 15 beats
fdp_axi_mgr      AR and AW output registers with two skid entries each, W and
                 B channel registers, W output register with a
                 registered-ready skid, B routed back as `host_wdone`, idle
                 status
fdp_csr_if       Register port on `reg_clk`, request and acknowledge crossing
                 by `fdp_sync`, configuration bus master on `core_clk`
================ ============================================================

Read IDs are formed from the port number and the partition's local read tag
(ARID = {port, tag}), in the same way as write IDs. Because the partition never
reuses a local tag before the last beat of its read, the top allocates no ID,
and a read needs neither a free ID nor a quota to be granted.

2.3 Wrappers
------------

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
below.

================ ============================================================
Wrapper          Contents
================ ============================================================
fdp_sram_256x64  fakeram_256x64, single port, no write mask, read data in the
                 cycle after the read
fdp_clk_gate     ICGx1 clock gate with `scan_en` as its test enable
fdp_sync         Two-flop level synchronizer with synchronous reset
fdp_rst_sync     Reset synchronizer, asserted at once and released after its
                 stages (two, or one for a branch register), bypassed by
                 `test_mode`
================ ============================================================

3 Pipeline and Memories
=======================

3.1 Frame Buffer
----------------

The frame buffer of each partition contains six single-port 256 x 64 macros,
organised as given below.

========== ================ ====================== ============================
Banks      Size             Interleave             Contents
========== ================ ====================== ============================
rx0 to rx3 4 x 256 x 64 bit Word address bits 1:0  Received frames awaiting DMA
tx0, tx1   2 x 256 x 64 bit Word address bit 0     Transmit frames being filled
                                                   and sent
========== ================ ====================== ============================

The receive banks hold 8,192 bytes. The largest frame on the link is 2,140
bytes with its CRC. Three frames (6,420 bytes) fit and four (8,560 bytes) do
not, which sets the port's BB_credit to 3. Interleaving on the two low word
address bits puts the four words of a 256-bit beat in four different banks, so
a host write reads one beat a cycle. The transmit banks hold 4,096 bytes, the
largest transmit frame (2,136 bytes) and most of the next one. Their interleave
on one address bit gives the staging 128 bits a cycle to drain into.

3.2 Bank Crossbar
-----------------

Each bank serves one access a cycle. The requesters of each bank group and
their priorities are given below.

========== ================== ====================================== ========
Banks      Requester          Access                                 Priority
========== ================== ====================================== ========
rx0 to rx3 Host write         Reads one group of four words, one     1
                              from each bank
rx0 to rx3 Link receive       Writes one word                        2
tx0, tx1   Link transmit      Reads one row of both banks (two       1
                              words)
tx0, tx1   Beat write         Writes full words straight to their    2
                              bank and partial words through the
                              merge, one word a bank a cycle
========== ================== ====================================== ========

Host write reads come first on the receive banks because a write's beats must
leave on consecutive cycles at a fixed delay after `host_wd_start`. Link words
wait in the ingress register meanwhile, and `link_rx_ready` falls while it is
full.

On the transmit banks the link read comes first. A read takes both banks and
returns two words, so even at one word a cycle it needs the banks in at most
every other cycle. The word writes and merges of a beat start only in a cycle
without a read request, and a read waits while a merge holds either bank. A
merge reads the word, combines the new bytes in the next cycle and writes the
word back in the third, holding its bank for 3 cycles, and it therefore delays
a read by at most two cycles. `fdp_link_tx` requests a read in every cycle in
which its word FIFO of 8 words has room for it, up to the frame's last row, so
a merge starts inside a frame only with 7 words or the rest of the frame in the
FIFO or on their way, which cover that wait and keep `link_tx_valid` high
inside the frame. The merge and the link never touch the same word, because a
frame is sent only after all its words have been written.
`fdp_link_tx` returns the space of each row to `fdp_tx_dma` in the cycle after
the row's read is accepted, and that read returns its words two cycles after
acceptance. A returned row is written again only by a host read issued after
the return, so the next frame's words and merges never reach a row before its
read has completed.

3.3 Rotation and Merge
----------------------

Host data is aligned to 32-byte beats, while frame data in the banks is aligned
to 8-byte words from the start of the frame. `fdp_rotate` shifts a beat by the
byte distance between the two.

For a host write, the partition reads consecutive groups of four receive words
and rotates each pair of adjacent groups into one beat. An unaligned write
therefore reads one more group than it has beats, and the top keeps writes of
one partition apart as given in Deauville-FDP Ports and Registers, section 7.2.

For a transmit read, beats of different reads of one port can interleave on
the return bus, so no state of one read may be used for another. Beats of one
read tag arrive in order, so `fdp_host_if` keeps the unwritten tail bytes of
each read tag (up to 7 bytes) and sends them at the head of that tag's next
beat. Every beat of a read after the first then starts on a word boundary and
is written as whole words straight to the banks. Only a word that two reads
share, at the start or the end of a read, is filled in part, and it goes
through `fdp_merge`, because the macros have no write mask. When the last beat
of a read cannot carry its tail within 32 bytes, the tail is written as one
more partial word. The tail store costs 32 x 56 flops a partition. Without it,
an unaligned beat merged both its end words in one bank and every word shared
by two beats of one read was merged twice, so a beat took 7.6 to 9.2 cycles
and the return staging could not drain a burst of one port (Deauville-FDP
Design Review, finding F9).

3.4 Host Requests and Return
----------------------------

Each partition has separate read and write request ports with separate credits.
The top queues up to two reads and one write for each partition and grants one
read and one write a cycle, by round robin over the registered queue heads. AW
order is the grant order, and the W beats follow it. A port's next read is
granted no sooner than five cycles per beat of its last one, so that one
port's reads lie apart in AR order and come back spread out when the memory
returns each read whole (Deauville-FDP Sizing and Throughput, section 4).

The grant is split into a control loop at the centre and a payload stage in
each half. The control holds the valid bits of the queues, the beat count of
each queued write, the round-robin masks, the write schedule and the valid
state of the AR and AW output registers and their skids, and it computes the
grant in one cycle from these registers. The queue entries (address, tag and
the beat count of a read) stay in the half of their partition. In the grant
cycle the payload register of each half, at its quarter point, takes the
granted head of its four queues. In the next cycle the centre selects the
payload of the granted port's half and loads the AR or AW output register, so
AR and AW issue one cycle after the grant. The read ID table and the write ID
table are set from this issue, and the W FIFO space of a write is reserved at
its grant.

Because a request is in flight between its grant and its output register,
the ready that the grant sees counts that request. Each output register has
two skid entries behind it, so that one request a cycle can issue without
`m_axi_arready` or `m_axi_awready` in the grant's path. The reasons for the
split are given in Host Grant Loop and Gate Enables, section 5.

Returned beats are checked against the outstanding bit of their ID and
broadcast to the four partitions of their half. The check reads the table
for the IDs of the input register and its skid and takes out the head beat's
own release, and the head register takes the beat with the result. A beat
enters the head register only in a cycle in which the known head beat goes
or is held, so the check needs no credit. The table takes a release one
cycle later from a register beside it, and its lookups see the release
through that register meanwhile. So the head beat's send, hold or drop, its
known flag and the table's release all wait on registers only. A head beat that goes without waiting
is in the register of its half two cycles after the input register takes
it. Each partition stages up to 7 beats and returns a credit on
`host_rsp_credit` when a beat has left its staging. The top sends a partition
a beat only while it holds a credit for it. A returned credit passes the
quarter-point register and a second register at the counters, and counts for
the head beat and for the pick of a held beat in the third cycle after
`host_rsp_credit`. The head beat is decided one cycle after it enters the
input register, so the decision sees the credits that had returned when the
beat entered.
A beat whose port has no credit moves into one of 16 hold entries, so that
the beats behind it, for other ports, go on. A held beat is picked as soon as
its port has a credit, the oldest first, and goes out in the next cycle,
ahead of the head beat. A beat never passes an older held beat of its own
port, so the beats of each port, and of each read ID, keep their order. A
beat stays in its entry until it leaves, and an age matrix records which of
two entries was filled first. A beat whose ID has its RLAST beat held, or on
its way out, is a beat after RLAST and is dropped as an unknown ID.
`m_axi_rready` falls when the input register and its skid both hold a beat,
which needs a head beat that can neither go nor be held: it cannot go while
its port has no credit or a held beat, or while a picked beat goes out, and
it cannot be held while all 16 entries are full. With its 7 credits and the 16
entries, R takes 31 to 46 beats of one port back to back at one a cycle
before it falls to that port's drain rate (Deauville-FDP Sizing and
Throughput, section 4).

Write beats travel on an AND-OR chain along the spine. A partition drives zero
when it has no beat, and the chain has one register in each half. Because the
outer partitions (`u_port0`, `u_port1`, `u_port6`, `u_port7`) pass that
register and the inner ones do not, `host_wd_start` to the inner partitions is
delayed by one cycle. The beats of all partitions then reach the W FIFO the
same number of cycles after its grant, and two writes granted back to back
never meet on the chain. Because a write is granted only when the W FIFO has
room for its whole burst, `m_axi_wready` may pause at any beat.

The registers on the main paths are listed below. Each path between a partition
and the centre passes a register in the top cluster on that partition's clock
branch.

====================== ======================================================
Path                   Registers in order
====================== ======================================================
Read and write request Partition pin register, quarter-point register, queue
                       entry in the partition's half, payload register at the
                       quarter point, AR or AW output register
Return                 R input register with skid, head register (ID
                       check), quarter-point register, partition pin
                       register, staging
Write data             Partition pin register, half register (outer
                       partitions only), W FIFO, W output register with skid
Write response         B input register, quarter-point register, partition
                       pin register
Descriptor loop        `host_rsp_*` pin registers, prefetch queue,
                       `host_rd_*` pin registers, 2 to 3 cycles
====================== ======================================================

4 Descriptor Prefetch
=====================

`fdp_desc_queue` holds `DESC_DEPTH` descriptor blocks for each direction in
flops. It fetches blocks in chain order with one 16-byte read each, while a
slot is free and the block's chain position is below the posted count. Each
slot has an outstanding bit that is set when its read is issued and cleared
only by the read's return. Blocks are used in chain order, and a slot is filled
again once its block has been used.

A LINK takes effect eight positions after the LINK block (Deauville-FDP Ports
and Registers, section 5.1). The queue holds at most eight blocks, so position
i + 8 is fetched only after the block at position i has returned and been used.
The pointer of a LINK at position i is therefore known before position i + 8 is
fetched, at any depth from 2 to 8. The queue keeps the pointers that LINKs have
set for the next eight positions. Nothing is fetched speculatively, no fetch is
ever squashed, and no block beyond the posted count is read. The return of a
block at the `host_rsp_*` pins leads to the next fetch request at the
`host_rd_*` pins within 2 to 3 cycles, and never more than 4.

A descriptor read takes about 505 ns from request to return at a host read
latency of 500 ns (planning estimate). To keep a port at 3.2 GB/s the queued
blocks must cover that time, and `DESC_DEPTH` blocks must then hold at least
505 ns x 3.2 GB/s = 1,616 bytes. At depth 4 this is 404 bytes a block and at
depth 2 it is 808 bytes, which is why line rate is specified for blocks of 512
bytes and up at depth 4 and of 1 KB and up at depth 2. With a LINK that took
effect at once, the redirected chain cost a second round trip of about 1,060 ns
before its first payload read, and a chain with a LINK every 8 blocks of 512
bytes fell to 4 KB in 1,515 ns (2.7 GB/s) at depth 4. The delayed LINK adds no
round trip. The complete derivation, including payload reads and the transmit
banks, is in Deauville-FDP Sizing and Throughput.

5 Clocks
========

5.1 Core Clock
--------------

`core_clk` enters at the north centre and drives an H-tree along the spine,
with equal branches to the eight partition clock pins and to the top's register
clusters. The insertion delay is shared as given below.

============================================== ==============================
Segment                                        Budget
============================================== ==============================
Trunk, `core_clk` pin to a partition clock pin 300 ps
Partition clock pin to its registers           230 ps
Insertion delay                                530 ps (limit 595 ps)
============================================== ==============================

This leaves 65 ps of the limit. Skew across the hierarchy is budgeted as
follows.

============================================== ==============================
Component                                      Budget
============================================== ==============================
Registers within one partition                 30 ps
Between trunk branches                         15 ps
Top registers against the partitions' mean     15 ps
Nominal skew                                   60 ps
Derates of 5% on the unshared clock path       40 ps
Skew across the hierarchy                      100 ps (limit 100 ps)
============================================== ==============================

The derates are 5% late and 5% early on cell and net delay, and they act only
on the clock path that launch and capture do not share. The cluster registers
on each partition's branch keep that path to about 400 ps on each side, so the
derates add 0.05 x (400 + 400) ps = 40 ps. Without them a path from a partition
to the centre would have about 500 ps unshared on each side, and the derates
alone would take 50 ps. Both figures are planning estimates. The flat timing
script reports nominal and derated skew at each corner.

The clock uncertainty is 30 ps for setup and 8 ps for hold. The clock rate is
specified at the slow corner (SS, 0.63 V, 100 C), and hold is also checked at
the fast corner (FF). Clock gates (`fdp_clk_gate`) are instantiated in the RTL
on every register group with a common enable.

5.2 Clock Tree Construction
---------------------------

In the partition the tree builder grows the core clock tree from the clock
pin with SLVT buffers (BUFx16f root, BUFx8 and BUFx12f below), leaves of at
most 16 sinks within 30 um, and wires estimated as M5 and routed on M4 and
M5. The clock gates are sinks of their own subtree, and the builder delays
the ungated registers to match the gated ones. The six SRAM clock pins are
taken off the net while the tree is built, because the builder would
otherwise clock them on a separate macro tree well ahead of the registers.
Each SRAM then gets a BUFx8 of its own beside its clock pin, driven from the
same net as the leaf buffer of the nearest registers, so that it is clocked
with them and no leaf carries its load. The routed partition's mean register
latency is 265.6 ps at the slow corner (run port-h).

In the top the trunk is built by script, in SLVT. A root buffer at the
`core_clk` pin drives two repeaters, two half-strip buffers, four pair
buffers and eight taps, each tap in the spine above a partition clock pin,
so every partition is four buffers and the same length of wire from the
root. Each tap drives its partition's clock pin directly and, through a
BUFx10, a branch net. Every clock gate whose registers span more than 60 um
is cloned, one clone for each cluster of its registers, with its inputs on
the original's nets. Registers, gates and clones then go to the branch of
their nearest tap. The tree builder grows only the branch nets, the gated
nets and `reg_clk`. After the tree, a chain of buffers ahead of each branch
net brings the branch's 90th-percentile register arrival to the partition's
mean register latency, which the partition's timing views record for each
corner, and chains ahead of each gate and each branch's ungated tree bring
every group's mean to the same latency. The results are in the
implementation runs (Deauville-FDP Implementation Runs).

5.3 Register Clock
------------------

`reg_clk` enters at the west end of the north edge and drives a separate small
tree for the register port and the top's `reg_clk` scan chain. It is
asynchronous to `core_clk`. Signals cross between the two clocks only in
`fdp_csr_if`, where request and acknowledge pass through `fdp_sync` while the
address and data are held stable, and in the reset synchronizers.

5.4 Modes
---------

The two modes are listed below.

====== ========== ========= ======== ==========
Mode   core_clk   reg_clk   scan_en  test_mode
====== ========== ========= ======== ==========
func   1.0 GHz    100 MHz   0        0
shift  100 MHz    100 MHz   1        1
====== ========== ========= ======== ==========

5.5 Port Timing Reference
-------------------------

Every port budget is counted from the mean clock arrival at the port registers,
at each corner, and the constraints take that arrival as their reference. The
link ports are registered in the partitions, just inside their south edges, and
all other top ports are registered next to their pins in the top. The clock
arrival that the neighbours must match is given in Deauville-FDP Integration
Notes.

The partition's port budgets follow from where the far end sits, as given
below. The outside share is counted against the 1,000 ps period less the 30 ps
setup uncertainty.

======================== ======== ============================================
Port group               Outside  Reason
======================== ======== ============================================
Link                     450 ps   The top's 400 ps plus about 50 ps for one
                                  buffer and the 4 um from the top's south
                                  pins
Host and configuration   600 ps   The far end is a top register on the same
                                  clock branch, up to 170 um away. The
                                  partition keeps 370 ps
Synchronized reset       250 ps   Leaves a top reset register on the same
                                  branch: clock-to-output and up to 170 um,
                                  about 210 ps. 720 ps remain for the reset
                                  buffer tree to every register. The top and
                                  the flat timing time the whole path
Scan                     600 ps   In `shift` 2,000 ps, because the scan pins
                                  run up to about 350 um from the top's north
                                  edge
======================== ======== ============================================

6 Resets and Test
=================

6.1 Resets
----------

Both resets are asserted asynchronously and released through `fdp_rst_sync` in
the domain that they reset. `reg_rst_n` has a second synchronizer on `core_clk`
for the core side of the register port handshake. Each partition takes its
core reset from a one-stage `fdp_rst_sync` of its own on its clock branch,
cleared by the pin and loaded from the central synchronizer, so it is released
one cycle after the top's logic and no single-cycle reset path crosses the
spine (Deauville-FDP Design Review, F11). Data registers take a
synchronous reset from the synchronizer output. ASAP7 has no scan flop with an
asynchronous reset, and this lets all data registers be scan flops. Only the
flops inside the synchronizers are asynchronous, and `test_mode` bypasses them
so that scan controls the resets.

Two measures cover the edges before the synchronous reset has acted. Every
ready and valid output is also forced low by the asynchronously asserted reset,
and no handshake can complete while the logic behind it is in reset. The reset
is ORed into every clock-gate enable to clock and clear the gated register
groups during a reset.

`core_rst_n` is asserted only together with the reset of the AXI subordinate
and the link resets of the MACs, and software waits for the idle flag before a
planned core reset. `reg_rst_n` alone clears only the register port. The core
side of the register port handshake is reset by `reg_rst_n`, not by
`core_rst_n`. An access therefore waits out a core reset and is then performed.
The minimum reset lengths and the outcome of each reset on a transfer are
specified in Deauville-FDP Ports and Registers, section 3.

6.2 Scan
--------

Full scan covers all flops except the asynchronous flops of the reset
synchronizers. After floorplan an odb script replaces the flops with SDFH scan
flops, and after global placement the chains are stitched in order of location.
The chains are listed below.

====================== ========== ======== ====================================
Level                  Clock      Chains   Pins
====================== ========== ======== ====================================
fdp_port (each of 8)   core_clk   4        `scan_in[3:0]`, `scan_out[3:0]` of
                                           the partition
fdp_top                core_clk   2        Top scan pins
fdp_top                reg_clk    1        Top scan pins
Total                             35       `scan_in[34:0]`, `scan_out[34:0]`
====================== ========== ======== ====================================

Chains are shifted at 100 MHz with `scan_en` and `test_mode` high.

7 Floorplan
===========

7.1 Outline
-----------

The plan sized the floorplan from 0.11 um2 per logic cell and 0.36 um2 per
scan flop, for partitions of about 22,000 cells in a 670 x 224 um die. The first
synthesis gave 49,268 cells a partition at `DESC_DEPTH` 4, and global
placement overflowed the planned 74 x 177 um partition (run port-plan-d2). With
the transmit tail store of section 3.3, the partition has 56,650 cells and
13,228 flops at `DESC_DEPTH` 2 (run port-synth-d2), so the outline was sized
from the placed cell area instead. The outline below is the one the
configurations hold; it is fixed at RTL freeze.

============== ==============================================================
Item           As built
============== ==============================================================
Die            840.672 x 280.26 um (3.0:1), 0.236 mm2
Partitions     95.04 x 233.82 um each, one row at y = 4.32 um, pitch
               105.408 um
Channels       10.37 um between partitions (limit 12 um)
Spine          42.12 um, north of the partitions and full width. Top
               logic, clock trunk, bus pipeline registers and W FIFO
============== ==============================================================

The RTL is frozen at commit e25b612. Its logic is that of commit 9dd2b1f:
the later change adds only assertions, and both levels' synthesized
netlists are identical to those of 9dd2b1f apart from source-line
attributes. The frozen outline is the die and partition above, with a
measured partition utilization of 53.6% at the freeze (run port-g) and 52.9%
with the bank columns of section 7.2 (run port-h), and channels of 10.37 um.
A later
RTL change needs a reason from a report, a review or a failing test.

The changes made after the freeze and their reasons are listed below. They
were made after the first full pass of both levels (runs port-h-eco2 and
top-f), which used the frozen RTL. The partition was taken through layout
with the changes up to the frame start (run port-j). The top was taken
through layout and sign-off with the changes up to the queues' reset (run
top-s13); the read spacing, the hold entries, the head register and the
release register are in no routed top yet (runs top-s16, with the spacing alone, top-s17, with two
hold entries, top-s20 and top-s23-keep, with 16 hold entries, were taken to
global route, and the head register's runs are listed in the run record Top
on the Present RTL, section 20).

=============================== ============================================
Change                          Reason
=============================== ============================================
Two pipeline arrays declared    Sign-off's RTL comparison lost the state
packed (`fdp_link_tx`,          match of the arrays that synthesis widened
`fdp_host_if`)                  (run record Partition RTL Comparison)
Transmit space returned row by  The workload run fails on its rate (run
row, `DESC_DEPTH` 4, W FIFO of  record Workload Rate at DESC_DEPTH 2,
15 beats, 7 return credits, at  sections 5 and 6, review F13)
most 24 payload reads a port
Payload stage between the       Setup of the one-cycle grant loop at the
request queues and the AR and   top's clock tree (run record Host Grant Loop
AW registers                    and Gate Enables, review F12)
Reset registers of their own    The core reset's synchronous fan-out held
for the host arbiter, the       1,216 of the 1,548 setup misses of the
return bus, the write gather    routed top at global route (run record Top
and its two halves; the         on the Final Views, Routed and Repaired in
arbiter's per-port input        Place, sections 4 and 7). These units now
stages on their partition's     leave reset in the same cycle as the
register                        partitions, one cycle later than before
The host arbiter's eight        The host arbiter's reset held -12,970 ps of
queues on their partition's     setup TNS at run top-s12's global route,
register, as their input        the queues standing beside their
stages                          partitions along the strip (run record Top
                                with its Clock Nets Routed First and Swaps
                                on the Route, sections 3 and 4); they leave
                                reset in the same cycle as before
A frame start decided and       The testbench's transmit credit run fails:
counted as its SOF enters the   a frame was sent with the counter at 0 and
empty egress register           BB_CREDIT read one frame low during a link
(`fdp_link_tx`)                 stall (run record Transmit Credit at the
                                Frame Start)
A port's reads granted at least The workload fails at 1.95 GB/s with the
five cycles per beat apart      memory returning each read's beats together
(`fdp_host_arb`)                in AR order (run record Read Return Order
                                and Read Spacing)
Hold entries on the return bus  One port without return credit stopped R
for beats whose port has no     for all eight: the workload's interleaved
credit, 16 of them              case missed at 3.192 GB/s, and whole reads
(`fdp_rsp_bus`)                 in random order gave 2.872 GB/s. With two
                                entries the workload with the memory
                                returning one port's ready reads together
                                fails at 0.923 GB/s (run record Read Return
                                Order and Read Spacing, sections 6 and 7)
The read ID check registered    The top's setup at global route on the hold
in a head register ahead of     entries' RTL: -837.0 ps from the skid's
the hold entries, and the beat  valid through the ID lookup and the head
that goes loaded from it, or    beat's send or hold to the release of its
from the picked entry, into     read tag, and -675.4 ps into the age matrix
the register of its half        (run record Top on the Present RTL,
(`fdp_rsp_bus`, `fdp_rd_tags`)  sections 19 and 20)
Returned credits counted        With the head register alone the decision
through a second register       saw a cycle more of returned credits, and
(`fdp_rsp_bus`)                 the goal run's lowest port fell from 2.981
                                to 2.975 GB/s; with the register every
                                workload case gives its figure of before
                                (same record, section 20)
The head beat's release taken   The top's setup at global route on the head
out of the ID check with        register's RTL: -401.68 ps into the head
registers only, and the         register's known flag and -318.90 ps into
table's release from a          the read tag table (run record Top on the
register beside it              Present RTL, section 20)
(`fdp_rsp_bus`, `fdp_rd_tags`)
=============================== ============================================

The long edges face the neighbours, and the short edges carry no pins. The top
logic sits in the spine, in the clusters given below. The positions scale with
the die from the plan's 670 um.

================================== ==========================================
Place                              Top logic
================================== ==========================================
West end                           `fdp_csr_if`, the `reg_clk` tree
Quarter points, x = 210 and 630 um Pipeline registers of requests, grants,
                                   return and write responses, queue
                                   entries and payload registers of
                                   `fdp_host_arb`, and the reset register,
                                   for the partitions of that half
Centre, x = 420 um                 `fdp_host_arb` control, `fdp_rd_tags`,
                                   AW, AR and B registers, `core_clk` entry
East of the centre                 W FIFO read side, W output register, R
                                   input register
================================== ==========================================

The buses also run over the partitions on M6, with repeaters placed in the
spine and the channels.

7.2 Partition
-------------

The partition is divided as given below.

================== ================== ========================================
Region             Size               Contents
================== ================== ========================================
Macro columns      16.72 um wide,     Two receive banks and, at the north end,
                   3 x 42 um high     one transmit bank in each column (tx0
                                      west, tx1 east)
Central channel    58.99 um wide      Logic between the columns' pins, with
                                      the crossbar, rotator and merge
South band         70 rows (18.9 um)  Link receive and transmit logic, link
                                      pin registers
North band         320 rows (86.4 um) DMA engines, prefetch queues, host
                                      interface, host and side pin registers
================== ================== ========================================

The macro pins are on one long side. The west column is mirrored (MY) at the
core edge and the east column is R0, eight sites in from the east core edge
so that its pins stand clear of the M5 strap pair, and both face the central
channel. The pins are 24 nm squares on M4 inside the bank's M4 obstruction,
so the router can reach each only along its own M4 track: every bank origin
is snapped so that the pin centres lie on M4 tracks (0.048 um pitch), and the
banks of a column stand 42.144 um apart. With the banks on the row grid alone
every pin was 12 nm off its track, and the R0 column stopped the detailed
router (run record Partition Pins on Tracks). The bands are
split in the ratio of the flops that belong in them: 2,084 in link receive and
transmit, and 9,531 in the host interface, queues, DMA engines and registers.
The transmit banks sit at the north ends, next to the staging that fills them.

Utilization is the standard cell area, without taps, fill or decap, over the
core less the macros and their halos, at the end of placement. The core is
92.88 x 231.66 um, and the banks with their halos block 5,002 um2 of it
(less where a halo meets the core edge), which leaves 16,454 um2. The placed
cell area of 8,711 um2 fills 52.9% of that (run port-h,
scripts/check_floorplan.py), against the target of 53%.

7.3 Pins
--------

The top's pins are placed on M5 as given below, west to east on each edge. Each
top link pin sits 4 um south of the partition pin that it drives or receives.

========== ======================== ====== ====================================
Edge       Group                    Pins   Position
========== ======================== ====== ====================================
South      Link ports 0 to 7        1,144  Port p under partition p, port 0 at
                                           the west end, in the MAC's port
                                           order. 143 pins each
North      `reg_clk`, `reg_rst_n`   2      West end
North      Register port            83     West end, east of `reg_clk`
North      Test                     72     Between the register port and the
                                           AXI4 group
North      AXI4 manager             746    Centred on x = 335 um. AW, AR and B
                                           in the west half, W and R (560 pins)
                                           in the east half
North      `core_clk`, `core_rst_n` 2      North centre, between the two halves
                                           of the AXI4 group
East, west None                     0
========== ======================== ====== ====================================

The partition's pins are split over three edges, as given below. The north and
south pins are on M5 and the side pins on M4.

==================== ================================================ ======
Edge                 Groups                                           Pins
==================== ================================================ ======
North                Read request, write request, return, write done, 430
                     `core_clk`, `core_rst_n`
Upper east and west  Write data, configuration, static and test       381
South                Link                                             143
==================== ================================================ ======

The north edge has about 698 free slots at a two-track M5 pitch (96 nm), so its
430 pins use 62% of them. With the write data, configuration, static and test
pins also there, the edge would have needed about 740. The upper 30 um of the
two side edges give about 625 slots at a two-track M4 pitch for the other 381
pins, about 200 on the west edge and 180 on the east.

On the south edge the receive pins are at the west, the credit pins in the
middle and the transmit pins at the east. The north edge carries, west to east,
the read request, the return, the write done and the write request, with
`core_clk` and `core_rst_n` at the middle under the clock branch. The low half
of the write data and the configuration bus leave on the west edge, and the
high half of the write data with its controls and the scan and static pins on
the east edge.

7.4 Layers and Power Grid
-------------------------

Partition signals and supply are routed up to M5. The top routes signals up to
M7, and its grid on M6 and M7 joins the partitions' M5 straps. The static IR
drop limit of 2% per rail is shared out as 1.0% in the partition and 1.0% in
the top, because the drops of the two levels add. Each SRAM is counted at 3 mW.

7.5 Threshold Voltage
---------------------

Flops and clock buffers are LVT cells. SLVT cells are used only where a path
needs them, and they make up at most 28% of cells.

7.6 ECO Reserve
---------------

The ECO moves the AXI4 W and R channels to the east quarter of the north edge
(x = 630 to 840 um) and gives them 520 ps. The W FIFO read side, the W output
register and the R input register are therefore placed east of the centre in
the base design, so that the moved pins are at most about 300 um away. Free area and M6
tracks are kept from there to the east quarter for about 1,500 buffers, the
number of top cells that the ECO may add or move. For the 560 moved pins this
is about 2.7 buffers a net. A 520 ps budget leaves 430 ps inside, after the 30
ps setup uncertainty and the 20 ps permitted clock mismatch at the neighbour,
for clock-to-output or setup and 270 um of wire. The planning estimate puts
that wire at about 240 ps of buffered M6.

8 Budgets and Risks
===================

8.1 Budgets
-----------

The main budgets are listed below against their limits. A figure in the last
column names the run that measured it; the others are planning estimates or
constraints.

================================== ================== ==========================
Item                               Limit              Plan or measured
================================== ================== ==========================
Clock insertion delay              595 ps             530 ps
Skew across the hierarchy          100 ps             60 ps nominal, 40 ps
                                                      derates
Link port budget                   400 ps             450 ps at the partition
AXI4 port budget                   400 ps, W and R    Registers at the centre
                                   520 ps after the   and near x = 400 um
                                   ECO
Register port budget               5 ns               Registers next to the pins
Static IR drop per rail            2%                 1.0% partition, 1.0% top
SLVT cells                         28% of cells       5.2% partition (port-53-b),
                                                      7.0% top (top-reset)
Partition utilization              53%                52.9% (port-53-b)
Channel width                      12 um              10.37 um
Descriptor return to next fetch    4 cycles           2 to 3 cycles
Merge bank hold                    5 cycles           3 cycles
Host grant                         1 cycle from       1 cycle
                                   registered
                                   requests
Rate of the slowest port           3.2 GB/s           2.981 GB/s, missed, at
                                                      512 B descriptors both
                                                      ways, interleaved beats
                                                      (cm-top-n)
Cells                              Estimate only      56,650 per partition,
                                                      30,613 top (synthesis)
================================== ================== ==========================

8.2 Risks
---------

The grant and the 256-bit return bus run up to 330 um from the centre. With one
register at each quarter point a stage spans at most 170 um, which the planning
estimate puts at about 150 ps of buffered M6 at the slow corner. The return
also fans out to four partitions from each quarter-point register.

The return and write-gather buses each put 256 wires across each cut of the
spine, and requests and grants add about 350, about 860 in all. The 40 um spine
has 1,458 M4 and M6 tracks, of which about 800 are usable. The buses therefore
also use M6 over the partitions. After the ECO the east half carries another
560.

The W FIFO and the request queues put the top above its estimate of 15,000
cells, at up to about 24,000. Because read IDs are no longer allocated, the ID
table is 256 outstanding bits rather than 256 entries of port and tag. The
first synthesis decides the planned sizes.

Inside each partition the crossbar, rotator and merge wrap six macros within a
32 um channel. The descriptor loop and the merge occupancy set the throughput
and cannot take more pipeline stages.

The west edge of `u_port0` and the east edge of `u_port7` face the 4 um die
margin instead of a 10 um channel, yet carry about 200 and 180 side pins. These
must reach the spine over the partition's north band on M6 and M7.

The partition constraints allow about 250 ps for 170 um of buffered M6, against
150 ps in the planning estimate. At the higher rate the 270 um ECO path takes
about 400 ps of its 430 ps. The buffered M6 delay measured on the first placed
top decides whether the ECO reserve holds.

The fakeram_256x64 Liberty view is typical only. Each timing figure that
contains an SRAM path is an estimate, and the constraints derate the macros by
10% in both directions.
