Shangqiu-BAG interface
======================

This is what a user of the block sees at its pins and registers. It is written so that a testbench and a
reference model can be built from it alone. The design behind it is described in the Shangqiu-BAG
specification.

We number core cycles from one rising edge of ``clk_core`` to the next. An input that the testbench drives in
cycle ``x`` is sampled at the edge that ends cycle ``x``. A register that is loaded at that edge shows its new
value in cycle ``x+1``. Sizes below are given for ``NUM_DEST`` = 10, where a region (``R``) is 25 words.
In general ``R = floor(256 / NUM_DEST)``.

Top-level ports
---------------

Port ``p`` runs from 0 to 7.

================================== ===== ============ ==========================================================
Port                               Dir   Clock        Meaning
================================== ===== ============ ==========================================================
``clk_core``                       in                 core clock, 1.0625 GHz
``clk_ring``                       in                 ring clock, 100 MHz, asynchronous to ``clk_core``
``rst_core_n``                     in    async        core reset, active low
``rst_ring_n``                     in    async        ring reset, active low
``ig<p>_tdata[511:0]``             in    clk_core     ingress data, byte ``b`` in bits ``8b+7:8b``
``ig<p>_tkeep[63:0]``              in    clk_core     byte enables
``ig<p>_tuser[17:0]``              in    clk_core     ``{length[13:0], dest[3:0]}``, read on the first beat
``ig<p>_tvalid``, ``ig<p>_tlast``  in    clk_core     AXI4-Stream valid and last
``ig<p>_tready``                   out   clk_core     AXI4-Stream ready
``eg<p>_data[511:0]``              out   clk_core     egress word
``eg<p>_valid``                    out   clk_core     a word is present
``eg<p>_sob``                      out   clk_core     header word (start of burst)
``eg<p>_eob``                      out   clk_core     CRC word (end of burst)
``eg<p>_eop``                      out   clk_core     last word of a packet
``eg<p>_mty[5:0]``                 out   clk_core     unused bytes in the last word of a packet
``ts_sync``                        in    clk_core     slot-timing pulse, marks schedule entry 0
``ring_in_data[7:0]``              in    clk_ring     ring frame byte
``ring_in_valid``                  in    clk_ring     ring frame byte present
``ring_out_data[7:0]``             out   clk_ring     ring frame byte
``ring_out_valid``                 out   clk_ring     ring frame byte present
``scan_en``                        in                 scan shift enable, 0 in functional operation
``scan_in[52:0]``                  in                 scan chain inputs
``scan_out[52:0]``                 out                scan chain outputs
================================== ===== ============ ==========================================================

Every output is 0 while it carries nothing: ``eg<p>_*`` when ``eg<p>_valid`` is low, and ``ring_out_data``
when ``ring_out_valid`` is low. No output is ever unknown once the reset of its domain has acted.

Ingress
-------

Each ingress port is AXI4-Stream. A beat is transferred in a cycle in which ``tvalid`` and ``tready`` are both
high. The first beat of a packet carries ``tuser``, and ``tuser`` is ignored on other beats. ``length`` is the
packet's byte count and ``dest`` its destination queue. A packet of ``length`` bytes has
``W = ceil(length / 64)`` words, and beat ``i`` (from 0) of a good packet has ``tkeep`` all ones for
``i < W-1`` and the lowest ``length - 64(W-1)`` bits set for ``i = W-1``. The source may drop ``tvalid`` in
the middle of a packet.

``tready`` is a registered ready behind a two-beat input buffer. In every cycle

``tready = (beats held in the input buffer < 2) and not (core logic in reset)``

The packer takes the oldest held beat at the start of a cycle if it can, so a beat transferred in cycle ``x``
is seen by the packer in cycle ``x+1`` at the earliest. While the packer takes a beat in every cycle,
``tready`` stays high and the port accepts one beat per cycle with no loss. When the packer must wait (see
below) the buffer fills and ``tready`` falls two transfers later.

Packet handling
~~~~~~~~~~~~~~~

The packer processes the held beats in order, at most one per cycle.

A packet's first beat is checked in this order:

