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
