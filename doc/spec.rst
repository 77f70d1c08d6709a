LNS session engine: specification
=================================

The engine terminates L2TP data sessions on a BNG line card behind four
400GbE subscriber ports. It takes packet descriptors from the parser on four
ingress channels, finds each packet's session, checks the Ns of sequenced
sessions and restores their order, counts the packet, and passes the header
of the inner PPP payload with a verdict to the traffic manager on four egress
channels. It is built in ASAP7 for a core clock of 1.40625 GHz as one top
level, ``lns_engine``, that places four copies of the hardened partition
``lns_slice``.

What a user sees at the ports and registers is defined in the interface
specification, and this document does not repeat it.

Data flow
---------

A descriptor enters on ingress channel c. The channel registers it, takes the
tunnel and session IDs as the 32-bit key, and computes the CRC-16 that gives
the session's bucket and global lane. A session lives in exactly one of the
eight lanes, so all packets of a session pass one pipeline. The crossbar
moves the descriptor to the slice that owns that lane as soon as the lane has
a credit, and the slice puts it into the lane's queue.

As an example, tunnel 7 and session 18 give the key 0x00070012 and the CRC
0x3323. The bucket is 0x23 and the global lane is 3, which is lane 1 of
slice 1, so every packet of this session leaves on egress channel 1.

A lane takes one descriptor every two cycles. It reads the bucket from the
hash macro and compares its four keys, then reads context and counters of
the hit way, checks Ns against the expected value, adds the packet to the
counters and writes context and counters back. Beside the lane, in the
slice's port band, the header is decoded and the inner header is shifted to
byte 0. The result (inner header and verdict) leaves the slice on ``res_*``,
passes through the pool and goes out on the egress channel of its slice.
Each slice owns one egress channel, so no crossbar is needed on the egress
side.

Every accepted descriptor yields exactly one result, because the buffer
manager frees packet buffers on it. The normal path above covers every
packet except one of a sequenced session that arrives ahead of its turn. The
lane decides its result at once but sends it to the pool as a hold instead
of to egress. The pool keeps it until the lane, on a later query, asks for
it again, and the stored result then goes to egress in the place of the lane
decision that released it. The rules of that exchange are given under
"Sequencing rules".

Register accesses to the session tables take a lane slot in place of a
descriptor and pass the same pipeline, so they see the tables exactly as the
packets around them do.

Sizes and rates
---------------

``LANES`` (lanes per slice) is the sizing parameter. It is planned at 2, and
1 is accepted if the slice does not fit. A lane takes one packet every two
cycles, which is 703.125 M packets/s at 1.40625 GHz.

========================================  ==============  ==============
Figure                                    LANES = 2       LANES = 1
========================================  ==============  ==============
Lanes in the engine                       8               4
Sessions (256 buckets x 4 ways a lane)    8,192           4,096
Peak rate                                 5.625 G/s       2.81 G/s
Peak descriptors a cycle                  4               2
Random sessions, crossbar without queues  2.0 a cycle     1.45 a cycle
                                          (2.8 G/s)       (2.05 G/s)
Instances a slice, estimate               65,000          about 36,000
========================================  ==============  ==============

A 400GbE port carries at most 400 Gb/s / (84 x 8 bits) = 595.2 M frames/s at
84-byte minimum frames (64 bytes with preamble and gap), so four ports need
2.381 G/s. That is 1.69 descriptors a cycle.

The crossbar moves at most one descriptor out of each ingress channel and
one into each slice in a cycle. The peak is therefore reached only when each
cycle's descriptors go to free lanes of different slices, as in the sustained
workload run. With sessions hashed at random, a channel's oldest descriptor
often waits for a busy lane, and everything behind it waits too. Without
queues this head-of-line blocking saturates the crossbar near 2.0
descriptors a cycle at LANES = 2, only 18% above the line rate before
replays take their share of the lane slots. Two measures recover the margin.
Each ingress channel offers its second oldest descriptor when the oldest
waits for a lane without credit and the two go to different lanes, so one
busy lane no longer blocks a channel. Packets of one session always share a
lane, so this never reorders a session. Each lane also has a queue of four
entries, so the crossbar can deliver a descriptor while the lane is still
busy with earlier ones, and a lane that gets two descriptors in a row loses
no slot. The random run of the top-level testbench reports the rate reached
against the engine's goal of 2.38 G/s. At LANES = 1 the rate without queues
is already below the line rate, so the random-session rate would be listed
as a limit if that size were chosen.

A lane must answer within 10 cycles of its slice port accepting the
descriptor, which the slice testbench measures.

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
lns_egress        one egress channel: stages, pool read merge, a skid
                  buffer by the bank and one at the port
lns_regport       register port in clk_reg and its crossing
lns_regmaster     core register master, top registers, register bus
lns_slice         partition: ports, lane queues, lanes, result merge
lns_lane          one lane: lookup, sequence check, counters, sweep
lns_decode        L2TP and PPP decode of one header vector
lns_shifter       byte shifter to the 48-byte inner header
================  =====================================================

Memories
--------

All memories are single-port macros of the kit, each type behind its own
wrapper. Way w of every table of a lane lives in macro w, so the bucket
addresses all nine macros of the lane at once and only the hit way's macros
are read.

===============  ================  ==============  ========  =========  ======
Memory           Macro             Size (um)       Per lane  Per slice  Engine
===============  ================  ==============  ========  =========  ======
Hash keys        fakeram_256x128   16.72 x 84      1         2          8
Context          fakeram_256x64    16.72 x 42      4         8          32
Counters         fakeram_256x128   16.72 x 84      4         8          32
Pool bank        fakeram7_64x256   33.25 x 46.8              2 in top   8
===============  ================  ==============  ========  =========  ======

A slice holds 18 macros with an area of 10 x 16.72 x 84 + 8 x 16.72 x 42 =
19,660 um2. The pool's eight macros (12,450 um2) sit in the east half of the
spine, two for each slice's bank. The two macros of a bank stand side by
side and give 64 slots of 512 bits, so the engine holds 256 results in all.
The engine has 80 macros.

