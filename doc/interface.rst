Shrimp-UPE interface specification
==================================

Shrimp-UPE takes pilot resource elements (REs) from the FFT front end on eight valid/ready streams at its west edge, one for each carrier. It returns one result word for each active user on the result stream and a new gain for each active user on the gain stream, both at the north edge. Software configures it through a request/acknowledge register port at the south edge. This document defines what is seen at these ports, at the ports of the carrier partition ``upe_carrier``, and in the registers. The function behind them is defined in the Shrimp-UPE specification.

Streams
-------

The pilot, result, gain, readout and configuration links are valid/ready streams on ``clk``. A transfer completes at a rising edge at which valid and ready are both high. A source keeps valid high and the data unchanged from the cycle in which it raises valid until the transfer. Ready may be high without valid. ``pilot_ready`` comes from a flop and does not depend on ``pilot_valid`` in the same cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 11 12 34

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
     - use
   * - ``clk``
     - in
     - 1
     - south
     -
     -
     - core clock, 0.909 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - 0.300 ns
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     -
     - register clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - async
     - 2.0 ns
     - register-port reset, active low
   * - ``pilot_valid``
     - in
     - 8
     - west
     - ``clk``
     - 0.320 ns
     - bit c for carrier c
   * - ``pilot_ready``
     - out
     - 8
     - west
     - ``clk``
     - 0.320 ns
     - bit c for carrier c
   * - ``pilot_data``
     - in
     - 520
     - west
     - ``clk``
     - 0.320 ns
     - carrier c on ``[65c+64:65c]``
   * - ``result_valid``
     - out
     - 1
     - north
     - ``clk``
     - 0.455 ns
     - result stream
   * - ``result_ready``
     - in
     - 1
     - north
     - ``clk``
     - 0.455 ns
     - result stream
   * - ``result_data``
     - out
     - 64
     - north
     - ``clk``
     - 0.455 ns
     - result word
   * - ``gain_valid``
     - out
     - 1
     - north
     - ``clk``
     - 0.410 ns
     - gain stream
   * - ``gain_ready``
     - in
     - 1
     - north
     - ``clk``
     - 0.410 ns
     - gain stream
   * - ``gain_data``
     - out
     - 32
     - north
     - ``clk``
     - 0.410 ns
     - gain word
   * - ``reg_req``
     - in
     - 1
     - south
     - ``reg_clk``
     - 2.0 ns
     - request
   * - ``reg_write``
     - in
     - 1
     - south
     - ``reg_clk``
     - 2.0 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - south
     - ``reg_clk``
     - 2.0 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - ``reg_clk``
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``reg_clk``
     - 2.0 ns
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - south
     - ``reg_clk``
     - 2.0 ns
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk``
     - 0.300 ns
     - 1 in scan shift
   * - ``test_mode``
     - in
     - 1
     - south
     - ``clk``
     - 0.300 ns
     - test mode
   * - ``scan_in``
     - in
     - 36
     - south
     - ``clk``
     - 0.300 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     - south
     - ``clk``
     - 0.300 ns
     - chain outputs

The budgets are those of the mode ``func``. Each applies as input and output delay, counted from the mean clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. In the mode ``shift`` every port has 2.0 ns and both clocks run at 10 ns. Chains 0 to 31 belong to the partitions (``scan_in[4c+3:4c]`` for partition c), chains 32 to 34 to the top on ``clk`` and chain 35 to the top on ``reg_clk``. In the RTL ``scan_out`` is tied to 0 until the chains are stitched.

Pilot stream
------------

Pilot beat
~~~~~~~~~~

A beat is 65 bits wide and carries one or two REs of one user. The value of an RE is (I + jQ) x 2^e.

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[11:0]       I0          I of RE 0, signed
[23:12]      Q0          Q of RE 0, signed
[35:24]      I1          I of RE 1, signed
[47:36]      Q1          Q of RE 1, signed
[51:48]      e           exponent 0 to 15, unsigned, shared by both REs
[59:52]      user        user tag 0 to 255
[60]         re1_valid   1 when RE 1 is present (RE 0 is always present)
[61]         first       run start (new stream, symbol or allocation segment)
[62]         kind        0 DMRS (stripped), 1 SRS (arrives de-rotated)
[63]         marker      0 for a data beat
[64]         odd         parity of the user's pilot-symbol ordinal in the slot
===========  ==========  ======================================================

