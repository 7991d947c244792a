Uluru-RAKE interface
====================

This document gives everything that can be seen at the ports and registers of
``uluru_rake``. It is written so that a testbench can be built from it alone.
The internal operation that produces the numbers is in the specification
(:doc:`spec`), which this document refers to for the arithmetic.

Ports
-----

================ ===== ===== ============ ==============================================
Port             Dir   Width Clock        Use
================ ===== ===== ============ ==============================================
``clk``          in    1                  core clock, 110.592 MHz (9.042 ns)
``rst_n``        in    1     async        core reset, active low
``sl_clk``       in    1                  forwarded sample clock, 19.6608 MHz (50.862 ns)
``sl_rst_n``     in    1     async        sample-link reset, active low
``sl_data``      in    8     ``sl_clk``   I on the rising edge, Q on the falling edge
``sl_frame``     in    1     ``sl_clk``   group mark (rising edge), epoch mark (falling edge)
``srch_valid``   in    1     ``clk``      searcher hit valid
``srch_data``    in    32    ``clk``      searcher hit
``srch_ready``   out   1     ``clk``      hit accepted when valid and ready are both 1
``sym_valid``    out   1     ``clk``      combined symbol valid
``sym_data``     out   32    ``clk``      combined symbol
``sym_ready``    in    1     ``clk``      symbol taken when valid and ready are both 1
``reg_clk``      in    1                  register clock, 25 MHz (40 ns)
``reg_rst_n``    in    1     async        register front-end reset, active low
``reg_req``      in    1     ``reg_clk``  four-phase request
``reg_write``    in    1     ``reg_clk``  1 for a write
``reg_addr``     in    12    ``reg_clk``  word address
``reg_wdata``    in    32    ``reg_clk``  write data
``reg_ack``      out   1     ``reg_clk``  four-phase acknowledge
``reg_rdata``    out   32    ``reg_clk``  read data, valid while ``reg_ack`` is 1
``scan_mode``    in    1     static       1 in the shift mode, 0 in function
``scan_en``      in    1     static       scan shift enable
``scan_in``      in    16    scan clocks  chain inputs
``scan_out``     out   16    scan clocks  chain outputs
================ ===== ===== ============ ==============================================

In functional operation ``scan_mode`` and ``scan_en`` must be 0. The scan
chains are stitched in layout. Chains 0 to 12 are clocked by ``clk``, chain 13
by the rising edge of ``sl_clk``, chain 14 by its falling edge and chain 15 by
``reg_clk``. In the RTL the scan outputs are 0.

Sample link
-----------