The kit ships LEF and Liberty for all three macros, but its Verilog for
fakeram7_64x256 is an empty stub, so the pool's simulation model is the
project's own, written to the pins of the Liberty view. Every macro has only
a typical timing view. Timing and power figures that rest on the macros are
therefore estimates, and the run records mark them so.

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
``dsc_key``            in   32          session key (packet), ignored for a replay
``dsc_hdr``            in   512         header vector (packet), zero for a replay
``dsc_meta``           in   64          metadata (packet) or replay fields
``dsc_credit``         out  LANES       one pulse for each entry that leaves a lane queue
``res_valid``          out  1           message offered
``res_ready``          in   1           top accepts
``res_kind``           out  2           0 result, 1 hold, 2 answer, 3 purge
``res_hdr``            out  384         inner header (result, hold)
``res_verdict``        out  64          verdict (result, hold)
``res_lane``           out  1           lane
``res_bucket``         out  8           bucket of the session (hold, query, purge)
``res_way``            out  2           way of the session (hold, query, purge)
``res_ns``             out  16          Ns of the held packet (hold), else query Ns
``res_generation``     out  6           session generation (hold, answer)
``res_length``         out  16          packet length (hold)
``res_slot``           out  16          slot answered in bits 5:0 (answer); the
                                        session's E (hold)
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
generation (29:24), forced (30), purged (31), way (33:32) and the packet
length (63:48). Its bucket comes on ``dsc_bucket``.

A key write sends a purge message with the lane, bucket and way of the
written key. It leaves behind the messages of every descriptor that the lane
took before the write and ahead of those it takes after.

Lane queues and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a queue of four entries, and the top holds four credits for
it after reset. A credit takes six cycles to come back (crossbar register,
slice input register, queue write, pop at a slot boundary, slice credit
register, top credit register), so at 0.5 descriptors a cycle three entries
are in flight and the fourth covers the slot alignment of the pop. Replays
use the same queue and credits as packets.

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
The PPP header's first four bytes are picked from the vector once for both
lanes, behind the slice's port register and ahead of the lane queues, and
travel with the descriptor. Picked from the queue's head, they missed the
clock by about 19 ps, because the head multiplexer of the whole vector came
first.

A register access enters L0 in place of a descriptor, with priority over the
queue head but never in two slots in a row. It passes the same stages, so it
sees every update of the packets ahead of it. A write merges its 32 bits into
the word read in L1 (after forwarding) and writes it in L2. A key write
reads the hash word in one slot and writes it in the B cycle of the next,
with no descriptor in between. A read of counter word 0 copies all 128 bits
into the snapshot register.

After reset each lane writes zero to all 256 words of its nine macros, one
word a cycle, and only then reports its sweep done. The slice's
``dsc_credit`` stays low and table accesses wait until every lane is done,
and the top keeps ingress not ready until every slice is done. At the
slice's ``rbus_*`` port, its own registers (``STATUS`` and ``HOLD_WINDOW``)
answer during the sweep too, because the top learns from ``STATUS`` that the
sweep has ended.

Pool credits
~~~~~~~~~~~~

The slice counts free pool slots of its bank, 64 after reset, less one for
each hold sent and plus one for each ``pool_credit`` pulse. Each lane keeps
one credit taken from that count ahead of need, so the decision to hold is
local to the lane. Every lane that has used its credit gets a new one in the
next cycle while the count allows, so a lane that holds in every slot still
has a credit at its next decision. A lane drops with reason 3 (no room) only
when the count and its own credit are both zero, that is, when at most
``LANES - 1`` slots of the bank are not occupied or already promised to holds.

Reorder pool
------------

Bank s of the pool (two fakeram7_64x256 macros side by side, 64 slots of 512
bits) belongs to slice s. Every operation on it comes from slice s's result
stream, one a cycle, so the banks never conflict. A slot stores the inner
header (511:128), the verdict (127:64) and the packet length (15:0). For the
scanner it also stores the Ns (31:16) and the session key, that is lane,
bucket, way and generation (48:32). Its tag is kept in flops: valid, in
flight, purged, forced, lane, bucket, way, Ns and a four-bit age.

========================  ===============================================================
Message from the slice    Pool action
========================  ===============================================================
result                    passes to egress; a query marks its entry due
hold                      writes a free slot, sets its tag; with force, the session's
                          lowest held entry is forced
answer deliver            reads the slot and sends its result to egress in the answer's
                          place with replayed (and forced) set, frees the slot and
                          returns a pool credit; a query marks its entry due
answer drop               as deliver, with action drop and the answer's reason
answer keep               clears the slot's in-flight bit; nothing goes to egress
purge                     marks every valid entry of its lane, bucket and way purged;
                          nothing goes to egress
========================  ===============================================================

The bank compares every query with all 64 tags in the cycle that it
arrives, for a valid entry that is neither in flight nor purged with the
query's lane, bucket, way and Ns, and marks that entry due. The stream's
queries and purges have the comparators first, the chain next and the
scanner's probes last, so a query never waits. The chain launches the
lowest due slot, takes the session and Ns from the slot's word that the
launch reads, and compares Ns + 1 with all tags two cycles later. From then
on it compares the next Ns beside each launch and launches the lowest
matching slot in the cycle after, one launch every two cycles, until the
first miss. A forced launch of the scanner starts such a run as well. A
launch waits while the replay queue is full or a fence is up. A replay
queue holds four replays, and the crossbar sends them ahead of packets
when the lane has a credit.

A slot in flight matches no search, does not age and is never forced. An
answer names its slot, and the pool acts on it only while that slot is valid
and in flight. A purged slot that is not in flight is sent back at once as a
purged replay, which the lane drops with reason 6. It matches no query, and
no walk of the scanner counts it.

