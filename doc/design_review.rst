Shrimp-UPE design review
========================

The architecture was reviewed before design work by working concrete cases through it against the requirements. Findings R cover ordinary operation, L limits, errors and mode changes, and B budgets. After the fixes the revised architecture was reviewed again, and its cases are listed as S. The changes after the first routed pass were reviewed in the same way, and their cases are listed as C. Cases C9 to C14 are faults of the top's RTL found later, each covered by a test that fails on the RTL before its fix. The bench cases banks, envelope and recovery and the posted-write figure of regs were added with these changes, and no result of them is recorded yet. Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run or physical run that covers it. The runs are named as in the testbench and the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Three one-beat users back to back. The second user's beat waits behind the first user's bubble and its own, and the third user's read then displaces its write, so it lands 10 edges after acceptance.
     - high
     - The budget is 7 edges, one bubble and one displaced write. ``pilot_ready`` is low in the cycle in which a held beat takes its bubble, so no beat waits behind another's.
     - b2b_users, and every run that prints ``writeback_latency_cycles`` (at most 9)
   * - R2
     - A carrier has no pilots in a slot, or two uplink slots share a parity in a TDD pattern. With slots closed by parity its slot never closes, the reorder head waits for its first user, the other carriers stop 16 users later, and their next slot close stalls the ingress for good. Two slots also merge.
     - high
     - Every enabled carrier ends every slot with a marker beat. An empty slot is read out as all inactive, and the reorder buffer skips carriers that are disabled in ``CARRIER_ENABLE``.
     - empty_disabled
   * - R3
     - A full-scale RE gives 24 bits of power and 25 of lag product, the exponents add up to 30 bits and the largest pilot count adds 19, which no 128-bit fixed-point context holds.
     - high
     - Block floating point in the stored context (a 6-bit shift and five 24-bit mantissas), a 76-bit running sum, conversion outside the accumulate loop, and no narrowing that can overflow.
     - extremes, against the model
   * - R4
     - Users A, B, A, B without ``first``. A's second run continues from B's generator state and pairs B's REs with A's in the lag products, and a second pilot symbol reloads the first symbol's state.
     - high
     - A user change is always a run start, and a missing ``first`` sets ``protocol_error``. Software rewrites the load state between pilot symbols, within the limits given under S3.
     - b2b_users (interleaved users without ``first``), state_rewrite
   * - R5
     - The construction for x1 was stated so that it builds either an impossible register (Eq. (6) gives R = 17 for M = 4) or, with B = 3, the time-reversed sequence.
     - medium
     - The specification states A = 31, B = 28 and D = 3, works Eqs. (3) to (8), and shows that the construction reduces to look-ahead with R = 31 for M up to 28.
     - workload and b2b_users, whose write-backs are checked against the model's serial generator with beats of one and two REs
   * - L1
     - As R2. Also, a readout overruns when a carrier's first pilot arrives late, and a register read hangs behind readout beats that are not taken.
     - high
     - As R2. The finalizer takes at most 32 cycles a user, and configuration reads return on a path of their own.
     - empty_disabled, and overrun with a register read while ``result_ready`` holds the readout
   * - L2
     - As R1. Also, a beat accepted when a slot close finds the readout unfinished is held for many cycles.
     - high
     - As R1. On an overrun the ingress takes no beat after the marker until the readout has finished, and it sets a sticky bit, so no accepted beat waits.
     - overrun, with the latency of accepted beats at most 9
   * - L3
     - As R3, at exponents 0 and 15 and the largest pilot count.
     - high
     - As R3.
     - extremes
   * - L4
     - User 7 streams alone while software rewrites its state. The next run start loads a stale local copy, so the same traffic gives two sequences depending on whether another user's beat came between.
     - medium
     - The local copy is removed. Every DMRS run start reads the configuration pair, which the pipeline uses at no other time, so no bubble is added. A write takes effect at the first run start whose read follows it.
     - state_rewrite
   * - L5
     - ``rst_n`` falls just after an edge with ``pilot_valid`` and ``pilot_ready`` high. The next edge completes a transfer into a register that is resetting, a registered reset input loses a second beat, ``reg_ack`` stays high for up to 5 ns, and gated registers get no edge during reset.
     - medium
     - Ready, valid and acknowledge outputs are gated by the asynchronously asserted synchronizer output. Each partition has its own synchronizer, and clock-gate enables are forced on during reset.
     - reset_core, reset_reg and reset_both, at the minimum lengths with a handshake in flight, and reset_core also with pilot beats in the partitions' pipelines, during a checked pass and with a marker waiting at every pilot port
   * - B1
     - As R1, with one-beat users c and d: d's read displaces c's write, which lands 10 edges after acceptance.
     - high
     - As R1.
     - b2b_users, with this sequence
   * - B2
     - As R3, from the ingress rate of up to 1.1 M REs of one user in a slot, which adds 21 bits.
     - high
     - As R3. The running sum is sized for that count.
     - extremes
   * - B3
     - The outline was given as 482 x 241 um, where the rule gives (25,520 + 33,988) / 0.53 = 112,300 um2, about 474 x 237 um. The partitions start at about 70% with their macros counted, and the top's sign-off figure reads high because it counts the partitions as macros.
     - medium
     - The arithmetic is corrected. The project's floorplan check measures the flat starting utilization. A trial placement and global route of one partition on its outline decides the partition shape before freeze, with the spare height or narrower channels as the fallback.
     - trial placement and global route of one partition, with overflow and utilization in the run table; the outline was fixed at freeze at 53.0% flat (489.24 x 244.62 um), and the top's first floorplan was found unroutable and widened (``runs/first_pass.rst``)
   * - B4
     - The partition's drop check fed its M6 supply pins over their whole length, and the top saw them only as pins, so at a 50 um M7 pitch about 8 mV (1.2%) along M6 was counted in neither share.
     - medium
     - M7 straps at a pitch of 25 um or less, and the partition's drop analysis fed at the points where the M7 straps cross its M6 straps.
     - the partition's ir check fed at the crossings of the top's 20 um M7 pitch: 0.71% against 0.8% (run freeze, ``runs/freeze_pass.rst``). The top's ir check has not run yet.
   * - S1
     - A user has two allocation segments in one pilot symbol. Each ``first`` reloads the same stored state, but the sequence follows the subcarrier position, so every segment after the first is stripped with the wrong Gold bits.
     - high
     - Settled by a software rule in the interface specification. Software gives each contiguous allocation segment and each frequency hop of a user its own user tag with its own context, and combines the segment estimates outside the block. The segments share the 256 tags of their carrier.
     - banks (one terminal with two allocation segments on tags 40 and 41)
   * - S2
     - A carrier is enabled, or a core reset falls between markers. The carriers' slots are not identified, so the result stream hangs or pairs users of different slots.
     - high
     - Fixed. The marker carries the 16-bit slot number. After a reset a partition discards beats through the first marker, and the top joins at the largest slot offered. Enable changes are latched when the head moves to a new slot, a carrier that offers a later slot has its positions in the head slot skipped, and older records are drained.
     - reset_core (reset between markers), empty_disabled (carrier enabled and disabled during traffic)
   * - S3
     - Software cannot rewrite the generator state between pilot symbols. The window between a user's last run start of one symbol and its first of the next is short and nothing signals it, and the rate was planned over the whole slot.
     - high
     - Fixed by two x2 banks (words 1 and 3) selected by the beat's ``odd`` bit, so a bank is written while the other bank's symbol runs, and by the symbol-end marker and ``CARRIER_SYMBOLS``, which open each window. The specification derives the envelope, and C3 and C4 give its limits.
     - state_rewrite, banks, envelope
   * - S4
     - The asynchronously asserted reset reaches synchronous logic and the SRAM controls, so an assertion close to an edge can leave flops or a macro write half done.
     - high
     - Fixed. The asynchronously asserted output gates only the port handshakes. Internal resets, clock-gate enables and memory controls come from a copy that asserts on a clock edge. Configuration survives a core reset.
     - reset_core, reset_reg, reset_both
   * - S5
     - A core reset alone leaves the register port waiting for an acknowledge that never comes, or lets a held request execute twice.
     - high
     - Fixed. Both halves of the register crossing are reset when either reset is low, and the core half leaves reset after the register half, so they restart in the same phase and no held request is executed twice. A pending request ends with an error acknowledge (``reg_rdata`` all ones, ``REG_STATUS.interrupted``).
     - reset_core, with the reset in each phase of a register transfer, and regs
   * - S6
     - The finalizer's gain write-back overwrites a gain that software wrote after the readout sampled the old one.
     - medium
     - Fixed. Each user has a ``sw_written`` flag, and the newer software write wins.
     - state_rewrite and b2b_users, where software word-2 writes race the finalizer's write-backs
   * - C1
     - Software writes word 3 for a user's pilot symbol 3 early in slot k + 1, and the finalizer's word 2 write-back for slot k lands after it. The hi macro has no write mask, so the write-back stores zeros above bit 12, word 3 becomes 0 (the stuck state of x2), and every odd-symbol run start of the user strips with x1 alone.
     - high
     - Every single-word write, from software or the finalizer, is a read-merge-write in the partition, with no other link access between the read and the write, so no write changes another word.
     - banks (word 3 of user 0 written after its finalizer write-back, of user 255 before it), regs (words 2, 3 and 0 rewritten in turn)
   * - C2
     - Software writes words 0, 1 and 3 for users 0 to 255, then updates only word 1 of user 0 for a later symbol. The word 1 write takes x1 from the carrier's one staging register, which holds user 255's x1, or 0 after a core reset.
     - high
     - The merge of C1 keeps the stored x1, and the staging register is removed. A word 0 write goes to the pair itself.
     - banks (most word 1 writes follow another user's word 0), regs (the same, and word 1 first after a core reset), resets (word 1 of one user first after every core reset)
   * - C3
     - A user changes its start position between slots. x1 is shared by both banks, so it can change only after the user's last pilot symbol of the slot has ended. With double-symbol DMRS at the end of the slot and SRS after it, about 95 us remain for up to 4,096 writes of up to 30 ns, and the parity status gave software no event to start from.
     - high
     - A symbol-end marker after each pilot symbol and a count of ended pilot symbols (``CARRIER_SYMBOLS``). The specification derives the window for start-position changes, and the interface specification states it as a software rule, with a fresh user tag as the alternative.
     - banks (start positions changed after the last pilot symbol of a slot, bank writes timed by ``CARRIER_SYMBOLS``)
   * - C4
     - The rate was worked with three-beat runs and the 25 ns write. The shortest DMRS run is two beats a stream, so a user takes 192 cycles (175 ns) of a carrier's symbol, while eight carriers need eight writes of up to 30 ns in that time.
     - medium
     - A bank's window is the processing time of the other bank's symbol, opened by the symbol count. The specification derives the envelope: the runs of a symbol must average at least about 3.1 beats a stream, which covers a full-band carrier with DMRS type 1 up to 256 users and type 2 up to about 170. Shorter runs are outside it and are stated as such.
     - regs (``FIGURE posted_write_ns``, at most 30), envelope (idle banks rewritten on all carriers with runs of 3.125 beats a stream on average, at 25 ns a write where the derivation takes 30)
   * - C5
     - The link slices as first placed left register-to-register hops of 250 to 350 um. For the west column the slice beside the partition is at the column gap, about 250 um from the corridor beside the keep-out and 350 um from T_N.
     - medium
     - Register slices with skid buffers on the readout link, the configuration link and the read return, with a slice in the row channel at about x = 320 um for carriers 0 to 3, so that no hop spans more than about 200 um. The arbiter's pacing, the finalizer's budget, the reorder depth and the interface's latency figures are rechecked with the added cycles. The finalizer's write-back crosses K to the register port in a slice of its own (``u_wb_slice``), and the carrier enables are registered again beside the reorder buffer, since placement run p2 left the write-back 775 ps short.
     - bench (every case, with the write-back slice and the enable copy); planned: placed and routed timing of every link hop at SS, and the bench's ``res_per_kcycle`` and ``writeback_latency_cycles``
   * - C6
     - The top's gain slice drives its clock-gate enable from ``gain_ready``, an input port, so the enable path starts at the port in the same cycle.
     - low
     - Clock-gate enables come from registers at both levels. A register loaded from a port-driven enable uses a data enable (hold multiplexer).
     - planned: the top's placed and routed timing, with no port-to-gate path
   * - C7
     - ``odd`` was read as the parity of the OFDM symbol index. With DMRS in symbols 2, 7 and 11 the last two symbols are both odd, so they share one bank, and the bank of symbol 11 cannot be written while symbol 7 runs.
     - low
     - ``odd`` is the parity of the user's pilot-symbol ordinal within the slot, 0 for its first pilot symbol, so symbols 2, 7 and 11 give 0, 1 and 0.
     - banks (DMRS in symbols 2, 3, 11 and 12, whose ordinal parity differs from the symbol index's)
   * - C8
     - The top grid was sized from the M8 and M9 drop alone. The M7 segments between M8 straps, 0.544 um wide at a 20 um pitch and 0.40 ohm a square, drop about 11.6 mV (1.66%) at a 40 um M8 pitch, nearly the top's whole share.
     - low
     - The grid derivation counts the M7 segments. M8 and M9 are 2 um straps every 6 um, fed from a 40 um bump array, with two more M7 pairs over the middle of each partition column.
     - the top's ir check on the routed pass's database with the new grid built on it (1.42% on VDD, 1.52% on VSS, ``runs/top_grid.rst``); a top routed with the grid is still to be checked
   * - C9
     - ``reg_rst_n`` rises 400 ps before a ``reg_clk`` edge and reaches the register side's synchronizer 800 ps later than the crossing's, so the crossing leaves reset an edge first. A read raised in the first cycle after the rise flips ``req_toggle`` at that edge and again at the next, runs twice on the core side and is acknowledged at once with the previous read's data.
     - high
     - A request is issued to the crossing only while both synchronizers are out of reset.
     - ``make regs-reset-sim`` (the register port alone, with the two releases an edge apart in either order and at the same edge, 96 cases)
   * - C10
     - ``CARRIER_ENABLE`` is 0 across a slot boundary. The head skips every position of every slot at one a cycle, so when the carriers are enabled again their records are older than the head and are drained, and up to 127 slots of results are lost without an error bit.
     - high
     - At a slot boundary with every carrier disabled the top returns to the join, and the head slot holds a floor that follows the drained records. The join starts no earlier than the floor.
     - enable (mask 0 for a slot and 3,000 to 24,000 idle cycles, then three slots sent whole)
   * - C11
     - A carrier disabled at a core reset is enabled while the join waits for a late carrier. Its records of the join slot that came before the enable were drained, so users 0 to 2 of that carrier are missing from the join slot.
     - high
     - Before the join a disabled carrier's records are drained only below the floor, or while no carrier is enabled. The join counts a carrier whose header is past user 0 from the next slot, and starts once the mask has stood for five cycles.
     - enable (three pairs of carriers, the enable 40 or 300 cycles after the other carriers' markers, every result and gain of the join slot)
   * - C12
     - ``CARRIER_ENABLE`` is 0 across two slot boundaries, and the front end is then silent for 128 to 255 slots. The floor stays at the slot after the last head slot, looks later than the slot with which the carriers resume, and the head is set to it. The carriers' records then look older than the head and are drained, and the results of up to 128 slots are lost without an error bit.
     - high
     - The floor is compared with no new slot's header. Only a late header, one that arrives within 131,072 cycles of the last record taken with the number of the last slot taken or of the slot before it, counts from the floor (C14).
     - enable (mask 0 for two slots, a silence of 100 to 300 slot numbers, then the first slot after the enable and the next ones sent whole)
   * - C13
     - The first mend of C12 dropped the floor after 4,096 cycles without a record. Carrier 0 alone is enabled when slot k becomes the head slot, several of its results of k are sent, every carrier is then disabled, and carriers 1 to 7 are enabled before their markers of k, which come 20,000 cycles or more after carrier 0's. The join then starts at k again, and carriers 1 to 7 send their words of k after carrier 0's user 6.
     - high
     - Carriers 1 to 7's headers of k arrive within 131,072 cycles of carrier 0's last record of k and carry the number of the last slot taken, so they are late. The join takes the floor k + 1 for them, and their records of k are drained.
     - enable, late-marker step (markers of k on carriers 1 to 7 20,000 or 30,000 cycles after carrier 0's, every carrier disabled after carrier 0's words of k and carriers 1 to 7 enabled before their markers, then no word of k from carriers 1 to 7, the order kept, and the next two slots sent whole)
   * - C14
     - The mends of C12 and C13 judged a carrier by the step from its own last slot, kept within 64 numbers of the head while the carrier was silent. Slot n on every carrier, then carrier 0 alone for slots n + 1 to n + M, every carrier disabled in slot n + M + 1, a silence of J slots, and slots n + M + 2 + J on every carrier after the enable. With M = 10 and J = 250 no result word of any carrier comes for 6 slots, and with M = 70 and J = 200 for 56 slots, because carriers 1 to 7 step less far from their last slot than the floor does and the head is set to the floor.
     - high
     - No carrier's history is kept. The marker rules of the interface specification bound a late header to the last slot taken or the slot before it, and to 131,072 cycles after the last record taken. Only such a header counts from the floor, and every other header is a new slot.
     - enable, resume step ((M, J) = (10, 250) and (70, 200), the first three slots after the enable sent whole)

An enabled carrier that stops sending slot markers no longer holds the result stream, because a disable now takes effect at the head's position. This was listed among the weaknesses before. The recovery case covers it. The reorder buffer skips a disabled carrier's waiting position only after its enable bit has been clear for two cycles, because the arbiter grants from a mask up to three cycles old. This rule was listed among the weaknesses as untested. The disable race at the end of the empty_disabled run now tests it, and a copy of the RTL without the rule fails there, with carrier 0's granted result sent after carrier 1's.

The kit's model of ``fakeregfile_128x64`` has single-port pins, so the reorder buffer is simulated with a model of its own that has the real write and read ports.

Weaknesses found since the reviews, and not fixed:

- Before the join, while some carrier is enabled, a disabled carrier's records wait unless they
  are late, so that a carrier enabled before the join keeps the join slot's results.
  A disabled partition with traffic then overruns if an enabled carrier never offers a header.
  After the join, and while no carrier is enabled, it does not stall.
- The join tells a late header from a new slot by its number and by a window of 131,072 cycles from
  the last record taken. When the result stream holds back the last record of a slot for about
  127 ms, a new slot 255 or 256 slots later can reach the top inside the window, and it is then
  drained as late. The interface's marker rules exclude this case, and no test covers it.

- Runs of one beat read the configuration pair in every cycle and can hold off register and readout
  accesses without bound. The register acknowledge then waits, as specified.
- A slot with an odd number of pilot symbols for a user ends on the bank that the user's first
  pilot symbol of the next slot uses (ordinal 0 is even in every slot). Word 1 of every such user
  (up to 2,048 writes, about 61 us at 30 ns) must then be written in the gap between the slots.
  Single-symbol and {2, 7, 11} DMRS are affected. Where the front end sends pilot symbols back to
  back across the slot boundary this does not fit, and the envelope case does not cover it.
- Mutant survivors, each still wanting a better test. Partition (27 of 30 and 19 of 20 caught):
  the stage-2 clock-gate enable of ``u_corr`` stuck on, the reset value of ``fetch3_valid_q`` stuck
  at 1 (the spurious fetch is overwritten), and the reset value of ``active_pair_q`` stuck at 1 (the
  two pairs are symmetric and the specification does not say which starts). The
  ``readout_done`` survivor of the ingress is caught since the overrun case offers its beats at
  once. These figures come from mutant runs before the last two RTL changes (the ingress port
  register and the prefix adder). On the RTL of those changes the partition's sign-off run of run h
  caught 28 of 30 and 19 of 20; its survivors are the stage-2 clock-gate enable of ``u_corr`` stuck
  on (once in each draw) and the reset value of ``fetch3_valid_q`` stuck at 1. Neither changes
  what the block shows. With the gate held open the stage-2 registers also load in cycles without
  data, from stage-1 registers that have not changed, and their readers load from them only in
  data cycles. A reset value of 1 in ``fetch3_valid_q`` makes ``stored_fine_q`` load once more at
  the first edge after reset, and that word is never selected, since the seen bitmaps are clear.
  Mutated copies of the RTL passed all 11 bench runs, and a trace of every partition output and
  every RAM pin, with random initial state, matched the original cycle for cycle. The neighbouring
  mutants (enable stuck at 0, next value stuck at 0) fail every run. No equivalence proof was run,
  so these rest on the argument and the traces, and a black-box bench cannot kill them.
- Top mutants. The CI run of commit f5a79ba in a clean clone, with the mended join and register-port
  reset and the bench's enable run, caught 27 of 30 and 19 of 20, and its four survivors are the
  four argued below. The mutant run of commit b4f9492 in a clean clone caught 27 of 30 and 19 of 20, with
  the same draw as the top's sign-off run of commit b65258f (27 of 30 and 15 of 20). Four of that
  run's survivors are now caught by directed steps at the end of two runs. The empty_disabled run
  disables carrier 0 while the head waits at its user 0, one cycle later in each slot, and with the
  grant term of the reorder buffer's ``claimed_at_head`` stuck at 0 the head skips a position
  granted in the cycle in which it sees the disable or the one before, whose result then leaves out
  of order. The regs run holds the configuration pair of carriers 3, 5 and 7 with run starts until a
  posted write waits for its acknowledge, and it then releases the results held at the port, so that
  write-backs meet the full link. There the link gate of carrier 5 held open replaces a waiting
  posted write, and the ``wb_pending`` clear and the ``wb_user_held`` load of carrier 7 lose a
  waiting write-back. The other four change nothing at the ports, by the arguments below, and no
  equivalence proof was run. The arbiter's ``later_following`` for carrier 3, with bit 0 of ``user
  != 8'd0`` stuck at 0, differs only while the head copy stands at user 255 on a carrier above 3.
  The reorder buffer uses that flag three cycles after the copy, when the head has moved at most
  three positions, and carrier 3's first position of the next slot is four to seven positions on.
  The output register of carrier 6's ``u_cfg_part`` slice, loaded whenever its output is open,
  differs only in cycles in which its valid falls or stays low, and the partition acts on link data
  only with valid. The finalizer's ``gain_candidate`` with its step-4 match inverted loads at every
  step but step 4, and its last load, at step 16, takes the same gain step and header gain as step
  4, while the output register reads it at step 17 alone. With ``u_regs.prefer_post`` of carrier 6
  inverted, a link on which a posted access and a write-back both wait takes the one of the kind
  that went last, instead of alternating. Both orders are allowed, because a write-back and a
  software access of another word are independent, and only the landing time of a software write can
  change, when two write-backs of the carrier wait behind run starts.
- Synthesis maps the same logic differently when names change order: a test-only edit moved the
  partition from 26,712 to 26,053 cells, and an edit of the ingress alone took the accumulate
  loop's carry chain from 21 to 30 gates (804 to 977 ps at placement). The loop's adder is now a
  prefix network written out in the RTL (``upe_prefix_add``), but other paths keep this
  sensitivity.
- The partition's stage-4 registers behind the ``stored_clk`` and ``sum_clk`` gates are clocked 50
  to 85 ps after the loop's own branch, because the tree builder put delay buffers ahead of those
  gates. This skew is not corrected.
- Synthesis merges the accumulate loop's per-lane select registers (one ``base_running_q`` for all
  lanes, 228 loads). The flow's loop placement buffers them again by position, and no keep
  attribute stops the merge.
- The east column's pilot buses cross the channels with no register at the top, which the latency
  bound forbids. Their budget is 300 ps of top route. At the top's global route two such paths
  took 145 and 289 ps.
- The top's flow judges the pilot paths on the partition's Liberty view and takes the port
  budgets' clock reference from the top's registers, while flat timing takes it over the
  registers of both levels and derates the partition's own clock as well. On run q7's routed
  top the same east-column path read +14.9 ps on the view and -34.1 ps flat. The flow's SDC
  therefore times the pilot inputs 50 ps tighter than sign-off does, a margin taken from this one
  measurement.
- The two clock gates of a link slice can hang on different branches of the tree. In run q7 the
  output registers of ``g_link[1].u_ctx_row`` were clocked 68 ps after its skid registers at FF,
  and the hold cells that this took packed the slice's end of the row channel so that the first
  ECO pass could not route there. The flow now joins each slice's gates on one net after the tree
  (run q8, judged at global route only), and the spot still holds 42 hold cells there.
- The top's link slices add about 7,200 cells at synthesis (23,836 against 16,591 at freeze), which
  takes the flat starting utilization of the fixed outline to 54.6% with the other changes after
  freeze (the floorplan check on run q3), against 53% at freeze.
- The placer rejects the top's placement boxes as regions (GPL-0302, GPL-0304), and fixing
  registers in their boxes did not converge. Link slices are moved into their boxes after global
  placement. T_N and T_S are measured only.
- The top's hop skew budget of 60 ps is missed: hops spread from about -190 to +70 ps by class at
  the top's global route, with the designed trunk.
- The top's long nets still leave slew misses at global route (204 pins in the last placement
  run), on nets whose global-route guides run 2.3 to 4.5 times their placement estimate.
- The top's abstract LEF blocks the whole outline on M1 to M9, the keep-out included, so a chip
  placer cannot use the keep-out from the LEF alone.
- The routed ECO keeps the wires of nets that it does not touch, but the detailed router's first
  passes still visit the whole die, so an ECO costs most of a detailed route's time.
- The write-back slice offers one record at a time, so a record for a link whose holding registers
  are full holds the next record for any other link. The specification argues that the slice is
  always empty when the next record comes (one record in 26 cycles, holding registers free within a
  few). That holds only while run starts leave the configuration pair free. In the regs run's link
  backlog a second write-back of the carrier waits in the slice behind the first, which waits at the
  full link. Only one carrier is active there, so the hold-up of other carriers' write-backs is not
  tested.
- The landing delay d + n of the interface specification counts the cycles in which run starts take
  the configuration pair, but not the service of link accesses queued ahead of the write. Behind
  one-beat runs the regs run's backlog has eight posted writes to carrier 3 acknowledged (four to
  carrier 7) before the next write waits, and once the pair is free each of them takes about five
  cycles of the partition, so the last of them can land well after d + n. In traffic whose runs have
  two beats or more, a write is served before the next one arrives and the rule holds. This follows
  from the partition's request states and was not measured.
