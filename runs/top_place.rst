Top placement, buffering and clock trunk
========================================

The top was placed again from its floorplan on the netlist, partition views and grid of the routed
pass (that run's database copied, nothing synthesized again), to global route and no further. The
RTL is the frozen one with the first change after freeze, so the planned link slices
(``g_link[c].u_ctx_part`` and the rest) are not in it yet. All figures are the flow's, at SS, and
rest on the SRAMs' typical-only views, so they are estimates.

Cause
-----

At the routed pass the flow's estimate after placement was -136.7 ps, and the global route gave
-316.2 ps with 446 pins over the 320 ps slew limit. The placement estimate draws a net straight
across a partition, while the router can cross one only on M7 and runs every horizontal top wire
in a channel. One net of the worst path shows it::

    Net g_readout[7].near_beat[5]          (placement estimate)
     Wire capacitance: 10.5
     _17913_/Y output (INVx1_ASAP7_75t_R) (327, 62)
     _22325_/A2 input (AO22x1_ASAP7_75t_R) (327, 122)

    _17913_/Y (INVx1_ASAP7_75t_R)  cap 49.4  slew 780.3  delay 333.8   (global route)

The driver sits in the channel below C6 and the arbiter's gate in the channel above it, so the
inverter drove five times the load it was sized for. Over the 853 signal nets whose pins span more
than 100 um, the global route's guides were 1.24 times the pins' half perimeter, with 30.0, 53.5
and 36.1 mm on M2, M4 and M6 and 15.7, 17.8 and 10.6 mm on M3, M5 and M7. Repair after the global
route is not possible at this level (``runs/routed_pass.rst``), so whatever placement leaves
unbuffered stays so.

The arbiter's and the finalizer's logic was placed by the timing-driven placer mostly in the
corridor and the channels of the east column: of the registers that the floorplan gives T_N and
T_S, 283 of 1,551 and 103 of 882 lie in those boxes.

Placement by region
-------------------

The floorplan script now gives the top's register groups boxes (see Top placement in the
specification). Four ways of holding the registers to them were tried:

==============================================  ==================================================
method                                          result
==============================================  ==================================================
odb regions and groups before global placement  GPL-0302 on every box (target density adjusted
                                                to -0.12 in T_N), then GPL-0304, divergence
registers fixed in their boxes, full placement  overflow stalled at 0.797 with a growing penalty,
                                                stopped by hand
registers fixed, placement from the placed      overflow stalled at 0.67, stopped by hand
state (``-skip_initial_place``)
whole clusters moved after placement, as odb    detailed placement had not ended after seven
regions for legalization                        minutes, and not after six without the regions
                                                while the clusters were scaled linearly
every cluster spread by rank, no odb regions    legalized in about a minute; placed WNS -744 ps
                                                (ideal clocks), T_S's own decode spread over
                                                300 um
link slices' clusters moved, T_N and T_S left   placed WNS -167 ps against -161 ps without moves;
to the placer (kept)                            kept
==============================================  ==================================================

The global placer's incremental mode does nothing once every cell is placed (GPL-0156), so the
clusters cannot be placed again around their registers. A gate joins a cluster by the votes of its
neighbours that already belong to one, so the slice's skid multiplexers and the data path into the
partition go with the slice, and the arbiter's multiplexers, whose inputs come from eight slices,
stay with T_N's registers. T_N and T_S keep the placer's spread, and the script reports how many of
their registers lie in their boxes.

Buffering at placement
----------------------

The top's wire estimate now takes the measured layer mix and length: 30.1 and 29.4 ohm and 0.228
and 0.197 fF for each um across and up, against the platform's 32.3 ohm and 0.173 fF for both. A
second ``repair_design`` after the flow's own one puts a repeater at least every 120 um of
estimated wire with 20% margins on slew and capacitance (80 um in the first runs, which the tool
warns is below its optimum of 144 um: 1,649 buffers there, 772 at 120 um). The partitions' timing views
give their input pins no slew limit, so the first runs left long pilot nets into the east column
unbuffered: after the tree, a ``BUFx16f`` drove 55.3 fF to ``u_carrier5/pilot_valid`` with a slew
of 462 ps, and with the design given the cells' 320 ps limit the tree step's timing repair still
took repeaters off such nets (``Removed 108 buffers``, slews up to 653 ps at ``u_carrier7``'s pilot
pins). Timing repair after the tree now keeps them (``SKIP_BUFFER_REMOVAL``), and the tree step
then ended without a slew or capacitance violation.

Clock tree
----------

``clk`` now runs from its pin on a trunk of three ``BUFx12_ASAP7_75t_L`` up the channel between the
columns to (212.8, 122.4) um, and the tree builder starts there::

    clock_trunk: 3 buffers from the clk pin to (212.8, 122.4) um, 1402 sinks on clk_trunk_2
    [INFO CTS-0011]  Clock net "clk_trunk_2" for macros has 47 sinks.
    [INFO CTS-0011]  Clock net "clk_trunk_2_regs" for registers has 1355 sinks.

On the routed pass's placement the trunk took the partition clock pins from 371 to 404 ps to 291
to 329 ps at SS (placement parasitics, the stock tree against the tree from the trunk). The builder still delays the register
branch by the partition view's 316.6 ps, which is its latest register, so the top's registers are
clocked about 100 ps after most of the partitions' port registers, and the gated branches (readout
slices, ``u_regs.g_link``) another 40 to 100 ps later than the ungated ones. The builder's
``-delay_buffer_derate 0.7`` changed nothing (137 delay buffers against 136, the same arrivals).
Taking the last four buffers out of each delay chain after the tree (47 buffers from 18 chains)
brought the top's registers 90 to 150 ps earlier, unevenly, because some chains are shorter than
four; run F keeps it.

