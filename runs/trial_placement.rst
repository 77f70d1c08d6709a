Trial placement of both levels
==============================

The first synthesized netlists were placed at both levels, with setup repair
at the slow corner, and then routed globally once to see where the wires
crowd. Clocks are ideal and the scan chains are not yet stitched. The SRAMs
have only a typical view, so every slack that passes one is an estimate.

Sizes
-----

The slice netlist holds 8,783 um2 of cells once each flop is counted as its
SDFH twin, and 19,663 um2 of SRAMs. Placement added 4% in buffers, so the core
is sized for 62% with that allowance.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Slice core                 280.37 x 167.40 um (die 281.23 x 168.48 um)
Port band                  41.4 um under the 126 um columns
Channels                   22.63 um, five of them
Slice utilization          61.16% at the floorplan, 61.93% placed
Top die                    578.45 x 483.84 um (1.196:1)
Spine                      142.56 um
Channel between slices     11.664 um, no rows
=========================  ==============================================

The top fixes the slice's shape. Two slices and the 11.664 um channel set
the top's width, the aspect ratio then sets its height, and the slices leave
the rest to the spine. A slice at 62% with a spine of at least 140 um must be
at least about 280 um wide, so the band can be at most about 41 um and the
channels come out at 22.6 um. That is wider than the 18 um the SRAM pins and
buses need.

Slice
-----

The first global route overflowed on 30,381 tracks, 11% of the die. The
placer had put lane logic in the upper channels, such as the context read
multiplexer, which takes data from four ways in two channels. M1 to M4 are
blocked over the SRAMs and M5 runs north to south, so such a net can only
join two channels through the band, and the router left it on the die's top
edge and over the columns instead. Every cell now goes to the band or under
the hash macros, and a blockage closes each channel, keeping its rows and end
taps. A net that feeds SRAM inputs in two channels, such as write data or an
address, gets one buffer for each channel, placed under its column after
global placement. The rest of the overflow lay in the band, in the gcells
over the M2 to M5 via stacks of the M5 straps, and the strap pitch went from
5.4 um to 10.8 um.

==========================================  =========  ==========  ==========
Step                                        Overflow   Placed WNS  Routed WNS
==========================================  =========  ==========  ==========
Cells free, 36 um band                      30,381     -30.5 ps    -1141 ps
Rows removed above 20 um channel mouths     8,684      17.7 ps     -499 ps
Channel buffers added                       6,201      16.6 ps     -472 ps
Band 40.5 um, channels 22.63 um             5,487      9.5 ps      -484 ps
No channel mouths                           1,772      7.2 ps      -176 ps
M5 straps at 10.8 um                        951        -7.0 ps     -319 ps
Buffers moved under their columns           951        29.8 ps     -13 ps
Rows kept under a blockage (final)          1,313      25.7 ps     -188 ps
==========================================  =========  ==========  ==========

Overflow is in tracks, and WNS is at the slow corner.

The last row keeps the channel rows so that the core, which sign-off reads
from the rows, stays whole. Of its 1,313 tracks of overflow, 6 lie in the
channels, 6 over the columns and 1,301 in the band, mostly under the two
back-to-back column pairs of each lane. The routed WNS is
on the context read data, which the SRAM drives unbuffered for about 130 um
down its channel (-188 ps). Repair after global routing, or a buffer at each
channel floor, is expected to cover it.

Top
---

With the pool centred in the east half, the route overflowed on 35,618
tracks around the pool. Cells in the pool channels reached the rest of the
spine only over the macros on M6. Moving the pool rows against the slices
made it worse (71,357 tracks), because the slice pins above the pool then
compete with the banks' buses in the channels. The pool now stands at the
east end of the spine, 40 um short of the egress pins, and the overflow
fell to 11,388 tracks, 10,881 of them over the pool and none at the pin
edges. Most of what remains is the egress data, which leaves the banks
west of the pool and passes over it to the east edge. Closing the pool
channels to cells raised it to 15,679 tracks, so they stay open.

=====================  =========  ==========  ==========
Figure                 Value      Slow WNS    Slow TNS
=====================  =========  ==========  ==========
Placed                 80.26%     -14.4 ps    -47.2 ps
Global route           11,388     -121.3 ps   -785.7 ps
=====================  =========  ==========  ==========

The worst placed path runs from a pool bank's scan pointer to its SRAM's
chip enable.

Not checked
-----------

Hold and the fast corner were not looked at, and neither were clock trees,
detailed routing and IR drop. The scan chains are not stitched. The top
was placed on the slice's views taken from the placed slice, with ideal
clocks.
