Force search by aligned blocks
==============================

The force probes of the last round mended one lost packet, but a loss
followed by a burst of losses in a fast session still collapsed its bank.
The bench case ``pool_load`` D was written for it first: one session of a
few hundred Ns on channel 0, E lost, the next h packets sent and held, the
next b lost, the rest sent, at one packet every S cycles on average, each
sub-case from reset with the registers at their reset values.

Cause
-----

A force whose packet lay 64 or more beyond E carried no distance and walked
the 64 slots, reading each valid slot when the memory port was free. A
force with a distance probed E + 1, E + 2 and so on, one value in each cycle
that the comparators were free. After the burst, E stood at its start and
the next force had to cross b missing values. Either way took 100 to 260
cycles, the session's later packets were all held beyond the window
meanwhile, and the bank filled. Each reason 3 drop then opened another gap.
With per-session tracing in the bench, the first force in D2 h1 b100 was
launched 105 cycles after the hold and the second 133 cycles after its own.

Mend
----

A hold now carries the session's E in its slot field (``res_slot`` is 16
bits wide), and the scanner searches the session's idle entries from E up to
the forcing packet through the chain's comparators. A probe may now leave
the low Ns bits out of its compare, so one probe asks whether the way holds
an idle entry in an aligned block of 2^level values. The search tests the
blocks that tile E to the packet in ascending order, each the largest that
is aligned and ends at or below the packet, and halves the first block that
hits down to one value. Forces no longer walk. Aged, low-room and purge
passes still do.

``model/search_bound.py`` follows the search step for step and checks every
answer against the lowest entry from E to the packet: every distance from
eight values of E, and 100,000 random sets with entries behind E, beyond the
packet and with the packet itself in flight. It counted at most 30 probes.
With blocks allowed to run past the packet it finds an entry beyond it, and
fails.

The masked compare first cost 3,179 cells at the top (105,871, above the
105,000 that sign-off allows). Most of it came from how synthesis mapped the
masked bits, and an OR after an exact compare was worse (105,376). Keeping
the search's start and end in the registers of the waiting force, with one
force at a time, and sending E instead of the distance, so that the bank
needs no subtractor, brought the top to 104,114 cells. The slice grew from
42,735 to 43,070.

``pool_load`` D, seed 1:

===========================  =================================  =========================
Sub-case (S, h, b)           RTL of 9dd096a                     RTL of eb49840
===========================  =================================  =========================
2, 1, 100                    40 with reason 3, 63 slots in use  0, at most 20 slots
2, 10, 60                    42, 63                             0, 26
2, 20, 45                    320, 63                            0, 25
2, 30, 30                    0, 59                              0, 39
4, 30, 100                   37, 63                             0, 37
8, 20, 45                    0, 34                              0, 22
2, 10, 30000                 52, 63                             0, 27
===========================  =================================  =========================

Slots in use are sampled from ``POOL_FREE`` every 40 cycles or so, and can
miss a short peak. Sub-cases with 31 packets held ahead of bursts of 1,000
to 30,000 were tried once outside the bench and peaked at 42 to 44 slots.
Every bench run passes, the whole of ``pool_faults`` in 44 s. The message
model takes the search as one step from E and passes with 618,530 states
(``make model``, 20 s).

The slice laid out again
------------------------

The lane's wider slot field changed the slice's netlist (43,070 cells). Its
eco stage went -40.8, -9.5, -2.8 and -0.1 ps over four rounds, and the routes
of the last round's repairs left -7.2 ps on the final extraction, from lane
1's descriptor header into its queue. The rounds now repair setup to 8 ps
above zero:

::

    timing: eco round 1, extracted, worst slack -40.8 ps, total -2610 ps, hold 8.6 ps
    timing: eco round 2, extracted, worst slack -3.2 ps, total -5 ps, hold 10.0 ps
    timing: eco round 3, extracted, worst slack -1.2 ps, total -1 ps, hold 10.0 ps
    timing: eco round 4, extracted, worst slack 5.7 ps, total 0 ps, hold 10.0 ps

Each round's detailed route needed up to four retries for two to six
violations, each about six minutes, so the stage took 67 minutes on 8
threads.

Sign-off of the slice
---------------------

The whole run of the slice laid out at d080576 (``signoff run
signoff/lns_slice.toml --record``, 26 minutes on six cores beside the top's
layout) ends in SIGNOFF FAIL, 26 checks passed:

::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.007639 ns (at least 0), u_lane0.u_context_way0.u_ram/rd_out[63] to u_lane0.l2_context[63]$_DFFE_PP_/D; 1 of 35319 endpoints miss
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 1.0794 % (at most 1), 7.56 mV at _54234_ (86.643, 48.6)

