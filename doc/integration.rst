Shrimp-UPE integration notes
============================

Shrimp-UPE is delivered to chip integration as one hard block, ``shrimp_upe``, of 489.24 x 244.62 um on ASAP7. It contains eight placed copies of the hardened carrier partition ``upe_carrier``, with six ``fakeram_256x64`` macros in each, and one ``fakeregfile_128x64`` at the top. Its ports, streams and registers are defined in the Shrimp-UPE interface specification, and its function in the Shrimp-UPE specification.

The block is not signed off as a whole. The partition ``upe_carrier`` is signed off on the changed RTL: its whole sign-off run says SIGNOFF PASS (run h with three routed ECO passes, commit ecb945c, project record "Partition closure: accumulate loop and routed ECO"), and ``make`` publishes it under ``build/upe_carrier``. The top's RTL changed after its last sign-off (a register-port reset fix, the join rules with no carrier enabled, and a join that tells a late slot marker from a new slot by its slot number and by the time since the last record taken, so that no silence of the front end loses a slot and a late slot is not entered again), and the top of the current RTL is not yet signed off. The top of the earlier RTL passes the sign-off command (pass q6j of run q6), but the project's flat timing of both levels misses setup on pilot paths there. No top views are released, and ``make handoff HANDOFF_LEVELS=upe_carrier`` gathers the partition's views alone. Each miss stands in ``signoff/pending`` with its figure.

Top figures below that come from the routed pass on the frozen RTL (top of commit 2618a7d, project record "Routed pass of both levels") are marked *(routed pass)*. Where the changed RTL alters them, this document gives the design as the specification fixes it and marks the figure *(final run)*. Such a figure has not been measured.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff`` and writes ``SHA256SUMS`` there, which ``sha256sum -c SHA256SUMS`` checks.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - file (LEVEL is ``upe_carrier`` or ``shrimp_upe``)
     - contents
     - written by
   * - ``LEVEL/LEVEL.odb``
     - routed OpenROAD database
     - the flow's final step (the partition's routed ECO)
   * - ``LEVEL/LEVEL.gds``
     - layout; the top's includes the partition's
     - the flow's final step
   * - ``LEVEL/LEVEL.v``
     - routed netlist
     - the flow's final step
   * - ``LEVEL/LEVEL.lef``
     - abstract
     - ``flow/abstract.tcl``
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
     - ``flow/abstract.tcl``, one corner a session
   * - ``LEVEL/LEVEL_all_corners.spef``
     - extracted parasitics for all three corners
     - the flow's final step
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - constraints of each mode
     - ``flow/handoff_sdc.tcl`` from ``constraints/LEVEL.sdc``
   * - ``LEVEL/LEVEL_scan_chains.rpt``
     - chain, position, clock and inversion of every scan flop
     - the flow's scan stitching
   * - ``platform/platform_release.py``, ``platform/asap7/``
     - memory set-up script and the release platform that it builds from the installed kit
     - ``make platform``
   * - ``models/``
     - simulation models of the macros and clock gates
     - copied from ``tb/``

The kit has one set of extraction rules, a single density model with no corner variants, so one extraction serves the slow, typical and fast corners, as it does in sign-off. Each level therefore has one SPEF, and its name says so. The partition's SPEF is read once for each of ``u_carrier0`` to ``u_carrier7``, with ``read_spef -path``.

``constraints/LEVEL.sdc`` selects its mode by the variable ``SIGNOFF_MODE`` and places every port delay at the mean clock arrival at the port registers, which it measures on the layout with the sign-off command's procedures. The hand-off SDCs stand alone. ``flow/handoff_sdc.tcl`` reads the project's SDC on the routed database with its SPEF and all three corners loaded and writes it out with ``write_sdc``, so each port delay names a reference register (``-reference_pin``) that lies near the mean arrival at every corner. Sign-off measures one corner a session and can choose another register, but both lie within the port registers' largest offset from their mean arrival, which the partition's sign-off measured as 27.0 ps in run h. The reason for each exception is given beside it in ``constraints/``.