A scanner per bank looks at the flags of one slot a cycle. It picks a
trigger: a slot whose age has reached ``POOL_HOLD_LIMIT``, or, while the
bank's free slots are below ``POOL_LOW_SLOTS``, the first valid slot that is
not in flight. A hold with force is a trigger too, and takes precedence. Its
message carries the session's E in the slot field, and the scanner searches
the session's idle entries from E up to the forcing packet's own Ns F
through the chain's comparators. A probe compares the way and the Ns bits
above a given level, so it asks whether the way holds an idle entry in an
aligned block of 2^level values. The search tests the blocks that tile E to
F in ascending order, each the largest that is aligned and ends at or below
F, until one hits, and then halves that block down to a single value, whose
slot it forces. For example, with E = 13 and F = 40 it tests 13, 14 to 15,
16 to 31, 32 to 39 and 40. A miss in the left half of a block that hit sends
the search on into the right half without testing it. When the last block
misses, every entry up to F is already in flight, and the force ends.

Since F - E is below 2^15, the blocks on the way up and the halvings on the
way down number about 15 each, whatever the distance and however many
values are missing. The search model ``model/search_bound.py`` counted at
most 30 probes over every distance from eight values of E and over 100,000
random sets of entries. A probe takes two cycles when the comparators are
free, and a session at the lane rate brings about 30 packets in those 60
cycles. The scanner keeps one waiting force for each lane of the slice, and
a force that finds its lane's place taken is dropped. Its session forces
again with its next packet beyond the window, or by age. The waiting forces
of the two lanes are taken in turn, so a force waits for at most one search
of the other lane, and a search is taken even while a walk runs. The
forced launch still waits until the chain is idle.

Every other trigger walks over all 64 slots once to find the trigger
session's entry with the lowest Ns in serial order, where a is lower than b
when (b - a) mod 2^16 is below 2^15, and sends it as a forced replay. A
purged slot is a trigger of its own, and the pass reads that slot alone and
sends it.

The walk reads every valid slot that is not in flight from the bank's
memory and compares the key and Ns stored in its word. It reads only in a
cycle when no hold or answer waits at the head of the slice's stream and
neither a replay launch nor egress needs the port, so it never delays the
stream. For an aged or low-room trigger the first word read is the trigger
slot's own, which gives the session, and the pass ends if that slot has
meanwhile gone in flight. With the port free, a walk takes 64 cycles plus
one for each slot read.

Aging
~~~~~

Each ingress channel keeps a flag that is set when the channel is empty or
its oldest descriptor moves, and each egress channel one that is set when it
is ready. Bank s ages (every valid slot not in flight adds one, up to 15)
when all four ingress flags and egress flag s are set and at least
``POOL_TICK_CYCLES`` cycles have passed since its last tick. A tick clears
the flags that it used.

Sequencing rules
----------------

The lane owns the expected value E and decides every packet with the table
of d in the interface specification (section "Sequencing"). The pool only
stores results and finds them again, and it never decides order. The eight
rules below keep the exchange between lane and pool free of lost packets,
duplicate results and deadlock. Each is given with the case that makes it
necessary.

1. **Credits exactly once.** A lane holds a packet only with a pool credit of
   its slice, and drops it with reason 3 when it has none. The slice's count
   of free slots falls with every hold and rises with every ``pool_credit``
   pulse, and the pool sends that pulse only when an answer deliver or drop
   frees a slot that is valid and in flight. Each slot therefore returns its
   credit once, and a hold never reaches a full bank. A second credit for one
   slot would let a lane hold into a bank that has no room.

2. **Queries.** Every delivery that leaves the session's held count above
   zero, forced deliveries included, carries a query for the new E
   (``res_query`` with ``res_ns``). The bank compares it with every tag in
   the cycle that it arrives and marks the entry that it names due, and the
   mark stays until that entry is launched. A query is therefore never
   dropped or held up, however many sessions of a slice wait for the chain
   and while a fence stops every launch. Nothing in the pool can stall a
   slice's result stream. A stall there would back up into the lanes, which
   would then take no replays, and the pool would wait on itself.

   A lost query would not be free. Its due packet would wait for aging, and
   the session would hold its later packets meanwhile, up to the window. A
   few such sessions fill a bank, and from then on every packet that must
   wait is dropped with reason 3, each drop a new gap in its session.

3. **Chained search.** The chain launches a due slot, queues its replay,
   and searches again for Ns + 1 until the first miss. The bank compares
   one Ns with all 64 tags in a cycle and launches the lowest matching slot
   in the next, and a launch waits while the replay queue is full. Held
   packets of a run therefore go back to the lane one after another. One replay per round trip through the lane (about 14 to 16
   cycles) would drain a session only at about 100 M packets/s, and a
   sequenced session at the full lane rate would never catch up after a
   single swap.

4. **In-flight bits.** A slot in flight matches no search, does not age and
   is never forced, and the pool acts on an answer only while its slot is
   valid and in flight. A slot thus has at most one replay outstanding.
   Without the bit, a forced replay and a query for the same Ns could both
   replay one slot. The first answer would free it, another session could
   take it, and the second answer would release the new occupant early and
   return a second credit.

5. **Answers.** The lane checks a replay like a packet, against the context
   that it reads in L1 with forwarding, and answers deliver, drop or keep.
   For deliver and drop the pool reads the slot and sends the stored result
   to egress in the answer's place in the slice's stream, with replayed set
   (and forced, if it was). Egress order is therefore the lane's decision
   order. Keep is the answer to a replay that is not yet due. It only clears
   the in-flight bit, and the slot waits for a later query or for aging.

