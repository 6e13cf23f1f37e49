Shrimp-UPE specification
========================

Shrimp-UPE is the uplink per-user power and timing pre-estimator of the baseband SoC. For every uplink user of eight 100 MHz component carriers it estimates the received power, a timing offset and a delay-spread class from the pilot resource elements (REs), and it returns a new digital gain and an estimator-kernel index for each user in every 0.5 ms slot. The block is built on ASAP7 for a core clock of 1.1 GHz. It contains eight identical hardened carrier partitions (``upe_carrier``) and a top level (``shrimp_upe``) that holds the shared finalizer, the reorder buffer and the register port.

The ports, fields and registers are defined in the Shrimp-UPE interface specification. The faults found in the architecture and their fixes are listed in the Shrimp-UPE design review.

Levels and data flow
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - module
     - contents
   * - top
     - ``shrimp_upe``
     - register port, arbiter, finalizer, reorder buffer, gain output
   * - partition
     - ``upe_carrier``
     - one per carrier (``u_carrier0`` to ``u_carrier7``), hardened once and placed eight times

Each partition takes pilot REs from the FFT front end at two REs per cycle, regenerates the Gold pilot sequence, strips the pilot and accumulates, per user, the received power and the complex correlations across subcarriers at lags 1 and 2. Its six ``fakeram_256x64`` macros form three pairs of 256 x 128 bits. Two pairs hold the accumulator contexts of the slot being accumulated and of the slot being read out, and the third pair holds each user's pilot configuration. At the end of a slot the partition reads out the contexts of all its users to the top. The top arbitrates the eight readout links into one finalizer, which computes the results and the new gain, sends the gain to the front end and back to the partition, and places each result in a reorder buffer that emits results in the scheduler's order.

The correlation lag count is the package constant ``LAGS`` (1 or 2). It is 1, which came nearest the planned partition size at trial synthesis. With ``LAGS`` = 1 the lag-2 sums are zero. Throughput does not depend on it.

Partition pipeline
------------------

A pilot beat carries two REs (or one) of one user, with a shared exponent, the user tag and the flags ``first`` (run start), ``kind`` (DMRS or SRS), ``odd`` (bank of a DMRS run start) and ``marker``. A marker beat carries no REs and is a slot marker or a symbol-end marker. A run is the sequence of beats from one run start to the next. A beat whose user differs from the previous data beat's user is a user change, and it is always a run start. The first data beat after a marker of either kind or after reset counts as a user change.

Edges are counted from E0, the edge at which the partition's ingress register takes the beat. Because the top has no register on the pilot path, E0 is also the edge at which the top-level pilot port accepts the beat. A memory access at an edge means that the macro captures its address, enable and write data at that edge.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - edge
     - stage
     - work
   * - E0
     - accept
     - beat taken into the ingress register
   * - E1
     - pre-add
     - I + Q and I - Q pre-adds, magnitudes of I and Q, lag history and partner select (a partner outside the run is zero), operand registers of each term, exponent sum of each term, configuration pair address loaded for a DMRS run start
   * - E2
     - multiply
     - unsigned squares of the magnitudes of I and Q, each Gauss product in two parts, configuration pair read, accumulator pair address loaded on a user change, seen bit read and set
   * - E3
     - strip
     - Gauss post-add and the two parts of each product in one sum, power sum, the low two bits of each exponent shift, Gold bits from the loaded or running state, rotation of each lag product by the pilot phases of its two REs decoded into a swap and two negations, accumulator pair read
   * - E4
     - align, sum
     - rest of the exponent alignment, rotation of the lag products and the beat's sums, accumulator read data captured with the bit shift of expand, base select decoded
   * - E5
     - accumulate
     - base select (running sum, expanded context or zero, with the byte shift of expand) plus the beat's sum
   * - E6
     - compress
     - shared shift from the five lanes, lanes shifted by whole bytes into the write-data register, pair address and enables
   * - E7
     - write
     - bit shift of compress, the accumulator pair captures the word, a slot marker closes the slot, a symbol-end marker increments the symbol count

The pilot is stripped after the multipliers rather than before them. A lag product of two stripped REs equals the product of the raw REs rotated by j^(k(n) - k(m)), where k is each RE's pilot phase in quarter turns, and the power term needs no strip at all. The result is exact, and it lets the multipliers start before the configuration read of a run start has returned. The Gold bits depend on that read, so at E3 they only set the swap and negation flags, which are applied at E4 after the exponent shift. A negated term enters the beat sum complemented, and the two carries that complete the two's complements of a lane are the carry inputs of the E4 sum and of the accumulate.

Each multiplier is split at the E2 register. Its 12-bit operand (I, Q or the partner's I) is taken as a signed upper half and an unsigned lower half of six bits each, E2 forms both half products with the 13-bit operand, and E3 adds the four half products of a lag product's real or imaginary part, Gauss post-add included, in one sum. The power of an RE is formed from the magnitudes of I and Q, which E1 registers for the squares alone, so each square is unsigned and counts each cross product once.

The ingress inserts one bubble before a user change, which needs a second access to the accumulator pair. The beat is accepted, held one extra cycle, and ``pilot_ready`` is low in the cycle in which it is held, so no other beat waits behind the bubble. Its stages then run one edge later (E7 at the eighth edge after acceptance). Beats of one user are not stalled, also across ``first`` and across idle cycles. The accumulate with its base select is a one-cycle loop. Neither conversion is inside the loop. Expand shifts the read data by the low three bits of its shift before the read data is captured, and the base select places the captured value by whole bytes. Compress forms the shared shift from the running-sum register and loads the write-data register with the lanes shifted by whole bytes, and the shift by the low three bits lies between that register and the macro pins, which have most of the E7 cycle to spare.

Write-back latency
~~~~~~~~~~~~~~~~~~

The write-back latency of a beat is the number of edges from its acceptance at the top-level pilot port to the edge at which the accumulator pair captures a word that includes it. The bound is 9.

========================================  =====
contribution                              edges
========================================  =====
pipeline, E0 to E7                        7
user-change bubble                        1
write displaced into the write buffer     1
bound                                     9
========================================  =====

The bound is reached by three one-beat users back to back (A, B, C). A is accepted at edge t and writes at t + 8. B is accepted at t + 2, and C at t + 4, so C reads at t + 8 and displaces the A write, which lands at t + 9, 9 edges after its acceptance. A beat that is not a user change has a latency of at most 8. A symbol-end marker is held for a cycle as a user change is, with ``pilot_ready`` low, so no data beat waits behind it, and the bound holds across markers.

Accumulator port and write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair has one port. A user-change beat accepted at t reads at t + 4 (its E3), and a beat accepted at t writes at t + 7, or t + 8 if it is a user change, so the read of a user-change beat can fall on the same edge as the write of a beat accepted 3 or 4 cycles before it. The read takes the port and the write waits one cycle in a one-entry write buffer, which is the write-data register.

The buffer is always free again in the next cycle. Reads come only from user-change beats, and two user-change beats are accepted at least two cycles apart because each is held one cycle. No read follows a read. In the cycle after a displacement the E7 stage holds either no beat, and the buffered write goes to the macro, or a later beat of the same user, whose write includes the buffered sum and replaces it. A beat of another user cannot be there, because that beat would be a user change and would have taken a bubble.

The next run of user A after another user B is a user change, and its read can fall on the edge of the last A write, which it then displaces:

- let the last A beat be accepted at t, with b = 1 if it was a user change and 0 otherwise, so that its write is at t + 7 + b;
- B is accepted at t + 1 + b or later and is held one cycle, so the next A beat is accepted at t + 3 + b or later and reads at t + 7 + b or later;
- at t + 7 + b the A read displaces the A write, and the read data is taken from the write-data register, which still holds the displaced word when the read data is captured (B is then a single beat);
- otherwise the A write is displaced only by the read of another user, which needs that beat accepted at t + 3 + b, and the A read is then at t + 9 + b or later, while the A write lands at t + 8 + b.

A read therefore needs data from a write in flight only in the displaced case, and never from a stage before E7. The running sum serves a beat whose previous data beat has the same user, and a read serves the others. Simulation assertions check that the write buffer never holds two writes, that a forwarded word is still in the write-data register when it is captured, and that no read finds a beat of its own user in the E3 or E4 stage registers.

A per-slot seen bitmap (256 flops for each accumulator pair) selects a zero base for a user's first beat in a slot, and the idle pair is not cleared. The bitmap of a pair is cleared when the pair becomes active.

Configuration pair access
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline reads the user's configuration pair for each DMRS run start (address at E1, read at E2) and uses it at no other time. A run start of the same user therefore costs no bubble. The read returns all four words, and the run start takes x1 from word 0 and x2 from word 1 or word 3 by its ``odd`` bit. The readout engine's reads of word 2, and the reads and writes that arrive on the configuration link, use cycles in which the pipeline does not read. Link requests are served in arrival order. They cause no bubble and wait while the pipeline reads in consecutive cycles. A run of pilots holds at least one PRB on one stream (at least four REs, two beats), which leaves at least one cycle in two free in traffic that the front end produces.

``fakeram_256x64`` has no write mask, and words 2 and 3 share the hi macro as words 0 and 1 share the lo macro. Every single-word write, from software or from the finalizer's write-back, is therefore a read-merge-write. The partition reads the pair in a free cycle, replaces the addressed word in the read data, and writes the pair back in a later free cycle with the other three words kept. It takes no other link request until the write is done, so no other write can fall between the read and the write and be undone by it. A run start whose read falls between them loads the old words, as the ordering rule requires. A write therefore changes exactly one word, and a finalizer write-back of word 2 can never clear an x2 bank in word 3. A word 0 write goes to the pair itself, and no x1 is staged outside it.

Pilot strip and terms
~~~~~~~~~~~~~~~~~~~~~

A DMRS RE r = I + jQ with the Gold bits (c0, c1) = (c(2m), c(2m + 1)) is stripped to s = r * conj(p) * (1 + j) / 2, where p = (1 - 2 c0) + j (1 - 2 c1). The fixed 45 degree rotation cancels in the power and in the lag products, and it leaves only sign and swap.

=======  =======  ============
c0       c1       s
=======  =======  ============
0        0        (I, Q)
0        1        (-Q, I)
1        0        (Q, -I)
1        1        (-I, -Q)
=======  =======  ============

The components of s are 13-bit signed. SRS REs arrive de-rotated from the front end. For them s = (I, Q), and they neither consume nor reload Gold bits.

Within a run the REs are ordered RE 0, then RE 1, of each beat. For RE n with exponent e(n), and for lag k (1, and 2 when ``LAGS`` = 2) where RE n - k lies in the same run, the terms are:

::

   P       = (I(n)^2 + Q(n)^2)                     << (2 e(n))
   Rk re   = (I(n) I(n-k) + Q(n) Q(n-k))           << (e(n) + e(n-k))
   Rk im   = (Q(n) I(n-k) - I(n) Q(n-k))           << (e(n) + e(n-k))

The lag history is cleared at each run start, and lag products do not pair REs of two runs. A beat's sum is the sum of its terms in five lanes (P, R1 re, R1 im, R2 re, R2 im).

Context formats
---------------

Term sizes
~~~~~~~~~~

A stripped component lies in -2048 to 2048. One RE therefore gives a power term of at most 2 x 2048^2 = 2^23 and lag terms of at most 2^23 in magnitude (24 bits of power, 25 signed bits of lag product). The exponent shifts a power term by 2 e(n) and a lag term by e(n) + e(n - k), at most 30 bits, and a term is at most 2^53 in magnitude.

Running sum
~~~~~~~~~~~

Two bounds apply to the number of REs of one user in one slot.

- The largest pilot allocation is 273 PRBs x 6 REs x 4 symbols x 64 streams = 419,328 REs, which needs 19 bits.
- The ingress accepts at most 2 REs x 550,000 cycles = 1.1 M REs in a 0.5 ms slot at 1.1 GHz, which needs 21 bits (2^20 = 1,048,576).

The running sum is sized for the rate bound, because it holds for any traffic that the front end can send: 53 + 21 = 74 bits of magnitude, 75 bits with the sign. Each time a user's sum returns from the stored format it may lose less than 2^52 (see below), and this happens at most once for each user change, fewer than 2^21 times in a slot. This adds less than 2^73, and the sum stays below 2^74 + 2^73 < 2^75 in magnitude. The running format is therefore 76-bit signed in each lane, and it cannot overflow within a slot.

Stored context
~~~~~~~~~~~~~~

The stored context is 128 bits in block floating point: one shared 6-bit shift s (0 to 52) and five 24-bit signed mantissas. The lo half is held in the pair's lo macro and the hi half in its hi macro.

==============  ==============================
bits            field
==============  ==============================
C[23:0]         P mantissa
C[47:24]        R1 re mantissa
C[71:48]        R1 im mantissa
C[95:72]        R2 re mantissa
C[119:96]       R2 im mantissa
C[125:120]      shift s
C[127:126]      zero
==============  ==============================

Compress picks the smallest s in 0 to 52 for which every lane v satisfies -2^23 <= (v >>> s) < 2^23, and it stores v >>> s (arithmetic shift, rounding toward minus infinity). Any 76-bit value shifted by 52 lies in that range, so a shift always exists and compress never saturates. Expand forms sign_extend(m) << s, which is exact. Each data beat writes its user's running sum through, compressed, to the active pair. With ``LAGS`` = 1 the lag-2 mantissas are zero and both halves are still written.

No narrowing in the partition can overflow. The only saturating steps in the design are the finalizer's gain and gain-step clamps.

Precision
~~~~~~~~~

While all lanes of a sum fit in 24 bits (s = 0) the stored context is exact. For s > 0 the smallest shift leaves the largest lane with a mantissa of at least 2^22 in magnitude. That lane keeps at least 23 significant bits, and its truncation error is below 2^-22 of its value. The lag sums are bounded by the power sum (abs(Rk) <= P by the Cauchy-Schwarz inequality), so the power lane sets the shift, and a correlation lane of magnitude rho x P keeps about 23 + log2(rho) bits. A correlation at 2^-7 of the power still keeps 16 bits, as many as the timing offset's angle has.

Because the shift follows the magnitude, this relative precision holds over the whole range, from a single RE at exponent 0 to a full-scale user over the largest pilot count at exponent 15. In the second case 419,328 REs of 2^53 each give P = 419,328 x 2^53, which is stored exactly with s = 49 and a mantissa of 6,709,248.

Precision is lost only where a sum passes through the stored format: at readout, and when a user's sum is read back after another user's beats. A sum that continues in the running register keeps all 76 bits.

Configuration context
~~~~~~~~~~~~~~~~~~~~~

The configuration pair holds four 32-bit words for each user. Word 0 is the x1 load state, words 1 and 3 are the x2 load states of the user's even and odd pilot symbols, and word 2 holds the gain, the kernel index and the hold flag. Words 0 and 1 are in the lo macro and words 2 and 3 in the hi macro. The fields are defined in the interface specification.

Gold generator
--------------

The pilot sequence is the Gold sequence of 3GPP TS 38.211, Section 5.2.1:

::

   x1(n+31) = x1(n+3) ^ x1(n)
   x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)
   c(n)     = x1(n) ^ x2(n)

