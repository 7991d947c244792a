Uluru-RAKE specification
========================

Uluru-RAKE is the rake demodulator of a gateway channel unit. It takes one
1.2288 Mcps carrier from the sample link, tracks up to 256 fingers (64 users
at four fingers each, from two satellites and two paths) and hands the decoder
one maximal-ratio-combined symbol per user every 64 chips. It is one flat
level, ``uluru_rake``, on sky130hd, with 14 SRAM macros. The core clock ``clk``
runs at 110.592 MHz, 90 times the chip rate, so a chip is 90 cycles and a
symbol is 5760 cycles. The ports, registers and the order of conflicting
requests are in :doc:`interface`. This document gives what happens inside and
the arithmetic that the reference model (``model/``) repeats bit for bit.

Data flow
---------

Samples arrive on the west edge, are captured at the pins in the ``sl_clk``
domain, packed into words and passed through an asynchronous FIFO into the
core, where they are written into four sample buffers. Together the buffers
hold the last 256 chips (1024 samples) of each antenna path.

A finger is a slot of 256 bits of context in the context store. The finger
scheduler gives each finger engine the next finger whose symbol is complete in
the buffer. The engine loads the context into its shadow register while it
works on its current finger, despreads one symbol (64 chips) and stores the
context back. Its pilot sums go to the loop-update unit, which writes new NCO
words into the context and forwards the traffic and prompt sums to the
combiner. The combiner adds the fingers of each user into deskew slots and
sends the symbol out on the east edge at a fixed time. The path manager starts
fingers from searcher hits and retires them on command or lock loss.

======================= =================== ==========================================
Unit                    Clock               Content
======================= =================== ==========================================
``sample_link``         ``sl_clk``          DDR capture, framing, word packing, FIFO
                                            write side
``link_fifo``           ``sl_clk``/``clk``  8-word asynchronous FIFO, restart handshake
``sample_buffer``       ``clk``             four 512x32 SRAMs, write placement, read
                                            grant, read crossbar
``finger_scheduler``    ``clk``             readiness of every slot, ready queue,
                                            hand-over to the engines
``finger_engine`` (x7)  ``clk``             interpolation, carrier NCO and
                                            derotation, despreading, accumulation
``context_store``       ``clk``             eight 256x32 SRAMs, store row registers,
                                            access arbiter, access registers,
                                            256-bit context bus, scan read port
``loop_update``         ``clk``             row registers, carrier and code loops,
                                            lock counter, write-back
``combiner``            ``clk``             two 512x32 deskew SRAMs, maximal-ratio
                                            combining, release timer, output queue
``path_manager``        ``clk``             slot table, user references, hits,
                                            commands
``register_port``       ``reg_clk``/``clk`` four-phase front end, crossing, register
                                            file with the user tables
======================= =================== ==========================================

Sizing
------

An engine produces one interpolated sample at half-chip spacing per cycle, so
a symbol of 64 chips takes 128 cycles of despreading. One symbol time (5760
cycles) therefore holds 45 finger-symbols of 128 cycles per engine. The
overhead of one finger-symbol is at most 7 cycles: up to 3 extra buffer words
for the interpolation and early-late window (a symbol needs 129 or 130 words),
one cycle for the context swap, because the next context already waits in the
shadow register, and up to 3 cycles of grant stalls on average. At 135 cycles a
finger-symbol, ``NUM_ENGINES`` engines serve ``floor(5760 * NUM_ENGINES / 135)``
fingers, which is 128, 170, 213, 256 and 298 for three to seven engines. 256
fingers need six or seven engines, and the design uses seven. The limit of 298
is capped at the 256 slots, and with all of them in use the engines are busy
for about 86% of a symbol time (256 x 135 cycles out of 7 x 5760).

Sample buffer
-------------

Word k of path p (k is the word index modulo 512) lives in macro
``(k + p) mod 4`` at address ``128 * p + floor(k / 4)``. Each path's words are
thus spread over all four macros, and an engine that reads a symbol steps
through the macros one word a cycle.

