# Deauville-FDP

Deauville-FDP is the frame-to-host data path of an eight-port 32G Fibre Channel
adapter, implemented in ASAP7 at 1.0 GHz. Eight hardened port partitions
(`fdp_port`, six 256x64 SRAMs each, 48 macros in all) stand in one row under a
3:1 strip top (`fdp_top`) that holds the host arbiter, the read ID table, the
return and write-gather buses, the AXI4 manager and the register port. The
link MACs sit to the south and the PCIe controller to the north.

![fdp_top routed, run top-s13](doc/images/fdp_top_routed_s13.png)

The design is **not signed off**. Three faults were mended in the RTL, and a
reset exception in the top's constraints, after the last top layout. The
partition now counts a transmit frame against the link credit only as its
SOF enters the egress register (run record Transmit Credit at the Frame
Start). The top grants a port's next read no sooner than five cycles per
beat of its last one, and its return bus moves a beat whose port has no
return credit into one of 16 hold entries, so that one port short of
credits no longer stops R for the others, and a memory that returns one
port's ready reads together no longer holds R at that port's drain rate
(run record Read Return Order and Read Spacing, sections 6 and 7). The
return bus checks each beat's read ID a cycle ahead, in a head register in
front of the hold entries, so that a beat's send or hold and the release of
its read tag start from registers, and returned credits count through a
second register (Deauville-FDP Specification, section 3.4; run record Top
on the Present RTL, section 20). The head beat's own release is taken out
of the ID check with registers, and the tag table releases from a register
beside it, so that neither the known flag nor the table waits on the send
decision (commit `f733686`, same record, section 22). The
requirement's rate case, 512-byte descriptors in both directions at
DESC_DEPTH 4, is **missed**: in the sign-off goal run (interleaved read
beats, MACs that take and offer a word in every cycle) the lowest port
moves **2.981 GB/s**, so the sign-off goal fails (section 8 of the same
record). The bench passes every run, and sign-off judges
coverage and mutants at both levels.

The partition `fdp_port` is **signed off on the present RTL** (SIGNOFF
PASS with 26 checks, run port-n-signoff, commit `673e426`, with the lock
compared in a run of its own on the same checkout): setup +5.43 ps,
hold +3.57 ps, clock-pin slew 51.3 ps, DRC, LVS, IR drop, gate-level
simulation, coverage, mutants and the RTL comparison pass. Its layout is
that of run port-j (flow of commit `dd3a30e`, RTL of `2374c89`; the
partition's RTL has not changed since) with one more scripted stage on the
routed database, which moves a clock leaf buffer that stood 59 um from its
sinks to their middle and routes only its nets and its neighbours' again
(run record Partition Third Pass on the Rate RTL, section 7). Built again
from the present flow in an empty build folder on a new machine (run
port-s22), it repeated that layout step for step; sign-off was not run
again on it. Run port-s25, on the next machine, reached its first repair
round on the routed partition and had written no final views when these
figures were written. Run port-s27 built it again in an empty build folder
on the present flow (`make -f flow/flow.mk fdp_port-abstract`, eight
threads, about five hours) through its repair rounds, swaps and clock
stage to its final views (mean register latency 254.5 ps at SS, 176.4 ps
at FF); its layout passes the own metal spacing check (run ms-port-s27),
and its sign-off run (port-s27-signoff) was started on it and had not
ended when these figures were written.

The top `fdp_top` has not been laid out to the end on the present RTL, so
the mends above are in **no laid-out or signed-off top database**. Its last
finished layout is run top-s13: flow of commit `7d51eab`, RTL of commit
`dcba0ce`, partition views of run port-i. On the return bus with the head
register (RTL of commit `0d3f497`, before the credit register) and
partition views written from the clock tree database of run port-s25, run
top-s25e reached global route: setup +0.12 ps after placement repair,
-143.56 ps and +4.70 ps after the clock tree (8,075 hold buffers), led
there by the host grant loop's AR clock gate enable, and global route with no
overflow at **-626.42 ps** and -42.06 ps on its estimate (-689.78 ps read
again in a session of its own), led by the register port's command to
u_port6 and u_port7, the return bus's beat to u_port0 and the host
arbiter's west write payload (run record Top on the Present RTL, section
20). The read return does **not** meet setup there: the head register's
known flag reads -401.68 ps and the read tag release -318.90 ps, worse
than the -274.53 ps of top-s13, mostly in long wires between the head
register, the tag table and the flag. The same flow on
the RTL before the head register (run top-s23-keep) read -301.9 ps after
placement, -346.53 ps after the tree and -817.45 ps at global route, led
by the read tag release and the age matrix behind it. The top's own run in the
build folder (`make fdp_top-grt`, eight threads) needs the partition's
final views, which were not written here: run port-s25 was in its first
repair round on the routed partition when these figures were written.
No top detailed route, sign-off, flat timing or own check on a final
database has run on the present RTL. On the release register's RTL
(commit `f733686`) and early views from port-s27's clock tree, run
top-s27e placed the top (45,863 cells): placement repair ended at -208.03
ps, led by the grant loop's AR clock gate enable; the head register's known
flag read -49.8 ps, the half registers -47.4 ps and the read tag table
+233.7 ps on placement estimates with ideal clocks, and the global route
probe ended with overflow 829 at -291.01 ps (run record Top on the Present
RTL, section 22). The top's own build on port-s27's final views (`make -f
flow/flow.mk fdp_top-final`, eight threads) was started at the end of the
session that wrote these figures and had not passed placement.