Each register holds 31 bits, bit i = x(n0 + i), where bit 0 is the next bit to use. A DMRS beat with two REs uses 4 bits (M = 4) and a beat with one RE uses 2 bits (M = 2). RE 0 takes the first two bits and RE 1 the next two. An SRS beat holds the state. A DMRS run start loads x1 from word 0 of the user's configuration context and x2 from word 1 or word 3 by its ``odd`` bit, and otherwise the generator continues.

x1 by the reference construction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

x1 is built with the look-ahead, substitution and merging construction of "Efficient High-Throughput Architectures for High-Speed Parallel Scramblers", Section II. That construction writes the three-term register as q(k) = q(k - A) + q(k - B) with A > B. x1's newest bit is q(k) = q(k - 31) ^ q(k - 28), so A = 31, B = 28 and D = A - B = 3.

- Eq. (5), M <= B x 2^g, gives g = 0 for M = 2 and for M = 4, since 28 >= 4.
- Eq. (6) gives R = (A + D) x 2^(g - 1) = 34 / 2 = 17. This is below A and cannot be built. x1 is a maximal-length register with 2^31 - 1 states, and fewer than 31 bits cannot tell them apart. Eq. (6) reaches the output q(R) through Eq. (4) with h = g, which at g = 0 would be a half step of the recurrence, and no such step exists.
- The register set is therefore the A = 31 bits q(0) to q(30). Eqs. (3) and (4) give each output q(31) to q(31 + M - 1) with h = 1, as q(31 + j) = q(j) ^ q(j + 3).
- Eq. (7) for the last output gives q(34) = q(3) ^ q(6) for M = 4 and q(32) = q(1) ^ q(4) for M = 2. Its second term lies in the register set while M <= B, which is the condition of Eq. (5).

With M at most B, each new bit is the XOR of two stored bits. No output needs a bit outside the register set, so no substitution or merging arises and the construction reduces to look-ahead with R = 31.

The next state for M = 4 and M = 2 is:

::

   M = 4:  q'(i) = q(i+4)  for i = 0..26
           q'(27) = q(0) ^ q(3)
           q'(28) = q(1) ^ q(4)
           q'(29) = q(2) ^ q(5)
           q'(30) = q(3) ^ q(6)

   M = 2:  q'(i) = q(i+2)  for i = 0..28
           q'(29) = q(0) ^ q(3)
           q'(30) = q(1) ^ q(4)

The output bits of a beat are q(0) to q(M - 1) of the current state, XORed with the same bits of x2.