The trunk's nets first carried their buffers' names, which the SPEF reader cannot tell apart
(``pin clk_trunk_2:20 not found``), so the project's clock-tree script refused the parasitics. The
nets are now named ``clk_trunk_net_N``; the figures below come from runs E and F with the nets
renamed before their parasitics were written.

Runs
----

All runs start from the routed pass's floorplan and grid (``build/orfs_topy``, before the grid
change of 3737dce) and stop at global route. Each changes one thing against the one before it,
except where noted.

=====  ==================================================  =============================================
run    change                                              result
=====  ==================================================  =============================================
A      wire estimate, repeaters every 80 um, trunk         global route still in overflow after three
                                                           rounds of 30 iterations, with the rules of two
                                                           clock nets dropped (GRT-0273); stopped
B      A with the slice clusters moved                     150 overflows left (146 on M6, in the middle
                                                           row channel at x = 300 to 330 um), then
                                                           GRT-0116 in the incremental route
C      B with repeaters every 120 um and the 320 ps        after the tree 53 slew violations at pilot
       limit on the partition pins                         pins (up to 653 ps), repeaters removed by
                                                           timing repair; stopped
D      C, timing repair keeps its buffers                  after the tree no slew or capacitance
                                                           violation; stopped at global route for E
E      D, layer adjustment 0.10 (kept)                     global route without overflow, see below
F      E, four buffers out of each clock delay chain       global route without overflow, see below;
       (kept)                                              this is the flow as committed
=====  ==================================================  =============================================

Before and after
----------------

The figures are the flow's at SS. "Routed pass" is the routed pass's top (its flow logs and its
global route database read again); run F is the flow as committed. Placement figures use ideal
clocks and the platform's wire estimate, as the flow's report does.

==============================================  ===================  ===================  ===================
figure                                          routed pass          run E                run F
==============================================  ===================  ===================  ===================
WNS / TNS after placement                       -136.7 / -0.25 ns    -122.2 / -0.25 ns    -122.2 / -0.25 ns
WNS / TNS after the tree and repair             -82.5 / -0.51 ns     -81.5 / -0.70 ns     -72.8 / -0.13 ns
hold buffers                                    2,300                2,917                2,751
global route overflow                           0 (at 0.15)          0 (at 0.10)          0 (at 0.10)
WNS / TNS at global route                       -316.2 / -3.78 ns    -270.5 / -4.85 ns    -187.2 / -3.46 ns
hold at global route                            -49.4                -36.2                -42.9
slew violations at global route                 446, up to 905 ps    226, up to 1,009 ps  204, up to 774 ps
capacitance violations at global route          4                    2                    2
design area at global route                     91,889 um2, 78%      92,322 um2, 78%      92,297 um2, 78%
==============================================  ===================  ===================  ===================

Slacks are in ps. In run F the worst setup endpoints at global route are the arbiter's beat
registers (-187.2 ps on ``beat_data[27]``) and the east column's pilot pins (-113.5 ps on
``u_carrier6/pilot_data[63]``), 120 endpoints in all; the worst hold endpoints are ``result_data``
outputs at -42.9 ps.

After the tree every setup miss of run D ended at a partition input (``pilot_valid``,
``pilot_data``, ``ctx_ready``), whose required times come from the partition's current view: its
inputs reach clock-gate enables, which is the partition's own open miss. At global route the worst
path again runs from a readout slice into the arbiter's beat register::

    Startpoint: g_readout[3].u_near.out_data[3]$_DFF_P_
    Endpoint: u_arbiter.beat_data[3]$_DFFE_PP_
         2   47.5  313.8  116.3 1212.3 ^ place7019/Y (BUFx2_ASAP7_75t_L)
                                -249.3   slack (VIOLATED)

The slew violations that remain sit on nets whose guides are 2.3 to 4.5 times their placement
estimate, where a repeater chain was legalized into the channels on both sides of a partition or
ends at a partition's east edge:

==========  ======================  ===================  ==============  =================
net         driver                  placement estimate   global route    guides
==========  ======================  ===================  ==============  =================
net9799     ``BUFx16f`` wire9803    32.9 fF              66.8 fF         378 um, M1 to M4
net8498     ``BUFx16f`` wire8502    26.8 fF              73.0 fF         416 um, M1 to M5
net7163     ``BUFx3`` place7167     22.5 fF              76.2 fF         478 um, M1 to M7
==========  ======================  ===================  ==============  =================

net9799 runs from (309.1, 57.1) um in the channel below C6 to (421.7, 20.7) um beside C7, 148 um
apart. The east column's pilot buses stay within their 300 ps of top route on the paths read:
145 ps from ``pilot_valid[5]`` to ``u_carrier5`` and 289 ps from ``pilot_data[460]`` to
``u_carrier7``.

Clock skew, flat
----------------

The project's clock-tree script (``scripts/flat_timing.py --clocks-only``, both netlists, the
partition's routed parasitics at each instance, global-route parasitics at the top) reads:

