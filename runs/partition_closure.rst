Partition closure: accumulate loop and routed ECO
=================================================

Both experiments ran on copies of the freeze run's partition databases with 4 threads, on a
machine that other runs kept fully loaded, so the times below are long against the freeze run's.
Timing is the slow corner. Figures at global route are the flow's estimate on the global-route
parasitics. For the freeze run it gave -56.1 ps on the loop, against -55.4 ps in the flow's
timing of the routed ECO database on its extraction (sign-off read up to -51 ps there).

Accumulate loop
---------------

The loop runs from the stage-4 registers (``stored_fine_q``, ``base_running_q``,
``base_coarse_q`` and the beat sum) through the base select and the 77-bit sum into
``running_q``. In the freeze run's routed ECO database it missed by up to -55.4 ps on 59 of its
228 endpoints. Three things added to the adder's own delay of about 600 ps:

- Synthesis merged the per-lane select registers into one ``base_running_q`` flip-flop for all
  three lanes (228 loads) and seven ``base_coarse_q`` flip-flops for 93 loads each. The placement
  repair drove them through chains of buffers, so the last group saw three buffers::

      u_accum.base_running_q[0]$_DFF_P_/QN    2   1.9 fF   68.4 ps
      place4435/Y (BUFx10)                   77  60.1 fF   47.1 ps
      place4434/Y (BUFx6f)                   36  28.9 fF   67.2 ps
      place4432/Y (BUFx2)                    26  22.6 fF  120.9 ps   slew 147.4 ps
      _33332_/Y (OA222x2)                                   81.9 ps

  and a ``base_coarse_q`` select reached its far loads with a slew of 207 ps, which took the
  first gate of the sum to 94.5 ps.
- The ``stored_fine_q`` flip-flops (x1 scan flip-flops, the only kind) sat at a median x of
  180.5 um against 140.4 um for ``running_q``, and drove a BUFx3 through 11.8 fF: 129.7 ps at
  QN and 72.7 ps in the buffer before the first gate.
- The gated branches that clock the stage-4 registers arrive later than the loop's own branch.
  The tree builder put two delay buffers ahead of the ``stored_clk`` gate and one ahead of the
  ``sum_clk`` gate, so ``stored_fine_q`` is clocked at 383.6 ps and ``running_q[226]`` at
  299.0 ps. This was not changed (see below).

The repair after the tree closed the loop to +1.7 ps on placement parasitics, and global routing
took it to -56.1 ps, so the loop needs its margin from the repair.

Two partition hooks make the fix:

- ``flow/upe_carrier/loop_place.tcl`` runs after legalization. It takes the repair buffers off
  the loop registers' outputs and places the registers again. A select register goes to the
  median of its loads. A stored word register goes halfway between its input's driver and its
  loads, because at the loads' median its input path (read data and forwarding select) missed by
  up to -16.8 ps on 7 endpoints. The outputs are then buffered by position: a select gets a
  BUFx6f for each group of at most 24 loads (grouped along x), fed from a BUFx12f beside the
  register, and a register with more than four loads drives them through a BUFx6f beside it.
  The 143 repair buffers became 141 placed ones.
- ``flow/upe_carrier/post_cts.tcl`` repairs the loop with a margin of its own. It raises the setup
  uncertainty of the ``running_q`` clock pins by ``ACCUM_LOOP_MARGIN`` (60 ps) for the repair
  after the tree, and takes it off before the stage writes its constraints. It fails if the
  margin does not move the loop's slack by exactly that much, which it did when the constraints'
  uncertainty was set to 30 ps in a scratch session. No exception is set on the loop.

========================================  ============  ==============  ==============
loop slack at SS (ps)                     freeze run    placement hook  both hooks
========================================  ============  ==============  ==============
detailed placement, ideal clock           +6.5          +26.3           +26.6
after the tree and repair                 +1.7          +8.3            +60.1 (margin)
global route                              -56.1 (45)    -24.0 (26)      +31.1 (0)
routed ECO, on its extraction             -55.4 (59)    not run         not run
stored word inputs at global route        +34.6         not read        +13.9
design's failing endpoints, global route  79            not read        52
design's TNS at global route (ns)         -2.13         -1.55           -1.39
hold at global route, both corners        -0.5          not read        +2.8
SLVT share at global route                14.09%        14.09%          14.28%
design area at global route (um2)         7,950         7,949           7,947
========================================  ============  ==============  ==============