The relations (8.1) to (8.4) of the reference count the taps of the doubled recurrence, which this register does not use. Its fan-out follows from the two terms of q(31 + j): the first taps q(k) for 0 <= k < M, and the second taps q(k) for D <= k < M + D.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - width
     - register
     - drives
   * - M = 4
     - q(3)
     - two XORs (q'(27), q'(30)) and the output
   * - M = 4
     - q(0), q(1), q(2)
     - one XOR and the output
   * - M = 4
     - q(4), q(5), q(6)
     - one XOR and the shift (to q'(0), q'(1), q'(2))
   * - M = 4
     - q(7) to q(30)
     - the shift only (to q'(3) to q'(26))
   * - M = 2
     - q(0), q(1)
     - one XOR and the output
   * - M = 2
     - q(3), q(4)
     - one XOR and the shift (to q'(1), q'(2))
   * - M = 2
     - q(2), q(5) to q(30)
     - the shift only (to q'(0), q'(3) to q'(28))

For M = 2 no register drives more than one XOR, and for M = 4 only q(3) drives two. The generator serves both widths with one register set. It has four 2-input XORs, because q(0) ^ q(3) and q(1) ^ q(4) are common to both widths. Counting the shift-by-two, shift-by-four and hold inputs of the next-state multiplexer, q(3) has the largest load: two XORs, the output, the shift by two and its own hold, five in all. The critical path is one register, one XOR and the next-state multiplexer.

The standard also gives x1's polynomial as x^31 + x^3 + 1. Read as Eq. (1) with B = 3, it gives q(k) = q(k - 31) ^ q(k - 3), the recurrence of the reciprocal polynomial x^31 + x^28 + 1, which produces the x1 sequence reversed in time. B must be 28.

x2 by look-ahead
~~~~~~~~~~~~~~~~

x2 uses plain look-ahead on 31 bits, with q(31 + j) = q(j) ^ q(j + 1) ^ q(j + 2) ^ q(j + 3). All taps lie in the register set for M up to 28.

::

   M = 4:  q'(27) = q(0) ^ q(1) ^ q(2) ^ q(3)
           q'(28) = q(1) ^ q(2) ^ q(3) ^ q(4)
           q'(29) = q(2) ^ q(3) ^ q(4) ^ q(5)
           q'(30) = q(3) ^ q(4) ^ q(5) ^ q(6)

   M = 2:  q'(29) = q(0) ^ q(1) ^ q(2) ^ q(3)
           q'(30) = q(1) ^ q(2) ^ q(3) ^ q(4)

Each new bit is a 4-input XOR, two levels of 2-input XORs. The number of XOR functions that each register feeds is:

=====  ====  ====  ====  ====  ====  ====  ====
M      q0    q1    q2    q3    q4    q5    q6
=====  ====  ====  ====  ====  ====  ====  ====
4      1     2     3     4     3     2     1
2      1     2     2     2     1     0     0
=====  ====  ====  ====  ====  ====  ====  ====

The two M = 2 functions are the first two M = 4 functions, so the generator for both widths has the M = 4 counts. The remaining bits feed only the shift, as for x1.

Slots and readout
-----------------

The front end ends each slot on each enabled carrier with a slot marker, also in slots without pilots. The marker carries the 16-bit number of the slot that it closes and no REs. It travels down the pipeline behind the slot's last beat. When it reaches E7 all writes of the slot have landed, the other accumulator pair becomes active, the seen bitmap of the new active pair is cleared, the marker's slot number is recorded in ``LAST_SLOT``, the symbol count returns to 0, and the readout engine starts on the closed pair.

The front end also sends a symbol-end marker on each enabled carrier after the last beat of each pilot symbol. It travels down the pipeline in the same way and touches neither the accumulator pairs nor the readout. When it reaches E7 the carrier's symbol count (``SYMBOLS``) increments, and it saturates at 255. By then every run start of the symbol has read the configuration pair at E2, so the count tells software which banks are free. The marker is held for one cycle after it is taken, as a user change is, because the same user may follow it and its accumulator read must come after the write of the beat before the marker. The next data beat is a user change with its own bubble, so a symbol-end marker costs at most three cycles of a carrier's symbol.

The readout engine sends one record for each of users 0 to 255 in ascending order. A record is a header beat with the user's active flag (its seen bit), the slot number and the user's gain, kernel index and hold flag sampled from the configuration pair, followed by the four context words for an active user only. An empty slot is read out as 256 inactive headers.

After a core reset the partition accepts beats and discards them up to and including the first slot marker, because the slot in progress was cut by the reset. Symbol-end markers before it are discarded too, and the count stays 0.

Readout must end before the next slot marker arrives. If a slot marker is accepted before the readout of the previous slot has finished, also before it has started (the readout starts when the previous marker reaches E7), the partition sets the sticky ``overrun`` bit, holds ``pilot_ready`` low until that readout has finished, and then lets the marker switch the pairs. No data is lost, and no accepted beat waits, because the beats ahead of the marker are already in the pipeline and none is behind it. The latency bound therefore holds during an overrun.

Top level
---------

Scheduler order and reorder window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each user of each carrier in a slot has a result position. Positions are ordered by the sequence {slot, user, carrier}. Results of one slot leave in ascending user order, and those of one user in ascending carrier order. The head is the position of the next result to emit. The reorder window holds the 128 positions from the head, 16 users by 8 carriers, and ``fakeregfile_128x64`` holds one result word for each, addressed by {user[3:0], carrier}. An inactive user takes a position but gives no result word, and a disabled carrier's positions are skipped.

The arbiter grants, round robin, only a carrier whose next record lies in the window or has to be drained (see below). A granted record is taken whole (one or five beats). A partition whose next user is 16 or more users ahead of the head waits, which stalls its readout link. The order cannot deadlock: the record at the head is the next record of its carrier, because the earlier records of that carrier are done, and it lies in the window, so it can always be granted.

Join and enable rules
~~~~~~~~~~~~~~~~~~~~~

The head slot is unset after a core reset. The top joins once at least one carrier is enabled, every enabled carrier has offered a header, and ``CARRIER_ENABLE`` has not changed for five cycles. It sets the head slot to the latest slot that every enabled carrier can still send whole. That is the slot of a carrier's header when the header is for user 0, and the slot after it otherwise, because the carrier's earlier records of that slot are gone. The five cycles cover the arbiter's mask copy, which is up to three cycles old, so no header that the join reads can still be drained under an older mask.

When the head reaches the end of a slot with every carrier disabled, the top returns to the join, so that the head does not step on through slots that no carrier has offered. The head slot then holds a floor, the slot after the last slot from which a record was taken (granted as a result or settled as inactive).

A carrier whose marker of that slot came later than the other carriers' markers can still offer its header after the return. The marker rules of the interface specification bound such a late header. No carrier marks a slot after another carrier has marked the slot two later, so a late header belongs to the last slot from which a record was taken or to the slot before it. No carrier marks a slot more than 120,000 cycles after another carrier's marker of that slot or of a later one, and the last record taken comes after such a marker, since a slot's readout starts at its marker. A late header therefore arrives within 131,072 cycles of the last record taken, which leaves 11,072 cycles for its marker to pass the pipeline and for the readout engine to send the header, once the carrier's readout of the slot before has ended. Each header is therefore judged once, when it first shows before the join, or when the top returns to the join while it waits. It is late when it arrives within 131,072 cycles of the last record taken and its slot number equals that of the last slot taken or of the slot before it. Every other header belongs to a new slot. The join takes the floor in place of the slot of every enabled carrier whose header is late, and the late records are drained once the head has passed them. The head slot in which the last carrier was disabled is thereby left out when a record of it was taken, and so is the slot whose readout was under way when the enable was written. The next slot is sent whole.

Nothing else from before the return affects the join. No carrier's earlier slots are kept, and the floor plays no part once its window has passed, so after a silence of any length the join starts at the first slot that every enabled carrier can send whole. A new slot carries one of the two late numbers only when the slot numbers have moved on by 255 or 256 since the last record was taken. At 0.5 ms a slot that takes about 127 ms, far longer than the window, unless the result stream held the last record back for about as long.

Before the join, every record is drained while no carrier is enabled. While some carrier is enabled, a disabled carrier's records are drained only while they are late, since the carrier can still be enabled before the join starts at their slot. Its readout therefore waits until the join, and a disabled partition overruns if an enabled carrier never offers a header.

Slot numbers on the links are 8 bits and are compared modulo 256 within a half range, so slot a is later than slot b when (a - b) mod 256 lies in 1 to 127.

- A record whose slot is older than the head slot is drained: it is granted and dropped.
- When a carrier's next header is for a slot later than the head slot, that carrier's positions in the head slot are skipped.
- The carrier enable mask is latched when the head moves to a new slot. A disabled carrier's positions are skipped. After the join its records of the head slot and of older slots are drained, and its records of later slots wait for the head as an enabled carrier's do. A carrier that is enabled again therefore keeps its next slot's results, and a disabled carrier whose readout runs a slot ahead of a held head overruns like the others.
- A cleared enable bit also takes effect within the head slot, at the position where the head stands, including a position on which the head waits. A position is skipped only after its bit has been clear for two cycles, because the arbiter grants from a copy of the mask that is up to three cycles old. A grant that the old copy still makes in the third cycle is seen as a grant at the head, and its result is sent.

While some carrier is enabled, enabling another therefore does not stall the result stream. The newly enabled carrier joins at the next head slot, and the rules above align it. A carrier that stops sending slot markers holds the head at its next position, and disabling it lets the result stream go on without a core reset.

Grant pipeline
~~~~~~~~~~~~~~

The readout links cross the die from the partitions' east edges to T_N, so every path from a link into the arbiter ends in a register, and the arbiter's decisions start from registers:

- The header fields of every link (offered, slot, user, active flag) are taken into a register in every cycle.
- The window test, the drain test and the later test (whether the link's next header is later than the head's position of that carrier) are made against a copy of the head that is one cycle old, and registered. The reorder buffer takes the later results into a register of its own before the head uses them.
- The grant is decided one cycle ahead, and ``link_ready`` is a register. The claim or settle of the granted position is registered with the grant and reaches the reorder buffer in the cycle in which the header transfers.
- The beats for the finalizer are registered in the arbiter.

A grant therefore rests on the state of its link two cycles earlier and on a head up to three cycles old. The order and the rules of this section still hold exactly, for these reasons:

- A header stays on its link until it is granted. A link that transferred a beat in either of the last two cycles, or transfers one in the current cycle, is not considered.
- The head only moves forward, by at most one position a cycle, and every test errs towards waiting when the head has moved. A record inside the window of an older head is inside the window of the current head, and a record behind an older head is behind the current head. A record at or after an older head's position is also at or after the current head's, because the head passes an enabled carrier's position only when the position is settled, which needs the grant of the header that waits on the link, or skipped, which needs that carrier's next header to be later.
- The later test of a carrier compares its header with the next position of that carrier that the head reaches. That position does not change while the head is within the seven positions before it, so a result made against a head up to four cycles old still holds when the head stands on it. A carrier's headers only move forward, so a later result stays true for the carrier's following headers, and a stale result of not later only delays the skip.
- In the cycle in which a header transfers, its claim or settle is at the reorder buffer, and the head does not skip that position. From the next cycle the position's flag is set.
- No grant is decided while the join scan runs, nor until the tests have been made with the joined head.

The reorder buffer keeps the claimed, settled and filled flags of the head's entry in registers. In every cycle they are loaded with the flags of the entry that is the head in the next cycle (the same entry, or the next one when the head advances), together with the marks made in the current cycle, so the decision to advance starts from registers. The entry that the head leaves is cleared in the next cycle, which keeps the advance off the 384 flags. No mark reaches that entry sooner, because its next position is 128 positions later and the arbiter's window test sees the head at least one cycle late. The join scan takes one carrier's slot, or the floor, a cycle, adjusts it in the next cycle and compares it in the one after, and takes ten cycles.

A link gives at most one record every four cycles: the cycle of the decision, the transfer, and two cycles until its next header has been seen. The head passes one position a cycle, a disabled carrier's positions included, so inactive headers pass at one a cycle only while all eight carriers are enabled. An empty slot's readout takes about 2,000 cycles at any mask. The least slot-marker spacing without an overrun is 2,027 cycles for 2,048 headers with eight carriers enabled, 1,909 for 1,024 headers with four, 1,909 with two and 1,903 with one (carrier 4 or 5). An active record holds the arbiter for its five beats and one cycle more.

Finalizer
~~~~~~~~~

The finalizer handles one active user at a time. When the gain stream and the write-back take their words at once, a user of carriers 0 to 3, 6 and 7 takes 26 cycles from one grant to the next:

==========================================  ======
step                                        cycles
==========================================  ======
grant decided, one cycle ahead              1
header and four context words on the link   5
record register in the arbiter              1
calculation, steps 0 to 17                  18
output to the reorder buffer and streams    1
==========================================  ======

The arbiter sees the finalizer idle in the cycle after the output and decides the next grant in it. A user of carriers 4 and 5 takes 28 cycles, because their readout links have one registered slice, which with the partition's two-beat readout output holds four beats, one fewer than a record. All 2,048 users of a slot take about 54,300 cycles (54,246 with both output streams ready), 9.9% of the 550,000-cycle slot. The bound of 32 cycles a user (65,536 cycles, 12%) keeps 6 cycles for carriers 0 to 3, 6 and 7 and 4 cycles for carriers 4 and 5 for a stalled gain stream or write-back. Readout therefore ends well inside the next slot even when that slot's first pilots arrive at once. An inactive record only marks its position done.

The calculation runs the 16 CORDIC iterations in steps 1 to 16, one a step. The other results take one operation a step beside them: the absolute values of the lag sums, the leading one of P and the class thresholds in step 0, the ordering of the lag magnitudes and L in step 1, the magnitudes and the error against ``TARGET_POWER`` in step 2, the gain step and the class in step 3, and the clamped gain in step 4. Step 17 forms the kernel index from the final angle.

The inputs are the shift s, the mantissas P, R1 = (a1, b1) and R2 = (a2, b2), and the gain g (8-bit signed), kernel index and hold flag from the header.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - result
     - rule
   * - log power L
     - 16 bits unsigned with 8 fractional bits. L = 0 if P <= 0. Otherwise ``k = floor(log2 P)`` (0 to 22), ``f = ((P << 8) >> k) & 0xFF`` and ``L = ((s + k) << 8) | f``.
   * - timing offset z
     - 16-bit signed angle of R1 in units of pi / 32768, by CORDIC in vectoring mode on 27-bit signed x and y (below).
   * - magnitudes
     - ``m_k = max(abs(a_k), abs(b_k)) + (min(abs(a_k), abs(b_k)) >> 1)``, 26 bits unsigned, for k = 1, 2.
   * - delay-spread class
     - 0 if ``m1 >= P - (P >> 3)``, else 1 if ``m1 >= P - (P >> 2)``, else 2 if ``m2 >= (P >> 1)``, else 3. P <= 0 gives 3.
   * - gain
     - ``err = TARGET_POWER - L`` (17-bit signed), ``step = clamp(err >>> 6, -16, 15)`` and ``g_new = clamp(g + step, -128, 127)``.
   * - kernel index
     - ``kernel_new = {class[1:0], abs(z) > KERNEL_THRESHOLD, z < 0}``, where abs(-32768) is 32768.
   * - hold
     - when the hold flag is set, g_new = g and kernel_new = kernel.

The CORDIC starts with x = a1 and y = b1. If x < 0 it negates both and starts from z = -32768 (pi), else from z = 0. Step i = 0 to 15 then applies, with z wrapping at 16 bits:

::

   if y < 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   else:      x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]

   T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

T[i] is round(atan(2^-i) x 32768 / pi).

For each active user the finalizer places a result word in the reorder buffer, sends a gain word on the gain stream, and writes {hold, kernel_new, g_new} back to word 2 of the user's configuration context. Gain words leave in the finalizer's processing order. The partition drops the write-back if software has written the user's word 2 since the readout sampled it, so the newer software value wins. The result and gain words are sent in either case.

Links to the partitions
~~~~~~~~~~~~~~~~~~~~~~~

The readout link, the configuration link and the read return run between a partition's east edge and T_N or T_S, up to about 450 um. Register slices (``upe_link_slice``) cut each of them so that no register-to-register hop spans more than about 200 um of Manhattan distance. A slice on a valid/ready link has a skid buffer and takes its ready from the skid flag, so no combinational path runs back along the link, and it passes one beat a cycle. The read return has no ready, and its slices are plain pipeline registers. Every link has the same three slice instances in ``g_link[c]``, and an instance that a carrier does not need is built as a wire.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - slice
     - registered for carriers
     - position
   * - ``u_ctx_part``, ``u_cfg_part``, ``u_ret_part``
     - 0 to 7
     - beside the partition's east edge
   * - ``u_ctx_row``, ``u_cfg_row``, ``u_ret_row``
     - 0 to 3
     - in the row channel at about x = 320 um
   * - ``u_ctx_corr``
     - 0 to 3, 6, 7
     - in the corridor beside K
   * - ``u_cfg_corr``, ``u_ret_corr``
     - 0 to 5
     - in the corridor beside K

The readout links end at the arbiter in T_N, so the east column's two south rows pass K in the corridor. The configuration links and read returns start and end at the register port in T_S, so the east column's two north rows pass K instead. Each registered slice adds one cycle of latency and nothing else. The slices hold a link's next beats close to the arbiter, so the arbiter's pacing of four cycles a record is unchanged, and so are the finalizer's 26 cycles a user of carriers 0 to 3, 6 and 7. The single slice of carriers 4 and 5 makes theirs 28 (see Finalizer). The register port's figures with the added cycles are derived under Register-port rate.

Two paths between T_N and T_S cross K besides the links. The finalizer's write-back (carrier, user and word 2) reaches the register port through ``u_wb_slice``, a slice with a skid buffer, so that no path runs from the finalizer to the link's holding registers in one cycle. The finalizer hands over its write-back as soon as the slice has room, and the slice offers it to the register port, which takes it once the holding registers of that link are free. A write-back comes at most once in 26 cycles and a link's holding registers free within a few cycles, so the slice is empty whenever the next one comes, and the finalizer never waits on it. Each write-back reaches its link one cycle later than without the slice. The carrier enables are registered again beside the reorder buffer (``enable_copy``), so a write to ``CARRIER_ENABLE`` takes effect at the reorder buffer one cycle later than at the register port, and a core reset sets both copies. In placement run p2 (project record "Top placement, buffering and clock trunk") the write-back path was 775 ps short. The slice is moved into a box of its own halfway along K in the corridor, about 80 um from the finalizer and from the register port. Left to the placer, its registers split between T_N and T_S, and their gated clock net ran 160 um from one buffer, with 133 ps of clock slew at TT (run q3).

Software rules
--------------

Load state in two banks
~~~~~~~~~~~~~~~~~~~~~~~

The load state is the (x1, x2) state at the first pilot RE of the user's run, with the sequence offset Nc = 1600 included by software. x1 depends only on the run's start position, and x2 also on the slot and symbol through the standard's initial value. The context therefore holds one x1 in word 0 and two x2 banks, word 1 for the user's even pilot symbols and word 3 for its odd ones. The front end marks each DMRS run start with ``odd``, the parity of the user's pilot-symbol ordinal in the slot, and the run start loads x1 from word 0 and x2 from the bank of that parity. Software writes one bank while the symbol of the other bank is in flight.

A write takes effect at the first run start whose read follows its merge-write into the pair. Writes are posted, so ``reg_ack`` can come before the write reaches the pair. The interface specification gives the exact order of a write against run starts at the pilot port, and the rules that software follows.

Software writes one bank word for each user, carrier and pilot symbol. With 256 users on each of 8 carriers and up to 4 pilot symbols, that is up to 8 x 256 x 4 = 8,192 writes in a 0.5 ms slot, plus two writes (word 0 and word 1) on each carrier for a user whose start position changes.

Register-port rate
~~~~~~~~~~~~~~~~~~

The register side (``reg_clk``) and the core side (``clk``) of the register port exchange a two-phase handshake. The register side takes a request into held flops and flips ``req_toggle``, and the core side answers by flipping ``ack_toggle``. Each toggle crosses through a two-flop synchronizer. A write to a core address is posted: the core side flips ``ack_toggle`` once it has written a core-domain register or placed the write in its one-entry queue towards the partition's configuration link, and it does not wait for the configuration pair. The link keeps the order of the writes.

A posted write takes these edges, counted from the ``reg_clk`` edge R0 at which the register side takes the request:

========  ======  ================================================================
clock     edge    step
========  ======  ================================================================
reg_clk   R0      request taken, ``req_toggle`` flips, fields held
clk       C1      first synchronizer flop takes ``req_toggle``
clk       C2      second synchronizer flop
clk       C3      fields taken into the core side's command register
clk       C4      write queued or core register written, ``ack_toggle`` flips
reg_clk   R1      first synchronizer flop takes ``ack_toggle``
reg_clk   R2      second synchronizer flop
reg_clk   R3      ``reg_ack`` flop set
reg_clk   R4      end of the ``reg_ack`` cycle, the host raises the next request
reg_clk   R5      next request taken
========  ======  ================================================================

C1 is at most one ``clk`` period after the toggle arrives, so C4 lies at most 4 x 0.909 = 3.64 ns after R0, plus the delays of the two crossing paths. The register port and its synchronizers are placed together in T_S, where these paths are short, and ``ack_toggle`` then reaches its first synchronizer flop before R1 (5.0 ns). A posted write therefore takes 5 ``reg_clk`` cycles (25 ns), the host's turnaround included. If both crossing paths use their whole bound of 0.909 ns at the worst phase of the clocks, ``ack_toggle`` is taken at R2 instead, and the write takes 6 cycles (30 ns). It never takes more, because C4 lies less than two ``reg_clk`` periods after R0.

The bank writes need up to 8,192 writes in 500,000 ns, 61 ns for each write on average. The port carries 500,000 / 25 = 20,000 writes in a slot, and 16,667 writes even at 6 cycles, so over a whole slot it has more than half its rate to spare. The windows of the next sections are the binding limit.

The queue holds one write and is free again long before the next write arrives. It hands the write to the first slice of the configuration link in the cycle after the post. A context write is a read-merge-write. The partition grants its read in the cycle after the request reaches its input register, the macros read two edges later, and the write is granted in the cycle of the read data and lands two edges after that. A write therefore reaches the pair 9 edges after the post (C4) for carriers 0 to 3, with three slices, 8 for carriers 4 and 5 and 7 for carriers 6 and 7. The finalizer's write-backs take turns with the queue on each link, so at most one write-back can go ahead of a write. It holds the partition for five cycles and delays the write to 14 edges after C4 on carriers 0 to 3. Each cycle in which a run-start read takes the pair before the write's read or its write adds one more. All of this ends well inside the 27 ``clk`` cycles (25 ns) in which the next write can arrive.

The interface specification gives the order of a write against run starts through the landing delay d, the number of ``clk`` edges after the rise of ``reg_ack`` by which the write has reached the pair. ``ack_toggle`` flips at C4, and ``reg_ack`` rises at R3, two ``reg_clk`` periods after the edge R1 that first takes the toggle, so more than 10 ns (11 ``clk`` edges) after C4. A write that lands 14 edges after C4 has therefore landed at most 3 edges after ``reg_ack`` rises, and d = 3. Without a write-back ahead, the write lands before ``reg_ack`` rises. When run starts read the pair in almost every cycle, the queue can still be full when the next write has crossed, and the core side then holds ``ack_toggle`` until the queue is free, so the host waits.

Reads are not posted. A read of a core-domain register is answered at C4 and takes 5 cycles like a write. A read of a context word or a partition register is queued behind the writes before it and is answered one cycle after its data returns from the partition. The return is registered beside the register port, after the slices of the read return. Without slices a context read was answered 7 ``clk`` cycles after it was queued when the pair is free, and a partition-register read, which needs no pair access, 5 cycles. Each registered slice of the configuration link and of the read return adds one cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - read
     - slices there and back
     - answered after C4
     - ``ack_toggle`` after R0
     - ``reg_clk`` edge
     - cycles
     - latest
   * - context word, carriers 0 to 3
     - 6
     - 13
     - 14.5 to 15.5 ns
     - R3 or R4
     - 7 or 8
     - 8
   * - context word, carriers 4 and 5
     - 4
     - 11
     - 12.7 to 13.6 ns
     - R3
     - 7
     - 8
   * - context word, carriers 6 and 7
     - 2
     - 9
     - 10.9 to 11.8 ns
     - R3
     - 7
     - 7
   * - partition register, carriers 0 to 3
     - 6
     - 11
     - 12.7 to 13.6 ns
     - R3
     - 7
     - 8

The ``ack_toggle`` column spans the phases of the two clocks with short crossing paths, C4 lying 2.7 to 3.6 ns after R0. The latest column adds both crossing paths at their bound of 0.909 ns. A partition-register read of carriers 4 to 7 is never slower than that of carriers 0 to 3. A read takes at most 8 cycles (40 ns). ``ID``, ``REG_STATUS`` and unmapped addresses are answered by the register side in 2 cycles.

Bank windows
~~~~~~~~~~~~

The port's rate over a slot is not the binding limit. The bank of a user's pilot symbol l + 2 is free once every run start of symbol l has read it, and it must hold the new state before the first run start of symbol l + 2. Software sees the first event in ``CARRIER_SYMBOLS``. The symbol-end marker of symbol l follows the symbol's last beat down the pipeline, and the count includes it only after every run start of symbol l has read the pair. Between the two events the carrier processes symbol l + 1, so the window lasts at least as long as symbol l + 1 takes at the ingress.

That time scales with the symbol's runs. A user whose runs have n beats on each of the 64 streams takes n + 1 cycles a stream, the bubble of its user change included, and 64 x (n + 1) cycles of the carrier's symbol. The same user needs one bank write on each of the eight carriers, which process their symbols at the same time, so eight writes of up to 30 ns (Register-port rate) must fit in that time:

::

   8 x 30 ns <= 64 x (n + 1) x 0.909 ns,   which holds for n >= 3.13

Both sides add up over the users of a symbol, so the windows hold while the runs of a symbol average at least about 3.1 beats a stream. A full-band symbol has 273 PRBs, and a PRB gives 3 beats a stream with DMRS type 1 and 2 with type 2.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - symbol
     - average n
     - cycles a user
     - time a user
     - eight writes
   * - DMRS type 1, full band, 256 users
     - 3.20
     - 269
     - 244 ns
     - 240 ns
   * - DMRS type 2, full band, 170 users
     - 3.21
     - 269
     - 245 ns
     - 240 ns
   * - DMRS type 2, full band, 256 users
     - 2.13
     - 201
     - 182 ns
     - 240 ns
   * - one PRB of DMRS type 2 for every user
     - 2
     - 192
     - 175 ns
     - 240 ns

The windows therefore hold for a full-band carrier with DMRS type 1 up to its 256 users (the limit is 819 / 3.13 = 262) and with DMRS type 2 up to about 170 users (546 / 3.13 = 174). The shortest runs, two beats a stream, fall short by about a quarter. A symbol made of them holds its windows only with idle time at the ingress of about 240 - 174.5 = 65 ns for each of its users.

The derivation takes the pilot symbols back to back at the ingress, which is the case under load. A full-band symbol on 64 streams takes 273 x 6 x 64 / 2 = 52,416 cycles (47.6 us), more than the symbol spacing of 35.7 us, so the symbols of a loaded carrier queue at the front end. Idle time between symbols adds to the window. The read of ``CARRIER_SYMBOLS`` that opens a window (at most 40 ns) and the landing of the last write before the next symbol are small against a symbol of 256 users (about 45 us even with the shortest runs) and are left out.

The parity restarts at 0 in every slot. When a slot has an even number of pilot symbols, the bank rule runs on across the slot boundary. When the number is odd, the last pilot symbol of slot k and the first of slot k + 1 share the even bank, so the first symbol's word 1 of every user has to be written between them, in the window of the next section. For eight full carriers that is 2,048 writes, 61 us at 30 ns.

Start-position changes
~~~~~~~~~~~~~~~~~~~~~~

x1 serves both banks, so a new start position can be written only after the user's last pilot symbol of slot k has ended and before its first pilot symbol of slot k + 1 starts, with the first symbol's word 1. That is two writes on each carrier, 16 writes and 480 ns for a user on all eight carriers. None of the user's own runs passes in that window. It holds the ingress time of other traffic: SRS symbols, the slot marker, idle cycles and the runs of other users ahead of the user's first run in slot k + 1.

The runs of other users do not keep pace with the writes. With the shortest runs, two beats a stream, a user ahead takes 64 x 3 x 0.909 = 174.5 ns when the front end sends user by user, and 3 x 0.909 = 2.7 ns on the first stream when it sends stream by stream, against 480 ns for each changed user. A start-position change therefore has to fit into the gap that the front end leaves between the two pilot symbols. Changes of P contexts (one user on one carrier each) take P x 2 x 30 ns after one read of ``CARRIER_SYMBOLS`` (40 ns). With pilot symbols back to back across the slot boundary there is no gap, and a user whose position changes takes a fresh user tag instead.

In the case of the Shrimp-UPE design review, C3, double-symbol DMRS at the end of the slot and SRS after it leave about 95 us. That carries changes of about 95,000 / 60 = 1,580 contexts, fewer than the 2,048 of eight full carriers, so the remaining users take fresh tags. When the slot has an odd number of pilot symbols, the even-bank write of every context falls in the same gap (Bank windows), 61 us for eight full carriers, and a change adds only its word 0 write. The 95 us gap then carries all even-bank writes and about (95,000 - 61,440) / 30 = 1,110 changes.

Allocation segments
~~~~~~~~~~~~~~~~~~~

Every run start of one bank loads the same x1 and x2, which match one start position. A second allocation segment of a user in the same symbol, or a frequency hop, starts elsewhere in the sequence. Software therefore gives each contiguous allocation segment and each hop of a user its own user tag, with its own context, and combines the segment estimates outside the block. The segments take tags from the 256 of their carrier.

Resets
------

Each clock domain has its own active-low reset input, asserted asynchronously and released through the synchronizer ``upe_reset_sync`` in its own domain (one at the top for each domain and one in each partition). The top has a second core synchronizer, ``u_port_reset``, which is placed beside the result and gain ports and whose ``rst_async_n`` gates only ``result_valid``, ``gain_valid`` and ``gain_ready``, so that these gates do not start at a flop by the south edge. Its reset input is the core synchronizer's ``rst_async_n``, because a second synchronizer on ``rst_n`` would be identical to the first and synthesis would merge the two. It therefore asserts with the core synchronizer and releases two edges after it, which has no effect, because the result and gain valid registers are still cleared then. ``rst_n`` itself also closes ``result_valid`` and ``gain_valid`` at the ports, so that a simulation whose synchronizer flops start low still sees them closed. The registers behind these ports see a transfer through ``u_port_reset`` alone, so ``rst_n`` reaches no flop and no clock-gate enable there. The synchronizer's two flops are cleared asynchronously and give ``rst_async_n``. A third flop, without an asynchronous reset, samples it and gives ``rst_sync_n``, which asserts and releases on clock edges.

- ``rst_async_n`` only gates the domain's handshake outputs (the ready, valid and acknowledge outputs and link outputs). No transfer completes once the reset input has fallen.
- ``rst_sync_n`` drives the synchronous resets, forces the clock-gate enables on, and forces the SRAM enables and write enables to 0.
- Only the two synchronizer flops have an asynchronous reset, and they are left out of the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every pipeline, link, arbiter, finalizer and reorder state, the seen bitmaps, the ``sw_written`` flags, a merge-write between its read and its write, the symbol counts, every sticky bit, the posted-write queue, both halves of the register crossing, and the core-domain registers (reset values in the interface specification)
     - the SRAM contents, so every configuration context (load states, gains, kernel indices, hold flags) survives, and ``REG_STATUS``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - both halves of the register crossing, the register side's request state and ``REG_STATUS``
     - everything else in the ``clk`` domain, including the posted-write queue

The logic behind a synchronizer resets at the second edge after the reset input falls, because the synchronous copy asserts at the first edge and the synchronous resets act at the next, with the clock gates forced on. The minimum of four cycles gives this with two cycles of margin. The logic leaves reset three edges after the input rises (two synchronizer edges and the copy), and the handshake outputs are asserted from the next edge at the earliest.

A core reset loses the slot in progress. The accumulators keep their contents, but the cleared seen bitmaps keep them from being used. The partitions discard beats up to and including the first slot marker, and the top joins the carriers at a common slot as described under Join and enable rules. The core-domain registers (``CARRIER_ENABLE``, ``TARGET_POWER``, ``KERNEL_THRESHOLD``) return to their reset values, and software must write them again.

Register crossing reset
~~~~~~~~~~~~~~~~~~~~~~~

The register crossing has a reset of its own, which is asserted while either reset input is low. Each domain has one more ``upe_reset_sync`` for it, ``u_reg_crossing_reset`` on ``reg_clk`` and ``u_core_crossing_reset`` on ``clk``, whose input is the AND of ``rst_n`` and ``reg_rst_n``. It asserts in both domains at once and clears both toggles and the core side's command state, so both halves restart with the toggles at 0 and no change in flight. The register side's pending flag, ``reg_ack`` and ``REG_STATUS`` are reset by ``reg_rst_n`` alone. The two ``reg_clk`` synchronizers of ``reg_rst_n`` (``u_reg_reset`` for the register side and ``u_reg_crossing_reset``) can release an edge apart in either order, so a request is issued to the crossing only while both are out of reset. Issued by the crossing alone, it would flip ``req_toggle`` without setting the pending flag and be issued again at the next edge. ``REG_STATUS.core_alive`` reads 1 while the register half of the crossing is out of reset.

The core half's synchronizer also takes the register half's ``rst_async_n`` into its AND, so the core half leaves reset only after the register half's synchronizer has released. A core reset of the minimum length ends 3.6 ns after it falls, while the register half clears ``req_toggle`` at its second ``reg_clk`` edge, up to 10 ns after the fall. A core half released before that would see the old toggle, execute the request, and execute it a second time when the toggle returned to 0. In the other direction the core half clears ``ack_toggle`` within three ``clk`` cycles of the fall, and the register half acts at its fourth ``reg_clk`` edge at the earliest, so it never sees the old acknowledge. This relies on three ``clk`` periods being shorter than one ``reg_clk`` period.

A reset of either domain, alone or with the other, has these effects on a transfer:

- A request that the register side has taken before it sees the crossing reset ends with the error acknowledge at the second or third ``reg_clk`` edge after the assertion: ``reg_ack`` with ``reg_rdata`` = 0xFFFF_FFFF, and ``REG_STATUS.interrupted`` set. A request raised just before the first edge after the assertion is still taken and ends the same way. A write may or may not have taken effect. When ``reg_rst_n`` is low, ``reg_ack`` is held low and the register side is reset, so the host sees no acknowledge and ``interrupted`` stays 0.
- While the crossing is in reset, a request to a core address is acknowledged at the next edge with the error value and sets ``REG_STATUS.rejected``. It has no effect.
- A write that the core side has posted belongs to the ``clk`` domain. A register-port reset alone does not stop it, and it completes. A core reset discards it if it has not reached the partition.
- A read that the core side has queued is dropped by the crossing reset. Its data is discarded when it returns, and the next read is queued only after that.
- The core side acts only on a change of the synchronized ``req_toggle``, and each change is answered once, so no request is executed twice and none is executed without having been taken.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - core, every partition
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - register port, asynchronous to ``clk``

The core clock is specified at SS, 0.63 V, 100 C, and setup and hold are checked at the slow and fast corners in both modes. The mode ``shift`` has ``scan_en`` at 1 and both clocks at 10 ns. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Derates are 5%, early and late, on cells and nets, and 10% on the SRAM instances, which have a typical view only. Figures that rest on the SRAM views are estimates. The partitions see only ``clk``.

Clock tree
~~~~~~~~~~

``clk`` enters at the south edge below the channel between the columns. Three ``BUFx12_ASAP7_75t_L`` carry it up that channel, 40 um apart, to its crossing with the middle row channel at (212.8, 122.4) um, the centre of the eight partition clock pins (``flow/shrimp_upe/clock_trunk.tcl``). The tree is built from there. One branch reaches the partition clock pins and the top's clock gates, the other the top's registers in T_N, T_S, the corridor and the bands beside the partitions. The tree builder delays the second branch by the insertion delay of the partition's timing view (316.6 ps at SS), the latency of its latest register, whereas most of the partition's port registers sit 120 to 330 ps behind its clock pin. Each delay chain of the second branch therefore gives up its last four buffers after the tree is built (``flow/shrimp_upe/clock_balance.tcl``), 90 to 150 ps at SS. The RAM clock pins join the nearest leaf of the register branch.

The port budgets count from the mean clock arrival at all of the top's registers, and sign-off holds every register on a port path within 5% of the period (45.5 ps) of that mean. The tree builder balances each gated branch on its own, so the reorder buffer's result registers, behind their own clock gate, came out 56 ps early at SS and the gain slice's registers up to 55 ps late (run q3). After the tree is built, the registers on port paths are therefore brought to the mean at SS (``flow/shrimp_upe/port_clock_balance.tcl``). A late group moves from its leaf buffer to a buffer of its own, fed from the net above that leaf, so the leaf's other registers keep their clock. Each early group then gets a chain of ``BUFx4_ASAP7_75t_L`` at its clock pins, one buffer a round, until its mean arrival is within 12 ps of the mean.

A link slice has two clock gates, one for its skid registers and one for its output registers, and every data bit of the slice goes from the first to the second. The tree builder can hang the two gates on different branches (in run q7's tree the gates of 21 slices stood on different nets, up to 168 ps apart at SS), which then takes hold cells on every bit. After the port balance, the earlier gate of each slice moves onto the later gate's clock net (``flow/shrimp_upe/slice_gate_balance.tcl``).

A link hop runs between a partition's port register and a top register, or between two top registers. The skew budget of a hop, the difference of its capture and launch clock arrivals, is 60 ps at SS either way. The same budget holds between the mean clock arrival at the top's registers, to which the port budgets refer, and the partition's ingress registers, because every picosecond by which the top is clocked later comes out of the 300 ps that the east column's pilot buses have for their route across the top. The skew is measured flat, on the partition's netlist and parasitics at each instance.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - direction
     - scheme
   * - ``rst_n``, ``reg_rst_n``
     - input to its domain
     - asynchronous assertion, release through ``upe_reset_sync``
   * - AND of ``rst_n`` and ``reg_rst_n``
     - input to both domains
     - asynchronous assertion, release through ``u_reg_crossing_reset`` and ``u_core_crossing_reset``
   * - register half's crossing reset
     - ``reg_clk`` to ``clk``
     - holds ``u_core_crossing_reset`` in reset, released through its two flops
   * - ``req_toggle`` and the request fields
     - ``reg_clk`` to ``clk``
     - toggle through ``upe_sync``, fields held in ``reg_clk`` flops from the toggle's flip until ``ack_toggle`` answers and taken on a change of the synchronized toggle
   * - ``ack_toggle`` and the read data
     - ``clk`` to ``reg_clk``
     - toggle through ``upe_sync``, read data held in a ``clk`` flop from the toggle's flip until the next request and taken on a change of the synchronized toggle

Each path between the two clocks is bounded by a maximum delay of one ``clk`` period (0.909 ns), measured without clock latency, and its hold check is removed. The reset inputs are bounded in the same way from the port to each synchronizer. The core side takes the request fields at least two ``clk`` edges after the edge at which the first synchronizer flop takes ``req_toggle``, and the register side takes the read data at least two ``reg_clk`` edges after its first synchronizer flop takes ``ack_toggle``, so the bound leaves at least one cycle of margin. No scan chain ends on a synchronizer's first stage.

Port budgets
~~~~~~~~~~~~

Each budget applies to both directions of its interface and counts from the mean clock arrival at the port registers. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

=================  ========  =========  ==========
interface          clock     ``func``   ``shift``
=================  ========  =========  ==========
pilot ingress      clk       0.320 ns   2.0 ns
gains              clk       0.410 ns   2.0 ns
results            clk       0.455 ns   2.0 ns
register port      reg_clk   2.0 ns     2.0 ns
other ports        clk       0.300 ns   2.0 ns
=================  ========  =========  ==========

The partition registers all of its ports. The pilot ingress has no register at the top, and the budget of 0.320 ns and the route from the west pins to the partition share one cycle.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT. SLVT is used for timing repair up to 28% of the instances, and LVT is unrestricted.

The partition's routed ECO (``flow/eco.tcl`` and ``flow/eco_swap.tcl``, run twice, the second time on the first's extraction) closes its last setup misses by swapping the combinational gates of paths under a 5 ps margin at the slow corner to their SLVT twins, which have the same layout, once before its detailed route and once on its extraction, and keeps the level's SLVT share under 27%. It also moves each RAM clock pin that shares a register leaf, with the registers nearer to it than to the leaf buffer, to a copy of that leaf buffer driven by the same net, so that the leaf's load and wire stay within the 60 ps clock slew limit at TT.

The same scripts serve the top, with three rules that only the top's configuration sets. At the top every signal and clock wire is removed before the ECO's global route, and every net is routed again on its guides. With the other nets' wires kept, the global router counts them as used tracks in the full channels and sends the touched nets far out of their way (58 nets by more than 100 um in run q6f), and the detailed router cannot converge around the kept wires either (runs q4 and q5). The ECO also routes again every net with a wire on a routing obstruction (Floorplan), before its route and once more after it, because the detailed router leaves such a wire on a partition's supply strap without reporting it. It moves a register that hangs on a branch net of the tree to the nearest leaf buffer on that net, within 25 um, because the register then sees the slew at the far end of the branch's wire (``u_arbiter.fired_before[6]`` in run q4, 103.7 ps at TT). ``global_connect`` passes over dont-touch instances, so the ECO lifts the mark around it, and the clock trunk buffers get their supply pins connected. The ECO's detailed route ends at iteration 40 (``ECO_ROUTE_END_ITERATION``), and at 25 at the top, as the top's own detailed route. The partition's ECO routes end in 7, and whatever the router leaves is counted by sign-off. A second pass at the top works on the first's extracted result without these rules: it moves no register and keeps every wire that it does not touch, so it repairs the few ps of hold and the slew pins that the new wires of the first pass leave (pass q6j: 148 cells, 263 nets routed again, no violation at iteration 6).

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle (W = 2H) whose core area is the synthesized cell area of all levels plus the macro area, divided by the starting utilization of 0.53. It was fixed at RTL freeze from the synthesized areas of the frozen RTL (``scripts/floorplan.py``, which takes the frozen die through ``OUTLINE`` in ``flow/Makefile.inc``).

=====================================  ==============================================
item                                   at RTL freeze
=====================================  ==============================================
partition cells                        26,712 cells with the 6 RAMs, 3,307.9 um2 without them
top cells                              16,591 cells, 2,193.2 um2 without the reorder RAM
``fakeram_256x64``                     16.72 x 42 um = 702.24 um2, 48 of them
``fakeregfile_128x64``                 8.36 x 33.6 um = 280.9 um2, one
macro area                             33,707.5 + 280.9 = 33,988.4 um2
flat area                              8 x 3,307.9 + 2,193.2 + 33,988.4 = 62,645.0 um2
die                                    489.24 x 244.62 um = 119,678 um2
core                                   487.08 x 242.46 um = 118,097 um2
flat starting utilization              62,645.0 / 118,097 = 53.0%
=====================================  ==============================================

The project's floorplan check measures this starting utilization flat. The sign-off figure at the top counts each partition as a macro.

Partitions and strips
~~~~~~~~~~~~~~~~~~~~~

::

   north: result and gain pins over T_N
   +-----------+-----------+---+-----+
   |   C0      |   C4      |   | T_N |   T_N: arbiter, finalizer, reorder buffer, gain output
   +-----------+-----------+   +-----+
   |   C1      |   C5      | c |     |
   +-----------+-----------+ o |  K  |   K: keep-out, 6% of the outline
   |   C2      |   C6      | r |     |   corridor: links between T_N and T_S
   +-----------+-----------+   +-----+
   |   C3      |   C7      |   | T_S |   T_S: register port, synchronizers, configuration fan-out
   +-----------+-----------+---+-----+
   west: pilot pins            south: register, clock, reset and scan pins

=====================================  ==============================================
item                                   as built
=====================================  ==============================================
partition                              202.752 x 54.576 um, 71.5% with its macros
channels between the columns           9.8 um
channels between the rows              8.0 um
gap between the east column and strip  9.8 um
east strip                             0.12 W = 58.7 um
keep-out K                             146.8 x 49.2 um (0.6 H high), 6.0% of the outline
corridor beside K                      9.6 um
=====================================  ==============================================

The first floorplan had 6 um channels and a keep-out as wide as the strip. Its global route overflowed on about 12,000 edges, because the links of all eight partitions reached T_N and T_S only through the 6.3 um gap beside the keep-out (``runs/first_pass.rst``). The keep-out is therefore 0.6 H high and as narrow as 6% allows, and the channels that carry links are at the 10 um limit after snapping. The partitions gave 4.2% of their area to this.

- All partitions are R0. A partition's origin is a multiple of 0.576 um in x (the pitches of M1 to M7) and of 0.192 um in y (M4 and M6), so its pins and its M6 wires lie on the top's tracks.
- Inside a partition the data flow runs west to east: ingress and generator, configuration pair, multipliers, slot A and slot B pairs, and readout and links at the east edge.
- Each pair is placed facing, with the lo macro mirrored (MY) and the hi macro R0, so both pin columns (M4, on the west edge of an unmirrored macro) share one channel that holds the pair's flops and hold buffers.
- The east-column partitions take their pilot buses from the west pins through the horizontal channels, about 220 um, with no register at the top. C5 and C6, beside K, route their readout links around it to T_N and T_S.
- Horizontal top routes run in the channels and, on M6, across the partitions in the tracks that the partition's own wires leave free. Vertical top routes may cross the partitions on M7.

The routed partition uses 27% of its M6 tracks by length, and 180 of its 852 M6 tracks carry no wire at all. Its view (``flow/abstract.tcl``) therefore obstructs M1 to M5 over the whole outline and M6 only where the partition has metal, and the top's router uses the rest. A view that obstructed M6 as well left the top's horizontal wires only the row channels, 8 um wide once the partition routes in the 1 um between its rows and its edge, and no global route of the top converged in them (project record "Top placement, buffering and clock trunk", runs t3 to t8). The global router merges all obstructions of a block on one layer into their bounding box, so the top's flow takes the partition as a cell while the global router runs (``GLOBAL_ROUTE_OPEN_MASTERS``, ``flow/hooks/fastroute.tcl``). The detailed router, the database and sign-off keep it a block with the view's obstructions. A top wire over a partition runs beside the partition's own M6 wires, and the coupling between them is in neither level's extraction. The partitions' M6 supply straps are pins of the view, and in run q3 the detailed router left a signal wire with its V6 via on a VDD strap, a short that it reported at its 15th iteration and no more after its 20th. Before the global route, every M6 supply shape of a partition therefore gets a routing obstruction of its own size in the top's database (``flow/shrimp_upe/route_obstructions.tcl``). The router of run q4 still left one wire on a strap inside its obstruction without a marker, so the ECO pass also routes again every signal net that has a wire on an obstruction. The same script widens K's routing blockage by 0.2 um across each layer's tracks, west on the vertical layers and north and south on the horizontal ones. Run q4 ended with line ends of M2 and M4 at vias on the last vertical track beside K, 13 nm from the blockage, and the router did not move them. With the guard, the last free vertical track lies far enough from the horizontal layers' blockage for the line ends of its vias, and the same holds along K's north and south edges.

Top placement
~~~~~~~~~~~~~

The floorplan script gives each group of top registers a box, and the placement finds the registers by instance name. The synthesized top is flat, so a gate has no module name. After global placement a gate joins the group to which most of its grouped neighbours belong, over six rounds, and a moved group is spread over its box in the order that placement gave it, before repair and legalization. A box whose registers do not exist in the netlist is skipped, so the same floorplan serves the top with and without the planned slices.

==================  ==========================================  ==================================================  ==========
box                 x and y (um)                                registers                                           placement
==================  ==========================================  ==================================================  ==========
T_N                 426.8 to 488.2, 196.0 to 243.5              ``u_arbiter``, ``u_finalizer``, ``u_reorder``,      measured
                                                                ``u_gain_out``, ``u_port_reset``
T_S                 426.8 to 488.2, 1.1 to 48.6                 ``u_regs``, ``u_core_reset``, ``u_reg_reset``       measured
corridor            426.8 to 439.0, 48.9 to 195.7               ``g_readout[5,6].g_detour.u_far``, ``u_*_corr``     moved
beside C0 to C3     207.9 to 217.7, the partition's rows        ``g_readout[c].u_near``, ``u_*_part``               moved
beside C4 to C7     420.5 to 426.8, the partition's rows        ``g_readout[c].u_near``, ``u_*_part``               moved
row channels        289.7 to 350.2, below rows 0, 1 and 2       ``u_*_row`` of C0 and C1, of C2, and of C3          moved
write-back          426.8 to 439.0, 114.3 to 130.3              ``u_wb_slice``                                      moved
==================  ==========================================  ==================================================  ==========

T_N and T_S are left to the timing-driven placer. Moving their groups into their boxes as well left their logic spread between the boxes and the west column, and the placed WNS fell from -161 ps to -744 ps. The global placer cannot take the boxes as regions (it reads their free area as negative), so no box is a placement region in the database. Left alone, the placer drew T_N's and T_S's logic into the corridor and the east row channels, towards the links, and after the tree the corridor held cells on 73 to 78% of its area while T_N held 23% and T_S 3%. During global placement the corridor and the east column's row channels are therefore partial blockages that take cells on at most 35% of their area (``flow/shrimp_upe/place_limits.tcl``). They are removed before the slices move in, because the legalizer takes every blockage as full. At 35% the corridor ends at 50 to 54% after the tree, T_N at 35% and T_S at 25%, with setup and hold met after the tree's repair. At 20% the repair after the tree stopped at -187 ps (project record "Top placement, buffering and clock trunk", runs q1 to q3). An 8 um square of T_N beside the corridor's north end takes at most 35% as well, because every link from the corridor turns into T_N there, and after the tree of run q5 its cells covered about 84% of the free area, where all of the router's last markers lay. With the limit the same box held half the cells after the tree (run q6).

Long top nets are buffered at placement, and no repair follows the global route. Before that repair the clock-gate enables of the top are moved off the core reset's net onto a branch of their own at the synchronizer, one net for each polarity (``flow/shrimp_upe/reset_branch.tcl``). A gate's clock pin sits one or two tree levels ahead of the registers it feeds, so the reset has less time into a gate enable than into a register, and with one shared reset tree the path into a slice's gate enable was the top's worst after run rel3's first ECO pass (-58.2 ps at SS behind 14 repeaters). With the branch, run d1 (the current RTL on views written from the partition's clock-tree database) read +48.6 ps on that path at global route. The wire estimate of the top (``flow/hooks/set_rc.tcl``) takes the layer mix that the global route gives nets of over 100 um (M2, M4 and M6 across, M3, M5 and M7 up) and its guides' length, 1.24 times the pins' half perimeter. A second repair puts a repeater at least every 120 um of estimated wire, with 20% margins on slew and capacitance, because the router takes top nets around the partitions. The partitions' timing views give their inputs no slew limit, so the flow holds the whole design, partition pins included, to the cells' 320 ps, and timing repair after the clock tree keeps the repeaters of placement. Before it, a setup repair works to 40 ps of slack, because the worst path of run q3 lost 63 ps between the global route's estimate and sign-off's extraction of the detailed route. The hold repair that follows keeps the flow's setup margin of 0.