==========================================  ===================  ===================  ===================
figure, ``func``                            routed pass          run E                run F
==========================================  ===================  ===================  ===================
flat skew at SS                             234 ps               208.2 ps             194.2 ps
flat skew at FF                             146 ps               139.4 ps             163.1 ps
top's registers at SS, mean and spread      495 ps spread        778.4 ps, 131.9 ps   657.0 ps, 175.9 ps
partitions' registers at SS, mean           n/a                  709.5 ps             667.7 ps
==========================================  ===================  ===================  ===================

The routed pass's figures are those of its record, after detailed routing. Each link hop was read
flat at SS with a script of this run's own (``report_checks`` through the partition pins and from
the slices), launch and capture from the clock network delays; the skew is capture minus launch:

==========================================  ====================  ====================  ==========
hop, eight carriers                         run E                 run F                 budget
==========================================  ====================  ====================  ==========
partition's ``ctx_data`` to the slice       -54 to +44 ps         -174 to +15 ps        60 ps
slice to arbiter (or to ``u_far``)          -155 to +5 ps         -188 to +71 ps        60 ps
``u_far`` to arbiter (C5, C6)               -115 to -80 ps        -81 to +8 ps          60 ps
``u_regs`` link to the partition            -221 to -126 ps       -136 to +23 ps        60 ps
partition's ``cfg_rdata`` to ``u_regs``     -31 to +30 ps         -91 to +7 ps          60 ps
pilot port (mean arrival) to ingress        -192 to -83 ps        -186 to -91 ps        60 ps
==========================================  ====================  ====================  ==========

Run F brings the top's mean arrival to the partitions' (657.0 against 667.7 ps) and the
configuration hops near the budget, but shortening the chains unevenly spreads the top's own
registers, and the pilot ingress registers sit at the early end of the partition's tree, 120 to
200 ps after its clock pin, so the pilot hops stay about 90 to 190 ps short.

What failed or was not checked
------------------------------

- The target of the work, setup better than -45 ps at global route with no slew or capacitance
  violation, is not met: run F ends at -187.2 ps with 204 slew and 2 capacitance violations. The
  placement estimate cannot see the detours of nets that cross or skirt a partition, and no repair
  runs on the global route's parasitics. The next step is a global route inside the placement step,
  a repair on its parasitics while the channels still have room, and a second legalization.
- The skew budget of 60 ps is missed on most hop classes (table above). The gated branches are
  clocked later than the ungated ones, which the tree builder balances only coarsely, and the
  partition's own port registers spread over about 200 ps.
- The planned link slices are not in the RTL yet. Their boxes are in the floorplan and are skipped
  (``regions: row_channel_0 matches no register, left out``); the script has not been run on a
  netlist that holds them, and the partition's pilot port is still 64 bits wide in the views used.
- Every run used the routed pass's grid. The grid of commit 3737dce adds M5 and M6 straps in the
  top's rows, which take channel tracks, and was not routed here.
- The layer adjustment of 0.10 leaves less room for the detailed router than the 0.15 with which
  the top routed clean. Detailed routing was not started.
- Hold at global route (-42.9 ps in run F, on ``result_data`` outputs) was not repaired, and the
  fast corner was read only by the clock-tree script.
- T_N and T_S are not enforced: of their registers, 283 of 1,551 and 103 of 882 lie in their
  boxes as placed.

Top run on the changed RTL (run t3)
-----------------------------------

The top was synthesized on the RTL with the link slices and the 65-bit pilot beat (23,836 cells
with the reorder RAM), and placed with the grid of commit 3737dce and the placement, buffering and
trunk above, on the views of a partition routed on the RTL of ff53ef6 (its ports are those of the
final partition). Two earlier starts were stopped: the first packed the west column's row slices
into 20 um boxes of about 160 um2 (191 and 194 um2 of cells) and was still removing overflow after
14 extra global-route iterations; the second placed the pilot pins by 64-bit ranges, which after
the beat grew left each carrier's odd bit with the next carrier and bits 512 to 519 with no range.
Run t3 has 60 um row boxes, the pilot pins by 65-bit beats and ``rst_n`` with the register port
below T_S (commits 4cfd319 and 130e2f4).

=============================================  ======================  ======================
figure (SS)                                    before the pin change   run t3
=============================================  ======================  ======================
``rst_n`` to ``result_valid``, placement       -196.8 ps               no longer among misses
worst setup, placement (ideal clocks)          -157.5 ps               -259.4 ps
setup after the tree and repair                n/a                     -19.9 ps (9 endpoints)
hold after the tree and repair                 n/a                     -148.0 ps, TNS -7.98 ns
global route                                   n/a                     overflow after 25 extra
                                                                       iterations, stopped
=============================================  ======================  ======================

At placement the worst paths of run t3 were the core reset's synchronized net from T_S to the
link slices across the die (``u_core_reset.rst_sync_n`` into ``skid_valid`` of ``u_cfg_corr``,
-259.4 ps, and of the row slices, -156.1 ps). The repair after the tree brought setup to -19.9 ps,
but hold repair stopped at -148.0 ps (TNS -7.98 ns) on the reorder RAM's write data and on scan
inputs, after 57 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 57 hold buffers.

Global route could not remove its overflow. Of the 20,000 entries in its last congestion report,
18,352 lie in global-route cells with no capacity, about 18,100 of them over the partitions, where the
top has no horizontal layer and its vertical M7 tracks stand under the grid's straps. The channels
between the partition rows ran out of horizontal tracks: they now hold the grid's M5 and M6 straps
of the top's rows, the link slices (about 7,200 cells more than at freeze) and the east column's
pilot buses, at a layer adjustment of 0.10. The run was stopped at the 25th extra iteration.

