Due marks, force probes and the slice's eco stage
==================================================

This round mended two ways into a pool collapse that the one-query-a-session
queue of the last round left open, then laid both levels out again. The
bench cases ``pool_load`` were written for them first and fail on the RTL of
0ae0248. They run at the end of the ``pool_faults`` run, because sign-off
takes at most 12 bench runs (a separate thirteenth failed its design
check), and alone as ``+test=pool_load``.

Queries lost at a full queue or during a fence
----------------------------------------------

With more than four sessions of a slice waiting for the chain, the query
queue dropped the fifth session's query, and during a key write's fence the
chain took none at all. A due packet whose query was lost waited for aging,
its session held its later packets, and the bank's 64 slots filled, after
which every packet that had to wait was dropped with reason 3.

The queue is gone. The bank compares each query with all 64 tags in the
cycle that it arrives and marks the idle entry at its Ns due. The chain
launches due slots while no fence is up, reads the session and Ns of a run
from the first slot's word, and then searches Ns + 1 beside each launch as
before. A mark waits through a fence, so no query is lost or held up.

To keep the top within its 105,000 cells, the tags no longer hold the
generation. Searches compare the way and Ns, the purge at every key write
keeps a removed session out of them, and the lane drops a replay of another
generation as stale. Synthesis of the top gave 106,500 cells with the
generation in the tags and 102,186 without it; 102,692 with the rest of
this round.

A first version counted waiting due marks into the chain's busy flag, which
holds the scanner back. The top's synthesis estimate then missed the clock
by 94 ps, from an in-flight flag through that flag, the port claim and the
stream's ready to the comparators' select. The chain now reports busy from
its state, and its first launch checks that the slot is still due and
idle. A second try that let a query at the stream's head take the
comparators whether or not the stream moved cut that path too, but stalled
the chain behind answers that the claim held back: the line-rate reorder
case took 11,704 cycles and lost 2,754 packets. It went back.

One lost packet at the lane rate
--------------------------------

A force from the first packet beyond the window waited for a walk of the
scanner, 64 cycles and more, while the session's later packets were held.
The hold with force now carries the packet's distance d from E (below 64,
else zero), and the scanner probes E + 1 upward through the chain's
comparators and forces the first idle entry.

The probe alone made case C worse: 300 packets with reason 3 at the lane
rate. Every later packet beyond the window brought a force, each probe
forced the next entry, and the queries that the deliveries carried found
their entries in flight, so the session drained at one forced replay every
eight cycles or so. A forced launch now starts a chain run from its Ns + 1,
and the session drains at one launch every two cycles. Case C then delivers
every packet with one forced result.

The message model, brought to these rules, found that a force pending
across a key write could probe the next session's entries and force one
past a lower one. A purge now ends a pending force and a probe or walk of
its way.

==============================  =================  =================
``pool_faults`` (seed 1)        RTL of 0ae0248     RTL of fa10883
==============================  =================  =================
A1, line rate, pairs swapped    4,866 reason 3     0, none forced
A2                              5,029 reason 3     0, none forced
B, beside 68 to 72 key writes   7,308 reason 3     0, none forced
C, loss, every 2 cycles         180 reason 3       0, 1 forced
C, loss, every 4 cycles         15 reason 3        0, 1 forced
C, loss, every 8 cycles         0                  0, 1 forced
==============================  =================  =================

The cases alone (``+test=pool_load``) also pass on seeds 1 to 5. The line-rate reorder case of
``pool_faults`` takes 6,852 cycles for its 8,800 packets (6,874 before).
The pool run's race between a query and a forced replay now sweeps the
delay from 0 to 110 cycles, since the force comes within a few cycles: 8
of 56 rounds cross. The message model passes with 706,476 states in 28 s
(``make model`` at 6db0f37, two threads).

The slice laid out again
------------------------

The lane's force distance changed the slice's netlist (42,753 cells), and
its routed database read -32.8 ps: an output queue's count into the result
register through an under-sized select buffer, which repair on the global
routes had seen at -40.8 ps and not mended.

::

    timing: global route, setup pass 1, worst slack -40.8 ps
    timing: global route, setup pass 2, worst slack -89.0 ps, taken back
    GATE FAIL setup: worst setup slack -32.8 ps (extracted, propagated clocks)

The slice got an eco stage like the top's: repair on its own extraction in
up to four rounds, with the floorplan's channel blockages set again while
new cells are legalized. Three rounds reached -10.4 ps and then -9.7 ps, at
``scan_out[3]``: chain 3 ended at the east end of the band, 223 um from its
pin at x = 12.4 um, and the output's 400 ps budget left no room for that
wire. A chain now ends at whichever of its ends lies nearer its scan_out
pin, so the long wire moves to scan_in, whose budget has room.