The global router counts the M8 straps above its top layer as blockages of M7, which left M7 under the top's M8 grid without capacity (675,922 M7 resources against 1,618,602 with M8 in the range, project record "Top placement, buffering and clock trunk"). The flow therefore gives the global router the range M2 to M8 with no capacity on M8, so no signal is routed there, and sets the range back to M2 to M7 before the detailed router. With M7 counted in full, the global route of the changed RTL still overflowed horizontally in the row channels. Three changes let it end without overflow (project record "Top placement, buffering and clock trunk", runs o1 to o2n). The top routes across the partitions in their free M6 tracks (Floorplan). The row slices of carriers 2 and 3 stand in different channels, because their links together overflowed the south channel east of the slices, where the placer also puts the register port's link registers. The top's clock nets are routed with the default rule, because with the tree's non-default rules the global router restarts its iterations once for each congested clock net. Keeping T_N and T_S in their boxes, or the register port's link registers in T_S, crowded T_S and the corridor (runs p2 and o3), so those registers are left to the placer.

Power
-----

Partitions use M1 to M6, with rails on M1 and M2, straps on M5 and M6, and supply pins on M6. The top routes signals up to M7. Its grid has the rails of its own rows on M1 and M2, M5 and M6 straps in those rows as in the kit's own grid, M7 straps across the whole core, and M8 and M9 straps, which carry no signals. The M5 and M6 straps stop at the partitions, whose obstructions cover M1 to M5 and the partition's own M6 metal, so a rail reaches M7 through the kit's M2 to M5 stacks and the M5, M6 and M7 straps, and no stack runs from M2 to M7. The M7 straps reach the partitions' M6 pins. The grid is fed from a bump array on M9, which is given to the top's sign-off configuration as the supply sources (``scripts/top_bumps.py``).