Sign-off's drc check does not count a metal gap at an edge of 36 nm or
less, and it reads only part of a large die. The own check `make
metal-space` measures the kit's whole M2 and M3 spacing table (design rule
manual, Table 3.12.1) on each whole layout. It fails on any gap below the
kit's 18 nm and on any marker of a class that the kit's stock block does
not have. The stock block `gcd` of the installed flow has one class (run
ms-gcd-s27), which the requirement therefore allows: a signal wire 21 nm
from the 90 by 34 nm M3 pad of a supply via stack, where the table asks
25 nm (M3.S.2). The partition's routed layout has 3,066 markers of that
class and nothing else (run ms-port-s27). A top layout built from commit
`e3d1bbb` had three gaps below 18 nm, in the spot where the top's
detailed router stops with violations. No top has been routed on the
present flow, so they have not been measured again (run record Top on the
Present RTL, section 21).

Its last complete
layout, run top-s13, built it on the RTL of commit `dcba0ce` with the flow
of commit `7d51eab` and port-i's partition views: every clock net routed
before the signal nets, global route with no overflow (-274.53 ps), a
detailed route that left 87 violations in one spot among the grant loop's
control cells, and a final stage of threshold voltage swaps on the routed
database that moves no wire. Its whole `signoff run` (run top-s13-whole,
signoff 1.6d) ends in SIGNOFF FAIL with 21 checks passed: setup misses by
233.97 ps on 243 endpoints (TNS 13.75 ns), hold by 4.78 ps on 114 scan
paths, 352 pins miss the slew limit at SS, clock-pin slew is 62.38 ps on 4
pins, and routing, LVS and DRC fail at the router's violations (run record
Top on the Present RTL). Flat timing across the levels fails by 368.7 ps
at SS and on derated skew; the own checks and the own IR check pass (runs
flat-s13, own-s13, top-ir-s13). The picture above is run
top-s13's routed top (flow/scripts/save_image.tcl, 900 pixels): M6 in blue
over the partitions' north halves, M7 in pink over the middle.

