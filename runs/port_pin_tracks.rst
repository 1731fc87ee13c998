==========================
Partition Pins on Tracks
==========================

1 Cause
=======

Every detailed route of the partition with the east bank column in R0, pins
facing west, stopped in its first pass with DRT-0255 at that column's pins
(runs port-cts-c, port-e, port-dist and port-mx, record Partition Clock Tree
and Detailed Route). The same logs also warn at every bank pin of both
columns, 834 in each run:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_fbuf.u_bank_tx1.u_ram/wd_in[9]

The bank's pins are 24 nm squares on M4 at a 0.288 um pitch, inside an M4
obstruction over the whole bank, so the router can reach a pin only along the
M4 track through it. M4 tracks lie at 0.012 um plus multiples of 0.048 um.
The banks were placed on row edges (19.98, 62.1 and 104.22 um), which put
every pin centre 12 nm above or below its track. The MY column routed with
off-track jogs into the channel, and the R0 column did not. Moving the column
in x, turning it MX or shifting the grid origin left the pins off their
tracks, so every earlier variant failed the same way.

2 Probe
=======

The clock-tree database of port-dist (R0 column 1.62 um in from the edge)
was read again with every bank moved by 12 nm in y so that its pin centres
lie on the tracks, and routed globally and in detail with four threads. Where
the unmoved database stopped at 20% of the first pass, the moved one reached
80% of it with no DRT-0255 and no DRT-0419, and was stopped there to free
the machine.

3 Fix
=====

flow/scripts/port_macros.tcl reads the M4 track grid and the pin offset of
the bank, snaps each bank origin so that its pin centres lie on tracks, and
stacks the banks 42.144 um apart (878 track pitches). It stops the flow
(FLW-0904) if any signal pin is still off its track. The columns return to
the plan: the west column MY at the core edge and the east column R0 eight
sites in from the east edge, both facing the central channel. The floorplan
checker holds both (bank columns, bank pins on M4 tracks), and its new bad
case, a bank 12 nm off, fails it. On the first pass's placed database the
check finds the 834 off-track pins.

4 Result
========

Run port-h is the new floorplan from the floorplan stage on, with SLVT clock
buffers, the flow's own global route with its repair, and the detailed
router's default iterations. Its figures against port-g are given below.

=========================== ================ ================
Figure                      port-g           port-h
=========================== ================ ================
Bank columns                MY, MY (inner)   MY, R0
Utilization at placement    53.6%            52.9%
Hold buffers at the tree    12,190           5,976
Global route overflow       7,110            0
Global route wirelength     622,703 um       528,802 um
Setup after global route    n/a (no repair)  -1.05 ps
Router violations left      9,753 after 2    0 after 7
                            iterations       iterations, 56 min
Mean register latency, SS   388.5 ps         265.6 ps
Mean register latency, FF   254.6 ps         186.5 ps
=========================== ================ ================

5 Sign-off of port-h
====================

`signoff run signoff/fdp_port.toml -j 4` on port-h took 24 minutes. Routing,
LVS and DRC now pass (their pending rows were removed), with equivalence,
crossings, placement, macros, grid, corners, parasitics and the constraint
checks. The misses that remain on the layout are small:

============ =================================================================
Check        Figure (run port-h)
============ =================================================================
slack        setup -1.6 ps (3 endpoints, SS); hold -7.6 ps at FF (70
             endpoints, scan and data paths into `u_fbuf.wdb_data`)
electrical   29 slew misses at SS, worst 0.339 ns against 0.32 ns
clocks       clock pin slew 60.85 ps at TT on 5 pins (limit 60 ps)
rtl          3,240 of 13,213 registers differ in the register-by-register
             comparison (unchanged from port-g, not traced)
============ =================================================================

The bench-driven checks (bench, coverage, mutants, gate-level simulation,
power, IR) stay open on the workload's rate.

6 Repair on the Routed Database
===============================

flow/scripts/eco_repair.tcl read sign-off's SPEF of port-h (slow and fast),
sized one clock leaf buffer, and repaired slew, setup and hold with every
existing cell locked. It added or resized 187 cells and routed 7,109 nets
again (the cells' nets and their neighbours'; a first attempt that rerouted
only the cells' own nets stopped on DRT-1231 at a neighbour's pin, and two
attempts stopped on overlaps from cells that the repair had sized up while
locked). The router cleared 16,355 violations in 35 minutes.

.. code-block:: text

   [INFO FLW-0971] before  setup -3.65 ps (TNS -6.1), hold -7.64 ps at fast, 9.03 ps at slow, slew misses 35
   [INFO FLW-0971] repaired setup 3.45 ps (TNS 0.0), hold 3.01 ps at fast, 16.42 ps at slow, slew misses 0

The repaired database (run port-h-eco) was first signed off for slack,
electrical, clocks, routing, LVS and equivalence only. A whole run of it
followed (`signoff run signoff/fdp_port.toml -j 4 --record`, run
port-h-eco-signoff, 22.5 minutes), which also wrote the partition's row of
runs/signoff.csv.

