Shard pipeline and insert engine
================================

This chapter fixes the rules that the lookup pipeline and the insert engine
of a shard follow. Both the RTL and the cycle-level model implement them.

SRAM use
--------

Every SRAM has one port and does one access a cycle. A lookup reads its
bucket in subtable 0 (SRAMs 0 to 3) and its bucket in subtable 1 (SRAMs 4 to
7) in one cycle ``r``. Its read data returns in cycle ``r+1``, and in that
cycle it is compared with the eight slots and with every stash entry as the
stash register holds them in cycle ``r+1``.

The insert engine is the only writer of the SRAMs and the stash. It may
access the SRAMs only in a cycle in which no lookup reads. It may read one
subtable and write the other in the same cycle. A lookup read therefore
sees every SRAM write of earlier cycles and none of later ones. An engine
access below is one cycle in which the engine uses the SRAMs, so a read of
one subtable and a write of the other in the same cycle count as one.

Lookup queue
------------

Each arriving lookup is marked as a repeat when its type and key equal those
of the lookup that arrived before it in the same shard. Of two lookups that
arrive in one cycle, lane 0 counts as the earlier. The queue issues its head
once a cycle, and takes the next entry with it when that entry is marked, so
that one read or one use of the held result answers both. While the queue
holds no entry or one, an arriving lane may be taken as the head or as the
next entry in the cycle after it arrives.

Held result
-----------

The shard keeps the result of its most recent SRAM lookup read (hit,
session, QoS, stash flag) as its held result. The queue issues in arrival
order, so the held result always belongs to the key issued last. A head
marked as a repeat is answered from the held result while that is valid,
takes no SRAM cycle, and leaves the cycle to the engine. Any other head
reads the SRAMs.

Each SRAM lookup read makes the held result valid, and every SRAM write and
every stash write makes it invalid. A write clears it from the read cycle
on, so a write that falls between a lookup's read and its compare leaves no
valid held result behind. Only a stash write can fall in the read cycle
itself.

Moves
-----

A create first searches both buckets and the stash. A present key is
rejected as a duplicate. If a slot of either bucket is free, the key is
written there (subtable 0 first, lowest slot first) and the operation is
done. Otherwise the engine reserves a free stash entry (with none free the
outcome is table full and nothing changes) and walks:

1. The new key is written over a victim slot in the bucket of subtable 0.
   In the same cycle, at the same clock edge, the victim is written into the
   reserved stash entry.
2. The engine reads the victim's other bucket. If it has a free slot, the
   victim is written into the lowest one, and in the same cycle the stash
   entry is freed. The operation is done.
3. Otherwise the victim is written over a slot of that bucket, and in the
   same cycle the stash entry is overwritten with the new victim. The walk
   goes on from step 2 with the new victim.
4. The 32nd bucket write ends the walk at once. Its victim stays in the
   stash entry as a parked entry, its other bucket is not read, and the
   outcome is parked.

The victim slot is given by a two-bit counter of the engine. The counter
advances at every bucket write that displaces a key and keeps its value from
one operation to the next, so a walk does not return the same key at once.

A key is thus always in exactly one of these places between edges: a slot
of one of its two buckets, or a stash entry. The write that removes it from
one place and the write that puts it into the other happen at one clock
edge. A lookup that reads before that edge finds the key in the SRAM; a
lookup that reads after it compares one cycle later, when the stash already
holds the key. A lookup needs only this one-cycle stash compare and not the
bucket version. A slot and the stash never both match one lookup, so the
stash flag of a result is the stash hit.

Bucket version
--------------

Each bucket write writes all four slots and increments the bucket version
(modulo 16). The engine may overlap the read of the next bucket with the
write of the previous one, since they are in different subtables. It
remembers the bucket and version of its last write to each subtable, and
before a write checks that its image of the bucket carries that version if
the bucket is the same; on a mismatch it reads the bucket again.

Reads and writes of a walk alternate between the subtables, so a walk
always reads a bucket after its own last write to it. The version matters
for the placement of a parked entry after a delete, whose image of the
bucket was read before the delete's write. The images are never patched
after a write, so that placement always fails the check and reads the freed
bucket again, at the cost of one access. Lookups ignore the version.

A modify or delete of a stash entry is a stash write alone. It uses no SRAM
cycle and may happen in any cycle, a lookup's read cycle included.

Choices of the engine
---------------------

A walk reserves the lowest-numbered free stash entry. Where several parked
entries belong to a bucket that a delete freed, the lowest-numbered one is
placed. The retry takes the first parked entry at or after the round-robin
pointer, and the pointer then moves to the entry after it. The counter that
gives the victim slot (section Moves) and the round-robin pointer are 0
after a core reset. A freed stash entry keeps its old key, with its valid
bit clear.

Modify and delete
-----------------

Modify and delete search both buckets and the stash. A key not present has
outcome not found. A modify rewrites the slot (one bucket write) or the
stash entry in place. A delete clears the slot or frees the stash entry. A
delete that frees only a stash entry frees no slot and starts no work on
parked entries.

After a delete that freed a slot, the engine looks at the parked entries
once. A parked entry whose own candidate bucket is the one just freed is
written there at once (one write, the stash entry freed at the same edge).
Then at most one other parked entry, taken in turn from a round-robin
pointer, is retried. The retry reads both of its buckets. If either has a
free slot, the entry is written there (subtable 0 first) and its stash entry
is freed. Otherwise it walks as a create does from step 1, starting in
subtable 0 and using its own stash entry for the victims, and after
``RETRY_MOVE_LIMIT`` = 4 writes the last victim stays parked. The delete's
outcome is reported, and the retry has none of its own.

The retry walk is kept short because near full load few long walks find a
free slot, and a delete that waits for one holds up every operation queued
behind it. A shard then falls behind the event link (chapter Interface,
Throughput).

An operation with opcode 3 never reaches a shard, because the top counts
such events and sends no operation for them. A shard that received one
would change nothing and report not found.

Operation timing
----------------

The outcome is reported on ``ret_op_valid`` when the operation's work ends.
For a delete that is after the parked placement and the retry walk. The
times below hold when no lookup competes for the SRAMs, and count edges from
the edge that samples ``op_valid`` to the edge at which ``ret_op_valid``
rises.

============================================= =========== =============
operation                                     edges       accesses
============================================= =========== =============
duplicate, not found or table full            4           1
modify or delete of a stash entry             4           1
create into a free slot, modify of a slot     5           2
delete of a slot with no parked entry         7           2
create that makes ``k`` bucket writes         3k + 2      k + 1
create parked after 32 writes                 98          33
delete with a parked placement and a retry    25          9
walk that ends parked
============================================= =========== =============

Each bucket write of a walk after the first adds three cycles. The engine's
work for one operation is bounded by 36 accesses for a create and 12 for a
delete, and the longest cases above take 33 and 9.

Clear after reset
-----------------

The shard's internal reset is released one edge after its ``core_rst_n``
port. The engine then writes zero to addresses 0 to 255 of all eight SRAMs,
one address a cycle, and ``clear_done`` rises at the 256th edge after the
first edge that samples ``core_rst_n`` high. Lookups and operations that
arrive before that wait in their queues.
