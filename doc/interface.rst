Interface
=========

Tamandua-UPP is seen through five groups of ports: two header streams in,
two result streams out, the control-event link, the register port and the
scan ports. Every port except the register port, ``ref_rst_n`` and the
ref_clk scan chain is synchronous to ``core_clk`` (1.0 ns). The register
port is synchronous to ``ref_clk`` (10.0 ns). The two clocks are
asynchronous to each other.

A transfer on a valid/ready port takes place at a rising edge of
``core_clk`` at which both valid and ready are high. A sender holds valid
and data stable until the transfer. ``hdr*_ready`` and ``res*_valid`` come
from registers and never depend combinationally on the other side's valid or
ready.

Times in this chapter are counted in edges of the named clock. An output
that a register changes at edge ``N`` is counted at edge ``N + 1``, the
first edge at which it is sampled with its new value. Edge 0 is the edge
that samples the input from which the count starts.

Ports
-----

=================== ===== ====== ========= =============================================
port                dir   width  clock     function
=================== ===== ====== ========= =============================================
``core_clk``        in    1                lookup and table clock, 1.0 GHz
``ref_clk``         in    1                register port and sensor clock, 100 MHz
``core_rst_n``      in    1      async     core domain reset, active low
``ref_rst_n``       in    1      async     ref_clk domain reset, active low
``hdr0_valid``      in    1      core      header stream 0 valid
``hdr0_ready``      out   1      core      header stream 0 ready
``hdr0_data``       in    80     core      header word
``hdr1_valid``      in    1      core      header stream 1 valid
``hdr1_ready``      out   1      core      header stream 1 ready
``hdr1_data``       in    80     core      header word
``res0_valid``      out   1      core      result stream 0 valid
``res0_ready``      in    1      core      result stream 0 ready
``res0_data``       out   48     core      result word
``res1_valid``      out   1      core      result stream 1 valid
``res1_ready``      in    1      core      result stream 1 ready
``res1_data``       out   48     core      result word
``evt_valid``       in    1      core      event valid, one event per cycle
``evt_data``        in    128    core      event word
``evt_credit``      out   1      core      one credit returned per cycle high
``evt_link_up``     out   1      core      link usable; the sender holds no credit while low
``evt_resync``      in    1      core      sender restarted; one-cycle pulse
``reg_req``         in    1      ref       register request
``reg_write``       in    1      ref       1 write, 0 read
``reg_addr``        in    8      ref       register word address
``reg_wdata``       in    32     ref       write data
``reg_ack``         out   1      ref       access done
``reg_rdata``       out   32     ref       read data, valid while ``reg_ack`` is high
``reg_error``       out   1      ref       access failed, valid while ``reg_ack`` is high
``scan_en``         in    1                scan shift enable, 0 in functional mode
``scan_in``         in    17     per chain chains 0 to 15 on core_clk, chain 16 on ref_clk
``scan_out``        out   17     per chain
=================== ===== ====== ========= =============================================

Header word
-----------

======== ======== ==========================================================
bits     field    meaning
======== ======== ==========================================================
[79:78]  reserved ignored
[77:76]  type     0 TEID, 1 IPv4 UE address, 2 IPv6 /64 prefix, 3 invalid
[75:12]  key      64-bit key; 32-bit keys are zero-extended by the sender
[11:0]   tag      returned unchanged in the result
======== ======== ==========================================================

A key of type 3 is never stored, so its lookup is always a miss. The block
compares all 64 key bits as given; it does not clear the upper half of a
32-bit key.

Result word
-----------

======== ========= =========================================================
bits     field     meaning
======== ========= =========================================================
[47]     hit       1 if the type and key are present in the table
[46:25]  session   session index of the entry, 0 on a miss
[24:19]  qos       QoS flow of the entry, 0 on a miss
[18]     stash     1 if the hit was found in the displacement stash
[17:14]  zero      always 0
[13:12]  type      type of the header
[11:0]   tag       tag of the header
======== ========= =========================================================

Each stream returns exactly one result per accepted header, in the order in
which that stream's headers were accepted. The two streams are independent
and are never reordered against themselves. A result is held on
``res*_data`` with ``res*_valid`` high until it is transferred.

