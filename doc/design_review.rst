============================
Deauville-FDP Design Review
============================

1 Findings
==========

The plan of Deauville-FDP was reviewed before design work against the
requirements alone. Concrete cases were worked through it step by step: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design. Only faults
shown by a failing case were kept. Findings R1 to R12 come from that review. S1
to S6 come from a second review of the plan after its first fixes. F1 to F5
were found while the specification was written, F6 to F9 by the testbench, the
reference model and its Rumur models, F10 and F11 by the first synthesis
and placement, F12 and F13 by the first full pass, and F14 by the workload's rate after it. Every fix is part of Deauville-FDP Specification and
Deauville-FDP Ports and Registers.

A serious finding breaks the function or a limit of the specification. A minor
one breaks the function only where a reset meets a transfer, or needs no design
change. Each finding is listed below with the run that covers it.

=== ============================== ======= ============================ ==========================
No. Failing case                   Sev.    Fix, or reason for none      Test or run
=== ============================== ======= ============================ ==========================
R1  An 8-beat write was in the     serious W FIFO of 12 beats near x =  `test=workload` (WREADY
    gather chain when WREADY fell          400 um. A write is granted   pauses in mid-burst in
    for 3 cycles, which AXI4               only when its whole burst    every run). Timing of
    allows. Beats in the half              has room, and W has a        `m_axi_w*` from the east
    registers were overwritten,            registered-ready skid.       quarter in the
    and the ECO could not add a                                         `fdp_top_eco` sign-off
    buffer because it allows no                                         (flow, not run yet).
    new flops.