Writes. The core pops at most one FIFO word per cycle and keeps a word count
``W[p]`` (11 bits) per path, starting at 0 after a restart. A popped word of
path p is word ``W[p]`` and goes to port 0 of its macro. It waits up to three
cycles for a cycle in which no engine holds that port, and in the fourth cycle
it takes the port from the engine. The sample position reached by path p is
``S[p] = 2 * W[p]`` (modulo 4096).

Reads. Each engine presents at most one request a cycle (path and 11-bit word
index) from a register. In the same cycle the grant gives the two ports of
every macro to at most two of the requesting engines (port 0 only if no write
takes it) and steers their addresses to the macro pins. An engine that is not
granted keeps its request. Read data reaches the engine three cycles after the
grant: the macro captures the address on the next edge, drives its output after
the falling edge, a port register beside the macro captures it, and the
crossbar passes it to the engine.

A read of word u of path p is a fault, counted in ``BUFFER_FAULTS``, if
``(W[p] - u) mod 2048`` is 0 or more than 512: the word is not written yet or
has been overwritten. The buffer also returns a fault flag to the engine with
the word's data, and the engine passes the OR of the flags of a finger-symbol's
reads to the loop unit with its sums.

Context
-------

The context of a finger is eight 32-bit words. Word w of slot f is at address
f of macro ``u_ctxw``.

===== ======= ============== =================================================
Word  Bits    Field          Meaning
===== ======= ============== =================================================
0     11:0    ``pos_frac``   code phase fraction, in 1/4096 of a sample
0     23:12   ``pos``        sample position of chip 0 of the next symbol
0     31:24   ``symbol``     symbol number of the next symbol
1     15:0    ``phase``      carrier phase, in 1/65536 of a cycle
1     30:16   ``pn_i``       short-code I state for the next symbol
2     14:0    ``pn_q``       short-code Q state
2     24:15   ``long_hi``    long-code state, bits 41:32
3     31:0    ``long_lo``    long-code state, bits 31:0
4     15:0    ``freq``       carrier frequency, signed, NCO steps per
                             half-chip sample
4     31:16   ``rate``       carrier frequency rate, signed
5     15:0    ``code_rate``  code loop integrator, signed
5     19:16   ``lock``       lock counter
5     31:20   ``code_step``  code phase step per symbol, signed, in 1/4096
                             of a sample
6     5:0     ``user``       user
6     7:6     ``finger``     finger of the user
6     9:8     ``path``       antenna path
6     15:10   ``walsh``      Walsh index
6     25:16   ``mask_hi``    long-code mask, bits 41:32
7     31:0    ``mask_lo``    long-code mask, bits 31:0
===== ======= ============== =================================================

Bits that the table does not name are 0. Words 0 to 3 belong to the engine,
4 and 5 to the loop unit and 6 and 7 to the path manager. Only the path
manager writes all eight, to start a finger, and only while the slot is free.

Context store
-------------

Every access reads or writes one slot across all eight macros. A load reads
all eight words, an engine's store writes words 0 to 3, a loop write-back
words 4 and 5, and a finger start all eight. The requesters are the load port
of each engine, one store register for each engine row, the loop unit and the
path manager. Each holds its request until it is granted. The arbiter captures
the requests in a register and grants one of them a cycle, round-robin, in
the order above: the first captured request after the one granted last. In
every run of the bench script a checker bound into the context store holds
each grant to that order.

The stores pass through one holding register for each engine row, with the
rows as in the loop unit (south engines 0 to ``NUM_ENGINES / 2 - 1``, north the
others). A row register takes one engine's store (slot and words 0 to 3) at a
time, round-robin among the row's engines, whenever it is empty, and requests
the arbiter. The engine's ``store_grant`` is raised in the cycle after the
arbiter grants the held store, not when the row register takes it, so an
engine counts its store as done only once it has its place in grant order. The
row register is free again in the cycle after the grant.