Numbers in brackets count the loop's failing endpoints. The runs are ``base`` (the freeze run),
``loop`` and ``loop4`` in ``build/h6/orfs``. At global route the worst loop path of the final run
starts at ``stored_fine_q[39]``, clocked at 426.1 ps, whose output now takes 68.7 ps, and ends at
``running_q[147]``. Global routing ended without overflow, with 225,352 um of wire against
224,244 um. The repair after the tree inserted 29 buffers and 856 hold buffers and resized 151
cells (106 of them to another Vt), against 35, 985 and 116 in the freeze run.

The design's failing endpoints at global route are the port-driven clock-gate enables of
``u_ingress`` and ``u_readout`` (5, worst -109.1 ps), which the RTL change to registered enables
removes, the stage-4 beat sum into ``g_lane[*].beat`` (31, worst -47.7 ps, 19 at -41.9 ps in the
freeze run), ``u_ingress`` (5), ``u_corr`` (10, worst -18.0 ps) and ``u_readout`` (1). The beat
sum is not part of the loop and was not worked on.

Routed ECO
----------

``flow/eco.tcl`` used to remove every signal wire and route the partition again from its guides
(the stage took 64 minutes on 7 threads), because the detailed router read the kept wires as
about 335,000 violations. The cause is the extraction at the start of the stage.
``extract_parasitics`` rewrites every wire of the database as chained paths and drops the
router's patches. On the freeze run's ``6_1_fill.odb``:

========================  =============  ==================
wire encoding             as routed      after extraction
========================  =============  ==================
nets with wires           28,357         28,357
wire opcodes              1,769,106      796,748
patch rectangles          50,066         0
========================  =============  ==================

A routed net such as ``_05082_``, written by the router as 31 single segments and vias, becomes
four chained paths (``M1 ( 132129 12915 ) VIA12 ( 132273 * ) VIA23 ( * 14121 ) VIA23 ...``).
In the router's source (``io::Parser::updateNetRouting``) the layer of a segment after a via is
taken against the layer that the path started on, so a path that steps up and then down again
puts its later segments on the wrong layer. The missing patches add minimum-area and
end-of-line errors.

The stage now reads the routed run's own extraction (``6_final.spef``, copied in as
``6_1_fill.spef`` by the ``eco-upe_carrier`` rule) for both corners, and extracts only after
writing its database. It destroys the wires of the touched nets alone before
``global_route -end_incremental``, and the router keeps every other net's wires (its first
passes then route only nets without wires). The slack read from the copied extraction equals
the in-stage extraction's: -99.1 ps setup, -12.6 ps hold, -2,116.1 ps TNS.

The stage was run on the freeze run's routed partition with its own edits, 64 delay cells ahead
of pins below the 8 ps hold margin and one slew buffer (83 cells, 141 touched nets)::

    eco: 83 cells added, 141 nets with new guides
    [INFO DRT-0199]   Number of violations = 529.
    [INFO DRT-0199]   Number of violations = 230.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:48:12, elapsed time = 01:19:44

=================================  ========================  ==========================
routed ECO of the partition        every net from guides     touched nets only
=================================  ========================  ==========================
violations after each pass         10,418, 1,430, 1,303,     529, 230, 225, 1, 0
                                   42, 10, 9, 9, 0
detailed route, CPU time           5 h 44 min                2 h 48 min
detailed route, elapsed            62 min, 7 threads         80 min, 4 threads, loaded
flow's slack after the stage       setup -97.6, hold +7.0    setup -99.2, hold +6.3
=================================  ========================  ==========================

The router works in its incremental mode for its first three passes when any net has wires, and
each of those passes still visits every tile of the die. The first two took 66 and 69 minutes
of CPU, about two thirds of the full route's first passes (99 and 105 minutes), so most of the
gain is in the later passes, which start from 529 violations instead of 10,418. No pin without
an access point (DRT-1231) was reported, so no untouched net had to be opened.

