Top closure, first round
========================

This pass took the top from the first whole sign-off run (commit 35d5fd4) to
a second one, by cause: the functional scan outputs, the supply grid and its
model, the input ports, and a repair stage on the routed database. Every run
below used the signed-off slice of commit 45505b3, with eight threads from the
floorplan on. The slice's layout was not rebuilt; only its abstract LEF was
written again.

Static drop
-----------

The first whole run read 12.9% on VDD against the top's 2%. Its analysis file
shows where:

::

    u_slice0,VDD,M1,163.5120,410.2170,0.609575
    u_slice1,VDD,M1,439.9920,410.2170,0.609587
    _114740_,VDD,M1,164.7270,316.1700,0.671664

The worst nodes are each slice's own, at the middle of the slice. The
segment currents show why: 252 mA entered each slice at x = 163.5 um, the
middle of each of its 33 M6 VDD straps, and the M6 to M7 vias near that
column carried nearly all of it, fed by M8 straps that carried up to 19 mA
each between M9 straps 40 um apart. The analysis draws a block's current at
the middle of each of its supply pin shapes, and the slice's LEF gave each
strap as one shape across the block. The top's own cells saw at most 4.0% on
the same grid, fed over whole M9 straps.

Three changes followed (commit 93ed8cc). The slice's LEF now gives each M6
supply strap in 10.8 um pieces that overlap by 1 um, the same metal, so that
each piece holds a whole via from the top's M7 straps. The M8 and M9 straps
stand 10.8 um apart for each rail instead of 40 um. The sign-off
configuration gives the feeds that the specification takes (one every 40 um
for each rail, nine points along 16 um of M9 strap each), written from the
floorplan by ``flow/lns_engine/power_feeds.py``, where the first run had fed
every M9 strap over its whole length.

Sign-off's ir check alone on the rebuilt top then read 0.98% on VDD.

Scan outputs in the functional mode
-----------------------------------

The top's worst paths in the route stage of 35d5fd4 ran from the last flop of
a slice's chain to a north-edge ``scan_out`` port in the functional mode
(-173.9 ps), and sign-off read -122.6 ps there. The interface now defines
``scan_out`` only in the shift mode, and the functional SDC cuts those setup
paths (commit 9077e62). Hold stays timed. Placed timing on placement
estimates went from -203.7 ps to +13.7 ps.

Input ports
-----------

Sign-off's electrical check listed 38 inputs that met logic without a buffer.
Placement now puts a buffer at every input port (commit 4577657). The
``egr*_ready`` inputs then became the worst setup paths of the routed top
(-166.8 ps): each drives the load enables of 448 port flops, and the hold
repair after the clock tree had put up to a dozen hold buffers in series on
that fan-out, since the input's minimum delay of zero and the early and late
derates on about 590 ps of insertion ask some 50 ps of hold at the fast
corner.

Repair on the routed database
-----------------------------

The new eco stage (commit 6180029) times the routed top on its extraction,
with each corner reading the SPEF, repairs setup, hold and setup again, and
routes the touched nets again, in rounds.

==========================  ==========  ==========  ===========  ===========
Top, slow-corner setup      Route WNS   Route TNS   ECO WNS      ECO TNS
==========================  ==========  ==========  ===========  ===========
35d5fd4 (no ECO)            -173.9 ps   -18.9 ns    -            -
93ed8cc                     -166.8 ps   -198.8 ns   -78.8 ps     -57.0 ns
==========================  ==========  ==========  ===========  ===========

The first round resized 53 cells and inserted 3,206 hold buffers, and the
second gained 0.4 ps. Hold at the fast corner is +7.3 ps, with no router
violation. The worst paths after it are the ``egr*_ready`` fan-outs
(-78.8 ps), crossbar outputs into the east slices (-75.8 ps) and pool reads
of bank 2 into its skid buffer (-75.6 ps).

Tries that did not serve
------------------------

==============================================  =====================================================
Try                                             Result
==============================================  =====================================================
First egress skid flops 40% of the way from     Global route failed in the route stage: 12,096 nets
their bank's SRAMs to the port flop of their    had to cross x = 429 to 519 um over 8,258 tracks
bit, after global placement                     beside the east pool columns.
Hold repaired only after the clock nets are     Route stage -279.6 ps with hold at -48.7 ps left
routed, not after the tree                      unrepaired; after the ECO -92.7 ps and -147 ns TNS,
                                                against -78.8 ps and -57 ns.
The router's own repair of routed timing in     It repaired hold alone and left setup at -137.0 ps.
place of the generic ECO
Crossbar output flops followed through every    All 2,677 moved; placed timing -122.6 ps on
repeater and moved halfway to their slice pins  estimates and -479 ps at global route. Stopped.
Clock tree cells held unchanged in the ECO      Same result to the picosecond, so the latest flop at
                                                659 ps does not come from the ECO.
Setup repair in the ECO without its last steps  Same result to the picosecond.
(which may change the clock tree)
Clock tree cells held unchanged from the tree   At the clock tree stage the latest flop moved from
on, in every repair                             749.7 to 727.0 ps on global-route estimates, and
                                                setup from -104.0 to -158.3 ps. Stopped.
==============================================  =====================================================

Clock insertion
---------------