The static drop limit is 2.5% of the supply on each rail, with 1.2 mW for each macro. The drops of the two levels add, so the limit is shared:

=========  =======
level      share
=========  =======
partition  0.8%
top        1.7%
total      2.5%
=========  =======

The top sees a partition's M6 straps only as pins. The partition's drop analysis is therefore fed at the points where the top's M7 straps cross its M6 straps, not over the whole pins, and the drop along M6 between crossings is counted in the partition's share. That drop grows with the square of the crossing pitch. The Shrimp-UPE design review estimates about 1.2% at a 50 um pitch, and 25 um brings it to about a quarter of that, 0.3%, which leaves most of the partition's 0.8% to its rails and straps.

Load
~~~~

The drop is derived at the typical corner's 0.7 V, where sign-off takes it, so the top's 1.7% is 11.9 mV. Each partition counts at the power of its own run, and the reorder RAM at its Liberty power plus 1.2 mW:

================================  ========  ================
load                              power     current a rail
================================  ========  ================
partitions, 8 x 30.53 mW          244.2 mW  349 mA
reorder RAM                       7.2 mW    10 mA
top logic                         6.9 mW    10 mA
total                             258.4 mW  369 mA
================================  ========  ================

The partition's run counts each of its six RAMs at its Liberty power plus 1.2 mW, whereas the limit assumes 1.2 mW a macro, so the load and every drop below are conservative.

