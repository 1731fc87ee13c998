# Deauville-FDP

Deauville-FDP is the frame-to-host data path of an eight-port 32G Fibre Channel
adapter, implemented in ASAP7 at 1.0 GHz. Eight hardened port partitions
(`fdp_port`, six 256x64 SRAMs each, 48 macros in all) stand in one row under a
3:1 strip top (`fdp_top`) that holds the host arbiter, the read ID table, the
return and write-gather buses, the AXI4 manager and the register port. The
link MACs sit to the south and the PCIe controller to the north.

![fdp_top routed, run top-s10](doc/images/fdp_top_routed_s10.png)

The design is **not signed off**. The partition `fdp_port` is: its whole
`signoff run` on the RTL of commit `8fc8f0b` ends in **SIGNOFF PASS** (run
port-i-signoff, flow of commit `4dbc227`, recorded in runs/signoff.csv). The
top `fdp_top` is not. Its flow since commit `7acb70d` (repair margins of 50%,
all of M6 for the global router) routed the top on the partition's final
views (run top-s10): global route with 0 overflow, then 16 detailed-route
iterations that left one M3 spacing violation. Its whole `signoff run`
(run top-s10-whole, flow and configuration of commit `a502704`, signoff
1.6d) ends in SIGNOFF FAIL with 22 checks passed: setup misses by 454 ps
(741 ps in run top-s8a), hold by 153 ps, 382 pins miss the slew limit
(3,400), and routing, DRC and LVS fail where the channel straps' copied via
arrays reach into u_port0 and u_port1, a fault of the strap step that
commit `8a7e08c` mends and no routed top has yet (run record Top on the
Final Views, Routed and Repaired in Place). The core reset's synchronous
fan-out holds 1,216 of the 1,548 setup misses at global route. The top's
repair on the routed database was rebuilt this pass (commits `0f1a4c2` to
`a43f026`): on run top-s10 it repairs setup to -164.79 ps and hold to +3.00
ps on its own estimates, and its reroute converges to 0 violations, but
sign-off on the rerouted result reads -1,445.9 ps of setup, so the round is
not taken and no repaired top is signed off (run top-s10-eco-so). The picture above is run
top-s10's routed top (flow/scripts/save_image.tcl, 900 pixels): M6 in blue
over the partitions' north halves, M7 in pink over the middle.

