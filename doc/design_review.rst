LNS session engine: design review
=================================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. Findings R1 to R14 come from that
review, and S1 to S5 from a second review of the plan. B1 to B8 were found
in the built design by directed runs after its first sign-off. The specification
and the interface specification hold the plan as fixed, and no requirement
was eased.

Tests are named by their run: ``lns_engine_tb`` and ``lns_slice_tb`` with the
run's name, the four-state run ``lns_xcheck_tb``, and the message and
pipeline models. Each directed case prints a line ``CASE`` with its name when
its checks have run. The last column says whether the test exists and
passes, from ``make -f tb/tb.mk bench`` at the commit that added these
tests.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Exists
   * - R1
     - A forced replay of a slot is in flight when a query for the same Ns
       replays the slot again. The first answer frees it, another session
       takes it, and the second answer releases the new occupant early and
       returns a second credit.
     - serious
     - In-flight bit per slot. A slot in flight matches no search, does not
       age and is never forced, and an answer acts only on a valid slot in
       flight.
     - message model, ``lns_engine_tb`` sequence and pool
     - yes, passes (CASE R1 in pool)
   * - R2
     - E is 5, packet 5 is lost, and 9, 8, 7 and 6 arrive and are held.
       Forcing the oldest delivers 9 and moves E to 10, so 8, 7 and 6 are
       dropped as behind. No query follows a forced delivery, so the rest
       waits for aging.
     - serious
     - Forcing takes the session's lowest Ns in serial order, and every
       delivery that leaves packets held carries a query, forced ones
       included.
     - message model, ``lns_engine_tb`` sequence, ``lns_slice_tb``
       sequence
     - yes, passes (CASE R2 in sequence)
   * - R3
     - Aging counted cycles under back-pressure. An egress stall longer than
       the hold limit forces held packet 6 out, and packet 5, waiting at
       ingress behind the stall, is then dropped although it was never lost.
     - serious
     - Aging advances only with progress at every ingress channel and at the
       bank's egress channel (in its final form after S2).
     - ``lns_engine_tb`` backpressure
     - yes, passes (CASE R3 in pool)
   * - R4
     - Nothing initialized the macros. A lookup just after power-on reads
       unwritten words and leaves the outputs unknown, and after a core
       reset alone the contexts count held packets that the pool has lost,
       so those sessions query forever.
     - serious
     - After a core reset each lane writes zero to all 256 words of its
       macros, and ingress is not ready until every lane is done. A core
       reset discards held packets without results.
     - ``lns_xcheck_tb``, ``lns_engine_tb`` reset_core
     - yes, passes (CASE R4 in reset_core, and ``lns_xcheck_tb``)
   * - R5
     - A port completed a transfer in the cycle its reset asserted, because
       ready is a flop output, and the parser counted a descriptor that the
       reset then discarded. ``reg_ack`` behaved the same.
     - serious
     - The plan's fix (the raw reset clears ready) was replaced by that of
       S3. The interface specification bounds when ready and acknowledge
       fall, and the transfers before that are discarded with every
       descriptor in flight.
     - ``lns_engine_tb`` reset_phase
     - yes, passes (CASE R5 in reset_phase)
   * - R6
     - Head-of-line blocking at the crossbar. Random sessions saturate it
       near 1.45 descriptors a cycle at LANES = 1 (2.05 G/s against the
       2.38 G/s line rate) and near 2.0 at LANES = 2, a margin that replays
       use up.
     - serious at 1, moderate at 2
     - Two-descriptor window per ingress channel and a lane queue of four
       entries filled by credit. At LANES = 1 a rate below 2.38 G/s is a
       listed limit.
     - ``lns_engine_tb`` random (rate reported) and workload
     - yes, passes (random_gpps 3.20)
   * - R7
     - No buffering for egress back-pressure. About 13 results are
       committed when ``egr_ready`` falls, and only the two boundary
       registers can hold them.
     - moderate
     - The lane stalls as a whole for whole slots, read data is caught in
       read registers, each lane has an output queue of four messages, and
       every registered valid/ready boundary has a skid buffer.
     - pipeline model, ``lns_engine_tb`` backpressure, ``lns_slice_tb``
       stalls
     - yes, passes
   * - R8
     - One held packet drained per round trip of 14 to 16 cycles, so a
       sequenced session above about 100 M packets/s never caught up after
       one swap. A query lost when four slices queried at once stalled its
       session for a whole hold limit.
     - moderate
     - Chained search for Ns + 1 until a miss, a due mark for every query,
       and the keep answer for a replay not yet due.
     - message model, ``lns_engine_tb`` sequence (drain time)
     - yes, passes (CASE R8 in sequence)
   * - R9
     - The slice outline could not hold its columns. Ten 16.72 um columns
       and five 15 um channels need 242 um in a 240 um core, and the 14 um
       band that 126 um columns leave in a 140 um core cannot carry the
       slice's horizontal wiring.
     - serious
     - Outline set from the columns, 18 um channels and a 36 um port band
       sized from flops and tracks, with utilization counted as the sign-off
       tool counts it. Slice about 277 x 166 um, top about 566 x 472 um.
     - trial floorplan with global route, CI floorplan check
     - yes, trial floorplan; the first route showed 40.5 um too shallow,
       and the band is now 50 um deep (runs/port_band.rst)
   * - R10
     - Channel rows too short for taps. A 15 um channel with 2 um halos
       leaves 11 um rows, which get no taps, so its cells break the tap
       rule. The top's 12 um channel is worse.
     - serious
     - Channels of about 18 um (14 um rows), taps added by script to any
       shorter row, and no cells in the top's channel.
     - ``signoff run --early`` at both levels, CI floorplan check
     - yes, early sign-off passes at both levels
   * - R11
     - 2,312 ingress pins on a 120 um spine end need 2,312 slots, and M4
       and M6 at two tracks apart give 2,187.
     - moderate
     - Spine of about 140 um (about 2,550 slots), with ingress pins on M4
       and M6 at a stated pitch.
     - trial floorplan with global route at the west edge, CI floorplan
       check (pin sides)
     - yes, trial global route and CI check
   * - R12
     - The top's 2% share of IR drop fails at about 2.7 W/mm2 with feeds
       50 um apart (4.5% with one point per feed, 2.2% with points along
       16 um).
     - moderate
     - Feeds at a 40 um pitch per rail, each along 16 um of M9 strap (about
       1.4%). The split stays 1% in a slice and 2% at the top.
     - sign-off ``ir`` at both levels, ``make ir-sum``
     - yes, passes: slice 0.99% (VDD) and 0.57% (VSS) with M5 straps at
       5.4 um; the top 1.06% and 1.20% with the feeds above, M8 and M9
       straps 10.8 um apart and the slice's supply pins in pieces (whole
       runs on the builds of dccab58 and 5e585fb); ``make ir-sum`` adds them to 2.05%
       and 1.77% (runs/top_closure.rst). The slice on its new floorplan
       (7903af9) reads 0.71% and 0.50% in its whole run, and the top
       around it (f4c36c1) 0.98% and 0.94% in its whole run; ``make
       ir-sum`` adds them to 1.69% and 1.44%
   * - R13
     - Clock insertion with stock trees. The trunk takes about 230 ps and a
       stock slice tree up to 480 ps, 710 ps against the 650 ps limit.
     - moderate
     - Trunk 250 ps on M7 and slice tree 380 ps on M5, with strong LVT
       buffers and the wire RC of each layer, leaving 20 ps.
     - own flat clock script for insertion and skew at every flop and macro
     - yes, passes: 600.5 ps at the latest flop and 87.2 ps of skew at the
       slow corner, 380.9 ps and 74.5 ps at the fast one, over 100,235
       sinks of the routed levels (``make clock-insertion`` on the builds
       of dccab58 and 5e585fb; the sign-off's clocks check passes on
       both). On the build of f4c36c1, with the new slice, 603.8 ps and
       65.8 ps slow, 384.7 ps and 70.6 ps fast, and the sign-off's clocks
       check passes in the whole run. It read 659.0 ps at 93ed8cc and a skew of
       121.4 ps at 23f1244 (runs/top_closure.rst)
   * - R14
     - The plan said the kit had no model of fakeram7_64x256. It has LEF
       and Liberty, and only its Verilog is an empty stub.
     - minor
     - Wording fixed. The project writes the simulation model only, and
       figures that rest on the pool are marked as estimates.
     - sign-off ``macros``
     - passes at both levels (the top's whole runs at 93ed8cc and
       f4c36c1)
   * - S1
     - A packet beyond the hold window whose session had packets held was
       delivered at once. E moved past every held packet, and each was
       dropped with reason 2 when it came out.
     - serious
     - Such a packet is held with force, and the session's lowest held
       packet is forced at once, so the held packets leave ahead of it.
     - message model, ``lns_engine_tb`` sequence, ``lns_slice_tb``
       sequence
     - yes, passes (CASE 1 in sequence)
   * - S2
     - One overloaded lane kept its ingress channel waiting in every cycle.
       Aging only in cycles with no channel waiting then stopped aging for
       the whole pool, and held packets of every session stayed until the
       pool filled.
     - serious
     - Aging by progress, with a flag per ingress channel set when it is
       empty or moves its oldest descriptor, a flag per egress channel set
       when it is ready, and at most one tick per ``POOL_TICK_CYCLES``
       (specification, section "Aging").
     - ``lns_engine_tb`` pool and backpressure
     - yes, passes (CASE 2 and CASE S2 in pool)
   * - S3
     - The raw reset cleared ready and acknowledge asynchronously, so these
       outputs could change anywhere in the cycle at the parser and the
       register requester, which keep running, and break their setup and
       hold.
     - serious
     - Ready and acknowledge are flops cleared by the synchronized reset.
       Transfers in the few cycles before they fall are discarded like every
       descriptor in flight.
     - ``lns_engine_tb`` reset_phase, reset_core and reset_min,
       ``lns_xcheck_tb``
     - yes, passes (CASE 3 in every run)
   * - S4
     - After a register-domain reset, an old access that a lane stall held
       in the core completed and its acknowledge answered the first new
       request, with the old read data.
     - serious
     - Busy level from the core, high from its sampling of a request until
       it lowers the acknowledge. The register side raises a new request
       only while acknowledge and busy are both low.
     - ``lns_engine_tb`` reset_reg, reset_min and registers
     - yes, passes (CASE 4 in reset_reg)
   * - S5
     - With the offset field, the inner header can start beyond byte 16,
       and then its 48 bytes do not fit in the 64-byte vector. An offset
       size taken with fewer bits can also wrap to a small value.
     - moderate
     - Control-plane verdict with reason 9 when the inner offset exceeds 16,
       computed with the full 16-bit offset size.
     - ``lns_engine_tb`` malformed, ``lns_slice_tb`` workload
     - yes, passes (CASE 5 in malformed)
   * - B1
     - Sixteen sequenced sessions that swap neighbouring packets at the line
       rate. Every delivery of a run of replays queried an Ns that the chain
       had already launched, and each miss took the chain three cycles, so
       the four-entry query queue overflowed. Dropped queries left due
       packets to aging, the banks filled, and 4,403 of 6,000 and 7,502 of
       8,800 packets left with reason 3.
     - serious
     - Each query is compared with every tag in the cycle it arrives and
       marks its entry due, so no query is dropped (specification,
       sequencing rule 2, and B6).
     - ``lns_engine_tb`` reorder (in pool_faults)
     - yes, passes (fails on the RTL of f4c36c1)
   * - B2
     - A packet of a removed session stays held while aging is stopped, and
       64 installs in its way bring the generation round. The packet is then
       forced and delivered under the last session, whose E moves on.
     - serious
     - Key writes are fenced. The bank launches no replay until the lane's
       purge has come, the write goes once no replay is in flight, and the
       purge marks the way's held entries, which leave with reason 6
       (specification, sequencing rule 6).
     - ``lns_engine_tb`` reinstall (in pool_faults), ``lns_slice_tb``
       sequence, message model
     - yes, passes (reinstall fails on the RTL of f4c36c1)
   * - B3
     - Port budgets counted from the engine's own mean clock arrival, about
       126 ps before the neighbours' 650 ps trees. Inputs then had that much
       less setup room than timed, and outputs needed that much more hold.
     - moderate
     - Open. With the difference on the input -max and output -min delays
       the routed top read -398.2 ps from ``egr*_ready`` and hold -176.7 ps
       at the egress outputs, because the input -min delay stays at zero.
       Clocking the egress port registers 75 ps later was tried next. The
       layout steps before extraction time the tree on global-route
       parasitics, on which those registers read early, and repair put up
       to 14 hold buffers on each output. The constraints still count from
       the engine's own mean.
     - sign-off ``slack`` and the CI gate at the top
     - no, listed in signoff/pending (runs/pool_fence.rst,
       runs/port_budgets.rst)
   * - B4
     - The four-state run was not part of ``make signoff`` and began its
       checks 300 cycles after the resets, after the sweep.
     - moderate
     - ``make signoff`` runs it, and it checks ``ing*_ready``,
       ``egr*_valid`` and ``reg_ack`` from the fifth clock edge after each
       reset through the reset and the sweep.
     - ``lns_xcheck_tb``
     - yes, passes (fails at edge 5 on a copy with ``ing0_ready`` left out
       of the reset)
   * - B5
     - Two to four descriptors to an idle lane in consecutive cycles wait in
       the lane's queue, and the third and fourth answer 11 and 12 cycles
       after the slice's port took them, against 10.
     - moderate
     - None in the design. The top's four credits a lane cover the credit's
       round trip, and fewer would leave the lane waiting between
       descriptors (by reasoning, not measured). The figure is listed as a
       miss.
     - ``lns_slice_tb`` burst
     - measured, 12 cycles (a listed miss)
   * - B6
     - More than four sessions of a slice waiting for the chain at once, or
       queries arriving while a key write's fence stopped the chain. The
       four-entry query queue dropped a fifth session's query, its due
       packet waited for aging, and the banks filled as in B1. At the line
       rate with half of every session's pairs swapped, 4,866 and 5,029 of
       8,000 packets left with reason 3, and 7,308 of 15,001 beside 72 key
       writes.
     - serious
     - No query queue. Each query is compared with all 64 tags in the cycle
       it arrives, ahead of the chain and the scanner, and marks its entry
       due. The chain launches due entries while no fence is up and reads
       the run's session from the first slot's word (specification, "Reorder
       pool" and sequencing rule 2).
     - ``lns_engine_tb`` pool_faults, pool_load cases A and B
     - yes, passes (fails on the RTL of 0ae0248)
   * - B7
     - One lost packet in a sequenced session at the lane rate. The force
       from the first packet beyond the window waited for a walk of the
       scanner, 64 cycles and more, while the session's later packets were
       held, and the bank filled. 180 packets left with reason 3 at the lane
       rate, 15 at one packet in four cycles.
     - serious
     - The force carries the session's E, the scanner searches from E
       through the chain's comparators (B8), and the forced launch starts a
       run of the chain, so the rest follow one every two cycles
       (specification, "Reorder pool" and sequencing rule 7).
     - ``lns_engine_tb`` pool_faults, pool_load case C
     - yes, passes (fails on the RTL of 0ae0248)
   * - B8
     - A lost packet, then a burst of losses, in one session at half the
       lane rate or more. A force whose packet lay 64 or more beyond E
       walked the 64 slots, and one with a distance probed one value a
       cycle, so crossing the burst took 100 to 260 cycles while the
       session's later packets filled the bank. 37 to 320 packets left with
       reason 3.
     - serious
     - The scanner searches E to the forcing packet by aligned blocks of Ns
       values, which a probe's masked compare tests in one step, then halves
       the first block that hits. About 30 probes at any distance
       (specification, "Reorder pool").
     - ``lns_engine_tb`` pool_faults, pool_load case D; ``search_bound.py``
     - yes, passes (fails on the RTL of 9dd096a)
