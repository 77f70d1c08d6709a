LNS session engine: specification
=================================

.. The sections below fix the internal interfaces and the pipelines. The
   floorplan, clocking, sizes and margins follow in their own sections.

Units
-----

``lns_engine`` holds four ingress channels, the crossbar, the reorder pool,
four egress channels, the register port with its crossing, the reset
synchronizers and four copies of the hardened partition ``lns_slice``
(``u_slice0`` to ``u_slice3``). A slice holds ``LANES`` lanes (2) and owns
egress channel s and pool bank s.

================  =====================================================
Module            Function
================  =====================================================
lns_engine        top level
lns_ingress       one ingress channel: register, key extraction, hash,
                  two-descriptor window
lns_crossbar      four channels and four replay queues to four slices,
                  with lane credits
lns_pool          reorder pool: tags, credits, queries, replays, aging
lns_egress        one egress channel: stages, pool read merge, skid buffer
lns_regport       register port in clk_reg and its crossing
lns_regmaster     core register master, top registers, register bus
lns_slice         partition: ports, lane queues, lanes, result merge
lns_lane          one lane: lookup, sequence check, counters, sweep
lns_decode        L2TP and PPP decode of one header vector
lns_shifter       byte shifter to the 48-byte inner header
================  =====================================================

Slice ports
-----------

Both sides of every slice port are registered. The descriptor port has no
ready: the top sends only with a credit of the target lane.

=====================  ===  ==========  ==============================================
Port                   Dir  Width       Function
=====================  ===  ==========  ==============================================
``clk_core``           in   1           core clock
``rst_n``              in   1           synchronized core reset, active low, synchronous
``dsc_valid``          in   1           descriptor or replay
``dsc_kind``           in   1           0 packet, 1 replay
``dsc_lane``           in   1           lane within the slice
``dsc_bucket``         in   8           bucket
``dsc_key``            in   32          session key (packet)
``dsc_hdr``            in   512         header vector (packet), zero for a replay
``dsc_meta``           in   64          metadata (packet) or replay fields
``dsc_credit``         out  LANES       one pulse for each entry that leaves a lane queue
``res_valid``          out  1           message offered
``res_ready``          in   1           top accepts
``res_kind``           out  2           0 result, 1 hold, 2 answer
``res_hdr``            out  384         inner header (result, hold)
``res_verdict``        out  64          verdict (result, hold)
``res_lane``           out  1           lane
``res_bucket``         out  8           bucket of the session (hold, query)
``res_way``            out  2           way of the session (hold, query)
``res_ns``             out  16          Ns of the held packet (hold), else query Ns
``res_generation``     out  6           session generation (hold, query)
``res_length``         out  16          packet length (hold)
``res_slot``           out  6           slot answered (answer)
``res_answer``         out  2           0 deliver, 1 drop, 2 keep (answer)
``res_reason``         out  4           drop reason (answer)
``res_query``          out  1           a query for E = ``res_ns`` rides along (result,
                                        answer)
``res_force``          out  1           force the session's lowest held packet (hold)
``pool_credit``        in   1           one pulse for each pool slot of this slice freed
``rbus_valid``         in   1           one-cycle register access for this slice
``rbus_write``         in   1           write
``rbus_addr``          in   16          slice word address
``rbus_wdata``         in   32          write data
``rbus_done``          out  1           one-cycle pulse, access complete
``rbus_rdata``         out  32          read data, valid with ``rbus_done``
``scan_en``            in   1
``test_mode``          in   1
``scan_in``            in   4
``scan_out``           out  4
=====================  ===  ==========  ==============================================

A replay carries its fields on ``dsc_meta``: slot (5:0), Ns (23:8),
generation (29:24), forced (30), way (33:32) and the packet length (63:48).
Its bucket comes on ``dsc_bucket``.

Lane queues and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a queue of three entries, and the top holds three credits for
it after reset. A credit takes five cycles to come back (crossbar register,
slice input register, queue write, pop and credit register, top counter), so
two entries would sustain only 0.4 descriptors a cycle against the lane's
0.5. Replays use the same queue and credits as packets.

Lane pipeline
-------------

A lane works in slots of two cycles, A then B. All lane state advances at the
end of a slot, and a stall holds the whole lane for whole slots, so the
cycle within a slot at which each macro is read or written never changes.
The context and counter macros are read at the end of cycle A and written at
the end of cycle B. The hash macro is read at the end of cycle A.

=========  ============================  =====================================================
Stage      Cycle A                       Cycle B
=========  ============================  =====================================================
L0         queue head or register slot   hash data arrives, four keys compared, hit way
           drives the hash address       registered
L1         hit way drives context and    read data caught in the read registers
           counter addresses (read)
L2         forward select, Ns check,     result registers written to the macros (write)
           counter add, result
           registers loaded
L3         verdict and query assembled   into the lane's output queue
=========  ============================  =====================================================