Not done: a top routed on the changed RTL, so the top's slack, electrical, ir and drc items stay
open in the pending list with the last measured figures. The next changes are a grid without M6
straps in the channels (the rails reach M7 through M5 in the top's strips only), reset flops of
their own in the link slices, so that the synchronized reset crosses the die in a cycle of its own,
and a global route with repair inside the placement step. The crossings, rtl, gatesim and
equivalence checks passed on the new top netlist with run t3's database after the tree
(``build/signoff/lead_top_logic``, a configuration in the build folder that names those files).

Top runs of 25 December: global-route capacity, M8 and the placement boxes (runs t4, m8, p2, p3)
------------------------------------------------------------------------------------------------

The machine of the earlier runs was replaced, so every run below started from synthesis on
commit 43aa98c, in a worktree with a build folder of its own. The partition views were written
from the partition's database after the tree (run h, ``4_cts``, in the record "Partition closure: accumulate loop and routed ECO"), each corner in a session of
its own, because the routed partition was not yet ready; the LEF is the same as the final one,
and the Liberty differs in the partition's clock latency. None of these runs was routed.

Run t4 (the committed top flow on those views). Placement ended at +22.3 ps (ideal clocks). After
the tree, its repair met setup (+0.007 ps) and hold, with 5,765 hold buffers on 2,189 endpoints.
The loads at the ends of the buffer chains include all 65 pilot pins of ``u_carrier0`` and of
``u_carrier3`` and the data pins of link slices such as ``g_link[5].u_cfg_corr``; the endpoints
were not classified further::

    [INFO RSZ-0046] Found 2189 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5765 hold buffers.

Its global route repeated run t3's failure: the congestion reports hold 10,000 entries in each
direction (the report's cap) at iterations 5, 10 and 15, and the run was stopped. The routing
resources showed the cause of the vertical half. With M7 as the top layer the global router gives
M7 less than half its capacity, because it counts the M8 straps above as M7 blockages; the same
database read with M8 in the range gives M7 its tracks back (``GRT-0053``, original resources)::

    M7 top layer:   M7  Vertical   675922   595257   11.93%
    M8 in range:    M7  Vertical  1618602  1302633   19.52%

The flow now gives the global router the range M2 to M8 with no capacity on M8
(``GLOBAL_ROUTE_SHADOW_LAYER`` in ``flow/hooks/fastroute.tcl``), so no signal is routed there, and
sets the range back to M7 before the detailed router and in the ECO
(``flow/hooks/route_layers.tcl``). The flow also lets the incremental routes that close the global
route step keep an overflow that the first route was allowed to keep, since they stopped on it
with GRT-0116 where the first route had passed.

Run m8 (M8 for signals). With the M8 straps only over the partition rows (eight pairs a row) and
MAX_ROUTING_LAYER = M8, the global route ended with one overflow after 30 iterations (M7, vertical),
against the 10,000 capped entries above. The specification keeps the top's signals to M7, with
M8 and M9 for power (Shrimp-UPE specification, Power), and its sign-off limits name M7 as the top
layer, so this was not taken further; it shows that the top's horizontal demand needs more than its channels give.

Run t4 with the capacity fix. The global route was stopped at iteration 20 with the overflow
falling slowly, all of it horizontal and over the partitions::

    iteration   5      21,298 horizontal, 274 vertical
    iteration  10      17,527 horizontal, 151 vertical
    iteration  15      14,938 horizontal, 447 vertical
    iteration  20      13,929 horizontal, 540 vertical

Of the overflow at iteration 10, 90% lay over the east partition column between x = 380 and
420 um and y = 40 and 160 um, on nets of the corridor slices (``g_link[2]`` and ``g_link[3]``'s
``u_ctx_corr``) and of the arbiter and the register port. Those blocks were placed by the timing
driven placer in the row channels and the corridor: 526 of T_N's 1,557 registers and 131 of T_S's
878 lay inside their boxes, and the arbiter's cells spread from x = 393 um, y = 112 um up to T_N.

Run p2 (T_N and T_S moved into their boxes like the slices). The repair after placement put
wire buffers of the nets between T_N and T_S inside K, which the detailed placer could move out
only with a larger displacement limit. Placement then ended at -863.7 ps (TNS -46.5 ns, ideal
clocks), the worst groups::

    -939.0 ps    1  u_reorder.head_index[*] -> u_reorder.head_settled
    -775.4 ps   16  u_finalizer.wb_carrier[*] -> u_regs.g_link[*].wb_user_held[*]
    -635.8 ps   16  u_regs.cmd_addr[*] -> u_regs.target_power[*]
    -468.7 ps    4  gain_ready -> u_gain_out.u_slice.g_slice.skid_data[*]

The reorder path crosses 18 wire buffers: the cells that the clustering left out of T_N stay where
the free placement put them, and the finalizer's write-back into the register port's per-link
registers crosses K (about 150 um) in one cycle. The repair after the tree stopped at -653.8 ps and
the run was stopped. Run p3 placed the cells outside the boxes again around the moved clusters
(``global_placement -incremental`` with the clusters held): the clusters held 24,010 of the cells,
and placement ended at -1,136.4 ps, so it was stopped too.

Not done: a routed top on the changed RTL. The top's horizontal wiring needs either more room in
the channels or the T_N and T_S logic kept in the strip with the paths that cross K registered,
which is an RTL change (the finalizer's write-back into ``u_regs`` and the register port's reads
of T_N state); the placement experiments above were kept in the build folder and are not in the
committed flow.

Top runs of 26 December: write-back slice, channel blockages and the routed partition's view (runs t5, m8b, t6, m8c)
--------------------------------------------------------------------------------------------------------------------

Every run below started from the same synthesis of the RTL with the write-back slice and the
enable copy (Shrimp-UPE specification, Top links), in a worktree of commit 3ab9c96, on the views
of the partition's routed ECO (run h, two passes). None of them reached detailed routing.

Run t5 kept the global placer's logic out of the row channels with soft placement blockages
outside the slice boxes. The placer honoured them (0 to 6 cells in each channel segment after
global placement, 20 to 30 before), and T_N and T_S kept more of their registers (951 of 1,557
and 761 of 878 inside their boxes, against 526 and 131 in run t4). The repair after placement
then put 4,344 wire buffers on straight lines over the partitions (2,842 in run t4), and
legalization moved them into the nearest rows, which are the channels (495 to 1,220 cells a
segment). The tree step stopped on a buffer placed over the middle of a partition, 27 um from the
nearest row::

    [INFO DPL-0035]  clkbuf_2_2__f_g_link\[3\].u_ctx_row.g_slice.g_gated.g_skid_data.skid_clk
    [ERROR DPL-0036] Detailed placement failed.

With the legalizer's reach opened in the tree step (``flow/shrimp_upe/clock_trunk.tcl``), the repair
after the tree ended at -13.3 ps on one endpoint with 5,186 hold buffers. Its global route grew
worse with each iteration, and it was stopped. Run m8b was t5 with signals on M8 as in run m8.

Runs t6 and m8c went back to the committed placement, t6 with no global-route adjustment on M2
to M7 and m8c with signals on M8. Both were stopped at iteration 10. Horizontal and vertical
overflow from the congestion reports:

=======  ===========================================  ================  ================
run      change                                       iteration 5       iteration 10
=======  ===========================================  ================  ================
t4       committed flow, early partition view         21,298 / 274      17,527 / 151
m8       t4 with M8 signals, early partition view     356 / 44          373 / 14
t5       channel blockages                            28,096 / 13,045   50,471 / 9,876
m8b      t5 with M8 signals                           18,246 / 19,380   stopped
t6       no adjustment on M2 to M7                    45,087 / 4,494    30,301 / 2,451
m8c      M8 signals                                   10,944 / 3,806    16,953 / 2,096
=======  ===========================================  ================  ================

The gap between m8 and m8c showed the cause. The global router gave every layer from M2 to M6
about 15% fewer resources than in runs t4 and m8::

    t4, m8:   M2  Horizontal  1036479  879260  15.17%
    t6, m8c:  M2  Horizontal   885919  885919   0.00%

The partition's abstract is written with every used layer obstructed over the bounding box of
its shapes. The early view of run t4 (after the tree, before routing) obstructed y = 1.057 to
53.483 um and left the 1 um between the partition's rows and its edge free. The routed partition
has wires there on M2 to M6 (358 M2 shapes along its south edge, 552 along the north, 40 um2 of
M6 along the south), so its view obstructs y = 0.031 to 54.509 um. The row channels are therefore
8 um wide, not the 10 um that every top run since the freeze was judged on, and the signals on
M8 that cleared run m8 do not clear them either.

Not done: a routed top on the changed RTL. The channels need their planned room back before the
top can route. The partition's own routing can be kept out of a margin along its north and south
edges (a routing obstruction on M2 to M6, which costs the partition little, since the early view
had that margin free), and the channels then need more than 10 um, since run t4 overflowed on
M7 even with them.

The top's groups that need no routed database were run on the synthesized netlist with the
database after the tree of run t6 standing in for the final one (``signoff run --only``, copies
placed by hand and removed afterwards). They pass, so the 42 register mismatches of the routed
pass's rtl group no longer appear on the changed RTL::

    PASS  equiv        6 of 6 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  crossings    7 of 7 items passed, 33 s
    PASS  rtl          6 of 6 items passed, 42 s
    PASS  gatesim      22 of 22 items passed, 131 s

The gate-level bench's workload run on both netlists gives the RTL's latency distribution (31,493
beats in 7 cycles, 1,489 in 8, 210 in 9).

Where run t6 overflowed. At iteration 10, 30,301 horizontal overflows lay between x = 300 and
420 um, two thirds of them between y = 40 and 70 um, around the south row channel (55.8 to
63.8 um) with the row slices of carriers 2 and 3 and over the partitions on either side of it.
The nets that recur most are the configuration requests into the corridor slices
(``g_link[*].cfg_corr_request``, ``u_cfg_corr.in_data``), the readout beats out of the row slices
(``ctx_row_beat``), the read returns (``ret_row_data``, ``u_regs.read_data``) and the register
port's link clocks: the links of carriers 2 and 3 leave the row slices eastwards along the
south channel and turn north or south into the corridor at its east end.

Runs t7 and t8 moved the row slices of carrier 2 into the middle channel, whose east half carried
no link (``row_channel`` = 0, 0, 1, 2 in ``scripts/floorplan.py``), and t8 also widened the row
slice boxes from 60 to 150 um, to spread their pins. Both met setup and hold after the tree
(+0.5 and +0.9 ps, about 4,300 hold buffers), and neither global route came near convergence:

=======  ========================================  ================  ================  ================
run      change                                    iteration 5       iteration 10      iteration 15
=======  ========================================  ================  ================  ================
t7       carrier 2's row slices in the middle      34,266 / 581      25,479 / 384      stopped
t8       t7 with 150 um row slice boxes            40,993 / 1,007    25,318 / 497      41,205 / 1,192
=======  ========================================  ================  ================  ================

The overflow of t7 spread over both channels beside the row slices (x = 300 to 420 um), on the
same link nets as in t6. Neither the links' share of a channel nor the density of the slice boxes
is the cause alone. The floorplan itself has to give the channels more room. Both experiments
were run from a worktree and are not in the committed floorplan.

Top runs of 26 December, continued: the partition's M6 opened to the top (runs t9, o1, g2, o2, o3)
----------------------------------------------------------------------------------------------------

The routed partition uses 27% of its M6 tracks by length (47.3 mm of wire), and 180 of its 852
M6 tracks carry no wire at all, so its view no longer obstructs M6 as a whole. ``flow/abstract.tcl``
writes the view with ``-bloat_occupied_layers`` as before, then replaces the M6 obstruction with
the partition's own M6 shapes from a second, detailed view (2,654 rectangles). M1 to M5 stay
obstructed over the whole outline, so the top can reach the free M6 tracks only from M7, and no
top via lands on a partition layer below M6.

Run t9 took run t6's database after the tree with the partition master's M6 obstruction edited
in place. Its global route was as congested as run t6's, because the global router merges every
obstruction of a block on one layer into their bounding box (``findInstancesObstructions`` in
the OpenROAD global router), so the partition still blocked all of M6. The top's flow now takes
the partition master as a cell while ``global_route`` runs (``GLOBAL_ROUTE_OPEN_MASTERS``,
``flow/hooks/fastroute.tcl``), and the router then counts each shape on its own tracks::

    run t6:  M6  Horizontal   573343   573343   0.00%
    run o1:  M6  Horizontal  1997399  1677456  16.02%

The detailed router, the database and sign-off keep the master a block with the view's
obstructions.

Run o1 was the committed flow of commit bf43201 from the top's synthesis. Its global route fell
from 16,609 horizontal overflows at iteration 5 to 5,213 at iteration 15 and then stalled (5,566
at iteration 20), so it was stopped. The overflow lay in the south row channel and over C6 and C7
between x = 330 and 420 um. That segment of the channel held 2,682 cells at 57% of its area:
848 repeaters on chains about 35 um apart, 486 hold buffers, and 154 registers of the register
port's link logic, which the placer had drawn from T_S to the row slices::

    u_regs.g_link[2].wdata_q[19] (317,61) -> wire9010 (323,60) -> wire9009 (358,62)
        -> wire9008 (393,62) -> place5896 (432,80) -> g_link[2].u_cfg_corr ...

The links of carriers 2 and 3 left their row slices eastwards along that one channel. Run o2
puts carrier 2's row slices in the middle row channel (``row_channel`` in
``scripts/floorplan.py``), and run o3 instead moved the register port's link logic into T_S like
the link slices. Run g2 was run o1's database with a layer adjustment of 0.05 and 60 iterations.

=======  ============================================  ===============  ===============  ===============  ===============
run      change                                        iteration 5      iteration 10     iteration 15     iteration 20
=======  ============================================  ===============  ===============  ===============  ===============
t6       routed partition's view, M6 obstructed        45,087 / 4,494   30,301 / 2,451   stopped
o1       M6 open (commit bf43201)                      16,609 / 552     8,153 / 189      5,213 / 403      5,566 / 257
g2       o1, adjustment 0.05, 60 iterations            23,520 / 12      16,314 / 6       14,998 / 0       stopped
o2       o1, carrier 2's row slices in the middle      2,307 / 3        734 / 0          297 / 0          650 / 2
o3       o1, register port's link logic in T_S         24,025 / 35,276  stopped
o2n      o2, clock nets on the default rule            1,845 / 1        710 / 0          101 / 0          32 / 1
=======  ============================================  ===============  ===============  ===============  ===============

Overflow is horizontal / vertical, from the congestion reports. Run o3 crowded the corridor and
T_S, but its tree met hold after repair (+10.0 ps, 2,344 hold buffers), where runs o1 and o2 kept
-136.0 and -119.5 ps on the reorder RAM's write data after the tree (``RSZ-0064``, 189 and 155
hold buffers). There the RAM's clock comes from a leaf of the register branch, and the data from
the finalizer's registers behind their clock gate on the early branch (760.7 against 523.9 ps at
SS in run o1).

