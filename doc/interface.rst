=====================================
Deauville-FDP Ports and Registers
=====================================

1 Overview
==========

Deauville-FDP moves Fibre Channel frames between eight link ports and host
memory. Each link port has a receive and a transmit channel of 64 bits a
cycle. Host memory is reached over one AXI4 manager port with 256-bit data.
Software controls the design through a request and acknowledge register port
on its own clock. This document gives everything that is seen at the ports of
`fdp_top` and of the partition `fdp_port`, and the layout of the data
structures in host memory.

All core ports are synchronous to `core_clk` (1.0 GHz). The register port is
synchronous to `reg_clk` (100 MHz), which is asynchronous to `core_clk`.
Multi-byte values in host memory are little-endian. Byte k of a 64-bit link
word is carried on `data[8k+7:8k]`.

2 Top-Level Ports
=================

2.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are listed in the table below.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
core_clk       in    1     Core clock, 1.0 GHz
core_rst_n     in    1     Core reset, active low, asserted asynchronously
reg_clk        in    1     Register port clock, 100 MHz
reg_rst_n      in    1     Register port reset, active low, asserted asynchronously
scan_en        in    1     Scan shift enable
test_mode      in    1     Test mode: reset synchronizers are bypassed
scan_in        in    35    Scan chain inputs
scan_out       out   35    Scan chain outputs
============== ===== ===== =====================================================

`scan_en` and `test_mode` must be low in functional operation. With
`test_mode` high and `scan_en` low, each reset pin drives its domain's
registers directly: an asserted reset clears the same registers and forces
the same outputs low as in functional operation, and the logic is released
as soon as the pin is released.

2.2 Link Ports
--------------

Each of the eight link ports p (0 to 7) has the signals below, named with the
port number in place of p (`link0_rx_data` to `link7_rx_data`). Both channels
are valid and ready interfaces: a word is transferred in a cycle in which valid
and ready are both high.

================= ===== ===== ==================================================
Port              Dir   Width Description
================= ===== ===== ==================================================
link{p}_rx_data   in    64    Receive word
link{p}_rx_valid  in    1     Receive word valid
link{p}_rx_ready  out   1     Receive word accepted
link{p}_rx_sof    in    1     First word of a frame
link{p}_rx_eof    in    1     Last word of a frame
link{p}_rx_bytes  in    3     Valid bytes in the last word (0 means 8)
link{p}_rx_err    in    1     MAC detected an error in this word
link{p}_tx_data   out   64    Transmit word
link{p}_tx_valid  out   1     Transmit word valid
link{p}_tx_ready  in    1     Transmit word accepted
link{p}_tx_sof    out   1     First word of a frame
link{p}_tx_eof    out   1     Last word of a frame
link{p}_tx_bytes  out   3     Valid bytes in the last word (0 means 8)
link{p}_rrdy_in   in    1     One-cycle pulse for each R_RDY received
link{p}_rrdy_out  out   1     One-cycle pulse requesting one R_RDY to be sent
================= ===== ===== ==================================================

`_sof`, `_eof`, `_bytes` and `_err` are qualified by valid. `_bytes` is read
only with `_eof`. The MAC removes the SOF and EOF delimiters. A frame on these
ports is the frame header, the payload and the CRC.

2.3 AXI4 Manager
----------------

The AXI4 manager port uses the signals below. Signals of AXI4 that are not
listed (lock, cache, protection, QoS, region, user) are not driven, and the
interconnect must tie them to their defaults.