The flat clock check reads 659.0 ps at the latest top flop at the slow
corner, over the 650 ps limit, with a skew of 97.3 ps (make clock-insertion
on commit 93ed8cc). At 35d5fd4 it read 608.2 ps. The latest flop is a pool
tag register of bank 1, and its clock path on the routed wires shows where
the time goes: the root buffer at the north edge takes 66 ps, and three of
the upper stages are a BUFx4 and a BUFx8 driving 17 and 36 fF (41 and
62 ps, slews of 63 and 72 ps) and a BUFx12f at 70 ps. The tree as built read
576 to 604 ps on placement estimates. The upper tree needs stronger buffers
and wider wires on its long nets, which is the next pass's work.

A build that repeats
--------------------

The build above took its netlist from the synthesis of 35d5fd4's
constraints. Synthesis reads the SDC, so the cut on ``scan_out`` changed the
netlist, and a clean checkout of 93ed8cc built another top. The CI rebuild
on a clean checkout also built another slice, with eight threads at every
stage where the signed-off slice had six up to its clock tree, and its top
left 16 shorts on M6 beside the pins of a bank's high SRAM, where the
extraction stopped:

::

    violation type: Short
        srcs: net:_038613_ net:_038616_
        bbox = (228.5650, 228.4800) - (229.0910, 228.5120) on Layer M6

Three changes followed. The flow pins the slice's threads to six up to its
clock tree (commit 67c6234), with which the rebuilt slice netlist and
floorplan came out equal to the signed-off ones, so a rebuild repeats the
released slice. The top built on it from a fresh synthesis left 18 shorts at
the same pins with 30 um pool channels; with 36 um channels it routed clean
in one pass (commit 23f1244). Its ECO's first round left 26 violations
there, and the nets named in them, routed again from new global routes,
cleared them in two tries. A second round left 55 to 58 that did not clear,
so the ECO takes one round.

==========================  ===========  ===========  ===========  ===========
Top, slow-corner setup      Placed (GR)  Route WNS    Route TNS    ECO WNS
==========================  ===========  ===========  ===========  ===========
93ed8cc, old netlist        -113.4 ps    -166.8 ps    -198.8 ns    -78.8 ps
fresh netlist, 30 um        -41.2 ps     18 shorts    -            -
23f1244, fresh, 36 um       -131.5 ps    -229.0 ps    -171.3 ns    -167.2 ps
==========================  ===========  ===========  ===========  ===========

The ECO of 23f1244 reads -123.5 ns of TNS and +10.1 ps of hold at the fast
corner. The CI rebuild of a clean checkout of 23f1244 came out equal to it
stage by stage, and its slice equal to the signed-off one to the byte; its
gate, one corner a session, read -113.7 ps of setup and +2.8 ps of hold at
the top, and +17.3 ps and +13.2 ps at the slice. The pending rows for the
slice's flow setup and the top's flow hold are gone. The layout that repeats from the committed files is therefore about
90 ps worse than the one that the whole sign-off run below judged.

Whole sign-off of the top
-------------------------

The whole run on the build of 93ed8cc (``signoff run signoff/lns_engine.toml
--record``) was started three times. Twice the machine's memory ran out while
the CI rebuild ran beside it and the kernel stopped the run's main process
(31.7 GB), and once the disk filled. The third run was stopped after two
hours, before routing, clocks, levels and the VSS drop, so that CI could run
alone. What it reported:

================  =======  ===============================================================
Check             Result   Figure or reason
================  =======  ===============================================================
design, size      PASS
rtl, equiv        PASS     netlist proved equal to the RTL with scan_en at 0
bench, coverage   PASS     15 runs; coverage as at 35d5fd4
mutants           PASS     survivors 92, 99 and 109, as before
crossings         PASS
gatesim           PASS     22 runs on the netlist
placement, grid   PASS
drc               PASS     623 of 3,111 windows; only rules that stock blocks break
lvs               PASS     failed only on its stale pending row
power             PASS     each slice at its own run's 176.5 mW
ir                -        VDD 0.98% against 2%; VSS not reported
electrical        PASS     failed only on its stale pending row
macros            PASS     failed only on its stale pending row
corners           PASS
slack             OPEN     setup -92.1 ps, functional mode, slow corner, 2,345 endpoints,
                           -72.05 ns; worst from egr0_ready; hold passes (+11.4 ps fast)
routing, clocks,  -        not reported
levels, record
================  =======  ===============================================================

The rows of lvs, electrical and macros are gone from signoff/pending.

Not done
--------

The placed top reads -113.4 ps at global route in this pass (-72.9 ps at
35d5fd4), outside the 5% that the trial floorplan asked for.


Second round: the long nets
===========================

The build that a clean checkout of 23f1244 repeats read -167.2 ps after its
ECO. A report of every failing path by register, with its length and the
time that the best wires would take, showed where the time went on the
routed top (extracted, slow corner):

=======================================  ========  =======  ======  ========  =========
Path                                     Slack     Length   Wire    Buffers   ps per mm
                                                                    (9 each)  (best)
=======================================  ========  =======  ======  ========  =========
bank 2 stage to its first skid buffer    -167.2    360 um   220 ps  367 ps    1383 (335)
crossbar output to slice 1               -138.9    412 um   126 ps  330 ps    1033 (332)
=======================================  ========  =======  ======  ========  =========

