# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its ECO, at commit f4c36c1 (make pictures-route): four slices around the spine, the pool in its east half, the ends beyond 60 um from the spine closed](doc/images/lns_engine_eco.png)

Both levels pass the sign-off command (SIGNOFF PASS). `lns_slice` passes
on its new floorplan, which gives the gaps under its context macros
4.32 um, so that its trial global route no longer overflows in the way
channels; its record is at commit d87e11a. `lns_engine`, placed and routed
again around the new slice, passes on its build of commit f4c36c1 (setup
+1.9 ps, hold +9.4 ps); its whole run's figures are in runs/signoff.csv.
The design is not signed off as a whole yet: the project's own flat timing
still misses on the egress port paths, and `make signoff` has not run as
one target (Open, below).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS on its new floorplan (4.32 um gaps), 28 checks, recorded at d87e11a; at 45505b3 on the old floorplan | runs/slice_gaps.rst (7903af9) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS on the build of f4c36c1 around the new slice, 29 checks, 5 h 10 min alone | runs/top_closure.rst (f4c36c1, sixth round) |
| Core clock, slice | 711.111 ps | +2.7 ps at sign-off, every corner and mode (rst_n); CI gate +2.5 ps with propagated clocks | runs/slice_gaps.rst (7903af9) |
| Core clock, top | 711.111 ps | +1.9 ps in the whole sign-off of f4c36c1, every mode and corner (egr2_ready); -3.1 ps in the ECO and the CI gate on the flow's extraction (bank 2's SRAM into its near skid buffer, listed in signoff/pending); flat -16.3 ps (TNS -988 ps); +5.7 ps in the whole sign-off of 5e585fb | runs/top_closure.rst (f4c36c1) |
| Hold | met at the fast corner | slice +4.7 ps at sign-off (gate +6.6 ps); top +9.4 ps in sign-off at f4c36c1, +8.4 ps in the ECO and the gate, flat -4.3 ps (TNS -9.5 ps) | runs/slice_gaps.rst, runs/top_closure.rst (f4c36c1) |
| Router violations | none | 0 at both levels | runs/slice_gaps.rst, runs/top_closure.rst (f4c36c1) |
| Global-route overflow | none in macro channels | slice at the trial route: 0 tracks in the way channels, 2 in the gaps under the context macros, 1 over a macro's corner (907 in all, 904 in the band), against capacity less the 25% held back; top at its trial route: 216 tracks, none at the pin edges (214 beside the pool macros, 2 over macros) | runs/slice_gaps.rst (7903af9), runs/top_closure.rst (82a2261) |
| Placed timing | within 5% of the period | slice +29.1 ps on estimates, -81.5 ps on the trial global route before repair (routed +2.5 ps); top -22.1 ps on global routes (TNS -66 ps) | runs/slice_gaps.rst, runs/top_closure.rst (82a2261) |
| Cells | about 295,000 instances as placed | 43,772 per slice and 102,904 at the top at synthesis (277,992 in all); 57,025 per slice and 170,538 at the top routed, buffers and tree included (398,638) | runs/first_signoff.rst, runs/top_closure.rst (f4c36c1) |
| Slice utilization | 62% at first placement | 62.08% (64.18% routed) | runs/slice_gaps.rst (7903af9) |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 603.8 ps, skew 65.8 ps (slow corner, flat, every flop and SRAM); 384.7 ps and 70.6 ps fast | runs/top_closure.rst (f4c36c1, make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.71% (VDD) and 0.50% (VSS) on its new floorplan; top 0.98% and 0.94% in the whole sign-off of f4c36c1; both levels add to 1.69% and 1.44% | runs/slice_gaps.rst, runs/top_closure.rst (f4c36c1, make ir-sum on both whole runs) |
| SLVT share | at most 25% | 18.15% of the routed instances (72,363 of 398,638) | runs/top_closure.rst (f4c36c1, make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists | runs/top_closure.rst (f4c36c1, make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench at 35d5fd4 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.327 (random sessions) | bench at 35d5fd4 |
| Lane latency | at most 10 cycles | 10 | bench at 35d5fd4 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.64% and 99.40% | runs/first_signoff.rst |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 20, top 30 and 17 | runs/bench_and_mutants.rst |

The slice's figures come from its signed-off build of commit 7903af9
(recorded at d87e11a). The top's figures come from its build of commit
f4c36c1: the floorplan of 82a2261 and the ECO changes of 34dde5b and
f4c36c1, signed off in a whole run. Commit e5a614a changes the CI gate and the pending list, not
the layout. A clean checkout of e5a614a rebuilds both levels' routed DEFs
equal to these builds to the byte. SRAM paths rest on typical-only views
and are estimates.

## Test command

    make -j3 ci

It lints the RTL, synthesizes both levels and proves each netlist equal to
the RTL, runs the layout flow of the slice and then of the top through
detailed routing and, at the top, a timing repair on the routed database
(the eco stage), and holds each routed database to a gate
(checks/flow_gate.tcl): no endpoint untimed in both modes, no constraint
that matches nothing, legal macros, every supply pin connected, no unrouted
net, and no router violation or negative slack that signoff/pending does not
list. Once a level has its clock tree, the gate times it with its clocks
propagated and reads the constraints again after the parasitics, so that the
port budgets count from the mean clock arrival as sign-off counts them
(before e5a614a it timed routed levels with ideal clocks). The slice's
views for the top come from its routed and extracted database. It then runs the floorplan and scan check, the early sign-off on
both placed DEFs, the SLVT share, and the sign-off command `signoff` (a
needed tool) with `--only lock,design,bench,mutants,coverage` at both
levels.
`.ci/run` installs what it uses and calls it. On a clean checkout of
commit e5a614a it took 19 minutes, and every part passed. Its gate read
setup +2.5 ps and hold +6.6 ps at the slice, and at the top setup -3.1 ps
(listed in signoff/pending as lns_engine-flow-setup) and hold +8.4 ps.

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

- `lns_slice` passes every check of the sign-off command on its new
  floorplan (SIGNOFF PASS, 28 checks), with its figures recorded in
  runs/signoff.csv.
- The slice's trial global route leaves no overflow in its way channels.
  It leaves 2 tracks in the gaps under its context macros and 1 over a
  macro's corner, against capacity less the 25% that routing holds back.
  The top's trial route leaves none at its pin edges.
- Both testbenches pass every run, with a directed case for each finding of
  the design review (doc/design_review.rst), and the four-state run passes.
  Coverage is 100% of lines and branches at the slice and 99.6% and 99.4%
  at the top. The mutant bars are met at both levels.
- The Murphi models pass (`make model`); their scope and the rules they
  settled are in the specification, section "Models".
- Both levels route with no router violation, and the GDS of both is built
  (the top's at f4c36c1).
- `lns_engine` passes every check of the sign-off command on its build of
  f4c36c1 (SIGNOFF PASS, 29 checks): setup +1.9 ps, hold +9.4 ps, IR drop
  0.98% (VDD) and 0.94% (VSS), which add with the slice's to 1.69% and
  1.44%, within 3% per rail.
- The handoff views of both levels (`make handoff`) were written for the
  signed-off builds.
- Clock insertion (603.8 ps) and skew (65.8 ps) are within their limits,
  flat over both levels (f4c36c1).
- The placed top reads -22.1 ps on global routes, within the 5% that the
  trial floorplan asked for.

## Open

- The top's setup margin at sign-off is thin: `egr2_ready` and
  `egr3_ready` at +1.9 and +2.0 ps, and bank 2's SRAM into its near skid
  buffer at +2.5 ps. That buffer sits beside the egress skid buffer, 300 um
  from its SRAMs. The flow reads -3.1 ps there on its own extraction, listed
  in signoff/pending. A whole run of the top takes about five hours alone
  (runs/top_closure.rst).
- Flat timing of both levels misses on the egress port paths: setup
  -16.3 ps from `egr*_ready` and hold -4.3 ps into the egress outputs
  (f4c36c1). The flat run counts port budgets from the mean clock arrival
  over all registers. That mean lies after the one over the top's own
  registers.
- The clock trunk reaches the slices' pins at 248.2 to 257.7 ps on the
  routed top of 82a2261. That is over its 250 ps budget in the specification
  at three of the four slices. Insertion is 603.8 ps against 650 ps.
- The slice's setup margin at sign-off is +2.7 ps (rst_n into lane 1's
  lookup), where the old floorplan had +9.3 ps.
- The slice's trial global route reads -81.5 ps before repair (the old
  floorplan read -26.1 ps), outside the 5% that the trial floorplan asked
  for; its route stage repairs it to +2.5 ps on the extraction.
- Survivors of the mutant draw that no test can catch are explained in the
  bench record: slice 22, top 92, 99 and 109 change no output.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
