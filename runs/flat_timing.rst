================================
Flat Timing Across the Hierarchy
================================

1 Measurement
=============

The top `fdp_top` holds eight copies of the hardened partition `fdp_port`
(`u_port0` to `u_port7`). Sign-off times the top with the partition's Liberty
view, so it sees neither the paths inside a partition nor the clock arrival
at the partitions' registers. `scripts/flat_timing.py` times both levels
together in OpenSTA: the partition's netlist stands in every copy, and each
copy reads the partition's SPEF under its own instance name.

1.1 Sessions
------------

Each mode and corner is one `sta` session with one corner loaded, run by
`scripts/flat_timing.tcl`. The sessions are listed below.

====== ======== ================================ ================================
Mode   Corner   SDC                              Figures
====== ======== ================================ ================================
func   slow     `constraints/fdp_top.func.sdc`   setup, hold, clock
func   fast     `constraints/fdp_top.func.sdc`   setup, hold, clock
func   typical  `constraints/fdp_top.func.sdc`   setup, hold, clock
shift  slow     `constraints/fdp_top.shift.sdc`  setup, hold
shift  fast     `constraints/fdp_top.shift.sdc`  setup, hold
====== ======== ================================ ================================

Each session reads the following, in this order:

- The kit's NLDM Liberty for the corner (SS, TT or FF): AO, INVBUF, OA, SEQ
  and SIMPLE in RVT, LVT and SLVT, in the releases that sign-off reads, and
  `fakeram_256x64.lib`, which serves every corner. The clock-gate condition
  `(ENA) + (!ENA * SE)` is removed from a copy of each SEQ file in the build
  folder, as sign-off does, because with it OpenSTA passes no clock edge
  through a gate whose SE is held at 1.
- `PORT/layout/final.v` and `TOP/layout/final.v`, linked as `fdp_top`.
- `TOP/parasitics/CORNER.spef`, and `PORT/parasitics/CORNER.spef` once for
  each instance with `read_spef -path`. Every driver must be annotated.
- The mode's SDC from the project's root, with `FDP_SDC_FLOW` unset,
  `clock_tree_built` set to 1 and `SIGNOFF_MODE`, `SIGNOFF_CORNER` and
  `SIGNOFF_ROLE` set as sign-off sets them. Clocks are propagated, the
  analysis is on-chip variation, and recovery, removal and clock-gating
  checks are on. The SPEF is read again after the SDC, because the SDC's
  mean clock arrival has already reduced each net.

1.2 Figures
-----------

Every figure is printed by name on a line of its own in the session's log
(`build/flat/MODE_CORNER/sta.log`), and the driver collects them into one
table. The figures are defined below. A path crosses the boundary when it
starts in one level and ends in the other, or in another partition. A path
that enters a partition and leaves it again without a register is not
counted as crossing.

============================== ==============================================
Figure                         Definition
============================== ==============================================
`setup_slack`, `hold_slack`    Worst slack over all paths
`*_failing_endpoints`          Endpoints with negative slack
`*_crossing_slack`             Worst slack over crossing paths
`*_crossing_failing_endpoints` Crossing endpoints with negative slack
`insertion_max`, `_min`,       Latency of `core_clk` from its top port to
`_mean`                        every register and SRAM clock pin of both
                               levels, without derates
`insertion_mean_INSTANCE`,     Mean latency of one partition's registers, and
`insertion_mean_top`           of the top's own registers
`nominal_skew`                 `insertion_max` minus `insertion_min`
`partition_spread`             Largest spread of latency inside one partition
`branch_spread`                Spread of the eight partitions' mean latencies
`top_offset`                   Top registers' mean minus the mean of the
                               partitions' means
`trunk_max`                    Latest arrival at a cell behind a partition's
                               clock pin
`partition_insertion_max`      Latest register latency in a partition minus
                               that partition's trunk arrival
`derated_skew`                 Latest late arrival (5% late derate) minus the
                               earliest early arrival (5% early derate), over
                               the same pins