The partition's figures below come from run port-j, its clock stage, and
the sign-off runs port-m-signoff (flow of commit `37067de`) and
port-n-signoff (commit `673e426`, the same layout, the present RTL around
it in the bench). The top's timing, layout, electrical and power rows come from
run top-s13 and its sign-off run top-s13-whole (commit `7d51eab`, RTL of
`dcba0ce`), as do flat timing, the own checks and the own IR check (runs
flat-s13, own-s13 and top-ir-s13, read with the scripts of commit
`7e84388`). The rate, coverage and mutant rows come from the top's RTL of
commit `9871eda` (run cm-top-s25) and the partition's of `673e426` (run
port-n-signoff). The own metal spacing check came after those runs and
has run on the partition's layouts of runs port-s26 and port-s27 (runs
ms-port-s26 and ms-port-s27, the latter on its final layout with the
stock-class judgement of commit `26da64b`) and on the stock block (run
ms-gcd-s27), not on a top; the top's placement figures of its section come
from runs top-s26 and top-s27e.
Each figure names its run ([runs/](runs/README.rst)). The SRAM has a
typical-only timing view, so every timing figure with an SRAM path is an
estimate. The outline is that of Deauville-FDP Specification, section 7.1:
a die of 840.672 x 280.26 um, partitions of 95.04 x 233.82 um and channels
of 10.37 um. The RTL changes after the freeze are listed in the same
section, each with its reason.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 30 ps uncertainty | 1.0 GHz | partition **+5.43 ps** at sign-off; top **-233.97 ps** at sign-off after the threshold voltage swaps (243 of 27,040 endpoints, 13.75 ns in all; the grant loop's W FIFO free count), -319.46 ps on the routed database before them; -12.95 ps at TT | port-m-signoff, top-s13-whole |
| Hold, fast corner | 0 ps | partition **+3.57 ps**; top **-4.78 ps** (114 endpoints, scan paths in the host arbiter); -8.79 ps in run top-s12 | port-m-signoff, top-s13-whole |
| Routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS pass; top: global-route overflow 0, **87 router violations**, **11 LVS shorts** and **14 DRC markers** (M4.S.1, M4.S.2, M5.S.2 on 493 of 2,465 windows), all at 411 to 414 um by 249 to 257 um in the grant loop's control. Own M2 and M3 spacing check by the kit's whole table, which sign-off's deck does not count at short edges: partition passes with 3,066 markers, all of the stock block's class (a signal wire 21 nm from a supply via stack's pad, M3.S.2), none below 18 nm; a top layout of commit `e3d1bbb` had **3 gaps below 18 nm** (M2 at (402.831, 253.989), M3 at (406.433, 253.800) and (406.433, 254.340) um), not measured again here | port-m-signoff, top-s13-whole, ms-port-s27, ms-gcd-s27 |
| Slew and capacitance | 320 ps | partition passes; top **352 slew misses** at SS (worst 0.769 ns), 146 at TT, 109 at FF; capacitance passes | port-m-signoff, top-s13-whole |
| Clock pin slew | 60 ps | partition 51.3 ps at TT (65.139 ps on 9 pins before the clock stage, run port-j-signoff); top 62.38 ps at TT on 4 of 11,732 pins (105.94 ps on 5 in run top-s12) | port-m-signoff, top-s13-whole |
| Port register skew | 50 ps | partition 27.4 ps; top passes | port-m-signoff, top-s13-whole |
| Insertion delay | 595 ps | partition mean register latency 254.5 ps at SS (run port-j; 257.9 ps in port-i); flat **593.5 ps** at SS (passes; 591.5 ps in run flat-s12, 822.3 ps in run flat-s8a), partition pin to register up to 280.9 ps | port-j, flat-s13 |
| Skew across the hierarchy | 100 ps | **151.5 ps** derated, 75.1 ps nominal, at SS; 115.1 ps at FF, 121.6 ps at TT (156.0 ps in run flat-s12, 393.7 ps in run flat-s8a) | flat-s13 |
| Flat timing across the levels | met | FLAT TIMING FAIL, 7 limits missed: setup **-368.7 ps** at SS (u_csr_if.east_command[25] into u_port7; 564 endpoints), -149.5 ps at TT, hold **-4.5 ps** at FF (func and shift), derated skew; shift-mode setup passes (-475.3 ps and -8.5 ps in run flat-s12) | flat-s13 |
| Port budgets: link, AXI4, register port | 400 ps, 400 ps, 5 ns | 400 ps + 20 ps neighbour clock mismatch, from the mean clock arrival; 5 ns; early checks pass on both levels | CI |
| SLVT share | 28% of cells | 7.4% partition (own-k); 16.2% top after its swaps (56,388 cells) | own-k, own-s13 |
| Partition utilization | 53% | **55.7%** at placement of the present RTL, open (inside the own check's band of 50 to 56%); 52.9% on the frozen RTL | own-j, port-h |
| Channels between partitions | 12 um | 10.37 um | outline in `flow/` |
| Static IR drop | 2% per rail | partition 0.34% (VSS; 0.29% VDD; its share 1%); top: sign-off **2.72%** VDD, **3.31%** VSS against its 1%, at the partitions' own nodes, where the analysis puts each partition's current at one point (tool: item, read again on run top-s12); own check with the partitions' current on their pins **0.612%** VDD, 0.650% VSS (passes; 0.720% in run top-ir-s12, 1.059% in run top-s8a, before the channels' M5 straps), in the spine's north rows near x = 528 to 538 um, partition pins at most 0.129% | port-m-signoff, top-s13-whole, top-ir-s13 |
| Power | none set | partition 45.2 mW in the workload at TT, 35.2 mW of it in the SRAMs; whole design 384.48 mW (run top-s13-whole, on port-i) | port-m-signoff, top-s13-whole |
| Descriptor return to next fetch | 4 cycles | RTL assertion, held in every bench run | bench |
| Merge bank hold | 5 cycles | 3 cycles; RTL assertion held in every bench run | bench |
| Host grant from registered requests | 1 cycle | RTL assertion, held in every bench run | bench |
| Slowest port and direction | 3.2 GB/s | **2.981 GB/s**, missed, at 512-byte descriptors in both directions and DESC_DEPTH 4 with interleaved read beats and MACs that take and offer a word in every cycle (the goal run), on the RTL of `9871eda`; 2.975 GB/s with the head register alone (`0d3f497`) | cm-top-s25 (bench `test=workload +desc_bytes=512`, the sign-off goal) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 99.94% lines, 99.72% branches, 29 of 30 and 19 of 20 (survivors 1 and 92, Coverage and Surviving Mutants) on the RTL of `f733686`, as on `9871eda`; partition 100% lines and branches, 30 of 30 and 19 of 20 (survivor 109) on the RTL of `673e426`, whose partition RTL is the present one | cm-top-s27, port-n-signoff |
| ECO: AXI4 W and R to the east quarter, 520 ps | 1,500 cells | 2,857 buffers needed, -87.2 ps at placement (review O1) | eco-trial-f |
| Cells | about 191,000 (estimate) | 516,383 at synthesis: 8 x 58,815 + 45,863 in the top (RTL of `f733686`) | port-s27, top-s27e |
| Die | about 3:1 | 840.672 x 280.26 um (3.0:1) | outline in `flow/` |

## What is closed and what is open

Closed at this stage:

- The partition on the present RTL, from synthesis to GDS with three repair
  rounds on the routed database (buffers and a local reroute, then
  threshold voltage swaps with buffers for the rest, then swaps alone, which
  move no wire) and the clock leaf buffer move. Its whole `signoff run` is
  SIGNOFF PASS with 27 checks (run port-m-signoff). Own checks on its final
  database (run own-k): scan shift through 4 chains, SLVT 7.4%, and the
  floorplan checker's 11 checks on its placement at 55.7%; on the final
  database the checker's utilization band fails at 63.5%, which is not the
  specification's point of measure (end of placement). From a clean
  checkout `make signoff` rebuilt the partition on the RTL of `8fc8f0b` and
  signed it off (runs clean-6f15c75 and clean-7e84388); it has not been
  rebuilt so on the present flow.
- The transmit credit fault, with a bench run (`tx_credit`) that fails
  before its mend and passes after it: BB_CREDIT reads the peer's count in
  a link stall, and no frame is sent beyond the credit granted (runs
  rate-old and rate-s16).
- The read return stall, in the RTL and its bench. With the read spacing
  and 16 hold entries, the workload with receive frames of 2,136 bytes in
  2,200-byte buffers passes in both orders of return (3.226 and 3.283 GB/s;
  it failed at 1.949 GB/s with whole reads in AR order before the
  spacing), and the run in which the memory returns one port's ready reads
  together and the MACs take and offer up to 257 words back to back
  (`port_runs`) passes at 3.294 GB/s, where it failed at 0.923 GB/s with two
  entries. RREADY is low under a waiting beat in at most 0.1% of cycles.
  The `rsp_hold` run holds a port out of credits with a beat after RLAST
  behind its held last beat, and fails on the mutant that lets that beat
  pass. Every bench run passes, and the top's coverage and mutants pass
  (run cm-top-m).
- The top's clock tree through routing: the trunk and now every other clock
  net are routed before the signal nets, so the tree keeps the balance it
  was built with. Hold at sign-off went from -153.22 ps (run top-s10) to
  -8.79 ps, and the port-register skew check passes (run record Top with
  its Clock Nets Routed First and Swaps on the Route, section 2).
- The top's final stage swaps threshold voltage flavours on the routed
  database against sign-off's own extraction and moves no wire, so sign-off
  reads what the stage read: -445.33 to -275.29 ps of setup and TNS from
  -212.5 to -32.8 ns on run top-s12 (same record, section 6).
- The channel straps: the routed top has no supply shape over a partition,
  and the shorts and DRC markers of run top-s10 at u_port0 and u_port1 are
  gone (run top-s12-whole).
- The top's gate-level simulation, power, equivalence, RTL comparison and
  crossings on the present layout (run top-s12-whole).
- The own checks on the final databases of port-j (run own-j: 4 chains,
  SLVT 7.4%, floorplan checker) and of port-i and top-s13 (run
  own-s13): scan shift through all 4 partition and 3 top chains, four-state
  reset, SLVT share (7.2% and 16.2%) and the floorplan and scan targets of
  both placed levels and the final top, each seen to fail on bad inputs in
  CI (13 floorplan cases, 33 check cases).
- The own static IR check of the top (`make top-ir`), which spreads each
  partition's current over its own supply pins and stands in for the
  sign-off command's analysis, passes on run top-s13 at 0.612% (VDD) and
  0.650% (VSS) against the top's 1% (run top-ir-s13). It is seen to pass a
  case solved by hand and to fail a case over the limit.

Open (rows in `signoff/pending`, details in the run records and the
[design review](doc/design_review.rst)):

- The top's timing (run top-s13-whole): setup -233.97 ps at SS on 243
  endpoints after the swaps (the W FIFO's free count to the grant's write
  payload clock gate), -12.95 ps at TT, hold -4.78 ps at FF on 114 scan
  paths in the host arbiter, 352 slew misses at SS and 4 clock pins at
  62.38 ps against 60 ps. The largest classes at global route are the
  grant loop's free count, the write gather's reset to its beat registers
  and the register port's east command register, which placement leaves
  at the west end, 400 to 700 um from u_port4 to u_port7 (run record Top
  on the Present RTL, sections 4, 8 and 9). Two placement trials failed at
  global route: the quarter-point registers moved to their partition pins
  (top-s13-qp, -487.30 ps) and the grant loop spread evenly with the free
  count in it (top-s14-spread, -456.14 ps; the free count's class went
  from -13.0 to -0.09 ns, and a west beat register placed 400 um east of
  its reset gate took its place). The top has no buffering after global
  route: the repair round that routes every net again did not hold at
  sign-off (run top-s10-eco-so) and is a target of its own
  (`make fdp_top-eco`), not in the flow. A new stage for the last slew,
  clock-pin slew and hold misses that keeps every wire but those around
  its changes (`make fdp_top-fix`) repairs top-s13 on its own figures
  (slew misses 352 to 74, hold -4.78 to -1.72 ps), but has not routed:
  its incremental global route did not end, and with a global route of
  the whole top the detailed router stopped on a kept net's pin without
  an access point (runs top-s13-fix and top-s13-fix2, run record Top on
  the Present RTL, section 10).
- The top's routing, LVS and DRC: the detailed router leaves 87
  violations at 411 to 414 um by 249 to 257 um, where the grant loop's
  cells fill 86 to 103% of the area (section 9 of the same record); 11 LVS
  shorts and 14 DRC markers (M4.S.1, M4.S.2, M5.S.2) lie there.
- The top's IR drop in sign-off reads 2.72% and 3.31% against its 1%, at
  the partitions' own nodes; the sign-off command's analysis puts each
  partition's whole current into one node at its centre, so the row is a
  'tool:' item (read again on runs top-s12 and top-s13); the own check stands in and
  passes.
- Flat timing across the levels (run flat-s13) ends in FLAT TIMING FAIL
  with 7 limits missed: setup -368.7 ps at SS (its worst path the register
  port's east command register into u_port7, which global placement leaves
  at the west end of the spine), -149.5 ps at TT, hold -4.5 ps at FF and
  derated skew 151.5 ps against 100 ps (nominal 75.1 ps). Insertion delay
  passes at 593.5 ps against 595 ps (run record Top on the Present RTL,
  section 8; -475.3 ps and 156.0 ps in run flat-s12).
- The partition's utilization is 55.6% at placement against the
  specification's 53%.
- `make signoff` from a clean checkout has not run to the end. On commit
  `7e84388` (run clean-7e84388) it built the partition in 163 minutes and
  signed it off (SIGNOFF PASS in 28 minutes, figures as run port-i), and
  the top repeated run top-s13 figure for figure through global route; its
  detailed route was running when these figures were written. The whole
  target takes about eleven hours here, longer than one working session;
  its build folder is kept outside the repository so that the run can be
  taken up again (run record Sign-off from a Clean Checkout, section 6).
  On a new machine (commit `41d828b`, run clean-41d828b) the partition
  alone took 293 minutes under load, and the top was in its clock tree when
  these records were written (same record, section 7).
- The rate goal at 512-byte descriptors in both directions (row
  fdp_top:goals): the lowest port moves 2.981 GB/s in the goal run, with
  interleaved beats and MACs that take and offer a word in every cycle.
  The same workload's other orders of return and link pacings are listed,
  with their lowest port, in the run record Read Return Order and Read
  Spacing, section 8.
  R must carry 0.96 beats a cycle there, against the
  testbench memory's 0.97 with its R pauses, and a trial that gave payload
  reads more of the read tags raised transmit but took receive down to
  3.14 GB/s, so the ports are bound by R and the read tags together
  (Sizing and Throughput, section 4.1; run record Read Return Order and
  Read Spacing, section 8). The goal run prints the miss and passes, so
  that coverage, mutants and gate-level simulation still judge every run;
  the sign-off goal fails on its figure.
- Whole reads returned in random order among the due ones: the lowest
  port moves 3.167 GB/s against 3.2, with RREADY low in under 0.05% of
  cycles, and 3.266 GB/s when every read is ready at exactly 500 ns, so the
  miss comes from the read latency. AXI4 allows that order; the bench does
  not run it.
- M2 and M3 spacing on the top (row `metal_space` in `signoff/pending`):
  a top layout built from commit `e3d1bbb` had three gaps below 18 nm, on
  M2 at (402.831, 253.989) um and on M3 at (406.433, 253.800) and
  (406.433, 254.340) um, within 10 um of where the top's detailed router
  stops with violations, in the densest cells and pins of the die (74.2%
  cell area and 1,651 pins in 10 by 10 um, run top-s26). The top's
  detailed router now runs to its own limit of 64 iterations instead of
  16; no top was routed in detail on this flow, so whether that clears the
  spot is not known, and the own check has not run on a top layout (run
  record Top on the Present RTL, section 21). The partition's layout passes
  the check; its 3,066 markers of the stock block's class are allowed
  by the requirement and are not a miss.
- The top has not been laid out to the end on the present RTL: no top
  detailed route, sign-off, flat timing or own check on a final database
  has run on it, and the top's rows above and in `signoff/pending` are
  those of run top-s13 (commit `7d51eab`, RTL of `dcba0ce`, port-i's
  views), its last finished layout. With the head register the read
  return no longer sets the top's setup through the clock tree (run
  top-s25e, on early partition views); the host grant loop's AR clock
  gate enable leads there at -143.56 ps. At global route (-626.42 ps,
  no overflow) the head register's known flag (-401.68 ps) and the read
  tag release (-318.90 ps) are still worse than top-s13's -274.53 ps, so
  the read return's mend does not yet fit the clock. The own checks on the present RTL's placed databases
  passed before the head register (run own-s20: four-state reset, scan
  shift, SLVT share, floorplan checker) and have not been run on it.
- No hand-off view of the block is built for either revision: no Makefile
  target writes the LEF, Liberty, netlist, SPEF or SDC by mode of
  Deauville-FDP Integration Notes, section 9, nor a pin-order file. The
  flow writes the top's GDS with the partitions merged in (`make
  fdp_top-final`, from the database after the threshold voltage swaps
  that sign-off reads), each level's own netlist and parasitics in its
  build folder, and the partition's LEF and Liberty views that the top is
  built with (`make fdp_port-abstract`); `fdp_top_eco` has no routed
  database.
- Two placement trials of the last pass (top-s15-half and top-s15-qp) were
  lost with their build folder before they decided anything (run record
  Top on the Present RTL, section 11).
- The ECO needs about 2,900 buffers against the 1,500 allowed (review O1).
- The bench's rate moves with the RTL's structure where the return bus's
  behaviour at its ports is proven unchanged: a copy of the skid's valid
  bit for the known flag's select, equal to commit `f733686` by Yosys's
  equivalence proof, read 2.975 GB/s in the goal run and 3.0071 against
  3.0203 GB/s of mean transmit rate over ten seeds, so it was not kept. The
  cause was not found (run record Top on the Present RTL, section 22).

## Using the repository

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off; only its `SIGNOFF PASS` signs a level off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and Python 3. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The CI test, its steps side by side (18 minutes: 1,106 s for commit `57b1bd4` from a clean clone with an empty environment on an idle machine of 15 cores at 2.0 GHz, 8 passed; the partition's synthesis and global placement at eight threads are its longest chain): `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of `fdp_port` through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan checker, and every own check's bad cases |
| `make fdp_port-final`, `make fdp_top-final` | A level from synthesis to its final database and GDS under `build/flow/` (the partition with its three repair rounds and the move of its long-wire clock leaf buffers, at eight threads; the top at eight threads with its detailed route at fourteen, then its threshold voltage swaps on the routed database, flow variant swap, and without the buffering round, which is `make fdp_top-eco`; the top needs the partition's views, `make fdp_port-abstract`) |
| `make fdp_top-eco`, `make fdp_top-fix` | Repair stages on the routed top, outside the flow's chain and CI, which the present layout does not use; they last ran at commits `a43f026` (run top-s10-eco) and `3300f9e` (run top-s13-fix2) |
| `make -f flow/flow.mk fdp_top-grt-probe` | A short global route of the placed top (five extra iterations, clock nets left out, about 5 minutes) to judge a placement before the clock tree, with the nets across five cuts of the spine and the sources of those across its middle; `FDP_TOP_STORE_PLACE=1` turns on the beat stores' bit-slice placement, a trial step that is off in the flow |
| `make model` | Reference model self-test, throughput model and both Rumur models (outside CI) |
| `make fourstate`, `make scan-shift`, `make slvt-share`, `make flat-timing`, `make top-ir`, `make metal-space`, `make check-floorplan-final`, `make checks-selftest` | The project's own checks and their bad cases; `make metal-space` measures M2 and M3 spacing by the kit's whole table (design rule manual, Table 3.12.1) on each level's whole final GDS, where sign-off's deck reads part of a large die and counts no gap at an edge of 36 nm or less, and fails on a gap below 18 nm or a marker of a class that the kit's stock block does not have |
| `make fdp_top-eco-trial` | The W and R pin move trial on the placed top, outside CI, last run at commit `07f3264` (run record W and R Channel Move Trial) |
| `make signoff` | Both levels to GDS, `signoff run` of each, then the own checks on the final databases (hours); the partition's sign-off overlaps the top's build, and the layout checks the top's sign-off; each step's log and time are in `build/signoff/logs` |

`build/` holds every result. It is not committed; a link to a folder outside
the checkout keeps results from one checkout to the next.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and its models |
| `model/` | Python reference and throughput models, Rumur models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's Tcl |
| `signoff/` | Sign-off configurations, the specification's limits, `pending` (open items) |
| `designs/` | Design descriptions of both levels |
| `scripts/` | Own checks |
| `doc/` | Specification, ports and registers, sizing, review, integration notes |
| `runs/` | Run table and records |
| `tests/cases/` | Test inputs written by the project |