Sign-off reads M7, M8 and M9 at 0.40 ohm a square, V6 and V7 at 8.2 ohm a cut and V8 at 6.3 ohm a cut, whatever the flow sets. The flow's own report uses the extraction rules' 8.4e-3 and 8.9e-3 ohm a square on M8 and M9 (``flow/hooks/set_rc.tcl``), which sign-off does not.

A hardened partition's current is drawn, in sign-off's analysis, at the middle of each of its M6 supply pins. Every partition therefore takes its 43.6 mA a rail from ten points on one column at its centre (x = 106.54 um in the west column and 319.09 um in the east column), not over its area.

Grid
~~~~

============  =====================  ======  =====================================================
layer         width and spacing      pitch   use
============  =====================  ======  =====================================================
M1, M2        0.018 um               0.54    rails of the top's rows
M5            0.12 um, 0.072 um      5.4     top's rows only
M6            0.288 um, 0.096 um     5.4     top's rows only
M7            0.544 um, 0.352 um     20      whole core, VSS at 2.0 um from the core's west edge
M7            0.544 um, 0.352 um     1.792   two more pairs over each partition column's centre
M8, M9        2.0 um, 1.0 um         6       whole core
============  =====================  ======  =====================================================

The deck allows M8 and M9 at most 2 um wide, with 1 um between long edges, so each net covers a third of each layer (1.2 ohm a square in the layer's direction). An M7 strap collects the current of a 20 um wide strip of a partition (3.9 A/mm2) between M8 straps. At an M8 pitch of 40 um that alone drops 11.6 mV (1.66%), and at 6 um 0.26 mV.

Bumps
~~~~~

The bumps stand in a square array at a 40 um pitch, usual for a microbump array, with VDD and VSS alternating in both directions, so each rail has a bump every 56.6 um on the diagonal. The array's rows start at the die's south edge. Its columns are set as near to both partition columns as the pitch allows, 6.27 um from each (columns at 112.83 um and 312.83 um), because sign-off draws each partition's current on its middle column. Each 16 um pad feeds the two or three M9 straps of its net under it, at points 2 um apart along each strap, 686 points a rail.

Expected drop
~~~~~~~~~~~~~

=================================================  ==================  =====================
path                                               drawn at the        spread over the
                                                   pin middles         partition
=================================================  ==================  =====================
M6 from the M7 straps to the column, V6            2.7 mV              in the partition's
                                                                       share
M7 between M8 straps                               1.5 mV              0.3 mV
M8 and M9 from the pads                            at most 12 mV       2.5 mV
=================================================  ==================  =====================

The M8 and M9 row comes from a finite-difference solution of one net's M8 and M9 as a sheet of 1.2 ohm a square with the pads held at the supply. It leaves out the M7 straps, so it reads high. Sign-off measured 1.42% (9.9 mV) on VDD and 1.52% (10.6 mV) on VSS with this grid and these bumps (project record "Top power grid"). Nearly all of it lies on the paths into the partitions' middle columns. With each partition's current spread over its area, as it is fed, the same paths give about 0.4%.

Scan and clock gates
--------------------

Scan is inserted on the database. A partition has four chains on ``clk``, and the top has three ``clk`` chains and one ``reg_clk`` chain, 36 chains in all (``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` for partition c, bits 32 to 35 for the top). No chain crosses a clock domain. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``upe_clock_gate``, with the test enable driven by ``scan_en``, and their enables are forced on during reset.

Every clock-gate enable comes from registers, never straight from an input port in the same cycle, because a gate's clock pin sits early on the tree and its enable needs setup before it. A register whose load depends on such a port holds its value through a multiplexer instead. These are the partition's port register, which loads on ``pilot_valid``, its readout output register, which loads on ``ctx_ready``, and the top's gain slice, which loads on ``gain_ready``. ``rst_n`` reaches no flop and no enable of the gain slice, whose ready is gated by the synchronized reset alone.

Verification figures
--------------------

The testbench's workload run measures two figures:

- ``res_per_kcycle``, the REs accepted per 1000 cycles by the slowest partition over a saturated single-user window, which must be 2000;
- ``writeback_latency_cycles``, the largest write-back latency seen, which must be at most 9 and is printed by every run that checks latency.

The regs run measures ``posted_write_ns``, the mean time of a posted context write in a burst of writes queued back to back, from the first acknowledge to the last. It must be at most 30 ns, the write time on which the bank windows rest.

The testbench observes the accumulator writes through its own model of ``fakeram_256x64`` and does not name the design's internals.

Every run also prints the distribution of the write-back latency, one ``LATENCY cycles=N count=M`` line for each latency seen, and ``scripts/latency_table.py`` tabulates it and fails above 9 cycles. Over the workload run the distribution is the same on the RTL and on the partition's synthesized and final netlists, which sign-off's gate-level bench simulates inside the top's RTL (partition run h with three routed ECO passes, commit ecb945c):

=============  =======  =========================  ===================
cycles         RTL      partition, synthesized     partition, final
=============  =======  =========================  ===================
7              31,493   31,493                     31,493
8              1,489    1,489                      1,489
9              210      210                        210
beats checked  33,192   33,192                     33,192
worst case     9        9                          9
=============  =======  =========================  ===================

The worst case is the same 9 cycles as before the changes after freeze, since the write-back slice and the enable copy lie at the top, behind the accumulator writes. The other runs also reach 9 at most, and the back-to-back one-beat users case reaches it most often (4,708 of 11,287 beats). The top's synthesized netlist and its netlist after the clock tree of run t6, simulated with the partitions as RTL, give the same distribution. The top has no final netlist of the changed RTL, because it has not been routed.

Status
------

The floorplan figures are the architecture's estimates. The register-port rate, the landing delay, the read latencies with the link slices, the bank windows and the window for start-position changes are derived here and have not been measured. The testbench exercises the register handshake and its resets. The regs run measures a posted write at 25.1 ns, and the envelope case, which rewrites idle banks on all carriers with runs of 3.125 beats a stream on average, passes with writes 27.4 ns apart on average. It does not run at the 30 ns write that the derivation takes, where its plan would fail. The partition's drop analysis fed at the M7 crossings gave 0.71% in the freeze run. On the changed RTL, the partition of run h with its three routed ECO passes gave 0.61% on VDD, +12.2 ps of hold at FF and +1.7 ps of setup at SS, and its whole sign-off run passes (project record "Partition closure: accumulate loop and routed ECO"). The top of the changed RTL is routed (runs q3 to q5), and the whole sign-off run of run q5 before any ECO pass reads -25.7 ps of setup at SS and -30.7 ps of hold at FF, passes port skew at every corner, and measures a static drop of 1.43% on VDD and 1.54% on VSS (project record "Top placement, buffering and clock trunk"). The link hops' skew in the clock-tree report has not yet been read hop by hop.
