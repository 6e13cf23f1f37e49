Routed pass of both levels
==========================

The top was run again from synthesis on the frozen RTL with the first change after freeze
(``rst_n`` also closes the north handshakes), in a build folder of its own, against the views of
the freeze run's routed partition (flow of commit 2618a7d). The partition was not run again, since
none of its inputs changed. It went through the routed ECO stage instead, which now runs through.

Partition ECO
-------------

``flow/eco.tcl`` reads the routed partition, extracts it, and judges hold and slew on the
extracted wires at both corners. A delay cell (``HB1xp67``) goes ahead of each pin whose hold slack
is below 8 ps, and more while it stays below. The loads over the slew limit move behind a buffer
placed among them. The flow's own figures::

    before   worst slack max -99.1   worst slack min -12.6   tns max -2116.1
    eco: 64 pins below the hold margin of 8 ps
    eco: 5 loads of net4686 behind eco_slew_82
    eco: 83 cells added, 141 nets with new guides
    after    worst slack max -97.6   worst slack min 7.0     tns max -2076.6

One delay cell took the RAM address pins of ``u_acc_b`` from -12.6 ps to between +10.5 and
+19.3 ps. The five loads are the SE pins of the readout's clock gates on ``scan_en``.

The first versions of the stage crashed or could not route:

=======================================  ====================================================
attempt                                  result
=======================================  ====================================================
``repair_timing`` on placement wires     segfault in ``SwapPinsMove`` (freeze run)
full global route, then detailed route   the router read the kept wires as 335,518 violations
                                         at 30% of its first pass, 729,305 at 80%
incremental global route, kept guides    the same 335,000 violations at 30%
guides kept only on the touched nets     the same 335,000 violations at 30%
every signal wire removed, guides kept   10,418, 1,430, 1,303, 42, 10, 9, 9, 0 violations
=======================================  ====================================================

``global_route -start_incremental`` and ``-end_incremental`` work on the routed database, so the
touched nets get new guides and the rest keep the freeze run's. The detailed router, however,
could not take the other nets' routed wires as they stand, so the stage routes every signal net
again from its guides. That took 64 minutes on 7 threads, about as long as the partition's first
detailed route.

Top
---

The top's netlist came to 16,247 cells (2,434.9 um2 with the reorder RAM). After global placement
the flow's estimate was -136.7 ps, and after the tree, 2,300 hold buffers and the repair,
-82.5 ps on ``pilot_valid`` into ``u_carrier4``.

Global route ended without overflow in every variant, but its timing depended on the layer
assignment and on what ran after it:

===============================================  ====================================================
global route of the top                          result
===============================================  ====================================================
as at freeze (no repair after it)                WNS -891.1 ps, TNS -85.2 ns; one net of 90 um between
                                                 its pins had about 600 um of guides on M2 to M5
                                                 beside the keep-out and added 1.3 ns
repair on its wires, resistance weighting        GRT-0183 (heap underflow) in the incremental route
                                                 during ``repair_design``
repair on its wires                              585 buffers in 241 nets, then detailed placement
                                                 failed (DPL-0036) in the channels
resistance weighting only                        WNS -316.2 ps, TNS -3.78 ns, hold -49.3 ps; kept
===============================================  ====================================================

The worst paths at global route then ran from the readout slices beside the partitions to the
arbiter's beat register, and from the west pilot pins into the east-column partitions.

The freeze run's detailed route had stalled at 21 M3 spacing errors, each beside the pad of a
via stack from the top's M2 rails to an M7 strap. A stack as wide as the 0.544 um strap leaves an
M3 pad across seven signal tracks. With two columns of cuts (``add_pdn_connect -max_columns 2``)
the top routed clean: 89 minutes on 8 threads, 9,725, 1,327, 1,032, 43, 15, 15 and 0 violations,
373,895 um of wire.