================ ===== ===== ===================================================
Port             Dir   Width Description
================ ===== ===== ===================================================
m_axi_awid       out   8     Write ID: port number (7:5) and write tag (4:0)
m_axi_awaddr     out   64    Write address, aligned to 32 bytes
m_axi_awlen      out   8     Beats minus one (0 to 3)
m_axi_awsize     out   3     Always 5 (32 bytes)
m_axi_awburst    out   2     Always 1 (INCR)
m_axi_awvalid    out   1
m_axi_awready    in    1
m_axi_wdata      out   256
m_axi_wstrb      out   32
m_axi_wlast      out   1
m_axi_wvalid     out   1
m_axi_wready     in    1
m_axi_bid        in    8
m_axi_bresp      in    2     OKAY (0) or EXOKAY (1) is a success, any other value an error
m_axi_bvalid     in    1
m_axi_bready     out   1
m_axi_arid       out   8     Read ID: port number (7:5) and read tag (4:0)
m_axi_araddr     out   64    Read address, aligned to 32 bytes
m_axi_arlen      out   8     Beats minus one (0 to 3)
m_axi_arsize     out   3     Always 5 (32 bytes)
m_axi_arburst    out   2     Always 1 (INCR)
m_axi_arvalid    out   1
m_axi_arready    in    1
m_axi_rid        in    8
m_axi_rdata      in    256
m_axi_rresp      in    2     OKAY (0) or EXOKAY (1) is a success, any other value an error
m_axi_rlast      in    1
m_axi_rvalid     in    1
m_axi_rready     out   1
================ ===== ===== ===================================================

Every burst lies inside one 128-byte block of host memory, so it has at most
four beats and never crosses a 4 KB boundary. The rules that the subordinate can
rely on, and the freedoms that it has, are:

- Write data is sent in the order of the write addresses. A W beat may be sent
  before its AW is accepted.
- No read ID or write ID is reused before the last beat or the response of its
  earlier transaction has been received.
- Read responses of different IDs may return in any order, and their beats may
  interleave. B responses may return in any order.
- `m_axi_rready` and `m_axi_wvalid` may fall in the middle of a burst.
- An R beat or a B response whose ID has no transaction outstanding is dropped
  and sets the error flag in the top STATUS register.

2.4 Register Port
-----------------

The register port is a four-phase request and acknowledge interface on
`reg_clk`. Its signals are listed below.

============ ===== ===== ======================================================
Port         Dir   Width Description
============ ===== ===== ======================================================
csr_req      in    1     Access request
csr_we       in    1     Write (1) or read (0)
csr_addr     in    16    Byte address, bits 1:0 ignored
csr_wdata    in    32    Write data
csr_ack      out   1     Access done
csr_rdata    out   32    Read data, valid while csr_ack is high
============ ===== ===== ======================================================

An access has four phases. The requester raises `csr_req` with `csr_we`,
`csr_addr` and `csr_wdata` stable, and holds them until it sees `csr_ack`. The
design performs the access and raises `csr_ack`, with `csr_rdata` valid for a
read. The requester then lowers `csr_req`, and the design lowers `csr_ack`. A
new request may be raised only after `csr_ack` is low. `csr_ack` rises within
16 `reg_clk` cycles of `csr_req` when no core reset is in progress. Every
access is acknowledged, including one to an unmapped address, which reads 0
and whose write is ignored.

3 Resets
========

Both resets are asserted asynchronously and released through a synchronizer of
two flip-flops in the domain that they reset. Every ready and valid output and
`csr_ack` is forced low as soon as its reset is asserted, and no port accepts
a transfer while the logic behind it is in reset. The behaviour of each reset
is given below.

============ ============ =====================================================
Reset        Min. length  Effect
============ ============ =====================================================
core_rst_n   40 ns        Clears every register on core_clk, in the top and in
                          the partitions, except the core side of the register
                          port. Register contents take their reset values.
reg_rst_n    40 ns        Clears the register port, on reg_clk and on the core
                          side of the handshake. Registers behind it keep
                          their values.
============ ============ =====================================================

The minimum length of 40 ns covers four `reg_clk` cycles, enough for the
synchronizer of each domain and one clearing edge, and 40 `core_clk` cycles.
Both clocks must run during a reset. `reg_clk` may stop between register
accesses outside a reset; the core goes on.

