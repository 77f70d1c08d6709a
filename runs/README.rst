Runs
====

One row for each run that decided something, failed ones included. Each row
names its record in this folder. Overflow is in global-route tracks, WNS and
TNS at the slow corner, hold at the fast corner once a tree is built. The commit is the
one whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, LANES 2
     - both
     - synthesis
     - estimate met by 2 ps (slice), missed by 4 ps (top)
     -
     -
     -
     -
     - 43,258 and 87,259 cells
     - ``synthesis.rst``
   * - top before slimming
     - lns_engine
     - synthesis
     - estimate missed by 6 ps
     -
     -
     -
     -
     - 114,889 cells
     - ``synthesis.rst``
   * - trial placement, first
     - lns_slice
     - global route
     - +25.7 placed, -188 routed
     - 0 placed, -2,511 routed
     - not timed
     - 1,313
     - not routed
     - 61.93% utilization
     - ``trial_placement.rst``
   * - trial placement, first
     - lns_engine
     - global route
     - -14.4 placed, -121 routed
     - -47 placed, -786 routed
     - not timed
     - 11,388
     - not routed
     - 578.45 x 483.84 um die
     - ``trial_placement.rst``
   * - benches and mutants
     - both
     - RTL
     - -
     - -
     - -
     - -
     - -
     - all 15 runs pass; mutants 29/30 and 20/20 (slice), 28/30 and 16/20 (top)
     - ``bench_and_mutants.rst``
   * - first route
     - lns_slice
     - detailed route
     - -82.0 at global route
     - -9,575 at global route
     - +2.0
     - 12,415 (66 in channels)
     - 123
     - 64.68% utilization
     - ``first_route.rst``
   * - first route, stand-in slice views
     - lns_engine
     - detailed route
     - -128.1 extracted
     - -12,781 extracted
     - +1.5 fast
     - 402 (trial)
     - 0
     - 82.29% utilization
     - ``first_route.rst``
   * - band depth trials, 50 and 55 um
     - lns_slice
     - trial global route
     - +7.2 and -39.7 placed
     - -
     - -
     - 1,592 and 706 (trial)
     - 10 (50 um, routed)
     - 61.9% utilization
     - ``port_band.rst``
   * - signed-off slice, commit 45505b3
     - lns_slice
     - GDS, SIGNOFF PASS
     - +9.3 sign-off (-13.8 flow)
     - 0 sign-off
     - +7.5 fast
     - 3,066 trial, 8 in channels
     - 0
     - 64.35% utilization
     - ``port_band.rst``, ``first_signoff.rst``
   * - top, boundary flops by every slice pin
     - lns_engine
     - global route
     - -293.4 at global route
     - -391,341 at global route
     - +5.1 fast
     - -
     - not routed
     - 603.94 x 503.28 um die
     - ``first_signoff.rst``
   * - top, boundary flops by slice outputs, commit 45505b3
     - lns_engine
     - GDS, extracted
     - -233.0 extracted
     - -303,577 extracted
     - +2.1 fast (flat -33.4)
     - -
     - 0 after two passes
     - 76.07% utilization
     - ``first_signoff.rst``
   * - top, crossbar outputs halfway, commit 7a21c6f
     - lns_engine
     - detailed route, extracted
     - -250.9 extracted
     - -224,104 extracted
     - -4.6 fast
     - -
     - 0
     - 76.08% utilization
     - ``first_signoff.rst``
   * - top, second egress skid buffer, commit 35d5fd4
     - lns_engine
     - GDS, whole sign-off
     - -173.9 extracted (flat -119.4)
     - -18,902 extracted (flat -25,394)
     - +10.1 fast (flat -2.4)
     - -
     - 0
     - 76.71% utilization
     - ``first_signoff.rst``
   * - top, first closure round, commit 93ed8cc
     - lns_engine
     - GDS, routed repair, whole sign-off stopped before its verdict
     - -78.8 after the ECO (-166.8 routed; flat -82.4; sign-off -92.1)
     - -57,025 after the ECO (flat -67,056)
     - +7.3 fast (flat +7.3)
     - -
     - 0
     - 76.89% utilization
     - ``top_closure.rst``
   * - top, first egress skid flops moved towards their banks
     - lns_engine
     - global route failed
     - -
     - -
     - -
     - 12,096 nets over 8,258 tracks
     - not routed
     - -
     - ``top_closure.rst``
   * - top, hold repaired after routing only
     - lns_engine
     - GDS, routed repair
     - -92.7 after the ECO (-279.6 routed)
     - -147,453 after the ECO
     - +0.7 fast
     - -
     - 0
     - 76.82% utilization
     - ``top_closure.rst``
   * - top, every crossbar output flop moved halfway
     - lns_engine
     - placement, stopped
     - -479.0 at global route
     - -
     - -
     - -
     - not routed
     - -
     - ``top_closure.rst``
   * - top synthesized anew, 36 um pool channels, commit 23f1244
     - lns_engine
     - GDS, routed repair
     - -167.2 after the ECO (-229.0 routed)
     - -123,462 after the ECO
     - +10.1 fast
     - -
     - 0 after rerouting the nets of 26
     - 76.70% utilization
     - ``top_closure.rst``
   * - top, more area and wider late nets, from the netlist of 23f1244
     - lns_engine
     - detailed routing, stopped
     - -89.6 placed on global routes, -278.3 at global route
     - -132,660 at global route
     - +6.6 fast at global route
     - -
     - 227 after 19 iterations
     - 76.72% utilization
     - ``top_closure.rst``
   * - top, all buffer sizes, lost repair passes taken back
     - lns_engine
     - detailed routing, stopped
     - -54.6 placed on global routes, -171.0 at global route
     - -37,936 at global route
     - +9.9 fast at global route
     - -
     - about 200 after 15 iterations
     - 77.25% utilization
     - ``top_closure.rst``
   * - top without the noise cures, commit d034eb6
     - lns_engine
     - GDS, routed repair, whole sign-off
     - +0.3 after the ECO (-12.3 placed on global routes, -38.2 routed;
       CI gate +32.3; sign-off -7.0; flat -27.3)
     - 0 after the ECO (flat -11,247)
     - +8.3 fast (CI gate +4.2; flat -24.7)
     - -
     - 0
     - 77.03% utilization
     - ``top_closure.rst``
   * - top, scan order through inverters, commit dccab58
     - lns_engine
     - GDS, routed repair, whole sign-off (SIGNOFF OPEN)
     - -5.6 after the ECO (-25.8 routed; CI gate +29.2; sign-off -12.6; flat -29.7)
     - -16 after the ECO (sign-off -29.5 on 6 endpoints; flat -13,007)
     - +11.1 fast (gate +6.1; sign-off +11.0; flat -2.3)
     - -
     - 0
     - 76.46% utilization
     - ``top_closure.rst``
   * - top, register tree delayed in the ECO to meet the slices' mean
     - lns_engine
     - GDS, routed repair, not kept
     - -36.5 after the ECO (flat -37.4)
     - -561 after the ECO (flat -613)
     - +11.1 fast (flat -7.4)
     - -
     - 0
     - 76.46% utilization
     - ``top_closure.rst``
   * - top, north port nets on M6 and M7 from placement on
     - lns_engine
     - routed repair, not kept
     - -23.6 after the ECO (+2.1 placed on global routes, -48.1 at the tree, -63.3 routed)
     - -971 after the ECO
     - +11.6 fast
     - -
     - 0
     - 76.56% utilization
     - ``top_closure.rst``
   * - top ECO, north port nets on M6 and M7, from the routed database of dccab58
     - lns_engine
     - routed repair, not kept
     - -5.6 after the ECO
     - -12 after the ECO
     - +11.1 fast
     - -
     - 0
     - 76.46% utilization
     - ``top_closure.rst``
   * - top ECO, hold buffers out of data pins within 15 ps of missing setup, commit 5e585fb
     - lns_engine
     - routed repair, from the routed database of dccab58
     - -1.8 after the ECO (CI gate +29.5; flat -29.2)
     - -4 after the ECO (flat -8,292)
     - +11.1 fast (gate +6.1; flat -2.4)
     - -
     - 0
     - 76.45% utilization
     - ``top_closure.rst``
   * - top ECO, the same within 40 ps
     - lns_engine
     - routed repair, not kept
     - -3.0 after the ECO (-3.1 with the repair aiming at +10 ps; flat -27.9)
     - -6 after the ECO (flat -6,914)
     - +6.7 fast
     - -
     - 0
     - 76.44% utilization
     - ``top_closure.rst``
   * - slice macro gaps closed to the global router on M2 and M4, M4 alone or M2 alone, or cut to half; a gap of 1.92 um
     - lns_slice
     - trial global route (M4 alone also routed and extracted), not kept
     - M4 alone: -256.0 at global route after repair, -26.7 extracted
     - M4 alone: -241 extracted
     - M4 alone: +8.1 fast
     - channels and gaps: 6 and 0, 0 and 45, 3 and 43, 10 and 751, 23 and 798 (signed-off slice 8 and 217)
     - M4 alone: 0
     - 64.42% utilization (M4 alone)
     - ``slice_gaps.rst``
   * - top sign-off of slack and electrical alone on the build of 5e585fb
     - lns_engine
     - sign-off checks, both pass
     - +5.7 sign-off
     - 0 sign-off
     - +10.9 fast, sign-off
     - -
     - -
     - -
     - ``top_closure.rst``
   * - top ECO, egress skid buffers clocked later by a buffer on each of their clock nets, from the routed database of dccab58
     - lns_engine
     - routed repair, not kept
     - -3.1 after the ECO (flat -28.1)
     - -7 after the ECO (flat -8,826)
     - +4.6 fast (flat -11.5)
     - -
     - 0
     - -
     - ``top_closure.rst``
   * - slice floorplan with a 4.32 um gap under the context macros and a 47.8 um band (4.08 and 5.04 um beside it)
     - lns_slice
     - extracted route, not adopted (the pins move)
     - +2.5 extracted (-4.7 and -78.2 beside it)
     - 0 extracted (-34 and -13,703)
     - +6.6 fast
     - trial: 0 in channels, 2 in gaps, 1 over a macro corner
     - 0
     - 64.18% utilization
     - ``slice_gaps.rst``
   * - top placed and routed anew around the slice with the 4.32 um gap
     - lns_engine
     - routed repair, not kept
     - -19.2 after the ECO (+3.0 placed on global routes, -40.9 routed)
     - -102 after the ECO
     - -0.5 fast
     - -
     - 0
     - 75.14% placed
     - ``slice_gaps.rst``
   * - top whole sign-off on the build of 5e585fb
     - lns_engine
     - GDS, SIGNOFF PASS
     - +5.7 sign-off
     - 0 sign-off
     - +10.9 fast, sign-off
     - -
     - 0
     - 25,946 um2 of cells
     - ``top_closure.rst``
   * - slice with the 4.32 um gap adopted (7903af9), whole sign-off from a work copy before the record
     - lns_slice
     - GDS, every check but the record passes
     - +2.7 sign-off (CI gate +25.7)
     - 0 sign-off
     - +4.7 fast, sign-off (CI gate +13.2)
     - trial: 0 in channels, 2 in gaps, 1 over a macro corner
     - 0
     - 64.18% utilization
     - ``slice_gaps.rst``
   * - top placed and routed around the new slice with the far ends closed (82a2261)
     - lns_engine
     - ECO on the routed database
     - -3.8 after the ECO, both corners loaded (CI gate +40.4; -22.1 placed on global routes, -54.6 routed)
     - -4 after the ECO
     - +5.7 fast (CI gate +13.6)
     - -
     - 0
     - 76.53% utilization
     - ``top_closure.rst``
   * - slice whole sign-off with the record on the build of 7903af9
     - lns_slice
     - GDS, SIGNOFF PASS
     - +2.7 sign-off
     - 0 sign-off
     - +4.7 fast, sign-off
     - trial: 0 in channels, 2 in gaps, 1 over a macro corner
     - 0
     - 10,345 um2 of cells
     - ``slice_gaps.rst``
   * - top whole sign-off on the build of 82a2261, stopped after its slack check failed
     - lns_engine
     - GDS, 20 checks passed, slack FAIL, the rest not reached
     - -0.8 sign-off (ing3_valid into its port's clock gate)
     - -1.5 sign-off (2 endpoints)
     - -
     - top trial route: 216, none at the pin edges
     - 0
     - -
     - ``top_closure.rst``
   * - top ECO with the constraints read after each extraction (34dde5b), slack and electrical in sign-off
     - lns_engine
     - routed repair, sign-off checks
     - -3.6 sign-off (ing3_valid); -3.2 in the ECO
     - -7.0 sign-off
     - +9.4 fast, sign-off
     - -
     - 0
     - -
     - ``top_closure.rst``
   * - top ECO tries, setup repair to a 10 ps margin and port buffers picked by slack, not kept
     - lns_engine
     - routed repair
     - -4.3 and -3.8 after the ECO
     - -4 after the ECO
     - +8.4 fast
     - -
     - 0
     - -
     - ``top_closure.rst``
   * - top place with near skid flops moved 30 um toward their SRAMs, not kept
     - lns_engine
     - placement, stopped
     - -198.9 placed on global routes
     - -50,368
     - -
     - -
     - -
     - 75.15% utilization
     - ``top_closure.rst``
   * - top ECO with the ports' clock gate buffers made BUFx6f (f4c36c1), slack and electrical in sign-off
     - lns_engine
     - routed repair, sign-off checks pass
     - +1.9 sign-off (egr2_ready); -3.1 in the ECO and the CI gate
     - 0 sign-off
     - +9.4 fast, sign-off
     - -
     - 0
     - 26,287 um2 of cells, 76.52% utilization
     - ``top_closure.rst``
   * - top whole sign-off on the build of f4c36c1
     - lns_engine
     - GDS, SIGNOFF PASS (29 checks)
     - +1.9 sign-off (egr2_ready)
     - 0 sign-off
     - +9.4 fast, sign-off
     - top trial route: 216, none at the pin edges
     - 0
     - 26,287 um2 of cells
     - ``top_closure.rst``
   * - pool RTL, top synthesis on the way to the size limit
     - lns_engine
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 121,302 to 103,662 cells (limit 105,000)
     - ``pool_fence.rst``

   * - top with the neighbours' port budgets (c1c0987, slice of 4a26bb3)
     - lns_engine
     - route, extracted (stopped before the eco stage)
     - -398.2 (egr3_ready)
     - -1,891,609
     - -176.7 fast (egress outputs)
     - -
     - -
     - 188,075 cells, 76.98% utilization
     - ``pool_fence.rst``

   * - slice of the pool RTL (4a26bb3)
     - lns_slice
     - GDS, sign-off FAIL (slack, electrical)
     - -70.4 routed, -66.0 sign-off
     - -3,162 routed
     - +7.9 fast
     - 6,206 before repair
     - 0
     - 64.0% routed
     - ``pool_fence.rst``

   * - slice route, losing repair passes taken back (4dbdec5)
     - lns_slice
     - GDS, sign-off FAIL (slack, electrical, record; 26 pass)
     - -37.1 gate, -40.8 sign-off
     - -665 sign-off
     - +8.0 fast
     - -
     - 0
     - 62.07% placed, 64.47% routed
     - ``pool_fence.rst``

   * - top of the pool RTL (8b75a32, slice of 4dbdec5)
     - lns_engine
     - eco stage, GDS; no sign-off run
     - -23.6 eco and gate
     - -799
     - +6.6 fast
     - -
     - 0
     - 172,224 cells, 76.69% utilization
     - ``pool_fence.rst``

   * - slice with the top's hold share alone (RTL of 1da7312)
     - lns_slice
     - GDS, gate only
     - -46.0 gate
     - -
     - +6.3 fast
     - -
     - 0
     - 61.23% at the floorplan
     - ``port_budgets.rst``

   * - slice with budgets and later distance and result registers (83feea6)
     - lns_slice
     - GDS, SIGNOFF PASS (28 checks)
     - +3.4 gate, +10.0 sign-off
     - 0
     - +5.8 fast
     - -
     - 0
     - 64.13% routed
     - ``port_budgets.rst``

   * - top with the neighbours' budgets and later egress registers (e8cb949)
     - lns_engine
     - global route (stopped)
     - -418.3 (egress outputs after hold buffers)
     - -
     - -36.4 fast at the tree stage
     - -
     - -
     - -
     - ``port_budgets.rst``

   * - top of this round (8d61b21, slice of 83feea6)
     - lns_engine
     - eco stage, GDS; sign-off slack, electrical and clocks alone
     - -27.1 eco and gate
     - -123
     - +5.5 fast
     - -
     - 0
     - 180,636 cells, 76.76% utilization
     - ``port_budgets.rst``

   * - slice of the due-mark RTL, route stage only (b9ea14c)
     - lns_slice
     - routed, gate only
     - -32.8 gate
     - -2,078
     - +7.6 fast
     - -
     - 0
     - 61.15% at the floorplan
     - ``pool_due.rst``

   * - slice with its eco stage, three rounds (b9ea14c)
     - lns_slice
     - eco stage, gate only
     - -9.7 gate (``scan_out[3]``)
     - -40
     - +9.5 fast
     - -
     - 0
     - 64.02% routed
     - ``pool_due.rst``

   * - slice with scan chains ending by their pins (f0a183d)
     - lns_slice
     - GDS, SIGNOFF PASS (28 checks)
     - +17.4 gate, +8.3 sign-off
     - 0
     - +8.0 fast
     - -
     - 0
     - 63.95% routed
     - ``pool_due.rst``

   * - top of the due-mark RTL (fa10883, slice of f0a183d)
     - lns_engine
     - eco stage, GDS; sign-off in parts, slack open, not all ended
     - -19.6 eco and gate
     - -669
     - +10.2 fast
     - -
     - 0
     - 166,963 cells, 76.12% utilization
     - ``pool_due.rst``

   * - top with the hold buffers on late paths taken out (trial, not kept)
     - lns_engine
     - eco stage
     - -11.4 eco
     - -38
     - +5.0 fast
     - -
     - 0
     - 166,889 cells, 76.12% utilization
     - ``pool_due.rst``

   * - top with two clock stages added on the extraction (trial, not kept)
     - lns_engine
     - eco stage
     - -22.0 eco
     - -1,204
     - +5.4 fast
     - -
     - 0
     - 166,109 cells, 76.10% utilization
     - ``pool_due.rst``

   * - top of the block-search RTL, trial (106,639 cells)
     - lns_engine
     - synthesis
     - estimate missed by 4 ps
     -
     -
     -
     -
     - 106,639 cells, over the 105,000 limit; not kept
     - ``pool_search.rst``

   * - slice of the block-search RTL, eco repair to 0 ps (eb49840)
     - lns_slice
     - eco stage, gate only
     - -7.2 gate
     - -
     - +9.2 fast
     - -
     - 0
     - -
     - ``pool_search.rst``

   * - slice with eco repair to 8 ps (d080576)
     - lns_slice
     - GDS, SIGNOFF FAIL (slack, ir)
     - +5.7 gate, -7.6 sign-off
     - -7.6
     - +9.4 fast
     - -
     - 0
     - 64.43% routed
     - ``pool_search.rst``

   * - slice with eco repair to 16 ps and a 10 ps target (trial, not kept)
     - lns_slice
     - eco stage, gate only
     - +0.6 gate
     - 0
     - +10.2 fast
     - -
     - 0
     - -
     - ``pool_search.rst``

   * - top of the block-search RTL (cc53de6, slice of d080576)
     - lns_engine
     - eco stage, GDS; sign-off in parts
     - -37.4 eco and gate
     - -3,506
     - +5.8 fast
     - -
     - 0
     - 175,524 cells, 76.36% utilization
     - ``pool_search.rst``

   * - slice on sign-off's extraction (51b43db, RTL of d080576)
     - lns_slice
     - GDS, SIGNOFF FAIL (slack on a stale pending row, ir)
     - -2.3 gate, +1.7 sign-off
     - -2
     - +9.5 fast
     - -
     - 0
     - VSS drop 1.09%
     - ``pool_pairs.rst``

   * - top of the two-lane force RTL (19156e0, 946ffcb, slice of 51b43db)
     - lns_engine
     - eco stage
     - -107.3 eco and gate
     - -5,457
     - +7.2 fast
     - -
     - 0
     - 103,926 cells at synthesis
     - ``grid_and_gates.rst``

   * - slice with M5 straps near every channel's row ends (2835a01)
     - lns_slice
     - GDS, SIGNOFF PASS
     - +22.6 gate, +24.0 sign-off
     - 0
     - +7.4 fast
     - -
     - 0
     - 64.22% routed, VDD 0.51%, VSS 0.57%
     - ``grid_and_gates.rst``

   * - top with split near skid gates and sized scan flops (a7eb201, slice of 2835a01)
     - lns_engine
     - eco stage, GDS; sign-off in parts
     - -3.6 eco and gate
     - -6.7
     - +5.5 fast
     - -
     - 0
     - 170,359 cells, 76.42% utilization
     - ``grid_and_gates.rst``

   * - top with the last late start flop in an SLVT cell (ec96bc4, slice of 2835a01)
     - lns_engine
     - eco stage, GDS; sign-off slack and electrical
     - +4.6 eco and gate, +4.3 sign-off
     - 0
     - +5.3 fast
     - -
     - 0
     - 170,359 cells, 76.42% utilization
     - ``grid_and_gates.rst``