Run o2 reached 169 overflows at iteration 25 and did not end. At its 30th iteration the global
router dropped the non-default rule of one congested clock net and started its 30 iterations again
(1,240, 759 and 324 at iterations 5, 10 and 15 of the second round), and then a third time::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_trunk_net_2_regs
    [INFO GRT-0102] Start extra iteration 1/30

The tree gives 233 of the top's clock nets a non-default rule, so this can repeat many times; the
clean-checkout run of 41760fb was stopped in the same loop after 85 minutes. Run o2n is run o2's
database with every clock net on the default rule before the global route
(``GLOBAL_ROUTE_DEFAULT_RULE_CLOCKS``), which also frees the tracks that the wider clock spacing
took. Its global route ended without overflow after 25 iterations, at -9.3 ps of setup and
-79.1 ps of TNS at SS on the global route's parasitics::

    Total          7294995       1185259           16.25%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 36425
    worst slack max -9.3
    tns max -79.1

The committed flow sets ``GLOBAL_ROUTE_DEFAULT_RULE_CLOCKS`` for the top, so a run of it from
synthesis routes the clock nets as run o2n did. Run o2n ran in a worktree of commit 62da149 with
the rule change added, with 6 threads to the tree and 8 for the global route, from run o2's
database after the tree.

Detailed route of run o2n
~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of run o2n started from its global route on 12 threads, about 13 to 15
minutes an iteration, and its first iteration left 56,982 violations, against 9,725 in the routed pass's top. They lie on M2
to M4 in the channels as much as on M6 over the partitions (iteration 2)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1303      0    903      0    117      0    337      0
    EOL                  0    805      0   1079      0    840      0    358      0    145      0     49
    Metal Spacing       71    618      0   1936      0    546      0    323      0   1144      0     57
    Short                0   2189    210   2449     81   1763     74    683     17    828     40     96
    eolKeepOut           0   3381      0   3393      0   4927      0   1956      0    851      0    162

