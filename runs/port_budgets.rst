Slice closure, boundary budgets and the neighbours' trees
=========================================================

This round closed the slice on the pool RTL, moved the fence key and the
ingress port valid off two top paths, and tried the port budgets against
the parser's and the traffic manager's 650 ps trees a second time. The
slice is signed off. The top was laid out again and the neighbours' budgets
are still open.

Slice
-----

The slice laid out at 4dbdec5 missed setup by 40.8 ps at sign-off. Its
misses came from four places, read from the sign-off's own timing reports
and from a script that groups the failing endpoints:

::

    -40.8  u_lane0.u_context_way0.u_ram/rd_out[10] -> u_lane0.l2_distance[15]
    -21.8  rst_n -> u_lane0.sweeping
    -19.1  u_lane0.u_decode.ppp_start[3] -> u_lane0.u_decode.window[18]
    -18.6  g_lane1.u_lane1.u_queue.read_pointer[0] -> g_lane1.u_lane1.u_decode.window[6]
     -7.8  dsc_hdr[163] -> dsc_hdr_q[163]

The context macros hang at the top of their columns, so their read data
runs about 100 um down a channel that takes no cells before the band can
buffer it (about 170 ps), and the sequence distance adds about 200 ps of
subtraction and way selection. The decode's four-byte window came from the
queue's head of the whole 512-bit vector, whose read pointer fans out to
every bit. The descriptor inputs carried up to six hold buffers (190 ps at
the slow corner, 79 ps at the fast one), because the inputs' -min delay of
zero left the port registers short of hold at the fast corner; at the top
of 8b75a32 slices 1 and 3 had 136 ps of hold to spare on the same paths and
missed setup by 26.7 ps. The reset and ``res_ready`` fan out to thousands
of loads inside the slice, and at the top they had 59 ps and 164 ps of
setup to spare.

The fixes, each in its own commit:

* The port band picks the PPP header's first four bytes once for both lanes
  ahead of the lane queues (1da7312). The slice now synthesizes to 42,488
  cells against 43,646.
* The top delivers every slice input but the scan chains at least 50 ps
  after the slice's mean arrival, and its hold check through the slice's
  views holds it to that. The reset takes 350 ps of the cycle outside the
  slice, ``res_ready`` and ``pool_credit`` 300 ps (5025628).
* After the tree, the sequence distance registers are clocked 35 ps and
  the result register 25 ps after the registers' mean, by twins of their
  leaf buffers behind delay stages (83feea6). Both have room on their
  outputs, and the result register is listed as clocked apart for the port
  skew check.

=============================  ==================  ==================
Slice                          4dbdec5             83feea6
=============================  ==================  ==================
synthesized cells              43,646              42,488
gate setup (flow extraction)   -37.1 ps            +3.4 ps
gate hold                      +8.0 ps             +5.5 ps
sign-off setup                 -40.8 ps            +10.0 ps
sign-off hold (fast)           +8.0 ps             +5.8 ps
slew over 320 ps               12 pins             none (worst 222 ps)
IR drop VDD / VSS              0.80% / 0.61%       0.64% / 0.82%
power                          178.3 mW            177.2 mW
wire                           790,710 um          707,452 um
verdict                        SIGNOFF FAIL        SIGNOFF PASS
=============================  ==================  ==================

A run with the hold share alone, before the budgets and the later
registers, read -46.0 ps in the gate, on ``res_ready`` into the result
register and the lane 1 context read. The first sign-off of 83feea6 failed
only on the port skew of the result register (483 of 1,530 port registers
over 35.6 ps), which the sign-off configuration now lists, and on the
pending rows that no longer failed. The second, with ``--record``, gave
SIGNOFF PASS with 28 checks passing and wrote runs/signoff.csv.

In the flow the slice's gate reads about 7 ps less than the sign-off. A
session with both corners picks the reference register for the port
budgets that lies nearest the mean at both corners, and it lies farther
from the slow corner's mean than the one a single-corner session picks:
on the run with the hold share alone, the gate read -46.0 ps and a session
of the slow corner -38.4 ps.

Neighbours' trees, second attempt
---------------------------------

The constraints of e8cb949 added 650 ps less our mean arrival to the input
-max delays and took it off the output -min delays, with the neighbours'
trees scaled to 488 ps and 400 ps at the typical and fast corners (our means
515, 387 and 317 ps on the top of 8b75a32, read in a session of one corner
each). The tree stage moved the 3,600 registers of the egress port skid
buffers to twins of their leaves behind three delay stages, 84 ps after the
registers' mean on placement estimates.

On global-route parasitics, which the tree stage's repair uses, the main
tree lay 55 ps later and the delay stages did not move, so the egress
registers read 29 ps before the mean. Repair saw ``egr*_ready`` at -132 ps
and the egress outputs at -36 ps of hold and put up to 14 hold buffers on
each output:

::

    -418.25 u_pool.g_bank[1].u_egress.u_skid.out_data[228] -> egr1_hdr[164]   (global route)

A third trial, in a separate checkout, left the egress port paths to the
ECO rounds. On the route stage's extraction its flops lay at 532 to 668 ps
(mean 564 ps), the egress registers the latest and past the 650 ps
insertion limit, and the ingress inputs read -298 ps. The offsets in that
stage were wrong as well: the constraints compute them from the mean
arrival when they are read, and the route stage reads them before any
parasitics, where the mean comes out 287 ps instead of 534 ps. The trial
was stopped there. What a next attempt needs:

* the offsets computed on the same parasitics as the timing they feed,
  that is the constraints read again after every estimate or extraction;
* the egress registers' delay and their port hold repaired on one
  consistent timing of the tree;
* a top tree early enough that the egress registers stay within 650 ps,
  or a smaller offset with hold buffers on the outputs.

The constraints went back to the engine's own mean (d8cae13), and the item
stays listed as lns_engine-neighbour-budgets.

Top
---

The top was laid out again at d8cae13 around the slice of 83feea6, with six
layout threads. A replica of CI on a clean checkout, with eight, read the
same gate figures at both levels. On the RTL side each pool bank compares
its purges against its own copy of the fenced key (7b1ae82), whose path
from the register master read -15.9 ps on the top of 8b75a32, and the
ingress port register's clock gate opens whenever ready is high, so the
parser's valid no longer reaches a gate enable (7edaaa1). An output that a slice pin drives straight now gets a port
buffer in the ECO rounds; five scan outputs got one.

===============================  ==================  ==================
Top                              8b75a32             8d61b21
===============================  ==================  ==================
synthesized cells                103,662             103,667
placement, on global routes      -51.1 ps            -67.8 ps
eco stage setup (TNS)            -23.6 ps (-0.8 ns)  -27.1 ps (-123 ps)
eco stage hold (fast)            +6.6 ps             +5.5 ps
routed cells                     172,224             180,636
flat timing, slow / hold         -37.1 / +2.7 ps     -27.1 / +3.7 ps
clock insertion, skew (slow)     601.9 / 78.4 ps     604.0 / 96.4 ps
SLVT share                       20.35%              18.83%
===============================  ==================  ==================

The paths into the slices' descriptor ports and the fence key's path are
gone from the list. What misses is bank 2's egress buffer by the bank:

::

    -27.05 u_pool.g_bank[2].u_bank.u_sram.u_low -> u_pool.g_bank[2].u_egress.u_near_skid.out_data[116]
    -24.40 u_pool.g_bank[2].u_egress.u_near_skid.spare_valid -> u_pool.g_bank[2].u_egress.u_near_skid.out_data[109]

The spare flag selects every bit of that buffer's output register. The
skew grew to 96.4 ps because the slices' later registers are now the latest
sinks. A second ECO round, tried on a copy of this build, took the top to
-23.3 ps (TNS -113 ps) and hold +9.1 ps for about 20 minutes more of CI, and
was not taken.

The sign-off's slack, electrical, clocks and IR checks were started on
this build. Its setup at the slow corner read -27.0 ps on the same path,
and its slew check found the five new port buffers of the scan outputs
over the limit:

::

    buf184927/Y    0.320000    0.596080   -0.276080 (VIOLATED)    (drives scan_out[3])
    buf184926/Y    0.320000    0.543094   -0.223094 (VIOLATED)    (drives scan_out[15])
    rebuffer46862/A  0.320000  0.363071   -0.043071 (VIOLATED)    (behind scan_in[0])

The ECO round had inserted those buffers beside the slice pins after its
electrical repair, so each drove the wire to the north edge alone. A setup
repair buffer behind ``scan_in[0]`` was over the limit as well. The run was
stopped, the round now repairs slew, load and fanout once more at its end
(8d61b21), and the eco stage was run again from the routed database: it
inserted four buffers on four nets and read -27.1 ps (TNS -123 ps) and
+5.5 ps of hold.

The sign-off's slack, electrical and clocks checks were then run alone on
the new eco stage (``--only slack,electrical,clocks``; slack and electrical reported after 66 minutes). Setup
misses at the slow corner on the same path, hold passes, and the slices'
minimum period at their clock pins passes. The port buffers' slew is
repaired, and the pin behind ``scan_in[0]``, which the round's repair
leaves, stays over the limit:

::

    setup/func/SS    -27.0 ps, 8 of 75,659 endpoints, TNS -82 ps
                     u_pool.g_bank[2].u_egress.u_near_skid.spare_valid -> ...out_data[109]
    hold/func/FF     +3.4 ps
    min_period/SS    u_slice0/clk_core  0.711108 ns of 0.711111 ns
    max_slew/SS      rebuffer46862/A  0.363 ns (limit 0.320), behind scan_in[0]
    max_slew/TT      rebuffer46862/A  0.329 ns

The clocks check had not ended when this record was written, 98 minutes
into the run, after slack and electrical had reported.

Both misses are listed. ``scan_in[0]`` drives the buffer, which the ECO
round's setup repair placed far from the pin, over the whole wire, and a
port that drives only buffers is not given a port buffer of its own.
The top's whole sign-off, its IR drop, DRC and LVS were not run on this
build. The sign-off command's sources run at the top (lock, design, bench,
mutants, coverage) on the RTL of 7edaaa1 passes: 16 bench runs, lines
99.02% and branches 98.55%, mutants 29 of 30 and 15 of 20, with the same six
survivors as before (8, 93, 99, 103, 106, 108), whose reasoning in
pool_fence.rst was not redone on this RTL.