The granted address, selects, write enables and write data are registered once
more, in one group beside the south macros (words 0 to 3) and one beside the
north macros (words 4 to 7), and these registers drive the macro pins. Every
access therefore reaches the macros one cycle after its grant, and accesses
reach the macros in grant order. A load's data comes back on the context bus
four cycles after the grant: the access register, the macro, a port register
beside each macro and the bus register each take a cycle. The bus carries all
256 bits at once to every engine, with a valid flag for the engine whose load
it is.

For example, a store taken from an idle row in cycle t is requested from the
arbiter in cycle t + 1, granted at the earliest in cycle t + 2, written into the
south macros at the end of cycle t + 3, and returned to the engine as
``store_grant`` in cycle t + 3.

All accesses above use port 0 of the macros. Port 1 of ``u_ctx0`` and
``u_ctx6`` serves the scheduler's scan (see Scheduling), and only registers
beside the two macros drive it. At every ``clk`` edge an address register takes
``scan_slot``, and the macro reads that address at the next edge. A port
register beside each macro keeps ``pos`` and ``path`` one edge after the read.
A read select register beside each macro holds the read off (``csb1`` high) at
an edge where port 0 writes the same address in that macro. It is loaded on
the same edge as the access registers, from the granted write and
``scan_slot``, so the macros never see a read and a write of one address in
one cycle. Port 0 of ``u_ctx0`` is written by starts and stores, and that of
``u_ctx6`` by starts only. A held read leaves the port register with an
undefined word, and the scheduler drops that result (see Scheduling).

The context store reports every port-0 write to the scheduler as
``write_valid`` and ``write_slot``. They come from a copy of the access
registers, loaded on the same edge from the granted access and placed beside
the scheduler, so ``write_valid`` is high in the cycle before the edge at which
the macros take the write. The read ports of the other six macros are
deselected.

Starting a finger
-----------------

For an accepted hit (see :doc:`interface` for the fields and the start
position p0 and symbol number n0) the path manager writes:

* word 0: ``pos_frac = phase_frac << 8``, ``pos = p0``, ``symbol = n0``;
* word 1: ``phase = 0``, ``pn_i = PN_I_SEED``;
* word 2: ``pn_q = PN_Q_SEED``, ``long_hi = LONG_SEED_HI``;
* word 3: ``long_lo = LONG_SEED_LO``;
* word 4: ``freq = sign_extend(doppler) * 64`` (16 bits), ``rate = 0``;
* word 5: ``code_rate = 0``, ``lock = lock_initial``, ``code_step = 0``;
* word 6: ``user``, ``finger``, ``path``, ``walsh = USER_WALSH[user]``,
  ``mask_hi = LONG_MASK_HI``;
* word 7: ``mask_lo = USER_MASK[user]``.

The slot becomes active on the edge after the start write is granted, which
is one edge before the write reaches the macros from the access registers.
Every later access of the slot is granted later and reaches the macros in
grant order, so an engine's load still finds the new words.

The path manager judges a hit in the cycle after it is taken and places it in
the next. A link restart in either cycle cancels the hit, because its start
position counts from the old write position: a placed slot is freed by the
restart, no user start is sent and no start write follows. A start write
already under way still goes to the freed slot, which is harmless, because
the slot is written again before it is used.

``USER_WALSH`` and ``USER_MASK`` are held in the register file, which has a
read port on them for the start. The path manager drives the port with the
hit's user and loads the returned Walsh index and mask into its start
registers in the same cycle as the other fields of words 6 and 7.

Despreading one symbol
----------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. ``x[n]`` is sample n of the finger's path, with
its I and Q parts. ``parity`` is the XOR of all bits.

Interpolation. The engine forms 129 interpolated samples at half-chip spacing,
``y[j]`` for j = 0 to 128, at sample positions ``pos - 2 + 2j`` plus the
fraction. With ``a = pos - 2 + 2j`` (modulo 4096) and ``f = pos_frac[11:8]``,
each of I and Q is

