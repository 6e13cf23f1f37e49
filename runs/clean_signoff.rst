Clean-checkout make signoff of commit 41760fb
=============================================

``make signoff`` ran once in a fresh clone of commit 41760fb, with an empty HOME and an empty
``build/``, on 8 threads (``FLOW_THREADS`` and ``SIGNOFF_CORES`` at their defaults), while other
runs used the remaining cores. Its purpose was to show that the committed files rebuild the
signed-off partition, and to see the top fail where it is expected to. It is not a release run.

=============================================  ===========  ===========
stage                                          started      took
=============================================  ===========  ===========
platform, partition synthesis to tree          00:42        8 min
partition global and detailed route, final      00:50        about 40 min
routed ECO, passes 1, 2 and 3                   01:30        58 min
partition views, one corner a session           02:27        1 min
top synthesis to tree                           02:29        7 min
top global route                                02:36        over 85 min, not ended
=============================================  ===========  ===========

The partition came out as in run h. Its final netlist and its slow Liberty view are identical
to the ones that the sign-off of commit ecb945c judged (``cmp``), and the third ECO pass reported
the same slack (+5.1 ps setup and +11.3 ps hold on the flow's own extraction).

The top's global route did not end. Without ``-allow_congestion`` the router ran its 30 extra
iterations (about 70 minutes), then dropped the non-default rules of the clock nets that crossed
the overflow and began a second round of extra iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_regs.g_link\[3\].link_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_trunk_net_2

The run was stopped there at 04:00, because the session's time for landing was near. The top was
a step ahead of the partition's sign-off in that commit's ``make signoff``, so the partition's
sign-off and the project's checks did not run in this clone. The target now runs the partition's
sign-off first. Not run here: the sign-off of either level, the scan, SLVT, flat-timing,
clock-tree, withdrawn-macro, floorplan and latency steps. The partition's sign-off and checks on
the identical results are those of commit ecb945c (``runs/partition_closure.rst``).

Partition ECO passes with the changed ECO script
------------------------------------------------

``flow/eco.tcl`` has changed since commit ecb945c, with rules that only the top's settings turn
on. The partition's three ECO passes ran again (``make eco-upe_carrier`` of commit 7a6896a, 8
threads, in a scratch build from the same routed partition). The first pass swapped a few cells
to other Vt than before (``_30027_`` to RVT instead of SLVT, among others), and the second and third
gave a final netlist, DEF and SPEF identical to the signed-off ones (``cmp``; the SPEF differs only
in its date line), so the signed-off partition is the committed flow's result.

Clean-checkout make signoff of commit d45e074 (run rel1)
--------------------------------------------------------

``make signoff`` ran in a fresh clone of commit d45e074 with an empty HOME, at the pinned thread
counts, beside the top's ECO passes q6i and q6j and their sign-off runs (the flow niced by 10):

=============================================  ===========  ===========
stage                                          started      took
=============================================  ===========  ===========
platform, partition synthesis to global route  10:56        15 min
partition detailed route, final                 11:11        55 min
routed ECO, passes 1, 2 and 3                   12:06        82 min
partition views, one corner a session           13:28        7 min
partition sign-off                              13:38        17 min
top synthesis, floorplan, placement             13:55        7 min
top tree                                        14:02        7 min
top global route                                14:09        18 min
top detailed route                              14:27        stopped at 14:45
=============================================  ===========  ===========

The partition's sign-off says SIGNOFF PASS (29 passed). Its final netlist and DEF are identical to
the signed-off ones of run h (``md5sum``). The top's global route wrote a route guide identical
to run q6's, and its scan chains report is identical too, so the committed flow reproduces run q6
through global route on a clean checkout. The run was stopped in the top's detailed route: with
it, pass q6j's ECO and pass q6i's sign-off, the machine ran out of memory, and the kernel ended
pass q6j's first attempt. Not run in this clone: the top's route, ECO and sign-off, and every
own check. The stages that remain take about four hours beyond the ones above (detailed route
83 minutes and ECO pass about 170 minutes on run q6, the top's sign-off about 60 minutes), so
``make signoff`` of both levels takes longer than one working session and is resumed from its
saved stages.

Clean-checkout partition of commit ac5c68d (run rel2)
-----------------------------------------------------

Run ``rel2`` is the start of the release run. It ran ``make publish-upe_carrier
signoff-upe_carrier`` in a fresh clone of commit ac5c68d with an empty HOME, at the pinned thread
counts and niced by 5, beside the top's detailed route of run q7 and its first ECO pass. The
top's half is the next step of the same clone, with ``make signoff``, which finds the partition's
results up to date and runs its sign-off again.

=============================================  ===========  ===========
stage                                          started      took
=============================================  ===========  ===========
platform, partition synthesis to global route  16:14        10 min
partition detailed route, final                 16:23        38 min
routed ECO, passes 1, 2 and 3                   17:01        54 min
partition views, one corner a session           17:55        7 min
partition sign-off                              18:02        10 min
=============================================  ===========  ===========

The partition's sign-off says SIGNOFF PASS (29 passed; lock not applicable, since the clone has no
lock copy beside it). The final netlist, database, SDC and DEF are identical to run h's
(``cmp``, the SPEF differs only in its date line), and the four views are identical to the ones
that run q7 read, each data input with its 40 ps limit (122 pins a view). Figures from the run's
``build/signoff/upe_carrier/report.json``:

