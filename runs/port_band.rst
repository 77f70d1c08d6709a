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

The 50 um band with the macro gap and the new skid buffer first routed
with no violation and extracted at -0.04 ps. Its first whole sign-off run
then found three faults of the layout, each fixed in the flow:

* Net and cell of each channel floor clock buffer shared a name, so the
  sign-off command's Verilog reader refused the netlist.
* The channel buffers' wells reached no tap, because the blockages that
  close the channels also kept the fillers out. The blockages now go
  before fill.
* The GDS drew the SRAMs' abstract blockages as metal, 24 nm from their
  pins (70 M4 spacing markers in the sampled windows). SRAM cells now stay
  empty, as the kit has no layout for them.

It also read 1.58% (VDD) and 1.65% (VSS) of static drop at the channel
floors against the slice's 1%, with the M5 straps 10.8 um apart. At 5.4 um
the drop is 0.99% and 0.57%, but the straps' via stacks cost the band
tracks: one repair at global route left -91 ps. Setup repair there now runs
in up to three passes, each legalized and routed again (-137, -27.9 and
-26.2 ps).

The slice that was signed off was built at commit 45505b3 with
``make views-slice gds-slice``, six threads from the floorplan to the clock
tree and eight from routing on.

=============================  =================  ============  ==========  ===========  ======
Stage                          Setup WNS / TNS    Hold WNS      Overflow    Utilization  DRC
=============================  =================  ============  ==========  ===========  ======
Placement (ideal clock)        +41.3 / 0 ps       -             -           62.09%       -
Global route after repair      -26.1 / -156 ps    +8.0 ps       2,127       -            -
Detailed route, extracted      -13.8 / -14 ps     +7.3 ps       -           64.35%       0
Sign-off, every corner         +9.3 ps            +7.5 ps       -           -            0
=============================  =================  ============  ==========  ===========  ======

Of the 2,127 tracks of overflow after repair, 2,013 lie in the band, 100
under and beside the hash macros and 14 in the way channels (channel 3:
11, at the gap between a counter and a context macro). The tree builder
reached the registers at 291.6 to 302.8 ps with 11.3 ps of skew. The sign-off
figures are in ``first_signoff.rst``.