==========================  ==================  ====================
Slice run                   setup (ps)          hold (ps)
==========================  ==================  ====================
route stage only            -32.8               +7.6
eco stage, 3 rounds         -9.7                +9.5
chains end by their pins    +17.4, no repair    +7.5
==========================  ==================  ====================

The top laid out again
----------------------

The top of fa10883, around the slice of f0a183d, synthesized to 102,692
cells and read +1.1 ps on global routes after placement (-67.8 ps on the
RTL before). After routing and its eco stage it reads -19.6 ps on its own
extraction, 166,963 cells placed at 76.12%:

::

    timing: eco round 1, extracted, worst slack -20.2 ps, total -771 ps, hold -15.0 ps
    summary: eco, extracted, slow setup -19.6 ps (total -669), hold 25.9 ps, fast setup 122.2 ps (total 0), hold 10.2 ps, 166963 cells, utilization 76.12%

The worst paths run from ``egr2_ready`` into bank 2's egress output
register. The port's net carries three hold buffers (50 ps), and the
register's clock arrives at 468 ps against the 545 ps of the reference
register that the budget counts from.

The project's own checks on the same build:

==============================  ============================================
Check                           Result
==============================  ============================================
flat timing, slow setup         -50.2 ps (TNS -14,495 ps), ``egr2_ready``
flat timing, fast hold          -24.4 ps (TNS -10,041 ps), egress outputs
clock insertion and skew        649.6 ps and 121.7 ps slow (skew over 120),
                                414.7 ps and 103.7 ps fast
SLVT share                      19.62% (76,314 of 388,923)
scan shift                      20 chains, 11,218 shift cycles, pass
four-state run                  pass
floorplan check                 19 of 19 pass
==============================  ============================================

On the extraction the top's registers lie 34 ps before the slices'
registers (mean 545.5 ps against 579.5 ps at the slow corner). The tree
stage sizes the delay chain ahead of the register tree on placement
estimates, on which the two were balanced (574.7 against 579.9 ps). The
flat timing counts the port budgets from a slice register, so the egress
registers, clocked early, lose that much on their inputs' setup and their
outputs' hold, and the ingress port registers, the earliest sinks, take
the skew past its limit.

Sign-off of the top, in parts
-----------------------------

The whole run on this build (``--record``) was started once with a bench
of 13 runs, which its design check refused (at most 12), and again after
the pool_load cases moved into pool_faults. Thirteen minutes into the
second, the machine ran out of memory, with the first CI replica and a
trial layout beside it, and the kernel stopped the run's 15 GB process.
About five hours alone did not fit in what was left of the round, so the
checks were run in three parts, each with ``--only`` and a folder of its
own:

==============================  =======  ==============================================
Check                           Result   Figure or note
==============================  =======  ==============================================
slack                           OPEN     setup -10.4 ps (func, slow), 38 of 72,098
                                         endpoints, -192.5 ps in all, ``egr2_ready``
                                         into bank 2's egress output register; hold
                                         +4.7 ps (fast); listed
electrical                      pass     nothing left under its pending row, which
                                         this round removes
power                           PASS     4 of 4
lock, size, structure, design,  PASS
equiv, rtl, placement
gatesim                         PASS     24 of 24 items
crossings                       PASS     8 of 8 items
clocks, ir                      -        not ended after 3 h
macros, grid, routing, drc,     -        not ended after 2 h
lvs, corners, parasitics,
levels, goals
exceptions, constrained, sdc    -        not ended after 3 h (the timing audits)
bench, coverage, mutants        PASS     in the CI replicas (below)
==============================  =======  ==============================================

The slack check reads this path 9 ps better than the flow's gate (-19.6
ps). At the slice the two differ by as much the other way (+17.4 ps in the
gate, +8.3 ps at sign-off).

Trials on the routed top for the next round
-------------------------------------------

Two changes to the top's eco stage were tried in a separate checkout, on
this build's routed database. Neither is in this round's build, whose whole
sign-off had started.

The first adds delay stages at the end of the chain ahead of the register
tree, on the extraction and before the repair, until the top's median
register reaches the latest slice register less the 10 ps margin. Each
stage is a BUFx2 beside the chain's last one and gives about 19 ps there.
The round's repair routes the new nets with its other changes.