============================== ==============================================

Clock gates are nodes of the tree and not sinks. A register that `core_clk`
does not reach (the `reg_clk` domain) is counted apart and left out of the
clock figures. The derated latencies are taken with the SDC's
`set_timing_derate` in place, and the derates are then removed for the
nominal latencies.

2 Limits
========

The limits are read from the clocking tables of Deauville-FDP
Specification, section 5.1, when the script starts, and are listed below. A
figure that misses its limit fails the run. A budget is printed beside its figure and does not
fail the run.

============================== ============== ============== =========
Figure                         Limit          Corners        Kind
============================== ============== ============== =========
Setup slack, all and crossing  at least 0 ps  slow           limit
Hold slack, all and crossing   at least 0 ps  slow, fast     limit
`insertion_max`                595 ps         slow           limit
`nominal_skew`                 60 ps          every corner   budget
`derated_skew`                 100 ps         every corner   limit
`partition_spread`             30 ps          every corner   budget
`branch_spread`                15 ps          every corner   budget
`top_offset` (magnitude)       15 ps          every corner   budget
`trunk_max`                    300 ps         slow           budget
`partition_insertion_max`      230 ps         slow           budget
============================== ============== ============== =========

The insertion delay and the skew across the hierarchy are held to the
specification's limits (595 ps and 100 ps), and the plan's shares of them
(530 ps of insertion, 60 ps of nominal skew and its three components) are
printed as budgets. A limit can be tightened on the command line (`--limit setup_slack=20`), but
never loosened.

3 Running
=========

The target runs every session on the sign-off runs' output folders, two
sessions at a time, one thread each:

.. code-block:: text

   make flat-timing
   python3 scripts/flat_timing.py --port-dir build/signoff/fdp_port \
       --top-dir build/signoff/fdp_top --jobs 2 --build build/flat

The run ends with `FLAT TIMING PASS`, or with `FLAT TIMING FAIL` and exit
code 1. It fails on a missing netlist, SPEF, SDC or Liberty file, on any
error or unexpected line from `sta`, on a session that stops before its last
line, on a missing figure and on an unannotated driver. A session took 10 to
13 minutes on the placed design without SPEF.

The option `--development-no-spef` reads no SPEF, for databases that have no
extraction yet. It prints at the start and at the end that the figures are
not sign-off figures.

4 Bad Cases
===========

`make checks-selftest` runs the script on a two-level netlist of a few ASAP7
cells that `tests/cases/flat_timing/make_flat_cases.py` writes, with its own
SPEF and SDC. The cases are listed below.

==================== ============================================ ==================================
Case                 Input                                        Result
==================== ============================================ ==================================
`flat_good`          Balanced tree, three corners                 PASS
`flat_skew`          Three extra buffers before one partition     FAIL, nominal skew 115.4 ps and
                     register                                     derated skew 132.8 ps
`flat_setup_limit`   `--limit setup_slack=2000`                   FAIL, setup slack 326.3 ps
`flat_loose_limit`   `--limit derated_skew=200`                   FAIL, limit refused
`flat_no_spef`       Partition SPEF of the slow corner missing    FAIL, SPEF missing
`flat_no_netlist`    Partition folder missing                     FAIL, netlist missing
`flat_unparsed_line` SDC that prints a line of its own            FAIL, line not understood
`flat_unlinked`      Top instantiates a partition that no netlist FAIL, no instance of the partition
                     holds
`flat_development`   No SPEF, with `--development-no-spef`        PASS, with the note that no figure
                                                                  is a sign-off figure
==================== ============================================ ==================================

Every case gave the expected result, and the whole self-test (22 cases of
four checks) took 66 to 80 seconds. The skew case also misses hold inside
the partition (-17.2 ps at the slow corner), because the delayed register
captures data that its neighbour launched on the same edge.

5 Development Figures
=====================