The long nets ran on M6 and M7, as they should, but through a buffer every
20 to 50 um, mostly the smallest sizes. The router's electrical repair on
global routes had put 22,572 buffers on 21,442 nets into or over the slices
and the pool macros, to sharpen edges against coupling from neighbouring
wires, which no limit of the specification or of the sign-off asks for, and
the setup repair after it had stopped once it priced further gains in area,
with 2.5 times the cells' area free. The tools' settings now turn those
cures off, give setup repair more area to spend and all buffer sizes, and
let it close every end within reach (tools/README.rst has the log lines). A
repair pass on global routes that loses ground is now taken back and ends
the passes, where the place stage of 23f1244 had kept a pass that took it
from -111.4 to -131.5 ps. Each try below started from the same netlist and
floorplan, eight threads unless noted.

=====================================  ========  ========  ========  ==========  ===========================
Try                                    Placed    Tree      Route     After ECO   Outcome
                                       (GR)      (GR)      (ext.)
=====================================  ========  ========  ========  ==========  ===========================
23f1244                                -131.5    -158.2    -229.0    -167.2      routes clean
more area, close reachable, wider      -89.6     -200.7    -         -           router left 227 violations
and spaced late nets                                                             after 19 iterations, 141 of
                                                                                 them M6 shorts; stopped
the same at high effort, four          -128.0    -         -         -           its third pass lost 33 ps
threads                                                                          and was kept; stopped
more area, close reachable, all        -54.6     -185.7    -         -           router left about 200
buffer sizes, lost passes taken back                                             violations, 129 of them M6
                                                                                 shorts; stopped
the same without the noise cures       -12.3     -25.0     -38.2     +0.3        0 router violations
(commits 4194bbf, d034eb6)
=====================================  ========  ========  ========  ==========  ===========================

Figures are the worst setup slack in ps at the slow corner. In the last
try the top has 187,549 cells after its ECO (186,209 before), 513 buffers
from the electrical repair on global routes where 23f1244 had 22,572, TNS 0
and hold +24.7 ps (slow) and +8.3 ps (fast) with both corners loaded, and
77.03% utilization. The placed top reads -12.3 ps (TNS -21 ps) on global
routes, within the 36 ps that the trial floorplan asked for.

The same run also moved two pool SRAMs' clock twins down to their leaf's
net (commit d034eb6). On 23f1244's routed tree the SRAMs of banks 1 and 3
ran 45 to 55 ps ahead of the registers' median, and the skew read
121.4 ps against 120 ps.

Scan order behind the tree
--------------------------

The project's scan shift check failed on the build of d034eb6: its chain
order listed 866 of the top's 34,878 scan flops. The chains themselves were
whole, as a trace of the routed netlist from each ``scan_in`` through
buffers and inverters showed (11,593, 11,593, 11,593 and 99 flops, with 302,
204, 62 and 6 inverters on the way). Repair now puts inverters on some shift
paths, and the walk that orders the chains by clock leaf after the tree
passed only buffers, so it reordered the first stretch of each chain and
left the rest as stitched. The walk now passes inverters too, and the order
file lists those that stay at a chain's ends (commit dccab58). Rebuilt from
the clock tree on the same placement, every chain is reordered (32,454
joins) and the top needs 19,527 fewer cells after its ECO, mostly hold
buffers on shift paths between leaves.

Own checks on the two builds
----------------------------

Both builds use the signed-off slice. Flat timing links both levels'
netlists with each level's SPEF, one corner a session.

==============================  ==========================  ==========================
Check                           d034eb6                     dccab58
==============================  ==========================  ==========================
flow, after ECO (both corners)  +0.3 ps, hold +8.3 ps       -5.6 ps (TNS -16 ps),
                                                            hold +11.1 ps
flow gate (one corner each)     +32.3 ps, hold +4.2 ps      +29.2 ps, hold +6.1 ps
                                (CI rebuild)
flat, func, slow                -27.3 ps (TNS -11.2 ns)     -29.7 ps (TNS -13.0 ns)
flat, func and shift, fast      hold -24.7 ps               hold -2.3 ps (TNS -6 ps)
                                (TNS -28.5 ns)
clock insertion, slow           598.1 ps, skew 88.3 ps      600.5 ps, skew 87.2 ps
clock insertion, fast           378.8 ps, skew 75.2 ps      380.9 ps, skew 74.5 ps
scan shift                      fails: the chain order      passes, 20 chains
                                lists 866 flops
SLVT share                      14.21% of 420,581           17.24% of 401,054
                                instances                   instances
top cells after the ECO         187,549                     168,022
global-route overflow           none                        none (the reserve is used on
                                                            at most 2,395 gcell edges)
==============================  ==========================  ==========================

The flat run's worst setup paths come from ``egr*_ready`` into the egress
port flops, and its worst hold paths go from those flops to the egress
outputs. Both are port paths, timed from the mean clock arrival at the
registers. The flat run takes that mean over every register, the slices'
included, and the top's layout and its sign-off over the top's own. On the
routed tree the top's registers meet the clock about 45 ps before the
slices' ones (529 against 574 ps on average at d034eb6), so the flat
reference lies about 29 ps later, and those paths lose that much.