``odd`` counts the user's own pilot symbols within the slot, starting with 0 for its first pilot symbol, and not the OFDM symbol index. A user with DMRS in symbols 2, 7 and 11 sends ``odd`` = 0, 1 and 0. The bit is read on DMRS run-start beats only and is ignored on every other beat.

Marker beat
~~~~~~~~~~~

A marker carries no REs. Its ``kind`` bit selects a slot marker or a symbol-end marker.

===========  ==========  ======================================================
bits         field       meaning
===========  ==========  ======================================================
[15:0]       slot        slot marker: number of the slot that it closes
[61:16]                  ignored
[62]         kind        0 slot marker, 1 symbol-end marker
[63]         marker      1
[64]                     ignored
===========  ==========  ======================================================

A symbol-end marker ignores bits [15:0] as well. The front end sends a slot marker on every enabled carrier at the end of every slot, also in a slot without pilots. It sends a symbol-end marker on every enabled carrier after the last beat of each pilot symbol.

The carriers' slot markers keep in step, as they do when every carrier's front end runs on the base station's common frame timing and the pilot symbols that it has queued at a slot's end take at most 120,000 cycles (Shrimp-UPE integration notes, Pins). The top relies on these rules to tell a late marker from a new slot after every carrier was disabled (see ``CARRIER_ENABLE`` under Requests that meet):

