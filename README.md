# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine: four slices around the spine, the pool in its east half](doc/images/lns_engine_route.png)

`lns_slice` is signed off (SIGNOFF PASS). `lns_engine` is routed to a GDS
with no router violation but is not signed off: setup misses at the slow
corner on paths across the spine, and its static drop is far over its share
(runs/first_signoff.rst).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, every check | runs/first_signoff.rst (45505b3) |
| Sign-off, top | SIGNOFF PASS | no verdict yet: the whole run had reported 22 checks when this landed, with slack and electrical open and the rest passing apart from stale pending rows | runs/first_signoff.rst (35d5fd4) |
| Core clock, slice | 711.111 ps | +9.3 ps setup at sign-off, every corner and mode; CI gate +17.3 ps | runs/port_band.rst, CI at a8db628 |
| Core clock, top | 711.111 ps | -173.9 ps WNS, -18.9 ns TNS routed and extracted; flat -119.4 ps; CI gate -76.2 ps | runs/first_signoff.rst (35d5fd4), CI at a8db628 |
| Hold | met at the fast corner | slice +7.5 ps at sign-off; top +10.1 ps (route stage), -2.4 ps flat, -2.3 ps CI gate | runs/first_signoff.rst |
| Router violations | none | 0 at both levels | runs/first_signoff.rst |
| Global-route overflow | none in macro channels | slice 3,066 tracks at the trial route, 8 of them in the channels | runs/port_band.rst |
| Cells | about 295,000 instances as placed | 43,772 per slice and 102,703 at the top at synthesis (277,791 in all); 58,258 per slice and 182,179 at the top routed, buffers and tree included (415,211) | runs/first_signoff.rst |
| Slice utilization | 62% at first placement | 62.09% | runs/port_band.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 608.2 ps, skew 106.1 ps (slow corner, flat, every flop and SRAM) | runs/first_signoff.rst (make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.99% (VDD) and 0.57% (VSS); top 12.9% on VDD, read from the sign-off run's files before it reported | runs/first_signoff.rst |
| SLVT share | at most 25% | 16.43% of the routed instances | runs/first_signoff.rst (make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists | runs/first_signoff.rst (make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench at 35d5fd4 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.327 (random sessions) | bench at 35d5fd4 |
| Lane latency | at most 10 cycles | 10 | bench at 35d5fd4 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.64% and 99.40% | runs/first_signoff.rst |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 20, top 30 and 17 | runs/bench_and_mutants.rst |

The slice's figures come from its signed-off build at commit 45505b3, the
top's from commit 35d5fd4, on those slice views. The CI gate figures come
from a clean checkout at commit a8db628, which builds both levels with eight
threads at every stage and lands on other results than the runs above. SRAM
paths rest on typical-only views and are estimates.

## Test command

    make -j3 ci

It lints the RTL, synthesizes both levels and proves each netlist equal to
the RTL, runs the layout flow of the slice and then of the top through
detailed routing, and holds each routed database to a gate
(checks/flow_gate.tcl): no endpoint untimed in both modes, no constraint
that matches nothing, legal macros, every supply pin connected, no unrouted
net, and no router violation or negative slack that signoff/pending does not
list. The slice's views for the top come from its routed and extracted
database. It then runs the floorplan and scan check, the early sign-off on
both placed DEFs, the SLVT share, and the sign-off command `signoff` (a
needed tool) with `--only lock,design,bench,mutants` at both levels.
`.ci/run` installs what it uses and calls it. On a clean checkout of commit
a8db628 it took 22 minutes, with the slice's and the top's layout running
beside the sign-off command's benches and mutants.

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

## Open

- The top misses setup at the slow corner, by 174 ps in the route stage's
  extraction at commit 35d5fd4 (-76 ps in the CI gate's rebuild), on paths
  across the spine: slice scan outputs to the north-edge scan ports in the
  functional mode, pool reads of the west banks into the egress skid
  buffers, and crossbar outputs into the east slices.
- Flat timing of both levels fails: setup -119.4 ps at the slow corner, and
  hold -2.4 ps at the fast corner on egress outputs whose flops are clocked
  ahead of the mean arrival that their port budget counts from.
- The slice's trial global route still overflows by 8 tracks in its way
  channels (at the gap between a counter and a context macro), against
  none.
- The top's whole sign-off run at 35d5fd4 had not reached its verdict when
  this landed; macros, routing, IR, LVS and clocks were not yet reported.
- The top's static drop reads 12.9% on VDD in that run's files, against
  the top's 2%, so its grid and feed model need the next pass. The IR sum
  of both levels (`make ir-sum`) has not run.
- 38 top ports meet logic without an input buffer, and one ingress input
  misses hold by 9.1 ps at the fast corner in sign-off.
- Survivors of the mutant draw that no test can catch are explained in the
  bench record: slice 22, top 92, 99 and 109 change no output.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