==========================  ===================
figure                      run rel2
==========================  ===================
setup slack, SS             +1.7 ps
hold slack, SS / TT / FF    +20.5 / +16.1 / +12.2 ps
static drop                 0.61% (4.27 mV)
power, workload             30.9 mW
clock slew, worst           49.9 ps
mutants                     28 of 30, 19 of 20
bench figures               2000 REs a kcycle, latency 8 to 9 cycles
==========================  ===================

Clean-checkout partition of commit 79a51a1 (run rel3)
-----------------------------------------------------

The machine's build cache was empty at the start of the session that made run ``rel3``, so both
levels are built again from a fresh clone with an empty HOME and the locked limits beside it.
``make publish-upe_carrier signoff-upe_carrier`` ran at commit 79a51a1 on its pinned 8 threads,
beside the test helpers' bench runs. The clone was then moved forward to f5a79ba, the mended top
RTL, for the top's half (``make publish-shrimp_upe``, then ``make signoff``), which finds the
partition's stages up to date.

=============================================  ===========  ===========
stage                                          started      took
=============================================  ===========  ===========
platform, partition synthesis to global route  14:53        8 min
partition detailed route, final                 15:01        38 min
routed ECO, passes 1, 2 and 3                   15:39        63 min
partition views, one corner a session           16:42        7 min
partition sign-off                              16:49        18 min
=============================================  ===========  ===========

The partition's sign-off says SIGNOFF PASS with 30 groups passed, the lock among them. Its
figures (``build/signoff/upe_carrier/report.json``) equal run rel2's in every line of the table
above: setup +1.7 ps at SS, hold +20.5, +16.1 and +12.2 ps at SS, TT and FF, drop 0.61%, power
30.9 mW, clock slew 49.9 ps, mutants 28 of 30 and 19 of 20, coverage 100% of lines and 97.8% of
branches. The run took 134 minutes against rel2's 118, the sign-off alone 18 minutes against 10,
with the bench runs of the top beside it.

Run rel4: the partition again on an empty build cache
------------------------------------------------------

The build cache was empty again at the start of the session that made run ``rel4``.
``make publish-upe_carrier`` ran in the project's checkout at commit 8a04b12 (the partition's
sources and flow are those of 79a51a1) on its pinned 8 threads, beside a diagnostic top run and
the top's bench, and ``make signoff-upe_carrier`` followed on the published results. The top's
half ran in a fresh clone of 4846f65 with the partition's build copied in (``top_place.rst``,
run rel4).

=============================================  ===========  ===========
stage                                          started      took
=============================================  ===========  ===========
partition, publish to views                     21:58        109 min
partition sign-off                              23:48        11 min
=============================================  ===========  ===========

The sign-off says SIGNOFF PASS with 30 groups passed, the lock among them, with setup +1.7 ps at
SS, hold +12.2 ps at FF, power 30.95 mW, mutants 28 of 30 and 19 of 20, the same figures as runs
rel2 and rel3.

Run rel7: the partition on a new machine
----------------------------------------

The session that made run ``rel7`` started on a machine with an empty build cache.
``make publish-upe_carrier`` ran in a fresh clone of 197e201 (the partition's sources and flow are
those of 79a51a1) on its pinned 8 threads, and ``make signoff-upe_carrier`` followed on the
published results. The clone then moved to 46dab7f, whose changes touch only the top, for the top's
half (``top_place.rst``, run rel7).

=============================================  ===========  ===========
stage                                          started      took
=============================================  ===========  ===========
partition, publish to views                     00:59        114 min
partition sign-off                              02:53        12 min
=============================================  ===========  ===========