Its violations by iteration; the count stopped falling, and the run was stopped during iteration 7:

=========  ==========
iteration  violations
=========  ==========
0          56,982
1          35,650
2          33,986
3          23,918
4          21,122
5          19,865
6          19,190
=========  ==========

After iteration 6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    829      0    449      0     66      0    232      0
    EOL                  0    374      0    607      0    423      0    181      0     71      0     35
    Metal Spacing       32    330      0    810      0    203      0    153      0    921      0     40
    Short                0   1450    147   1699     47    956     36    397     13    694     26     73
    eolKeepOut           0   1674      0   2049      0   2598      0    966      0    487      0    117

The channels of the east column hold their cells at 30 to 48% of their area between x = 267 and
417 um, most around the row slices (from ``5_1_grt.odb``, 50 um segments):

=========================  ======  ======  ======  ======  ======
channel (y, um)            217     267     317     367     417
=========================  ======  ======  ======  ======  ======
55.8 to 63.8 (south)       8%      30%     48%     40%     38%
118.4 to 126.4 (middle)    8%      34%     48%     39%     25%
181.0 to 188.9 (north)     12%     39%     44%     14%     2%
=========================  ======  ======  ======  ======  ======

The global route was judged at a layer adjustment of 0.10, against the 0.15 with which the routed
pass's top routed clean, and its guides fill the channels' M2 to M4 where the cells stand at up to
48%. Run o2p repeated run o2n's global route at 0.15 on every layer. It stalled at 194 overflows
(2,991, 1,146, 284, 199 and 194 at iterations 5 to 25) and was stopped, so the larger adjustment
alone takes more room than the channels have. The next run has to take the channels' repeaters
and hold buffers down, or give the adjustment to M2 to M4 only, so that the detailed router
starts from fewer conflicts.