`core_rst_n` must be asserted only together with the reset of the AXI
subordinate and the link resets of the eight MACs, because transactions and
R_RDY credits that are in flight are lost. Before a planned core reset, software
stops posting blocks, waits until the MACs are quiet and then waits for the
idle flag of the top STATUS register.

The outcomes where a reset meets a transfer are:

- A register access that has not completed its core side when `core_rst_n`
  is asserted is performed, again if it had started, after the core reset
  ends, so a later read sees the written value. An access whose core side had
  completed before the reset keeps its result: a read returns the value from
  before the reset, and a write is undone by the reset like every other
  register content. Both outcomes are allowed for an access that overlaps the
  start of a core reset, and every such access is acknowledged.
- A register access in progress when `reg_rst_n` is asserted is abandoned, and
  `csr_ack` falls at once. A write may or may not have been performed.
- After either reset ends, the first access may be raised in the first cycle.
  It is acknowledged once the synchronizers have released the logic behind it.
- `link{p}_rx_ready` and the AXI ready outputs rise within 4 `core_clk` rising
  edges after the first edge at which `core_rst_n` is sampled high.

4 Register Map
==============

Addresses are byte addresses on `csr_addr`. Top registers lie at 0x0000 to
0x00FF, and the registers of port p at 0x2000 + 0x400 p. Every register is 32
bits wide. Fields not listed read 0. Every register and counter resets to 0,
so the transmit credit counter is 0 and no frame is sent until software writes
BB_CREDIT.

4.1 Top Registers
-----------------

The top registers are listed below.

======= ============= ==== =====================================================
Offset  Name          Type Description
======= ============= ==== =====================================================
0x0000  ID            RO   0xFD800001
0x0004  STATUS        RO   Bit 0 idle: no read tag, W beat or B response
                           outstanding. Bit 1 unknown ID: an R or B with no
                           outstanding transaction was seen since reset
0x0008  TAGS_IN_USE   RO   Bits 8:0, read IDs outstanding now
0x000C  TAGS_PEAK     RO   Bits 8:0, highest value of TAGS_IN_USE since reset
======= ============= ==== =====================================================

4.2 Port Registers
------------------

The registers of each port are listed below at their offset from the port's
base address. Counters are 16 bits wide, wrap at 0xFFFF and are cleared only by
the core reset.

======= ============== ==== ===================================================
Offset  Name           Type Description
======= ============== ==== ===================================================
0x000   CTRL           RW   Bit 0 rx enable, bit 1 tx enable, bit 2 accept any
                            D_ID. A write can set an enable, never clear it.
                            Bit 2 is written as given
0x004   STATUS         RO   Bit 0 rx stopped by error, bit 1 tx stopped by
                            error, bits 7:4 rx error cause, bits 11:8 tx error
                            cause (table in 5.5)
0x008   NPORT_ID       RW   Bits 23:0, the port's N_Port ID
0x00C   BB_CREDIT      RW   Bits 7:0. A write loads the transmit credit counter
                            with the login BB_credit. A read returns the
                            counter
0x010   RX_DESC_LO     RW   Receive chain start address bits 31:4, in bits
                            31:4; bits 3:0 read 0
0x014   RX_DESC_HI     RW   Receive chain start address, bits 63:32
0x018   RX_POSTED      RW   Bits 15:0, receive blocks posted since reset
0x020   TX_DESC_LO     RW   Transmit chain start address bits 31:4, in bits
                            31:4; bits 3:0 read 0
0x024   TX_DESC_HI     RW   Transmit chain start address, bits 63:32
0x028   TX_POSTED      RW   Bits 15:0, transmit blocks posted since reset
0x040   RX_FRAMES      RO   Frames written to host memory with completion
0x044   RX_CRC_ERRORS  RO   Frames dropped for a CRC error
0x048   RX_DID_MISS    RO   Frames dropped for a D_ID mismatch
0x04C   RX_DISCARDED   RO   Frames dropped for a MAC error or a bad length
0x050   TX_FRAMES      RO   Frames sent
0x054   TX_ABORTED     RO   Frames not sent because a read of them failed
======= ============== ==== ===================================================

