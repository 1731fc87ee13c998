=====================================
Transmit Credit at the Frame Start
=====================================

1 Cause
=======

Ports and Registers, section 6.2, starts a frame only with the transmit
credit counter above zero, and the counter falls at each SOF sent. The
testbench's `tx_credit` run sets BB_CREDIT to 2 on each port, posts a frame
of about 2,040 bytes and one of under 300, and stalls `link_tx_ready` two
words before the first frame's EOF for about 600 cycles. In the stall it
reads BB_CREDIT, writes it to 0 and reads it back; after the stall it gives
one R_RDY. A peer-credit model in the testbench (BB_CREDIT writes at their
acknowledge, `rrdy_in` pulses and SOFs on `link_tx`, with the 4-cycle window
of section 4.2) fails a SOF beyond the credit granted and a read outside the
peer's count.

On the RTL of commit 868a996 the run fails at its first read:

::

  BENCH FAIL t=5304.500 ns port 0 BB_CREDIT reads 0, but the peer's count is 1
  (BB_CREDIT writes and R_RDYs less the SOFs on link_tx)

and then sends the second frame 2 cycles after the first frame's EOF with
the counter at 0. `fdp_link_tx` tested and counted the credit when the SOF
word left its word FIFO for the CRC stage, while the CRC stage, the skid and
the egress register still held the first frame's last words. In the stall
the second frame's SOF waited there, already counted, so the write of 0
dropped its decrement and the read showed it one frame early.

2 Fix
=====

The SOF word now waits in the CRC stage until the egress register is empty
and the counter is above zero, and the frame is counted as the word enters
the register, so the decrement and the SOF on `link_tx` fall in the same
cycle (commit 2374c89). The next frame is still taken when the SOF leaves
the word FIFO, and the frame start costs one idle cycle on the link between
frames only when the link takes a word in every cycle. No other unit
decides a frame start: the top forwards frames it does not count.

3 Figures
=========

Runs rate-old (the RTL of 868a996 for `fdp_link_tx`) and rate-s16 (commit
f9e48a1), `signoff run signoff/fdp_top.toml --only design,bench` on a scratch
worktree whose bench lists the workload at seeds 1 to 3, with whole reads
in random order, and `tx_credit`:

================================= ====================== =====================
`tx_credit`, all eight ports      868a996                f9e48a1
================================= ====================== =====================
BB_CREDIT read in the stall       0 (peer's count 1)     1
Second frame's SOF                2 cycles after the     4 cycles after the
                                  first EOF, counter 0   R_RDY pulse
Verdict                           BENCH FAIL             BENCH PASS
================================= ====================== =====================

The workload at 1 KB descriptors gave 3.262 GB/s on its lowest port before
and after the change (runs fdp_port.bench1 and func-top-2). The partition
was laid out again on this RTL (run port-j, run record Partition Third Pass
on the Rate RTL, section 6).
