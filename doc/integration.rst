================================
Deauville-FDP Integration Notes
================================

1 Design
========

Deauville-FDP is delivered as the routed block `fdp_top`, a strip of 840.672 x
280.26 um with eight hardened port partitions (`fdp_port`). Its south edge faces
the Fibre Channel MACs and SerDes, which connect to eight 64-bit link ports.
Its north edge faces the PCIe Gen5 x8 controller and carries the AXI4 manager
port (256-bit data), the register port, the clocks, the resets and the scan
pins. The short edges have no pins. The ports are specified in Deauville-FDP
Ports and Registers and the design in Deauville-FDP Specification.

The base revision `fdp_top` tapes out first. The ECO revision `fdp_top_eco`,
with the AXI4 W and R channels moved (section 8), is delivered once the PCIe
floorplan has been approved.

2 Clocks
========

The block has two clocks, listed below. Both must run whenever either reset is
asserted.

========== ==================== ================== ============================
Clock      Frequency            Pin                Tree
========== ==================== ================== ============================
core_clk   1.0 GHz, 100 MHz in  North edge, centre H-tree along the spine to
           scan shift                              the eight partitions and the
                                                   top's register clusters
reg_clk    100 MHz,             North edge, west   Small tree at the west end
           asynchronous to      end
           core_clk
========== ==================== ================== ============================

In scan shift both clocks run at 100 MHz, with `scan_en` and `test_mode` high.
Both pins must be low in functional operation.

2.1 Clock Arrival at the Ports
------------------------------

The registers of the partitions see `core_clk` about 530 ps after the
`core_clk` pin, which is the planned 300 ps of trunk and 230 ps inside the
partition. The link ports are registered in the partitions and the AXI4 ports
in the top's clusters, and every port budget in section 6 is counted from the
mean clock arrival at those registers.

The MAC and PCIe blocks must therefore launch and capture their signals to this
block against a clock whose arrival matches that mean within 20 ps, at each
corner. The constraints of the block add the 20 ps to every `core_clk` port
budget. The measured latency of `core_clk`, and of `reg_clk` at the register
port, will be given for each corner once the clock tree is built. No latency
has been measured yet.

3 Resets
========

Both resets are active low, asserted asynchronously and released inside the
block through a synchronizer. Their pins and rules are listed below.

============ ==================== ============ ================================
Reset        Pin                  Min. length  Assertion
============ ==================== ============ ================================
core_rst_n   North edge, centre   40 ns        Only together with the AXI
                                               subordinate's reset and the link
                                               resets of all eight MACs
reg_rst_n    North edge, west end 40 ns        Alone or with `core_rst_n`
============ ==================== ============ ================================

`core_rst_n` clears the transaction state of the block, so the reads, writes
and R_RDY credits that are in flight are lost. For that reason it must be
asserted only together with the reset of the AXI subordinate and the link
resets of the eight MACs. Before a planned core reset, software waits for the
idle flag (bit 0 of the top STATUS register), which is set when no read, W beat
or B response is outstanding. `reg_rst_n` clears only the register port. The
outcome of each reset on a transfer is specified in Deauville-FDP Ports and
Registers, section 3.

4 AXI4 Manager
==============

The block uses the subset of AXI4 given below.

====================== ======================================================
Feature                Use
====================== ======================================================
Data and address       256-bit data, 64-bit address
IDs                    8 bits, port number on bits 7:5 and tag on bits 4:0,
                       for reads and writes
Bursts                 INCR, size 32 bytes, 1 to 4 beats, each inside one
                       128-byte block
Addresses              Aligned to 32 bytes, with byte strobes on W
Outstanding            Up to 256 reads and 256 writes, one for each ID
Responses              OKAY and EXOKAY are successes, any other value is an
                       error
Not driven             Lock, cache, protection, QoS, region and user signals
====================== ======================================================

The rules below hold at the interface.

- Write data is sent in the order of the write addresses. A W beat may be sent
  before its AW has been accepted.
- No ID is reused before the last beat or the response of its earlier
  transaction has been received.
- Reads of different IDs may return in any order and their beats may
  interleave. B responses may return in any order.
- `m_axi_rready` and `m_axi_wvalid` may fall in the middle of a burst.
- An R beat or a B response whose ID has no transaction outstanding is dropped
  and flagged in the top STATUS register.