1. ``dest >= NUM_DEST``: destination error. The packet is discarded.
2. ``length = 0``: length error. The packet is discarded.
3. ``W > P``, with ``P`` the slot payload register: oversize error. The packet is discarded.
4. Otherwise the packet is admitted to destination ``d = dest`` when both of these hold, and waits (its first
   beat stays in the input buffer) until they do:

   - room: ``W <= R - used[d]``, with ``used[d]`` as defined below;
   - queue: if a seal is needed (``open_len[d] > 0`` and ``open_len[d] + W > P``), ``queue_count[d] < 3``.

   If a seal is needed, the open burst of ``d`` is sealed in the cycle of admission (an early close), and the
   packet starts a new open burst.

A discarded packet's beats are taken one per cycle up to and including the beat with ``tlast``, and are not
stored. Its error is counted in the cycle of its first beat. A length error that shows only in ``tkeep`` or in
``tlast`` (a one-beat packet with the wrong ``tkeep``, say) does not stop admission: the packet waits for room,
may cause an early close, and is then dropped.

An admitted packet's beats are taken one per cycle and beat ``i < W`` is stored in word ``i`` of the packet.
Beats with ``i >= W`` are taken and not stored. The packet is good when its ``tlast`` beat is beat ``W-1`` and
every beat ``i < W`` has the ``tkeep`` given above. At the ``tlast`` beat a good packet is committed: it joins
the open burst of ``d`` (``open_len[d] += W``, ``open_packets[d] += 1``). A packet that is not good is a length
error, counted in the cycle of its ``tlast`` beat, and its words are released in that cycle.

Bytes with ``tkeep`` low are stored as zero.

Regions, bursts and the sealed-burst queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Destination ``d`` owns buffer words ``d*R`` to ``d*R+R-1``, used as a circular region. Packets are stored one
after another, word-aligned. For each destination the packer keeps:

- an open burst: its first word, its length ``open_len`` in words and its packet count;
- a queue of up to three sealed bursts, each with first word, length and packet count, oldest first;
- ``used[d]``: the words of the sealed bursts (including one that the framer is sending), of the open burst,
  and of an admitted packet in progress to ``d``, counted from the cycle of its admission.

After reset every open burst and queue is empty and every ``used`` is 0.

Rules that make the state of a cycle exact, where ``t`` is a cycle:

- All checks in cycle ``t`` use the state at the start of cycle ``t``.
- Admission adds ``W`` to ``used[d]``. A length error subtracts ``W``. The end of a drain subtracts the burst's
  length (see Egress).
- A one-word packet can be admitted and committed in the same cycle.

Slot announce
~~~~~~~~~~~~~

The top announces each slot to a port ``G`` cycles before the slot starts (see Slot timing). An announce for
destination ``d`` arrives at the packer in the cycle ``a`` given in Slot timing. In cycle ``a`` the packer seals
the open burst of ``d`` when all of these hold:

- ``queue_count[d] = 0`` at the start of cycle ``a``;
- no early close of ``d`` happens in cycle ``a``;
- the open burst, including a packet committed to ``d`` in cycle ``a``, holds at least one word.

A packet in progress to ``d`` is not part of the sealed burst. It joins the new open burst when it is committed.

Egress
------

Egress has no backpressure. Each slot that the schedule gives a port sends at most one burst as a frame of
consecutive words with ``eg_valid`` high:

========== ======= ======= ======= ======= ================================================
Word       sob     eob     eop     mty     data
========== ======= ======= ======= ======= ================================================
header     1       0       0       0       see below
payload    0       0       tag     tag     the stored word
pad        0       0       0       0       zero
CRC        0       1       0       0       CRC-32 in bits 31:0, zero above
========== ======= ======= ======= ======= ================================================

A payload word has ``eop`` high when it is the last word of a packet, and then ``mty = 64W - length``
(0 when ``length`` is a multiple of 64). Payload words are sent in buffer order, which is arrival order.

The header word:

=========== ====================================================
Bits        Field
=========== ====================================================
2:0         source port
11:8        destination
31:16       slot sequence number
37:32       burst length in payload words ``n``
45:40       packets in the burst
53:48       pad words ``max(0, M - n)``, with ``M`` the minimum frame payload register in cycle ``s+2``
511:54 etc. zero, with every bit not listed above
=========== ====================================================

