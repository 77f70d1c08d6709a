Pool queries, key-write fences and port budgets
===============================================

This round changed the reorder pool after the signed-off build of f4c36c1:
queries are kept one a session, and every key write is fenced and purges
its way's held entries. It also tried
the port budgets against the neighbours' 650 ps trees, made the four-state
run a part of ``make signoff``, and measured the lane latency of short
bursts. Both levels were laid out again from the new RTL.

Adjacent swaps
--------------

Sixteen sequenced sessions, each sending its packets as E + 1 then E,
overflowed the pool's query queue on the RTL of f4c36c1 (bench run
``reorder``, written for it):

::

    reorder pairs: 6000 packets taken between cycles 3379 and 9747 (0.94 a cycle), 1597 delivered, 345 of them forced
    reorder pairs: first drop with reason 3 726 cycles into the traffic
    CHECK FAILED ... reorder line_rate: 1298 of 8800 packets delivered, 7502 dropped with reason 3

Every delivery that left its session's held count above zero carried a
query. In a run of replays most of those queries named an Ns that the chain
had already launched, and each miss held the chain for three cycles (idle,
compare, select), so a bank's stream brought queries faster than the chain
took them. The queue of four dropped the query that a due packet needed, the
packet waited for aging, its session held every later packet, and the bank's
64 slots filled.

Two steps were tried on the way, each with the bench run. A chain that
takes a query a cycle with a queue of eight still dropped 133 queries, and
1,116 packets of the line-rate case left with reason 3. A filter that also
dropped queries inside the last run's range brought that to 15 queries and
387 packets, and a second testbench showed it stranding a new session that
reused the old one's generation and E. What stands is a queue of four that
keeps one query a session, a newer one replacing the older's Ns. The chain
that took a query a cycle was tried with it and passed too, but cost 2,319
cells at the top against the size limit, so the chain keeps its three
cycles a query, with which the bench run passes as well.

==========================  ==================  ==================
``reorder`` case            f4c36c1             this round
==========================  ==================  ==================
pairs, 0.95 a cycle         1,597 of 6,000      6,000 of 6,000
line rate, 1.69 offered     1,298 of 8,800      8,800 of 8,800
drops with reason 3         4,403 and 7,502     0 and 0
==========================  ==================  ==================

In the line-rate case the engine takes 1.34 descriptors a cycle of the 1.69
offered. After a swap a session's later packets are held until its replays
catch up, so about half of them pass through the pool and take a lane slot
twice.

Removal
-------

A packet of a removed session stayed held while channel 0 was stopped, and
64 installs brought the way's generation round (bench run ``reinstall``).
On the RTL of f4c36c1 the packet was then forced and delivered under the
last session, whose E moved from 100 to 107. Key writes are now fenced and
purged (specification, sequencing rule 6), and the packet leaves with reason
6 soon after the removal. A second testbench added a removal and reinstall
with the same generation and E during a run of 24 replays, at ten offsets
from 0 to 40 cycles. It failed on the range filter above, which was then
taken out, and passes now.

Area
----

The top's synthesized cells must stay within 1.5 times the planned 70,000.
The first versions of these changes went far over it:

==============================================  ===========
Top synthesis                                   Cells
==============================================  ===========
RTL of f4c36c1                                  102,508
query queue of eight, range filter, fence
compare of its own, purge compare of its own    121,302
one compare for fence and purge                 116,814
purge through the chain's comparators, no
filter, fence that holds every launch           108,034
output register gated in the skid buffers
whose ready comes from beside them              104,156
query queue entries behind gates                103,404
near egress buffer held by multiplexer again,
chain of three cycles a query (8b75a32)         103,662
==============================================  ===========

The near egress buffer's gate did not hold: its enable comes from the port
buffer's registered ready at the east edge, and the top's global routes read
-88.7 ps into it and -76.3 ps from the near buffer into the port buffer
(bank 2). It holds by a multiplexer again, and the chain went back to three
cycles a query to pay for it. The gates of the pool's input buffers and the
crossbar's replay inputs stay, since their ready comes from logic beside
them.