A try on the build of dccab58 closed that gap in the ECO with two delay
stages ahead of the top's register tree. The means then agreed within
2 ps and the flat TNS fell to -0.61 ns (setup) and -0.73 ns (hold), but
the crossbar outputs into the east slices, now launched 45 ps later, read
-37.4 ps flat and -36.5 ps in the ECO, which one repair round on the
routed top could not win back. That change was not kept. Balancing the
trees at the clock tree stage, where repair on global routes sees the
skew, is the next step.

Whole sign-off of the top
-------------------------

A whole run on the build that a clean checkout of 23f1244 repeats was
started first, and stopped after 96 minutes, with lock, size, structure,
design, equivalence, RTL, bench, coverage, gate-level simulation,
mutants, placement, crossings, DRC and grid passed, once the build of
d034eb6 had shown how much better it was.

The whole run on the build of d034eb6 (``signoff run
signoff/lns_engine.toml --record``) ran beside the later layout tries of
this round, the own checks and CI rebuilds; a guard stopped the first CI
rebuild when free memory fell under 3 GB.
Beforehand the pending list lost its rows for slack, clocks, routing, ir,
levels and record, on the strength of the layout's own figures (+0.3 ps
after the ECO, +32.3 ps in the CI gate) and the flat clock check.

================  =======  ===============================================================
Check             Result   Figure or reason
================  =======  ===============================================================
lock, size,       PASS
design,
structure
rtl, equiv        PASS     netlist proved equal to the RTL with scan_en at 0
bench, coverage   PASS     15 runs
crossings         PASS
gatesim           PASS     22 runs on the netlist
lvs, drc          PASS     DRC on 623 of 3,111 windows; only rules that stock blocks break
mutants           PASS     survivors 92, 99 and 109, as before
parasitics        PASS
corners, power    PASS     each slice at its own run's 176.5 mW
grid              PASS
slack             FAIL     setup -7.0 ps, functional mode, slow corner, 13 of 74,740
                           endpoints, -55.4 ps in all; hold passes
electrical        FAIL     slew 324.3 ps at the input buffer of scan_in[18] against
                           320 ps, both modes; reg_wdata[5] meets logic with no buffer
placement,        -        not reported: the run was stopped after 3 hours, so that CI
macros, routing,           could run before landing; a timing audit of the functional
ir, clocks, sdc,           mode at the slow corner had then run for 90 minutes on one
levels, record             thread
================  =======  ===============================================================

With slack and electrical failed and unlisted, the run could not have ended
in SIGNOFF PASS or OPEN. Three whole runs of the top have now been stopped
before their verdict; the next one needs the machine to itself from the
start of a session.

The setup miss runs from the result valid of slice 3 through the load
enables of the bank's skid buffer, with four hold buffers on it:

::

    u_slice3/res_valid (lns_slice)              0.5110    0.8015
    hold185355/Y (BUFx2_ASAP7_75t_L)            0.0240    1.0757
    ...
    u_pool.g_bank[3].u_skid.out_data[255]/D               1.1531
    data required time                                    1.1460
    slack (VIOLATED)                                     -0.0070

The layout timed the same path with positive slack. The electrical faults
are both at ports: ``scan_in[18]`` enters at the north edge, whose channel
holds no cells, and reaches its input buffer at the top of the spine over
183 um of wire, with 324.3 ps of slew against the library's 320 ps, and
``reg_wdata[5]`` drives an AO32 directly, because a repair took its port
buffer out. Both stand in signoff/pending now.


Third round: sign-off to its verdict, spare hold buffers
========================================================

Whole sign-off of dccab58
-------------------------

The whole run on the build of dccab58 (``signoff run
signoff/lns_engine.toml --record``) was started first in a session. Layout
tries of the ECO stage and the own checks ran beside it; a CI rebuild
beside it was stopped twice by a guard once free memory fell under 3 GB.

Its pending list had rows for slack and electrical from the run of
d034eb6, and both checks failed again under them, so they read OPEN.