The chain start address is taken when its enable changes from 0 to 1, which
happens once after each core reset. RX_POSTED and
TX_POSTED hold the number of blocks, data and LINK blocks alike, that software
has written to the chain since reset, modulo 65,536. A block is fetched only
when its position in the chain is less than the posted count (compared modulo
65,536, with at most 32,767 blocks ahead). A write to BB_CREDIT in the same
time as an `rrdy_in` pulse or a frame start (its SOF on `link_tx`), that is
from 4 `core_clk` cycles before the register access to 4 cycles after its
acknowledge (`csr_req` to `csr_ack` at the top, `cfg_req` to `cfg_ack` at the
partition), leaves the order free: the event may be counted before the write
and then lost, or after it.

5 Host Memory Structures
========================

5.1 Descriptor Blocks
---------------------

Each direction of each port follows a chain of 16-byte descriptor blocks. The
chain is contiguous: the block after the one at address A is at A + 16, except
after a LINK takes effect. The fields of a block are listed below.

======= ======= ===============================================================
Word    Bits    Field
======= ======= ===============================================================
0       63:0    Data block: buffer address. LINK block: address of the block
                eight positions later
1       15:0    Data block: buffer length in bytes (rx) or piece length (tx)
1       62      tx data block: last piece of its frame
1       63      LINK
======= ======= ===============================================================

A LINK takes effect eight positions later. If the block at chain position i is
a LINK, blocks i+1 to i+7 follow it contiguously, and block i+8 is read from
the address in its word 0, whose bits 3:0 are ignored. Blocks i+1 to i+7
may hold another LINK, which then sets the address of its own position plus
eight. This delay gives the prefetch queue the LINK's pointer before it is
needed at any prefetch depth up to 8, so a chain is fetched without
speculation and no block beyond the posted count is ever read. A LINK block
carries no buffer and is counted in the posted count.

5.2 Receive
-----------

Each good frame takes the next receive data block. A good frame that arrives
before receive is enabled, or while no data block is available, waits in the
receive buffer and holds its space. The frame's header and
payload, without the CRC, are written to the buffer from its first byte. If
the frame is longer than the buffer length, only the buffer length is written
and the truncated flag is set. Once every data write of the frame has its
response, the completion is written over the descriptor block, and only after
its response does RX_FRAMES count the frame. Completions are written in frame
order, each only after the write response of the one before, because
responses of different IDs may return in any order. A frame whose completion
write fails is not counted, and its space is freed and its R_RDY requested as
usual. The completion's fields are listed below. Bits not listed are 0.

======= ======= ===============================================================
Word    Bits    Field
======= ======= ===============================================================
0       15:0    Bytes written to the buffer
0       31:16   OX_ID
0       63:32   Parameter field (relative offset)
1       7:0     R_CTL
1       15:8    TYPE
1       18:16   Class (table below)
1       47:24   S_ID
1       60      Data write error: a write of this frame had an error response
1       61      Truncated
1       62      Done, always 1
1       63      Always 0
======= ======= ===============================================================

The class code is derived from R_CTL and TYPE as shown below.

===== ================= =============================================
Class R_CTL             TYPE
===== ================= =============================================
0     0x06              0x08 (FCP command)
1     0x01              0x08 (FCP data)
2     0x05              0x08 (FCP transfer ready)
3     0x07              0x08 (FCP response)
4     0x22 or 0x23      0x01 (extended link service)
5     0x80 to 0x8F      any (basic link service)
7     any other
===== ================= =============================================

5.3 Transmit
------------