The kept setting is ``ENABLE_RESISTANCE_AWARE = 1`` in ``flow/shrimp_upe/config.mk``. The top was
finished, its GDS merged with the ECO partition's GDS, and its views written one corner a session.

Sign-off
--------

The partition's whole run (``build/signoff/upe_carrier_eco``, recorded in ``runs/signoff.csv``)
passed 27 checks. Slack stays open: setup -110.6 ps at SS and -14.6 ps at TT on 80 endpoints,
+38.5 ps at FF; hold passes at every corner (+7.0 ps at FF). The run failed electrical only
because its pending row was still listed; the row is gone. Clock latency 320 ps, skew 76.3 ps,
port skew 26.3 ps, clock-pin slew 54.9 ps, IR drop 0.71%, power 30.5 mW.

The top ran in two parts on the same results: ``build/signoff/shrimp_upe_logic`` (bench, coverage,
mutants, gatesim, rtl, equivalence) and ``build/signoff/shrimp_upe_layout`` (every other check).
Design, bench, coverage (99.8% of lines and branches), mutants (27 of 30, 17 of 20), equivalence,
size, placement, macros, grid, routing, power, corners, parasitics, clocks, sdc, constrained,
exceptions, lvs, faults and goals pass; most of them failed only on their outdated pending rows.
Structure passes once ``gain_data[8]``, 0 by the interface specification, is listed as a constant
output (``build/signoff/shrimp_upe_structure``).
What is open:

==============  ===========================================================================
check           figure and cause
==============  ===========================================================================
slack           setup -667.3 ps at SS (185 endpoints), -159.1 ps at TT; hold -58.6 ps at SS,
                -57.5 ps at FF (393 endpoints); readout slices' long nets into the arbiter
electrical      513 pins over the 320 ps slew limit (worst 1.19 ns), 29 drivers over 46 fF
crossings       ``rst_n`` reaches the gain slice's clock-gate enables (first change after
                freeze); two entries that named the synchronizers' second flops, which
                synthesis names after their output, were corrected
gatesim         every run stops at time 0 on a partition assertion evaluated before reset
rtl             42 registers' next states differ, 21 unmatched, in ``u_regs``
ir              17.5% on VDD and 12.6% on VSS against 1.7%; the first run found the bump
                points between the M9 straps (a 50 um grid against the 40 um strap pitch),
                so ``scripts/top_bumps.py`` now puts them on the straps
                (``build/signoff/shrimp_upe_ir``); the 1.6 um M8 and M9 straps at 40 um are
                too resistive
drc             9,282 M5.AUX.3 (M5 may not bend) and 2,322 V6.S.1-2-3 markers on the 245
                of 1,225 windows sampled, on the stacks from the M2 rails to the M7 straps:
                overlapping M5 pads of three via shapes, and V6 cuts 34 nm apart against 45
levels          the partition is OPEN
goals           not judged: the bench figures were in the logic run (2000 and 9, inside
                their goals) and the goals in the layout run
==============  ===========================================================================

Flat timing (``make flat-timing``, both netlists, each partition's SPEF by instance) agrees with
the top's run: setup -666.5 ps at SS, hold -70.6 ps at SS and -56.4 ps at FF, and in shift mode hold
-74.1 ps at SS. The top's flip-flops spread over 495 ps of clock insertion at SS (up to 932 ps),
against 146 ps flat at FF. The SLVT share is 14.05% in the partition, 5.98% at the top and 13.37%
flat. The scan shift simulation passes through all 36 chains of the routed top in Icarus; the
Verilator build of it stopped at link time.

Not run or not finished
-----------------------

- No routed ECO of the top: with the partition's experience it would cost a whole detailed route
  of the top (about 90 minutes), and the top's slew and setup misses need buffering along long
  nets, which the ECO script does not do.
- The gate-level bench of the top, and the assertion fix that would let it run, wait for the next
  partition run, since the fix changed the partition's synthesis (26,712 to 26,053 cells), which
  is not yet explained.
- The top's rtl and structure items are not traced.