================  =======  ===============================================================
Check             Result   Figure or reason
================  =======  ===============================================================
lock, size,       PASS
design,
structure
rtl, equiv        PASS     netlist proved equal to the RTL with scan_en at 0
bench, coverage   PASS     15 runs
gatesim           PASS     22 runs on the netlist
crossings, grid,  PASS
placement,
macros, power
parasitics,       PASS
corners
lvs, drc          PASS     DRC on 623 of 3,111 windows; only rules that stock blocks break
mutants           PASS     survivors 92, 99 and 109, as before
exceptions,       PASS     the timing audits of the functional and the shift mode at the
clocks,                    slow corner took 95 and 92 minutes on one thread each
constrained, sdc
ir                PASS     VDD 1.06%, VSS 1.20% (the top's share is 2%)
slack             OPEN     setup -12.6 ps, functional mode, slow corner, 6 of 74,740
                           endpoints, -29.5 ps in all; hold passes
electrical        OPEN     reg_wdata[5] meets logic with no buffer; the worst slew is
                           304.5 ps against 320 ps
routing, levels   PASS
frozen, rebuilt,  N/A      nothing frozen, no rebuilt view, no antenna rules in the kit
antenna
================  =======  ===============================================================

The run ended after 4 hours 48 minutes with its verdict line:

::

    SIGNOFF OPEN lns_engine (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off's figures went into runs/signoff.csv (``--record``): hold
+11.0 ps, 846.9 mW, 153,186 timed endpoints. With the top's ir check
passed, the sum of both levels' static drops ran too (``make ir-sum``):
VDD 0.99% in the slice and 1.06% at the top, 2.05% in all, and VSS 0.57%
and 1.20%, 1.77% in all, against 3% per rail.

The setup miss is the same kind of path as on d034eb6, from a slice's
result outputs into the load enables of a pool bank's skid buffer, now in
bank 1:

::

    u_slice1/res_valid (lns_slice)            0.4846    0.7691
    _157873_/Y (AO331x1_ASAP7_75t_R)          0.0616    1.0018
    hold209604/Y (BUFx4_ASAP7_75t_R)          0.0433    1.0451
    hold211160/Y ... hold209833/Y (4 x BUFx2) 0.1152    1.1603
    u_pool.g_bank[1].u_skid.out_data[158]/D             1.1603
    data required time                                  1.1477
    slack (VIOLATED)                                   -0.0126

The layout's own timing of the routed top, with both corners loaded, read
-5.6 ps on this path, so the sign-off reads it 7 ps later, mostly in the
clock trunk to the slice (284.5 ps at the slice's pin against 264.5 ps).
The five hold buffers cost 145 ps, and at the fast corner the pin keeps
92 ps of hold slack with them, 29 ps without. Its shortest path comes from
the skid's spare entry, whose gated clock arrives 44 ps before the flop's.
Hold repair after the clock tree had put them on the data pin that all the
pin's paths share, and the routed tree no longer needs them.

The slew miss of d034eb6 at ``scan_in[18]`` does not recur: the worst pin
in the functional mode at the slow corner reads 304.5 ps against 320 ps. The
port buffer of ``reg_wdata[5]`` is still missing on this build.

The ECO stage after dccab58
---------------------------

Each try below restarts from the routed database of dccab58 (the route
stage of a clean rebuild repeats it), so that only the ECO differs.

==========================================  ==========  =========  ========  =======  ====================
Try                                         After ECO   TNS        Hold      Cells    Flat, func, slow
                                            (ps)        (ps)       (fast)
==========================================  ==========  =========  ========  =======  ====================
dccab58                                     -5.6        -16        +11.1     168,022  -29.7 (-13.0 ns)
north port nets on M6 and M7                -5.6        -12        +11.1     168,023  not run
hold buffers out where setup is within      -1.8        -4         +11.1     167,718  -29.2 (-8.3 ns)
15 ps (kept, commit 5e585fb)
the same within 40 ps                       -3.0        -6         +6.7      167,242  not run
the same, with the repair aiming at +10 ps  -3.1        -5         +6.7      167,242  -27.9 (-6.9 ns)
hold buffers behind late input ports out    -1.9        -3         +11.1     168,141  not run
as well
==========================================  ==========  =========  ========  =======  ====================

Every try left 0 router violations. The first one moved the 135 nets of
the north ports onto M6 and M7 for the slew at ``scan_in[18]``. The wire
resistance fell by a third, but the extracted capacitance doubled (44 to
78 fF on ``scan_out[12]``), and the slew at the drivers of four
``scan_out`` ports rose to 352 to 373 ps in the layout's own timing. With
the slew miss gone on dccab58 anyway, the change was dropped.

The kept ECO takes hold buffers out of every data pin that comes within
15 ps of missing setup, from the pin back, as long as hold keeps its 5 ps
margin at both corners and setup gains; a removal that fails is taken
back. On dccab58 it took 305 buffers out of 274 pins: the slice-to-skid
pins gained 100 to 156 ps, and the ``egr*_ready`` paths into the egress
skid buffers about 30 ps. The path above now reads +150.4 ps in the
layout. The worst paths left run inside the pool (bank 3's scan pointer,
-1.8 ps) and from the crossbar to slice 1 (-1.8 ps). The ECO also gives
``reg_wdata[5]`` its port buffer back, after repair, where the place stage
had taken it out.

A wider reach (40 ps) took 781 buffers out and helped the flat run a
little, but left hold at +6.7 ps, and a setup margin of 10 ps in the ECO's
repair changed nothing. Taking out the hold buffers between late input
ports and their port buffers found two such ports with one buffer each;
a hold repair then added more elsewhere and the ports gained 0.7 ps.

A place-to-ECO run with the north port nets moved at placement showed how
far the top's register tree moves from one run to the next: its tree came
out 40 ps later than dccab58's (574 against 532 ps on average at the ECO,
the slices' registers at 582 ps), the crossbar paths into slice 3 then
missed by 22 ps, and the ECO left -23.6 ps (TNS -971 ps). Balancing the
top's registers to the slices' mean therefore costs the crossbar outputs
about the same time that it gives the egress ports in the flat run.

Own checks on the build of 5e585fb
----------------------------------

A clean checkout of 5e585fb makes the same routed netlist as the try
above, to the byte. Its CI rebuild, run one job at a time beside the
sign-off, passed the flow gates (slice +17.3 ps setup and +13.2 ps hold,
top +29.5 ps and +6.1 ps), both equivalence proofs, the floorplan and scan
check, the early sign-off of both levels and the slice's source checks.
A memory guard stopped the top's source checks (benches, mutants and
coverage) twice beside the sign-off run; run again alone on the same
checkout, they passed.

==============================  ==========================  ==========================
Check                           dccab58                     5e585fb
==============================  ==========================  ==========================
flow, after ECO (both corners)  -5.6 ps (TNS -16 ps),       -1.8 ps (TNS -4 ps),
                                hold +11.1 ps               hold +11.1 ps
flow gate (one corner each)     +29.2 ps, hold +6.1 ps      +29.5 ps, hold +6.1 ps
flat, func, slow                -29.7 ps (TNS -13.0 ns)     -29.2 ps (TNS -8.3 ns)
flat, func and shift, fast      hold -2.3 ps (TNS -6 ps)    hold -2.4 ps (TNS -7 ps)
flat, shift, slow               passes                      passes
clock insertion, slow           600.5 ps, skew 87.2 ps      600.5 ps, skew 87.2 ps
clock insertion, fast           380.9 ps, skew 74.5 ps      380.9 ps, skew 74.5 ps
scan shift                      passes, 20 chains           passes, 20 chains
SLVT share                      17.24% of 401,054           17.24% of 400,750
top cells after the ECO         168,022                     167,718
==============================  ==========================  ==========================

The flat misses are the same egress port paths as before. The spare hold
buffers at the egress skid buffers' data pins came out, which took the
flat TNS from -13.0 to -8.3 ns, but the worst paths keep three hold buffers
between ``egr*_ready`` and its port buffer, which every load of the port
shares, and the 29 ps between the flat reference and the top's own.
The GDS, the views and a whole sign-off of 5e585fb have not been made.

Fourth round: the sign-off on the build of 5e585fb
===================================================

Slack and electrical alone
--------------------------

The routed top of 5e585fb, with its GDS, went first through
``signoff run signoff/lns_engine.toml --only slack,electrical`` (39
minutes; the six timing runs go one after the other on one thread). Both
checks passed and failed only on their stale pending rows, which were then
taken off the list:

==========  =======  ==========================================================
Check       Result   Figure
==========  =======  ==========================================================
slack       PASS     setup +5.7 ps, functional mode, slow corner, at
                     ``egr0_ready`` into the egress skid buffers; hold +10.9 ps
                     at the fast corner
electrical  PASS     every input port meets a buffer first
==========  =======  ==========================================================

Each mode and corner, from the reports of that run:

================  ==================================================  ==========
Mode, corner      Worst setup (ps)                                    Worst hold
================  ==================================================  ==========
func, slow        +5.7 (egr0_ready), +6.9 (bank 2's skid into its      +32.7
                  near skid)
func, typical     +89.2 (bank 2's SRAM into its near skid)             +20.3
func, fast        +116.6 (the same)                                    +10.9
shift, slow       +7,843 (reg_rdata[29]; scan_in ports at +8,876)      +32.7
shift, typical    +7,937                                               +20.3
shift, fast       +7,987                                               +10.9
================  ==================================================  ==========

The slice-to-skid paths that missed on dccab58 do not appear among the
worst: the ECO of 5e585fb took their spare hold buffers out.

Whole run
---------

With the two rows gone from the pending list, the whole run on the same
build (``signoff run signoff/lns_engine.toml --record``) was started alone
and took 4 hours 54 minutes; experiments of the layout ran beside it on
separate build folders. Its verdict line:

::

    SIGNOFF PASS lns_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

================  =======  ===============================================================
Check             Result   Figure or note
================  =======  ===============================================================
slack             PASS     setup +5.7 ps (func, slow, ``egr0_ready``), hold +10.9 ps
                           (fast); 153,186 timed endpoints
electrical        PASS     every input port meets a buffer
ir                PASS     VDD 1.06%, VSS 1.20% (``make ir-sum``: 2.05% and 1.77% with
                           the slice)
power             PASS     846.9 mW, each slice at 176.5 mW of its own run
exceptions,       PASS     the timing audits of the shift and the functional mode at the
clocks,                    slow corner ran one after the other on one thread each
constrained, sdc
lvs, drc          PASS     DRC on 623 of 3,111 windows; only rules that stock blocks break
every other       PASS     lock, size, structure, design, equiv, rtl, bench, coverage,
                           gatesim, grid, crossings, mutants, placement, parasitics,
                           corners, macros, routing, levels, goals
================  =======  ===============================================================

The figures went into runs/signoff.csv (``--record``). The handoff views of
the top (LEF and Liberty of each corner, from the ECO's database and its
extraction) were written for this build and collected with
``make handoff``.

Tries toward the flat egress paths, beside the whole run
--------------------------------------------------------

Two ECO-stage tries from the routed database of dccab58, not kept:

* Hold buffers between an input port and its port buffer taken out where
  the port's paths come within 15 ps of setup, with hold repair then
  delaying the loads that miss alone. Only ``egr0_ready`` and
  ``egr1_ready`` qualified, each with one such buffer; ``egr0_ready`` gained
  1.4 ps and ``egr1_ready`` none, so the port's shared delay is not what
  holds the flat paths back.
* The egress skid buffers' 3,600 clock pins behind 135 buffers of their own
  (BUFx4, LVT), one for each of their clock nets, so that they capture
  ``egr*_ready`` later. Hold repair then delayed the same port paths that
  setup needs: the layout read -3.1 ps after the ECO (hold +4.6 ps), and
  the flat run -28.1 ps (TNS -8.8 ns) at the slow corner and hold -11.5 ps
  (TNS -2.2 ns) at the fast one, against -29.2 ps and -2.4 ps.

The flat egress misses come from the reference alone: the top's own
registers are clocked about 29 ps before the mean over all registers, and
moving them later as the plan balances them costs the crossbar outputs
the same time (``The ECO stage after dccab58`` above).

Fifth round: the top around the slice with the 4.32 um gap
===========================================================

The slice's third floorplan (commit 7903af9, ``slice_gaps.rst``) moves its
pins, so the top was placed and routed again around it from the same
netlist, eight threads from the floorplan on. The first such build (with
the floorplan of the top unchanged) read -19.2 ps after its ECO. Its clock
tree explained most of it. A report of each clock gate's branch on the
tree stage's database (arrival at the gate, latest register below it, and
the box of its registers) showed:

==========================================  ==========  ==========  ================
Branch                                      Below gate  Gate's      Registers' box
                                            (ps)        clock (ps)  (um)
==========================================  ==========  ==========  ================
dccab58: bank 2 near skid, spare gate       221.1       339.5       199-590 x 183-280
first rebuild: bank 0 near skid, spare      262.7       331.3       305-589 x 155-500
gate
==========================================  ==========  ==========  ================

In the first rebuild the placer had spilled cells up to 180 um along the
east end beside the north-east slice, 38 near-skid flops of bank 0 in its
corner among them, where the signed-off top kept every cell in the ends
within 60 um of the spine. The tree builder balances every branch to the
deepest, and its trees went 13 to 16 levels deep instead of 11 to 14, with
every register of the top some 30 ps later (latency 573 to 600 ps against
537 to 568 ps). The crossbar outputs into slice 1 paid for it.

The floorplan now closes the ends beyond 60 um from the spine the same way
as the channels between the slices: row pieces and taps removed and a
blockage over them (commit 82a2261). The build from it:

===============================  ==========  ==========  =========
Stage (slow corner)              WNS (ps)    TNS (ps)    Hold, fast
===============================  ==========  ==========  =========
placed, global routes            -22.1       -66         -
clock tree, global routes        -43.5       -2,188      +5.3
routed, extracted                -54.6       -3,330      +1.0
after the ECO, both corners      -3.8        -4          +5.7
loaded
CI gate, one corner a session    +40.4       0           +13.6
===============================  ==========  ==========  =========

Its tree is 10 to 12 levels deep; three delay stages of 18.6 ps stand ahead
of the register tree, since the new slice's view gives a clock tree path
of 325.9 ps where the old one gave 307.6 ps (its latest registers are lane
0's shifter flops, 15 ps after the old slice's latest). The worst paths
after the ECO are bank 2's SRAM into its near skid buffer (-3.8 ps), the
crossbar outputs into slice 1 (+2.4 ps) and ``egr0_ready`` (+2.8 ps).
``make clock-insertion`` reads 603.8 ps with a skew of 65.7 ps at the slow
corner (limits 650 and 120 ps), and the flat check -18.7 ps setup (TNS
-2.3 ns) and -4.7 ps hold (TNS -11 ps) at the egress ports, against -29.2
and -2.4 ps on 5e585fb.

On the same build the slice trunk reaches the slices' clock pins at 248.2
to 257.7 ps at the slow corner on the top's extraction (264.5 to 273.7 ps
on dccab58, the same script), the routed netlists hold 170,858 cells at the
top and 57,025 in each slice, and the SLVT share is 18.14% (``make
slvt-share-final``).

Whole run on the build of 82a2261, stopped
------------------------------------------

With the slice's whole run beside it, the top's whole run on this build
(``signoff run signoff/lns_engine.toml --record``) was started at once.
While both ran, the machine's memory ran out once and the kernel stopped
the slice's run, and a second time a memory guard stopped it (the top's
run went on). After about two hours the top's run had reached:

================  =======  ===============================================================
Check             Result   Figure or note
================  =======  ===============================================================
slack             FAIL     setup -0.8 ps (func, slow) from ``ing3_valid`` into the enable
                           of ingress 3's port clock gate; 2 of 74,740 endpoints miss, by
                           1.5 ps in all
lock, size,       PASS
design,
structure, equiv,
rtl, bench,
coverage,
crossings,
gatesim, mutants,
grid, placement,
power, macros,
lvs, electrical,
parasitics,
corners, drc
ir, routing,      -        not reached
exceptions,
clocks,
constrained, sdc,
levels, goals
================  =======  ===============================================================

It was stopped there, since its verdict could no longer pass, so that the
slice's run could finish alone (it passed, ``slice_gaps.rst``).

Why the flow did not see the miss
---------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. Sign-off reads them after
its extraction. The ECO stage read them once, from the routed database
before any extraction, and kept the register picked then; the CI gate read
them before its parasitics and timed the routed level with ideal clocks.
So the ECO saw the ``ing*_valid`` paths with room, and the gate read
+40.4 ps on a top that sign-off read at -0.8 ps. A script that times the
routed top as sign-off does (one corner, the flow's extraction first, then
the constraints) read -0.55 ps from ``ing3_valid`` and -4.5 ps from
``egr0_ready`` on this build.