A transmit frame is the concatenation of the pieces of consecutive transmit
data blocks, up to and including the block with the last-piece flag. Its first
24 bytes are the frame header. Piece lengths are 1 to 2,136 bytes, and a frame
holds at most 2,136 bytes. LINK blocks between the pieces of one frame are
consumed by the prefetch queue and do not end the frame. The design does not
check the header, so a frame of fewer than 24 bytes is sent as given. The
design appends the CRC and sends the frame on the link in chain order.

5.4 Frame Format and Checks
---------------------------

A frame on the link is its header (24 bytes), payload (0 to 2,112 bytes) and
CRC (4 bytes). Header fields are big-endian in frame byte order: R_CTL is byte
0, D_ID bytes 1 to 3, S_ID bytes 5 to 7, TYPE byte 8, OX_ID bytes 16 and 17,
and the parameter field bytes 20 to 23. The CRC is the IEEE 802.3 CRC-32
(reflected, initial value 0xFFFFFFFF, final inversion) of all bytes before it,
sent least significant byte first.

A received frame is dropped, its buffer space freed and one R_RDY requested,
in the cases below. Each is counted once, in the first counter that applies.

=================================================== ==============
Case                                                Counter
=================================================== ==============
`rx_err` with any word, fewer than 28 or more than
2,140 bytes, or a new SOF before EOF                RX_DISCARDED
CRC does not match                                  RX_CRC_ERRORS
D_ID differs from NPORT_ID and CTRL bit 2 is clear  RX_DID_MISS
=================================================== ==============

A word with valid high outside a frame and without SOF is ignored. A SOF
before the EOF of an open frame drops the open frame and starts a new one. A
frame is judged by NPORT_ID and CTRL bit 2 as they stand when its EOF is
checked; a write in the same time leaves the order free.

5.5 Host Errors
---------------

A response with an error (`rresp` or `bresp` not OKAY or EXOKAY) has the
outcome given below. An error stop is cleared only by the core reset. The
cause is written to the port's STATUS register, and the first cause of each
direction is kept. A tx frame that is cut short by a tx stop is not sent and
is not counted.

======================== ===== ==================================================
Failed access            Cause Outcome
======================== ===== ==================================================
rx descriptor read       1     rx stops fetching; frames whose writes started complete
rx completion write      2     rx takes no further frame; frames whose writes
                               started complete
rx data write            none  Completion carries the data write error flag
tx descriptor read       1     tx stops fetching; frames whose blocks all
                               precede the failed block are still sent
tx payload read          none  The frame is not sent and counts in TX_ABORTED
tx piece length of 0     3     tx stops before the frame
tx frame over 2,136 B    4     tx stops before the frame
======================== ===== ==================================================

A stopped direction fetches no further block, whatever the cause, and requests
no descriptor read at the partition more than 4 cycles after a failed beat at
`host_rsp_*`. After an rx stop, frames that have not started their writes are
not written and keep their buffer space, without R_RDY, until the core reset.
When a tx descriptor read fails and a frame of cause 3 or 4 lies before the
failed block, either cause may be kept.

6 Link Behaviour
================

6.1 Receive and BB_credit
-------------------------

The receive buffer holds three frames, so the port's BB_credit is 3 and the
peer may have at most three frames outstanding after login. One R_RDY is
requested on `rrdy_out` each time a frame's space is freed: when the write
response of its completion arrives for a good frame, and for a dropped one when
its EOF word, or the SOF that cuts it, is checked, at most 177 cycles after
that word's handshake (Deauville-FDP Sizing and Throughput, section 5.1). The
drop counters count at the same point. No R_RDY is requested at reset.
`rx_ready` may be low at any time, for example while the receive banks serve a
host write, and the MAC must hold its word. It stays low at a SOF while the
buffer has no free space.

6.2 Transmit
------------

A frame starts when all its words are in the transmit buffer and its SOF word
enters the empty egress register with the transmit credit counter above zero,
so that the SOF is on `link_tx` in the next cycle. The counter falls by one at
each frame start and rises by one at each `rrdy_in` pulse, saturating at 255.
Once `tx_valid` rises with SOF, it stays high in every cycle until the EOF word
is accepted, so the MAC is never left without a word inside a frame.