6. **Removal.** Each held entry carries the session's generation from the
   context in its word, and every replay takes it to the lane. The lane
   drops a replay with reason 6 when its generation differs from the
   context's, its key is no longer installed, or it is purged. A generation
   alone cannot keep a removed session's packets apart, because software may
   give a later session of the way the same one, and a packet may stay held
   for as long as aging is stopped. The bank's searches therefore compare
   the way and Ns alone, and the purge below keeps the sessions apart.

   Every key write (an install or a removal) is therefore fenced. The
   register master raises the fence of the slice's bank with the written
   lane, bucket and way. The bank launches no replay while the fence is up,
   and a chain run of that way ends. The register master waits until no
   replay of the bank is in flight, then sends the write. The lane's purge
   message, behind every result that the lane produced under the old key,
   reaches the bank while the fence is still up, and in the next cycle the
   chain's comparators mark every held entry of the way purged. Those leave
   as purged replays with reason 6 and change no session, while entries
   held after the purge belong to the new session. The purge also ends a
   pending force of the way and a search or walk of it. Packets held for a
   removed session thus never join the order of a later session of its
   way, whatever generation that session has. A replay launched before the
   fence has been answered under the old key before the write reaches the
   lane.

7. **Aging and forcing.** Slots age in ticks of progress, as given under
   "Aging". A channel sets its flag whenever its oldest descriptor moves, so
   a lane that is merely overloaded keeps every bank aging. Only a stopped
   ingress channel holds back every bank, and an egress channel that is not
   ready holds back its own. Back-pressure alone therefore never forces a
   packet out.

   When a slot reaches the hold limit or the bank runs low, the pool forces
   the trigger session's entry with the lowest Ns in serial order, not the
   oldest entry. The scanner launches the replay only if that slot is still
   valid and not in flight, and no hold has filled it again since its word
   was read. Forcing the oldest could deliver a later Ns first, move E past
   the entries still held, and have each of them dropped as behind when it
   came out. The lane delivers a forced packet that is not behind E and skips
   the gap, and the chain drains the run that follows, one launch every two
   cycles from the forced launch on.

   A packet beyond the window whose session has packets held is held too,
   with force, and the session's lowest entry is forced at once. Delivering
   such a packet directly, as for a session with nothing held, would move E
   past every held packet and have them all dropped with reason 2. Held
   instead, it leaves in turn after the packets ahead of it. The force names
   the session's E, and the scanner's search reaches the lowest idle entry
   from E up to the forcing packet within 30 probes, about 60 cycles, at any
   distance. A session at the lane rate brings a packet every two cycles,
   all beyond the window until that entry is delivered, so for a session
   alone a search bounded by the span's logarithm keeps the bank from
   filling, where a walk of the 64 slots would not. The scanner keeps one
   waiting force a lane, and a second of the same lane that finds it taken
   is dropped. Its session forces again with its next packet beyond the
   window, or by age. Two sessions of one slice that lose packets at the
   same time at the lane rate are not bounded this way: their searches run
   one after the other, a forced launch waits until the chain has finished
   the other session's run, and the bank can fill.

8. **Reset.** A core reset discards every descriptor, result and held packet
   without producing a result, empties the pool and restores the credits, and
   the sweep that follows zeroes every context. No held count can then
   outlive the entries it counts. A session whose context still counted held
   packets after they were lost would query forever.

Top-level units
---------------

The east half of the spine is ``lns_pool``. It takes the four slices'
result streams, holds bank s of the pool for slice s, and drives the four
egress channels. Its ports besides clock, reset and test mode:

=========================  ===  ==============  ===========================================
Port                       Dir  Width           Function
=========================  ===  ==============  ===========================================
``res_*[s]``               in   as the slice    slice s's result stream, with ``res_ready``
                                                out; this side of the slice boundary
``egr<s>_*``               out  as the engine   egress channel s
``replay_valid[s]``        out  1               replay for slice s
``replay_ready[s]``        in   1               the crossbar takes it
``replay_lane[s]``         out  1               lane
``replay_bucket[s]``       out  8               bucket
``replay_meta[s]``         out  64              replay fields as on ``dsc_meta``
``pool_credit[s]``         out  1               a slot of bank s was freed, registered
``ingress_progress[c]``    in   4               channel c is empty or moved its oldest
                                                descriptor in this cycle
``hold_limit``             in   4               ``POOL_HOLD_LIMIT``
``low_slots``              in   7               ``POOL_LOW_SLOTS``
``tick_cycles``            in   16              ``POOL_TICK_CYCLES``
``free_slots[s]``          out  7               free slots of bank s
=========================  ===  ==============  ===========================================

The west half holds four ``lns_ingress`` channels and ``lns_crossbar``. An
ingress channel registers the transfer in a port register and keeps its two
oldest descriptors in a window of two slots. The key is picked by the L bit
and hashed to the bucket and global lane on the way from the port register
into a slot, so a slot is written with header, metadata, key, bucket and
lane in one step. The window also acts as the second entry that the
registered ``ing<c>_ready`` needs, so a channel holds three descriptors and
still takes one every cycle while the crossbar keeps moving them. Separate
key and hash stages and a spare port register would add about 1,850 flops a
channel, which the engine's cell limit does not allow. The crossbar offers
each slice the replay at the head of its replay queue first, then one
descriptor from the channels in round-robin order. A channel offers its
oldest descriptor, or its second when the oldest waits for a lane without
credit and the two go to different lanes. Each channel moves at most one
descriptor a cycle and each slice takes at most one. The crossbar output to
each slice is a register.

Clocking
--------

The engine has two clocks, and each clock domain shifts its own scan chains
in test.

=============  ===============================  ===============  ==============================
Clock          Function mode                    Shift mode       Logic
=============  ===============================  ===============  ==============================
``clk_core``   711.111 ps (1.40625 GHz)         10 ns (100 MHz)  everything but the register
                                                                 side of the crossing
``clk_reg``    4 ns (250 MHz), asynchronous     10 ns (100 MHz)  register port and its half of
                                                                 the crossing
=============  ===============================  ===============  ==============================

The core clock is nine times the 156.25 MHz Ethernet reference, so the line
card derives it from the reference it already has. Timing is checked at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF. Every clock has a setup
uncertainty of 21 ps and a hold uncertainty of 10 ps.

Clock tree
~~~~~~~~~~