``y = x[a] + (((x[a+1] - x[a]) * f) >>> 4)``

which stays within 8 bits. Samples ``pos - 2`` to ``pos + 255`` are used, that
is, words ``(pos - 2) >> 1`` to ``(pos + 255) >> 1``.

Carrier. The NCO phase of ``y[j]`` is ``theta[j] = phase + j * freq``
(modulo 65536). With ``i = theta[j][15:10]``, the table gives
``C[i] = floor(127 * cos(2 pi i / 64) + 0.5)`` and
``S[i] = floor(127 * sin(2 pi i / 64) + 0.5)``, and the derotated sample is

``z_i = (y_i * C + y_q * S) >>> 7``,  ``z_q = (y_q * C - y_i * S) >>> 7``.

Codes. For chip c = 0 to 63 of the symbol, the code bits are taken from the
states before the chip, and every state then steps once:

* short code I: bit ``pn_i[14]``; step ``pn_i = {pn_i[13:0], pn_i[14] ^
  pn_i[12] ^ pn_i[8] ^ pn_i[7] ^ pn_i[6] ^ pn_i[4]}``;
* short code Q: bit ``pn_q[14]``; step ``pn_q = {pn_q[13:0], pn_q[14] ^
  pn_q[11] ^ pn_q[10] ^ pn_q[9] ^ pn_q[5] ^ pn_q[4] ^ pn_q[3] ^ pn_q[2]}``;
* long code: bit ``parity(long & mask)``, with the 42-bit state and mask; step
  ``long = {long[40:0], XOR of long bits 41, 34, 32, 30, 26, 25, 24, 21, 20,
  18, 17, 16, 15, 9, 6, 5, 4, 2, 1, 0}``;
* Walsh: bit ``parity(walsh & c)``.

Each bit b becomes a sign ``1 - 2b``: ``a_i``, ``a_q``, ``l`` and ``w``. At the
start of a symbol whose ``symbol[1:0]`` is 0 (a frame start), the three states
are first loaded from ``PN_I_SEED``, ``PN_Q_SEED`` and the long-code seed, so
the codes of every user repeat every frame of four symbols.

Despreading. A derotated sample z with the codes of chip c gives

``d_i = a_i * z_i + a_q * z_q``,  ``d_q = a_i * z_q - a_q * z_i``,
pilot ``(l * d_i, l * d_q)`` and traffic ``(w * l * d_i, w * l * d_q)``.

Accumulation over the 64 chips, each part in 16 bits (no overflow can occur):

* early ``E`` adds the pilot of ``y[2c]`` with the codes of chip c,
* prompt ``P`` adds the pilot of ``y[2c+1]``,
* late ``L`` adds the pilot of ``y[2c+2]``,
* traffic ``T`` adds the traffic of ``y[2c+1]``.

Context after the symbol (words 0 to 3, stored by the engine):

* ``pos:pos_frac`` (24 bits) advances by ``256 * 4096 + code_step``, modulo
  2^24;
* ``symbol`` advances by 1, modulo 256;
* ``phase`` advances by ``128 * freq``, modulo 65536;
* the three code states are those after the 64 steps.

Loop update
-----------

After each finger-symbol the loop unit computes, from E, P, L and words 4 and
5 as the engine loaded them (``mag(v) = |v_i| + |v_q|``,
``sign(v) = 1`` if v >= 0 and -1 otherwise, ``sat_n`` saturates to n bits):

* ``e_carrier = sign(P_i) * P_q`` (17 bits);
* ``rate' = sat16(rate + (e_carrier >>> kr))``;
* ``freq' = sat16(freq + (rate' >>> 8) + (e_carrier >>> kf))``;
* ``e_code = mag(E) - mag(L)`` (18 bits);
* ``code_rate' = sat16(code_rate - (e_code >>> kci))``;
* ``code_step' = sat12((code_rate' >>> 4) - (e_code >>> kcp))``;
* ``lock' = min(lock + 1, 15)`` if ``mag(P) >= lock_threshold``, else
  ``max(lock - 1, 0)``.

