Two held sessions of one slice
==============================

The force search by aligned blocks mended a session alone, but two
sessions of one slice that lose packets at the same time still filled their
bank. Cases E and F of ``pool_load`` were written for it from the failure's
description, by a writer who had not seen the pool's RTL. Both run two
sequenced sessions of slice 1 from reset with the registers at their reset
values, A on lane 0 fed from channel 0 and B on lane 1 from channel 1, one
descriptor every two cycles on each channel in the same cycles. In case E
each session loses E, sends E + 1 to E + h, loses the next b and sends the
rest of its 600 Ns. In case F, B sends its 600 Ns in swapped pairs beside A.
They run on their own with ``make bench-pairs`` (``+test=pool_pair``),
since inside ``pool_faults`` they took that run from 37 s to about 90 s.

Cause
-----

The scanner kept one force at a time, waiting or searching, and dropped
any force that found it taken. While A's second search crossed A's burst of
losses, every force of B was lost, so B's first entry waited for A's search
and then for A's run of the chain. Meanwhile both lanes kept holding their
new packets.

Mend
----

Each lane of the slice now keeps one waiting force with its session, E and
forcing Ns, and the waiting forces of the two lanes are taken in turn
(19156e0). A taken force copies its E and end into the search registers,
and the first block's level is worked out one cycle later from registers.

Reason-3 drops per run, ``+test=pool_pair +seed=1``:

================================  ==========================  ==========================
Sub-case                          before (fb8f241)            after (19156e0)
================================  ==========================  ==========================
E, 10 held, 60 lost, 8 seeds      787 to 847 in all eight     0 in seven, 2 in one
E, B 20 packets later             1                           3
E, one packet every four cycles   0                           0
E, 1 held, 100 lost, 8 seeds      0 to 10 (four fail)         6 to 8 in five, 617 to
                                                              650 in three
F, ten runs                       0                           0
================================  ==========================  ==========================

Seeds 2 to 4 give the same picture after the mend: case E with 10 held
loses 2 packets in one run of eight, and case E with one held fails in all
eight runs, in half of them with over 550 drops. Case F did not fail on the
RTL before the mend either, with these keys, so it shows no gain. The peak
of slots in use, sampled from POOL_FREE, reads 49 to 64.

Tried and left out
------------------

Each of these was run on the same bench with seed 1. None is in the tree.

* The chain's run gave way after four launches to a waiting forced launch,
  a due slot or a second run kept parked with its session and next Ns,
  and the two runs took turns, with probes and the chain's compares taking
  turns at the comparators. Case E with 10 held failed in all eight runs
  (635 to 796 drops), case E at one packet every four cycles lost 744, and
  case F failed in seven of ten. A first version read the probe's key
  whenever a probe waited, even in a cycle that the chain had won; the
  trace showed the parked run's compare of its own next Ns missing for that
  reason, and the numbers above are after that was put right.
* The same with the chain's compares ahead of the probes and no turn for
  due slots: case E with 10 held lost 566 to 657 in four of eight runs and
  2 to 118 in the others. With the run giving way only to a waiting forced
  launch, and the parked run taken up again once the chain is idle, every
  run of it lost 2 to 23 packets, and one lost 775.
* The scanner's launch in any cycle in which the chain does not launch,
  rather than only when the chain is idle: case E with 10 held as after the
  mend, but F lost 725 in one run.
* Dropping a force whose session the chain is running or holds parked:
  case E with 10 held lost 677 to 779 in six runs. A force that is taken
  while the chain still drains its session finds the first entry beyond the
  burst and launches it the moment the run ends, and that look-ahead is
  lost.
* Taking the same lane's next force first: case E with 10 held failed in
  every run (820 to 858), case E with one held lost 1 to 17 in every run.
* Giving the comparators to the query at the stream's head whether it was
  taken or not, so that the port claim leaves the select: two launches of
  one slot (the tags' assertion) and 4,000 to 5,000 drops in the line-rate
  cases of ``pool_faults``.

What is left
------------

A session alone already fills up to 41 of the 64 slots (case D, 30 held
and 30 lost), because its lane holds every packet that comes while its
forces are searched and while its first replays cross the pipeline, about
30 cycles from launch to answer. Two such sessions together do not fit
unless their forces are served in parallel. The searches run one after the
other on one set of comparators, and each replay takes two compares, the
chain's and the query of its answer, so the chain cannot drain two sessions
faster than one. Serving both at once needs a second search beside the
first, which the top's cell limit (105,000, 103,926 used) leaves little
room for. The cases stay in the bench as a listed miss.

Cell count
----------

The second force place took the top's synthesis from 104,114 to 105,143
cells, above the sign-off's size limit of 105,000. The near skid buffer of
each egress channel takes its ready from the port skid buffer's register,
so its output register now loads through a clock gate without a hold
multiplexer, like the pool's and the crossbar's (946ffcb). The top
synthesizes to 103,926 cells.

Slice layout on sign-off's parasitics
-------------------------------------

The slice's RTL did not change, but its eco stage and final outputs now
take OpenROAD's extraction of the routed DEF (6a370d2), which sign-off
runs, in place of the router's own. On the first try the slice's eco
stage ended at +7.5 ps setup and +9.7 ps hold, and its whole sign-off run
still read -8.3 ps (19 endpoints, lane 0's output count into the result
register). The extraction session had read the LEFs alone, so its vias
had no resistance. Sign-off sets the via resistances before it extracts.
With the kit's values from its setRC.tcl (51b43db), the slice's SPEF of
that build equals sign-off's beyond the header line.

The eco stage then starts from -45.1 ps (TNS -1,214 ps) on the routed
slice. Three ways through it were run from the same routed database:

=====================================  =========  =========  =========
Eco stage                              round 2    round 3    kept
=====================================  =========  =========  =========
repair to 8 ps (as in the tree)        -1.8 ps    -2.3 ps    -2.3 ps
the same, then hold buffers on late    -7.9 ps    -7.9 ps    not kept
paths taken out where hold allows
repair to 12 ps                        -9.2 ps    stopped    not kept
=====================================  =========  =========  =========

Taking hold buffers out let the next round's hold repair put others back
on the SRAM read paths into ``l2_distance``, and the wider margin spent its
cells on paths that already met. The tree keeps the first; its worst path
is lane 1's context SRAM (way 1) into ``l2_distance[12]``, which ends in a
hold buffer of 18.6 ps.

Top layout
----------

The top of this RTL synthesized to 103,926 cells and was placed (-0.1 ps on
global routes after repair), given its trees (-142.7 ps on global routes)
and routed around the slice of 51b43db. Its eco stage, now on sign-off's
parasitics, read -108.4 ps (TNS -6,353 ps) and hold -21.9 ps in round 1,
and had not finished when the session ended. Neither its gate nor its
sign-off was run. The last finished top layout is that of cc53de6.
