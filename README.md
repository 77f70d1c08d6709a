# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its eco stage, the build of 8b75a32 with the slice of 4dbdec5 (make pictures-route): four slices around the spine, the pool in its east half, the ends beyond 60 um from the spine closed](doc/images/lns_engine_eco.png)

The reorder pool changed after both levels were signed off. It now keeps
one query a session, and every key write is fenced so that the packets
held for a removed session leave with reason 6 and never join a later
session of its way (doc/spec.rst, sequencing rules 2 and 6). Both levels
were laid out again from that RTL (commit 8b75a32, the slice's route stage
of 4dbdec5) and are not signed off. The slice's whole sign-off run fails
on setup (-40.8 ps), on slew at 12 pins and on its record of figures, and
passes every other check. The top's routed database reads -23.6 ps on the
flow's extraction. Its sign-off slack and electrical checks, run on their
own, fail on setup (-26.7 ps, and the slices' own -37.3 ps as a minimum
period at their clock pins) and on two scan outputs without a port buffer;
its whole sign-off run has not been made on this build. The last signed-off builds, on
the RTL before these changes, are those of d87e11a (slice) and f4c36c1
(top), whose figures stay in runs/signoff.csv. The open items are listed
below and in signoff/pending.

## Targets and measured results

Measured figures are from the builds of the current RTL unless the row
names the signed-off builds of f4c36c1 and 7903af9 (RTL before the pool
changes). SRAM paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, slack, electrical and record fail (listed); SIGNOFF PASS at d87e11a on the RTL before | runs/pool_fence.rst (4dbdec5) |
| Sign-off, top | SIGNOFF PASS | only slack and electrical run on this build, both fail (listed); SIGNOFF PASS on the build of f4c36c1, 29 checks | runs/pool_fence.rst, runs/top_closure.rst (f4c36c1) |
| Core clock, slice | 711.111 ps | -40.8 ps at sign-off, 113 endpoints (lane 0's context SRAM into its sequence distance); gate -37.1 ps | runs/pool_fence.rst (4dbdec5) |
| Core clock, top | 711.111 ps | -26.7 ps at sign-off (86 endpoints, crossbar into slice 1), min period -37.3 ps at the slices' clock pins from the slice's own paths; -23.6 ps after the eco stage and in the gate; flat -37.1 ps; +1.9 ps in the whole sign-off of f4c36c1 | runs/pool_fence.rst (8b75a32) |
| Hold | met at the fast corner | slice +8.0 ps at sign-off and in the gate; top +6.6 ps in the gate; flat +2.7 ps | runs/pool_fence.rst |
| Router violations | none | 0 at both levels | runs/pool_fence.rst |
| Global-route overflow | none in macro channels | trial routes of the floorplans, unchanged: slice 0 tracks in the way channels (907 in all, 904 in the band), top 216, none at the pin edges | runs/slice_gaps.rst (7903af9), runs/top_closure.rst (82a2261) |
| Placed timing | within 5% of the period | slice +40.1 ps on estimates, -271.9 ps on global routes before repair; top -51.1 ps on global routes (TNS -3.2 ns) | runs/pool_fence.rst |
| Cells | about 295,000 instances as placed | 43,646 per slice and 103,662 at the top at synthesis (278,246 in all; the top's limit is 105,000); 58,690 per slice and 172,224 at the top routed (406,984) | runs/pool_fence.rst |
| Slice utilization | 62% at first placement | 62.07% (64.47% routed) | runs/pool_fence.rst (4dbdec5) |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 601.9 ps, skew 78.4 ps (slow corner, flat, every flop and SRAM); 389.9 ps and 75.5 ps fast | runs/pool_fence.rst (make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.80% (VDD) and 0.61% (VSS); top not run on this build (0.98% and 0.94% at f4c36c1) | runs/pool_fence.rst |
| SLVT share | at most 25% | 20.35% of the routed instances (82,801 of 406,984) | runs/pool_fence.rst (make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists (11,776 shift cycles) | runs/pool_fence.rst (make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench, 1278170 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.152 (random sessions; the sign-off command's own bench build reads 3.214); 16 sequenced sessions with one packet in ten swapped: 1.31 descriptors a cycle taken of 1.69 offered (1.84 G/s), none lost | bench, 1278170 |
| Lane latency | at most 10 cycles | 12 for the fourth of four descriptors sent to an idle lane in consecutive cycles (9, 10, 11, 12), a listed miss; 9 in the sustained workload | bench run burst, 1278170 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.02% and 98.55% | sign-off command's sources run, 693d915 (top) and 98d861c (slice, CI replica) |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 20 (2 set aside by the command), top 29 and 15; survivors in runs/pool_fence.rst | same runs |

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
commit 98d861c it took 48 minutes, beside other runs on the machine, and
every part passed. Its gate read setup -37.1 ps (listed in signoff/pending
as lns_slice-flow-setup) and hold +8.0 ps at the slice, and at the top setup
-23.6 ps (listed as lns_engine-flow-setup) and hold +6.6 ps, equal to the
builds named above. The sign-off command's bench at the top, 12 runs, takes
most of it.

`make signoff` runs the whole sign-off at both levels from the routed GDS,
then the project's own checks: flat timing of both levels' netlists with
their parasitics (`make flat-timing`), flat clock insertion and skew
(`make clock-insertion`), the sum of both levels' static drops
(`make ir-sum`), a shift through every scan chain of the routed netlists
(`make scan-shift`), the SLVT share of the routed netlists
(`make slvt-share-final`), the floorplan check and the four-state run
(`make xcheck`), which checks `ing*_ready`, `egr*_valid` and `reg_ack` from
the fifth clock edge after each reset through the reset and the memory
sweep. It fails at the end if any part failed. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF
and SDC of both levels in build/handoff/.

The tools and which one runs each step are in tools/README.rst. The
project's own checks are in checks/, with their bad inputs in tests/cases/.

## RTL freeze

The RTL was frozen at commit 8e3ff60 (egress skid buffer by the bank). A
later change needs a reason from a report, a review or a failing test,
recorded in runs/ or doc/design_review.rst. The pool changes of 4a26bb3 and
8b75a32 have theirs in doc/design_review.rst (B1 and B2) and
runs/pool_fence.rst.

## Closed

- Sequenced sessions that swap neighbouring packets lose none to a full
  pool: 6,000 of 6,000 delivered in pairs at 0.95 descriptors a cycle and
  8,800 of 8,800 at the line rate with one packet in ten swapped (bench run
  pool_faults; 4,403 and 7,502 left with reason 3 on the RTL of f4c36c1).
- A packet held for a removed session leaves with reason 6 and never joins
  a later session of its way, whatever generation that session has (bench
  run pool_faults, message model).
- `make signoff` runs the four-state check, which covers the resets and the
  sweep.
- Both testbenches pass every run, with a directed case for each finding of
  the design review (doc/design_review.rst), and the four-state run passes.
- The Murphi models pass (`make model`, at 31ad8e0); their scope and the
  rules they settled are in the specification, section "Models".
- Both levels route with no router violation, and the GDS of both is built.
- Clock insertion (601.9 ps) and skew (78.4 ps) are within their limits,
  flat over both levels; the SLVT share is 20.35%; every scan chain
  shifts.
- The slice's static drop is 0.80% (VDD) and 0.61% (VSS), within its 1%.
- The trial floorplans' global routes, the slice's utilization and the
  channel between slices meet their targets (unchanged by this RTL).

## Open

- Neither level is signed off on the current RTL. The slice misses setup
  by 40.8 ps at sign-off (113 endpoints, lane 0's context SRAM into its
  sequence distance register) and slew at 12 pins (358.6 ps against
  320 ps). Its layout came out differently from the signed-off one for a
  netlist changed only by the purge message and the purged replay; the
  route stage now keeps only repair passes that gain (-70.4 ps before,
  -37.1 ps in the gate now).
- The top reads -23.6 ps after its eco stage (crossbar outputs into slices
  1 and 3, the near egress buffers of banks 0 and 2, and the fence key from
  the register master into bank 0's purge marks, -15.9 ps), and -26.7 ps in
  the sign-off's slack check run on its own. The sign-off's electrical
  check finds `scan_out[3]` and `scan_out[7]` without a port buffer. Its
  whole sign-off run, about five hours alone, has not been made on this
  build, so its IR drop, DRC and LVS are not known for it.
- The port budgets do not yet count the neighbours' 650 ps trees. With the
  difference in the constraints the routed top read -398.2 ps from
  `egr*_ready` and hold -176.7 ps at the egress outputs (c1c0987), so the
  constraints went back to the engine's own mean (ee16208). The egress port
  registers need their clock moved later, which the flow cannot do yet
  (runs/pool_fence.rst).
- Lane latency: the third and fourth of four descriptors sent in
  consecutive cycles to an idle lane answer 11 and 12 cycles after the
  slice's port took them, against 10 (bench run burst).
- In the line-rate case with swaps the engine takes 1.31 descriptors a
  cycle of the 1.69 offered, because about half the packets pass through
  the pool after a swap; none is lost.
- Flat timing misses by the slices' own -37.1 ps at the slow corner; its
  hold passes (+2.7 ps).
- The clock trunk reaches the slices' pins at 265.0 to 275.7 ps on the
  routed top (the flow's own extraction), over its 250 ps budget in the
  specification; insertion is 601.9 ps against 650 ps.
- Mutant survivors that no test catches are explained in
  runs/pool_fence.rst and runs/bench_and_mutants.rst, by reasoning and
  port logs, not by a finished proof.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