The partition's figures below come from run port-i (flow of commit
`4dbc227`). The top's come from run top-s10 (flow of commit `a502704`) and
its sign-off run top-s10-whole, unless a row names another run; flat
timing, the own checks and the IR check are still those of run top-s8a
(flow of commit `0fab15f`, detailed route with the stage of `515630a`,
sign-off run top-s8a-whole). Each figure names its run
([runs/](runs/README.rst)). The SRAM has a typical-only timing view, so every
timing figure with an SRAM path is an estimate. The outline is that of
Deauville-FDP Specification, section 7.1: a die of 840.672 x 280.26 um,
partitions of 95.04 x 233.82 um and channels of 10.37 um. The RTL changes
after the freeze are listed in the same section, each with its reason.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 30 ps uncertainty | 1.0 GHz | partition **+5.24 ps** at sign-off; top **-454.15 ps** at sign-off before its repair (2,521 of 26,962 endpoints; a partition output to the write gather; the core reset's fan-out holds most misses); -740.7 ps in run top-s8a | port-i, top-s10-whole, top-s8a-whole |
| Hold, fast corner | 0 ps | partition **+3.26 ps**; top **-153.22 ps** before its repair (1,208 endpoints, scan paths between the units) | port-i, top-s10-whole |
| Routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS pass; top: global-route overflow 0, **1 router violation**, and 2 routing shorts, 61 DRC markers (493 of 2,465 windows) and 1 LVS short where the channel straps' copied via arrays reach into two partitions (mended in commit `8a7e08c`, not yet routed); run top-s8a passed all three | port-i, top-s10-whole, top-s8a-whole |
| Slew and capacitance | 320 ps | partition passes; top 382 slew misses (worst 1.157 ns) at SS before its repair, capacitance passes | port-i, top-s10-whole |
| Clock pin slew | 60 ps | partition 53.1 ps at TT; top 190.12 ps at TT on 10 of 11,719 pins | port-i, top-s10-whole |
| Port register skew | 50 ps | partition 31.7 ps; top passes (trunk routed first) | port-i, top-s10-whole |
| Insertion delay | 595 ps | partition mean register latency 257.9 ps at SS; flat **822.3 ps** at SS, the routed trunk reaching the eight partitions' pins in 301.0 to 312.6 ps (func mode, slow session of flat-s8a) | port-i, flat-s8a |
| Skew across the hierarchy | 100 ps | **393.7 ps** derated, 305.6 ps nominal, at SS; the eight branches spread by 11.7 ps (163.6 ps in the third pass), a partition's registers by 65.2 ps | flat-s8a |
| Flat timing across the levels | met | FLAT TIMING FAIL, 14 limits missed: setup **-894.1 ps** at SS (func), hold **-220.0 ps** at FF (func and shift), on the routed top before its repair; shift-mode setup passes | flat-s8a |
| Port budgets: link, AXI4, register port | 400 ps, 400 ps, 5 ns | 400 ps + 20 ps neighbour clock mismatch, from the mean clock arrival; 5 ns; early checks pass on both levels | CI |
| SLVT share | 28% of cells | 7.2% partition; 11.2% top | own-s8a |
| Partition utilization | 53% | **55.6%** at placement of the present RTL, open (inside the own check's band of 50 to 56%); 52.9% on the frozen RTL | port-i, port-h |
| Channels between partitions | 12 um | 10.37 um | outline in `flow/` |
| Static IR drop | 2% per rail | partition 0.29% VDD, 0.27% VSS (its share 1%); top: sign-off **2.72%** VDD, **3.31%** VSS against its 1%, at the partitions' own nodes, where the analysis puts each partition's current at one point (tool: item); own check with the partitions' current on their pins **1.059%** VDD, 0.851% VSS, in the spine's lowest row over u_port3, partition pins 0.129%; the channels' M5 straps at 2.7 um (commit `6b95c9d`) are not in a routed top yet; copies of the spine's M5 straps over its lowest 2 um pass at 0.744% on a scratch grid | port-i, top-s8a-whole, top-ir-s8a, top-ir-s8a-stubs |
| Power | none set | partition 45.1 mW in the workload at TT, 35.2 mW of it in the SRAMs; whole design 384.23 mW | port-i, top-s10-whole |
| Descriptor return to next fetch | 4 cycles | RTL assertion, held in every bench run | bench |
| Merge bank hold | 5 cycles | 3 cycles; RTL assertion held in every bench run | bench |
| Host grant from registered requests | 1 cycle | RTL assertion, held in every bench run | bench |
| Slowest port and direction | 3.2 GB/s | **3.262 GB/s** over 20 us (3.26 to 3.34 at seeds 1 to 8); 1.95 GB/s on the frozen RTL | bench `test=workload`, RTL `8fc8f0b` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | partition: lines and branches 100%, mutants 100% and 95%; top: the bench catches 29 of 30 and 19 of 20 | port-i-signoff, func-top-2 |
| ECO: AXI4 W and R to the east quarter, 520 ps | 1,500 cells | 2,857 buffers needed, -87.2 ps at placement (review O1) | eco-trial-f |
| Cells | about 191,000 (estimate) | 498,000 at synthesis: 8 x 58,080 + 33,734 in the top | port-i, top-s5a |
| Die | about 3:1 | 840.672 x 280.26 um (3.0:1) | outline in `flow/` |

## What is closed and what is open

Closed at this stage:

- The partition on the present RTL, from synthesis to GDS with three repair
  rounds on the routed database (buffers and a local reroute, then
  threshold voltage swaps with buffers for the rest, then swaps alone, which
  move no wire). Its whole `signoff run` is SIGNOFF PASS with 27 checks,
  gate-level simulation, power, IR drop and the RTL comparison among them
  (run record Partition Third Pass on the Rate RTL). From a clean checkout
  `make signoff` rebuilt it and signed it off with the same figures (run
  clean-6f15c75).
- The bench: every run passes, the workload's rate read over 20 us (run
  record Workload Rate at DESC_DEPTH 2, section 7). Coverage and mutants pass
  at both levels and run in CI; the surviving mutants got better tests,
  and the three that stay have their reasons (run record Coverage and
  Surviving Mutants).
- The top's grant loop at the clock tree, with the payload stage and the
  loop's control drawn to the centre after global placement, and the slew
  of the clock-gate clones' enables (run record Top Trunk Repeaters and
  Grant Loop Control).
- The top's clock trunk, routed alone before every other net, holds
  through extraction: the port-register skew check passes in runs top-s8a
  and top-s10. Run top-s8a (the fourth pass) routed with 0 violations and
  passed routing, DRC and LVS; run top-s10 (present flow) routes with one
  violation left, and fails them on the strap fault listed below (run
  records Top Fourth Pass Routed; Top on the Final Views).
- The top's gate-level simulation and power on the present RTL (runs
  top-s8a-whole and top-s10-whole).
- The own checks on the final databases of port-i and top-s8a (run
  own-s8a): scan shift through all 4 partition and 3 top chains, four-state
  reset, SLVT share and the top's floorplan and scan targets, each seen to
  fail on bad inputs in CI (13 floorplan cases, 25 check cases). Flat
  timing tells unannotated drivers with a load from those without one.
- An own static IR check of the top (`make top-ir`), which spreads each
  partition's current over its own supply pins, stands in for the sign-off
  command's analysis. It is seen to pass a case solved by hand and to fail
  a case over the limit.

Open (rows in `signoff/pending`, details in the run records and the
[design review](doc/design_review.rst)):

