=====================================
Partition RTL Comparison
=====================================

1 Miss
======

Sign-off's register-by-register comparison of the partition's final netlist
with its RTL (check `rtl`) failed in runs port-g, port-h and
port-h-eco-signoff with the same figures, while the comparison of the final
with the synthesized netlist (check `equiv`) passed:

.. code-block:: text

   fail registers: 3240 of 13213 registers' next states differ from the RTL: u_link_tx.crc_state[0], ...
   fail macros: 20 of 450 macro inputs differ from the RTL: u_fbuf.u_bank_tx1.u_ram/addr_in[0], ...
   note: 76 registers of the RTL have no partner: u_host_if.ctx_addr[222], ...
   note: 8 registers of the final netlist have no partner: _95881_, _95882_, _95883_, _95884_, u_link_tx.flight_words[0][0] and 3 more

2 Cause
=======

Two small register arrays written in `always_ff` are read as memories by the
synthesis front end, and the memory pass widens each into one word with new
bit names (the synthesis log reports "Widening base width of memory"):

=================================== ================== ================================
RTL register                        RTL declaration    Name in the synthesized netlist
=================================== ================== ================================
`u_link_tx.flight_words[1][1:0]`    `[1:0] x [2]`      `u_link_tx.flight_words[0][3:2]`
`u_host_if.cpl_slot_pipe[2:1]`      `[1:0] x [3]`      `u_host_if.cpl_slot_pipe[0][5:2]`
=================================== ================== ================================

The comparison then pairs no RTL register with those bits and reports every
register that reads them, directly or through other such registers, as
different. `flight_words[1]` feeds the transmit entry words, from which the
difference reaches the CRC state, read pointers and credits, and through
`space_available` the transmit bank's chip enable and row address (the 20
SRAM inputs). `cpl_slot_pipe[2]` feeds the receive DMA. The netlist is
correct: with the two arrays declared packed, or with every memory mapped to
registers before synthesis, the same comparison passed on a netlist
synthesized with the flow's own synthesis steps (13,226 of 13,235 points
proved, the rest on random cycles). That netlist had no scan chains and no
layout. Without the change, the plain synthesized netlist failed in the same
way as the final one, so scan insertion and the repair stage play no part.

The other unpartnered registers are harmless and remain after the fix:
`u_fbuf.read_pending` and `u_fbuf.txr_rvalid` are merged with
`u_link_tx.flight_valid[0]` and `[1]`, which have the same next state; 64
bits of `ctx_addr` and `range_addr[6:5]` are removed because no output
depends on them (a SAT proof on the range stage of `fdp_host_if` with those
bits forced to zero); and `_95881_` to `_95884_` are copies of the read
address registers of two small memories.

3 Fix
=====

Both arrays are declared as packed vectors (`logic [1:0][1:0] flight_words`
and `logic [2:0][1:0] cpl_slot_pipe`), which changes no function: the
testbench's runs give the same results and figures as before (the workload
run's rate is 1.948 GB/s in both), and the four-state reset check passes.
Synthesis of the changed RTL gave 56,465 cells against 56,650.

4 Not Checked
=============

The changed RTL has not yet been taken through layout, so the comparison
has not been run on a final netlist made from it. Runs port-h and top-f and
their sign-off figures are from the RTL before the change.