- The top's horizontal wires cross the partitions on M6, in the tracks that the partition's own
  M6 wires leave free, because the row channels alone (8 um once the partition routes in the 1 um
  between its rows and its edge) did not let any global route of the top converge (runs t3 to t8).
  A top wire there can run beside a partition wire for the partition's whole width, and that
  coupling is in neither level's extraction, so flat timing does not see it.
- The top's clock nets are routed with the default width and spacing, since the tree's
  non-default rules kept its global route from ending. Their coupling to neighbouring signals is
  larger than the rule would allow, and no signal-integrity analysis was run.
- The partition closes setup at SS with 1.7 ps to spare (run h, third ECO pass), which flat timing
  can eat, since hold and setup inside a block read a few ps worse there than alone.
- The specification first stated that the accumulator's write buffer is never read by a following
  run of the same user. The retiming showed the case (user A, one beat of B, then A at full rate),
  the forwarding path was kept, and the specification's argument was corrected.

- The top's detailed router puts a top wire on a partition's VDD strap on M6 at the same place in
  runs q3, q4 and q5 and at another in run q6 and in its ECO pass q6f, inside the view's pin and
  obstruction and the top's own obstruction over the strap, and reports no marker for it. The cause
  in the router is not known. The top's ECO pass finds such nets before and after its route and
  routes them again; in pass q6f the net was clear after one more route, and sign-off's LVS found
  no short.