7 Partition Ports
=================

7.1 Signals
-----------

`fdp_port` has the link signals of one port without the port number (`link_*`),
and the groups below. Every port of the partition is registered next to its
pin.

================= ===== ===== ==============================================
Port              Dir   Width Description
================= ===== ===== ==============================================
host_rd_valid     out   1     Read request, one cycle a request
host_rd_addr      out   64    Byte address
host_rd_len       out   7     Bytes minus one, inside one 128-byte block
host_rd_tag       out   5     Read tag
host_rd_credit    in    1     One read request credit returned
host_wr_valid     out   1     Write request, one cycle a request
host_wr_addr      out   64    Byte address
host_wr_len       out   7     Bytes minus one, inside one 128-byte block
host_wr_tag       out   5     Write tag
host_wr_credit    in    1     One write request credit returned
host_rsp_valid    in    1     Return beat
host_rsp_data     in    256   Beat data, host-aligned
host_rsp_tag      in    5     Read tag of the beat
host_rsp_last     in    1     Last beat of the read
host_rsp_err      in    1     The beat had an error response
host_rsp_credit   out   1     One return beat credit returned
host_wdone_valid  in    1     Write response
host_wdone_tag    in    5     Write tag of the response
host_wdone_err    in    1     The write had an error response
host_wd_start     in    1     Send the data of the oldest granted write
host_wd_data      out   256   Write beat, host-aligned, zero when not valid
host_wd_strb      out   32    Byte strobes, zero when not valid
host_wd_valid     out   1     Write beat valid
host_wd_last      out   1     Last beat of the write
cfg_req           in    1     Configuration access, one cycle
cfg_we            in    1     Write (1) or read (0)
cfg_addr          in    10    Byte offset of the port register
cfg_wdata         in    32    Write data
cfg_ack           out   1     Access done, one cycle
cfg_rdata         out   32    Read data, valid with cfg_ack
port_id           in    3     Port number, static
core_clk          in    1     Core clock
core_rst_n        in    1     Core reset from the top's synchronizer
scan_en           in    1     Scan shift enable
test_mode         in    1     Test mode
scan_in           in    4     Scan chain inputs
scan_out          out   4     Scan chain outputs
================= ===== ===== ==============================================

7.2 Rules
---------

The top and the partition keep the rules below.

- Read requests: the partition starts with 2 read credits and spends one for
  each request. One credit is kept for descriptor reads, so a payload read is
  issued only while 2 credits are held. Eight read tags are kept for
  descriptor reads in the same way: a payload read is issued only while more
  than 8 tags are free, so with k descriptor reads outstanding it waits once
  24 - k payload reads are, and never more than 24 payload reads are
  outstanding. All 32 tags can be in use at once, 24 by payload reads and the
  rest by descriptor reads. A read tag is reused only after the last beat of
  its read.
- Write requests: the partition starts with 1 write credit. A write tag is
  reused only after its write response.
- Return: the top starts with 7 beat credits for each partition and sends a
  beat only while it holds one. The partition returns one on
  `host_rsp_credit` when a beat leaves its staging. Beats of different tags
  may interleave.
- Write data: the top pulses `host_wd_start` once for each write request, in
  request order. The partition sends all beats of that write on consecutive
  cycles, the first exactly 5 cycles after the start pulse at its pins. The
  top never starts a write whose beats would overlap those of another, and
  leaves at least one idle cycle between the last beat of a write and the
  first beat of the next write of the same partition, because an unaligned
  write reads one more group of receive words than it has beats.
- Configuration: the top sends one access at a time. `cfg_ack` follows
  `cfg_req` within 4 cycles. A request while `core_rst_n` is low is ignored.
- Requests carry the host address and length. The top aligns the AXI address
  down to 32 bytes and derives the beat count from the address and length.
