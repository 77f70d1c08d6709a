Testbenches and mutants, first passing landing
==============================================

At the last landing the engine bench passed 6 of its 11 runs and the slice
bench none of its 4. Four causes had been traced, and each was settled as
follows.

=====  ================================================  ==========================================
Cause  Failure                                           Fix
=====  ================================================  ==========================================
A      drops with reason 3 while the bank had free        RTL: the slice refills every lane that used
       slots                                             its pool credit in the next cycle
B      ready and acknowledge still high at the fourth    bench: checks the bound of the interface
       edge after the reset asserted                     specification (five edges)
C      a table access of a stalled lane reported as      bench: a flag left over from an earlier
       completed                                         access; the lane had held the access
D      a slice register answered during the sweep        specification: the slice's own registers
                                                         answer during the sweep, table accesses wait
=====  ================================================  ==========================================

Cause A was two lanes holding in the same slot. The slice granted one
credit a cycle, so the second lane reached its next decision one cycle
before its refill::

  CHECK FAILED at 378607: lane 1 dropped for no room with 5 slots held

Cause C was found by tracing the lane while the access waited: go stayed
low with L3 holding a message and the output queue full for the whole
window, and no ``access_done`` was raised.

The first mutant runs of the sign-off command then failed before any
mutant was drawn, because the registers run failed on the unmutated design
as the mutant tools read it. The lane's merge of a register write into
counter words 1 to 3 used a variable part-select, which came out with a
negative signed base that Verilator reads as 0. The merge was rewritten
with constant indices (same function).

Results
-------

``signoff run --only lock,design,bench,mutants`` at commit 5407c9e with
the lane fix, one level after the other.

=========  =====  =========  =======================  ========================  ========
Level      Bench  Bench (s)  Mutants, all             Mutants, control          Mutants (s)
=========  =====  =========  =======================  ========================  ========
lns_slice  pass   33         29 of 30 (bar 26)        20 of 20 (bar 14)         144
lns_engine pass   511        28 of 30 (bar 26)        16 of 20 (bar 14)         1,265
=========  =====  =========  =======================  ========================  ========

Bench figures: engine_gpps 5.625, lane_packets_per_cycle 0.500,
random_gpps 3.327, lane_latency_cycles 10 (slice, at its limit of 10).

Survivors
---------

The tests that the first draws left alive were extended (every bank filled
with a hold limit of 1, stopped-channel rounds, a result held at the slice
port, headers across the fit limit during stalls). These survivors remain:

* Slice 22, the decode's no-fit flag of lane 1 inverted in the slice draw
  (a toggle in an earlier draw). No test has caught it yet. It stays open.
* Engine 14, a query queue of bank 1 that always shows an entry. It adds
  replays that the lane answers with keep, which costs lane slots and
  changes no result.
* Engine 26, the in-flight bit of slot 49 of bank 1 cleared when a passing
  result's slot field reads 49. Not reached yet.
* Engine 92, 99 and 110, a clock gate or read enable stuck on, which changes
  no output; the proof that would set them aside did not finish.
* Engine 112, a keep answer that never clears slot 4 of bank 3. At the
  engine's ports a keep needs software to move E backwards between a query
  and its replay. The slice bench covers keep answers at the slice's ports.

Both levels pass their bars with these, and each is open for a better test.

Pool cases for the survivors
----------------------------

Three cases were added to the engine bench's pool run, each in all four
banks (commit 70ace01):

* A kept run: a session holds E+1 to E+24, its E is delivered while egress
  is stalled, and software moves E back by 10 before that result reaches
  the pool. The whole run is answered keep, the context stays unchanged,
  ``POOL_FREE`` reads 40, and later the run leaves by age in order. This
  catches 112 (a keep that never clears slot 4 of bank 3).
* Four queries behind a launching run, which fill the query queue of four.
  The four results must leave within 40 cycles of E (24 measured). This
  catches 14.
* A full bank released, a run of 63 in slots 0 to 62 and one packet of
  another session in slot 63, while 80 in-order results of a third session
  carry its E, and so each slot value in turn, in their slot field, each
  while that slot's replay is out. This catches 26 and 28, and the same
  change at any slot of any bank (hand-made copies of all 256 pairs of
  bank and slot fail the run). An earlier form of the case, a run of 50
  beside results that all named slot 49, stopped catching 26 when the slot
  field of a plain result began to carry E (eb49840): its results named
  slot 40.

With the RTL of commit bebbc37, signoff's mutants gave 29 of 30 and 20 of
20 at the slice, and 30 of 30 and 17 of 20 at the top (one proved
equivalent, one set aside). Coverage is 100% of lines and branches at the
slice and 99.64% and 99.40% at the top. The engine's eleven runs take
24.9 s together.

The survivors left change no output, by reasoning on their logic; no
proof of that finished (the proof step ran out of memory at the top):

* Slice 22, lane 1's ``no_fit`` register inverted: the register is loaded
  and read only on the A cycles of the lane's two-cycle slot, which lie an
  even number of edges apart, so the reader always sees the right value.
* Top 92, the crossbar's ``slice_pending``: it only loads the output data
  registers in extra cycles, whose data the slice ignores while valid is
  low.
* Top 99, the chain's ``compare`` stuck at 1: it refreshes the match
  register in extra states, and the select state always reads a match
  taken just before it.
* Top 109 (110 of the earlier draw), ``hash_read_a`` stuck at 1: it adds
  hash reads whose data goes only to a register that nothing reads for
  context and counter accesses.

Uncovered at the top: a pending force arriving while the force scanner is
in its check state (``lns_pool_scan.sv`` lines 177 and 178), the scanner's
default state, and the age tick counter saturating after 65,535 cycles
without a tick.