No routed database existed yet, so the script was run on the placed
databases of both levels (`3_place.odb`), with netlists written by
`write_verilog` without the physical-only cells, and with
`--development-no-spef`. These are placed, unextracted estimates before clock
tree synthesis, and not sign-off figures. Without SPEF no wire is counted,
and without a tree `core_clk` drives thousands of clock pins from one net, so
the latencies are many nanoseconds. The run shows that the script reads, links
and times the whole design at every mode and corner.

The figures are listed below (times in ps). The partitions' figures are equal
because every copy has the same netlist and no parasitics.

================================ ========== ========= ========== ========== =========
Figure                           func SS    func FF   func TT    shift SS   shift FF
================================ ========== ========= ========== ========== =========
Setup slack                      -11,061.7  -3,422.8  -5,892.2   -2,061.7   4,854.5
Setup failing endpoints          216,076    215,747   215,776    1,811      0
Setup crossing slack             -10,801.2  -3,286.9  -5,708.7   -1,801.2   5,565.5
Setup crossing failing endpoints 20,483     20,475    20,475     1,736      0
Hold slack                       -6,905.8   -2,999.4  -3,637.4   -6,903.9   -2,999.4
Hold failing endpoints           215,762    215,889   215,763    215,696    215,823
Hold crossing slack              -5,714.7   -2,826.8  -3,192.9   -5,712.7   -2,826.8
Insertion, max                   17,031.0   7,603.6   10,380.9
Insertion, min                   14,970.2   7,041.8   9,802.1
Insertion, mean                  16,150.5   7,341.8   10,141.6
Insertion mean, each partition   16,113.1   7,329.7   10,130.7
Insertion mean, top registers    16,533.5   7,465.2   10,253.3
Nominal skew                     2,060.9    561.8     578.8
Partition spread                 2,051.8    559.0     576.6
Branch spread                    0.0        0.0       0.0
Top offset                       420.4      135.5     122.5
Trunk, max                       14,970.2   7,143.5   9,802.1
Partition insertion, max         2,051.8    457.3     576.6
Derated skew                     7,217.9    2,691.8   3,712.1
================================ ========== ========= ========== ========== =========

The clock figures count 116,220 sinks: 13,234 in each partition (6 of them
SRAM clock pins) and 10,348 of the top's own. Another 86 registers are on
`reg_clk` only. Every register clock pin is reached by a clock in the three
sessions that counted them (func SS and FF, shift FF). Each session took 10 to 13 minutes with one thread and about 6 GB,
most of it in the constraints (the mean clock arrival, about 2 minutes) and
in counting the 216,000 failing endpoints. The worst paths were these
(func, slow corner):

.. code-block:: text

   setup     u_port0/u_rx_queue.position[8]$_SDFFE_PN0P_/QN -> u_port0/u_host_if.g_read_ctx[4].u_cg_ctx.u_icg/ENA
   crossing  g_port_rst[0].u_port_rst.stage$_DFF_PN0_/QN -> u_port0/u_tx_dma.g_entry[3].u_cg_open.u_icg/ENA
   hold      u_port0/u_fbuf.u_bank_rx3.u_ram/rd_out[40] -> u_port0/u_fbuf.wdb_data[16]$_DFF_P_/D
   crossing  u_rsp_bus.east_beat[2]$_DFF_P_/QN -> u_port4/u_host_if.rsp_data[0]$_DFF_P_/D

The func sessions at SS and FF come from the command below. The other three
come from a first run of all five sessions on the same netlists, made before
the script counted registers that no clock reaches (func TT and shift SS lack
that count).

.. code-block:: text

   python3 scripts/flat_timing.py --port-dir build/flat/dev/fdp_port \
       --top-dir build/flat/dev/fdp_top --development-no-spef --jobs 2 \
       --mode func=constraints/fdp_top.func.sdc --corners slow,fast

A partition database with its clock tree (`4_cts.odb`) appeared during the
work, and one more func session at SS was run with its netlist in place of
the placed partition, the top still placed. Its clock figures inside the
partition are listed below (times in ps, no wires counted).

