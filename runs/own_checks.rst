===========================
Own Checks on the Placement
===========================

1 Runs
======

The project's own checks were run on the placed databases of runs
port-budgets and top-scan by `make scan-shift slvt-share fourstate`. Each of
them fails on its bad cases in `make checks-selftest` (13 of 13 as expected),
and the floorplan checker in `make check-floorplan-selftest` (12 of 12).

The results are listed below.

================== ======== ==================================================
Check              Level    Result
================== ======== ==================================================
Scan shift         fdp_port 4 chains of 3,307 flops, each returns the pattern
                            uninverted after its length; 13,228 of 13,228
                            scan flops on a chain
Scan shift         fdp_top  Chains 32 and 33 of 5,167 flops, chain 34 of 83
                            flops; the partitions stand as empty blocks
SLVT share         fdp_port 5.2% of 55,613 cells, limit 28%
SLVT share         fdp_top  6.8% of 36,073 cells, limit 28%
Four-state reset   fdp_top  47 control outputs known in 2,000 samples after
                            both resets at 40 ns (RTL)
Floorplan and scan fdp_port 10 of 10 checks at global placement (CI)
================== ======== ==================================================

2 What Was Not Checked
======================

The four-state simulation runs on a copy of the RTL in which 10 lines are
rewritten to equivalent code, because Icarus cannot compile a packed array
parameter (`fdp_crc32_d64`), whole unpacked arrays in nonblocking
assignments (`fdp_fbuf`) and conditional enum assignments (`fdp_tx_dma`,
`fdp_csr_if`); the script prints each rewritten line. It covers one scenario,
idle inputs with both resets together. The scan shift simulation is
two-state, so an unknown value during shift would not show, and it follows a
chain only through buffers and inverters. Neither ran on a routed netlist
at the time of these runs (section 3 has the routed ones).

3 Routed Databases
==================

The same checks ran on the final databases that the whole sign-off runs
read: the partition's repaired database of run port-i (flow variant eco)
and the top's of run top-s5b, with
`make -f scripts/checks.mk scan-shift slvt-share fourstate` and the
floorplan checker on the top's final database (run own-s5b, commit 1dd0195).

================== ======== ==================================================
Check              Level    Result
================== ======== ==================================================
Scan shift         fdp_port 4 chains of 3,498 to 3,499 flops, each returns the
                            pattern uninverted after its length; 13,995 of
                            13,995 scan flops on a chain
Scan shift         fdp_top  Chains 32 and 33 of 5,809 and 5,810 flops, chain
                            34 of 83; 11,702 of 11,702 scan flops on a chain
SLVT share         fdp_port 7.2% of 70,129 cells, limit 28%
SLVT share         fdp_top  11.5% of 49,248 cells, limit 28%
Four-state reset   fdp_top  47 control outputs known in 2,000 samples (RTL)
Floorplan and scan fdp_top  8 of 8 checks on the final database
================== ======== ==================================================

The chain lengths differ from section 1, whose runs were of an earlier RTL
and flow. The top's floorplan checker holds the die, the partition row with its
channels, macro legality and halos, pin sides, supply pins, scan chains and
routing layers. Utilization is judged for the partition only, where the
specification defines it.

4 Metal Spacing Against a Stock Block
=====================================

The design must be DRC and LVS clean with no class of error beyond a stock
ASAP7 block's. The metal spacing check (`scripts/metal_space.py`, `make
metal-space`) still measures every row of the design rule manual's Table
3.12.1 on M2 and M3 and lists every marker with its class, but it fails
only on a gap below 18 nm and on a marker outside the classes that a stock
block shows.

The stock block is the installed flow's ASAP7 example gcd, built unchanged
with the platform's own power grid in a scratch folder outside the
repository (run ms-gcd-s27). Its detailed router ended with no violation,
on 694 cells in a die of 8.574 by 8.574 um. The check of commit 535b750,
which failed on any marker, gave the figures below on its final GDS.

=================== ======= ================================================
Rule                Markers Where
=================== ======= ================================================
M2, every row       0
M3.S.1, S.3 to S.6  0
M3.S.2 (25 nm)      8       21.0 nm from the short side of a supply via
                            stack's M3 pad (90 by 34 nm, three V2 cuts
                            under it and two V3 cuts over it) to the side
                            of a signal wire on the next track
Gaps below 18 nm    0
=================== ======= ================================================

One of them is the pad at 6.195 to 6.285 um by 7.543 to 7.577 um beside
the wire at x = 6.156 to 6.174 um. The block has 56 such pads, every one
90 nm along x by 34 nm along y with both cuts, and 8 of them have a wire
on the next track. The check's stock class table therefore holds one row:

================ ======= ==================================================== =========
Class            Rule    Short edge of the marker                             Least gap
================ ======= ==================================================== =========
supply_via_pad   M3.S.2  a short side of a merged M3 rectangle of exactly 90  21 nm
                         nm (x) by 34 nm (y) that covers a V2 (25/0) and a V3
                         (35/0) cut
================ ======= ==================================================== =========

Sizes are compared in database units (0.25 nm in the flow's GDS). Every
other marker fails, such as a line end or a pad without both cuts at
21 nm, a pad closer than 21 nm, any M2 marker and any other rule. The
output gives, per layer and rule, the markers, how many are of the stock
class and how many fail, and lists failing markers first. With the
change (commit 26da64b) the same GDS passes with 8 markers, all 8 of the
stock class, in 1 s at two threads.

The check's cases (`bash tests/cases/run_check_cases.sh`, 33 of 33 as
expected, about 2 minutes) now include three layouts of the stock class's
edges, listed below with the existing ones.

============== =============================================== ==============
Case           Layout                                          Expected
============== =============================================== ==============
good           wires 18 nm apart, line ends 31 nm apart        pass
tip_side       90 by 34 nm M3 pad without cuts, 21 nm from a   fail (M3.S.2,
               long M3 wire                                    not stock)
stock_via_pad  the same pad over a V2 cut and under a V3 cut   pass (1 of the
                                                               stock class)
via_pad_17     that pad 17 nm from the wire                    fail (below
                                                               18 nm)
line_end_side  18 nm wide M3 line end, 21 nm from the wire's   fail (M3.S.2,
               side                                            not stock)
tip_tip_12     two M2 line ends 12 nm apart                    fail (below
                                                               18 nm)
no_m3          good without M3                                 fail
missing        no file                                         fail
============== =============================================== ==============

The class is judged on geometry alone. The pad's net is not read, nor
whether its cuts land on M2 and M4, nor what the long edge facing it
belongs to, so a signal via stack with a 90 by 34 nm M3 pad would pass,
and so would such a pad 21 to 24 nm from any long edge. The class comes
from one block on one release of the installed flow and its default grid,
and holds only as long as the partition's grid uses the same via stacks.
These places still miss the manual's 25 nm of S.2. They pass because the
stock block has them too. The partition's layouts of run ms-port-s26
(3,104 and 3,066 markers of the same kind by their listing) were not
measured with the new check, so whether each of them is of the stock
class was not seen here.