The clock enters at the north edge above the channel between the two north
slices, runs down that channel to the centre of the spine, and a balanced
tree in the spine drives the four slice clock pins and the top's own leaves.
The insertion delay from the port to every flop and macro is limited to
650 ps, and the budget is split between the levels.

==========================================  ======  ========
Part                                        Layer   Budget
==========================================  ======  ========
Trunk, port to each slice clock pin         M7      250 ps
Slice tree, pin to every flop and macro     M5      380 ps
Sum                                                 630 ps
Margin to the 650 ps limit                          20 ps
==========================================  ======  ========

Both parts use strong LVT buffers, and the extraction uses the wire RC of
the layer that each part is routed on. A stock tree would not do. The trunk
takes about 230 ps, and a stock tree in a block of 52,000 cells has reached
480 ps, which together are 60 ps over the limit. The top's leaves are
balanced to the slices' pin arrival plus their tree delay, and the skew at
every flop and macro of the engine must stay within 120 ps. The four slices are identical,
so their trees match and the skew between slices comes from the trunk.

Two register groups of the slice are clocked later on purpose, by delay
stages ahead of twins of their leaf buffers. Each lane's sequence distance
register takes the context read, which comes down the channel from the top
of its column, and is clocked 35 ps after the slice's mean. The result
register takes the lanes' merge and ``res_ready`` and is clocked 25 ps
after it. Both have room on their outputs. The top balances its registers
to the middle of the slice view's shortest and longest tree path, because
the longest now ends at these registers.

The parser's and traffic manager's trees are balanced to 650 ps. Our
registers see the clock at a mean of about 526 ps at the slow corner
(flow extraction of the top of 8d61b21), so a path from the parser is
launched about 125 ps later than the port budgets count, and a path to the
traffic manager is captured that much later. The constraints still count
the budgets from our own mean arrival, so the inputs have about 125 ps less
setup room than timed and the outputs need that much more hold at the
neighbour. Counting the difference is an open item (README).

=======================  ============  =============================================
Ports                    Budget        Left inside after the 21 ps uncertainty
                         outside
=======================  ============  =============================================
``ing*``                 285 ps        405 ps
``egr*``                 355 ps        335 ps
``reg_*``                1.8 ns        2.18 ns
=======================  ============  =============================================

Paths across the slice boundary are launched and captured by trees that part
at the spine, so OCV acts on most of each insertion delay. At 5% of roughly
500 ps on each side this costs about 50 ps, and with the 120 ps skew and the
uncertainty about 520 ps is left for clock to output, the wire and setup.
Both sides of every slice port are registered for this reason, so that only
wire lies between the two flops. Of each cycle the top takes 400 ps for its
flop and the wire, except for the synchronized reset (350 ps) and the
result port's ready and pool credit (300 ps), whose paths at the top have
room while inside the slice they fan out widely. The top also delivers every
slice input but the scan chains at least 50 ps after the slice's mean
arrival and checks this through the slice's timing views. Without that
share the slice needed hold buffers on its descriptor inputs for the two
slices beside the crossbar, which cost setup on all four.

Crossing
~~~~~~~~

Only the register port crosses between the clocks, with the levels and
synchronizers described under "Register bus". Address, write data and read
data are held stable in flops while the levels cross, so they are not
synchronized. Their paths are constrained with a maximum delay of one period
of the receiving clock instead of being cut, and the reason stands beside
each constraint.

Register bus
------------

The core register master takes one access at a time from the crossing. Top
registers answer in the next cycle. A slice access is sent as a
``rbus_valid`` pulse to that slice and completes with its ``rbus_done``. A
key write first raises the fence of the slice's pool bank with its lane,
bucket and way (sequencing rule 6), waits for the bank's quiet flag, and
only then sends the write. The fence falls when the lane's purge reaches the
bank, and a later key write to that slice waits for it.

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

A reset takes effect at clock edges only. Counting from the first edge of
its clock at which the raw reset is sampled low, the synchronized reset is
low after the third edge, and every flop that it clears, ready and
acknowledge included, is cleared at the fourth. Flops behind a clock gate
hold only data and have no reset, so every flop that the reset clears sees
every edge. A slice takes its ``rst_n`` from the top's synchronized reset.
When that path passes k register stages, a slice is cleared k edges after
the top and leaves reset k edges after it.

=============  ============================================================
Reset alone    What happens
=============  ============================================================
rst_core_n     Every valid bit of the core is cleared. Descriptors in the
               ingress channels, crossbar, lane queues and pipelines,
               results in the output queues, egress stages and skid
               buffers, the replay queues and every pool tag and due mark are
               discarded. The top's lane credits return to four, the
               slices' free-slot counts to 64, and the register master
               forgets an access in progress, with acknowledge and busy
               low. After the reset each lane sweeps its macros for 256
               cycles. Ingress stays not ready until every lane is done.
               The register master answers the top's registers during the
               sweep and holds every slice access, the slices' ``STATUS``
               and ``HOLD_WINDOW`` included, until it has ended. The
               register side is not reset. Its request level stays high
               for an access that was waiting, and the core serves it
               once the reset has ended.
rst_reg_n      The register port returns to idle with its request level
               and ``reg_ack`` low. The core finishes an access it has in
               progress (a write lands, read data is not used) and lowers
               acknowledge and busy once it sees the request low. The
               register side takes a new request only when both
               synchronized levels are low. Core traffic is not affected.
=============  ============================================================

Reset lengths
~~~~~~~~~~~~~

A raw reset that is low for n cycles is sampled low at n edges. The first
of them may be lost to a metastable first stage, so the synchronized reset
is low for at least n - 1 cycles.

**rst_core_n, 16 clk_core cycles.** A flop is cleared at one edge, so the
logic itself needs one cycle of synchronized reset. The longer need comes
from the slice boundary. A slice whose reset passes k register stages keeps
running for k edges after the top is cleared, and the credits and results
that it sends in those edges reach the top's input registers up to k edges
later. The top must still be in reset then, or it would count a credit
twice or take a result of the old traffic. That needs k + 1 cycles of
synchronized reset and k + 2 of raw reset. At 16 cycles the synchronized
reset lasts at least 15, so up to 14 stages fit, which leaves placement
free to pipeline the reset's fanout into the slices. The register side
needs nothing from this length, because it keeps its request raised until
the core acknowledges it, however long the core stays in reset.

