==========================
W and R Channel Move Trial
==========================

1 Purpose
=========

The ECO revision moves the AXI4 W and R channels (560 pins) from the east half
of the AXI4 group, x = 422 to 520 um, to the east quarter of the north edge,
and raises their budget from 400 ps to 520 ps (Deauville-FDP Integration
Notes, section 8). It may add or move at most 1,500 top cells and adds no
flop. The base keeps free area and M6 tracks for those buffers between the W
and R registers and the east quarter (Deauville-FDP Specification, section
7.6). Run top-eco-trial makes that change on a copy of the placed top before
RTL freeze, to measure the timing and routing margin that the base leaves for
it.

The copy is the placed top of the build tree, whose timing matches that of
run top-scan (setup WNS 0.0 ps, TNS 0.0 ps, hold -7.2 ps). The trial reads no
file of the base flow other than its `3_place.odb` and `3_place.sdc`, and
writes only to `build/eco_trial`.

2 Method
========

The trial is `flow/scripts/eco_trial.tcl`, run twice by `make
fdp_top-eco-trial` (`flow/eco_trial.mk`). The reference run times and routes
the copy as placed. The moved run makes the ECO change as given below, in this
order.

====================== =======================================================
Step                   Commands and settings
====================== =======================================================
Budget                 `flow/scripts/eco_trial.sdc` after the placed top's
                       constraints: max input and output delay 540 ps (the
                       520 ps budget and the 20 ps neighbour clock mismatch,
                       as `fdp_top.ports.sdc` writes 420 ps for 400 ps), min
                       delay unchanged (-20 ps), clocks ideal
Pins                   `place_on_edge` and `edge_slots` of `pin_util.tcl`:
                       M5, every other track, clear of M5 straps, x = 630.5
                       to 840 um, in the order of `top_pins.tcl`
Old pin buffers        `remove_buffers` on the 559 buffers next to the old
                       pins
Cells allowed          the flow's don't-use list, and every cell that is not
                       a buffer barred with `set_dont_use`
Pin buffers            `buffer_ports`, with the other ports' nets held by
                       `set_dont_touch`
Repair                 `repair_design`, then `repair_timing -setup -sequence
                       buffer,split` with pin swap, cloning, size-down, buffer
                       removal, last gasp and both Vt swaps skipped
Legalization           `detailed_placement` with the base cells FIRM, then
                       `check_placement`
Global route           `fastroute.tcl` of the platform (M2 to M7, 0.25
                       adjustment, clocks on M4 to M7), `global_route
                       -congestion_iterations 30 -allow_congestion
                       -skip_large_fanout_nets 1000`
====================== =======================================================

Slack is taken per endpoint, the worst path from a W or R input or to a W or R
output, and summed for TNS. It is read with placement estimates
(`estimate_parasitics -placement`). The script reads it again with
global-route estimates after the global route, which the runs did not reach
(section 5). The script counts the base cells that were resized, moved or
removed, and the cells that were added, by master and by place. GRT writes a
congestion report every five iterations, and its overflowing grid cells are
summed by column and band.

The runs were made with the command below, two runs side by side with two
threads each. Once the Makefile includes `flow/eco_trial.mk`, the two `-f`
options are not needed.

.. code-block:: text

   make -j2 -f Makefile -f flow/eco_trial.mk fdp_top-eco-trial FLOW_THREADS=2

3 Results
=========

3.1 Timing
----------

Setup slack at the slow corner, with placement estimates, is listed below in
ps. The W and R figures are over the 563 endpoints of the W and R paths. The
data pins are `m_axi_wdata`, `m_axi_wstrb` and `m_axi_wlast` (W), and
`m_axi_rid`, `m_axi_rdata`, `m_axi_rresp` and `m_axi_rlast` (R). In the column
"Moved" the pins are at the east quarter and nothing else has changed, so the
old pin buffers drive the wires to the new pins. The last two columns follow
`repair_design`, and `repair_timing` with detailed placement.

=================== ======== ======== ========= ========= =========
Figure              Base     Base     Moved     After     Moved,
                    400 ps   520 ps             design    repaired
                                                repair