================================ ==========
Figure                           func SS
================================ ==========
Partition spread                 55.6
Partition insertion, max         383.2
Trunk, max (top without a tree)  891.6
Nominal skew                     775.5
Setup slack                      -1,055.7
Hold slack                       -1,108.3
================================ ==========

The partition spread of 55.6 ps is over its 30 ps budget before any wire is
counted. The partition's insertion of 383.2 ps is over its 230 ps budget,
but its first buffers see the slow edge of the top's unbuffered clock net, so
that figure is high by an amount that this run cannot tell. No figure here
says anything about the design's timing after the top's tree is built. The
run ended with `FLAT TIMING FAIL` on every limit that it judges, as expected
before clock tree synthesis.

6 What Was Not Checked
======================

The following is not measured, or is measured with a known error:

- The derated skew takes the latest late arrival against the earliest early
  arrival over all pins and removes no common clock path. It overstates what
  a launch and capture pair sees by about a tenth of their shared latency.
  The slack figures do remove the common path.
- The worst crossing slack is searched among the 1,000 worst paths of each
  path group through the partitions' pins, and failing crossing endpoints
  among the 100,000 worst (a note is printed when that many fail). At an
  endpoint where a path that enters and leaves a partition without a register
  is worse than a true crossing path, the crossing path is not seen.
- Clock figures are taken in the func mode only. The shift sessions report
  slack and the count of registers that no clock reaches.
- A net that crosses a partition pin is split between the top's SPEF and the
  partition's. The script relies on OpenSTA to join them at the pin, and
  checks only that every driver is annotated. This was tried on the
  synthetic case alone, since no extracted SPEF of either level exists yet.
- The SDC's port budgets count from the mean clock arrival, which a flat
  session takes over the registers of both levels. Sign-off of the top takes
  it over the top's own registers, so port slack here differs from the top's
  sign-off by the difference of those means.
- The trunk arrival is taken at the first cells behind each partition's clock
  pin, so it includes the wire inside the partition up to those cells.
- The SEQ Liberty files are read with the clock-gate condition removed, as
  sign-off reads them. The script fails if the kit's files no longer hold
  that condition, but it does not follow other changes in how sign-off reads
  the kit.
- Hold at the typical corner and setup at the fast corner are printed
  without a limit. Slew, capacitance, fanout and pulse width are not judged.
- The bad cases run on a synthetic netlist of a few cells without SRAMs or
  clock gates. On the full design, only the development runs in section 5
  were made, without parasitics and without the top's clock tree. No routed
  partition appeared in time (the flow had reached global routing), so no
  extracted SPEF was read.

7 First Pass
============

The script ran on the first pass's routed levels (run flat-first-pass): the
partition's sign-off outputs of run port-g (final netlist and SPEF of each
corner), and the top's final netlist and SPEF from the flow of run
top-route-c, because the top's sign-off run was killed before it wrote
them. The flow extracts one SPEF, which stands for all three corners, as
ASAP7 has one set of RC rules. The functional figures are listed below.

================================== ========== ========== ==========
Figure, ps                         Slow       Typical    Fast
================================== ========== ========== ==========
Setup slack, all                   -781.4     -419.0     -308.2
Setup slack, crossing the levels   -599.2     -419.0     -308.2
Hold slack, all                    -607.7     -545.0     -520.2
Hold slack, crossing the levels    -188.2     -228.5     -284.1
Insertion, max (limit 595 at SS)   1,008.5    840.1      756.2
Insertion, min                     218.2      166.9      139.2
Nominal skew (budget 60)           790.3      673.2      617.0
Derated skew (limit 100)           864.9      732.9      669.1
Spread inside a partition (30)     256.8      236.4      228.1
Spread between branches (15)       66.6       56.5       50.6
Top registers against partitions   -59.2      -43.7      -34.3
Trunk to a partition pin (300)     158.2      124.0      105.7
Partition pin to registers (230)   567.0      473.7      422.8
================================== ========== ========== ==========