Each ``sl_clk`` cycle carries one complex sample of one antenna path. The I
part (8 bits, two's complement) is on ``sl_data`` at the rising edge and the Q
part at the falling edge. Data is valid 2.0 ns before and after each edge at
the pins. The four antenna paths follow each other in the order 0, 1, 2, 3,
so that four cycles (a group) carry one sample of every path. A path gets four
samples per chip (1.2288 Mcps), so a group is a quarter chip.

``sl_frame`` is a ninth DDR lane:

* its rising-edge bit (the group mark) is 1 in the path-0 cycle of every group
  and 0 in the other three cycles;
* its falling-edge bit (the epoch mark) is 1 in the path-0 cycle of every
  group whose sample number is a multiple of 1024, and 0 in every other cycle.

The sample number counts groups. An epoch is 1024 samples of each path (256
chips), which is also the length of the sample buffer.

After ``sl_rst_n``, after ``rst_n`` and after a framing error, the link hunts:
it discards samples until a cycle in which both bits of ``sl_frame`` are 1.
That cycle is path 0 of sample 0, and from there the link counts paths and
samples. While counting, any cycle whose two ``sl_frame`` bits differ from the
rule above is a framing error. The link then restarts (see Resets) and the
core counts the restart in ``LINK_RESTARTS``.

Samples are packed two to a 32-bit word per path. Word k of path p holds
samples 2k and 2k+1 of that path:

======== ===========================
Bits     Content
======== ===========================
7:0      I of sample 2k
15:8     Q of sample 2k
23:16    I of sample 2k+1
31:24    Q of sample 2k+1
======== ===========================

Each path thus gives one word every eight ``sl_clk`` cycles. The first word
after a restart is word 0 of path 0, so the core knows the sample number of
every word it holds. Within the core, a sample position is a 12-bit count of
the samples of a path since the restart (modulo 4096), and a word index is an
11-bit count of words (modulo 2048).

From the falling edge of ``sl_clk`` that presents the Q part of a word's second
sample to the clock edge on which that word is written into the sample buffer,
at most 14 ``clk`` cycles pass.

Searcher hits
-------------

A hit is transferred on a ``clk`` edge where ``srch_valid`` and ``srch_ready``
are both 1. Only the word on a transfer edge is taken, so before a transfer the
searcher may change ``srch_data`` or drop ``srch_valid``. ``srch_ready`` is 0
while the core is in reset and rises on the fourth ``clk`` edge after ``rst_n``
rises. It is also 0 while the previous hit is being processed (three cycles,
and up to 16 while its context write waits for the context store). It never waits on a refusal: a hit that is refused is still taken.

========= ================= ==================================================
Bits      Field             Meaning
========= ================= ==================================================
31:26     ``user``          user 0 to 63
25:24     ``finger``        finger of the user, 0 to 3
23:22     ``path``          antenna path, 0 to 3
21:12     ``phase``         sample position of a frame start of the user on
                            this path, modulo 1024
11:8      ``phase_frac``    fraction of a sample, in sixteenths
7:0       ``doppler``       carrier frequency estimate, two's complement,
                            in units of 64 NCO steps
========= ================= ==================================================

The finger slot is ``4 * user + finger``. A hit is refused and counted in
``HITS_REFUSED_BUSY`` if its slot is not free (active, in flight, parked, or
retiring), and in ``HITS_REFUSED_LIMIT`` if the number of slots that are not
free has reached ``FINGER_LIMIT``, or if ``CONTROL.hit_enable`` is 0 (then in
``HITS_REFUSED_LIMIT`` too). A hit whose slot is not free is counted in
``HITS_REFUSED_BUSY``, whatever the finger count and ``hit_enable``. Otherwise
it is counted in ``HITS_ACCEPTED`` and the finger starts.

The finger's first symbol starts at the first sample position p0 that is not
before the current write position of its path and is congruent to ``phase``
modulo 1024. A hit whose ``phase`` lies within 8 samples of that write position
may start one epoch later, so a testbench must keep clear of that window. The
codes of every user restart from their seeds at each frame start (every four
symbols), so the frame start that the searcher reports lies in the user's
code, not in absolute time.

The first finger started for a user that has no other finger sets the user's
reference position R to p0 and begins at symbol number 0. A finger still in
flight from before a link restart does not count as another finger here. A
later finger of the same user begins at symbol number
``4 * (((p0 - R + 512) mod 4096) div 1024) mod 16``, that is, at the frame of
the user that lies nearest its start. Fingers of one user must lie within 512
samples (128 chips) of the reference.

Combined symbols
----------------

``sym_valid`` and ``sym_data`` hold a symbol until a cycle in which
``sym_ready`` is 1. Each symbol is one user's maximal-ratio combination over
its fingers:

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
31:26     ``user``     user 0 to 63
25:24     ``number``   symbol number modulo 4 (position in the frame)
23:12     ``i``        in-phase soft value, two's complement
11:0      ``q``        quadrature soft value, two's complement
========= ============ =========================================================

While a user has at least one finger that is not free, the combiner sends
its symbol n once the sample position of path 0 reaches
``R + 256 * n + 1088`` (modulo 4096), whatever contributions have arrived.
Symbols of one user therefore come out every 256 samples (5760 ``clk``
cycles), and a symbol with no contribution is sent as zero. A contribution
that arrives after its symbol was sent is dropped and counted in
``LATE_CONTRIBUTIONS``. A later finger whose start comes more than 512 samples
before R begins at symbol number 12, the frame before symbol 0. Its
contributions for symbols 12 to 15 are dropped as late and counted in
``LATE_CONTRIBUTIONS`` too.
A user with no finger left, and every user at a link
restart, becomes inactive and sends nothing until a new finger starts it.

A user's session starts with its first finger (R = p0, symbols from 0) and
ends when its last finger is freed (retire or lock loss) or at a link restart.
Every finger-symbol belongs to the session of the finger that despread it. One
whose session has ended before it is combined is dropped and not counted, so a
new session's symbols hold only its own fingers. A finger-symbol during which
any sample-buffer read found its word overwritten or not yet written adds
nothing to its symbol and is not counted in ``LATE_CONTRIBUTIONS``. The finger
goes on with its next symbol, and its loops and lock count keep their values.

A symbol enters the output queue at most 260 ``clk`` cycles after the
sample-buffer write that brings path 0 to its send position, if no user starts
in the 1100 cycles before that write or until the symbol is queued. Each user
start adds a 16-cycle clear of the user's deskew slots to the combiner's scan
of the users, and can make the scan pass over a due symbol until its next
round.

The symbols wait in a 32-entry output queue, and the 32 entries include the
symbol held on ``sym_data``. The engines never wait for the output. With every
user active, the queue covers a ``sym_ready`` stall of 32
symbols (about 2880 ``clk`` cycles at the full rate of one symbol every 90
cycles) from empty. A symbol that finds the queue full is dropped whole and
counted in ``SYMBOLS_DROPPED``. Symbols leave the queue in the order in which
they were sent.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. The block
carries the request to the core, performs it there, and raises ``reg_ack``,
with ``reg_rdata`` valid for a read. The host then drops ``reg_req`` and the
block drops ``reg_ack``. The host must hold the address and data until
``reg_ack`` rises and must not raise ``reg_req`` again before ``reg_ack`` has
fallen. A write takes effect in the core before ``reg_ack`` rises.

If the core is reset (``rst_n``) while a request is pending, the front end keeps
the request and issues it again once the core is out of reset. The host then
sees one acknowledge, and the access has acted on the core after its reset. A
read returns the value after the reset. A core reset that comes less than two
``reg_clk`` cycles before ``reg_ack`` rises can fall after the access has
acted: a write is then undone by the reset and a read returns the value from
before it. This window is the latency of the acknowledge's synchronizer. If ``reg_rst_n`` is asserted during a
request, ``reg_ack`` falls, and a write whose request had already reached the
core may or may not take effect. A request still raised when ``reg_rst_n``
rises is taken as a new request, performed and acknowledged once. Addresses
that the map does not list read as 0 and ignore writes.

All registers are 32 bits. ``RW`` registers read back what was written, within
their fields. Counters count up to ``0xFFFFFFFF`` and stay there. A write of
any value clears a counter, and an event in the same cycle as the clearing
write is lost.

============== ======================== ====== ============ ================================================
Address        Name                     Access Reset        Fields
============== ======================== ====== ============ ================================================
0x000          ``ID``                   RO     0x52414B45   constant
0x001          ``CONFIG``               RO     see fields   7:0 ``NUM_ENGINES``, 16:8 hardware
                                                            finger limit
0x002          ``CONTROL``              RW     0x3          0 ``dispatch_enable``, 1 ``hit_enable``
0x003          ``FINGER_LIMIT``         RW     hw limit     8:0, a written value above the hardware
                                                            limit, compared as a whole 32-bit
                                                            word, stores the hardware limit
0x004          ``LOOP_GAINS``           RW     0x0000C8EA   3:0 ``kf``, 7:4 ``kr``, 11:8 ``kcp``,
                                                            15:12 ``kci``
0x005          ``LOCK_CONFIG``          RW     0x00080100   15:0 ``lock_threshold``,
                                                            19:16 ``lock_initial``
0x006          ``PN_I_SEED``            RW     0x00000001   14:0
0x007          ``PN_Q_SEED``            RW     0x00000001   14:0
0x008          ``LONG_SEED_LO``         RW     0x00000001   31:0, bits 31:0 of the long-code seed
0x009          ``LONG_SEED_HI``         RW     0x00000000   9:0, bits 41:32
0x00A          ``LONG_MASK_HI``         RW     0x00000318   9:0, bits 41:32 of every user's mask
0x010          ``FINGER_COMMAND``       WO     -            7:0 slot, 9:8 command (1 retire,
                                                            2 park, 3 unpark, 0 none); reads 0
0x020          ``HITS_ACCEPTED``        RC     0            counter
0x021          ``HITS_REFUSED_LIMIT``   RC     0            counter
0x022          ``HITS_REFUSED_BUSY``    RC     0            counter
0x023          ``FINGER_SYMBOLS``       RC     0            finger-symbols despread
0x024          ``LOCK_LOSSES``          RC     0            counter
0x025          ``LATE_CONTRIBUTIONS``   RC     0            counter
0x026          ``SYMBOLS_SENT``         RC     0            symbols put into the output queue
0x027          ``SYMBOLS_DROPPED``      RC     0            counter
0x028          ``LINK_RESTARTS``        RC     0            counter
0x029          ``BUFFER_FAULTS``        RC     0            reads of a sample-buffer word that was
                                                            overwritten or not yet written
0x02A          ``LINK_WAIT_MAX``        RC     0            15:0 largest number of ``clk`` cycles
                                                            from a word becoming visible in the
                                                            core to its buffer write
0x02B          ``ACTIVE_FINGERS``       RO     0            8:0 slots that are not free
0x100 + s      ``FINGER_STATE``         RO     0            2:0 state (0 free, 1 active,
                                                            2 in flight, 3 parked), 3 retire
                                                            pending, 4 park pending
0x200 + u      ``USER_WALSH``           RW     u            5:0 Walsh index of user u
0x240 + u      ``USER_MASK``            RW     0x2AAAAAAA   31:0 bits 31:0 of user u's long-code
                                               XOR u        mask
============== ======================== ====== ============ ================================================

RC marks a read-only counter that a write clears. A restart caused by
``rst_n`` is not counted in ``LINK_RESTARTS``, because the counter is reset
with the core. The hardware finger limit is
the lesser of 256 and ``floor(5760 * NUM_ENGINES / 135)``, which is 256 with
seven engines, so ``CONFIG`` reads 0x00010007.

While ``dispatch_enable`` is 0 no slot is handed to an engine, queued slots
included. A finger already handed over finishes its symbol.

Finger commands
---------------

``FINGER_COMMAND`` acts on one slot:

============ ===================== ======================= =====================
Command      Slot free             Slot active or parked   Slot in flight
============ ===================== ======================= =====================
retire (1)   no effect             freed at once           retire pending, freed
                                                           at its loop write-back
park (2)     no effect             parked at once          park pending, parked
                                                           at its loop write-back
unpark (3)   no effect             parked becomes active;  clears park pending
                                   active is unchanged
============ ===================== ======================= =====================

A finger also retires by itself when its lock counter reaches 0 at a loop
update (counted in ``LOCK_LOSSES``). A retire pending wins over a park
pending. A parked finger keeps its context and is never dispatched, and it
produces no contributions.

Where requests meet
-------------------

The cases below are where two requests can meet on one address or resource.
Each gives the outcome, or says that the order is free.

* Two engines on one sample-buffer macro in one cycle: each macro has two
  read ports, so two engines are served. A third waits one cycle. The order
  among engines is free. No result depends on it.
* A link word and an engine read on one macro: the word takes port 0 when it is
  free, waits at most three cycles for it, and then takes it from the engine,
  which waits one cycle. No result depends on it.
* A read of a sample-buffer word that was overwritten or not yet written is
  counted in ``BUFFER_FAULTS``, and its finger-symbol adds nothing (see
  Combined symbols). It happens only to a finger that falls more than the
  buffer (1024 samples) behind, after a long park or pause of
  ``dispatch_enable``, or that is in flight at a link restart. Such a finger
  catches up a symbol at a time.
* A retire or park command against a finger in flight: see the table above.
  The finger's last symbol is despread, and combined in full if its user keeps
  another finger. If it was the user's last finger, the session has ended and
  the symbol is dropped without being counted.
* A hit for a slot that is being retired (retire pending): refused and counted
  in ``HITS_REFUSED_BUSY``. The searcher sends it again after the slot is free
  (``FINGER_STATE`` reads 0).
* A register write to a user table entry in the cycle in which a finger of that
  user starts: the start uses the old entry.
* A register write to ``LOOP_GAINS``, ``LOCK_CONFIG`` or a seed while fingers
  run: a loop update or frame start in the same cycle uses the old value.
* A clearing write to a counter and a counted event in the same cycle: the
  event is lost.
* A finger command and a loop write-back for the same slot in the same cycle:
  the write-back is applied first, then the command.
* A finger command and a hit for the same slot in the same cycle: the hit is
  applied first, then the command.
* A hit and a link restart: a hit taken before the cycle in which the core
  sees the restart, including one judged or being placed in that cycle, is
  freed by the restart. Its slot is free afterwards, it sends nothing, and it
  stays counted as it was judged. A hit taken from that cycle on is judged
  against the new write positions (0).
* A finger command and a link restart: a command that takes effect in the
  restart's cycle is applied first, and the restart then frees the slot or sets
  retire pending. A command that takes effect later acts on the slot as it is
  then. It has no effect on a freed slot, and a park of a finger still in
  flight from before the restart only sets park pending, which the retire
  overrides. No command brings back a slot that the restart freed.
* A new finger of a user whose finger from before a link restart is still in
  flight: the new finger starts the user (R = its p0, symbol 0). The old
  finger's last symbol is dropped, and its write-back frees its slot without
  ending the new session or counting as one of its fingers. A hit for the old
  finger's own slot is refused busy until that slot is free.
* Resets during a crossing: see Resets.

Resets
------

Each of the three resets is asserted asynchronously and released through a
two-stage synchronizer on its own clock. The core reset then passes through one
more register at each unit, so the whole core leaves reset together on the
third ``clk`` edge after ``rst_n`` rises, one edge later than the link and
register sides on their own clocks. Each reset must be held low for at least 4
cycles of its own clock, with that clock running. Any two or all three may be
asserted together.

======================= ======================================================
Reset                   Effect
======================= ======================================================
``rst_n``               The core, its registers and counters return to their
                        reset values. Every finger slot is free, every user
                        is inactive and the output queue is empty. The sample
                        buffer, the context store and the deskew memories keep
                        their contents, but none is read before it is written
                        again. The link restarts. A pending register request is
                        kept by the front end and issued again.
``sl_rst_n``            The sample link returns to hunting. The link FIFO is
                        emptied and the link restarts.
``reg_rst_n``           The register front end returns to idle with
                        ``reg_ack`` at 0. Core registers are unchanged.
======================= ======================================================

A link restart, whether from ``sl_rst_n``, ``rst_n`` or a framing error, goes as
follows. The side that is reset, or that saw the framing error, tells the other
side through a synchronizer. The other side stops using the crossed pointer
at once. Each side clears its own pointer only once it has seen the other side
stop, so that no pointer moves while the other side is using it, and both sides
start again from empty. The core then counts the restart, sets the write
position of every path to 0, frees every active or parked finger and marks
every finger in flight retire pending. Every user becomes inactive, and a
contribution that arrives for an inactive user is dropped without being
counted. The link writes again from the next
epoch mark. Every word in the FIFO and every sample until that mark is lost.

While ``rst_n`` is low, ``srch_ready`` and ``sym_valid`` are 0, and no register
request is acknowledged. While ``reg_rst_n`` is low, ``reg_ack`` is 0 and
requests are ignored. While the link is down, samples are discarded.
