# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its ECO, at commit 23f1244: four slices around the spine, the pool in its east half](doc/images/lns_engine_eco.png)

`lns_slice` is signed off (SIGNOFF PASS). `lns_engine` is routed to a GDS
with no router violation but is not signed off: setup misses at the slow
corner by about 80 ps on paths across the spine, and its latest flops are
clocked 9 ps later than the insertion limit (runs/top_closure.rst).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, every check | runs/first_signoff.rst (45505b3) |
| Sign-off, top | SIGNOFF PASS | not signed off: the whole run on the build of 93ed8cc passes design, bench, coverage, mutants, gatesim, equivalence, crossings, placement, grid, power, DRC, LVS, macros, electrical and corners, and leaves slack open (setup -92.1 ps); see runs/top_closure.rst for the checks it had not reported when this landed | runs/top_closure.rst (93ed8cc) |
| Core clock, slice | 711.111 ps | +9.3 ps setup at sign-off, every corner and mode; CI gate +17.3 ps | runs/port_band.rst, CI at a8db628 |
| Core clock, top | 711.111 ps | -92.1 ps in sign-off; -78.8 ps WNS, -57.0 ns TNS routed, repaired and extracted; flat -82.4 ps, -67.1 ns; -113.7 ps in the CI gate of the build that repeats | runs/top_closure.rst (93ed8cc, 23f1244) |
| Hold | met at the fast corner | slice +7.5 ps at sign-off; top passes in sign-off, +7.3 ps (eco stage), +7.3 ps flat, +2.8 ps in the CI gate | runs/first_signoff.rst, runs/top_closure.rst (93ed8cc, 23f1244) |
| Router violations | none | 0 at both levels | runs/first_signoff.rst, runs/top_closure.rst |
| Global-route overflow | none in macro channels | slice 3,066 tracks at the trial route, 8 of them in the channels | runs/port_band.rst |
| Cells | about 295,000 instances as placed | 43,772 per slice and 102,703 at the top at synthesis (277,791 in all); 58,258 per slice and 191,181 at the top routed, buffers and tree included (424,213) | runs/first_signoff.rst, runs/top_closure.rst |
| Slice utilization | 62% at first placement | 62.09% | runs/port_band.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 659.0 ps, skew 97.3 ps (slow corner, flat, every flop and SRAM); 409.9 ps and 67.1 ps fast | runs/top_closure.rst (93ed8cc, make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.99% (VDD) and 0.57% (VSS); top 0.98% on VDD with the specification's feeds | runs/first_signoff.rst, runs/top_closure.rst (93ed8cc) |
| SLVT share | at most 25% | 13.71% of the routed instances | runs/top_closure.rst (93ed8cc, make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists | runs/top_closure.rst (93ed8cc, make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench at 35d5fd4 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.327 (random sessions) | bench at 35d5fd4 |
| Lane latency | at most 10 cycles | 10 | bench at 35d5fd4 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.64% and 99.40% | runs/first_signoff.rst |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 20, top 30 and 17 | runs/bench_and_mutants.rst |

The slice's figures come from its signed-off build at commit 45505b3, the
top's from the build of commit 93ed8cc on those slice views, whose netlist
came from the synthesis of 35d5fd4's constraints. A clean checkout of the
newest commit repeats the signed-off slice exactly, and synthesizes the top
anew: that top routes with 36 um pool channels and reads about 90 ps worse
after its ECO (-167.2 ps), as runs/top_closure.rst shows. SRAM paths rest on
typical-only views and are estimates.

## Test command

    make -j3 ci

It lints the RTL, synthesizes both levels and proves each netlist equal to
the RTL, runs the layout flow of the slice and then of the top through
detailed routing and, at the top, a timing repair on the routed database
(the eco stage), and holds each routed database to a gate
(checks/flow_gate.tcl): no endpoint untimed in both modes, no constraint
that matches nothing, legal macros, every supply pin connected, no unrouted
net, and no router violation or negative slack that signoff/pending does not
list. The slice's views for the top come from its routed and extracted
database. It then runs the floorplan and scan check, the early sign-off on
both placed DEFs, the SLVT share, and the sign-off command `signoff` (a
needed tool) with `--only lock,design,bench,mutants` at both levels.
`.ci/run` installs what it uses and calls it. On a clean checkout of commit
23f1244 it took 24 minutes, with the slice's and the top's layout running
beside the sign-off command's benches and mutants. Its slice is the
signed-off one to the byte (routed database, LEF and Liberty), and its gate
read setup +17.3 ps and hold +13.2 ps at the slice, and setup -113.7 ps
(listed) and hold +2.8 ps at the top.

`make signoff` runs the whole sign-off at both levels from the routed GDS,
then the project's own checks: flat timing of both levels' netlists with
their parasitics (`make flat-timing`), flat clock insertion and skew
(`make clock-insertion`), the sum of both levels' static drops
(`make ir-sum`), a shift through every scan chain of the routed netlists
(`make scan-shift`), the SLVT share of the routed netlists
(`make slvt-share-final`) and the floorplan check. It fails at the end if
any part failed. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF
and SDC of both levels in build/handoff/.

The tools and which one runs each step are in tools/README.rst. The
project's own checks are in checks/, with their bad inputs in tests/cases/.

## RTL freeze

The RTL is frozen at commit 8e3ff60 (egress skid buffer by the bank). A later change needs a reason from a
report, a review or a failing test, recorded in runs/ or
doc/design_review.rst.

## Closed

- `lns_slice` passes every check of the sign-off command, with its figures
  recorded in runs/signoff.csv.
- Both testbenches pass every run, with a directed case for each finding of
  the design review (doc/design_review.rst), and the four-state run passes.
  Coverage is 100% of lines and branches at the slice and 99.6% and 99.4%
  at the top. The mutant bars are met at both levels.
- The Murphi models pass (`make model`); their scope and the rules they
  settled are in the specification, section "Models".
- Both levels route with no router violation, and the GDS of both is built.
- The top's static drop is within its 2% on VDD with the specification's
  feeds (0.98%), and its DRC, LVS, grid, macros, electrical, power and
  corners checks pass in the whole run on the build of 93ed8cc.

## Open

- The top misses setup at the slow corner: -92.1 ps in sign-off and
  -78.8 ps in the flow after its ECO (flat -82.4 ps, -67.1 ns TNS) on the
  build of 93ed8cc, and -167.2 ps on the build that a clean checkout
  repeats. The worst paths are the `egr*_ready` inputs into the load
  enables of the egress port flops, crossbar outputs into the east slices,
  and pool reads of the west banks into their skid buffers.
- Clock insertion reaches 659.0 ps at the latest top flop against 650 ps;
  the top tree's upper stages are slow on their routed wires.
- The placed top reads -41 to -131 ps at global route, outside the 5% that
  the trial floorplan asked for, and the slice's trial global route still
  overflows by 8 tracks in its way channels.
- The top's whole sign-off has not reached its verdict when this landed
  (runs/top_closure.rst names what it had reported), so the sum of both
  levels' drops (`make ir-sum`) has not run.
- Survivors of the mutant draw that no test can catch are explained in the
  bench record: slice 22, top 92, 99 and 109 change no output.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