Sign-off ran its routing, drc and timing groups on the result (``build/signoff/h6_eco_keep``,
from a configuration in the build folder that names the run's files). Routing, drc (36 of 126
windows, 12,188 markers in the 15 rules that stock blocks break too, against 11,692 in the
previous ECO's run), electrical, clocks and the constraint checks pass. Slack is the same miss as
before the change::

    fail setup/func/SS: -0.11303 ns (at least 0), ctx_ready to u_readout.u_out_gate.u_icg/ENA;
         82 of 5527 endpoints miss, by 2.221 ns in all
    fail setup/func/TT: -0.016832 ns (at least 0), ctx_ready to u_readout.u_out_gate.u_icg/ENA;
         2 of 5527 endpoints miss, by 0.02307 ns in all

against -110.6 ps (80 endpoints, 2.17 ns) and -14.6 ps after the previous ECO. Hold passes at
every corner, +6.3 ps at FF, +16.7 ps at SS and +11.9 ps at TT (+7.0 and +16.5 ps before).

The stage's script was edited while this run was in its detailed route, and the tool reads its
script as it goes, so after the last report the run stopped on the edit's leftover characters
(``Ambiguous command name "s"``). The database, its constraints and the extraction had been
written by then. The report and GDS steps were run on them separately.

Not run or not checked
----------------------

- The clock skew between the stage-4 gated branches and the ``running_clk`` branch (about 50 to
  85 ps against the loop) is not changed. Removing the delay buffers ahead of the ``stored_clk``
  gate would cost the paths into ``stored_fine_q``, which had 64.9 ps.
- Synthesis still merges the per-lane select registers. Keeping one register a lane needs a
  keep attribute in the RTL or the synthesis script, which are not part of this work.
- The hooks' runs were not routed. A detailed route of an earlier version (stored words at the
  loads' median) was started and stopped during pin access, because with the routed ECO sharing
  the same four threads on a loaded machine neither would have ended within the session. The
  loop's routed and sign-off slack, its hold after the routed ECO, electrical, IR drop and DRC
  are therefore not measured.
- The hooks ran on the freeze run's RTL. The port-driven clock-gate paths still bound the
  design's slack there, so the repair after the tree spent part of its effort on them.

Partition runs on the changed RTL
---------------------------------

Four partition runs followed on the RTL of the changes after the first routed pass, each from
synthesis with 8 threads on a loaded machine, in build folders of their own.

Run c (RTL of ff53ef6, before the loop hooks) was routed to GDS and gave the partition views on
which the top's run was placed. Its global route left two kinds of port path short, both from
``pilot_valid`` or the marker bit into the ingress::

    -53.9 ps    1  pilot_valid -> u_ingress.ready_q/D
    -36.6 ps   65  pilot_valid -> u_ingress.beat_q[*]/D

The port register's 65 hold multiplexers all took their select from ``pilot_valid``, and the
choice of ``ready_q`` between the two pairs' free flags came out nine gates deep. The port
register now loads whenever the port is open, through a clock gate whose enable comes from
registers, and the last taken user is kept in a register of its own for the user comparison
(e3f2030).

Run e (that RTL, with the loop hooks) was stopped after the tree. Its synthesis built the loop's
carry chain 30 gates deep where run c's had 21 (977 against 804 ps to ``running_q[146]`` at
placement, ideal clocks), so the loop stood at -149.9 ps before the repair and at -109 ps after
it. The netlists differ only by the ingress edit, which shows that the depth of a chain left to
synthesis follows the order of its names. The loop's adder is now a Kogge-Stone network written
out in ``upe_prefix_add`` (3dc68b9), 7 levels for its 77 bits.

Run f (that RTL) had the loop at -59.8 ps before the repair after the tree, and the repair left
the design at -44.9 ps on 42 endpoints, the worst still ``ready_q``::

    pilot_data[63] (in)           994.8 + 5.6
    input213/Y (BUFx6f)           16.5
    _42670_/Y (INVx2)              6.3
    _42671_/Y (OR5x2)             66.8
    _42672_/Y (NOR2x1p5)          34.2
    _47714_/Y (XNOR2x2)           38.1
    _47733_/Y (XNOR2x2)           27.9
    _47735_/Y (AO221x1)           22.3
    _47736_/Y (AND2x2)            18.9
    slack                        -50.4 ps (placement parasitics, after the tree)

Synthesis still merged the choice between the two pairs with the marker decode. ``ready_q`` now
takes the active pair's free flag and is cleared by a taken slot marker, so ``pilot_ready`` is
low for one cycle after each slot marker (a6bc769), and the newly active pair decides from the
next cycle on.

Partition run h and its routed ECOs (25 December)
-------------------------------------------------

The machine of the earlier runs was replaced. Run h is the committed flow from synthesis on
43aa98c with 8 threads (``build/orfs``): 27,465 cells at synthesis, about 55 minutes to GDS of
which 45 in detailed route, and no violation after detailed routing. On the flow's extraction the
routed partition was at -28.6 ps setup at SS (TNS -0.81 ns) and -18.0 ps hold, in three groups::

    -28.6 ps   37  ctx_ready -> u_readout.ctx_data[*], credit_q
    -17.8 ps   26  u_accum.running_q[72] -> u_accum.write_coarse_q[*]
    -22.4 ps    3  u_corr.stage3_shift_power[3] -> u_accum.g_lane[*].beat[*]