The slot sequence number counts the slot starts since the core reset (see Slot timing). The first slot start
after the reset has number 0, and the count wraps at 65536. Every port counts every slot start, whether or not
the slot is valid for it.

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final
inversion), the value that zlib's ``crc32`` gives, over the ``n`` payload words taken as ``64n`` bytes, byte 0 of
the first word first. Header and pad words are not covered.

Drain timing
~~~~~~~~~~~~

Let ``s`` be the cycle in which the top's slot-start register is high (cycle 0 of the drain). The partition sees
the start in cycle ``s+2``. The port sends a frame when the slot is valid for it, its destination ``d`` is
below ``NUM_DEST`` and ``queue_count[d] > 0`` at the start of cycle ``s+2``. The oldest sealed burst is then
taken from the queue in cycle ``s+2``, and

- the header word is on the pins in cycle ``s+7``,
- payload word ``k`` (from 0) in cycle ``s+8+k``,
- the pad words follow the last payload word, and the CRC word follows the last payload or pad word, with no gap.

The first payload word is therefore on the pins in cycle ``s+8``, eight cycles after slot start, against the
specification's bound of nine. The burst's words are released (``used[d]`` falls by ``n``) for the checks of
cycle ``s+n+3`` and later. When no burst is sent the port stays idle for that slot.

Slot timing
-----------

The schedule has ``L`` entries (the schedule length register), each holding, for every port, a valid bit and a
destination. Every slot lasts ``T = G + Wn`` cycles, where ``G`` is the guard register and ``Wn`` the window
register. Slot cycle 0 is the announce cycle and slot cycle ``G`` is the slot start. Entries follow each other
in order 0 to ``L-1`` and then 0 again, with no gap.

The top reads the schedule entry in the cycle before slot cycle 0 (for the first slot after a ``ts_sync`` pulse in
cycle ``x``, that is cycle ``x+1``), as it stands at the start of that cycle. The values read hold for the whole
slot. For a
slot with announce in top cycle ``a0`` and start in ``s = a0 + G``, a port for which the entry is valid sees the
announce in cycle ``a0 + 2`` (the cycle ``a`` of Slot announce) and the start in ``s + 2``.

The timer runs while the control register's enable bit is set. It is stopped after reset and whenever the enable
bit is 0, and a stopped timer produces no announce and no start. Clearing the bit stops the timer at once, even
in the middle of a slot, and ``ts_sync`` is then ignored and not counted. After the bit is set again the timer
waits for a first ``ts_sync``. Writing 1 while the bit is set changes nothing. The status register's running bit
is set from that first ``ts_sync`` until the timer stops, realignment included.

``ts_sync`` marks the start of entry 0. A ``ts_sync`` pulse is a cycle ``x`` in which ``ts_sync`` is high. Then
the phase of the time-sync block puts slot cycle 0 of entry 0 in cycle ``x+2``. The timer keeps two counts, its
running count (which produces announces and starts) and this phase count, which follows every ``ts_sync``.

- With the timer enabled and not yet started, the first ``ts_sync`` starts it: slot cycle 0 of entry 0 is cycle
  ``x+2``.
- A ``ts_sync`` that agrees (the running count would be in slot cycle 0 of entry 0 in cycle ``x+2`` anyway)
  changes nothing.
- A ``ts_sync`` that disagrees is counted in the sync mismatch register. The phase count restarts with slot cycle
  0 of entry 0 in cycle ``x+2``. The running count finishes its current slot, with its start if that has not
  happened yet. It then stays idle until the phase count next reaches a slot cycle 0 (which may be the very next
  cycle), and from there runs with the phase count again.

A further ``ts_sync`` while the running count finishes a slot or stays idle restarts the phase count again, and is
counted again. ``ts_sync`` high in consecutive cycles counts as one pulse in each cycle.

The running count, the phase count and their lengths ``G``, ``Wn`` and ``L`` can only be changed while the timer
is stopped, which is why writes to these registers are rejected while the enable bit is set.

Ring
----

The ring carries register accesses. It is a byte stream on ``clk_ring``, in frames of exactly eight bytes on
eight consecutive cycles with ``valid`` high, followed by at least one cycle with ``valid`` low. A request that is
cut short (``valid`` falls before its eighth byte) is not executed. A frame being forwarded is passed on byte by
byte, so a cut frame leaves as far as it came and the next station discards it. Bytes after the eighth in one run
of ``valid`` are ignored.