It writes words 4 and 5 with the new values. If ``lock'`` is 0 the finger has
lost lock: at this write-back the slot is freed and ``LOCK_LOSSES`` counts it.
The gains are read from ``LOOP_GAINS`` when the update is computed.

A finger-symbol with a buffer fault in any of its reads is not used. The loop
unit writes nothing, so words 4 and 5 keep their values and the finger cannot
lose lock at this write-back, and it sends no contribution to the combiner.
The write-back still goes to the path manager, and the finger goes on with its
next symbol, because the engine has already stored words 0 to 3.

The results reach the loop unit through one holding register for each engine
row. The south row has engines 0 to ``NUM_ENGINES / 2 - 1`` and the north row
the others, so the north row has the extra engine when the count is odd. A row
register takes a result from its own engines, round-robin, whenever it is
empty or being emptied, and the loop unit takes one result at a time from the
two row registers, again round-robin. Each result is updated on its own, so
the order changes no loop word. When its row register is free, an engine hands
its result over in the cycle after it raises ``result_valid``, and an idle
loop unit takes it from the row register in the next cycle. The write-back
request follows eight cycles later.

Slot states
-----------

The path manager keeps a state for each of the 256 slots in flops: free,
active, in flight, parked, with two flags, retire pending and park pending.

* free to active: a hit starts the finger.
* active to in flight: the scheduler gives the finger to an engine.
* in flight to active, parked or free: the loop write-back of that symbol.
  It frees the slot if retire is pending or the lock was lost, parks it if
  park is pending, and otherwise makes it active again. The flags clear.
* active or parked to free: a retire command, at once.
* active to parked: a park command, at once. Parked to active: unpark.
* in flight: a retire or park command sets its flag.
* A link restart frees every active and parked slot and sets retire pending on
  every slot in flight. It also marks that slot stale until its write-back
  frees it. A stale slot belongs to a session that has ended, so it counts
  neither as a finger of its user nor against a new first finger of that
  user.

A started slot counts as active only from the edge after its start write is
granted, one edge before the macros take the write. The
scheduler reads the active bit of two slots a cycle, the one it may queue and
the head of its queue, through read ports of the path manager, and the
path manager's clock gate takes the OR of all 256 bits.

A finger is ready for symbol n+1 only after the loop update from symbol n has
been written, so the loop delay is the same whatever the schedule. The engine
hands its sums to the loop unit only after the arbiter has granted its store of
words 0 to 3, and the context store serves its requests in the order granted.
The write-back of words 4 and 5 is therefore granted after the store, and when
the slot becomes active again all its words are current. An assertion in the
context store checks in every simulation of the RTL that no other access of a
slot is granted while that slot's store waits in a row register.

Scheduling
----------

The scheduler keeps no copy of the slots. A scan visits the slots in turn, one
a cycle, and reads each slot's ``pos`` (word 0) and ``path`` (word 6) from
port 1 of the context macros. Its ready position ``(pos + 257) & ~1`` (12 bits)
is the sample position after the last word the next symbol needs. A slot is
ready when it is active, dispatch is enabled and
``(S[path] - ready) mod 4096 < 2048``. The scheduler puts every ready slot that
is not yet queued at the tail of a 256-entry ready queue. A finger whose
words have been overwritten during a long park or pause of dispatch still
passes this test while its ready position is less than 2048 samples behind.
It is dispatched, its reads fault, its symbol is not used (see Loop update),
and it catches up one symbol a dispatch. An engine whose
shadow register is free takes the slot at the head of the queue, and the slot
goes in flight. A queued slot that is no longer active when it reaches the head
is dropped from the queue.