Port budgets against the neighbours' trees
------------------------------------------

The constraints added 650 ps less the engine's mean arrival to the input
-max delays and took it off the output -min delays (commit c1c0987). The top
then read, with everything else unchanged:

::

    summary: cts, slow setup -158.5 ps (total -213746), hold -30.7 ps, fast setup -0.6 ps (total -1), hold -89.4 ps
    summary: route, extracted, slow setup -398.2 ps (total -1891609), hold 19.4 ps, fast setup -239.1 ps (total -674493), hold -176.7 ps

The worst setup path runs from ``egr2_ready`` into the egress port
registers, with an input delay of 503.6 ps on the register nearest the mean
(558.6 ps) and the port register clocked at 485.2 ps. The worst hold paths
run from those registers to the egress outputs. The input -min delay must
stay at zero, so ``egr*_ready`` meets setup only with a path shorter than
171 ps plus the port register's lead on the mean, and hold only with one
longer than about 86 ps plus that lead, counting the derate on both trees:
a window of about 30 ps for each of the 449 loads, which the repair missed
by adding hold buffers. Moving the port registers' clock later would serve
both the outputs' hold and this window's place, and the flow cannot do that
yet. The constraints went back to the engine's own mean in ee16208, and the
miss stays open.

Layout of the pool RTL
----------------------

The slice's netlist changed only by the purge message and the purged
replay, and its synthesis is otherwise the same, but its layout came out
differently from the signed-off one (7903af9):

=====================================  ==============  ==============
Slice stage, slow corner               7903af9         4a26bb3
=====================================  ==============  ==============
placement, estimates                   +29.1 ps        +40.1 ps
global routes, before repair           -125.5 ps       -271.9 ps
global routes, after repair            -1.3 ps         -171.4 ps
routed, flow's extraction              +2.5 ps         -70.4 ps
=====================================  ==============  ==============

The route stage had kept two repair passes that lost ground (-304.5 ps,
then -481.5 ps). With the top's repair settings and a losing pass taken
back (4dbdec5) the passes gain, and the routed slice reads -37.1 ps
(TNS -1.6 ns). A sized-only repair on the routed slice, with the changed
nets routed again, lost ground instead (-70.4 to -133.2 ps) and was not
kept. The slice's whole sign-off run on 4dbdec5:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 12 pins over; worst _55200_/B1 0.3586 ns (at most 0.32), _55161_/C1 0.3538 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.040849 ns (at least 0), u_lane0.u_context_way0.u_ram/rd_out[10] to u_lane0.l2_distance[15]$_DFFE_PP_/D; 113 of 34567 endpoints miss, by 0.6651 ns in all
    SIGNOFF FAIL lns_slice (not signed off): 26 passed; failed: slack, electrical, record

Its static drop is 0.80% (VDD) and 0.61% (VSS), its power 178.3 mW, and
the record check fails because the figures moved from the recorded run.

The top, built around that slice with the constraints of ee16208:

=================================  =====================================
Top stage                          8b75a32 with the slice of 4dbdec5
=================================  =====================================
placement, global routes           -51.1 ps (TNS -3.2 ns)
tree, global routes                -106.8 ps, hold -83.4 ps fast
route, global routes               -77.0 ps (TNS -21.5 ns)
route, extracted                   -97.3 ps, hold -8.0 ps fast
eco stage, extracted               -23.6 ps (TNS -0.8 ns), hold +6.6 ps
=================================  =====================================

::

    Startpoint: u_crossbar.gen_output[1].hdr[83]$_DFF_P_
    Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk_core)
                                    -23.58   slack (VIOLATED)
    Startpoint: u_regmaster.fence_bucket[0]$_DFFE_PP_
    Endpoint: u_pool.g_bank[0].u_bank.u_tags.purged[12]$_DFFE_PP_
                                    -15.85   slack (VIOLATED)