The ``ctx_ready`` paths start with 103 ps at the port, whose weak driver charged 26 fF of wire to
an input buffer 114 um away; the other two are register paths of mostly RVT gates
(``AND3x1_ASAP7_75t_R`` 97 ps, ``OR3x4_ASAP7_75t_R`` 115 ps).

Four routed ECOs followed, each from the routed run's database (``make eco-upe_carrier``):

ECO 1 (8ee2c5d) swapped the combinational gates of register paths under a 5 ps setup margin to
their SLVT twins (146 gates, SLVT share 15.1% to 15.6%; a trial on the routed database brought
every register-to-register path to +5.8 ps or better), moved the two far input buffers beside their
pins, and fixed hold and slew as before (52 hold pins, 4 slew buffers, 86 cells in all; 28
minutes). The whole sign-off run (``build/signoff/upe_carrier`` of that run) passed 26 groups,
``drc``, ``ir``, ``gatesim``, ``rtl``, ``bench``, ``mutants``, ``coverage`` and ``power``
(30.91 mW) among them, and failed on three::

    fail setup/func/SS: -0.012591 ns, pilot_valid to u_ingress.joined_q; 3 of 5629 endpoints miss
    fail slew/func/SS: 3 pins over; worst eco_slew_826153/A 0.3588 ns (at most 0.32)
    fail slew/func/TT (clocks): 104.18 ps (at most 60), u_accum.fetch3_seen_q$_DFF_P_/CLK

The slew buffers stood beside their single loads, so the long wire from each weak driver stayed
on the buffer's input; the clock slew came from the register leaf that ``post_cts.tcl`` had given
``u_acc_a``'s two RAM clock pins, which also clocks a register 12 um from the leaf buffer.

ECO 2 placed slew buffers beside their drivers where the driver's own output or at most two loads
were over, moved each RAM clock pin (and the registers nearer to it than to the leaf buffer) to a
copy of its leaf buffer driven by the same net (four copies), and swapped Vt a second time after
the extraction, paths from ports included. Sign-off's slack, electrical and clocks groups
(``build/signoff/part_eco2_timing``) then passed electrical and clocks, but setup fell to
-27.2 ps on 31 ``ctx_ready`` endpoints: the rerouted wire from the input buffer, now beside the
pin, to its load about 100 um away read 127.7 ps and 35.5 fF against 97.0 ps and 29.1 fF in
ECO 1. Hold was -1.95 ps at FF on ``u_acc_a``'s address pins, whose clock now came from a copy
whose wire the hold repair had not seen.

ECO 3 put a repeater halfway to the loads of a moved input buffer that lie more than 40 um away
(``ctx_ready`` and one other port) and raised the hold margin to 12 ps. Its sign-off run was
stopped at the routing group with 12,051 rule violations, 7,764 of them M2 minimum area
and 3,602 corner spacing. The
second Vt swap had written the database after the extraction, which rewrites every wire and drops
the router's patches; ECO 1 had written it only before. The swap after routing now runs in a
session of its own on the database written before the extraction (``flow/eco_swap.tcl``), and RAM
input pins take 15 ps more hold margin in the ECO (ECO 4).

ECO 4 (87a3ed9) was the first ECO whose sign-off run (``build/signoff/upe_carrier`` of that run)
passed every group but slack, which missed hold at FF by 1.95 ps on two endpoints, in both modes::

    fail hold/func/FF: -0.001952 ns (at least 0), u_acc_a.address_q[4]$_DFF_P_/QN to
         u_acc_a.u_hi/addr_in[4]; 2 of 5629 endpoints miss, by 0.002165 ns in all

Its setup was +3.4 ps at SS. The miss came from the clock copies: the ECO's hold repair runs
before its detailed route and sees a copy's wires only after extraction.

