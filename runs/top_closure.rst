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
