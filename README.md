# Deauville-FDP

Deauville-FDP is the frame-to-host data path of an eight-port 32G Fibre Channel
adapter, implemented in ASAP7 at 1.0 GHz. Eight hardened port partitions
(`fdp_port`, six 256x64 SRAMs each, 48 macros in all) stand in one row under a
3:1 strip top (`fdp_top`) that holds the host arbiter, the read ID table, the
return and write-gather buses, the AXI4 manager and the register port. The
link MACs sit to the south and the PCIe controller to the north.

![fdp_top routed, run top-f](doc/images/fdp_top_routed.png)

The design is **not signed off**. Both levels are routed with GDS and have had
a whole `signoff run`. The partition's run (port-h-eco2-signoff) passes 20
checks, its timing among them, and leaves open only the register-by-register
RTL comparison and the checks that need the workload run to pass. The top's
run (top-f-signoff) fails setup by 1.2 ns on its host grant loop, hold by
0.22 ns where its clock trunk lost balance in routing, and the slew, skew,
routing, LVS and DRC checks listed below.

The layout figures come from the frozen RTL (commit `e25b612`, logic of
`9dd2b1f`): the partition's final database from the flow of commit
`c8858ed` (run port-h-eco2, which starts from runs port-h and port-h-eco),
and the top from the flow of commit `4ad48e0` (run top-f). The RTL
changes that these runs call for are in commit `8fc8f0b` and have not yet
been through layout (Deauville-FDP Specification, section 7.1); the bench
figures of the workload name the RTL they were measured on. Each figure
names its run ([runs/](runs/README.rst)). The SRAM has a typical-only timing
view, so every timing figure with an SRAM path is an estimate.