The run fails (14 limits missed), and it also counts 186,320 errors: sta
warned of 74,528 SPEF lines at each of the slow and fast corners (37,264 at
typical) that name nothing in the top's netlist, and 6,523 of the top's
drivers stayed unannotated. The lines are those of the trunk and delay-chain
nets, which carry the names of their buffers (`pin clk_regs2:543 not
found`: sta reads the net's node as a pin of the instance `clk_regs2`), so
the top's clock part of these figures rests partly on unannotated wires.
The scripts now name those nets apart. The shift-mode sessions ran too and are
in the run's table.

Every limit is missed. The partition's registers spread over 257 ps at the
slow corner, and the latest of them are clocked 567 ps after the pin: the
routed partition's clock nets took global route's detours around the inner
SRAM column. The trunk itself stays within its share.

8 Second Pass
=============

The script ran on the second pass's routed levels (run flat-top-f,
`python3 scripts/flat_timing.py --jobs 1`, 74 minutes): the partition's
sign-off outputs of run port-h-eco2 and the top's of run top-f, both from
their whole sign-off runs, with one SPEF a corner for each. The functional
figures are listed below, with the first pass's at the slow corner.

================================== ========== ========== ========== ===========
Figure, ps                         Slow       Typical    Fast       First pass
================================== ========== ========== ========== ===========
Setup slack, all                   -1,227.7   -994.2     -857.4     -781.4
Setup slack, crossing the levels   -866.3     -669.5     -581.2     -599.2
Failing setup endpoints            3,729      1,221      550        n/r
Hold slack, all                    -207.8     -217.9     -224.1     -607.7
Hold slack, crossing the levels    -188.7     -182.9     -186.4     -188.2
Failing hold endpoints             1,123      1,923      2,794      n/r
Insertion, max (limit 595 at SS)   1,011.8    868.2      793.0      1,008.5
Insertion, min                     622.1      519.8      458.4      218.2
Nominal skew (budget 60)           389.7      348.3      334.6      790.3
Derated skew (limit 100)           491.5      431.3      408.0      864.9
Spread inside a partition (30)     65.7       55.2       50.7       256.8
Spread between branches (15)       208.0      197.1      191.2      66.6
Top registers against partitions   39.4       24.5       14.6       -59.2
Trunk to a partition pin (300)     618.0      555.8      524.2      158.2
Partition pin to registers (230)   277.7      218.3      187.8      567.0
================================== ========== ========== ========== ===========

In shift mode setup passes (+4,765.5 ps at the slow corner) and hold misses
as in the functional mode. The verdict is below, with one error a session
for the drivers of the last paragraph.

.. code-block:: text

   FLAT TIMING FAIL: 14 limits missed, 5 errors

The partition's own tree now holds its registers within 65.7 ps and 277.7 ps
of its pin, against 256.8 and 567.0 ps in the first pass. The trunk is now
the largest part: it reaches `u_port0` in 411.6 ps and `u_port4` in 618.0 ps
at the slow corner, so the branches spread by 208 ps, from the detours of
the routed trunk nets (run record Top Spine, Clock Gates and Second Pass,
section 7). The setup figure is the top's host grant loop, and the hold
figure the cross-half paths of the same section.

The run also counts 6,739 unannotated drivers as errors. They are the
outputs of the clock tree's dummy load cells (`clkload*`, 759 in the top and
747 in each partition), whose output pins drive no net, and the top's four
unread inputs (`csr_addr[1:0]`, `m_axi_bresp[0]`, `m_axi_rresp[0]`), which
have no load. This was read with `report_parasitic_annotation
-report_unannotated` on each level alone with its sign-off SPEF (763 and 753
drivers, the partition's six unread inputs among them, which are driven by
the top in the flat netlist). No loaded net is without parasitics, but the
script still counts these drivers, so its verdict carries them.