- The top's detailed route ends at iteration 25. In run q5 its 13 markers all lie at the
  keep-out's north-west corner, where the tree stage packed the cells to about 84% of the free
  area. Run q6 limits the placement density there, its route ends at iteration 16 with no marker,
  and sign-off of its ECO pass q6f found no marker at the corner and no DRC error.
- The keep-out's routing blockage reaches 0.2 um further across each layer's tracks. The guard
  takes about five tracks on each side of K that the corner's nets used.
- With the other nets' wires kept, the top's ECO pass did not converge on runs q4 and q5, and on
  run q6 (pass q6e) it converged but its touched nets detoured by up to 428 um. The pass now routes
  every net again (about 110 minutes on 14 threads), and in pass q6f the touched nets still
  detoured, because the pass's global route counted the kept wires as used tracks. Removing every
  wire before that route keeps the guides local (q6g), and the pass with that order (q6i) meets
  setup at every corner in sign-off. Routing every net again takes about 110 minutes, and the
  second route of the net on the strap two more full sweeps of the die.
- The partition's Liberty views take their input constraints at an ideal slew, and the top of
  run q6 brings up to 224 ps to partition pins. The top's sign-off, which reads the views, does
  not see it; flat timing reads -44.8 ps on pilot paths into the east column's partitions
  (pass q6j). The views now carry a 40 ps limit on their data inputs, tested to global route
  (run q7), and a routed top with it has not been signed off.
- The top's second ECO pass keeps every other wire, whose global route can still detour the
  nets that it touches; in pass q6j it touched 263 nets and its route ended with no violation.
- The port registers are brought to the mean clock arrival by delay buffers at their clock pins,
  measured on placement parasitics after the tree. Routing moves them again, and nothing corrects
  that afterwards.

Weaknesses of earlier lists that the changes after the first routed pass address, each still to
be confirmed by the runs that the pending list names: the clock-gate enables from ports (all
enables now come from registers, at both levels), ``rst_n`` into the gain slice (it now gates the
output ports only and reaches no flop), the partition's assertions before reset (gated on a
reset-seen flag, netlist differences traced to name order), the top's M8 and M9 straps (2 um every
6 um, with a bump array) and the M2-to-M7 via stacks (replaced by M5 and M6 straps in the top's
rows), the top's repair (long nets buffered at placement), the ECO's full reroute, and the
pilot_valid decisions into the ingress's port register and ``ready_q`` (the register now loads
whenever the port is open, and pilot_valid enters the last gate of ``ready_q``).