The RTL was frozen at commit `e25b612` with the outline of Deauville-FDP
Specification, section 7.1: a die of 840.672 x 280.26 um, partitions of
95.04 x 233.82 um with a measured utilization of 52.9% (run port-h), and
channels of 10.37 um. The changes made after the freeze, each with its
reason from a report or a failing test, are listed in the same section.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 30 ps uncertainty | 1.0 GHz | partition **+5.19 ps** at sign-off; top **-1,228 ps** at sign-off (3,354 of 24,329 endpoints, host grant loop) | port-h-eco2, top-f |
| Hold, fast corner | 0 ps | partition **+1.16 ps**; top **-223.7 ps** (2,348 endpoints, east half of the clock trunk about 210 ps late after routing) | port-h-eco2, top-f |
| Routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS pass; top: global-route overflow 162, 288 router violations, LVS 24 shorts, DRC 79 markers of 6 rules in the windows run | port-h-eco2, top-f |
| Slew and capacitance | 320 ps | partition passes; top 4,198 slew and 93 capacitance misses at SS (worst 4.6 ns on clock-gate clones' SE pins) | port-h-eco2, top-f |
| Clock pin slew | 60 ps | partition 58.63 ps at TT; top 194.4 ps at TT on 8 of 10,434 pins | port-h-eco2, top-f |
| Port register skew | 50 ps | partition passes; top 142.5 ps at SS (525 of 725 port registers over) | port-h-eco2, top-f |
| Insertion delay | 595 ps | partition mean register latency 252.1 ps at SS; flat **1,011.8 ps** at SS (1,008.5 in the first pass), of which up to 618.0 ps is the top's trunk to an east partition pin | port-h-eco2, flat-top-f |
| Skew across the hierarchy | 100 ps | **491.5 ps** derated, 389.7 ps nominal, at SS (864.9 ps derated in the first pass); the eight branches spread by 208.0 ps, a partition's registers by 65.7 ps | flat-top-f |
| Flat timing across the levels | met | setup **-1,227.7 ps** at SS (-866.3 ps on paths that cross the levels), hold **-224.1 ps** at FF (-186.4 ps crossing) | flat-top-f |
| Port budgets: link, AXI4, register port | 400 ps, 400 ps, 5 ns | 400 ps + 20 ps neighbour clock mismatch, from the mean clock arrival; 5 ns; early checks pass on both levels | CI |
| SLVT share | 28% of cells | 8.1% partition, 11.9% top (final databases) | port-h-eco2, top-f |
| Partition utilization | 53% | 52.9% at placement (60.5% in the final database, taps and fill aside) | port-h |
| Channels between partitions | 12 um | 10.37 um | outline in `flow/` |
| Static IR drop | 2% per rail | not measured (the workload gives no activity) | |
| Descriptor return to next fetch | 4 cycles | RTL assertion, held in every bench run | bench |
| Merge bank hold | 5 cycles | 3 cycles; RTL assertion held in every bench run | bench |
| Host grant from registered requests | 1 cycle | RTL assertion, held in every bench run | bench |
| Slowest port and direction | 3.2 GB/s | **3.262 GB/s** over 20 us (3.26 to 3.34 at seeds 1 to 8); 1.95 GB/s on the frozen RTL | bench `test=workload`, RTL `8fc8f0b` |
| ECO: AXI4 W and R to the east quarter, 520 ps | 1,500 cells | 2,857 buffers needed, -87.2 ps at placement (review O1) | eco-trial-f |
| Cells | about 191,000 (estimate) | 484,000 at synthesis: 8 x 56,650 + 30,613 | port-synth-d2 |
| Die | about 3:1 | 840.672 x 280.26 um (3.0:1) | outline in `flow/` |

## What is closed and what is open

Closed at this stage:

- The partition from synthesis to GDS with no router violation and, after two
  repair rounds on the routed database (flow/scripts/eco_repair.tcl: buffers
  and a local reroute, then threshold voltage swaps that move no wire), setup
  and hold met at sign-off in both modes and at every corner. Its whole
  `signoff run` is SIGNOFF OPEN: 20 checks pass, and only the RTL comparison
  and the checks that need a passing workload run are open
  (run record Partition Pins on Tracks).
- The top from the floorplan to GDS on the partition's final views, with
  its own trunk, clock-gate clones and delay chains, and a whole `signoff
  run` (run record Top Spine, Clock Gates and Second Pass, sections 6 and 7). Equivalence, the RTL
  comparison, structure, crossings, parasitics, placement, grid, macros,
  corners and the constraint checks pass on it.
- The own checks on the final databases: scan shift through all 4 partition
  and 3 top chains, four-state reset, SLVT share, the floorplan and scan
  targets at placement and on the final top, each seen to fail on bad inputs
  in CI (13 floorplan cases, 22 check cases).
- The causes of the top's setup misses (run record Host Grant Loop and Gate Enables), of the
  partition's RTL comparison miss (run record Partition RTL Comparison) and of most of
  the workload's rate gap (run record Workload Rate at DESC_DEPTH 2, sections 5 and 6), each
  with an RTL change in the history after the pass.

Open (rows in `signoff/pending`, details in the run records and the
[design review](doc/design_review.rst)):

- The RTL changes after the pass (packed pipeline arrays, transmit space
  returned by row, `DESC_DEPTH` 4, a 15-beat W FIFO, 7 return credits, a
  payload read cap, and a payload stage between the request queues and the
  AXI address registers) pass every bench run but the workload's. They have
  been through CI's synthesis of both levels and the partition's global
  placement only, not through layout or sign-off. The partition's
  utilization with them was 55.6% at global placement (limit 56%).
- The top's timing: the host grant loop (-1.2 ns), which the payload stage
  splits, and the clock trunk, whose routed east half arrives about 210 ps
  after the west at the fast corner, so cross-half scan paths miss hold; the
  trunk needs its own routing before the signal nets. Slew misses on the
  gate clones' scan-enable pins, port register skew, 288 router violations
  and the LVS shorts and DRC markers at those violations.
- Gate-level simulation, power and IR have not been run on the present RTL,
  whose bench now passes every run (the workload's rate is read over 20 us,
  run record Workload Rate at DESC_DEPTH 2, section 7). Coverage and mutants
  pass their bars at both levels and are part of CI.
- `make signoff` from a clean checkout has run the partition's part only
  (1 h 42 min, run record Sign-off from a Clean Checkout); the flow has changed since.
- The ECO needs about 2,900 buffers against the 1,500 allowed (review O1).

## Using the repository

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off; only its `SIGNOFF PASS` signs a level off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and Python 3. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow of `fdp_port` through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed partition and on the top's synthesized netlist, the floorplan checker, and every own check's bad cases |
| `make fdp_port-final`, `make fdp_top-final` | A level from synthesis to its final database and GDS under `build/flow/` (the partition with its two repair rounds; the top needs the partition's views, `make fdp_port-abstract`) |
| `make model` | Reference model self-test, throughput model and both Rumur models (outside CI) |
| `make fourstate`, `make scan-shift`, `make slvt-share`, `make flat-timing`, `make check-floorplan-final`, `make checks-selftest` | The project's own checks and their bad cases |
| `make fdp_top-eco-trial` | The W and R pin move trial on the placed top (run record W and R Channel Move Trial) |
| `make signoff` | Both levels to GDS, `signoff run` of each, then the own checks on the final databases (hours) |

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