====== ====================================================================================
Byte   Meaning
====== ====================================================================================
0      bit 7: response; bits 6:0: hops to go (requests)
1      bit 7: write; bits 5:4: status (responses); bits 3:0: unit (0 to 7 ports, 8 the top);
       bits 6:4 are ignored in a request
2      register address, bits 7:0
3      register address, bits 15:8
4 to 7 data, bits 7:0 first
====== ====================================================================================

The block is one station on the ring. It forwards a frame that is a response, or a request whose hop count is
not 0, unchanged but for the hop count, which falls by one in a request. A forwarded frame leaves on
``ring_out`` two cycles after it arrived. A request with hop count 0 is executed, and its response leaves on
``ring_out`` when the access has finished: byte 0 is 0x80, byte 1 keeps the write bit and unit and carries the
status, bytes 2 and 3 keep the address, and bytes 4 to 7 carry the read data (a read) or the written data (a
write).

======= ==============================================================================================
Status  Meaning
======= ==============================================================================================
0       done
1       the unit's core logic was in reset when the access reached the unit, or was reset while the unit
        executed it: nothing was written, and the read data is 0
2       rejected: unit above 8, no such register, a write to a read-only register, or a value out of
        range. Nothing was written, and the read data is 0
======= ==============================================================================================

A write's response carries the written data in bytes 4 to 7 whatever its status. A read's response carries 0
there unless its status is 0. Bits 7 and 6 of byte 1 are the write bit and 0.

A controller keeps at most one request in flight on the ring, and sends the next only after the response. A frame
whose byte 0 arrives from the cycle after a request's last byte up to the cycle in which that request's response
leaves its last byte is discarded, whatever its kind. An access takes at most 64 ring cycles from the last byte of
the request to the first byte of the response. Status 1 takes precedence over status 2 for units 0 to 8.

Registers
---------

All registers are 32 bits, read and written whole. Bits not listed read 0 and ignore writes.