- The top's timing: run top-s10, routed with no repair after global route,
  misses setup (-454.15 ps, 2,521 endpoints), hold (-153.22 ps, scan paths
  between the units), slew (382 pins) and clock-pin slew (10 pins) in its
  whole sign-off run (top-s10-whole). Most setup misses are the core
  reset's synchronous fan-out to some 6,000 registers along the spine. The
  top's repair on the routed database (`make fdp_top-eco`) was rebuilt:
  placement estimates under sign-off's extraction, so that buffering works
  (-164.79 ps of setup and +3.00 ps of hold on its own estimates, against
  -373.25 ps by sizing alone), an incremental global route of only the
  8,310 nets it changed, and a detailed route of every net on the guides.
  Its reroute converges (0 violations in 13 iterations, run top-s10-eco),
  but sign-off on it reads -1,445.9 ps of setup (4,442 endpoints), -155.93
  ps of hold, 716 slew and 51 capacitance misses (run top-s10-eco-so): the
  rerouted nets are far longer than the repair's estimates, and the round
  is not taken.
  The units' resets are now split (RTL change after the freeze,
  Specification section 7.1): reset registers of their own for the host
  arbiter, the return bus and the write gather's centre and halves, and the
  partitions' own for the arbiter's per-port stages. On a trial build to
  global route (top-rst2, three threads) setup went from -463.5 to
  -280.9 ps and TNS from -111.4 to -66.1 ns; no top of the flow is built on
  this RTL yet, so the table's top figures are of the RTL before it. The
  round is a target of its own and the top's final database is the base's
  (`make fdp_top-final`).
- The top's routing, DRC and LVS fail in run top-s10-whole where the
  channel straps' copied M1-M2 via arrays reach 1.6 um into u_port0 and
  u_port1 (2 routing shorts, 61 V1.M1.EN.1 markers, 1 LVS short), besides
  the router's one M3 spacing violation. Commit `8a7e08c` mends the strap
  step (no supply shape over a partition in its floorplan); no routed top
  has it yet, and it makes the top's build stale from the floorplan on.
- The top's IR drop reads 2.72% and 3.31% against its 1% share in
  sign-off, at the partitions' own nodes. The sign-off command's analysis
  puts each partition's whole current into one node at its centre (0.42 of
  0.55 A on one M6 strap), so the row is a 'tool:' item; tried again on
  run top-s10 with signoff 1.6d, it reads 2.72% and 3.31% as before. The own check
  that stands in reads 1.059% on VDD on run top-s8a, in the spine's lowest
  row over u_port3. The channels' M5 straps at 2.7 um (commit `6b95c9d`),
  which cured the third pass's worst place on a scratch grid, are in the
  flow but in no routed top yet, and they do not reach that row. On a
  scratch grid, copies of the spine's M5 straps over its lowest 2 um pass
  the check (0.744%), but they would stand in the partitions' north pin
  columns (run top-ir-s8a-stubs).
- Flat timing on the fourth pass (run flat-s8a, before the top's repair)
  ends in FLAT TIMING FAIL with 14 limits missed: setup, hold, insertion
  (822.3 ps) and derated skew (393.7 ps); the trunk itself reaches the
  eight partitions within 11.7 ps.
- The partition's utilization is 55.6% at placement against the
  specification's 53%.
- `make signoff` from a clean checkout has not run to the end. On commit
  6f15c75 (run clean-6f15c75) it built the partition in 136 minutes and
  signed it off (SIGNOFF PASS in 19 minutes, figures as run port-i), and
  its top reached global route as run top-s8c did; it was stopped there,
  because the next commit changed the top's flow. The run of commit
  2e516e6 ended with the machine. From the step times, the whole target
  takes about eleven hours here, longer than one working session (run
  record Sign-off from a Clean Checkout, sections 4 and 5).
- The ECO needs about 2,900 buffers against the 1,500 allowed (review O1).

## Using the repository

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off; only its `SIGNOFF PASS` signs a level off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and Python 3. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The CI test, its steps side by side (11 minutes alone, 17 beside two flow runs: 1,018 s for commit 3cb5bdf from a clean clone with an empty environment, 8 passed): `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of `fdp_port` through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan checker, and every own check's bad cases |
| `make fdp_port-final`, `make fdp_top-final` | A level from synthesis to its final database and GDS under `build/flow/` (the partition with its three repair rounds, at eight threads; the top without repair on the routed database, which is `make fdp_top-eco`; the top needs the partition's views, `make fdp_port-abstract`) |
| `make model` | Reference model self-test, throughput model and both Rumur models (outside CI) |
| `make fourstate`, `make scan-shift`, `make slvt-share`, `make flat-timing`, `make top-ir`, `make check-floorplan-final`, `make checks-selftest` | The project's own checks and their bad cases |
| `make fdp_top-eco-trial` | The W and R pin move trial on the placed top (run record W and R Channel Move Trial) |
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
