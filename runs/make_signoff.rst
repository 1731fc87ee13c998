================================
Sign-off from a Clean Checkout
================================

1 Run
=====

`make signoff SIGNOFF_JOBS=4 FLOW_THREADS=4` was started on a fresh clone
of commit 3edd7c4 (the first pass's flow, partition columns both MY) with
an empty build folder, at low priority beside other flow runs on the same
machine. The partition was built and signed off from nothing. The top's
step was then stopped by a kill aimed at another job (a process pattern
that also matched this clone's placement of the top), so the top was never
signed off in this run, and the run was stopped after that.

The times are given below.

================================== ============ ==================================
Step                               Time         Result
================================== ============ ==================================
fdp_port synthesis to final, GDS   1 h 13 min   two router iterations, as
                                                configured at 3edd7c4
fdp_port views, three corners      4 min
signoff run of fdp_port            24 min       SIGNOFF OPEN: 13 checks pass,
                                                every miss on the pending list
fdp_top synthesis to placement     8 min        stopped in global placement
                                                (Terminated), not caused by the
                                                flow
signoff run of fdp_top             not run
own checks                         not run
================================== ============ ==================================

2 What It Shows
===============

The partition's part of `make signoff` works from a clean checkout with no
state from earlier runs: synthesis, floorplan, placement, clock tree,
routing, GDS, the three timing views and the whole sign-off run, in 1 h 42
min. The top's part and the own checks were not run to the end from a clean
checkout, so the target as a whole is still unproven. The next clean run
must be of the second pass's flow (partition banks on tracks, repair on the
routed partition, the top's new spine and clock gates), which takes longer
in detailed routing.

3 Clean Run of Commit 1dd0195
=============================

`make signoff` was started again on a fresh clone of commit 1dd0195 with
an empty build folder and the default settings (partition at four threads,
top at eight, SIGNOFF_JOBS 8), beside the fourth pass's runs on the same
machine (run clean-1dd0195). The partition went from synthesis to its
final database in 1 h 39 min. Its first repair round on the routed
database was then killed by the kernel's out-of-memory killer (Error 137
at 00:39, 22 GB), while a detailed route of the top (19 GB) and two trial
global routes shared the machine's 47 GB, so the step `signoff-fdp_port`
ended with exit 2 and the partition's sign-off did not run. The step
`signoff-fdp_top` then rebuilt the same round from the kept stages, and the
run went on from there.

The partition's repair rounds need about 22 GB and the top's detailed route
about 20 GB, so the two cannot share this machine with anything else. The
default partition thread count (four) also differs from that of the signed-off
run port-i (eight), so this run rebuilds a partition of its own rather than
port-i's. The state of the run when this pass ended is given in the run
table.

4 Clean Run of Commit 2e516e6
=============================

`make signoff` was started on a fresh clone of commit 2e516e6 (partition
at eight threads, as run port-i; top's final database is its routed base)
with an empty build folder and an empty HOME, at 11:32 (run
clean-2e516e6). Two CI runs and scratch analyses of the top shared the
machine for part of the time. Each step's time is from the step log that
make signoff writes (build/signoff/logs/summary.txt) and the ORFS logs:

================================== ============ ==================================
Step                               Time         Result
================================== ============ ==================================
fdp_port synthesis                 2.5 min
fdp_port floorplan                 1.5 min
fdp_port placement                 11 min
fdp_port clock tree                7 min        -1.04 / +3.19 ps, 8,946 hold
                                                buffers (as port-i)
fdp_port global route              16 min       672 hold buffers (as port-i)
fdp_port detailed route            53 min       0 violations, peak 22.8 GB
fdp_port fill, final report, GDS   4 min
fdp_port repair round 1            46 min       92 cells, 4,092 nets routed again
                                                (extraction 7 min)
fdp_port repair round 2            45 min       19 cells, 839 nets, 1,117
                                                flavour swaps
fdp_port repair round 3            10 min       +5.24 / -0.58 ps to +5.24 /
                                                +3.25 ps with 4 swaps
fdp_port views, three corners      2 min        mean register latency 257.9 ps
step fdp_port-abstract             200 min      exit 0
signoff run of fdp_port, 6 jobs    not ended    ir passed after 22 min; no
                                                verdict before the session's end
fdp_top synthesis to clock tree    22 min
fdp_top trunk route                6 min
fdp_top global route               not ended    started at 15:20
================================== ============ ==================================

The partition from a clean checkout repeats run port-i figure for figure at
every stage that was compared (the tree, the hold buffers of global route,
the three repair rounds and the latency), so the eight-thread flow is
reproducible. The run ended at about 15:35, when the machine was shut down
with its build folder; nothing after the top's global route was measured.
From the top's steps measured in earlier runs on the same flow (global
route 1 h 49 min in run top-s8c, detailed route 1 h 48 min in run top-s8a,
its whole sign-off run 1 h 49 min in run top-s8a-whole, flat timing 1 h 40
min at one session a time in run flat-s8a), the whole target takes about
eleven hours on this machine, the partition's sign-off running beside the
top's build. That is longer than one working session, so the run is only
complete where its build folder survives from one session to the next.

5 Clean Run of Commit 6f15c75
=============================

`make signoff` was started again on a fresh clone of commit 6f15c75 with an
empty build folder and an empty HOME at 15:37 (run clean-6f15c75), with
trial top runs beside it from 15:52 on (runs top-t0 to top-t1b, four and
three threads):

================================== ============ ==================================
Step                               Time         Result
================================== ============ ==================================
fdp_port synthesis to final, GDS   59 min       detailed route 35 min, 0
                                                violations, peak 23.0 GB
fdp_port repair round 1            33 min       92 cells, 4,092 nets routed again
fdp_port repair round 2            32 min       19 cells, 839 nets, 1,117
                                                flavour swaps
fdp_port repair round 3            8 min        +5.24 / -0.58 ps to +5.24 /
                                                +3.25 ps
fdp_port views, three corners      4 min        mean register latency 257.9 ps
step fdp_port-abstract             136 min      exit 0
step signoff-run-fdp_port          19 min       SIGNOFF PASS, 27 passed: setup
                                                +5.244 ps, hold +3.255 ps, power
                                                45.1 mW, figures as run port-i
fdp_top synthesis to clock tree    17 min       tree -74.58 / +0.38 ps
fdp_top trunk route                4 min
fdp_top global route               73 min       overflow 87, -1,111.99 /
                                                -98.16 ps, as run top-s8c
================================== ============ ==================================

The partition repeated run port-i once more, and the top's global route
repeated run top-s8c figure for figure. The partition's detailed route
took 35 minutes here against 53 in section 4, where two CI runs shared
the machine; the machine itself may differ too, since it was replaced
between the two sessions. The run was
stopped by hand after the top's global route (19:29), since that top is
of the flow before commit 7acb70d, whose global route the trial runs had
shown to be 600 ps worse (Top Global Route Detours and Repair Margins), and
its detailed route would have shared the machine's memory with the
detailed route of that trial; the partition's build and sign-off report of
this run were copied into the project's build folder, where the top of the
new flow was built on them (run top-s10). The top's detailed route, its
sign-off run and the own checks were therefore not timed from a clean
checkout.

6 Clean Run of Commit 7e84388
=============================

`make signoff` was started on a fresh clone of commit 7e84388 (the flow
and RTL of run top-s13) in /var/cache/fdp-clean, with an empty build
folder and an empty HOME, at 14:55 (run clean-7e84388). Beside it ran flat
timing and the own checks of top-s13 (two jobs, until 15:43), trial
top-s14-spread (four threads, until 16:39) and the fix stage's attempts
(eight threads, from 15:03 to 19:33, paused from 15:35 to 16:05 to leave
memory to this run's partition route). Step times from the target's
summary (build/signoff/logs/summary.txt) and the flow's log times:

================================== ============ ==================================
Step                               Time         Result
================================== ============ ==================================
step fdp_port-abstract             163 min      exit 0: synthesis to GDS, three
                                                repair rounds, views of three
                                                corners (136 min in run
                                                clean-6f15c75 on a quieter
                                                machine)
step signoff-run-fdp_port          28 min       SIGNOFF PASS, 27 passed: setup
                                                +5.244 ps, hold +3.255 ps, power
                                                45.096 mW, as run port-i
fdp_top synthesis to placement     12 min       17:38 to 17:50
fdp_top clock tree                 8 min        tree -26.74 ps, as run top-s13
fdp_top trunk route                15 min
fdp_top global route               48 min       -274.53 / -11.08 ps, overflow 0,
                                                as run top-s13
fdp_top detailed route             started      from 19:01; 2 h 35 min in run
                                   19:01        top-s13
================================== ============ ==================================

The partition and the top up to global route repeat runs port-i and
top-s13 figure for figure. The top's detailed route, its final stage with
the swaps, its sign-off run and the own checks, flat timing and the top's
IR check were still to come when this record was written; from run
top-s13 they take about 2 h 35 min, 30 min, 66 min, 10 min, 48 min and
1 min, so the whole target ends about 11 h after its start, after the end
of this working session. Its build folder stays in /var/cache/fdp-clean,
where `make signoff` can take it up again: the flow's stages that have
written their results are not run again, a stage that was stopped starts
again from its beginning, and the partition's sign-off run, which has no
result to keep, runs again.

7 Clean Run of Commit 41d828b on a New Machine
==============================================

The machine was replaced between working sessions, and the build folders
went with it. `make signoff` was started on a fresh clone of commit
41d828b in /var/cache/fdp-clean, with an empty build folder and an empty
HOME, at 20:19 (run clean-41d828b). Beside it ran two top placement trials'
syntheses, the top's bench checks twice (eight jobs, about 17 minutes
each) and, from 01:12, two top trials at eight threads each (Top on the
Present RTL, section 11).

================================== ============ ==================================
Step                               Time         Result
================================== ============ ==================================
step fdp_port-abstract             293 min      exit 0 (163 min in run
                                                clean-7e84388): detailed route
                                                72 min, base final 22:24, first
                                                repair round 23:27, views 01:12
fdp_top synthesis to placement     26 min       01:12 to 01:38
fdp_top clock tree                 running      from 01:38
================================== ============ ==================================

The partition took 130 minutes more than in run clean-7e84388, with up
to 16 threads asked of 15 cores beside it for most of its run. From 01:45
to 01:48 a scratch job that wrote views of the first repair round's
database was pointed at the trials' build folder, whose partition folder
is a link to this run's; it rewrote this run's LEF (with the same content), its slow view and
its two latency files. The three that differed were copied back at 01:48
from the run's own scratch copies (views/new), and all seven files then
compared equal to those copies. The top's clock tree stage of
this run and of the trials had started at 01:36 and 01:38 and had read its
views before 01:45; whether its hook read the latency files before 01:45
was not checked. The run was still in the top's clock tree when this
record was written, and its figures are not those of a whole run: like
run clean-7e84388, the whole target takes longer than one working session
on this machine.