Latency is counted in ``core_clk`` edges from the edge at which a header is
accepted to the first edge at which its result is sampled with
``res*_valid`` high. With ``res*_ready`` held high and no other lookup for
the same shard in flight, it is 10 edges for every shard and never more
than 13. Two lookups that reach one shard in one cycle are served one after
the other unless they carry the same type and key, so a shard conflict adds
queue cycles that the 13-edge figure does not bound.

Throughput
^^^^^^^^^^

With ``res0_ready`` and ``res1_ready`` high, both streams are accepted in
every cycle while the headers spread over the shards, and while one event
arrives every 16 cycles. The lookups into one shard are served at one
queue entry per cycle. One entry serves two queued lookups when they carry
the same type and key. A lookup whose type and key equal those of the
lookup that reached the same shard just before it is answered from the
shard's held result without an SRAM read, unless the shard's table or stash
has been written since that key was last read. The cycles saved go to the
shard's insert engine, so that one full-rate flow on both streams (one key)
stops neither lookups nor events.

One event every 16 cycles is an average over a long run. Meanwhile a shard
whose operation queue is full holds the event link, and events wait at the
sender until credits return. The rate holds up to a table load of 14,900
random keys (91% of the slots), the load at which the churn run measures it
(chapter Specification, Table and capacity).

A stream whose keys all map to one shard (many distinct keys) is limited
to one lookup per cycle in that shard, and that shard's insert engine then
gets an SRAM cycle only when its queue is empty. Its operations wait in its
operation queue; once that is full, the event link waits too. The events
complete once the traffic spreads again.

When lookups of both streams for one shard meet while that shard can take
only one more, the streams take turns. Two streams of distinct keys for one
shard are therefore accepted at one header per cycle in all, alternating
between the streams, once that shard's queue has filled.

Backpressure
^^^^^^^^^^^^

``res*_ready`` may be low for any number of cycles. Each stream has a
reorder buffer of 32 entries. When a stream has 32 lookups in flight its
``hdr*_ready`` is low. After such a stall, ``hdr*_ready`` is first sampled
high at the second edge after the edge that transfers the stream's next
result. Results are never dropped.

Event link
----------

========= ======== =========================================================
bits      field    meaning
========= ======== =========================================================
[127:126] opcode   0 create, 1 modify, 2 delete, 3 ignored and counted
[125:104] session  session index
[103:98]  qos      QoS flow
[97:96]   ue_type  1 IPv4 UE address, 2 IPv6 /64 prefix
[95:64]   teid     TEID, stored as a type 0 key zero-extended to 64 bits
[63:0]    ue_key   UE key of type ``ue_type``, all 64 bits stored as given;
                   the sender zero-extends a 32-bit key
========= ======== =========================================================

Every event becomes two independent per-key operations: one on the TEID key
(type 0) and one on the UE key. Each operation goes to the shard that its
own key hashes to. A create inserts each key with the event's session and
QoS. A modify replaces the session and QoS of each key that is present. A
delete removes each key. An event whose ``ue_type`` is 0 or 3 performs only
its TEID operation and counts one ``OP_INVALID``. An event with opcode 3
performs no operation and counts in ``EVT_ACCEPTED`` and ``EVT_IGNORED``
only, whatever its ``ue_type``.

Credits. The block holds ``EVENT_CREDITS`` = 4 events. While ``evt_link_up``
is low the sender holds no credit and sends nothing. Each rise of
``evt_link_up`` returns all four credits. The block also sends them as four
one-cycle pulses on ``evt_credit`` in consecutive cycles, the first at the
edge at which ``evt_link_up`` is first sampled high or at the next edge. A
resync pulse ends them. A sender may take the four credits at the rise and
send an event in the first cycle of link-up, and then it does not count
these four pulses. Each later pulse returns the credit of one event. It is
sent when the event's last operation goes onto the operation bus, or when an
opcode 3 event is taken from the event FIFO. The sender spends one credit
per cycle with ``evt_valid`` high. An event that arrives while
``evt_link_up`` is low or when the block holds four events is discarded and
counted in ``EVT_DROPPED``.

