The gaps under the slice's context macros
=========================================

The trial global route of the slice should show no overflow in its macro
channels. Each column hangs a context macro 0.96 um (20 M4 tracks)
above its counter macro, a gap kept so that the router can leave the
counter's top pins on M4 (``port_band.rst``). The gap runs across the
whole column, two macros wide.

The congestion map (``flow/common/congestion_map.py``) now also sums the
overflow by region: over a macro, in a gap between two macros stacked in a
column, in a channel between macro columns that face each other, or
elsewhere (the port band). All figures below are from the trial global
route (``make groute-slice``, six threads) on the placement of the
signed-off slice, commit 45505b3, unless a row says otherwise.

============================================================  ========  ==========  ===========  =========
Trial global route                                            Channels  Macro gaps  Over macros  Elsewhere
============================================================  ========  ==========  ===========  =========
Signed-off slice (1,022 tracks over the adjusted capacity)    8         217         0            797
Gaps closed to M2 and M4, but 1 um at each side edge          6         0           7            1,402
Gaps closed to M4 alone                                       0         45          0            1,064
Gaps closed to M2 alone                                       3         43          0            1,242
Gaps cut to half their capacity on M2 and M4                  10        751         3            986
Gap of 1.92 um (40 tracks), die unchanged, placed anew         23        798         1            446
Band's top 6 um at 50% cell density, placed anew              1         114         0            652
Band's top 6 um at 30% cell density, placed anew              7         283         0            611
Band's top 10 um at 50% cell density, placed anew             8         199         1            239
Gap 4.08 um, band 48 um (column floor 49.20 um)               14        2           8            1,071
The same, mouth corners kept free over 12 x 8 um              4         0           7            933
The same with 16 x 10 um                                      5         0           14           1,924
Gap 3.12 um, band 49 um, 8 x 5 um corners                     27        238         1            1,132
Gap 3.744 um, band 48.4 um, 12 x 8 um corners                 0         0           134          2,355
Gap 4.32 um, band 47.8 um, 12 x 8 um corners (floor 48.96)    0         2           1            904
Gap 5.04 um, band 47 um, 12 x 8 um corners                    0         0           0            1,793
============================================================  ========  ==========  ===========  =========

Overflow here is counted against each routing cell's capacity less the
25% that the trial route holds back on every signal layer, as the route
stage does. The router's last message on the signed-off slice's trial
reads that all 846 routing cell edges over that capacity still have free
tracks, so no edge is over its full track count; the milestone is read
against the held-back capacity all the same.

The 8 tracks in the channels lie where the gaps open into them, and the
217 in the gaps lie mostly in the column at x = 36 to 70 um, between
channels 0 and 1, and at x = 195 um. The nets there are SRAM read data, for example context
way 0 of lane 0 (pins facing channel 0) to the way multiplexer at x = 75 um
beside channel 1: the router takes the gap as a short way across the
column instead of the crowded top rows of the band.

The closures were made by capacity adjustments of the global router over
each gap, widened by 0.45 um above and below so that they reach the routing
cells that the gap crosses. Closing the gaps moves their wires into the band, where the
overflow grows by 267 to 605 tracks, and then onto the channels' floors. A
wider gap draws more of the read data into it and overflows more.

The band's top rows, under the columns, carry the most horizontal overflow
(240 tracks between y = 45 and 52 um on the signed-off slice's trial), so
the last three rows kept the cells there at a lower density. The placement
moved with each, and the gaps' share did not follow the density: these
were not routed further.

The closure on M4 alone was taken through the slice's routing (the clock
tree of 45505b3, eight threads): the router left no violation, but the
read data of lane 0's context macros lost their short way. The global
route read -256.0 ps after repair (context way 1 into ``l2_context``), and
the extracted route -26.7 ps with -241 ps TNS, against -13.8 ps and
-13.8 ps for the signed-off slice. None of these changes was kept: the
signed-off slice stands, and the gaps' overflow stays open. Removing it
takes a floorplan in which the read data of the ways that share a lane's
multiplexer do not cross a column, which means a new slice and a new top.

A gap that carries the crossing
-------------------------------

