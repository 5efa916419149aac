Design review
=============

Tamandua-UPP was reviewed from its requirements and plan before design
work began, and again after the changes that the design work made to the
architecture. Each finding below was shown with a failing case. The fixes
are part of the chapters Specification, Interface, Partition and Shard
pipeline and insert engine. Test names are runs of the testbench
(``+test=NAME``).

Plan review
-----------

Findings made twice were merged. L4 (one saturated shard) is merged into
O1, and L5 (capacity and event rate at full load) into O3 and O4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Both streams carry one flow whose key is in one shard. A lookup
       issues in that shard in every cycle, its engine gets no SRAM cycle,
       its operation queue fills, the splitter holds the head event, and
       after ``EVENT_CREDITS`` events the event link stops for every shard.
     - high
     - Lookups keep strict priority. One queue entry serves two queued
       lookups with the same type and key. The remaining case, distinct keys
       of one shard carrying a whole stream, is stated in the chapter
       Interface (Throughput) with the link's behaviour.
     - saturation
   * - O2
     - A shard queue of about one credit round trip (7 entries) with random
       keys on both streams overflows its credits about once in 10,000
       cycles, so the throughput reads about 1.9995 lookups per cycle.
     - medium
     - ``SHARD_QUEUE_DEPTH`` = 16, twice the round trip.
     - workload (stall count, ``lookups_per_cycle``)
   * - O3
     - 16,384 random keys do not fit in 16,384 slots. The fullest shard
       receives about 2,100 keys for 2,048 slots and the first insert is
       rejected below full load.
     - medium
     - Capacity is stated as slots plus stash, with the load at the first
       reject as measured. No design change adds slots to 64 SRAMs of 256
       words.
     - fill (``keys_at_first_reject``)
   * - O4
     - A delete that retries every one of eight parked entries starts up to
       eight 32-move walks, about 512 engine cycles, and the event interval
       settles near 64 cycles near full load.
     - medium
     - A parked entry whose own bucket was freed is written at once, and at
       most one other parked entry is retried per delete, in turn, with a
       walk of at most 4 moves.
     - churn (``event_interval_cycles`` at 14,900 keys)
   * - O5
     - A duplicate create, a parked victim, a full stash or a delete of a
       missing key is decided in the shard, which had no output for it, so
       the outcome counters stayed at zero.
     - low
     - Operation outcome field (``ret_op_valid``, ``ret_op_code``) on the
       shard's return port.
     - control
   * - L1
     - After ``core_rst_n`` the SRAMs hold random data, lookups hit on it and
       free-slot decisions are unknown. A reset in mid-traffic empties the
       stash while old slots stay valid.
     - high
     - After every core reset each shard clears its 256 addresses, and
       ``hdr*_ready`` and ``evt_link_up`` stay low until every shard reports
       ``clear_done``.
     - resets, four-state simulation
   * - L2
     - The block resets alone and returns four credits to a sender that
       still holds four, so the 4-entry FIFO overflows. The sender resets
       alone to zero credits while the block owes none, so the link is
       dead.
     - high
     - ``evt_link_up`` and ``evt_resync``. The sender holds no credit while
       ``evt_link_up`` is low, the block returns all credits at each rise,
       and a resync drains the block's events and restarts the credits.
     - resets, resync, ``model/event_link.m``
   * - L3
     - A core reset during a register access is reported as an error, but
       the ref_clk side keeps its request high, so the access is performed
       after release and its acknowledge completes the next read with old
       data.
     - medium
     - The ref_clk side drops its request on the synchronized reset flag and
       raises none until the flag is clear and the synchronized acknowledge
       is low. The minimum core reset covers both synchronizers.
     - resets (reset in each cycle of a crossing)
   * - B1
     - The event credit output seemed to miss its 550 ps budget by the top's
       insertion delay (about 350 ps).
     - low
     - None needed. Budgets count from the mean clock arrival, and
       clock-to-output (about 95 ps) and 135 um of wire (about 75 ps) fit the
       420 ps inside. Port registers sit next to their pins.
     - ``signoff run`` timing of ``upp_top`` (func), flat timing
   * - B2
     - Four SRAM pairs need 4 x (2 x 16.72 + 15) = 194 um against a 190 um
       shard, and a 790 x 340 um top is 2.3:1.
     - medium
     - Shard 196.56 x 133.92 um, spine 120.42 um, top 815.40 x 390.42 um
       (2.09:1).
     - floorplan check in CI, layout picture
   * - B3
     - A 10% derate understates the typical-only SRAM at SS. The kit's cells
       are 1.41 to 1.47 times slower at SS than at TT, so the 218 ps
       clock-to-output is about 310 ps, and SS results on SRAM paths would be
       about 75 ps optimistic.
     - medium
     - The SDC derates the SRAM instances by 1.45 late and 0.72 early, and
       SRAM-path figures are marked as estimates.
     - ``signoff run`` timing of ``upp_shard`` at SS and FF
   * - B4
     - Type, key and reorder index take 71 of the 80 bits of a dispatch
       lane, so the bucket indexes do not fit, and every shard needs a hash
       copy that the plan did not count.
     - low
     - Each shard hashes every lookup as it enters its queue. The top hashes
       for the shard select only.
     - cell count at first synthesis, placed timing of ``shard_ingress``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One full-rate flow (one key) on both streams pairs its lookups but
       still reads the SRAMs in every cycle, so its shard's engine starves
       and the event link stops, as in O1.
     - high
     - Held result. A lookup whose type and key equal those of the lookup
       that arrived before it in the shard is answered from the held result
       without a read, unless a table or stash write came after that key's
       read, and the cycle goes to the engine.
     - saturation (both streams with one key while events arrive),
       ``model/shard_cycle.m``
   * - 2
     - The resets were asserted asynchronously into logic that resets
       synchronously, because the ASAP7 scan flops have no asynchronous
       reset. Assertion then reached the design flops at no defined edge.
     - high
     - ``reset_sync`` is a chain of two plain flops, so assertion and
       release both reach the design on a clock edge. The core outputs are
       sampled low from the third edge after the pin falls, and the register
       port's from the fourth.
     - resets, clock-domain crossing check
   * - 3
     - A core reset during a register read cleared the crossing's held read
       data, so the read could return a mixture of the old value and zeros,
       and the port had no output to report the failed access.
     - medium
     - The held read data of the crossing is not reset, and ``reg_error``
       reports an access that failed.
     - resets (core reset in each cycle of a register crossing)
   * - 4
     - A sensor conversion started before a ref reset finished after it and
       was stored as the result of a later start.
     - medium
     - After every ``ref_rst_n`` release the interface starts nothing and
       ignores done for 160 ``ref_clk`` cycles, with the conversion time taken
       as 128 cycles at most.
     - resets (sensor conversion outliving a ref reset)
   * - 5
     - A 64-bit counter read as two 32-bit words carried between the reads,
       so the two words belonged to different values.
     - medium
     - A read of the low word copies the high word into a holding register at
       the same instant, and the high word's address returns that copy. The
       counters count in 16-bit segments with registered carries, and a read
       waits while a carry is pending.
     - formal proof ``tests/formal/counters.sby``
       (``make -f tests/formal/formal.mk formal-counters``), since no
       simulation reaches the carry