Because every slot becomes ready exactly one symbol before its deadline, the
queue order, which is the order of readiness within one scan of 256 cycles,
is earliest-deadline-first within that scan.

The scan of slot f takes six edges of the scheduler's clock:

====== ================================================================
Edge   Step
====== ================================================================
k      the address registers beside ``u_ctx0`` and ``u_ctx6`` take
       ``scan_slot`` = f, and ``scan_slot`` moves on to f + 1
k+1    the macros read f, unless port 0 writes f at the same edge
k+2    the port registers beside the macros take ``pos`` and ``path``
k+3    the scheduler registers ``pos`` and ``path``
k+4    the scheduler registers the readiness test
k+5    f joins the queue if the result is valid, the slot is ready and
       active, dispatch is enabled and f is not queued
====== ================================================================

The address, read select and port registers run on ``clk``, so port 1 reads at
every ``clk`` edge, whether the scheduler's clock runs or not. The result that
the scheduler takes at k+3 is the one read two ``clk`` edges before, which is f
only if the scheduler's clock ran at every ``clk`` edge from k to k+3. A flop on
``clk`` at the top records whether the scheduler's clock ran at the last edge
(``clock_ran``), and a result is void if it is low at k+1, k+2 or k+3.

A result is also void, and its slot waits for the next pass, if ``write_valid``
names the slot at any edge from k+1 to k+5. A write at k+1 holds the read off,
and a later one makes the words old. A write at k or before is in the words
read at k+1. The scheduler registers ``write_valid`` and ``write_slot`` once,
which covers the writes at k+1 to k+4, and takes the write at k+5, the decision
edge, directly. Every context write also opens the scheduler's clock gate, so
every write edge is an edge of that clock and no write goes unseen during a
pause.

Why a result that survives is current. Port 0 writes the slots in three ways.
The start write of the path manager sets words 0 to 7, the store of an engine
sets words 0 to 3, and the loop write-back sets words 4 and 5, which the scan
does not read. A slot is queued only if it is active at the decision, and
neither a start nor a store can fall into the window of a slot that is active
then:

* A slot is free until it is started, and becomes active on the edge after its
  start write is granted, one edge before the macros take the write. If the
  decision is at the write edge or up to four edges after it, the write falls
  from k+1 to k+5 and voids the result. A start write at k or before is in the
  words read at k+1.
* An engine stores word 0 while the slot is in flight. The slot becomes active
  again only through the loop write-back of that symbol, whose grant follows
  the store's grant by at least 13 cycles: ``result_valid`` rises on the edge
  after the store's grant, the row register offers the result one edge later
  and is loaded on the next, the loop unit captures it on the edge after that,
  runs seven steps, raises its request on the eleventh edge after the grant,
  and the arbiter can grant it on the thirteenth. The path manager makes the
  slot active on the edge after that grant. Both writes reach the macros one
  edge after their grants, so a store at k+1 or later leaves the slot inactive
  up to edge k+14, well after the decision at k+5. A faulted symbol's
  write-back writes nothing and comes one edge earlier, which leaves the slot
  inactive up to edge k+13.

The drop rule looks only at the slot that a write names, not at its words, so
it acts on start writes and on loop write-backs. For a start write it is
needed, because the words read before it are those of the slot's previous
finger, and the bench reaches that case, in ``idle`` and ``retire`` for
example. A write-back makes its slot active on the edge at which it reaches
the macros, because ``writeback_valid`` follows the grant by one edge, so a
decision up to four edges later drops the slot, although words 0 and 6 are
current. That costs the slot one pass of the scan.
A finger is rarely ready that early, because its next symbol is complete only
about one symbol after the previous one. A store never meets the rule on an
active slot.

A queued slot is not in flight, so the only write it can meet is the start
write of a new finger after a retire. Such a write marks the waiting entry
stale on the next edge, and the head of the queue is not live while a write at
the current or the previous edge names its slot. A stale entry is dropped when
it reaches the head.