Since the read data take the gap however it is priced, the last rows make
the gap wide enough to carry them: the counters hang lower, the band
becomes shallower by the same amount, and the die stays 264.816 x
179.280 um. The gap and the column's floor stay on the M4 track grid. Rows
with a gap of 4 um or more are counted with gaps of up to 6 um taken as
macro gaps. Each row is a new floorplan and placement of the netlist of
45505b3.

Three of them were taken through the slice's routing and extraction (clock
tree, routing and final stage of the flow, eight threads):

=========================================  ==========  =========  ==========  ====  ===========
Floorplan                                  Routed WNS  TNS        Hold, fast  DRC   Utilization
                                           (ps)        (ps)       (ps)              routed
=========================================  ==========  =========  ==========  ====  ===========
Signed-off slice (45505b3)                 -13.8       -13.8      +7.3        0     64.35%
Gap 4.08 um, band 48 um, 12 x 8 corners    -4.7        -34        +7.5        0     64.23%
Gap 4.32 um, band 47.8 um, 12 x 8 corners  +2.5        0          +6.6        0     64.18%
Gap 5.04 um, band 47 um, 12 x 8 corners    -78.2       -13,703    +5.4        0     64.36%
=========================================  ==========  =========  ==========  ====  ===========

The 5.04 um gap lost its setup repair on the global routes (a second pass
went from -71.7 to -153.0 ps and ended it); the 4.32 um gap routed better
than the signed-off slice, with its worst paths at the ports (``rst_n``,
``res_ready``, ``dsc_hdr``). Its trial route leaves 2 tracks in the gap of
lane 0's column and 1 over a macro's lower corner, 3 in all against 225.

None of these was adopted in this round: the slice's pins move with the
floorplan (a diff of the two LEFs runs to 4,884 lines, most of them pin
places), so the top must be placed and routed again around the new slice and
both levels signed off again, which does not fit beside the top's whole run
of 5e585fb. The floorplan of the 4.32 um gap is the starting point of the next round,
with the pins held where the top expects them.

The same floorplan was then built with every signal pin held at its place
in the signed-off slice (1,231 pins and the clock pin, read from its DEF),
so that the top could keep its routes. Its trial route had 132 tracks over
the counter macros' upper corners, and its extracted route read -49.4 ps
(TNS -4.8 ns, hold +5.4 ps, no router violation): the band's placement
follows the pins' order, and the floorplan and the pins are to be settled
together, with the top rebuilt around them.

The top was then placed and routed anew around the slice of the 4.32 um
gap with its own pins (its views from that extracted route, the flow of
the top unchanged, eight threads). The placed top read +3.0 ps on global
routes, the route stage -40.9 ps (TNS -1,735 ps), and after the ECO
-19.2 ps (TNS -102 ps) with hold at -0.5 ps at the fast corner. The worst
paths run from crossbar output 1 into slice 1, as in the earlier place-to-
ECO run of the top (``top_closure.rst``), and from bank 2's SRAM into its
near skid buffer. Adopting the new slice therefore also asks for closure
work at the top.

The gap adopted
---------------

The floorplan of the 4.32 um gap, with the pins where the pin placer puts
them, is now the slice's (commit 7903af9). A clean build of it from the
committed scripts repeats the trial build above to the byte (floorplan,
placement, tree, routed DEF, netlist, extraction, LEF and the three
Liberty views). Its CI gate reads setup +25.7 ps and hold +13.2 ps at the
extracted route, one corner a session (+17.3 and +13.2 ps for the old
slice).

A whole sign-off of it from a work copy of the repository, before the
record, failed only its record check, since runs/signoff.csv still held
the old slice's wire length (735,530 um against 751,623 um). The whole run
on the same build from the repository (``signoff run
signoff/lns_slice.toml --record``, alone, 12 minutes) then ended in
``SIGNOFF PASS lns_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Setup reads +2.7 ps and hold +4.7 ps,
against +9.3 ps and +7.5 ps for the old slice; power 176.5 mW, wire
735,532 um, cells 10,345 um2. Its figures are in runs/signoff.csv.

The congestion map now takes gaps of up to 6 um between stacked macros as
macro gaps (3 um before), so that its summary finds the new gaps; on the
old slice's trial route it reads the same 8, 217, 0 and 797 tracks as
before. ``doc/images/lns_slice_congestion.png`` is drawn from the new
slice's trial route.

The top was placed and routed again around it (``top_closure.rst``, fifth
round).