============ ========================== ==========================
Check        port-h                     port-h-eco
============ ========================== ==========================
electrical   29 slew misses             pass
clocks       60.85 ps slew on 5 pins    pass
slack        setup -1.6 ps (3),         setup -25.0 ps (43),
             hold -7.6 ps (70)          hold -6.6 ps (59)
routing, LVS pass                       pass
equiv        pass                       pass
DRC          pass                       pass
rtl          3,240 registers differ     3,240 registers differ
============ ========================== ==========================

The whole run's verdict is SIGNOFF FAIL only through a stale pending row
for the record check, which the run itself then satisfied. Its open checks
are slack, rtl, and the six that need the workload run to pass (bench,
coverage, mutants, gatesim, power, IR):

.. code-block:: text

   SIGNOFF FAIL fdp_port (not signed off): 19 passed; failed: record; open: bench, coverage,
   mutants, gatesim, rtl, power, ir, slack

Setup got worse: rerouting 7,109 nets changed the wires of paths that the
repair had read as met (worst `u_host_if.read_ptr[1]` to
`u_host_if.txw_data[12]`). A second round on the repaired database's own
extraction, with a smaller reroute around each change, is the next step.

7 Second Round: Threshold Voltage Swaps
=======================================

Sign-off's extraction of port-h-eco, loaded into the repair script, gave
exactly sign-off's slack (setup -25.00 ps at SS, hold -6.64 ps at FF), so the
loss of the first round came from its reroute. The first round's log also
shows EST-0027: its repair read the nets of new buffers without wire load.

The second round (run port-h-eco2) changes only threshold voltage flavours.
The R, L and SL flavours of an ASAP7 cell share one footprint and one set of
pin shapes, so no wire moves and the extraction stays exact. On each path
below a 5 ps setup margin, cells are swapped to SL, largest delay first, and
a swap is kept only if hold through the cell and into it stays at 2 ps at
FF, TT and SS. On each path below 2 ps of hold, cells are swapped to R, and a
swap is kept only if setup through the cell and into it stays at 10 ps.
Buffering and the reroute of the first round follow only if a miss is left.
`repair_timing -sequence vt_swap` crashed twice on this database (signal 11
in `GlobalRouter::addDirtyNet` from `dbInst::swapMaster`), so the swaps are
made with `replace_cell`.

.. code-block:: text

   [INFO FLW-0971] before  setup -25.00 ps (TNS -203.4), hold -6.64 ps at fast, 13.60 ps at slow, 2.34 ps at typ, slew misses 0
   [INFO FLW-0974] Swap pass 1: 67 to SL for setup, 134 to R for hold
   [INFO FLW-0974] Swap pass 2: 2 to SL for setup, 0 to R for hold
   [INFO FLW-0974] Swap pass 3: 1 to SL for setup, 0 to R for hold
   [INFO FLW-0975] Cells of another flavour than before: 204
   [INFO FLW-0971] swapped setup 5.19 ps (TNS 0.0), hold 1.16 ps at fast, 14.85 ps at slow, 7.13 ps at typ, slew misses 0
   [INFO FLW-0976] Nothing left for buffers or sizing, so no wire is routed again

Most hold misses were scan paths from a flop's QN straight to the next SI, so
126 of the 134 cells swapped to R are SDFHx1 launch flops. Sign-off's timing
of the result is compared with the first round below.

=================== ========================== ==========================
Figure              port-h-eco                 port-h-eco2
=================== ========================== ==========================
Setup, SS           -25.0 ps (43 endpoints)    +5.19 ps
Hold, FF            -6.6 ps (59 endpoints)     +1.16 ps
Hold, TT            +2.3 ps                    +7.13 ps
Slew                pass (316.8 ps at FF)      unchanged
Clock pin slew, TT  58.63 ps                   58.63 ps
=================== ========================== ==========================

The flow now makes both rounds (flow/flow.mk): the first round in flow
variant eco1 from the routed base, the second in variant eco from the first
round's database and sign-off's extraction of it. In the build tree of this
pass the first round's database is that of run port-h-eco, made by the
earlier script, and the first round was not run again through the new rule;
with its switch off the new script runs the same commands. The hold margin
at FF is thin (+1.16 ps on `u_link_tx.g_entry[6].entry_word[33]` to
`u_fbuf.txr_rdata[23]/SI`, whose launch flop is already R), against the 4 to
6 ps that flat timing loses inside a partition. The second round's openroad
session ended with a segmentation fault after writing its database in one
of two identical runs, which stopped make; the rerun passed. The cause was
not traced.

A whole sign-off run of the second round's database (`signoff run
signoff/fdp_port.toml -j 4 --record`, run port-h-eco2-signoff, 24 minutes)
passed 20 checks, slack, electrical, clocks, routing, LVS and DRC among them,
and left open only the RTL comparison (run record Partition RTL Comparison)
and the six checks that need the workload run to pass:

.. code-block:: text

   SIGNOFF OPEN fdp_port (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, rtl,
   power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