An assertion in the scheduler checks in every simulation of the RTL that no
slot is queued while a write from its read edge up to the decision edge names
it. It does not compare the ready position with an independent copy of the
slot's position, because the scheduler no longer has one. An assertion in the
context store checks that port 1 of ``u_ctx0`` and ``u_ctx6`` never reads the
address that port 0 writes at the same edge.

Combining
---------

For each finger-symbol the combiner takes T, P, the user and the symbol number
n from the loop unit and forms the maximal-ratio contribution

``c_i = sat16((T_i * P_i + T_q * P_q) >>> 12)``,
``c_q = sat16((T_q * P_i - T_i * P_q) >>> 12)``.

Each user has 16 deskew slots of one word each (I in bits 15:0, Q in bits
31:16), slot ``n mod 16``, in the deskew memories at address
``16 * user + (n mod 16)`` (address bit 9 chooses ``u_dsk1``). The combiner
keeps, for each user, an active flag, the reference position R and the number
``next`` of the next symbol to send (4 bits). A contribution for symbol n is
added, with ``sat16`` on each part, if ``(n - next) mod 16 < 8``, and otherwise
dropped as late.

When a user becomes active (its first finger starts) the combiner clears its
16 slots and sets ``next = 0``. It sends symbol ``next`` when
``(S[0] - (R + 256 * next + 1088)) mod 4096 < 1024``. The window is a
quarter of the range, because at a user's start the first send position can lie
up to 2112 samples ahead of path 0. To send, it reads and clears
the slot, puts ``{user, next[1:0], sat12(a_i >>> 4), sat12(a_q >>> 4)}`` into
the output queue (or drops it if the queue is full), and advances ``next``.
The offset of 1088 samples covers 512 samples of skew between the fingers of
a user, one symbol (256 samples) to despread after the symbol is complete, and
the loop and combiner latency, as counted in :doc:`plan` (Release offset). A
user becomes inactive, and sends no more, when each of its four slots is free
or stale, and every user becomes inactive at a link restart, because
the sample positions start again from 0. A contribution for an inactive user
is dropped and not counted. If several send positions have passed at once, the
symbols go out back to back.

A user's session runs from its start to the free of its last finger or the
next link restart, and each contribution belongs to the session of the finger
that despread it. The contribution carries only its user and symbol number,
so one whose session has ended must be stopped on its way. The loop unit drops
a finger-symbol with a buffer fault, one of a stale slot, and one whose user
starts again or meets a link restart before the combiner takes it. The
combiner voids a contribution of a starting user, and every contribution at a
link restart, in its multiplier and in its result register, and it drops a
waiting result whose user has no finger left. The path manager's
``user_active`` follows the slot table with no lag, so a waiting result is
dropped from the cycle after the edge that frees its user's last finger. A
dropped contribution is not
counted in ``LATE_CONTRIBUTIONS``. An add that the sequencer has already begun
completes, which is harmless, because the slot clear of the user's next start
comes after it. A link restart also flushes the scanner's fetch and check
stages, as a user start does, so no release comes from an entry fetched before
it. Symbols already in the output queue still go out.

Clocks and clock gating
-----------------------

There are no generated or divided clocks. Chip, symbol and frame timing use
enables and counts. Each engine, the loop unit, the combiner, the path
manager with the scheduler, and the sample-buffer crossbar sit behind a unit
clock gate, enabled while the unit has work. The gate of the path manager and
the scheduler also opens at every context write. A parked engine, with no finger,
stops its whole subtree. Synthesis adds leaf gates for register groups. The
SRAM clock pins are on the register tree. ``scan_mode`` forces every gate on.

The path manager's searcher port (``srch_ready``, the hit register and the
flags of its judging, placing and starting steps, 36 bits) is clocked by
``clk`` ahead of the gate, so that ``srch_valid`` from the pins reaches
registers only and no gate enable. A transfer drops ``srch_ready``, which
stays low until the hit has been started and holds the gate open for the
three steps. The gate does not open for the transfer edge itself, which the
scheduler then counts as an edge its clock skipped. The flop that answers the
loop unit's question whether a slot is stale is on ``clk`` too, because the
loop unit asks while no event may hold the gate open.