Two changes follow. The ECO stage reads the constraints again after each
extraction, and the CI gate, once a level has its tree, reads them after
the parasitics with the clocks propagated. The ECO run again from the
routed database of 82a2261 with the first change:

==================================  ==========  ==========  =========
Timed as                            WNS (ps)    TNS (ps)    Hold (ps)
==================================  ==========  ==========  =========
ECO's own report, both corners      -3.2        -3          +8.4
sign-off's way, script above        -3.2        -3.4        -
new CI gate, both corners           -3.2        -           +8.4
==================================  ==========  ==========  =========

By the script, ``ing3_valid`` now has +1.6 ps, ``ing0_valid`` +2.3 ps,
``egr0_ready`` +2.7 ps and ``egr3_ready`` -0.1 ps; the worst path is bank
2's SRAM into its near skid buffer (-3.2 ps), which sign-off did not list
on the build before. The ECO took 348 spare hold buffers out.

A try not kept: each near skid flop moved 30 um toward its bank's SRAMs
after global placement (bank 2's near skid sits at x = 536 um, beside the
egress skid buffer, 300 um from its SRAMs). The placed top then read
-198.9 ps on global routes (-22.1 ps without it), with bank 2's SRAM into
its near skid still the worst, and the run was stopped.

Sign-off's slack check on the ECO of 34dde5b (``--only slack,electrical``,
38 minutes) read -3.6 ps at ``ing3_valid`` and -3.4 ps at ``ing0_valid``,
both into their port's clock gate, with the same cells and wires as on
82a2261: sign-off's register for the port budgets lay 2.8 ps later. Hold
read +9.4 ps and the electrical check passed. So the flow still cannot
place the port budgets within a few picoseconds of sign-off, which
extracts on its own.

