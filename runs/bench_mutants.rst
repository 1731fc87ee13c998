================================
Coverage and Surviving Mutants
================================

1 First Runs
============

With the workload read over 20 us (run record Workload Rate at DESC_DEPTH 2,
section 7), every bench run passes, so coverage and mutants could be judged
for the first time. Both levels were run on the RTL of commit 8fc8f0b with
`signoff run --only bench,coverage,mutants -j 4` (runs func-top and
func-port). Coverage passed at both levels. Mutants passed their bars at both
levels, with the survivors below. The partition's draw is over its own
modules, and the top's over every module, the partitions' included.

.. code-block:: text

   fdp_top   PASS  coverage   (the FAIL printed was the stale pending row)
   fdp_top   mutants 1136 s: survivors 1, 9, 15 (all), 93, 100, 111 (control)
   fdp_port  mutants  465 s: survivors 19 (all), 109 (control)

2 Better Tests
==============

Each survivor was read against Deauville-FDP Ports and Registers. Where a
port or register can show the fault, the bench got a check from the
specification. Each new check was shown to fail on a copy of the RTL with
only that mutant, and every run still passes on the real RTL. The verdicts
are listed below.

======== ======================================= ==========================================
Mutant   Fault                                   Verdict
======== ======================================= ==========================================
top 9    A frame with a CRC error and a D_ID     Caught in `test=rx_errors`: every port now
         mismatch also counts as a D_ID miss     runs the drop cases with the D_ID checked
                                                 and with any D_ID accepted, and checks
                                                 its counters (RX_DID_MISS reads 2 for 1)
top 100  CTRL bit 2 (accept any D_ID) can never  Caught in `test=rx_errors` (CTRL reads 0x1
         be set on port 3                        for 0x5)
top 111  `rx_err` no longer drops a frame on     Caught in `test=rx_errors`: port 4 had
         port 4                                  never seen a MAC error
top 15   With `test_mode` high, the top's core   Caught in `test=reset_core`: a core reset
         registers are never reset               in test mode must force the AXI valid and
                                                 ready outputs low and clear the top's
                                                 status, tag peak and a port register
port 19  Read tag 12 of `u_port0` stays busy,    Caught in `test=tx_checks`: every port
         so a busy tag is reused at 31 reads     fills all 32 read tags while the memory
                                                 holds its read data, TAGS_IN_USE must
                                                 match the reads outstanding, and the
                                                 memory model fails a port with more than
                                                 24 payload reads
top 1    `write_left` of port 3's receive DMA    Stays. During reset the counter still
         loses its reset                         counts down to 0 within 34 cycles (4,095
                                                 at worst), inside the 40-cycle minimum
                                                 core reset, and it is loaded before it is
                                                 read. Only a reset shorter than the
                                                 specification allows could show it.
top 93   Write context 19 of port 3 loses the    Stays. The context's complete bit is read
         reset term of its clock-gate enable     only at a write start or a write response
                                                 of tag 19, and the grant of that write
                                                 loads it first.
port 109 The beat counter of read tag 25 never   Stays. Tags are given lowest free first
         counts                                  and a payload read needs more than 8 free
                                                 tags, so tags 24 to 31 carry only
                                                 descriptor reads of a single beat, whose
                                                 beat index is 0 either way.
======== ======================================= ==========================================

Two sentences were added to Deauville-FDP Ports and Registers for these
checks: what a reset does with `test_mode` high (section 2.1), and that all
32 read tags of a partition can be in use at once (section 7.2).

3 Result
========

The top's configuration was run again on the new bench (run func-top-2,
`signoff run signoff/fdp_top.toml --only bench,coverage,mutants -j 4`).

.. code-block:: text

   PASS  bench        13 of 13 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 918 s
           note: survivor 1 (all): rtl/fdp_rx_dma.sv:117 ... u_port3.u_rx_dma.write_left
           note: survivor 93 (control): rtl/fdp_host_if.sv:820 ... g_write_ctx[19].u_cg_wctx.enable

The all draw now catches 29 of 30 (27 before) and the control draw 19 of 20
(17 before). Branch coverage rose from 688 to 689 of 691, since the test-mode
branch of `fdp_rst_sync` is now reached. The line and two branches left are
in `fdp_csr_if`, as before. The nine runs took 35.7 s together on a loaded
machine, against the bench's allowance of 40 s, and about 31 s alone.

The points below were not checked:

- The partition's configuration was not run again on the new bench. Its
  survivors 19 and 109 were judged on that run's mutated netlist instead.
- Gate-level simulation of the new checks (the test-mode reset and the full
  read tags) has not run.