The combiner's user scanner steps to the next user on every cycle while any
user is active, so it cannot share the combiner's gate without holding it open
whenever a finger runs or is parked. Its 50 register bits (``scan_user`` and the
fetch and check stages) are therefore clocked by ``clk`` ahead of the gate, and
read the user table, which stays on the gated clock, through logic alone. The
gate is opened by:

* a contribution offered, a user start or a link restart,
* a checked entry that clears a new user's slots, releases a due symbol or
  makes a user inactive (``scan_clear``, ``scan_release``,
  ``scan_deactivate``),
* a pending slot clear, a multiply under way or a result waiting for the
  sequencer,
* a sequencer operation, a deskew macro select, an entry in the output queue,
  ``sym_valid``, or a status pulse still standing.

The scanner counts a release or a clear as taken in the cycle in which the
sequencer is free, so the gate must be open in that cycle, or the request is
lost. With every finger parked the combiner is clocked only to release each
user's symbols and to empty the queue. In every run of the bench script a
checker bound into the top level runs a second combiner whose gated clock is
``clk`` itself, on the same inputs, and stops the run if any output of the two
differs after an edge. A second checker counts the edges of the loop unit's
and the path manager's gates in the idle run's window with every finger
parked, where neither unit has work, and stops the run if either gate passes
more than 1% of the window's cycles. The bench of sign-off leaves both
checkers out, because its bench files may not reach into the design.

Crossings
---------

The link FIFO has eight words of 34 bits (a word and its path) held in
``sl_clk`` flops, with Gray write and read pointers, each passed through two
flops into the other domain. A word is written on the same ``sl_clk`` edge as
the write pointer advances, and the core reads it only when its synchronized
copy of the pointer shows it, so the word has been stable for at least one
``clk`` cycle.

Each side also has an up flag, passed to the other side through two flops.
A side drops its flag when it is reset, when the link side sees a framing
error, or when it sees the other side's flag fall while both were up. A side
that followed the other one down clears its own pointer at once, because the
other side has already stopped using it, and raises its flag again once it
sees the other flag back up. A side that went down by its own reset or
framing error waits a fixed time (8 ``sl_clk`` cycles on the link side, 64
``clk`` cycles on the core side) that covers the other side seeing the fall
and answering, then clears its pointer and raises its flag a cycle later. A
rule of the form "raise once the other flag has been seen low" would deadlock
when both sides are reset together, and could mistake a short pulse still in
a synchronizer for an answer, so the wait is fixed. A side that has raised its
flag does not count the other flag's low level as a fall until it has seen it
up. The pointers and the flag synchronizers have no reset, so a reset of one
side alone never moves a pointer that the other side is sampling. A side uses
the other side's pointer only while both flags are up.

The register crossing is a four-phase handshake. The front end holds the
address, write flag and data in registers without reset and raises a request
flag, which the core sees through two flops. The core performs the access and
raises an acknowledge flag with the read data in registers that have no reset,
which the front end sees through two flops. Held data crosses only while its
flag says it is stable.

Every reset is asserted asynchronously and released through a two-flop
``reset_sync``. The core reset then passes through one more register at each
unit (``reset_stage``), placed among that unit's flops, because a single tree
from the synchronizer cannot reach every clear across the die within a cycle.
Each of these registers is cleared by ``rst_n`` itself and takes the
synchronizer's output as data, so it acts as a third synchronizer stage. The
engines, the scheduler, the path manager, the loop unit, the combiner, the
context store, the sample buffer, the core sides of the link FIFO and of the
register port, and the top's own flops each have one. They all release on the
same ``clk`` edge, one edge after the synchronizer. ``scan_mode`` bypasses the
synchronizers and these registers alike.