- A carrier never sends its slot marker of slot s after any carrier has sent its slot marker of slot s + 2.
- A carrier sends its slot marker of slot s at most 120,000 ``clk`` cycles after another carrier's slot marker of slot s or of a later slot.
- Slot numbers move on with time, also while a carrier sends no marker. A slot marker of slot s + 255 or s + 256 never reaches the top within 131,072 cycles of the top taking its last record of slot s (a result word, or an inactive user's record). At 0.5 ms a slot these numbers come about 127 ms after slot s, so only a result stream held for about that long can break this rule.

Pilot rules
~~~~~~~~~~~

- A data beat whose user differs from that of the previous data beat since the last marker is a user change. The first data beat after a marker of either kind, or after reset, is a user change. The partition accepts a user change and then holds ``pilot_ready`` low for one cycle. Beats of one user are not stalled, also across ``first`` and idle cycles.
- A user change without ``first`` is a protocol error. It is treated as a run start, and the sticky bit ``protocol_error`` is set. The bank that such a run start loads is not specified, so its Gold bits are defined only when words 1 and 3 of the user agree.
- A DMRS run start loads the Gold generator from the user's configuration context, with x1 from word 0 and x2 from word 1 (``odd`` = 0) or word 3 (``odd`` = 1). SRS beats neither consume nor load Gold bits, and an SRS run start still clears the lag history.
- Only a slot marker closes a slot. It switches the accumulator pairs, starts the readout and can cause an overrun. A symbol-end marker does none of these.
- When a symbol-end marker reaches write-back, the carrier's symbol count (``CARRIER_SYMBOLS``) increments, and it saturates at 255. When a slot marker reaches write-back, the count returns to 0.
- After a core reset the partition accepts beats and discards every beat up to and including the first slot marker. Symbol-end markers before it are discarded and not counted. While beats are discarded ``pilot_ready`` stays high, with no bubble after a user change and none in the cycle after the discarded slot marker, and a discarded beat sets no sticky bit.
- ``pilot_ready`` is low in the cycle after a slot marker is accepted.
- When a slot marker is accepted before the readout of the previous slot has finished, also before it has started, the sticky bit ``overrun`` is set and ``pilot_ready`` stays low until that readout has finished and the accumulator pairs have switched. No accepted beat is lost or delayed.
- An accepted beat reaches write-back in at most 9 edges.

Result stream
-------------

The result stream carries one 64-bit word for each active user, in the order {slot, user, carrier} ascending, with the carriers that ``CARRIER_ENABLE`` disabled when the slot became the head slot left out. A carrier that is disabled during the head slot is left out from the position where the head then stands, except for results whose records had already been granted. An inactive user gives no word.

===========  ==============  =========================================================
bits         field           meaning
===========  ==============  =========================================================
[6:0]        slot            slot number, low 7 bits
[22:7]       z               timing offset, signed, units of pi / 32768
[38:23]      L               log power, unsigned, 8 fractional bits
[46:39]      g_new           new gain, signed
[50:47]      kernel_new      new kernel index
[52:51]      class           delay-spread class 0 to 3
[60:53]      user            user tag
[63:61]      carrier         carrier 0 to 7
===========  ==============  =========================================================

Gain stream
-----------

The gain stream carries one 32-bit word for each active user, in the finalizer's processing order. Within one carrier and slot this is ascending user order.

===========  ==============  =========================================================
bits         field           meaning
===========  ==============  =========================================================
[7:0]        slot            slot number, low 8 bits
[8]                          0
[12:9]       kernel_new      new kernel index
[20:13]      g_new           new gain, signed
[28:21]      user            user tag
[31:29]      carrier         carrier 0 to 7
===========  ==============  =========================================================

The kernel index is {class[1:0], abs(z) > ``KERNEL_THRESHOLD``, z < 0}. With the user's hold flag set, g_new and kernel_new are the stored gain and kernel index.

While ``gain_ready`` is low, up to three gain words wait between the finalizer and the port, and the finalizer starts the next user only when its own gain word has been taken. A user's finalizing therefore starts after the gain word three places before its own has been sent, and its result word and its write-back of word 2 can come before its gain word.

Register port
-------------

Handshake
~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for one ``reg_clk`` cycle, and ``reg_rdata`` is valid in that cycle (the read data for a read, 0 for a write). The host may start the next request in the cycle after ``reg_ack``, and ``reg_req`` may stay high for it. The latency is not fixed.

The register side answers ``ID``, ``REG_STATUS`` and every unmapped address itself. Every other address is a core address and is executed in the ``clk`` domain, through a two-phase handshake between the two clocks. A write to a core address is posted. Its ``reg_ack`` follows once the core side has written a core-domain register or queued the write towards the partition, and a context write can reach the configuration pair after its ``reg_ack``. The core side queues one write. While the queue is full, the next write waits for its acknowledge. A read is acknowledged when its data has returned.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - access
     - ``reg_clk`` cycles
     - latest
   * - ``ID``, ``REG_STATUS``, unmapped address
     - 2
     - 2
   * - write to a core address
     - 5
     - 6
   * - read of a core-domain register
     - 5
     - 6
   * - read of a context word of carriers 0 to 3
     - 7 or 8
     - 8
   * - read of a context word of carriers 4 to 7, or of a partition register of carriers 0 to 5
     - 7
     - 8
   * - read of a partition register of carriers 6 and 7
     - 6
     - 7

The cycles count from the edge at which a request is taken to the edge at which the next one can be taken, when the host raises it in the cycle after ``reg_ack`` and the configuration pair is free. The latest figures apply at the worst phase of the two clocks with the crossing paths at their bound. The Shrimp-UPE specification derives them.

Error acknowledge
~~~~~~~~~~~~~~~~~

The crossing between the two clocks is reset while ``rst_n`` or ``reg_rst_n`` is low, and until a few cycles after both have risen. ``REG_STATUS.core_alive`` reads 1 while it is out of reset.

- A request to a core address that the register side has taken when the crossing reset asserts ends with ``reg_ack`` and ``reg_rdata`` = 0xFFFF_FFFF, and ``REG_STATUS.interrupted`` is set. This includes a request raised in the ``reg_clk`` cycle in which the reset input falls. A write may or may not have taken effect.
- While the crossing is in reset, a request to a core address is acknowledged at the next edge with ``reg_rdata`` = 0xFFFF_FFFF and sets ``REG_STATUS.rejected``. It has no effect.

While ``reg_rst_n`` is low no request is acknowledged, as described under Resets at the ports.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Bits that a table does not name read 0 and ignore writes. Writes to a read-only register are ignored and acknowledged normally.

.. list-table::
   :header-rows: 1
   :widths: 16 20 9 13 10 32

   * - address
     - name
     - access
     - reset
     - domain
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x5550_0108
     - reg
     - [31:0] constant
   * - 0x0001
     - ``REG_STATUS``
     - R/W1C
     - 0
     - reg
     - [0] interrupted, [1] rejected, [2] core_alive (read only, 1 while the crossing is out of reset)
   * - 0x0010
     - ``CARRIER_ENABLE``
     - R/W
     - 0x0000_00FF
     - core
     - [7:0] carrier enable mask
   * - 0x0011
     - ``TARGET_POWER``
     - R/W
     - 0x0000_2800
     - core
     - [15:0] target log power, unsigned, 8 fractional bits
   * - 0x0012
     - ``KERNEL_THRESHOLD``
     - R/W
     - 0x0000_1000
     - core
     - [15:0] timing magnitude threshold, unsigned, units of pi / 32768
   * - 0x0013
     - ``RESULT_COUNT``
     - R
     - 0
     - core
     - [31:0] result words sent since the core reset, wrapping
   * - 0x0020 + c
     - ``CARRIER_STATUS`` c
     - R/W1C
     - 0
     - partition c
     - [0] overrun, [1] protocol_error
   * - 0x0028 + c
     - ``CARRIER_LAST_SLOT`` c
     - R
     - 0
     - partition c
     - [15:0] slot number of the last slot marker that closed a slot
   * - 0x0030 + c
     - ``CARRIER_SYMBOLS`` c
     - R
     - 0
     - partition c
     - [7:0] pilot symbols of the current slot whose symbol-end marker has reached write-back, saturating at 255
   * - 0x2000 to 0x3FFF
     - ``CONTEXT``
     - R/W
     - kept
     - partition
     - configuration context word, addressed by [12:10] carrier, [9:2] user, [1:0] word

Unmapped addresses read 0, ignore writes and are acknowledged normally. Reset values in the domain "core" and "partition" are restored by ``rst_n``, and those in the domain "reg" by ``reg_rst_n``. The contexts are kept by both resets. Their contents after power-up are undefined, and software must write every context before it is used.

A sticky bit is set by its event and cleared by writing 1 to it. When a write of 1 and a new event meet in one cycle, the bit stays set.

Configuration context
~~~~~~~~~~~~~~~~~~~~~

Each user of each carrier has a configuration context of four 32-bit words, held as a lo and a hi half of the partition's configuration pair. Words 1 and 3 are two banks of the x2 load state, one for the user's even and one for its odd pilot symbols, and word 0 serves both banks.

.. list-table::
   :header-rows: 1
   :widths: 8 14 44 34

   * - word
     - location
     - fields
     - loaded by
   * - 0
     - lo[31:0]
     - [30:0] x1 state, bit i = x1(n0 + i), [31] read back as written
     - every DMRS run start
   * - 1
     - lo[63:32]
     - [30:0] x2 state of the even bank, bit i = x2(n0 + i), [31] read back as written
     - DMRS run starts with ``odd`` = 0
   * - 2
     - hi[31:0]
     - [7:0] gain (signed), [11:8] kernel index, [12] hold, [31:13] read 0
     - the readout's sampling
   * - 3
     - hi[63:32]
     - [30:0] x2 state of the odd bank, bit i = x2(n0 + i), [31] read back as written
     - DMRS run starts with ``odd`` = 1

n0 is the sequence index of the first pilot RE of the user's run, including the offset Nc = 1600. x1 depends on n0 alone, so word 0 holds for every pilot symbol of a user whose start position does not change. x2 also depends on the slot and symbol, so a bank is rewritten for every pilot symbol that uses it.

Every write changes exactly the addressed word. ``fakeram_256x64`` has no write mask, so the partition executes each single-word write, from software or from the finalizer, as a read-merge-write: it reads the pair in a cycle that the pipeline does not use, replaces the addressed word, keeps the other three, and writes the pair back. No other configuration-link access reaches the pair between the read and the write. A write of word 2 stores 0 in bits [31:13] and sets the user's ``sw_written`` flag when it comes from software. A read returns the addressed word as the pair holds it.

A write takes effect at the first DMRS run start whose configuration read follows the merge-write of that word into the pair. The timing of that edge against ``reg_ack`` is given under Requests that meet.

Load-state rules for software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules below keep every run start on the state that software meant for it. ``CARRIER_SYMBOLS`` c tells software how far carrier c has come in the current slot.

- Bank writes. The bank of the user's pilot symbol l + 2 is written only after ``CARRIER_SYMBOLS`` has counted the end of the pilot symbol that carries the user's symbol l, while symbol l + 1 runs on the other bank. The write must be acknowledged at least d + n ``clk`` cycles before the user's first run start of symbol l + 2 is accepted (see Requests that meet).
- Rate. One write of 32 bits is needed for each user, carrier and pilot symbol. The windows hold while the runs of a pilot symbol average at least 3.1 beats a stream over the users of the carrier. This covers a full-band carrier with DMRS type 1 (3 beats a PRB) up to 256 users and with DMRS type 2 (2 beats a PRB) up to about 170 users. Runs of two beats a stream do not meet it. The Shrimp-UPE specification derives these limits.
- Slot boundary. The parity restarts at 0 in every slot. The even bank for the user's first pilot symbol of slot k + 1 can be written once its last even pilot symbol of slot k has ended, which is the symbol before its last when the slot has an even number of pilot symbols, and its last when the number is odd. In the second case the write falls in the window of the start-position rule.
- Start position. x1 (word 0) changes only when the user's start position changes. Software then writes word 0 and the first pilot symbol's word 1 after the user's last pilot symbol of slot k has ended and before its first pilot symbol of slot k + 1 starts, and word 3 under the bank rule. The time between the two depends on the front end, and the Shrimp-UPE specification derives how many changes it carries. A user that cannot meet this window takes a fresh user tag with a new context instead.
- Bank in use. A write to the bank of the pilot symbol in flight changes every later run start of that symbol whose configuration read follows the write's merge-write. Earlier run starts of the symbol keep the old state, so the symbol is stripped with two states. Software avoids this by the bank rule.
- Allocation segments. Every run start of a bank loads the same n0. Software therefore gives each contiguous allocation segment and each frequency hop of a user a user tag of its own, with its own context, and combines the segment estimates outside the block. The 256 tags of a carrier are shared by its users and their extra segments.

Partition ports
---------------

Every input and output of the partition is registered inside it, and every ready, valid and link output is gated by the partition's own reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, synchronized inside
   * - ``pilot_valid``
     - in
     - 1
     - west
     - pilot stream
   * - ``pilot_ready``
     - out
     - 1
     - west
     - pilot stream
   * - ``pilot_data``
     - in
     - 65
     - west
     - pilot beat or marker
   * - ``ctx_valid``
     - out
     - 1
     - east
     - readout link
   * - ``ctx_ready``
     - in
     - 1
     - east
     - readout link
   * - ``ctx_tag``
     - out
     - 3
     - east
     - beat index within a record, 0 to 4
   * - ``ctx_data``
     - out
     - 32
     - east
     - record beat
   * - ``cfg_valid``
     - in
     - 1
     - east
     - configuration link
   * - ``cfg_ready``
     - out
     - 1
     - east
     - configuration link
   * - ``cfg_write``
     - in
     - 1
     - east
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - east
     - configuration address
   * - ``cfg_wdata``
     - in
     - 32
     - east
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - east
     - read return, one cycle, no ready
   * - ``cfg_rdata``
     - out
     - 32
     - east
     - read data, valid with ``cfg_rvalid``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_in``
     - in
     - 4
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     -
     - chain outputs

Readout record
~~~~~~~~~~~~~~

After a slot has closed, the partition sends one record for each of users 0 to 255 in ascending order. A record is a header (``ctx_tag`` = 0) and, for an active user only, four context beats (``ctx_tag`` = 1 to 4).

==========  ==========  ===========================================================
tag         bits        field
==========  ==========  ===========================================================
0           [7:0]       slot number of the closing slot marker, low 8 bits
0           [8]         last: 1 for user 255
0           [9]         0
0           [10]        hold flag
0           [14:11]     kernel index
0           [22:15]     gain, signed
0           [30:23]     user
0           [31]        active: the user had a data beat in the slot
1           [31:0]      C[31:0]
2           [31:0]      C[63:32]
3           [31:0]      C[95:64]
4           [31:0]      C[127:96]
==========  ==========  ===========================================================

C is the stored accumulator context: C[23:0] P, C[47:24] R1 re, C[71:48] R1 im, C[95:72] R2 re, C[119:96] R2 im (24-bit signed mantissas), C[125:120] the shift s, C[127:126] 0. A lane's value is its mantissa shifted left by s. The gain, kernel index and hold flag are sampled from word 2 of the configuration context during readout, and the sampling clears the user's ``sw_written`` flag.

Configuration link
~~~~~~~~~~~~~~~~~~

=========  ================================================================
bits       field of ``cfg_addr``
=========  ================================================================
[7:0]      user (context space)
[9:8]      word (context space)
[10]       source: 1 finalizer write-back, 0 software
[11]       space: 1 partition registers, 0 contexts
=========  ================================================================

In the register space ``cfg_addr[1:0]`` selects one of these registers. Other register addresses read 0 and ignore writes.

=====  =============  ======  ========================================================
addr   name           access  fields
=====  =============  ======  ========================================================
0      ``STATUS``     R/W1C   [0] overrun, [1] protocol_error
1      ``LAST_SLOT``  R       [15:0] slot number of the last slot marker that closed a slot
2      ``SYMBOLS``    R       [7:0] symbol count
=====  =============  ======  ========================================================

The top maps ``CARRIER_STATUS`` c, ``CARRIER_LAST_SLOT`` c and ``CARRIER_SYMBOLS`` c to these registers of partition c, and ``CONTEXT`` addresses to the context space of the carrier in ``reg_addr[12:10]``.

The partition raises ``cfg_ready`` for one cycle when it has finished a request. For a read it comes with ``cfg_rvalid`` and ``cfg_rdata``, and the top always takes the data and has at most one read outstanding. For a context write it comes in the cycle at whose end the pair takes the merge-write. For a register write it comes in the cycle after the request reaches the partition's input register, when the register has been written. A finalizer write-back (``cfg_addr[10]`` = 1) to word 2 is dropped while the user's ``sw_written`` flag is set, and a dropped write-back leaves the pair unchanged. Link requests are served in arrival order in cycles in which the pipeline does not read the configuration pair. A context write needs two such cycles, one for its read and one for its write, and the next link request waits until the write is done.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` falls
     - ``pilot_ready``, ``result_valid`` and ``gain_valid`` drop at once, before the next edge. No transfer completes at a later edge. Beats in the pipeline and words not yet taken are lost. A register request that the register side has taken ends with the error acknowledge. A posted write that has not reached its partition is lost.
   * - ``rst_n`` low
     - Held at least 4 ``clk`` cycles. No stream transfers. Register requests to core addresses get the error acknowledge.
   * - ``rst_n`` rises
     - The handshake outputs stay low until the logic has left reset, three to four ``clk`` edges later. A beat offered in the first cycle after the rise waits for ``pilot_ready``. Beats up to and including the first slot marker are discarded, and the symbol count is 0. The crossing leaves reset in the ``reg_clk`` domain three to four ``reg_clk`` edges after the rise, and ``core_alive`` rises. Requests to core addresses are rejected until then. The ``clk`` half of the crossing follows three to four ``clk`` edges later, and a request taken in between waits for it.
   * - ``reg_rst_n`` falls
     - ``reg_ack`` drops at once, and the crossing is reset. A write that the core side has posted completes. A read in flight is dropped. Any other request that the register side has taken may or may not have taken effect.
   * - ``reg_rst_n`` low
     - Held at least 4 ``reg_clk`` cycles. No request is acknowledged.
   * - ``reg_rst_n`` rises
     - The register side and the crossing leave reset three to four ``reg_clk`` edges after the rise. A request raised in the first cycle after the rise waits for the register side and is then served. When the crossing leaves reset one edge before the register side, the request is taken at the register side's first edge out of reset and served once. When the crossing leaves reset one edge after the register side, a request to a core address taken at that edge is rejected as described under Error acknowledge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - software write of a load-state word and a run start of the same user
     - A run start uses the new word when it is accepted at the pilot port at or after the edge at which the configuration pair takes the write's merge-write. That edge comes at most d + n ``clk`` cycles after the rising edge of ``reg_ack`` for the write, where the landing delay d is 3 and n counts the cycles, from the write's posting on, in which a run-start read of the same partition took the configuration pair while this write or a link access queued ahead of it waited. A run start accepted d + n cycles or more after ``reg_ack`` rises uses the new word, and one accepted earlier uses the old or the new word (the order is free). n is 0 when no run-start read meets a waiting link access, and at most 4 when no two run-start reads of the partition fall in consecutive cycles, which holds when every run has two beats or more. A word 0 write and a bank write of the same user are two writes, and a run start between their merge-writes loads the new x1 with the old x2 or the reverse. The start-position rule avoids this.
   * - two single-word writes of one user, from software or the finalizer, in either order
     - Each changes only its own word, so both survive. A finalizer write-back of word 2 that lands after a software write of word 3, or before it, leaves word 3 as software wrote it.
   * - software write of a load-state word of one user and any write of another user
     - Independent. No state is shared between users.
   * - software write to the bank of the pilot symbol in flight
     - Run starts of that symbol whose configuration read follows the merge-write load the new state, and earlier ones the old state. The bank rule under Load-state rules for software keeps software from writing the bank in use.
   * - software write of word 2 and the readout's sampling of the same user
     - The order of the two accesses to the configuration pair decides, and it is free. The header carries the value that the sampling read.
   * - finalizer write-back and software write of word 2 of the same user
     - The newer software write wins. The software write sets ``sw_written``, the readout's sampling clears it, and a write-back that arrives while it is set is dropped. A write-back computed from a sampling that followed the software write is applied. The result and gain words are sent in either case.
   * - finalizer write-back of a user and the readout's sampling of that user in the next slot
     - The write-back lands first, or is dropped under ``sw_written``, so the next slot's header carries its g_new and kernel_new. The configuration pair serves link requests before readout reads, and the reorder window keeps the next slot's sampling of the user far behind its write-back.
   * - finalizer write-back and a load-state write or run start
     - Independent. The write-back changes word 2 alone, and a run start reads words 0, 1 and 3.
   * - pipeline read and link access or readout read in one cycle
     - The pipeline's run-start read goes first. The other access waits for a free cycle, and no beat stalls.
   * - posted writes and finalizer write-backs to a partition whose configuration pair run starts hold for many cycles
     - Each waits on its link and lands once the pair has free cycles again, so none is lost and each changes only its own word.
   * - register read during readout, also with the readout link stalled
     - Served in a free cycle of the configuration pair. The data returns on ``cfg_rvalid``, which the readout link cannot block.
   * - two register requests
     - One at a time. A second request is taken only after the first has been acknowledged. A posted write can still be on its way to its partition when the next request is taken.
   * - posted write and a later register access to the same partition
     - Served in the order of the requests. A read of the written word returns the new value, because the core side queues accesses in order and the configuration link serves them in arrival order.
   * - posted write and a core reset
     - A write whose merge-write has reached the configuration pair survives. A write still queued, or read but not yet written back, when ``rst_n`` falls is lost, although it was acknowledged, and the pair keeps all four old words. By the rule for load states above, this can only happen to a write acknowledged less than d + n ``clk`` cycles before the fall.
   * - register request during a core reset
     - Requests to core addresses get the error acknowledge as described under Error acknowledge. ``ID``, ``REG_STATUS`` and unmapped addresses are answered normally.
   * - register request during a register-port reset
     - Not acknowledged. The host raises it again after the reset.
   * - ``CARRIER_ENABLE`` write during traffic
     - An enable takes effect when the result head moves to the next slot, and the newly enabled carrier joins there. When the head reaches the end of a slot with every carrier disabled, no result or gain word is sent until a carrier is enabled, the records of every carrier are drained, and the top joins again as after a core reset. A header that arrives within 131,072 ``clk`` cycles of the last record that the top took, and whose slot number is that of the last slot taken or of the slot before it, is late and is drained. The head slot in which the last carrier was disabled, when a record of it was taken, and the slot whose readout was under way when the enable was written are therefore left out, and the next slot is sent whole, the first that every enabled carrier can send whole. This holds after a silence of the front end of any length, whatever each carrier sent before it, as long as the marker rules hold (see Marker beat). A disable takes effect in the head slot, at the position where the head stands, also when the head is waiting on that carrier. From there the head skips the carrier's positions whose records have not been granted, and the carrier's records are drained without output. A result whose record was granted before is still sent, in its place in the order. The result stream therefore goes on without a core reset.
   * - ``TARGET_POWER`` or ``KERNEL_THRESHOLD`` write during finalizing
     - A user whose finalizing starts after ``reg_ack`` uses the new value. A user in progress uses the old or the new value, and the order is free. At the ports, a user whose gain word comes three or more places after a gain word sent after ``reg_ack`` uses the new value (see Gain stream).
   * - write of 1 to a sticky bit and its event in one cycle
     - The bit stays set.
   * - slot marker before the previous slot's readout has finished, also before it has started
     - Overrun: the bit is set, ``pilot_ready`` stays low until the readout has finished, and no data is lost.
   * - symbol-end marker while the previous slot's readout runs
     - No effect on the readout and no overrun. The marker is counted when it reaches write-back.
   * - read of ``CARRIER_SYMBOLS`` and a symbol-end marker reaching write-back
     - The read returns the count before or after the increment, and the order is free. When the count includes the marker, every run start of the pilot symbol that the marker ends has already read the configuration pair.