**rst_reg_n, 4 clk_reg cycles.** The register side may have raised a
request at the last edge before its synchronized reset acts, and the first
edge of the reset clears it again. The core catches even this one-cycle
request, because 4 ns is more than five core cycles. It raises busy within
three core cycles (2.1 ns) and so before the next clk_reg edge, and the
register side's two-flop synchronizer shows busy two edges later. The
synchronizers of acknowledge and busy have no reset and keep sampling
during the reset. Three cycles of synchronized reset (one to clear the
request and two for the synchronizer) are therefore enough for the register
side to leave reset already seeing every access that the core still has in
progress. Adding the cycle that a metastable first stage may lose gives 4.

Floorplan
---------

Slice
~~~~~

The slice is drawn here in its R0 orientation, with its pin edge, the edge
that faces the spine, at the bottom. A port band runs along that edge, and
the ten macro columns stand above it, five for each lane, lane 0 in the west
half and lane 1 in the east. A way column stacks the way's counter macro
(84 um) on its context macro (42 um), 126 um in all, and the hash macro
stands alone in the fifth column of each lane.

Macro pins are on one vertical edge, on M4, so the columns face each other
in pairs across channels of about 18 um, and neighbouring pairs stand back
to back. From west to east the pairs are ways 0 and 1 and ways 2 and 3 of
lane 0, the two hash columns, and ways 0 and 1 and ways 2 and 3 of lane 1.
Each channel holds the address and read registers of its two columns, and
the 128-bit read and write buses run down it on M3 and M5 to the lane's
counter and context datapaths in the band.

The macros block M1 to M4, and M5, the only signal layer above them, is
vertical. Every horizontal wire of the slice therefore runs in the port
band, on M2 and M4, and the band is sized from its tracks and flops rather
than from what the columns leave. Each lane's descriptor fields (about 620
bits) and results (about 510 bits) run along the band between the lane and
the port pins, some 1,200 wires with the register bus. A band of 36 um has
750 M4 tracks and 1,000 M2 tracks, of which about half are free of cell
pins, so about 1,250 in all. The band also holds about 14,600 flops: the
input and output port registers (1,220), the result skid buffer (510), the
lane queues of four entries in and out (9,060) and the header delay lines
(3,800). As SDFHx1 cells (0.36 um2) they take 5,300 um2, and decode,
shifters and datapaths add roughly 1,200 um2, so the band is about 65% full
at 36 um. Its depth is the first figure to check against the synthesis.

The first route showed that the band needs more tracks than this count
gives. At 40.5 um, with the cells about 67% of its area, global routing
overflowed by 12,000 tracks beside the lanes' datapaths, where the wires of
the way channels turn towards the datapath, and the router left 123
violations there. The band is therefore 50 um deep. At the same utilization
the slice is narrower, so the channels shrink to about 19.4 um. A deeper band
of 55 um overflowed less again but put the lane logic farther from both the
SRAMs and the pins, and lost 40 ps at placement. The record of these runs
is in runs/.

Each counter macro stands 4.32 um (90 M4 tracks) below its context macro
instead of abutting it. Abutting, the router could not leave the counter's
top pin on M4 beside the context macro's edge. A gap of 0.96 um served for
that, but the read data of the context ways that cross a column to their
way multiplexer took it as a short way and overflowed it in the trial
global route (217 tracks, and 8 in the way channels where the gaps open
into them). At 4.32 um the gap carries them: the trial route leaves 0
tracks over in the channels, 2 in the gaps and 1 over a macro's corner. The
die stays as it was, so the band gives up the 3.36 um that the gap takes and
is 47.8 um deep, and the cell-free corners at the channels' mouths grow from
8 x 5 um to 12 x 8 um. The record of these runs is in runs/.

The 1,232 slice pins are on the pin edge only, on M5 at two tracks
(0.096 um), which takes 118 um of the 277 um edge. An 18 um channel with
2 um halos leaves rows of 14 um, the shortest that the tap insertion fills.
Every row carries taps, a script adds them to any shorter row, and the
floorplan check in CI counts them.

Top
~~~

The top is a 1.2:1 rectangle of about 566 x 472 um in the plan, and
604 x 503 um with the slices of the 50 um band, which the third floorplan keeps. Its height is two slices and
the spine, and its width follows from the aspect ratio. What the width
leaves beside the slices goes to the west and east ends of the spine (29 um
each), where the ingress and egress stages gain room. The four slices sit
2 x 2 around a horizontal spine, the north ones placed R0 and the south ones
MX, so every slice's pin edge faces the spine and the west-to-east order of
its columns is the same in all four. The channel between the west and east
slices is 12 um wide at most and holds no cells. The register port and both
clock pins sit on the north edge above the north channel, and the wires
that run down the channels are buffered in the spine.

Data flows from west to east. Ingress enters at the west end of the spine
with 2,312 pins on M4 and M6. At two tracks apart M4 gives 10.4 pin slots a
micrometre and M6 gives 7.8, about 18 per um together, so the pins need
127 um. A spine of about 140 um leaves 10% spare, where 120 um would have
given only 2,187 slots. The west half holds the ingress channels, their hash
units and the crossbar. Its wiring sets the spine's height more than its
cells do, because about 2,300 crossbar bits and 1,000 result bits run
lengthwise there, against about 2,900 M4 and 2,200 M6 tracks. The pool's
eight macros stand in one row on the spine's centre line, from about a
quarter of the die's width to the egress stages, so that the corridors
above and below the row stay open for the east-bound wires. Egress leaves
at the east end with 1,800 pins.