Resync. A sender that restarts pulses ``evt_resync`` for one cycle, unless
it sees ``evt_link_up`` low, in which case it sends no pulse and waits for
the rise. ``evt_link_up`` is sampled low from the second edge after the
edge that samples the pulse. The block sends on every operation of the
events that it holds, drops the credits that it still owed, returns no
credit meanwhile, and then raises ``evt_link_up`` with a full return of four
credits. ``evt_link_up`` is sampled high again at the 16th edge after the
pulse at the earliest, and only once the event FIFO is empty. A pulse
sampled while ``evt_link_up`` is still high starts the count of 16 edges
again. The block ignores a pulse that arrives while ``evt_link_up`` is low.
After its pulse the sender ignores ``evt_credit`` and sends nothing until it
has seen ``evt_link_up`` low, and counts its credits from the next rise.
Counted from the edge that samples ``evt_link_up`` to the edge at which the
block samples the sender's reply to it, the sender's round trip is at most
14 edges. Without these rules a restarted sender can spend a credit pulse
that was sent before the block saw the resync, or a second pulse can start
a second resync, and in both cases an event is discarded without the sender
knowing.

Events and lookups. Operations of one event complete in no fixed order
against each other. Operations on one key take effect in the order of their
events, because the key's operations always go to the same shard queue,
which the shard's engine serves in order. A lookup that runs at the same
time as an operation on its own key sees that key either before or after
the operation, never a mixture. A key that is present and is not the
subject of an operation is always found, also while it or its bucket
neighbours are moved by the engine.

Operation outcomes
^^^^^^^^^^^^^^^^^^

============== ==========================================================
outcome        meaning
============== ==========================================================
done           the operation took effect
duplicate      create of a key that is present; the table is unchanged
not found      modify or delete of a key that is not present
table full     create with no free slot and no free stash entry; rejected
parked         create done, but a displaced key found no place in 32
               moves and now occupies a stash entry
============== ==========================================================

A parked key is found by lookups like any other. On a delete, a parked key
whose own candidate bucket was freed by that delete is moved there at once,
and one other parked key, taken in turn, is retried with a new walk of up
to 4 moves.

Register port
-------------

The port is a four-phase request/acknowledge port on ``ref_clk``. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack`` with ``reg_rdata`` and
``reg_error`` valid once the access is done, the requester lowers
``reg_req``, and the block lowers ``reg_ack``. The requester keeps
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is
high. A new request may be raised in the cycle after ``reg_ack`` was seen
low.

Access times count ``ref_clk`` edges from the edge that first samples
``reg_req`` high. An access to a register in the ref_clk domain is
acknowledged at the second edge, that is the third edge after ``reg_req``
rises. An access to an unmapped address and a write to a read-only register
are acknowledged at the second edge. An access to a register in the core_clk
domain crosses both ways through synchronizers and is acknowledged no later
than the eighth edge.

``reg_error`` is high with ``reg_ack`` and ``reg_rdata`` is zero when the
address is not mapped, when a read-only register is written, or when the
register is in the core_clk domain and that domain is in reset. An access
whose request is first sampled within 2 ``ref_clk`` cycles after the core's
synchronized reset is released may still fail. A failed access changes
nothing.

``reg_ack`` is sampled low from the fourth ``ref_clk`` edge after
``ref_rst_n`` falls, and no request is taken until the synchronized reset is
released. A ref reset alone does not make a later access to a core register
fail. An access cut off by ``ref_rst_n`` is not acknowledged, and a
``CONTROL`` write in it may or may not take effect.

Registers
^^^^^^^^^

Addresses are word addresses. All counters count up and wrap, and are
cleared by a core reset and by a write of 1 to ``CONTROL[0]``.

====== ================= ===== ====== ===========================================
addr   name              clock access contents
====== ================= ===== ====== ===========================================
0x00   ID                ref   RO     0x5550_0001
0x01   SCRATCH           ref   RW     32 bits, no function, cleared by ref reset
0x02   STATUS            core  RO     [0] table clear done, [1] ``evt_link_up``,
                                      [2] resync in progress
0x03   CONTROL           core  RW     [0] write 1 to clear all counters
                                      (reads 0)
0x04   LOOKUP_HIT_LO     core  RO     lookups that hit, bits [31:0]
0x05   LOOKUP_HIT_HI     core  RO     bits [63:32], as held at the last read of 0x04
0x06   LOOKUP_MISS_LO    core  RO     lookups that missed (type 3 included),
                                      bits [31:0]
0x07   LOOKUP_MISS_HI    core  RO     bits [63:32], as held at the last read of 0x06
0x08   STASH_HIT_LO      core  RO     hits found in a stash, bits [31:0]
0x09   STASH_HIT_HI      core  RO     bits [63:32], as held at the last read of 0x08
0x10   EVT_ACCEPTED      core  RO     events accepted from the link, opcode 3
                                      included