Port partition registers (unit 0 to 7, one set per port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ======================== ====== ============ =================================================
Address Name                     Access Reset        Meaning
======= ======================== ====== ============ =================================================
0x0000  payload                  RW     ``R`` (25)   slot payload ``P`` in words, 5:0. Accepts
                                                     ``ceil(R/2)`` to ``R`` (13 to 25)
0x0001  min_words                RW     0            minimum frame payload ``M`` in words, 5:0.
                                                     Accepts 0 to ``R``
0x0002  oversize_errors          RW     0            packets dropped as oversize
0x0003  dest_errors              RW     0            packets dropped for a destination error
0x0004  length_errors            RW     0            packets dropped for a length error
0x0005  port_id                  RO     port         the port number
======= ======================== ====== ============ =================================================

Top registers (unit 8)
~~~~~~~~~~~~~~~~~~~~~~

============== ================== ====== =========== ============================================================
Address        Name               Access Reset       Meaning
============== ================== ====== =========== ============================================================
0x0000         id                 RO     0xBA600001  block identifier
0x0001         control            RW     0           bit 0: slot timer enable
0x0002         schedule_length    RW     64          ``L`` in bits 6:0, 1 to 64
0x0003         guard_cycles       RW     8           ``G`` in bits 7:0, 2 to 255
0x0004         window_cycles      RW     64          ``Wn`` in bits 11:0, ``R+2`` (27) to 4095
0x0005         status             RO     0           bit 0: timer running; bit 1: realignment in progress
0x0006         sync_mismatches    RW     0           ``ts_sync`` pulses that disagreed
0x0010+p       pad_words          RW     0           pad words sent by port ``p``, each counted in the
                                                     cycle it leaves
0x0018+p       early_closes       RW     0           early closes of port ``p``
0x0200+8e+p    schedule           RW     0           entry ``e`` (0 to 63), port ``p``: bit 4 valid,
                                                     bits 3:0 destination. A destination of
                                                     ``NUM_DEST`` or above is rejected
============== ================== ====== =========== ============================================================

Writes to schedule_length, guard_cycles and window_cycles are rejected while the enable bit is set. A range
applies to the field, and other bits of the written word are ignored. A schedule write is rejected when bits 3:0
are ``NUM_DEST`` or above, whatever the valid bit.

Counters count events of their own unit, wrap at 2^32, and are set by a write. A write in the same cycle as an
event leaves the written value plus the event. The counters of a port count in the cycle of the event at the
port, plus a fixed delay of a few cycles at the top, so a read shows every event that happened at least 16
core cycles before the ``clk_ring`` edge that takes the request's last byte.

Resets
------

Each clock domain has its own reset, and each is synchronized inside the block. The pin passes a two-flop
synchronizer and two pipeline stages, so when a reset pin is first sampled low at the edge that ends cycle ``x``
of its clock, that domain's logic is in reset from cycle ``x+4``. When it is first sampled high at the edge that
ends cycle ``y``, the logic leaves reset in cycle ``y+4``. Every part of a domain enters and leaves reset in the
same cycle.

While the core logic is in reset, every ingress ``tready`` is low, the slot timer is stopped, and the ring
answers every access to the core domain with status 1. Every egress output is 0 from the cycle after the core
logic enters reset (``x+5``) until a frame is sent after the reset. While the ring logic is in reset,
``ring_out`` is idle and incoming frames are ignored. The other domain carries on.

============== ================================ ====================================================
Reset          Minimum length                   Effect alone
============== ================================ ====================================================
``rst_core_n`` 64 ``clk_core`` cycles (60.2 ns) all core state to its reset value. Registers of the
                                                core domain return to their reset values, the timer
                                                stops and its enable bit clears. An access in flight
                                                to the core domain ends with status 1
``rst_ring_n`` 8 ``clk_ring`` cycles (80 ns)    ring state to reset: a request in flight is lost
                                                without a response. Core registers keep their values,
                                                and a write already passed to the core domain is
                                                completed there
============== ================================ ====================================================

The minimum lengths are derived in the Shangqiu-BAG specification, section Resets.

At power-up both reset pins must be low while both clocks run, so that the ring logic is in reset before the core
logic leaves it. They may then be released in either order. Until its first reset the ring logic's request to the
core domain is unknown, and a core domain that is already running could take it as an access. Once both domains
have been reset, either reset can be applied alone at any time.

Between ``rst_core_n`` falling and the core logic entering reset, ``tready`` can still be high for up to four
cycles, and beats accepted then are lost with the reset. A source on the ingress is therefore reset with the block:
when ``rst_core_n`` is asserted, the source abandons the packet it is sending, and its first beat after the
reset is the first beat of a packet. The same holds for a source that sees ``tready`` low from the reset in the
middle of a packet.

Where requests meet
-------------------

================================================== =========================================================
Case                                               Outcome
================================================== =========================================================
A packer write and a framer read of one word       Cannot happen. The framer reads only sealed bursts, whose
                                                   words stay in ``used`` until the end of their drain, and
                                                   the packer writes only words outside ``used``.
Early close and announce seal of one destination   Only the early close happens. The packet that caused it
in one cycle                                       starts the new open burst, which stays open.
Announce seal and a packet committed to the same   The committed packet is part of the sealed burst.
destination in one cycle
Announce seal and the admission of a packet to the The sealed burst is the open burst before the packet. The
same destination in one cycle                      packet joins the next burst. A one-word packet, which is
                                                   also committed in that cycle, is part of the sealed burst
                                                   instead.
Slot start and a seal of the same destination in   The start sees the queue as it was at the start of the
one cycle                                          cycle. The new sealed burst waits for the next slot.
Slot start taking a burst, and an early close of   Both happen: the oldest burst leaves the queue and the new
the same destination in one cycle                  one joins it.
A ring write and a counter event in one cycle      The written value plus the event.
A ring write to the schedule entry being read      A write that takes effect in the cycle before slot cycle
                                                   0 or later is not seen by that slot, which uses the value
                                                   before the write. The entry's next slot reads the new
                                                   value. An earlier write is seen.
``ts_sync`` against a slot boundary                See Slot timing: an agreeing pulse changes nothing, and a
                                                   disagreeing one takes effect at the end of the current slot.
Ring access to a domain in reset                   Status 1, without waiting for the domain.
A reset of the core domain during a ring access    Status 1 if the reset meets the unit's execution of the
                                                   access. A write may have taken effect before the reset,
                                                   which then clears it. A reset that is over before the
                                                   access reaches the unit gives status 0 and, for a read,
                                                   the register's value after the reset.
================================================== =========================================================