A result crosses the spine between its pool bank and the east edge, up to
385 um for bank 2. Each egress channel therefore has two skid buffers: one
stands by the bank and one drives the port, so that neither valid nor
ready has to cross the spine twice in a cycle. The first route, with one
buffer, missed setup by 251 ps on that round trip.

Routing layers
~~~~~~~~~~~~~~

==============  ===============  ==================================================
Level           Signal layers    Power
==============  ===============  ==================================================
``lns_slice``   M1 to M5         grid up to M6, with the supply pins on M6
``lns_engine``  M1 to M7         M7 straps onto the slices' M6 pins, under an M8
                                 and M9 mesh
==============  ===============  ==================================================

Main sizes and margins
----------------------

The sizes below are plan figures. They rest on estimated instance counts
(65,000 a slice and 35,000 for the top's own logic), and are set again from
the first synthesis.
Utilization is counted as the sign-off tool counts it, as the area of
standard cells (taps included) and macros over the core area, at the first
placement of the scan netlist. The partition target is 62%.

========================  ===================================  =================
Figure                    Derivation                           Plan
========================  ===================================  =================
Slice macro area          10 x 16.72 x 84 + 8 x 16.72 x 42     19,660 um2
Slice cell area           65,000 instances, estimate           9,000 um2
Slice core area           (19,660 + 9,000) / 0.62              about 46,000 um2
Slice core                277 x 166 um                         45,980 um2
Columns and channels      10 x 16.72 + 5 x 18 um               257 um of 277
Slice height              126 column + 36 band + 4             166 um
Spine height              2,312 pins / 18.2 a um, + 10%        140 um
Top width                 2 x 277 + 12                         566 um
Top height                2 x 166 + 140                        472 um
Top aspect ratio          566 / 472                            1.2
Clock insertion           250 + 380 ps                         20 ps under 650
IR drop                   1% slice + 2% top                    3%
========================  ===================================  =================

The 20 um of the slice's width that the columns leave go to the two end
rows and the halos at the outer columns. The 4 um over the band and columns
in the slice's height carry the halo at the far edge.

Figures from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's estimates against the first synthesis (commit 97f5298) and the
trial placement (commit 80ac091). Cell area counts every flop as its scan
twin. The slice came out smaller than planned, and the top larger, mostly
in the pool's tags and the crossbar's descriptor windows. The top stays
below the 105,000 cells that the sign-off command allows it.

=====================================  ===============  ==================
Figure                                 Plan             First synthesis
=====================================  ===============  ==================
Slice instances                        65,000           43,258
Slice cell area                        9,000 um2        8,783 um2
Slice flops                            about 16,000     16,344
Slice core at 62%                      277 x 166 um     280.37 x 167.40 um
Port band depth                        36 um            41.4 um
Top instances (own logic)              35,000           87,259
Top die                                566 x 472 um     578.45 x 483.84 um
Spine height                           140 um           142.56 um
SLVT share of instances                at most 25%      0%
=====================================  ===============  ==================

The second floorplan, after the first route, keeps the utilization and
deepens the band. Figures from its run at the commit that records it in
runs/ (see the README's table):

=====================================  ==================
Figure                                 Second floorplan
=====================================  ==================
Port band depth                        50 um
Way channels                           19.35 um
Slice core                             263.95 x 178.20 um
Slice die                              264.82 x 179.28 um
Slice utilization, first placement     61.97%
Top die                                603.94 x 503.28 um
Spine height                           140.40 um
Spine ends beside the slices           28.94 um each
=====================================  ==================

The third floorplan of the slice widens the gap under the context macros
(above) within the same die:

=====================================  ==================
Figure                                 Third floorplan
=====================================  ==================
Port band depth                        47.8 um
Gap between counter and context        4.32 um
Mouth corners free of cells            12 x 8 um
Slice die                              264.82 x 179.28 um
Slice utilization, routed              64.18%
=====================================  ==================

Placed around it, the top spilled cells up to 180 um along its east end,
beside the north-east slice, and the clock tree, which balances every
branch to the deepest, came out about 30 ps later. The ends beside the
slices therefore take cells only within 60 um of the spine; beyond that
their rows are removed and a blockage closes them, as in the channels
between the slices.

Power grid and IR drop
----------------------

The static IR drop may reach 3% per rail, and because the drops of the two
levels add, the limit is split between them.

==============  =======  =====================================================
Level           Share    Grid
==============  =======  =====================================================
``lns_slice``   1%       M1 rails, straps up to M6, supply pins on M6
``lns_engine``  2%       M7 straps onto the slice pins, M8 and M9 mesh, fed
                         from the chip grid
Total           3%
==============  =======  =====================================================

The macros are taken at 4 mW for each 256x128 or 64x256 macro and 2.5 mW
for each 256x64. A slice's ten 256x128 and eight 256x64 macros draw 60 mW,
1.3 W/mm2 over its 46,000 um2, and with the cells the slices run at about
2.7 W/mm2. The pool's eight macros add 32 mW in the spine.

At that density the top meets its 2% only with feeds close together. We
take the engine to be fed from the chip's grid at a pitch of 40 um for each
rail, about 14 x 12 feeds over the top, each feed a set of source points
along 16 um of M9 strap, and size the straps for that. At a 50 um pitch
with the same points the top reads about 2.2%, and the drop scales with the
square of the pitch, so 40 um gives about 1.4% and leaves 0.6% of the
share. A single point for each feed would read about twice as much, which
is why each feed is spread along the strap.

The top's M8 and M9 straps are 1.6 um wide and stand 10.8 um apart for each
rail, like the M7 straps below them. M8 and M9 carry no signals, so the
straps cost no tracks. With M8 and M9 straps 40 um apart, an M8 strap
carried up to 19 mA between two M9 straps to the slices below it, which
alone is about 1.5% of drop. The feed points that sign-off uses are written
from the top's floorplan by ``flow/lns_engine/power_feeds.py`` (``make
feeds``) into ``signoff/lns_engine.feeds.toml``: one feed every 40 um in
both directions for each rail, VSS feeds halfway between VDD feeds, and each
feed nine points 2 um apart along the M9 strap of its net nearest to it.

The drop analysis draws each instance's current at the middle of each of
its supply pin shapes. Given as whole straps, a slice's 252 mA entered at
the middle of each of its 33 M6 VDD straps, in one column of points, and the
first whole run of the top read 12.9% there. The slice's LEF therefore gives
each M6 supply strap as pieces one M7 pitch of the top long (10.8 um),
overlapping by 1 um, so that each piece holds a whole via from above and the
current is drawn along the straps as the slice's cells draw it. The metal
is the same.

Modes and test
--------------

The design has two modes, ``func`` and ``shift``. In ``shift`` both clocks
run at 10 ns and each domain shifts its own chains.

Every flop is a scan flop (SDFH). Chains run within one clock domain, so no
shift path crosses between the clocks, and no chain ends on the first stage
of a synchronizer. That stage may go metastable in function mode and must
drive only the second stage, so it never reaches a scan output. Clock
gates (ICGx1) sit behind the gate wrapper, whose test input is tied
to ``test_mode``, so every gate is transparent in test.

The scan ports are declared in the RTL at both levels.

===============  ===  ============  =============  ===================================
Port             Dir  Slice width   Engine width   Function
===============  ===  ============  =============  ===================================
``scan_en``      in   1             1              shift enable, buffered as a tree
``test_mode``    in   1             1              opens every clock gate
``scan_in``      in   4             20             chain inputs
``scan_out``     out  4             20             chain outputs
===============  ===  ============  =============  ===================================

A slice has four chains, all in ``clk_core``. The engine has 20: the 16
chains of the four slices, three chains of the top's core logic and one
chain in ``clk_reg`` for the register side.

ECO room
--------

The planned ECO makes the byte counter saturate at all ones instead of
wrapping, forwarded value included, and sets a sticky bit per lane in a
spare bit of the slice's status register. It adds about 110 gates and two
flops to a slice, about 55 gates and one flop beside each lane's counter
datapath, or some 5 um2. Macro placement, outline, pins, clock tree and top
level are frozen for it, and at most 2% of the placed cells may move.

The base layout therefore keeps placement room beside each counter
datapath. A region of about 20 x 10 um next to it is held at half density
by a partial placement blockage, which leaves about 100 um2 free, twenty
times the ECO's cells, so the new cells land within a few micrometres of
the adder without moving their neighbours. The two new flops join the
existing clock leaves and scan chains of that region.

Models
------

Two Murphi models check the exchange between lane and pool. They are run by
``make model`` with rumur, outside CI, and each must finish in five minutes.

The message model (``model/lns_messages.m``) follows one sequenced session
through ingress, the lane's queue and sequence check, the result stream, a
pool bank of two slots with their due marks, the search chain, the replay
queue and the scanner with its searches and walks. Ns runs over six values
and is kept relative to E, which is exact because every rule compares Ns
only by difference. Three packets
may be in flight, so loss, duplicates and any arrival order are all
reached. Software may remove and reinstall the session once, with a new
generation or with the one in the context. Every key write is fenced and
sends a purge, and the model checks that a replay of a packet held before a
key write is always dropped as stale, so that it never changes E or the held
count of the session installed after it. To stay within five minutes the
fence is raised only while a replay is in flight and the lane's queue is
empty, and no packet arrives while it waits. That leaves out packets held
under the fence, which act like packets held just before it, since the fence
stops only launches. Ages are left
free, so a slot may reach the hold limit at any time, which also covers the
low-slots trigger. The model checks that every slot in flight is named by
exactly one replay or answer, that a packet is in exactly one place and
gets one result, that deliveries leave in Ns order, that slice credits,
lane credit, holds in the stream and occupied slots add up to the bank,
that the held count in the context equals the session's packets in the
pool, and that an idle entry of the installed session at E is marked due
or its query is still in the result stream. A force's search, taken as one
step, must never pass a lower idle entry. Stopping traffic from any state must drain the pool.

The pipeline model (``model/lns_pipeline.m``) runs L0 to L3 cycle by cycle
at one bucket of two ways, with packets, replays and every register access
(key, context and counter reads and writes). Each operation is also applied
to ghost tables in the order in which it enters L0, and the lane's tables
and snapshot must equal them whenever the lane is empty. Egress ready is
free, so every stall pattern is reached, and a slot with nothing offered
must reduce the lane's backlog, so the lane cannot deadlock. It covers
forwarding of context and counters to packets and to register accesses, a
stall with a result register loaded, and a packet right after a key write.

========================  ============================  ==========  =======
Model                     States                        Time        Result
========================  ============================  ==========  =======
lns_messages              706,476                       28 s        no error
lns_pipeline              9,637,136                     133 s       no error
========================  ============================  ==========  =======

The figures are from ``make model`` at commit 6db0f37, with two threads.

Writing the models settled these rules, which the RTL follows:

* A packet beyond the hold window resynchronizes the session only while
  its held count is zero. Otherwise it is held with force, and the session's
  lowest held entry is released at once, so a single loss never turns the
  packets already held into late drops.
* A force request that finds another one pending is dropped, and aging
  releases the entry later.
* A purge ends a pending force of its way. Searches compare the way and Ns
  alone, and such a force would otherwise probe the next session's entries
  and force one of them past a lower one.
* A replay carries the generation that its hold saw, and the lane answers
  with a drop for a stale one whatever its Ns.

The models leave out the following, which the testbenches cover:

* More than one session, and the hash lookup. Sessions share only the bank's
  slots and credits, and the bank's credit sum is checked.
* The cycle timing of the pool, the ages themselves and the tick rule. The
  message model lets an entry age out at any time, so aging by progress is
  checked in the bench (``pool`` run), not in the model.
* Forced replays and Ns values beyond two in the pipeline model. Those
  classes of the sequence check are in the message model.
* Resets, and the register port's clock crossing.