Not done: a finished detailed route of the top, the top's ECO pass, and every routed figure of
the top on the changed RTL (slack, electrical, drop, DRC, flat timing, the top's scan shift
simulation, SLVT share and clock tree). The hold misses after the tree on the reorder RAM's write
data (-119.5 ps at FF, ``RSZ-0064``) are left to the ECO pass, which puts its delay cells at the
RAM's pins. The tree's repair puts them at the drivers, and there the same nets also carry the
finalizer's CORDIC step, whose setup slack stops it (``set_debug_level RSZ repair_hold 3`` on run
o2n's database after the tree)::

    repair end u_reorder.u_ram.u_macro/wdata_in[8] hold_slack=-118.565 setup_slack=671.574
     u_finalizer.angle[1]$_SDFF_PP0_/QN hold_slack=-117.030/-118.565 setup_slack=171.222/161.279 fanouts=1
     hold14298/Y hold_slack=-81.404/-76.073 setup_slack=85.933/51.276 fanouts=1

The RAM's clock comes from the register branch of the tree, 482.7 ps at FF, and the finalizer's
``angle`` registers sit behind the CORDIC clock gate on the early branch, 321.9 ps.

Top runs of 26 December, second part: placement density and the partitions' M6 grid (runs q1 to q3)
----------------------------------------------------------------------------------------------------

The detailed route of run o2n left 19,865 violations after iteration 5
(``5_route_drc.rpt-5.rpt``). Binned by place, 14,000 of them lay between x = 420 and 440 um on
M2 to M5, in the corridor beside K, and 2,300 on M6 between x = 370 and 390 um over the east
column's rows 1 to 3, none over row 0::

    (425-435, M3) 4,705   (425-435, M4) 4,018   (425-435, M2) 3,704   (425-435, M5) 1,697
    (370-390, M6) 1,210

Two causes. First, the corridor held cells on 73 to 78% of its area at global route, T_N on 23%
and T_S on 3%. Besides the slices that belong there, it held about 8,000 of T_N's and T_S's gates,
the arbiter's and reorder buffer's registers and about 2,000 hold buffers, because the timing
driven placer draws that logic towards the links. The east row channels held 30 to 48%, with
415 of the register port's link registers. Second, the partitions of rows 1 to 3 stood at y
origins that are multiples of the M4 pitch (0.048 um) but not of the M6 pitch (0.064 um), so
their M6 wires lay 0.016 um off the top's M6 tracks. Each of them then blocks two of the top's
tracks for the detailed router (one by overlap, the next by spacing), where the global router
counts one; 767 of the M6 markers were spacing to the partition's obstruction. Row 0's origin
(188.928 um) is a multiple of 0.064 um, and its partitions had no M6 marker.