The flow's own extraction put the same path at +7.9 ps. Timed in the flow
with the sign-off's parasitics (``parasitics/SS.spef`` and ``FF.spef``), it
reads -7.9 ps and the whole slice -9.7 ps, so the gap lies in the
parasitics and not in the timing. The total resistance and capacitance of
the net from the macro clock buffer to the two context SRAMs agree within
10%, but the sign-off's network lumps them at the SRAMs' clock pins, and the
buffer's delay grows from 68.4 to 76.9 ps. The flow's extraction of its
database gives the same file with and without the sign-off's
``define_process_corner`` line. Read from the slice's DEF and the kit's
LEFs in a fresh session, the router's own extraction again gives the
distributed network (1.498 fF, eleven resistors), while OpenROAD's
extraction of the same DEF with the same rules gives sign-off's lumped one
(1.372 fF, 4.1, 183.0 and 165.8 ohms). The gap therefore lies in the two
tools' extractors, not in the database. Extraction is a step of sign-off,
so the flow's eco stages and gate can take it from OpenROAD, as sign-off
does. The VSS drop was 0.89% on the slice of
f0a183d. Its hot spot is an M1 rail at y = 48.6 um, where the rows from
x = 80 to 94 um hold 24 BUFx4 and 16 other buffers and inverters of the
repairs beside a session SRAM, and the cell area grew by 2.2% (10,186.7 to
10,414.7 um2) with the repairs of the 8 ps margin.
Neither is mended in this round.

A second eco stage in a separate build folder, repairing to 16 ps and
stopping at 10 ps, ended its rounds at +0.6 ps on the flow's extraction
(-40.8, -1.9, +0.6, +0.6 ps), worse than the 8 ps margin, and went back.

The top laid out again
----------------------

The top of cc53de6 around that slice synthesized to 104,114 cells. On global
routes it read -123.8 ps after repair, and -145.9 ps on its extraction after
routing. One eco round took it to -37.4 ps (TNS -3,506 ps), hold +5.8 ps,
175,524 cells at 76.36%:

::

    timing: eco round 1, extracted, worst slack -143.0 ps, total -74981 ps, hold -11.7 ps
    summary: eco, extracted, slow setup -37.4 ps (total -3506), hold 29.5 ps, fast setup 126.2 ps (total 0), hold 5.8 ps, 175524 cells, utilization 76.36%

The eco stage took out 93 of 131 hold buffers on late paths, and left
hold at +5.8 ps. The worst paths run from the scanner's state through the
port claim and the stream's ready into the comparators' match registers of
bank 2 (-37.4 ps),
from ``egr0_ready`` into bank 0's egress output register (-36.3 ps), and
around the search's level register in bank 1 (-34.1 ps). The masked compare
doubles the lines that the stream's query selects.

Two changes cut these paths in a trial: the probe yields to any query or
purge at the stream's head, taken or not, so that its mask depends on
registers alone, and the next block's start and span are registered while a
probe waits. Both pass the pool runs of the bench, but synthesis of the top
then gave 106,639 cells, and the first alone 105,462, above the 105,000 that
sign-off allows. The mapping moves by one to two thousand cells with small
changes (inverters on registers' outputs went from 24,724 to 25,963), so
neither is in this build.

Checks of this build
--------------------

The sign-off command on the top in parts (``--only
slack,electrical,power,ir``, beside the CI replica below):

::

    PASS  electrical   13 of 13 items passed, 3748 s
    OPEN  slack        35 of 36 items passed, 3753 s
          fail setup/func/SS: -0.027276 ns (at least 0), u_pool.g_bank[2].u_bank.u_scan.state[2]$_DFFE_PP_/QN to u_pool.g_bank[2].u_bank.u_chain.match[63]$_DFF_P_/D; 136 of 72194 endpoints miss, by 1.204 ns in all
    PASS  power        4 of 4 items passed, 4519 s
    PASS  ir           2 of 2 items passed, 5609 s
    figures: power_mw=859.27 period_ns=0.71111 setup_slack_ns=-0.027276 hold_slack_ns=0.002038

Hold passes at +2.0 ps (fast). The top's static drop is 1.07% on VDD and
1.56% on VSS, and with the slice's (``make ir-sum``) 1.75% and 2.64%
against 3%. The project's own checks on the same builds:

==============================  ============================================
Check                           Result
==============================  ============================================
flat timing, slow setup         -63.8 ps (TNS -26,588 ps), ``egr0_ready``
flat timing, fast hold          -14.5 ps (TNS -12,938 ps), egress outputs
clock insertion and skew        646.1 ps and 110.5 ps slow, 411.5 ps and
                                99.9 ps fast, both within their limits
SLVT share                      15.86% (64,355 of 405,848)
scan shift                      20 chains, 11,234 shift cycles
floorplan check                 19 passed
four-state run                  passes
==============================  ============================================

A CI replica of cc53de6 (``.ci/run`` in a clean clone with an empty home,
beside the top's sign-off in parts) passed in 93 minutes 52 seconds. The
slice's eco stage takes most of the added time. Its gates equal the builds
above (slice +5.7 ps, top -37.4 ps listed). The sign-off command's sources
gave coverage of 99.05% of lines and 98.79% of branches at the top, mutants
28 of 30 and 15 of 20 at the top and 30 of 30 and 18 of 20 at the slice.
The top's survivors were 26 and 28 (an answer's slot decode in the tags),
92 and 101 (the search's fit and alignment in banks 1 and 3), 93 (the
crossbar's pending window), 102 (the scanner's stale flag) and 110 (a
lane's key read). Case D then ran its session in slice 0 only. It now
rotates its sub-cases over the four slices and runs the 30,000-value burst
in each, and hand-made copies of 92 and 101, mutated in every bank, fail
11 and 12 of its cases. The others were not looked into in this round.
