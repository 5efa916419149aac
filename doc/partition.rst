Partition
=========

``upp_shard`` is the hardened partition, placed eight times as
``u_shard0`` to ``u_shard7``. Shard ``n`` holds every key whose hash selects
shard ``n``. It has no parameter that differs between copies, so the shard
index never enters its logic.

Hash
----

One H3 hash gives 19 bits from the 66-bit value ``{type[1:0], key[63:0]}``.
Bit ``i`` of the hash is the XOR of the input bits selected by row ``i``.

==== ===================== ==== =====================
bit  row                   bit  row
==== ===================== ==== =====================
0    66'h0154feacfea461804 10   66'h392f24154c959dd91
1    66'h34db2743450cad104 11   66'h060cbe5d358a7a7b4
2    66'h01a8bc95d45807987 12   66'h211853458c4b37d86
3    66'h2189451f4af25097f 13   66'h2b1be3726a9726996
4    66'h33b887641906be180 14   66'h15bd40ffc841ca2f7
5    66'h3b23a5dc8fa51aa73 15   66'h32c3c4f7992feb21d
6    66'h17c66dd1bdab59da3 16   66'h24c85eb57c46d9a52
7    66'h1a79d592730eea260 17   66'h1eb94fe2a3fa339c0
8    66'h1a224c6bdd930f67f 18   66'h1cea1d1f98c2039e6
9    66'h367450ba8711cf2ee
==== ===================== ==== =====================

Bits ``[2:0]`` select the shard, ``[10:3]`` the bucket in subtable 0 and
``[18:11]`` the bucket in subtable 1. The rows are written by
``tools/gen_h3.py``.

Slot word
---------

Each shard has two subtables of 256 buckets. A bucket has four slots, one
in each of four ``sram_256x128`` at the bucket's address: SRAMs 0 to 3 hold
subtable 0, SRAMs 4 to 7 subtable 1.

========= ========= ======================================================
bits      field     meaning
========= ========= ======================================================
[127:99]  zero      written 0, never read
[98]      valid     slot holds a key
[97:94]   version   bucket version, the same in all four slots of a bucket
[93:92]   type      key type
[91:28]   key       key
[27:6]    session   session index
[5:0]     qos       QoS flow
========= ========= ======================================================

Ports
-----

All ports are synchronous to ``core_clk``. Inputs come from registers of
the top and outputs leave from registers of the shard.

================ ===== ===== ===================================================
port             dir   width function
================ ===== ===== ===================================================
``core_clk``     in    1     clock
``core_rst_n``   in    1     synchronous reset, active low, from the top's
                             reset synchronizer through one register that
                             the top keeps for all eight shards
``lkp_valid``    in    2     lookup valid, bit ``s`` for stream ``s``
``lkp_data``     in    142   two lanes of 71 bits, lane ``s`` at
                             ``[71*s +: 71]``: ``{type[1:0], key[63:0],
                             rob[4:0]}``
``lkp_credit``   out   2     number of queue entries issued this cycle, a
                             binary count (0, 1 or 2)
``op_valid``     in    1     operation valid
``op_data``      in    96    ``{opcode[1:0], type[1:0], key[63:0],
                             session[21:0], qos[5:0]}``; opcode 0 create,
                             1 modify, 2 delete
``op_credit``    out   1     high for one cycle when the engine takes an
                             operation from its queue
``ret_valid``    out   2     result lane valid
``ret_data``     out   72    two lanes of 36 bits, lane ``l`` at
                             ``[36*l +: 36]``: ``{stream, rob[4:0], hit,
                             session[21:0], qos[5:0], stash}``
``ret_op_valid`` out   1     high for one cycle when an operation's work
                             ends
``ret_op_code``  out   3     0 done, 1 duplicate, 2 not found, 3 table full,
                             4 parked
``clear_done``   out   1     high once every SRAM word has been cleared after
                             reset, until the next reset
``scan_en``      in    1     scan shift enable
``scan_in``      in    2     two core_clk chains
``scan_out``     out   2
================ ===== ===== ===================================================

The top keeps one lookup credit counter per shard, starting at
``SHARD_QUEUE_DEPTH`` = 16 after reset, and one operation credit counter
starting at ``OP_QUEUE_DEPTH`` = 4. It sends a lookup or operation only
against a credit. A shard takes lookups and operations from the edge after
its internal reset is released, and holds them until ``clear_done``.

Lane 1 of ``ret_data`` is used only when one issue served two lookups of the
same type and key. Both lanes of one cycle then carry the same result, each
with its own stream and reorder index, so the top writes each into its own
reorder buffer entry.
