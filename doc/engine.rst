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
sees every SRAM write of earlier cycles and none of later ones.

Held result
-----------

The shard keeps the result of the most recent SRAM lookup (type, key, hit,
session, QoS, stash flag) as its held result. The held result is cleared by
every SRAM write and every stash write, including writes in the cycles
between that lookup's read and its compare. A queued lookup whose type and
key equal the held result's is answered from it, takes no SRAM cycle, and
leaves that cycle to the engine. A queue entry that pairs two lookups of the
same type and key is answered by one read or one use of the held result.

Moves
-----

A create first searches both buckets and the stash. A present key is
rejected as a duplicate. If a slot of either bucket is free, the key is
written there (subtable 0 first, lowest slot first) and the operation is
done. Otherwise the engine reserves a free stash entry (none free: table
full, nothing changes) and walks:

1. The new key is written over a victim slot in the bucket of subtable 0.
   In the same cycle, at the same clock edge, the victim is written into the
   reserved stash entry.
2. The engine reads the victim's other bucket. If it has a free slot, the
   victim is written there, and in the same cycle the stash entry is freed.
   The operation is done.
3. Otherwise the victim is written over a slot of that bucket, and in the
   same cycle the stash entry is overwritten with the new victim. The walk
   goes on from step 2 with the new victim.
4. After 32 bucket writes the victim stays in its stash entry as a parked
   entry, and the outcome is parked.

The victim slot is chosen in turn by a two-bit counter of the engine, so a
walk does not return the same key at once.

A key is thus always in exactly one of these places between edges: a slot
of one of its two buckets, or a stash entry. The write that removes it from
one place and the write that puts it into the other happen at one clock
edge. A lookup that reads before that edge finds the key in the SRAM; a
lookup that reads after it compares one cycle later, when the stash already
holds the key. A lookup needs only this one-cycle stash compare and not the
bucket version.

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
bucket was read before the delete's write. Lookups ignore it.

A modify or delete of a stash entry is a stash write alone and may happen
in any cycle, a lookup's read cycle included. A delete from the stash frees
no slot, so it starts no parked placement and no retry. A retry walk keeps
the parked key in its own stash entry. The held result is not loaded when a
write falls in its lookup's read or compare cycle.

Modify and delete
-----------------

Modify and delete search both buckets and the stash. A key not present has
outcome not found. A modify rewrites the slot (one bucket write) or the
stash entry in place. A delete clears the slot or frees the stash entry.

After a delete that freed a slot, the engine looks at the parked entries
once: a parked entry whose own candidate bucket is the one just freed is
written there at once (one write, the stash entry freed at the same edge).
Then at most one other parked entry, taken in turn from a round-robin
pointer, is retried with a walk of up to 32 moves, which begins by reading
both its buckets. Its outcome is not reported; the delete's outcome is.

The engine's work for one operation is therefore at most 36 SRAM accesses
for a create and at most 40 for a delete, plus reads repeated after a
version mismatch.

Clear after reset
-----------------

After reset the engine writes zero to addresses 0 to 255 of all eight SRAMs,
one address a cycle, and then raises ``clear_done``. Lookups and operations
that arrive before that wait in their queues.
