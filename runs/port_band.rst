A deeper port band for the slice
================================

The first route of the slice (``first_route.rst``) left 123 router
violations and 12,415 tracks of global-route overflow, nearly all of it
horizontal and in the port band beside the lanes' datapaths (x of 30 to
80 um and 200 to 240 um). Every horizontal wire of the slice runs in the
band, because the macros close M1 to M4 and M5 is vertical, and the 40.5 um
band was about 67% full of cells. The violations sat where the way
channels' wires turn into the band, and the routed database could not be
extracted while its shorts remained.

The band was made deeper at the same 62% utilization, so the slice becomes
narrower and the way channels shrink towards the plan's 18 um. Each depth
was judged at the trial global route (``make groute-slice`` in a separate
build folder, seven threads), on the netlist of commit 45bcc55.

=============  ==========  =================  ===========  ==========  ================
Band depth     Channels    Slice die (um)     Placed WNS   Trial GR    Trial GR WNS
                                                           overflow    (no repair)
=============  ==========  =================  ===========  ==========  ================
40.5 um        22.63 um    281.23 x 168.48    -8.3 ps      6,478       -252.6 ps
50 um          19.87 um    267.41 x 177.12    +7.2 ps      1,592       -71.9 ps
55 um          18.05 um    258.34 x 183.60    -39.7 ps     706         -187.2 ps
=============  ==========  =================  ===========  ==========  ================

At 55 um the band's far rows are so far from the pin edge that the lane
logic stretches between the SRAMs and the ports, and both placed and
routed slack fall. The 50 um band was taken through the clock tree and
routing. After repair at global route it read -68.3 ps (TNS -4,071 ps),
and the router left 10 violations, all M4 spacing at the top pin of each
counter macro, where it abuts the context macro above it. The counter
macro now stands 0.96 um (20 M4 tracks) below its context macro.

The same run showed ``res_ready`` reaching the enables of the result skid
buffer's clock gates as the worst paths (-68 ps). The skid buffer was
changed in the RTL: the spare register's gate now opens whenever the spare
is empty and data is offered, and the output register holds by a
multiplexer, so the receiver's ready no longer reaches any gate enable
(the benches pass with it, see the README's table).

Result
------

Commit of this record, ``make views-slice gds-slice``, eight threads. From
floorplan to GDS the slice took about five minutes, and detailed routing
44 s.

=============================  =================  ============  ==========  ===========  ======
Stage                          Setup WNS / TNS    Hold WNS      Overflow    Utilization  DRC
=============================  =================  ============  ==========  ===========  ======
Placement (ideal clock)        +22.4 / 0 ps       -             -           61.97%       -
Global route after repair      -11.7 / -108 ps    +8.7 ps       789         -            -
Detailed route, extracted      -10.7 / -11 ps     +7.2 ps       -           64.21%       0
=============================  =================  ============  ==========  ===========  ======

Of the 789 tracks of overflow after repair, 630 lie in the band, 151 under
and beside the hash macros and 8 in channel 3, on two gcell edges at the
gap between a counter and a context macro. The trial global route of this
netlist was not run. The tree reaches registers at 262 to 274 ps with
11.4 ps of skew (tree builder's figure). The one setup miss left is a
context SRAM read into ``u_lane0.l2_context[18]``, on the SRAM's typical
view, so it is an estimate.