The kit ships ``fakeram_256x64`` and ``fakeregfile_128x64`` as abstracts without layout. Both GDS files contain them as empty cells at their placements (the routed pass's top GDS has no shapes in either cell), so their layouts must come with the memory release at chip assembly.

Memory release platform
-----------------------

The memory release withdraws ``fakeram_256x128``. ``scripts/platform_release.py`` (``make platform``) builds the release platform from the kit's installed ASAP7 platform by copying it whole and then removing what belongs to the withdrawn macro: whole files named after it, its ``MACRO`` in a LEF that holds several macros, its ``cell`` in a Liberty library, its ``module`` in a Verilog model, its cell in a layout, and its name in the platform's make settings. On the installed kit this removes three files, ``lef/fakeram_256x128.lef``, ``lib/NLDM/fakeram_256x128.lib`` and ``verilog/fakeram_256x128.v``. The script then searches the copy again and fails if the name is left anywhere.

Nothing else is changed. The technology LEF, the standard-cell views, the extraction rules, the DRC deck and the other macros are the kit's own files, so the kit's decks apply to the release platform as they do to the kit. The withdrawn macro is instantiated nowhere in the design, and ``scripts/check_withdrawn.py`` checks the final netlists, the LEF set and the GDS for it.

Pins
----

The top's pins, read from its LEF in the routed pass, lie on the die edge. The core is inset by 1.08 um.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 36

   * - ports
     - edge
     - layer
     - position (um)
   * - ``pilot_valid[c]``, ``pilot_ready[c]`` and carrier c's ``pilot_data`` bits
     - west
     - M4
     - y per carrier, in the next table
   * - ``result_valid``, ``result_ready``, ``result_data[63:0]``
     - north
     - M5
     - x 432.48 to 461.57
   * - ``gain_valid``, ``gain_ready``, ``gain_data[31:0]``
     - north
     - M5
     - x 432.29 to 452.26
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - south
     - M5
     - x 432.29 to 440.35
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M5
     - x 209.66 to 209.95
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - south
     - M5
     - x 206.40 to 422.21
   * - ``VDD``, ``VSS``
     - area
     - M9
     - straps, under Power

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - carrier
     - pilot pins, y (um)
     - partition
     - partition origin (um)
   * - 0
     - 194.40 to 228.38
     - ``u_carrier0``
     - (5.184, 188.928)
   * - 1
     - 131.90 to 165.89
     - ``u_carrier1``
     - (5.184, 126.336)
   * - 2
     - 69.31 to 103.30
     - ``u_carrier2``
     - (5.184, 63.744)
   * - 3
     - 6.72 to 40.70
     - ``u_carrier3``
     - (5.184, 1.152)
   * - 4
     - 187.68 to 193.92
     - ``u_carrier4``
     - (217.728, 188.928)
   * - 5
     - 125.09 to 131.33
     - ``u_carrier5``
     - (217.728, 126.336)
   * - 6
     - 113.38 to 119.62
     - ``u_carrier6``
     - (217.728, 63.744)
   * - 7
     - 50.78 to 57.02
     - ``u_carrier7``
     - (217.728, 1.152)

Every partition is placed R0. The pilot buses of carriers 4 to 7 reach the east column through the row channels, with no register at the top. In the routed pass each carrier has 66 pilot pins for the 64-bit beat. The 65-bit beat adds ``pilot_data[65c+64]`` to each group, and carrier c's bits become ``pilot_data[65c+64:65c]``. Their positions *(final run)* follow the same groups.

The eight carriers' front ends must keep their slot markers in step, as the interface specification's Marker beat rules state: no carrier marks a slot after another has marked the slot two later, and none more than 120,000 ``clk`` cycles after another carrier's marker of that slot or a later one. A front end on the base station's common frame timing meets the first rule, and it meets the second while the pilot symbols queued at a slot's end take at most 120,000 cycles, six full-band symbols (118,066). The top relies on them to drain a late marker's slot after every carrier was disabled.

The partition is 202.752 x 54.576 um. Its pins, read from its LEF of run h, are on M4:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - ports
     - edge
     - y (um)
   * - ``pilot_valid``, ``pilot_ready``, ``pilot_data[64:0]``
     - west
     - 11.72 to 36.40
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - east
     - 3.56 to 29.77
   * - ``ctx_valid``, ``ctx_ready``, ``ctx_tag[2:0]``, ``ctx_data[31:0]``
     - east
     - 35.72 to 39.18
   * - ``clk``, ``rst_n``
     - east
     - 19.31 and 19.40
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - east
     - 18.92 to 19.60
   * - ``scan_out[3:0]``
     - east
     - 35.34 to 35.63

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - core, every partition
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - register port, asynchronous to ``clk``

Both clocks enter at the south edge and are timed as propagated clocks with 27 ps setup and 8 ps hold uncertainty. The Liberty views were written with the clocks propagated, so their arcs include the block's clock insertion. The block has no generated or forwarded clock.

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer in its own domain, so the chip may release it at any time. The logic behind the synchronizer resets on clock edges, so the domain's clock must run for the minimum length while the reset is low.

Either clock may stop while the other runs. While ``clk`` is stopped the register side answers ``ID``, ``REG_STATUS`` and unmapped addresses, and a request to a core address waits and is served once ``clk`` runs again.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - a reset of this domain alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every core pipeline, link, sticky bit, the posted-write queue and the core-domain registers are cleared, and software must write ``CARRIER_ENABLE``, ``TARGET_POWER`` and ``KERNEL_THRESHOLD`` again. The SRAM contents are kept, so every configuration context survives. ``pilot_ready``, ``result_valid`` and ``gain_valid`` drop at once. The partitions discard beats up to and including the first slot marker after the reset. Register requests to core addresses get the error acknowledge until the crossing has left reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register side and the register crossing are reset, ``reg_ack`` drops at once, and no request is acknowledged while the reset is low. The ``clk`` domain runs on, a write that the core side has posted completes, and a read in flight is dropped.

The outcome of each reset at every port, also in the first cycle after it ends, is given in the Shrimp-UPE interface specification, section Resets at the ports, and the state that each reset clears in the Shrimp-UPE specification, section Resets.

Port budgets and timing views
-----------------------------

Each budget of the Shrimp-UPE interface specification, section Top-level ports, is the delay outside the block, counted from the mean clock arrival at the port registers. The block's own share of the cycle is the rest, less the setup uncertainty:

=================  ========  ===============  ==============  ==========
interface          clock     outside, func    inside, func    shift
=================  ========  ===============  ==============  ==========
pilot ingress      clk       0.320 ns         0.562 ns        2.0 ns
gains              clk       0.410 ns         0.472 ns        2.0 ns
results            clk       0.455 ns         0.427 ns        2.0 ns
register port      reg_clk   2.0 ns           2.973 ns        2.0 ns
other ports        clk       0.300 ns         0.582 ns        2.0 ns
=================  ========  ===============  ==============  ==========

The views were timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. The pilot path has no register at the top, because the write-back bound counts from the pilot pins, so the west pins lead straight to the ingress registers inside the partitions. ``rst_n`` and ``reg_rst_n`` are bounded to one ``clk`` period from the pin to each synchronizer, with no hold check.

The partition's own views are timed against these budgets, which leave 300 ps of top route on the pilot and test ports:

=========================  ===============  ==============
partition ports            ``func``         ``shift``
=========================  ===============  ==============
``pilot_*``                0.620 ns         2.3 ns
``ctx_*``, ``cfg_*``       60% of period    60% of period
other ports                0.600 ns         2.3 ns
``rst_n``                  0.364 ns bound   4.0 ns bound
=========================  ===============  ==============

The Liberty and LEF views of both levels are written by ``flow/abstract.tcl`` from the routed database and its SPEF, with the clocks propagated and a source latency of 0, in one OpenROAD session for each corner. With several corners loaded, every view would take the slow clock-to-output. The port driver is left out while the views are written, because ``write_timing_model`` would add it to every arc (about 25 ps), and the chip's own cells drive these pins. The input constraints are therefore scalars taken at an ideal slew, and each data input of the partition's views carries a ``max_transition`` of 40 ps (``ABSTRACT_INPUT_MAX_TRANSITION``), which the top must meet: at 189 ps on a pilot pin the flat path into the partition's ingress register ended 53 ps short of the view's figure (project record "Top placement, buffering and clock trunk", section The partitions' input slews). A top that is built on views without the limit, as the routed top of pass q6j is, must be checked by flat timing. The top was built on the partition's views, so its Liberty carries the partitions as they appear in theirs. ``write_abstract_lef -bloat_occupied_layers`` turns every layer that holds a shape into one obstruction over the whole outline, so the top's LEF obstructs M1 to M9 across its whole area, the keep-out included. The partition's LEF obstructs M1 to M5 in the same way, but on M6 it obstructs only the partition's own metal, shape by shape (``ABSTRACT_OPEN_LAYERS``), so that the top can route across the partition in the free M6 tracks. A tool that reads the partition's LEF must take its M6 obstructions as they stand. The OpenROAD global router merges all obstructions of a block on one layer into their bounding box, so the top's flow takes the partition as a cell while the global router runs (``flow/hooks/fastroute.tcl``).

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. At the top both are M9 straps, 1.6 um wide, running the height of the die from y = 1.07 to 243.55 um, twelve for each net at a pitch of 40 um. Their left edges are at x = 10.28 + 40k um for ``VSS`` and x = 13.48 + 40k um for ``VDD`` (k = 0 to 11). The M8 straps below them have the same width and pitch. The partition's supply pins are its M6 straps, ten for each net, 0.288 um wide at a pitch of 5.4 um, which the top's M7 straps (0.544 um at a 20 um pitch) cross. The denser M8 grid of the new design, at a pitch of about 20 um, and its strap widths are *(final run)*.

The top's drop analysis feeds the M9 straps from the bump pattern of ``scripts/top_bumps.py``, which is written into ``signoff/shrimp_upe.toml`` as its supply sources. Each rail has a bump on each of its M9 straps every 50 um up the die, and the two rails are offset by 25 um. A bump feeds its strap at three points 6 um apart. The bump centres are at:

=======  ==========================  ================================  ========
net      x (um), k = 0 to 11         y (um)                            bumps
=======  ==========================  ================================  ========
``VDD``  14.28 + 40k                 26.08 + 50j, j = 0 to 4           60
``VSS``  11.08 + 40k                 51.08 + 50j, j = 0 to 3           48
=======  ==========================  ================================  ========

This is the pattern that the routed pass's sign-off assumed. The new grid will be fed from a pattern derived with it *(final run)*.

The static drop limit is 2.5% of the supply on each rail, with 1.2 mW for each macro. The drops of the two levels add, so the limit is shared:

=========  =======  ===================================================================
level      share    measured
=========  =======  ===================================================================
partition  0.8%     0.61% (4.27 mV), fed where the top's M7 straps cross its M6 straps (run h)
top        1.7%     17.5% on ``VDD`` and 12.6% on ``VSS`` *(routed pass)*, not met
total      2.5%
=========  =======  ===================================================================

Sign-off counts each partition at 30.95 mW (run h, of which about 26 mW is the six RAMs at their Liberty power plus 1.2 mW each).

Keep-out
--------

The keep-out K is reserved for the chip's process and voltage monitor. It spans x = 440.064 to 489.24 um and y = 48.912 to 195.696 um (49.18 x 146.78 um, 6.03% of the outline) and is centred on the east edge. In the block's database it is a hard placement blockage and a routing obstruction on M1 to M7, and the project's floorplan check found no instance in it in the routed pass. The top's M8 and M9 straps continue over it. The monitor can therefore be placed in K on M1 to M7, and it must leave M8 and M9 to the block's grid.

The top LEF of the routed pass does not show K, because its obstructions cover the whole outline. Until the abstract is written with K open on M1 to M7, a chip-level placer sees K as blocked.

Layers
------

===============  ==============  ======  ==========  ============================
level            signal routing  rails   straps      pins
===============  ==============  ======  ==========  ============================
``upe_carrier``  M2 to M6        M1, M2  M5, M6      signals M4, supply M6
``shrimp_upe``   M2 to M7        M1, M2  M7, M8, M9  signals M4 and M5, supply M9
===============  ==============  ======  ==========  ============================

M8 and M9 carry power only. The chip can route no signal across the block, since its LEF obstructs every layer up to M9. Inside the block, the top's horizontal wires cross the partitions on M6 between the partition's own M6 wires. The coupling between the two is in neither level's extraction, and no signal-integrity analysis was run.

Scan and test modes
-------------------

The block has 36 scan chains. Chains 0 to 31 belong to the partitions, with ``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` for partition c. Chains 32 to 34 belong to the top on ``clk``, and chain 35 to the top on ``reg_clk``. No chain crosses a clock domain or ends on a synchronizer's first stage. Lengths in the routed pass:

=========  ==========  ===========  ==========
chains     level       clock        flops
=========  ==========  ===========  ==========
0 to 31    partitions  ``clk``      652 each
32         top         ``clk``      1,010
33, 34     top         ``clk``      1,011 each
35         top         ``reg_clk``  88
=========  ==========  ===========  ==========

The lengths change with the 65-bit beat and the link slices *(final run)*. ``LEVEL_scan_chains.rpt`` gives every flop's chain and position. The ASAP7 scan flop has only an inverted output, so the flop at position p holds the shifted bit inverted p times, and the report's inversion column gives the parity of p. A chain of odd length ends in an inverter, so every chain shifts its bits out as they were shifted in.

There are two modes. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz), and ``scan_en`` also opens every clock gate through its test enable. There is no separate capture mode, since a capture cycle has ``scan_en`` at 0 and is timed as ``func``. ``test_mode`` drives no logic in this design.

Shift opens every clock gate, so it leaves the functional state undefined, and the RTL's simulation assertions (for example the reorder buffer's "entry granted twice") can fire during a shift simulated on the RTL. Both resets must follow a shift before functional use, and the RTL's assertions apply with ``scan_en`` at 0 after them.

Simulation models
-----------------

A simulation of the routed netlists needs the ASAP7 cell models of the platform, the partition's netlist with the top's (the top instantiates ``upe_carrier`` as a module), and the models in ``models/``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - model
     - behaviour
   * - ``fakeram_256x64.sv``
     - Read data is valid only in the cycle after a read and unknown otherwise (a pseudo-random word under Verilator). An unknown enable, or an unknown address or write enable while enabled, makes the whole array unknown. Every access is published to the package ``upe_bench_pkg``, so ``upe_bench_pkg.sv`` is compiled first.
   * - ``fakeregfile_128x64.sv``
     - One write and one read port with a bit mask. A read returns the old word when it meets a write to the same address. The kit's own model has single-port pins and is not used.
   * - ``asap7_icg.sv``
     - ``ICGx1_ASAP7_75t_R``, ``_L`` and ``_SL`` as a latch and an AND gate, since the kit's model of these cells is a UDP with timing checks that neither Verilator nor Icarus reads.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - builds
   * - ``make platform``
     - the release platform in ``build/platform`` with ``scripts/platform_release.py``
   * - ``make publish-upe_carrier``
     - the partition to GDS, its routed ECO, and its LEF and three Liberty views, published in ``build/upe_carrier``
   * - ``make publish-shrimp_upe``
     - the top to GDS on the partition's views, and its LEF and three Liberty views, published in ``build/shrimp_upe``
   * - ``make abstract-upe_carrier``
     - the partition's views again from its routed ECO database
   * - ``make handoff``
     - the SDC of each mode from the published results, then ``build/handoff`` and its ``SHA256SUMS``

``make handoff`` takes the published results as plain files and starts no flow run. It stops when a view has not been published, because make finds no rule to make it. It also stops when the folder holds a file that no rule wrote, and ``build/handoff`` must then be removed before the target is run again.

Open items
----------

``signoff/pending`` lists every miss with its figure and cause. The ones that concern integration are:

- The top of the changed RTL is routed and through its two ECO passes (passes q6i and q6j of run q6), and its whole sign-off run says SIGNOFF PASS: setup +5.1 ps at SS, hold +8.3 ps at FF, no slew or routing miss, DRC and LVS clean. Flat timing of both levels misses setup by 44.8 ps at SS on pilot paths into the east column's partitions, where the top brings up to 189 ps of slew to partition pins whose views assume an ideal slew (see Port budgets and timing views). The views now limit that slew to 40 ps. A top routed on them (run q7) misses the same paths by 34.1 ps after its route, since flat timing also takes its clock reference over the partitions' registers and derates the partition's own clock, and its first ECO pass did not route. The top of the RTL of f5a79ba (run rel3, with the flow's 50 ps margin on the pilot inputs) read -10.0 ps on the worst pilot path in flat timing after its route, and its first ECO pass left -58.2 ps of setup on a reset path into a link slice's clock-gate enable. The flow now gives the gate enables a branch of the reset of their own. The top of 88e1549 (run rel4) is routed with no marker and reads -45.1 ps of setup and -14.8 ps of hold in flat timing before its ECO passes, on a write-back path of the register port. The top of 7521965 (run rel5) did not finish its detailed route (269 markers in one crowded spot west of K at its 25th iteration). The top of the current RTL (run rel7, commit 46dab7f) is routed with no marker and through its first ECO pass (-24.9 ps of setup and -52.4 ps of hold on the flow's extraction), but it is not signed off, so the top's views are not released.
- The routed pass's top missed setup by 667 ps at SS and hold by 58.6 ps, its static drop was 17.5%, and its GDS had DRC markers at the rail stacks *(routed pass)*. The link slices, the write-back slice, the new grid and the rail connections address these *(final run)*.
- The partition closes setup at SS with 1.7 ps to spare, so hold and setup inside a partition can read a few ps worse in flat timing than alone.
- The LEF obstructs the keep-out on every layer, as described under Keep-out.
- Pin positions, scan lengths and the grid change with the 65-bit beat, the link slices and the new grid, as marked above.