The ports' clock gates
----------------------

A port's clock gate sits at the head of its gated branch and is clocked
about 215 ps ahead of the registers below it, so the input that enables it
has the least time of any port path. Its path runs from the port through
the port buffer (BUFx2, kept by the flow so that every input meets a
buffer) and one gate to the enable, and the BUFx2 drives the long wire
alone (58 ps at a slew of 78 ps).

==================================================  ==========  =================
ECO try from the routed database of 82a2261         WNS (ps)    Ports into their
(timed one corner a session, as sign-off times)                 gates (ps)
==================================================  ==========  =================
34dde5b (constraints read after each extraction)    -3.2        +1.6 to +35.1
setup repair to a 10 ps margin, not kept            -4.3        +1.8 to +35.3
port buffers within 10 or 30 ps of failing made     -3.8        not picked (the
stronger, not kept                                              four egr*_ready
                                                                were)
port buffers that reach a clock gate's enable       -3.1        +18.3 to +27.7
within two cells made BUFx6f (f4c36c1)
==================================================  ==========  =================

Setup repair with a margin gave up at the same place: it weighs each step
against its area, and the worst end (bank 2's SRAM into its near skid) is
out of its reach. Picked by their slack, the ports' buffers were missed,
since with both corners loaded the ECO's register for the port budgets
lies some 30 ps from the one that sign-off picks at the slow corner; the
ports are therefore picked by what they drive. Resized before the hold
repair, the buffers went back to BUFx2 in the later setup repair, so the
step comes after the repairs.

On the build of f4c36c1 (the ECO with both changes, from the routed
database of 82a2261), sign-off's slack and electrical checks alone
(``signoff run signoff/lns_engine.toml --only slack,electrical``, 42
minutes) pass:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.71111 setup_slack_ns=0.001874 hold_slack_ns=0.009405

The worst setup paths at the slow corner in the functional mode are
``egr2_ready`` (+1.9 ps), ``egr3_ready`` (+2.0 ps) and bank 2's SRAM into
its near skid buffer (+2.5 ps); hold is +9.4 ps at the fast corner. The
same build gives ``make clock-insertion`` 603.8 ps with a skew of 65.8 ps
(slow), ``make flat-timing`` -16.3 ps setup (TNS -988 ps) from
``egr3_ready`` and -4.3 ps hold (TNS -9.5 ps) into ``egr1_hdr``, ``make
scan-shift`` 20 chains passing, and an SLVT share of 18.15% (72,363 of
398,638 routed instances). The CI replica on a clean checkout of e5a614a
(19 min 21 s) passed every part and rebuilt both levels' routed DEFs equal
to these builds to the byte; its top gate reads -3.1 ps on the flow's
extraction (listed in signoff/pending) and +8.4 ps hold, its slice gate
+2.5 ps and +6.6 ps.

The top's whole run on this build has not been made: at about five hours
alone it does not fit in what is left of this round, and it is the first
item of the next.

Sign-off's ir and routing checks alone on the same build (``--only
ir,routing``, 42 minutes) pass: VDD 0.97% and VSS 0.92% of the 700 mV
supply against the top's 2%, wire 2,875,800 um. ``checks/ir_sum.py`` on
that run and the slice's whole run adds the two levels to 1.68% (VDD) and
1.42% (VSS), within 3% per rail.