The second looks at the hold buffers anywhere on the worst paths of late
endpoints, not only those in front of the endpoint, and takes each out
alone if the design's worst hold slack keeps the 5 ps margin and the
endpoint gains setup. On this build ``egr2_ready`` passes two hold buffers
ahead of its input buffer and its five branches, whose hold slack was
still +17.5 ps at the fast corner; the existing step, which looks only at
chains in front of an endpoint, left them.

==========================  ===========  ===========  ===========  ===========  ===========
Eco stage                   this build   one stage    two stages   two stages,  hold buffers
                                                                   hold buffers alone
==========================  ===========  ===========  ===========  ===========  ===========
top register mean (slow)    545.5 ps     564.5 ps     583.8 ps     583.9 ps     545.5 ps
gate setup, TNS             -19.6, -669  -19.0, -919  -22.0,       -21.2, -185  -11.4, -38
                                                      -1,204
gate hold (fast)            +10.2        +5.6         +5.4         +5.4         +5.0
flat setup (slow)           -50.2        -36.4        -25.4        -23.8        -28.5
flat hold (fast)            -24.4        -18.2        -12.4        -12.4        -23.6
flat skew (slow)            121.7        102.2        86.4         86.4         121.8
==========================  ===========  ===========  ===========  ===========  ===========

With the hold buffers alone 68 of 91 came out and the gate's worst paths
became bank 3's SRAM into the scanner's chosen slot (-11.4 ps) and bank 2's
SRAM into its near egress buffer. With two stages as well, the worst path
became the crossbar's output registers into slice 1 (-21.2 ps), which the
later top clock costs. The flat hold misses are the egress outputs, whose
-min budget counts from a slice register in flat timing.

Mutants
-------

The sign-off command's sources run in the CI replica of 7086203 drew 30 and
20 mutants at each level. The top caught 27 and 17 (90% and 85%), the
slice 30 and 18 (its whole run gives the same). Two of the top's survivors
got better cases, each seen to fail on a copy of the RTL with the change
made by hand in bank 1 alone, where the old case passed:

* 26, a tag's in-flight bit cleared by any message that names its slot: a
  packet's slot field now carries its distance from E, so case P no longer
  named slot 49 beside the run of 50 in slots 0 to 49. Its results now come
  from an unsequenced session whose packets lie 49 ahead of its E
  (d574046).
* 100, the scanner's stale flag stuck at 0: case W's force from E + 40
  now probes instead of walking, and it forces from E + 64, which walks
  (73f699e).

In the CI replica of 9051771, with those cases, both are caught, and the
top caught 27 of 30 and 15 of 20 (90% and 75%). Its tries of the survivors
for equivalence did not run, because the synthesis they use ran out of
memory on the loaded machine, so survivors that earlier runs had proved
equivalent stand as survivors there: 7, 14, 28, 92, 97, 104, 106 and 108.
Of these, by reasoning and not by a finished proof:

* 14, the chain's pick of a match ignoring slot 25's purged flag: a match
  turns purged only by a purge, which comes while its way is fenced, and a
  run of the fenced way ends without a launch, while the probe's launch
  checks the slot's flags again.
* 28, bank 3's release term stuck at 1 in the in-flight clear: the same
  change made by hand in bank 1 fails the pool run, so the sign-off's
  version differs in some way that was not looked into.
* 92, a slice's pending flag in the crossbar set by any valid window
  slot: the slice's output registers then load zeros in idle cycles, which
  no lane reads without a valid bit (the reasoning of 93 in
  runs/pool_fence.rst).
* 108, the hash macro read in every cycle A: the read data is used only
  for an entry or a key access that the cycle took.
* The slice's 93 and 101, the context read of L1 on every slot and on a
  miss: the read data is used only for a hit of a packet or replay, and
  the extra reads fall in cycle A, when nothing is written.

Survivors 7, 97, 104 and 106 were not looked into in this round.

CI replica
----------

``.ci/run`` on a clean checkout of 7086203, with an empty home, passed in
50 min 56 s, beside the top's sign-off and the trials above, and on one of
9051771 in 51 min 7 s. Its gates
equal the builds of this record: the slice +17.4 ps and hold +7.5 ps, the
top -19.6 ps (listed as lns_engine-flow-setup) and hold +10.2 ps. The
sign-off command's sources run passed at both levels: at the top 16 of 16
bench items, lines 99.04% and branches 98.25%, mutants 27 of 30 and 17 of
20; at the slice lines and branches 100%, mutants 30 of 30 and 18 of 20.
The bench at the top took 2,337 s of it on the loaded machine, its runs
55 s in all.