R2  The half registers of the      serious `host_wd_start` to the inner `test=writes` (p1 then p2
    gather chain gave `u_port0`,           partitions is delayed, so    and p7 then p4 back to
    `u_port1`, `u_port6` and               every partition's beats      back, with a data check).
    `u_port7` one cycle more than          reach the W FIFO the same
    `u_port2` to `u_port5`. Writes         number of cycles after its
    of p1 then p2 granted back to          grant.
    back ORed two beats together.
R3  Three return credits did not   serious Staging of 6 beats per       `test=workload` with the
    cover a credit loop of 7 to            partition, a credit back as  memory returning bursts
    9 cycles. A 4-beat read                soon as a beat leaves the    back to back. `FIGURE
    stalled `m_axi_rready` for             staging, reads of at most    min_port_gbps` at least
    every port, and R carried 0.44         4 beats.                     3.2.
    to 0.63 beats a cycle against
    0.9 needed.
R4  128 tags held for 505 ns cover serious 256 read IDs with an 8-bit   `test=workload` (rate
    0.25 reads a ns, while line            ARID and 32 local tags per   figure, and peak IDs in
    rate at 512 B and depth 4              port.                        use from TAGS_PEAK).
    needs about 0.31 (158 tags).
    Every port fell to about
    2.6 GB/s.
R5  With one request port per      serious Separate read and write      Assertion in every bench
    partition, a transmit LINK             request ports with credit    run that a descriptor
    that returned behind a pending         queues in the top. One read  return leads to the next
    9-beat write waited about              credit is kept for           fetch request within
    67 cycles for that write's             descriptor fetches, and      4 cycles at the partition
    grant, against a descriptor            fetches go ahead of payload  pins, under full traffic
    loop of 4 cycles.                      reads.                       in `test=workload` and
                                                                        `test=link`.
R6  With one epoch bit, LINKs A0   serious Outstanding bit per slot,    Rumur prefetch model with
    and B0 returned while A1 was           cleared only by its return,  two LINKs back to back and
    still out. A1 then returned            and no reissue of a slot     reordered returns, run by
    under the current epoch and            while a squashed fetch is    `make model` (not run
    was taken as C1, so the DMA            out. The delayed LINK of S4  yet). Its counterexample
    used a stale buffer.                   has since removed squashing. becomes a case in
                                                                        `test=link`.
R7  A core reset alone in          serious `core_rst_n` is asserted     `test=reset_core` (memory
    mid-traffic cleared the tag            only together with the AXI   and MAC models reset with
    table and W state while the            subordinate's reset and the  the core, then traffic and
    AXI side still held reads, W           MACs' link resets. Software  a register access in the
    beats and B responses, and it          waits for the idle flag      first cycle after the
    reloaded BB_credit while               before a planned reset.      reset).
    R_RDYs were owed.
R8  A core reset one cycle after   minor   The core side of the         `test=reset_sweep` (core
    the core side raised its               handshake is reset by        reset in each cycle of a
    acknowledge let `reg_clk` see          `reg_rst_n` synchronized     register access crossing).
    `csr_ack` with `csr_rdata`             into `core_clk`, and an
    cleared to 0.                          access waits out a core
                                           reset.
R9  A synchronous reset cleared    minor   Ready and valid outputs are  Assertion in every bench
    `link_rx_ready` two edges              forced low by the            run that no handshake
    after the pin fell, so the MAC         asynchronously asserted      completes while a reset is
    handed two words to logic in           reset, and the reset is ORed asserted, with
    reset. Groups gated by valid           into every clock-gate        `test=reset_core` and
    and ready were never clocked           enable.                      `test=reset_reg` (each
    in reset.                                                           reset alone and both
                                                                        together). Four-state
                                                                        simulation after reset
                                                                        (`make fourstate`).
R10 About 740 pins on a 72 um      serious Requests, return and write   First global route of
    north edge at a two-track M5           done on the north edge on    `fdp_port` with no
    pitch needed 740 of about 698          M5. Write data,              pin-access overflow, and
    free slots, and the north              configuration, scan and      the CI pin-side check
    band's flops alone filled its          static pins on the upper     (flow, not run yet).
    53%.                                   east and west edges on M4.
                                           Staging and queues at the
                                           channel's north end, bands
                                           of 16 and 32 um.
R11 The descriptor budget counted  serious Line rate across a LINK is   `test=workload` with
    one round trip, but a LINK             derived in Deauville-FDP     LINKs, at depth 4 with
    cost a second one (about               Sizing and Throughput,       512 B blocks and at depth
    1,060 ns before the new                counting the transmit banks  2 with 1 KB blocks.
    chain's first payload read),           and the blocks queued ahead
    which 1.7 KB of prefetch did           of the LINK. The delayed
    not cover.                             LINK (S4, S5) removes the
                                           second round trip.
R12 The skew budget spent all      serious A register on each           Flat timing script,
    100 ps on nominal spread,              partition's clock branch for nominal and derated skew
    while 5% derates on about              every path between the       at every corner (flow, not
    500 ps of unshared clock path          levels. Nominal skew budget  run yet).
    add about 50 ps.                       of 60 ps, leaving 40 ps for
                                           the derates.
S1  AXI read and write errors      serious `host_rsp_err` and           `test=host_errors`.
    could not reach the partition,         `host_wdone_err` at the
    so data of a failed read was           partition, with the outcomes
    used as good.                          of Deauville-FDP Ports and
                                           Registers, section 5.5.
S2  Interleaved read bursts of one serious No state of one read is      The memory model
    port corrupted transmit                used for another: tail bytes interleaves beats in every
    payload, because the rotator           are kept per read tag (F9),  run, `test=workload`,
    kept the previous beat.                and words shared between     `test=link` and
                                           reads go through the merge.  `test=tx_checks`.
S3  A transmit frame could start   serious A frame starts only when all MAC model check in every
    before all its payload had             its words are in the         run, and `test=tx_checks`.
    arrived and then leave a gap           transmit banks, and
    on the link.                           `tx_valid` stays high inside
                                           a frame.
S4  Prefetch past a LINK read host serious Delayed LINK. A LINK takes   `test=link`, in which the
    memory that had never been             effect eight positions       memory model fails on
    posted.                                later, so nothing is fetched unmapped pages.
                                           speculatively.
S5  A chain with a LINK every 8    serious The delayed LINK of S4, a    `test=workload`, which has
    blocks could not hold line             change of the descriptor     a LINK every 8 blocks.
    rate at depth 4 (4 KB in               format.
    1,515 ns, 2.7 GB/s).
S6  The port budgets had no stated serious Every port delay is counted  Sign-off timing of
    clock reference, although the          from the mean clock arrival  `fdp_top` and
    clock tree is 530 ps deep.             at the port registers at     `fdp_top_eco` (flow, not
                                           each corner, and the         run yet).
                                           constraints use that
                                           reference. The neighbours'
                                           clock must match it within
                                           20 ps, which the constraints
                                           add to the port budgets.
F1  An unaligned host write reads  serious The top leaves one idle      `test=writes`.
    one more group of receive              cycle between them
    words than it has beats, so            (Deauville-FDP Ports and
    two writes of one partition            Registers, section 7.2).
    back to back collided on the
    receive banks.
F2  A register access sent to a    minor   The access is performed      `test=reset_sweep`.
    partition just before a core           again after the reset ends
    reset was never acknowledged.          (Deauville-FDP Ports and
                                           Registers, section 3).
F3  The SRAM Liberty view is       minor   No design change. Every      None. Run records mark
    typical only, so timing of             timing figure with an SRAM   such figures as estimates.
    every SRAM path rests on one           path is an estimate, and the
    view at all corners.                   macros carry a 10% derate.
F4  With 32 tags per port and 256  minor   ARID = {port, local tag}.    `test=workload` (peak IDs
    IDs, the top's tag allocation          The top allocates no tag,    in use). No planned run
    did nothing that the                   and the table keeps an       sends an R or B with an
    partition's local tags did not         outstanding bit per ID.      unknown ID.
    already do.
F5  A beat at byte offset 3 fills  serious The credit goes back only    No planned run aims at it.
    words 0 and 4 in part, and             when the beat has left its   `test=workload` exercises
    both lie in tx0, so its two            staging (Deauville-FDP Ports it only if its pieces
    merges run one after the other         and Registers, section 7.2), start at such offsets.
    and hold tx0 for at least              and the frame buffer takes a
    6 cycles. A credit returned            new beat only after the last
    when the beat starts to drain          word of the previous one has
    lets a new beat arrive within          been issued.
    the 7 to 9 cycle credit loop,
    before its staging entry is
    free.
F6  The receive side held one      serious Each frame slot keeps its    `test=rx_errors` (three
    frame report. With no receive          own record and the reports   2,140-byte frames with no
    block posted, the end of the           leave in arrival order.      block posted).
    second full-size frame waited
    for the first report to be
    taken, and `link_rx_ready`
    fell inside the third frame,
    so BB_credit 3 was not
    honoured.
F7  The receive side took words of serious Frames are counted as they   `test=rx_errors` (a fourth
    a frame that a peer sent               are accepted at the pins,    frame sent without
    without credit into its word           so `link_rx_ready` is low    credit).
    FIFO before `link_rx_ready`            at a SOF when all three
    fell.                                  slots are taken.
F8  Completions issued in frame    serious Each completion waits for    Rumur host ordering model
    order could reach memory out           the write response of the    and its counterexample
    of order, because B responses          one before.                  `host_order_no_wait_prev_compl`.
    of different IDs may return
    in any order.
F9  A transmit beat took 7.6 to    serious The tail bytes of each read  `test=workload`: the
    9.2 cycles in the frame                tag are kept and sent at the lowest rate rose from
    buffer, because an unaligned           head of its next beat, so    1.58 to 2.45 GB/s, still
    beat merged both end words in          only words shared between    short of 3.2 (open, see
    one bank and a word shared by          reads are merged. 6,200      section 2).
    two beats of a read was merged         cells a partition.
    twice. The staging could not
    drain one port's burst, and R
    stalled for every port.
F10 The first synthesis gave       serious `DESC_DEPTH` is 2, the depth Placement of both levels
    49,268 cells a partition at            nearest 22,000 cells, and    with the new outline (run
    `DESC_DEPTH` 4, twice the              the outline was sized for    records).
    plan's estimate, and global            53% utilization from the
    placement overflowed the               real cell area.
    planned 74 x 177 um partition.
F11 The synchronized core reset    serious Each partition takes its     Placement timing of the top
    ran from one synchronizer at           reset from a register of its (run records).
    the centre to all eight                own on its branch, asserted
    partitions in one cycle and            by the pin and released one
    missed setup by up to 216 ps.          cycle after the central
                                           synchronizer.
F12 The one-cycle grant loop ran   serious The queue payloads stay in   All bench runs; run record
    from each queue beside its             their half, a payload        Host Grant Loop and Gate
    partition, up to 400 um from           register at the quarter      Enables. Placement and
    the centre, to the AR and AW           point takes the granted      routing not run yet.
    registers and back: -200 ps at         head, and AR and AW issue
    the top's clock tree, and              one cycle later. The grant
    drawing the loop to the centre         stays one cycle from
    overflowed global route.               registered requests.
F13 The workload's transmit ports  serious Space is returned row by     `test=workload`; run
    waited for buffer space, since         row, `DESC_DEPTH` is 4,      record Workload Rate at
    a frame's space came back only         the W FIFO holds 15 beats,   DESC_DEPTH 2, sections 5
    after its last row was read,           the return 7 credits, and a  and 6.
    and for descriptors at                 port at most 24 payload
    `DESC_DEPTH` 2.                        reads.
F14 The workload's lowest port     minor   The rate is read over a 20   `test=workload`,
    read 2.98 to 3.21 GB/s over            us window: 3.26 to 3.34      `FIGURE min_port_gbps`
    a 3 us window at seeds 1 to            GB/s at seeds 1 to 8, and    3.262 at the default
    8 (open point O2 before). A            the port rates average 3.50. seed; run record Workload
    frame is sent only once                No design change.            Rate at DESC_DEPTH 2,
    complete, so one frame is                                           section 7.
    0.34 to 0.71 GB/s of such a
    window.
=== ============================== ======= ============================ ==========================

The bench runs are named ``test=NAME``. The runs of the flow and the flat timing
named in the table as not run yet have no record so far.

2 Open Points
=============

The points below have no settled fix yet.

=== ============================== ======= ============================ ==========================
No. Failing case                   Sev.    Fix, or reason for none      Test or run
=== ============================== ======= ============================ ==========================
O1  The ECO path from the W output serious Open. On a copy of the       Run record W and R Channel
    register near x = 400 um to a          placed top (ECO trial) W and Move Trial; timing of
    W pin at x = 670 um is 270 um          R data close with buffers,   `m_axi_w*` and `m_axi_r*`
    long. At the 250 ps per 170 um         but about 2,900 buffers are  in the `fdp_top_eco`
    that the partition constraints         needed against 1,500, and    sign-off (not run yet).
    assume, the wire takes about           global route overflows at x
    400 ps of the 430 ps left              = 400 to 630 um. The
    inside a 520 ps budget. At the         reset-forced outputs that
    planning estimate of 150 ps it         missed there are false for
    takes about 240 ps.                    setup since.
=== ============================== ======= ============================ ==========================