=================== ======== ======== ========= ========= =========
W and R WNS         +4.4     -115.6   -508.6    -393.5    -342.3
W and R TNS         0.0      -212.5   -2,599.9  -1,595.3  -694.4
Failing endpoints   0        2        71        24        5
W data              +311.7   +191.7   -39.4     -67.1     +1.5
`m_axi_wvalid`      +23.2    -96.8    -350.9    -393.5    -342.3
`m_axi_wready`      +330.6   +210.6   -129.1    -22.6     -22.9
R data              +388.9   +268.9   -78.0     +53.4     +53.3
`m_axi_rvalid`      +397.7   +277.7   -138.1    +2.6      +3.2
`m_axi_rready`      +4.4     -115.6   -508.6    -366.0    -320.3
Design WNS          0.0      -115.6   -508.6    -393.5    -342.3
Design TNS          0.0      -212.5   -2,599.9  -1,595.3  -987.6
=================== ======== ======== ========= ========= =========

The fast corner is listed below in the same way (setup slack, and the
design's hold slack on ideal clocks).

=================== ======== ======== ========= ========= =========
Figure              Base     Base     Moved     After     Moved,
                    400 ps   520 ps             design    repaired
                                                repair
=================== ======== ======== ========= ========= =========
W and R WNS         +214.2   +94.2    -232.4    -108.1    -79.4
`m_axi_wvalid`      +216.6   +96.6    -142.7    -66.9     -31.9
`m_axi_rready`      +214.2   +94.2    -232.4    -108.1    -79.4
W data              +433.0   +313.0   +124.6    +163.5    +192.2
R data              +469.0   +349.0   +20.4     +184.7    +184.0
Design hold WNS     -7.2     -7.2     -2.3      -2.3      -2.3
=================== ======== ======== ========= ========= =========

The five failing endpoints after repair are listed below (slow corner).

.. code-block:: text

   m_axi_wvalid (output)                 430.00  772.26 -342.26 (VIOLATED)
   m_axi_rready (output)                 430.00  750.26 -320.26 (VIOLATED)
   u_wr_gather.u_out_gate.u_icg/ENA      931.66  954.52  -22.86 (VIOLATED)
   u_wr_gather.u_skid_gate.u_icg/ENA     927.88  935.29   -7.41 (VIOLATED)
   u_wr_gather.out_valid$_SDFF_PN0_/D    941.26  942.90   -1.64 (VIOLATED)

Both valid and ready outputs are ANDed with the synchronized core reset
(`m_axi_wvalid = out_valid & rst_n` in `fdp_wr_gather`, `m_axi_rready =
ready_q & rst_n` in `fdp_rsp_bus`). Their worst path starts at the
synchronizer flop and passes the whole `rst_n` distribution before the gate,
368 ps after the clock edge in the moved run, so 4.4 ps was left at 400 ps and
the 120 ps that the budget takes fails them before any pin moves. The wire to
the east quarter then adds seven repeaters, a pin buffer and 329 ps:

.. code-block:: text

    57.9   57.9 v u_core_rst_sync.stage[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
    36.3   94.2 v _29836_/Y (AO21x2_ASAP7_75t_SL)
   ...
    26.5  368.5 v rebuffer25864/Y (BUFx6f_ASAP7_75t_L)
    75.2  443.8 ^ _49413_/Y (NOR2x1_ASAP7_75t_R)
    45.8  489.6 ^ wire23587/Y (BUFx4f_ASAP7_75t_L)
   ...
    42.7  771.9 ^ output23576/Y (BUFx2_ASAP7_75t_L)
         772.3   data arrival time
         430.0   data required time
        -342.3   slack (VIOLATED)

`m_axi_wready` reaches the enables of the two W clock gates
(`u_wr_gather.u_out_gate`, `u_skid_gate`) and `out_valid` through three gates,
after 280 ps of buffered wire from its pin. Outside the W and R paths,
293 ps of TNS appeared on endpoints that were at or near zero slack in the
base, the worst `u_wr_gather.west_beat[75]` at -24.5 ps and `m_axi_arvalid`,
a 400 ps output, at -9.0 ps. They were read with `report_checks -slack_max 0`
and not traced path by path. The moved run wrote no database (section 5), so
they come from the database of an earlier run of the same steps, whose
figures above were identical.

No figure with global-route estimates was read, because neither global route
finished its 30 congestion iterations in the time of the trial (section 5).


3.2 Cells
---------

The cells of the moved run are counted below. No base cell was resized or
moved, and no flop was added.

============================ ===================================================
Item                         Count
============================ ===================================================
Old pin buffers removed      559
Buffers added                2,877 (448.2 um2): 559 by `buffer_ports`, 2,286 by
                             `repair_design` on 594 nets (594 slew and 27
                             capacitance violations), 32 by `repair_timing`
Added by master              1,459 BUFx4f, 566 BUFx2, 542 BUFx12f, 283 BUFx16f,
                             22 BUFx6f, 3 BUFx3, 2 BUFx5
Added by place (spine)       1,323 at x = 630 to 840 um, 1,011 at 520 to 630 um,
                             531 at 400 to 520 um, 5 west of 400 um
Added by place (below the    7, in the channels at x = 400 to 630 um
spine)
Base cells resized or moved  0
Changes against the limit    3,436 (added, removed and moved) of 1,500
============================ ===================================================

The spine east of x = 400 um (y = 238.14 to 280.26 um) has 17,603 um2 of rows.
Its cells, tap cells included, took 3,607.5 um2 (20.5%) in the base and
4,013.0 um2 (22.8%) after the trial, which leaves 13,590 um2 free. Detailed
placement put every buffer into free sites within 32.6 um of where the repair
had put it.


3.3 Routing
-----------

GRT's congestion report lists the grid cells (0.57 um square) whose demand
exceeds their capacity. The cells of both runs are summed below by band and
column, from the reports written at iteration 20 of 30. The band below the
spine covers the partitions, where the top routes only on M6 and M7, and the
channels between them.

================== ============ ============= ============ =============
Band, x (um)       Base cells   Base          Moved cells  Moved
                   over         overflow      over         overflow
================== ============ ============= ============ =============
Spine, 0 to 400              75            87           60            67
Spine, 400 to 520         1,008         1,366        2,562         3,733
Spine, 520 to 630             2             2          435           601
Spine, 630 to 840             0             0            3             3
Below, 0 to 400           1,420         2,492        1,031         2,025
Below, 400 to 520         2,977         3,715        5,994         7,580
Below, 520 to 630           205           280          605           725
Below, 630 to 840            84           106            1             1
Total                     5,771         8,048       10,691        14,735
================== ============ ============= ============ =============

Neither run reached GRT's final report, so no per-layer overflow exists. The
moved run overflows in 85% more grid cells than the base (10,691 against
5,771), and all of the increase is at x = 400 to 630 um, where the W and R
wires leave their registers. The east quarter itself stays clear, and the
base already overflows at x = 400 to 520 um before any clock tree.


4 Margin
========

The remaining margin of the moved paths, after the buffer-only repair, is
listed below (slow corner, placement estimates).

=================================== ==========================================
Item                                Margin
=================================== ==========================================
W data (output)                     +1.5 ps (`m_axi_wdata[166]`)
R data (input)                      +53.3 ps
`m_axi_rvalid`                      +3.2 ps
`m_axi_wready`                      -22.9 ps
`m_axi_wvalid`, `m_axi_rready`      -342.3 ps, -320.3 ps
Buffers                             2,877 added and 559 removed, against 1,500
                                    cells
Free area, spine east of x = 400 um 13,590 um2 of 17,603 um2 (22.8% used)
Overflowing grid cells at x = 400   9,596 at iteration 20, against 4,192 in the
to 630 um                           base
=================================== ==========================================

The W output registers (`u_wr_gather.out_beat`) are placed at x = 392 to 520
um and the R input registers (`u_rsp_bus.input_beat`) at x = 388 to 519 um, so
the pins at the east end are up to about 450 um away, against about 300 um in
the specification. The data pins close, but with about twice the planned
cells. The worst W data path spends 176 ps in its register and the INVx1
behind it and 253 ps in five repeaters and the pin buffer, close to the 240 ps
of buffered wire that the specification plans. `repair_design` spaced the
repeaters for slew with the platform's average wire resistance, about 2.7
times that of M6, so the count is likely high for nets routed on M6. The
global route that would have shown the layers did not finish (section 5).

The reset-forced `m_axi_wvalid` and `m_axi_rready` were not closed by the
buffers. They fail at the new budget without any move, and `repair_timing`
ended with RSZ-0062 (unable to repair all setup violations). Because the ECO
adds no flop and sizes no gate, these two outputs and the `m_axi_wready` path
into the W clock gates need a change of the base before RTL freeze. The free
area east of x = 400 um is not the limit. The routing at x = 400 to 630 um is,
where the W and R wires leave their registers and the base already
overflows.


5 What Was Not Checked
======================

The trial runs on the placed top with ideal clocks, so clock latency, skew
and the reference register that `at_mean_arrival` picks once the tree exists
play no part. Timing rests on placement estimates with the platform's wire
RC, with no global-route estimate, detailed route, extraction, DRC or
antenna check. Hold was read but not repaired. The reset bounds of the flow's
constraints to the W and R outputs (10,400 ps) were left as in the base. GRT
left out nets of more than 1,000 pins, so an unbuffered clock net takes no
routing room, and the clock tree's own wires are missing from the congestion
figures. Equivalence of the moved netlist, the ECO revision's sign-off and
the hand-off views were not run. Pins were snapped 0.25 um inside the edge by
`place_pin` (PPL-0070), as in the base.

Neither global route finished. The machine was shared, and the congestion
iterations slowed from under a minute to about six minutes each, so both
runs were stopped at iteration 20 of 30, after about an hour of global
routing each. The congestion figures therefore come
from the reports of iteration 20, not from a final route. The timing with
global-route estimates, GRT's per-layer report, the moved database
(`trial.odb`) and the congestion pictures, which the script writes after the
route, were not produced, and `make` ended with error 143 (terminated) on
both runs.

The specification's pin table places the AXI4 group's centre at x = 335 um.
The base places it at x = 420 um, as the integration notes state, and this
trial starts from that position.


6 Trial on the Second-Pass Top
==============================

The trial was repeated on the placed top of run top-f (run eco-trial-f,
`make -j2 fdp_top-eco-trial FLOW_THREADS=2`, commit 07f3264), whose spine is
spread to a density of 0.35 and has the channel-mouth blockages. Both global
routes finished their 30 congestion iterations this time (1 h 45 min and
2 h 30 min). Setup slack at the slow corner on the W and R paths is listed
below in ps, with placement estimates up to "Moved, placed" and global-route
estimates in the last two columns. Clocks are ideal, as before.

==================== ======== ======== ========= ========= ========= =========
Figure               Base     Base     Moved     Moved,    Base,     Moved,
                     400 ps   520 ps             placed    routed    routed
==================== ======== ======== ========= ========= ========= =========
W and R WNS          +247.8   +127.8   -255.6    -87.2     -210.8    -591.6
W and R TNS          0.0      0.0      -2,382.1  -1,618.3  -326.5    -25,487.7
Failing endpoints    0        0        70        66        3         251
W data               +275.4   +155.4   -55.0     -74.8     -95.9     -591.6
`m_axi_wvalid`       +274.4   +154.4   -101.9    -87.2     +130.5    -258.1
`m_axi_rready`       +247.8   +127.8   -168.7    -14.3     -210.8    -141.4
Design WNS           -149.4   -149.4   -255.6    -101.5    -1,040.5  -1,641.3
==================== ======== ======== ========= ========= ========= =========

The reset paths that bound `m_axi_wvalid` and `m_axi_rready` in the first
trial now pass with 274 and 248 ps at 400 ps, since the top's constraints
take the reset release through the partition pins as false. The moved run
again needed 2,857 buffers (463.7 um2, 559 old pin buffers removed, no base
cell moved or resized, no flop), 3,416 changes against the 1,500 allowed,
and still missed by 87.2 ps at placement. Global route overflowed in 207
grid cells in the base and 2,132 after the move, most of them below the
spine at x = 400 to 630 um (1,155 and 403 cells, up to twice the capacity),
where the moved W and R wires run down the channels. With global-route
estimates the base itself misses by 1,040.5 ps, mostly on the grant loop of
run record Host Grant Loop and Gate Enables and on detours, so the routed
columns show the congestion's cost rather than the ECO's margin. The base
leaves no margin for the ECO within its buffer limit, and review point O1
stays open.