====================================================  =====================================
ECO                                                   u_acc_a address pins, hold at FF
====================================================  =====================================
ECO 4: copy among its loads, 27 ps margin at RAMs     -1.95 ps (sign-off)
ECO 5: copy beside its leaf buffer                    -15.3 ps (flow's extraction)
ECO 6: copy among its loads, 57 ps margin at RAMs     stopped: the repair saw no RAM pin
                                                      under 57 ps, so nothing would change
ECO 4, then a second pass on its extraction           +11.8 ps (sign-off, worst of the level)
====================================================  =====================================

The pins looked at least 57 ps clear before routing and ended at -2 ps, so the copies' new wires
and the extension of the leaf's input net cost about 60 ps there. The routed ECO now runs twice
(bff7e91), the second pass on the first's result, whose copies its hold repair reads extracted
(96 cells added, 163 nets routed again, about 25 minutes).

The two-pass result is the partition's result of this run. Its whole sign-off run
(``build/signoff/upe_carrier``, recorded in ``runs/signoff.csv`` by ``signoff run --record``) ends
SIGNOFF OPEN with 28 groups passing and slack open on one output endpoint::

    fail output_setup/func/SS: -0.004487 ns (at least 0), u_reset_sync.rst_async_n$_DFF_PN0_/QN
         to pilot_ready; 1 of 75 endpoints miss

The path's gates are SLVT already; its launching register sits on a leaf under
``clkbuf_3_1_0_clk_regs``, whose net also drives the first pass's copy of a RAM leaf buffer
(41.9 fF, 89 ps through the leaf), so it launches 24 ps after the mean arrival that the output
budget counts from. Hold is +11.8 ps at FF, the drop 0.61% on VDD and 0.56% on VSS (at most
0.8%), power 30.95 mW, the SLVT share 15.36% of 29,038 cells, mutants 28 of 30 and 19 of 20, and
coverage 100% of lines and 97.8% of branches. The project's checks on its results pass (scan shift
through the four chains, SLVT share, clock tree with 58.8 ps of skew and a mean insertion of
375.4 ps at SS, floorplan), and each fails on its bad input. The copies belong in the clock tree
step (``flow/hooks/post_cts.tcl``), where the tree's own balancing and the flow's repair after it
would see them; that reruns the partition from its tree and is left to the next run.

Third ECO pass: the reset synchronizer moved towards ``pilot_ready``
--------------------------------------------------------------------

The path that the two-pass ECO left open starts at the reset synchronizer, which placement put at
the partition's east edge (x = 200 um), and ends at ``pilot_ready`` on the west edge. Its wire
crosses the whole partition through two repeaters (200 to 97 um and 97 to 34 um) and an OR3 that
drives the last 32 um. The other paths from the synchronizer end at the east outputs, which had
100 to 129 ps to spare at SS::

    Endpoint               Required    Actual      Slack
    pilot_ready (output)   603.1302    611.8381    -8.7080 (VIOLATED)
    cfg_rvalid (output)    677.7302    577.0062   100.7239 (MET)
    ctx_valid (output)     677.7302    548.6619   129.0682 (MET)

(flow's own timing on the second pass's extraction, which reads 4.2 ps worse than sign-off). On
placement parasitics, moving the OR3 beside its load gained 1 ps, and a larger OR3 lost 3.5 ps.
Moving the synchronizer's registers to x = 120 um, with the buffer on their output and the clock
of the nearest leaf there, gained 57 ps on ``pilot_ready`` and cost the east outputs 10 ps. A third
ECO pass does this on the second's result (``ECO_MOVES``, ``flow/eco.tcl``), then the usual Vt,
hold and slew steps: 11 cells added, 38 nets routed again, and 0 routing violations.

The whole sign-off run of its result, ``signoff run signoff/upe_carrier.toml --record``, says
SIGNOFF PASS with 29 groups passing (frozen, antenna, rebuilt and levels do not apply to the
partition)::

    setup_slack_ns=0.001683 hold_slack_ns=0.012156 power_mw=30.947 cell_area_um2=3771.5
    SIGNOFF PASS upe_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

===============================  ==============  ==============
figure                           two passes      three passes
===============================  ==============  ==============
setup at SS (sign-off)           -4.5 ps         +1.7 ps
hold at FF (sign-off)            +11.8 ps        +12.2 ps
static drop, VDD                 0.61%           0.61%
clock skew (sign-off)            55.6 ps         55.6 ps
port skew (sign-off)             26.9 ps         27.0 ps
SLVT share                       15.36%          15.39% of 29,049
mutants                          28/30, 19/20    28/30, 19/20
===============================  ==============  ==============

The project's checks on the published results pass, and each fails on its bad input: the scan
shift simulation through the four chains, the SLVT share, the clock tree (58.8 ps of skew and
317.0 to 375.8 ps of insertion at SS, mean 346.4 ps), the floorplan and the withdrawn-macro check.
The bench's latency distribution over the workload run is the same on the RTL, the synthesized
netlist and the final netlist (31,493 beats in 7 cycles, 1,489 in 8, 210 in 9).

The setup margin is 1.7 ps, so the partition has none to give to flat timing, where hold inside a
block can read a few ps worse than alone.