Line rate on all eight ports is specified at a host read latency of 500 ns, at
which about 160 reads are outstanding (planning estimate). The signals are
listed in Deauville-FDP Ports and Registers, section 2.3.

5 Pins
======

The pin groups are placed as given below, west to east on each edge. The pin
order of each revision is delivered with its hand-off views.

========== ========================== ========================================
Edge       Group                      Position
========== ========================== ========================================
South      Link port p (0 to 7)       Under partition p (pitch 105.408 um,
                                      width 95.04 um), in the MAC's
                                      port order with port 0 at the west end
North      `reg_clk`, `reg_rst_n`,    West end
           register port
North      Test                       Between the register port and the AXI4
                                      group
North      AXI4 manager               Centred on x = 420 um. AW, AR and B in
                                      the west half, W and R in the east half
North      `core_clk`, `core_rst_n`   North centre, between the two halves of
                                      the AXI4 group
North      AXI4 W and R after the ECO East quarter, x = 630 to 840 um
East, west None
========== ========================== ========================================

Each link port's pins lie under its partition. The link port registers are in
the partition, just inside its south edge, 4 um from the block's edge.

6 Port Budgets
==============

A budget is the share of the clock period that the neighbour may use outside
the block, for input and output delay alike. It is counted from the mean clock
arrival at the port registers (section 2.1). The budgets are listed below.

============== ================================== ========= ======= =======
Interface      Pins                               Clock     Base    ECO
============== ================================== ========= ======= =======
Link ports     `link*`                            core_clk  400 ps  400 ps
AXI4 AW, AR, B `m_axi_aw*`, `m_axi_ar*`,          core_clk  400 ps  400 ps
               `m_axi_b*`
AXI4 W, R      `m_axi_w*`, `m_axi_r*`             core_clk  400 ps  520 ps
Register port  `csr_*`                            reg_clk   5 ns    5 ns
============== ================================== ========= ======= =======

The resets are asynchronous and have no budget. The register port is a
four-phase request and acknowledge interface, synchronous to `reg_clk`
(Deauville-FDP Ports and Registers, section 2.4).

7 Supply and Power Grid
=======================

The block has one core supply (VDD and VSS). Its layers and grid are given
below.

========== ============== ====================================== ==============
Level      Signal layers  Supply                                 Static IR drop
========== ============== ====================================== ==============
fdp_port   Up to M5       Straps up to M5                        1.0% per rail
fdp_top    Up to M7       Grid on M6 and M7, joined to the       1.0% per rail
                          partitions' M5 straps
========== ============== ====================================== ==============

The chip grid connects to the top's M7 straps, and M8 and above are free over
the block. The static IR drop limit of the block is 2% per rail, counted from
the M7 straps with each SRAM at 3 mW, and is shared between the two levels as
shown.

8 ECO
=====

The PCIe controller moves its AXI4 data channels, W and R, to the east quarter
of the north edge and takes 120 ps more of each of their budgets, which become
520 ps. The ECO revision makes that change alone, under the rules below.

- The partitions and the whole clock tree are frozen.
- At most 1,500 top cells are added or moved, and no flop is added.
- The netlist stays equivalent to the frozen RTL.

The W output and R input registers are already placed east of the centre in
the base revision, about 300 um from the moved pins, and area and M6 tracks are
kept free along that path for the buffers. `fdp_top_eco` is signed off against
the same limits as the base revision.

9 Hand-off Views
================

The views below are built from the routed database of each revision,
`fdp_top` and `fdp_top_eco`. Both levels are routed, and `make fdp_top-final`
writes the GDS of `fdp_top` with the partitions merged in. No Makefile target
writes the other views or the pin order of section 5, for either revision, so
none has been built. The flow writes only each level's own netlist and
parasitics in its build folder, and the partition's LEF and Liberty views that
the top is built with (`make fdp_port-abstract`). `fdp_top_eco` has no routed
database.

========== ==================================================================
View       Contents
========== ==================================================================
GDS        Layout of the block with the eight partitions merged in
LEF        Abstract with outline, pins, routing blockages and supply straps
Liberty    Timing model of the block ports at the slow and fast corners
Netlist    Verilog netlist of the block and the partitions
SPEF       Parasitics extracted from the routed block
SDC        Constraints of the block for the `func` and `shift` modes, with
           the port budgets
========== ==================================================================

The SRAM model of the kit has one typical timing view, so every figure in the
Liberty view that contains an SRAM path is an estimate.