The fixes. During global placement the corridor and the east row channels are partial
blockages that take cells on at most a given share of their area (``flow/shrimp_upe/place_limits.tcl``,
from ``scripts/floorplan.py``); ``flow/shrimp_upe/regions.tcl`` removes them before the slices
move in, because the legalizer takes a partial blockage as full. The partitions' y origins snap
to 0.192 um, a multiple of both pitches (rows 1 to 3 move down by 0.048 um, the channels stay
8.016 um). Runs q1 and q2 tried the blockages on run o2's floorplan, run q3 is the committed
flow with both fixes, from run o2's synthesis. After the tree (cell area share of each box,
``4_cts.odb``):

=======  ===============  =========  =======  =======  ===============  =============  ==============
run      share allowed    corridor   T_N      T_S      row channels     hold buffers   WNS after tree
=======  ===============  =========  =======  =======  ===============  =============  ==============
o2n      no limit         73-78%     23%      3%       30-48%           5,173          +1.0 ps
q1       20%              39-46%     38%      29%      26-33%           5,186          -187.4 ps
q2       35%              45-49%     35%      26%      24-36%           2,732          -12.0 ps
q3       35%, M6 grid     50-54%     35%      25%      26-35%           3,399          +1.0 ps
=======  ===============  =========  =======  =======  ===============  =============  ==============

At 20% the placer pushed the corridor slices' neighbours so far that the repair after the tree
stopped on the configuration slices' gate enables and the reorder head (-187.4 ps). Run q3's
global route ended without overflow after 17 iterations in 13 minutes, where run o2n's needed 25
(horizontal overflow 180, 39 and 2 at iterations 5, 10 and 15, against 1,845, 710 and 101)::

    M6             1675315        201800           12.05%             0 /  0 /  0
    Total          7294594       1241286           17.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 798922 um
    worst slack max -3.3
    tns max -13.9

Run q3 ran in a worktree of the committed flow with 14 threads.

Detailed route of run q3
~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of run q3 (14 threads) took 95 minutes and ended after its 64 iterations with
three violations, where run o2n's had stood at 19,190 after iteration 6:

=========  ==========  ==========
iteration  run o2n     run q3
=========  ==========  ==========
0          56,982      22,639
1          35,650      6,070
2          33,986      4,647
3          23,918      415
5          19,865      204
10         stopped     62
20                     10
30 to 63               3
=========  ==========  ==========

The three that remained are spacing markers on M2 and M4 between top wires in the corridor and the
edge of K's routing obstruction (x = 440.064 um), which has no metal in the GDS::

    Viol/Layer          M2     M4
    Metal Spacing        2      1

Sign-off of run q3 before its ECO pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run q3's routed database (``6_final``) was published with its views into a scratch clone of
commit b4ccfb4 and signed off there as one whole run (``signoff run signoff/shrimp_upe.toml -j 6``),
as a first look at the routed top before the ECO pass. Its groups::

    PASS  placement, size, structure, design, equiv, crossings, parasitics, corners, power,
          macros, coverage, bench, exceptions, constrained, sdc, rtl, gatesim, mutants, goals, faults
    FAIL  drc          fail pending/*: nothing fails under the pending row shrimp_upe:drc: remove the row
    FAIL  grid         fail pins: 6 supply pins are on no net of their kind: clk_trunk_0/VDD, ...
    OPEN  electrical   fail slew/func/SS: 85 pins over; worst place8350/A 0.4687 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.065563 ns, u_reorder.head_index[1] to
                       u_reorder.read_entry[5]; 44 of 13157 endpoints miss
                       fail hold/func/SS: -0.023436 ns, 22 endpoints; hold/func/FF: -0.016352 ns, 131
    OPEN  ir           error run: the current of clk_trunk_0, clk_trunk_1, clk_trunk_2 cannot be counted
    FAIL  lvs          fail shorts: 1 shorts: VDD to net9073
    FAIL  clocks       fail port_skew/func/SS/clk: 0.08233 ns (at most 0.04545); 69 of 137 port registers
                       fail slew/func/TT: 132.97 ps (at most 60), u_wb_slice.g_slice.skid_data[17]/CLK
    FAIL  routing      fail rules/Metal_Spacing/M2: 2, rules/Metal_Spacing/M4: 1 (K's obstruction edge)
                       fail rules/Short/M6: 4, VDD and net9073 at 384.080 114.256 um

The DRC group found no marker beyond the stock rules on the routed GDS (its one failing item was
the pending row, now removed); it ended 66 minutes into the run, last of the groups. The record group fails because
``runs/signoff.csv`` has no row of the top yet, and the levels group there because the scratch
clone held no partition run. The verdict was SIGNOFF FAIL with 20 groups passing.

Causes, as far as they were read:

- The three clock trunk buffers, which ``flow/shrimp_upe/clock_trunk.tcl`` adds before the tree,
  had no supply connection, so the grid and drop groups could not count them. The script now
  ends with ``global_connect``; the ECO pass also runs it, so its result has them connected.
- The short: a top wire of ``net9073`` (a repeater's output in the middle row channel, to the
  configuration slice of carrier 2 in the corridor) runs on M6 at y = 114.24 um inside the VDD
  strap of ``u_carrier6`` (114.177 to 114.465 um in its view) and reaches it by a V6 via. The
  detailed router reported this short at iteration 15 and not after iteration 20, so it no longer
  saw it; why is not known. A routing obstruction over the partitions' supply straps on M6 in the
  top's database would keep the router off them without relying on its pin check.
- The slack, slew and skew misses are what the ECO pass is for; the port skew of the link
  registers (82 ps at SS against the 45.5 ps budget) is the tree's, and the ECO does not move
  clock pins of registers.