A packet in L1 reads the macros before the packet ahead of it, then in L2,
writes them. The lane therefore forwards the L2 result registers to the read
registers' consumer when bucket and way match. The packet two ahead has
already written. This is the only forwarding, and it covers the context
(expected Ns, held count) and the counters alike.

The lane's output queue holds four messages. The lane advances a slot only
while that queue has room, and the slice merges its lanes' queues onto
``res_*`` in turn. The header decode and the byte shifter run beside L0 to
L2 in the slice's port band, and a delay line brings the inner header to L3.

A register access enters L0 in place of a descriptor, with priority over the
queue head but never in two slots in a row. It passes the same stages, so it
sees every update of the packets ahead of it. A write merges its 32 bits into
the word read in L1 (after forwarding) and writes it in L2. A key write
reads the hash word in one slot and writes it in the B cycle of the next,
with no descriptor in between. A read of counter word 0 copies all 128 bits
into the snapshot register.

After reset each lane writes zero to all 256 words of its nine macros, one
word a cycle, and only then reports its sweep done. The slice's
``dsc_credit`` stays low and register accesses wait until every lane is
done, and the top keeps ingress not ready until every slice is done.

Pool credits
~~~~~~~~~~~~

The slice counts free pool slots of its bank, 64 after reset, less one for
each hold sent and plus one for each ``pool_credit`` pulse. Each lane keeps
one credit taken from that count ahead of need, so the decision to hold is
local to the lane.

Reorder pool
------------

Bank s of the pool (two fakeram7_64x256 macros side by side, 64 slots of 512
bits) belongs to slice s. Every operation on it comes from slice s's result
stream, one a cycle, so the banks never conflict. A slot stores the inner
header (511:128), the verdict (127:64) and the packet length (15:0). Its tag
is kept in flops: valid, in flight, lane, bucket, way, Ns, generation and a
four-bit age.

========================  ===============================================================
Message from the slice    Pool action
========================  ===============================================================
result                    passes to egress; a query goes to the slice's query queue
hold                      writes a free slot, sets its tag; with force, the session's
                          lowest held entry is forced
answer deliver            reads the slot and sends its result to egress in the answer's
                          place with replayed (and forced) set, frees the slot and
                          returns a pool credit; a query goes to the query queue
answer drop               as deliver, with action drop and the answer's reason
answer keep               clears the slot's in-flight bit; nothing goes to egress
========================  ===============================================================

Each slice has a query queue of four entries. A query that finds it full is
dropped. The pool takes one query at a time per bank, searches the bank's
tags for a valid entry that is not in flight with the query's lane, bucket,
way, generation and Ns, and on a hit sets the in-flight bit, puts a replay
into the bank's replay queue, and searches again for Ns + 1. The chain ends
at the first miss. A replay queue holds four replays, and the crossbar sends
them ahead of packets when the lane has a credit.

A slot in flight matches no search, does not age and is never forced. An
answer names its slot, and the pool acts on it only while that slot is valid
and in flight.

A scanner per bank looks at one slot a cycle. It picks a trigger: a slot
whose age has reached ``POOL_HOLD_LIMIT``, or, while the bank's free slots
are below ``POOL_LOW_SLOTS``, the first valid slot that is not in flight. A
hold with force is a trigger too, and takes precedence. The scanner then
passes over all 64 slots once more to find the trigger session's entry with
the lowest Ns in serial order, where a is lower than b when (b - a) mod 2^16
is below 2^15, and sends it as a forced replay.

Aging
~~~~~

Each ingress channel keeps a flag that is set when the channel is empty or
its oldest descriptor moves, and each egress channel one that is set when it
is ready. Bank s ages (every valid slot not in flight adds one, up to 15)
when all four ingress flags and egress flag s are set and at least
``POOL_TICK_CYCLES`` cycles have passed since its last tick. A tick clears
the flags that it used.

Register bus
------------

The core register master takes one access at a time from the crossing. Top
registers answer in the next cycle. A slice access is sent as a
``rbus_valid`` pulse to that slice and completes with its ``rbus_done``.

The register port samples ``reg_*`` in clk_reg, holds address, data and
direction in flops, and passes a request level to the core through a
two-flop synchronizer. The core returns two levels the same way: an
acknowledge, raised when the access is done and lowered once the request
has fallen, and a busy level, high from the core's sampling of the request
until it lowers the acknowledge. The read data is held in core flops while
the acknowledge is high, and sampled in clk_reg once the synchronized
acknowledge is high. The register side raises a new request only while both
synchronized levels are low, so an access that a core stall holds past a
register-domain reset can never answer a later request.

Resets
~~~~~~

Each reset passes a three-flop synchronizer in its own clock. The
synchronized reset is used synchronously, because the scan flops have no
reset pin. Ready and acknowledge outputs are flops that the synchronized
reset clears. They stay low during the reset and, for ingress, during the
memory sweep after it.
