# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its ECO, at commit 5e585fb (make pictures-route): four slices around the spine, the pool in its east half](doc/images/lns_engine_eco.png)

Both levels are signed off (SIGNOFF PASS): `lns_slice` on its build of
commit 45505b3 and `lns_engine` on its build of commit 5e585fb, whose whole
run passed 29 checks with no pending row of its own. The project's own flat
timing of both levels still misses on the egress port paths, and the
slice's trial global route still overflows in its macro gaps (Open,
below).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, every check | runs/first_signoff.rst (45505b3) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS at 5e585fb: 29 checks pass, 5 are N/A (4 h 54 min); at dccab58 it was OPEN on slack and electrical | runs/top_closure.rst (5e585fb) |
| Core clock, slice | 711.111 ps | +9.3 ps setup at sign-off, every corner and mode; CI gate +17.3 ps | runs/port_band.rst, CI at a8db628 |
| Core clock, top | 711.111 ps | +5.7 ps in sign-off at 5e585fb, every mode and corner (egr0_ready); its layout read -1.8 ps after the ECO with both corners loaded (TNS -4 ps), +29.5 ps in the gate (one corner a session), flat -29.2 ps (TNS -8.3 ns); dccab58 read -12.6 ps in sign-off | runs/top_closure.rst (dccab58, 5e585fb) |
| Hold | met at the fast corner | slice +7.5 ps at sign-off; top +10.9 ps in sign-off at 5e585fb; +11.1 ps (ECO), +6.1 ps (gate), flat -2.4 ps (TNS -7 ps) | runs/first_signoff.rst, runs/top_closure.rst |
| Router violations | none | 0 at both levels | runs/first_signoff.rst, runs/top_closure.rst |
| Global-route overflow | none in macro channels | slice at the trial route: 8 tracks in the way channels and 217 in the 0.96 um gaps under the context macros, against capacity less the 25% held back (3,066 tracks in the router's last pass, 1,022 in its final report, no edge over its full track count); top none, placed or routed | runs/slice_gaps.rst, runs/top_closure.rst (dccab58) |
| Placed timing | within 5% of the period | slice +41.3 ps on estimates, -26.1 ps on global routes; top -12.3 ps on global routes (TNS -21 ps) | runs/port_band.rst, runs/top_closure.rst (d034eb6) |
| Cells | about 295,000 instances as placed | 43,772 per slice and 102,904 at the top at synthesis (277,992 in all); 58,258 per slice and 167,718 at the top routed, buffers and tree included (400,750) | runs/first_signoff.rst, runs/top_closure.rst (5e585fb) |
| Slice utilization | 62% at first placement | 62.09% | runs/port_band.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 600.5 ps, skew 87.2 ps (slow corner, flat, every flop and SRAM); 380.9 ps and 74.5 ps fast | runs/top_closure.rst (5e585fb, make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.99% (VDD) and 0.57% (VSS); top 1.06% and 1.20% at 5e585fb (and dccab58); both levels added 2.05% and 1.77% | runs/first_signoff.rst, runs/top_closure.rst (5e585fb, make ir-sum) |
| SLVT share | at most 25% | 17.24% of the routed instances (69,108 of 400,750) | runs/top_closure.rst (5e585fb, make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists | runs/top_closure.rst (5e585fb, make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench at 35d5fd4 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.327 (random sessions) | bench at 35d5fd4 |
| Lane latency | at most 10 cycles | 10 | bench at 35d5fd4 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.64% and 99.40% | runs/first_signoff.rst |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 20, top 30 and 17 | runs/bench_and_mutants.rst |

The slice's figures come from its signed-off build at commit 45505b3, which
a clean checkout repeats to the byte. The top's figures come from its
build at commit 5e585fb, the newest layout change (an ECO that takes 305
hold buffers out of data pins that no longer need them), which passed the
whole sign-off and the own checks; a clean checkout of 5e585fb makes the
same routed netlist to the byte. Commits after it change documents, the
congestion map's summary and the pending list, not the design or the
flow. SRAM paths rest on typical-only views and
are estimates.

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
needed tool) with `--only lock,design,bench,mutants,coverage` at both
levels; coverage joined CI at this landing, after the RTL freeze.
`.ci/run` installs what it uses and calls it. On a clean checkout of commit
6deeab0 it took 20 minutes, with the slice's and the top's layout running
beside the sign-off command's benches, mutants and coverage. On a clean
checkout of 5e585fb, run one job at a time beside a whole sign-off run,
every part passed (the sign-off command's source checks of the top when run
again alone, after a memory guard had stopped them): its slice is the
signed-off one to the byte (routed database, LEF and Liberty), its top
netlist is that of the build whose own checks are in the table, and its
gate read setup +17.3 ps and hold +13.2 ps at the slice, and setup
+29.5 ps and hold +6.1 ps at the top.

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
- Both levels route with no router violation, and the GDS of both is built
  (the top's at 5e585fb).
  `make handoff` collects the views of both levels (run on the build of
  5e585fb).
- `lns_engine` passes every check of the sign-off command on the build of
  5e585fb (SIGNOFF PASS, 29 checks, among them slack at +5.7 ps setup and
  +10.9 ps hold, LVS, DRC, routing, clocks, SDC, IR and the timing audits
  of both modes), with its figures recorded in runs/signoff.csv.
- The static drops of both levels add to 2.05% (VDD) and 1.77% (VSS),
  within 3% per rail (`make ir-sum`).
- The top meets hold in its own flow, its CI gate and its sign-off (the
  flat run misses by 2.4 ps, below).
- Clock insertion (600.5 ps) and skew (87.2 ps) are within their limits,
  flat over both levels.
- The placed top reads -12.3 ps on global routes, within the 5% that the
  trial floorplan asked for.

## Open

- The top's setup margin at sign-off is small: +5.7 ps at `egr0_ready`,
  +6.9 ps from bank 2's skid into its near skid, +8.5 ps from crossbar
  output 1 into slice 1. A place-and-route of the top from scratch has
  moved its register tree by 40 ps and left -19 to -24 ps after the ECO,
  so a new top layout needs closure work again (runs/top_closure.rst,
  runs/slice_gaps.rst).
- Flat timing of both levels misses on the egress port paths: setup
  -29.2 ps from `egr*_ready` and hold -2.4 ps into the egress outputs
  (5e585fb). The flat run counts the port budgets from the mean clock
  arrival over all registers, and the top's registers are clocked about
  45 ps before the slices' ones on the routed tree.
- The clock trunk reaches the slices' pins at 264.5 to 273.7 ps on the
  routed top (dccab58, the layout's extraction), over its 250 ps budget in
  the specification; the slice tree takes 307.6 ps of its 380 ps, so the
  insertion stays at 600.5 ps against 650 ps.
- The slice's trial global route still overflows by 8 tracks in its way
  channels and by 217 in the gaps under its context macros, where the
  read data of ways 0 and 1 cross their column. Closing the gaps to the
  router moved the overflow into the band and cost the routed slice 13 ps,
  and a gap of 1.92 um drew more wires in. A gap of 4.32 um, with the band
  3.36 um shallower and the die unchanged, left 3 tracks at the trial route
  and routed at +2.5 ps, but it moves the slice's pins, and with them held
  it read -49.4 ps; it waits for a rebuild of both levels
  (runs/slice_gaps.rst).
- Survivors of the mutant draw that no test can catch are explained in the
  bench record: slice 22, top 92, 99 and 109 change no output.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