0x11   EVT_IGNORED       core  RO     events with opcode 3
0x12   EVT_DROPPED       core  RO     events discarded (no credit, or link down)
0x13   OP_DONE           core  RO     operations with outcome done
0x14   OP_DUPLICATE      core  RO     operations with outcome duplicate
0x15   OP_NOT_FOUND      core  RO     operations with outcome not found
0x16   OP_TABLE_FULL     core  RO     operations with outcome table full
0x17   OP_PARKED         core  RO     operations with outcome parked
0x18   OP_INVALID        core  RO     events with ``ue_type`` 0 or 3 and an
                                      opcode other than 3
0x19   HDR_STALL         core  RO     cycles in which a header stream had valid
                                      high and ready low, counted once a cycle
0x20   SENSOR_CTRL       ref   RW     write: [3:0] channel, [8] start;
                                      read: [3:0] channel, [8] busy, [9] hold-off
0x21   SENSOR_RESULT     ref   RO     [11:0] code, [19:16] channel, [31] valid
====== ================= ===== ====== ===========================================

Bits not listed read 0 and are ignored on write.

The 64-bit counters are read low word first. A read of a ``*_LO`` register
returns the low word and copies the high word of the same count, at the same
instant, into that counter's holding register, which the ``*_HI`` address
returns. The two words therefore belong to one value. The holding registers
are cleared by a core reset and not by ``CONTROL[0]``, so ``*_HI`` reads zero
after a core reset until its ``*_LO`` is first read, and after a clear it
keeps the word of the last ``*_LO`` read until the next one.

A write to ``CONTROL`` and a count in the same cycle meet on one counter.
The clear wins, and counts of that cycle are lost.

Sensor
^^^^^^

A write to ``SENSOR_CTRL`` sets the channel, and with bit 8 set it also
starts a conversion on that channel. A write while a conversion is busy or
during the hold-off is ignored as a whole and leaves the channel unchanged,
although the access succeeds. A start clears ``SENSOR_RESULT[31]``.
When the sensor reports done, the code and the channel of that conversion
are stored and ``SENSOR_RESULT[31]`` is set.

The sensor has no reset and finishes a conversion within
``SENSOR_MAX_CONVERSION`` = 128 ``ref_clk`` cycles of its start, a figure
taken as the sensor's specification. After every ``ref_rst_n`` release the
interface holds off for ``SENSOR_HOLDOFF`` = 160 ``ref_clk`` cycles, counted
from the release of the synchronized reset. In that time it starts nothing
and ignores done, so that a conversion started before the reset is never
stored as the result of a later one.

Resets
------

Both resets are asserted and released asynchronously at the pins and
synchronized inside the block, assertion included, so every register enters
and leaves reset on a clock edge. The reset passes a two-flop synchronizer.
``hdr*_ready``, ``res*_valid``, ``evt_credit`` and ``evt_link_up`` are gated
by the synchronized core reset and are sampled low from the third
``core_clk`` edge after ``core_rst_n`` falls. ``reg_ack``, ``reg_error`` and
``reg_rdata`` come from registers that the synchronized ref reset clears,
and are sampled low from the fourth ``ref_clk`` edge after ``ref_rst_n``
falls. Transfers accepted before those edges are lost with the rest of the
domain's state.

============ ============== ===================================================
reset        minimum length effect
============ ============== ===================================================
core_rst_n   8 ref_clk      clears the table, stash, queues, reorder buffers,
             periods        counters and event credits; results in flight are
                            lost; register accesses to core registers fail
ref_rst_n    8 ref_clk      clears the register port and the sensor interface;
             periods        lookups and events continue
============ ============== ===================================================

While the core domain is in reset, ``hdr*_ready``, ``res*_valid``,
``evt_credit`` and ``evt_link_up`` are low. After ``core_rst_n`` is released
every shard writes zero to its 256 bucket addresses. ``hdr0_ready``,
``hdr1_ready`` and ``evt_link_up`` rise together in one cycle. Counted from
the first edge that samples ``core_rst_n`` high, they are first sampled
high at an edge between 258 and 270 (at edge 262 in this design), and a
header or event may be sent in that cycle.

A core reset during a register access makes the access complete with
``reg_error`` set and zero data, and no core register is changed by an
access whose error was reported. The held read data of the crossing is not
reset, so a value already captured is never a mixture of old and cleared
bits.