The fence key runs from the register master at the north edge to each
bank's comparators in the cycle after a purge. It is stable from before the
fence is raised, so a copy of it in each bank would take this path off;
that is left for the next layout. The top's whole sign-off was not run on
this build; its slack and electrical checks, run on their own (66 minutes):

::

    FAIL  electrical   12 of 13 items passed, 3974 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[3], scan_out[7]
    FAIL  slack        34 of 36 items passed, 3979 s
            fail setup/func/SS: -0.026689 ns (at least 0), u_crossbar.gen_output[1].hdr[83]$_DFF_P_/QN to u_slice1/dsc_hdr[83]; 86 of 75482 endpoints miss, by 0.552 ns in all
            fail min_period/func/SS: -0.037336 ns (at least 0), u_slice0/clk_core; 4 of 4 endpoints miss, by 0.1493 ns in all

The minimum period at the slices' clock pins is the slice's own -37.1 ps
in its timing view. The own checks on both builds: clock insertion 601.9 ps and skew
78.4 ps (slow), 389.9 ps and 75.5 ps (fast); SLVT 20.35% of 406,984 routed
instances; every scan chain shifts; flat timing -37.1 ps at the slow
corner from the slices' own paths, hold +2.7 ps.

Four-state check and lane latency
---------------------------------

``make signoff`` now runs the four-state simulation. Its testbench checks
``ing*_ready``, ``egr*_valid`` and ``reg_ack`` from the fifth edge after
power-on, through a core reset alone in traffic and eleven register resets,
and passed on every RTL of this round; a copy with ``ing0_ready`` left out
of the reset fails at edge 5, which the old testbench let through.

The slice's bench run ``burst`` sends one to four descriptors in
consecutive cycles to an idle lane: 9, 10, 11 and 12 cycles from the
slice's port to the result. The fourth waits three slots in the lane's
queue. The figure stands as a miss.

Bench
-----

The sign-off command takes at most 12 bench runs a level, so the engine's
runs ``reinstall``, ``busy_bank`` and ``reorder`` go to it as one run,
``pool_faults``, which does them one after another (23 s). Its figures in
the sign-off command's sources run of 693d915: bench 16 of 16, lines
99.02% and branches 98.55% at the top, mutants 29 of 30 and 15 of 20. The
slice's burst figures are written as ``burst_latency_position_1_cycles``
to ``_4_cycles`` and ``burst_latency_worst_cycles``, since the command
reads a figure only as a name and a number.

Mutants
-------

Two survivors of the top's draw got cases in the run ``busy_bank`` (CASE Q
for the last query entry's Ns enable, CASE W for the scanner's stale flag),
and two of the slice's got cases in its registers run (a key row's bit and
lane 1's no-fit flag). Each fails on a copy of the RTL with the change made
by hand. The hand-made versions of the scanner's stale flag and of both
slice mutants were already caught by earlier runs, so the sign-off's
versions of them differ in some way that was not looked into. Six more
survivors of the top changed nothing in a cycle-exact log of the ports over
every engine run, with the change made in every instance:

* 8, the register port's start term: start only sets a request level that
  is already set, and no finish can fall in that cycle.
* 93, a slice's pending flag in the crossbar: the slice's output registers
  load zeros in idle cycles, which no lane reads without a valid bit.
* 99, a lane's counter write flag loaded every cycle: it is read only in
  cycle B, when it holds the value loaded in cycle A as before.
* 103, the chain's compare enable stuck on: the matches are read only in
  the select state, which is entered only after a compare that loads them.
* 106, a counter macro read enabled on every way: the extra reads fall in
  cycle A, when nothing is written, and only the named way's data is used.
* 108, the decode's PPP start loaded every cycle: it is read only at the
  window load, when it holds the value loaded at the start of the slot.

This is reasoning and a port comparison, not a finished proof.