The sign-off in the clone says SIGNOFF PASS with 29 groups passed, with setup +1.7 ps at SS, hold
+12.2 ps at FF, power 30.95 mW and mutants 28 of 30 and 19 of 20, the same figures as runs rel2 to
rel4. Its lock group was not applicable, because the clone lies outside the project's checkout and
the command found no locked limits beside it. The sign-off was therefore run again from the
project's checkout at 042d19b on the same build (4 threads, 24 minutes beside the top's detailed
route): SIGNOFF PASS with 30 groups passed, the lock among them, and the same figures.


Run rel8: the partition on another new machine
----------------------------------------------

Run ``rel8`` started again from an empty build cache on a replaced machine. ``make
publish-upe_carrier`` ran in a fresh clone of the project (the partition's sources and flow are
those of 79a51a1, and the ECO scripts of 2a5d7f2 leave its passes unchanged) on its pinned 8
threads, from 14:19 to 18:40, and ``make signoff-upe_carrier`` followed from the project's
checkout on the published results (4 threads, 40 minutes, beside the top's placement).

The sign-off says SIGNOFF PASS with 30 groups passed, the lock among them, with setup +1.7 ps at
SS, hold +12.2 ps at FF, power 30.95 mW and 29,049 cells, the figures of runs rel2 to rel7. The
partition's own checks on this build, run with ``scripts/ci_checks.sh`` in the clone, pass: the
SLVT share (15.39%), the clock tree (skew 58.8 ps and insertion 375.8 ps at SS), the floorplan
check, and the scan shift through its four chains (723 pattern bits), and each bad twin
(``check-vt-share-bad``, ``clock-tree-bad``, ``check-withdrawn-final-bad``, ``check-floorplan-bad``,
``latency-table-bad``, ``scan-sim-bad``) fails its bad input as it must.

Run rel9: the partition on a third new machine
----------------------------------------------

Run ``rel9`` started again from an empty build cache on a replaced machine. ``make
publish-upe_carrier`` ran in a fresh clone of 096c5eb on its pinned 8 threads, from 06:39 to 10:38
(synthesis to global route 18 minutes, detailed route 74 minutes, three ECO passes and views the
rest), and ``make signoff-upe_carrier`` followed from the project's checkout at c0267d0 on the
published results (4 threads, 40 minutes, beside the top's placement and global route).

The sign-off says SIGNOFF PASS with 30 groups passed, the lock among them, with setup +1.7 ps at
SS, hold +12.2 ps at FF, power 30.947 mW and 29,049 cells, the figures of runs rel2 to rel8. The
partition's own checks on this build, run with ``scripts/ci_checks.sh`` in the clone, pass: the
SLVT share (15.39%), the clock tree (skew 58.8 ps and insertion 317.0 to 375.8 ps at SS, 51.4 ps
and 174.8 to 226.2 ps at FF), the floorplan check and the scan shift through its four chains (723
pattern bits), and ``check-vt-share-bad``, ``clock-tree-bad``, ``check-floorplan-bad`` and
``scan-sim-bad`` fail their bad inputs as they must. ``check-withdrawn-final`` and
``latency-table`` read both levels and were not run.

Run rel10: the partition on a fourth new machine
------------------------------------------------

Run ``rel10`` started again from an empty build cache on a replaced machine. ``make
publish-upe_carrier`` ran in a fresh clone on its pinned 8 threads from 06:59 to 11:10, beside the
diagnostic tops of run rel10 (``top_place.rst``). The clone was at 128ff22 up to the start of its
first ECO pass and was then moved to 163ce41 and 481fcc1, so the first pass ran the ECO script of
128ff22 and the second and third passes that of 163ce41, whose changes for the partition are a
procedure for the centre of a set of pins and nothing else. ``make signoff-upe_carrier`` followed
from the project's checkout at a4b0159 on the published results (8 threads, 20 minutes).

The sign-off says SIGNOFF PASS with 30 groups passed, the lock among them, with setup +1.7 ps at
SS, hold +12.2 ps at FF, power 30.947 mW and a wire length of 186,858 um, the figures of runs rel2
to rel9, and its bench and gate-level runs include the reset_core run of 1de0220. The partition's
own checks on this build pass: the SLVT share (15.39% of 29,049 cells), the clock tree (skew 58.8
ps and insertion 375.8 ps at SS, 51.4 ps and 226.2 ps at FF) and the scan shift through its four
chains (723 pattern bits). Their bad twins and the floorplan check were not run on this build.
